#!/usr/bin/env bash
# Runs the project's own checks, each followed by its self-test on a bad input, keeps going after a
# failure, and prints the totals. A check that cannot run fails.
#   scripts/own_checks.sh ci       on the CI flow's stitched netlist and DEF (build/flow/6_scan_chains.*)
#   scripts/own_checks.sh signoff  on the routed design, its abstract and GDS (build/flow/final/)
set -u
scope=${1:-signoff}
logs=build/own_checks
make_command=(make --no-print-directory)

case "$scope" in
  ci)
    netlist=build/flow/6_scan_chains.v
    checks=(
      "floorplan|check-floorplan"
      "floorplan_selftest|check-floorplan-selftest"
      "scan_flush|check-scan-flush SCAN_NETLIST=$netlist"
      "scan_flush_selftest|check-scan-flush-selftest SCAN_NETLIST=$netlist"
      "reset_x|check-reset-x RESET_NETLIST=$netlist"
      "reset_x_selftest|check-reset-x-selftest"
      "slvt|check-slvt SLVT_NETLIST=$netlist"
      "slvt_selftest|check-slvt-selftest"
      "port_clocks_selftest|check-port-clocks-selftest"
      "outline|check-outline OUTLINE_DEF=build/flow/6_scan_chains.def OUTLINE_LEF= OUTLINE_GDS="
      "outline_selftest|check-outline-selftest"
      "spares|check-spares SPARES_DEF=build/flow/6_scan_chains.def"
      "spares_selftest|check-spares-selftest SPARES_DEF=build/flow/6_scan_chains.def"
    )
    ;;
  signoff)
    checks=(
      "floorplan|check-floorplan"
      "floorplan_selftest|check-floorplan-selftest"
      "scan_flush|check-scan-flush"
      "scan_flush_selftest|check-scan-flush-selftest"
      "reset_x|check-reset-x"
      "reset_x_selftest|check-reset-x-selftest"
      "slvt|check-slvt"
      "slvt_selftest|check-slvt-selftest"
      "port_clocks|check-port-clocks"
      "port_clocks_selftest|check-port-clocks-selftest"
      "views|check-views"
      "views_selftest|check-views-selftest"
      "outline|check-outline"
      "outline_selftest|check-outline-selftest"
      "spares|check-spares"
      "spares_selftest|check-spares-selftest"
    )
    ;;
  *)
    echo "usage: $0 ci|signoff"
    exit 2
    ;;
esac
mkdir -p "$logs"
rm -f "$logs"/*.result

passed=0
failed=0
for entry in "${checks[@]}"; do
  name=${entry%%|*}
  target=${entry#*|}
  log=$logs/$name.log
  # shellcheck disable=SC2086
  if "${make_command[@]}" $target > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name: $(grep -E '^CHECK|caught|^PASS read_views' "$log" | tail -1)"
  else
    failed=$((failed + 1))
    echo "FAIL $name: $(grep -E '^CHECK .*FAIL|VIOLATION|rror|^FAIL' "$log" | head -1)"
  fi
done

echo "own checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
