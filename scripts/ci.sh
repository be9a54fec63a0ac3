#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

export PYTHONDONTWRITEBYTECODE=1
config=signoff/pdl_chip.toml
placed=build/pdl_chip/4_place.def
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# each step writes build/ci/NAME.log and a verdict line to build/ci/NAME.verdict; steps of one lane
# run in order, and the lanes run side by side
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*" > "$logs/$name.log"
  if "$@" >> "$logs/$name.log" 2>&1; then
    echo "passed  $name ($((SECONDS - start)) s)" > "$logs/$name.verdict"
  else
    echo "FAILED  $name ($((SECONDS - start)) s)" > "$logs/$name.verdict"
  fi
  echo "== $(cat "$logs/$name.verdict")"
}

# the mutants dominate: eight jobs
function_lane() {
  step function signoff run "$config" --only lock,design,bench,mutants,coverage -j 8
}

# the twelve bench runs at release 3.0's period, which sign-off does not run
other_period=8.695
bench_lane() {
  step bench_other_period bash -c "python3 scripts/period_config.py $other_period --out build/ci/period_config \
    && signoff run build/ci/period_config/pdl_chip.toml --only bench -j 3 --out build/ci/bench_other_period"
  step case_generator python3 -m pytest -q -p no:cacheprovider scripts/test_make_cases.py
}

layout_lane() {
  step place make place THREADS=3
  step base_fill python3 scripts/test_base_fill.py "$placed" --out build/pdl_chip/base_fill_test_place
  step equivalence make lec
  step early signoff run "$config" --early "$placed" --out build/ci/early
  step floorplan python3 scripts/check_floorplan.py "$placed" --settings flow/settings.tcl --pending signoff/pending
  step floorplan_cases python3 -m pytest -q -p no:cacheprovider scripts/test_check_floorplan.py
  step check_cases python3 scripts/test_checks.py --out build/checks/cases --placed "$placed"
  step fill_space_cases python3 -m pytest -q -p no:cacheprovider scripts/test_fill_space.py
}

proof_lane() {
  step gate_proofs make prove
  step proof_cases python3 -m pytest -q -p no:cacheprovider scripts/test_prove_gates.py
}

steps="function bench_other_period case_generator place base_fill equivalence early floorplan floorplan_cases \
  check_cases fill_space_cases gate_proofs proof_cases"

function_lane &
bench_lane &
layout_lane &
proof_lane &
wait

# every step's whole output, in the order of the list, then the summary
for name in $steps; do
  cat "$logs/$name.log" 2>/dev/null || echo "== $name left no log"
done

passed=0
failed=0
echo "== summary"
for name in $steps; do
  if [ -f "$logs/$name.verdict" ]; then
    line=$(cat "$logs/$name.verdict")
  else
    line="FAILED  $name (did not run)"
  fi
  echo "$line"
  case $line in
    passed*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
done
for name in $steps; do
  case $(cat "$logs/$name.verdict" 2>/dev/null) in
    passed*) ;;
    *)
      echo "== last lines of $name (build/ci/$name.log)"
      tail -n 40 "$logs/$name.log" 2>/dev/null
      ;;
  esac
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
