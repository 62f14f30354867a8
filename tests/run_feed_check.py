#!/usr/bin/env python3
# Feed check cases: the planted merge must fail, the kept copy must pass
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SOURCE = os.path.join(ROOT, "tests", "cases", "feed_check", "feed_merge.sv")
OUT_DIR = os.path.join(ROOT, os.environ.get("BUILD", "build"), "feed_check")
CHECK = os.path.join(ROOT, "scripts", "check_feed.py")

# name, macro, whether the check must pass, a text its failure must print
CASES = [
    ("monitor merged into a branch copy", None, False, "feed_word: 3 connections outside the branch"),
    ("monitor kept apart", "KEEP_MONITOR", True, "PASS  feed_word"),
    ("netlist missing", "absent", False, "unreadable"),
]


def run_case(name, macro, must_pass, text):
    netlist = os.path.join(OUT_DIR, name.replace(" ", "_") + ".json")
    if os.path.exists(netlist):
        os.remove(netlist)
    if macro != "absent":
        define = f"-D {macro} " if macro else ""
        script = f"read_slang {define}{SOURCE} --top feed_top; synth_ecp5 -top feed_top -json {netlist}"
        synth = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if synth.returncode != 0:
            print(f"FAIL  {name}: yosys failed\n{synth.stdout}{synth.stderr}")
            return False
    check = subprocess.run([sys.executable, CHECK, "--json", netlist, "--top", "feed_top"],
                           capture_output=True, text=True)
    output = check.stdout + check.stderr
    ok = (check.returncode == 0) == must_pass and text in output
    print(f"{'PASS' if ok else 'FAIL'}  {name}: check exit {check.returncode}, "
          f"{'expected' if ok else 'not the expected'} result")
    if not ok:
        print(output)
    return ok


def main():
    os.makedirs(OUT_DIR, exist_ok=True)
    results = [run_case(*case) for case in CASES]
    passed = sum(results)
    print(f"\n{passed} passed, {len(results) - passed} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
