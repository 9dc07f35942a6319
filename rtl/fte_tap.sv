// IEEE 1149.1 TAP with IDCODE, BYPASS and the private scan and BIST instructions.
// The controller runs on tck, shifts a 4-bit instruction register and one
// data register chosen by the instruction, and drives tdo on the falling
// edge. SCAN_MODE sets test_mode at Update-IR, MBIST_CTRL sets the BIST
// request at Update-DR, and MBIST_STATUS reads the core's held BIST result.
module fte_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  input  logic        rst_n,
  output logic        test_mode,
  output logic        bist_request,
  input  logic [39:0] mbist_status
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0100;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0101;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0110;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  localparam logic [31:0] IDCODE = 32'h1F7E_0001;

  tap_state_t state;
  tap_state_t next_state;
  logic tap_rst_n;
  logic test_mode_clear_n;
  logic status_ready;
  logic [3:0] instruction;
  logic [3:0] instruction_shift;
  logic [39:0] data_shift;
  logic select_idcode;
  logic select_status;
  logic select_ctrl;

  fte_reset_sync #(
    .SYNC_ASSERT(1'b0)
  ) u_reset_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .test_mode(1'b0),
    .rst_n_out(tap_rst_n)
  );

  // Status bits are held data, qualified by the synchronized all-done bit
  fte_sync u_status_sync (
    .clk  (tck),
    .rst_n(tap_rst_n),
    .d    (mbist_status[38]),
    .q    (status_ready)
  );

  // Controller
  always_comb begin
    if (tms) begin
      case (state)
        TEST_LOGIC_RESET: next_state = TEST_LOGIC_RESET;
        RUN_TEST_IDLE:    next_state = SELECT_DR_SCAN;
        SELECT_DR_SCAN:   next_state = SELECT_IR_SCAN;
        CAPTURE_DR:       next_state = EXIT1_DR;
        SHIFT_DR:         next_state = EXIT1_DR;
        EXIT1_DR:         next_state = UPDATE_DR;
        PAUSE_DR:         next_state = EXIT2_DR;
        EXIT2_DR:         next_state = UPDATE_DR;
        UPDATE_DR:        next_state = SELECT_DR_SCAN;
        SELECT_IR_SCAN:   next_state = TEST_LOGIC_RESET;
        CAPTURE_IR:       next_state = EXIT1_IR;
        SHIFT_IR:         next_state = EXIT1_IR;
        EXIT1_IR:         next_state = UPDATE_IR;
        PAUSE_IR:         next_state = EXIT2_IR;
        EXIT2_IR:         next_state = UPDATE_IR;
        default:          next_state = SELECT_DR_SCAN;
      endcase
    end else begin
      case (state)
        TEST_LOGIC_RESET: next_state = RUN_TEST_IDLE;
        RUN_TEST_IDLE:    next_state = RUN_TEST_IDLE;
        SELECT_DR_SCAN:   next_state = CAPTURE_DR;
        CAPTURE_DR:       next_state = SHIFT_DR;
        SHIFT_DR:         next_state = SHIFT_DR;
        EXIT1_DR:         next_state = PAUSE_DR;
        PAUSE_DR:         next_state = PAUSE_DR;
        EXIT2_DR:         next_state = SHIFT_DR;
        UPDATE_DR:        next_state = RUN_TEST_IDLE;
        SELECT_IR_SCAN:   next_state = CAPTURE_IR;
        CAPTURE_IR:       next_state = SHIFT_IR;
        SHIFT_IR:         next_state = SHIFT_IR;
        EXIT1_IR:         next_state = PAUSE_IR;
        PAUSE_IR:         next_state = PAUSE_IR;
        EXIT2_IR:         next_state = SHIFT_IR;
        default:          next_state = RUN_TEST_IDLE;
      endcase
    end
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      instruction_shift <= IR_CAPTURE;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       instruction_shift <= IR_CAPTURE;
        SHIFT_IR:         instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR:        instruction <= instruction_shift;
        default: ;
      endcase
    end
  end

  // Data registers
  assign select_idcode = instruction == IR_IDCODE;
  assign select_status = instruction == IR_MBIST_STATUS;
  assign select_ctrl = instruction == IR_MBIST_CTRL;

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        data_shift <= {8'h00, IDCODE};
      end else if (select_status) begin
        data_shift <= status_ready ? mbist_status : '0;
      end else if (select_ctrl) begin
        data_shift <= {39'd0, bist_request};
      end else begin
        data_shift <= '0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_status) begin
        data_shift <= {tdi, data_shift[39:1]};
      end else if (select_idcode) begin
        data_shift[31:0] <= {tdi, data_shift[31:1]};
      end else begin
        data_shift[0] <= tdi;
      end
    end
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      bist_request <= 1'b0;
    end else if ((state == UPDATE_DR) && select_ctrl) begin
      bist_request <= data_shift[0];
    end
  end

  // Scan mode
  // The raw core reset clears test_mode directly, to keep the reset
  // synchronizers in use after every functional reset.
  assign test_mode_clear_n = tap_rst_n && rst_n;

  always_ff @(posedge tck or negedge test_mode_clear_n) begin
    if (!test_mode_clear_n) begin
      test_mode <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      test_mode <= 1'b0;
    end else if (state == UPDATE_IR) begin
      test_mode <= instruction_shift == IR_SCAN_MODE;
    end
  end

  // Output on the falling edge
  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? instruction_shift[0] : data_shift[0];
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
