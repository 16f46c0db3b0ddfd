#!/usr/bin/env python3
"""Utilization and aspect ratio of the core."""

import argparse

import layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization-pct", type=float, nargs=2, required=True, metavar=("LEAST", "MOST"))
    parser.add_argument("--aspect", type=float, nargs=2, required=True, metavar=("LEAST", "MOST"))
    args = parser.parse_args()

    masters = layout.read_masters(args.lef)
    design = layout.read_def(args.def_file, masters)

    used = {"cell": 0.0, "tap": 0.0, "macro": 0.0, "fill": 0.0}
    for name, master in design["components"]:
        used[layout.kind(masters[master])] += layout.area(masters[master])

    left, bottom, right, top = layout.core_box(design)
    width, height = right - left, top - bottom
    core = width * height
    utilization = 100.0 * (used["cell"] + used["tap"] + used["macro"]) / core
    aspect = width / height

    least, most = args.utilization_pct
    passed = layout.report("utilization_pct", f"{utilization:.1f}", f"{least:g} to {most:g}",
                           least <= utilization <= most,
                           f"cells {used['cell']:.0f}, taps {used['tap']:.0f}, macros {used['macro']:.0f} "
                           f"of {core:.0f} um2")
    least, most = args.aspect
    passed &= layout.report("aspect_ratio", f"{aspect:.3f}", f"{least:g} to {most:g}", least <= aspect <= most,
                            f"core {width:.2f} x {height:.2f} um, width over height")
    return 0 if passed else 1


if __name__ == "__main__":
    layout.run(main)
