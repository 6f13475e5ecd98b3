// Register port with table staging and a request-acknowledge crossing into the core clock.
module reg_if #(
  parameter int LANES = 4
) (
  // register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,     // synchronized
  input  logic         scan_en,
  input  logic         reg_req,       // already gated by the port enable
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,       // flop
  output logic [31:0]  reg_rdata,     // flop
  // core
  input  logic         clk,
  input  logic         rst_n,         // synchronized
  input  logic         reg_rst_core_n, // reg_rst_n port, synchronized into clk
  output logic         dec_enable,
  input  logic         busy,
  input  logic         bist_active,
  input  logic         tile_done,
  input  logic         err_trunc,
  input  logic         err_long,
  input  logic         err_state,     // any lane's final state check
  input  logic         err_frame,
  input  logic [15:0]  tile_cycles,
  // weight memory
  output logic         wt_ce,
  output logic         wt_we,
  output logic [7:0]   wt_addr,
  output logic [127:0] wt_wdata,
  input  logic [127:0] wt_rdata,
  // CDF memories, written together and read through lane 0
  output logic         cdf_ce,
  output logic         cdf_we,
  output logic [5:0]   cdf_addr,
  output logic [255:0] cdf_wdata,
  input  logic [255:0] cdf_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4C440002;

  // REGISTER CLOCK SIDE

  typedef enum logic [2:0] {
    R_IDLE,
    R_TAKE,
    R_ISSUE,
    R_WAIT,
    R_ACK
  } reg_state_t;

  reg_state_t  reg_state;
  logic        core_done;     // core acknowledge level
  logic [31:0] core_rdata;
  logic        held_we;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        request;       // crossing request level
  logic        done_seen;     // core acknowledge level, synchronized
  logic        ctrl_enable;
  logic        take;
  logic        staging_write;
  logic        local_only;
  logic        in_wt;
  logic        in_cdf;
  logic        row_end;

  // Address decode
  // Both sides decode the held fields. The core side reads them only while they are held.
  assign in_wt = (held_addr[15:10] == 6'b000100);
  assign in_cdf = (held_addr[15:9] == 7'b0010000);
  assign row_end = (in_wt && held_addr[1:0] == 2'd3) || (in_cdf && held_addr[2:0] == 3'd7);

  assign take = (reg_state == R_IDLE) && reg_req;
  assign staging_write = held_we && (in_wt || in_cdf);
  assign local_only = staging_write && !row_end;

  // Request fields
  logic held_clk;

  clock_gate u_held_gate (
    .clk     (reg_clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_we <= reg_we;
    held_addr <= reg_addr;
    held_wdata <= reg_wdata;
  end

  // Access sequence
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_state <= R_IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      ctrl_enable <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      case (reg_state)
        R_IDLE: begin
          if (reg_req) begin
            reg_state <= R_TAKE;
          end
        end
        R_TAKE: begin
          if (local_only) begin
            reg_rdata <= '0;
            reg_ack <= 1'b1;
            reg_state <= R_ACK;
          end else begin
            reg_state <= R_ISSUE;
          end
        end
        R_ISSUE: begin
          if (!done_seen) begin
            request <= 1'b1;
            reg_state <= R_WAIT;
          end
        end
        R_WAIT: begin
          if (done_seen) begin
            request <= 1'b0;
            reg_ack <= 1'b1;
            reg_state <= R_ACK;
            if (held_we) begin
              reg_rdata <= '0;
              if (held_addr == 16'h0002) begin
                ctrl_enable <= held_wdata[0];
              end
            end else begin
              case (held_addr)
                16'h0000: reg_rdata <= ID_VALUE;
                16'h0001: reg_rdata <= 32'(LANES);
                16'h0002: reg_rdata <= {31'd0, ctrl_enable};
                default:  reg_rdata <= core_rdata;
              endcase
            end
          end
        end
        default: begin
          reg_state <= R_IDLE;
        end
      endcase
    end
  end

  sync_2ff u_done_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_done),
    .q     (done_seen)
  );

  // Staging words
  // Each staging word has its own clock gate. A register-port reset clears the words in the
  // cycle after it ends, not while it is asserted, because the core may still be writing a
  // row that it took from the request just before the reset dropped it. The minimum reset
  // length in both clocks covers the core's synchronizer and write.
  logic [3:0][31:0] wt_stage;
  logic [7:0][31:0] cdf_stage;
  logic             reset_seen;   // reset asserted in the previous cycle
  logic             stage_clear;

  always_ff @(posedge reg_clk) begin
    reset_seen <= !reg_rst_n;
  end

  assign stage_clear = reg_rst_n && reset_seen;

  for (genvar w = 0; w < 4; w++) begin : g_wt_stage
    logic stage_clk;

    clock_gate u_gate (
      .clk     (reg_clk),
      .enable  (stage_clear || (reg_state == R_TAKE && staging_write && in_wt && held_addr[1:0] == 2'(w))),
      .scan_en (scan_en),
      .gclk    (stage_clk)
    );

    logic [31:0] word;

    always_ff @(posedge stage_clk) begin
      if (stage_clear) begin
        word <= '0;
      end else begin
        word <= held_wdata;
      end
    end

    assign wt_stage[w] = word;
  end

  for (genvar w = 0; w < 8; w++) begin : g_cdf_stage
    logic stage_clk;

    clock_gate u_gate (
      .clk     (reg_clk),
      .enable  (stage_clear || (reg_state == R_TAKE && staging_write && in_cdf && held_addr[2:0] == 3'(w))),
      .scan_en (scan_en),
      .gclk    (stage_clk)
    );

    logic [31:0] word;

    always_ff @(posedge stage_clk) begin
      if (stage_clear) begin
        word <= '0;
      end else begin
        word <= held_wdata;
      end
    end

    assign cdf_stage[w] = word;
  end

  // CORE CLOCK SIDE
  // The held fields and staging words are stable while the request level is high, so the
  // core reads them directly once the synchronized request arrives.

  typedef enum logic [1:0] {
    C_IDLE,
    C_ACCESS,
    C_DATA,
    C_HOLD
  } core_state_t;

  core_state_t core_state;
  logic        request_seen;
  logic        stopped;
  logic        clear;
  logic        refused;
  logic        table_read;
  logic        read_cdf;
  logic [2:0]  read_word;
  logic [31:0] register_value;

  // The register side's request and ctrl_enable hold their power-up values until its own reset
  // has passed the reset chain, so both synchronizers stay clear while reg_rst_n is low too.
  logic crossing_rst_n;

  assign crossing_rst_n = rst_n && reg_rst_core_n;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (crossing_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  sync_2ff u_enable_sync (
    .clk   (clk),
    .rst_n (crossing_rst_n),
    .d     (ctrl_enable),
    .q     (dec_enable)
  );

  assign stopped = !dec_enable && !busy && !bist_active;

  // Counters
  logic [31:0] tiles;
  logic [31:0] err_trunc_count;
  logic [31:0] err_long_count;
  logic [31:0] err_state_count;
  logic [31:0] err_table_count;
  logic [31:0] err_frame_count;
  logic        state_bad;
  logic [3:0]  done_delay;
  logic        state_count;

  // A lane's final state check can land a few cycles after the tile's last group word,
  // so the per-tile check closes on tile_done delayed by four cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_bad <= 1'b0;
      done_delay <= '0;
    end else begin
      done_delay <= {done_delay[2:0], tile_done};
      if (done_delay[3]) begin
        state_bad <= 1'b0;
      end else if (err_state) begin
        state_bad <= 1'b1;
      end
    end
  end

  assign state_count = done_delay[3] && (state_bad || err_state);

  logic [5:0]       count_step;
  logic [5:0][31:0] count_value;

  assign count_step = {err_frame, refused, state_count, err_long, err_trunc, tile_done};

  for (genvar n = 0; n < 6; n++) begin : g_counter
    logic counter_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (!rst_n || clear || count_step[n]),
      .scan_en (scan_en),
      .gclk    (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n || clear) begin
        value <= '0;
      end else if (count_step[n]) begin
        value <= value + 32'd1;
      end
    end

    assign count_value[n] = value;
  end

  assign tiles = count_value[0];
  assign err_trunc_count = count_value[1];
  assign err_long_count = count_value[2];
  assign err_state_count = count_value[3];
  assign err_table_count = count_value[4];
  assign err_frame_count = count_value[5];

  // Access sequence
  logic        core_wt;
  logic        core_cdf;
  logic        core_row_write;
  logic        core_table_read;

  assign core_wt = in_wt;
  assign core_cdf = in_cdf;
  assign core_row_write = held_we && row_end;
  assign core_table_read = !held_we && (core_wt || core_cdf);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= C_IDLE;
      core_done <= 1'b0;
      clear <= 1'b0;
      refused <= 1'b0;
      table_read <= 1'b0;
      read_cdf <= 1'b0;
      read_word <= '0;
      register_value <= '0;
      wt_ce <= 1'b0;
      wt_we <= 1'b0;
      wt_addr <= '0;
      cdf_ce <= 1'b0;
      cdf_we <= 1'b0;
      cdf_addr <= '0;
    end else begin
      clear <= 1'b0;
      refused <= 1'b0;
      wt_ce <= 1'b0;
      cdf_ce <= 1'b0;
      case (core_state)
        C_IDLE: begin
          if (request_seen) begin
            core_state <= C_ACCESS;
            clear <= held_we && held_addr == 16'h0002 && held_wdata[1];
            refused <= !stopped && (core_row_write || core_table_read);
            table_read <= stopped && core_table_read;
            read_cdf <= core_cdf;
            read_word <= core_cdf ? held_addr[2:0] : {1'b0, held_addr[1:0]};
            wt_ce <= stopped && core_wt && (core_row_write || core_table_read);
            wt_we <= core_row_write;
            wt_addr <= held_addr[9:2];
            cdf_ce <= stopped && core_cdf && (core_row_write || core_table_read);
            cdf_we <= core_row_write;
            cdf_addr <= held_addr[8:3];
          end
        end
        C_ACCESS: begin
          core_state <= C_DATA;
          case (held_addr)
            16'h0003: register_value <= {19'd0,
                                         err_frame_count != '0,
                                         err_table_count != '0,
                                         err_state_count != '0,
                                         err_long_count != '0,
                                         err_trunc_count != '0,
                                         6'd0,
                                         bist_active,
                                         busy};
            16'h0004: register_value <= tiles;
            16'h0005: register_value <= err_trunc_count;
            16'h0006: register_value <= err_long_count;
            16'h0007: register_value <= err_state_count;
            16'h0008: register_value <= err_table_count;
            16'h0009: register_value <= err_frame_count;
            16'h000A: register_value <= {16'd0, tile_cycles};
            default:  register_value <= '0;
          endcase
        end
        C_DATA: begin
          core_state <= C_HOLD;
          core_done <= 1'b1;
          if (!table_read) begin
            core_rdata <= register_value;
          end else if (read_cdf) begin
            core_rdata <= cdf_rdata[32*read_word +: 32];
          end else begin
            core_rdata <= wt_rdata[32*read_word[1:0] +: 32];
          end
        end
        C_HOLD: begin
          if (!request_seen) begin
            core_done <= 1'b0;
            core_state <= C_IDLE;
          end
        end
        default: begin
          core_state <= C_IDLE;
        end
      endcase
    end
  end

  assign wt_wdata = wt_stage;
  assign cdf_wdata = cdf_stage;

endmodule
