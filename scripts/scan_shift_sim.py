#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time
import traceback

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
PIPE_MODULE = "lac_pipe"
TOP_MODULE = "orache_lac"

# Kit Liberty for the functional cell models, one corner of every threshold
LIBERTY_FILES = (
    "asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
)
THRESHOLDS = ("LVT", "RVT", "SLVT")

# Cell classes on a chain
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx|HB\dx)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx|CKINVDCx)\w*_ASAP7_75t_\w+$")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class CheckError(Exception):
    pass


def say(message):
    print(f"scan_shift_sim: {message}", flush=True)


class Connection:
    def __init__(self, bits, start, end):
        self.bits = bits
        self.start = start
        self.end = end


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bus_bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_index(self, name, position):
        msb, lsb = self.ranges.get(name, (0, 0))
        return msb - position if msb >= lsb else msb + position

    def port_position(self, name, index):
        msb, lsb = self.ranges.get(name, (0, 0))
        return msb - index if msb >= lsb else index - msb


class Netlist:
    # Structural Verilog as OpenROAD writes it. Any other construct stops the
    # check, because a line that is skipped could hide a chain connection.
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = []
        self.position = 0
        self.modules = {}
        self.tokenize()
        while self.position < len(self.tokens):
            self.parse_module()

    def tokenize(self):
        expected = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != expected:
                self.fail_at(expected, "unreadable text")
            expected = match.end()
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            self.tokens.append((kind, match.group(), match.start()))
        if expected != len(self.text):
            self.fail_at(expected, "unreadable text")

    def fail_at(self, offset, message):
        line = self.text.count("\n", 0, offset) + 1
        excerpt = self.text[offset:offset + 60].split("\n")[0]
        raise CheckError(f"{self.path}:{line}: {message} near '{excerpt}'")

    def peek(self):
        if self.position >= len(self.tokens):
            raise CheckError(f"{self.path}: ends inside a statement")
        return self.tokens[self.position]

    def take(self, text=None, kind=None):
        token = self.peek()
        if (text is not None and token[1] != text) or (kind is not None and token[0] != kind):
            self.fail_at(token[2], f"expected {text or kind}")
        self.position += 1
        return token

    def identifier(self):
        kind, text, offset = self.peek()
        if kind == "name":
            self.position += 1
            return text
        if kind == "escaped":
            self.position += 1
            plain = text[1:]
            return plain if PLAIN_NAME.match(plain) else text
        self.fail_at(offset, "expected a name")

    def number(self):
        return int(self.take(kind="number")[1])

    def parse_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def parse_module(self):
        self.take("module")
        module = Module(self.identifier())
        self.take("(")
        while self.peek()[1] != ")":
            module.ports.append(self.identifier())
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, text, offset = self.peek()
            if text == "endmodule":
                self.take()
                break
            if text in ("input", "output", "inout", "wire"):
                self.parse_declaration(module)
            elif text == "assign":
                self.parse_assign(module)
            elif kind in ("name", "escaped"):
                self.parse_instance(module)
            else:
                self.fail_at(offset, "unparsed statement")
        if module.name in self.modules:
            raise CheckError(f"{self.path}: module {module.name} is defined twice")
        self.modules[module.name] = module

    def parse_declaration(self, module):
        kind = self.take()[1]
        width = self.parse_range()
        while True:
            name = self.identifier()
            if width is not None:
                module.ranges[name] = width
            if kind != "wire":
                module.directions[name] = kind
            if self.peek()[1] == ";":
                break
            self.take(",")
        self.take(";")

    def parse_expression(self, module):
        kind, text, offset = self.peek()
        if text == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.parse_expression(module))
                if self.peek()[1] == "}":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "number":
            return self.constant_bits(self.take()[1], offset)
        name = self.identifier()
        if self.peek()[1] != "[":
            return module.bus_bits(name)
        self.take("[")
        first = self.number()
        if self.peek()[1] == ":":
            self.take(":")
            last = self.number()
            self.take("]")
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        self.take("]")
        return [f"{name}[{first}]"]

    def constant_bits(self, text, offset):
        match = re.match(r"^(\d+)\s*'([bBhH])([0-9a-fA-FxXzZ_]+)$", text)
        if not match:
            self.fail_at(offset, "unsupported constant")
        width = int(match.group(1))
        digits = match.group(3).replace("_", "").lower()
        bits_per_digit = 1 if match.group(2) in "bB" else 4
        bits = []
        for digit in digits:
            if digit in "xz":
                bits.extend([f"1'b{digit}"] * bits_per_digit)
            else:
                value = int(digit, 16)
                bits.extend(f"1'b{(value >> shift) & 1}" for shift in reversed(range(bits_per_digit)))
        bits = bits[-width:]
        return ["1'b0"] * (width - len(bits)) + bits

    def parse_assign(self, module):
        self.take("assign")
        left = self.parse_expression(module)
        self.take("=")
        right = self.parse_expression(module)
        offset = self.take(";")[2]
        if len(left) != len(right):
            self.fail_at(offset, "assign of unequal widths")
        module.assigns.extend(zip(left, right))

    def parse_instance(self, module):
        master = self.identifier()
        instance = Instance(master, self.identifier())
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            start = self.peek()[2]
            bits = [] if self.peek()[1] == ")" else self.parse_expression(module)
            end = self.take(")")[2]
            instance.pins[pin] = Connection(bits, start, end)
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inverted = 0
        self.flops = []
        self.partitions = []
        self.error = None


class Level:
    # One level's connectivity, with assigned nets merged
    def __init__(self, module, partition_chains):
        self.module = module
        self.partition_chains = partition_chains
        self.parent = {}
        for left, right in module.assigns:
            self.merge(left, right)
        self.loads = {}
        for number, instance in enumerate(module.instances):
            for pin, connection in instance.pins.items():
                for position, bit in enumerate(connection.bits):
                    if not bit.startswith("1'b"):
                        self.loads.setdefault(self.find(bit), []).append((number, pin, position))
        self.scan_outputs = {}
        if module.directions.get("scan_out") == "output":
            for position, bit in enumerate(module.bus_bits("scan_out")):
                self.scan_outputs[self.find(bit)] = module.port_index("scan_out", position)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            net, self.parent[net] = self.parent[net], root
        return root

    def merge(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def pin_net(self, instance, pin, position=0):
        connection = instance.pins.get(pin)
        if connection is None or position >= len(connection.bits):
            return None
        bit = connection.bits[position]
        return None if bit.startswith("1'b") else self.find(bit)

    def sinks(self, net, inverted):
        # Follow buffers and inverters to every scan input that the net reaches
        found = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.scan_outputs:
                found.append(("port", self.scan_outputs[net], inverted))
            for number, pin, position in self.loads.get(net, ()):
                instance = self.module.instances[number]
                master = instance.master
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", number, inverted))
                elif master in self.partition_chains and pin == "scan_in":
                    found.append(("partition", (number, position), inverted))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = self.pin_net(instance, "Y")
                    if output is not None:
                        pending.append((output, inverted ^ (1 if INVERTER.match(master) else 0)))
        return found

    def describe(self, kind, target):
        if kind == "port":
            return f"scan_out[{target}]"
        if kind == "flop":
            return self.module.instances[target].name
        number, position = target
        instance = self.module.instances[number]
        return f"{instance.name}/scan_in[{self.partition_port(instance, position)}]"

    def partition_port(self, instance, position):
        return self.partition_chains[instance.master]["module"].port_index("scan_in", position)

    def trace(self, index, owners, partition_users):
        chain = Chain(index)
        net = self.find(f"scan_in[{index}]")
        inverted = 0
        last = f"scan_in[{index}]"
        while True:
            found = self.sinks(net, inverted)
            if not found:
                chain.error = f"broken after {last} ({chain.length} flops): net {net} reaches no SI pin or scan_out"
                return chain
            if len(found) > 1:
                names = ", ".join(self.describe(kind, target) for kind, target, _ in found[:4])
                chain.error = f"forks after {last}: net {net} reaches {names}"
                return chain
            kind, target, inverted = found[0]
            if kind == "port":
                if target != index:
                    chain.error = f"ends at scan_out[{target}] instead of scan_out[{index}]"
                chain.inverted = inverted
                return chain
            if kind == "flop":
                instance = self.module.instances[target]
                if target in owners:
                    chain.error = f"reaches {instance.name} again, which is already on chain {owners[target]}"
                    return chain
                owners[target] = index
                chain.flops.append(instance.name)
                chain.length += 1
                inverted ^= 1
                net = self.pin_net(instance, "QN")
                last = instance.name
            else:
                number, position = target
                instance = self.module.instances[number]
                port = self.partition_port(instance, position)
                inside = self.partition_chains[instance.master]["chains"].get(port)
                if inside is None or inside.error:
                    chain.error = f"runs into {instance.name} chain {port}, which is broken"
                    return chain
                if (number, port) in partition_users:
                    chain.error = f"reaches {instance.name} chain {port} again, already used by chain {partition_users[(number, port)]}"
                    return chain
                partition_users[(number, port)] = index
                chain.partitions.append(f"{instance.name}[{port}]")
                chain.length += inside.length
                inverted ^= inside.inverted
                partition = self.partition_chains[instance.master]["module"]
                net = self.pin_net(instance, "scan_out", partition.port_position("scan_out", port))
                last = f"{instance.name}/scan_out[{port}]"
            if net is None:
                chain.error = f"broken after {last}: output unconnected"
                return chain


def trace_level(module, partition_chains):
    level = Level(module, partition_chains)
    if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
        raise CheckError(f"{module.name} has no scan_in and scan_out buses")
    width = module.ranges["scan_in"][0] - module.ranges["scan_in"][1] + 1
    owners = {}
    partition_users = {}
    chains = {index: level.trace(index, owners, partition_users) for index in range(width)}
    problems = [f"chain {chain.index} {chain.error}" for chain in chains.values() if chain.error]

    # Check that every scan flop sits on exactly one chain
    flops = [number for number, instance in enumerate(module.instances) if SCAN_FLOP.match(instance.master)]
    stray = [module.instances[number].name for number in flops if number not in owners]
    if stray:
        problems.append(f"{len(stray)} of {len(flops)} scan flops are on no chain, for example {', '.join(stray[:3])}")

    # Check that every partition chain is used exactly once
    for number, instance in enumerate(module.instances):
        if instance.master in partition_chains:
            for port in partition_chains[instance.master]["chains"]:
                if (number, port) not in partition_users:
                    problems.append(f"{instance.name} chain {port} is reached from no scan_in")
    empty = [chain.index for chain in chains.values() if not chain.error and chain.length == 0]
    if empty:
        problems.append(f"chains {empty} hold no flop")
    return chains, len(flops), problems


def run(command, log_path, timeout, cwd=ROOT, environment=None):
    started = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, env=environment)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log_path}")
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-15:]
        print("\n".join(f"  | {line}" for line in tail))
        raise CheckError(f"{command[0]} stopped with exit {result.returncode}, see {log_path}")
    return time.time() - started


def write_netlist(database, netlist, build, timeout):
    script = os.path.join(build, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write("# Netlist of a placed database\n\nread_db $::env(SCAN_DATABASE)\nwrite_verilog $::env(SCAN_NETLIST)\n")
    environment = dict(os.environ, SCAN_DATABASE=os.path.abspath(database), SCAN_NETLIST=os.path.abspath(netlist))
    log = netlist[:-2] + "_write.log"
    seconds = run(["openroad", "-exit", "-no_init", "-threads", "2", script], log, timeout, environment=environment)
    say(f"  wrote {os.path.relpath(netlist, ROOT)} in {seconds:.0f} s")


def build_cell_models(build, timeout):
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
    commands = []
    for vt in THRESHOLDS:
        for pattern in LIBERTY_FILES:
            path = os.path.join(kit, pattern.format(vt=vt))
            if not os.path.exists(path):
                raise CheckError(f"kit Liberty {path} is missing (is FLOW_HOME set?)")
            commands.append(f"read_liberty -ignore_miss_func {path}")
    models = os.path.join(build, "cell_models.v")
    commands += ["opt_clean", f"write_verilog -noattr {models}"]
    seconds = run(["yosys", "-q", "-p", "; ".join(commands)], os.path.join(build, "cell_models.log"), timeout)
    with open(models) as handle:
        names = set(re.findall(r"^module (\S+)\(", handle.read(), re.MULTILINE))
    say(f"  {len(names)} cell models from {len(commands) - 2} Liberty files in {seconds:.0f} s")
    return models, names


def model_files(netlists, liberty_names, build):
    # Hand-written models cover the clock gate and the SRAMs, which the Liberty leaves out
    hand_written = sorted(glob.glob(os.path.join(ROOT, "tb", "cells", "*.sv")) + glob.glob(os.path.join(ROOT, "tb", "macros", "*.sv")))
    if not hand_written:
        raise CheckError("no models in tb/cells or tb/macros")
    known = set(liberty_names)
    ports_of = {}
    for path in hand_written:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*module\s+(\w+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL):
            known.add(name)
            ports_of[name] = re.findall(r"\b(?:input|output)\s+(?:logic\s+)?(\w+)", body)
    for netlist in netlists:
        known.update(netlist.modules)

    # Give the LVT and SLVT cells of a hand-written RVT model (the ECO swaps the clock gate)
    # a wrapper of that model, because the threshold changes only the delays
    wrappers = {}
    for netlist in netlists:
        for module in netlist.modules.values():
            for instance in module.instances:
                rvt = re.sub(r"_(L|SL)$", "_R", instance.master)
                if instance.master not in known and rvt != instance.master and ports_of.get(rvt):
                    wrappers[instance.master] = rvt
    wrapper_file = os.path.join(build, "threshold_cells.v")
    with open(wrapper_file, "w") as handle:
        handle.write("// Threshold variants of the hand-written cell models\n\n")
        for name, rvt in sorted(wrappers.items()):
            ports = ports_of[rvt]
            handle.write(f"module {name} ({', '.join(ports)});\n")
            handle.write("".join(f"  inout {port};\n" for port in ports))
            handle.write(f"  {rvt} model ({', '.join(f'.{port}({port})' for port in ports)});\nendmodule\n\n")
    known.update(wrappers)
    if wrappers:
        say(f"  wrapped threshold variants: {', '.join(sorted(wrappers))}")

    # Stub the physical-only cells, which have no pins and no Liberty view
    stubs = set()
    for netlist in netlists:
        for module in netlist.modules.values():
            for instance in module.instances:
                if instance.master in known:
                    continue
                if instance.pins:
                    raise CheckError(f"no simulation model for {instance.master} ({instance.name} in {module.name})")
                stubs.add(instance.master)
    stub_file = os.path.join(build, "physical_cells.v")
    with open(stub_file, "w") as handle:
        handle.write("// Physical-only cells\n\n")
        for name in sorted(stubs):
            handle.write(f"module {name};\nendmodule\n\n")
    if stubs:
        say(f"  stubbed physical-only cells: {', '.join(sorted(stubs))}")
    return hand_written + [wrapper_file, stub_file]


def cut_netlist(netlist, chains, spec, source, build):
    # Cut the SI pin, or tie SE low, of the middle flop of one chain in a copy
    kind, chain_index = spec
    chain = chains.get(chain_index)
    if chain is None or chain.error or not chain.flops:
        raise CheckError(f"chain {chain_index} of {source.name} has no flop of its own to cut")
    victim = chain.flops[len(chain.flops) // 2]
    instance = next(item for item in source.instances if item.name == victim)
    pin = "SI" if kind == "break" else "SE"
    connection = instance.pins[pin]
    replacement = "" if kind == "break" else "1'b0"
    text = netlist.text[:connection.start] + replacement + netlist.text[connection.end:]
    path = os.path.join(build, f"{source.name}_{kind}_{chain_index}.v")
    with open(path, "w") as handle:
        handle.write(text)
    action = "SI cut" if kind == "break" else "SE tied low"
    say(f"  {action} at {victim}, flop {len(chain.flops) // 2 + 1} of chain {chain_index}, in {os.path.relpath(path, ROOT)}")
    return path


def write_testbench(module, cycles, pattern_file, path):
    width = module.ranges["scan_in"][0] - module.ranges["scan_in"][1] + 1
    lines = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port == "clk":
            value = "clk"
        elif port == "rst_n":
            value = "1'b1"
        elif port == "scan_en":
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        lines.append(f"    .{port} ({value})")
    connections = ",\n".join(lines)
    with open(path, "w") as handle:
        handle.write(f"""// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CYCLES = {cycles};

  logic clk = 1'b0;
  logic [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] pattern [CYCLES];

  {module.name} u_dut (
{connections}
  );

  // Shift one pattern row a cycle and print scan_out after each rising edge
  initial begin
    $readmemh("{pattern_file}", pattern);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #4 clk = 1'b1;
      #5 clk = 1'b0;
      #1 $display("OUT %0d %b", cycle, scan_out);
    end
    $finish;
  end

endmodule
""")
    return width


def simulate(name, module, sources, chains, args, build):
    # Draw the pattern, long enough to fill the longest chain and then check the margin
    traced = [chain for chain in chains.values() if not chain.error]
    longest = max([chain.length for chain in traced] + [1])
    cycles = longest + args.margin
    width = module.ranges["scan_in"][0] - module.ranges["scan_in"][1] + 1
    generator = random.Random(f"{args.seed}:{name}")
    rows = [generator.getrandbits(width) for _ in range(cycles)]
    pattern_file = os.path.join(build, f"{name}_pattern.hex")
    with open(pattern_file, "w") as handle:
        handle.write("".join(f"{row:0{(width + 3) // 4}x}\n" for row in rows))
    testbench = os.path.join(build, f"{name}_tb.sv")
    write_testbench(module, cycles, pattern_file, testbench)

    # Compile
    work = os.path.join(build, f"{name}_{args.simulator}")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    files = sources + [testbench]
    say(f"{name}: compiling {len(files)} files with {args.simulator}")
    if args.simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", "scan_shift_tb",
                   "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                   "--Mdir", work, "-o", "simulation", "-CFLAGS", "-O1"] + files
        seconds = run(command, os.path.join(work, "compile.log"), args.timeout)
        simulation = [os.path.join(work, "simulation")]
    else:
        image = os.path.join(work, "simulation.vvp")
        command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image] + files
        seconds = run(command, os.path.join(work, "compile.log"), args.timeout)
        simulation = ["vvp", "-n", image]
    say(f"{name}: compiled in {seconds:.0f} s")

    # Simulate and collect scan_out, one line a cycle
    say(f"{name}: shifting {cycles} cycles with scan_en high")
    started = time.time()
    outputs = {}
    log_path = os.path.join(work, "simulation.log")
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(simulation, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except FileNotFoundError:
            raise CheckError(f"{simulation[0]} is not installed")
        for line in process.stdout:
            log.write(line)
            fields = line.split()
            if len(fields) == 3 and fields[0] == "OUT":
                outputs[int(fields[1])] = fields[2]
                if (int(fields[1]) + 1) % 250 == 0:
                    say(f"{name}:   cycle {int(fields[1]) + 1} of {cycles}")
            if time.time() - started > args.timeout:
                process.kill()
                raise CheckError(f"{name} simulation timed out after {args.timeout} s")
        process.wait()
    if process.returncode != 0:
        raise CheckError(f"{name} simulation stopped with exit {process.returncode}, see {log_path}")
    if len(outputs) != cycles:
        raise CheckError(f"{name} simulation printed {len(outputs)} of {cycles} cycles, see {log_path}")
    say(f"{name}: simulated in {time.time() - started:.0f} s")

    # Compare each scan_out with its scan_in, delayed by the traced length
    failures = []
    for chain in traced:
        wrong = 0
        first = None
        for cycle in range(chain.length - 1, cycles):
            expected = ((rows[cycle + 1 - chain.length] >> chain.index) & 1) ^ chain.inverted
            seen = outputs[cycle][width - 1 - chain.index]
            if seen != str(expected):
                wrong += 1
                first = cycle if first is None else first
        checked = cycles - chain.length + 1
        if wrong:
            failures.append(f"chain {chain.index}: {wrong} of {checked} bits wrong, first in cycle {first}")
        chain.checked = checked
        chain.wrong = wrong
    return failures


def check_level(name, netlist, module, partition_chains, sources, args, build):
    say(f"{name}: tracing chains in {os.path.relpath(netlist.path, ROOT)}")
    chains, flop_count, problems = trace_level(module, partition_chains)
    for chain in chains.values():
        if chain.error:
            say(f"{name}:   chain {chain.index:2d}  BROKEN  {chain.error}")
            continue
        through = f"  through {', '.join(chain.partitions)}" if chain.partitions else ""
        sense = "inverted" if chain.inverted else "true"
        say(f"{name}:   chain {chain.index:2d}  {chain.length:5d} flops  {sense}  ({len(chain.flops)} of this level){through}")
    say(f"{name}: {flop_count} scan flops of its own, {sum(len(chain.flops) for chain in chains.values())} on chains")
    for problem in problems:
        say(f"{name}: structure: {problem}")
    failures = simulate(name, module, sources, chains, args, build)
    for chain in chains.values():
        if not chain.error:
            state = "ok" if chain.wrong == 0 else "WRONG"
            say(f"{name}:   chain {chain.index:2d}  {chain.checked} bits checked, {chain.wrong} wrong  {state}")
    return chains, problems + [f"simulation: {failure}" for failure in failures]


def parse_cut(text):
    match = re.match(r"^(\w+):(\d+)$", text)
    if not match or match.group(1) not in (PIPE_MODULE, TOP_MODULE):
        raise argparse.ArgumentTypeError(f"expected {PIPE_MODULE}:CHAIN or {TOP_MODULE}:CHAIN, got {text}")
    return match.group(1), int(match.group(2))


def main():
    parser = argparse.ArgumentParser(description="Trace and shift every scan chain of lac_pipe and orache_lac")
    parser.add_argument("--pipe", required=True, help="lac_pipe database (.odb) or netlist (.v)")
    parser.add_argument("--top", required=True, help="orache_lac database (.odb) or netlist (.v)")
    parser.add_argument("--build", default="build/scan_sim/run", help="folder for netlists, models and simulations")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus",
                        help="Icarus, which is four-state and faster on the top, or Verilator")
    parser.add_argument("--break", dest="break_chain", type=parse_cut, metavar="LEVEL:CHAIN",
                        help="cut the SI pin of the middle flop of one chain in a copy of the netlist; the run must fail")
    parser.add_argument("--stuck-enable", type=parse_cut, metavar="LEVEL:CHAIN",
                        help="tie SE low at the middle flop of one chain in a copy of the netlist; the run must fail")
    parser.add_argument("--margin", type=int, default=256, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", default="1", help="seed of the scan_in pattern")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed to each tool run")
    args = parser.parse_args()
    started = time.time()
    build = os.path.join(ROOT, args.build)
    os.makedirs(build, exist_ok=True)
    cuts = [(kind, spec) for kind, spec in (("break", args.break_chain), ("stuck", args.stuck_enable)) if spec]

    try:
        # Check the tools
        tools = ["yosys"] + (["verilator"] if args.simulator == "verilator" else ["iverilog", "vvp"])
        if args.pipe.endswith(".odb") or args.top.endswith(".odb"):
            tools.append("openroad")
        missing = [tool for tool in tools if shutil.which(tool) is None]
        if missing:
            raise CheckError(f"missing tools: {', '.join(missing)}")

        # Write each level's netlist
        say("netlists")
        paths = {}
        for name, given in ((PIPE_MODULE, args.pipe), (TOP_MODULE, args.top)):
            if not os.path.exists(given):
                raise CheckError(f"{given} does not exist")
            if given.endswith(".odb"):
                paths[name] = os.path.join(build, f"{name}.v")
                write_netlist(given, paths[name], build, args.timeout)
            else:
                paths[name] = given

        # Read the netlists
        netlists = {}
        for name in (PIPE_MODULE, TOP_MODULE):
            netlists[name] = Netlist(paths[name])
            if name not in netlists[name].modules:
                raise CheckError(f"{paths[name]} holds no module {name}")
            instances = sum(len(module.instances) for module in netlists[name].modules.values())
            say(f"  read {os.path.relpath(paths[name], ROOT)}: {instances} instances")

        # Cut a chain in a copy, for the runs that must fail
        for kind, (level_name, chain_index) in cuts:
            say(f"bad input: {kind} {level_name} chain {chain_index}")
            source = netlists[level_name].modules[level_name]
            partitions = {}
            if level_name == TOP_MODULE:
                pipe_chains, _, _ = trace_level(netlists[PIPE_MODULE].modules[PIPE_MODULE], {})
                partitions = {PIPE_MODULE: {"module": netlists[PIPE_MODULE].modules[PIPE_MODULE], "chains": pipe_chains}}
            chains, _, _ = trace_level(source, partitions)
            paths[level_name] = cut_netlist(netlists[level_name], chains, (kind, chain_index), source, build)
            netlists[level_name] = Netlist(paths[level_name])

        # Build the cell models
        say("cell models")
        models, liberty_names = build_cell_models(build, args.timeout)
        shared_models = [models] + model_files(list(netlists.values()), liberty_names, build)

        # Partition alone, then the top with four copies of it
        problems = []
        pipe_module = netlists[PIPE_MODULE].modules[PIPE_MODULE]
        pipe_chains, pipe_problems = check_level(PIPE_MODULE, netlists[PIPE_MODULE], pipe_module, {},
                                                 [paths[PIPE_MODULE]] + shared_models, args, build)
        problems += [f"{PIPE_MODULE} {problem}" for problem in pipe_problems]
        partitions = {PIPE_MODULE: {"module": pipe_module, "chains": pipe_chains}}
        top_module = netlists[TOP_MODULE].modules[TOP_MODULE]
        copies = sum(1 for instance in top_module.instances if instance.master == PIPE_MODULE)
        say(f"{TOP_MODULE}: {copies} copies of {PIPE_MODULE}")
        if copies != 4:
            problems.append(f"{TOP_MODULE} holds {copies} copies of {PIPE_MODULE}, not 4")
        top_chains, top_problems = check_level(TOP_MODULE, netlists[TOP_MODULE], top_module, partitions,
                                               [paths[TOP_MODULE], paths[PIPE_MODULE]] + shared_models, args, build)
        problems += [f"{TOP_MODULE} {problem}" for problem in top_problems]
    except CheckError as error:
        print(f"scan_shift_sim FAIL: {error}", flush=True)
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        print("scan_shift_sim FAIL: the script stopped on an error", flush=True)
        sys.exit(1)

    # Judge
    minutes = (time.time() - started) / 60
    if problems:
        for problem in problems:
            print(f"  {problem}")
        count = f"{len(problems)} problem" + ("s" if len(problems) > 1 else "")
        print(f"scan_shift_sim FAIL: {count} in {minutes:.1f} min", flush=True)
        sys.exit(1)
    print(f"scan_shift_sim PASS: {len(pipe_chains)} chains of {PIPE_MODULE} and {len(top_chains)} of {TOP_MODULE} "
          f"shift their pattern with the traced length and sense, in {minutes:.1f} min", flush=True)


if __name__ == "__main__":
    main()
