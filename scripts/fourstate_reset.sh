#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# An argument ending in .odb or .v names a gate netlist, any other one a folder that
# replaces rtl/.
netlist=""
if [ $# -gt 0 ] && { [[ "$1" == *.odb ]] || [[ "$1" == *.v ]]; }; then
  netlist=$1
  if [ ! -s "$netlist" ]; then
    echo "FOURSTATE FAIL: $netlist is missing or empty"
    exit 1
  fi
  build=${FOURSTATE_BUILD:-build/verif/fourstate}/$(basename "$(dirname "$(realpath "$netlist")")")_$(basename "${netlist%.*}")
else
  build=${FOURSTATE_BUILD:-build/tb/fourstate}
fi
mkdir -p "$build"

models=(tb/latdec_tb_pkg.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tb/models/fakeram7_128x64.sv)

if [ -z "$netlist" ]; then
  mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
  if [ $# -gt 0 ]; then
    rtl=("${rtl[@]/#rtl\//$1/}")
  fi

  # ELABORATE
  # Icarus lacks some SystemVerilog forms of the RTL, so slang elaborates it into plain
  # Verilog first. Flops, their resets and the macro and clock gate instances stay as written.
  cat > "$build/stubs.v" <<'STUBS'
(* blackbox *) module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK); endmodule
(* blackbox *) module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeram7_64x256 (output [255:0] rd_out, input [5:0] addr_in, input we_in, input [255:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeram7_128x64 (output [63:0] rd_out, input [6:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in); endmodule
STUBS
  yosys -q -m slang -p "read_verilog -lib $build/stubs.v; read_slang --top latdec --compat=vcs ${rtl[*]}; proc; bwmuxmap; bmuxmap; demuxmap; opt_clean; write_verilog -noattr $build/latdec_elaborated.v" \
    > "$build/elaborate.log" 2>&1 || { tail -20 "$build/elaborate.log"; exit 1; }

  cat > "$build/cells.v" <<'CELLS'
module ICGx1_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  reg open_level;
  always @(CLK or ENA or SE)
    if (!CLK)
      open_level = ENA | SE;
  assign GCLK = CLK & open_level;
endmodule
CELLS
  design=("$build/latdec_elaborated.v" "$build/cells.v")
  plusargs=()
else
  # NETLIST
  # A placed database is written out first. Nets named like a port but detached from
  # it are renamed, or write_verilog would give the port a second driver.
  if [[ "$netlist" == *.odb ]]; then
    cat > "$build/write_netlist.tcl" <<TCL
read_db $(realpath "$netlist")
set block [ord::get_db_block]
foreach bterm [\$block getBTerms] {
  set name [\$bterm getName]
  set net [\$block findNet \$name]
  if {\$net ne "NULL" && \$net ne "" && [\$bterm getNet] ne \$net} {
    \$net rename "\${name}_detached"
  }
}
write_verilog $(realpath "$build")/netlist.v
TCL
    openroad -no_init -threads 1 -exit "$build/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 \
      || { tail -20 "$build/write_netlist.log"; exit 1; }
    source_netlist=$build/netlist.v
  else
    source_netlist=$netlist
  fi

  # The kit models come in the R flavour only, and the L and SL cells share their function.
  sed -E 's/\b([A-Za-z0-9_]+_ASAP7_75t_)(SL|L)\b/\1R/g' "$source_netlist" > "$build/netlist_r.v"
  cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
  design=("$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
          "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v "$cells"/asap7sc7p5t_OA_RVT_TT_201020.v
          "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v "$cells"/empty.v "$build/netlist_r.v")
  plusargs=(+netlist)
fi

# SIMULATE
# One bench releases the resets together, the other rst_n first at its minimum length.
failed=0
for bench in fourstate_tb fourstate_order_tb; do
  iverilog -g2012 -o "$build/$bench.vvp" -s "$bench" "${design[@]}" "${models[@]}" "tb/$bench.sv" \
    > "$build/$bench.build.log" 2>&1 || { grep -v 'sorry: ifnone' "$build/$bench.build.log" | tail -20; exit 1; }
  vvp -n "$build/$bench.vvp" "${plusargs[@]}" > "$build/$bench.log" 2>&1 || true
  grep -q '^FOURSTATE ' "$build/$bench.log" || echo "FOURSTATE FAIL: no verdict" >> "$build/$bench.log"
  grep -v '^\$finish\|^VCD' "$build/$bench.log" | tail -12 | sed -E "s/^FOURSTATE (PASS|FAIL)/FOURSTATE \1 [$bench]/"
  grep -q '^FOURSTATE PASS' "$build/$bench.log" || failed=1
done
exit $failed
