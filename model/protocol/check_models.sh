#!/bin/sh
set -u
here=$(dirname "$0")
out=$1
mkdir -p "$out"
failed=0

check() {
  name=$1
  expect=$2
  model=$3
  deadlock=$4
  shift 4

  sed "$@" "$here/$model.m" > "$out/$name.m"
  if ! rumur --threads 2 --deadlock-detection "$deadlock" --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1; then
    echo "$name: model does not compile"
    failed=1
    return
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "$name: verifier does not build"
    failed=1
    return
  fi

  start=$(date +%s)
  timeout 300 "$out/$name" 2>&1 | sed 's/\x1b\[[0-9;]*m//g' | grep -v "states explored in\|liveness constraints proved" > "$out/$name.log"
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o "[0-9]* states," "$out/$name.log" | head -1)
  if grep -q "No error found" "$out/$name.log"; then
    got=pass
  elif grep -q "error(s) found" "$out/$name.log"; then
    got=fail
  else
    got=unfinished
  fi
  message=$(sed -n '/error trace for the error/,/^Startstate/p;/violated/p' "$out/$name.log" | grep -v "error trace\|Startstate\|^$" | head -1 | sed 's/^[[:space:]]*//')
  verdict=ok
  if [ "$got" != "$expect" ]; then
    verdict=WRONG
    failed=1
  fi
  printf '%-22s expect %-5s got %-10s %-18s %4ss  %s  %s\n' "$name" "$expect" "$got" "$states" "$seconds" "$verdict" "$message"
}

# MODELS
check links_2x1 pass links stuttering -e ''
check links_1x2 pass links stuttering -e 's/^  SLICES: 2;/  SLICES: 1;/' -e 's/^  LANES: 1; /  LANES: 2; /'
check lane pass lane stuck -e ''

# COUNTEREXAMPLES
check links_drop_on_demand fail links stuttering \
  -e 's/^  DROP_ON_DEMAND: false;/  DROP_ON_DEMAND: true;/' -e 's/^  MARKER_CHECKS_QUEUE: true;/  MARKER_CHECKS_QUEUE: false;/'
check links_take_after_eof fail links stuttering -e 's/^  TAKE_AFTER_EOF: false;/  TAKE_AFTER_EOF: true;/'
check links_no_marker_check fail links stuttering -e 's/^  MARKER_CHECKS_QUEUE: true;/  MARKER_CHECKS_QUEUE: false;/'
check links_marker_waits fail links stuttering -e 's/^  DROP_ON_DEMAND: false;/  DROP_ON_DEMAND: true;/'
check lane_no_bypass fail lane stuck -e 's/^  COUNT_BYPASS: true;/  COUNT_BYPASS: false;/'
check lane_no_install fail lane stuck -e 's/^  INSTALL_POSITION: true;/  INSTALL_POSITION: false;/'
check lane_no_wait fail lane stuck -e 's/^  WAIT_FOR_WRITE: true;/  WAIT_FOR_WRITE: false;/'
check lane_fill_stalls fail lane stuck -e 's/^  FILL_EVICTS: true;/  FILL_EVICTS: false;/'

exit $failed
