// ============================================================================
// tringa_pkg.sv  Shared types and codes of the Tringa-SMA core
// ============================================================================

package tringa_pkg;

  // Ring commands
  localparam logic [3:0] CMD_LINE_WRITE    = 4'd1;
  localparam logic [3:0] CMD_MASKED_WRITE  = 4'd2;
  localparam logic [3:0] CMD_READ_REQUEST  = 4'd3;
  localparam logic [3:0] CMD_READ_RESPONSE = 4'd4;
  localparam logic [3:0] CMD_RESET_NOTICE  = 4'd5;
  localparam logic [3:0] CMD_ECHO_ACK0     = 4'd6;
  localparam logic [3:0] CMD_ECHO_ACK1     = 4'd7;
  localparam logic [3:0] CMD_ECHO_BUSY0    = 4'd8;
  localparam logic [3:0] CMD_ECHO_BUSY1    = 4'd9;
  localparam logic [3:0] CMD_ECHO_RETRY0   = 4'd10;
  localparam logic [3:0] CMD_ECHO_RETRY1   = 4'd11;
  localparam logic [3:0] CMD_ECHO_RESYNC   = 4'd12;

  // Packet lengths in symbols, CRC included
  localparam int LINE_WRITE_SYMBOLS    = 37;
  localparam int MASKED_WRITE_SYMBOLS  = 41;
  localparam int READ_REQUEST_SYMBOLS  = 5;
  localparam int READ_RESPONSE_SYMBOLS = 36;
  localparam int ECHO_SYMBOLS          = 3;

  // Ring sizes
  localparam int NODES          = 64;
  localparam int SEQUENCE_BITS  = 6;
  localparam int RETRY_SLOTS    = 24;
  localparam int RETRY_SLOT_WORDS = 21;

  // Macro order for BIST
  localparam int MACRO_TRANSLATION   = 0;
  localparam int MACRO_LINE_BUFFER0  = 1;
  localparam int MACRO_LINE_BUFFER1  = 2;
  localparam int MACRO_STREAM_BUFFER0 = 3;
  localparam int MACRO_STREAM_BUFFER1 = 4;
  localparam int MACRO_RETRY_STORE0  = 5;
  localparam int MACRO_RETRY_STORE1  = 6;
  localparam int MACRO_BYPASS_FIFO   = 7;
  localparam int MACRO_RECEIVE_QUEUE = 8;
  localparam int MACROS              = 9;

  // BIST port of one macro port
  typedef struct packed {
    logic        enable_bist;
    logic        enable;
    logic        write;
    logic [9:0]  address;
    logic [31:0] write_data;
  } bist_port_t;

  // CRC-16/CCITT step over one 16-bit symbol, MSB first
  function automatic logic [15:0] crc16_step(input logic [15:0] crc, input logic [15:0] symbol);
    logic [15:0] next;
    next = crc;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      next = {next[14:0], 1'b0} ^ ((next[15] ^ symbol[bit_index]) ? 16'h1021 : 16'h0000);
    end
    return next;
  endfunction

endpackage
