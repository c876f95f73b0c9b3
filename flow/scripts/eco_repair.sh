#!/bin/bash
# The ECO's second part (flow/scripts/eco_repair.tcl) with its retries. The detailed router can stop with
# DRT-1231 or DRT-0073 on a pin whose access a new cell took, on a net that was not routed again. Each
# retry starts from the swapped database and routes those pins' nets again too; a failure of any other
# kind, or one that names no new pin, fails the stage.
# usage: eco_repair.sh LEVEL BUILD NUM_THREADS ROUTE_THREADS KIT
set -u
level=$1 build=$2 threads=$3 route_threads=$4 kit=$5
out=$build/$level
extra=$out/eco_extra_pins.txt
: > "$extra"
rm -f "$out/eco.odb"
for attempt in 1 2 3 4; do
  log=$out/eco_repair_$attempt.log
  echo "openroad eco_repair ($level), attempt $attempt"
  if LEVEL=$level KIT=$kit OUT=$out NUM_THREADS=$threads ROUTE_THREADS=$route_threads ECO_EXTRA_PINS=$extra \
      openroad -exit -no_init -threads "$threads" flow/scripts/eco_repair.tcl > "$log" 2>&1 \
      && [ -f "$out/eco.odb" ]; then
    grep '^eco_repair:' "$log"
    exit 0
  fi
  new=$(sed -n -E 's/.*DRT-1231\] Pin (\S+) does not have access point.*/\1/p; s/.*DRT-0073\] No access point for (\S+)\.$/\1/p' "$log" \
    | sort -u | grep -vxF -f "$extra" || true)
  if [ -z "$new" ]; then
    tail -30 "$log"
    echo "failed: eco_repair of $level, log in $log"
    exit 1
  fi
  echo "eco_repair: attempt $attempt stopped on pins without access: $(echo $new | tr '\n' ' ')"
  printf '%s\n' $new >> "$extra"
done
echo "failed: eco_repair of $level after 4 attempts, logs in $out/eco_repair_*.log"
exit 1
