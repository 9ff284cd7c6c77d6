#!/usr/bin/env bash
# Checks run on every landing
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
open=0
out=build/ci
mkdir -p "$out"

# Record one step's verdict
step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (log: $out/$name.log)"
    tail -n 30 "$out/$name.log"
    failed=$((failed + 1))
  fi
}

# Sign-off function checks of one level
function_checks() {
  local level=$1
  signoff run "signoff/$level.toml" --only "$FUNCTION_CHECKS" -j 4 --out "$out/$level.function"
}

# Record a project check's verdict, where a miss listed under its key in signoff/pending stays open
# A listed key whose check passes fails, because its row must then be removed.
own_step() {
  local name=$1 key=$2
  shift 2
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    if grep -q "^$key " signoff/pending; then
      echo "FAIL $name passes, so its row $key in signoff/pending must go"
      failed=$((failed + 1))
    else
      echo "PASS $name"
      passed=$((passed + 1))
    fi
  elif grep -q "^$key " signoff/pending; then
    echo "OPEN $name (listed as $key in signoff/pending)"
    tail -n 3 "$out/$name.log"
    open=$((open + 1))
  else
    echo "FAIL $name (log: $out/$name.log)"
    tail -n 30 "$out/$name.log"
    failed=$((failed + 1))
  fi
}

FUNCTION_CHECKS=${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}

# Run both levels' bench checks beside the partition's flow
function_checks dmc_subchannel > "$out/function-dmc_subchannel.run.log" 2>&1 &
partition_function=$!
function_checks okehampton_dmc > "$out/function-okehampton_dmc.run.log" 2>&1 &
top_function=$!

step model-tests python3 -m pytest -q model
step reset-check-rtl make check-reset-dmc_subchannel check-reset-okehampton_dmc

# Take the partition through routing, then hold it to its constraints and layout checks
step flow-dmc_subchannel make gds-dmc_subchannel views-dmc_subchannel
signoff run signoff/dmc_subchannel.toml --early build/flow/dmc_subchannel/results/asap7/dmc_subchannel/base/3_place.def \
  -j 2 --out "$out/dmc_subchannel.early" > "$out/early-dmc_subchannel.run.log" 2>&1 &
partition_early=$!
step floorplan-dmc_subchannel make check-floorplan-dmc_subchannel
step router-dmc_subchannel make check-route-dmc_subchannel
own_step equivalence-dmc_subchannel equivalence_dmc_subchannel make check-equivalence-dmc_subchannel
step layout-dmc_subchannel signoff run signoff/dmc_subchannel.toml --only placement,macros,grid,routing,slack \
  -j 4 --out "$out/dmc_subchannel.layout"

# Place the top on the partition's views
step flow-okehampton_dmc make place-okehampton_dmc
signoff run signoff/okehampton_dmc.toml --early build/flow/okehampton_dmc/results/asap7/okehampton_dmc/base/3_place.def \
  -j 4 --out "$out/okehampton_dmc.early" > "$out/early-okehampton_dmc.run.log" 2>&1 &
top_early=$!
step floorplan-okehampton_dmc make check-floorplan-okehampton_dmc

# Take the top through its clock tree and routing to the GDS, then hold it to its constraints and layout checks
step route-okehampton_dmc make gds-okehampton_dmc
step router-okehampton_dmc make check-route-okehampton_dmc
step layout-okehampton_dmc signoff run signoff/okehampton_dmc.toml --only placement,macros,grid,routing,slack \
  -j 4 --out "$out/okehampton_dmc.layout"
own_step equivalence-okehampton_dmc equivalence_okehampton_dmc make check-equivalence-okehampton_dmc

# Collect the runs left in the background
for job in function-dmc_subchannel:$partition_function function-okehampton_dmc:$top_function \
           early-dmc_subchannel:$partition_early early-okehampton_dmc:$top_early; do
  step "${job%%:*}" wait "${job##*:}"
  tail -n 12 "$out/${job%%:*}.run.log"
done

echo "$passed passed, $open open and listed, $failed failed"
[ "$failed" -eq 0 ]
