// ============================================================================
// tringa_async_fifo.sv  Gray-pointer clock-crossing FIFO with flop storage
// ============================================================================

module tringa_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8
) (
  input  logic                     test_mode,

  // Write side
  input  logic                     write_clk,
  input  logic                     write_rst_n,
  input  logic                     write_valid,
  input  logic [WIDTH-1:0]         write_data,
  output logic                     write_ready,
  output logic [$clog2(DEPTH):0]   write_level,

  // Read side
  input  logic                     read_clk,
  input  logic                     read_rst_n,
  output logic                     read_valid,
  output logic [WIDTH-1:0]         read_data,
  input  logic                     read_ready
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic write_side_rst_n;
  logic read_side_rst_n;

  // Either reset clears both halves, so the two pointers never part. Each
  // half leaves reset on its own clock once both resets are released.
  tringa_reset_sync u_write_reset (
    .clk       (write_clk),
    .rst_n_in  (write_rst_n & read_rst_n),
    .test_mode (test_mode),
    .rst_n_out (write_side_rst_n)
  );

  tringa_reset_sync u_read_reset (
    .clk       (read_clk),
    .rst_n_in  (read_rst_n & write_rst_n),
    .test_mode (test_mode),
    .rst_n_out (read_side_rst_n)
  );

  // --------------------------------------------------------------------------
  // Gray code helpers
  // --------------------------------------------------------------------------

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // --------------------------------------------------------------------------
  // Write half
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] write_gray_q;
  logic                    write_active_q;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] write_used;
  logic                    push;

  logic [POINTER_BITS-1:0] read_gray_q;

  tringa_sync #(.WIDTH(POINTER_BITS)) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_side_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_synced)
  );

  assign write_used = write_pointer_q - to_binary(read_gray_synced);

  // A half in reset reads as full to its writer
  assign write_ready = write_active_q & ~write_used[ADDRESS_BITS];
  assign write_level = write_active_q ? write_used : POINTER_BITS'(DEPTH);
  assign push        = write_valid & write_ready;

  always_ff @(posedge write_clk or negedge write_side_rst_n) begin
    if (!write_side_rst_n) begin
      write_pointer_q <= '0;
      write_gray_q    <= '0;
      write_active_q  <= 1'b0;
    end else begin
      write_active_q <= 1'b1;
      if (push) begin
        write_pointer_q <= write_pointer_q + 1'b1;
        write_gray_q    <= to_gray(write_pointer_q + 1'b1);
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (push) begin
      storage[write_pointer_q[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Read half
  // --------------------------------------------------------------------------

  logic [POINTER_BITS-1:0] read_pointer_q;
  logic                    read_active_q;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic                    pop;

  tringa_sync #(.WIDTH(POINTER_BITS)) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_side_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_synced)
  );

  // A half in reset reads as empty to its reader
  assign read_valid = read_active_q & (read_gray_q != write_gray_synced);
  assign read_data  = storage[read_pointer_q[ADDRESS_BITS-1:0]];
  assign pop        = read_valid & read_ready;

  always_ff @(posedge read_clk or negedge read_side_rst_n) begin
    if (!read_side_rst_n) begin
      read_pointer_q <= '0;
      read_gray_q    <= '0;
      read_active_q  <= 1'b0;
    end else begin
      read_active_q <= 1'b1;
      if (pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
        read_gray_q    <= to_gray(read_pointer_q + 1'b1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A push into a full FIFO is lost
  always_ff @(posedge write_clk) begin
    if (write_side_rst_n && write_active_q) begin
      assert (!(write_valid && write_used[ADDRESS_BITS]));
    end
  end

endmodule
