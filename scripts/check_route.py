#!/usr/bin/env python3
"""Holds the routed layout to the flow's gates: router DRC, unrouted nets, setup and hold.

Setup and hold are the router's own figures at the end of the ECO (worst over both corners,
after its repair). The stage timing report gives the unrouted-net count."""

import argparse
import re
import sys
from pathlib import Path


def fail_to_read(message):
    print(f"check error: {message}")
    sys.exit(2)


def pending_keys(path):
    keys = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        keys[key] = reason.strip()
    return keys


def router_violations(logs):
    # The router prints its count after every pass, and the ECO routes again after its
    # changes, so the last count of the last log that has one is the result.
    counts = []
    for log in logs:
        counts += re.findall(r"Number of violations = (\d+)", log.read_text())
    if not counts:
        fail_to_read(f"no violation count in {', '.join(str(log) for log in logs)}")
    return int(counts[-1])


def unrouted_nets(report):
    counts = re.findall(r"^unrouted nets (\d+)", report.read_text(), re.MULTILINE)
    if not counts:
        fail_to_read(f"no unrouted-net count in {report}")
    return int(counts[-1])


def final_slacks(log):
    text = log.read_text()
    setup = re.findall(r"^worst slack max (-?[\d.]+)", text, re.MULTILINE)
    hold = re.findall(r"^worst slack min (-?[\d.]+)", text, re.MULTILINE)
    total = re.findall(r"^tns max (-?[\d.]+)", text, re.MULTILINE)
    if not setup or not hold or not total:
        fail_to_read(f"no worst slack lines in {log}")
    return float(setup[-1]), float(hold[-1]), float(total[-1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--route-log", type=Path, nargs="+", required=True,
                        help="the detailed route's log, then the ECO's")
    parser.add_argument("--timing", type=Path, required=True)
    parser.add_argument("--pending", type=Path, required=True)
    args = parser.parse_args()
    for path in (*args.route_log, args.timing, args.pending):
        if not path.is_file():
            fail_to_read(f"missing {path}")

    pending = pending_keys(args.pending)
    violations = router_violations(args.route_log)
    unrouted = unrouted_nets(args.timing)
    worst_setup, worst_hold, total_setup = final_slacks(args.route_log[-1])

    results = []
    results.append(("route_drc", violations == 0, f"{violations} router DRC violations"))
    results.append(("route_unrouted", unrouted == 0, f"{unrouted} nets without wires"))
    results.append(("route_setup", worst_setup >= 0.0,
                    f"worst setup slack {worst_setup:.1f} ps, total {total_setup:.1f} ps"))
    results.append(("route_hold", worst_hold >= 0.0, f"worst hold slack {worst_hold:.1f} ps"))

    failed = 0
    for key, passed, figure in results:
        if passed:
            verdict = "pass"
            if key in pending:
                verdict = "FAIL (pending row with nothing failing: remove it)"
                failed += 1
        elif key in pending:
            verdict = f"open, pending: {pending[key]}"
        else:
            verdict = "FAIL"
            failed += 1
        print(f"{key}: {figure}: {verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
