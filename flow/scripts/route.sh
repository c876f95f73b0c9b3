#!/bin/bash
# Runs the route stage (flow/scripts/route.tcl). When incremental global routing stops on an edge's
# usage during the repair (GRT-0228 or GRT-0229), the stage runs again in two sessions, a repair on
# placement parasitics and then the whole stage on its database; any other failure fails the stage.
# usage: route.sh LEVEL BUILD NUM_THREADS ROUTE_THREADS KIT
set -u
level=$1 build=$2 threads=$3 route_threads=$4 kit=$5
out=$build/$level
rm -f "$out/route.odb" "$out/route_repaired.odb"

route() {
  local mode=$1 log=$2
  echo "openroad route ($level) ROUTE_THREADS=$route_threads ROUTE_REPAIR=$mode"
  LEVEL=$level KIT=$kit OUT=$out NUM_THREADS=$threads ROUTE_THREADS=$route_threads ROUTE_REPAIR=$mode \
    openroad -exit -no_init -threads "$threads" flow/scripts/route.tcl > "$log" 2>&1
}

fail() {
  tail -30 "$1"
  echo "failed: route of $level, log in $1"
  exit 1
}

if route incremental "$out/route.log"; then
  exit 0
fi
grep 'ERROR GRT-022[89]\]' "$out/route.log" || fail "$out/route.log"
mv "$out/route.log" "$out/route_incremental.log"

route placement "$out/route_repair.log" && [ -f "$out/route_repaired.odb" ] || fail "$out/route_repair.log"
route repaired "$out/route.log" || fail "$out/route.log"
