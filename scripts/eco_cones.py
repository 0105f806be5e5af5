#!/usr/bin/env python3
"""Finds the gates that the ECO adds to the routed base netlist, and writes them as an odb script."""
import argparse
import json
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

WIDTH = 4096
MASK = (1 << WIDTH) - 1
HELD_LOW = ("scan_en",)     # shift enable off, as the equivalence checks hold it; scan_mode stays free
SCAN_MASTER = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}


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


def informative(value):
    if value is None:
        return False
    ones = bin(value).count("1")
    return 16 <= ones <= WIDTH - 16


# FORMAL CHECKS
# Random patterns miss rare decodes (a ring address, a FIFO slot), so every
# net that the patch reuses is proved equal with an SMT solver first.
def smt_function(text):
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
            return ("not", primary())
        if token == "(":
            inner = disjunction()
            take()
            result = inner
        elif token in ("0", "1"):
            result = ("const", token == "1")
        else:
            result = ("pin", token)
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def xor_term():
        left = primary()
        while peek() == "^":
            take()
            left = ("xor", left, primary())
        return left

    def conjunction():
        left = xor_term()
        while peek() == "*" or (peek() is not None and peek() not in ("+", ")", "^")):
            if peek() == "*":
                take()
            left = ("and", left, xor_term())
        return left

    def disjunction():
        left = conjunction()
        while peek() == "+":
            take()
            left = ("or", left, conjunction())
        return left

    return disjunction()


def smt_text(tree, pins):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_text(tree[1], pins)})"
    return f"({kind} {smt_text(tree[1], pins)} {smt_text(tree[2], pins)})"


class Prover:
    def __init__(self, liberty):
        self.trees = {}
        for master, cell in liberty.items():
            for pin, facts in cell["pins"].items():
                if facts["direction"] == "output" and facts["function"] and cell["kind"] == "logic":
                    self.trees[(master, pin)] = smt_function(facts["function"])
        self.calls = 0
        self.undecided = 0

    def cone(self, netlist, net, forced, prefix, lines, memo, sources):
        """Name of an SMT term for net, with its definitions appended to lines."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            value = constant(current)
            if value is not None:
                memo[current] = "true" if value else "false"
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None or driver[0] == "port":
                name = current if driver is None else driver[1]
                if name in HELD_LOW:
                    memo[current] = "false"
                else:
                    symbol = "s_" + re.sub(r"\W", "_", f"port_{name}") + f"_{abs(hash(name)) % 100000}"
                    sources[symbol] = True
                    memo[current] = symbol
                stack.pop()
                continue
            inst_name, pin = driver
            inst = netlist.instances[inst_name]
            kind = netlist.kind(inst_name) if inst_name in netlist.instances else "logic"
            if kind != "logic" or (inst["master"], pin) not in self.trees:
                if inst_name in forced:
                    memo[current] = "false"
                else:
                    key = f"{inst_name}:{pin}"
                    symbol = "s_" + re.sub(r"\W", "_", key) + f"_{abs(hash(key)) % 100000}"
                    sources[symbol] = True
                    memo[current] = symbol
                stack.pop()
                continue
            inputs = {input_pin: input_net for input_pin, input_net in inst["pins"].items()
                      if netlist.direction(inst["master"], input_pin) == "input"}
            missing = [input_net for input_net in inputs.values() if input_net not in memo]
            if missing:
                stack.extend(missing)
                continue
            term = f"{prefix}{len(memo)}"
            lines.append(f"(define-fun {term} () Bool {smt_text(self.trees[(inst['master'], pin)], {p: memo[n] for p, n in inputs.items()})})")
            memo[current] = term
            stack.pop()
        return memo[net]

    def equal(self, left, right, timeout=120):
        """left and right are (netlist, net, forced registers). True only when proved."""
        self.calls += 1
        lines = []
        sources = {}
        terms = []
        for index, (netlist, net, forced) in enumerate((left, right)):
            terms.append(self.cone(netlist, net, forced, f"a{index}_", lines, {}, sources))
        text = "".join(f"(declare-const {symbol} Bool)\n" for symbol in sources)
        text += "\n".join(lines) + f"\n(assert (distinct {terms[0]} {terms[1]}))\n(check-sat)\n"
        try:
            result = subprocess.run(["z3", "-in", f"-T:{timeout}"], input=text, capture_output=True, text=True, timeout=timeout + 30)
        except subprocess.TimeoutExpired:
            self.undecided += 1
            return False
        answer = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
        if answer not in ("sat", "unsat"):
            self.undecided += 1
        return answer == "unsat"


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="routed base netlist")
    parser.add_argument("new", help="synthesized netlist of the patched RTL")
    parser.add_argument("--def", dest="def_path", required=True, help="routed base DEF, for positions")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--tcl", required=True, help="odb script that applies the patch")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    functions = {}
    for master, cell in liberty.items():
        for pin, facts in cell["pins"].items():
            if facts["direction"] == "output" and facts["function"] and cell["kind"] == "logic":
                functions[(master, pin)] = compile_function(facts["function"])
    base = Netlist(args.base, liberty)
    new = Netlist(args.new, liberty)
    for netlist, label in ((base, "base"), (new, "new")):
        unknown = sorted({inst["master"] for name, inst in netlist.instances.items() if netlist.kind(name) == "unknown"})
        if unknown:
            sys.exit(f"eco: {label} netlist has cells without Liberty: {unknown[:5]}")

    # REGISTERS
    def registers(netlist):
        return {name for name in netlist.instances if netlist.kind(name) in ("flop", "latch")}

    base_registers = registers(base)
    new_registers = registers(new)
    added_registers = sorted(new_registers - base_registers)
    removed_registers = sorted(base_registers - new_registers)
    if removed_registers:
        sys.exit(f"eco: registers of the base are gone in the new netlist: {removed_registers[:5]}")

    # SIGNATURES
    # Off: the new registers held at 0, the base's behaviour. On: everything random.
    off = simulate(new, functions, args.seed, forced={name: 0 for name in added_registers})
    new_order = []
    on = simulate(new, functions, args.seed, order_out=new_order)
    base_values = simulate(base, functions, args.seed)

    base_points = endpoints(base)
    new_points = endpoints(new)
    common = sorted(set(base_points) & set(new_points))
    differ_off = [point for point in common
                  if value_of(base_values, base_points[point]) != value_of(off, new_points[point])]
    if differ_off:
        sys.exit(f"eco: {len(differ_off)} endpoints differ with the ECO off, e.g. {differ_off[:5]}")
    changed = [point for point in common
               if value_of(base_values, base_points[point]) != value_of(on, new_points[point])]

    clock_nets = set()
    for name, inst in base.instances.items():
        for pin, net in inst["pins"].items():
            if pin in ("CLK", "GCLK"):
                clock_nets.add(net)

    prover = Prover(liberty)

    # PATCHED BASE
    # The patch grows a copy of the base netlist. A changed net of the new
    # netlist is served by a base net that already carries its value, else by
    # inserting its gate in front of the base net that carries its value with
    # the ECO off (the old driver moves to a new net), else by a new gate.
    patched = Netlist.__new__(Netlist)
    patched.__dict__.update(base.__dict__)
    patched.driver = dict(base.driver)
    patched.loads = defaultdict(list, {net: list(loads) for net, loads in base.loads.items()})
    patched.instances = {name: {"master": inst["master"], "pins": dict(inst["pins"])}
                         for name, inst in base.instances.items()}
    new_cells = {}          # name: (master, {pin: net})
    register_cells = {}     # name: (master, {pin: net}, domain)
    inserted = {}           # base net: net that its old driver now drives
    counter = [0]

    def fresh(prefix):
        counter[0] += 1
        return f"eco_{prefix}_{counter[0]}"

    def table(values):
        lookup = defaultdict(list)
        for net, value in values.items():
            if informative(value) and net not in clock_nets:
                lookup[value].append(net)
        return lookup

    state = {"values": base_values, "lookup": table(base_values)}

    def refresh():
        values = simulate(patched, functions, args.seed)
        state["values"] = values
        state["lookup"] = table(values)

    mapped = {}

    def provide(net):
        """A net of the patched base that carries the new netlist's value of net, with the ECO on."""
        if constant(net) is not None:
            return net
        if net in mapped:
            return mapped[net]
        value = on.get(net)
        if net in new.ports and new.ports[net] == "input":
            # a port's own buffer, so that no new gate meets the port
            for candidate in state["lookup"].get(value, ()):
                if candidate != net and patched.driver.get(candidate, ("port",))[0] != "port" \
                        and prover.equal((new, net, ()), (patched, candidate, ())):
                    mapped[net] = candidate
                    return candidate
            return net
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f"eco: net {net} of the new netlist has no driver")
        name, pin = driver
        if name in added_registers:
            mapped[net] = net
            return net
        if informative(value):
            # the copy with the fewest loads first, for the fanout limit; never
            # a port's own net, whose buffer is the only cell it meets
            candidates = sorted((candidate for candidate in state["lookup"].get(value, ())
                                 if candidate not in patched.ports),
                                key=lambda candidate: len(base.loads.get(candidate, ())))
            for candidate in candidates[:4]:
                if prover.equal((new, net, ()), (patched, candidate, ())):
                    mapped[net] = candidate
                    return candidate
        if new.kind(name) != "logic":
            sys.exit(f"eco: {net} comes from {name} ({new.kind(name)}), which the base lacks")
        inst = new.instances[name]
        pins = {input_pin: provide(input_net) for input_pin, input_net in inst["pins"].items()
                if new.direction(inst["master"], input_pin) == "input"}
        # insertion in front of the base net that carries the ECO-off value
        value_off = off.get(net)
        candidates = [candidate for candidate in base_values_by_signature.get(value_off, ())
                      if candidate not in inserted and candidate not in clock_nets
                      and state["values"].get(candidate) == value_off][:4]
        if informative(value_off) and value_off != value:
            candidates = [candidate for candidate in candidates
                          if prover.equal((new, net, added_registers), (patched, candidate, ()))][:1]
        cell_name = fresh("cell")
        if informative(value_off) and value_off != value and candidates:
            target = candidates[0]
            old_net = fresh("net")
            driver_name, driver_pin = patched.driver[target]
            patched.instances[driver_name]["pins"][driver_pin] = old_net
            patched.driver[old_net] = (driver_name, driver_pin)
            pins = {input_pin: (old_net if input_net == target else input_net) for input_pin, input_net in pins.items()}
            inserted[target] = old_net
            for key, mapped_net in mapped.items():
                if mapped_net == target:
                    mapped[key] = old_net
            pins[pin] = target
            new_cells[cell_name] = (inst["master"], pins)
            patched.instances[cell_name] = {"master": inst["master"], "pins": dict(pins)}
            patched.driver[target] = (cell_name, pin)
            mapped[net] = target
            refresh()
            return target
        out_net = fresh("net")
        pins[pin] = out_net
        new_cells[cell_name] = (inst["master"], pins)
        patched.instances[cell_name] = {"master": inst["master"], "pins": dict(pins)}
        patched.driver[out_net] = (cell_name, pin)
        mapped[net] = out_net
        pin_values = {input_pin: value_of(state["values"], input_net) for input_pin, input_net in pins.items() if input_pin != pin}
        state["values"][out_net] = functions[(inst["master"], pin)](pin_values, MASK)
        if informative(state["values"][out_net]):
            state["lookup"][state["values"][out_net]].append(out_net)
        return out_net

    base_values_by_signature = defaultdict(list)
    for net, value in base_values.items():
        if informative(value):
            base_values_by_signature[value].append(net)

    # New registers first, so that their outputs exist; their inputs come last
    for name in added_registers:
        inst = new.instances[name]
        q = inst["pins"]["Q"]
        patched.instances[name] = {"master": inst["master"], "pins": {"Q": q}}
        patched.driver[q] = (name, "Q")
    refresh()

    # Changed nets from the new registers outwards: each is found in the
    # patched base, or its gate goes in front of the base net that carries its
    # value with the ECO off, so that the base's own gates downstream serve.
    for name in new_order:
        inst = new.instances[name]
        for pin, net in inst["pins"].items():
            if new.direction(inst["master"], pin) != "output" or net in mapped:
                continue
            if on.get(net) == off.get(net) or not informative(off.get(net)):
                continue
            value = on[net]
            if informative(value) and any(prover.equal((new, net, ()), (patched, candidate, ()))
                                          for candidate in state["lookup"].get(value, ())[:2]):
                continue
            value_off = off[net]
            candidates = [candidate for candidate in base_values_by_signature.get(value_off, ())
                          if candidate not in inserted and candidate not in clock_nets
                          and state["values"].get(candidate) == value_off][:2]
            if any(prover.equal((new, net, added_registers), (patched, candidate, ())) for candidate in candidates):
                provide(net)
    print(f"eco: {len(inserted)} gates in front of base nets after the forward pass")

    # Every endpoint that the new registers can reach is settled by proof,
    # since random patterns miss rare decodes.
    new_loads = defaultdict(list)
    for name, inst in new.instances.items():
        for pin, net in inst["pins"].items():
            if new.direction(inst["master"], pin) == "input":
                new_loads[net].append(name)
    new_point_of_net = defaultdict(list)
    for point, net in new_points.items():
        new_point_of_net[net].append(point)
    frontier = [new.instances[name]["pins"]["Q"] for name in added_registers]
    seen = set(frontier)
    potential = set()
    while frontier:
        net = frontier.pop()
        potential.update(new_point_of_net.get(net, ()))
        for name in new_loads.get(net, ()):
            if new.kind(name) != "logic":
                continue
            inst = new.instances[name]
            for pin, out in inst["pins"].items():
                if new.direction(inst["master"], pin) == "output" and out not in seen:
                    seen.add(out)
                    frontier.append(out)
    potential = sorted((potential & set(common)) | set(changed))
    print(f"eco: {len(potential)} endpoints in reach of the new registers, {len(changed)} seen to change")

    # Endpoints in the base's order
    rewired = {}
    for point in potential:
        if "/" not in point:
            sys.exit(f"eco: output port {point} changes, which this script does not rewire")
        inst_name, pin = point.split("/")
        current = patched.instances[inst_name]["pins"][pin]
        if value_of(state["values"], current) == on[new_points[point]] \
                and prover.equal((new, new_points[point], ()), (patched, current, ())):
            continue
        source = provide(new_points[point])
        current = patched.instances[inst_name]["pins"][pin]
        if source != current:
            patched.instances[inst_name]["pins"][pin] = source
            rewired[point] = source
    for name in added_registers:
        inst = new.instances[name]
        pins = {}
        for pin, net in inst["pins"].items():
            direction = new.direction(inst["master"], pin)
            if pin == "CLK":
                continue
            pins[pin] = provide(net) if direction == "input" else net
        clock = inst["pins"]["CLK"]
        clock_driver = new.driver.get(clock, ("port", clock))
        domain = clock if clock_driver[0] == "port" else f"gate:{clock_driver[0]}"
        register_cells[name] = (SCAN_MASTER.get(inst["master"], inst["master"]), pins, domain)
        patched.instances[name] = {"master": inst["master"], "pins": dict(pins)}
    refresh()

    # CHECK
    # Every endpoint by simulation, and by proof those that the patch can reach
    check_points = endpoints(patched)
    wrong = [point for point in new_points
             if value_of(state["values"], check_points.get(point, "")) != value_of(on, new_points[point])]
    if wrong:
        sys.exit(f"eco: {len(wrong)} endpoints still differ after the patch, e.g. {wrong[:5]}")
    reached = set()
    frontier = list(inserted) + [net for name in list(new_cells) + list(register_cells)
                                 for pin, net in patched.instances[name]["pins"].items()
                                 if patched.direction(patched.instances[name]["master"], pin) == "output"]
    loads = defaultdict(list)
    for name, inst in patched.instances.items():
        for pin, net in inst["pins"].items():
            if patched.direction(inst["master"], pin) == "input":
                loads[net].append(name)
    point_of_net = defaultdict(list)
    for point, net in check_points.items():
        point_of_net[net].append(point)
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        reached.update(point_of_net.get(net, ()))
        for name in loads.get(net, ()):
            if patched.kind(name) != "logic" and name not in new_cells:
                continue
            inst = patched.instances[name]
            for pin, out in inst["pins"].items():
                if patched.direction(inst["master"], pin) == "output" and out not in seen:
                    seen.add(out)
                    frontier.append(out)
    reached.update(changed)
    unproved = [point for point in sorted(reached)
                if not prover.equal((new, new_points[point], ()), (patched, check_points[point], ()))]
    if unproved:
        sys.exit(f"eco: {len(unproved)} of {len(reached)} endpoints not proved after the patch, e.g. {unproved[:5]}")
    print(f"eco: {len(reached)} endpoints in reach of the patch proved, {prover.calls} proofs, {prover.undecided} undecided")

    # DEAD CELLS
    # Base logic whose every load has moved to new nets
    load_count = defaultdict(int)
    for name, inst in patched.instances.items():
        master = register_cells[name][0] if name in register_cells else inst["master"]
        for pin, net in inst["pins"].items():
            if patched.direction(master, pin) != "output":
                load_count[net] += 1
    for name, direction in patched.ports.items():
        if direction == "output":
            load_count[patched.resolve(name)] += 1
    dead = []
    alive = {name for name in base.instances if base.kind(name) == "logic"}
    removed_any = True
    while removed_any:
        removed_any = False
        for name in sorted(alive):
            inst = patched.instances[name]
            outputs = [net for pin, net in inst["pins"].items() if base.direction(inst["master"], pin) == "output"]
            if outputs and all(load_count[net] == 0 for net in outputs) and not any(net in clock_nets for net in outputs):
                dead.append(name)
                alive.discard(name)
                removed_any = True
                for pin, net in inst["pins"].items():
                    if base.direction(inst["master"], pin) != "output":
                        load_count[net] -= 1

    # PLACEMENT TARGETS
    # Each new cell starts at the mean of the cells it connects to, new ones
    # included, taken over a few rounds.
    positions = read_positions(args.def_path)
    members = defaultdict(list)
    for name, inst in patched.instances.items():
        if name in dead:
            continue
        for pin, net in inst["pins"].items():
            members[net].append(name)
    new_names = list(new_cells) + list(register_cells)
    for _ in range(4):
        for name in new_names:
            points = []
            for net in patched.instances[name]["pins"].values():
                for other in members.get(net, ()):
                    if other != name and other in positions:
                        points.append(positions[other])
            if points:
                positions[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # TCL
    def pin_list(pins):
        return " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))

    nets = set()
    for name in new_names:
        for net in patched.instances[name]["pins"].values():
            if net.startswith("eco_net_") or net not in base.driver and net not in base.loads:
                nets.add(net)
    nets.update(inserted.values())
    lines = ["# NEW NETS"]
    lines += [f"eco_net {{{net}}}" for net in sorted(nets)]
    lines += ["", "# INSERTED GATES", "# The old driver of each net moves to a new net in front of the new gate."]
    for target, old_net in sorted(inserted.items()):
        driver_name, driver_pin = base.driver[target]
        lines.append(f"eco_move_driver {{{driver_name}}} {driver_pin} {{{old_net}}}")
    lines += ["", "# NEW CELLS"]
    for name, (master, pins) in new_cells.items():
        x, y = positions.get(name, (0.0, 0.0))
        lines.append(f"eco_cell {{{name}}} {master} {x:.3f} {y:.3f} {{{pin_list(pins)}}}")
    lines += ["", "# NEW REGISTERS"]
    for name, (master, pins, domain) in register_cells.items():
        x, y = positions.get(name, (0.0, 0.0))
        lines.append(f"eco_register {{{name}}} {master} {x:.3f} {y:.3f} {{{domain}}} {{{pin_list(pins)}}}")
    lines += ["", "# REWIRED PINS"]
    for point, net in sorted(rewired.items()):
        inst_name, pin = point.split("/")
        lines.append(f"eco_rewire {{{inst_name}}} {pin} {{{net}}}")
    lines += ["", "# DEAD CELLS"]
    lines += [f"eco_remove {{{name}}}" for name in dead]
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    report = {
        "endpoints_compared": len(common),
        "endpoints_changed": changed,
        "endpoints_in_reach": potential,
        "registers_added": {name: [master, domain] for name, (master, pins, domain) in register_cells.items()},
        "cells_added": {name: master for name, (master, pins) in new_cells.items()},
        "gates_inserted": sorted(inserted),
        "pins_rewired": sorted(rewired),
        "cells_removed": dead,
    }
    Path(args.report).write_text(json.dumps(report, indent=1) + "\n")
    print(f"eco: {len(common)} endpoints compared, {len(changed)} changed with the ECO on, {len(register_cells)} registers added")
    print(f"eco: {len(new_cells)} logic cells added ({len(inserted)} in front of base nets), "
          f"{len(rewired)} pins rewired, {len(dead)} base cells dead")


if __name__ == "__main__":
    main()
