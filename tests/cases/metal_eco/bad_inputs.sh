#!/bin/bash
# usage: bad_inputs.sh BASE WORK KIT THREADS
set -u
base=$1 work=$2 kit=$3 threads=$4
python=${PYTHON_EXE:-python3}
mkdir -p "$work"
failures=0

expect_failure() {
  local name=$1 pattern=$2 log=$3
  shift 3
  if "$@" > "$log" 2>&1; then
    echo "bad input $name: passed, log in $log"
    failures=$((failures + 1))
  elif ! grep -q "$pattern" "$log"; then
    echo "bad input $name: failed without '$pattern', log in $log"
    tail -5 "$log"
    failures=$((failures + 1))
  else
    echo "bad input $name: failed as expected: $(grep -m1 "$pattern" "$log")"
  fi
}

check() {
  "$python" tests/checks/base_layers.py --base "$base/final.gds" --eco "$1" --lyp "$kit/tech/asap7.lyp" \
    --top rae_slice --threads "$threads"
}

stream() {
  "$python" flow/scripts/stream.py --tech "$kit/tech/asap7.lyt" --def "$1" --top rae_slice \
    --lef "$kit/lef/asap7_tech_1x_201209.lef" "$kit"/lef/asap7sc7p5t_28_*.lef "$kit"/lef/fake*.lef \
    --gds "$kit"/gds/*.gds --empty 'fake.*' --out "$2"
}

# the stage refuses a move before it touches the database
expect_failure move_edit "adds, moves or resizes no instance" "$work/move_edit.log" \
  env LEVEL=rae_slice KIT="$kit" OUT="$work" NUM_THREADS="$threads" ECO_BASE="$base" \
  ECO_CHANGE=tests/cases/metal_eco/move.eco \
  openroad -exit -no_init -threads "$threads" flow/scripts/metal_eco.tcl

# a moved and an added cell, streamed as the gds rule does
BASE=$base WORK=$work openroad -exit -no_init tests/cases/metal_eco/moved_cell.tcl > "$work/moved_cell.log" 2>&1 \
  || { tail -5 "$work/moved_cell.log"; echo "bad inputs: no scratch database"; exit 1; }
grep '^moved_cell:' "$work/moved_cell.log"
for case in moved added; do
  stream "$work/$case.def" "$work/$case.gds" > "$work/${case}_stream.log" 2>&1 \
    || { tail -5 "$work/${case}_stream.log"; echo "bad inputs: no GDS for $case"; exit 1; }
  expect_failure "$case" "CHECK base_layers FAIL .* base layers differ" "$work/${case}_check.log" check "$work/$case.gds"
  grep -E 'DIFFERENT|within' "$work/${case}_check.log" | head -4
done

expect_failure missing_gds "CHECK base_layers FAIL cannot run" "$work/missing_check.log" check "$work/none.gds"

if [ $failures -ne 0 ]; then
  echo "bad inputs: $failures cases did not fail as they must"
  exit 1
fi
echo "bad inputs: every case failed as it must"
