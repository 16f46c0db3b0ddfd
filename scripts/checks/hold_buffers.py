#!/usr/bin/env python3
"""Share of standard-cell area taken by hold buffers."""

import argparse
import re
import sys

import layout

# The router's repair names every buffer that it inserts for hold holdN, and nothing else
# in the flow takes that prefix.
HOLD_NAME = re.compile(r"^hold\d+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()

    masters = layout.read_masters(args.lef)
    design = layout.read_def(args.def_file, masters)

    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    for name, master in design["components"]:
        if layout.kind(masters[master]) != "cell":
            continue
        size = layout.area(masters[master])
        cell_area += size
        if HOLD_NAME.match(name.rsplit(".", 1)[-1]):
            if not BUFFER.match(master):
                raise layout.CheckError(f"{name} is named as a hold buffer but is a {master}")
            hold_area += size
            hold_count += 1

    share = 100.0 * hold_area / cell_area
    passed = layout.report("hold_buffer_area_pct", f"{share:.2f}", f"under {args.limit_pct:g}",
                           share < args.limit_pct,
                           f"{hold_count} buffers, {hold_area:.1f} of {cell_area:.1f} um2, taps and fill left out")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (layout.CheckError, OSError) as error:
        print(f"check error: {error}")
        sys.exit(2)
