#!/bin/bash
# ============================================================================
# eqcheck.sh  Equivalence of a layout netlist with the RTL
# ============================================================================

set -euo pipefail

netlist=$(realpath "$1")
work=$(realpath -m "$2")
sources=$(for file in $RTL_FILES; do realpath "$file"; done)

read -r -a libs <<< "$SLOW_LIBS"

# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the real folder with its inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"

# Reference and netlist both lose the scan outputs, which the RTL ties low.
gatesyn ref --top "$DESIGN" $(printf -- '--lib %s ' "${libs[@]}") \
    --remove-port scan_out -o "$work/in/ref.v" $sources

python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r"\n\s*scan_out,", "", text, count=1)
text = re.sub(r"\boutput (\[7:0\] )?scan_out;", r"wire \1scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PYTHON

cp -r "$SYNTH_DIR/stages" "$work/in/stages"

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$DESIGN'"
    echo "verilog_design2_top: '$DESIGN'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk_core', 'clk_apb']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "report_json: 'report.json'"
    echo "budget_wall_s: 1200"
    echo "threads: 4"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
