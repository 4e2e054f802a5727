// ============================================================================
// tringa_elastic_buffer.sv  Ring input capture and clock-crossing symbol buffer
// ============================================================================

module tringa_elastic_buffer (
  // Ring input domain
  input  logic        rin_clk,
  input  logic        rin_rst_n,
  input  logic        rin_buffer_rst_n,
  input  logic [15:0] rin_data,
  input  logic        rin_flag,

  // Core domain
  input  logic        clk,
  input  logic        buffer_rst_n,
  output logic        read_flag,
  output logic [15:0] read_data,
  output logic        running
);

  localparam int DEPTH         = 16;
  localparam int POINTER_BITS  = 5;
  localparam int START_FILL    = 6;
  localparam int INSERT_FILL   = 3;
  localparam int DELETE_FILL   = 13;
  localparam int STALL_CYCLES  = 8;

  typedef enum logic [1:0] {
    WAITING,
    DISCARDING,
    RUNNING
  } read_state_t;

  logic [16:0]             capture_q;
  logic                    capture_valid_q;
  logic [16:0]             storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] write_gray_q;
  logic [POINTER_BITS-1:0] read_gray_in_rin;
  logic [POINTER_BITS-1:0] read_pointer_in_rin;
  logic [POINTER_BITS-1:0] write_fill;
  logic                    previous_idle_q;
  logic                    delete_idle;
  logic                    buffer_full;
  logic                    write_enable;

  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS-1:0] read_gray_q;
  logic [POINTER_BITS-1:0] write_gray_in_core;
  logic [POINTER_BITS-1:0] write_pointer_in_core;
  logic [POINTER_BITS-1:0] read_fill;
  read_state_t             read_state_q;
  logic                    last_idle_q;
  logic [16:0]             head_symbol;
  logic                    insert_idle;
  logic                    read_enable;
  logic [POINTER_BITS-1:0] write_gray_seen_q;
  logic [3:0]              stall_count_q;
  logic                    write_stalled;

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // ==========================================================================
  // Write side
  // ==========================================================================

  // The capture register's reset value is not a symbol from the pins, and
  // written as an idle it would end the read side's discarding in the middle
  // of a packet, so nothing is written until a symbol has been captured.
  always_ff @(posedge rin_clk or negedge rin_rst_n) begin
    if (!rin_rst_n) begin
      capture_q       <= '0;
      capture_valid_q <= 1'b0;
    end else begin
      capture_q       <= {rin_flag, rin_data};
      capture_valid_q <= 1'b1;
    end
  end

  tringa_sync #(.WIDTH(POINTER_BITS)) u_read_pointer_sync (
    .clk   (rin_clk),
    .rst_n (rin_buffer_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_in_rin)
  );

  assign read_pointer_in_rin = gray_to_binary(read_gray_in_rin);
  assign write_fill          = write_pointer_q - read_pointer_in_rin;
  assign buffer_full         = write_fill[POINTER_BITS-1];

  // Only the second of two idles may go, so every packet keeps its idle.
  assign delete_idle  = !capture_q[16] && previous_idle_q && (write_fill >= POINTER_BITS'(DELETE_FILL));
  assign write_enable = capture_valid_q && !delete_idle && !buffer_full;

  always_ff @(posedge rin_clk) begin
    if (write_enable) begin
      storage[write_pointer_q[3:0]] <= capture_q;
    end
  end

  always_ff @(posedge rin_clk or negedge rin_buffer_rst_n) begin
    if (!rin_buffer_rst_n) begin
      write_pointer_q <= '0;
      write_gray_q    <= '0;
      previous_idle_q <= 1'b0;
    end else begin
      previous_idle_q <= !capture_q[16];
      if (write_enable) begin
        write_pointer_q <= write_pointer_q + 1'b1;
        write_gray_q    <= (write_pointer_q + 1'b1) ^ ((write_pointer_q + 1'b1) >> 1);
      end
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  tringa_sync #(.WIDTH(POINTER_BITS)) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (buffer_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_in_core)
  );

  assign write_pointer_in_core = gray_to_binary(write_gray_in_core);
  assign read_fill             = write_pointer_in_core - read_pointer_q;
  assign head_symbol           = storage[read_pointer_q[3:0]];

  // Idles are repeated only after an idle, never inside a packet.
  assign insert_idle = (read_state_q == RUNNING) && last_idle_q && (read_fill <= POINTER_BITS'(INSERT_FILL));
  assign read_enable = (read_state_q != WAITING) && !insert_idle && (read_fill != '0);

  // Input clock loss
  // The write pointer moves on nearly every rin_clk edge, since only the
  // second of two idles is deleted. On an idle ring the read side holds its
  // fill by inserting idles, so a lost clock never empties the buffer; a
  // pointer that stands still for STALL_CYCLES core cycles counts as empty.
  always_ff @(posedge clk or negedge buffer_rst_n) begin
    if (!buffer_rst_n) begin
      write_gray_seen_q <= '0;
      stall_count_q     <= '0;
    end else begin
      write_gray_seen_q <= write_gray_in_core;
      if (write_gray_in_core != write_gray_seen_q) begin
        stall_count_q <= '0;
      end else if (!write_stalled) begin
        stall_count_q <= stall_count_q + 4'd1;
      end
    end
  end

  assign write_stalled = (stall_count_q == 4'(STALL_CYCLES));

  // Read state
  always_ff @(posedge clk or negedge buffer_rst_n) begin
    if (!buffer_rst_n) begin
      read_state_q <= WAITING;
    end else begin
      case (read_state_q)
        WAITING: begin
          if (read_fill >= POINTER_BITS'(START_FILL)) begin
            read_state_q <= DISCARDING;
          end
        end
        DISCARDING: begin
          if (read_fill == '0) begin
            read_state_q <= WAITING;
          end else if (!head_symbol[16]) begin
            read_state_q <= RUNNING;
          end
        end
        default: begin
          if (read_fill == '0 || write_stalled) begin
            read_state_q <= WAITING;
          end
        end
      endcase
    end
  end

  // Read pointer and output register
  always_ff @(posedge clk or negedge buffer_rst_n) begin
    if (!buffer_rst_n) begin
      read_pointer_q <= '0;
      read_gray_q    <= '0;
      read_flag      <= 1'b0;
      read_data      <= 16'h0001;
      last_idle_q    <= 1'b1;
    end else begin
      if (read_enable) begin
        read_pointer_q <= read_pointer_q + 1'b1;
        read_gray_q    <= (read_pointer_q + 1'b1) ^ ((read_pointer_q + 1'b1) >> 1);
      end

      if (read_state_q == RUNNING && read_enable) begin
        read_flag   <= head_symbol[16];
        read_data   <= head_symbol[15:0];
        last_idle_q <= !head_symbol[16];
      end else if (read_state_q == RUNNING && insert_idle) begin
        read_flag   <= 1'b0;
        last_idle_q <= 1'b1;
      end else begin
        read_flag   <= 1'b0;
        read_data   <= 16'h0001;
        last_idle_q <= 1'b1;
      end
    end
  end

  assign running = (read_state_q == RUNNING);

endmodule
