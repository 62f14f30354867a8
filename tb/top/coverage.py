#!/usr/bin/env python3
"""Line coverage of the RTL from a merged lcov file."""

import argparse
import os
import re
import sys

# A declaration's start value runs at time 0 in every simulation, so its line
# is left out of the count.
DECLARATION = re.compile(r"^\s*(\(\*.*\*\)\s*)?((input|output)\s+)?(logic|[A-Za-z_]\w*_t)\b[^;(]*=")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("info", help="lcov file written by verilator_coverage --write-info")
    parser.add_argument("--under", default="rtl", help="count only files in this folder")
    args = parser.parse_args()

    files = {}
    sources = {}
    current = None
    with open(args.info) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("SF:"):
                path = os.path.normpath(line[3:])
                parts = path.split(os.sep)
                current = path if args.under in parts[:-1] else None
                if current is not None and current not in files:
                    if not os.path.isfile(current):
                        print(f"coverage: {current} is missing")
                        return 1
                    files[current] = {}
                    sources[current] = open(current).read().split("\n")
            elif line.startswith("DA:") and current is not None:
                number, count = line[3:].split(",")[:2]
                if DECLARATION.match(sources[current][int(number) - 1]):
                    continue
                lines = files[current]
                lines[number] = max(lines.get(number, 0), int(count))

    if not files:
        print(f"coverage: no file under {args.under}/ in {args.info}")
        return 1

    hit_total = 0
    line_total = 0
    print(f"{'file':32} {'lines':>6} {'hit':>6} {'cover':>7}")
    for path in sorted(files):
        lines = files[path]
        hit = sum(1 for count in lines.values() if count > 0)
        hit_total += hit
        line_total += len(lines)
        share = 100.0 * hit / len(lines) if lines else 100.0
        print(f"{os.path.basename(path):32} {len(lines):6} {hit:6} {share:6.1f}%")
    share = 100.0 * hit_total / line_total
    print(f"line coverage of {args.under}/: {share:.1f}% ({hit_total} of {line_total} lines)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
