// March C- self-test of every memory macro at the core clock rate.
module mbist #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    run_req,        // tck domain level
  input  logic                    decoding,       // a tile in progress or latents still to drain
  output logic                    waiting,        // a request waits for the decoder to finish
  output logic                    bist_active,
  // 256x128 memories, u_ft_mem and u_wt_mem
  output logic                    rows256_ce,
  output logic                    rows256_we,
  output logic [7:0]              rows256_addr,
  output logic                    rows256_bit,
  // 64x256 memories, u_cdf_mem
  output logic                    rows64_ce,
  output logic                    rows64_we,
  output logic [5:0]              rows64_addr,
  output logic                    rows64_bit,
  // 128x64 memories, u_grp_mem
  output logic                    rows128_ce,
  output logic                    rows128_we,
  output logic [6:0]              rows128_addr,
  output logic                    rows128_bit,
  // read data
  input  logic [3:0][127:0]       ft_rdata,
  input  logic [127:0]            wt_rdata,
  input  logic [3:0][63:0]        grp_rdata,
  input  logic [LANES-1:0][255:0] cdf_rdata,
  output logic [15:0]             status       // clk domain flops
);

  localparam int MEMS = 9 + LANES;
  localparam int CHUNK = 16;

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    DRAIN
  } state_t;

  state_t      state;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        second;     // second operation of a read-write element
  logic [2:0]  drain_count;

  logic        run_seen;
  logic        run_last;
  logic        request;
  logic        start;

  logic        op_read;
  logic        op_write;
  logic        op_bit;
  logic        op_expect;
  logic        two_ops;
  logic        down;
  logic        address_end;
  logic        element_end;

  // START DETECTION
  // The request flops carry no reset so that a request held through rst_n does not restart a run.
  sync_2ff #(
    .WIDTH (1),
    .RESET (1'b0)
  ) u_run_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (run_req),
    .q     (run_seen)
  );

  always_ff @(posedge clk) begin
    run_last <= run_seen;
  end

  assign request = run_seen & ~run_last;

  // DEFERRED START
  // A request's rising edge is held in waiting until the decoder has finished its tile and
  // drained its latents; the run starts in the first cycle in which waiting is set and the
  // decoder is not decoding. With the decoder idle, that is one cycle after the edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else begin
      waiting <= request || (waiting && decoding);
    end
  end

  assign start = waiting && !decoding;

  // OPERATION DECODE
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign op_write = (element == 3'd0) || second;
  assign op_read = ~op_write;
  assign op_bit = (element == 3'd1) || (element == 3'd3);
  assign op_expect = (element == 3'd2) || (element == 3'd4);
  assign address_end = down ? (address == 8'd0) : (address == 8'd255);
  assign element_end = address_end && (second || !two_ops);

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      drain_count <= '0;
    end else if (start) begin
      state <= MARCH;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      drain_count <= '0;
    end else begin
      case (state)
        MARCH: begin
          if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (element_end) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
              if (element == 3'd5) begin
                state <= DRAIN;
              end
            end else if (down) begin
              address <= address - 8'd1;
            end else begin
              address <= address + 8'd1;
            end
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'd5) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
    end else if (start) begin
      bist_active <= 1'b1;
    end else if (state == DRAIN && drain_count == 3'd5) begin
      bist_active <= 1'b0;
    end
  end

  // COLLAR DRIVE
  logic       read256;
  logic       read64;
  logic       read128;
  logic       expect_bit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows256_ce <= 1'b0;
      rows256_we <= 1'b0;
      rows256_addr <= '0;
      rows256_bit <= 1'b0;
      rows64_ce <= 1'b0;
      rows64_we <= 1'b0;
      rows64_addr <= '0;
      rows64_bit <= 1'b0;
      rows128_ce <= 1'b0;
      rows128_we <= 1'b0;
      rows128_addr <= '0;
      rows128_bit <= 1'b0;
      read256 <= 1'b0;
      read64 <= 1'b0;
      read128 <= 1'b0;
      expect_bit <= 1'b0;
    end else begin
      rows256_ce <= (state == MARCH) && !start;
      rows256_we <= op_write;
      rows256_addr <= address;
      rows256_bit <= op_bit;
      rows64_ce <= (state == MARCH) && !start && (address[7:6] == 2'b00);
      rows64_we <= op_write;
      rows64_addr <= address[5:0];
      rows64_bit <= op_bit;
      rows128_ce <= (state == MARCH) && !start && !address[7];
      rows128_we <= op_write;
      rows128_addr <= address[6:0];
      rows128_bit <= op_bit;
      read256 <= (state == MARCH) && !start && op_read;
      read64 <= (state == MARCH) && !start && op_read && (address[7:6] == 2'b00);
      read128 <= (state == MARCH) && !start && op_read && !address[7];
      expect_bit <= op_expect;
    end
  end

  // COMPARATORS
  // A macro returns read data in the cycle after the read, so the check flags follow the
  // collar by one cycle. Each comparator then reduces in two registered steps.
  logic            check_expect;
  logic [MEMS-1:0] fail;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      check_expect <= 1'b0;
    end else begin
      check_expect <= expect_bit;
    end
  end

  for (genvar m = 0; m < MEMS; m++) begin : g_compare
    localparam int WIDTH = (m < 5) ? 128 : ((m < 9) ? 64 : 256);
    localparam int CHUNKS = WIDTH / CHUNK;

    logic [WIDTH-1:0]  data;
    logic              read;
    logic              check;
    logic [CHUNKS-1:0] chunk_bad;
    logic              fail_bit;

    if (m < 4) begin : g_ft
      assign data = ft_rdata[m];
      assign read = read256;
    end else if (m == 4) begin : g_wt
      assign data = wt_rdata;
      assign read = read256;
    end else if (m < 9) begin : g_grp
      assign data = grp_rdata[m-5];
      assign read = read128;
    end else begin : g_cdf
      assign data = cdf_rdata[m-9];
      assign read = read64;
    end

    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        check <= 1'b0;
        chunk_bad <= '0;
      end else begin
        check <= read;
        for (int c = 0; c < CHUNKS; c++) begin
          chunk_bad[c] <= check && (|(data[CHUNK*c +: CHUNK] ^ {CHUNK{check_expect}}));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        fail_bit <= 1'b0;
      end else if (|chunk_bad) begin
        fail_bit <= 1'b1;
      end
    end

    assign fail[m] = fail_bit;
  end

  // STATUS
  // DONE rises two cycles after the last fail update, so the fail bits settle first in tck.
  logic done;
  logic fail_any;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fail_any <= 1'b0;
    end else begin
      fail_any <= |fail;
    end
  end

  // DONE also falls at the request, so that a request that waits never shows the last run's DONE.
  always_ff @(posedge clk) begin
    if (!rst_n || start || request) begin
      done <= 1'b0;
    end else if (state == DRAIN && drain_count == 3'd5) begin
      done <= 1'b1;
    end
  end

  always_comb begin
    status = '0;
    status[0] = done;
    status[1] = fail_any;
    status[2 +: MEMS] = fail;
  end

endmodule
