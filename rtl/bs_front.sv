// Bitstream front end: skid buffer, segment parser, state buffer, word FIFO and issue credit.
module bs_front #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   rst_n,
  input  logic [63:0]            s_tdata,
  input  logic                   s_tvalid,
  input  logic                   s_tlast,
  output logic                   s_tready,
  output logic [LANES-1:0][31:0] init_state,
  input  logic [LANES-1:0]       state_take,
  input  logic [LANES-1:0]       s4_valid,
  input  logic [LANES-1:0]       s4_second,
  input  logic [LANES-1:0]       word_need,
  output logic [LANES-1:0][15:0] word_out,
  input  logic [1:0]             iss_count,
  output logic [1:0]             credit,
  output logic                   err_trunc,
  output logic                   err_long
);

  localparam int STATE_BEATS = (LANES + 1) / 2;
  localparam bit MIXED = (LANES % 2) == 1;                     // last state beat also holds two words
  localparam int FIRST_LINE = MIXED ? STATE_BEATS - 1 : STATE_BEATS;
  localparam logic [5:0] SKIP = MIXED ? 6'd2 : 6'd0;
  localparam int LINES = 8;

  // SKID BUFFER
  logic        main_valid;
  logic [63:0] main_data;
  logic        main_last;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        take;
  logic        in_fire;

  assign s_tready = !skid_valid;
  assign in_fire = s_tvalid & s_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (take || !main_valid) begin
      main_valid <= skid_valid | in_fire;
      skid_valid <= 1'b0;
    end else if (in_fire) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take || !main_valid) begin
      main_data <= skid_valid ? skid_data : s_tdata;
      main_last <= skid_valid ? skid_last : s_tlast;
    end
    // The skid words load whenever the skid is empty, valid or not, so that s_tvalid
    // drives only the two valid flops and not the enable of 65 data flops.
    if (s_tready) begin
      skid_data <= s_tdata;
      skid_last <= s_tlast;
    end
  end

  // SEGMENT COUNTERS
  // Parities name the two segments that can be open at once: the one the lanes read (consume)
  // and the next one. The parser may open a segment only while at most one other is open.
  logic [2:0]  beat;                // beat within the parsed segment, saturating
  logic        parse_parity;
  logic        consume_parity;
  logic        issue_parity;
  logic [1:0]  open_segments;
  logic        discard;
  logic [1:0]  seen_last;          // bs_tlast taken, by parity
  logic [1:0]  truncated;          // by parity
  logic [1:0][5:0] words;          // renormalization words in the FIFO, by parity
  logic [1:0][5:0] in_flight;      // issued symbols before S4, by parity

  // STATE BUFFER
  logic [LANES-1:0] state_valid;
  logic             state_empty;

  assign state_empty = (state_valid == '0);

  // WORD FIFO
  logic [LINES-1:0][63:0] fifo;
  logic [5:0]  wr_ptr;              // word address with a wrap bit, always at a line start
  logic [5:0]  rd_ptr;
  logic [5:0]  rd_ptr_next;         // rd_ptr + 1
  logic [5:0]  next_start;          // first word of the next segment
  logic        next_known;
  logic [3:0]  used_lines;
  logic        line_free;

  assign used_lines = wr_ptr[5:2] - rd_ptr[5:2];
  assign line_free = (used_lines != 4'(LINES));

  // TILE END
  logic [11:0] s4_count;
  logic [1:0]  s4_events;
  logic        tile_end;
  logic        long_now;
  logic [5:0]  words_left;

  always_comb begin
    s4_events = 2'd0;
    for (int j = 0; j < LANES; j++) begin
      s4_events = s4_events + {1'b0, s4_valid[j]};
    end
  end

  assign tile_end = ((s4_count == 12'd4095) && (s4_events != 2'd0)) || ((s4_count == 12'd4094) && (s4_events == 2'd2));

  // PARSER
  logic drop;
  logic line_beat;
  logic state_beat;
  logic line_write;
  logic segment_open;
  logic [5:0] line_words;

  assign drop = discard | (tile_end & !seen_last[consume_parity]);
  assign state_beat = (beat < 3'(STATE_BEATS));
  assign line_beat = (beat >= 3'(FIRST_LINE));
  assign line_words = (MIXED && (beat == 3'(FIRST_LINE))) ? 6'd2 : 6'd4;

  always_comb begin
    if (!main_valid) begin
      take = 1'b0;
    end else if (drop) begin
      take = 1'b1;
    end else if (beat == 3'd0) begin
      take = state_empty && (open_segments < 2'd2);
    end else if (line_beat) begin
      take = line_free;
    end else begin
      take = 1'b1;
    end
  end

  assign line_write = take & !drop & line_beat;
  assign segment_open = take & !drop & (beat == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 3'd0;
      parse_parity <= 1'b0;
      discard <= 1'b0;
    end else begin
      if (take && main_last) begin
        beat <= 3'd0;
        parse_parity <= !parse_parity;
      end else if (take && !drop && (beat <= 3'(STATE_BEATS))) begin
        beat <= beat + 3'd1;
      end
      if (take && drop && main_last) begin
        discard <= 1'b0;
      end else if (tile_end && !seen_last[consume_parity]) begin
        discard <= 1'b1;
      end
    end
  end

  // STATE BUFFER LOADS
  // A segment that ends inside its state beats leaves the missing states at 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (take && !drop && state_beat && ((l / 2) == int'(beat))) begin
          state_valid[l] <= 1'b1;
        end else if (take && !drop && state_beat && main_last && ((l / 2) > int'(beat))) begin
          state_valid[l] <= 1'b1;
        end else if (state_take[l]) begin
          state_valid[l] <= 1'b0;
        end
      end
    end
  end

  // A lane's initial state loads once a segment (clock-gating table, run r10).
  for (genvar l = 0; l < LANES; l++) begin : g_init
    logic        state_clk;
    logic        state_load;
    logic        state_zero;
    logic [31:0] value;

    assign state_load = take && !drop && state_beat && ((l / 2) == int'(beat));
    assign state_zero = take && !drop && state_beat && main_last && ((l / 2) > int'(beat));

    clock_gate u_gate (
      .clk     (clk),
      .enable  (state_load || state_zero),
      .scan_en (scan_en),
      .gclk    (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (state_load) begin
        value <= (l % 2 == 0) ? {main_data[15:0], main_data[31:16]} : {main_data[47:32], main_data[63:48]};
      end else begin
        value <= 32'd0;
      end
    end

    assign init_state[l] = value;
  end

  // FIFO WRITE
  // A line is written once per four beats and then read out, so each line has its own clock
  // gate (clock-gating table, run r10).
  for (genvar l = 0; l < LINES; l++) begin : g_line
    logic        line_clk;
    logic [63:0] word;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (line_write && (wr_ptr[4:2] == 3'(l))),
      .scan_en (scan_en),
      .gclk    (line_clk)
    );

    always_ff @(posedge line_clk) begin
      word <= main_data;
    end

    assign fifo[l] = word;
  end

  // WORDS TO THE LANES
  // The lane in S4 that is not marked second takes the head word. A second lane takes the word
  // after it when the first lane needs one. Words past the end of a segment read as 0.
  logic [15:0] head_word;
  logic [15:0] after_word;
  logic        need_first;
  logic        need_second;
  logic        have_one;
  logic        have_two;
  logic        got_first;
  logic        got_second;
  logic [15:0] first_word;
  logic [15:0] second_word;
  logic [1:0]  pops;
  logic        missing;

  assign head_word = fifo[rd_ptr[4:2]][16*rd_ptr[1:0] +: 16];
  assign after_word = fifo[rd_ptr_next[4:2]][16*rd_ptr_next[1:0] +: 16];
  assign have_one = (words[consume_parity] != 6'd0);
  assign have_two = (words[consume_parity] > 6'd1);

  assign need_first = |(s4_valid & ~s4_second & word_need);
  assign need_second = |(s4_valid & s4_second & word_need);

  assign first_word = have_one ? head_word : 16'd0;
  assign second_word = need_first ? (have_two ? after_word : 16'd0) : first_word;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      word_out[j] = s4_second[j] ? second_word : first_word;
    end
  end

  assign got_first = need_first & have_one;
  assign got_second = need_second & (need_first ? have_two : have_one);
  assign pops = {1'b0, got_first} + {1'b0, got_second};
  assign missing = (need_first & !have_one) | (need_second & !(need_first ? have_two : have_one));

  assign words_left = words[consume_parity] - {4'd0, pops};
  assign long_now = !seen_last[consume_parity] | (words_left >= 6'd4);

  // FIFO READ AND SEGMENT CHANGE
  logic [5:0] jump;

  assign jump = next_known ? next_start : (wr_ptr + SKIP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ptr <= SKIP;
      rd_ptr_next <= SKIP + 6'd1;
      wr_ptr <= 6'd0;
      next_known <= 1'b0;
    end else begin
      if (tile_end) begin
        rd_ptr <= jump;
        rd_ptr_next <= jump + 6'd1;
      end else begin
        rd_ptr <= rd_ptr + {4'd0, pops};
        rd_ptr_next <= rd_ptr_next + {4'd0, pops};
      end
      if (line_write) begin
        wr_ptr <= wr_ptr + 6'd4;
      end
      if (tile_end) begin
        next_known <= 1'b0;
      end else if (line_write && (beat == 3'(FIRST_LINE)) && (parse_parity != consume_parity)) begin
        next_known <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_write && (beat == 3'(FIRST_LINE))) begin
      next_start <= wr_ptr + SKIP;
    end
  end

  // SEGMENT BOOKKEEPING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_count <= 12'd0;
      consume_parity <= 1'b0;
      open_segments <= 2'd0;
      seen_last <= 2'b00;
      truncated <= 2'b00;
      words <= '0;
      err_trunc <= 1'b0;
      err_long <= 1'b0;
    end else begin
      s4_count <= s4_count + {10'd0, s4_events};
      err_trunc <= tile_end & (truncated[consume_parity] | missing);
      err_long <= tile_end & long_now;
      if (tile_end) begin
        consume_parity <= !consume_parity;
      end
      open_segments <= open_segments + {1'b0, segment_open} - {1'b0, tile_end};
      for (int p = 0; p < 2; p++) begin
        if (tile_end && (p == int'(consume_parity))) begin
          seen_last[p] <= 1'b0;
          truncated[p] <= 1'b0;
          words[p] <= 6'd0;
        end else begin
          if (take && !drop && main_last && (p == int'(parse_parity))) begin
            seen_last[p] <= 1'b1;
          end
          if (take && !drop && main_last && (beat < 3'(STATE_BEATS - 1)) && (p == int'(parse_parity))) begin
            truncated[p] <= 1'b1;
          end
          if (missing && (p == int'(consume_parity))) begin
            truncated[p] <= 1'b1;
          end
          words[p] <= words[p] + ((line_write && (p == int'(parse_parity))) ? line_words : 6'd0) - ((p == int'(consume_parity)) ? {4'd0, pops} : 6'd0);
        end
      end
    end
  end

  // ISSUE CREDIT
  // Credit is registered for the next cycle. S4 events are left out: each one frees at least as
  // much credit as it uses, so the figure stays on the safe side.
  logic [11:0] issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 12'd0;
      issue_parity <= 1'b0;
      in_flight <= '0;
    end else begin
      issued <= issued + {10'd0, iss_count};
      if ({1'b0, issued} + {11'd0, iss_count} >= 13'd4096) begin
        issue_parity <= !issue_parity;
      end
      for (int p = 0; p < 2; p++) begin
        in_flight[p] <= in_flight[p] + ((p == int'(issue_parity)) ? {4'd0, iss_count} : 6'd0) - ((p == int'(consume_parity)) ? {4'd0, s4_events} : 6'd0);
      end
    end
  end

  // One option for each possible iss_count of this cycle, chosen at the end.
  logic [2:0][12:0] symbol_next;
  logic [2:0]       parity_next;
  logic [2:0][7:0]  margin;
  logic [2:0]       state_missing;
  logic [2:0]       second_state_missing;
  logic [2:0][1:0]  credit_option;
  logic [7:0]       state_ready;      // lanes past LANES count as ready

  assign state_ready = 8'(state_valid) | ~8'((1 << LANES) - 1);

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      symbol_next[n] = {1'b0, issued} + 13'(n);
      parity_next[n] = issue_parity ^ symbol_next[n][12];
      margin[n] = {2'd0, words[parity_next[n]]} - {2'd0, in_flight[parity_next[n]]};
      if (line_write && (parse_parity == parity_next[n])) begin
        margin[n] = margin[n] + {2'd0, line_words};
      end
      if (!symbol_next[n][12]) begin
        margin[n] = margin[n] - 8'(n);
      end
      state_missing[n] = (symbol_next[n][11:3] == 9'd0) && !state_ready[symbol_next[n][2:0]];
      second_state_missing[n] = (symbol_next[n][11:3] == 9'd0) && (symbol_next[n][2:0] != 3'd7) && !state_ready[symbol_next[n][2:0] + 3'd1];
      if (seen_last[parity_next[n]]) begin
        credit_option[n] = 2'd2;
      end else if (margin[n][7] || (margin[n] == 8'd0) || state_missing[n]) begin
        credit_option[n] = 2'd0;
      end else if ((margin[n] == 8'd1) || second_state_missing[n]) begin
        credit_option[n] = 2'd1;
      end else begin
        credit_option[n] = 2'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (iss_count <= credit) else $error("issue of %0d symbols with a credit of %0d", iss_count, credit);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 2'd0;
    end else if (iss_count[1]) begin
      credit <= credit_option[2];
    end else begin
      credit <= credit_option[iss_count[0]];
    end
  end

endmodule
