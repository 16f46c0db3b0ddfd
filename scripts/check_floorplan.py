#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the offload engine's floorplan targets."""

import argparse
import glob
import os
import re
import sys

# Floorplan targets
ASPECT = (1.3, 1.5)
UTILIZATION = (0.59, 0.67)
CHANNEL_UM = 8.0
EDGE_UM = 1.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
MACROS = {
    "u_rx_buffer": ("fakeram_256x128", 8),
    "u_staging_buffer": ("fakeram_256x128", 4),
    "u_frame_merge": ("fakeregfile_64x64|fakeregfile_128x64", 2),
    "u_host_rx_crossing": ("fakeregfile_64x64", 2),
    "u_host_tx_crossing": ("fakeregfile_64x64", 2),
    "u_statistics": ("fakeram7_128x64", 1),
}
PIN_SIDES = [
    (r"usb\d_rx_", "west", "upper"),
    (r"usb\d_tx_", "west", "lower"),
    (r"host_(rx|tx)_", "east", "lower"),
    (r"(ring_in_|ring_out_|scan_|test_mode|\w+_clk$|\w+_rst_n$)", "south", None),
]
FILL = re.compile(r"^(FILLER|DECAP)")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_ROOT = re.compile(r"^u_clock_reset\.(\w+)_clock_mux\.")
FIRST_STAGE = re.compile(r"_sync\.stage\[0\]")
SCAN_PORTS = 16
SCAN_ENABLE_FANOUT = 64
# A chain starts and ends at the south end of its stripe, above its pins. Over the staging
# banks and the counter RAM that end lies up to 90 um from the edge, and the pins sit beside
# that 126 um span of macros, up to 63 um to the side. A wire of 236 um from a buffer at the
# edge broke the slew limit at SS, so the bound stays under two thirds of that.
SCAN_PIN_DISTANCE_UM = 155.0


class CheckError(Exception):
    pass


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(folder):
    masters = {}
    files = glob.glob(os.path.join(folder, "*.lef"))
    if not files:
        raise CheckError(f"no LEF in {folder}")
    for path in files:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None, "outputs": set()}
                    pin = None
                elif name and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[:1] == ["DIRECTION"] and words[1:2] == ["OUTPUT"]:
                    masters[name]["outputs"].add(pin)
                elif name and words[:1] == ["CLASS"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


def read_def(path):
    design = {"components": [], "pins": [], "routed_layers": set(), "nets": {}}
    section = None
    pending = ""
    pin = None
    net = None
    connecting = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(values) != 4:
                        raise CheckError(f"{path}:{number}: DIEAREA with other than two points")
                    design["die"] = values
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section == "COMPONENTS":
                pending += " " + text
                if not text.endswith(";"):
                    continue
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+)(.*);$", pending)
                pending = ""
                if not match:
                    raise CheckError(f"{path}:{number}: component not understood")
                place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
                design["components"].append({
                    "name": match.group(1).replace("\\", ""),
                    "master": match.group(2),
                    "status": place.group(1) if place else "UNPLACED",
                    "x": int(place.group(2)) if place else None,
                    "y": int(place.group(3)) if place else None,
                    "orient": place.group(4) if place else None,
                })
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1].replace("\\", ""), "layer": None, "x": None, "y": None,
                           "use": "SIGNAL", "direction": None}
                    design["pins"].append(pin)
                if pin is None:
                    raise CheckError(f"{path}:{number}: pin data outside a pin")
                direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
                if direction:
                    pin["direction"] = direction.group(1)
                use = re.search(r"\+\s+USE\s+(\w+)", text)
                if use:
                    pin["use"] = use.group(1)
                layer = re.search(r"\+\s+LAYER\s+(\S+)", text)
                if layer and pin["layer"] is None:
                    pin["layer"] = layer.group(1)
                place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if place:
                    pin["x"], pin["y"] = int(place.group(2)), int(place.group(3))
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    design["nets"][net] = []
                    connecting = True
                if "+" in words:
                    head = text.split(" + ")[0] if connecting else ""
                    connecting = False
                else:
                    head = text if connecting else ""
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    design["nets"][net].append((instance.replace("\\", ""), pin.replace("\\", "")))
                if text.endswith(";"):
                    connecting = False
                for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", text):
                    design["routed_layers"].add(layer)
    for key in ("dbu", "die"):
        if key not in design:
            raise CheckError(f"{path}: no {key}")
    if section is not None:
        raise CheckError(f"{path}: section {section} not closed")
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def scan_chains(design, masters, settings, check):
    master_of = {c["name"]: c["master"] for c in design["components"]}
    net_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            net_of[connection] = net
    input_ports = {p["name"] for p in design["pins"] if p["direction"] == "INPUT"}

    def driver(net):
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN" and pin in input_ports:
                return instance, pin
            if instance != "PIN" and pin in masters[master_of[instance]]["outputs"]:
                return instance, pin
        return None

    def loads(net):
        return [c for c in design["nets"].get(net, []) if c != driver(net)]

    def outputs(instance):
        return [net_of[(instance, pin)] for pin in sorted(masters[master_of[instance]]["outputs"])
                if (instance, pin) in net_of]

    def reach(net):
        """Scan inputs and scan outputs that a net reaches through repeaters."""
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads(current):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif SCAN_FLOP.match(master_of[instance]) and pin == "SI":
                    found.append((instance, pin))
                elif REPEATER.match(master_of[instance]):
                    queue.extend(outputs(instance))
        return found

    domains = {}

    def domain(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if net in domains:
                return domains[net]
            source = driver(net)
            if source is None or source[0] == "PIN":
                return None
            instance = source[0]
            root = CLOCK_ROOT.match(instance)
            if root:
                return root.group(1) + "_clk"
            if master_of[instance].startswith("ICG"):
                net = net_of.get((instance, "CLK"))
            elif REPEATER.match(master_of[instance]):
                net = net_of.get((instance, "A"))
            else:
                return None
        return None

    plan = []
    for entry in settings.get("SCAN_CHAINS", "").split():
        name, count = entry.split(":")
        plan += [name] * int(count)
    check("scan plan", len(plan) == SCAN_PORTS, f"SCAN_CHAINS plans {len(plan)} chains for {SCAN_PORTS} scan ports")

    # Chains
    chains, broken = [], []
    for index in range(SCAN_PORTS):
        start = f"scan_in[{index}]"
        net = net_of.get(("PIN", start))
        chain, seen, end = [], set(), None
        while net is not None:
            found = reach(net)
            if len(found) != 1:
                broken.append(f"{start} after {len(chain)} flops reaches {len(found)} scan pins")
                break
            instance, pin = found[0]
            if instance == "PIN":
                end = pin
                break
            if instance in seen:
                broken.append(f"{start} loops at {instance}")
                break
            seen.add(instance)
            chain.append(instance)
            net = net_of.get((instance, "QN"), net_of.get((instance, "Q")))
        if net is None and end is None and not broken:
            broken.append(f"{start} has no net")
        if end is not None and end != f"scan_out[{index}]":
            broken.append(f"{start} ends on {end}")
        chains.append(chain)
    check("scan chains", not broken, f"{SCAN_PORTS - len(broken)} of {SCAN_PORTS} chains from scan_in[i] to scan_out[i] "
          f"{broken[:3]}")

    # Distance from each scan pin to its chain's end flop
    place = {c["name"]: (c["x"], c["y"]) for c in design["components"] if c["x"] is not None}
    place.update({("PIN", p["name"]): (p["x"], p["y"]) for p in design["pins"] if p["x"] is not None})
    distances, far = [], []
    for index, chain in enumerate(chains):
        if not chain:
            continue
        for pin, flop in ((f"scan_in[{index}]", chain[0]), (f"scan_out[{index}]", chain[-1])):
            if ("PIN", pin) not in place or flop not in place:
                raise CheckError(f"no placement for {pin} or {flop}")
            (pin_x, pin_y), (flop_x, flop_y) = place[("PIN", pin)], place[flop]
            distance = (abs(pin_x - flop_x) + abs(pin_y - flop_y)) / design["dbu"]
            distances.append(distance)
            if distance > SCAN_PIN_DISTANCE_UM:
                far.append(f"{pin} {distance:.0f} um")
    check("scan pin distance", distances and not far, f"largest {max(distances, default=0):.0f} um from a scan pin "
          f"to its chain's end flop (limit {SCAN_PIN_DISTANCE_UM:.0f}) {far[:4]}")

    scan_flops = {c["name"] for c in design["components"] if SCAN_FLOP.match(c["master"])}
    stitched = [flop for chain in chains for flop in chain]
    missing = sorted(scan_flops - set(stitched))
    repeated = len(stitched) - len(set(stitched))
    check("scan coverage", not missing and not repeated and scan_flops,
          f"{len(set(stitched))} of {len(scan_flops)} scan flops on a chain, {repeated} twice {missing[:3]}")

    # One domain a chain, the planned one
    mixed = []
    by_domain = {}
    for index, chain in enumerate(chains):
        found = sorted({str(domain(flop)) for flop in chain})
        planned = plan[index] if index < len(plan) else None
        if found != [planned]:
            mixed.append(f"chain {index} on {found}, planned {planned}")
        by_domain.setdefault(planned, []).append(len(chain))
    check("scan domains", not mixed, f"{SCAN_PORTS - len(mixed)} of {SCAN_PORTS} chains on their planned domain {mixed[:3]}")

    # Balance within each domain
    spread = {name: (min(lengths), max(lengths)) for name, lengths in by_domain.items() if lengths}
    unbalanced = [f"{name} {low} to {high}" for name, (low, high) in spread.items() if high - low > 1]
    check("scan balance", not unbalanced, "lengths by domain " + ", ".join(
        f"{name} {low} to {high}" for name, (low, high) in spread.items()) + f" {unbalanced}")

    # No chain ends on a synchronizer's first stage
    ends = [chain[-1] for chain in chains if chain and FIRST_STAGE.search(chain[-1])]
    check("scan chain ends", not ends, f"{len(ends)} chains end on a synchronizer's first stage {ends[:3]}")

    # Scan enable buffer tree
    fanouts, queue, seen = [], [net_of.get(("PIN", "scan_en"))], set()
    sinks = 0
    while queue:
        current = queue.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        current_loads = loads(current)
        fanouts.append(len(current_loads))
        for instance, pin in current_loads:
            if instance != "PIN" and REPEATER.match(master_of[instance]):
                queue.extend(outputs(instance))
            else:
                sinks += 1
    largest = max(fanouts, default=0)
    check("scan enable tree", sinks > 0 and largest <= SCAN_ENABLE_FANOUT,
          f"{sinks} pins under {len(fanouts)} nets, largest fanout {largest} (limit {SCAN_ENABLE_FANOUT})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", action="append", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--pending", help="signoff/pending; a miss listed as floorplan_NAME stays open")
    args = parser.parse_args()

    pending = {}
    if args.pending:
        for line in open(args.pending):
            key, _, reason = line.strip().partition(" ")
            if key.startswith("floorplan_"):
                pending[key] = reason.strip()
    failures = []

    def check(name, passed, detail):
        key = "floorplan_" + name.replace(" ", "_")
        if key in pending and passed:
            pending.pop(key)
            print(f"FAIL {name}: {detail} (passes, but signoff/pending still lists {key}: remove the row)")
            failures.append(name)
        elif key in pending:
            print(f"OPEN {name}: {detail}; pending: {pending.pop(key)}")
        else:
            print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
            if not passed:
                failures.append(name)

    try:
        settings = read_settings(args.config)
        masters = read_lefs(args.lef_dir)
        design = read_def(args.def_file)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL input: {error}")
        return 1

    dbu = design["dbu"]
    for key in ("DIE_AREA", "CORE_AREA", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"):
        if key not in settings:
            print(f"FAIL settings: {key} is not set in {', '.join(args.config)}")
            return 1

    # Outline
    die = [round(float(value) * dbu) for value in settings["DIE_AREA"].split()]
    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    check("outline", die == design["die"], f"DEF die {design['die']} against DIE_AREA {die}")
    aspect = core_width / core_height
    check("aspect", ASPECT[0] <= aspect <= ASPECT[1], f"core {core_width:.2f} x {core_height:.2f} um, {aspect:.2f}:1")

    # Cells by kind
    unknown = sorted({c["master"] for c in design["components"] if c["master"] not in masters})
    check("masters", not unknown, f"{len(unknown)} masters without LEF {unknown[:5]}")
    if unknown:
        return 1
    macros, cells = [], []
    for component in design["components"]:
        master = masters[component["master"]]
        width, height = master["size"]
        component["width"], component["height"] = width, height
        if master["class"].startswith("BLOCK"):
            macros.append(component)
        elif not FILL.match(component["master"]):
            cells.append(component)
    unplaced = [c["name"] for c in design["components"] if c["status"] == "UNPLACED"]
    check("placed", not unplaced, f"{len(unplaced)} unplaced components {unplaced[:3]}")
    if unplaced:
        return 1

    def box(component):
        x, y = component["x"] / dbu, component["y"] / dbu
        width, height = component["width"], component["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    # Utilization: cells, taps and macros over the core
    cell_area = sum(c["width"] * c["height"] for c in cells)
    macro_area = sum(c["width"] * c["height"] for c in macros)
    utilization = (cell_area + macro_area) / (core_width * core_height)
    check("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
          f"{100 * utilization:.1f}% ({cell_area:.0f} um2 of cells and taps, {macro_area:.0f} um2 of macros, "
          f"target {100 * UTILIZATION[0]:.0f} to {100 * UTILIZATION[1]:.0f}%)")

    # Macros by unit, orientation and edge
    for unit, (pattern, count) in MACROS.items():
        found = [m for m in macros if m["name"].startswith(unit + ".") and re.fullmatch(pattern, m["master"])]
        check(f"macros {unit}", len(found) == count, f"{len(found)} of {count} {pattern}")
    strays = [m["name"] for m in macros if not any(m["name"].startswith(unit + ".") for unit in MACROS)]
    check("macros elsewhere", not strays, f"{len(strays)} macros outside the planned units {strays[:3]}")
    turned = [f"{m['name']} {m['orient']}" for m in macros if m["orient"] not in ("N", "FS")]
    check("macro orientation", not turned, f"{len(turned)} macros not N or FS (pins west) {turned[:3]}")
    fixed = [m["name"] for m in macros if m["status"] not in ("FIXED", "FIRM")]
    check("macros fixed", not fixed, f"{len(fixed)} macros free to move {fixed[:3]}")
    outside = [m["name"] for m in macros
               if box(m)[0] < core[0] - 1e-6 or box(m)[1] < core[1] - 1e-6
               or box(m)[2] > core[2] + 1e-6 or box(m)[3] > core[3] + 1e-6]
    check("macros in core", not outside, f"{len(outside)} macros outside the core {outside[:3]}")
    clashes = [(a["name"], b["name"]) for i, a in enumerate(macros) for b in macros[i + 1:] if overlaps(box(a), box(b))]
    check("macro overlap", not clashes, f"{len(clashes)} overlapping pairs {clashes[:2]}")
    north = [m["name"] for m in macros if m["name"].startswith("u_rx_buffer.") and core[3] - box(m)[3] > EDGE_UM]
    check("receive row north", not north, f"{len(north)} receive banks more than {EDGE_UM} um below the core top")
    south = [m["name"] for m in macros if m["name"].startswith("u_staging_buffer.") and box(m)[1] - core[1] > EDGE_UM]
    check("staging row south", not south, f"{len(south)} staging banks more than {EDGE_UM} um above the core bottom")

    # Keep-outs: no standard cell on a macro or in the pin channel beside it
    keepouts = []
    for macro in macros:
        x0, y0, x1, y1 = box(macro)
        keepouts.append((macro["name"], (x0 - CHANNEL_UM, y0, x1, y1)))
    intruders = []
    for cell in cells:
        cell_box = box(cell)
        for name, area in keepouts:
            if overlaps(cell_box, area):
                intruders.append(f"{cell['name']} in {name}")
                break
    check("keep-outs", not intruders, f"{len(intruders)} cells on a macro or in its {CHANNEL_UM} um pin channel "
          f"{intruders[:3]}")

    # Pins by interface and edge
    signal_pins = [p for p in design["pins"] if p["use"] not in ("POWER", "GROUND")]
    die_x0, die_y0, die_x1, die_y1 = (value / dbu for value in design["die"])
    middle = (die_y0 + die_y1) / 2
    # South pins stay clear of the macros along the south edge and their pin channels
    south_spans = [(box(m)[0] - CHANNEL_UM, box(m)[2]) for m in macros if box(m)[1] - core[1] < EDGE_UM]
    misplaced = []
    for pin in signal_pins:
        if pin["x"] is None or pin["layer"] is None:
            misplaced.append(f"{pin['name']} unplaced")
            continue
        x, y = pin["x"] / dbu, pin["y"] / dbu
        side = {abs(x - die_x0) < 0.5: "west", abs(x - die_x1) < 0.5: "east",
                abs(y - die_y0) < 0.5: "south", abs(y - die_y1) < 0.5: "north"}.get(True)
        rule = next((r for r in PIN_SIDES if re.match(r[0], pin["name"])), None)
        if rule is None:
            misplaced.append(f"{pin['name']} has no planned edge")
        elif side != rule[1]:
            misplaced.append(f"{pin['name']} on the {side} edge, planned {rule[1]}")
        elif rule[2] == "upper" and y < middle or rule[2] == "lower" and y > middle:
            misplaced.append(f"{pin['name']} outside the {rule[2]} half")
        elif rule[1] == "south" and any(left <= x <= right for left, right in south_spans):
            misplaced.append(f"{pin['name']} under a macro on the south edge")
        if pin["layer"] not in SIGNAL_LAYERS:
            misplaced.append(f"{pin['name']} on {pin['layer']}")
    check("pins", not misplaced and signal_pins, f"{len(signal_pins)} signal pins, {len(misplaced)} off plan "
          f"{misplaced[:3]}")

    # Routing layers in the settings and in any routed wire
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    layers_ok = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and all(
        settings[key] in SIGNAL_LAYERS for key in ("IO_PLACER_H", "IO_PLACER_V"))
    check("routing layers", layers_ok, f"signals {low} to {high}, pins {settings['IO_PLACER_H']} and "
          f"{settings['IO_PLACER_V']}, allowed M1 to M7")
    high_wires = sorted(design["routed_layers"] - set(SIGNAL_LAYERS))
    check("routed layers", not high_wires, f"signal wires on {high_wires or 'M1 to M7 only'}")

    # Scan: every register a scan flop, but the reset synchronizers in u_clock_reset
    plain = [c["name"] for c in cells if PLAIN_FLOP.match(c["master"]) and not c["name"].startswith("u_clock_reset.")]
    scan = sum(1 for c in cells if c["master"].startswith("SDF"))
    check("scan flops", not plain and scan > 0, f"{scan} scan flops, {len(plain)} plain registers outside "
          f"u_clock_reset {plain[:3]}")

    # Scan chains, traced from each scan input through repeaters to the next scan input
    scan_chains(design, masters, settings, check)

    for key in pending:
        print(f"FAIL {key}: signoff/pending lists it, but no such check ran")
        failures.append(key)
    print(f"{'FAIL' if failures else 'PASS'} floorplan: {len(failures)} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
