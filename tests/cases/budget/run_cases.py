#!/usr/bin/env python3
# Budget report cases

import argparse
import os
import shutil
import subprocess
import sys

HERE = os.path.relpath(os.path.dirname(os.path.abspath(__file__)))

# Each case is the base inputs with the case's own files laid over them and the
# files named in its remove list taken away. Without a first budget file the
# report reads the first budgets from the commit that the options name.
FIRST_FILE = ["--first-budgets", "{case}/first_budgets.toml"]
CASES = [
    ("inputs that pass", "base", FIRST_FILE, 0, "budget_report PASS"),
    ("hold miss on one copy", "negative_slack", FIRST_FILE, 1, "negative flat slack on u_pipe1/rsp_sequence -0.020 ns, hold at FF"),
    ("boundary file missing", "missing_boundary", FIRST_FILE, 2, "missing {case}/FF/boundary.tsv"),
    ("hold at SS not run", "missing_ss_hold", FIRST_FILE, 2, "missing {case}/SS_hold/ports.tsv"),
    ("shift hold at FF not run", "missing_ff_shift", FIRST_FILE, 2, "missing {case}/FF_shift/ports.tsv"),
    ("port line cut short", "unparsed_ports", FIRST_FILE, 2, "line 2 has 3 fields, not 4"),
    ("slack not a number", "unparsed_slack", FIRST_FILE, 2, "'n/a' is not a number"),
    ("port bit without boundary timing", "mismatched_bits", FIRST_FILE, 2, "ports.tsv and boundary.tsv list different port bits"),
    ("copy without clock arrival", "missing_clock_row", FIRST_FILE, 2, "clocks.tsv has no row for u_pipe1"),
    ("ingress without budget", "unbudgeted_port", FIRST_FILE, 2, "no budget in mode func for rx_data[0]"),
    ("budget bounds swapped", "unordered_budget", FIRST_FILE, 2, "input_ns = [0.7119, 0.0] is not [min, max] in ns"),
    ("limits file missing", "missing_limits", FIRST_FILE, 2, "cannot read the limits"),
    ("unknown first commit", "base", ["--first-commit", "0000000"], 2, "cannot read signoff/lac_pipe.toml at commit 0000000"),
    ("final budget short of a copy", "short_budget", FIRST_FILE, 1, "budget_rsp_max is not in"),
    ("shift budget short of a copy", "short_shift_budget", FIRST_FILE, 1, "budget_tx_max_shift is not in"),
    ("short budget in the pending list", "short_budget_pending", FIRST_FILE, 0, "budget_report OPEN"),
    ("pending budget that covers every copy", "covered_budget_pending", FIRST_FILE, 1, "budget_rsp_max, but that budget covers every copy"),
]


def prepare(name, build):
    case = os.path.join(build, name)
    shutil.rmtree(case, ignore_errors=True)
    shutil.copytree(os.path.join(HERE, "base"), case)
    overlay = os.path.join(HERE, name)
    for folder, _, files in os.walk(overlay):
        for file in files:
            source = os.path.join(folder, file)
            target = os.path.join(case, os.path.relpath(source, overlay))
            if file == "remove":
                continue
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(source, target)
    remove = os.path.join(overlay, "remove")
    if os.path.exists(remove):
        with open(remove) as handle:
            for line in handle.read().split():
                os.remove(os.path.join(case, line))
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/budget/cases")
    args = parser.parse_args()

    wrong = 0
    for number, (label, name, options, wanted_exit, wanted_text) in enumerate(CASES, 1):
        case = prepare(name, os.path.join(args.build, str(number)))
        out = os.path.join(case, "out")
        options = [option.format(case=case) for option in options]
        command = [sys.executable, "scripts/budget_report.py", "--flat", case, "--budgets", f"{case}/budgets.toml",
                   "--run", "case", "--first-run", "case", "--final-run", "case",
                   "--build", out, "--doc", f"{out}/budget_table.rst", "--pending", f"{case}/pending"] + options
        run = subprocess.run(command, capture_output=True, text=True)
        text = wanted_text.format(case=case)

        # A failed port must still leave the table behind
        written = all(os.path.exists(path) for path in (f"{out}/budget_report.tsv", f"{out}/budget_table.rst"))
        good = run.returncode == wanted_exit and text in run.stdout and (wanted_exit == 2 or written)
        last = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else run.stderr.strip()[-200:]
        print(f"{'ok   ' if good else 'WRONG'} {label}: "
              f"exit {run.returncode} (expected {wanted_exit}): {last}", flush=True)
        if not good:
            wrong += 1
            print(run.stdout + run.stderr, flush=True)

    print(f"run_cases: {len(CASES) - wrong} of {len(CASES)} budget report cases as expected", flush=True)
    sys.exit(1 if wrong else 0)


main()
