#!/bin/bash
set -euo pipefail
level=$1
netlist=$(realpath "$2")
hints=$(realpath "$3")
work=$(realpath -m "$4")
shift 4
root=$(pwd)
nldm=$(realpath "$ASAP7_PLATFORM/lib/NLDM")

# eqcheck refuses links in its paths and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for vt in LVT RVT SLVT; do
  libs+=($(ls "$nldm"/asap7sc7p5t_*_${vt}_SS_nldm_*.lib* | sort))
done
libs+=("$nldm/fakeram7_64x256.lib" "$nldm/fakeram7_256x32.lib" "$nldm/fakeregfile_128x64.lib")

# REFERENCE
boxes=()
clocks="['core_clk']"
if [ "$level" = hanover_bin ]; then
  boxes=(--blackbox hnb_split --blackbox hnb_slice)
  clocks="['core_clk', 'lite_clk']"
fi
ref_libs=()
for lib in "${libs[@]}"; do
  ref_libs+=(--lib "$lib")
done
"${SYNTH:-gatesyn}" ref --top "$level" "${ref_libs[@]}" "${boxes[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${@/#/$root/}" > "$work/ref.log" 2>&1

# CANDIDATE
# Stitched chains drive scan_out, which the RTL ties low.
python3 "$root/tools/drop_outputs.py" "$netlist" "$work/in/net.v" "$level" scan_out
cp -r "$hints" "$work/in/hints"

# JOB
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
fi
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: $clocks"
  echo "constants: {scan_en: 0}"
  if [ "$level" = hanover_bin ]; then
    echo "control_rule: off"
  fi
  echo "hints: ['in/hints']"
  echo "budget_wall_s: ${EQUIV_WALL_S:-3000}"
  echo "threads: ${EQUIV_THREADS:-4}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
set +e
"${EQCHECK:-eqcheck}" --config job.yaml
status=$?
set -e
echo "eqcheck $level: exit $status (golden_x $golden_x)" | tee "$work/status.txt"
exit $status
