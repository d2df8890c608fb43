// Test access port

module gacrux_ec_tap (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic [25:0] bist_status,
  output logic        bist_request
);

  localparam logic [31:0] IDCODE_VALUE = 32'h10EC0001;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST_RUN = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t      state;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [31:0] dr;
  logic [4:0]  dr_last;
  logic [25:0] status;

  // Bring the BIST status into tck
  // Each bit is sticky and stable after a run, so a read during a run can mix old and new bits.
  for (genvar i = 0; i < 26; i++) begin : g_status
    ec_sync u_sync (
      .clk (tck),
      .d   (bist_status[i]),
      .q   (status[i])
    );
  end

  // Follow the 1149.1 controller
  always_ff @(posedge tck) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      case (state)
        TEST_LOGIC_RESET: state <= tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
        RUN_TEST_IDLE:    state <= tms ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_DR:        state <= tms ? SELECT_IR : CAPTURE_DR;
        CAPTURE_DR:       state <= tms ? EXIT1_DR : SHIFT_DR;
        SHIFT_DR:         state <= tms ? EXIT1_DR : SHIFT_DR;
        EXIT1_DR:         state <= tms ? UPDATE_DR : PAUSE_DR;
        PAUSE_DR:         state <= tms ? EXIT2_DR : PAUSE_DR;
        EXIT2_DR:         state <= tms ? UPDATE_DR : SHIFT_DR;
        UPDATE_DR:        state <= tms ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_IR:        state <= tms ? TEST_LOGIC_RESET : CAPTURE_IR;
        CAPTURE_IR:       state <= tms ? EXIT1_IR : SHIFT_IR;
        SHIFT_IR:         state <= tms ? EXIT1_IR : SHIFT_IR;
        EXIT1_IR:         state <= tms ? UPDATE_IR : PAUSE_IR;
        PAUSE_IR:         state <= tms ? EXIT2_IR : PAUSE_IR;
        EXIT2_IR:         state <= tms ? UPDATE_IR : SHIFT_IR;
        UPDATE_IR:        state <= tms ? SELECT_DR : RUN_TEST_IDLE;
        default:          state <= TEST_LOGIC_RESET;
      endcase
    end
  end

  // Instruction register
  always_ff @(posedge tck) begin
    if (!rst_n || state == TEST_LOGIC_RESET) begin
      ir <= IDCODE;
      ir_shift <= IDCODE;
    end else begin
      case (state)
        CAPTURE_IR: ir_shift <= IDCODE;
        SHIFT_IR:   ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:  ir <= ir_shift;
        default: begin
        end
      endcase
    end
  end

  // Select the data register length
  always_comb begin
    case (ir)
      IDCODE:      dr_last = 5'd31;
      BIST_STATUS: dr_last = 5'd25;
      default:     dr_last = 5'd0;
    endcase
  end

  // Data registers
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      dr <= '0;
      case (ir)
        IDCODE:      dr <= IDCODE_VALUE;
        BIST_RUN:    dr[0] <= bist_request;
        BIST_STATUS: dr[25:0] <= status;
        default: begin
        end
      endcase
    end else if (state == SHIFT_DR) begin
      dr <= {1'b0, dr[31:1]};
      for (int i = 0; i < 32; i++) begin
        if (dr_last == 5'(i)) begin
          dr[i] <= tdi;
        end
      end
    end
  end

  // Load the BIST request in Update-DR
  always_ff @(posedge tck) begin
    if (!rst_n || state == TEST_LOGIC_RESET) begin
      bist_request <= 1'b0;
    end else if (state == UPDATE_DR && ir == BIST_RUN) begin
      bist_request <= dr[0];
    end
  end

  // Drive TDO on the falling edge
  always_ff @(negedge tck) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
