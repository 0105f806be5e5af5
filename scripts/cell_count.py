#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys
from pathlib import Path


def read_liberty(path):
    """Return {cell: {"area", "kind"}} with kind one of flop, latch, clock_gate, buffer, inverter, tie, logic."""
    cells = {}
    name = None
    depth = 0
    cell_depth = None
    pins = []
    facts = {}
    pin_name = None
    for line in Path(path).read_text(errors="replace").splitlines():
        stripped = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', stripped)
        if match and cell_depth is None:
            name, cell_depth, pins, facts = match[1], depth, [], {"area": 0.0, "flop": False, "latch": False, "gate": False}
        elif name is not None:
            if match := re.match(r"area\s*:\s*([\d.eE+-]+)", stripped):
                facts["area"] = float(match[1])
            elif re.match(r"ff\s*\(", stripped):
                facts["flop"] = True
            elif re.match(r"latch\s*\(", stripped):
                facts["latch"] = True
            elif stripped.startswith("clock_gating_integrated_cell"):
                facts["gate"] = True
            elif match := re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', stripped):
                pin_name = match[1]
                pins.append({"name": pin_name, "direction": None, "function": None})
            elif pins and (match := re.match(r"direction\s*:\s*\"?(\w+)", stripped)):
                pins[-1]["direction"] = match[1]
            elif pins and (match := re.match(r'function\s*:\s*"([^"]*)"', stripped)):
                pins[-1]["function"] = match[1].replace(" ", "")
        depth += line.count("{") - line.count("}")
        if name is not None and depth <= cell_depth:
            cells[name] = {"area": facts["area"], "kind": kind_of(facts, pins)}
            name, cell_depth = None, None
    return cells


def kind_of(facts, pins):
    if facts["gate"]:
        return "clock_gate"
    if facts["flop"]:
        return "flop"
    if facts["latch"]:
        return "latch"
    inputs = [pin["name"] for pin in pins if pin["direction"] == "input"]
    outputs = [pin["function"] for pin in pins if pin["direction"] == "output"]
    if len(outputs) == 1 and outputs[0] in ("0", "1"):
        return "tie"
    if len(inputs) == 1 and len(outputs) == 1:
        if outputs[0] == inputs[0]:
            return "buffer"
        if outputs[0] in (f"!{inputs[0]}", f"!({inputs[0]})", f"({inputs[0]})'", f"{inputs[0]}'"):
            return "inverter"
    return "logic"


def instances_of_verilog(path, known):
    """Master names of the instances in a flat structural netlist."""
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(errors="replace"), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = []
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", text, flags=re.M):
        if match[1] in known:
            found.append(match[1])
    return found


def instances_of_def(path, known):
    """Master names of the components of a DEF."""
    found = []
    inside = False
    for line in Path(path).read_text(errors="replace").splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and (match := re.match(r"\s*-\s+\S+\s+(\S+)", line)) and match[1] in known:
            found.append(match[1])
    return found


def scan_twin(master, library):
    """The scan flop that takes this flop's place: sg13g2_dfrbp_1 becomes sg13g2_sdfrbp_1."""
    prefix, _, rest = master.partition("_")
    twin = f"{prefix}_s{rest}"
    if twin in library:
        return twin
    return f"{prefix}_sdfrbp_1" if f"{prefix}_sdfrbp_1" in library else master


def count(masters, library, macros):
    usage = collections.Counter(masters)
    groups = collections.defaultdict(lambda: [0, 0.0])
    scan_area = 0.0
    for master, number in usage.items():
        kind = "macro" if master in macros else library[master]["kind"]
        area = library[master]["area"] * number
        groups[kind][0] += number
        groups[kind][1] += area
        if kind == "flop":
            scan_area += library[scan_twin(master, library)]["area"] * number
        elif kind != "macro":
            scan_area += area
    cells = {kind: {"cells": value[0], "area_um2": round(value[1], 1)} for kind, value in sorted(groups.items())}
    every = sum(value[0] for kind, value in groups.items())
    cell_area = sum(value[1] for kind, value in groups.items() if kind != "macro")
    spare = sum(groups[kind][0] for kind in ("buffer", "tie"))
    spare_area = sum(groups[kind][1] for kind in ("buffer", "tie"))
    return {
        "cells": every,
        "cells_without_buffers_ties": every - spare,
        "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(groups["macro"][1], 1),
        "scan_cell_area_um2": round(scan_area, 1),
        "scan_cell_area_without_buffers_um2": round(scan_area - groups["buffer"][1], 1),
        "kinds": cells,
        "usage": dict(sorted(usage.items())),
        "without_buffers_ties_area_um2": round(cell_area - spare_area, 1),
    }


def table(figures, source):
    kinds = figures["kinds"]

    def row(label, cells, area):
        return f"{label:<34} {cells:>8} {area:>14.1f}"

    lines = [f"Cells of {source}", "", f"{'Group':<34} {'Cells':>8} {'Area (um2)':>14}", "-" * 58]
    for kind in ("flop", "latch", "clock_gate", "logic", "inverter", "buffer", "tie", "macro"):
        if kind in kinds:
            lines.append(row(kind.replace("_", " "), kinds[kind]["cells"], kinds[kind]["area_um2"]))
    lines.append("-" * 58)
    lines.append(row("all cells", figures["cells"], figures["cell_area_um2"] + figures["macro_area_um2"]))
    lines.append(row("standard cells", figures["cells"] - kinds.get("macro", {}).get("cells", 0), figures["cell_area_um2"]))
    lines.append(row("without buffers and ties", figures["cells_without_buffers_ties"], figures["without_buffers_ties_area_um2"]
                     + figures["macro_area_um2"]))
    lines.append("")
    lines.append(f"{'Scan netlist estimate':<34} {'Cells':>8} {'Area (um2)':>14}")
    lines.append("-" * 58)
    lines.append(row("standard cells, flops as scan flops", figures["cells"] - kinds.get("macro", {}).get("cells", 0),
                     figures["scan_cell_area_um2"]))
    lines.append(row("the same without buffers", figures["cells"] - kinds.get("macro", {}).get("cells", 0)
                     - kinds.get("buffer", {}).get("cells", 0), figures["scan_cell_area_without_buffers_um2"]))
    lines.append(row("macros", kinds.get("macro", {}).get("cells", 0), figures["macro_area_um2"]))
    lines.append("")
    lines.append(f"{'Cell':<34} {'Cells':>8}")
    lines.append("-" * 43)
    for master, number in figures["usage"].items():
        lines.append(f"{master:<34} {number:>8}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a gate netlist or DEF, and estimate the area of its scan netlist.")
    parser.add_argument("design", help="flat Verilog netlist or DEF")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, cells and macros")
    parser.add_argument("--macro", action="append", default=[], help="master name of a macro")
    parser.add_argument("--json", help="also write the figures here")
    args = parser.parse_args()

    library = {}
    for path in args.liberty:
        for name, facts in read_liberty(path).items():
            library.setdefault(name, facts)
    reader = instances_of_def if args.design.endswith(".def") else instances_of_verilog
    masters = reader(args.design, library)
    if not masters:
        sys.exit(f"{args.design}: no cell of the given libraries found")
    figures = count(masters, library, set(args.macro))
    sys.stdout.write(table(figures, args.design))
    if args.json:
        Path(args.json).write_text(json.dumps(figures, indent=2) + "\n")


if __name__ == "__main__":
    main()
