#!/usr/bin/env python3
import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")
INSTANCE = r"^\s*{cell}\s+(\\\S+|[A-Za-z_][\w$]*)\s*\("


def read_gates(path, cell, top):
    """Instance names of every cell of the given type, in netlist order."""
    instance = re.compile(INSTANCE.format(cell=re.escape(cell)))
    module = None
    gates = []
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            if match := MODULE.match(line):
                module = match[1]
            elif match := instance.match(line):
                if module != top:
                    raise ValueError(f"{path}:{number}: {cell} {match[1]} sits in module {module}, "
                                     f"not in {top}, so the netlist is not flat")
                gates.append(match[1][1:] if match[1].startswith("\\") else match[1])
    if module is None:
        raise ValueError(f"{path}: no module found")
    return gates


def reference(name, pin):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return f"dut.{name}.{pin}"
    return f"dut.\\{name} .{pin}"


def main():
    parser = argparse.ArgumentParser(description="Clock gate cells of a flat gate netlist, as an include of the gate netlist testbench")
    parser.add_argument("netlist", help="flat gate netlist")
    parser.add_argument("--cell", default="sg13g2_slgcp_1", help="clock gate cell")
    parser.add_argument("--top", default="kws_decoder", help="module that holds the gates")
    arguments = parser.parse_args()

    try:
        gates = read_gates(arguments.netlist, arguments.cell, arguments.top)
    except (OSError, ValueError) as error:
        sys.exit(f"gate list: {error}")
    if not gates:
        sys.exit(f"gate list: no {arguments.cell} in {arguments.netlist}")
    if len(gates) != len(set(gates)):
        sys.exit(f"gate list: an instance name appears twice in {arguments.netlist}")

    lines = [f"localparam int NETLIST_GATES = {len(gates)};",
             "string netlist_gate [NETLIST_GATES] = '{"]
    lines += [f'  "{name}"' + ("," if index < len(gates) - 1 else "") for index, name in enumerate(gates)]
    lines += ["};", "wire [NETLIST_GATES-1:0] netlist_clock, netlist_output;"]
    for index, name in enumerate(gates):
        lines.append(f"assign netlist_clock[{index}] = {reference(name, 'CLK')};")
        lines.append(f"assign netlist_output[{index}] = {reference(name, 'GCLK')};")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
