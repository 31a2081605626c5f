#!/usr/bin/env python3
# ============================================================================
# derive_budgets.py : port budget version 2 from flat timing
# ============================================================================
"""Usage: derive_budgets.py FLAT_PORTS_CSV ALONE_DIR OUT_CSV

FLAT_PORTS_CSV is the ports.csv of a flat timing run. ALONE_DIR holds
MODE.CORNER.csv from scripts/port_slack.tcl on the same partition database
under budget version 1. The figures are printed and written to OUT_CSV.
"""

import csv
import math
import sys
from pathlib import Path

# Budget version 1, in ps
VERSION_1 = {
    "func": {"input": (0.0, 425.0), "output": (-42.0, 364.0)},
    "shift": {"input": (0.0, 4000.0), "output": (0.0, 4000.0)},
}

# Margins, in ps, derived in the budget document
SETUP_MARGIN = 25.0
HOLD_MARGIN = 10.0

# Interfaces in the order of the budget table
GROUPS = [
    ("rst_n", lambda port: port == "rst_n"),
    ("bc_in", lambda port: port.startswith("bc_in_")),
    ("bc_out", lambda port: port.startswith("bc_out_")),
    ("bc_control", lambda port: port in ("bc_clear",) or port.startswith("bc_ue")),
    ("re_in", lambda port: port == "re_valid" or port.startswith("re_data")),
    ("re_out", lambda port: port == "re_ready"),
    ("est", lambda port: port.startswith("est_")),
    ("prof", lambda port: port.startswith("prof_")),
    ("stat", lambda port: port.startswith("stat_")),
    ("scan_in", lambda port: port.startswith("scan_in")),
    ("scan_out", lambda port: port.startswith("scan_out")),
]
HELD = {"clk", "scan_en", "scan_mode"}

# The pair beside the south edge, whose ingress and egress wires are short
NEAR = {"u_partition0", "u_partition3"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def number(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"unparsed slack {text!r} in {where}")


def group_of(port):
    bare = port.split("[")[0]
    for name, match in GROUPS:
        if match(bare):
            return name
    fail(f"port {port} belongs to no interface")


def main():
    if len(sys.argv) != 4:
        fail(__doc__.strip().splitlines()[0])
    flat_path, alone_dir, out_path = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])

    # Partition alone, version 1
    alone = {}
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            path = alone_dir / f"{mode}.{corner}.csv"
            if not path.is_file():
                fail(f"no file {path}")
            with path.open() as handle:
                rows = list(csv.DictReader(handle))
            if not rows:
                fail(f"no rows in {path}")
            for row in rows:
                alone[(row["port"], mode, corner)] = (
                    row["direction"],
                    number(row["setup_slack_ps"], path),
                    number(row["hold_slack_ps"], path),
                )

    # Top delay seen by each instance
    # The partition's own share of a port path is the same in every copy,
    # so the difference between its slack alone and in the flat run is the
    # difference between the real top delay and the version 1 budget.
    if not flat_path.is_file():
        fail(f"no file {flat_path}")
    with flat_path.open() as handle:
        flat_rows = list(csv.DictReader(handle))
    if not flat_rows:
        fail(f"no rows in {flat_path}")
    worst = {}
    used = 0
    for row in flat_rows:
        port, mode, corner = row["port"], row["mode"], row["corner"]
        if port in HELD:
            continue
        key = (port, mode, corner)
        if key not in alone:
            fail(f"port {port} {mode} {corner} has no slack of the partition alone")
        direction, alone_setup, alone_hold = alone[key]
        if direction != row["direction"]:
            fail(f"port {port} is {direction} alone and {row['direction']} in the flat run")
        flat_setup = number(row["setup_slack_ps"], flat_path)
        flat_hold = number(row["hold_slack_ps"], flat_path)
        low, high = VERSION_1[mode][direction]
        group = group_of(port)
        entry = worst.setdefault((group, mode), {
            "direction": direction, "max": None, "max_at": "", "min": None, "min_at": "", "ports": set(),
            "near_max": None, "near_min": None})
        entry["ports"].add(port)
        if flat_setup is not None and alone_setup is not None:
            delay = high + alone_setup - flat_setup
            if entry["max"] is None or delay > entry["max"]:
                entry["max"], entry["max_at"] = delay, f"{row['instance']} {port} {corner}"
            if row["instance"] in NEAR and (entry["near_max"] is None or delay > entry["near_max"]):
                entry["near_max"] = delay
            used += 1
        if flat_hold is not None and alone_hold is not None:
            delay = low + flat_hold - alone_hold
            if entry["min"] is None or delay < entry["min"]:
                entry["min"], entry["min_at"] = delay, f"{row['instance']} {port} {corner}"
            if row["instance"] in NEAR and (entry["near_min"] is None or delay < entry["near_min"]):
                entry["near_min"] = delay
            used += 1
    if used == 0:
        fail("no port has a slack both alone and in the flat run")

    # Version 2
    # A group without a timed path in one mode keeps its version 1 figure.
    table = []
    for mode in ("func", "shift"):
        for group, _ in GROUPS:
            if (group, mode) not in worst:
                fail(f"no port of {group} in mode {mode}")
            entry = worst[(group, mode)]
            low, high = VERSION_1[mode][entry["direction"]]
            if entry["max"] is None:
                new_high, high_from = high, "version 1, no path"
            else:
                new_high, high_from = math.ceil(entry["max"] + SETUP_MARGIN), entry["max_at"]
            if entry["min"] is None:
                new_low, low_from = low, "version 1, no path"
            else:
                new_low, low_from = math.floor(entry["min"] - HOLD_MARGIN), entry["min_at"]
            table.append({
                "interface": group, "mode": mode, "direction": entry["direction"],
                "ports": len(entry["ports"]),
                "measured_min_ps": "none" if entry["min"] is None else f"{entry['min']:.1f}",
                "min_from": low_from,
                "measured_max_ps": "none" if entry["max"] is None else f"{entry['max']:.1f}",
                "max_from": high_from,
                "near_pair_min_ps": "none" if entry["near_min"] is None else f"{entry['near_min']:.1f}",
                "near_pair_max_ps": "none" if entry["near_max"] is None else f"{entry['near_max']:.1f}",
                "v1_min_ps": f"{low:.0f}", "v1_max_ps": f"{high:.0f}",
                "v2_min_ps": f"{new_low:.0f}", "v2_max_ps": f"{new_high:.0f}",
            })

    with out_path.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(table[0]))
        writer.writeheader()
        writer.writerows(table)
    width = max(len(row["interface"]) for row in table)
    print(f"{'interface':{width}} mode  dir     v1 min  v1 max   meas min  meas max   near min  near max   v2 min  v2 max  worst setup from / worst hold from")
    for row in table:
        print(f"{row['interface']:{width}} {row['mode']:5} {row['direction']:6} {row['v1_min_ps']:>7} {row['v1_max_ps']:>7}"
              f" {row['measured_min_ps']:>10} {row['measured_max_ps']:>9} {row['near_pair_min_ps']:>10} {row['near_pair_max_ps']:>9}"
              f" {row['v2_min_ps']:>8} {row['v2_max_ps']:>7}"
              f"  {row['max_from']} / {row['min_from']}")


if __name__ == "__main__":
    main()
