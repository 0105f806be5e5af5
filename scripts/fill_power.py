"""The fill's share of the workload's switching power, from two extractions and the workload's activity.

Each net switches its capacitance at the rate that the sign-off command's
workload run measured at the pin or port that drives it; the fill adds capacitance to some nets, so it adds
half of C times V squared for each transition. The capacitance of each net
with and without fill is the flow's extraction of the filled layout and of
the same layout with its fill taken out. The slow-corner files hold the
nominal extraction under a unit of 1.12 pF, so the number itself is the
typical capacitance at which the sign-off power is reported. Left out: the
change of the cells' internal power with their heavier loads, and glitches.
"""

import argparse
import json
import re
import sys

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def net_caps(path):
    """Each net's total capacitance as the file writes it, by the pin or port that drives it."""
    names = {}
    caps = {}
    net = None
    with open(path) as handle:
        in_map = False
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            words = line.split()
            if in_map:
                if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                    names[words[0]] = words[1]
                    continue
                if words:
                    in_map = False
            if line.startswith("*D_NET"):
                net = float(words[2])
            elif net is not None and words[:1] == ["*I"] and len(words) > 2 and words[2] == "O":
                instance, pin = words[1].rsplit(":", 1)
                caps[plain(names.get(instance, instance)) + "." + pin] = net
                net = None
            elif net is not None and words[:1] == ["*P"] and len(words) > 2 and words[2] == "I":
                caps[plain(names.get(words[1], words[1]))] = net
                net = None
            elif line.startswith("*END"):
                net = None
    if not caps:
        sys.exit("fill power: no net read from %s" % path)
    return caps


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("filled", help="SPEF of the filled layout")
    parser.add_argument("unfilled", help="SPEF of the layout without its fill")
    parser.add_argument("--activity", required=True, help="the workload run's net activity (activity.tcl)")
    parser.add_argument("--report", required=True, help="the sign-off command's report.json")
    parser.add_argument("--volts", type=float, default=1.2, help="supply at the typical corner")
    parser.add_argument("--json", help="write the figures here too")
    args = parser.parse_args()

    rates = {}
    with open(args.activity) as handle:
        for line in handle:
            match = ACTIVITY.match(line)
            if match:
                rates[plain(match.group(1))] = float(match.group(2))
    if not rates:
        sys.exit("fill power: no activity read from %s" % args.activity)
    filled = net_caps(args.filled)
    unfilled = net_caps(args.unfilled)

    added_mw = 0.0
    wire_mw = 0.0
    matched = 0
    largest = (0.0, "")
    for name, before in unfilled.items():
        if name not in filled or name not in rates:
            continue
        matched += 1
        energy = 0.5 * args.volts * args.volts * 1e-12 * rates[name] * 1e3
        wire_mw += energy * before
        share = energy * (filled[name] - before)
        added_mw += share
        if share > largest[0]:
            largest = (share, name)
    if matched < 0.95 * len(unfilled):
        sys.exit("fill power: only %d of %d nets have both a capacitance and an activity" % (matched, len(unfilled)))
    figures = json.load(open(args.report)).get("figures", {})
    if "power_mw" not in figures:
        sys.exit("fill power: %s has no figure power_mw" % args.report)
    power = figures["power_mw"]
    result = {"nets": matched, "wire_switching_mw": round(wire_mw, 4), "fill_mw": round(added_mw, 4),
              "signoff_power_mw": round(power, 4), "with_fill_mw": round(power + added_mw, 4),
              "largest_net": largest[1], "largest_net_mw": round(largest[0], 5)}
    print("fill power: %d nets; the extracted wires switch %.3f mW in the workload, the fill adds %.3f mW "
          "(largest %.4f mW on %s)" % (matched, wire_mw, added_mw, largest[0], largest[1]))
    print("fill power: sign-off workload %.3f mW without fill, %.3f mW with it" % (power, power + added_mw))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1)


if __name__ == "__main__":
    main()
