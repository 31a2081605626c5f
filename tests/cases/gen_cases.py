#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : generates the testbench cases from the model
# =============================================================================

import copy
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import channel  # noqa: E402
import chest_model as model  # noqa: E402

CTRL_START = (model.ADDRESS_CTRL, 1)


# =============================================================================
# Cases
# =============================================================================
#
# kind zc: Zadoff-Chu UE (group, base sequence)
# kind bpsk: table UE, pi/2-BPSK sequence from a Gold sequence (seed)
# kind short: table UE of 1 to 5 PRBs (group for 5 PRBs)
# kind idle: configured but disabled UE
# kind full: table UE at the most negative entry, one constant full-scale RE
#            value for each stream of a partition (values), no noise
# amplitude: RMS magnitude of a receive stream before noise

CASES = {
    "workload": dict(
        seed=101,
        symbols=1,
        ues={
            0: dict(kind="zc", prb=150, group=3, base=0,
                    delays=[2.0, 3.5, 6.25], powers=[0, -4, -10], amplitude=5800, snr=20),
            1: dict(kind="bpsk", prb=123, seed=0x2A51, pool=702,
                    delays=[-3.3, -2.0, 0.5], powers=[0, -3, -9], amplitude=4600, snr=18),
            2: dict(kind="zc", prb=200, group=17, base=1, fading=False,
                    delays=[5.5, 9.8], powers=[0, -18], amplitude=26000, snr=30),
            3: dict(kind="bpsk", prb=73, seed=0x1C07, pool=1999,
                    delays=[1.4, 2.4, 3.9], powers=[0, -6, -12], amplitude=4600, snr=15),
        },
    ),
    "small": dict(
        seed=102,
        symbols=1,
        ues={
            0: dict(kind="zc", prb=24, group=7, base=0,
                    delays=[3.0, 4.6], powers=[0, -6], amplitude=5800, snr=25),
        },
    ),
    "fractional": dict(
        seed=103,
        symbols=2,
        ues={
            1: dict(kind="zc", prb=220, group=11, base=0, center=13,
                    delays=[14.4, 15.9, 17.5], powers=[0, -6, -12], amplitude=5800, snr=20),
        },
    ),
    "short": dict(
        seed=104,
        symbols=1,
        ues={
            0: dict(kind="short", prb=1, group=0, pool=0,
                    delays=[2.0], powers=[0], amplitude=16000, snr=30),
            1: dict(kind="idle", prb=10, table=1, pool=512, ramp=0x0123, center=5),
            2: dict(kind="short", prb=5, group=9, pool=8,
                    delays=[-1.0, 0.6], powers=[0, -7], amplitude=12000, snr=25),
            3: dict(kind="zc", prb=6, group=22, base=0,
                    delays=[4.3], powers=[0], amplitude=10000, snr=25),
        },
    ),
    "pool": dict(
        seed=105,
        symbols=1,
        ues={
            0: dict(kind="bpsk", prb=270, seed=0x5D3B, pool=3500,
                    delays=[1.7, 4.0, 8.3], powers=[0, -3, -10], amplitude=4600, snr=20),
        },
    ),
    "multi": dict(
        seed=106,
        symbols=2,
        ues={
            0: dict(kind="zc", prb=11, group=5, base=0,
                    delays=[1.0, 2.3], powers=[0, -5], amplitude=8000, snr=22),
            1: dict(kind="bpsk", prb=8, seed=0x0713, pool=0,
                    delays=[-2.2], powers=[0], amplitude=6000, snr=22),
            2: dict(kind="zc", prb=16, group=28, base=1,
                    delays=[6.0, 7.4], powers=[0, -4], amplitude=8000, snr=22),
            3: dict(kind="bpsk", prb=22, seed=0x3141, pool=1020,
                    delays=[3.6, 5.0], powers=[0, -3], amplitude=6000, snr=22),
        },
    ),
    "full_scale": dict(
        seed=107,
        symbols=1,
        ues={
            0: dict(kind="full", prb=32, pool=2048,
                    values=[(32700, -32700), (-32700, 32700), (-32700, -32700), (32700, 32700)]),
        },
    ),
    "symbol_end": dict(
        seed=108,
        symbols=1,
        ues={
            1: dict(kind="zc", prb=8, group=13, base=0, ramp=0x0040, center=2,
                    delays=[2.0, 3.7], powers=[0, -5], amplitude=8000, snr=25),
        },
    ),
}

TABLE_SCALE = 56
FULL_ENTRY  = 0x8080
SHORT_SCALE = 127


# =============================================================================
# Setup
# =============================================================================

def build_ues(spec, rng):
    ues = {}
    pool = [0] * model.POOL_ENTRIES
    for index, ue in sorted(spec["ues"].items()):
        length = 6 * ue["prb"]
        entry = dict(ue, length=length, zc_n=0, zc_q=0, mu=0, table=ue.get("table", 0))
        entry.setdefault("ramp", 0)
        entry.setdefault("center", 0)
        entry.setdefault("pool", 0)

        if ue["kind"] == "zc":
            sequence, size, root = channel.zadoff_chu(length, ue["group"], ue["base"])
            entry.update(sequence=sequence, zc_n=size, zc_q=root, mu=channel.firmware_mu(size))
        elif ue["kind"] == "full":
            entries = [FULL_ENTRY] * length
            for n, value in enumerate(entries):
                pool[(ue["pool"] + n) % model.POOL_ENTRIES] = value
            entry.update(table=1, entries=entries)
        elif ue["kind"] in ("bpsk", "short"):
            if ue["kind"] == "bpsk":
                sequence = channel.half_pi_bpsk(length, ue["seed"])
                scale = TABLE_SCALE
            else:
                sequence = channel.short_sequence(length, ue["group"], rng)
                scale = SHORT_SCALE
            entries = channel.table_entries(sequence, scale)
            for n, value in enumerate(entries):
                pool[(ue["pool"] + n) % model.POOL_ENTRIES] = value
            entry.update(sequence=sequence, table=1, entries=entries)

        if "delays" in ue:
            entry["channel"] = channel.Multipath(ue["delays"], ue["powers"], rng,
                                                 fading=ue.get("fading", True))
        ues[index] = entry
    return ues, pool


def setup_writes(ues, pool):
    writes = []
    for index in range(model.UES):
        ue = ues.get(index)
        if ue is None:
            values = dict(cfg=0, zc=0, mu=0, base=0, ramp=0, center=0)
        else:
            enable = 0 if ue["kind"] == "idle" else 1
            values = dict(cfg=enable | (ue["table"] << 1) | (ue["prb"] << 16),
                          zc=ue["zc_n"] | (ue["zc_q"] << 16),
                          mu=ue["mu"],
                          base=ue["pool"] if ue["table"] else 0,
                          ramp=ue["ramp"],
                          center=ue["center"])
        for name in ("cfg", "zc", "mu", "base", "ramp", "center"):
            writes.append((model.ue_address(index, name), values[name]))

    for d, word in enumerate(channel.shape_words()):
        writes.append((model.ADDRESS_SHAPE + 4 * d, word))

    words = set()
    for ue in ues.values():
        if ue["table"] and "entries" in ue:
            for n in range(ue["length"]):
                words.add(((ue["pool"] + n) % model.POOL_ENTRIES) >> 2)
    for word in sorted(words):
        value = 0
        for part in range(4):
            value |= pool[4 * word + part] << (16 * part)
        writes.append((model.ADDRESS_SEQUENCE + 8 * word, value & 0xFFFFFFFF))
        writes.append((model.ADDRESS_SEQUENCE + 8 * word + 4, value >> 32))
    return writes


# =============================================================================
# Stimulus
# =============================================================================

def symbol_lanes(ues, rng):
    lanes = [[] for _ in range(model.PARTITIONS)]
    clipped = 0
    for index in sorted(ues):
        ue = ues[index]
        if ue["kind"] == "idle":
            continue
        if ue["kind"] == "full":
            real = np.zeros((model.PARTITIONS * channel.STREAMS, ue["length"]), dtype=np.int64)
            imag = np.zeros_like(real)
            for row in range(real.shape[0]):
                real[row, :], imag[row, :] = ue["values"][row % channel.STREAMS]
            count = 0
        else:
            real, imag, count = channel.receive(ue["sequence"], ue["channel"],
                                                ue["amplitude"], ue["snr"], rng)
        clipped += count
        subbands = (ue["length"] + model.POINTS - 1) // model.POINTS
        for subband in range(subbands):
            for lane in range(model.PARTITIONS):
                lanes[lane].extend(channel.lane_words(real, imag, lane, subband))
    return lanes, clipped


# =============================================================================
# After-checks
# =============================================================================

def profile_address(ue, tap):
    return model.ADDRESS_PROFILE + 4 * (model.POINTS * ue + tap % model.POINTS)


def after_addresses(name, ues, records):
    addresses = [model.ADDRESS_STATUS]
    enabled = [index for index, ue in sorted(ues.items()) if ue["kind"] != "idle"]
    for index in enabled:
        addresses.append(model.ue_address(index, "ramp"))
        addresses.append(model.ue_address(index, "center"))

    for index in enabled:
        peaks = []
        for symbol_records in reversed(records):
            kstar = [r for r in symbol_records if r["ue"] == index][-1]["kstar"]
            if kstar not in peaks:
                peaks.append(kstar)
        if name != "multi":
            peaks = peaks[:1]
        if name in ("workload", "multi", "small") or index == enabled[-1]:
            for kstar in peaks:
                addresses += [profile_address(index, kstar + step) for step in (-1, 0, 1)]

    if name == "small":
        addresses = [model.ADDRESS_ID, model.ue_address(0, "cfg"), model.ue_address(0, "zc"),
                     model.ue_address(0, "mu"), model.ADDRESS_SHAPE + 4 * 9] + addresses
    if name == "short":
        addresses += [model.ue_address(1, "cfg"), model.ue_address(1, "ramp"),
                      model.ue_address(1, "center")]
        addresses += [model.ADDRESS_SEQUENCE, model.ADDRESS_SEQUENCE + 4,
                      model.ADDRESS_SEQUENCE + 8, model.ADDRESS_SEQUENCE + 12]
    if name == "pool":
        for word in (875, 1023, 0, 255):
            addresses += [model.ADDRESS_SEQUENCE + 8 * word, model.ADDRESS_SEQUENCE + 8 * word + 4]
    if name == "workload":
        addresses += [model.ue_address(1, "base"), model.ue_address(3, "base")]
    return addresses


# =============================================================================
# Files
# =============================================================================

def write_hex(folder, name, words):
    with open(os.path.join(folder, name), "w") as handle:
        for word in words:
            handle.write(f"{int(word) & 0xFFFFFFFF:08x}\n")


def run_case(name, spec):
    rng = np.random.default_rng(spec["seed"])
    ues, pool = build_ues(spec, rng)
    writes = setup_writes(ues, pool)

    chest = model.Chest()
    for address, data in writes:
        assert chest.write(address, data) == model.OKAY, hex(address)

    lanes_in = [[] for _ in range(model.PARTITIONS)]
    after = []
    records = []
    clipped = 0
    saved = None
    for symbol in range(spec["symbols"]):
        lanes, count = symbol_lanes(ues, rng)
        clipped += count
        if symbol == 1:
            saved = (copy.deepcopy(chest), lanes)
        for lane in range(model.PARTITIONS):
            chest.push_lane(lane, lanes[lane])
            lanes_in[lane].extend(lanes[lane])
        assert chest.write(*CTRL_START) == model.OKAY
        records.append(list(chest.last_symbol))
        for address in after_addresses(name, ues, records):
            response, data = chest.read(address)
            assert response == model.OKAY, hex(address)
            after.append((symbol, address, data))

    assert clipped == 0, f"{name}: {clipped} clipped values"
    for lane in range(model.PARTITIONS):
        assert not chest.lanes_in[lane]

    subbands = len(records[0])
    words_per_symbol = subbands * model.FRAME_WORDS
    folder = os.path.join(HERE, name)
    os.makedirs(folder, exist_ok=True)
    meta = [len(writes), spec["symbols"], words_per_symbol, words_per_symbol, subbands,
            len(after), 0, 0]
    write_hex(folder, "meta.hex", meta)
    write_hex(folder, "setup.hex", [value for write in writes for value in write])
    for lane in range(model.PARTITIONS):
        write_hex(folder, f"lane{lane}.hex", lanes_in[lane])
        write_hex(folder, f"est{lane}.hex", chest.lanes_out[lane])
    write_hex(folder, "timing.hex", chest.timing_out)
    write_hex(folder, "after.hex", [value for check in after for value in check])

    return dict(ues=ues, records=records, meta=meta, saved=saved, chest=chest)


# =============================================================================
# Case properties
# =============================================================================

def signed_peak(kstar):
    return kstar - model.POINTS if kstar >= 32 else kstar


def check_fractional(result):
    # Symbol 1 must find the peak near tap 0 with the converted center, and a
    # different peak with the unconverted one.
    first, second = result["records"]
    last = first[-1]
    assert last["kstar"] == 14, last["kstar"]
    assert all(abs(signed_peak(record["kstar"])) <= 1 for record in second)

    chest, lanes = result["saved"]
    assert chest.ue_registers[1]["center"] == model.converted_center(last["kstar"], last["delta"])
    chest.ue_registers[1]["center"] = last["kstar"]
    for lane in range(model.PARTITIONS):
        chest.push_lane(lane, lanes[lane])
    chest.write(*CTRL_START)
    unconverted = [record["kstar"] for record in chest.last_symbol]
    converted = [record["kstar"] for record in second]
    assert unconverted != converted
    return converted, unconverted


def check_multi(result):
    # An added instead of written profile must change the symbol 1 after-checks,
    # so every UE's previous profile is nonzero at one of the taps read there.
    first, second = result["records"]
    for ue in range(model.UES):
        previous = [r for r in first if r["ue"] == ue][-1]["combined"]
        peaks = {[r for r in records if r["ue"] == ue][-1]["kstar"] for records in (first, second)}
        taps = [(kstar + step) % model.POINTS for kstar in peaks for step in (-1, 0, 1)]
        assert any(previous[t] > 0 for t in taps), ue


def describe(name, result):
    meta = result["meta"]
    print(f"{name}: {meta[0]} setup writes, {meta[1]} symbols, {meta[2]} words per lane "
          f"and symbol, {meta[4]} subbands, {meta[5]} after-checks")
    for symbol, records in enumerate(result["records"]):
        peaks = " ".join(f"{r['ue']}:{r['kstar']}{r['fraction']:+d}" for r in records)
        print(f"  symbol {symbol} peaks {peaks}")


def main():
    for name, spec in CASES.items():
        result = run_case(name, spec)
        describe(name, result)
        if name == "fractional":
            converted, unconverted = check_fractional(result)
            print(f"  symbol 1 peaks with CENTER = k*: {unconverted}")
        if name == "multi":
            check_multi(result)


if __name__ == "__main__":
    main()
