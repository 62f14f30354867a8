#!/usr/bin/env python3
# Place-and-route report check
import argparse
import json
import os
import re
import sys

# nextpnr-ecp5 0.11.1 prints a hold violation only when one is found, gives
# no hold slack, and models global clock nets with zero skew, so a quiet log
# does not prove hold. Hold passes only on the post-route check's own slacks.
HOLD_NOTE = ("not checked by the tool (nextpnr-ecp5 lists hold violations only, "
             "reports no hold slack and assumes zero skew on global clocks)")

SHOWN_FAILURES = 10

DEVICE_CELLS = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "ALU54B",
                "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "ECLKSYNCB",
                "CLKDIVF", "DCCA", "DELAYF"]

# Crossing rules of the clock and reset plan
# The post-route check gives each crossing a kind. The marker and the FIFO
# words share a kind with other crossings and are told apart by name. A FIFO
# word register that synthesis renamed is known by the crossing memory that
# launches it.
KIND_RULES = {"sync": "Level", "bundle": "Bundle", "gray": "Gray pointer", "reset": "Reset",
              "start": "Start sequence"}
NAMED_RULES = [("sync", "to_register", re.compile(r"(^|\.)alignment\.capture$"), "Marker"),
               ("bundle", "to_register", re.compile(r"(^|\.)crossing\.read_word$"), "FIFO word"),
               ("bundle", "from_cell", re.compile(r"(^|\.)crossing\.memory\."), "FIFO word")]
RULE_NAMES = set(KIND_RULES.values()) | {rule for _, _, _, rule in NAMED_RULES}

# The sampling edge is placed at least 12 phase steps (2.03 ns) from the marker edge
MARKER_LIMIT_NS = 2.0

CELL_SUFFIX = re.compile(r"(_TRELLIS_FF_Q(_\d+)?|\$tr_io\$IOL)$")
MADE_UP_NAME = re.compile(r"\$|_(TRELLIS_FF|TRELLIS_DPR16X4|TRELLIS_RAMW|LUT4|CCU2C|PFUMX|L6MUX21|"
                          r"MULT18X18D|DP16KD)_")

# PA enables and the I/O cells that must hold their last register
ENABLE_PORT = "pa_en"
ENABLE_COUNT = 8
ENABLE_CLOCK = "clk_conv"
IO_LOGIC = {"IOLOGIC", "SIOLOGIC"}


def normalize(net):
    net = re.sub(r"^(posedge|negedge) ", "", net)
    net = re.sub(r"^\$glbnet\$", "", net)
    net = re.sub(r"\$TRELLIS_IO_IN$", "", net)
    return net


def constraints(log):
    derived = {}
    for match in re.finditer(r"(?:Derived frequency constraint of|constraining clock net) "
                             r"(?:([\d.]+) MHz for net (\S+)|'([^']+)' to ([\d.]+) MHz)", log):
        if match.group(2):
            derived[match.group(2)] = float(match.group(1))
        else:
            derived[match.group(3)] = float(match.group(4))
    return derived


def load_clocks(path):
    clocks = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, target, kind, nets = line.split()
        clocks.append({"name": name, "target": float(target), "kind": kind,
                       "nets": nets.split(",")})
    return clocks


def load_timing(path):
    try:
        timing = json.load(open(path))
    except (OSError, ValueError) as error:
        return None, f"post-route check {path} unreadable: {error}"
    if timing.get("error") or not timing.get("complete"):
        reason = (timing.get("error") or "incomplete").strip().splitlines()[-1]
        return None, f"post-route check did not complete: {reason}"
    return timing, None


def check_hold(timing, clocks, verdict):
    domains = timing.get("domains", {})
    print(f"  clock skew {timing['skew_ns']} ns, {timing['skew_source']}")
    fallbacks = timing.get("route_fallbacks")
    verdict(fallbacks == 0, f"routed delay found for every timed sink ({fallbacks} without)")
    for clock in clocks:
        if clock["kind"] == "edge":
            print(f"  {clock['name']:<10} edge clock, gearing not timed")
            continue
        nets = [net for net in clock["nets"] if net in domains]
        verdict(bool(nets), f"{clock['name']:<10} in the post-route check"
                            + (f" (net {nets[0]})" if nets else " (missing)"))
    slacks = [domain["worst_hold_slack_ns"] for domain in domains.values()
              if domain["worst_hold_slack_ns"] is not None]
    if slacks:
        print(f"  the worst slack allows a clock skew of up to {min(slacks) + timing['skew_ns']:.3f} ns")
    for name, domain in sorted(domains.items()):
        slack = domain["worst_hold_slack_ns"]
        if slack is None:
            verdict(True, f"hold {name:<12} no register-to-register paths")
            continue
        path = domain["worst_path"]
        verdict(slack >= 0, f"hold {name:<12} worst slack {slack:7.3f} ns over "
                            f"{domain['hold_endpoints']} endpoints ({path['from']} -> {path['to']}.{path['pin']})")


def base_name(name):
    return re.sub(r"(\[\d+\])+$", "", CELL_SUFFIX.sub("", name))


def crossing_rule(row):
    for kind, field, pattern, rule in NAMED_RULES:
        if row["kind"] == kind and pattern.search(base_name(row[field])):
            return rule
    return KIND_RULES.get(row["kind"])


def destination(row):
    """Destination register without bit index or synchronizer stage."""
    name = base_name(row["to_register"])
    if MADE_UP_NAME.search(name):
        return f"renamed, found by {row['rule']}"
    return re.sub(r"\.stage$", "", name)


def crossing_limit(rule, source, target, periods):
    """Bound in ns of one crossing rule, or the domain that has no period."""
    if rule == "Marker":
        return MARKER_LIMIT_NS, None
    domain = source if rule == "Start sequence" else target
    if domain not in periods:
        return None, domain
    return periods[domain], None


def check_crossings(timing, periods, table_path, verdict):
    verdict("crossings" in timing, "post-route check has a crossing section")
    crossings = timing.get("crossings", [])
    with open(table_path, "w") as table:
        table.write(f"{'from':<12} {'to':<12} {'kind':<15} {'found by':<12} {'rule':<14} {'max ns':>7} "
                    f"{'min ns':>7}  register.pin  (launching cell)\n")
        for row in crossings:
            table.write(f"{row['from_domain']:<12} {row['to_domain']:<12} {row['kind']:<15} "
                        f"{row['rule']:<12} {crossing_rule(row) or 'none':<14} {row['max_delay_ns']:7.3f} "
                        f"{row['min_delay_ns']:7.3f}  {row['to_register']}.{row['to_pin']}  "
                        f"({row['from_cell']})\n")
    print(f"  {len(crossings)} crossing endpoints, listed in {table_path}")

    # every crossing must land in a synchronizer or a bundle
    unsafe = [row for row in crossings if row["kind"] == "unsynchronized"]
    verdict(not unsafe, f"crossings into unsynchronized registers: {len(unsafe)}")
    for row in unsafe[:SHOWN_FAILURES]:
        print(f"      {row['from_domain']} -> {row['to_domain']}  {row['to_register']}.{row['to_pin']}  "
              f"from {row['from_cell']}")

    # hold every synchronized crossing to the bound of its rule
    print("  worst routed delay into each destination register (endpoints) against the bound of its rule")
    bounded = {}
    for row in crossings:
        if row["kind"] == "unsynchronized":
            continue
        rule = crossing_rule(row)
        key = (rule or row["kind"], row["from_domain"], row["to_domain"], destination(row))
        bounded.setdefault(key, []).append(row)
    for (rule, source, target, register), rows in sorted(bounded.items()):
        worst = max(rows, key=lambda row: row["max_delay_ns"])
        label = f"{rule:<14} {source} -> {target}  {register} ({len(rows)})"
        if rule not in RULE_NAMES:
            verdict(False, f"{label}: kind {rule} has no rule in the clock and reset plan")
            continue
        limit, missing = crossing_limit(rule, source, target, periods)
        if missing:
            verdict(False, f"{label}: no clock target for {missing}")
            continue
        verdict(worst["max_delay_ns"] < limit,
                f"{label}  worst {worst['max_delay_ns']:.3f} ns, bound {limit:.3f} ns")

        # Gray pointer bits must also arrive within one write-clock period of each other
        if rule == "Gray pointer":
            spread = worst["max_delay_ns"] - min(row["min_delay_ns"] for row in rows)
            spread_limit = periods.get(source, 0.0)
            verdict(spread < spread_limit,
                    f"{label}  spread {spread:.3f} ns, bound {spread_limit:.3f} ns")


def check_enables(path, clocks, verdict):
    """Each PA enable must leave from the output register of its own I/O cell."""
    try:
        design = json.load(open(path))
    except (OSError, ValueError) as error:
        verdict(False, f"routed design {path} unreadable: {error}")
        return
    modules = [module for module in design.get("modules", {}).values()
               if ENABLE_PORT in module.get("ports", {})]
    if len(modules) != 1:
        verdict(False, f"port {ENABLE_PORT} found in {len(modules)} modules of {path}, expected 1")
        return
    module = modules[0]
    cells = module.get("cells", {})
    bits = module["ports"][ENABLE_PORT]["bits"]
    verdict(len(bits) == ENABLE_COUNT, f"{ENABLE_PORT} has {len(bits)} bits (expected {ENABLE_COUNT})")

    # index net drivers, pads and net names by bit
    drivers, pads, names = {}, {}, {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, net in cell.get("connections", {}).items():
            if directions.get(port) == "output":
                for bit in net:
                    drivers[bit] = (name, port)
            if cell["type"] == "TRELLIS_IO" and port == "B" and net:
                pads[net[0]] = name
    for name, net in module.get("netnames", {}).items():
        for bit in net.get("bits", []):
            names.setdefault(bit, []).append(normalize(name))
    clock_nets = next((clock["nets"] for clock in clocks if clock["name"] == ENABLE_CLOCK), [ENABLE_CLOCK])

    for index, bit in enumerate(bits):
        label = f"{ENABLE_PORT}[{index}]"
        pad_name = pads.get(bit)
        if pad_name is None:
            verdict(False, f"{label} has no I/O cell")
            continue
        pad = cells[pad_name]
        data = pad["connections"].get("IOLDO") or pad["connections"].get("I") or []
        driver_name, driver_port = drivers.get(data[0], (None, None)) if data else (None, None)
        driver = cells.get(driver_name, {})
        where = driver.get("attributes", {}).get("NEXTPNR_BEL", "no location")
        if driver.get("type") not in IO_LOGIC or driver_port != "IOLDO":
            verdict(False, f"{label} driven by {driver_name} ({driver.get('type')} at {where}), "
                           f"not by the output register of its I/O cell")
            continue
        parameters = {key: str(value).strip() for key, value in driver.get("parameters", {}).items()}
        registered = (parameters.get("MODE") == "IREG_OREG"
                      and parameters.get("OUTREG.OUTREGMODE") == "FF"
                      and str(pad.get("parameters", {}).get("DATAMUX_OREG", "")).strip() == "IOLDO")
        clock = driver["connections"].get("CLK") or []
        clock_names = names.get(clock[0], []) if clock else []
        clocked = any(net in clock_nets for net in clock_names)
        verdict(registered and clocked,
                f"{label} in the output register of {driver_name} at {where}"
                + ("" if registered else f" (mode {parameters.get('MODE')}, "
                                         f"OUTREGMODE {parameters.get('OUTREG.OUTREGMODE')})")
                + f", clock {clock_names[0] if clock_names else 'none'}"
                + ("" if clocked else f" (expected {ENABLE_CLOCK})"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report")
    parser.add_argument("--log", required=True)
    parser.add_argument("--clocks")
    parser.add_argument("--freq", type=float, help="out-of-context target for every clock")
    parser.add_argument("--constraints-only", action="store_true",
                        help="check the clock constraints of a pack log")
    parser.add_argument("--timing", help="hold and crossing JSON written by timing_post_route.py")
    parser.add_argument("--routed", help="routed design written by nextpnr, for the PA enable check")
    parser.add_argument("--paths", type=int, default=3)
    args = parser.parse_args()
    if not args.clocks and args.freq is None:
        parser.error("give --clocks or --freq")
    if not args.constraints_only and not args.report:
        parser.error("give --report")

    passed = failed = 0

    def verdict(ok, text):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
        print(f"{'PASS' if ok else 'FAIL'}  {text}")

    # check only the constraints of a pack log
    if args.constraints_only:
        try:
            derived = constraints(open(args.log).read())
        except OSError as error:
            derived = {}
            verdict(False, f"log {args.log} unreadable: {error}")
        for clock in load_clocks(args.clocks):
            nets = [net for net in clock["nets"] if net in derived]
            if nets:
                value = derived[nets[0]]
                verdict(value >= clock["target"] - 0.05,
                        f"{clock['name']:<10} target {clock['target']:7.2f} MHz  constraint "
                        f"{value:7.2f} MHz  (net {nets[0]})")
            else:
                verdict(False, f"{clock['name']:<10} target {clock['target']:7.2f} MHz  no constraint found")
        print(f"\n{passed} passed, {failed} failed")
        return 1 if failed else 0

    # load the report and log
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        report = {}
        verdict(False, f"report {args.report} unreadable: {error}")
    try:
        log = open(args.log).read()
    except OSError as error:
        log = ""
        verdict(False, f"log {args.log} unreadable: {error}")

    for section in ("fmax", "utilization", "critical_paths"):
        verdict(section in report, f"report section {section}")
    verdict("Max frequency for clock" in log, "log has the Fmax section")
    verdict("Program finished normally" in log, "nextpnr finished normally")
    errors = [line for line in log.splitlines() if line.startswith("ERROR")]
    verdict(not errors, f"log has no ERROR line ({len(errors)} found)")
    for line in errors[:5]:
        print(f"      {line}")

    # utilization
    utilization = report.get("utilization", {})
    print("\nUtilization")
    for cell in DEVICE_CELLS:
        if cell in utilization:
            used = utilization[cell]["used"]
            available = utilization[cell]["available"]
            print(f"  {cell:<14} {used:>7} / {available:<7} {100.0 * used / max(available, 1):5.1f} %")

    # clocks against their targets
    print("\nClocks")
    fmax = {normalize(net): value for net, value in report.get("fmax", {}).items()}
    if args.freq is not None:
        clocks = [{"name": net, "target": args.freq, "kind": "fabric", "nets": [net]} for net in fmax]
        verdict(bool(fmax), "at least one clock timed")
    else:
        clocks = load_clocks(args.clocks)
    derived = constraints(log)
    claimed = set()
    for clock in clocks:
        nets = [net for net in clock["nets"] if net in fmax]
        claimed.update(nets)
        constraint_nets = [net for net in clock["nets"] if net in derived]
        if nets:
            entry = fmax[nets[0]]
            achieved, constraint = entry["achieved"], entry["constraint"]
            ok = achieved >= clock["target"] and constraint >= clock["target"] - 0.05
            verdict(ok, f"{clock['name']:<10} target {clock['target']:7.2f} MHz  constraint "
                        f"{constraint:7.2f}  achieved {achieved:7.2f} MHz  (net {nets[0]})")
        elif clock["kind"] == "edge" and constraint_nets:
            constraint = derived[constraint_nets[0]]
            # Edge clocks reach only the IOLOGIC gearing, which nextpnr does not time.
            verdict(constraint >= clock["target"] - 0.05,
                    f"{clock['name']:<10} target {clock['target']:7.2f} MHz  constraint "
                    f"{constraint:7.2f}  no timed register paths  (net {constraint_nets[0]})")
        else:
            verdict(False, f"{clock['name']:<10} target {clock['target']:7.2f} MHz  missing from the report")
    for net in sorted(set(fmax) - claimed):
        verdict(False, f"unknown clock net {net} at {fmax[net]['achieved']:.2f} MHz (not in the clock table)")

    # cross-domain delays
    crossings = re.findall(r"Max delay (.+?)\s*->\s*(.+?)\s*:\s*([\d.]+) ns", log)
    if crossings:
        print("\nCross-domain and IO maximum delays (last report)")
        seen = {}
        for source, sink, delay in crossings:
            seen[(normalize(source), normalize(sink))] = delay
        for (source, sink), delay in sorted(seen.items()):
            print(f"  {source:<24} -> {sink:<24} {delay:>7} ns")

    # hold
    print("\nHold")
    count = re.search(r"(\d+) Hold/min time violations", log)
    violations = int(count.group(1)) if count else 0
    print(f"  {violations} hold violations listed in the log")
    if args.timing:
        verdict(violations == 0, f"hold violations listed by nextpnr ({violations})")
        timing, problem = load_timing(args.timing)
        if problem:
            verdict(False, problem)
        else:
            check_hold(timing, clocks, verdict)
            periods = {}
            for clock in clocks:
                for net in clock["nets"]:
                    periods[net] = 1000.0 / clock["target"]
            print("\nClock crossings")
            table_path = os.path.join(os.path.dirname(args.timing) or ".", "crossings.txt")
            check_crossings(timing, periods, table_path, verdict)
    elif args.freq is None:
        verdict(False, f"hold {HOLD_NOTE}")
    else:
        verdict(violations == 0, f"hold violations listed ({violations}); hold itself is {HOLD_NOTE}")

    # PA enables in their I/O cells
    if args.freq is None:
        print("\nPA enables")
        if args.routed:
            check_enables(args.routed, clocks, verdict)
        else:
            verdict(False, "PA enables not checked: no routed design given (--routed)")

    # worst paths
    print("\nWorst paths")
    paths = [(sum(step.get("delay", 0.0) for step in path.get("path", [])), path)
             for path in report.get("critical_paths", [])]
    for total, path in sorted(paths, key=lambda item: -item[0])[:args.paths]:
        steps = path.get("path", [])
        start = steps[0]["from"]["cell"] if steps else "?"
        end = steps[-1]["to"]["cell"] if steps else "?"
        print(f"  {normalize(path['from'])} -> {normalize(path['to'])}: {total:.2f} ns, "
              f"{len(steps)} steps, {start} -> {end}")

    print(f"\n{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
