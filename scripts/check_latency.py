#!/usr/bin/env python3
# ============================================================================
# check_latency.py : broadcast and refit latencies from a bench log
# ============================================================================

# Usage: scripts/check_latency.py LOG, where LOG is the output of the
# testbench's workload run. Ends with PASS, or with FAIL and exit status 1.

import re
import sys

# name, largest value allowed
LIMITS = [
    ("broadcast_cycles",      4),
    ("broadcast_skew_cycles", 0),
    ("broadcast_unmatched",   0),
    ("refit_cycles",          24),
    ("refit_unmatched",       0),
]

FIGURE = re.compile(r"^FIGURE\s+(\w+)\s+(-?\d+)\s*$")


def fail(reason):
    print(f"FAIL: {reason}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: check_latency.py LOG")
    path = sys.argv[1]
    try:
        with open(path) as log:
            lines = log.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    print(f"Log                    {path}")

    # Figures
    figures = {}
    for number, line in enumerate(lines, 1):
        if not line.startswith("FIGURE"):
            continue
        match = FIGURE.match(line)
        if not match:
            fail(f"line {number} cannot be read: {line.strip()}")
        name, value = match.group(1), int(match.group(2))
        if name in figures:
            fail(f"figure {name} given twice")
        figures[name] = value

    # Bench verdict
    if any(line.startswith("BENCH FAIL") for line in lines):
        fail("the bench failed")
    if "BENCH PASS" not in lines:
        fail("the log has no BENCH PASS")

    misses = []
    for name, limit in LIMITS:
        if name not in figures:
            print(f"{name:<22} missing")
            misses.append(f"no FIGURE {name}")
            continue
        value = figures[name]
        print(f"{name:<22} {value:6d}, at most {limit}")
        if value < 0:
            misses.append(f"{name} {value} is negative")
        elif value > limit:
            misses.append(f"{name} {value} above {limit}")

    if misses:
        fail("; ".join(misses))
    print("PASS")


if __name__ == "__main__":
    main()
