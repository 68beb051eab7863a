#!/usr/bin/env python3
"""Static IR drop of a link_port partition and the link_slice top added per rail."""

import argparse
import json
import re
import sys

LIMIT_PCT = 2.5


def rail_drops(path):
    """Worst drop of each supply net as a share of the supply, from the items drop/NET of the ir check."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        sys.exit(f"ir report: FAIL cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        sys.exit(f"ir report: FAIL {path} holds no ir check")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        found = re.match(r"([-+0-9.eE]+) %", item.get("text", ""))
        if item.get("status") == "error" or not found:
            sys.exit(f"ir report: FAIL {path}: {name} has no figure ({item.get('text', '')})")
        drops[name[len("drop/"):]] = (float(found.group(1)), item.get("status"))
    if not drops:
        sys.exit(f"ir report: FAIL {path}: the ir check measured no supply net ({check.get('status')})")
    return report.get("name", path), drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("partition", help="report.json of a signoff run of link_port that includes ir")
    parser.add_argument("top", help="report.json of a signoff run of link_slice that includes ir")
    arguments = parser.parse_args()

    partition_name, partition = rail_drops(arguments.partition)
    top_name, top = rail_drops(arguments.top)

    failures = []
    rails = sorted(partition.keys() | top.keys())
    print(f"{'rail':<8} {partition_name + ' %':>14} {top_name + ' %':>14} {'sum %':>8} {'limit %':>8}")
    for rail in rails:
        if rail not in partition or rail not in top:
            failures.append(f"{rail} is measured in only one level")
            continue
        total = partition[rail][0] + top[rail][0]
        print(f"{rail:<8} {partition[rail][0]:>14.3f} {top[rail][0]:>14.3f} {total:>8.3f} {LIMIT_PCT:>8.1f}")
        if total > LIMIT_PCT:
            failures.append(f"{rail} drops {total:.3f}% across both levels, above {LIMIT_PCT}%")
        for name, drops in ((partition_name, partition), (top_name, top)):
            if drops[rail][1] != "pass":
                print(f"ir report: note {rail} is over its own share in {name} ({drops[rail][1]})")

    for failure in failures:
        print(f"ir report: FAIL {failure}")
    if failures:
        print(f"ir report: fail, {len(failures)} problems")
        return 1
    print("ir report: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
