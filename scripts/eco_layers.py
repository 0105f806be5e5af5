#!/usr/bin/env python3
"""Lists the metal and via layers whose wiring the ECO changed, from the routed base and ECO DEFs."""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

LAYER = re.compile(r"^(Metal\d|TopMetal\d|Via\d|TopVia\d|Cont|GatPoly)$")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def via_layers(path):
    """Cut layer of each via of the DEF's VIAS section, by its layers."""
    text = Path(path).read_text()
    cuts = {}
    if "\nVIAS " in text:
        section = text[text.index("\nVIAS "):text.index("\nEND VIAS")]
        for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section, re.S | re.M):
            layers = re.findall(r"\b(Via\d|TopVia\d|Cont)\b", body)
            if layers:
                cuts[name] = layers[0]
    return cuts


def shapes(path, via_cuts):
    text = Path(path).read_text()
    result = defaultdict(Counter)
    for section in ("NETS", "SPECIALNETS"):
        start = text.find(f"\n{section} ")
        if start < 0:
            continue
        end = text.index(f"\nEND {section}", start)
        for entry in re.findall(r"^\s*-\s+(.*?);", text[start:end], re.S | re.M):
            name = entry.split()[0]
            for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", entry)[1:]:
                words = part.split()
                if not words:
                    continue
                layer = words[0]
                points = POINT.findall(part)
                tail = POINT.sub(" ", part).split()
                via = next((word for word in tail[1:] if not re.fullmatch(r"-?\d+|\+|SHAPE|\w*STRIPE|RING|FOLLOWPIN|COREWIRE|BLOCKWIRE|IOWIRE|PADRING|\(|\)|MASK|\*|RECT", word)), None)
                if via and via not in ("SHAPE",):
                    cut = via_cuts.get(via) or re.sub(r"_.*", "", via)
                    result[cut][(name, via, tuple(points[-1]) if points else ())] += 1
                if len(points) >= 2:
                    result[layer][(name, tuple(map(tuple, points)))] += 1
                elif len(points) == 1 and not via:
                    result[layer][(name, tuple(points[0]))] += 1
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="routed base DEF")
    parser.add_argument("eco", help="routed ECO DEF")
    args = parser.parse_args()

    cuts = via_layers(args.base)
    cuts.update(via_layers(args.eco))
    base = shapes(args.base, cuts)
    eco = shapes(args.eco, cuts)
    if not base or not eco:
        sys.exit("eco layers: no wiring read")
    print(f"{'layer':12s} {'base shapes':>12s} {'removed':>9s} {'added':>9s}  nets changed")
    changed = []
    for layer in sorted(name for name in set(base) | set(eco) if LAYER.match(name)):
        removed = base[layer] - eco[layer]
        added = eco[layer] - base[layer]
        nets = {key[0] for key in removed} | {key[0] for key in added}
        print(f"{layer:12s} {sum(base[layer].values()):12d} {sum(removed.values()):9d} {sum(added.values()):9d}  {len(nets)}")
        if removed or added:
            changed.append(layer)
    print(f"eco layers: wiring changed on {', '.join(changed) if changed else 'no layer'}")


if __name__ == "__main__":
    main()
