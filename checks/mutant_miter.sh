#!/bin/bash
# Proves a lane survivor harmless with the open model checker, on a miter of the original and its mutated copy.
set -euo pipefail
case_dir=$(realpath "$1")
work=$(realpath -m "$2")
budget=${3:-900}
root=$(pwd)
name=$(basename "$case_dir")
shared=$root/tests/cases/mutants/lane_miter

rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# DESIGN
# The mutated copy is read as a module of its own, beside the original.
sed 's/^module hnb_lane$/module hnb_lane_mutant/' "$case_dir/hnb_lane.sv" > "$work/hnb_lane_mutant.sv"
grep -q '^module hnb_lane_mutant$' "$work/hnb_lane_mutant.sv" \
  || { echo "miter $name: the mutated copy has no module hnb_lane"; exit 5; }
files=()
for file in hnb_pkg hnb_slice_pkg hnb_cg hnb_sram_sp hnb_sram_rf hnb_lane; do
  files+=("$root/rtl/$file.sv")
done
# A case may bring macro models of its own in place of the shared ones.
models=$shared/models.sv
[ -f "$case_dir/models.sv" ] && models=$case_dir/models.sv
files+=("$work/hnb_lane_mutant.sv" "$models" "$case_dir/miter.sv")

# Arrays stay registers, since memories that the reader infers lose words on the way to the model checker.
yosys -q -l "$work/read.log" -p "read_slang --compat vcs --ignore-assertions --no-implicit-memories -I $shared ${files[*]} \
  --top lane_miter; hierarchy -top lane_miter; proc; flatten; delete t:\$print t:\$scopeinfo; setundef -zero; \
  opt_clean; write_rtlil $work/flat.il" > /dev/null 2>&1 \
  || { tail -5 "$work/read.log"; echo "miter $name: the miter was not read"; exit 5; }

# STATE
# Registers behind clock gates take their gate's enable, and the mutated copy then runs from the original's state.
python3 "$root/checks/gated_enables.py" "$work/flat.il" "$work/enables.il"
# A register that own_state.txt names keeps its own state in the mutated copy.
own=()
if [ -f "$case_dir/own_state.txt" ]; then
  mapfile -t own < "$case_dir/own_state.txt"
fi
python3 "$root/checks/shared_state.py" "$work/enables.il" "$work/shared.il" "${own[@]}"

# Both copies and every register start at zero, and the miter holds the reset for the first 16 cycles.
yosys -q -l "$work/aig.log" -p "read_rtlil $work/shared.il; hierarchy -top lane_miter; opt -fast; techmap; opt -fast; \
  dffunmap; setundef -zero -init; aigmap; opt_clean; select -assert-none t:\$_DLATCH_* t:\$_SR_* t:\$_ALDFF_*; \
  write_aiger -zinit -map $work/miter.map $work/miter.aig" > /dev/null 2>&1 \
  || { tail -5 "$work/aig.log"; echo "miter $name: the miter was not written"; exit 5; }

# PROOF
set +e
timeout $((budget + 60)) yosys-abc -c "read_aiger $work/miter.aig; print_stats; pdr -T $budget" > "$work/pdr.log" 2>&1
set -e
stats=$(grep -o 'i/o = .*' "$work/pdr.log" | head -n 1 | tr -s ' ')
if grep -q 'Property proved' "$work/pdr.log"; then
  status=0
  verdict="proved"
elif grep -q 'was asserted in frame' "$work/pdr.log"; then
  # The map names the output that failed: the claim, or a lemma, which leaves the claim open.
  output=$(grep -o 'Output [0-9]* of miter' "$work/pdr.log" | head -n 1 | awk '{print $2}')
  frame=$(grep -o 'asserted in frame [0-9]*' "$work/pdr.log" | head -n 1 | awk '{print $4}')
  signal=$(awk -v n="$output" '$1 == "output" && $2 == n {print $4}' "$work/miter.map")
  if [ "$signal" = bad ]; then
    status=1
    verdict="the copy differs, frame $frame"
  else
    status=2
    verdict="a lemma fails ($signal), frame $frame"
  fi
else
  status=2
  verdict="undecided within $budget s"
fi
echo "miter $name: exit $status, $((SECONDS - start)) s, $verdict ($stats)" | tee "$work/status.txt"
exit $status
