// Drains finished groups of each tile to the latent output port.
module lat_pack (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_n,
  input  logic [3:0]       grp_full,
  output logic [3:0]       grp_drained,
  output logic             pk_req,
  output logic [1:0]       pk_group,
  output logic [6:0]       pk_addr,
  input  logic             pk_gnt,
  input  logic [3:0][63:0] grp_rdata,
  output logic [63:0]      lat_data,
  output logic             lat_valid,
  output logic             lat_last,
  input  logic             lat_ready,
  output logic             buffered        // words granted and not yet taken on the port
);

  localparam int DEPTH = 4;

  // DRAIN ORDER
  logic [3:0] ready_groups;
  logic [1:0] group;
  logic [6:0] word;
  logic [2:0] reserved;            // buffer entries taken, filled or on their way
  logic       group_end;
  logic       pop;

  assign pk_req = ready_groups[group] && (reserved != 3'(DEPTH));
  assign pk_group = group;
  assign pk_addr = word;
  assign group_end = pk_gnt && (word == 7'd127);
  assign pop = lat_valid && lat_ready;
  assign buffered = (reserved != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_groups <= '0;
      group <= '0;
      word <= '0;
      grp_drained <= '0;
    end else begin
      grp_drained <= '0;
      if (pk_gnt) begin
        word <= word + 7'd1;
      end
      if (group_end) begin
        group <= group + 2'd1;
        grp_drained[group] <= 1'b1;
      end
      for (int g = 0; g < 4; g++) begin
        if (grp_full[g]) begin
          ready_groups[g] <= 1'b1;
        end else if (group_end && (group == 2'(g))) begin
          ready_groups[g] <= 1'b0;
        end
      end
    end
  end

  // READ RETURN
  logic [1:0]      rd_pipe;
  logic [1:0][1:0] rd_group_pipe;
  logic [1:0]      rd_last_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_pipe <= '0;
    end else begin
      rd_pipe <= {rd_pipe[0], pk_gnt};
    end
  end

  always_ff @(posedge clk) begin
    rd_group_pipe <= {rd_group_pipe[0], group};
    rd_last_pipe <= {rd_last_pipe[0], (group == 2'd3) && (word == 7'd127)};
  end

  // OUTPUT BUFFER
  logic [DEPTH-1:0][63:0] buffer;
  logic [DEPTH-1:0]       buffer_last;
  logic [1:0]             wr_ptr;
  logic [1:0]             rd_ptr;
  logic [2:0]             filled;
  logic [2:0]             filled_next;

  assign filled_next = filled + {2'd0, rd_pipe[1]} - {2'd0, pop};

  // Each entry is clocked only when a read word arrives for it (clock-gating table, run r10).
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [63:0] word;
    logic        last;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (rd_pipe[1] && (wr_ptr == 2'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= grp_rdata[rd_group_pipe[1]];
      last <= rd_last_pipe[1];
    end

    assign buffer[e] = word;
    assign buffer_last[e] = last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      filled <= '0;
      reserved <= '0;
      lat_valid <= 1'b0;
    end else begin
      if (rd_pipe[1]) begin
        wr_ptr <= wr_ptr + 2'd1;
      end
      if (pop) begin
        rd_ptr <= rd_ptr + 2'd1;
      end
      filled <= filled_next;
      reserved <= reserved + {2'd0, pk_gnt} - {2'd0, pop};
      lat_valid <= (filled_next != 3'd0);
    end
  end

  assign lat_data = buffer[rd_ptr];
  assign lat_last = lat_valid && buffer_last[rd_ptr];

endmodule
