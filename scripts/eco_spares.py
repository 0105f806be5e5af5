#!/usr/bin/env python3
"""Maps a netlist patch onto the routed base's spare cells and writes it as an odb script."""
import argparse
import importlib.util
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_sim as sim  # noqa: E402

SEEDS = (11, 12, 13)            # for the searches
CHECK_SEEDS = (21, 22, 23)      # for the check against the new netlist
TREE_CELL = re.compile(r"^sg13g2_(buf|inv)_\d+$")
PORT_BUFFER = re.compile(r"^sg13g2_((buf|inv)_\d+|dlygate4sd\d_1)$")   # hold repair can make a port's buffer a delay cell


# SIGNATURES
class Sig:
    """A value under several random states, one word of patterns a seed."""

    def __init__(self, words):
        self.words = tuple(words)

    def __and__(self, other):
        return Sig(a & b for a, b in zip(self.words, other.words))

    def __or__(self, other):
        return Sig(a | b for a, b in zip(self.words, other.words))

    def __xor__(self, other):
        return Sig(a ^ b for a, b in zip(self.words, other.words))

    def __invert__(self):
        return Sig(a ^ sim.MASK for a in self.words)

    def __eq__(self, other):
        return self.words == other.words

    def __hash__(self):
        return hash(self.words)

    def ones(self):
        return sum(bin(word).count("1") for word in self.words)


def nothing():
    return Sig([0] * len(SEEDS))


def all_zero(bits):
    result = Sig([sim.MASK] * len(SEEDS))
    for bit in bits:
        result = result & ~bit
    return result


def equals(bits, value):
    result = Sig([sim.MASK] * len(SEEDS))
    for index, bit in enumerate(bits):
        result = result & (bit if (value >> index) & 1 else ~bit)
    return result


def at_least_signed(left, right):
    """left >= right for two's-complement words given as bit lists, low bit first."""
    words = []
    for seed in range(len(SEEDS)):
        word = 0
        for pattern in range(sim.WIDTH):
            def number(bits):
                value = sum(((bit.words[seed] >> pattern) & 1) << index for index, bit in enumerate(bits))
                return value - (1 << len(bits)) if value >> (len(bits) - 1) else value
            if number(left) >= number(right):
                word |= 1 << pattern
        words.append(word)
    return Sig(words)


# VIEWS
# Random states make a rare decode (an address compare) nearly constant, so a
# search may also run under a bias that holds some register bits, and a net
# must match in every view.
class View:
    def __init__(self, eco, values):
        self.eco = eco
        self.values = values

    def sig(self, net):
        value = sim.constant(net)
        if value is not None:
            return Sig([sim.MASK if value else 0] * len(SEEDS))
        return Sig(values[net] for values in self.values)

    def reg(self, name):
        return self.sig(self.eco.reg(name))

    def port(self, name):
        return self.sig(self.eco.port(name))

    def bits(self, prefix, low, high):
        return [self.reg(f"{prefix}[{index}]") for index in range(low, high)]


# PATCH
class Flop:
    def __init__(self, eco, name, spare):
        self.eco = eco
        self.name = name
        self.spare = spare
        self.q = eco.netlist.instances[spare]["pins"]["Q"]

    @property
    def d(self):
        return self.eco.netlist.instances[self.spare]["pins"]["D"]

    @d.setter
    def d(self, net):
        self.eco.connect(self.spare, "D", net)


class Eco:
    nothing = staticmethod(nothing)
    all_zero = staticmethod(all_zero)
    equals = staticmethod(equals)
    at_least_signed = staticmethod(at_least_signed)

    def __init__(self, netlist_path, def_path, liberty_paths, reach):
        self.liberty = sim.read_liberty(liberty_paths)
        self.functions = {}
        for master, cell in self.liberty.items():
            for pin, facts in cell["pins"].items():
                if facts["direction"] == "output" and facts["function"] and cell["kind"] == "logic":
                    self.functions[(master, pin)] = sim.compile_function(facts["function"])
        self.netlist = sim.Netlist(netlist_path, self.liberty)
        self.pristine = sim.Netlist.__new__(sim.Netlist)
        self.pristine.__dict__.update(self.netlist.__dict__)
        self.pristine.instances = {name: {"master": inst["master"], "pins": dict(inst["pins"])}
                                   for name, inst in self.netlist.instances.items()}
        self.positions = sim.read_positions(def_path)
        self.reach = reach
        self.registers = {}
        for name in self.netlist.instances:
            if self.netlist.kind(name) == "flop" and not name.startswith("spare_"):
                self.registers[name.split("$")[0]] = name
        self.free = {name for name in self.netlist.instances if name.startswith("spare_")
                     and self.netlist.kind(name) in ("flop", "logic") and "_tie" not in name}
        self.views = {}
        self.biases = []
        self.copies = {}        # net: every net found to carry its value
        self.commands = []
        self.moves = []
        self.new_nets = []
        self.used = []          # (spare, use, distance)
        self.flops = {}         # register name: spare
        self.counter = 0

    # nets and values
    def forced(self, bias, seed):
        forced = {}
        for name, value in (bias or {}).items():
            forced[self.registers[name]] = sim.MASK if value else 0
        return forced

    def view(self, bias=None):
        key = tuple(sorted((bias or {}).items()))
        if key not in self.views:
            self.views[key] = View(self, [sim.simulate(self.pristine, self.functions, seed, forced=self.forced(bias, seed))
                                          for seed in SEEDS])
        return self.views[key]

    def reg(self, name):
        if name in self.flops:
            return Flop(self, name, self.flops[name]).q
        if name not in self.registers:
            raise SystemExit(f"eco: no register {name} in the base")
        return self.netlist.instances[self.registers[name]]["pins"]["Q"]

    def pin(self, register, pin):
        return self.netlist.instances[self.registers[register]]["pins"][pin]

    def port(self, name):
        """The port's net behind its own buffer, where the loads hang."""
        net = self.netlist.resolve(name)
        loads = self.netlist.loads.get(net, [])
        if len(loads) == 1 and loads[0][0] != "port" and PORT_BUFFER.match(self.netlist.instances[loads[0][0]]["master"]):
            inst = self.netlist.instances[loads[0][0]]
            return next(net for pin, net in inst["pins"].items() if self.netlist.direction(inst["master"], pin) == "output")
        return net

    def roots(self, views, wanted):
        """Nets that carry the value in every view, less copies made by buffers of another."""
        first = views[0].values[0]
        matches = [net for net in first if first[net] == wanted[0].words[0]
                   and all(view.sig(net) == value for view, value in zip(views, wanted))]
        found = set(matches)
        for net in matches:
            self.copies[net] = matches
        roots = []
        for net in matches:
            driver = self.netlist.driver.get(net)
            if driver and driver[0] != "port":
                inst = self.netlist.instances[driver[0]]
                if inst["master"].startswith("sg13g2_buf_") and inst["pins"].get("A") in found:
                    continue
            roots.append(net)
        return sorted(roots)

    def find(self, label, forms, biases=()):
        """The first form of the value that a base net carries, as (form, nets).
        Each form is a function of a view."""
        views = [self.view()] + [self.view(bias) for bias in biases]
        for bias in biases:
            if bias not in self.biases:
                self.biases.append(bias)
        for form, function in forms:
            wanted = [function(view) for view in views]
            if not any(4 * len(SEEDS) <= value.ones() <= (sim.WIDTH - 4) * len(SEEDS) for value in wanted):
                raise SystemExit(f"eco: {label} ({form}) is nearly constant in every view")
            roots = self.roots(views, wanted)
            if len(roots) > 1:
                roots = [net for net in roots if not self.netlist.driver.get(net, ("port",))[0].startswith("spare_")]
            if roots:
                self.commands.append(f"# {label}: {form} on {' '.join(roots)}")
                return form, roots
        raise SystemExit(f"eco: no base net carries {label}")

    # placement of a use
    def place_of(self, net, side):
        points = []
        if side == "driver":
            driver = self.netlist.driver.get(net)
            if driver and driver[0] != "port" and driver[0] in self.positions:
                points.append(self.positions[driver[0]])
        else:
            for inst, pin in self.netlist.loads.get(net, []):
                if inst != "port" and inst in self.positions:
                    points.append(self.positions[inst])
        return points

    def nearest(self, candidates, points, label, reach, prefer=None):
        if not points:
            raise SystemExit(f"eco: {label} has no placed neighbour to guide it")
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        ranked = sorted((abs(self.positions[name][0] - x) + abs(self.positions[name][1] - y), name) for name in candidates)
        # A cluster sited for this term is taken first while it is in reach,
        # so that one term does not use up the spares another needs.
        if prefer:
            own = [entry for entry in ranked if entry[1].startswith(prefer) and entry[0] <= reach]
            if own:
                return own[0][1], own[0][0]
        if not ranked or ranked[0][0] > reach:
            nearest = f"{ranked[0][0]:.0f} um" if ranked else "none left"
            raise SystemExit(f"eco: no free spare for {label} within {reach:.0f} um of {x:.0f} {y:.0f} (nearest {nearest})")
        return ranked[0][1], ranked[0][0]

    def new_net(self, label):
        self.counter += 1
        name = f"eco_{re.sub(r'[^A-Za-z0-9]+', '_', label).strip('_')}_{self.counter}"
        self.new_nets.append(name)
        self.commands.append(f"eco_net {{{name}}}")
        return name

    def load_count(self, net):
        return sum(1 for inst in self.netlist.instances.values() for pin, pin_net in inst["pins"].items()
                   if pin_net == net and self.netlist.direction(inst["master"], pin) == "input")

    def with_room(self, net):
        """The net, or a copy of its value that a buffer drives, with a load to spare under the limit of 8."""
        if self.load_count(net) < 8:
            return net
        for copy in self.copies.get(net, []):
            if copy != net and self.load_count(copy) < 8:
                self.commands.append(f"# {net} has 8 loads; its copy {copy} takes the new one")
                return copy
        raise SystemExit(f"eco: net {net} has 8 loads and no copy of its value with room")

    def connect(self, inst, pin, net):
        self.netlist.instances[inst]["pins"][pin] = net
        self.commands.append(f"spare_pin {{{inst}}} {pin} {{{net}}}")

    def gate(self, kind, label, replaces=None, reach=None, near=None, prefer=None, **pins):
        """A spare gate of this kind, its inputs on the nets given; with replaces,
        its output takes over every load of that net. It goes near its drivers
        and loads, or near the flop that it feeds, in the cluster named by
        prefer if that has one in reach."""
        reach = reach or self.reach
        candidates = [name for name in self.free if re.fullmatch(rf"sg13g2_{kind}_\d+", self.netlist.instances[name]["master"])]
        points = []
        if isinstance(near, Flop):
            points.append(self.positions[near.spare])
        elif near is not None:
            points += self.place_of(near, "driver") + self.place_of(near, "loads")
        else:
            for net in pins.values():
                if net not in self.new_nets:
                    points += self.place_of(net, "driver")
        if replaces:
            points += self.place_of(replaces, "loads")
        spare, distance = self.nearest(candidates, points, label, reach, prefer)
        self.free.discard(spare)
        inst = self.netlist.instances[spare]
        output = next(pin for pin in self.liberty[inst["master"]]["pins"]
                      if self.liberty[inst["master"]]["pins"][pin]["direction"] == "output")
        net = self.new_net(label)
        if replaces:
            self.moves.append((replaces, net))
            self.commands.append(f"move_loads {{{replaces}}} {{{net}}}")
            for load in list(self.netlist.loads.get(replaces, [])):
                if load[0] != "port":
                    for load_pin, load_net in self.netlist.instances[load[0]]["pins"].items():
                        if load_net == replaces and load_pin == load[1]:
                            self.netlist.instances[load[0]]["pins"][load_pin] = net
        for pin, source in pins.items():
            self.connect(spare, pin, self.with_room(source))
        self.connect(spare, output, net)
        self.used.append((spare, label, distance))
        return net

    def flop(self, name, like, reset_like=None, reach=None):
        """A spare flop on the clock of the register like, with the reset of
        reset_like (by default like)."""
        reach = reach or self.reach
        reference = self.netlist.instances[self.registers[like]]["pins"]
        reset = self.netlist.instances[self.registers[reset_like or like]]["pins"]["RESET_B"]
        clock = self.clock_source(reference["CLK"])
        candidates = [spare for spare in self.free if self.netlist.kind(spare) == "flop"
                      and self.clock_source(self.netlist.instances[spare]["pins"]["CLK"]) == clock]
        points = [self.positions[self.registers[like]]]
        spare, distance = self.nearest(candidates, points, name, reach)
        self.free.discard(spare)
        if self.tree_root(self.netlist.instances[spare]["pins"]["RESET_B"]) != self.tree_root(reset):
            self.connect(spare, "RESET_B", reset)
        self.flops[name] = spare
        self.used.append((spare, name, distance))
        self.commands.append(f"# {name} on {spare}, clock {clock}")
        return Flop(self, name, spare)

    def tree_root(self, net):
        for _ in range(64):
            driver = self.netlist.driver.get(net)
            if not driver or driver[0] == "port":
                return net
            inst = self.netlist.instances[driver[0]]
            if not TREE_CELL.match(inst["master"]):
                return net
            net = inst["pins"]["A"]
        return net

    def clock_source(self, net):
        """The clock gate or port ahead of a clock pin, through the tree's buffers."""
        for _ in range(64):
            driver = self.netlist.driver.get(net)
            if not driver or driver[0] == "port":
                return net
            inst = self.netlist.instances[driver[0]]
            if "lgcp" in inst["master"]:
                return driver[0]
            if not TREE_CELL.match(inst["master"]):
                return net
            net = inst["pins"]["A"]
        return net


# CHECK AGAINST THE NEW NETLIST
def compare(eco, new_path):
    new = sim.Netlist(new_path, eco.liberty)
    mapped = {}
    for name, spare in eco.flops.items():
        instance = [inst for inst in new.instances if inst.split("$")[0] == name]
        if len(instance) != 1:
            raise SystemExit(f"eco: the new netlist has no register {name}")
        mapped[spare] = instance[0]
    new_points = sim.endpoints(new)
    base_points = sim.endpoints(eco.netlist)
    for spare, instance in mapped.items():
        base_points[f"{instance}/D"] = eco.netlist.instances[spare]["pins"]["D"]
        base_points[f"{instance}/RESET_B"] = eco.netlist.instances[spare]["pins"]["RESET_B"]
    missing = sorted(set(new_points) - set(base_points))
    if missing:
        raise SystemExit(f"eco: {len(missing)} endpoints of the new netlist have no place in the patched base, e.g. {missing[:5]}")
    differ = []
    runs = [(bias, seed) for bias in [None] + eco.biases for seed in CHECK_SEEDS]
    for bias, seed in runs:
        forced = {spare: sim.source_value(seed, f"{instance}:Q") for spare, instance in mapped.items()}
        forced.update(eco.forced(bias, seed))
        patched = sim.simulate(eco.netlist, eco.functions, seed, forced=forced)
        reference = sim.simulate(new, eco.functions, seed, forced=eco.forced(bias, seed))
        differ += [point for point in new_points
                   if sim.value_of(patched, base_points[point]) != sim.value_of(reference, new_points[point])]
    return len(new_points), len(eco.biases) + 1, sorted(set(differ))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="routed base netlist")
    parser.add_argument("new", help="synthesized netlist of the patched RTL")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--patch", required=True, help="the patch, as a Python module with build(eco)")
    parser.add_argument("--reach", type=float, default=300.0)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    eco = Eco(args.base, args.def_path, args.liberty, args.reach)
    spec = importlib.util.spec_from_file_location("patch", args.patch)
    patch = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(patch)
    patch.build(eco)

    # fanout of every net the patch loads
    loads = defaultdict(int)
    for inst in eco.netlist.instances.values():
        for pin, net in inst["pins"].items():
            if eco.netlist.direction(inst["master"], pin) == "input" and sim.constant(net) is None:
                loads[net] += 1
    touched = {net for line in eco.commands if line.startswith("spare_pin") for net in [line.split("{")[-1].rstrip("}")]}
    over = sorted(net for net in touched if loads[net] > 8)
    if over:
        raise SystemExit(f"eco: the patch leaves nets over the fanout limit of 8: {over}")

    points, views, differ = compare(eco, args.new)
    if differ:
        raise SystemExit(f"eco: {len(differ)} of {points} endpoints differ from the new netlist, e.g. {differ[:5]}")

    Path(args.tcl).write_text("\n".join(eco.commands) + "\n")
    kinds = defaultdict(int)
    for spare, label, distance in eco.used:
        kinds[re.sub(r"^sg13g2_", "", eco.netlist.instances[spare]["master"])] += 1
    report = {"used": [{"spare": spare, "use": label, "distance_um": round(distance, 1),
                        "master": eco.netlist.instances[spare]["master"]} for spare, label, distance in eco.used],
              "by_type": dict(sorted(kinds.items())), "registers": eco.flops,
              "replaced": [replaced for replaced, net in eco.moves], "new_nets": eco.new_nets,
              "endpoints_compared": points, "views": views, "search_seeds": list(SEEDS), "check_seeds": list(CHECK_SEEDS)}
    Path(args.report).write_text(json.dumps(report, indent=2) + "\n")
    for spare, label, distance in eco.used:
        print(f"eco: {label:40s} on {spare:28s} {distance:6.1f} um from its guide")
    print(f"eco: {len(eco.used)} spares used ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}); "
          f"{points} endpoints of the new netlist match in {views} views of {len(CHECK_SEEDS)} x {sim.WIDTH} fresh random states")


if __name__ == "__main__":
    main()
