"""Tables for the documents, and the records that the timing sessions leave for them."""

import argparse

from layout import CheckError


def session_arguments(description, *outputs):
    """Command line of a table script: the slow and fast sessions' records and the tables to write."""
    parser = argparse.ArgumentParser(description=description)
    for option in ("--slow", "--fast") + outputs:
        parser.add_argument(option, required=True)
    return parser.parse_args()


def read_records(path, fields_by_kind):
    """Tab-separated records, each a kind and its fields, closed by an "end" line."""
    records = []
    closed = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if closed:
                raise CheckError(f"{path}:{number}: text after the end line")
            if words == ["end"]:
                closed = True
                continue
            kind = words[0]
            if kind not in fields_by_kind:
                raise CheckError(f"{path}:{number}: record kind {kind!r} not understood")
            if len(words) - 1 != fields_by_kind[kind]:
                raise CheckError(f"{path}:{number}: {kind} has {len(words) - 1} fields, not {fields_by_kind[kind]}")
            records.append((kind, words[1:]))
    if not closed:
        raise CheckError(f"{path}: no end line, so the session that wrote it stopped early")
    return records


def read_session(path, fields_by_kind, corner):
    """Records of one timing session, with its session line checked against the corner."""
    records = read_records(path, fields_by_kind)
    sessions = [fields for kind, fields in records if kind == "session"]
    if len(sessions) != 1 or sessions[0][0] != corner:
        raise CheckError(f"{path}: not one session line at {corner}")
    return sessions[0], records


def number(text, where):
    """A figure in ps, or None where the timer found no path."""
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: {text!r} is not a number") from None


def ps(value):
    return "none" if value is None else f"{value:.1f}"


def write_list_table(handle, header, rows):
    handle.write(".. list-table::\n   :header-rows: 1\n\n")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            handle.write(f"   {'*' if index == 0 else ' '} - {cell}\n")
    handle.write("\n")


def write_title(handle, title, source):
    handle.write(f"{title}\n{'=' * len(title)}\n\n{source}\n\n")
