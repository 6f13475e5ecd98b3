`timescale 1ns/1ps
module fourstate_order_tb;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = 16'h0;

  wire bs_tready;
  wire hp_ready;
  wire ft_ready;
  wire [63:0] lat_data;
  wire lat_valid;
  wire lat_last;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire tdo;
  wire [15:0] scan_out;

  // CLOCKS
  // reg_clk first rises 4.5 ns after the resets fall, and clk from 0.588 ns on.
  always #0.588 clk = ~clk;
  always #10 tck = ~tck;

  initial begin
    #4.9;
    forever begin
      reg_clk = 1'b1;
      #2.5;
      reg_clk = 1'b0;
      #2.5;
    end
  end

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
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(32'h0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .tck(tck),
    .trst_n(trst_n),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  int bad = 0;
  bit checking = 1'b0;

  task automatic complain(input string text);
    bad++;
    if (bad <= 10)
      $display("at %0.3f ns: %s", $realtime, text);
  endtask

  // REGISTER PORT OUTPUTS
  always @(reg_ack or reg_rdata)
    if (checking && (reg_ack === 1'bx || reg_ack === 1'bz || (^reg_rdata) === 1'bx))
      complain($sformatf("reg_ack=%b reg_rdata=%h", reg_ack, reg_rdata));

  always @(posedge reg_clk)
    if (checking && (reg_ack === 1'bx || reg_ack === 1'bz || (^reg_rdata) === 1'bx))
      complain($sformatf("reg_ack=%b reg_rdata=%h at a reg_clk edge", reg_ack, reg_rdata));

  // READS
  // Fields change at the falling edge of reg_clk and reg_ack is sampled at the rising edge.
  task automatic read_register(input logic [15:0] address, input logic [31:0] wanted, input string name);
    int waited;
    @(negedge reg_clk);
    reg_addr = address;
    reg_we = 1'b0;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 100);
    if (reg_ack !== 1'b1)
      complain($sformatf("no reg_ack for the read of %s (0x%04h) after %0d reg_clk cycles", name, address, waited));
    else if (reg_rdata !== wanted)
      complain($sformatf("%s (0x%04h) reads %h, expected %h", name, address, reg_rdata, wanted));
    @(negedge reg_clk);
    reg_req = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    #0.4;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;

    // rst_n after 8.5 clk cycles, reg_rst_n after 8 reg_clk cycles and a little more
    fork
      #(8.5 * 1.176) rst_n = 1'b1;
      #25 trst_n = 1'b1;
      #45 reg_rst_n = 1'b1;
    join
    checking = 1'b1;

    read_register(16'h0003, 32'h0000_0000, "STATUS");
    read_register(16'h0008, 32'h0000_0000, "ERR_TABLE");
    read_register(16'h0002, 32'h0000_0000, "CTRL");
    read_register(16'h0004, 32'h0000_0000, "TILES");
    read_register(16'h0000, 32'h4C44_0002, "ID");
    read_register(16'h0003, 32'h0000_0000, "STATUS");
    repeat (20) @(posedge reg_clk);
    if (bad == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL: %0d problems on the register port after the resets", bad);
    $finish;
  end

endmodule
