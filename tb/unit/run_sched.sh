#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
build=build/rtl_b
mkdir -p "$build"

# The units instantiate clock_gate, which wraps the kit's gate cell.
cat > "$build/icg.sv" <<'CELL'
module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic open_level;
  always_latch
    if (!CLK)
      open_level = ENA | SE;
  assign GCLK = CLK & open_level;
endmodule
CELL

sources="rtl/pass_sched.sv rtl/ctx_fetch.sv rtl/lat_store.sv rtl/lat_pack.sv rtl/clock_gate.sv $build/icg.sv tb/unit/sched_tb.sv"
status=0
for lanes in 3 4 5; do
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
    --top-module sched_tb -GLANES=$lanes -Mdir "$build/obj_$lanes" -o sched_tb $sources > "$build/build_$lanes.log" 2>&1
  if [ $? -ne 0 ]; then
    echo "build for $lanes lanes failed, see $build/build_$lanes.log"
    status=1
  fi
done
run() {
  lanes=$1
  name=$2
  stress=$3
  seed=$4
  log="$build/run_${name}_s${stress}_${seed}.log"
  if [ ! -d "tests/cases/$name" ]; then
    echo "$name: case missing"
    status=1
    return
  fi
  "$build/obj_$lanes/sched_tb" +case=tests/cases/$name +stress=$stress +seed=$seed > "$log" 2>&1
  if grep -q "UNIT PASS" "$log" && ! grep -q "%Error" "$log"; then
    echo "$name stress=$stress seed=$seed: pass ($(grep -h 'tile_cycles mean' "$log" | sed 's/^/  /'))"
  else
    echo "$name stress=$stress seed=$seed: FAIL, see $log"
    status=1
  fi
}
run 3 n3_random 0 1
run 4 n4_random 0 1
run 5 n5_random 0 1
run 4 n4_skewed 0 1
run 4 n4_malformed 0 1
run 3 n3_random 1 2
run 4 n4_random 1 3
run 5 n5_random 1 4
run 4 n4_skewed 1 5
run 5 n5_random 1 6
run 4 n4_random 2 7
run 5 n5_random 2 8
run 3 n3_random 2 9
run 4 n4_random 3 10
run 5 n5_random 3 11
if [ $status -eq 0 ]; then
  echo "UNIT PASS"
else
  echo "UNIT FAIL"
fi
exit $status
