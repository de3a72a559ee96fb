#!/usr/bin/env python3
# ============================================================================
# timing_correlation.py : group slacks of the flow against sign-off
# ============================================================================

import argparse
import csv
import glob
import os
import sys

CORNERS = ["SS", "TT", "FF"]
CHECKS = {"max": "setup", "min": "hold"}
COLUMNS = ["mode", "corner", "check", "role", "endpoint", "startpoint", "group", "slack_ps"]


def fail(message):
    print(f"timing_correlation: {message}", file=sys.stderr)
    sys.exit(2)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is no number")


def signoff_slacks(folder):
    """{(mode, corner, check, role, endpoint): slack} from sign-off's own timing reports, in ps.

    An endpoint can end paths of several path groups, and counts with its worst.
    """
    reports = sorted(glob.glob(os.path.join(folder, "timing", "*", "*", "sta.tsv")))
    if not reports:
        fail(f"no timing report under {folder}")
    worst = {}
    for report in reports:
        corner = os.path.basename(os.path.dirname(report))
        mode = os.path.basename(os.path.dirname(os.path.dirname(report)))
        with open(report) as stream:
            for line, text in enumerate(stream, start=1):
                fields = text.rstrip("\n").split("\t")
                if fields[0] != "slack":
                    continue
                if len(fields) != 7 or fields[1] not in CHECKS:
                    fail(f"{report} line {line}: unread slack row")
                side, role, _, slack, endpoint, _ = fields[1:]
                key = (mode, corner, CHECKS[side], role, endpoint)
                slack = number(slack, f"{report} line {line}") * 1e3
                worst[key] = min(slack, worst.get(key, slack))
    if not worst:
        fail(f"no endpoint slack in the reports under {folder}")
    return worst


def view_slacks(paths):
    """{(mode, corner, check, role, endpoint): (group, slack)} of a view's endpoint tables."""
    slacks = {}
    for path in paths:
        with open(path) as stream:
            reader = csv.DictReader(stream, delimiter="\t")
            if reader.fieldnames is None or not set(COLUMNS) <= set(reader.fieldnames):
                fail(f"{path} lacks the columns {COLUMNS}")
            for line, row in enumerate(reader, start=2):
                key = (row["mode"], row["corner"], row["check"], row["role"], row["endpoint"])
                slack = number(row["slack_ps"], f"{path} line {line}")
                if key not in slacks or slack < slacks[key][1]:
                    slacks[key] = (row["group"], slack)
    if not slacks:
        fail(f"no endpoint in {' '.join(paths)}")
    return slacks


def compare(name, view, reference, limit, skipped_roles):
    """Rows of the group table and the list of misses of one view.

    Sign-off's slack of each group is the worst over the endpoints that the
    view puts in it. Of paths with equal slack, sign-off and a view may name
    different startpoints, so endpoints are matched alone.
    """
    groups = {}
    misses = []
    untimed = {}
    for key, slack in reference.items():
        if key[3] in skipped_roles:
            continue
        if key not in view:
            untimed.setdefault(key[:3], 0)
            untimed[key[:3]] += 1
            continue
        group, view_slack = view[key]
        group_key = key[:3] + (group,)
        entry = groups.setdefault(group_key, [None, "", None, ""])
        if entry[0] is None or slack < entry[0]:
            entry[0], entry[1] = slack, key[4]
        if entry[2] is None or view_slack < entry[2]:
            entry[2], entry[3] = view_slack, key[4]
    for key, count in sorted(untimed.items()):
        misses.append(f"{' '.join(key)}: {count} of sign-off's endpoints not timed")
    extra = [key for key in view if key not in reference]
    if extra:
        misses.append(f"{len(extra)} endpoints timed that sign-off does not report, first {' '.join(extra[0])}")

    def order(key):
        return (key[0], CORNERS.index(key[1]) if key[1] in CORNERS else 9, key[2], key[3])

    rows = []
    largest = 0.0
    for key in sorted(groups, key=order):
        slack, endpoint, view_slack, _ = groups[key]
        difference = view_slack - slack
        largest = max(largest, abs(difference))
        beyond = abs(difference) > limit
        if beyond:
            misses.append(f"{' '.join(key)}: {difference:+.2f} ps")
        rows.append(list(key) + [f"{slack:.1f}", f"{view_slack:.1f}", f"{difference:+.1f}" + (" *" if beyond else ""),
                                 endpoint])
    return rows, misses, largest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="a sign-off run's folder")
    parser.add_argument("--view", nargs="+", action="append", required=True, metavar=("NAME", "TABLE"),
                        help="a view's name and its endpoint tables")
    parser.add_argument("--skip-roles", nargs="*", default=[], help="checks that a view leaves out by design")
    parser.add_argument("--limit", type=float, default=1.0, help="largest difference in ps")
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    reference = signoff_slacks(arguments.signoff)
    lines = ["Written by scripts/timing_correlation.py; do not edit.", "", arguments.title, ""]
    failed = False
    for entry in arguments.view:
        if len(entry) < 2:
            fail("a view needs a name and at least one table")
        name = entry[0]
        rows, misses, largest = compare(name, view_slacks(entry[1:]), reference, arguments.limit,
                                        set(arguments.skip_roles))
        header = ["Mode", "Corner", "Check", "Group", "Sign-off (ps)", f"{name} (ps)", "Diff.", "Sign-off endpoint"]
        table = [header] + rows
        widths = [max(len(row[column]) for row in table) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines += [f"{name}:", "", rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(),
                  rule]
        lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
        lines += [rule, ""]
        lines += [f"* {miss}" for miss in misses if "not timed" in miss or "does not report" in miss]
        lines.append("")
        print(f"timing_correlation: {name}: {len(rows)} groups, largest difference {largest:.2f} ps, "
              f"{len(misses)} misses (beyond {arguments.limit} ps, untimed or unknown)")
        for miss in misses[:12]:
            print(f"timing_correlation:   {miss}")
        failed = failed or bool(misses)
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
