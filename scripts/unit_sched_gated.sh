#!/usr/bin/env bash
# The scheduler unit bench lists its RTL files itself and has no clock gate among them. This runs
# the same bench and cases from a copy of its script that adds rtl/clock_gate.sv and a model of
# the kit's gate cell.
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/unit_sched
mkdir -p "$work"

cat > "$work/icg.sv" <<'CELL'
module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic open_level;
  always_latch
    if (!CLK)
      open_level = ENA | SE;
  assign GCLK = CLK & open_level;
endmodule
CELL

sed -e "s|^sources=\"\(.*\)\"$|sources=\"\1 rtl/clock_gate.sv $work/icg.sv\"|" \
    -e "s|^build=.*$|build=$work|" "${SCHED_BENCH:-tb/unit/run_sched.sh}" > "$work/run_sched.sh"
if ! grep -q "^sources=.*clock_gate" "$work/run_sched.sh" || ! grep -q "^build=$work$" "$work/run_sched.sh"; then
  echo "UNIT FAIL: ${SCHED_BENCH:-tb/unit/run_sched.sh} no longer has the source and build lines this script edits"
  exit 1
fi
bash "$work/run_sched.sh"
