#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

flow_dir=${FLOW_DIR:-build/flow}
final_odb=${FINAL_ODB:-$flow_dir/final.odb}
scan_description=${SCAN_DESCRIPTION:-$flow_dir/scan_description.txt}
log_dir=$flow_dir/logs
mkdir -p "$log_dir"

failed=0
open=0

# A failing check is open when signoff/pending lists its key, and fails the run otherwise.
run_check() {
  local key=$1
  shift
  if "$@" > "$log_dir/own_$key.log" 2>&1; then
    echo "PASS  $key"
    grep -E '^(PASS|FAIL|clock|SCAN|FOURSTATE)' "$log_dir/own_$key.log" | sed 's/^/      /' | head -20
    return
  fi
  grep -E '^(PASS|FAIL|clock|SCAN|FOURSTATE)' "$log_dir/own_$key.log" | sed 's/^/      /' | head -20
  if grep -qE "^$key[[:space:]]" signoff/pending 2>/dev/null; then
    echo "OPEN  $key (listed in signoff/pending)"
    open=$((open + 1))
  else
    echo "FAIL  $key (log in $log_dir/own_$key.log)"
    failed=$((failed + 1))
  fi
}

# A description left from an earlier run must not reach the shift when this one fails.
rm -f "$scan_description"
run_check scan_description env FINAL_ODB="$final_odb" SCAN_DESCRIPTION="$scan_description" \
  openroad -no_init -no_splash -exit scripts/scan_description.tcl
run_check scan_shift env FINAL_ODB="$final_odb" SCAN_DESCRIPTION="$scan_description" scripts/scan_shift.sh
run_check fourstate_rtl scripts/fourstate_reset.sh
run_check fourstate_netlist scripts/fourstate_reset.sh "$final_odb"
run_check vt_mix env CHECK_DB="$final_odb" openroad -no_init -no_splash -exit scripts/check_vt.tcl
run_check floorplan make --no-print-directory check-floorplan CHECK_DB="$final_odb"
run_check clock_insertion make --no-print-directory check-clock FINAL_ODB="$final_odb"
run_check spares make --no-print-directory check-spares FINAL_ODB="$final_odb"
run_check pins bash -c "make --no-print-directory pin-reference && \
  make --no-print-directory check-pins FINAL_ODB=$final_odb"

run_check tree_routed make --no-print-directory check-tree-routed FINAL_ODB="$final_odb"

# A metal-only change is judged on a base that must be release 1.2's block.
if [ "${FINAL_STAGE:-}" = metal_eco ]; then
  run_check base env BASE_FLOW_DIR="${BASE_FLOW_DIR:?}" scripts/check_base.sh
fi

echo "own checks: $failed failed, $open open"
[ "$failed" -eq 0 ]
