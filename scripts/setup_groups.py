#!/usr/bin/env python3
# Latest setup arrivals by source pair
import argparse
import collections
import json
import re
import sys


def file_line(text):
    if not text:
        return "?"
    match = re.match(r"(.*?):(\d+)", text)
    return f"{match.group(1)}:{match.group(2)}" if match else text


def main():
    parser = argparse.ArgumentParser(description="Group the latest same-clock arrivals of a post-route check")
    parser.add_argument("post_route", help="post_route.json written by scripts/timing_post_route.py")
    parser.add_argument("--clocks", default="flow/clocks.tsv", help="clock table with the period of each domain")
    parser.add_argument("--margin", type=float, default=0.0, help="list endpoints within this many ns of the period")
    parser.add_argument("--top", type=int, default=25, help="groups to print per domain")
    args = parser.parse_args()

    # read the periods
    periods = {}
    for line in open(args.clocks):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        try:
            periods[fields[0]] = 1000.0 / float(fields[1])
        except (IndexError, ValueError):
            print(f"setup_groups: cannot read clock line: {line.rstrip()}", file=sys.stderr)
            return 1

    timing = json.load(open(args.post_route))
    domains = timing.get("domains")
    if not domains:
        print("setup_groups: no domains in the post-route file", file=sys.stderr)
        return 1

    # group the endpoints over the limit by launching and capturing line
    status = 0
    for name, domain in sorted(domains.items()):
        arrivals = domain.get("latest_arrivals")
        if arrivals is None:
            print(f"setup_groups: {name} has no latest_arrivals (older post-route file)", file=sys.stderr)
            status = 1
            continue
        period = periods.get(name)
        if period is None:
            print(f"{name}: no period in {args.clocks}, skipped")
            continue
        limit = period - args.margin
        late = [entry for entry in arrivals if entry["arrival_ns"] > limit]
        kept_all = arrivals and arrivals[-1]["arrival_ns"] > limit
        print(f"{name}: period {period:.2f} ns, {len(late)} endpoints arrive after {limit:.2f} ns"
              + (" (the list is full, so there may be more)" if kept_all else ""))
        groups = collections.Counter()
        worst = {}
        for entry in late:
            key = (file_line(entry.get("from_source")), file_line(entry.get("to_source")))
            groups[key] += 1
            worst[key] = max(worst.get(key, 0.0), entry["arrival_ns"])
        for key, count in groups.most_common(args.top):
            print(f"  {count:5d}  {worst[key]:6.2f} ns  {key[0]} -> {key[1]}")
    return status


if __name__ == "__main__":
    sys.exit(main())
