#!/usr/bin/env python3
# Flat timing across both levels

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import threading
import time
import tomllib

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
# Each run: its corner, the path side that it times, the check that it makes and the mode
RUNS = {"SS": ("SS", "max", "setup", "func"), "SS_hold": ("SS", "min", "hold", "func"),
        "FF": ("FF", "min", "hold", "func"), "SS_shift": ("SS", "max", "setup", "shift"),
        "SS_shift_hold": ("SS", "min", "hold", "shift"), "FF_shift": ("FF", "min", "hold", "shift")}
GROUPS = ("rx_*", "tx_*", "req_*", "rsp_*", "rst_n", "scan_*")


class BudgetError(Exception):
    pass


def is_number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool)


def read_budgets(path, mode):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise BudgetError(f"cannot read {path}: {error}")
    entries = config.get("timing", {}).get("port")
    if not isinstance(entries, list) or not entries:
        raise BudgetError(f"{path} has no [[timing.port]] entry")

    # Keep the mode's entries in file order, because the first match binds
    budgets = []
    for number, entry in enumerate(entries, 1):
        where = f"{path}: [[timing.port]] entry {number}"
        name = entry.get("name")
        if not isinstance(name, str) or not name:
            raise BudgetError(f"{where} has no name")
        modes = entry.get("modes", [])
        if not isinstance(modes, list) or not all(isinstance(one, str) for one in modes):
            raise BudgetError(f"{where} ({name}): modes is not a list of names")
        if modes and mode not in modes:
            continue
        for key in ("input_pct", "output_pct"):
            if key in entry:
                raise BudgetError(f"{where} ({name}): {key} is a share of the period, which this script does not read")
        bounds = {}
        for key, direction in (("input_ns", "input"), ("output_ns", "output")):
            if key not in entry:
                continue
            value = entry[key]
            if not isinstance(value, list) or len(value) != 2 or not all(is_number(one) for one in value) or value[0] > value[1]:
                raise BudgetError(f"{where} ({name}): {key} = {value!r} is not [min, max] in ns")
            bounds[direction] = (float(value[0]), float(value[1]))
        budgets.append((name, bounds))
    return budgets


def budget_of(budgets, port, direction):
    bus = re.sub(r"\[\d+\]$", "", port)
    for name, bounds in budgets:
        if direction in bounds and (fnmatch.fnmatchcase(port, name) or fnmatch.fnmatchcase(bus, name)):
            return bounds[direction]
    return None


def run_corner(name, args):
    corner, side, _, mode = RUNS[name]
    out = os.path.join(args.build, name)
    os.makedirs(out, exist_ok=True)
    for stale in ("ports.tsv", "boundary.tsv", "clocks.tsv", "summary.tsv", "port_slack.txt"):
        if os.path.exists(os.path.join(out, stale)):
            os.remove(os.path.join(out, stale))
    environment = dict(os.environ, CORNER=corner, SIDE=side, MODE=mode, PIPE_OUT=args.pipe, TOP_OUT=args.top, FLAT_OUT=out)
    environment.setdefault("LIB_CACHE", "build/asap7_lib")
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", "scripts/flat_timing.tcl"]
    log = os.path.join(out, "flat_timing.log")
    print(f"flat_timing: {name} started, log {log}", flush=True)

    # Run and pass progress on
    start = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(args.timeout, process.kill)
        timer.start()
        for line in process.stdout:
            handle.write(line)
            if line.startswith(("flat_timing:", "Error", "worst slack")):
                print(f"  {name}: {line.rstrip()}", flush=True)
        process.wait()
        timer.cancel()
    seconds = time.monotonic() - start
    if process.returncode != 0:
        reason = "timed out" if seconds >= args.timeout else f"exit {process.returncode}"
        raise RuntimeError(f"{name} run stopped ({reason}) after {seconds:.0f} s, see {log}")
    return out, seconds


def read_results(out):
    ports = []
    with open(os.path.join(out, "ports.tsv")) as handle:
        for line in handle:
            pipe, port, direction, slack = line.rstrip("\n").split("\t")
            ports.append((pipe, port, direction, None if slack == "INF" else float(slack)))
    summary = {}
    with open(os.path.join(out, "summary.tsv")) as handle:
        for line in handle:
            key, value = line.rstrip("\n").split("\t")
            summary[key] = None if value == "INF" else float(value)
    if not ports or "design" not in summary:
        raise RuntimeError(f"{out} holds no port slack")

    # The budget report needs the boundary timing and the clock arrivals too
    for name in ("boundary.tsv", "clocks.tsv"):
        path = os.path.join(out, name)
        if not os.path.exists(path) or sum(1 for _ in open(path)) < 2:
            raise RuntimeError(f"{path} is missing or empty")
    return ports, summary


def slack_text(value):
    return "-" if value is None else f"{value:.3f}"


def bound_text(values):
    low, high = min(values), max(values)
    return f"{low:.3f}" if low == high else f"{low:.3f}..{high:.3f}"


def port_table(name, ports, summary, budgets, source, seconds):
    corner, _, check, mode = RUNS[name]
    pipes = list(dict.fromkeys(pipe for pipe, _, _, _ in ports))

    # Gather each bus
    buses = {}
    unparsed = []
    for pipe, port, direction, slack in ports:
        bus = re.sub(r"\[\d+\]$", "", port)
        entry = buses.setdefault(bus, {"direction": set(), "bits": set(), "low": set(), "high": set(), "slack": {}})
        entry["direction"].add(direction)
        entry["bits"].add(port)
        budget = budget_of(budgets, port, direction)
        if budget is None:
            unparsed.append(port)
        else:
            entry["low"].add(budget[0])
            entry["high"].add(budget[1])
        if slack is not None:
            worst = entry["slack"].get(pipe)
            entry["slack"][pipe] = slack if worst is None else min(worst, slack)

    # Order rows by group
    def group_of(bus):
        for group in GROUPS:
            if fnmatch.fnmatchcase(bus, group):
                return group
        return "other"

    order = {group: index for index, group in enumerate(GROUPS + ("other",))}
    header = ["group", "port", "dir", "bits", "min_ns", "max_ns"] + pipes
    rows = []
    for bus in sorted(buses, key=lambda name: (order[group_of(name)], name)):
        entry = buses[bus]
        direction = "/".join(sorted("in" if one == "input" else "out" for one in entry["direction"]))
        low = bound_text(entry["low"]) if entry["low"] else "?"
        high = bound_text(entry["high"]) if entry["high"] else "?"
        rows.append([group_of(bus), bus, direction, str(len(entry["bits"])), low, high]
                    + [slack_text(entry["slack"].get(pipe)) for pipe in pipes])

    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    lines = [f"Flat {check} slack at {corner} in mode {mode} through each lac_pipe port, worst bit, in ns",
             f"Budgets are the input_ns or output_ns bounds of {source} in mode {mode}.",
             "A dash marks a port without a timed path (constant, unused or clock).",
             ""]
    for row in [header] + rows:
        cells = [row[0].ljust(widths[0]), row[1].ljust(widths[1]), row[2].ljust(widths[2])]
        cells += [cell.rjust(width) for cell, width in zip(row[3:], widths[3:])]
        lines.append("  ".join(cells).rstrip())
    lines.append("")
    lines.append(f"worst {check} slack of the design: {slack_text(summary['design'])} ns")
    for pipe in pipes:
        inputs = slack_text(summary.get(f"{pipe} input"))
        outputs = slack_text(summary.get(f"{pipe} output"))
        lines.append(f"worst {check} slack through {pipe}: inputs {inputs} ns, outputs {outputs} ns")
    lines.append(f"run time of {check} at {corner} in mode {mode}: {seconds:.0f} s")
    return "\n".join(lines) + "\n", unparsed


def read_pending(path):
    rows = {}
    if os.path.exists(path):
        with open(path) as pending:
            for line in pending:
                fields = line.strip().split(None, 1)
                if fields and not fields[0].startswith("#"):
                    rows[fields[0]] = fields[1] if len(fields) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description="Time orache_lac flat, with each lac_pipe copy as its own netlist and SPEF")
    parser.add_argument("--pipe", default="build/signoff/lac_pipe", help="sign-off output folder of the partition")
    parser.add_argument("--top", default="build/signoff/orache_lac", help="sign-off output folder of the top")
    parser.add_argument("--build", default="build/flat", help="folder for logs, reports and tables")
    parser.add_argument("--budgets", default="signoff/lac_pipe.toml", help="partition configuration with the port budgets")
    parser.add_argument("--runs", nargs="+", default=list(RUNS), choices=list(RUNS),
                        help="every run by default: setup at SS and hold at SS and FF, in func and in shift")
    parser.add_argument("--threads", type=int, default=4, help="threads of each run")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds before a run counts as failed")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    os.chdir(ROOT)

    # Read budgets of every mode before any timing
    budgets = {}
    for mode in sorted(set(RUNS[name][3] for name in args.runs)):
        try:
            budgets[mode] = read_budgets(args.budgets, mode)
        except BudgetError as error:
            print(f"flat_timing FAIL: {error}")
            sys.exit(1)
        print(f"flat_timing: {len(budgets[mode])} port budgets for mode {mode} from {args.budgets}", flush=True)

    # Make the runs in turn
    failures = []
    opened = []
    pending = read_pending(args.pending)
    for name in args.runs:
        corner, _, check, mode = RUNS[name]
        try:
            out, seconds = run_corner(name, args)
            ports, summary = read_results(out)
        except (RuntimeError, OSError, ValueError) as error:
            print(f"flat_timing: {error}", flush=True)
            failures.append(f"{check} at {corner} in mode {mode} did not finish")
            continue

        # Write and print the table
        table, unparsed = port_table(name, ports, summary, budgets[mode], args.budgets, seconds)
        table_file = os.path.join(out, "port_slack.txt")
        with open(table_file, "w") as handle:
            handle.write(table)
        print(f"flat_timing: {check} at {corner} in mode {mode} finished in {seconds:.0f} s, table {table_file}\n", flush=True)
        print(table, flush=True)
        if unparsed:
            failures.append(f"{len(unparsed)} port bits have no budget in {args.budgets}: {', '.join(sorted(unparsed)[:8])}")

        # Leave a pending miss open
        worst = summary["design"]
        if worst is not None and worst < 0:
            key = f"flat_timing_{corner}_{check}" + ("" if mode == "func" else f"_{mode}")
            if key in pending:
                opened.append(f"{key} {worst:.3f} ns ({pending[key]})")
            else:
                failures.append(f"{check} slack {worst:.3f} ns at {corner} in mode {mode}")

    for item in opened:
        print(f"flat_timing: open: {item}")
    if failures:
        print(f"flat_timing FAIL: {'; '.join(failures)}")
        sys.exit(1)
    print("flat_timing " + ("OPEN" if opened else "PASS"))


if __name__ == "__main__":
    main()
