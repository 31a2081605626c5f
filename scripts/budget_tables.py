#!/usr/bin/env python3
# ============================================================================
# budget_tables.py : port slack tables before and after a rebudget
# ============================================================================
"""Usage: budget_tables.py BEFORE_BUSES_CSV AFTER_BUSES_CSV

Both files are buses.csv of scripts/flat_timing.sh. Prints one table in
reStructuredText for each instance, with the worst setup and hold slack of
each bus over both modes and corners, before and after.
"""

import csv
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def worst(path):
    if not Path(path).is_file():
        fail(f"no file {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        fail(f"no rows in {path}")
    table = {}
    for row in rows:
        key = (row["instance"], row["bus"])
        entry = table.setdefault(key, {"direction": row["direction"], "setup": None, "hold": None})
        for check in ("setup", "hold"):
            text = row[f"{check}_slack_ps"]
            if text == "none":
                continue
            try:
                value = float(text)
            except ValueError:
                fail(f"unparsed slack {text!r} in {path}")
            if entry[check] is None or value < entry[check]:
                entry[check] = value
    return table


def shown(value):
    return "--" if value is None else f"{value:.1f}"


def main():
    if len(sys.argv) != 3:
        fail(__doc__.strip().splitlines()[0])
    before, after = worst(sys.argv[1]), worst(sys.argv[2])
    if set(before) != set(after):
        fail("the two runs list different instances or buses")
    instances = sorted({instance for instance, _ in before})
    rule = "=============== ===== ========= ========= ========= ========="
    for instance in instances:
        print(f"Slack of each bus of ``{instance}``, in ps, worst of both modes and corners:")
        print()
        print(rule)
        print("Bus             Dir   Setup v1  Setup v2  Hold v1   Hold v2")
        print(rule)
        for key in sorted(key for key in before if key[0] == instance):
            old, new = before[key], after[key]
            print(f"{key[1]:<15} {'in' if old['direction'] == 'input' else 'out':<5} {shown(old['setup']):>9} {shown(new['setup']):>9}"
                  f" {shown(old['hold']):>9} {shown(new['hold']):>9}")
        print(rule)
        print()


if __name__ == "__main__":
    main()
