#!/usr/bin/env python3
# Static drop summed over the levels

import json
import re
import sys

LIMIT_PCT = 3.0
SHARE_PCT = {"slice": 1.0, "top": 2.0}


class CannotRun(Exception):
    pass


def drops(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise CannotRun(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise CannotRun(f"{path} has no ir check (verdict {report.get('verdict')})")
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"([-+0-9.eE]+) % \(at most ([-+0-9.eE]+)\)", item.get("text", ""))
        if not match:
            raise CannotRun(f"{path}: unparsed ir item {name}: {item.get('text')!r}")
        found[name[len("drop/"):]] = (float(match.group(1)), float(match.group(2)), item.get("status"))
    if not found:
        raise CannotRun(f"{path}: the ir check gives no drop for any supply net (status {check.get('status')})")
    return report.get("name", path), found


def main(arguments):
    if len(arguments) != 2:
        raise CannotRun("usage: ir_sum.py SLICE_REPORT TOP_REPORT")
    levels = [drops(path) for path in arguments]
    for (name, found), path in zip(levels, arguments):
        print(f"ir sum: read {path} ({name})")
        for net, (drop, limit, status) in sorted(found.items()):
            print(f"ir sum:   {net}: {drop:.4g} % (its own limit {limit:g} %, {status})")

    # Hold each level to its share
    (slice_name, slice_drops), (top_name, top_drops) = levels
    if set(slice_drops) != set(top_drops):
        raise CannotRun(f"the levels name different supply nets: {sorted(slice_drops)} and {sorted(top_drops)}")
    failed = False
    for level, name, found in (("slice", slice_name, slice_drops), ("top", top_name, top_drops)):
        for net, (drop, _limit, _status) in sorted(found.items()):
            verdict = "ok" if drop <= SHARE_PCT[level] else "FAIL"
            failed |= drop > SHARE_PCT[level]
            print(f"ir sum: {net}: {name} {drop:.4g} %, share at most {SHARE_PCT[level]:g} %: {verdict}")

    # Add the drops rail by rail
    for net in sorted(slice_drops):
        total = slice_drops[net][0] + top_drops[net][0]
        verdict = "ok" if total <= LIMIT_PCT else "FAIL"
        failed |= total > LIMIT_PCT
        print(f"ir sum: {net}: {slice_name} {slice_drops[net][0]:.4g} % + {top_name} {top_drops[net][0]:.4g} %"
              f" = {total:.4g} %, at most {LIMIT_PCT:g} %: {verdict}")
    print(f"ir sum: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except CannotRun as error:
        print(f"ir sum: cannot run: {error}")
        sys.exit(2)
