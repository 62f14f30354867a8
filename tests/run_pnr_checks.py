#!/usr/bin/env python3
# Place-and-route check cases
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases", "pnr_checks")
OUT_DIR = os.path.join(ROOT, os.environ.get("BUILD", "build"), "pnr_checks")

# Each planted case must fail on exactly the lines named here.
CASES = [
    ("clean run", "post_route.json", "routed.json", []),
    ("marker late", "post_route_marker_late.json", "routed.json",
     ["Marker         clk_bb -> clk_conv  alignment.capture (1)  worst 2.350 ns, bound 2.000 ns"]),
    ("level late", "post_route_level_late.json", "routed.json",
     ["Level          clk_hk -> clk_bb  sync_armed (1)  worst 8.612 ns, bound 8.138 ns"]),
    ("reset late", "post_route_reset_late.json", "routed.json",
     ["Reset          clk_hk -> clk_conv  conv_transmitter.clear_sync (1)  worst 8.904 ns, bound 8.138 ns"]),
    ("enable in fabric", "post_route.json", "routed_enable_in_fabric.json",
     ["pa_en[5] driven by conv_transmitter.en_pin_TRELLIS_FF_Q_5 (TRELLIS_FF at X80/Y2/SLICEA.FF1)"]),
    ("routed design missing", "post_route.json", "absent.json",
     ["routed design"]),
]


def run_case(name, timing, routed, expected):
    # Copy the inputs, because the check writes its crossing table next to them
    folder = os.path.join(OUT_DIR, name.replace(" ", "_"))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for file_name in (timing, "report.json", "pnr_log.txt", routed):
        source = os.path.join(CASES_DIR, file_name)
        if os.path.exists(source):
            shutil.copy(source, folder)

    command = [sys.executable, os.path.join(ROOT, "scripts", "pnr_report.py"),
               "--report", os.path.join(folder, "report.json"),
               "--log", os.path.join(folder, "pnr_log.txt"),
               "--clocks", os.path.join(ROOT, "flow", "clocks.tsv"),
               "--timing", os.path.join(folder, timing),
               "--routed", os.path.join(folder, routed)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    with open(os.path.join(folder, "summary.txt"), "w") as summary:
        summary.write(result.stdout + result.stderr)

    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    unexpected = [line for line in failures if not any(text in line for text in expected)]
    missed = [text for text in expected if not any(text in line for line in failures)]
    status_ok = (result.returncode != 0) == bool(expected)
    ok = status_ok and not unexpected and not missed and not result.stderr
    print(f"{'PASS' if ok else 'FAIL'}  {name}: exit {result.returncode}, {len(failures)} failing lines")
    for line in failures:
        print(f"      {line}")
    for text in missed:
        print(f"      expected a failing line with: {text}")
    if result.stderr:
        print(result.stderr)
    return ok


def main():
    print(f"pnr checks: {len(CASES)} cases from {os.path.relpath(CASES_DIR, ROOT)}, output in {OUT_DIR}")
    passed = sum(run_case(*case) for case in CASES)
    print(f"\n{passed} passed, {len(CASES) - passed} failed")
    return 0 if passed == len(CASES) else 1


if __name__ == "__main__":
    sys.exit(main())
