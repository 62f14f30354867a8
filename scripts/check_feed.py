#!/usr/bin/env python3
# Branch feed check of a synthesized netlist
#
# The top level gives every branch its own registered copy of each feed
# signal (the nets feed_*, one slice of the bus per branch). Synthesis merges
# a register of another unit that has the same input into one of these
# copies, and the logic of both units then hangs off one register placed
# between them. This check fails when a feed bit drives any cell outside its
# own branch, or when the netlist has no feed nets to check.
import argparse
import collections
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Check that each feed register drives only its branch")
    parser.add_argument("--json", required=True, help="netlist written by synth_ecp5")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--branches", type=int, default=8, help="branch count")
    parser.add_argument("--prefix", default="branch", help="instance name of the branch generate block")
    args = parser.parse_args()

    try:
        modules = json.load(open(args.json))["modules"]
        top = modules[args.top]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  netlist {args.json} with top {args.top} unreadable: {error}")
        return 1

    # drivers and sinks of every bit
    drivers = {}
    sinks = collections.defaultdict(list)
    for name, cell in top["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if port not in directions:
                print(f"FAIL  cell {name} port {port} has no direction")
                return 1
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if directions[port] == "output":
                    drivers[bit] = (name, cell["type"])
                else:
                    sinks[bit].append(name)

    # every feed bus, sliced by branch
    feeds = {name: net["bits"] for name, net in top["netnames"].items()
             if re.fullmatch(r"feed_\w+", name)}
    if not feeds:
        print("FAIL  no feed_* nets in the netlist, nothing to check")
        return 1

    passed = failed = 0
    for name, bits in sorted(feeds.items()):
        if len(bits) % args.branches:
            print(f"FAIL  {name}: {len(bits)} bits do not split into {args.branches} branches")
            failed += 1
            continue
        width = len(bits) // args.branches
        stray = []
        for index, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            branch = index // width
            own = f"{args.prefix}[{branch}]."
            driver = drivers.get(bit)
            if driver is None or driver[1] != "TRELLIS_FF":
                stray.append(f"bit {index} not driven by a flip-flop ({driver})")
                continue
            for sink in sinks[bit]:
                if not sink.startswith(own):
                    stray.append(f"bit {index} of branch {branch} drives {sink}")
        if stray:
            failed += 1
            print(f"FAIL  {name}: {len(stray)} connections outside the branch, first: {stray[0]}")
        else:
            passed += 1
            print(f"PASS  {name}: {len(bits)} bits, each drives its own branch only")

    print(f"\n{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
