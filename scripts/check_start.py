#!/usr/bin/env python3
# Start value check
import argparse
import collections
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLIP_FLOPS = ("$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce",
              "$aldff", "$aldffe", "$dffsr", "$dffsre")
OTHER_STATE = ("$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff")


def fail(message):
    print(f"check_start: {message}")
    print("check_start: FAILED")
    sys.exit(1)


def elaborate(top, files, json_path, log_path):
    yosys = shutil.which("yosys")
    if not yosys:
        fail("yosys is not on PATH")
    if not shutil.which("yosys-config"):
        fail("yosys-config is not on PATH")
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    if datdir.returncode != 0:
        fail("yosys-config --datdir failed")
    cells = os.path.join(datdir.stdout.strip(), "ecp5", "cells_bb.v")
    if not os.path.isfile(cells):
        fail(f"{cells} is missing")

    # Move the start values out of the init attribute, because opt_dff keeps
    # a sync reset as a plain mux when the init value differs from it. The
    # -keepdc stops it folding a register with no start value into a constant.
    script = (f"read_slang -v {cells} --top {top} {' '.join(files)}; proc; "
              f"attrmap -rename init start; opt_clean; opt_dff -keepdc; write_json {json_path}")
    result = subprocess.run([yosys, "-q", "-l", log_path, "-p", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.isfile(json_path):
        print(result.stdout[-4000:])
        fail(f"yosys failed (exit {result.returncode}), see {log_path}")


def constant(bits):
    # yosys JSON bits are net numbers or the strings "0", "1", "x", "z"
    if any(not isinstance(bit, str) for bit in bits):
        return None
    return "".join(reversed(bits))


def is_reset(net_names):
    # Reset nets are named rst or rst_<domain>. Any other sync load of a
    # constant is logic, not a reset, and needs only a start value.
    return any(re.search(r"(^|\.)rst(_\w+)?$", name) for name in net_names)


def reset_value(cell, aliases):
    # return (kind, value string with bit 0 last) or (kind, None) if none
    kind = cell["type"]
    parameters = cell["parameters"]
    width = int(parameters["WIDTH"], 2)
    if kind in ("$adff", "$adffe"):
        return "async reset", parameters["ARST_VALUE"][-width:].rjust(width, "0")
    if kind in ("$sdff", "$sdffe", "$sdffce"):
        if is_reset(aliases.get(cell["connections"]["SRST"][0], ())):
            return "sync reset", parameters["SRST_VALUE"][-width:].rjust(width, "0")
        return "none", None
    if kind in ("$aldff", "$aldffe"):
        value = constant(cell["connections"]["AD"])
        return "async load", value
    if kind in ("$dffsr", "$dffsre"):
        return "set and clear", None
    return "none", None


def bit_names(module):
    # Name each bit after the alias that carries its start value, else the
    # deepest public one, where the register is declared.
    names = {}
    starts = {}
    aliases = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        public = not name.startswith("$")
        init = net["attributes"].get("start")
        width = len(net["bits"])
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            if init is not None:
                starts[bit] = init_bit(init, index, width)
            if public:
                aliases[bit].append(name)
            key = (init is None, not public, -name.count("."), len(name))
            if bit not in names or key < names[bit][0]:
                names[bit] = (key, name, index + net.get("offset", 0))
    return names, starts, aliases


def init_bit(init, index, width):
    if init is None:
        return "x"
    text = init.rjust(width, "0") if len(init) < width else init
    return text[len(text) - 1 - index]


def ranges(indices):
    indices = sorted(set(indices))
    runs = []
    start = previous = indices[0]
    for index in indices[1:] + [None]:
        if index is not None and index == previous + 1:
            previous = index
            continue
        runs.append(f"{previous}" if start == previous else f"{previous}:{start}")
        if index is not None:
            start = previous = index
    return ",".join(reversed(runs))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="txcomp_top")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "lint"))
    args = parser.parse_args()

    files = sorted(glob.glob(os.path.join(args.rtl, "*.sv")))
    if not files:
        fail(f"no RTL in {args.rtl}")
    os.makedirs(args.out, exist_ok=True)
    log_path = os.path.join(args.out, "start.log")

    # elaborate and infer the flip-flops
    print(f"check_start: elaborating {len(files)} files with read_slang")
    with tempfile.TemporaryDirectory() as folder:
        json_path = os.path.join(folder, "start.json")
        elaborate(args.top, [os.path.relpath(path, os.getcwd()) for path in files], json_path, log_path)
        try:
            design = json.load(open(json_path))
        except (OSError, ValueError) as error:
            fail(f"cannot read the netlist: {error}")
    module = design["modules"].get(args.top)
    if module is None:
        fail(f"{args.top} is not in the netlist")

    # compare every flip-flop bit with its reset value
    names, starts, aliases = bit_names(module)
    problems = collections.defaultdict(list)
    counts = collections.Counter()
    for cell in module["cells"].values():
        kind = cell["type"]
        source = cell["attributes"].get("src", "?").split("|")[0]
        source = re.sub(r"\.\d+(-\d+\.\d+)?$", "", source)
        if kind in OTHER_STATE:
            problems[(source, kind, "latch or other storage")].append(0)
            continue
        if kind not in FLIP_FLOPS:
            continue
        reset_kind, reset = reset_value(cell, aliases)
        for index, bit in enumerate(cell["connections"]["Q"]):
            counts["bits"] += 1
            if bit not in names:
                problems[(source, kind, "output bit without a name")].append(index)
                continue
            _, name, position = names[bit]
            start = starts.get(bit, "x")
            expected = None if reset is None else reset[len(reset) - 1 - index]
            if reset_kind == "set and clear" or (reset_kind == "async load" and reset is None):
                problem = f"{reset_kind} with no constant reset value"
            elif start not in "01":
                problem = "no start value"
            elif expected is not None and start != expected:
                problem = f"start value differs from its {reset_kind} value"
            else:
                counts["good"] += 1
                continue
            problems[(source, name, problem)].append(position)

    # report
    for (source, name, problem), indices in sorted(problems.items()):
        print(f"{source}: {name}[{ranges(indices)}] {problem}")
    failing = sum(len(indices) for indices in problems.values())
    print(f"check_start: {counts['bits']} flip-flop bits, {counts['good']} start at their reset value, "
          f"{failing} failing")
    if counts["bits"] == 0:
        fail("no flip-flops found")
    if problems:
        fail(f"{len(problems)} registers need a start value")
    print("check_start: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
