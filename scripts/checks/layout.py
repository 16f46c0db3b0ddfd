"""Placed cells, rows and outline of a DEF, with the sizes and classes of their LEF masters."""

import re
import sys


class CheckError(Exception):
    pass


def read_masters(paths):
    """Masters by name; sites go in under "SITE name"."""
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and (words[0] == "MACRO" or (words[0] == "SITE" and name is None)):
                    if words[0] == "SITE":
                        name = "SITE " + words[1]
                        masters[name] = {"class": "SITE", "width": None, "height": None}
                        continue
                    name = words[1]
                    masters[name] = {"class": "", "width": None, "height": None}
                elif name and words[:1] == ["CLASS"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3])
                elif name and words[:2] == ["END", name.split()[-1]]:
                    name = None
    if not masters:
        raise CheckError("no LEF master read")
    return masters


COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$")
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")


def read_def(path, masters):
    design = {"components": [], "rows": [], "dbu": None, "die": None}
    section = None
    pending = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(values) != 4:
                        raise CheckError(f"{path}:{number}: DIEAREA is not a rectangle")
                    design["die"] = values
                elif text.startswith("ROW "):
                    match = ROW.match(text)
                    if not match:
                        raise CheckError(f"{path}:{number}: row not understood")
                    site = masters.get("SITE " + match.group(1))
                    if site is None or site["height"] is None:
                        raise CheckError(f"{path}:{number}: row on site {match.group(1)}, which no LEF defines")
                    values = [int(value) for value in match.groups()[1:]]
                    design["rows"].append(values + [site["height"]])
                elif text.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                continue
            if text == "END COMPONENTS":
                section = None
                continue
            pending += " " + text if pending else text
            if not text.endswith(";"):
                continue
            match = COMPONENT.match(pending)
            pending = ""
            if not match:
                raise CheckError(f"{path}:{number}: component not understood")
            name, master = match.group(1).replace("\\", ""), match.group(2)
            if master not in masters:
                raise CheckError(f"{path}:{number}: {name} is a {master}, which no LEF defines")
            design["components"].append((name, master))
    if design["dbu"] is None or design["die"] is None:
        raise CheckError(f"{path}: no units or die area")
    if section is not None:
        raise CheckError(f"{path}: COMPONENTS not closed")
    if not design["components"] or not design["rows"]:
        raise CheckError(f"{path}: no components or no rows")
    return design


def kind(master):
    """Sorts a LEF class into macro, tap, fill or cell."""
    cls = master["class"]
    if cls.startswith("BLOCK"):
        return "macro"
    if cls == "CORE WELLTAP":
        return "tap"
    if cls in ("CORE SPACER", "CORE ANTENNACELL") or cls.startswith("ENDCAP"):
        return "fill"
    if cls.startswith("CORE"):
        return "cell"
    raise CheckError(f"master class {cls} not sorted")


def area(master):
    return master["width"] * master["height"]


def core_box(design):
    """The core as OpenROAD takes it: the bounding box of the rows, in um."""
    dbu = design["dbu"]
    left = bottom = float("inf")
    right = top = float("-inf")
    for x, y, columns, rows, step_x, step_y, height in design["rows"]:
        left, bottom = min(left, x), min(bottom, y)
        right = max(right, x + columns * step_x)
        top = max(top, y + max(rows - 1, 0) * step_y + height * dbu)
    return left / dbu, bottom / dbu, right / dbu, top / dbu


def report(name, value, limit, passed, detail=""):
    verdict = "pass" if passed else "FAIL"
    line = f"{name} {value} limit {limit} {verdict}"
    print(f"{line} ({detail})" if detail else line)
    return passed


def run(main):
    """Exits with main's code, or with 2 and a check error where a file or line cannot be read."""
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"check error: {error}")
        sys.exit(2)
