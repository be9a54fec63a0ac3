#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

export PYTHONDONTWRITEBYTECODE=1
config=signoff/pdl_chip.toml
placed=build/pdl_chip/4_place.def
passed=0
failed=0

mkdir -p build/ci
verdicts=()

# each step's output goes to the console and to build/ci/NAME.log; the summary at the end
# repeats the verdict of every step and the last lines of any that failed
step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@" 2>&1 | tee "build/ci/$name.log"; [ "${PIPESTATUS[0]}" -eq 0 ]; then
    passed=$((passed + 1))
    verdicts+=("passed  $name ($((SECONDS - start)) s)")
    echo "== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    verdicts+=("FAILED  $name ($((SECONDS - start)) s)")
    echo "== $name FAILED in $((SECONDS - start)) s"
  fi
}

step function signoff run "$config" --only lock,design,bench,mutants,coverage -j 8

# the twelve bench runs at the faster grade's period, which sign-off does not run
other_period=8.0
step bench_other_period bash -c "python3 scripts/period_config.py $other_period --out build/ci/period_config \
  && signoff run build/ci/period_config/pdl_chip.toml --only bench -j 8 --out build/ci/bench_other_period"
step case_generator python3 -m pytest -q -p no:cacheprovider scripts/test_make_cases.py
step place make place
step base_fill python3 scripts/test_base_fill.py "$placed" --out build/pdl_chip/base_fill_test_place
step equivalence make lec
step early signoff run "$config" --early "$placed"
step floorplan python3 scripts/check_floorplan.py "$placed" --settings flow/settings.tcl --pending signoff/pending
step floorplan_cases python3 -m pytest -q -p no:cacheprovider scripts/test_check_floorplan.py
step check_cases python3 scripts/test_checks.py --out build/checks/cases --placed "$placed"
step fill_space_cases python3 -m pytest -q -p no:cacheprovider scripts/test_fill_space.py
step gate_proofs make prove
step proof_cases python3 -m pytest -q -p no:cacheprovider scripts/test_prove_gates.py

echo "== summary"
printf '%s\n' "${verdicts[@]}"
for line in "${verdicts[@]}"; do
  case $line in
    FAILED*)
      name=${line#FAILED  }
      name=${name%% *}
      echo "== last lines of $name (build/ci/$name.log)"
      tail -n 40 "build/ci/$name.log"
      ;;
  esac
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
