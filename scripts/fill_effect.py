"""The fill's effect on the sign-off slack, from the timer's endpoint lists with and without fill.

For each mode and corner the timer has listed the worst slack of every
endpoint twice, once with the flow's parasitics of the unfilled layout and
once with those of the filled one (both read by OpenROAD's timer, which the
sign-off command also runs). The change at each endpoint is the fill's.

The sign-off command's extraction reads the layout without fill. Its own
slack of every endpoint (the slack rows of its timing facts) plus that
endpoint's loss with the fill gives the endpoint's slack with fill, and the
lowest of these is the per-endpoint bound, which must not be negative. A
gain is not counted. An endpoint that the flow's lists lack takes the
largest loss of its mode, corner and check. Beside it stand the figures of
release 1.3: the sign-off worst slack moved by the change of the flow's
worst slack, and the bound that applies the largest loss at any endpoint to
the worst slack.
"""

import argparse
import json
import re
import sys

LINE = re.compile(r"^(\S+)(?: \(([^)]*)\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)\s*$")
GROUP = re.compile(r"^(?:max|min)_delay/(?:setup|hold) group (\S+)")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SIDES = {"setup": "max", "hold": "min"}


def endpoints(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            match = LINE.match(line)
            if match:
                key = match.group(1)
                slacks[key] = min(float(match.group(5)), slacks.get(key, float("inf")))
    if not slacks:
        sys.exit("fill effect: no endpoint read from %s" % path)
    return slacks


def signoff_endpoints(path, side):
    """Worst sign-off slack of every endpoint on one side, from the command's timing facts."""
    slacks = {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit("fill effect: cannot read the sign-off timing facts: %s" % error)
    with handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) < 6:
                sys.exit("fill effect: a slack row of %s has %d fields: %s" % (path, len(fields), line.strip()))
            slack, pin = float(fields[4]), fields[5]
            slacks[pin] = min(slack, slacks.get(pin, float("inf")))
    if not slacks:
        sys.exit("fill effect: no %s slack row in %s" % (side, path))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of TAG_CORNER_{filled,unfilled}.{setup,hold}")
    parser.add_argument("--signoff", required=True, help="the sign-off command's output folder of the same layout and grade")
    parser.add_argument("--func", default="func", help="tag of the functional lists at this grade (func or func_130)")
    parser.add_argument("--json", help="write the figures here too")
    args = parser.parse_args()
    figures = json.load(open("%s/report.json" % args.signoff)).get("figures", {})

    rows = []
    results = {}
    for mode, tag in (("func", args.func), ("shift", "shift")):
        for corner in ("slow", "fast"):
            for check in ("setup", "hold"):
                filled = endpoints("%s/%s_%s_filled.%s" % (args.folder, tag, corner, check))
                unfilled = endpoints("%s/%s_%s_unfilled.%s" % (args.folder, tag, corner, check))
                common = set(filled) & set(unfilled)
                if len(common) < 0.99 * max(len(filled), len(unfilled)):
                    sys.exit("fill effect: %s %s %s lists differ (%d and %d endpoints)"
                             % (mode, corner, check, len(filled), len(unfilled)))
                changes = {key: filled[key] - unfilled[key] for key in common}
                worst_filled = min(filled.values())
                worst_unfilled = min(unfilled.values())
                loss_key = min(changes, key=changes.get)
                largest_loss = min(0.0, changes[loss_key])
                key = "%s_slack_%s_%s_ns" % (check, mode, CORNERS[corner])
                if key not in figures:
                    sys.exit("fill effect: %s/report.json has no figure %s" % (args.signoff, key))
                signoff = figures[key]

                # per endpoint
                facts = "%s/timing/%s/%s/sta.tsv" % (args.signoff, mode, CORNERS[corner])
                own = signoff_endpoints(facts, SIDES[check])
                if min(own.values()) < signoff - 1e-4:
                    sys.exit("fill effect: %s holds a slack below the report's %s" % (facts, key))
                missing = [pin for pin in own if pin not in changes]
                judged = {pin: slack + (min(0.0, changes[pin]) if pin in changes else largest_loss)
                          for pin, slack in own.items()}
                judged_key = min(judged, key=judged.get)

                moved = signoff + (worst_filled - worst_unfilled)
                bound = signoff + largest_loss
                results[key] = {"signoff": signoff, "flow_unfilled": worst_unfilled, "flow_filled": worst_filled,
                                "largest_loss": changes[loss_key], "largest_loss_at": loss_key,
                                "signoff_moved": round(moved, 4), "signoff_bound": round(bound, 4),
                                "endpoint_bound": round(judged[judged_key], 4), "endpoint_bound_at": judged_key,
                                "endpoint_bound_signoff": own[judged_key],
                                "endpoint_bound_loss": changes.get(judged_key),
                                "endpoints": len(own), "endpoints_without_flow_figure": len(missing)}
                rows.append("%-5s %-4s %-5s %7d %4d %9.4f %+9.4f %9.4f %9.4f %+9.4f %9.4f  %s"
                            % (mode, corner, check, len(own), len(missing), signoff, changes[loss_key], moved, bound,
                               min(0.0, changes.get(judged_key, largest_loss)), judged[judged_key], judged_key))
    print("%-5s %-4s %-5s %7s %4s %9s %9s %9s %9s %9s %9s  %s" % (
        "mode", "corn", "check", "ends", "lack", "signoff", "loss", "moved", "bound", "own loss", "per end",
        "endpoint of the lowest per-endpoint bound"))
    print("\n".join(rows))
    worst = min(value["endpoint_bound"] for value in results.values())
    old = min(value["signoff_bound"] for value in results.values())
    print("fill effect: the lowest per-endpoint slack with fill is %+.4f ns (largest loss on the worst slack: %+.4f ns)"
          % (worst, old))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(results, handle, indent=1)
    if worst < 0:
        sys.exit("fill effect: an endpoint's slack with fill is negative")


if __name__ == "__main__":
    main()
