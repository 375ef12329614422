#!/usr/bin/env bash
# Runs the CI steps in two lanes side by side, keeps going after a failure, and prints the totals.
set -u
mkdir -p build/ci
rm -f build/ci/*.result

step() {
  local name=$1
  shift
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo pass > "build/ci/$name.result"
  else
    echo fail > "build/ci/$name.result"
  fi
}

# FUNCTION LANE
# The model, the project's bench at the 1066.7 MHz period with its probes inside the design (which sign-off's bench
# build leaves out), then the sign-off checks of the RTL and the bench, coverage and mutants of the 1066.7 MHz
# configuration, with six cores.
(
  step model make model-check
  step model_fault make model-fault
  step bench make bench BENCH_PERIOD=0.9375
  step signoff_function signoff run signoff/fse_table_stage_1067.toml -j 6 --only "${SIGNOFF_ONLY:-lock,design,bench,coverage,mutants}" --out build/signoff/ci_function
) &
function_lane=$!

# LAYOUT LANE
# The flow through global placement and scan stitching, with its checks, on eight threads, then the project's own
# checks on its netlist and DEF, each with its self-test.
step flow make ci-flow
step own_checks make own-checks OWN_CHECKS=ci
step equivalence make equivalence
step signoff_early signoff run signoff/fse_table_stage_1067.toml -j 8 --early build/flow/6_scan_chains.def --out build/signoff/ci_early
wait "$function_lane"

passed=0
failed=0
for name in model model_fault bench signoff_function flow own_checks equivalence signoff_early; do
  result=$(cat "build/ci/$name.result" 2>/dev/null || echo fail)
  echo "=== $name: $result"
  if [ "$result" = pass ]; then
    passed=$((passed + 1))
    tail -n 4 "build/ci/$name.log"
  else
    failed=$((failed + 1))
    tail -n 40 "build/ci/$name.log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
