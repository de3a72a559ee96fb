#!/usr/bin/env python3
# ============================================================================
# gate_faults.py : macro gate check on damaged copies of the RTL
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
CASES = os.path.join(ROOT, "tests", "cases", "macro_gates")
RUNNER = os.path.join(ROOT, "tests", "power", "gates.sh")
PINS = 20


# ============================================================================
# Cases and copies
# ============================================================================

# A case is a unified diff against rtl/, led by a description and by lines
# "expect RUN RULE [PIN]". RULE is idle (an edge without access at PIN),
# lost (an access without an edge at PIN) or bench, and the case is caught
# when one of these lines holds on its damaged copy.
def read_case(path):
    expectations = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("--- "):
                break
            words = line.split()
            if words[:1] == ["expect"] and len(words) in (3, 4) and words[2] in ("idle", "lost", "bench"):
                expectations.append((words[1], words[2], words[3] if len(words) == 4 else ""))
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
# Check and results
# ============================================================================

def run_check(work, rtl, runs):
    environment = dict(os.environ, GATES_RTL=rtl)
    log = os.path.join(work, "check.log")
    with open(log, "w") as handle:
        code = subprocess.run([RUNNER, os.path.join(work, "check")] + runs, cwd=ROOT, env=environment,
                              stdout=handle, stderr=subprocess.STDOUT).returncode
    return code, log


def read_tsv(path):
    if not os.path.exists(path):
        return []
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def results(work):
    runs = {}
    for row in read_tsv(os.path.join(work, "check", "summary.tsv")):
        label = row["run"].split(",")[0]
        pins = read_tsv(os.path.join(work, "check", label, "macro_gates.tsv"))
        runs[label] = {"bench": row["bench"], "pins": pins, "complete": len(pins) == PINS}
    return runs


def faults_of(run):
    found = []
    for pin in run["pins"]:
        name = pin["macro"] + "/" + pin["pin"]
        for rule, column in (("idle", "idle_edges"), ("lost", "lost_accesses")):
            if int(pin[column]) > 0:
                found.append((rule, name, int(pin[column])))
    return found


def holds(expectation, runs):
    label, rule, pin = expectation
    run = runs.get(label)
    if run is None or not run["complete"]:
        return False
    if rule == "bench":
        return run["bench"] == "FAIL"
    return any(found_rule == rule and pin in name for found_rule, name, _ in faults_of(run))


def describe(runs):
    lines = []
    for label, run in runs.items():
        found = faults_of(run)
        text = ", ".join(f"{rule} {name} ({count})" for rule, name, count in found[:4])
        if len(found) > 4:
            text += f" and {len(found) - 4} more"
        state = "" if run["complete"] else ", incomplete table"
        lines.append(f"    {label}: bench {run['bench']}{state}, {text or 'no gate fault'}")
    return lines


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Run the macro gate check on damaged copies of the RTL.")
    parser.add_argument("--work", required=True)
    parser.add_argument("--runs", required=True, help="bench runs, as +test values separated by spaces")
    parser.add_argument("--cases", default=CASES, help="folder of the damaged copies' patches")
    arguments = parser.parse_args()
    runs = arguments.runs.split()
    cases = sorted(glob.glob(os.path.join(arguments.cases, "*.patch")))
    failed = 0

    if not cases:
        print(f"FAIL macro gate faults: no case in {arguments.cases}")
        return 1

    # Clean copy
    work = os.path.join(arguments.work, "clean")
    os.makedirs(work, exist_ok=True)
    rtl, _ = copy_rtl(work, None)
    code, log = run_check(work, rtl, runs)
    if code == 0:
        print(f"PASS clean copy: the check passes on {len(runs)} runs")
    else:
        print(f"FAIL clean copy: the check fails, see {log}")
        failed += 1

    # Damaged copies
    for path in cases:
        name = os.path.splitext(os.path.basename(path))[0]
        expectations = read_case(path)
        work = os.path.join(arguments.work, name)
        os.makedirs(work, exist_ok=True)
        if not expectations:
            print(f"FAIL {name}: no expect line")
            failed += 1
            continue
        missing = sorted({label for label, _, _ in expectations} - {run.split(",")[0] for run in runs})
        if missing:
            print(f"FAIL {name}: the runs {', '.join(missing)} are not in the list")
            failed += 1
            continue
        rtl, problem = copy_rtl(work, path)
        if rtl is None:
            print(f"FAIL {name}: {problem}")
            failed += 1
            continue
        code, log = run_check(work, rtl, runs)
        found = results(work)
        met = [expectation for expectation in expectations if holds(expectation, found)]
        if code != 0 and met:
            label, rule, pin = met[0]
            print(f"PASS {name}: caught, {' '.join(filter(None, (rule, pin)))} on {label}")
        else:
            print(f"FAIL {name}: not caught as expected (check exit {code}), see {log}")
            failed += 1
        print("\n".join(describe(found)))

    total = len(cases) + 1
    print(f"faults: {total - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
