#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

record=${BASE_RECORD:-runs/base_r19.txt}
base_dir=${BASE_FLOW_DIR:-build/base/flow}
status=0

expected() {
  awk -v key="$1" '$1 == key { print $2 }' "$record"
}

check() {
  local name=$1 want=$2 got=$3
  if [ -z "$want" ]; then
    echo "FAIL $name: $record gives no value"
    status=1
  elif [ -z "$got" ]; then
    echo "FAIL $name: no value from the rebuilt base"
    status=1
  elif [ "$want" = "$got" ]; then
    echo "PASS $name $got"
  else
    echo "FAIL $name: rebuilt base $got, record $want"
    status=1
  fi
}

# RECORD AND BASE
[ -f "$record" ] || { echo "FAIL base: no record $record"; exit 1; }
for file in final.def final.gds; do
  [ -f "$base_dir/$file" ] || { echo "FAIL base: no $base_dir/$file"; exit 1; }
done

# DEF AND STREAM
check def_sha256 "$(expected def_sha256)" "$(sha256sum "$base_dir/final.def" | cut -d' ' -f1)"
check gds_digest "$(expected gds_digest)" "$(python3 scripts/gds_digest.py "$base_dir/final.gds" | cut -d' ' -f1)"
echo "base gds_sha256 $(sha256sum "$base_dir/final.gds" | cut -d' ' -f1) (with this build's stream dates)"
exit $status
