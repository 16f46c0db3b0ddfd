#!/usr/bin/env python3
"""Share of standard cells on the SLVT threshold."""

import argparse

import layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()

    masters = layout.read_masters(args.lef)
    design = layout.read_def(args.def_file, masters)

    # Taps and fill are placed by the flow in one threshold and are not counted as cells.
    counts = {"L": 0, "R": 0, "SL": 0}
    for name, master in design["components"]:
        if layout.kind(masters[master]) != "cell":
            continue
        threshold = master.rsplit("_", 1)[-1]
        if threshold not in counts:
            raise layout.CheckError(f"{name}: no threshold in the name of {master}")
        counts[threshold] += 1

    cells = sum(counts.values())
    share = 100.0 * counts["SL"] / cells
    passed = layout.report("slvt_share_pct", f"{share:.1f}", args.limit_pct, share <= args.limit_pct,
                           f"{counts['SL']} of {cells} cells, LVT {counts['L']}, RVT {counts['R']}")
    return 0 if passed else 1


if __name__ == "__main__":
    layout.run(main)
