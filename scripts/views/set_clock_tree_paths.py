#!/usr/bin/env python3
"""Sets the clock tree paths of the block's Liberty model to the layout's own insertion delay."""

import re

from check_clock_tree_paths import GROUPS, clock_groups, fail, ideal_edge_value, read_inputs


def shift_values(group, delta):
    """The group with every number of its cell_rise and cell_fall tables moved by delta."""
    def shift(match):
        numbers = [f"{float(value) + delta:.2f}" for value in match.group(2).split(",")]
        return f'{match.group(1)}"{",".join(numbers)}"'
    return re.sub(r'(\bvalues\s*\(\s*)"([^"]*)"', shift, group)


def main():
    arguments, figures, text = read_inputs(__doc__)

    # The model writer leaves the register files' clock pins out of its clock tree paths, so
    # a clock whose earliest sink is a register file's early clock pin gets the layout's figure.
    for clock in arguments.clock:
        if clock not in figures:
            fail(f"no layout figure for {clock}")
        for kind, side in GROUPS.items():
            groups = clock_groups(text, clock)
            if kind not in groups:
                fail(f"{clock} has no {kind} in {arguments.liberty}")
            start, end = groups[kind]
            value = ideal_edge_value(text, text[start:end])
            if value is None:
                fail(f"{clock} {kind} has no cell_rise table")
            delta = figures[clock][side] - value
            if abs(delta) >= 0.005:
                text = text[:start] + shift_values(text[start:end], delta) + text[end:]
                print(f"{clock} {kind} moved by {delta:+.2f} ps to the layout's {figures[clock][side]:.2f} ps")
    with open(arguments.liberty, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
