#!/usr/bin/env python3
# ============================================================================
# hold_compare.py : flow hold slack against one-corner timing, by endpoint
# ============================================================================

import argparse
import csv
import math
import statistics
import sys

PARTS = [
    ("launch", "launch clock or input arrival"),
    ("data", "data path"),
    ("capture", "capture clock"),
    ("check", "hold time, uncertainty and pessimism removal"),
]


def fail(message):
    print(f"hold_compare: {message}")
    sys.exit(1)


def read_table(path, mode=None):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    if not rows:
        fail(f"{path} holds no endpoint")
    found = {}
    for row in rows:
        if mode and row["mode"] != mode:
            continue
        found[(row["mode"], row["endpoint"])] = row
    return found


def number(row, key):
    value = row.get(key, "")
    return float(value) if value not in ("", None) else 0.0


# The difference of slack splits into the arrival at the start, the data
# path, the capture clock and the rest of the required time.
def parts(flow, corner):
    result = {}
    for name, row in (("flow", flow), ("corner", corner)):
        arrival = number(row, "arrival")
        launch = number(row, "launch_latency")
        required = number(row, "required")
        capture = number(row, "capture_latency")
        result[name] = {
            "launch": launch,
            "data": arrival - launch,
            "capture": -capture,
            "check": -(required - capture),
        }
    return {key: result["flow"][key] - result["corner"][key] for key, _ in PARTS}


def quantiles(values):
    ordered = sorted(values)
    def at(share):
        return ordered[min(len(ordered) - 1, int(share * (len(ordered) - 1) + 0.5))]
    return ordered[0], at(0.05), statistics.median(ordered), at(0.95), ordered[-1], statistics.mean(ordered)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="flow view, both modes, with classes")
    parser.add_argument("--corner", required=True, nargs="+", help="one-corner views, one file for each mode")
    parser.add_argument("--label", required=True, help="name of the flow view in the tables")
    parser.add_argument("--margin", type=float, default=18.0, help="hold margin of the repair, in ps")
    parser.add_argument("--worst", type=int, default=15)
    parser.add_argument("--output", required=True, help="TSV of every endpoint")
    parser.add_argument("--chains", help="chain table of hold_classes.tcl")
    parser.add_argument("--need", nargs="*", default=[], help="tables of hold_need.tcl, one for each mode")
    parser.add_argument("--targets", type=float, nargs="*", default=[0.0, 5.0])
    arguments = parser.parse_args()

    flow = read_table(arguments.flow)
    corner = {}
    for path in arguments.corner:
        corner.update(read_table(path))

    missing = [key for key in flow if key not in corner]
    if missing:
        fail(f"{len(missing)} endpoints of the flow view are missing from the one-corner view, first {missing[0]}")
    extra = [key for key in corner if key not in flow]
    if extra:
        fail(f"{len(extra)} endpoints of the one-corner view are missing from the flow view, first {extra[0]}")

    # Endpoints by class and mode
    records = []
    for key, row in flow.items():
        other = corner[key]
        difference = float(row["slack"]) - float(other["slack"])
        split = parts(row, other)
        records.append({
            "mode": key[0], "endpoint": key[1], "class": row["class"],
            "startpoint": row["startpoint"], "launch": row["launch"], "capture": row["capture"],
            "start_tree": row["start_tree"], "end_tree": row["end_tree"],
            "flow": float(row["slack"]), "corner": float(other["slack"]), "difference": difference,
            **split,
        })

    with open(arguments.output, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t")
        columns = ["mode", "class", "endpoint", "startpoint", "start_tree", "end_tree", "flow", "corner",
                   "difference"] + [key for key, _ in PARTS]
        writer.writerow(columns)
        for record in sorted(records, key=lambda item: item["difference"]):
            writer.writerow([f"{record[column]:.2f}" if isinstance(record[column], float) else record[column]
                             for column in columns])

    margin = arguments.margin
    print(f"Flow view {arguments.label} less one-corner FF, hold slack in ps")
    print()
    header = f"{'mode':6} {'class':11} {'ends':>6} {'min':>7} {'p5':>7} {'median':>7} {'p95':>7} {'max':>7} " \
             f"{'mean':>7} {'under':>6} {'also':>6}"
    print(header)
    print(f"{'':6} {'':11} {'':>6} {'':>7} {'':>7} {'':>7} {'':>7} {'':>7} {'':>7} {'flow':>6} {'corner':>6}")
    for mode in ("func", "shift"):
        classes = sorted({record["class"] for record in records if record["mode"] == mode})
        for name in classes + ["all"]:
            chosen = [record for record in records if record["mode"] == mode and name in ("all", record["class"])]
            if not chosen:
                continue
            low, p5, middle, p95, high, mean = quantiles([record["difference"] for record in chosen])
            under = sum(record["flow"] < margin for record in chosen)
            also = sum(record["flow"] < margin and record["corner"] < margin for record in chosen)
            print(f"{mode:6} {name:11} {len(chosen):6d} {low:7.1f} {p5:7.1f} {middle:7.1f} {p95:7.1f} {high:7.1f} "
                  f"{mean:7.1f} {under:6d} {also:6d}")
    print()

    # Mean of each part over the endpoints that the repair works on
    print(f"Mean parts of the difference at endpoints under {margin:.0f} ps in the flow view, ps")
    print()
    if not any(record["flow"] < margin for record in records):
        print(f"No endpoint is under {margin:.0f} ps in the flow view.")
    else:
        print(f"{'mode':6} {'class':11} {'ends':>6} " + " ".join(f"{key:>8}" for key, _ in PARTS) + f" {'total':>8}")
    for mode in ("func", "shift"):
        classes = sorted({record["class"] for record in records if record["mode"] == mode})
        for name in classes + ["all"]:
            chosen = [record for record in records if record["mode"] == mode and name in ("all", record["class"])
                      and record["flow"] < margin]
            if not chosen:
                continue
            means = [statistics.mean(record[key] for record in chosen) for key, _ in PARTS]
            total = statistics.mean(record["difference"] for record in chosen)
            print(f"{mode:6} {name:11} {len(chosen):6d} " + " ".join(f"{value:8.1f}" for value in means) +
                  f" {total:8.1f}")
    print()
    print("Parts: " + ", ".join(f"{key} ({text})" for key, text in PARTS) + ".")
    print()

    print(f"Worst {arguments.worst} endpoints, flow view below the one-corner view")
    print()
    for record in sorted(records, key=lambda item: item["difference"])[:arguments.worst]:
        print(f"{record['mode']:5} {record['class']:10} {record['difference']:7.1f} "
              f"({record['flow']:.1f} against {record['corner']:.1f}) {record['endpoint']} "
              f"from {record['startpoint']}, "
              + ", ".join(f"{key} {record[key]:+.1f}" for key, _ in PARTS))


    if arguments.chains:
        print()
        need_table(arguments.chains, arguments.need, arguments.targets)


# A chain is needed where the one-corner slack of its worst path, less the
# delay that the chain adds, falls under the target. Its buffers are then
# counted at their mean delay up to that target.
def need_table(chains_path, need_paths, targets):
    try:
        with open(chains_path) as handle:
            chains = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {chains_path} ({error.strerror})")
    if not need_paths:
        fail("--chains needs the --need tables")
    without = {}
    for path in need_paths:
        try:
            with open(path) as handle:
                rows = list(csv.DictReader(handle, delimiter="\t"))
        except OSError as error:
            fail(f"cannot read {path} ({error.strerror})")
        for row in rows:
            slack = float(row["slack"]) - float(row["chain_delay"])
            if row["chain"] not in without or slack < without[row["chain"]][0]:
                without[row["chain"]] = (slack, float(row["chain_delay"]), int(row["buffers"]))
    classes = sorted({row["class"] for row in chains})
    print("Hold buffers and the estimate of those that one-corner timing needs")
    print()
    print(f"{'class':11} {'buffers':>8} {'unmatched':>9} " + " ".join(f"{f'at {target:g} ps':>9}" for target in targets))
    totals = [0, 0] + [0] * len(targets)
    for name in classes + ["all"]:
        chosen = [row for row in chains if name in ("all", row["class"])]
        count = sum(int(row["buffers"]) for row in chains if name in ("all", row["class"]))
        unmatched = sum(int(row["buffers"]) for row in chosen if row["chain"] not in without)
        needed = []
        for target in targets:
            total = unmatched
            for row in chosen:
                if row["chain"] not in without:
                    continue
                slack, delay, buffers = without[row["chain"]]
                if slack < target:
                    step = delay / buffers if delay > 0 else 10.0
                    total += min(buffers, math.ceil((target - slack) / step))
            needed.append(total)
        print(f"{name:11} {count:8d} {unmatched:9d} " + " ".join(f"{value:9d}" for value in needed))
    print()
    print("Unmatched chains lie on no endpoint's worst path at one corner and count as needed.")


if __name__ == "__main__":
    main()
