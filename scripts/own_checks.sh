#!/usr/bin/env bash
# the project's own checks on the finished layout, after a whole sign-off run has written its
# parasitics and supply currents under build/signoff/pdl_chip
set -u
cd "$(dirname "$0")/.."

results=${RESULTS:-build/pdl_chip}
signed=${SIGNOFF_DIR:-build/signoff/pdl_chip}
design=${DESIGN_JSON:-design.json}
config=${CONFIG:-signoff/pdl_chip.toml}
out=${CHECKS_OUT:-build/checks}
spef="$results/6_final.{corner}.spef"
passed=0
failed=0

check() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "== $name FAILED"
  fi
}

check scan_shift python3 scripts/scan_shift.py --netlist $results/6_final.v --out $out/scan
check reset_rtl python3 scripts/reset_sim.py --design $design --out $out/reset_rtl
check reset_netlist python3 scripts/reset_sim.py --netlist $results/6_final.v --out $out/reset_netlist
check utilization python3 scripts/check_utilization.py $results/6_final.def --band 47 62
check spares python3 scripts/check_spares.py $results/6_final.def
check clock python3 scripts/check_clock.py --config $config --def $results/6_final.def --signoff-dir $signed --flow-spef "$spef" --out $out/clock ${CLOCK_SHOW:+--show $CLOCK_SHOW}
check clock_trunk python3 scripts/check_clock_trunk.py $results/6_final.def
check sram_read_paths python3 scripts/report_sram_paths.py --config $config --def $results/6_final.def --signoff-dir $signed --flow-spef "$spef" --out $out/sram_paths
check capture_hold python3 scripts/check_capture_hold.py --config $config --def $results/6_final.def --signoff-dir $signed --flow-spef "$spef" --out $out/capture
check current_density python3 scripts/check_em.py --ir $signed/ir --def $results/6_final.def --table $out/current_density.txt
check tm2_spacing python3 scripts/check_tm2_spacing.py $results/6_final.gds

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
