#!/usr/bin/env python3
"""Boundary figures of the views in a parent session beside those of the flat block."""

import argparse
import re
import sys

MEANING = {"setup": "setup slack, no outside delay", "hold": "hold slack, no outside delay",
           "late": "clock to output, latest", "early": "clock to output, earliest"}


def figures(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"check error: cannot read {path}: {error}")
    found = {}
    for port, label, value, clock in re.findall(r"^port (\S+) (\w+) (\S+) (\S+)$", text, re.M):
        found[port, label] = (float(value), clock)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    flat = figures(arguments.flat)
    views = figures(arguments.views)
    print(f"{'port':<22} {'figure':<31} {'clock':<9} {'flat':>9} {'views':>9} {'views-flat':>10}")
    missing = 0
    for port in arguments.port:
        labels = [label for label in MEANING if (port, label) in flat or (port, label) in views]
        if not labels:
            labels = ["setup"]
        for label in labels:
            if (port, label) not in flat or (port, label) not in views:
                print(f"{port:<22} {MEANING[label]:<31} missing in {'flat' if (port, label) not in flat else 'views'}")
                missing += 1
                continue
            (flat_value, clock), (views_value, _) = flat[port, label], views[port, label]
            print(f"{port:<22} {MEANING[label]:<31} {clock:<9} {flat_value:9.2f} {views_value:9.2f} "
                  f"{views_value - flat_value:+10.2f}")
    if missing:
        sys.exit(f"check error: {missing} figures missing")


if __name__ == "__main__":
    main()
