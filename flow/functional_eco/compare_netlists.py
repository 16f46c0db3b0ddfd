#!/usr/bin/env python3
"""Functional patch of a routed netlist toward a resynthesized one.

Both netlists are simulated on the same random words, with register outputs, macro outputs
and input ports as shared sources named by instance and pin. A register, macro input or output
port whose input word differs between them has changed its next state. For each of these the
new netlist's fan-in cone is brought over, cut wherever one of its nets computes a word that
the routed netlist already has, and where one routed net stands for the change (a changed event
into unchanged counters, say) only that net's loads move. The patched routed netlist is then
simulated again and must agree with the new one at every register, macro and port; anything
else stops the script. The plan is written for the database edit (plan.json) with a report.
"""

import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict, deque

# A word holds a segment of even bits and, with --segments above 1, segments whose ones are rare
# or common, so that a condition that needs many bits alike (a wide count at zero, say) is met
# in some lanes. Beyond those five, each source takes its own density in each segment, so that a
# condition that needs some sources mostly high and others mostly low is met as well. Even bits
# alone missed release 1.3's change of the recovery condition, and the five fixed densities
# passed a wrong rectification of it.
SEGMENT = 1024
BIASES = ((1, None), (4, "and"), (4, "or"), (2, "and"), (2, "or"))
DENSITIES = ((4, "and"), (2, "and"), (1, None), (2, "or"), (4, "or"))
MAX_SEGMENTS = 64
ACTIVE_BIASES = BIASES[:1]
MIXED_SEGMENTS = 0
WIDTH = SEGMENT
MASK = (1 << WIDTH) - 1


# Liberty: functions, pin directions, sequential and physical cells

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            cell = {"inputs": [], "outputs": {}, "sequential": bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)),
                    "clock_gate": "clock_gating_integrated_cell" in body}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                # the first direction and function after the pin's opening, before the next pin
                tail = body[pin.end():]
                following = re.search(r"\b(pin|bus)\s*\(", tail)
                group = tail[:following.start()] if following else tail
                direction = re.search(r"direction\s*:\s*(\w+)", group)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(2))
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", group)
                    cell["outputs"][pin.group(2)] = function.group(1) if function else None
            cells.setdefault(name, cell)
    return cells


def compile_function(text, pins):
    """Liberty expression (! ' ^ * + and juxtaposition) into a Python function of a pin dict."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'^*+|&()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = disjunction()
            assert take() == ")"
            result = inner
        elif token == "!":
            result = f"(~{primary()})"
        elif token == "1":
            result = "M"
        elif token == "0":
            result = "0"
        else:
            assert token in pins, f"unknown pin {token} in '{text}'"
            result = f"p[{token!r}]"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    expression = disjunction()
    assert position == len(tokens), f"unparsed function '{text}'"
    return eval(f"lambda p, M: ({expression}) & M")


# Verilog: a flat netlist of cells

def clean(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def split_connections(text):
    """'.A(n1), .B({a, b})' into {pin: [bit nets, most significant first]}."""
    pins = {}
    for match in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)\s*(?=,|$)", text, re.S):
        value = match.group(2).strip()
        if value.startswith("{"):
            parts = [part.strip() for part in value[1:-1].split(",") if part.strip()]
        elif value:
            parts = [value]
        else:
            parts = []
        pins[match.group(1)] = [clean(part) if not part.startswith("\\") else clean(part + " ") for part in parts]
    return pins


def read_verilog(path, library):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = module.group(3)
    ports = {}
    for match in re.finditer(r"\b(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", body):
        names = [clean(name) for name in re.split(r",\s*", match.group(5).strip())]
        for name in names:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                step = -1 if high >= low else 1
                for bit in range(high, low + step, step):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
    assigns = []
    for match in re.finditer(r"\bassign\s+(\\\S+\s|[\w\[\]$.]+)\s*=\s*(\\\S+\s|[\w\[\]$.']+)\s*;", body):
        assigns.append((clean(match.group(1)), clean(match.group(2))))
    instances = {}
    statement = re.compile(r"(?:^|;)\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*(?=;)", re.S)
    for match in statement.finditer(body):
        master = match.group(1)
        if master in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        name = clean(match.group(2))
        instances[name] = {"master": master, "pins": split_connections(match.group(3))}
    # Cells of the layout alone (fillers, taps) have no Liberty view and no connections.
    physical = [name for name, inst in instances.items() if inst["master"] not in library and not inst["pins"]]
    for name in physical:
        del instances[name]
    unknown = sorted({inst["master"] for inst in instances.values() if inst["master"] not in library})
    return {"ports": ports, "assigns": assigns, "instances": instances, "unknown": unknown}


# Netlist graph and simulation

CONSTANTS = {"1'b0": 0, "1'b1": MASK, "1'h0": 0, "1'h1": MASK}


def set_segments(count):
    global ACTIVE_BIASES, MIXED_SEGMENTS, WIDTH, MASK, CONSTANTS
    ACTIVE_BIASES = BIASES[:count]
    MIXED_SEGMENTS = max(0, count - len(BIASES))
    WIDTH = SEGMENT * count
    MASK = (1 << WIDTH) - 1
    CONSTANTS = {"1'b0": 0, "1'b1": MASK, "1'h0": 0, "1'h1": MASK}


def biased_segment(generator, count, combine):
    segment = generator.getrandbits(SEGMENT)
    for _ in range(count - 1):
        other = generator.getrandbits(SEGMENT)
        segment = segment & other if combine == "and" else segment | other
    return segment


def source_word(key):
    generator = random.Random(key)
    word = 0
    for index, (count, combine) in enumerate(ACTIVE_BIASES):
        word |= biased_segment(generator, count, combine) << (index * SEGMENT)
    for index in range(len(ACTIVE_BIASES), len(ACTIVE_BIASES) + MIXED_SEGMENTS):
        count, combine = DENSITIES[generator.randrange(len(DENSITIES))]
        word |= biased_segment(generator, count, combine) << (index * SEGMENT)
    return word


class Netlist:
    def __init__(self, parsed, library, macros, held):
        self.library = library
        self.ports = parsed["ports"]
        self.instances = parsed["instances"]
        self.driver = {}
        self.loads = defaultdict(list)
        self.held = held
        for name, inst in self.instances.items():
            cell = library.get(inst["master"])
            for pin, nets in inst["pins"].items():
                for bit, net in enumerate(nets):
                    width = len(nets)
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - bit}]"
                    if cell and pin in cell["outputs"]:
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
            else:
                self.loads[port].append(("PORT", port))
        for left, right in parsed["assigns"]:
            self.driver[left] = ("ASSIGN", right)
            self.loads[right].append(("ASSIGN", left))
        self.macros = macros
        self.words = {}

    def cell(self, inst):
        return self.library[self.instances[inst]["master"]]

    def is_source(self, inst):
        cell = self.cell(inst)
        return cell["sequential"] or cell["clock_gate"] or self.instances[inst]["master"] in self.macros

    def pin_net(self, inst, pin):
        nets = self.instances[inst]["pins"].get(pin)
        return nets[0] if nets else None

    def word(self, net):
        """Simulated word of a net, evaluating its cone iteratively."""
        if net in self.words:
            return self.words[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.words:
                stack.pop()
                continue
            if current in CONSTANTS:
                self.words[current] = CONSTANTS[current]
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                # An undriven net reads 0, as in the sign-off checks.
                self.words[current] = 0
                stack.pop()
                continue
            inst, pin = driver
            if inst == "PORT":
                self.words[current] = self.held.get(pin, source_word("port:" + pin))
                stack.pop()
                continue
            if inst == "ASSIGN":
                if pin in self.words or pin in CONSTANTS:
                    self.words[current] = self.words.get(pin, CONSTANTS.get(pin))
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            if self.is_source(inst):
                self.words[current] = source_word(f"source:{inst}:{pin}")
                stack.pop()
                continue
            cell = self.cell(inst)
            inputs = {}
            missing = []
            for input_pin in cell["inputs"]:
                input_net = self.pin_net(inst, input_pin)
                if input_net is None:
                    inputs[input_pin] = 0
                elif input_net in self.words:
                    inputs[input_pin] = self.words[input_net]
                else:
                    missing.append(input_net)
            if missing:
                stack.extend(missing)
                continue
            function = cell["compiled"].get(pin)
            if function is None:
                raise SystemExit(f"error: no function for {self.instances[inst]['master']}/{pin} ({inst})")
            self.words[current] = function(inputs, MASK)
            stack.pop()
        return self.words[net]

    def word_with(self, net, root, root_word):
        """Word of net with root forced to root_word; nets outside root's fan-out keep theirs."""
        overlay = {root: root_word}
        dirty = {root: True}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in overlay or (current in dirty and not dirty[current]):
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None or driver[0] == "PORT" or current in CONSTANTS or \
                    (driver[0] != "ASSIGN" and self.is_source(driver[0])):
                dirty[current] = False
                stack.pop()
                continue
            if driver[0] == "ASSIGN":
                inputs = [driver[1]]
            else:
                inputs = [self.pin_net(driver[0], pin) for pin in self.cell(driver[0])["inputs"]]
                inputs = [input_net for input_net in inputs if input_net is not None]
            pending = [input_net for input_net in inputs if input_net not in overlay and input_net not in dirty]
            if pending:
                stack.extend(pending)
                continue
            if not any(input_net in overlay for input_net in inputs):
                dirty[current] = False
                stack.pop()
                continue
            if driver[0] == "ASSIGN":
                overlay[current] = overlay[driver[1]]
            else:
                values = {}
                for pin in self.cell(driver[0])["inputs"]:
                    input_net = self.pin_net(driver[0], pin)
                    values[pin] = 0 if input_net is None else overlay.get(input_net, self.word(input_net))
                overlay[current] = self.cell(driver[0])["compiled"][driver[1]](values, MASK)
            dirty[current] = True
            stack.pop()
        return overlay.get(net, self.word(net))

    def endpoints(self):
        """Register and macro inputs and output ports, by name, with their nets."""
        result = {}
        for name, inst in self.instances.items():
            if not self.library.get(inst["master"]):
                continue
            if not self.is_source(name):
                continue
            cell = self.cell(name)
            for pin, nets in inst["pins"].items():
                if pin not in cell["inputs"]:
                    continue
                for bit, net in enumerate(nets):
                    pin_bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                    result[(name, pin_bit)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                result[("PORT", port)] = port
        return result

    def cone(self, net, stop):
        """Nets of the combinational fan-in of net, up to sources and nets in stop."""
        seen = []
        visited = set()
        queue = deque([net])
        while queue:
            current = queue.popleft()
            if current in visited:
                continue
            visited.add(current)
            seen.append(current)
            if current in stop:
                continue
            driver = self.driver.get(current)
            if driver is None or driver[0] == "PORT":
                continue
            if driver[0] == "ASSIGN":
                queue.append(driver[1])
                continue
            inst = driver[0]
            if self.is_source(inst):
                continue
            for input_pin in self.cell(inst)["inputs"]:
                input_net = self.pin_net(inst, input_pin)
                if input_net is not None:
                    queue.append(input_net)
        return seen


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--release", required=True, help="netlist synthesized from the release RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database, for cell places")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[], help="macro cell names")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 held in the routed netlist (scan enable)")
    parser.add_argument("--ignore-port", action="append", default=[], help="output ports that only the routed netlist drives")
    parser.add_argument("--scan-twin", action="append", default=[], help="FLOP=SCANFLOP master for new registers")
    parser.add_argument("--plan", required=True, help="plan for the database edit, as Tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--whole-cone", action="append", default=[],
                        help="registers (pattern with *) whose inputs count as changed and take the new netlist's "
                             "whole cone, cut only at registers, macros and ports")
    parser.add_argument("--keep-net", action="append", default=[],
                        help="routed nets that take no new load (the inputs of a path at its slew limit)")
    parser.add_argument("--segments", type=int, default=1, choices=range(1, MAX_SEGMENTS + 1), metavar="1..64",
                        help="word segments of 1024 bits: 1 gives even bits alone, up to 5 add rare and common "
                             "ones, and more give each source its own density")
    args = parser.parse_args()
    set_segments(args.segments)

    library = read_liberty(args.liberty)
    for cell in library.values():
        cell["compiled"] = {pin: compile_function(function, cell["inputs"]) for pin, function in cell["outputs"].items()
                            if function and not cell["sequential"] and not cell["clock_gate"]}
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = MASK if value == "1" else 0
    macros = set(args.macro)

    release_registers = set(read_verilog(args.release, library)["instances"])
    routed_parsed = read_verilog(args.routed, library)
    new_parsed = read_verilog(args.new, library)
    for parsed, label in ((routed_parsed, "routed"), (new_parsed, "new")):
        if parsed["unknown"]:
            raise SystemExit(f"error: {label} netlist uses cells without Liberty: {' '.join(parsed['unknown'])}")
    routed = Netlist(routed_parsed, library, macros, held)
    new = Netlist(new_parsed, library, macros, held)

    # Registers, macros and ports on both sides
    routed_ends = routed.endpoints()
    new_ends = new.endpoints()
    ignored = lambda key: key[0] == "PORT" and any(re.fullmatch(pattern.replace("*", ".*"), key[1]) for pattern in args.ignore_port)
    # A random word can miss a condition that needs many sources at once (a wait of the page
    # allocator, say), and then pass a wrong cut or rectification. Registers named here are
    # rebuilt from their sources, whatever the words say.
    whole_cone = lambda key: key[0] != "PORT" and any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), key[0])
                                                      for pattern in args.whole_cone)
    new_sources = sorted({key[0] for key in new_ends if key[0] != "PORT" and key[0] not in routed.instances
                          and key[0] not in release_registers})
    # Registers that the layout of the release had already taken out (unloaded ones), as it may
    layout_removed = sorted({key[0] for key in new_ends if key[0] != "PORT" and key[0] not in routed.instances
                             and key[0] in release_registers})
    removed_sources = sorted({name for name in routed.instances if routed.is_source(name) and name not in new.instances
                              and routed.instances[name]["master"] not in macros})
    if removed_sources:
        raise SystemExit(f"error: registers of the routed netlist that the new one lacks: {removed_sources[:10]}")

    # New registers get their own source words on both sides, under the same name.
    changed = []
    compared = 0
    for key, new_net in sorted(new_ends.items()):
        if ignored(key):
            continue
        if key[0] in new_sources:
            changed.append(key)
            continue
        if key[0] in layout_removed:
            continue
        routed_net = routed_ends.get(key)
        if routed_net is None:
            if key[0] != "PORT" and key[1] in ("SE", "SI"):
                continue
            raise SystemExit(f"error: {key} is in the new netlist only")
        compared += 1
        if routed.word(routed_net) != new.word(new_net) or (whole_cone(key) and key[1] != "CLK"):
            changed.append(key)

    # Words that the routed netlist already has, and the net that carries each
    places = read_places(args.def_file)
    carriers = defaultdict(list)
    kept = set(args.keep_net)
    for net in list(routed.driver):
        driver = routed.driver[net]
        if driver[0] in ("PORT", "ASSIGN") or net in kept:
            continue
        word = routed.word(net)
        if word in (0, MASK):
            continue
        carriers[word].append(net)

    def anchor(key):
        """Where an endpoint's patch will sit: its register, the registers of its name, or the
        cells of its unit."""
        if key[0] in places:
            return places[key[0]]
        base = re.sub(r"\[\d+\](\$.*)?$", "", key[0])
        points = [place for name, place in places.items() if name.startswith(base + "[")]
        if not points and "." in key[0]:
            unit = key[0].split(".", 1)[0] + "."
            points = [place for name, place in places.items() if name.startswith(unit)]
        if not points:
            return None
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def carrier(word, key):
        """Of the routed nets with this word, the one driven nearest the endpoint."""
        nets = carriers[word]
        point = anchor(key)
        if len(nets) == 1 or point is None:
            return nets[0]
        def gap(net):
            place = places.get(routed.driver[net][0])
            return float("inf") if place is None else abs(place[0] - point[0]) + abs(place[1] - point[1])
        return min(nets, key=gap)

    plan = {"changed": [list(key) for key in changed], "new_registers": [], "cells": [], "nets": [], "moves": [],
            "dead_cells": [], "dead_nets": []}
    names_used = set(routed.instances)
    copied = {}
    cell_of_net = {}

    def endpoint_label(key):
        inst, pin = key
        if inst == "PORT":
            return "port", re.sub(r"\W+", "_", pin).strip("_")
        unit = inst.split(".", 1)[0] if "." in inst else "top"
        base = inst.split(".", 1)[1] if "." in inst else inst
        base = re.sub(r"\$.*$", "", base)
        return unit, re.sub(r"\W+", "_", base).strip("_")

    def new_name(key):
        unit, base = endpoint_label(key)
        index = 1
        while True:
            name = f"{unit}.eco_{base}_{index}"
            if name not in names_used:
                names_used.add(name)
                return name
            index += 1

    def support(netlist, net):
        """Sources of a net's cone by name (register or macro pin, or port), or None when wide."""
        cone = netlist.cone(net, set())
        if len(cone) > NARROW_CONE:
            return None
        sources = set()
        for member in cone:
            driver = netlist.driver.get(member)
            if driver is None or driver[0] == "PORT":
                sources.add(member)
            elif driver[0] != "ASSIGN" and netlist.is_source(driver[0]):
                sources.add(driver)
            if len(sources) > NARROW_SOURCES:
                return None
        return sources

    def narrow_carrier(net, word, key):
        """A routed net with this word and the same few sources, whose values the lanes all
        meet, so that the words decide."""
        sources = support(new, net)
        if sources is None:
            return None
        for candidate in sorted(carriers.get(word, []), key=lambda name: name != carrier(word, key)):
            if support(routed, candidate) == sources:
                return candidate
        return None

    # Copy of a new-netlist net into the routed one: a routed net with its word, or new cells.
    def bring(net, key):
        if net in CONSTANTS:
            return {"constant": net}
        word = new.word(net)
        driver = new.driver.get(net)
        if driver and driver[0] not in ("PORT", "ASSIGN") and new.is_source(driver[0]) and driver[0] in new_sources:
            return {"register": driver[0], "pin": driver[1]}
        source = driver is None or driver[0] == "PORT" or (driver[0] != "ASSIGN" and new.is_source(driver[0]))
        if word in carriers and (source or not whole_cone(key)):
            return {"net": carrier(word, key)}
        # A rebuilt cone is cut only where the words decide: at a routed net of the same few
        # sources (all their values are met among the lanes), which the words do not hold
        # constant.
        if whole_cone(key) and word in carriers and word not in (0, MASK):
            narrow = narrow_carrier(net, word, key)
            if narrow is not None:
                return {"net": narrow}
        if word in (0, MASK) and not whole_cone(key):
            return {"constant": "1'b1" if word else "1'b0"}
        if driver and driver[0] == "PORT" and routed.driver.get(net, ("",))[0] == "PORT":
            return {"net": net}
        if net in copied:
            return {"new": copied[net]}
        if driver is None or driver[0] == "PORT":
            raise SystemExit(f"error: new netlist net {net} has no counterpart in the routed one")
        if driver[0] == "ASSIGN":
            return bring(driver[1], key)
        inst, pin = driver
        name = new_name(key)
        net_name = f"{name}_{pin}"
        copied[net] = net_name
        cell = new.cell(inst)
        connections = {}
        for input_pin in cell["inputs"]:
            input_net = new.pin_net(inst, input_pin)
            connections[input_pin] = bring(input_net, key) if input_net is not None else {"constant": "1'b0"}
        connections[pin] = {"new": net_name}
        plan["cells"].append({"name": name, "master": new.instances[inst]["master"], "pins": connections,
                              "for": list(key)})
        plan["nets"].append(net_name)
        cell_of_net[net_name] = name
        return {"new": net_name}

    # New registers, named as in the new netlist
    twins = dict(item.split("=") for item in args.scan_twin)
    for register in new_sources:
        inst = new.instances[register]
        master = inst["master"]
        if master not in twins:
            raise SystemExit(f"error: no scan twin for new register {register} ({master})")
        clock_net = inst["pins"]["CLK"][0]
        # registers on the same clock net (the same gate, or the same root)
        siblings = sorted(load for load, load_pin in new.loads[clock_net] if load in routed.instances and load_pin == "CLK"
                          and new.cell(load)["sequential"] and not new.cell(load)["clock_gate"]
                          and new.instances[load]["master"] not in macros)
        plan["new_registers"].append({"name": register, "master": twins[master], "synthesized_master": master,
                                      "siblings": siblings, "outputs": {pin: f"{register}_{pin}" for pin in new.cell(register)["outputs"]}})

    # Rectification: one routed net that, carrying a new word, mends the endpoints it reaches
    ends_by_net = defaultdict(list)
    for end_key, end_net in routed_ends.items():
        ends_by_net[end_net].append(end_key)

    def trial(routed_net, word, key):
        if routed.words.get(routed_net) == word:
            return False
        if routed_ends[key] == routed_net:
            return False
        if routed.word_with(routed_ends[key], routed_net, word) != new.word(new_ends[key]):
            return False
        downstream = fanout_nets(routed, routed_net, FANOUT_CAP)
        if len(downstream) >= FANOUT_CAP:
            return False
        touched = [end for net in downstream for end in ends_by_net.get(net, [])]
        for end in touched:
            if ignored(end):
                continue
            if end[0] in layout_removed or new_ends.get(end) is None:
                return False
            if routed.word_with(routed_ends[end], routed_net, word) != new.word(new_ends[end]):
                return False
        return True

    remaining = [key for key in changed if key[0] not in new_sources]
    known = {net for net, word in new.words.items() if word in carriers}
    solved = set()
    for key in remaining:
        if key in solved:
            continue
        if whole_cone(key):
            plan["moves"].append({"pins": [list(key)], "net": bring(new_ends[key], key), "from": routed_ends[key]})
            solved.add(key)
            continue
        routed_cone = routed.cone(routed_ends[key], set())[:CONE_LIMIT]
        new_cone = [net for net in new.cone(new_ends[key], set())[:CONE_LIMIT] if new.word(net) not in carriers]
        choice = None
        for new_net in sorted(new_cone, key=lambda net: len(new.cone(net, known))):
            word = new.word(new_net)
            for routed_net in reversed(routed_cone):
                if routed.driver.get(routed_net, ("PORT",))[0] in ("PORT",):
                    continue
                if trial(routed_net, word, key):
                    choice = (routed_net, new_net)
                    break
            if choice:
                break
        if choice is None:
            choice = (routed_ends[key], new_ends[key])
            reached = [key]
            plan["moves"].append({"pins": [list(key)], "net": bring(new_ends[key], key), "from": routed_ends[key]})
        else:
            routed_net, new_net = choice
            reached = [other for other in affected_endpoints(routed, routed_net, routed_ends) if other in changed]
            pins = [list(load) for load in routed.loads[routed_net]]
            plan["moves"].append({"pins": pins, "net": bring(new_net, key), "from": routed_net, "mends": [list(k) for k in reached]})
        solved.update(reached)

    # New registers' inputs
    for register in new_sources:
        for input_pin in new.cell(register)["inputs"]:
            net = new.pin_net(register, input_pin)
            if input_pin == "CLK" or net is None:
                continue
            plan["moves"].append({"pins": [[register, input_pin]], "net": bring(net, (register, input_pin)), "from": None})

    # Apply to the routed netlist, sweep dead cells, and simulate again
    apply_plan(routed, plan, library)
    mismatched = []
    routed.words = {}
    final_ends = routed.endpoints()
    for key, new_net in sorted(new_ends.items()):
        if ignored(key):
            continue
        if key[0] in layout_removed:
            continue
        routed_net = final_ends.get(key)
        if routed_net is None:
            if key[1] in ("SE", "SI") or (key[0] in new_sources and key[1] == "CLK"):
                continue
            mismatched.append(key)
            continue
        if routed.word(routed_net) != new.word(new_net):
            mismatched.append(key)

    write_tcl_plan(args.plan, plan)
    with open(args.plan.rsplit(".", 1)[0] + ".json", "w") as handle:
        json.dump(plan, handle, indent=1)
    with open(args.report, "w") as handle:
        handle.write(f"endpoints compared: {compared}\n")
        handle.write(f"endpoints changed: {len(changed)}\n")
        for key in changed:
            handle.write(f"  changed {key[0]}/{key[1]}\n")
        handle.write(f"registers that the release layout had taken out, left out: {len(layout_removed)}\n")
        for name in layout_removed:
            handle.write(f"  left out {name}\n")
        handle.write(f"new registers: {len(new_sources)}\n")
        for register in plan["new_registers"]:
            handle.write(f"  new register {register['name']} as {register['master']}\n")
        handle.write(f"cells added: {len(plan['cells'])}\n")
        for cell in plan["cells"]:
            handle.write(f"  add {cell['name']} {cell['master']}\n")
        handle.write(f"load moves: {sum(len(move['pins']) for move in plan['moves'])} pins on {len(plan['moves'])} nets\n")
        for move in plan["moves"]:
            handle.write(f"  move {len(move['pins'])} pins from {move['from']} to {json.dumps(move['net'])}\n")
        handle.write(f"cells removed: {len(plan['dead_cells'])}\n")
        for name in plan["dead_cells"]:
            handle.write(f"  remove {name}\n")
        handle.write(f"endpoints that disagree after the patch: {len(mismatched)}\n")
        for key in mismatched[:50]:
            handle.write(f"  differs {key[0]}/{key[1]}\n")
    print(f"{len(changed)} changed endpoints, {len(new_sources)} new registers, {len(plan['cells'])} cells added, "
          f"{len(plan['dead_cells'])} removed, {len(mismatched)} endpoints disagree after the patch")
    if mismatched:
        raise SystemExit("error: the patched netlist disagrees with the new one")


def read_places(path):
    """Cell origins of a DEF's COMPONENTS, by name without the DEF's escapes."""
    places = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    if not places:
        raise SystemExit(f"error: no placed components in {path}")
    return places


def write_tcl_plan(path, plan):
    """The edit as Tcl lists: new registers, nets, cells, moved pins and dead cells."""
    registers = {register["name"]: register for register in plan["new_registers"]}

    def word(text):
        if re.search(r"[{}\\\s]", text):
            raise SystemExit(f"error: name {text!r} cannot be written as a Tcl word")
        return "{" + text + "}"

    def target(reference):
        if "constant" in reference:
            return f"constant {word(reference['constant'])}"
        if "net" in reference:
            return f"net {word(reference['net'])}"
        return f"new {word(resolve(reference, registers))}"

    lines = ["# Functional patch of the routed database, written by flow/functional_eco/compare_netlists.py", ""]
    lines.append("set patch_registers {")
    for register in plan["new_registers"]:
        outputs = " ".join(f"{pin} {word(net)}" for pin, net in register["outputs"].items())
        siblings = " ".join(word(name) for name in register["siblings"])
        lines.append(f"  {{{word(register['name'])} {register['master']} {{{outputs}}} {{{siblings}}}}}")
    lines.append("}")
    lines.append("set patch_nets {")
    for net in plan["nets"]:
        lines.append(f"  {word(net)}")
    lines.append("}")
    lines.append("set patch_cells {")
    for cell in plan["cells"]:
        pins = " ".join(f"{pin} {{{target(reference)}}}" for pin, reference in cell["pins"].items())
        lines.append(f"  {{{word(cell['name'])} {cell['master']} {{{pins}}}}}")
    lines.append("}")
    lines.append("set patch_moves {")
    for move in plan["moves"]:
        pins = " ".join(f"{{{word(inst)} {pin}}}" for inst, pin in move["pins"])
        lines.append(f"  {{{{{pins}}} {{{target(move['net'])}}}}}")
    lines.append("}")
    lines.append("set patch_dead_cells {")
    for name in plan["dead_cells"]:
        lines.append(f"  {word(name)}")
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def is_buffer(netlist, net):
    driver = netlist.driver.get(net)
    if not driver or driver[0] in ("PORT", "ASSIGN"):
        return False
    cell = netlist.cell(driver[0])
    functions = list(cell["outputs"].values())
    return len(cell["inputs"]) == 1 and functions == [cell["inputs"][0]]


FANOUT_CAP = 3000
# A net of at most this many sources (and cone nets) counts as decided by the words.
NARROW_SOURCES = 8
NARROW_CONE = 64
CONE_LIMIT = 120


def fanout_nets(netlist, net, cap=None):
    result = set()
    queue = deque([net])
    while queue:
        if cap and len(result) >= cap:
            break
        current = queue.popleft()
        if current in result:
            continue
        result.add(current)
        for inst, pin in netlist.loads.get(current, []):
            if inst == "PORT":
                continue
            if inst == "ASSIGN":
                queue.append(pin)
                continue
            if netlist.is_source(inst):
                continue
            for output_nets in (netlist.instances[inst]["pins"].get(out, []) for out in netlist.cell(inst)["outputs"]):
                queue.extend(output_nets)
    return result


def affected_endpoints(netlist, net, ends):
    nets = fanout_nets(netlist, net)
    by_net = defaultdict(list)
    for key, end_net in ends.items():
        by_net[end_net].append(key)
    result = []
    for current in nets:
        result.extend(by_net.get(current, []))
    return result


def resolve(reference, plan_registers):
    if "net" in reference:
        return reference["net"]
    if "new" in reference:
        return reference["new"]
    if "constant" in reference:
        return reference["constant"]
    return plan_registers[reference["register"]]["outputs"][reference["pin"]]


def apply_plan(netlist, plan, library):
    """Edit the parsed routed netlist as the database edit will, then sweep dead cells."""
    registers = {register["name"]: register for register in plan["new_registers"]}
    for register in plan["new_registers"]:
        pins = {pin: [net] for pin, net in register["outputs"].items()}
        netlist.instances[register["name"]] = {"master": register["synthesized_master"], "pins": pins}
        for pin, net in register["outputs"].items():
            netlist.driver[net] = (register["name"], pin)
    for cell in plan["cells"]:
        pins = {pin: [resolve(reference, registers)] for pin, reference in cell["pins"].items()}
        netlist.instances[cell["name"]] = {"master": cell["master"], "pins": pins}
        outputs = library[cell["master"]]["outputs"]
        for pin, nets in pins.items():
            if pin in outputs:
                netlist.driver[nets[0]] = (cell["name"], pin)
            else:
                netlist.loads[nets[0]].append((cell["name"], pin))
    emptied = set()
    for move in plan["moves"]:
        target = resolve(move["net"], registers)
        for inst, pin in move["pins"]:
            inst_pins = netlist.instances[inst]["pins"]
            old = inst_pins.get(pin, [None])[0]
            if old is not None:
                netlist.loads[old] = [load for load in netlist.loads[old] if load != (inst, pin)]
                emptied.add(old)
            inst_pins[pin] = [target]
            netlist.loads[target].append((inst, pin))
    # sweep: cells whose outputs drive nothing, from the nets that lost loads
    queue = deque(emptied)
    dead = []
    dead_nets = []
    while queue:
        net = queue.popleft()
        if netlist.loads.get(net):
            continue
        driver = netlist.driver.get(net)
        if not driver or driver[0] in ("PORT", "ASSIGN"):
            continue
        inst = driver[0]
        if inst in dead or netlist.is_source(inst):
            continue
        outputs = [nets[0] for pin, nets in netlist.instances[inst]["pins"].items()
                   if pin in netlist.cell(inst)["outputs"] and nets]
        if any(netlist.loads.get(output) for output in outputs):
            continue
        dead.append(inst)
        dead_nets.extend(outputs)
        for pin, nets in netlist.instances[inst]["pins"].items():
            if pin in netlist.cell(inst)["outputs"]:
                continue
            for input_net in nets:
                netlist.loads[input_net] = [load for load in netlist.loads[input_net] if load[0] != inst]
                queue.append(input_net)
        del netlist.instances[inst]
        for output in outputs:
            netlist.driver.pop(output, None)
    plan["dead_cells"] = dead
    plan["dead_nets"] = dead_nets


if __name__ == "__main__":
    main()
