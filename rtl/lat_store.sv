// Packs decoded latents into group words and writes them to the group memories.
module lat_store #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  rst_n,
  input  logic [LANES-1:0]      iss_valid,
  input  logic [LANES-1:0]      iss_second,
  input  logic [LANES-1:0]      lat_valid,
  input  logic [LANES-1:0][7:0] lat_value,
  output logic                  st_req,
  output logic [1:0]            st_group,
  output logic [6:0]            st_addr,
  output logic [63:0]           st_data,
  output logic [3:0]            grp_full,
  output logic                  tile_done
);

  localparam int LATENCY = 8;

  // TAG PIPELINE
  // Symbols issue in order with a fixed latency, so the issue pattern of each cycle, delayed, tells
  // which lane holds the earlier of the latents arriving together.
  logic [LATENCY-1:0][LANES-1:0] tag_valid;
  logic [LATENCY-1:0][LANES-1:0] tag_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_second <= '0;
    end else begin
      tag_valid <= {tag_valid[LATENCY-2:0], iss_valid};
      tag_second <= {tag_second[LATENCY-2:0], iss_second};
    end
  end

  logic [LANES-1:0] lane_first;
  logic [LANES-1:0] lane_second;
  logic             got0;
  logic             got1;
  logic [7:0]       value0;
  logic [7:0]       value1;

  assign lane_first = tag_valid[LATENCY-1] & ~tag_second[LATENCY-1];
  assign lane_second = tag_valid[LATENCY-1] & tag_second[LATENCY-1];

  always_comb begin
    value0 = '0;
    value1 = '0;
    for (int j = 0; j < LANES; j++) begin
      if (lane_first[j]) begin
        value0 = value0 | lat_value[j];
      end
      if (lane_second[j]) begin
        value1 = value1 | lat_value[j];
      end
    end
  end

  assign got0 = |lane_first;
  assign got1 = |lane_second;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (lat_valid == tag_valid[LATENCY-1]) else $error("latent arrived off its issue slot");
    end
  end

  // SYMBOL POSITION
  logic [9:0] k0;                  // pass index of the next latent
  logic [1:0] g0;
  logic [9:0] k1;
  logic [1:0] g1;
  logic [10:0] k_sum;

  assign k1 = k0 + 10'd1;
  assign g1 = (k0 == 10'd1023) ? g0 + 2'd1 : g0;
  assign k_sum = {1'b0, k0} + {10'd0, got0} + {10'd0, got1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k0 <= '0;
      g0 <= '0;
    end else begin
      k0 <= k_sum[9:0];
      if (k_sum[10]) begin
        g0 <= g0 + 2'd1;
      end
    end
  end

  // PACKING
  // Symbol k is pair k[9:7], channel k[6:1], position 2*pair + k[0], byte k[3:1] of its word.
  logic [1:0][55:0] partial;       // bytes 0 to 6 of the open word of each position
  logic             full0;
  logic             full1;
  logic [63:0]      word0;
  logic [63:0]      word1;
  logic [8:0]       tag0;          // group, word address
  logic [8:0]       tag1;

  assign full0 = got0 && (k0[3:1] == 3'd7);
  assign full1 = got1 && (k1[3:1] == 3'd7);
  assign word0 = {value0, partial[k0[0]]};
  assign word1 = {value1, partial[k1[0]]};
  assign tag0 = {g0, k0[9:7], k0[0], k0[6:4]};
  assign tag1 = {g1, k1[9:7], k1[0], k1[6:4]};

  // Each byte is written with constant indices: Yosys drops all but byte 0 when two variable
  // slices of one packed array are written in the same block. Each position's word is clocked
  // only when a byte of it is written (clock-gating table, run r10).
  for (genvar position = 0; position < 2; position++) begin : g_partial
    logic        word_clk;
    logic [55:0] word;

    clock_gate u_gate (
      .clk     (clk),
      .enable  ((got0 && !full0 && (k0[0] == 1'(position))) || (got1 && !full1 && (k1[0] == 1'(position)))),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      for (int slot = 0; slot < 7; slot++) begin
        if (got0 && !full0 && k0[0] == 1'(position) && k0[3:1] == 3'(slot)) begin
          word[8*slot +: 8] <= value0;
        end
        if (got1 && !full1 && k1[0] == 1'(position) && k1[3:1] == 3'(slot)) begin
          word[8*slot +: 8] <= value1;
        end
      end
    end

    assign partial[position] = word;
  end

  // WRITE QUEUE
  // Two words complete together only when the two positions of a pair finish a channel block in one
  // cycle. The later one waits a cycle in the second entry.
  logic        out_valid;
  logic [8:0]  out_tag;
  logic [63:0] out_data;
  logic        hold_valid;
  logic [8:0]  hold_tag;
  logic [63:0] hold_data;
  logic        new0;
  logic        new1;
  logic [8:0]  new0_tag;
  logic [63:0] new0_data;

  assign new0 = full0 || full1;
  assign new1 = full0 && full1;
  assign new0_tag = full0 ? tag0 : tag1;
  assign new0_data = full0 ? word0 : word1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      out_valid <= hold_valid || new0;
      hold_valid <= hold_valid ? new0 : new1;
    end
  end

  // Both entries are clocked only when they load (clock-gating table, run r10).
  logic out_clk;
  logic hold_clk;

  clock_gate u_out_gate (
    .clk     (clk),
    .enable  (hold_valid || new0),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (hold_valid || new1),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge out_clk) begin
    out_tag <= hold_valid ? hold_tag : new0_tag;
    out_data <= hold_valid ? hold_data : new0_data;
  end

  always_ff @(posedge hold_clk) begin
    hold_tag <= hold_valid ? new0_tag : tag1;
    hold_data <= hold_valid ? new0_data : word1;
  end

  assign st_req = out_valid;
  assign st_group = out_tag[8:7];
  assign st_addr = out_tag[6:0];
  assign st_data = out_data;

  // GROUP COMPLETION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grp_full <= '0;
      tile_done <= 1'b0;
    end else begin
      grp_full <= '0;
      if (out_valid && (out_tag[6:0] == 7'd127)) begin
        grp_full[out_tag[8:7]] <= 1'b1;
      end
      tile_done <= out_valid && (out_tag == 9'h1ff);
    end
  end

  // WRITE ORDER CHECK
  // Words leave in symbol order: pass, pair, channel block, then position.
  logic [8:0] last_order;
  logic [8:0] out_order;
  logic       any_written;

  assign out_order = {out_tag[8:7], out_tag[6:4], out_tag[2:0], out_tag[3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_order <= '0;
      any_written <= 1'b0;
    end else begin
      assert (!(hold_valid && new1)) else $error("group write dropped");
      if (out_valid) begin
        any_written <= 1'b1;
        last_order <= out_order;
        assert (!any_written || (out_order == last_order + 9'd1)) else $error("group write out of order");
      end
    end
  end

endmodule
