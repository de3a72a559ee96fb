#!/usr/bin/env python3
# ============================================================================
# gen_bank_coefficients.py : writes the filter bank coefficient package
# ============================================================================

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from dmx_model import bank

HEADER = """// ============================================================================
// dmx_bank_coefficients.sv : filter bank constants, generated file
// ============================================================================

// Written by model/gen_bank_coefficients.py from the prototype in the
// reference model. Edit the generator, never this file.

package dmx_bank_coefficients;

    localparam int ROTATION_BITS  = {rotation_bits};
    localparam int COS_PI_4       = {cos_pi_4};
    localparam int COS_PI_8       = {cos_pi_8};
    localparam int SIN_PI_8       = {sin_pi_8};
    localparam int OUTPUT_SHIFT   = {output_shift};
    localparam int BRANCH_WIDTH   = {branch_width};
    localparam int SUM_WIDTH      = {sum_width};

    // ------------------------------------------------------------------------
    // Prototype taps h[8 tap + branch]
    // ------------------------------------------------------------------------

    function automatic int coefficient(input int taps, input int branch, input int tap);
        case ({{taps[3:0], branch[3:0], tap[3:0]}})
"""

FOOTER = """            default: return 0;
        endcase
    endfunction

endpackage
"""


def package_text():
    lines = []
    for taps in range(bank.TAPS_MIN, bank.TAPS_MAX + 1):
        table = bank.branch_coefficients(taps)
        for branch in range(bank.BRANCHES):
            for tap in range(taps):
                key = f"12'h{taps:x}{branch:x}{tap:x}"
                lines.append(f"            {key}: return {table[branch][tap]:5d};")
    for taps in range(bank.TAPS_MIN, bank.TAPS_MAX + 1):
        widest = max(sum(abs(c) for c in row) for row in bank.branch_coefficients(taps))
        if widest * (1 << (bank.BRANCH_WIDTH - 1)) >= 1 << (bank.ACCUMULATOR_WIDTH - 1):
            raise SystemExit(f"branch sum overflows at {taps} taps")
    header = HEADER.format(
        rotation_bits=bank.ROTATION_BITS,
        cos_pi_4=bank.COS_PI_4,
        cos_pi_8=bank.COS_PI_8,
        sin_pi_8=bank.SIN_PI_8,
        output_shift=bank.OUTPUT_SHIFT,
        branch_width=bank.BRANCH_WIDTH,
        sum_width=bank.ACCUMULATOR_WIDTH,
    )
    return header + "\n".join(lines) + "\n" + FOOTER


def report():
    print(f"{'taps':>4}  {'ripple':>7}  {'edge':>6}  {'adjacent':>8}  {'adj. ctr':>8}  "
          f"{'image 2':>7}  {'image 3':>7}  {'image 4':>7}")
    for taps in range(bank.TAPS_MIN, bank.TAPS_MAX + 1):
        f = bank.channel_responses(taps)
        print(f"{taps:4d}  {f['passband_ripple_db']:7.2f}  {f['edge_db']:6.1f}  "
              f"{f['adjacent_worst_db']:8.1f}  {f['adjacent_centre_db']:8.1f}  "
              f"{f['image_2_db']:7.1f}  {f['image_3_db']:7.1f}  {f['image_4_db']:7.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=pathlib.Path)
    parser.add_argument("--check", type=pathlib.Path)
    parser.add_argument("--report", action="store_true")
    args = parser.parse_args()

    text = package_text()
    if args.output:
        args.output.write_text(text)
    if args.check:
        if args.check.read_text() != text:
            print(f"{args.check} differs from the generator output")
            return 1
        print(f"{args.check} matches the generator output")
    if args.report:
        report()
    return 0


if __name__ == "__main__":
    sys.exit(main())
