#!/usr/bin/env python3
"""Hand-off constraints against the project's own, by worst slack on the netlist and SPEF."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sdc_slack.tcl")

# A hand-off file must carry these, and must not reach outside itself.
REQUIRED = ["create_clock", "set_propagated_clock", "set_clock_uncertainty", "set_input_delay",
            "set_output_delay", "set_driving_cell", "set_load", "set_case_analysis", "set_timing_derate",
            "set_max_delay"]
FORBIDDEN = [r"^\s*source\b", r"\benv\b", r"\binfo\s+exists\b", r"mean_arrival", r"^\s*read_sdc\b",
             r"^\s*set\s+\w+\s"]


def fail(message):
    print(f"check error: {message}")
    sys.exit(2)


def standalone_faults(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    faults = [f"no {command}" for command in REQUIRED if not re.search(rf"^\s*{command}\b", text, re.M)]
    for number, line in enumerate(text.splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        faults += [f"line {number}: {line.strip()[:80]}" for pattern in FORBIDDEN if re.search(pattern, line)]
    return faults


def worst_slack(sdc, corner, arguments, propagate, log):
    environment = dict(os.environ, VIEW_LIBS=arguments.libs[corner], VIEW_NETLIST=arguments.netlist,
                       VIEW_DESIGN=arguments.design, VIEW_SPEF=arguments.spef[corner], VIEW_SDC=sdc,
                       VIEW_PROPAGATE=str(int(propagate)))
    with open(log, "w") as out:
        subprocess.run(["sta", "-no_init", "-exit", "-threads", "1", SCRIPT], env=environment, stdout=out,
                       stderr=subprocess.STDOUT, check=False)
    figures = dict(re.findall(r"^worst_(setup|hold)_ps (\S+)$", open(log).read(), re.M))
    if set(figures) != {"setup", "hold"}:
        return None
    return {side: float(value) for side, value in figures.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBS", "SPEF"),
                        help="corner name, its Liberty files (one string) and its SPEF")
    parser.add_argument("--mode", nargs=3, action="append", required=True, metavar=("NAME", "PROJECT", "HANDOFF"),
                        help="mode name, the project's SDC and the hand-off SDC")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    # The project's constraints count each budget from the register nearest the mean clock arrival
    # of the corner at hand. The hand-off file names the register chosen at SS, which at FF can lie
    # a fraction of a ps further from the mean.
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    arguments = parser.parse_args()
    arguments.libs = {name: libs for name, libs, _ in arguments.corner}
    arguments.spef = {name: spef for name, _, spef in arguments.corner}
    for path in [arguments.netlist] + list(arguments.spef.values()):
        if not os.path.isfile(path):
            fail(f"no {path}")
    os.makedirs(arguments.out, exist_ok=True)

    failures = 0
    for mode, _, handoff in arguments.mode:
        faults = standalone_faults(handoff)
        print(f"{mode} hand-off constraints stand alone: {'pass' if not faults else 'FAIL'}")
        for fault in faults[:10]:
            print(f"  {fault}")
        failures += bool(faults)

    runs = {}
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        for mode, project, handoff in arguments.mode:
            for corner in arguments.libs:
                for source, sdc, propagate in (("project", project, True), ("handoff", handoff, False)):
                    log = os.path.join(arguments.out, f"sdc_{mode}_{corner}_{source}.log")
                    runs[mode, corner, source] = pool.submit(worst_slack, sdc, corner, arguments, propagate, log)

    for mode, _, _ in arguments.mode:
        for corner in arguments.libs:
            project = runs[mode, corner, "project"].result()
            handoff = runs[mode, corner, "handoff"].result()
            if project is None or handoff is None:
                print(f"{mode} {corner}: a timing run gave no slack (logs sdc_{mode}_{corner}_*.log) FAIL")
                failures += 1
                continue
            for side in ("setup", "hold"):
                same = abs(project[side] - handoff[side]) <= arguments.tolerance_ps
                failures += not same
                print(f"{mode} {corner} worst {side}: project {project[side]:.3f} ps, hand-off "
                      f"{handoff[side]:.3f} ps, apart {abs(project[side] - handoff[side]):.3f} "
                      f"(limit {arguments.tolerance_ps:g}) {'pass' if same else 'FAIL'}")
    if failures:
        print(f"hand-off constraints: {failures} failures")
        sys.exit(1)
    print("hand-off constraints: pass")


if __name__ == "__main__":
    main()
