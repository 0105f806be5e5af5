#!/usr/bin/env python3
"""Checks that the nets on which the layout sited its spare clusters, and the prune term nets that it kept
through its repairs, are the nets that the ECO patch rewires."""
import argparse
import re
import sys

USES = {
    r"beam_lane(\d+)": r"# lane {0} prune term: .* on (\S+)",
    r"crossing_ring": r"# image side of entry bit 2: .* on (\S+)",
}


def site_nets(paths):
    nets = {}
    for path in paths:
        text = open(path).read()
        match = re.search(r"^set spare_site_nets \{(.*?)\}", text, re.M | re.S)
        if match:
            words = match.group(1).split()
            nets = dict(zip(words[0::2], words[1::2]))
    return nets


def kept_nets(paths):
    nets = None
    for path in paths:
        match = re.search(r"^set prune_term_nets \{(.*?)\}", open(path).read(), re.M | re.S)
        if match:
            nets = match.group(1).split()
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch", help="the ECO patch script (patch.tcl)")
    parser.add_argument("--settings", action="append", required=True, help="the flow's settings files, in order")
    args = parser.parse_args()
    patch = open(args.patch).read()
    nets = site_nets(args.settings)
    faults = []
    for cluster, net in nets.items():
        for pattern, use in USES.items():
            match = re.fullmatch(pattern, cluster)
            if match:
                found = re.search(use.format(*match.groups()), patch)
                if not found:
                    faults.append(f"{cluster}: the patch has no such use")
                elif found.group(1) != net:
                    faults.append(f"{cluster}: sited on {net}, the patch rewires {found.group(1)}")
                break
        else:
            faults.append(f"{cluster}: no ECO use is known for it")
    kept = kept_nets(args.settings)
    if kept is None:
        faults.append("the settings give no prune_term_nets")
    else:
        rewired = re.findall(r"# lane \d+ prune term: .* on (\S+)", patch)
        if sorted(kept) != sorted(rewired):
            faults.append(f"prune term nets kept {' '.join(kept)}, the patch rewires {' '.join(rewired)}")
    for fault in faults:
        print(f"spare sites: {fault}")
    if faults:
        return 1
    print(f"spare sites: {len(nets)} clusters sited on the nets that the patch rewires, and its "
          f"{len(kept)} prune term nets kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
