#!/usr/bin/env python3
"""Clock tree paths of the block's Liberty model against the layout's own insertion delay."""

import argparse
import re
import sys

GROUPS = {"min_clock_tree_path": "earliest", "max_clock_tree_path": "latest"}


def fail(message):
    print(f"check error: {message}")
    sys.exit(2)


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace follows start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces in the Liberty file")


def read_latency(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4:
            fail(f"{path}: cannot parse '{line}'")
        figures[words[0]] = {"earliest": float(words[2]), "latest": float(words[3])}
    return figures


def clock_groups(text, clock):
    """{timing type: (start, end)} of the clock tree path groups on the cell's clock pin."""
    match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(clock), text)
    if not match:
        return {}
    pin_end = group_end(text, match.start())
    groups = {}
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[match.start():pin_end]):
        start = match.start() + timing.start()
        end = group_end(text, start)
        kind = re.search(r"timing_type\s*:\s*(\w+)", text[start:end])
        if kind and kind.group(1) in GROUPS:
            groups[kind.group(1)] = (start, end)
    return groups


def ideal_edge_value(text, group):
    """The rising-edge delay at an ideal input transition, the first entry of the table."""
    match = re.search(r"cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*\"([^\",]*)", group)
    if not match:
        return None
    template, value = match.group(1), float(match.group(2))
    if template != "scalar":
        found = re.search(r"lu_table_template\s*\(\s*%s\s*\)\s*\{([^}]*)\}" % template, text)
        if not found:
            fail(f"no template {template}")
        variable = re.search(r"variable_1\s*:\s*(\w+)", found.group(1)).group(1)
        first = re.search(r'index_1\s*\(\s*"\s*([^,"]+)', found.group(1)).group(1)
        if variable != "input_net_transition" or float(first) != 0.0:
            fail(f"template {template} does not start at an ideal input edge")
    return value


def read_inputs(description, extra=None):
    """Arguments, the layout's figures and the Liberty text, as both view scripts take them."""
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--latency", required=True, help="clock, sinks, earliest and latest arrival in ps")
    parser.add_argument("--clock", action="append", required=True, help="a clock that the model must carry")
    if extra:
        extra(parser)
    arguments = parser.parse_args()
    figures = read_latency(arguments.latency)
    try:
        text = open(arguments.liberty).read()
    except OSError as error:
        fail(f"cannot read {arguments.liberty}: {error}")
    return arguments, figures, text


def main():
    arguments, figures, text = read_inputs(
        __doc__, lambda parser: parser.add_argument("--tolerance-ps", type=float, default=5.0))

    failures = 0
    for clock in arguments.clock:
        groups = clock_groups(text, clock)
        for kind, side in GROUPS.items():
            label = f"{clock} {kind}"
            if clock not in figures:
                print(f"{label}: no figure from the layout FAIL")
                failures += 1
                continue
            figure = figures[clock][side]
            value = ideal_edge_value(text, text[slice(*groups[kind])]) if kind in groups else None
            if value is None:
                print(f"{label}: missing in the model, layout {figure:.2f} ps FAIL")
                failures += 1
                continue
            verdict = "pass" if abs(value - figure) <= arguments.tolerance_ps else "FAIL"
            failures += verdict == "FAIL"
            print(f"{label} {value:.2f} ps, layout {figure:.2f} ps, limit +-{arguments.tolerance_ps:g} {verdict}")
    if failures:
        print(f"clock tree paths: {failures} missing or off in {arguments.liberty}")
        sys.exit(1)
    print(f"clock tree paths: pass ({arguments.liberty})")


if __name__ == "__main__":
    main()
