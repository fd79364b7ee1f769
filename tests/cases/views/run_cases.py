# View check cases

import argparse
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.relpath(os.path.dirname(os.path.abspath(__file__)))

# Each case reads one folder with some groups of the check, and names the item that must
# pass, fail or stay open, and the patterns that the check must print for it
CASES = [
    ("views as built, pins", "{views}", ["pins"], [], "lac_pipe_views_pins", "PASS", r"\d+ signal pins, \d+ port bits"),
    ("views as built, layout cells", "{views}", ["gds"], [], "orache_lac_views_gds_cells", "PASS", r"\d+ masters in"),
    ("pin dropped", "{cases}/pin_dropped", ["pins"], [], "lac_pipe_views_pins", "FAIL", r"port rsp_template\[7\] has no pin"),
    ("budgeted port without its pin", "{cases}/pin_dropped", ["budgets"], [], "lac_pipe_views_budgets_func", "FAIL",
     r"budgeted port rsp_template\[7\] has no pin"),
    ("pin turned around", "{cases}/pin_turned", ["pins"], [], "lac_pipe_views_pins", "FAIL", r"pin req_valid is INPUT, the port is output"),
    ("unparsed abstract line", "{cases}/lef_unparsed", ["pins"], [], "lac_pipe_views_pins", "FAIL", r"unparsed line: PROPERTY spare 1 ;"),
    ("pin on a strap", "{cases}/pin_on_strap", ["straps"], [], "lac_pipe_views_strap_clearance", "FAIL", r"req_valid at x \S+ to \S+ overlaps VDD"),
    ("pin on a strap, with a pending row", "{cases}/pin_on_strap", ["straps"], ["--pending", "{here}/pending_straps"],
     "lac_pipe_views_strap_clearance", "OPEN", r"req_valid at x \S+ to \S+ overlaps VDD"),
    ("setup and clock-to-output arcs altered", "{cases}/arcs_altered", ["liberty"], ["--corners", "SS"], "lac_pipe_views_liberty_SS", "FAIL",
     [r"setup arc of rsp_template\[0\] differs by -(39|40|41)\.\d ps", r"clock to output arc of req_config_data\[0\] differs by (29|30|31)\.\d ps"]),
    ("model with a scan_en arc", "{cases}/scan_enable_arc", ["liberty"], ["--corners", "SS"], "lac_pipe_views_liberty_SS", "FAIL",
     r"gives scan_en timing arcs"),
    ("model missing", "{cases}/model_missing", ["liberty"], ["--corners", "TT"], "lac_pipe_views_liberty_TT", "FAIL", r"lac_pipe_TT\.lib is missing"),
    ("budget on a port without a pin", "{cases}/budget_without_pin", ["budgets"], [], "lac_pipe_views_budgets_func", "FAIL",
     r"budgeted port rsp_spare\[0\] has no pin"),
    ("constraints cut short", "{cases}/sdc_cut", ["budgets"], [], "lac_pipe_views_budgets_func", "FAIL", r"lac_pipe_func\.sdc:\d+: no port list"),
    ("top SPEF missing", "{cases}/spef_missing", ["files"], [], "orache_lac_views_files", "FAIL", r"orache_lac_FF\.spef is missing"),
    ("top netlist unparsed", "{cases}/netlist_unparsed", ["gds"], [], "orache_lac_views_gds_cells", "FAIL", r"unparsed statement: always"),
    ("top layout without a flop cell", "{cases}/gds_cell_missing", ["gds"], [], "orache_lac_views_gds_cells", "FAIL", r"master (SDF|DFF)\S+ \(\d+ instances\) has no cell"),
]


def status_of(output, key):
    for line in output.splitlines():
        match = re.match(r"\s+(PASS|FAIL|OPEN)\s", line)
        if match and (line.endswith(f"[{key}]") or f"[{key}: " in line):
            return match.group(1), line.strip()
    return None, "no line for this item"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default="build/views_cases")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--check", default="python3 scripts/check_views.py")
    args = parser.parse_args()

    wrong = 0
    for name, folder, groups, options, key, wanted, expected in CASES:
        folder = folder.format(cases=args.cases, views=args.views)
        command = shlex.split(args.check) + ["--views", folder, "--work", os.path.join(args.cases, "check", re.sub(r"\W+", "_", name)),
                                             "--only"] + groups + ["--pending", "/dev/null"]
        command += [option.format(here=HERE) for option in options]
        run = subprocess.run(command, capture_output=True, text=True)
        status, line = status_of(run.stdout, key)
        exited = "exit 0" if run.returncode == 0 else f"exit {run.returncode}"
        patterns = expected if isinstance(expected, list) else [expected]
        found = [re.search(pattern, run.stdout) for pattern in patterns]
        good = status == wanted and (wanted != "FAIL" or run.returncode != 0) and all(found)
        print(f"{'ok   ' if good else 'WRONG'} {name}: {wanted} expected, {status} ({exited}): {line}", flush=True)
        for pattern, match in zip(patterns, found):
            print(f"      {match.group(0) if match else 'no line matches ' + pattern}", flush=True)
        if not good:
            wrong += 1
            print(run.stdout + run.stderr, flush=True)

    print(f"run_cases: {len(CASES) - wrong} of {len(CASES)} cases as expected", flush=True)
    sys.exit(1 if wrong else 0)


main()
