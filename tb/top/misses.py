#!/usr/bin/env python3
"""Verdict of one top-level run against the listed misses."""

import argparse
import re
import sys

PASS, MISS, FAIL = 0, 2, 1


def listed_checks(path, test):
    checks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not all(field.strip() for field in fields):
                raise ValueError(f"{path}:{number}: expected test, check and reason separated by tabs")
            if fields[0] == test:
                checks[fields[1]] = fields[2]
    return checks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--misses", required=True, help="known_misses.txt")
    parser.add_argument("--status", type=int, required=True, help="exit status of the run")
    parser.add_argument("test")
    parser.add_argument("log")
    args = parser.parse_args()

    try:
        listed = listed_checks(args.misses, args.test)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return FAIL

    # Final count and the failures by check
    lines = open(args.log, errors="replace").read().splitlines()
    verdict = re.fullmatch(r"(\d+) passed, (\d+) failed", lines[-1]) if lines else None
    failed = {}
    for line in lines:
        match = re.fullmatch(r"check failed: (\S+) (\d+)", line)
        if match:
            failed[match.group(1)] = int(match.group(2))
    if not verdict or int(verdict.group(1)) == 0:
        print("FAIL the run ended without its count of checks")
        return FAIL
    total = int(verdict.group(2))
    if total != sum(failed.values()):
        failed["-"] = failed.get("-", 0) + total - sum(failed.values())

    if total == 0 and args.status == 0 and not listed:
        print("PASS")
        return PASS
    if total == 0 and args.status != 0:
        print(f"FAIL exit status {args.status} with no failed check")
        return FAIL

    # Every failure must be a listed check, and every listed check must fail
    beyond = sorted(check for check in failed if check not in listed)
    passing = sorted(check for check in listed if check not in failed)
    reasons = []
    if beyond:
        reasons.append("failed checks beyond the listed misses: "
                       + ", ".join(f"{check} ({failed[check]})" for check in beyond))
    if passing:
        reasons.append("listed misses that pass, remove them from known_misses.txt: " + ", ".join(passing))
    if reasons:
        print("FAIL " + "; ".join(reasons))
        return FAIL
    print("MISS " + "; ".join(f"{check}: {listed[check]}" for check in sorted(listed)))
    return MISS


if __name__ == "__main__":
    sys.exit(main())
