`timescale 1ns/1ps
module scan_shift_tb;

  localparam int MAX_CYCLES = 4096;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic trst_n = 1'b0;
  wire [15:0] scan_out;
  wire [63:0] lat_data;
  wire [31:0] reg_rdata;
  wire bs_tready;
  wire hp_ready;
  wire ft_ready;
  wire lat_valid;
  wire lat_last;
  wire reg_ack;
  wire tdo;

  logic [15:0] pattern [0:MAX_CYCLES-1];
  int cycles = 0;
  int period_ps = 0;
  realtime period;
  int dumps = 0;
  string pattern_file = "";

  latdec dut (
    .clk(clk),
    .rst_n(rst_n),
    .bs_tdata(64'h0),
    .bs_tvalid(1'b0),
    .bs_tlast(1'b0),
    .bs_tready(bs_tready),
    .hp_data(64'h0),
    .hp_valid(1'b0),
    .hp_ready(hp_ready),
    .ft_data(128'h0),
    .ft_valid(1'b0),
    .ft_last(1'b0),
    .ft_ready(ft_ready),
    .lat_data(lat_data),
    .lat_valid(lat_valid),
    .lat_last(lat_last),
    .lat_ready(1'b0),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(16'h0),
    .reg_wdata(32'h0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .tck(1'b0),
    .trst_n(trst_n),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Flop values by chain, position 0 first
  `include "scan_flops.svh"

  // Both functional clocks run at the shift rate, in phase. Scan inputs change at the
  // falling edge and the outputs are sampled a tenth of a period before the rising edge.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES
        || !$value$plusargs("period_ps=%d", period_ps) || !$value$plusargs("dumps=%d", dumps)
        || !$value$plusargs("scan_en=%b", scan_en) || !$value$plusargs("test_mode=%b", test_mode)
        || !$value$plusargs("rst_n=%b", rst_n) || !$value$plusargs("reg_rst_n=%b", reg_rst_n)
        || !$value$plusargs("trst_n=%b", trst_n)) begin
      $display("SCAN FAIL: needs +pattern, +cycles up to %0d, +period_ps, +dumps and the shift value of each port", MAX_CYCLES);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    period = period_ps * 1ps;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(0.4 * period);
      $display("OUT %0d %h", cycle, scan_out);
      #(0.1 * period);
      clk = 1'b1;
      reg_clk = 1'b1;
      #(0.5 * period);
      clk = 1'b0;
      reg_clk = 1'b0;
      if (cycle >= cycles - dumps) begin
        dump_flops(cycle);
      end
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
