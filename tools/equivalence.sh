#!/bin/bash
# Equivalence of a layout netlist with the RTL
set -euo pipefail

netlist=$1
shift
rtl_files=("$@")

# The checker refuses paths through links and inputs in its own folder
mkdir -p "$EQUIV_DIR/in"
run_dir=$(realpath "$EQUIV_DIR")
libs=()
for vt in LVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    libs+=($(ls "$ASAP7_LIB_DIR"/asap7sc7p5t_${group}_${vt}_SS_*.lib*))
  done
done
libs+=("$ASAP7_LIB_DIR/fakeram_256x64.lib")

# Write the reference without the scan outputs
echo "Equivalence: writing the reference"
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
gatesyn ref --top dorado_ofm "${lib_flags[@]}" --remove-port scan_out \
  --findings "$run_dir/in/ref.findings" -o "$run_dir/in/ref.v" "${rtl_files[@]}" > "$run_dir/ref.log" 2>&1 \
  || { tail -20 "$run_dir/ref.log"; exit 1; }

# Copy the netlist with scan_out turned into a plain wire
python3 tools/drop_port.py "$netlist" scan_out "$run_dir/in/net.v"

# Write the job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'dorado_ofm'"
  echo "verilog_design2_top: 'dorado_ofm'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'pclk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['$(realpath "$SYNTH_DIR")/stages']"
  echo "threads: $THREADS"
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$run_dir/job.yaml"

# Prove
echo "Equivalence: proving $netlist against the RTL"
cd "$run_dir"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
  0) echo "Equivalence: PASS" ;;
  1) echo "Equivalence: FAIL, not equivalent"; exit 1 ;;
  *) echo "Equivalence: FAIL, no answer (exit $status)"; exit 1 ;;
esac
