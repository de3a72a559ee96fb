#!/usr/bin/env python3
# ============================================================================
# bad_def.py : DEF with one spare fault, for check_spares
# ============================================================================

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_floorplan  # noqa: E402

D_PIN_NET = re.compile(r"\s*- (\S+) .*\( \S+ D \)")
LISTINGS  = ("nothing", "as-wired", "other-net", "unknown-spare", "unknown-pin", "unknown-net")


def signal_pins(master):
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    return check_floorplan.read_lef_pins(lefs)[master]


def use_spare(lines, spare, pin, net):
    """Moves one input of a spare from its tie net onto a function net, as
    an ECO would. Returns the master, the tie net, the target net and a
    second function net. Wiring stays as it was, since the check reads
    connections only."""
    end = f"( {spare} {pin} ) "
    pattern = re.compile(re.escape(f"( {spare} {pin} )") + r"\s?")
    master = tie_net = None
    section, statement_net = None, None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        if section == "COMPONENTS" and words[:2] == ["-", spare]:
            master = words[2]
        if section != "NETS":
            continue
        if words[:1] == ["-"]:
            statement_net = words[1]
        if tie_net is None and pattern.search(line):
            lines[index] = pattern.sub("", line, count=1)
            tie_net = statement_net
    if master is None or tie_net is None:
        sys.exit(f"bad_def: {spare}/{pin} not found on a net")

    candidates = [index for index, line in enumerate(lines) if D_PIN_NET.match(line) and "spare_" not in line]
    target = next((index for index in candidates if net is None or D_PIN_NET.match(lines[index]).group(1) == net), None)
    if target is None:
        sys.exit(f"bad_def: net {net or 'with a D pin'} not found")
    net = D_PIN_NET.match(lines[target]).group(1)
    lines[target] = lines[target].replace(" ( ", f" {end}( ", 1)
    other = next(D_PIN_NET.match(lines[index]).group(1) for index in candidates if index != target)
    return master, tie_net, net, other


def write_listing(path, kind, spare, master, pin, tie_net, net, other):
    """ECO listing of the planted use, true or with one fault."""
    cluster, spare_kind = re.fullmatch(r"spare_(\w+)_([a-z]+)\d*", spare).groups()
    rows = []
    for name, direction in sorted(signal_pins(master).items()):
        if name == pin:
            wired = other if kind == "other-net" else net
        elif direction == "INPUT":
            wired = tie_net
        else:
            wired = "eco_port_open" if kind == "unknown-net" else "-"
        rows.append((spare, cluster, spare_kind, name, wired))
    if kind == "unknown-spare":
        rows.append((f"spare_{cluster}_{spare_kind}9", cluster, spare_kind, pin, tie_net))
    if kind == "unknown-pin":
        rows.append((spare, cluster, spare_kind, "C1", tie_net))
    with open(path, "w") as listing:
        listing.write("\t".join(check_floorplan.ECO_HEADER) + "\n")
        if kind != "nothing":
            listing.writelines("\t".join(row) + "\n" for row in rows)
    return len(rows) if kind != "nothing" else 0


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a DEF with one spare fault planted.")
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=("removed-cluster", "loaded-output", "used-spare"), required=True)
    parser.add_argument("--cluster", default="g4_2")
    parser.add_argument("--spare", default="spare_coreport_oai0", help="spare that the used-spare fault wires")
    parser.add_argument("--pin", default="A1")
    parser.add_argument("--net", help="net that the pin joins, by default the first with a D pin")
    parser.add_argument("--listing", help="ECO listing to write beside the used spare")
    parser.add_argument("--listed", choices=LISTINGS, default="as-wired",
                        help="what the listing gives: no row, the planted wiring, the pin on another "
                             "net, or a row naming a spare, pin or net that the DEF lacks")
    arguments = parser.parse_args()

    prefix = f"spare_{arguments.cluster}_"
    with open(arguments.source) as source:
        lines = source.readlines()

    # Removed cluster: its components and its tie net go, and the count line
    # of COMPONENTS follows.
    if arguments.fault == "removed-cluster":
        kept, removed, section = [], 0, None
        for line in lines:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
            if section == "COMPONENTS" and len(words) > 1 and words[0] == "-" and words[1].startswith(prefix):
                removed += 1
                continue
            if section == "NETS" and len(words) > 1 and words[0] == "-" and words[1] == prefix + "low":
                section = "skip"
            if section == "skip":
                if line.rstrip().endswith(";"):
                    section = "NETS"
                continue
            kept.append(line)
        count = next(index for index, line in enumerate(kept) if line.startswith("COMPONENTS"))
        total = int(kept[count].split()[1]) - removed
        kept[count] = f"COMPONENTS {total} ;\n"
        lines = kept
        print(f"bad_def: {removed} cells of cluster {arguments.cluster} removed")

    # Used spare: one input leaves the tie net for a function net, and the
    # listing tells it as chosen.
    elif arguments.fault == "used-spare":
        master, tie_net, net, other = use_spare(lines, arguments.spare, arguments.pin, arguments.net)
        print(f"bad_def: {arguments.spare}/{arguments.pin} moved from {tie_net} to {net}")
        if arguments.listing:
            rows = write_listing(arguments.listing, arguments.listed, arguments.spare, master, arguments.pin,
                                 tie_net, net, other)
            print(f"bad_def: listing {arguments.listing}, {arguments.listed}, {rows} rows")

    # Loaded output: the first inverter's Y joins the first function net
    # that has a flop's D pin on it.
    else:
        for index, line in enumerate(lines):
            if re.match(r"\s*- \S+ .*\( \S+ D \)", line) and "spare_" not in line:
                lines[index] = line.replace(" ( ", f" ( {prefix}inv0 Y ) ( ", 1)
                print(f"bad_def: {prefix}inv0/Y joined to net {line.split()[1]}")
                break
        else:
            sys.exit("bad_def: no net with a D pin found")

    with open(arguments.output, "w") as output:
        output.writelines(lines)


if __name__ == "__main__":
    main()
