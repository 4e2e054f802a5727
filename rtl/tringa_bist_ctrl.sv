// ============================================================================
// tringa_bist_ctrl.sv  March C- controller for one SRAM macro
// ============================================================================

module tringa_bist_ctrl #(
  parameter int ADDRESS_BITS = 10,
  parameter int DATA_BITS    = 32,
  parameter int PORTS        = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic                   abort,
  output tringa_pkg::bist_port_t bist_a,
  output tringa_pkg::bist_port_t bist_b,
  input  logic [DATA_BITS-1:0]   read_data_a,
  input  logic [DATA_BITS-1:0]   read_data_b,
  output logic                   busy,
  output logic                   done,
  output logic                   fail,
  output logic [9:0]             fail_address
);

  localparam logic [ADDRESS_BITS-1:0] LAST_ADDRESS = '1;
  localparam int                      READ_LATENCY = 2;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    RUN,
    LEAVE,
    DRAIN,
    FINISH
  } state_t;

  state_t                  state;
  logic                    port;
  logic                    reverse;
  logic [2:0]              element;
  logic [1:0]              operation;
  logic [ADDRESS_BITS-1:0] address;
  logic                    aborted;
  logic [2:0]              drain_count;

  logic                    step_write;
  logic                    step_value;
  logic                    last_operation;
  logic                    last_address;
  logic                    element_down;
  logic                    next_down;
  logic                    descending;
  logic                    last_element;
  logic                    last_pass;
  logic                    last_port;

  logic                    issue_valid;
  logic                    issue_write;
  logic                    issue_port;
  logic [ADDRESS_BITS-1:0] issue_address;
  logic                    issue_value;
  logic [DATA_BITS-1:0]    issue_data;
  logic                    bist_select;

  logic [READ_LATENCY-1:0] check_valid;
  logic [READ_LATENCY-1:0] check_port;
  logic [READ_LATENCY-1:0] check_value;
  logic [READ_LATENCY-1:0][ADDRESS_BITS-1:0] check_address;
  logic [DATA_BITS-1:0]    expected_data;
  logic [DATA_BITS-1:0]    observed_data;
  logic                    mismatch;

  // Element table
  // Every write is followed at once by a read of the same cell. The first
  // pass runs
  //   up(w0,r0) up(r0,w1,r1) up(r1,w0,r0) down(r0,w1,r1) down(r1,w0,r0) up(r0)
  // and the second pass the same with every address order reversed.
  always_comb begin
    step_write     = 1'b0;
    step_value     = 1'b0;
    last_operation = 1'b0;
    case (element)
      3'd0: begin
        step_write     = (operation == 2'd0);
        step_value     = 1'b0;
        last_operation = (operation == 2'd1);
      end
      3'd1,
      3'd3: begin
        step_write     = (operation == 2'd1);
        step_value     = (operation != 2'd0);
        last_operation = (operation == 2'd2);
      end
      3'd2,
      3'd4: begin
        step_write     = (operation == 2'd1);
        step_value     = (operation == 2'd0);
        last_operation = (operation == 2'd2);
      end
      default: begin
        step_write     = 1'b0;
        step_value     = 1'b0;
        last_operation = 1'b1;
      end
    endcase
  end

  assign element_down    = (element == 3'd3) || (element == 3'd4);
  assign next_down       = ((element == 3'd2) || (element == 3'd3)) ^ reverse;
  assign descending      = element_down ^ reverse;
  assign last_address    = descending ? (address == '0) : (address == LAST_ADDRESS);
  assign last_element    = (element == 3'd5);
  assign last_pass       = reverse;
  assign last_port       = (PORTS == 1) ? 1'b1 : port;

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      port        <= 1'b0;
      reverse     <= 1'b0;
      element     <= '0;
      operation   <= '0;
      address     <= '0;
      aborted     <= 1'b0;
      drain_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start && !abort) begin
            state      <= ENTER;
            port       <= 1'b0;
            reverse    <= 1'b0;
            element    <= '0;
            operation  <= '0;
            address    <= '0;
            aborted    <= 1'b0;
          end
        end

        ENTER: begin
          if (abort) begin
            state   <= LEAVE;
            aborted <= 1'b1;
          end else begin
            state <= RUN;
          end
        end

        RUN: begin
          if (abort) begin
            state   <= LEAVE;
            aborted <= 1'b1;
          end else if (!last_operation) begin
            operation <= operation + 2'd1;
          end else begin
            operation <= '0;
            if (!last_address) begin
              address <= descending ? address - 1'b1 : address + 1'b1;
            end else if (!last_element) begin
              element <= element + 3'd1;
              address <= next_down ? LAST_ADDRESS : '0;
            end else begin
              element <= '0;
              if (!last_pass) begin
                reverse <= 1'b1;
                address <= LAST_ADDRESS;
              end else if (!last_port) begin
                reverse <= 1'b0;
                port    <= 1'b1;
                address <= '0;
              end else begin
                state <= LEAVE;
              end
            end
          end
        end

        LEAVE: begin
          state       <= DRAIN;
          drain_count <= 3'd3;
        end

        DRAIN: begin
          if (drain_count == '0) begin
            state <= FINISH;
          end else begin
            drain_count <= drain_count - 3'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Registered macro port
  // BIST_EN rises one cycle before the first access and falls two cycles
  // after the last, so BIST_MEN is low in the cycle on each side of every
  // BIST_EN change, abort included.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_select      <= 1'b0;
      issue_valid      <= 1'b0;
      issue_write      <= 1'b0;
      issue_port       <= 1'b0;
      issue_address    <= '0;
      issue_value      <= 1'b0;
    end else begin
      bist_select      <= (state == ENTER) || (state == RUN) || (state == LEAVE);
      issue_valid      <= (state == RUN) && !abort;
      issue_write      <= step_write;
      issue_port       <= port;
      issue_address    <= address;
      issue_value      <= step_value;
    end
  end

  assign issue_data = {DATA_BITS{issue_value}};

  always_comb begin
    bist_a             = '0;
    bist_b             = '0;
    bist_a.enable_bist = bist_select;
    bist_a.enable      = issue_valid && (issue_port == 1'b0);
    bist_a.write       = issue_write;
    bist_a.address     = 10'(issue_address);
    bist_a.write_data  = 32'(issue_data);
    if (PORTS == 2) begin
      bist_b.enable_bist = bist_select;
      bist_b.enable      = issue_valid && (issue_port == 1'b1);
      bist_b.write       = issue_write;
      bist_b.address     = 10'(issue_address);
      bist_b.write_data  = 32'(issue_data);
    end
  end

  // Expected data, aligned with the wrapper's read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= '0;
    end else begin
      check_valid <= {check_valid[READ_LATENCY-2:0], issue_valid && !issue_write};
    end
  end

  always_ff @(posedge clk) begin
    check_port       <= {check_port[READ_LATENCY-2:0], issue_port};
    check_value      <= {check_value[READ_LATENCY-2:0], issue_value};
    check_address    <= {check_address[READ_LATENCY-2:0], issue_address};
  end

  // Compare
  assign expected_data = {DATA_BITS{check_value[READ_LATENCY-1]}};
  assign observed_data = check_port[READ_LATENCY-1] ? read_data_b : read_data_a;
  assign mismatch      = check_valid[READ_LATENCY-1] && (observed_data != expected_data);

  // Result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done         <= 1'b0;
      fail         <= 1'b0;
      fail_address <= '0;
    end else if (state == IDLE && start && !abort) begin
      done         <= 1'b0;
      fail         <= 1'b0;
      fail_address <= '0;
    end else begin
      if (mismatch && !fail && !aborted) begin
        fail         <= 1'b1;
        fail_address <= 10'(check_address[READ_LATENCY-1]);
      end
      if (state == FINISH && !aborted) begin
        done <= 1'b1;
      end
    end
  end

  assign busy = (state != IDLE);

endmodule
