// Symbol issue, written bits and group memory arbitration of the latent decoder.
module pass_sched #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  rst_n,
  input  logic                  bist_active,
  output logic [LANES-1:0]      iss_valid,
  output logic [LANES-1:0]      iss_first,
  output logic [LANES-1:0]      iss_last,
  output logic [LANES-1:0]      iss_second,
  output logic [1:0]            iss_count,
  input  logic [1:0]            credit,
  input  logic [1:0]            ctx_count,
  output logic [LANES-1:0]      lane_head0,
  output logic [LANES-1:0]      lane_head1,
  input  logic                  fetch_commit,
  input  logic                  fetch_stall,
  output logic [3:0][127:0]     written,
  input  logic                  st_req,
  input  logic [1:0]            st_group,
  input  logic [6:0]            st_addr,
  input  logic [63:0]           st_data,
  input  logic                  cf_req,
  input  logic [1:0]            cf_group,
  input  logic [6:0]            cf_addr,
  output logic                  cf_gnt,
  input  logic                  pk_req,
  input  logic [1:0]            pk_group,
  input  logic [6:0]            pk_addr,
  output logic                  pk_gnt,
  output logic [3:0]            grp_ce,
  output logic [3:0]            grp_we,
  output logic [3:0][6:0]       grp_addr,
  output logic [3:0][63:0]      grp_wdata,
  input  logic [3:0]            grp_drained,
  input  logic                  tile_done,
  output logic                  busy,
  output logic                  draining,       // a group memory holds latents not yet read out
  output logic                  tile_start,
  output logic [15:0]           tile_cycles
);

  localparam logic [9:0] FIRST_LIMIT = 10'(LANES);
  localparam logic [9:0] LAST_LIMIT = 10'(1024 - LANES);
  localparam logic SAME_LANE = (1023 % LANES) == 0;  // a pass's last and the next pass's first symbol share a lane

  // NEXT SYMBOL
  logic [9:0]       k0;            // pass index of the next symbol
  logic [1:0]       g0;            // its pass
  logic [LANES-1:0] head0;
  logic [LANES-1:0] head1;
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] lane_idle;     // ready since the previous cycle at least
  logic [LANES-1:0][1:0] lane_wait;
  logic [3:0]       pending;       // group of the previous tile not yet drained

  logic k0_first;
  logic k0_last;
  logic k0_second_last;
  logic k0_third_last;
  logic tile_end1;
  logic first_lane0;
  logic first_lane1;
  logic last_lane0;
  logic last_lane1;

  assign tile_end1 = k0_last && (g0 == 2'd3);
  assign first_lane0 = (g0 == 2'd0) && (k0 < FIRST_LIMIT);
  assign first_lane1 = (g0 == 2'd0) && (k0 < FIRST_LIMIT - 10'd1);
  assign last_lane0 = (g0 == 2'd3) && (k0 >= LAST_LIMIT);
  assign last_lane1 = (g0 == 2'd3) && (k0 >= LAST_LIMIT - 10'd1) && !k0_last;

  // ISSUE RULE
  logic run;
  logic ready0;
  logic ready1;
  logic guard0;
  logic guard1;
  logic take0;
  logic take1;
  logic [LANES-1:0] take;

  assign run = !bist_active;
  assign ready0 = |(lane_ready & head0);
  assign ready1 = |(lane_ready & head1);

  // Up to four lanes, a second symbol goes out only to a lane that has already waited a cycle. Pairs
  // then appear only while catching up, and the steady state settles at one symbol a cycle. Five lanes
  // need a pair every fourth cycle, so there any ready lane may take one.
  logic pair_ok;

  assign pair_ok = (LANES > 4) || |(lane_idle & head1);
  assign guard0 = k0_first && pending[g0];
  assign guard1 = k0_last && pending[g0 + 2'd1];
  assign take0 = run && (ctx_count != 2'd0) && (credit != 2'd0) && ready0 && !guard0;
  assign take1 = take0 && ctx_count[1] && credit[1] && ready1 && !guard1 && !tile_end1 && !(k0_last && SAME_LANE) && pair_ok;
  assign take = ({LANES{take0}} & head0) | ({LANES{take1}} & head1);

  assign iss_count = {take1, take0 && !take1};
  assign lane_head0 = head0;
  assign lane_head1 = head1;

  // COUNTER STEP
  logic [10:0]      k0_sum;
  logic             wrap;
  logic [9:0]       k0_next;
  logic [LANES-1:0] head0_next;
  logic             last_next;

  assign k0_sum = {1'b0, k0} + {9'd0, iss_count};
  assign wrap = k0_sum[10];
  assign k0_next = k0_sum[9:0];

  always_comb begin
    head0_next = head0;
    if (wrap) begin
      head0_next = k0_next[0] ? LANES'(2) : LANES'(1);
    end else if (take1) begin
      head0_next = {head0[LANES-3:0], head0[LANES-1:LANES-2]};
    end else if (take0) begin
      head0_next = head1;
    end
  end

  assign last_next = (k0_last && !take0) || (k0_second_last && take0 && !take1) || (k0_third_last && take1);

  // Position flags of the next symbol are registered with the counter, so the issue rule sees them
  // straight from flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k0 <= '0;
      g0 <= '0;
      head0 <= LANES'(1);
      head1 <= LANES'(2);
      k0_first <= 1'b1;
      k0_last <= 1'b0;
      k0_second_last <= 1'b0;
      k0_third_last <= 1'b0;
    end else begin
      k0 <= k0_next;
      k0_first <= (k0_next == 10'd0);
      k0_last <= last_next;
      k0_second_last <= (k0_next == 10'd1022);
      k0_third_last <= (k0_next == 10'd1021);
      if (wrap) begin
        g0 <= g0 + 2'd1;
      end
      head0 <= head0_next;
      if (last_next) begin
        head1 <= LANES'(1);
      end else begin
        head1 <= {head0_next[LANES-2:0], head0_next[LANES-1]};
      end
    end
  end

  // LANE SPACING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_wait <= '0;
      lane_ready <= '1;
      lane_idle <= '1;
    end else begin
      for (int j = 0; j < LANES; j++) begin
        if (take[j]) begin
          lane_wait[j] <= 2'd3;
        end else if (lane_wait[j] != 2'd0) begin
          lane_wait[j] <= lane_wait[j] - 2'd1;
        end
        lane_ready[j] <= !take[j] && (lane_wait[j] <= 2'd1);
        lane_idle[j] <= lane_ready[j] && !take[j];
      end
    end
  end

  // ISSUE FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_valid <= '0;
      iss_first <= '0;
      iss_last <= '0;
      iss_second <= '0;
      tile_start <= 1'b0;
    end else begin
      iss_valid <= take;
      iss_second <= {LANES{take1}} & head1;
      iss_first <= ({LANES{take0 && first_lane0}} & head0) | ({LANES{take1 && first_lane1}} & head1);
      iss_last <= ({LANES{take0 && last_lane0}} & head0) | ({LANES{take1 && last_lane1}} & head1);
      tile_start <= take0 && k0_first && (g0 == 2'd0);
    end
  end

  // PASS STARTS
  logic       start0;
  logic       start1;
  logic [3:0] pass_start;

  assign start0 = take0 && k0_first;
  assign start1 = take1 && k0_last;

  always_comb begin
    pass_start = '0;
    if (start0) begin
      pass_start[g0] = 1'b1;
    end
    if (start1) begin
      pass_start[g0 + 2'd1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~grp_drained) | pass_start;
    end
  end

  assign draining = |pending;

  // WRITTEN BITS
  // The clear follows the pass start by a cycle, which keeps the issue decision off the 512 bits.
  // The first write of the new pass comes at least nine cycles after its first issue.
  logic [3:0] clear_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_group <= '0;
    end else begin
      clear_group <= pass_start;
    end
  end

  // A group's written bits change only at its pass start and on its writes, so each group has
  // its own clock gate, open in reset too (clock-gating table, run r10).
  for (genvar g = 0; g < 4; g++) begin : g_written
    logic         group_clk;
    logic [127:0] bits;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (!rst_n || clear_group[g] || (st_req && (st_group == 2'(g)))),
      .scan_en (scan_en),
      .gclk    (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!rst_n || clear_group[g]) begin
        bits <= '0;
      end else begin
        bits[st_addr] <= 1'b1;
      end
    end

    assign written[g] = bits;
  end

  // GROUP MEMORY PORTS
  logic       cf_blocked;
  logic       pk_blocked;
  logic [63:0] wdata;

  assign cf_blocked = st_req && (st_group == cf_group);
  assign pk_blocked = (st_req && (st_group == pk_group)) || (cf_req && (cf_group == pk_group));
  assign cf_gnt = cf_req && !cf_blocked;
  assign pk_gnt = pk_req && !pk_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grp_ce <= '0;
      grp_we <= '0;
      grp_addr <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        if (st_req && (st_group == 2'(m))) begin
          grp_ce[m] <= 1'b1;
          grp_we[m] <= 1'b1;
          grp_addr[m] <= st_addr;
        end else if (cf_gnt && (cf_group == 2'(m))) begin
          grp_ce[m] <= 1'b1;
          grp_we[m] <= 1'b0;
          grp_addr[m] <= cf_addr;
        end else if (pk_gnt && (pk_group == 2'(m))) begin
          grp_ce[m] <= 1'b1;
          grp_we[m] <= 1'b0;
          grp_addr[m] <= pk_addr;
        end else begin
          grp_ce[m] <= 1'b0;
          grp_we[m] <= 1'b0;
        end
      end
    end
  end

  // One write a cycle at most, so the four memories share one data register. It is clocked
  // only for a write (clock-gating table, run r10).
  logic wdata_clk;

  clock_gate u_wdata_gate (
    .clk     (clk),
    .enable  (st_req),
    .scan_en (scan_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata <= st_data;
  end

  assign grp_wdata = {4{wdata}};

  // BUSY AND TILE TIME
  logic [1:0]  open_tiles;
  logic [1:0]  open_next;
  logic [15:0] since_start;
  logic        seen_start;

  assign open_next = open_tiles + {1'b0, fetch_commit} - {1'b0, tile_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_tiles <= '0;
      busy <= 1'b0;
    end else begin
      open_tiles <= open_next;
      busy <= (open_next != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_start <= '0;
      seen_start <= 1'b0;
      tile_cycles <= '0;
    end else if (take0 && k0_first && (g0 == 2'd0)) begin
      since_start <= 16'd1;
      seen_start <= 1'b1;
      if (seen_start) begin
        tile_cycles <= since_start;
      end
    end else if (since_start != 16'hffff) begin
      since_start <= since_start + 16'd1;
    end
  end

  // TURNAROUND CHECK
  // Counts the cycles from a pass's last issue to the next pass's first issue in which nothing but
  // the context path held the first symbol back. Waits on inputs, credit, BIST or the drain guard are excused.
  logic       window;
  logic [4:0] window_cycles;
  logic       window_open;
  logic       window_close;
  logic       excused;

  assign window_open = (take0 && k0_last && !take1) || (take1 && k0_second_last);
  assign window_close = start0 || start1;
  assign excused = fetch_stall || bist_active || (credit == 2'd0) || guard0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= 1'b0;
      window_cycles <= '0;
    end else begin
      if (window_open) begin
        window <= 1'b1;
        window_cycles <= '0;
      end else if (window) begin
        if (!excused && (window_cycles != 5'd31)) begin
          window_cycles <= window_cycles + 5'd1;
        end
        if (window_close) begin
          window <= 1'b0;
          assert ((window_cycles + (excused ? 5'd0 : 5'd1)) <= 5'd12) else $error("pass start later than 12 cycles after the previous pass");
        end
      end
    end
  end

endmodule
