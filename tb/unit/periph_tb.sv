// Unit bench for the register port, TAP, memory self-test, hyperprior FIFO and feature loader.
module periph_tb #(
  parameter int LANES = 4
);

  // CLOCKS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;

  always #588 clk = ~clk;
  always #2500 reg_clk = ~reg_clk;
  always #10000 tck = ~tck;

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL: %s", what);
    end
  endtask

  // DUT
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic core_rst_n;
  logic core_port_en;
  logic reg_rst_sync_n;
  logic reg_port_en;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n),
    .port_en    (core_port_en)
  );

  reset_sync u_reg_reset (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_rst_sync_n),
    .port_en    (reg_port_en)
  );

  // register port
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_if_ack;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // decoder side, driven by the bench
  logic        busy = 1'b0;
  logic        tile_done = 1'b0;
  logic        err_trunc = 1'b0;
  logic        err_long = 1'b0;
  logic        err_state = 1'b0;
  logic        dec_enable;
  logic        bist_active;
  logic        err_frame;

  logic                    table_wt_ce;
  logic                    table_wt_we;
  logic [7:0]              table_wt_addr;
  logic [127:0]            table_wt_wdata;
  logic                    table_cdf_ce;
  logic                    table_cdf_we;
  logic [5:0]              table_cdf_addr;
  logic [255:0]            table_cdf_wdata;
  logic [127:0]            wtr_rdata;
  logic [LANES-1:0][255:0] cdf_rdata;
  logic [3:0][127:0]       ftr_rdata;
  logic [3:0][63:0]        grp_rdata;

  assign reg_ack = reg_if_ack & reg_port_en;

  reg_if #(
    .LANES (LANES)
  ) u_reg_if (
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_sync_n),
    .scan_en     (scan_en),
    .reg_req     (reg_req & reg_port_en),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_if_ack),
    .reg_rdata   (reg_rdata),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .dec_enable  (dec_enable),
    .busy        (busy),
    .bist_active (bist_active),
    .tile_done   (tile_done),
    .err_trunc   (err_trunc),
    .err_long    (err_long),
    .err_state   (err_state),
    .err_frame   (err_frame),
    .tile_cycles (16'h1234),
    .wt_ce       (table_wt_ce),
    .wt_we       (table_wt_we),
    .wt_addr     (table_wt_addr),
    .wt_wdata    (table_wt_wdata),
    .wt_rdata    (wtr_rdata),
    .cdf_ce      (table_cdf_ce),
    .cdf_we      (table_cdf_we),
    .cdf_addr    (table_cdf_addr),
    .cdf_wdata   (table_cdf_wdata),
    .cdf_rdata   (cdf_rdata[0])
  );

  // TAP and self-test
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        mbist_run;
  logic [15:0] bist_status;
  logic        rows256_ce;
  logic        rows256_we;
  logic [7:0]  rows256_addr;
  logic        rows256_bit;
  logic        rows64_ce;
  logic        rows64_we;
  logic [5:0]  rows64_addr;
  logic        rows64_bit;
  logic        rows128_ce;
  logic        rows128_we;
  logic [6:0]  rows128_addr;
  logic        rows128_bit;

  jtag_tap u_jtag_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .mbist_run   (mbist_run),
    .bist_status (bist_status)
  );

  mbist #(
    .LANES (LANES)
  ) u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .run_req      (mbist_run),
    .bist_active  (bist_active),
    .rows256_ce   (rows256_ce),
    .rows256_we   (rows256_we),
    .rows256_addr (rows256_addr),
    .rows256_bit  (rows256_bit),
    .rows64_ce    (rows64_ce),
    .rows64_we    (rows64_we),
    .rows64_addr  (rows64_addr),
    .rows64_bit   (rows64_bit),
    .rows128_ce   (rows128_ce),
    .rows128_we   (rows128_we),
    .rows128_addr (rows128_addr),
    .rows128_bit  (rows128_bit),
    .ft_rdata     (ftr_rdata),
    .wt_rdata     (wtr_rdata),
    .grp_rdata    (grp_rdata),
    .cdf_rdata    (cdf_rdata),
    .status       (bist_status)
  );

  // hyperprior FIFO and feature loader
  logic         hp_valid = 1'b0;
  logic [63:0]  hp_data = '0;
  logic         hp_fifo_ready;
  logic         hp_head_valid;
  logic [63:0]  hp_head_data;
  logic         hp_pop = 1'b0;
  logic         ft_valid = 1'b0;
  logic         ft_last = 1'b0;
  logic [127:0] ft_data = '0;
  logic         ft_load_ready;
  logic [3:0]   ftw_ce;
  logic [7:0]   ftw_addr;
  logic [127:0] ftw_wdata;
  logic [1:0]   ft_full;
  logic [1:0]   ft_release = '0;

  hp_fifo u_hp_fifo (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (hp_valid & core_port_en),
    .in_data    (hp_data),
    .in_ready   (hp_fifo_ready),
    .head_valid (hp_head_valid),
    .head_data  (hp_head_data),
    .pop        (hp_pop)
  );

  ft_load u_ft_load (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .ft_data    (ft_data),
    .ft_valid   (ft_valid & core_port_en),
    .ft_last    (ft_last),
    .ft_ready   (ft_load_ready),
    .ftw_ce     (ftw_ce),
    .ftw_addr   (ftw_addr),
    .ftw_wdata  (ftw_wdata),
    .ft_full    (ft_full),
    .ft_release (ft_release),
    .err_frame  (err_frame)
  );

  // memories, wired as in the top level with the decoder's read ports idle
  for (genvar m = 0; m < 4; m++) begin : u_ft_mem
    sram_256x128 u_sram (
      .clk        (clk),
      .ce         (ftw_ce[m]),
      .we         (ftw_ce[m]),
      .addr       (ftw_addr),
      .wdata      (ftw_wdata),
      .rdata      (ftr_rdata[m]),
      .bist_sel   (bist_active),
      .bist_ce    (rows256_ce),
      .bist_we    (rows256_we),
      .bist_addr  (rows256_addr),
      .bist_wdata ({128{rows256_bit}})
    );
  end

  sram_256x128 u_wt_mem (
    .clk        (clk),
    .ce         (table_wt_ce),
    .we         (table_wt_ce & table_wt_we),
    .addr       (table_wt_addr),
    .wdata      (table_wt_wdata),
    .rdata      (wtr_rdata),
    .bist_sel   (bist_active),
    .bist_ce    (rows256_ce),
    .bist_we    (rows256_we),
    .bist_addr  (rows256_addr),
    .bist_wdata ({128{rows256_bit}})
  );

  for (genvar j = 0; j < LANES; j++) begin : u_cdf_mem
    sram_64x256 u_sram (
      .clk        (clk),
      .ce         (table_cdf_ce),
      .we         (table_cdf_ce & table_cdf_we),
      .addr       (table_cdf_addr),
      .wdata      (table_cdf_wdata),
      .rdata      (cdf_rdata[j]),
      .bist_sel   (bist_active),
      .bist_ce    (rows64_ce),
      .bist_we    (rows64_we),
      .bist_addr  (rows64_addr),
      .bist_wdata ({256{rows64_bit}})
    );
  end

  for (genvar g = 0; g < 4; g++) begin : u_grp_mem
    sram_128x64 u_sram (
      .clk        (clk),
      .ce         (1'b0),
      .we         (1'b0),
      .addr       ('0),
      .wdata      ('0),
      .rdata      (grp_rdata[g]),
      .bist_sel   (bist_active),
      .bist_ce    (rows128_ce),
      .bist_we    (rows128_we),
      .bist_addr  (rows128_addr),
      .bist_wdata ({64{rows128_bit}})
    );
  end

  // REGISTER PORT ACCESS
  // Fields change one picosecond after a reg_clk edge and reg_ack is looked at mid-cycle.
  // The access ends at the edge after reg_ack is seen, and the next access may start right there.
  int last_cycles;

  task automatic reg_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input bit drop = 1'b1);
    int cycles;
    bit seen;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    cycles = 0;
    seen = 1'b0;
    while (!seen && cycles <= 400) begin
      @(negedge reg_clk);
      cycles++;
      seen = reg_ack;
    end
    check(seen, $sformatf("no reg_ack for address %h", addr));
    rdata = reg_rdata;
    last_cycles = cycles;
    @(posedge reg_clk);
    #1;
    if (drop) begin
      reg_req = 1'b0;
      reg_we = 1'b0;
    end
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] wdata, input bit drop = 1'b1);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused, drop);
    check(unused == 32'd0, $sformatf("write to %h returned %h", addr, unused));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata, input bit drop = 1'b1);
    reg_access(1'b0, addr, 32'd0, rdata, drop);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    check(value === expected, $sformatf("%s: read %h at %h, expected %h", what, value, addr, expected));
  endtask

  localparam int TILE_DONE = 0;
  localparam int TRUNC = 1;
  localparam int LONG = 2;
  localparam int STATE = 3;

  task automatic core_pulse(input int which);
    @(posedge clk);
    #1;
    case (which)
      TILE_DONE: tile_done = 1'b1;
      TRUNC: err_trunc = 1'b1;
      LONG: err_long = 1'b1;
      default: err_state = 1'b1;
    endcase
    @(posedge clk);
    #1;
    tile_done = 1'b0;
    err_trunc = 1'b0;
    err_long = 1'b0;
    err_state = 1'b0;
  endtask

  // TAP ACCESS
  // tms and tdi change on the falling edge of tck, and tdo is sampled on the rising edge.
  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    bit unused;
    for (int i = 0; i < 6; i++) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle, shift length bits of data into IR or DR and return to Run-Test/Idle.
  task automatic tap_shift(input bit ir, input int length, input logic [63:0] data_in,
                           output logic [63:0] data_out);
    bit bit_out;
    data_out = '0;
    tap_step(1'b1, 1'b0, bit_out);
    if (ir) begin
      tap_step(1'b1, 1'b0, bit_out);
    end
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  // SELF-TEST RUN
  task automatic bist_run(output logic [15:0] status, output int active_cycles);
    logic [63:0] out;
    tap_shift(1'b1, 4, 64'h8, out);
    check(out[3:0] == 4'b0001, $sformatf("IR captured %b", out[3:0]));
    active_cycles = 0;
    wait (bist_active);
    while (bist_active) begin
      @(posedge clk);
      active_cycles++;
    end
    tap_shift(1'b1, 4, 64'h9, out);
    tap_shift(1'b0, 16, 64'h0, out);
    status = out[15:0];
  endtask

  // SCENARIO
  logic [31:0] value;
  logic [63:0] tap_out;
  logic [15:0] status;
  int          cycles;
  logic [127:0] wt_row;
  logic [255:0] cdf_row;
  bit           ft_took;

  initial begin
    #20000;
    trst_n = 1'b1;
    repeat (10) @(posedge reg_clk);
    #1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (6) @(posedge reg_clk);
    #1;

    // Identification and configuration
    reg_expect(16'h0000, 32'h4C440002, "ID");
    $display("crossing read took %0d reg_clk cycles", last_cycles);
    check(last_cycles >= 6 && last_cycles <= 14, "crossing latency out of range");
    reg_expect(16'h0001, LANES, "CONFIG");
    reg_expect(16'h0002, 32'd0, "CTRL after reset");
    reg_expect(16'h0003, 32'd0, "STATUS after reset");
    reg_expect(16'h000A, 32'h1234, "TILE_CYCLES");
    reg_expect(16'h00FF, 32'd0, "unlisted address");

    // Staging writes are local and back to back
    for (int w = 0; w < 3; w++) begin
      reg_write(16'h1000 + 16'(4 * 7 + w), 32'hA0000000 + w, 1'b0);
      check(last_cycles <= 3, $sformatf("staging write took %0d cycles", last_cycles));
    end
    reg_write(16'h1000 + 16'(4 * 7 + 3), 32'hA0000003);
    check(u_wt_mem.u_macro.mem[7] == 128'hA0000003_A0000002_A0000001_A0000000, "weight row 7 not written");
    reg_expect(16'h1000 + 16'(4 * 7 + 2), 32'hA0000002, "weight window read");

    // CDF row goes to every lane
    for (int w = 0; w < 8; w++) begin
      reg_write(16'h2000 + 16'(8 * 45 + w), 32'hC0DE0000 + w, 1'b0);
    end
    reg_req = 1'b0;
    for (int j = 0; j < 8; j++) begin
      cdf_row[32*j +: 32] = 32'hC0DE0000 + j;
    end
    check(u_cdf_mem[0].u_sram.u_macro.mem[45] == cdf_row, "CDF row 45 lane 0");
    check(u_cdf_mem[1].u_sram.u_macro.mem[45] == cdf_row, "CDF row 45 lane 1");
    check(u_cdf_mem[2].u_sram.u_macro.mem[45] == cdf_row, "CDF row 45 lane 2");
    check(u_cdf_mem[LANES-1].u_sram.u_macro.mem[45] == cdf_row, "CDF row 45 last lane");
    reg_expect(16'h2000 + 16'(8 * 45 + 5), 32'hC0DE0005, "CDF window read");

    // Crossing reads back to back
    reg_read(16'h0000, value, 1'b0);
    check(value == 32'h4C440002, "back-to-back read 1");
    reg_read(16'h0001, value, 1'b0);
    check(value == LANES, "back-to-back read 2");
    reg_read(16'h1000 + 16'(4 * 7 + 0), value, 1'b1);
    check(value == 32'hA0000000, "back-to-back read 3");

    // CTRL and STATUS
    reg_write(16'h0002, 32'h1);
    reg_expect(16'h0002, 32'h1, "CTRL enabled");
    check(dec_enable == 1'b1, "dec_enable not set");
    busy = 1'b1;
    reg_expect(16'h0003, 32'h1, "STATUS busy");

    // Refused row write, read and staging while enabled
    reg_write(16'h1000 + 16'(4 * 7 + 1), 32'hBBBBBBBB);
    reg_write(16'h1000 + 16'(4 * 7 + 3), 32'hBBBBBBBB);
    check(u_wt_mem.u_macro.mem[7] == 128'hA0000003_A0000002_A0000001_A0000000, "refused write changed memory");
    reg_expect(16'h1000 + 16'(4 * 7 + 0), 32'd0, "refused read");
    reg_expect(16'h0008, 32'd2, "ERR_TABLE after refusals");
    reg_expect(16'h0003, 32'h801, "STATUS with TABLE");

    // Stopped only once BUSY falls as well
    reg_write(16'h0002, 32'h0);
    reg_write(16'h1000 + 16'(4 * 7 + 3), 32'hCCCCCCCC);
    check(u_wt_mem.u_macro.mem[7] == 128'hA0000003_A0000002_A0000001_A0000000, "write while busy changed memory");
    busy = 1'b0;
    reg_write(16'h1000 + 16'(4 * 7 + 3), 32'hCCCCCCCC);
    check(u_wt_mem.u_macro.mem[7] == 128'hCCCCCCCC_A0000002_BBBBBBBB_A0000000, "staged row after refusal");
    reg_expect(16'h0008, 32'd3, "ERR_TABLE");

    // Counters
    repeat (3) core_pulse(TILE_DONE);
    core_pulse(TRUNC);
    core_pulse(LONG);
    core_pulse(LONG);
    core_pulse(STATE);
    core_pulse(STATE);
    core_pulse(TILE_DONE);
    repeat (8) @(posedge clk);
    core_pulse(TILE_DONE);
    core_pulse(STATE);
    repeat (10) @(posedge clk);
    reg_expect(16'h0004, 32'd5, "TILES");
    reg_expect(16'h0005, 32'd1, "ERR_TRUNC");
    reg_expect(16'h0006, 32'd2, "ERR_LONG");
    reg_expect(16'h0007, 32'd2, "ERR_STATE, once per tile with a late check");
    reg_expect(16'h0003, 32'hF00, "STATUS error bits");
    reg_write(16'h0002, 32'h3);
    reg_expect(16'h0002, 32'h1, "CTRL after CLEAR");
    reg_expect(16'h0004, 32'd0, "TILES after CLEAR");
    reg_expect(16'h0008, 32'd0, "ERR_TABLE after CLEAR");
    reg_expect(16'h0003, 32'd0, "STATUS after CLEAR");
    reg_write(16'h0002, 32'h0);

    // Core reset: staging completes, a crossing access waits for the core
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (12) @(posedge clk);
    reg_write(16'h2000 + 16'(8 * 3 + 0), 32'h11111111);
    check(last_cycles <= 3, "staging write during core reset");
    fork
      begin
        reg_read(16'h0001, value);
      end
      begin
        repeat (100) @(posedge clk);
        check(reg_ack == 1'b0, "crossing access completed during core reset");
        #1;
        rst_n = 1'b1;
      end
    join
    check(value == LANES, "access after core reset");

    // Register reset drops an access and clears CTRL
    reg_write(16'h0002, 32'h1);
    fork
      begin
        reg_req = 1'b1;
        reg_we = 1'b0;
        reg_addr = 16'h0004;
        repeat (3) @(posedge reg_clk);
        #1;
        reg_rst_n = 1'b0;
        repeat (20) begin
          @(posedge reg_clk);
          check(reg_ack == 1'b0, "reg_ack while register reset");
        end
        reg_req = 1'b0;
        #1;
        reg_rst_n = 1'b1;
        repeat (4) @(posedge reg_clk);
        #1;
      end
    join
    reg_expect(16'h0002, 32'h0, "CTRL after register reset");
    repeat (4) @(posedge clk);
    check(dec_enable == 1'b0, "dec_enable after register reset");
    check(u_reg_if.wt_stage == '0, "weight staging after register reset");

    // TAP identification and bypass
    tap_reset();
    tap_shift(1'b0, 32, 64'h0, tap_out);
    check(tap_out[31:0] == 32'h21ADC001, $sformatf("IDCODE after reset %h", tap_out[31:0]));
    tap_shift(1'b1, 4, 64'hF, tap_out);
    check(tap_out[3:0] == 4'b0001, "IR capture");
    tap_shift(1'b0, 9, 64'h0B5, tap_out);
    check(tap_out[8:0] == 9'h16A, $sformatf("BYPASS shifted %h", tap_out[8:0]));
    tap_shift(1'b1, 4, 64'h5, tap_out);
    tap_shift(1'b0, 5, 64'h13, tap_out);
    check(tap_out[4:0] == 5'h06, $sformatf("unknown code as BYPASS %h", tap_out[4:0]));
    tap_shift(1'b1, 4, 64'h1, tap_out);
    tap_shift(1'b0, 32, 64'h0, tap_out);
    check(tap_out[31:0] == 32'h21ADC001, "IDCODE selected again");
    tap_shift(1'b1, 4, 64'h9, tap_out);
    tap_shift(1'b0, 16, 64'h0, tap_out);
    check(tap_out[15:0] == 16'h0000, "status before any run");

    // Self-test on good memories
    bist_run(status, cycles);
    $display("self-test active for %0d clk cycles, status %h", cycles, status);
    check(cycles > 2560 && cycles < 2700, "self-test length");
    check(status == 16'h0001, "self-test on good memories");
    check(u_wt_mem.u_macro.mem[7] == '0, "weight memory not cleared by the self-test");
    check(u_cdf_mem[0].u_sram.u_macro.mem[45] == '0, "CDF memory not cleared by the self-test");

    // Planted stuck bits in ft memory 3, group memory 1 and the last CDF memory
    u_ft_mem[3].u_sram.u_macro.stuck_row = 200;
    u_ft_mem[3].u_sram.u_macro.stuck_bit = 127;
    u_ft_mem[3].u_sram.u_macro.stuck_value = 1'b1;
    u_grp_mem[1].u_sram.u_macro.stuck_row = 0;
    u_grp_mem[1].u_sram.u_macro.stuck_bit = 0;
    u_grp_mem[1].u_sram.u_macro.stuck_value = 1'b0;
    u_cdf_mem[LANES-1].u_sram.u_macro.stuck_row = 63;
    u_cdf_mem[LANES-1].u_sram.u_macro.stuck_bit = 200;
    u_cdf_mem[LANES-1].u_sram.u_macro.stuck_value = 1'b0;
    bist_run(status, cycles);
    $display("self-test with stuck bits, status %h", status);
    check(status == (16'h0003 | (16'h1 << (2 + 3)) | (16'h1 << (2 + 6)) | (16'h1 << (2 + 8 + LANES))),
          "self-test fail bits");
    u_ft_mem[3].u_sram.u_macro.stuck_row = -1;
    u_grp_mem[1].u_sram.u_macro.stuck_row = -1;
    u_cdf_mem[LANES-1].u_sram.u_macro.stuck_row = -1;

    // Weight memory stuck bit, then the status survives trst_n
    u_wt_mem.u_macro.stuck_row = 128;
    u_wt_mem.u_macro.stuck_bit = 64;
    u_wt_mem.u_macro.stuck_value = 1'b1;
    bist_run(status, cycles);
    check(status == (16'h0003 | (16'h1 << (2 + 4))), $sformatf("weight memory fail bit, status %h", status));
    u_wt_mem.u_macro.stuck_row = -1;
    trst_n = 1'b0;
    #30000;
    trst_n = 1'b1;
    tap_reset();
    tap_shift(1'b1, 4, 64'h9, tap_out);
    tap_shift(1'b0, 16, 64'h0, tap_out);
    check(tap_out[15:0] == (16'h0003 | (16'h1 << (2 + 4))), "status kept through trst_n");

    // Core reset stops a run and clears the status
    tap_shift(1'b1, 4, 64'h8, tap_out);
    wait (bist_active);
    repeat (100) @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #1;
    rst_n = 1'b1;
    check(bist_active == 1'b0, "run not stopped by rst_n");
    repeat (20) @(posedge clk);
    check(bist_active == 1'b0, "run restarted after rst_n with the request held");
    tap_shift(1'b1, 4, 64'h9, tap_out);
    tap_shift(1'b0, 16, 64'h0, tap_out);
    check(tap_out[15:0] == 16'h0000, "status after rst_n");

    // Hyperprior FIFO order under random valid and pop
    fork
      begin
        int sent;
        bit took;
        sent = 0;
        while (sent < 40) begin
          @(negedge clk);
          took = hp_valid && hp_fifo_ready && core_port_en;
          @(posedge clk);
          #1;
          if (took) begin
            sent++;
          end
          if (!hp_valid || took) begin
            hp_valid = (sent < 40) && ($urandom_range(0, 2) != 0);
            hp_data = 64'h0123_0000_0000_0000 + 64'(sent);
          end
        end
        hp_valid = 1'b0;
      end
      begin
        int taken;
        taken = 0;
        repeat (40) @(posedge clk);
        check(hp_fifo_ready == 1'b0, "hp FIFO ready while full");
        while (taken < 40) begin
          @(posedge clk);
          #1;
          hp_pop = 1'b0;
          if (hp_head_valid && $urandom_range(0, 3) != 0) begin
            check(hp_head_data == 64'h0123_0000_0000_0000 + 64'(taken), $sformatf("hp beat %0d", taken));
            hp_pop = 1'b1;
            taken++;
          end
        end
        @(posedge clk);
        #1;
        hp_pop = 1'b0;
      end
    join
    check(hp_head_valid == 1'b0, "hp FIFO not empty after the test");

    // Feature loader: two tiles fill both buffers, the third waits for a release
    fork
      begin
        for (int t = 0; t < 3; t++) begin
          for (int w = 0; w < 512; w++) begin
            #1;
            ft_valid = 1'b1;
            ft_last = (w == 511) ^ (t == 1 && w == 100);
            ft_data = {32'(t), 32'(w), 64'hFEA7};
            ft_took = 1'b0;
            while (!ft_took) begin
              @(negedge clk);
              ft_took = ft_load_ready & core_port_en;
              @(posedge clk);
            end
          end
        end
        #1;
        ft_valid = 1'b0;
      end
      begin
        wait (ft_full == 2'b11);
        repeat (50) @(posedge clk);
        check(ft_load_ready == 1'b0, "ft_ready with both buffers full");
        check(u_ft_mem[0].u_sram.u_macro.mem[17] == {32'd0, 32'd17, 64'hFEA7}, "tile 0 word 17");
        check(u_ft_mem[1].u_sram.u_macro.mem[255] == {32'd0, 32'd511, 64'hFEA7}, "tile 0 word 511");
        check(u_ft_mem[2].u_sram.u_macro.mem[0] == {32'd1, 32'd0, 64'hFEA7}, "tile 1 word 0");
        check(u_ft_mem[3].u_sram.u_macro.mem[44] == {32'd1, 32'd300, 64'hFEA7}, "tile 1 word 300");
        #1;
        ft_release = 2'b01;
        @(posedge clk);
        #1;
        ft_release = 2'b00;
        wait (ft_full == 2'b11);
        @(posedge clk);
        check(u_ft_mem[0].u_sram.u_macro.mem[3] == {32'd2, 32'd3, 64'hFEA7}, "tile 2 word 3 in buffer 0");
      end
    join
    check(u_ft_load.err_frame == 1'b0, "frame error pulse stuck");
    reg_expect(16'h0009, 32'd1, "ERR_FRAME");

    if (errors == 0) begin
      $display("UNIT PASS (LANES=%0d)", LANES);
    end else begin
      $display("UNIT FAIL (LANES=%0d, %0d errors)", LANES, errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("UNIT FAIL (LANES=%0d, timeout)", LANES);
    $finish;
  end

endmodule
