#!/usr/bin/env python3
# ============================================================================
# faults.py : spare check on damaged DEF copies and ECO listings
# ============================================================================

# The copies are written to the work folder at each run and never committed.

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
BAD_DEF = os.path.join(ROOT, "tests", "spares", "bad_def.py")
HEADER = "spare\tcluster\tkind\tpin\tnet\n"


def run(command):
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr, time.time() - started


def main():
    parser = argparse.ArgumentParser(description="Runs the spare check on damaged DEF copies and ECO listings.")
    parser.add_argument("--place", required=True, help="placed DEF, with spares.rpt beside it")
    parser.add_argument("--final", required=True, help="final DEF of the same placement")
    parser.add_argument("--work", required=True)
    parser.add_argument("--flow", default=os.path.join(ROOT, "flow"))
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    spares = os.path.join(os.path.dirname(os.path.abspath(arguments.place)), "spares.rpt")

    def path(name):
        return os.path.join(arguments.work, name)

    # Damaged copies and listings
    empty = path("empty.tsv")
    with open(empty, "w") as listing:
        listing.write(HEADER)
    makes = [
        [arguments.place, path("removed_cluster.def"), "--fault", "removed-cluster"],
        [arguments.place, path("loaded_output.def"), "--fault", "loaded-output"],
        [arguments.final, path("used_spare.def"), "--fault", "used-spare", "--listing", path("as_wired.tsv")],
    ]
    for listed in ("other-net", "unknown-spare", "unknown-pin", "unknown-net"):
        makes.append([arguments.final, path(f"used_spare_{listed}.def"), "--fault", "used-spare",
                      "--listing", path(f"{listed}.tsv"), "--listed", listed])
    for make in makes:
        status, output, _ = run([sys.executable, BAD_DEF] + make)
        print(output.rstrip())
        if status:
            print("faults: FAIL, a damaged copy could not be made")
            return 1

    # Case, DEF, listing, exit code wanted, a line the output must hold
    cases = [
        ("placed DEF", arguments.place, None, 0, r"^0 failed$"),
        ("placed DEF, empty listing", arguments.place, empty, 0, r"^PASS  0 spares used"),
        ("final DEF", arguments.final, None, 0, r"^SKIP  utilization at first placement"),
        ("final DEF, empty listing", arguments.final, empty, 0, r"^PASS  0 spares used"),
        ("removed cluster", path("removed_cluster.def"), None, 1, r"^FAIL  \d+ spare cells listed, \d+ placed, 17 missing"),
        ("loaded output", path("loaded_output.def"), None, 1, r"^FAIL  spare outputs drive nothing \(1 loaded"),
        ("used spare, no listing", path("used_spare.def"), None, 1, r"^FAIL  spare inputs .*spare_coreport_oai0/A1"),
        ("used spare, not listed", path("used_spare.def"), empty, 1,
         r"^FAIL  spare inputs .*0 used aside.*spare_coreport_oai0/A1"),
        ("used spare, listed as wired", path("used_spare.def"), path("as_wired.tsv"), 0,
         r"^PASS  1 spares used, each wired as the ECO lists it"),
        ("used spare, listed on another net", path("used_spare.def"), path("other-net.tsv"), 1,
         r"^FAIL  1 spares used.*spare_coreport_oai0/A1 on \S+, listed on"),
        ("listing names an unknown spare", path("used_spare.def"), path("unknown-spare.tsv"), 1,
         r"^FAIL  .*no spare spare_coreport_oai9"),
        ("listing names an unknown pin", path("used_spare.def"), path("unknown-pin.tsv"), 1,
         r"^FAIL  .*spare_coreport_oai0 has no signal pin C1"),
        ("listing names an unknown net", path("used_spare.def"), path("unknown-net.tsv"), 1,
         r"^FAIL  .*no net eco_port_open"),
        ("listing unreadable", path("used_spare.def"), path("absent.tsv"), 1, r"^FAIL  ECO spare listing unreadable"),
    ]

    def check(case):
        label, def_path, listing, wanted, expected = case
        command = [sys.executable, CHECK, "--def", def_path, "--flow", arguments.flow, "--spares", spares]
        if listing:
            command += ["--eco-spares", listing]
        return case, run(command)

    passed = failed = 0
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for (label, _, _, wanted, expected), (status, output, seconds) in pool.map(check, cases):
            found = re.search(expected, output, re.M) is not None
            finished = re.search(r"^\d+ failed$", output, re.M) is not None
            good = status == wanted and found and finished
            print(f"{'PASS' if good else 'FAIL'}  {label}: exit {status}, wanted {wanted}, {seconds:.0f} s")
            for line in output.splitlines():
                if line.startswith(("FAIL", "SKIP")):
                    print(f"      {line}")
            if good:
                passed += 1
            else:
                failed += 1
                print(output)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
