// Context read-ahead: features, neighbors, hyperprior bytes and weight rows for each symbol.
module ctx_fetch #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    dec_enable,
  input  logic                    bist_active,
  output logic                    fetch_commit,
  output logic                    fetch_stall,
  input  logic                    hp_head_valid,
  input  logic [63:0]             hp_head_data,
  output logic                    hp_pop,
  input  logic [1:0]              ft_full,
  output logic [1:0]              ft_release,
  output logic [3:0]              ftr_ce,
  output logic [3:0][7:0]         ftr_addr,
  input  logic [3:0][127:0]       ftr_rdata,
  output logic                    wtr_ce,
  output logic [7:0]              wtr_addr,
  input  logic [127:0]            wtr_rdata,
  output logic                    cf_req,
  output logic [1:0]              cf_group,
  output logic [6:0]              cf_addr,
  input  logic                    cf_gnt,
  input  logic [3:0][63:0]        grp_rdata,
  input  logic [3:0][127:0]       written,
  output logic [1:0]              ctx_count,
  input  logic [1:0]              iss_count,
  input  logic [LANES-1:0]        lane_head0,
  input  logic [LANES-1:0]        lane_head1,
  output logic [LANES-1:0][63:0]  iss_x,
  output logic [LANES-1:0][127:0] iss_w
);

  localparam int DEPTH = 4;          // context queue entries, one channel (two symbols) each

  // BLOCK BUFFERS
  // A block is one position pair and eight channels. Two buffers let the loader fill one while the
  // assembler walks the other.
  logic [1:0]            slot_full;
  logic [1:0]            slot_ready;
  logic [1:0][1:0]       slot_pass;
  logic [1:0][2:0]       slot_block;
  logic [1:0][1:0][127:0] feat;     // slot, position
  logic [1:0][1:0][3:0][63:0] nbr;  // slot, position, neighbor
  logic [1:0][1:0][3:0]  nbr_ok;

  // LOADER
  logic       ld_active;
  logic       ld_slot;
  logic       ld_buf;              // feature buffer of the tile being loaded
  logic       ld_open;             // that tile has started
  logic [1:0] ld_pass;
  logic [2:0] ld_pair;
  logic [2:0] ld_block;
  logic [1:0] ld_fcnt;             // feature reads issued
  logic [2:0] ld_ncnt;             // neighbor steps done, 7 when finished

  logic ld_tile_last;
  logic ld_start_ok;
  logic ld_start;

  assign ld_tile_last = (ld_pass == 2'd3) && (ld_pair == 3'd7) && (ld_block == 3'd7);
  assign ld_start_ok = !slot_full[ld_slot] && !bist_active && ft_full[ld_buf] && (ld_open || dec_enable);
  assign ld_start = !ld_active && ld_start_ok;
  assign fetch_commit = ld_start && !ld_open;

  // Group row of the pair, and the raster row parity and column parity of the pass.
  logic [1:0] grow;
  logic       row_odd;
  logic       col_odd;

  assign grow = ld_pair[2:1];
  assign row_odd = (ld_pass == 2'd1) || (ld_pass == 2'd3);
  assign col_odd = (ld_pass == 2'd1) || (ld_pass == 2'd2);

  // Feature word of position ld_fcnt
  logic [7:0] ft_addr;
  logic [1:0] ft_mem;

  assign ft_addr = {grow[0], row_odd, ld_pair[0], ld_fcnt[0], col_odd, ld_block};
  assign ft_mem = {ld_buf, grow[1]};

  // Neighbor steps: steps 0 to 3 are position 0's neighbors 0 to 3, steps 4 to 6 position 1's
  // neighbors 1 to 3. Position 1's neighbor 0 is position 0's neighbor 1 in every pass, and in pass 1
  // its neighbor 2 is position 0's neighbor 3, so those two words are copied rather than read.
  // The target of the following step and its written bit are looked up a cycle early, which keeps
  // the written-bit multiplexer out of the request and grant path.
  logic [2:0] nx_step;
  logic       nx_e;
  logic [1:0] nx_q;
  logic [1:0] nx_col;
  logic       nx_valid;
  logic [1:0] nx_group;
  logic [1:0] nx_r;
  logic [1:0] nx_c;
  logic [6:0] nx_addr;
  logic       nx_copy;

  assign nx_step = ld_active ? ld_ncnt + 3'd1 : 3'd0;
  assign nx_e = nx_step[2];
  assign nx_q = nx_e ? (nx_step[1:0] + 2'd1) : nx_step[1:0];
  assign nx_col = {ld_pair[0], nx_e};
  assign nx_copy = nx_e && (nx_q == 2'd2) && (ld_pass == 2'd1);

  always_comb begin
    nx_valid = 1'b0;
    nx_group = 2'd0;
    nx_r = grow;
    nx_c = nx_col;
    case (ld_pass)
      2'd1: begin
        nx_group = 2'd0;
        nx_r = grow + {1'b0, nx_q[1]};
        nx_c = nx_col + {1'b0, nx_q[0]};
        nx_valid = !(nx_q[1] && (grow == 2'd3)) && !(nx_q[0] && (nx_col == 2'd3)) && !nx_copy;
      end
      2'd2: begin
        case (nx_q)
          2'd0: begin
            nx_group = 2'd0;
            nx_valid = 1'b1;
          end
          2'd1: begin
            nx_group = 2'd0;
            nx_c = nx_col + 2'd1;
            nx_valid = (nx_col != 2'd3);
          end
          2'd2: begin
            nx_group = 2'd1;
            nx_r = grow - 2'd1;
            nx_valid = (grow != 2'd0);
          end
          default: begin
            nx_group = 2'd1;
            nx_valid = 1'b1;
          end
        endcase
      end
      2'd3: begin
        case (nx_q)
          2'd0: begin
            nx_group = 2'd1;
            nx_c = nx_col - 2'd1;
            nx_valid = (nx_col != 2'd0);
          end
          2'd1: begin
            nx_group = 2'd1;
            nx_valid = 1'b1;
          end
          2'd2: begin
            nx_group = 2'd0;
            nx_valid = 1'b1;
          end
          default: begin
            nx_group = 2'd0;
            nx_r = grow + 2'd1;
            nx_valid = (grow != 2'd3);
          end
        endcase
      end
      default: begin
        nx_valid = 1'b0;
      end
    endcase
  end

  assign nx_addr = {nx_r, nx_c, ld_block};

  // Current neighbor step
  logic       nb_e;
  logic [1:0] nb_q;
  logic       nb_valid;
  logic [1:0] nb_group;
  logic [6:0] nb_addr;
  logic       nb_written;
  logic       ld_feat_step;
  logic       ld_nbr_step;
  logic       ld_done;

  always_ff @(posedge clk) begin
    if (ld_start || ld_nbr_step) begin
      nb_e <= nx_e;
      nb_q <= nx_q;
      nb_valid <= nx_valid;
      nb_group <= nx_group;
      nb_addr <= nx_addr;
      nb_written <= written[nx_group][nx_addr];
    end else begin
      nb_written <= written[nb_group][nb_addr];
    end
  end

  assign cf_req = ld_active && (ld_ncnt != 3'd7) && nb_valid && nb_written && !bist_active;
  assign cf_group = nb_group;
  assign cf_addr = nb_addr;
  assign ld_feat_step = ld_active && (ld_fcnt != 2'd2) && !bist_active;
  assign ld_nbr_step = ld_active && (ld_ncnt != 3'd7) && !bist_active && (!nb_valid || cf_gnt);
  assign ld_done = ld_active && ((ld_fcnt == 2'd2) || (ld_feat_step && ld_fcnt[0])) && ((ld_ncnt == 3'd7) || (ld_nbr_step && (ld_ncnt == 3'd6)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_active <= 1'b0;
      ld_slot <= 1'b0;
      ld_buf <= 1'b0;
      ld_open <= 1'b0;
      ld_pass <= '0;
      ld_pair <= '0;
      ld_block <= '0;
      ld_fcnt <= '0;
      ld_ncnt <= '0;
    end else begin
      if (ld_start) begin
        ld_active <= 1'b1;
        ld_open <= 1'b1;
        ld_fcnt <= 2'd0;
        ld_ncnt <= (ld_pass == 2'd0) ? 3'd7 : 3'd0;
      end else begin
        if (ld_feat_step) begin
          ld_fcnt <= ld_fcnt + 2'd1;
        end
        if (ld_nbr_step) begin
          ld_ncnt <= ld_ncnt + 3'd1;
        end
      end
      if (ld_done) begin
        ld_active <= 1'b0;
        ld_slot <= !ld_slot;
        {ld_pass, ld_pair, ld_block} <= {ld_pass, ld_pair, ld_block} + 8'd1;
        if (ld_tile_last) begin
          ld_open <= 1'b0;
          ld_buf <= !ld_buf;
        end
      end
    end
  end

  // Block buffer bookkeeping, loader side
  logic [1:0] done_pipe;
  logic [1:0] done_slot_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pipe <= '0;
      done_slot_pipe <= '0;
    end else begin
      done_pipe <= {done_pipe[0], ld_done};
      done_slot_pipe <= {done_slot_pipe[0], ld_slot};
    end
  end

  always_ff @(posedge clk) begin
    if (ld_start) begin
      slot_pass[ld_slot] <= ld_pass;
      slot_block[ld_slot] <= ld_block;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nbr_ok <= '0;
    end else if (ld_start) begin
      nbr_ok[ld_slot] <= '0;
    end else if (ld_nbr_step && nb_valid) begin
      nbr_ok[ld_slot][nb_e][nb_q] <= 1'b1;
      if (!nb_e && (nb_q == 2'd1)) begin
        nbr_ok[ld_slot][1][0] <= 1'b1;
      end
      if (!nb_e && (nb_q == 2'd3) && (ld_pass == 2'd1)) begin
        nbr_ok[ld_slot][1][2] <= 1'b1;
      end
    end
  end

  // Feature reads
  logic [1:0] ft_pipe;
  logic [1:0] ft_slot_pipe;
  logic [1:0] ft_pos_pipe;
  logic [1:0][1:0] ft_mem_pipe;
  logic [7:0] ft_addr_q;
  logic [1:0] release_pipe;
  logic       release_buf;
  logic       release_now;

  assign release_now = ld_feat_step && ld_fcnt[0] && ld_tile_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ftr_ce <= '0;
      ft_pipe <= '0;
      release_pipe <= '0;
      release_buf <= 1'b0;
      ft_release <= '0;
    end else begin
      ftr_ce <= '0;
      if (ld_feat_step) begin
        ftr_ce[ft_mem] <= 1'b1;
      end
      ft_pipe <= {ft_pipe[0], ld_feat_step};
      release_pipe <= {release_pipe[0], release_now};
      if (release_now) begin
        release_buf <= ld_buf;
      end
      ft_release <= '0;
      if (release_pipe[1]) begin
        ft_release[release_buf] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ld_feat_step) begin
      ft_addr_q <= ft_addr;
    end
    ft_slot_pipe <= {ft_slot_pipe[0], ld_slot};
    ft_pos_pipe <= {ft_pos_pipe[0], ld_fcnt[0]};
    ft_mem_pipe <= {ft_mem_pipe[0], ft_mem};
  end

  assign ftr_addr = {4{ft_addr_q}};

  // Feature and neighbor words are written a few times a block and read for eight channels,
  // so each word has its own clock gate (clock-gating table, run r10).
  for (genvar s = 0; s < 2; s++) begin : g_feat_slot
    for (genvar p = 0; p < 2; p++) begin : g_feat_pos
      logic         word_clk;
      logic [127:0] word;

      clock_gate u_gate (
        .clk     (clk),
        .enable  (ft_pipe[1] && (ft_slot_pipe[1] == 1'(s)) && (ft_pos_pipe[1] == 1'(p))),
        .scan_en (scan_en),
        .gclk    (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= ftr_rdata[ft_mem_pipe[1]];
      end

      assign feat[s][p] = word;
    end
  end

  // Neighbor reads
  logic [1:0]      nr_pipe;
  logic [1:0]      nr_slot_pipe;
  logic [1:0]      nr_e_pipe;
  logic [1:0][1:0] nr_q_pipe;
  logic [1:0][1:0] nr_group_pipe;
  logic [1:0]      nr_copy0_pipe;    // also fill position 1 neighbor 0
  logic [1:0]      nr_copy2_pipe;    // also fill position 1 neighbor 2
  logic [1:0][6:0] nr_addr_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nr_pipe <= '0;
    end else begin
      nr_pipe <= {nr_pipe[0], cf_gnt};
    end
  end

  always_ff @(posedge clk) begin
    nr_slot_pipe <= {nr_slot_pipe[0], ld_slot};
    nr_e_pipe <= {nr_e_pipe[0], nb_e};
    nr_q_pipe <= {nr_q_pipe[0], nb_q};
    nr_group_pipe <= {nr_group_pipe[0], nb_group};
    nr_copy0_pipe <= {nr_copy0_pipe[0], !nb_e && (nb_q == 2'd1)};
    nr_copy2_pipe <= {nr_copy2_pipe[0], !nb_e && (nb_q == 2'd3) && (ld_pass == 2'd1)};
    nr_addr_pipe <= {nr_addr_pipe[0], nb_addr};
  end

  logic [63:0] nr_word;

  assign nr_word = grp_rdata[nr_group_pipe[1]];

  for (genvar s = 0; s < 2; s++) begin : g_nbr_slot
    for (genvar e = 0; e < 2; e++) begin : g_nbr_pos
      for (genvar q = 0; q < 4; q++) begin : g_nbr
        logic        word_clk;
        logic        load;
        logic [63:0] word;

        assign load = nr_pipe[1] && (nr_slot_pipe[1] == 1'(s)) &&
          (((nr_e_pipe[1] == 1'(e)) && (nr_q_pipe[1] == 2'(q))) ||
           ((e == 1) && (q == 0) && nr_copy0_pipe[1]) ||
           ((e == 1) && (q == 2) && nr_copy2_pipe[1]));

        clock_gate u_gate (
          .clk     (clk),
          .enable  (load),
          .scan_en (scan_en),
          .gclk    (word_clk)
        );

        always_ff @(posedge word_clk) begin
          word <= nr_word;
        end

        assign nbr[s][e][q] = word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && nr_pipe[1]) begin
      assert (written[nr_group_pipe[1]][nr_addr_pipe[1]]) else $error("context read returned a group word whose written bit is clear");
    end
  end

  // ASSEMBLER
  logic       as_slot;
  logic       as_ready;            // copy of slot_ready[as_slot], kept off the wide slot select
  logic [2:0] as_chan;
  logic [2:0] q_used;              // entries reserved, complete or waiting for their weight row
  logic       q_space;
  logic       as_step;
  logic       as_block_end;
  logic       as_slot_next;
  logic [1:0] ready_next;
  logic [1:0] q_freed;

  assign as_step = as_ready && hp_head_valid && q_space && !bist_active;
  assign as_block_end = as_step && (as_chan == 3'd7);
  assign as_slot_next = as_block_end ? !as_slot : as_slot;
  assign hp_pop = as_step && as_chan[0];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      ready_next[s] = slot_ready[s];
      if (done_pipe[1] && (done_slot_pipe[1] == 1'(s))) begin
        ready_next[s] = 1'b1;
      end else if (as_block_end && (as_slot == 1'(s))) begin
        ready_next[s] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      as_slot <= 1'b0;
      as_chan <= '0;
      as_ready <= 1'b0;
      slot_ready <= '0;
    end else begin
      if (as_step) begin
        as_chan <= as_chan + 3'd1;
      end
      as_slot <= as_slot_next;
      as_ready <= ready_next[as_slot_next];
      slot_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (ld_start && (ld_slot == 1'(s))) begin
          slot_full[s] <= 1'b1;
        end else if (as_block_end && (as_slot == 1'(s))) begin
          slot_full[s] <= 1'b0;
        end
      end
    end
  end

  assign fetch_stall = bist_active || (!ld_active && !slot_full[ld_slot] && !ld_start_ok) || (as_ready && q_space && !hp_head_valid);

  // Context of the two symbols of this channel
  logic [1:0][63:0] x_pair;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      x_pair[e][7:0] = hp_head_data[32*as_chan[0] + 16*e +: 8];
      x_pair[e][15:8] = hp_head_data[32*as_chan[0] + 16*e + 8 +: 8];
      x_pair[e][23:16] = feat[as_slot][e][16*as_chan +: 8];
      x_pair[e][31:24] = feat[as_slot][e][16*as_chan + 8 +: 8];
      for (int q = 0; q < 4; q++) begin
        x_pair[e][32 + 8*q +: 8] = nbr_ok[as_slot][e][q] ? nbr[as_slot][e][q][8*as_chan +: 8] : 8'd0;
      end
    end
  end

  // CONTEXT QUEUE
  logic [DEPTH-1:0][127:0] q_x;
  logic [DEPTH-1:0][127:0] q_w;
  logic [1:0]  q_wr;
  logic [1:0]  q_rd;
  logic        q_half;
  logic [2:0]  q_done;              // entries with their weight row, not yet fully issued
  logic [1:0]  wt_pipe;
  logic [1:0][1:0] wt_entry_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wtr_ce <= 1'b0;
      wt_pipe <= '0;
    end else begin
      wtr_ce <= as_step;
      wt_pipe <= {wt_pipe[0], as_step};
    end
  end

  // The free entry at the write pointer and the weight address load whether or not the step is
  // taken, so the step decision only drives the read enable and the counters.
  always_ff @(posedge clk) begin
    wtr_addr <= {slot_pass[as_slot], slot_block[as_slot], as_chan};
    if (q_space) begin
      q_x[q_wr] <= x_pair;
    end
    wt_entry_pipe <= {wt_entry_pipe[0], q_wr};
  end

  // Each weight entry is clocked only when its row arrives (clock-gating table, run r10).
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         w_clk;
    logic [127:0] w_word;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (wt_pipe[1] && (wt_entry_pipe[1] == 2'(i))),
      .scan_en (scan_en),
      .gclk    (w_clk)
    );

    always_ff @(posedge w_clk) begin
      w_word <= wtr_rdata;
    end

    assign q_w[i] = w_word;
  end

  // Queue pointers and the complete-symbol count seen by the issue rule
  logic        half_next;
  logic [2:0]  done_next;
  logic [2:0]  used_next;

  always_comb begin
    q_freed = 2'd0;
    half_next = q_half;
    case (iss_count)
      2'd1: begin
        q_freed = {1'b0, q_half};
        half_next = !q_half;
      end
      2'd2: begin
        q_freed = 2'd1;
      end
      default: begin
        q_freed = 2'd0;
      end
    endcase
  end

  assign done_next = q_done + {2'd0, wt_pipe[1]} - {1'b0, q_freed};
  assign used_next = q_used + {2'd0, as_step} - {1'b0, q_freed};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_wr <= '0;
      q_rd <= '0;
      q_half <= 1'b0;
      q_used <= '0;
      q_space <= 1'b1;
      q_done <= '0;
      ctx_count <= '0;
    end else begin
      if (as_step) begin
        q_wr <= q_wr + 2'd1;
      end
      q_rd <= q_rd + q_freed;
      q_half <= half_next;
      q_used <= used_next;
      q_space <= (used_next != 3'(DEPTH));
      q_done <= done_next;
      if (done_next == 3'd0) begin
        ctx_count <= 2'd0;
      end else if ((done_next == 3'd1) && half_next) begin
        ctx_count <= 2'd1;
      end else begin
        ctx_count <= 2'd2;
      end
    end
  end

  // LANE CONTEXT REGISTERS
  logic [63:0]  x_head0;
  logic [63:0]  x_head1;
  logic [127:0] w_head0;
  logic [127:0] w_head1;
  logic [1:0]   q_rd1;

  assign q_rd1 = q_rd + 2'd1;
  assign x_head0 = q_half ? q_x[q_rd][127:64] : q_x[q_rd][63:0];
  assign x_head1 = q_half ? q_x[q_rd1][63:0] : q_x[q_rd][127:64];
  assign w_head0 = q_w[q_rd];
  assign w_head1 = q_half ? q_w[q_rd1] : q_w[q_rd];

  // A lane register loads whenever its lane is at the queue head, so the issue decision stays
  // out of the data path. Its clock runs only then (clock-gating table, run r10).
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic         lane_clk;
    logic [63:0]  x_word;
    logic [127:0] w_word;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (lane_head0[j] || lane_head1[j]),
      .scan_en (scan_en),
      .gclk    (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      x_word <= lane_head0[j] ? x_head0 : x_head1;
      w_word <= lane_head0[j] ? w_head0 : w_head1;
    end

    assign iss_x[j] = x_word;
    assign iss_w[j] = w_word;
  end

endmodule
