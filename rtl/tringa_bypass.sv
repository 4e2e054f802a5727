// ============================================================================
// tringa_bypass.sv  Bypass FIFO for packets passing this node
// ============================================================================

module tringa_bypass (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // Write side, cycle 2 of the bypass path
  input  logic                   write_valid,
  input  logic                   write_flag,
  input  logic [15:0]            write_data,

  // Read side, issued in cycle 3 and registered in cycle 4
  input  logic                   read_allow,
  output logic                   empty,
  output logic                   read_issued,
  output logic                   output_valid,
  output logic                   output_flag,
  output logic [15:0]            output_data,
  output logic                   overflow,

  // BIST
  input  tringa_pkg::bist_port_t bist_a,
  input  tringa_pkg::bist_port_t bist_b,
  output logic [15:0]            bist_a_read_data,
  output logic [15:0]            bist_b_read_data
);

  localparam int WORDS        = 256;
  localparam int POINTER_BITS = 8;
  localparam int LIMIT        = 64;

  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS-1:0] fill;
  logic [LIMIT-1:0]        flag_q;
  logic                    full;
  logic                    write_enable;
  logic                    read_enable;
  logic                    read_stage_q;
  logic                    flag_stage_q;
  logic                    output_valid_q;
  logic                    output_flag_q;
  logic [15:0]             unused_a_read_data;

  // The fill is held to 64 words so that a 64-bit flag ring covers every
  // stored symbol. Reads stop only while the node sends its own packet, which
  // starts with the FIFO empty, so the fill never passes that packet's length
  // and the few symbols in the pipeline.
  assign fill         = write_pointer_q - read_pointer_q;
  assign full         = (fill == POINTER_BITS'(LIMIT));
  assign empty        = (fill == '0);
  assign overflow     = write_valid && full;
  assign write_enable = write_valid && !full;
  assign read_enable  = read_allow && !empty;
  assign read_issued  = read_enable;

  // Pointers and flag bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
    end else begin
      if (write_enable) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (read_enable) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      flag_q[write_pointer_q[5:0]] <= write_flag;
    end
  end

  // Flag follows the macro read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage_q   <= 1'b0;
      flag_stage_q   <= 1'b0;
      output_valid_q <= 1'b0;
      output_flag_q  <= 1'b0;
    end else begin
      read_stage_q   <= read_enable;
      flag_stage_q   <= flag_q[read_pointer_q[5:0]];
      output_valid_q <= read_stage_q;
      output_flag_q  <= flag_stage_q;
    end
  end

  // FIFO macro, port A writes and port B reads
  tringa_sram_2p #(.WORDS(WORDS), .BITS(16)) u_fifo (
    .clk              (clk),
    .test_mode        (test_mode),
    .a_enable         (write_enable),
    .a_write          (1'b1),
    .a_address        (write_pointer_q[7:0]),
    .a_write_data     (write_data),
    .a_write_mask     (16'hFFFF),
    .a_read_data      (unused_a_read_data),
    .b_enable         (read_enable),
    .b_write          (1'b0),
    .b_address        (read_pointer_q[7:0]),
    .b_write_data     (16'h0000),
    .b_write_mask     (16'h0000),
    .b_read_data      (output_data),
    .bist_a           (bist_a),
    .bist_b           (bist_b),
    .bist_a_read_data (bist_a_read_data),
    .bist_b_read_data (bist_b_read_data)
  );

  // Fill bound
  always_ff @(posedge clk) begin
    if (rst_n) begin
      fill_bound: assert (!(write_valid && full));
    end
  end

  assign output_valid = output_valid_q;
  assign output_flag  = output_flag_q;

endmodule
