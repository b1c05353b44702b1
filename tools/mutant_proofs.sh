#!/bin/bash
# Proves the mutated copy of one unit equal to the original, from its case folder.
set -euo pipefail
case_dir=$(realpath "$1")
work=$(realpath -m "$2")
root=$(pwd)
name=$(basename "$case_dir")
nldm=$(realpath "$ASAP7_PLATFORM/lib/NLDM")

# CASE
# unit.json names the unit's top, the design files, the file that the mutant replaces, the
# unit's own files, the macros kept as boxes, its clocks, its reset and the inputs that it holds.
# A macro that is not kept has a model among the unit's files.
eval "$(python3 - "$case_dir/unit.json" <<'EOF'
import json, shlex, sys
unit = json.load(open(sys.argv[1]))
reset = unit.get("reset") or {}
print("top=%s" % shlex.quote(unit["top"]))
print("sources=(%s)" % " ".join(shlex.quote(f) for f in unit["sources"]))
print("original=%s" % shlex.quote(unit["mutant"]["replaces"]))
print("mutated=%s" % shlex.quote(unit["mutant"]["file"]))
print("unit_files=(%s)" % " ".join(shlex.quote(f) for f in unit["unit"]))
print("macros=(%s)" % " ".join(shlex.quote(m) for m in unit.get("macros", [])))
print("clocks=(%s)" % " ".join(shlex.quote(c) for c in unit.get("clocks", [])))
print("reset_port=%s" % shlex.quote(reset.get("port", "")))
print("reset_level=%d" % (0 if reset.get("active", "low") == "low" else 1))
print("reset_cycles=%d" % reset.get("cycles", 0))
print("constants=%s" % shlex.quote(", ".join("%s: %d" % kv for kv in unit.get("constants", {}).items())))
EOF
)"

if [ ! -f "$root/$original" ] || [ ! -f "$case_dir/$mutated" ]; then
  echo "proof $name: missing $original or $mutated" | tee /dev/stderr
  exit 5
fi

golden_files=()
mutant_files=()
for file in "${sources[@]}"; do
  golden_files+=("$root/$file")
  if [ "$file" = "$original" ]; then
    mutant_files+=("$case_dir/$mutated")
  else
    mutant_files+=("$root/$file")
  fi
done
for file in "${unit_files[@]}"; do
  golden_files+=("$case_dir/$file")
  mutant_files+=("$case_dir/$file")
done

# The equivalence tool refuses links in its paths and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for vt in LVT RVT SLVT; do
  libs+=($(ls "$nldm"/asap7sc7p5t_*_${vt}_SS_nldm_*.lib* | sort))
done
for macro in "${macros[@]}"; do
  libs+=("$nldm/$macro.lib")
done
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# REFERENCES
# The original unit is the golden of the claim, and the mutated unit that of the synthesis check.
start=$SECONDS
"${SYNTH:-gatesyn}" ref --top "$top" "${lib_args[@]}" --findings "$work/in/golden.findings" \
  -o "$work/in/golden.v" "${golden_files[@]}" > "$work/golden.log" 2>&1 \
  || { tail -5 "$work/golden.log"; echo "proof $name: the original unit was not read"; exit 4; }
"${SYNTH:-gatesyn}" ref --top "$top" "${lib_args[@]}" --findings "$work/in/mutant.findings" \
  -o "$work/in/mutant.v" "${mutant_files[@]}" > "$work/mutant.log" 2>&1 \
  || { tail -5 "$work/mutant.log"; echo "proof $name: the mutated unit was not read"; exit 4; }

# CANDIDATE
# The mutated unit is synthesized, and its netlist is proved against both references.
"${SYNTH:-gatesyn}" "$root/tools/proof_synth.tcl" "$top" "$work/in" "${macros[*]}" "${PROOF_THREADS:-2}" \
  "${mutant_files[@]}" > "$work/synth.log" 2>&1 \
  || { tail -5 "$work/synth.log"; echo "proof $name: the mutated unit was not synthesized"; exit 4; }
grep -E 'FLOW-040' "$work/synth.log" | sed "s/^/proof $name: /" || true

# JOBS
write_job() {
  local job=$1 golden=$2
  local golden_x=free
  if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/$golden.findings"; then
    golden_x=dont_care
  fi
  {
    echo "input_paths:"
    echo "  - ['in/$golden.v', 'in/$golden.v.boxes']"
    echo "  - ['in/netlist.v', 'in/$golden.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "coarse_cells: true"
    echo "golden_x: $golden_x"
    if [ ${#clocks[@]} -gt 0 ]; then
      echo "clock: [$(printf "'%s', " "${clocks[@]}" | sed 's/, $//')]"
      if [ -n "$reset_port" ]; then
        echo "mode: reset"
        echo "reset: {$reset_port: $reset_level}"
        echo "reset_cycles: $reset_cycles"
      else
        echo "mode: replace"
      fi
    fi
    if [ -n "$constants" ]; then
      echo "constants: {$constants}"
    fi
    echo "hints: ['in/stages']"
    echo "budget_wall_s: ${PROOF_WALL_S:-900}"
    echo "threads: ${PROOF_THREADS:-2}"
    echo "report_json: $job.json"
    echo "log_file: $job.log"
  } > "$work/$job.yaml"
}

run_job() {
  local job=$1
  local begin=$SECONDS
  set +e
  (cd "$work" && "${EQCHECK:-eqcheck}" --config "$job.yaml" > "$job.out" 2>&1)
  local status=$?
  set -e
  local verdict
  verdict=$(grep -o 'Verdict: .*' "$work/$job.out" | tail -n 1 | cut -c 1-160)
  echo "proof $name $job: exit $status, $((SECONDS - begin)) s, ${verdict:-no verdict}" | tee -a "$work/status.txt"
  return $status
}

write_job synthesis mutant
write_job claim golden

# The synthesis check goes first: a claim on a netlist that differs from its source proves nothing.
status=0
run_job synthesis || status=$?
if [ $status -eq 0 ]; then
  run_job claim || status=$?
fi
echo "proof $name: exit $status, $((SECONDS - start)) s in all" | tee -a "$work/status.txt"
exit $status
