#!/usr/bin/env python3
# Port budgets against flat slack

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_timing import BudgetError, budget_of, read_budgets, read_pending

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
# Flat timing runs: folder, corner, check, path side and mode
RUNS = (("SS", "SS", "setup", "max", "func"), ("SS_hold", "SS", "hold", "min", "func"), ("FF", "FF", "hold", "min", "func"),
        ("SS_shift", "SS", "setup", "max", "shift"), ("SS_shift_hold", "SS", "hold", "min", "shift"),
        ("FF_shift", "FF", "hold", "min", "shift"))
MODES = ("func", "shift")
GROUPS = (
    ("tx*", ("tx*",)),
    ("req_*", ("req_*",)),
    ("rsp_*", ("rsp_*",)),
    ("rst_n", ("rst_n",)),
    ("scan_out*", ("scan_out*",)),
    ("rx*", ("rx*",)),
    ("scan_in*, scan_en", ("scan_in*", "scan_en")),
)
BOUNDARY_HEADER = ["instance", "port", "direction", "pin", "arrival_ns", "required_ns", "slack_ns"]
CLOCK_HEADER = ["level", "registers", "mean_ns", "reference", "reference_early_ns", "reference_late_ns",
                "clock_pin", "clock_pin_early_ns", "clock_pin_late_ns"]
TOP = "orache_lac"


class InputError(Exception):
    pass


def number(text, where):
    if text == "INF":
        return None
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")


def read_rows(path, fields, header=None):
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    rows = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if header is not None:
        if not lines or lines[0].split("\t") != header:
            raise InputError(f"{path}: line 1 is not the header {' '.join(header)}")
        lines = lines[1:]
    first = 2 if header is not None else 1
    for number_, line in enumerate(lines, first):
        cells = line.split("\t")
        if len(cells) != fields:
            raise InputError(f"{path}: line {number_} has {len(cells)} fields, not {fields}: {line!r}")
        rows.append((f"{path}: line {number_}", cells))
    if not rows:
        raise InputError(f"{path} holds no rows")
    return rows


def read_corner(folder, corner):
    out = os.path.join(folder, corner)

    # Flat slack of every port bit
    slacks = {}
    for where, (instance, port, direction, slack) in read_rows(os.path.join(out, "ports.tsv"), 4):
        if direction not in ("input", "output"):
            raise InputError(f"{where}: direction '{direction}'")
        slacks[(instance, port)] = (direction, number(slack, where))

    # Timing at each port buffer inside the partition
    boundary = {}
    for where, cells in read_rows(os.path.join(out, "boundary.tsv"), 7, BOUNDARY_HEADER):
        instance, port, direction, pin = cells[:4]
        arrival, required, slack = (number(cell, where) for cell in cells[4:])
        boundary[(instance, port)] = (direction, pin, arrival, required, slack)
    if set(boundary) != set(slacks):
        extra = sorted(set(boundary) ^ set(slacks))[:4]
        raise InputError(f"{out}: ports.tsv and boundary.tsv list different port bits, for example {extra}")
    for key, (direction, _, _, _, _) in boundary.items():
        if direction != slacks[key][0]:
            raise InputError(f"{out}: {key[0]}/{key[1]} changes direction between ports.tsv and boundary.tsv")

    # Clock arrivals that the budgets count from
    clocks = {}
    for where, cells in read_rows(os.path.join(out, "clocks.tsv"), 9, CLOCK_HEADER):
        level = cells[0]
        values = [number(cells[index], where) for index in (2, 4, 5)]
        if None in values:
            raise InputError(f"{where}: {level} has no clock arrival")
        pin = (None, None)
        if level != TOP:
            pin = (number(cells[7], where), number(cells[8], where))
            if None in pin:
                raise InputError(f"{where}: {level} has no clock pin arrival")
        clocks[level] = {"mean": values[0], "registers": cells[1], "reference": cells[3],
                         "early": values[1], "late": values[2], "pin_early": pin[0], "pin_late": pin[1]}
    instances = sorted({instance for instance, _ in slacks})
    for instance in instances + [TOP]:
        if instance not in clocks:
            raise InputError(f"{out}/clocks.tsv has no row for {instance}")
    return {"slacks": slacks, "boundary": boundary, "clocks": clocks, "instances": instances}


def read_limits(budget_path, mode):
    try:
        with open(budget_path, "rb") as handle:
            config = tomllib.load(handle)
        include = config.get("include")
        if not isinstance(include, str):
            raise InputError(f"{budget_path} includes no limits file")
        with open(os.path.join(ROOT, include), "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"cannot read the limits: {error}")
    for entry in limits.get("timing", {}).get("clock", []):
        if entry.get("modes") and mode not in entry["modes"]:
            continue
        period = entry.get("period_ns")
        uncertainty = entry.get("uncertainty_ns")
        if not isinstance(period, (int, float)) or not isinstance(uncertainty, list) or len(uncertainty) != 2:
            raise InputError(f"{include}: the clock of mode {mode} has no period_ns or uncertainty_ns")
        return float(period), float(uncertainty[0]), float(uncertainty[1]), include
    raise InputError(f"{include} has no clock for mode {mode}")


def first_budgets(args, mode):
    if args.first_budgets:
        return read_budgets(args.first_budgets, mode), args.first_budgets
    show = subprocess.run(["git", "-C", ROOT, "show", f"{args.first_commit}:signoff/lac_pipe.toml"],
                          capture_output=True, text=True)
    if show.returncode != 0:
        raise InputError(f"cannot read signoff/lac_pipe.toml at commit {args.first_commit}: {show.stderr.strip()}")
    copy = os.path.join(args.build, f"lac_pipe_{args.first_commit}.toml")
    with open(copy, "w") as handle:
        handle.write(show.stdout)
    return read_budgets(copy, mode), f"commit {args.first_commit}"


def bus_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def group_of(bus):
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(bus, pattern) for pattern in patterns):
            return name
    return bus


def flat_delay(direction, side, boundary, clock, period, hold_uncertainty, setup_uncertainty):
    _, _, arrival, required, _ = boundary
    spread = clock["pin_late"] - clock["pin_early"]

    # An input counts from the register nearest the mean, like the budget. The late-to-early
    # spread of the top's clock at the partition's clock pin is no common path with the
    # launch, so it counts against the budget on either side.
    if direction == "input":
        if arrival is None:
            return None
        if side == "max":
            return arrival - clock["late"] + spread
        return arrival - clock["early"] - spread
    if required is None:
        return None
    if side == "max":
        return clock["late"] + period - setup_uncertainty - required
    return clock["early"] + hold_uncertainty - required


def check_label(check, corner, mode):
    return f"{check}, {corner}" + ("" if mode == "func" else f", {mode}")


def gather(corner_data, budgets, first, limits):
    rows = {}
    unbudgeted = {}
    for folder, corner, check, side, mode in RUNS:
        period, hold_uncertainty, setup_uncertainty, _ = limits[mode]
        data = corner_data[folder]
        for (instance, port), (direction, slack) in data["slacks"].items():
            final_bounds = budget_of(budgets[mode], port, direction)
            first_bounds = budget_of(first[mode], port, direction)
            if final_bounds is None or first_bounds is None:
                unbudgeted.setdefault(mode, set()).add(port)
                continue
            delay = flat_delay(direction, side, data["boundary"][(instance, port)], data["clocks"][instance],
                               period, hold_uncertainty, setup_uncertainty)
            bound = final_bounds[1] if side == "max" else final_bounds[0]
            margin = None
            if delay is not None:
                margin = bound - delay if side == "max" else delay - bound
            bus = bus_of(port)
            key = (folder, instance, bus)
            row = rows.setdefault(key, {"run": folder, "corner": corner, "check": check, "side": side, "mode": mode, "instance": instance,
                                        "bus": bus, "group": group_of(bus), "direction": direction, "bits": 0,
                                        "first": set(), "final": set(), "slack": None, "delay": None,
                                        "margin": None})
            row["bits"] += 1
            row["first"].add(first_bounds)
            row["final"].add(final_bounds)
            if slack is not None and (row["slack"] is None or slack < row["slack"]):
                row["slack"] = slack
            if margin is not None and (row["margin"] is None or margin < row["margin"]):
                row["margin"] = margin
                row["delay"] = delay
    for mode in MODES:
        if mode in unbudgeted:
            raise InputError(f"no budget in mode {mode} for {', '.join(sorted(unbudgeted[mode])[:8])}")
    return rows


def bounds_text(bounds, index=None):
    if index is None:
        low = min(bound[0] for bound in bounds)
        high = max(bound[1] for bound in bounds)
        return f"{low:.3f} / {high:.3f}"
    values = sorted({bound[index] for bound in bounds})
    return f"{values[0]:.3f}" if len(values) == 1 else f"{values[0]:.3f} to {values[-1]:.3f}"


def value_text(value):
    return "-" if value is None else f"{value:.3f}"


def summarize(rows, instances):
    order = [name for name, _ in GROUPS]
    groups = sorted({row["group"] for row in rows.values()}, key=lambda name: (order.index(name) if name in order else len(order), name))
    slack_rows = []
    margin_rows = []
    for group in groups:
        for folder, corner, check, side, mode in RUNS:
            members = [row for row in rows.values() if row["group"] == group and row["run"] == folder]
            if not members:
                continue
            buses = sorted({row["bus"] for row in members})
            index = 1 if side == "max" else 0
            first = set().union(*(row["first"] for row in members))
            final = set().union(*(row["final"] for row in members))

            # Worst port by flat slack, with its slack in every copy
            timed = [row for row in members if row["slack"] is not None]
            if timed:
                worst = min(timed, key=lambda row: (row["slack"], row["instance"]))
                bus = worst["bus"]
            else:
                worst = None
                bus = buses[0]
            per_instance = {row["instance"]: row for row in members if row["bus"] == bus}
            slack_rows.append({
                "group": group, "check": check_label(check, corner, mode), "port": bus,
                "first": bounds_text(first), "final": bounds_text(final),
                "slacks": [value_text(per_instance[name]["slack"]) if name in per_instance else "-" for name in instances],
                "instance": worst["instance"] if worst else "-",
                "margin": value_text(per_instance[worst["instance"]]["margin"]) if worst else "-",
            })

            # Least margin in the group, the figure that a new budget must cover
            measured = [row for row in members if row["margin"] is not None]
            least = min(measured, key=lambda row: (row["margin"], row["instance"], row["bus"])) if measured else None
            margin_rows.append({
                "group": group, "check": check_label(check, corner, mode), "mode": mode, "bound": "max" if side == "max" else "min",
                "first": bounds_text(first, index), "final": bounds_text(final, index),
                "port": least["bus"] if least else "-", "instance": least["instance"] if least else "-",
                "delay": value_text(least["delay"]) if least else "-",
                "margin": value_text(least["margin"]) if least else "-",
            })
    return slack_rows, margin_rows


def list_table(title, header, body, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + body:
        for index, cell in enumerate(row):
            text = cell if cell else ""
            lines.append(f"   {'* -' if index == 0 else '  -'} {text}".rstrip())
    return lines


def literal(name):
    return "" if name in ("", "-") else f"``{name}``"


def write_document(path, args, slack_rows, margin_rows, corner_data, instances, misses, same_budgets, limits):
    period, hold_uncertainty, setup_uncertainty, _ = limits["func"]
    shift_period = limits["shift"][0]
    run = args.run
    first_label = f"first, {args.first_run}"
    final_label = f"final, {args.final_run}"
    lines = [
        f".. Generated by scripts/budget_report.py from the flat timing of run {run}. Run make budget-report to rebuild it.",
        "",
        "Port budgets against flat slack",
        "-------------------------------",
        "",
        "The partition ``lac_pipe`` is built once, closed alone against one set of port budgets, and placed four times. "
        f"Flat timing of both levels then shows what each budget is worth in each placement. The tables below come from run {run}, "
        "with extracted parasitics and 5% OCV, setup at SS and hold at SS and FF, in the functional mode and in scan shift. "
        f"The first budgets are those of commit {args.first_commit}, under which run {args.first_run} closed the partition, "
        f"and the final budgets are those that the partition's sign-off configuration holds now (run {args.final_run}).",
        "",
    ]
    if same_budgets:
        lines += ["The final budgets are still the first ones, because the partition has not been rebudgeted yet.", ""]
    lines += [
        "A budget is an external delay at the port, in ns, counted from the mean clock arrival at the partition's registers. "
        "The flat delay is the external delay that gives the flat path in one copy. "
        "For an input it is the arrival at the partition's port buffer less the clock arrival at the register nearest that copy's mean. "
        "For an output it is that clock arrival plus the period less the uncertainty less the required time at the port buffer, "
        "and for hold the clock arrival plus the hold uncertainty less the required time. "
        "An input also carries the spread between the late and the early clock at the copy's clock pin, "
        "because the partition alone cannot see that part of the top's tree. "
        "The margin is the budget less the flat delay for setup, and the flat delay less the budget for hold. "
        "With a margin of zero or more, a partition that meets the budget also meets the flat path in that copy. "
        "The margin counts only the external delay. The partition alone is timed with the driver and load that its "
        "sign-off configuration names for each port, and where these differ from the real top wire and buffer, "
        "the flat slack differs from the partition's own slack plus the margin. "
        "The flat delay also leaves out the port's own wire inside the partition and the partition's clock driver, about 2 ps.",
        "",
        f"The period is {period * 1000:.1f} ps in ``func`` and {shift_period * 1000:.0f} ps in ``shift``, with {setup_uncertainty * 1000:.0f} ps of setup and {hold_uncertainty * 1000:.0f} ps "
        "of hold uncertainty. A dash marks a port without a timed path (constant or unread). "
        "When you set new budgets, start from the second table, which gives the least margin of each group.",
        "",
    ]

    header = ["group", "check", "worst port", f"budget ({first_label})", f"budget ({final_label})"] + [literal(name) for name in instances] + ["worst copy", "margin"]
    body = [[literal(row["group"]), row["check"], literal(row["port"]), row["first"], row["final"]] + row["slacks"]
            + [literal(row["instance"]), row["margin"]] for row in slack_rows]
    lines += list_table("Flat slack of each group's worst port in every copy (ns); budgets as min / max", header, body)
    lines.append("")

    header = ["group", "check", "bound", f"budget ({first_label})", f"budget ({final_label})", "port", "copy", "flat delay", "margin"]
    body = [[literal(row["group"]), row["check"], row["bound"], row["first"], row["final"], literal(row["port"]),
             literal(row["instance"]), row["delay"], row["margin"]] for row in margin_rows]
    lines += list_table("Least margin of each group against the final budget (ns)", header, body)
    lines.append("")

    lines += [
        "The budgets count from each level's own mean register clock arrival, so the tables rest on the clock arrivals below (ns). "
        "The clock pin is the first clock buffer inside each copy.",
        "",
    ]
    header = ["level", "corner", "registers", "mean arrival", "clock pin, early", "clock pin, late"]
    body = []
    shown = set()
    for folder, corner, _, _, _ in RUNS:
        if corner in shown:
            continue
        shown.add(corner)
        clocks = corner_data[folder]["clocks"]
        for level in [TOP] + instances:
            clock = clocks[level]
            body.append([literal(level), corner, clock["registers"], f"{clock['mean']:.3f}",
                         value_text(clock["pin_early"]), value_text(clock["pin_late"])])
    lines += list_table("Register clock arrival of each level", header, body)
    lines.append("")

    if misses:
        lines += ["These ports have negative flat slack in at least one copy, so the flat timing of run "
                  f"{run} does not pass:", ""]
        lines += [f"- {literal(bus)} in {literal(instance)}, {check}, {slack:.3f} ns" for bus, instance, check, slack in misses]
    else:
        lines.append(f"Every port has a flat slack of zero or more in all four copies in run {run}.")
    lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_table(path, rows, instances):
    header = ["corner", "check", "mode", "group", "port", "direction", "bits", "instance", "first_min_ns", "first_max_ns",
              "final_min_ns", "final_max_ns", "flat_slack_ns", "flat_delay_ns", "margin_ns"]
    order = [name for name, _ in GROUPS]
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in sorted(rows.values(), key=lambda row: ([run[0] for run in RUNS].index(row["run"]), order.index(row["group"]) if row["group"] in order else len(order),
                                                           row["bus"], instances.index(row["instance"]))):
            first = (min(bound[0] for bound in row["first"]), max(bound[1] for bound in row["first"]))
            final = (min(bound[0] for bound in row["final"]), max(bound[1] for bound in row["final"]))
            cells = [row["corner"], row["check"], row["mode"], row["group"], row["bus"], row["direction"], str(row["bits"]), row["instance"],
                     f"{first[0]:.4f}", f"{first[1]:.4f}", f"{final[0]:.4f}", f"{final[1]:.4f}",
                     "INF" if row["slack"] is None else f"{row['slack']:.4f}",
                     "INF" if row["delay"] is None else f"{row['delay']:.4f}",
                     "INF" if row["margin"] is None else f"{row['margin']:.4f}"]
            handle.write("\t".join(cells) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Report each lac_pipe port budget against its flat slack in every copy")
    parser.add_argument("--flat", default="build/flat", help="flat timing folder with the results of every run")
    parser.add_argument("--run", required=True, help="run that made the flat results")
    parser.add_argument("--budgets", default="signoff/lac_pipe.toml", help="partition configuration with the final budgets")
    parser.add_argument("--first-commit", default="8e9b15c", help="commit whose signoff/lac_pipe.toml holds the first budgets")
    parser.add_argument("--first-budgets", help="file with the first budgets, in place of the commit's")
    parser.add_argument("--first-run", required=True, help="run that closed the partition on the first budgets")
    parser.add_argument("--final-run", required=True, help="run that closed the partition on the final budgets")
    parser.add_argument("--build", default="build/budget", help="folder for the table and logs")
    parser.add_argument("--doc", default="doc/budget_table.rst", help="generated reStructuredText section")
    parser.add_argument("--pending", default="signoff/pending", help="list of open misses, read for budget_* rows")
    args = parser.parse_args()
    os.chdir(ROOT)
    os.makedirs(args.build, exist_ok=True)

    # Read every input before writing anything
    try:
        budgets = {}
        first = {}
        limits = {}
        for mode in MODES:
            budgets[mode] = read_budgets(args.budgets, mode)
            first[mode], first_source = first_budgets(args, mode)
            print(f"budget_report: mode {mode}, {len(first[mode])} first budgets from {first_source}, "
                  f"{len(budgets[mode])} final budgets from {args.budgets}", flush=True)
            limits[mode] = read_limits(args.budgets, mode)
            print(f"budget_report: mode {mode}, period {limits[mode][0]:.4f} ns, uncertainty {limits[mode][2]:.3f} ns setup "
                  f"and {limits[mode][1]:.3f} ns hold from {limits[mode][3]}", flush=True)
        corner_data = {}
        for folder, corner, check, _, mode in RUNS:
            corner_data[folder] = read_corner(args.flat, folder)
            print(f"budget_report: {check} at {corner} in mode {mode}, {len(corner_data[folder]['slacks'])} port bits in "
                  f"{' '.join(corner_data[folder]['instances'])} from {os.path.join(args.flat, folder)}", flush=True)
        instances = corner_data["SS"]["instances"]
        if any(corner_data[folder]["instances"] != instances for folder, _, _, _, _ in RUNS):
            raise InputError("the flat timing runs hold different partition copies")
        rows = gather(corner_data, budgets, first, limits)
    except (InputError, BudgetError) as error:
        print(f"budget_report FAIL: {error}", flush=True)
        sys.exit(2)

    # Write the tables
    slack_rows, margin_rows = summarize(rows, instances)
    misses = sorted({(row["bus"], row["instance"], f"{row['check']} at {row['corner']}" + ("" if row["mode"] == "func" else f" in {row['mode']}"), row["slack"]) for row in rows.values()
                     if row["slack"] is not None and row["slack"] < 0}, key=lambda miss: (miss[2] != "setup at SS", miss[0], miss[1]))
    same_budgets = all(row["first"] == row["final"] for row in rows.values())
    table_path = os.path.join(args.build, "budget_report.tsv")
    write_table(table_path, rows, instances)
    write_document(args.doc, args, slack_rows, margin_rows, corner_data, instances, misses, same_budgets, limits)
    print(f"budget_report: wrote {table_path} and {args.doc}", flush=True)

    # Print the summary
    print(f"\n{'group':18} {'check':17} {'worst port':18} {'worst copy':10} {'slack':>7} {'margin':>7}")
    for row in slack_rows:
        slack = min((float(value) for value in row["slacks"] if value != "-"), default=None)
        print(f"{row['group']:18} {row['check']:17} {row['port']:18} {row['instance']:10} {value_text(slack):>7} {row['margin']:>7}")
    print(f"\n{'group':18} {'check':17} {'bound':5} {'final':>7} {'port':18} {'copy':8} {'delay':>7} {'margin':>7}")
    for row in margin_rows:
        print(f"{row['group']:18} {row['check']:17} {row['bound']:5} {row['final']:>7} {row['port']:18} {row['instance']:8} {row['delay']:>7} {row['margin']:>7}")
    print()

    # A final budget short of a copy's flat delay is a miss, open only while the pending list gives it
    pending = {key: reason for key, reason in read_pending(args.pending).items() if key.startswith("budget_")}
    failures = []
    opened = []
    short_keys = set()
    for row in margin_rows:
        if row["margin"] == "-" or float(row["margin"]) >= 0:
            continue
        key = "budget_" + re.sub(r"[^a-z0-9]+", "_", row["group"].split(",")[0].lower()).strip("_") + "_" + row["bound"]
        if row["mode"] != "func":
            key += f"_{row['mode']}"
        short_keys.add(key)
        text = (f"the final {row['bound']} budget of {row['group']} does not cover {row['port']} in {row['instance']} "
                f"at {row['check']}, margin {row['margin']} ns")
        print(f"budget_report: {text}")
        if key in pending:
            opened.append(f"{key}: {text}")
        else:
            failures.append(f"{text} ({key} is not in {args.pending})")
    for key in sorted(set(pending) - short_keys):
        failures.append(f"{args.pending} lists {key}, but that budget covers every copy; remove the row")

    if misses:
        listed = ", ".join(f"{instance}/{bus} {slack:.3f} ns, {check}" for bus, instance, check, slack in misses)
        failures.insert(0, f"negative flat slack on {listed}")
    for item in opened:
        print(f"budget_report: open: {item}")
    if failures:
        print(f"budget_report FAIL: {'; '.join(failures)}")
        sys.exit(1)
    print("budget_report " + ("OPEN" if opened else "PASS"))


if __name__ == "__main__":
    main()
