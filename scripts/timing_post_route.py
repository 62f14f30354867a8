# Post-route hold and clock-crossing check
import heapq
import json
import os
import re
import sys
import time
import traceback

# Skew between two registers on one global clock. The ECP5 data sheet figure
# could not be consulted, so this value is assumed, not a device figure.
DEFAULT_SKEW_NS = 0.3
SKEW_SOURCE = "assumed (no data sheet figure checked)"

DEFAULT_DATABASE = "/usr/local/share/trellis/database"
DEFAULT_SPEED = "8"

# nextpnr's own fixed IOLOGIC figures, because the Trellis tables have none
IOLOGIC_CLOCK_TO_OUT = 0.5
IOLOGIC_HOLD = 0.0
IOLOGIC_SKIP = {"CLK", "ECLK", "IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI",
                "DQSR90", "DQSW", "DQSW270"}

# Latest arrivals kept per domain, to show where the setup paths end
LATEST_LIMIT = 4000

RAMW_ARCS = [("A0", "WADO3"), ("A1", "WDO1"), ("B0", "WADO1"), ("B1", "WDO3"),
             ("C0", "WADO2"), ("C1", "WDO0"), ("D0", "WADO0"), ("D1", "WDO2")]

# Register naming agreed with the RTL
# sync_bit and reset_sync keep their flops in stage[], conv_crossing brings the
# Gray write pointer in through gray_capture[], and conv_clock_align samples
# the bb marker in capture. These flops feed a flop directly, so synthesis
# keeps their names.
SYNCHRONIZERS = [
    (re.compile(r"(^|\.)stage\[0\]$"), "sync"),
    (re.compile(r"(^|\.)gray_capture\[\d+\]$"), "gray"),
    (re.compile(r"(^|\.)alignment\.capture$"), "sync"),
]
RESET_SYNCHRONIZER = re.compile(r"(^|\.)stage\[\d+\]$")

# Bundles held stable by a toggle handshake or by the crossing FIFO pointers
BUNDLES = [
    re.compile(r"(^|\.)bridge\.(reg_address|reg_write_data)\[\d+\]$"),
    re.compile(r"(^|\.)bridge\.write$"),
    re.compile(r"(^|\.)master\.(access_read_data|access_status)\[\d+\]$"),
    re.compile(r"(^|\.)crossing\.read_word\[\d+\]$"),
]

# Registers by source file, for flops that synthesis renamed
# A flop whose outputs feed only logic can come back from ABC9 or from a
# memory read port under a made-up name. Its src attribute still gives the
# always_ff line, and the listed registers of that block are accepted.
SOURCE_KINDS = [
    ("reg_slice.sv", {"reg_address", "reg_write_data", "write"}, "bundle"),
    ("reg_master.sv", {"access_read_data", "access_status"}, "bundle"),
    ("conv_crossing.sv", {"read_word"}, "bundle"),
    ("sync_bit.sv", {"stage"}, "sync"),
    ("reset_sync.sv", {"stage"}, "reset"),
]

# Bundles read where they land
# These are held by a toggle pair but read by logic of the destination
# domain rather than by one named register, so every launching register and
# the destination must both be listed. A source is named by its register in
# the RTL (file and register) or, for a distributed RAM, by its cell name.
PAIRS = [
    {"row": 23, "source": ("capture_bb.sv", {"window_buffer", "window_owner", "window_pre_delay"}),
     "target": ("capture_obs.sv", {"buffer", "skip"})},
    {"row": 38, "source": ("capture_obs.sv", {"window_failed"}),
     "target": ("capture_bb.sv", {"window_lost", "window_lost_held", "next_state", "trigger", "finish",
                                  "cancel", "skip", "go", "move", "disarmed", "load_offset", "stepping",
                                  "ending", "reason"})},
    {"row": 25, "source": ("capture_bb.sv", {"offer_buffer", "offer_branch"}),
     "target": ("lms_engine.sv", None), "cells": re.compile(r"^observation_capture\.buffers\.")},
    {"row": 29, "source": ("capture_bb.sv", {"obs_select"}),
     "target": ("obs_select_sync.sv", {"obs_select_conv"})},
    {"row": 32, "source": ("lms_bank_writer.sv", {"request_branch", "request_commits"}),
     "target": ("lms_bank_writer.sv", {"phase", "bb_branch", "bb_refused"})},
    {"row": 32, "ram": re.compile(r"(^|\.)writer\.words\.[\d.]+\$DPRAM_COMB\d$"),
     "target": ("lms_bank_writer.sv", {"read_word"}),
     "names": re.compile(r"(^|\.)writer\.read_word\[\d+\]$")},
    {"row": 39, "source": ("lms_bank_writer.sv", {"bb_refused"}),
     "target": ("lms_bank_writer.sv", {"refused"})},
    {"row": 34, "source": ("capture_bb.sv", {"capture_last_branch"}),
     "target": ("event_log.sv", {"capture_branch_held"})},
    {"row": 35, "source": ("lms_engine.sv", {"report_branch", "report_status"}),
     "target": ("event_log.sv", {"fit_branch_held", "fit_status_held"})},
]

# Start sequence and reset catch
# The gearing reset is released while ECLKSYNCB STOP holds the edge clock, so
# its release only has to arrive within the stopped time. The report check
# bounds it with the other crossings. The event log catches each domain reset
# in a flag set through LSR, which must come straight from a reset
# synchronizer.
GEARING_RESET = re.compile(r"(^|\.)start_(bb|conv|obs)\.gearing_rst(_TRELLIS_FF_Q)?$")
GEARING_CELLS = {"IOLOGIC", "SIOLOGIC"}
RESET_CATCH = ("event_log.sv", {"flag"})

# Launching registers kept per net and clock before a crossing counts as undecided
SOURCE_LIMIT = 64

MADE_UP_NAME = re.compile(r"\$|_(TRELLIS_FF|TRELLIS_DPR16X4|TRELLIS_RAMW|LUT4|CCU2C|PFUMX|L6MUX21|"
                          r"MULT18X18D|DP16KD)_")
ASSIGNMENT = re.compile(r"(?:^|[;:)]|\bbegin\b|\belse\b)\s*(\w+)\s*(?:\[[^\]]*\]\s*)*<=")

FLOP_NAME = re.compile(r"^(.*)_TRELLIS_FF_Q(_\d+)?$")

DATA_PINS = {"DI", "M"}


def report(text):
    print(f"post-route: {text}", file=sys.stderr, flush=True)


def entries(container):
    # Some nextpnr iterators lack __iter__, so step them by hand
    iterator = iter(container)
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


def normalize(name):
    name = re.sub(r"^\$glbnet\$", "", name)
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


def load_cell_timing(database, speed):
    path = os.path.join(database, "ECP5", "timing", f"speed_{speed}", "cells.json")
    rad = {"RAD0": "D0", "RAD1": "B0", "RAD2": "C0", "RAD3": "A0"}
    table = {}
    for name, rows in json.load(open(path)).items():
        arcs, holds = {}, {}
        for row in rows:
            if row["type"] == "IOPath":
                source = row["from_pin"][1] if isinstance(row["from_pin"], list) else row["from_pin"]
                source = rad.get(source, source)
                target = rad.get(row["to_pin"], row["to_pin"])
                low = min(row["rising"][0], row["falling"][0]) / 1000.0
                high = max(row["rising"][2], row["falling"][2]) / 1000.0
                arcs.setdefault((source, target), (low, high))
            elif row["type"] == "SetupHold" and not isinstance(row["pin"], list):
                holds.setdefault((row["clock"][1], row["pin"]), max(row["hold"]) / 1000.0)
        table[name] = (arcs, holds)
    return table


def split_slice_tables(table):
    # Rebuild nextpnr's split TRELLIS_COMB tables from the grouped slice data
    logic = table["SLOGICB"][0]
    carry = table["SCCU2C"][0]

    def difference(first, second):
        return (first[0] - second[0], first[1] - second[1])

    comb = {}
    for pin in "ABCD":
        comb[(pin, "F")] = logic[(pin + "0", "F0")]
        comb[(pin, "OFX")] = logic[(pin + "0", "OFX0")]
    comb[("M", "OFX")] = logic[("M0", "OFX0")]
    comb[("F1", "OFX")] = difference(logic[("A1", "OFX0")], logic[("A1", "F1")])
    comb[("FXA", "OFX")] = logic[("FXA", "OFX1")]
    comb[("FXB", "OFX")] = logic[("FXB", "OFX1")]

    carry0, carry1 = {}, {}
    for pin in "ABCD":
        carry0[(pin, "F")] = carry[(pin + "0", "F0")]
        carry0[(pin, "FCO")] = carry[(pin + "0", "FCO")]
        carry1[(pin, "F")] = carry[(pin + "1", "F1")]
        carry1[(pin, "FCO")] = carry[(pin + "1", "FCO")]
    carry0[("FCI", "F")] = carry[("FCI", "F0")]
    carry0[("FCI", "FCO")] = carry[("FCI", "FCO")]
    carry1[("FCI", "F")] = difference(carry[("FCI", "F1")], carry[("FCI", "FCO")])
    carry1[("FCI", "FCO")] = (0.0, 0.0)
    return comb, carry0, carry1


class CellModel:
    def __init__(self, table):
        self.table = table
        self.comb, self.carry0, self.carry1 = split_slice_tables(table)
        self.slice_arcs, self.slice_holds = table["SLOGICB"]
        self.ram_arcs, self.ram_holds = table["SDPRAME"]

    def describe(self, cell, ports, params, lc_index):
        """Return (clock pins, launches, captures, arcs) of one cell.

        A launch is (pin, clock pin, min, max), a capture (pin, clock pin,
        hold) and an arc (from pin, to pin, min, max). Clock inversion is not
        kept, so a path between opposite edges is checked as a same-edge one."""
        kind = cell.type
        connected = {pin for pin, net in ports.items() if net is not None}
        clocks, launches, captures, arcs = [], [], [], []

        if kind == "TRELLIS_FF":
            clocks.append("CLK")
            low, high = self.slice_arcs[("CLK", "Q0")]
            if "Q" in connected:
                launches.append(("Q", "CLK", low, high))
            for pin, lookup in (("DI", "DI0"), ("M", "M0"), ("CE", "CE"), ("LSR", "LSR")):
                if pin in connected:
                    captures.append((pin, "CLK", self.slice_holds.get(("CLK", lookup), 0.0)))

        elif kind == "TRELLIS_COMB":
            mode = params.get("MODE", "LOGIC")
            if mode == "CCU2":
                source = self.carry1 if lc_index % 2 else self.carry0
            else:
                source = self.comb
            for (start, end), (low, high) in source.items():
                if start in connected and end in connected:
                    arcs.append((start, end, low, high))
            if mode == "DPRAM":
                # Launch the stored word from WCK so that a write in one domain
                # and a read in another shows up as a crossing. nextpnr has no
                # such arc and sees only the read address path.
                clocks.append("WCK")
                if "F" in connected:
                    low, high = self.ram_arcs[("WCK", "F0")]
                    launches.append(("F", "WCK", low, high))
                for pin in connected:
                    if pin == "WD" or pin.startswith("WAD") or pin == "WRE":
                        lookup = "WD0" if pin == "WD" else pin
                        captures.append((pin, "WCK", self.ram_holds.get(("WCK", lookup), 0.0)))

        elif kind == "TRELLIS_RAMW":
            for start, end in RAMW_ARCS:
                if start in connected and end in connected:
                    arcs.append((start, end, 0.0, 0.0))

        elif kind == "DP16KD":
            self.describe_ram(params, connected, clocks, launches, captures)

        elif kind == "MULT18X18D":
            self.describe_multiplier(params, connected, clocks, launches, captures, arcs)

        elif kind in ("IOLOGIC", "SIOLOGIC"):
            clocks.append("CLK")
            for pin in connected - IOLOGIC_SKIP:
                if cell.ports[pin].type.name == "PORT_OUT":
                    launches.append((pin, "CLK", IOLOGIC_CLOCK_TO_OUT, IOLOGIC_CLOCK_TO_OUT))
                else:
                    captures.append((pin, "CLK", IOLOGIC_HOLD))

        else:
            return None
        return clocks, launches, captures, arcs

    def describe_ram(self, params, connected, clocks, launches, captures):
        modes = (params.get("REGMODE_A", "NOREG"), params.get("REGMODE_B", "NOREG"))
        name = f"DP16KD:REGMODE_A={modes[0]},REGMODE_B={modes[1]}"
        ram_arcs, ram_holds = self.table[name]
        pseudo_dual = parameter_value(params.get("DATA_WIDTH_A", "0")) == 36
        clocks.extend(("CLKA", "CLKB"))
        read_side = {"OCEB", "CEB"} | {f"ADB{bit}" for bit in range(5, 14)}
        for pin in connected - {"CLKA", "CLKB"}:
            half = pin.rstrip("0123456789")[-1:]
            if half not in ("A", "B"):
                continue
            port_clock = "CLK" + half
            output = pin.startswith("DO")
            if pseudo_dual:
                port_clock = "CLKB" if output or pin in read_side else "CLKA"
            if output:
                low, high = ram_arcs.get(("CLK" + half, pin), (0.0, 0.0))
                launches.append((pin, port_clock, low, high))
            else:
                captures.append((pin, port_clock, ram_holds.get(("CLK" + half, pin), 0.0)))

    def describe_multiplier(self, params, connected, clocks, launches, captures, arcs):
        input_a = params.get("REG_INPUTA_CLK", "NONE") != "NONE"
        input_b = params.get("REG_INPUTB_CLK", "NONE") != "NONE"
        output = params.get("REG_OUTPUT_CLK", "NONE") != "NONE"
        if input_a and input_b:
            regs = "ALL" if output else "INPUT"
        else:
            regs = "OUTPUT" if output else "NONE"
        mult_arcs, mult_holds = self.table[f"MULT18X18D:REGS={regs}"]

        def group(pin):
            for prefix, name in (("SIGNED", pin), ("CE", "CE0"), ("RST", "RST0"), ("A", "A"),
                                 ("B", "B"), ("P", "P")):
                if pin.startswith(prefix):
                    return name
            return None

        if regs == "NONE":
            inputs = [pin for pin in connected if pin[0] in "AB" and pin[1:].isdigit()]
            outputs = [pin for pin in connected if pin[0] == "P" and pin[1:].isdigit()]
            for start in inputs:
                low, high = mult_arcs[(start[0], "P")]
                arcs.extend((start, end, low, high) for end in outputs)
            return
        # The packer shares the four clocks of a DSP block between its
        # multipliers, so each register names its clock pin in a parameter.
        # The table's CLK0 figures apply to whichever pin is named.
        input_clock = str(params.get("REG_INPUTA_CLK", "NONE"))
        if input_clock == "NONE":
            input_clock = str(params.get("REG_INPUTB_CLK", "NONE"))
        output_clock = str(params.get("REG_OUTPUT_CLK", "NONE"))
        launch_clock = output_clock if output else input_clock
        capture_clock = input_clock if input_a and input_b else output_clock
        for clock in sorted({launch_clock, capture_clock}):
            clocks.append(clock)
        for pin in connected:
            if pin.startswith("CLK"):
                continue
            name = group(pin)
            if name is None:
                continue
            if name == "P":
                low, high = mult_arcs[("CLK0", "P")]
                launches.append((pin, launch_clock, low, high))
            else:
                captures.append((pin, capture_clock, mult_holds.get(("CLK0", name), 0.0)))


def parameter_value(text):
    # yosys writes integer parameters as 32-bit binary strings
    if len(text) == 32 and set(text) <= {"0", "1"}:
        return int(text, 2)
    try:
        return int(text)
    except ValueError:
        return None


class SourceBlocks:
    """Map an always_ff line of an RTL file to the registers it assigns."""

    def __init__(self):
        self.files = {}

    def locate(self, source):
        # Take the first RTL entry, because techmap files can come first
        for entry in (source or "").split("|"):
            match = re.match(r"([^:]+):(\d+)\.", entry)
            if not match:
                continue
            path, line = match.group(1), int(match.group(2))
            name = os.path.basename(path)
            if name not in self.files:
                self.files[name] = self.scan(path, name)
            if self.files[name] is not None:
                return name, line
        return None, None

    def registers(self, source):
        name, line = self.locate(source)
        if name is None:
            return None, set()
        return name, self.files[name].get(line, set())

    @staticmethod
    def scan(path, name):
        for candidate in (os.path.normpath(path), os.path.join("rtl", name)):
            if os.path.exists(candidate) and candidate.endswith(".sv"):
                break
        else:
            return None
        blocks = {}
        start = None
        for number, text in enumerate(open(candidate), 1):
            text = text.split("//")[0]
            if re.search(r"\balways_ff\b", text):
                start = number
            if start is not None:
                blocks.setdefault(start, set()).update(ASSIGNMENT.findall(text))
        return blocks


def leaf_names(names):
    real = [name for name in names if not MADE_UP_NAME.search(name)]
    return {re.sub(r"(\[\d+\])+$", "", name).split(".")[-1] for name in real}


def block_match(names, source, blocks, file_name, allowed, strict=False):
    """True when a register comes from the named file and, if a register set
    is given, is one of them. A surviving name decides which register of the
    block it is. Without one, a destination is accepted when its block
    assigns a listed register, and a source (strict) only when its block
    assigns listed registers alone."""
    found, assigned = blocks.registers(source)
    if found != file_name or not assigned:
        return False
    if allowed is None:
        return True
    known = leaf_names(names) & assigned
    if known:
        return known <= allowed
    return assigned <= allowed if strict else bool(assigned & allowed)


class Register:
    """Names and source line of one timed cell, for the crossing rules."""

    def __init__(self, info, cell_name, aliases):
        self.cell_name = cell_name
        self.names = register_names(info, cell_name, aliases)

        # Recover the register from a flop named after its own output net
        match = FLOP_NAME.match(cell_name)
        if match and not MADE_UP_NAME.search(match.group(1)):
            self.names.append(match.group(1))
        self.source = cell_attribute(info["cell"], "src")
        self.type = info["cell"].type


def classify(target, pin, launchers, depth, clocks, blocks):
    """Return (kind, rule) for a crossing into one register pin.

    launchers holds the registers of the other clock that reach the pin, or
    None when there were too many to keep, and clocks counts the other
    clocks that reach it."""
    real = [name for name in target.names if not MADE_UP_NAME.search(name)]

    # synchronizers, fed from one register of one clock
    # One LUT is allowed, because an inverter or buffer with a single
    # changing input cannot glitch.
    direct = launchers is not None and len(launchers) == 1 and depth <= 1 and clocks == 1
    for pattern, kind in SYNCHRONIZERS:
        if pin in DATA_PINS and any(pattern.search(name) for name in real):
            return (kind, "name") if direct else ("unsynchronized", "logic before")
    if pin == "LSR" and any(RESET_SYNCHRONIZER.search(name) for name in real):
        return "reset", "name"
    if pin != "LSR" and any(pattern.search(name) for name in real for pattern in BUNDLES):
        return "bundle", "name"

    # named by the always_ff block of the destination
    file_name, assigned = blocks.registers(target.source)
    leaves = leaf_names(target.names)
    for kind_file, allowed, kind in SOURCE_KINDS:
        if file_name != kind_file or not (assigned & allowed) or leaves & (assigned - allowed):
            continue
        if kind == "bundle" and pin != "LSR":
            return "bundle", "source line"
        if kind in ("sync", "reset") and pin == "LSR":
            return "reset", "source line"
        if kind == "sync" and pin in DATA_PINS:
            return ("sync", "source line") if direct else ("unsynchronized", "logic before")

    if launchers is None:
        return "unsynchronized", "many sources"

    # gearing resets of the start sequence
    if pin == "LSR" and target.type in GEARING_CELLS and launchers and \
            all(any(GEARING_RESET.search(name) for name in source.names) for source in launchers):
        return "start", "start"

    # reset flags of the event log
    if pin == "LSR" and block_match(target.names, target.source, blocks, *RESET_CATCH) and launchers and \
            all(block_match(source.names, source.source, blocks, "reset_sync.sv", {"stage"}, True)
                for source in launchers):
        return "reset", "catch"

    # bundles read by logic, named at both ends
    if pin != "LSR" and launchers:
        for rule in PAIRS:
            if not pair_target(rule, target, blocks):
                continue
            if all(pair_source(rule, source, blocks) for source in launchers):
                return "bundle", f"row {rule['row']}"
    return "unsynchronized", "name" if real else "no name"


def pair_target(rule, target, blocks):
    cells = rule.get("cells")
    if cells is not None and cells.search(target.cell_name):
        return True
    names = rule.get("names")
    if names is not None and any(names.search(name) for name in target.names
                                 if not MADE_UP_NAME.search(name)):
        return True
    return block_match(target.names, target.source, blocks, *rule["target"])


def pair_source(rule, source, blocks):
    if "ram" in rule:
        return source.type == "TRELLIS_COMB" and rule["ram"].search(source.cell_name) is not None
    return block_match(source.names, source.source, blocks, *rule["source"], strict=True)


def shifted(arrival, low, high, step=0):
    return {domain: [value[0] + low, value[1] + high, value[2], value[3], value[4], value[5] + step]
            for domain, value in arrival.items()}


def merge(target, arrival):
    # Keep the launching registers of each clock, up to SOURCE_LIMIT
    for domain, value in arrival.items():
        held = target.get(domain)
        if held is None:
            target[domain] = list(value)
            continue
        if value[0] < held[0]:
            held[0], held[2] = value[0], value[2]
        if value[1] > held[1]:
            held[1], held[3] = value[1], value[3]
        if held[4] is not None and value[4] is not None and not value[4] <= held[4]:
            union = held[4] | value[4]
            held[4] = union if len(union) <= SOURCE_LIMIT else None
        elif value[4] is None:
            held[4] = None
        held[5] = max(held[5], value[5])


class RouteDelays:
    """Minimum and maximum routed delay from a net's driver to each sink wire."""

    def __init__(self, context):
        self.context = context
        self.fallbacks = 0

    def sinks(self, net, users):
        tree = {}
        for wire, pip_map in entries(net.wires):
            tree[wire] = pip_map.pip
        memo = {}
        result = {}
        for key, wire in users:
            delay = self.reach(tree, memo, wire) if wire in tree else None
            if delay is None:
                # Take zero for a sink off the routed tree and count it, so
                # that pnr_report.py fails the run.
                self.fallbacks += 1
                delay = (0.0, 0.0)
            result[key] = delay
        return result

    def reach(self, tree, memo, wire):
        path = []
        while wire not in memo:
            pip = tree.get(wire, False)
            if pip is False:
                return None
            if pip is None:
                memo[wire] = (0.0, 0.0)
                break
            path.append((wire, pip))
            wire = self.context.getPipSrcWire(pip)
        low, high = memo[wire]
        for step, pip in reversed(path):
            delay = self.context.getPipDelay(pip)
            low += self.context.getDelayNS(delay.minDelay())
            high += self.context.getDelayNS(delay.maxDelay())
            memo[step] = (low, high)
        return memo[path[0][0]] if path else memo[wire]


def clock_domain(context, net):
    hops = 0
    while net is not None and net.driver.cell is not None and net.driver.cell.type == "DCCA" and hops < 8:
        source = net.driver.cell.ports["CLKI"]
        net = source.net
        hops += 1
    return normalize(net.name) if net is not None else None


def analyse(context, model, skew):
    started = time.time()

    # read every cell once
    cells = {}
    net_objects = {}
    users = {}
    unmodelled = {}
    for name, cell in entries(context.cells):
        ports = {}
        for pin, port in entries(cell.ports):
            net = port.net
            ports[pin] = net.name if net is not None else None
            if net is None:
                continue
            net_objects[net.name] = net
            if port.type.name != "PORT_OUT":
                users.setdefault(net.name, []).append((name, pin))
        params = {}
        for item in entries(cell.params):
            params[item.first] = item.second
        lc_index = context.getBelLocation(cell.bel).z >> 2 if cell.bel else 0
        description = model.describe(cell, ports, params, lc_index)
        if description is None:
            unmodelled[cell.type] = unmodelled.get(cell.type, 0) + 1
            continue
        clocks, launches, captures, arcs = description
        domains = {}
        for pin in clocks:
            net = net_objects.get(ports.get(pin)) if ports.get(pin) else None
            domains[pin] = clock_domain(context, net) if net is not None else None
        cells[name] = {"cell": cell, "ports": ports, "domains": domains, "launches": launches,
                       "captures": captures, "arcs": arcs}
    aliases = {}
    for item in entries(context.net_aliases):
        if item.first != item.second:
            aliases.setdefault(item.second, []).append(item.first)
    report(f"{len(cells)} timed cells, {len(net_objects)} nets read in {time.time() - started:.1f} s")

    # seed launches and count arcs
    arrival = {}
    pending = {name: 0 for name in net_objects}
    arcs_from = {}
    for name, info in cells.items():
        ports = info["ports"]
        for pin, clock, low, high in info["launches"]:
            domain = info["domains"].get(clock)
            if domain is None:
                continue
            arrival.setdefault(ports[pin], {})[domain] = [low, high, name, name, frozenset((name,)), 0]
        for start, end, low, high in info["arcs"]:
            if ports.get(start) is None or ports.get(end) is None:
                continue
            pending[ports[end]] += 1
            arcs_from.setdefault((name, start), []).append((ports[end], low, high))

    # propagate in topological order
    routes = RouteDelays(context)
    blocks = SourceBlocks()
    endpoints = {}
    worst = {}
    latest = {}
    crossings = {}
    ready = [name for name, count in pending.items() if count == 0]
    done = 0
    while ready:
        net_name = ready.pop()
        done += 1
        here = arrival.get(net_name)
        sinks = users.get(net_name, [])
        delays = {}
        if here:
            wires = []
            for cell_name, pin in sinks:
                info = cells.get(cell_name)
                if info is None:
                    continue
                cell = info["cell"]
                wire = context.getBelPinWire(cell.bel, pin) if cell.bel else None
                wires.append(((cell_name, pin), wire))
            delays = routes.sinks(net_objects[net_name], wires)

        for cell_name, pin in sinks:
            info = cells.get(cell_name)
            if info is None:
                continue
            at_pin = shifted(here, *delays[(cell_name, pin)]) if here else {}

            for end_net, low, high in arcs_from.get((cell_name, pin), []):
                if at_pin:
                    merge(arrival.setdefault(end_net, {}), shifted(at_pin, low, high, 1))
                pending[end_net] -= 1
                if pending[end_net] == 0:
                    ready.append(end_net)

            if not at_pin:
                continue
            for capture_pin, clock, hold in info["captures"]:
                if capture_pin != pin:
                    continue
                domain = info["domains"].get(clock)
                if domain is None:
                    continue
                target = Register(info, cell_name, aliases)
                register = target.names[0]
                for source, (low, high, low_source, high_source, launchers, depth) in at_pin.items():
                    if source == domain:
                        endpoints[domain] = endpoints.get(domain, 0) + 1
                        slack = low - hold - skew
                        entry = (high, high_source, register, pin, cell_name)
                        kept = latest.setdefault(domain, [])
                        if len(kept) < LATEST_LIMIT:
                            heapq.heappush(kept, entry)
                        elif high > kept[0][0]:
                            heapq.heapreplace(kept, entry)
                        if domain not in worst or slack < worst[domain]["slack_ns"]:
                            worst[domain] = {"slack_ns": round(slack, 3), "arrival_ns": round(low, 3),
                                             "hold_ns": hold, "from": low_source, "to": register,
                                             "pin": pin}
                    else:
                        key = (cell_name, pin, source)
                        if key in crossings and high <= crossings[key]["max_delay_ns"]:
                            continue
                        if launchers is not None:
                            launchers = [Register(cells[name], name, aliases) for name in sorted(launchers)]
                        clocks = sum(1 for other in at_pin if other != domain)
                        kind, rule = classify(target, pin, launchers, depth, clocks, blocks)
                        crossings[key] = {"from_domain": source, "to_domain": domain,
                                          "from_cell": high_source, "to_register": register,
                                          "to_cell": cell_name, "to_pin": pin,
                                          "max_delay_ns": round(high, 3), "min_delay_ns": round(low, 3),
                                          "kind": kind, "rule": rule, "depth": depth,
                                          "launchers": len(launchers) if launchers is not None else None}

    loops = len(net_objects) - done
    report(f"propagated {done} nets in {time.time() - started:.1f} s, {routes.fallbacks} route fallbacks")

    # list every clocked domain
    registers = {}
    for info in cells.values():
        for domain in info["domains"].values():
            if domain is not None:
                registers[domain] = registers.get(domain, 0) + 1
    domains = {}
    for domain in sorted(registers):
        path = worst.get(domain)
        domains[domain] = {"clocked_cells": registers[domain],
                           "hold_endpoints": endpoints.get(domain, 0),
                           "worst_hold_slack_ns": path["slack_ns"] if path else None,
                           "worst_path": path,
                           "latest_arrivals": [{"arrival_ns": round(high, 3), "from": source, "to": register,
                                                "pin": pin, "from_source": source_line(cells, source),
                                                "to_source": source_line(cells, target_cell)}
                                               for high, source, register, pin, target_cell
                                               in sorted(latest.get(domain, []), reverse=True)]}
    return {"domains": domains,
            "crossings": sorted(crossings.values(),
                                key=lambda row: (row["from_domain"], row["to_domain"], row["to_register"])),
            "loops": loops, "route_fallbacks": routes.fallbacks,
            "unmodelled_cells": dict(sorted(unmodelled.items())),
            "runtime_s": round(time.time() - started, 1)}


def register_names(info, cell_name, aliases):
    """Names of a register, the most readable RTL name first."""
    names = []
    if info["cell"].type == "TRELLIS_FF" and info["ports"].get("Q"):
        net = info["ports"]["Q"]
        names = [net] + aliases.get(net, [])
    names.append(cell_name)
    real = sorted((name for name in names if not MADE_UP_NAME.search(name)), key=len)
    return real + [name for name in names if name not in real]


def source_line(cells, name):
    """RTL file and line of a timed cell, from its src attribute."""
    info = cells.get(name)
    if info is None:
        return None
    source = cell_attribute(info["cell"], "src")
    return str(source).split("|")[0] if source else None


def cell_attribute(cell, key):
    for item in entries(cell.attrs):
        if item.first == key:
            return item.second
    return None


def main(context):
    output = os.environ.get("POST_ROUTE_JSON")
    if not output:
        report("POST_ROUTE_JSON is not set, nothing written")
        return
    skew = float(os.environ.get("HOLD_SKEW_NS", DEFAULT_SKEW_NS))
    database = os.environ.get("TRELLIS_DB", DEFAULT_DATABASE)
    speed = os.environ.get("POST_ROUTE_SPEED", DEFAULT_SPEED)
    result = {"complete": False, "error": None, "device": context.getChipName(), "speed": speed,
              "skew_ns": skew,
              "skew_source": SKEW_SOURCE if "HOLD_SKEW_NS" not in os.environ else "set by HOLD_SKEW_NS"}
    try:
        report(f"hold and crossing check, skew {skew} ns, speed grade {speed}")
        model = CellModel(load_cell_timing(database, speed))
        result.update(analyse(context, model, skew))
        result["complete"] = result["loops"] == 0
        if result["loops"]:
            result["error"] = f"{result['loops']} nets left in combinational loops"
    except Exception:
        result["error"] = traceback.format_exc()
        report(result["error"])

    # A temporary file and a rename keep pnr_report.py from reading half a file.
    temporary = output + ".tmp"
    with open(temporary, "w") as handle:
        json.dump(result, handle, indent=1)
    os.replace(temporary, output)
    report(f"wrote {output} ({len(result.get('domains', {}))} domains, "
           f"{len(result.get('crossings', []))} crossing endpoints)")


main(ctx)  # noqa: F821 (ctx is set by nextpnr)
