#!/usr/bin/env python3
# ============================================================================
# bad_def.py : placed DEF with one spare fault, for check_spares
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a placed DEF with one spare fault planted.")
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=("removed-cluster", "loaded-output"), required=True)
    parser.add_argument("--cluster", default="g4_2")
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
