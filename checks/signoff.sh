#!/usr/bin/env bash
# Builds every level to GDS, runs the whole sign-off runs (partitions side by side, then the
# top), then the project's own checks, and ends with one line a verdict.
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
PARTITION_JOBS=${PARTITION_JOBS:-5}
TOP_JOBS=${TOP_JOBS:-8}
LOG_DIR=$BUILD/signoff_all
mkdir -p "$LOG_DIR"
: > "$LOG_DIR/summary.txt"
failed=0

note() {
  echo "$*" >> "$LOG_DIR/summary.txt"
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "$(date -u +%H:%M:%S) $name"
  if "$@" > "$LOG_DIR/$name.log" 2>&1; then
    note "$(printf 'PASS     %-22s %6d s' "$name" $((SECONDS - start)))"
  else
    note "$(printf 'FAIL     %-22s %6d s  see %s' "$name" $((SECONDS - start)) "$LOG_DIR/$name.log")"
    failed=1
  fi
}

# A run's verdict is its last line; a run that ends without one failed.
verdict() {
  local level=$1 log=$2 seconds=$3
  local line
  line=$(grep '^SIGNOFF ' "$log" | tail -n 1)
  [ -n "$line" ] || line="SIGNOFF FAIL $level (the run ended without a verdict)"
  note "$(printf 'verdict  %-22s %6d s  %s' "$level" "$seconds" "$line")"
  case $line in
    "SIGNOFF PASS"*) ;;
    *) failed=1 ;;
  esac
}

# LAYOUT
note "commit $(git rev-parse --short HEAD) $(date -u +%Y-%m-%dT%H:%M:%SZ)"
step synth make synth
step flow-partitions make -j2 flow-partitions
step flow-top make flow-hanover_bin

# WHOLE SIGN-OFF RUNS
start=$SECONDS
echo "$(date -u +%H:%M:%S) whole runs of the partitions"
for level in hnb_split hnb_slice; do
  signoff run "signoff/$level.toml" --record -j "$PARTITION_JOBS" > "$LOG_DIR/signoff-$level.log" 2>&1 &
  eval "pid_$level=$!"
done
wait "$pid_hnb_split"
split_seconds=$((SECONDS - start))
wait "$pid_hnb_slice"
slice_seconds=$((SECONDS - start))
start=$SECONDS
echo "$(date -u +%H:%M:%S) whole run of the top"
signoff run signoff/hanover_bin.toml --record -j "$TOP_JOBS" > "$LOG_DIR/signoff-hanover_bin.log" 2>&1
top_seconds=$((SECONDS - start))

# OWN CHECKS
step scan-shift make check-scan-shift
step reset-x make check-reset-x
step flat-timing make flat-timing
step ir-top make check-ir-top
step layout-targets make check-flow
step chip-mbist make check-chip-mbist
step test-tables make -k check-chain-table check-macro-table
step clock-report make clock-report

# VERDICTS
verdict hnb_split "$LOG_DIR/signoff-hnb_split.log" "$split_seconds"
verdict hnb_slice "$LOG_DIR/signoff-hnb_slice.log" "$slice_seconds"
verdict hanover_bin "$LOG_DIR/signoff-hanover_bin.log" "$top_seconds"
echo
cat "$LOG_DIR/summary.txt"
exit "$failed"
