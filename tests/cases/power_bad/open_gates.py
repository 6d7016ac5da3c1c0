#!/usr/bin/env python3
# ============================================================================
# open_gates.py : idle activity with every clock gate open
# ============================================================================
"""Rewrite a VCD so that the gated clock of every ICG cell follows its CLK.

The zero-delay testbench gives a gated clock, the buffers behind it and the
clock pins that it reaches one VCD code, so replacing that code's changes
with those of CLK opens the whole gated tree. The data registers behind the
gates keep their recorded values.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*ICG\w*\s+(\\\S+|\S+)\s*\(")


def gate_names(netlists):
    names = set()
    for netlist in netlists:
        with open(netlist) as handle:
            for line in handle:
                match = INSTANCE.match(line)
                if match:
                    names.add(match.group(1).lstrip("\\"))
    return names


def reached(root, followers):
    # gates behind gates follow the root clock too
    found, stack = set(), [root]
    while stack:
        for code in followers.get(stack.pop(), ()):
            if code not in found:
                found.add(code)
                stack.append(code)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("out")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    gates = gate_names(arguments.netlists)
    if not gates:
        sys.exit("open_gates: no ICG instance in the netlists")

    # Header: the CLK and GCLK codes of each gate
    followers = {}
    scope = []
    pins = {}
    with open(arguments.vcd) as source, open(arguments.out, "w") as out:
        for line in source:
            out.write(line)
            words = line.split()
            if words[:2] == ["$scope", "module"]:
                scope.append(words[2])
                pins = {}
            elif words[:1] == ["$var"] and scope and scope[-1] in gates:
                pins[words[4]] = words[3]
            elif words[:1] == ["$upscope"]:
                if scope and scope[-1] in gates and "CLK" in pins and "GCLK" in pins:
                    if pins["GCLK"] != pins["CLK"]:
                        followers.setdefault(pins["CLK"], set()).add(pins["GCLK"])
                scope.pop()
                pins = {}
            elif words[:1] == ["$enddefinitions"]:
                break

        gated = set().union(*followers.values()) if followers else set()
        followers = {root: reached(root, followers) for root in followers if root not in gated}
        if not gated:
            sys.exit("open_gates: no gated clock found in the VCD")
        print(f"open_gates: {len(gated)} gated clocks follow {len(followers)} clocks")

        # Body: gated codes copy their clock
        for line in source:
            if line[:1] in "01xzXZ" and len(line) > 2:
                code = line[1:].rstrip("\n")
                if code in gated:
                    continue
                out.write(line)
                for follower in followers.get(code, ()):
                    out.write(line[0] + follower + "\n")
            else:
                out.write(line)


if __name__ == "__main__":
    main()
