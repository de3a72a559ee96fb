#!/usr/bin/env python3
# ============================================================================
# check_buffer.py : checks a buffer testbench log against the model
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from dmx_model import buffer  # noqa: E402

DRAIN_ZEROS = 4
COUNTER_LIMIT = 0xFFFF

# Bands that must play with no gap once started, and bands that must start
# in one cycle, by scenario.
EXPECTATIONS = {
    "continuous512": {"no_gap": True, "together": 0xF},
    "mixed": {"no_gap": True, "together": 0x1},
    "continuous64": {"no_gap": True, "together": 0xF},
    "stop": {"no_gap": True, "together": 0x3},
    "disable": {"no_gap": True, "together": 0xF, "restart": (1,)},
    "reenable": {"no_gap": True, "together": 0x4, "restart": (2,)},
    "reenable_idle": {"no_gap": False, "together": 0x4, "restart": (2,)},
}


def sample_value(index, t):
    h = (index * 2654435761 + t * 40503 + 12345) & 0xFFFFFFFF
    h ^= h >> 15
    h = (h * 2246822519) & 0xFFFFFFFF
    h ^= h >> 13
    return (h & 0xFFFE0000) | 0x10000 | (h & 0xFFFF)


def symbol_samples(index, size_code):
    points = buffer.points_of(size_code)
    return [buffer.unpack(sample_value(index, t)) for t in range(points)]


def read_log(path):
    log = {"grants": [], "enables": [], "cycles": [], "drops": [], "written": {}, "trigger": None}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "S":
                log["scenario"] = fields[1]
            elif kind == "G":
                cycle, band, index, size, cp, slot = map(int, fields[1:7])
                log["grants"].append((cycle, band, index, size, cp, slot))
            elif kind == "D":
                log["drops"].append(tuple(map(int, fields[1:4])))
            elif kind == "E":
                log["enables"].append((int(fields[1]), int(fields[2])))
            elif kind == "W":
                log["written"][int(fields[3])] = int(fields[1])
            elif kind == "T":
                log["trigger"] = (int(fields[1]), int(fields[2]))
            elif kind == "P":
                samples = [int(value, 16) for value in fields[4:8]]
                log["cycles"].append((int(fields[1]), int(fields[2]), int(fields[3]), samples))
            elif kind == "U":
                log["underruns"] = list(map(int, fields[1:5]))
            elif kind == "C":
                log["conflicts"] = int(fields[1])
    return log


def band_runs(log, band):
    runs = []
    current = None
    for cycle, playing, _, samples in log["cycles"]:
        if (playing >> band) & 1:
            if current is None:
                current = {"start": cycle, "end": None, "samples": []}
                runs.append(current)
            current["samples"].append(samples[band])
        elif current is not None:
            current["end"] = cycle
            current = None
    return runs


def enable_rises(log, band):
    rises = []
    previous = 0
    for cycle, mask in log["enables"]:
        bit = (mask >> band) & 1
        if bit and not previous:
            rises.append(cycle)
        previous = bit
    return rises


def check_run(run, grants, first, errors, band):
    """Walks a run symbol by symbol; returns gap zeros, trailing zeros, indices."""
    samples = run["samples"]
    position = 0
    next_grant = first
    played = []
    gap_zeros = 0
    pending_zeros = 0
    while position < len(samples):
        if samples[position] == 0:
            pending_zeros += 1
            position += 1
            continue
        gap_zeros += pending_zeros
        pending_zeros = 0
        if next_grant >= len(grants):
            errors.append(f"band {band}: samples after the last granted symbol at {run['start'] + position}")
            break
        _, _, index, size, cp, _ = grants[next_grant]
        expected = [buffer.pack(s) for s in buffer.play_symbol(symbol_samples(index, size), cp)]
        actual = samples[position:position + len(expected)]
        if actual != expected[:len(actual)]:
            miss = next(k for k in range(len(actual)) if actual[k] != expected[k])
            errors.append(f"band {band}: symbol {index} differs at sample {miss} "
                          f"(cycle {run['start'] + position + miss})")
            break
        if len(actual) < len(expected) and run["end"] is not None:
            errors.append(f"band {band}: symbol {index} cut short at cycle {run['end']}")
        played.append(index)
        position += len(expected)
        next_grant += 1
    return gap_zeros, pending_zeros, played


def main():
    log = read_log(sys.argv[1])
    scenario = log["scenario"]
    expect = EXPECTATIONS[scenario]
    errors = []
    summary = []

    if "underruns" not in log or "conflicts" not in log:
        print(f"{scenario}: FAIL, the log is incomplete")
        return 1
    if log["conflicts"]:
        errors.append(f"{log['conflicts']} single-port conflicts")

    for cycle, playing, active, _ in log["cycles"]:
        if active != (1 if playing else 0):
            errors.append(f"tx_active {active} with band_playing {playing:x} at cycle {cycle}")
            break

    starts = {}
    for band in range(4):
        grants = [g for g in log["grants"] if g[1] == band]
        runs = band_runs(log, band)
        rises = enable_rises(log, band)
        underruns = 0
        played_all = []
        for number, run in enumerate(runs):
            enabled_at = max([c for c in rises if c <= run["start"]], default=None)
            if enabled_at is None:
                errors.append(f"band {band}: plays at cycle {run['start']} without an enable")
                continue
            first = next((k for k, g in enumerate(grants) if g[0] >= enabled_at), len(grants))
            gap_zeros, trailing, played = check_run(run, grants, first, errors, band)
            played_all.extend(played)
            if run["end"] is not None:
                if trailing < DRAIN_ZEROS:
                    errors.append(f"band {band}: run ending at {run['end']} has {trailing} final zeros")
                underruns += gap_zeros + trailing - DRAIN_ZEROS
            else:
                underruns += gap_zeros + trailing
            if expect["no_gap"] and gap_zeros:
                errors.append(f"band {band}: {gap_zeros} zeros between symbols in the run from {run['start']}")
            if number == 0:
                starts[band] = run["start"]
            summary.append(f"band {band} run {run['start']}..{run['end']}: {len(played)} symbols, "
                           f"{gap_zeros} gap zeros, {trailing} final zeros")
        expected_count = min(underruns, COUNTER_LIMIT)
        if log["underruns"][band] != expected_count:
            errors.append(f"band {band}: st_underruns {log['underruns'][band]}, stream shows {expected_count}")
        if played_all and len(set(played_all)) != len(played_all):
            errors.append(f"band {band}: a symbol is played twice")
        if band in expect.get("restart", ()):
            if log["trigger"] and log["trigger"][1] in played_all:
                errors.append(f"band {band}: symbol {log['trigger'][1]} from before the disable is played")
            if len(runs) < 2:
                errors.append(f"band {band}: no restart after the enable")
        for rise in rises[1:]:
            before = [g for g in grants if g[0] < rise]
            after = [g for g in grants if g[0] >= rise]
            last_write = max((log["written"].get(g[2], 1 << 30) for g in before), default=-1)
            if after and after[0][0] <= last_write:
                errors.append(f"band {band}: symbol {after[0][2]} granted at {after[0][0]}, before the "
                              f"last write of an older symbol at {last_write}")
            elif after:
                summary.append(f"band {band}: enabled at {rise}, older symbols written by {last_write}, "
                               f"first grant at {after[0][0]}")
        summary.append(f"band {band}: st_underruns {log['underruns'][band]}")

    together = [starts.get(b) for b in range(4) if (expect["together"] >> b) & 1]
    if None in together or len(set(together)) != 1:
        errors.append(f"bands do not start together: {together}")
    else:
        summary.append(f"bands {expect['together']:x} start at cycle {together[0]}")

    for line in summary:
        print(f"  {line}")
    for line in errors[:20]:
        print(f"  ERROR {line}")
    print(f"{scenario}: {'FAIL' if errors else 'PASS'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
