#!/usr/bin/env python3
# ============================================================================
# faults.py : reset bound and host phase runs on damaged RTL copies
# ============================================================================

import argparse
import csv
import filecmp
import glob
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "crossing")
RUNNER = os.path.join(ROOT, "tests", "crossing", "run.sh")
TARGETS = ("reset-bound", "host-phases")


# ============================================================================
# Cases and copies
# ============================================================================

# A case is a unified diff against rtl/, led by a description and by lines
# "expect TARGET RUN TEXT". A target takes the cases that name it. A case is
# caught when the target fails on the damaged copy and, for every expect
# line of the target, the named run fails with TEXT in one of its failure
# lines.
def read_case(path):
    expectations = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("--- "):
                break
            words = line.split()
            if words[:1] == ["expect"] and len(words) >= 4 and words[1] in TARGETS:
                expectations.append((words[1], words[2], " ".join(words[3:])))
    return expectations


def copy_rtl(work, patch):
    copy = os.path.join(work, "rtl")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), copy)
    if patch is None:
        return copy, ""
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "--fuzz=0",
                             "-d", work, "-i", patch], capture_output=True, text=True)
    if result.returncode != 0:
        return None, "the patch does not apply: " + (result.stdout + result.stderr).strip().replace("\n", " ")
    comparison = filecmp.dircmp(os.path.join(ROOT, "rtl"), copy)
    if not comparison.diff_files and not comparison.right_only:
        return None, "the patch changes no file of rtl/"
    return copy, ""


# ============================================================================
# Runs and results
# ============================================================================

def run_target(work, rtl, target):
    folder = os.path.join(work, target)
    log = os.path.join(work, target + ".log")
    environment = dict(os.environ, CROSSING_RTL=rtl)
    with open(log, "w") as handle:
        code = subprocess.run([RUNNER, target, folder], cwd=ROOT, env=environment,
                              stdout=handle, stderr=subprocess.STDOUT).returncode
    return code, folder, log


def read_summary(folder):
    path = os.path.join(folder, "summary.tsv")
    if not os.path.exists(path):
        return {}
    with open(path) as handle:
        return {row["run"]: row for row in csv.DictReader(handle, delimiter="\t")}


def failure_lines(folder, run):
    path = os.path.join(folder, run + ".log")
    if not os.path.exists(path):
        return []
    with open(path, errors="replace") as handle:
        return [line.strip() for line in handle
                if line.startswith("check failed") or "BOUND FAIL" in line or "PHASES FAIL" in line]


def holds(folder, summary, run, text):
    row = summary.get(run)
    if row is None or row["verdict"] != "FAIL":
        return False
    return any(text in line for line in failure_lines(folder, run))


def describe(target, summary):
    lines = []
    for run, row in summary.items():
        if target == "reset-bound":
            detail = (f"worst {row['worst']}, coincident {row['coincident']}, {row['failing']} of {row['resets']} "
                      f"resets over a bound")
            if row["failing_from_ns"] != "-":
                detail += f", first hclk edge {row['failing_from_ns']} to {row['failing_to_ns']} ns after E8"
        else:
            detail = (f"crossing faults {row['crossing_faults']}, other checks {row['other_checks']}, "
                      f"first: {row['first_failure']}")
        lines.append(f"    {target} {run}: {row['verdict']}, {detail}")
    return lines


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Run the reset bound and host phase checks on damaged RTL copies.")
    parser.add_argument("--work", required=True)
    parser.add_argument("--target", choices=TARGETS, required=True)
    parser.add_argument("--cases", default=CASES, help="folder of the damaged copies' patches")
    arguments = parser.parse_args()
    target = arguments.target
    cases = [path for path in sorted(glob.glob(os.path.join(arguments.cases, "*.patch")))
             if any(expected == target for expected, _, _ in read_case(path))]
    failed = 0

    if not cases:
        print(f"FAIL {target} faults: no case for it in {arguments.cases}")
        return 1

    # Clean copy
    work = os.path.join(arguments.work, "clean")
    os.makedirs(work, exist_ok=True)
    rtl, _ = copy_rtl(work, None)
    code, _, log = run_target(work, rtl, target)
    if code == 0:
        print(f"PASS clean copy: {target} passes")
    else:
        print(f"FAIL clean copy: {target} fails, see {log}")
        failed += 1

    # Damaged copies
    for path in cases:
        name = os.path.splitext(os.path.basename(path))[0]
        expectations = [expectation for expectation in read_case(path) if expectation[0] == target]
        work = os.path.join(arguments.work, name)
        os.makedirs(work, exist_ok=True)
        rtl, problem = copy_rtl(work, path)
        if rtl is None:
            print(f"FAIL {name}: {problem}")
            failed += 1
            continue
        code, folder, _ = run_target(work, rtl, target)
        summary = read_summary(folder)
        missed = [(run, text) for _, run, text in expectations if not holds(folder, summary, run, text)]
        if code != 0 and not missed:
            print(f"PASS {name}: caught as its {len(expectations)} expect lines give")
        else:
            print(f"FAIL {name}: not caught as expected (exit {code}), missed: "
                  + "; ".join(f"{run} '{text}'" for run, text in missed))
            failed += 1
        print("\n".join(describe(target, summary)))

    total = len(cases) + 1
    print(f"{target} faults: {total - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
