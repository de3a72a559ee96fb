#!/usr/bin/env bash
# ============================================================================
# equivalence.sh : eqcheck of the placed scan netlist against the RTL
# ============================================================================

# equivalence.sh NETLIST STAGES WORK_DIR THREADS RTL_FILES..
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
threads=$4

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below.
mkdir -p "$3"
work=$(realpath "$3")
shift 4
rm -rf "$work/in"
mkdir -p "$work/in"

# ============================================================================
# Libraries
# ============================================================================

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=("$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
for vt in RVT LVT SLVT; do
    libraries+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
                "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
for macro in fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64; do
    libraries+=("$lib_dir/$macro.lib")
done

# ============================================================================
# Reference and candidate
# ============================================================================

# The scan outputs exist only as ties in the RTL, so they leave the
# reference, and the candidate keeps their nets as plain wires. Taps have
# no logic and no Liberty view.
gatesyn ref --top marietta_dmx $(printf -- '--lib %s ' "${libraries[@]}") \
    --remove-port scan_out -o "$work/in/ref.v" "$@"

python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r",\s*scan_out\)", ")", text, count=1)
text = re.sub(r"\boutput (\[7:0\] )?scan_out;", r"wire \1scan_out;", text, count=1)
text = re.sub(r"^\s*TAPCELL_\S+ \S+ \(\);\n", "", text, flags=re.MULTILINE)
open(sys.argv[2], "w").write(text)
EOF

cp -r "$stages" "$work/in/stages"

# ============================================================================
# Job
# ============================================================================

# Functional mode holds scan_en and test_mode low. The three clock roots
# are compared together, so glitch and crossing guards are off.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'marietta_dmx'"
    echo "verilog_design2_top: 'marietta_dmx'"
    echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk_core', 'hclk', 'scan_clk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0, test_mode: 0}"
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: 1200"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
