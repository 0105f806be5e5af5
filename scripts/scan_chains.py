#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = re.compile(r"^chain (\d+) clock \S+ in scan_in\[(\d+)\] out scan_out\[(\d+)\] length (\d+)$")


def read_chains(path):
    chains = {}
    current = None
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = HEADER.match(line)
            if match:
                index, scan_in, scan_out, length = match.groups()
                index = int(index)
                if index in chains:
                    raise ValueError(f"{path}:{number}: chain {index} is listed twice")
                if int(scan_in) != index or int(scan_out) != index:
                    raise ValueError(f"{path}:{number}: chain {index} is not on scan_in[{index}] and scan_out[{index}]")
                current = chains[index] = {"length": int(length), "flops": []}
            elif line.startswith("  ") and current is not None:
                current["flops"].append(line.strip())
            else:
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Chain lengths of a scan chain list, as plusargs of the scan testbench")
    parser.add_argument("chains", help="scan_chains.txt of the layout")
    parser.add_argument("--count", type=int, default=8, help="chains the block must have")
    arguments = parser.parse_args()

    try:
        chains = read_chains(arguments.chains)
    except (OSError, ValueError) as error:
        sys.exit(f"scan chains: {error}")

    problems = []
    for index in range(arguments.count):
        if index not in chains:
            problems.append(f"chain {index} is missing")
        elif chains[index]["length"] != len(chains[index]["flops"]):
            problems.append(f"chain {index} gives length {chains[index]['length']} "
                            f"but lists {len(chains[index]['flops'])} registers")
    extra = sorted(set(chains) - set(range(arguments.count)))
    if extra:
        problems.append(f"chains {extra} are beyond scan_in[{arguments.count - 1}]")
    names = [name for chain in chains.values() for name in chain["flops"]]
    if len(names) != len(set(names)):
        problems.append(f"{len(names) - len(set(names))} registers sit on more than one chain")
    for problem in problems:
        print(f"scan chains: {problem}", file=sys.stderr)
    if problems:
        sys.exit(1)

    print(" ".join(f"+chain{index}={chains[index]['length']}" for index in sorted(chains)))


if __name__ == "__main__":
    main()
