#!/usr/bin/env python3
"""Sum of the worst static IR drops of the partition and the top, per rail, against 2% of 1.2 V."""

import argparse
import json
import re
import sys

RAILS = ["VDD", "VSS"]
SUPPLY_V = 1.2
LIMIT_PCT = 2.0


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_flow_report(path):
    """The flow's ir_drop.txt: a limit line, then one 'NET DROP mV' line per rail."""
    drops = {}
    lines = [line.strip() for line in open(path) if line.strip()]
    if not lines or not lines[0].startswith("limit "):
        raise ValueError(f"{path}: no limit line first")
    for line in lines[1:]:
        match = re.fullmatch(r"(\S+) ([-\d.eE+]+) mV", line)
        if not match:
            raise ValueError(f"{path}: unparsed line: {line}")
        drops[match[1]] = abs(float(match[2]))
    return drops


def read_signoff_report(path):
    """Sign-off's report.json: the text of each drop/NET item of the ir check gives the drop in mV."""
    report = json.load(open(path))
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise ValueError(f"{path}: no ir check in the run")
    drops = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        # The drop in mV, after the percentage where the sign-off version gives one
        match = re.match(r"(?:[-\d.eE+]+ % \(at most [\d.]+\), )?([-\d.eE+]+) mV at ", item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: unparsed ir item {name}: {item.get('text')}")
        drops[name[len("drop/"):]] = abs(float(match[1]))
    if not drops:
        raise ValueError(f"{path}: the ir check has no drop (status {ir.get('status')}: {ir.get('notes')})")
    return drops


def read_drops(path):
    if path.endswith(".json"):
        return read_signoff_report(path)
    return read_flow_report(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="the partition's report.json from sign-off, or the flow's ir_drop.txt")
    parser.add_argument("--top", required=True, help="the top's report.json from sign-off, or the flow's ir_drop.txt")
    parser.add_argument("--json", help="write the figures here")
    args = parser.parse_args()

    checks = Checks()
    figures = {}
    limit_mv = 10.0 * SUPPLY_V * LIMIT_PCT
    try:
        levels = {"partition": read_drops(args.partition), "top": read_drops(args.top)}
        for rail in RAILS:
            missing = [level for level, drops in levels.items() if rail not in drops]
            if missing:
                checks.check(f"{rail} drop", False, f"no {rail} figure for the {' and '.join(missing)}")
                continue
            partition, top = levels["partition"][rail], levels["top"][rail]
            total = partition + top
            figures[rail] = {"partition_mv": partition, "top_mv": top, "sum_mv": total}
            checks.check(f"{rail} drop", total <= limit_mv,
                         f"partition {partition:.2f} mV ({100 * partition / 1000 / SUPPLY_V:.2f}%) + top {top:.2f} mV "
                         f"({100 * top / 1000 / SUPPLY_V:.2f}%) = {total:.2f} mV ({100 * total / 1000 / SUPPLY_V:.2f}%), "
                         f"limit {limit_mv:.1f} mV ({LIMIT_PCT}% of {SUPPLY_V} V)")
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        checks.check("reports readable", False, f"{type(error).__name__}: {error}")

    if args.json:
        with open(args.json, "w") as output:
            json.dump({"passed": checks.passed, "failed": checks.failed, "figures": figures}, output, indent=1)
    print(f"{checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
