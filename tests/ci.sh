#!/usr/bin/env bash
# the checks that run on every landing; each step is counted, and any failure fails the run
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${SIGNOFF_JOBS:-4}"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

signoff_only() {
  local level="$1" checks="$2" out="$3"
  signoff run "signoff/$level.toml" --only "$checks" -j "$jobs" --out "build/signoff/$out"
}

# function: specification's limits, the design, benches, mutants and coverage at both levels
step "slice lock, design, bench, mutants, coverage" signoff_only rae_slice lock,design,bench,mutants,coverage ci_rae_slice
step "quad lock, design, bench, mutants, coverage" signoff_only rae_quad lock,design,bench,mutants,coverage ci_rae_quad

# every bench run's port trace against the Python reference model
step "reference model" make reference

# the slice's flow through global placement, held to its constraints, supplies and floorplan
step "slice flow through global placement" make flow-ci
step "slice early sign-off" signoff run signoff/rae_slice.toml --early build/rae_slice/global_place.odb -j "$jobs"
step "SPEF stitcher of the flat timing check" make check-spef-stitch
step "LEF check on bad inputs" make check-lef-bad
step "quad synthesis" make synth-rae_quad
step "quad early sign-off" signoff run signoff/rae_quad.toml --early build/rae_quad/synth.v -j "$jobs"

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
