# ============================================================================
# ifft.py : bit-exact model of the nine-stage MDC IFFT
# ============================================================================

import argparse
import sys

import numpy as np

# ----------------------------------------------------------------------------
# Fixed-point constants
# ----------------------------------------------------------------------------

STAGES = 9
INPUT_WIDTH = 16
INNER_WIDTH = 20
OUTPUT_WIDTH = 16

TWIDDLE_SHIFT = 14
TWIDDLE_POINTS = 512
TWIDDLE_FOLD = 64
W8_CONSTANT = 11585

SIZE_POINTS = {0: 64, 1: 128, 2: 256, 3: 512}
POINTS_SIZE = {points: code for code, points in SIZE_POINTS.items()}

# Delay of the commutator after each stage, in div2 cycles
COMMUTATOR_DEPTH = {stage: 1 << (8 - stage) for stage in range(1, STAGES)}

# Register levels from a stage's input to its commutator
STAGE_LEVELS = {1: 1, 2: 1, 3: 4, 4: 1, 5: 1, 6: 4, 7: 1, 8: 1, 9: 2}

# Input register, stage levels, commutators and output register
LATENCY = 1 + sum(STAGE_LEVELS.values()) + sum(COMMUTATOR_DEPTH.values()) + 1


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def saturate(value, width):
    high = (1 << (width - 1)) - 1
    return np.clip(value, -high - 1, high)


def rotate_j(i, q, width):
    return saturate(-q, width), i.copy()


def rotate_w8(i, q):
    rounding = 1 << (TWIDDLE_SHIFT - 1)
    real = ((i - q) * W8_CONSTANT + rounding) >> TWIDDLE_SHIFT
    imag = ((i + q) * W8_CONSTANT + rounding) >> TWIDDLE_SHIFT
    return saturate(real, INNER_WIDTH), saturate(imag, INNER_WIDTH)


def twiddle_fold_table():
    angle = 2.0 * np.pi * np.arange(TWIDDLE_FOLD + 1) / TWIDDLE_POINTS
    cosine = np.round(np.cos(angle) * (1 << TWIDDLE_SHIFT)).astype(np.int64)
    sine = np.round(np.sin(angle) * (1 << TWIDDLE_SHIFT)).astype(np.int64)
    return cosine, sine


def twiddle_table():
    cosine, sine = twiddle_fold_table()
    table_cos = np.zeros(TWIDDLE_POINTS, dtype=np.int64)
    table_sin = np.zeros(TWIDDLE_POINTS, dtype=np.int64)
    for exponent in range(TWIDDLE_POINTS):
        quadrant = exponent >> 7
        offset = exponent & 127
        if offset <= TWIDDLE_FOLD:
            c, s = cosine[offset], sine[offset]
        else:
            c, s = sine[128 - offset], cosine[128 - offset]
        c, s = [(c, s), (-s, c), (-c, -s), (s, -c)][quadrant]
        table_cos[exponent] = c
        table_sin[exponent] = s
    return table_cos, table_sin


TWIDDLE_COS, TWIDDLE_SIN = twiddle_table()


def rotate_table(i, q, exponent):
    c = TWIDDLE_COS[exponent]
    s = TWIDDLE_SIN[exponent]
    rounding = 1 << (TWIDDLE_SHIFT - 1)
    real = (i * c - q * s + rounding) >> TWIDDLE_SHIFT
    imag = (i * s + q * c + rounding) >> TWIDDLE_SHIFT
    return saturate(real, INNER_WIDTH), saturate(imag, INNER_WIDTH)


def bit(value, index):
    return (value >> index) & 1


def bitreverse(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def stage_active(stage, points):
    return stage > STAGES - int(np.log2(points))


# ----------------------------------------------------------------------------
# One stage on a whole symbol
# ----------------------------------------------------------------------------

# A symbol is held as four arrays (upper I, upper Q, lower I, lower Q) indexed
# by its position p, the div2 cycle within the symbol at the stage input.

def butterfly(stage, active, ui, uq, li, lq):
    if stage == 1:
        if active:
            results = [(ui + li + 1) >> 1, (uq + lq + 1) >> 1,
                       (ui - li + 1) >> 1, (uq - lq + 1) >> 1]
        else:
            results = [(ui + 1) >> 1, (uq + 1) >> 1, (li + 1) >> 1, (lq + 1) >> 1]
        return [saturate(v, INPUT_WIDTH) for v in results]
    if active:
        return [saturate(v, INNER_WIDTH) for v in (ui + li, uq + lq, ui - li, uq - lq)]
    return [ui, uq, li, lq]


def rotate(stage, active, position, ui, uq, li, lq):
    if not active or stage == 9:
        return ui, uq, li, lq

    width = INPUT_WIDTH if stage == 1 else INNER_WIDTH
    place = (stage - 1) % 3
    half_bit = bit(position, 8 - stage)

    if place == 0:
        select = half_bit == 1
        ji, jq = rotate_j(li, lq, width)
        li = np.where(select, ji, li)
        lq = np.where(select, jq, lq)
        return ui, uq, li, lq

    if place == 1:
        select = half_bit == 1
        ji, jq = rotate_j(li, lq, width)
        li = np.where(select, ji, li)
        lq = np.where(select, jq, lq)
        select = select & (bit(position, 9 - stage) == 1)
        wi, wq = rotate_w8(ui, uq)
        ui = np.where(select, wi, ui)
        uq = np.where(select, wq, uq)
        wi, wq = rotate_w8(li, lq)
        li = np.where(select, wi, li)
        lq = np.where(select, wq, lq)
        return ui, uq, li, lq

    factor = bit(position, 10 - stage) + 2 * bit(position, 9 - stage)
    offset = position & ((1 << (9 - stage)) - 1)
    stride = 1 if stage == 3 else 8
    upper_exponent = factor * offset * stride
    lower_exponent = (factor + 4) * offset * stride
    ui, uq = rotate_table(ui, uq, upper_exponent)
    li, lq = rotate_table(li, lq, lower_exponent)
    return ui, uq, li, lq


def commutate(stage, active, ui, uq, li, lq):
    if not active or stage == 9:
        return ui, uq, li, lq
    depth = COMMUTATOR_DEPTH[stage]
    count = len(ui)
    block = np.arange(count) // (2 * depth)
    within = np.arange(count) % (2 * depth)
    first = within < depth
    base = block * 2 * depth
    upper_index = np.where(first, base + within, base + within - depth)
    lower_index = np.where(first, base + within + depth, base + within)
    outputs = []
    for upper, lower in ((ui, li), (uq, lq)):
        source_u = np.where(first, upper[upper_index], lower[upper_index])
        source_l = np.where(first, upper[lower_index], lower[lower_index])
        outputs.append((source_u, source_l))
    (new_ui, new_li), (new_uq, new_lq) = outputs
    return new_ui, new_uq, new_li, new_lq


def run_stages(ui, uq, li, lq, points):
    position = np.arange(points // 2)
    for stage in range(1, STAGES + 1):
        active = stage_active(stage, points)
        ui, uq, li, lq = butterfly(stage, active, ui, uq, li, lq)
        ui, uq, li, lq = rotate(stage, active, position, ui, uq, li, lq)
        ui, uq, li, lq = commutate(stage, active, ui, uq, li, lq)
    return ui, uq, li, lq


def reduce_output(value):
    return saturate((value + 2) >> 2, OUTPUT_WIDTH)


# ----------------------------------------------------------------------------
# Public interface
# ----------------------------------------------------------------------------

def ifft_pairs(spectrum, points):
    """Output pairs (u, l) per output cycle, each an (I, Q) tuple."""
    if points not in POINTS_SIZE or len(spectrum) != points:
        raise ValueError("symbol of %d values for %d points" % (len(spectrum), points))
    values = np.array(spectrum, dtype=np.int64).reshape(points, 2)
    half = points // 2
    ui, uq = values[:half, 0].copy(), values[:half, 1].copy()
    li, lq = values[half:, 0].copy(), values[half:, 1].copy()
    ui, uq, li, lq = run_stages(ui, uq, li, lq, points)
    ui, uq, li, lq = [reduce_output(v) for v in (ui, uq, li, lq)]
    return [((int(ui[w]), int(uq[w])), (int(li[w]), int(lq[w]))) for w in range(half)]


def ifft_output_order(points):
    """Time indices (t_upper, t_lower) carried by each output cycle."""
    half = points // 2
    width = int(np.log2(points)) - 1
    return [(bitreverse(w, width), bitreverse(w, width) + half) for w in range(half)]


def ifft_symbol(spectrum, points):
    """Time samples x[0..N-1] as (I, Q) tuples in natural order."""
    result = [None] * points
    for (upper, lower), (t_upper, t_lower) in zip(ifft_pairs(spectrum, points),
                                                  ifft_output_order(points)):
        result[t_upper] = upper
        result[t_lower] = lower
    return result


def reference(spectrum, points, first_rounding=False):
    """Floating-point IFFT scaled by N/8.

    With first_rounding, a symbol that passes stage 1 is rounded there as the
    pipeline rounds it, which leaves only the errors of the later stages.
    """
    values = np.array(spectrum, dtype=np.float64).reshape(points, 2)
    if first_rounding and not stage_active(1, points):
        values = 2.0 * np.floor((values + 1) / 2)
    complex_values = values[:, 0] + 1j * values[:, 1]
    return np.fft.ifft(complex_values) * points / 8


# ----------------------------------------------------------------------------
# Stimulus helpers
# ----------------------------------------------------------------------------

def random_qam(points, rng, bits=8, gain=3825):
    side = 1 << (bits // 2)
    levels = 2 * rng.integers(0, side, size=(points, 2)) - (side - 1)
    scale = gain // (side - 1)
    return [(int(i * scale), int(q * scale)) for i, q in levels]


def constant_payload(points, value=3825):
    return [(value, value)] * points


# ----------------------------------------------------------------------------
# Self-check against floating point
# ----------------------------------------------------------------------------

def error_figures(spectrum, points, first_rounding):
    model = np.array(ifft_symbol(spectrum, points), dtype=np.float64)
    model = model[:, 0] + 1j * model[:, 1]
    exact = reference(spectrum, points, first_rounding)
    error = model - exact
    signal_power = np.mean(np.abs(exact) ** 2)
    error_power = np.mean(np.abs(error) ** 2)
    snr = 10 * np.log10(signal_power / error_power) if error_power else float("inf")
    return snr, max(np.max(np.abs(error.real)), np.max(np.abs(error.imag)))


def self_check(symbols=20, seed=1):
    rng = np.random.default_rng(seed)
    failures = 0
    checks = 0
    print("%-7s %9s %11s %13s %11s" % ("points", "SNR (dB)", "max error", "SNR, rounded", "max error"))
    for points in (64, 128, 256, 512):
        worst = [float("inf"), 0.0, float("inf"), 0.0]
        for _ in range(symbols):
            spectrum = random_qam(points, rng)
            snr, error = error_figures(spectrum, points, False)
            snr_rounded, error_rounded = error_figures(spectrum, points, True)
            worst = [min(worst[0], snr), max(worst[1], error),
                     min(worst[2], snr_rounded), max(worst[3], error_rounded)]
        status = "ok" if worst[3] <= 4.0 and worst[2] >= 60.0 else "FAIL"
        checks += 1
        failures += status != "ok"
        print("%-7d %9.1f %11.3f %13.1f %11.3f  %s" % (points, *worst, status))

    for points in (64, 128, 256, 512):
        samples = ifft_symbol(constant_payload(points), points)
        peak = samples[0]
        rest = max(max(abs(i), abs(q)) for i, q in samples[1:])
        expected = min(points * ((3825 + 1) // 2) // 4, 32767)
        status = "ok" if peak == (expected, expected) and rest <= 2 else "FAIL"
        checks += 1
        failures += status != "ok"
        print("constant payload %3d points: x[0] = %s, others within %d  %s"
              % (points, peak, rest, status))

    for points in (64, 128, 256, 512):
        order = ifft_output_order(points)
        flat = sorted(t for pair in order for t in pair)
        checks += 1
        if flat != list(range(points)):
            failures += 1
            print("output order %d points: FAIL" % points)

    print("%d passed, %d failed" % (checks - failures, failures))
    return failures


# ----------------------------------------------------------------------------
# Twiddle ROM source
# ----------------------------------------------------------------------------

def twiddle_rom_source():
    cosine, sine = twiddle_fold_table()
    lines = [
        "// ============================================================================",
        "// dmx_ifft_twiddle_rom.sv : folded 512-point twiddle table",
        "// ============================================================================",
        "",
        "// Generated by model/dmx_model/ifft.py (python3 -m dmx_model.ifft --rom).",
        "// Do not edit by hand.",
        "",
        "module dmx_ifft_twiddle_rom (",
        "    input  logic [8:0]         exponent,",
        "    output logic signed [15:0] cosine,",
        "    output logic signed [15:0] sine",
        ");",
        "",
        "    // ------------------------------------------------------------------------",
        "    // First octant, scale 2^14",
        "    // ------------------------------------------------------------------------",
        "",
        "    function automatic logic [31:0] octant(input logic [6:0] index);",
        "        case (index)",
    ]
    for index in range(TWIDDLE_FOLD + 1):
        lines.append("            7'd%-3d: octant = {16'sd%-5d, 16'sd%-5d};"
                     % (index, cosine[index], sine[index]))
    lines += [
        "            default: octant = 32'd0;",
        "        endcase",
        "    endfunction",
        "",
        "    // ------------------------------------------------------------------------",
        "    // Octant and quadrant folding",
        "    // ------------------------------------------------------------------------",
        "",
        "    logic [1:0]         quadrant;",
        "    logic [6:0]         offset;",
        "    logic               mirrored;",
        "    logic [31:0]        entry;",
        "    logic signed [15:0] base_cosine;",
        "    logic signed [15:0] base_sine;",
        "",
        "    assign quadrant = exponent[8:7];",
        "    assign offset   = exponent[6:0];",
        "    assign mirrored = offset > 7'd64;",
        "    assign entry    = octant(mirrored ? 7'(7'd0 - offset) : offset);",
        "",
        "    always_comb begin",
        "        base_cosine = mirrored ? entry[15:0] : entry[31:16];",
        "        base_sine   = mirrored ? entry[31:16] : entry[15:0];",
        "        case (quadrant)",
        "            2'd0: begin",
        "                cosine = base_cosine;",
        "                sine   = base_sine;",
        "            end",
        "            2'd1: begin",
        "                cosine = -base_sine;",
        "                sine   = base_cosine;",
        "            end",
        "            2'd2: begin",
        "                cosine = -base_cosine;",
        "                sine   = -base_sine;",
        "            end",
        "            default: begin",
        "                cosine = base_sine;",
        "                sine   = -base_cosine;",
        "            end",
        "        endcase",
        "    end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description="IFFT model self-check")
    parser.add_argument("--rom", action="store_true", help="print the twiddle ROM source")
    parser.add_argument("--symbols", type=int, default=20)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args(argv)
    if options.rom:
        sys.stdout.write(twiddle_rom_source())
        return 0
    return 1 if self_check(options.symbols, options.seed) else 0


if __name__ == "__main__":
    sys.exit(main())
