// IEEE 1149.1 test access port with the memory self-test instructions.
module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        mbist_run,      // flop, MBIST_RUN is the current instruction
  input  logic [15:0] bist_status     // clk domain flops
);

  localparam logic [3:0]  IR_CAPTURE = 4'b0001;
  localparam logic [3:0]  IDCODE = 4'b0001;
  localparam logic [3:0]  MBIST_RUN = 4'b1000;
  localparam logic [3:0]  MBIST_STATUS = 4'b1001;
  localparam logic [31:0] ID_VALUE = 32'h21ADC001;

  // TAP states, with the encoding of the standard
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] UPDATE_IR = 4'hD;

  logic [3:0] state;
  logic [3:0] state_next;
  logic [3:0] ir_shift;
  logic [3:0] instruction;
  logic [31:0] dr_shift;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // STATUS CROSSING
  // DONE rises two clk cycles after the fail bits settle, and the SDC holds every status path
  // to one clk period, so DONE as seen in tck qualifies the bits beside it.
  logic [15:0] status_seen;
  logic [15:0] status_capture;

  sync_2ff #(
    .WIDTH (16),
    .RESET (1'b0)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (bist_status),
    .q     (status_seen)
  );

  assign status_capture = status_seen[0] ? status_seen : 16'h0000;

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
      mbist_run <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
      mbist_run <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
      mbist_run <= (ir_shift == MBIST_RUN);
    end
  end

  // DATA REGISTERS
  // IDCODE shifts 32 bits, MBIST_STATUS 16, and every other instruction one bypass bit.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:       dr_shift <= ID_VALUE;
        MBIST_STATUS: dr_shift <= {16'h0000, status_capture};
        default:      dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
        MBIST_STATUS: dr_shift[15:0] <= {tdi, dr_shift[15:1]};
        default:      dr_shift[0] <= tdi;
      endcase
    end
  end

  // TDO
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
