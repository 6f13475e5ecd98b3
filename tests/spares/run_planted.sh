#!/usr/bin/env bash
# Usage: tests/spares/run_planted.sh DATABASE PLAN [OUT_DIR]
set -uo pipefail
cd "$(dirname "$0")/../.."

database=$1
plan=$2
out=${3:-build/spares_planted}
cluster=${PLANT_CLUSTER:-10}
prefix=$(sed -n 's/^SPARE_PREFIX = //p' flow/config.mk)
mkdir -p "$out"

check() {
  make --no-print-directory check-spares NUM_THREADS=1 CHECK_SPARES_DB="$1" CHECK_SPARES_PLAN="$plan" \
    CHECK_SPARES_EDITS="${3:-}" FLOW_DIR="$2" > "$2.log" 2>&1
}

# UNCHANGED DATABASE
# A planted fault proves nothing unless the database that it is planted in passes.
if ! check "$database" "$out/clean"; then
  echo "FAIL clean: the check fails on $database itself, see $out/clean.log"
  grep '^FAIL' "$out/clean.log" | head -20
  exit 1
fi
echo "PASS clean: $database"

# PLANTED CASES
# Cases from used_clean on come with an edit file. used_clean is a spare used correctly, and
# the check must pass on it and list the spare.
status=0
for entry in floating:spare_inputs cluster:plan moved:plan used_clean:pass used_tied:used_inputs \
    used_open:used_outputs bad_line:edits missing_spare:edits unnamed:tie_inputs; do
  case=${entry%%:*}
  item=${entry#*:}
  edits=""
  case $case in
    used_*|bad_line|missing_spare|unnamed) edits=$out/$case.txt ;;
  esac
  if ! PLANT_CASE=$case PLANT_IN="$database" PLANT_OUT="$out/$case.odb" PLANT_EDITS="$edits" PLANT_CLUSTER=$cluster \
      SPARE_PREFIX=$prefix openroad -no_init -no_splash -threads 1 -exit tests/spares/plant.tcl \
      > "$out/plant_$case.log" 2>&1; then
    echo "FAIL $case: not planted, see $out/plant_$case.log"
    status=1
    continue
  fi
  grep '^planted' "$out/plant_$case.log"
  if [ "$item" = pass ]; then
    if check "$out/$case.odb" "$out/$case" "$edits" && grep -q '^PASS used_spare ' "$out/$case.log"; then
      echo "PASS $case: the check passed with the spare used"
      grep '^PASS used_' "$out/$case.log" | sed 's/^/    /'
    else
      echo "FAIL $case: the check failed or listed no used spare, see $out/$case.log"
      grep '^FAIL' "$out/$case.log" | sed 's/^/    /'
      status=1
    fi
    continue
  fi
  if check "$out/$case.odb" "$out/$case" "$edits"; then
    echo "FAIL $case: the check passed"
    status=1
  elif grep -q "^FAIL $item " "$out/$case.log"; then
    echo "PASS $case: the check failed in $item"
  else
    echo "FAIL $case: the check failed, but not in $item"
    status=1
  fi
  grep '^FAIL' "$out/$case.log" | sed 's/^/    /'
done
exit $status
