#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 7 ]; then
  echo "usage: equiv.sh OUT_DIR TOP \"PARAMS\" NETLIST STAGES_DIR \"LIBS\" RTL_FILES..." >&2
  exit 2
fi
out=$1 top=$2 params=$3 netlist=$4 stages=$5 libs=$6
shift 6
rtl=("$@")

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with every input one folder below.
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/in"
mkdir -p "$out/in"
cp -r "$stages" "$out/in/stages"

# REFERENCE
# The RTL ties scan_out low and the layout drives it from the chains, so the
# port is compared in neither.
parameter_flags=()
for parameter in $params; do
  parameter_flags+=(-G "$parameter")
done
lib_flags=()
for lib in $libs; do
  lib_flags+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_flags[@]}" "${parameter_flags[@]}" --remove-port scan_out \
  --findings "$out/in/findings.txt" -o "$out/in/ref.v" "${rtl[@]}" > "$out/ref.log" 2>&1

python3 - "$netlist" "$out/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'(module\s+\w+\s*\()([^;]*)\);', lambda m: m.group(1) + re.sub(r',?\s*scan_out\b', '', m.group(2)) + ');', text, count=1)
text = re.sub(r'\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;', lambda m: 'wire ' + (m.group(1) or '') + 'scan_out;', text, count=1)
open(sys.argv[2], 'w').write(text)
PYTHON

# JOB
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " $libs | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk_pix', 'clk_fab']"
  # Two clocks: glitches and crossings are left to the sign-off checks.
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "ignored_cells: ['TAPCELL*']"
  echo "hints: ['in/stages']"
  echo "report_json: 'equiv.json'"
  echo "log_file: 'equiv.log'"
  echo "threads: 8"
  echo "budget_wall_s: 1200"
} > "$out/job.yaml"

cd "$out"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
if [ "$status" -ne 0 ]; then
  echo "equivalence: not proved (eqcheck exit $status)"
  exit 1
fi
echo "equivalence: proved"
