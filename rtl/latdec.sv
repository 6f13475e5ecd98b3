// Temporal-context latent entropy decoder, top level with memories and test logic.
module latdec #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  bs_tdata,
  input  logic         bs_tvalid,
  input  logic         bs_tlast,
  output logic         bs_tready,
  input  logic [63:0]  hp_data,
  input  logic         hp_valid,
  output logic         hp_ready,
  input  logic [127:0] ft_data,
  input  logic         ft_valid,
  input  logic         ft_last,
  output logic         ft_ready,
  output logic [63:0]  lat_data,
  output logic         lat_valid,
  output logic         lat_last,
  input  logic         lat_ready,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,      // stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // RESETS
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

  // reg_rst_n in the core clock
  logic reg_rst_core_n;

  reset_sync u_reg_reset_core (
    .clk        (clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_rst_core_n),
    .port_en    ()
  );

  assign scan_out = '0;

  // NETS
  logic                    bist_active;
  logic                    dec_enable;
  logic                    fetch_enable;     // dec_enable, held low while a self-test run waits
  logic                    bist_waiting;
  logic                    draining;
  logic                    buffered;
  logic                    decoding;
  logic                    busy;
  logic                    tile_start;
  logic                    tile_done;
  logic [15:0]             tile_cycles;
  logic                    err_trunc;
  logic                    err_long;
  logic                    err_frame;

  // stream sides before port gating
  logic                    front_tready;
  logic                    hp_fifo_ready;
  logic                    ft_load_ready;
  logic                    pack_valid;
  logic                    reg_if_ack;

  // issue
  logic [LANES-1:0]        iss_valid;
  logic [LANES-1:0]        iss_first;
  logic [LANES-1:0]        iss_last;
  logic [LANES-1:0]        iss_second;
  logic [LANES-1:0][63:0]  iss_x;
  logic [LANES-1:0][127:0] iss_w;
  logic [1:0]              iss_count;
  logic [1:0]              credit;
  logic [1:0]              ctx_count;
  logic [LANES-1:0]        lane_head0;
  logic [LANES-1:0]        lane_head1;
  logic                    fetch_commit;
  logic                    fetch_stall;

  // lanes
  logic [LANES-1:0]        lane_cdf_ce;
  logic [LANES-1:0][5:0]   lane_cdf_addr;
  logic [LANES-1:0][31:0]  init_state;
  logic [LANES-1:0]        state_take;
  logic [LANES-1:0]        s4_valid;
  logic [LANES-1:0]        s4_second;
  logic [LANES-1:0]        word_need;
  logic [LANES-1:0][15:0]  word_out;
  logic [LANES-1:0]        lane_lat_valid;
  logic [LANES-1:0][7:0]   lane_lat_value;
  logic [LANES-1:0]        final_bad;

  // hyperprior and features
  logic                    hp_head_valid;
  logic [63:0]             hp_head_data;
  logic                    hp_pop;
  logic [1:0]              ft_full;
  logic [1:0]              ft_release;
  logic [3:0]              ftw_ce;
  logic [7:0]              ftw_addr;
  logic [127:0]            ftw_wdata;
  logic [3:0]              ftr_ce;
  logic [3:0][7:0]         ftr_addr;
  logic [3:0][127:0]       ftr_rdata;
  logic                    wtr_ce;
  logic [7:0]              wtr_addr;
  logic [127:0]            wtr_rdata;

  // group memories
  logic [3:0][127:0]       written;
  logic                    st_req;
  logic [1:0]              st_group;
  logic [6:0]              st_addr;
  logic [63:0]             st_data;
  logic                    cf_req;
  logic [1:0]              cf_group;
  logic [6:0]              cf_addr;
  logic                    cf_gnt;
  logic                    pk_req;
  logic [1:0]              pk_group;
  logic [6:0]              pk_addr;
  logic                    pk_gnt;
  logic [3:0]              grp_ce;
  logic [3:0]              grp_we;
  logic [3:0][6:0]         grp_addr;
  logic [3:0][63:0]        grp_wdata;
  logic [3:0][63:0]        grp_rdata;
  logic [3:0]              grp_full;
  logic [3:0]              grp_drained;

  // tables
  logic                    table_wt_ce;
  logic                    table_wt_we;
  logic [7:0]              table_wt_addr;
  logic [127:0]            table_wt_wdata;
  logic                    table_cdf_ce;
  logic                    table_cdf_we;
  logic [5:0]              table_cdf_addr;
  logic [255:0]            table_cdf_wdata;
  logic [LANES-1:0][255:0] cdf_rdata;

  // self-test
  logic                    mbist_run;
  logic [15:0]             bist_status;
  logic                    rows256_ce;
  logic                    rows256_we;
  logic [7:0]              rows256_addr;
  logic                    rows256_bit;
  logic                    rows64_ce;
  logic                    rows64_we;
  logic [5:0]              rows64_addr;
  logic                    rows64_bit;
  logic                    rows128_ce;
  logic                    rows128_we;
  logic [6:0]              rows128_addr;
  logic                    rows128_bit;

  // PORT GATING
  // Ready and valid are both gated, so no beat moves while the port enable is low.
  assign bs_tready = front_tready & core_port_en;
  assign hp_ready = hp_fifo_ready & core_port_en;
  assign ft_ready = ft_load_ready & core_port_en;
  assign lat_valid = pack_valid & core_port_en;

  // BITSTREAM FRONT
  bs_front #(
    .LANES (LANES)
  ) u_bs_front (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (core_rst_n),
    .s_tdata    (bs_tdata),
    .s_tvalid   (bs_tvalid & core_port_en),
    .s_tlast    (bs_tlast),
    .s_tready   (front_tready),
    .init_state (init_state),
    .state_take (state_take),
    .s4_valid   (s4_valid),
    .s4_second  (s4_second),
    .word_need  (word_need),
    .word_out   (word_out),
    .iss_count  (iss_count),
    .credit     (credit),
    .err_trunc  (err_trunc),
    .err_long   (err_long)
  );

  // HYPERPRIOR AND FEATURES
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

  // DEFERRED SELF-TEST
  // A self-test request waits while a tile is in progress or any of its latents has still to leave
  // on the latent port, and no new tile starts while it waits (interface, Deferred start).
  assign decoding = busy || draining || buffered;
  assign fetch_enable = dec_enable && !bist_waiting;

  // SCHEDULING AND CONTEXT
  pass_sched #(
    .LANES (LANES)
  ) u_pass_sched (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_n        (core_rst_n),
    .bist_active  (bist_active),
    .iss_valid    (iss_valid),
    .iss_first    (iss_first),
    .iss_last     (iss_last),
    .iss_second   (iss_second),
    .iss_count    (iss_count),
    .credit       (credit),
    .ctx_count    (ctx_count),
    .lane_head0   (lane_head0),
    .lane_head1   (lane_head1),
    .fetch_commit (fetch_commit),
    .fetch_stall  (fetch_stall),
    .written      (written),
    .st_req       (st_req),
    .st_group     (st_group),
    .st_addr      (st_addr),
    .st_data      (st_data),
    .cf_req       (cf_req),
    .cf_group     (cf_group),
    .cf_addr      (cf_addr),
    .cf_gnt       (cf_gnt),
    .pk_req       (pk_req),
    .pk_group     (pk_group),
    .pk_addr      (pk_addr),
    .pk_gnt       (pk_gnt),
    .grp_ce       (grp_ce),
    .grp_we       (grp_we),
    .grp_addr     (grp_addr),
    .grp_wdata    (grp_wdata),
    .grp_drained  (grp_drained),
    .tile_done    (tile_done),
    .busy         (busy),
    .draining     (draining),
    .tile_start   (tile_start),
    .tile_cycles  (tile_cycles)
  );

  ctx_fetch #(
    .LANES (LANES)
  ) u_ctx_fetch (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .dec_enable    (fetch_enable),
    .bist_active   (bist_active),
    .fetch_commit  (fetch_commit),
    .fetch_stall   (fetch_stall),
    .hp_head_valid (hp_head_valid),
    .hp_head_data  (hp_head_data),
    .hp_pop        (hp_pop),
    .ft_full       (ft_full),
    .ft_release    (ft_release),
    .ftr_ce        (ftr_ce),
    .ftr_addr      (ftr_addr),
    .ftr_rdata     (ftr_rdata),
    .wtr_ce        (wtr_ce),
    .wtr_addr      (wtr_addr),
    .wtr_rdata     (wtr_rdata),
    .cf_req        (cf_req),
    .cf_group      (cf_group),
    .cf_addr       (cf_addr),
    .cf_gnt        (cf_gnt),
    .grp_rdata     (grp_rdata),
    .written       (written),
    .ctx_count     (ctx_count),
    .iss_count     (iss_count),
    .lane_head0    (lane_head0),
    .lane_head1    (lane_head1),
    .iss_x         (iss_x),
    .iss_w         (iss_w)
  );

  // LANES
  for (genvar j = 0; j < LANES; j++) begin : u_lane
    rans_lane #(
      .LANES (LANES),
      .LANE  (j)
    ) u_rans_lane (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .iss_valid  (iss_valid[j]),
      .iss_x      (iss_x[j]),
      .iss_w      (iss_w[j]),
      .iss_first  (iss_first[j]),
      .iss_last   (iss_last[j]),
      .iss_second (iss_second[j]),
      .cdf_ce     (lane_cdf_ce[j]),
      .cdf_addr   (lane_cdf_addr[j]),
      .cdf_rdata  (cdf_rdata[j]),
      .init_state (init_state[j]),
      .state_take (state_take[j]),
      .s4_valid   (s4_valid[j]),
      .s4_second  (s4_second[j]),
      .word_need  (word_need[j]),
      .word_in    (word_out[j]),
      .lat_valid  (lane_lat_valid[j]),
      .lat_value  (lane_lat_value[j]),
      .final_bad  (final_bad[j])
    );
  end

  // LATENT OUTPUT
  lat_store #(
    .LANES (LANES)
  ) u_lat_store (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (core_rst_n),
    .iss_valid  (iss_valid),
    .iss_second (iss_second),
    .lat_valid  (lane_lat_valid),
    .lat_value  (lane_lat_value),
    .st_req     (st_req),
    .st_group   (st_group),
    .st_addr    (st_addr),
    .st_data    (st_data),
    .grp_full   (grp_full),
    .tile_done  (tile_done)
  );

  lat_pack u_lat_pack (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_n       (core_rst_n),
    .grp_full    (grp_full),
    .grp_drained (grp_drained),
    .pk_req      (pk_req),
    .pk_group    (pk_group),
    .pk_addr     (pk_addr),
    .pk_gnt      (pk_gnt),
    .grp_rdata   (grp_rdata),
    .lat_data    (lat_data),
    .lat_valid   (pack_valid),
    .lat_last    (lat_last),
    .lat_ready   (lat_ready & core_port_en),
    .buffered    (buffered)
  );

  // REGISTER PORT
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
    .reg_rst_core_n (reg_rst_core_n),
    .dec_enable  (dec_enable),
    .busy        (busy),
    .bist_active (bist_active),
    .tile_done   (tile_done),
    .err_trunc   (err_trunc),
    .err_long    (err_long),
    .err_state   (|final_bad),
    .err_frame   (err_frame),
    .tile_cycles (tile_cycles),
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

  assign reg_ack = reg_if_ack & reg_port_en;

  // TEST ACCESS AND SELF-TEST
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
    .decoding     (decoding),
    .waiting      (bist_waiting),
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

  // MEMORIES
  // Feature memories: ft_load writes the idle buffer while ctx_fetch reads the full one.
  for (genvar m = 0; m < 4; m++) begin : u_ft_mem
    sram_256x128 u_sram (
      .clk        (clk),
      .ce         (ftw_ce[m] | ftr_ce[m]),
      .we         (ftw_ce[m]),
      .addr       (ftw_ce[m] ? ftw_addr : ftr_addr[m]),
      .wdata      (ftw_wdata),
      .rdata      (ftr_rdata[m]),
      .bist_sel   (bist_active),
      .bist_ce    (rows256_ce),
      .bist_we    (rows256_we),
      .bist_addr  (rows256_addr),
      .bist_wdata ({128{rows256_bit}})
    );
  end

  // Weight memory: reg_if reaches it only while the decoder is stopped.
  sram_256x128 u_wt_mem (
    .clk        (clk),
    .ce         (table_wt_ce | wtr_ce),
    .we         (table_wt_ce & table_wt_we),
    .addr       (table_wt_ce ? table_wt_addr : wtr_addr),
    .wdata      (table_wt_wdata),
    .rdata      (wtr_rdata),
    .bist_sel   (bist_active),
    .bist_ce    (rows256_ce),
    .bist_we    (rows256_we),
    .bist_addr  (rows256_addr),
    .bist_wdata ({128{rows256_bit}})
  );

  // CDF memories: a table row write reaches every lane's memory in the same cycle.
  for (genvar j = 0; j < LANES; j++) begin : u_cdf_mem
    sram_64x256 u_sram (
      .clk        (clk),
      .ce         (table_cdf_ce | lane_cdf_ce[j]),
      .we         (table_cdf_ce & table_cdf_we),
      .addr       (table_cdf_ce ? table_cdf_addr : lane_cdf_addr[j]),
      .wdata      (table_cdf_wdata),
      .rdata      (cdf_rdata[j]),
      .bist_sel   (bist_active),
      .bist_ce    (rows64_ce),
      .bist_we    (rows64_we),
      .bist_addr  (rows64_addr),
      .bist_wdata ({256{rows64_bit}})
    );
  end

  // Group memories: pass_sched arbitrates all three users.
  for (genvar g = 0; g < 4; g++) begin : u_grp_mem
    sram_128x64 u_sram (
      .clk        (clk),
      .ce         (grp_ce[g]),
      .we         (grp_we[g]),
      .addr       (grp_addr[g]),
      .wdata      (grp_wdata[g]),
      .rdata      (grp_rdata[g]),
      .bist_sel   (bist_active),
      .bist_ce    (rows128_ce),
      .bist_we    (rows128_we),
      .bist_addr  (rows128_addr),
      .bist_wdata ({64{rows128_bit}})
    );
  end

endmodule
