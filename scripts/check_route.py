#!/usr/bin/env python3
"""Holds the routed layout to the flow's gates: router DRC, unrouted nets, setup and hold."""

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


def timing_figures(report):
    text = report.read_text()
    setup = {}
    hold = {}
    unrouted = None
    for line in text.splitlines():
        match = re.match(r"^(\w+_clk)\s+wns\s+(-?[\d.]+) ps\s+tns\s+(-?[\d.]+) ps\s+failing endpoints (\d+)", line)
        if match:
            setup[match.group(1)] = (float(match.group(2)), int(match.group(4)))
            continue
        match = re.match(r"^(\w+_clk)\s+hold (\w+)\s+(-?[\d.]+) ps\s+failing endpoints (\d+)", line)
        if match:
            hold[(match.group(1), match.group(2))] = (float(match.group(3)), int(match.group(4)))
            continue
        match = re.match(r"^unrouted nets (\d+)", line)
        if match:
            unrouted = int(match.group(1))
    if not setup or not hold:
        fail_to_read(f"no setup or hold lines in {report}")
    if unrouted is None:
        fail_to_read(f"no unrouted-net count in {report}")
    return setup, hold, unrouted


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
    setup, hold, unrouted = timing_figures(args.timing)

    results = []
    results.append(("route_drc", violations == 0, f"{violations} router DRC violations"))
    results.append(("route_unrouted", unrouted == 0, f"{unrouted} nets without wires"))
    worst_setup = min(slack for slack, _ in setup.values())
    failing_setup = sum(count for _, count in setup.values())
    results.append(("route_setup", worst_setup >= 0.0,
                    f"worst setup slack {worst_setup:.1f} ps at the slow corner, {failing_setup} failing endpoints"))
    worst_hold = min(slack for slack, _ in hold.values())
    failing_hold = sum(count for _, count in hold.values())
    results.append(("route_hold", worst_hold >= 0.0,
                    f"worst hold slack {worst_hold:.1f} ps, {failing_hold} failing endpoints"))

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
