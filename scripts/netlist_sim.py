#!/usr/bin/env python3
"""Reads Liberty functions, gate netlists and DEF positions, and simulates netlists under random states."""
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

WIDTH = 4096
MASK = (1 << WIDTH) - 1
HELD_LOW = ("scan_en",)     # shift enable off, as the equivalence checks hold it; scan_mode stays free


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        name = None
        depth = 0
        cell_depth = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', stripped)
            if match and cell_depth is None:
                name, cell_depth = match[1], depth
                cells[name] = {"pins": {}, "kind": "logic"}
            elif name is not None:
                if re.match(r"(ff|ff_bank)\s*\(", stripped):
                    cells[name]["kind"] = "flop"
                elif re.match(r"latch\s*\(", stripped):
                    cells[name]["kind"] = "latch"
                elif stripped.startswith("clock_gating_integrated_cell"):
                    cells[name]["kind"] = "clock_gate"
                elif match := re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', stripped):
                    pin = match[1]
                    cells[name]["pins"][pin] = {"direction": None, "function": None}
                elif match := re.match(r'bus\s*\(\s*"?(\w+)"?\s*\)', stripped):
                    pin = match[1]
                    cells[name]["pins"][pin] = {"direction": None, "function": None}
                elif pin and (match := re.match(r"direction\s*:\s*\"?(\w+)", stripped)):
                    cells[name]["pins"][pin]["direction"] = match[1]
                elif pin and (match := re.match(r'function\s*:\s*"([^"]*)"', stripped)):
                    cells[name]["pins"][pin]["function"] = match[1].replace(" ", "")
            depth += line.count("{") - line.count("}")
            if name is not None and depth <= cell_depth:
                name, cell_depth, pin = None, None, None
    return cells


def compile_function(text):
    """Liberty function to a Python expression over the dict v."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!*+^()']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = disjunction()
            take()
            result = f"({inner})"
        elif token in ("0", "1"):
            result = "0" if token == "0" else "M"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def xor_term():
        left = primary()
        while peek() == "^":
            take()
            left = f"({left}^{primary()})"
        return left

    def conjunction():
        left = xor_term()
        while peek() == "*" or (peek() is not None and peek() not in ("+", ")", "^")):
            if peek() == "*":
                take()
            left = f"({left}&{xor_term()})"
        return left

    def disjunction():
        left = conjunction()
        while peek() == "+":
            take()
            left = f"({left}|{conjunction()})"
        return left

    expression = disjunction()
    return eval(f"lambda v, M: ({expression}) & M")


# NETLIST
def clean(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = clean(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    aliases = {}
    for left, right in re.findall(r"\bassign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", text):
        aliases[clean(left)] = clean(right)
    instances = {}
    body = text[text.index(");") + 2:]
    pattern = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
            if net.startswith("{"):
                bits = [clean(bit) for bit in re.findall(r"\\\S+\s|[^,\s{}]+", net)]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
                continue
            net = clean(net)
            if net:
                pins[pin] = net
        instances[clean(name)] = {"master": master, "pins": pins}
    return ports, aliases, instances


def constant(net):
    match = re.fullmatch(r"\d*'[bh]([01])", net)
    return None if match is None else int(match[1])


class Netlist:
    def __init__(self, path, liberty):
        self.ports, self.aliases, self.instances = read_netlist(path)
        self.liberty = liberty
        self.driver = {}          # net: (instance, pin), or ("port", name)
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
        for name, inst in self.instances.items():
            cell = liberty.get(inst["master"])
            for pin, net in inst["pins"].items():
                net = self.resolve(net)
                inst["pins"][pin] = net
                direction = self.direction(inst["master"], pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        for name, direction in self.ports.items():
            if direction == "output":
                self.loads[self.resolve(name)].append(("port", name))

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 10:
            net = self.aliases[net]
            seen += 1
        return net

    def direction(self, master, pin):
        cell = self.liberty.get(master)
        if cell is None:
            return None
        if pin not in cell["pins"]:
            pin = pin.split("[")[0]
            if pin not in cell["pins"]:
                return None
        return cell["pins"][pin]["direction"]

    def kind(self, name):
        cell = self.liberty.get(self.instances[name]["master"])
        if cell is None:
            return "unknown"
        if cell["kind"] != "logic":
            return cell["kind"]
        if self.instances[name]["master"].startswith("RM_IHPSG13"):
            return "macro"
        outputs = [pin for pin, facts in cell["pins"].items() if facts["direction"] == "output"]
        return "logic" if outputs else "physical"


def source_value(seed, key):
    return random.Random(f"{seed}:{key}").getrandbits(WIDTH)


def simulate(netlist, functions, seed, forced=None, overrides=None, order_out=None):
    """Values of every net. Sources are ports, register outputs and macro outputs."""
    forced = forced or {}
    values = {}
    for name, direction in netlist.ports.items():
        if direction == "input":
            values[name] = 0 if name in HELD_LOW else source_value(seed, f"port:{name}")
    order = []
    pending = {}
    for name, inst in netlist.instances.items():
        kind = netlist.kind(name)
        master = inst["master"]
        outputs = [pin for pin in inst["pins"] if netlist.direction(master, pin) == "output"]
        if kind in ("flop", "latch", "macro", "clock_gate"):
            for pin in outputs:
                key = f"{name}:{pin}"
                value = forced.get(name, source_value(seed, key))
                if pin.endswith("N"):
                    value ^= MASK
                values[inst["pins"][pin]] = value
        elif kind == "logic":
            inputs = [net for pin, net in inst["pins"].items() if netlist.direction(master, pin) == "input"]
            pending[name] = sum(1 for net in inputs if constant(net) is None)
            order.append(name)
    # Kahn order over logic cells
    ready = [name for name in order if pending[name] == 0]
    waiting = defaultdict(list)
    for name in order:
        inst = netlist.instances[name]
        for pin, net in inst["pins"].items():
            if netlist.direction(inst["master"], pin) == "input" and constant(net) is None:
                waiting[net].append(name)
    known = set(values)
    for net in known:
        for name in waiting.get(net, ()):
            pending[name] -= 1
    ready = [name for name in order if pending[name] == 0]
    done = 0
    while ready:
        name = ready.pop()
        done += 1
        if order_out is not None:
            order_out.append(name)
        inst = netlist.instances[name]
        master = inst["master"]
        pin_values = {}
        for pin, net in inst["pins"].items():
            if netlist.direction(master, pin) == "input":
                value = constant(net)
                pin_values[pin] = (MASK if value else 0) if value is not None else values.get(net, 0)
        for pin, net in inst["pins"].items():
            if netlist.direction(master, pin) != "output":
                continue
            if overrides and net in overrides:
                value = overrides[net]
            else:
                value = functions[(master, pin)](pin_values, MASK)
            values[net] = value
            for waiter in waiting.get(net, ()):
                pending[waiter] -= 1
                if pending[waiter] == 0:
                    ready.append(waiter)
    if done != len(order):
        stuck = [name for name in order if pending[name] > 0][:5]
        sys.exit(f"eco: {len(order) - done} logic cells not evaluated (loop or undriven input), e.g. {stuck}")
    return values


def endpoints(netlist):
    """Next-state and output pins that the comparison covers, by a name common to both netlists."""
    points = {}
    for name, inst in netlist.instances.items():
        kind = netlist.kind(name)
        master = inst["master"]
        if kind in ("flop", "latch"):
            for pin in ("D", "RESET_B", "SET_B"):
                if pin in inst["pins"]:
                    points[f"{name}/{pin}"] = inst["pins"][pin]
        elif kind == "clock_gate":
            points[f"{name}/GATE"] = inst["pins"].get("GATE")
        elif kind == "macro":
            for pin, net in inst["pins"].items():
                if netlist.direction(master, pin) == "input":
                    points[f"{name}/{pin}"] = net
    for name, direction in netlist.ports.items():
        if direction == "output" and not name.startswith("scan_out"):
            points[f"port:{name}"] = netlist.resolve(name)
    return points


def value_of(values, net):
    value = constant(net)
    if value is not None:
        return MASK if value else 0
    return values.get(net)


# DEF POSITIONS
def read_positions(path):
    positions = {}
    units = 1000
    inside = False
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and (match := pattern.search(line)):
                positions[match[1].replace("\\", "")] = (int(match[3]) / units, int(match[4]) / units)
    return positions
