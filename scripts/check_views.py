# Hand-off view check

import argparse
import fnmatch
import os
import re
import subprocess
import sys

PIPE = "lac_pipe"
TOP = "orache_lac"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
GROUPS = ("files", "pins", "budgets", "straps", "liberty", "gds")

# Port arcs that the model must reproduce: port, kind of arc, path side, and the option that names the port
ARCS = (
    ("req_config_data[0]", "clock to output", "max", "-to"),
    ("tx_data[0]", "clock to output", "max", "-to"),
    ("rsp_template[0]", "setup", "max", "-from"),
    ("rx_data[0]", "setup", "max", "-from"),
    ("rsp_session_index[0]", "hold", "min", "-from"),
)

# A model arc may differ from the routed partition's own timing by this much
TOLERANCE_PS = 5.0

SESSION_SECONDS = 900


def read_pending(path):
    rows = {}
    if os.path.exists(path):
        with open(path) as pending:
            for line in pending:
                fields = line.strip().split(None, 1)
                if fields and not fields[0].startswith("#"):
                    rows[fields[0]] = fields[1] if len(fields) > 1 else ""
    return rows


class Report:
    # An unmet item stays open, not failed, while the pending list holds a row for its key
    def __init__(self, pending):
        self.pending = pending
        self.passed = 0
        self.failures = 0
        self.opened = 0

    def check(self, faults, message, key):
        if not faults:
            print(f"  PASS  {message} [{key}]", flush=True)
            self.passed += 1
            return
        for fault in faults[:40]:
            print(f"        {fault}", flush=True)
        if len(faults) > 40:
            print(f"        and {len(faults) - 40} more", flush=True)
        reason = next((reason for row, reason in self.pending.items() if fnmatch.fnmatchcase(key, row)), None)
        if reason is None:
            print(f"  FAIL  {message} [{key}]", flush=True)
            self.failures += 1
        else:
            print(f"  OPEN  {message} [{key}: {reason}]", flush=True)
            self.opened += 1


def view_path(args, design, suffix):
    return os.path.join(args.views, design, design + suffix)


def expected_views(design):
    suffixes = [".gds", ".v"] + [f"_{corner}.spef" for corner in CORNERS] + [f"_{mode}.sdc" for mode in MODES]
    if design == PIPE:
        suffixes += [".lef"] + [f"_{corner}.lib" for corner in CORNERS]
    return suffixes


def check_files(args, design, report):
    print(f"check_views: view files of {design} in {args.views}", flush=True)
    faults = []
    for suffix in expected_views(design):
        path = view_path(args, design, suffix)
        if not os.path.isfile(path):
            faults.append(f"{path} is missing")
        elif os.path.getsize(path) == 0:
            faults.append(f"{path} is empty")
        else:
            print(f"  {os.path.getsize(path):>12,d}  {path}", flush=True)
    for corner in CORNERS:
        path = view_path(args, design, f"_{corner}.spef")
        if os.path.isfile(path):
            with open(path) as spef:
                head = spef.read(2000)
            if not head.startswith("*SPEF") or f'*DESIGN "{design}"' not in head:
                faults.append(f"{path} has no SPEF header for {design}")
    report.check(faults, f"{design} has every view", f"{design}_views_files")


class Unparsed(Exception):
    pass


def read_netlist(path, design):
    # Split the netlist into statements and accept only the forms that write_verilog gives
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*", "", netlist.read())
    text = text.strip()
    if not text.endswith("endmodule"):
        raise Unparsed(f"{path} does not end with endmodule")
    ports = {}
    masters = {}
    module = None
    for statement in text[:-len("endmodule")].split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.fullmatch(r"module (\S+) \((.*)\)", statement)
        if match:
            module = match.group(1)
            continue
        match = re.fullmatch(r"(input|output|inout) (?:\[(\d+):(\d+)\] )?(\S+)", statement)
        if match:
            direction, high, low, name = match.groups()
            width = abs(int(high) - int(low)) + 1 if high is not None else 1
            ports[name] = (direction, width, int(low or 0))
            continue
        if re.fullmatch(r"wire (?:\[\d+:\d+\] )?\S+", statement) or re.fullmatch(r"assign \S+ = \S+", statement):
            continue
        match = re.fullmatch(r"([A-Za-z_][\w$]*) (\\\S+|[A-Za-z_][\w$]*) ?\((.*)\)", statement)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            masters[match.group(1)] = masters.get(match.group(1), 0) + 1
            continue
        raise Unparsed(f"{path}: unparsed statement: {statement[:120]}")
    if module != design:
        raise Unparsed(f"{path} holds module {module}, not {design}")
    return ports, masters


def port_bits(ports):
    bits = {}
    for name, (direction, width, low) in ports.items():
        if width == 1 and low == 0:
            bits[name] = direction
        else:
            for index in range(low, low + width):
                bits[f"{name}[{index}]"] = direction
    return bits


def read_lef(path, design):
    # Read one macro's pins and obstructions, and refuse any line outside that grammar
    pins = {}
    obstructions = {}
    size = None
    state = "top"
    pin = None
    pin_name = None
    layer = None
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.strip()
            words = line.rstrip(";").split()
            where = f"{path}:{number}"
            if not line:
                continue
            if state == "top":
                if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") or line in ("UNITS", "END UNITS") or line.startswith("DATABASE MICRONS"):
                    continue
                if line == f"MACRO {design}":
                    state = "macro"
                    continue
                if line == "END LIBRARY":
                    state = "end"
                    continue
            elif state == "macro":
                if words[0] in ("FOREIGN", "CLASS", "SYMMETRY", "ORIGIN"):
                    continue
                if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                    size = (float(words[1]), float(words[3]))
                    continue
                if words[0] == "PIN" and len(words) == 2:
                    pin = {"direction": None, "use": None, "shapes": []}
                    pin_name = words[1]
                    pins[pin_name] = pin
                    state = "pin"
                    continue
                if line == "OBS":
                    state = "obstruction"
                    continue
                if line == f"END {design}":
                    state = "top"
                    continue
            elif state == "pin":
                if words[0] == "DIRECTION" and len(words) == 2:
                    pin["direction"] = words[1]
                    continue
                if words[0] in ("USE", "SHAPE") and len(words) == 2:
                    pin[words[0].lower()] = words[1]
                    continue
                if line == "PORT":
                    state = "port"
                    continue
                if line == f"END {pin_name}":
                    state = "macro"
                    continue
            elif state in ("port", "obstruction"):
                if words[0] == "LAYER" and len(words) == 2:
                    layer = words[1]
                    continue
                if words[0] == "RECT" and len(words) == 5 and layer:
                    rect = tuple(float(value) for value in words[1:])
                    if state == "port":
                        pin["shapes"].append((layer, rect))
                    else:
                        obstructions.setdefault(layer, []).append(rect)
                    continue
                if line == "END":
                    state = "pin" if state == "port" else "macro"
                    layer = None
                    continue
            raise Unparsed(f"{where}: unparsed line: {line}")
    if state != "end" or size is None:
        raise Unparsed(f"{path} has no complete macro {design}")
    return size, pins, obstructions


def check_pins(args, report):
    lef_path = view_path(args, PIPE, ".lef")
    netlist_path = view_path(args, PIPE, ".v")
    print(f"check_views: pins of {lef_path} against the ports of {netlist_path}", flush=True)
    faults = []
    try:
        size, pins, obstructions = read_lef(lef_path, PIPE)
        ports, masters = read_netlist(netlist_path, PIPE)
    except (OSError, Unparsed, ValueError) as error:
        report.check([str(error)], f"{PIPE} abstract pins match its netlist", f"{PIPE}_views_pins")
        return None
    directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    bits = port_bits(ports)
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name, direction in sorted(bits.items()):
        if name not in signal_pins:
            faults.append(f"port {name} has no pin")
        elif signal_pins[name]["direction"] != directions[direction]:
            faults.append(f"pin {name} is {signal_pins[name]['direction']}, the port is {direction}")
    for name in sorted(set(signal_pins) - set(bits)):
        faults.append(f"pin {name} is no port of the netlist")
    for name, pin in pins.items():
        if not pin["shapes"]:
            faults.append(f"pin {name} has no shape")
        for layer, rect in pin["shapes"]:
            if layer not in obstructions:
                faults.append(f"pin {name} is on {layer}, which is no partition layer")
    for name, (direction, width, low) in sorted(ports.items()):
        count = sum(1 for bit in signal_pins if bit == name or bit.startswith(name + "["))
        if count != width:
            faults.append(f"bus {name} has {count} pins for {width} bits")
    uses = {pin["use"] for pin in pins.values() if pin["use"] in ("POWER", "GROUND")}
    if uses != {"POWER", "GROUND"}:
        faults.append(f"supply pins found: {', '.join(sorted(uses)) or 'none'}, both POWER and GROUND needed")
    print(f"  {len(signal_pins)} signal pins, {len(bits)} port bits in {len(ports)} ports, "
          f"obstructions on {' '.join(obstructions)}", flush=True)
    report.check(faults, f"{PIPE} abstract pins match its netlist", f"{PIPE}_views_pins")
    return size, pins, obstructions, ports


SDC_COMMANDS = ("current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis",
                "set_timing_derate", "set_driving_cell", "set_load", "set_input_delay", "set_output_delay")


def read_sdc(path):
    # Collect the ports of each input and output delay; any other command must be a known one
    delays = {"set_input_delay": set(), "set_output_delay": set()}
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            command = line.split()[0]
            if command not in SDC_COMMANDS:
                raise Unparsed(f"{path}:{number}: unknown command {command}")
            if command in delays:
                match = re.search(r"\[get_ports \{([^}]*)\}\]$", line)
                if not match:
                    raise Unparsed(f"{path}:{number}: no port list in {line[:120]}")
                delays[command].update(match.group(1).split())
    return delays


def check_budgets(args, design, pins_of_level, clock_port, report):
    for mode in MODES:
        path = view_path(args, design, f"_{mode}.sdc")
        key = f"{design}_views_budgets_{mode}"
        print(f"check_views: port budgets of {path}", flush=True)
        try:
            delays = read_sdc(path)
        except (OSError, Unparsed) as error:
            report.check([str(error)], f"{design} {mode} budgets name its pins", key)
            continue
        faults = []
        budgeted = delays["set_input_delay"] | delays["set_output_delay"]
        for name in sorted(budgeted - set(pins_of_level)):
            faults.append(f"budgeted port {name} has no pin")
        for name, direction in sorted(pins_of_level.items()):
            wanted = "set_input_delay" if direction == "input" else "set_output_delay"
            if name != clock_port and name not in delays[wanted]:
                faults.append(f"{direction} {name} has no {wanted}")
        print(f"  {len(delays['set_input_delay'])} inputs and {len(delays['set_output_delay'])} outputs budgeted", flush=True)
        report.check(faults, f"{design} {mode} budgets name its pins", key)


def technology_spacing(path, layer):
    with open(path) as lef:
        text = lef.read()
    match = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}", text, re.M | re.S)
    spacing = re.search(r"^\s*SPACING ([\d.]+) ;", match.group(1), re.M) if match else None
    if not spacing:
        raise Unparsed(f"{path} gives no spacing for {layer}")
    return float(spacing.group(1))


def check_straps(args, abstract, report):
    key = f"{PIPE}_views_strap_clearance"
    print(f"check_views: south-edge pins against the supply straps of {view_path(args, PIPE, '.lef')}", flush=True)
    if abstract is None:
        report.check(["the abstract could not be read"], "south-edge pins clear the straps", key)
        return
    size, pins, obstructions, ports = abstract
    straps = [(name, layer, rect) for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")
              for layer, rect in pin["shapes"]]
    layers = {layer for name, layer, rect in straps}
    if not straps or len(layers) != 1:
        report.check([f"supply straps on {', '.join(sorted(layers)) or 'no layer'}"], "south-edge pins clear the straps", key)
        return
    strap_layer = layers.pop()
    try:
        spacing = technology_spacing(args.tech_lef, strap_layer)
    except (OSError, Unparsed) as error:
        report.check([str(error)], "south-edge pins clear the straps", key)
        return
    rows = []
    faults = []
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, (x_min, y_min, x_max, y_max) in pin["shapes"]:
            if y_min > 0.0 or layer != strap_layer:
                continue
            gap, strap = min((max(rect[0] - x_max, x_min - rect[2]), (strap_name, rect))
                             for strap_name, strap_layer_name, rect in straps)
            rows.append((x_min, name, x_max, strap[0], strap[1][0], strap[1][2], gap))
            if gap < spacing:
                place = "overlaps" if gap < 0 else f"is {gap * 1000:.0f} nm from"
                faults.append(f"{name} at x {x_min:.3f} to {x_max:.3f} {place} {strap[0]} at x {strap[1][0]:.3f} to {strap[1][2]:.3f}")
    os.makedirs(args.work, exist_ok=True)
    listing = os.path.join(args.work, "south_pins.txt")
    with open(listing, "w") as table:
        table.write(f"{'pin':<24} {'x min':>9} {'x max':>9} {'strap':<5} {'x min':>9} {'x max':>9} {'gap nm':>7}\n")
        for x_min, name, x_max, strap_name, strap_min, strap_max, gap in sorted(rows):
            table.write(f"{name:<24} {x_min:9.3f} {x_max:9.3f} {strap_name:<5} {strap_min:9.3f} {strap_max:9.3f} {gap * 1000:7.0f}\n")
    overlapping = sum(1 for row in rows if row[6] < 0)
    print(f"  {len(rows)} south-edge pins on {strap_layer}, {len(straps)} straps, spacing {spacing * 1000:.0f} nm: "
          f"{overlapping} overlap a strap in x, {len(faults) - overlapping} within one spacing; table in {listing}", flush=True)
    report.check(faults, f"south-edge pins on {strap_layer} keep one spacing from the straps in x", key)


def run_session(command, log_path):
    with open(log_path, "w") as log:
        return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)


def arc_constraints():
    lines = [
        "create_clock -name clk -period 888.9 [get_ports clk]",
        "set_propagated_clock [all_clocks]",
        "set_case_analysis 0 [get_ports scan_en]",
        "set_load 10 [all_outputs]",
        "set_load 20 [get_ports tx_*]",
    ]
    for port, kind, side, option in ARCS:
        command = "set_output_delay" if option == "-to" else "set_input_delay"
        lines.append(f"{command} 0 -clock clk [get_ports {{{port}}}]")
    return "\n".join(lines) + "\n"


def arc_report():
    lines = []
    for port, kind, side, option in ARCS:
        lines.append(f"set path_end [lindex [find_timing_paths {option} [get_ports {{{port}}}] -path_delay {side}] 0]")
        lines.append(f'puts "arc {port} [expr {{$path_end eq {{}} ? {{none}} : [get_property $path_end slack]}}]"')
    return "\n".join(lines) + "\n"


def read_arcs(log_path):
    found = {}
    if os.path.exists(log_path):
        with open(log_path) as log:
            for line in log:
                match = re.match(r"^arc (\S+) (\S+)$", line.strip())
                if match:
                    found[match.group(1)] = match.group(2)
    return found


def check_liberty(args, abstract, report):
    os.makedirs(args.work, exist_ok=True)
    sessions = {}
    faults = {corner: [] for corner in args.corners}
    corners = []
    for corner in args.corners:
        liberty = view_path(args, PIPE, f"_{corner}.lib")
        if abstract is None:
            faults[corner].append("the partition's ports are unknown, because its abstract or netlist could not be read")
        elif not os.path.isfile(liberty):
            faults[corner].append(f"{liberty} is missing")
        else:
            corners.append(corner)

    # Time the routed partition at each corner from its SPEF view, constraints before
    # parasitics. The extractor's parasitics timed in place give a shorter clock tree than the
    # same parasitics read back from SPEF, which is what sign-off and the model read.
    for corner in corners:
        flat_script = os.path.join(args.work, f"flat_{corner}.tcl")
        with open(flat_script, "w") as script:
            script.write(f"source flow/{PIPE}/setup.tcl\nlappend vt_list SLVT\nsource flow/platform.tcl\nread_db {args.pipe_db}\n")
            script.write(f"foreach lib [concat [corner_libs {corner}] $macro_libs] {{ read_liberty $lib }}\n")
            script.write(arc_constraints())
            script.write(f"read_spef {view_path(args, PIPE, f'_{corner}.spef')}\n")
            script.write(arc_report())
        command = ["openroad", "-exit", "-no_init", "-threads", "1", flat_script]
        sessions[("flat", corner)] = run_session(command, os.path.join(args.work, f"flat_{corner}.log"))

    # Time the model alone, in a shell that connects every port straight through
    if corners:
        ports = abstract[3]
        shell = os.path.join(args.work, "model_shell.v")
        with open(shell, "w") as verilog:
            names = sorted(ports)
            verilog.write(f"module {PIPE}_shell ({', '.join(names)});\n")
            for name in names:
                direction, width, low = ports[name]
                bus = f"[{low + width - 1}:{low}] " if width > 1 or low else ""
                verilog.write(f"  {direction} {bus}{name};\n")
            connections = ", ".join(f".{name}({name})" for name in names)
            verilog.write(f"  {PIPE} u_{PIPE} ({connections});\nendmodule\n")
    for corner in corners:
        model_script = os.path.join(args.work, f"model_{corner}.tcl")
        with open(model_script, "w") as script:
            script.write(f"read_liberty {view_path(args, PIPE, f'_{corner}.lib')}\nread_verilog {shell}\nlink_design {PIPE}_shell\n")
            script.write(arc_constraints())
            script.write(arc_report())
        command = ["sta", "-no_init", "-no_splash", "-exit", model_script]
        sessions[("model", corner)] = run_session(command, os.path.join(args.work, f"model_{corner}.log"))

    for (side, corner), session in sessions.items():
        try:
            code = session.wait(timeout=SESSION_SECONDS)
        except subprocess.TimeoutExpired:
            session.kill()
            code = "time-out"
        if code != 0:
            faults[corner].append(f"the {side} session at {corner} ended with {code}, see {args.work}/{side}_{corner}.log")

    for corner in args.corners:
        liberty = view_path(args, PIPE, f"_{corner}.lib")
        print(f"check_views: port arcs of {liberty} against the routed partition at {corner}", flush=True)
        if corner in corners:
            with open(liberty) as library:
                text = library.read()
            if not re.search(rf"^library \({PIPE}_{corner}\)", text, re.M):
                faults[corner].append(f"{liberty} is no library named {PIPE}_{corner}")
            # The functional model holds scan_en at 0, so scan_en has no arc
            match = re.search(r'pin\("scan_en"\) \{(.*?)\n    \}', text, re.S)
            if not match:
                faults[corner].append(f"{liberty} has no scan_en pin")
            elif "timing()" in match.group(1):
                faults[corner].append(f"{liberty} gives scan_en timing arcs, so it was not written in functional mode")
            flat = read_arcs(os.path.join(args.work, f"flat_{corner}.log"))
            model = read_arcs(os.path.join(args.work, f"model_{corner}.log"))
            for port, kind, side, option in ARCS:
                try:
                    flat_slack = float(flat[port])
                    model_slack = float(model[port])
                except (KeyError, ValueError):
                    faults[corner].append(f"{kind} arc of {port}: no slack read (routed {flat.get(port)}, model {model.get(port)})")
                    continue
                difference = model_slack - flat_slack
                print(f"  {kind:<16} {port:<22} routed {flat_slack:8.1f} ps  model {model_slack:8.1f} ps  "
                      f"difference {difference:6.1f} ps", flush=True)
                if abs(difference) > TOLERANCE_PS:
                    faults[corner].append(f"{kind} arc of {port} differs by {difference:.1f} ps, more than {TOLERANCE_PS:.0f} ps")
        report.check(faults[corner], f"{PIPE} model at {corner} matches the routed partition within {TOLERANCE_PS:.0f} ps",
                     f"{PIPE}_views_liberty_{corner}")


def check_gds(args, design, report):
    gds_path = view_path(args, design, ".gds")
    netlist_path = view_path(args, design, ".v")
    key = f"{design}_views_gds_cells"
    print(f"check_views: cells of {gds_path} against the masters of {netlist_path}", flush=True)
    try:
        import klayout.db
        ports, masters = read_netlist(netlist_path, design)
        if not os.path.isfile(gds_path):
            raise OSError(f"{gds_path} is missing")
        layout = klayout.db.Layout()
        layout.read(gds_path)
    except (ImportError, OSError, RuntimeError, Unparsed) as error:
        report.check([str(error)], f"{design} GDS holds every master of its netlist", key)
        return
    cells = {cell.name: cell for cell in layout.each_cell()}
    tops = [layout.cell(index).name for index in layout.each_top_cell()]
    faults = []
    if tops != [design]:
        faults.append(f"top cells are {', '.join(tops)}, not {design} alone")
    for master in sorted(masters):
        if master not in cells:
            faults.append(f"master {master} ({masters[master]} instances) has no cell")
        elif cells[master].is_empty() and not fnmatch.fnmatchcase(master, args.empty_allowed):
            faults.append(f"master {master} has an empty cell")
    empty = sorted(master for master in masters if master in cells and cells[master].is_empty())
    print(f"  {len(masters)} masters in {sum(masters.values()):,d} instances, {len(cells)} cells; "
          f"empty cells, which the kit gives no layout for: {', '.join(empty) or 'none'}", flush=True)
    report.check(faults, f"{design} GDS holds every master of its netlist", key)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--pipe-db", default=f"build/{PIPE}/6_final.odb")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--work", default="build/views_check")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--only", nargs="+", default=list(GROUPS), choices=GROUPS)
    parser.add_argument("--empty-allowed", default="fake*", help="masters whose GDS cell may be empty")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    report = Report(read_pending(args.pending))

    if "files" in args.only:
        check_files(args, PIPE, report)
        check_files(args, TOP, report)
    abstract = check_pins(args, report) if {"pins", "budgets", "straps", "liberty"} & set(args.only) else None
    if "budgets" in args.only:
        if abstract:
            pins = {name: (pin["direction"] or "none").lower() for name, pin in abstract[1].items() if pin["use"] not in ("POWER", "GROUND")}
            check_budgets(args, PIPE, pins, "clk", report)
        else:
            report.check(["the abstract or the netlist could not be read"], f"{PIPE} budgets name its pins", f"{PIPE}_views_budgets")
        try:
            top_ports, masters = read_netlist(view_path(args, TOP, ".v"), TOP)
            check_budgets(args, TOP, port_bits(top_ports), "clk", report)
        except (OSError, Unparsed) as error:
            report.check([str(error)], f"{TOP} budgets name its ports", f"{TOP}_views_budgets")
    if "straps" in args.only:
        check_straps(args, abstract, report)
    if "liberty" in args.only:
        check_liberty(args, abstract, report)
    if "gds" in args.only:
        check_gds(args, TOP, report)
        check_gds(args, PIPE, report)

    items = report.passed + report.opened + report.failures
    print(f"check_views: {items} items, {report.passed} passed, {report.opened} open, {report.failures} failed", flush=True)
    sys.exit(1 if report.failures else 0)


main()
