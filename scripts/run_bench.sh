#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/tb/bench}
mkdir -p "$build"

# DESIGN AND BENCH FILES
if [ -n "${RTL:-}" ]; then
  rtl=($RTL)
elif [ -f design.json ]; then
  mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
else
  rtl=(rtl/*.sv)
fi
bench=(tb/latdec_tb_pkg.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tb/models/fakeram7_128x64.sv tb/latdec_tb.sv)

if [ -f design.json ] && python3 -c 'import json,sys; sys.exit(0 if json.load(open("design.json")).get("bench", {}).get("plusargs") else 1)'; then
  mapfile -t runs < <(python3 -c 'import json; [print(r) for r in json.load(open("design.json"))["bench"]["plusargs"]]')
else
  runs=("+test=workload" "+test=stalls +seed=1" "+test=regs" "+test=resets +seed=1" "+test=malformed" "+test=credit"
        "+test=tap" "+test=mbist" "+test=mbist_fault +fault=all" "+test=skewed")
fi

# The RTL instantiates the kit's clock gate, whose latch opens while CLK is low.
cat > "$build/cells.sv" <<'CELLS'
module ICGx1_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  logic open_level;
  always_latch
    if (!CLK)
      open_level = ENA | SE;
  assign GCLK = CLK & open_level;
endmodule
CELLS

# BUILD
verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module latdec_tb --prefix Vbench -o bench --Mdir "$build/obj" -Itb -Irtl "${rtl[@]}" "$build/cells.sv" "${bench[@]}" \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }
make -s -C "$build/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$build/compile.log" 2>&1 \
  || { tail -20 "$build/compile.log"; exit 1; }

# RUNS
failed=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qxF "$name"; then
    continue
  fi
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  # The bench takes the first +period_ns, so a run's own period wins over the one added here.
  # shellcheck disable=SC2086
  "$build/obj/bench" +verilator+seed+1 $args +period_ns=1.176 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  if [ "$verdict" != "BENCH PASS" ] || grep -qE '%(Error|Fatal)' "$log"; then
    failed=1
    verdict="${verdict:-no verdict}"
  fi
  printf '%-34s %6.1f s  %s\n' "$name" "$seconds" "$verdict"
  grep -E '^(FIGURE|ERROR)' "$log" | head -5 | sed 's/^/    /'
done
exit $failed
