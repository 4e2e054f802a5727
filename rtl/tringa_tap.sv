// ============================================================================
// tringa_tap.sv  IEEE 1149.1 test access port for memory BIST
// ============================================================================

module tringa_tap (
  input  logic       tck,
  input  logic       rst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,

  // BIST control, held between updates
  output logic [8:0] bist_run_mask,
  output logic       bist_start_toggle,
  output logic [3:0] bist_address_select,

  // BIST results from the core clock
  input  logic [8:0] bist_done,
  input  logic [8:0] bist_fail,
  input  logic [9:0] bist_fail_address,
  input  logic       bist_running
);

  // ==========================================================================
  // Instructions and data registers
  // ==========================================================================

  localparam logic [3:0]  IR_IDCODE      = 4'h1;
  localparam logic [3:0]  IR_BIST_RUN    = 4'h2;
  localparam logic [3:0]  IR_BIST_STATUS = 4'h3;
  localparam logic [3:0]  IR_BIST_ADDR   = 4'h4;
  localparam logic [31:0] IDCODE         = 32'h1054_D001;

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

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic [5:0]  dr_length;
  logic [31:0] dr_capture;
  logic [8:0]  done_sync;
  logic [8:0]  fail_sync;
  logic [9:0]  fail_address_sync;
  logic        running_sync;

  // ==========================================================================
  // State machine
  // ==========================================================================

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: begin
        if (tms) begin
          next_state = TEST_LOGIC_RESET;
        end else begin
          next_state = RUN_TEST_IDLE;
        end
      end
      RUN_TEST_IDLE: begin
        if (tms) begin
          next_state = SELECT_DR_SCAN;
        end else begin
          next_state = RUN_TEST_IDLE;
        end
      end
      SELECT_DR_SCAN: begin
        if (tms) begin
          next_state = SELECT_IR_SCAN;
        end else begin
          next_state = CAPTURE_DR;
        end
      end
      CAPTURE_DR: begin
        if (tms) begin
          next_state = EXIT1_DR;
        end else begin
          next_state = SHIFT_DR;
        end
      end
      SHIFT_DR: begin
        if (tms) begin
          next_state = EXIT1_DR;
        end else begin
          next_state = SHIFT_DR;
        end
      end
      EXIT1_DR: begin
        if (tms) begin
          next_state = UPDATE_DR;
        end else begin
          next_state = PAUSE_DR;
        end
      end
      PAUSE_DR: begin
        if (tms) begin
          next_state = EXIT2_DR;
        end else begin
          next_state = PAUSE_DR;
        end
      end
      EXIT2_DR: begin
        if (tms) begin
          next_state = UPDATE_DR;
        end else begin
          next_state = SHIFT_DR;
        end
      end
      UPDATE_DR: begin
        if (tms) begin
          next_state = SELECT_DR_SCAN;
        end else begin
          next_state = RUN_TEST_IDLE;
        end
      end
      SELECT_IR_SCAN: begin
        if (tms) begin
          next_state = TEST_LOGIC_RESET;
        end else begin
          next_state = CAPTURE_IR;
        end
      end
      CAPTURE_IR: begin
        if (tms) begin
          next_state = EXIT1_IR;
        end else begin
          next_state = SHIFT_IR;
        end
      end
      SHIFT_IR: begin
        if (tms) begin
          next_state = EXIT1_IR;
        end else begin
          next_state = SHIFT_IR;
        end
      end
      EXIT1_IR: begin
        if (tms) begin
          next_state = UPDATE_IR;
        end else begin
          next_state = PAUSE_IR;
        end
      end
      PAUSE_IR: begin
        if (tms) begin
          next_state = EXIT2_IR;
        end else begin
          next_state = PAUSE_IR;
        end
      end
      EXIT2_IR: begin
        if (tms) begin
          next_state = UPDATE_IR;
        end else begin
          next_state = SHIFT_IR;
        end
      end
      default: begin
        if (tms) begin
          next_state = SELECT_DR_SCAN;
        end else begin
          next_state = RUN_TEST_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift <= '0;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Update registers change on the falling edge of TCK
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // ==========================================================================
  // Data registers
  // ==========================================================================

  // Status from the core clock
  tringa_sync #(.WIDTH(29)) u_status_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     ({bist_running, bist_fail_address, bist_fail, bist_done}),
    .q     ({running_sync, fail_address_sync, fail_sync, done_sync})
  );

  // Length and capture value per instruction
  always_comb begin
    case (instruction)
      IR_IDCODE: begin
        dr_length  = 6'd32;
        dr_capture = IDCODE;
      end
      IR_BIST_RUN: begin
        dr_length  = 6'd10;
        dr_capture = 32'({running_sync, bist_run_mask});
      end
      IR_BIST_STATUS: begin
        dr_length  = 6'd18;
        dr_capture = 32'({fail_sync, done_sync});
      end
      IR_BIST_ADDR: begin
        dr_length  = 6'd14;
        dr_capture = 32'({fail_address_sync, bist_address_select});
      end
      // Every other code, 0xF included, selects BYPASS
      default: begin
        dr_length  = 6'd1;
        dr_capture = '0;
      end
    endcase
  end

  // Shift register, TDI enters at the selected length
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (6'(bit_index) == dr_length - 6'd1) begin
          dr_shift[bit_index] <= tdi;
        end else if (bit_index < 31) begin
          dr_shift[bit_index] <= dr_shift[bit_index+1];
        end else begin
          dr_shift[bit_index] <= 1'b0;
        end
      end
    end
  end

  // BIST control updates
  // A nonzero run mask flips the start toggle; a zero mask aborts.
  // Test-Logic-Reset clears the mask, which aborts a running BIST.
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      bist_run_mask       <= '0;
      bist_start_toggle   <= 1'b0;
      bist_address_select <= '0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_run_mask       <= '0;
      bist_address_select <= '0;
    end else if (state == UPDATE_DR && instruction == IR_BIST_RUN) begin
      bist_run_mask <= dr_shift[8:0];
      if (dr_shift[8:0] != '0) begin
        bist_start_toggle <= ~bist_start_toggle;
      end
    end else if (state == UPDATE_DR && instruction == IR_BIST_ADDR) begin
      bist_address_select <= dr_shift[3:0];
    end
  end

  // ==========================================================================
  // Test data out
  // ==========================================================================

  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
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
