"""Worst setup slack of each class of endpoint, from the sign-off command's timing facts.

Reads the slack rows of one mode and corner (timing/MODE/CORNER/sta.tsv of a
sign-off output folder) and, with --fill, each endpoint's loss with the
metal fill from make fill-effect's lists, and prints the worst endpoint of
each class with and without that loss.
"""

import argparse
import re
import sys

CLASSES = [
    ("score stream into the pass gate", r"^u_sequencer\.u_pass_gate\."),
    ("other clock-gate enables", r"\.u_\w*gate\.u_cell/GATE$"),
    ("memory pins", r"\.u_macro/"),
    ("beam loop (best, threshold, groups)", r"^u_beam\."),
    ("token memory reads", r"\.token_word\["),
    ("arc memory reads", r"\.(arc_word|arc_data|operand_\w+)\["),
    ("history word", r"^u_history\."),
    ("sequencer pass state", r"^u_sequencer\."),
    ("lane sums and candidates", r"^g_lane\["),
    ("confidence and detection", r"^u_(confidence|detection_queue)\."),
    ("DMA stages and ports", r"^(u_dma\.|dma_)"),
    ("score intake and ports", r"^(u_intake\.|score_)"),
    ("detection ports", r"^det_"),
    ("ring and crossing", r"^(u_ring_node\.|u_crossing\.|ring_)"),
    ("resets", r"^u_\w*reset\."),
    ("spare cells", r"^spare_"),
    ("other", r""),
]
LINE = re.compile(r"^(\S+)(?: \(([^)]*)\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)\s*$")


def flow_list(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            match = LINE.match(line)
            if match:
                slacks[match.group(1)] = min(float(match.group(5)), slacks.get(match.group(1), float("inf")))
    if not slacks:
        sys.exit("slack classes: no endpoint in %s" % path)
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("facts", help="sta.tsv of one mode and corner")
    parser.add_argument("--side", default="max", choices=("max", "min"))
    parser.add_argument("--fill", nargs=2, metavar=("FILLED", "UNFILLED"), help="make fill-effect's endpoint lists")
    parser.add_argument("--below", type=float, default=0.3, help="also count endpoints below this slack")
    args = parser.parse_args()

    own = {}
    with open(args.facts) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == args.side:
                own[fields[5]] = min(float(fields[4]), own.get(fields[5], float("inf")))
    if not own:
        sys.exit("slack classes: no %s slack row in %s" % (args.side, args.facts))
    change = {}
    if args.fill:
        filled, unfilled = flow_list(args.fill[0]), flow_list(args.fill[1])
        change = {pin: min(0.0, filled[pin] - unfilled[pin]) for pin in filled if pin in unfilled}

    patterns = [(name, re.compile(pattern)) for name, pattern in CLASSES]
    worst = {}
    for pin, slack in own.items():
        name = next(name for name, pattern in patterns if pattern.search(pin))
        with_fill = slack + change.get(pin, 0.0)
        entry = worst.setdefault(name, {"pin": pin, "slack": slack, "fill_pin": pin, "fill": with_fill,
                                        "count": 0, "below": 0, "negative": 0})
        entry["count"] += 1
        entry["below"] += slack < args.below
        entry["negative"] += with_fill < 0
        if slack < entry["slack"]:
            entry["pin"], entry["slack"] = pin, slack
        if with_fill < entry["fill"]:
            entry["fill_pin"], entry["fill"] = pin, with_fill
    print("%-38s %6s %6s %6s %9s %9s  %s" % ("class", "ends", "<%.2f" % args.below, "neg", "slack", "w/ fill", "worst endpoint"))
    for name, _ in CLASSES:
        if name in worst:
            entry = worst[name]
            print("%-38s %6d %6d %6d %+9.3f %+9.3f  %s" % (name, entry["count"], entry["below"], entry["negative"],
                                                        entry["slack"], entry["fill"], entry["pin"]))


if __name__ == "__main__":
    main()
