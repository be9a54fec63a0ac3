#!/usr/bin/env bash
# each clock-gated unit against release 1.2's unit, then the changes under rejected/, each of which
# the proof must reject (a gate's enable stripped of the soft reset, and the mutants of the gated
# units that the testbench does not catch)
set -u
cd "$(dirname "$0")/.."

units=${GATED_UNITS:-"register_file spi_bridge event_report correlator pulse_queue position_unit peak_finder"}
cases=tests/cases/prove_gates
out=${PROVE_OUT:-build/prove}
rm -rf "$out"
mkdir -p "$out/reference"

# release 1.2's files of the gated units over the present tree, whose other modules are unchanged
cp rtl/*.sv "$out/reference/"
for unit in $units; do
  cp "$cases/release_1_2/$unit.sv" "$out/reference/" || exit 1
done

# the correlator's per-block copies of the coefficient byte and the step count have no counterpart in
# release 1.2's unit, and the register correspondence stalls on the twelve multipliers behind them;
# dprove finds the copies' correspondence by itself. Its opening bounded search runs to 20 cycles
# under a conflict limit, which is enough for a difference that shows soon after the first search
# starts (11 cycles after reset at the earliest) but not for one that waits for a later group
unit_options() {
  case $1 in
    correlator) echo "--method miter --unbounded dprove" ;;
  esac
}

failed=0
for unit in $units; do
  # shellcheck disable=SC2046
  if ! python3 scripts/prove_gates.py "$unit" $(unit_options "$unit") --ref-dir "$out/reference" --report "$out/$unit.txt" > "$out/$unit.log" 2>&1; then
    tail -n 5 "$out/$unit.log"
    failed=1
  fi
  tail -n 1 "$out/$unit.log"
done

for patch in "$cases"/rejected/*.patch; do
  label=$(basename "$patch" .patch)
  unit=${label%%.*}
  copy="$out/rejected/$label"
  mkdir -p "$copy"
  cp -r rtl "$copy/"
  if ! patch -s -p1 -d "$copy" < "$patch"; then
    echo "$patch does not apply"
    failed=1
    continue
  fi
  # shellcheck disable=SC2046
  python3 scripts/prove_gates.py "$unit" $(unit_options "$unit") --ref-dir "$out/reference" --rtl-dir "$copy/rtl" > "$copy.log" 2>&1
  status=$?
  last=$(tail -n 1 "$copy.log")
  # only a counterexample counts: a time-out or a tool error rejects nothing
  if [ "$status" -eq 1 ] && [[ $last == "PROOF FAIL $unit:"*"outputs differ"* ]]; then
    echo "rejected as it must be, $label: $last"
  else
    echo "$label: the proof did not reject it (exit $status): $last"
    failed=1
  fi
done

[ "$failed" -eq 0 ]
