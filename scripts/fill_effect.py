"""The fill's effect on the sign-off slack, from the timer's endpoint lists with and without fill.

For each mode and corner the timer has listed the worst slack of every
endpoint twice, once with the flow's parasitics of the unfilled layout and
once with those of the filled one (both read by OpenROAD's timer, which the
sign-off command also runs). The change at each endpoint is the fill's.
Two figures are given against the sign-off command's own worst slack, which
its extraction reads without fill: the sign-off slack moved by the change of
the worst slack, and a bound that takes the largest loss at any endpoint.
"""

import argparse
import json
import re
import sys

LINE = re.compile(r"^(\S+)(?: \(([^)]*)\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)\s*$")
GROUP = re.compile(r"^(?:max|min)_delay/(?:setup|hold) group (\S+)")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def endpoints(path):
    slacks = {}
    group = ""
    with open(path) as handle:
        for line in handle:
            match = GROUP.match(line)
            if match:
                group = match.group(1)
                continue
            match = LINE.match(line)
            if match:
                key = (group, match.group(1))
                slacks[key] = min(float(match.group(5)), slacks.get(key, float("inf")))
    if not slacks:
        sys.exit("fill effect: no endpoint read from %s" % path)
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of MODE_CORNER_{filled,unfilled}.{setup,hold}")
    parser.add_argument("--report", required=True, help="the sign-off command's report.json of the same layout")
    parser.add_argument("--json", help="write the figures here too")
    args = parser.parse_args()
    figures = json.load(open(args.report)).get("figures", {})

    rows = []
    results = {}
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            for check in ("setup", "hold"):
                filled = endpoints("%s/%s_%s_filled.%s" % (args.folder, mode, corner, check))
                unfilled = endpoints("%s/%s_%s_unfilled.%s" % (args.folder, mode, corner, check))
                common = set(filled) & set(unfilled)
                if len(common) < 0.99 * max(len(filled), len(unfilled)):
                    sys.exit("fill effect: %s %s %s lists differ (%d and %d endpoints)"
                             % (mode, corner, check, len(filled), len(unfilled)))
                changes = {key: filled[key] - unfilled[key] for key in common}
                worst_filled = min(filled.values())
                worst_unfilled = min(unfilled.values())
                loss_key = min(changes, key=changes.get)
                key = "%s_slack_%s_%s_ns" % (check, mode, CORNERS[corner])
                if key not in figures:
                    sys.exit("fill effect: %s has no figure %s" % (args.report, key))
                signoff = figures[key]
                moved = signoff + (worst_filled - worst_unfilled)
                bound = signoff + min(0.0, changes[loss_key])
                results[key] = {"signoff": signoff, "flow_unfilled": worst_unfilled, "flow_filled": worst_filled,
                                "largest_loss": changes[loss_key], "largest_loss_at": loss_key[1],
                                "signoff_moved": round(moved, 4), "signoff_bound": round(bound, 4),
                                "endpoints": len(common)}
                rows.append("%-5s %-4s %-5s %7d %9.4f %9.4f %+9.4f %9.4f %+9.4f %9.4f %9.4f  %s"
                            % (mode, corner, check, len(common), worst_unfilled, worst_filled,
                               worst_filled - worst_unfilled, signoff, changes[loss_key], moved, bound, loss_key[1]))
    print("%-5s %-4s %-5s %7s %9s %9s %9s %9s %9s %9s %9s  %s" % (
        "mode", "corn", "check", "ends", "unfilled", "filled", "change", "signoff", "loss", "moved", "bound",
        "endpoint of the largest loss"))
    print("\n".join(rows))
    worst = min(value["signoff_bound"] for value in results.values())
    print("fill effect: the lowest bound on a sign-off slack with fill is %+.4f ns" % worst)
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(results, handle, indent=1)
    if worst < 0:
        sys.exit("fill effect: a bound is negative")


if __name__ == "__main__":
    main()
