#!/usr/bin/env python3
# Planted-fault check
import argparse
import concurrent.futures
import glob
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join("tests", "mutations.tsv")
HEADER = "# file\tline\toriginal\toperator\tmutated\tcheck\tnote\n"
CHECKS = ("lint", "unit", "top", "synth", "pack", "pins")
FLOW_FILES = ("Makefile", "flow/*.sh")


def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t")


def unescape(text):
    return re.sub(r"\\(.)", lambda match: "\t" if match.group(1) == "t" else match.group(1), text)


def read_table(path):
    rows = []
    if not os.path.exists(path):
        return rows
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        fields += [""] * (7 - len(fields))
        rows.append({"file": fields[0], "line": int(fields[1]), "original": unescape(fields[2]),
                     "operator": fields[3], "mutated": unescape(fields[4]), "check": fields[5],
                     "note": unescape(fields[6])})
    return rows


def write_rows(path, rows):
    new_file = not os.path.exists(path)
    with open(path, "a") as table:
        if new_file:
            table.write(HEADER)
        for row in rows:
            table.write("\t".join([row["file"], str(row["line"]), escape(row["original"]),
                                   row["operator"], escape(row["mutated"]), row["check"],
                                   escape(row["note"])]) + "\n")


# RTL operators

def matching_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return -1


def invert_condition(line):
    match = re.search(r"\b(if|while)\s*\(", line)
    if not match:
        return None
    start = match.end() - 1
    end = matching_paren(line, start)
    if end < 0:
        return None
    return line[:start] + "(!" + line[start:end + 1] + ")" + line[end + 1:]


def swap_ternary(line):
    question = line.find("?")
    if question < 0 or "'?" in line:
        return None
    depth = 0
    colon = finish = -1
    for index in range(question + 1, len(line)):
        character = line[index]
        if character in "([{":
            depth += 1
        elif character in ")]}":
            if depth == 0:
                finish = index
                break
            depth -= 1
        elif character == ":" and depth == 0 and colon < 0:
            colon = index
        elif character in ";," and depth == 0:
            finish = index
            break
    if colon < 0:
        return None
    if finish < 0:
        finish = len(line.rstrip())
    if_true = line[question + 1:colon].strip()
    if_false = line[colon + 1:finish].strip()
    if not if_true or not if_false or if_true == if_false:
        return None
    return f"{line[:question + 1]} {if_false} : {if_true}{line[finish:]}"


def constant_by_one(line):
    match = re.search(r"(\d+)'([dh])([0-9a-fA-F_]+)", line)
    if match:
        width, base, digits = int(match.group(1)), match.group(2), match.group(3).replace("_", "")
        value = (int(digits, 10 if base == "d" else 16) + 1) % (1 << width)
        text = f"{width}'{base}{value if base == 'd' else format(value, 'x')}"
        return line[:match.start()] + text + line[match.end():]
    match = re.search(r"(==|!=|<=|>=|<|>)\s*(\d+)\b(?!')", line)
    if match:
        return line[:match.start(2)] + str(int(match.group(2)) + 1) + line[match.end(2):]
    return None


def plus_to_minus(line):
    match = re.search(r"(?<=[\w)\]\s])\+(?![+:=])", line.split("//")[0])
    if not match:
        return None
    return line[:match.start()] + "-" + line[match.end():]


def drop_reset(line):
    match = re.search(r"\bif\s*\(\s*(rst\w*|!\s*rst\w*_n)\s*\)", line)
    if match:
        return line[:match.start(1)] + "1'b0" + line[match.end(1):]
    match = re.search(r"\s*(\|\||\|)\s*rst\w*\b", line) or re.search(r"\brst\w*\s*(\|\||\|)\s*", line)
    if match:
        return line[:match.start()] + line[match.end():]
    return None


def drop_start(line):
    if not re.match(r"\s*(?:\(\*.*\*\)\s*)?(?:output\s+)?(?:logic|\w+_t)\b", line):
        return None
    code = line.split("//")[0]
    equals = code.find(" = ")
    if equals < 0:
        return None
    depth = 0
    for index in range(equals + 3, len(code)):
        character = code[index]
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        elif character in ",;" and depth == 0:
            return line[:equals] + line[index:]
    return line[:equals] + line[len(code.rstrip()):]


RTL_OPERATORS = {
    "invert-condition": invert_condition,
    "swap-ternary": swap_ternary,
    "constant-by-one": constant_by_one,
    "plus-to-minus": plus_to_minus,
    "drop-reset": drop_reset,
    "drop-start": drop_start,
}


# constraint and flow operators

def change_frequency(line):
    match = re.search(r"(FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)([\d.]+)(\s*MHz)", line, re.I)
    if not match:
        return None
    value = float(match.group(2)) * 0.9
    return line[:match.start(2)] + f"{value:.2f}" + line[match.end(2):]


def change_io_type(line):
    match = re.search(r"IO_TYPE=(\w+)", line)
    if not match:
        return None
    swap = {"LVDS": "LVCMOS25", "LVDS25E": "LVDS", "LVCMOS33": "LVCMOS25"}
    return line[:match.start(1)] + swap.get(match.group(1), "LVCMOS33") + line[match.end(1):]


def locate_site(line):
    match = re.search(r"LOCATE\s+COMP\s+\"[^\"]+\"\s+SITE\s+\"([^\"]+)\"", line)
    return match


def drop_constraint_file(line):
    if line.lstrip().startswith("#"):
        return None
    files = re.findall(r"\S+\.lpf", line)
    if len(files) < 2:
        return None
    dropped = files[0]
    return re.sub(r"\s*" + re.escape(dropped), "", line, count=1)


CONSTRAINT_OPERATORS = {
    "change-frequency": change_frequency,
    "change-io-type": change_io_type,
}


def candidates(path, operators):
    found = []
    for number, line in enumerate(open(os.path.join(ROOT, path)), 1):
        text = line.rstrip("\n")
        if text.lstrip().startswith(("//", "#")):
            continue
        for name, operator in operators.items():
            mutated = operator(text)
            if mutated is not None and mutated != text:
                found.append((number, text, name, mutated))
    return found


def draw(args):
    table_path = os.path.join(ROOT, TABLE)
    existing = read_table(table_path)
    generator = random.Random(args.seed if args.seed is not None else 1000 + len(existing))
    taken = {(row["file"], row["original"]) for row in existing}

    rtl = sorted(os.path.relpath(path, ROOT) for path in glob.glob(os.path.join(ROOT, "rtl", "*.sv")))
    lpf = sorted(os.path.relpath(path, ROOT)
                 for path in glob.glob(os.path.join(ROOT, "constraints", "*.lpf")))
    flow = sorted(os.path.relpath(path, ROOT) for pattern in FLOW_FILES
                  for path in glob.glob(os.path.join(ROOT, pattern)))

    # pool of constraint and flow faults
    setting_pool = []
    for path in lpf:
        for number, text, name, mutated in candidates(path, CONSTRAINT_OPERATORS):
            check = "pack" if name == "change-frequency" else "pins"
            setting_pool.append((path, number, text, name, mutated, check, ""))
        sites = [(number, line.rstrip("\n")) for number, line in
                 enumerate(open(os.path.join(ROOT, path)), 1) if locate_site(line)]
        for number, text in sites:
            partners = [entry for entry in sites if locate_site(entry[1]).group(1) != locate_site(text).group(1)]
            if partners:
                partner = generator.choice(partners)[1]
                own, other = locate_site(text), locate_site(partner)
                mutated = text[:own.start(1)] + other.group(1) + text[own.end(1):]
                partner_mutated = partner[:other.start(1)] + own.group(1) + partner[other.end(1):]
                setting_pool.append((path, number, text, "swap-locate", mutated, "pins",
                                     f"partner\t{partner}\t{partner_mutated}"))
    for path in flow:
        for number, line in enumerate(open(os.path.join(ROOT, path)), 1):
            mutated = drop_constraint_file(line.rstrip("\n"))
            if mutated:
                setting_pool.append((path, number, line.rstrip("\n"), "drop-constraint-file", mutated,
                                     "pack", ""))

    # pool of logic faults
    logic_pool = []
    for path in rtl:
        # the branch unit, the observation receiver, the capture and the LMS
        # engine have unit testbenches, every other file is exercised by the
        # top-level testbench
        unit_prefixes = ("branch_", "obs_", "capture", "lms_")
        check = "unit" if os.path.basename(path).startswith(unit_prefixes) else "top"
        for number, text, name, mutated in candidates(path, RTL_OPERATORS):
            # a missing start value is caught by the lint stage, not by a simulation
            row_check = "lint" if name == "drop-start" else check
            logic_pool.append((path, number, text, name, mutated, row_check, ""))

    # draw, starting with a setting fault if the table has none
    # One draw in three goes to constraints and flow, the rest to RTL.
    needs_setting = not any(row["file"].endswith(".lpf") or row["file"] in flow for row in existing)
    rows = []
    for index in range(args.count):
        use_setting = (needs_setting and index == 0) or generator.random() < 1 / 3
        pool = setting_pool if use_setting or not logic_pool else logic_pool
        pool = [entry for entry in pool if (entry[0], entry[2]) not in taken]
        if not pool:
            sys.exit("mutate: no line left to draw from")
        # pick a file first so that small files are not crowded out
        path = generator.choice(sorted({entry[0] for entry in pool}))
        entry = generator.choice([entry for entry in pool if entry[0] == path])
        taken.add((entry[0], entry[2]))
        row = {"file": entry[0], "line": entry[1], "original": entry[2], "operator": entry[3],
               "mutated": entry[4], "check": entry[5], "note": entry[6]}
        rows.append(row)
        print(f"drew {row['file']}:{row['line']} {row['operator']} -> check {row['check']}")
        print(f"    - {row['original'].strip()}")
        print(f"    + {row['mutated'].strip()}")
    write_rows(table_path, rows)
    print(f"mutate: appended {len(rows)} rows to {TABLE}")
    return 0


def apply_line(lines, original, mutated, hint):
    matches = [index for index, line in enumerate(lines) if line.rstrip("\n") == original]
    if not matches:
        return False
    index = min(matches, key=lambda position: abs(position + 1 - hint))
    lines[index] = mutated + "\n"
    return True


def copy_tree(folder):
    if os.path.exists(folder):
        shutil.rmtree(folder)
    shutil.copytree(ROOT, folder, symlinks=True,
                    ignore=lambda directory, names: [name for name in names
                                                     if directory == ROOT and name in ("build", ".git")])
    os.makedirs(os.path.join(folder, "build"), exist_ok=True)


def run_check(folder, check):
    with open(os.path.join(folder, "check.log"), "w") as log:
        result = subprocess.run(["make", "--no-print-directory", "-C", folder, f"check-{check}"],
                                stdout=log, stderr=subprocess.STDOUT)
    return result.returncode == 0


def run_baseline(check):
    # A check that fails on the unmutated tree would catch every fault, so it
    # must pass there first.
    folder = os.path.join(ROOT, "build", "mutants", f"baseline-{check}")
    copy_tree(folder)
    return run_check(folder, check)


def run_row(number, row):
    folder = os.path.join(ROOT, "build", "mutants", str(number))
    label = f"row {number} {row['file']}:{row['line']} {row['operator']} ({row['check']})"

    # copy the tree without build output or git data
    copy_tree(folder)

    # plant the fault where the original text now sits
    target = os.path.join(folder, row["file"])
    if not os.path.exists(target):
        return False, f"{label}: STALE, {row['file']} no longer exists"
    lines = open(target).readlines()
    if not apply_line(lines, row["original"], row["mutated"], row["line"]):
        return False, f"{label}: STALE, original line not found, rewrite this row"
    if row["note"].startswith("partner\t"):
        _, partner, partner_mutated = row["note"].split("\t")
        if not apply_line(lines, partner, partner_mutated, row["line"]):
            return False, f"{label}: STALE, partner line not found, rewrite this row"
    open(target, "w").writelines(lines)

    # the named check must fail on the mutant
    if not run_check(folder, row["check"]):
        return True, f"{label}: caught"
    return False, f"{label}: NOT caught, see build/mutants/{number}/check.log"


def run(args):
    table_path = os.path.join(ROOT, TABLE)
    if not os.path.exists(table_path):
        print(f"mutate: {TABLE} is absent, draw and commit the table first")
        print("0 passed, 1 failed")
        return 1
    rows = read_table(table_path)
    active = [(number, row) for number, row in enumerate(rows, 1)
              if not row["note"].startswith("equivalent")]
    for number, row in enumerate(rows, 1):
        if row["note"].startswith("equivalent"):
            print(f"row {number} {row['file']}:{row['line']} {row['operator']}: listed as equivalent, not run")
    passed = failed = 0
    active_all = list(active)
    settings = [row for _, row in active if not row["file"].startswith("rtl/")]
    if len(active) < 3 or not settings:
        print(f"mutate: the table needs at least three active rows, one in constraints or flow "
              f"(has {len(active)}, {len(settings)} of them settings)")
        failed += 1
    unknown = sorted({row["check"] for _, row in active} - set(CHECKS))
    if unknown:
        print(f"mutate: unknown checks {', '.join(unknown)}")
        failed += 1
    checks = sorted({row["check"] for _, row in active} & set(CHECKS))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        baseline = dict(zip(checks, pool.map(run_baseline, checks)))
    for check, ok in baseline.items():
        print(f"baseline check-{check} on the unmutated tree: {'passes' if ok else 'FAILS'}")
    active = [(number, row) for number, row in active if baseline.get(row["check"])]
    failed += sum(1 for _, row in active_all if not baseline.get(row["check"], False))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_row, number, row) for number, row in active]
        for future in futures:
            ok, message = future.result()
            print(message, flush=True)
            passed += ok
            failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--seed", type=int)
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    os.chdir(ROOT)
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
