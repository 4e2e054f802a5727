// ============================================================================
// tringa_tb_pkg.sv  Ring packet formats for the testbench
// ============================================================================

package tringa_tb_pkg;

  // ==========================================================================
  // Ring commands and classes
  // ==========================================================================

  localparam int LINE_WRITE    = 1;
  localparam int MASKED_WRITE  = 2;
  localparam int READ_REQUEST  = 3;
  localparam int READ_RESPONSE = 4;
  localparam int RESET_NOTICE  = 5;
  localparam int ECHO_ACK0     = 6;
  localparam int ECHO_ACK1     = 7;
  localparam int ECHO_BUSY0    = 8;
  localparam int ECHO_BUSY1    = 9;
  localparam int ECHO_RETRY0   = 10;
  localparam int ECHO_RETRY1   = 11;
  localparam int ECHO_RESYNC   = 12;

  // ==========================================================================
  // Node numbers of the bench ring
  // ==========================================================================

  localparam int LOCAL_NODE   = 5;
  localparam int FAR_NODE     = 12;
  localparam int OTHER_NODE   = 20;
  localparam int PASS_SOURCE  = 17;
  localparam int PASS_TARGET  = 33;
  localparam int ABSENT_NODE  = 40;
  localparam int OUTSIDE_NODE = 9;

  // ==========================================================================
  // Core register offsets in the register window
  // ==========================================================================

  localparam logic [31:0] REGISTER_WINDOW = 32'h0400_0000;

  localparam logic [31:0] HSTATUS         = 32'h000;
  localparam logic [31:0] RESET_CTRL      = 32'h004;
  localparam logic [31:0] HOLD            = 32'h008;
  localparam logic [31:0] HINT_ENABLE     = 32'h00C;
  localparam logic [31:0] ID              = 32'h100;
  localparam logic [31:0] CONTROL         = 32'h104;
  localparam logic [31:0] STATUS          = 32'h108;
  localparam logic [31:0] INT_ENABLE      = 32'h10C;
  localparam logic [31:0] MEMBERS_LO      = 32'h110;
  localparam logic [31:0] MEMBERS_HI      = 32'h114;
  localparam logic [31:0] READ_WAIT       = 32'h118;
  localparam logic [31:0] ECHO_DELAY      = 32'h11C;
  localparam logic [31:0] RETRY_TIME      = 32'h120;
  localparam logic [31:0] FAIR_WAIT       = 32'h124;
  localparam logic [31:0] RING_TURN       = 32'h128;
  localparam logic [31:0] GATHER_TIMEOUT  = 32'h12C;
  localparam logic [31:0] BACKOFF         = 32'h130;
  localparam logic [31:0] RETRY_LIMIT     = 32'h134;
  localparam logic [31:0] CRC_COUNT       = 32'h140;
  localparam logic [31:0] RETRY_COUNT     = 32'h144;
  localparam logic [31:0] LOST_COUNT      = 32'h148;
  localparam logic [31:0] LINK_DOWN_COUNT = 32'h14C;
  localparam logic [31:0] RQ_COUNT        = 32'h150;
  localparam logic [31:0] RQ_DATA         = 32'h154;
  localparam logic [31:0] RESP_HEADER     = 32'h160;
  localparam logic [31:0] RESP_DATA       = 32'h164;
  localparam logic [31:0] LOST_INFO       = 32'h170;
  localparam logic [31:0] TABLE_BASE      = 32'h10000;

  // HSTATUS bits
  localparam int HSTATUS_REFUSED       = 0;
  localparam int HSTATUS_WRITE_REFUSED = 1;
  localparam int HSTATUS_READ_TIMEOUT  = 2;
  localparam int HSTATUS_CORE_IN_RESET = 8;
  localparam int HSTATUS_RIN_IN_RESET  = 9;

  // STATUS bits
  localparam int STATUS_LINE_PENDING   = 0;
  localparam int STATUS_LOST_REQUEST   = 1;
  localparam int STATUS_CRC_ERROR      = 2;
  localparam int STATUS_LINK_DOWN      = 3;
  localparam int STATUS_BUSY_SEEN      = 4;
  localparam int STATUS_NO_TRANSLATION = 5;
  localparam int STATUS_PEER_RESET     = 6;
  localparam int STATUS_SCRUBBED       = 7;
  localparam int STATUS_RQ_NONEMPTY    = 8;
  localparam int STATUS_LINE_ARRIVED   = 9;
  localparam int STATUS_WRITE_DROPPED  = 10;

  // CONTROL fields
  localparam int CONTROL_ENABLE = 8;
  localparam int CONTROL_SCRUB  = 9;

  // Translation entry attributes
  localparam logic [31:0] ENTRY_VALID    = 32'h8000_0000;
  localparam logic [31:0] ENTRY_PREFETCH = 32'h0010_0000;
  localparam logic [31:0] ENTRY_GATHER   = 32'h0008_0000;
  localparam logic [31:0] ENTRY_WRITABLE = 32'h0004_0000;
  localparam logic [31:0] ENTRY_STRICT   = 32'h0002_0000;

  localparam logic [31:0] ID_VALUE     = 32'h5452_4E47;
  localparam logic [31:0] IDCODE_VALUE = 32'h1054_D001;

  // ==========================================================================
  // CRC-16/CCITT-FALSE over 16-bit symbols
  // ==========================================================================

  function automatic logic [15:0] crc_step(logic [15:0] crc, logic [15:0] symbol);
    logic [15:0] value;
    value = crc;
    for (int position = 15; position >= 0; position--) begin
      if (value[15] ^ symbol[position]) value = {value[14:0], 1'b0} ^ 16'h1021;
      else value = {value[14:0], 1'b0};
    end
    return value;
  endfunction

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic int command_class(int command);
    if (command == READ_RESPONSE) return 1;
    return 0;
  endfunction

  function automatic bit is_request(int command);
    return command == LINE_WRITE || command == MASKED_WRITE || command == READ_REQUEST;
  endfunction

  function automatic bit is_data_packet(int command);
    return command == LINE_WRITE || command == MASKED_WRITE || command == READ_RESPONSE;
  endfunction

  function automatic bit is_echo(int command);
    return command >= ECHO_ACK0 && command <= ECHO_RESYNC;
  endfunction

  function automatic int expected_symbols(int command);
    case (command)
      LINE_WRITE:    return 37;
      MASKED_WRITE:  return 41;
      READ_REQUEST:  return 5;
      READ_RESPONSE: return 36;
      default:       return 3;
    endcase
  endfunction

  // Sequence distance (n - e) mod 64
  function automatic int sequence_distance(int number, int expected);
    return (number - expected) & 63;
  endfunction

  // Initial memory contents: never all ones, unique per node and word
  function automatic logic [31:0] initial_word(int node, logic [31:0] byte_address);
    return {2'b01, node[5:0], byte_address[25:2]};
  endfunction

  function automatic string command_name(int command);
    case (command)
      LINE_WRITE:    return "LINE_WRITE";
      MASKED_WRITE:  return "MASKED_WRITE";
      READ_REQUEST:  return "READ_REQUEST";
      READ_RESPONSE: return "READ_RESPONSE";
      RESET_NOTICE:  return "RESET_NOTICE";
      ECHO_ACK0:     return "ECHO_ACK0";
      ECHO_ACK1:     return "ECHO_ACK1";
      ECHO_BUSY0:    return "ECHO_BUSY0";
      ECHO_BUSY1:    return "ECHO_BUSY1";
      ECHO_RETRY0:   return "ECHO_RETRY0";
      ECHO_RETRY1:   return "ECHO_RETRY1";
      ECHO_RESYNC:   return "ECHO_RESYNC";
      default:       return $sformatf("CMD%0d", command);
    endcase
  endfunction

  // ==========================================================================
  // Packet
  // ==========================================================================

  // Symbols are kept without the CRC until the packet is sealed, so that the
  // acknowledgement fields of S0 can be filled in at the moment it leaves.
  class ring_packet;
    logic [15:0] symbols[$];
    int          node;            // sending or receiving model node
    int          packet_class;
    int          number;          // sequence number, -1 until first sent
    longint      created_time;
    longint      sent_time;
    longint      first_sent_time;
    int          sends;
    bit          held;            // in the retry list
    bit          queued;          // waiting in the resend list
    bit          start_of_data;   // counted as a data packet
    int          restarts;        // responder's pair restarts when the request it answers was taken, -1 none
    longint      finished_time;   // last symbol of the latest send driven on rin, in ns

    function new();
      number = -1;
      sends = 0;
      held = 0;
      queued = 0;
      restarts = -1;
      finished_time = -1;
    endfunction

    function int command();
      return int'(symbols[1][15:12]);
    endfunction

    function int target();
      return int'(symbols[0][5:0]);
    endfunction

    function bit broadcast();
      return symbols[0][6];
    endfunction

    function int source();
      return int'(symbols[1][5:0]);
    endfunction

    function int sequence_number();
      return int'(symbols[1][11:6]);
    endfunction

    function bit passed();
      return symbols[0][15];
    endfunction

    function bit ack_valid();
      return symbols[0][14];
    endfunction

    function int ack_class();
      return int'(symbols[0][13]);
    endfunction

    function int ack_number();
      return int'(symbols[0][12:7]);
    endfunction

    function logic [15:0] crc_over(int length);
      logic [15:0] crc;
      logic [15:0] symbol;
      crc = 16'hFFFF;
      for (int index = 0; index < length; index++) begin
        symbol = symbols[index];
        if (index == 0) symbol[15] = 1'b0;
        crc = crc_step(crc, symbol);
      end
      return crc;
    endfunction

    // Received packet: last symbol is the CRC
    function bit crc_good();
      if (symbols.size() < 3) return 0;
      return crc_over(symbols.size() - 1) == symbols[symbols.size() - 1];
    endfunction

    function void set_sequence(int value);
      number = value;
      symbols[1][11:6] = value[5:0];
    endfunction

    function void set_ack(bit valid, int ack_class_value, int ack_value);
      symbols[0][14] = valid;
      symbols[0][13] = ack_class_value[0];
      symbols[0][12:7] = valid ? ack_value[5:0] : 6'd0;
    endfunction

    // Symbols as sent, CRC appended
    function void sealed(output logic [15:0] wire_symbols[$]);
      wire_symbols = symbols;
      wire_symbols.push_back(crc_over(symbols.size()));
    endfunction

    function logic [31:0] address();
      return {symbols[2], symbols[3][15:6], 6'd0};
    endfunction

    function int request_count();
      return int'(symbols[3][5:4]);
    endfunction

    function int request_tag();
      return int'(symbols[3][3:0]);
    endfunction

    function int response_tag();
      return int'(symbols[2][5:2]);
    endfunction

    function int response_line();
      return int'(symbols[2][1:0]);
    endfunction

    function bit response_old();
      return symbols[2][15];
    endfunction

    function logic [63:0] byte_mask();
      if (command() == MASKED_WRITE) return {symbols[7], symbols[6], symbols[5], symbols[4]};
      return 64'hFFFF_FFFF_FFFF_FFFF;
    endfunction

    function int data_offset();
      case (command())
        LINE_WRITE:    return 4;
        MASKED_WRITE:  return 8;
        READ_RESPONSE: return 3;
        default:       return 0;
      endcase
    endfunction

    function logic [31:0] data_word(int index);
      int offset;
      offset = data_offset() + 2 * index;
      return {symbols[offset + 1], symbols[offset]};
    endfunction

    function string describe();
      return $sformatf("%s target %0d source %0d seq %0d len %0d", command_name(command()), target(),
                       source(), sequence_number(), symbols.size());
    endfunction
  endclass

  // ==========================================================================
  // Packet builders
  // ==========================================================================

  function automatic ring_packet header(int target, int source, int command);
    ring_packet packet;
    packet = new();
    packet.symbols.push_back({10'd0, target[5:0]});
    packet.symbols.push_back({command[3:0], 6'd0, source[5:0]});
    packet.packet_class = command_class(command);
    return packet;
  endfunction

  function automatic void append_data(ring_packet packet, logic [31:0] data[16]);
    for (int index = 0; index < 16; index++) begin
      packet.symbols.push_back(data[index][15:0]);
      packet.symbols.push_back(data[index][31:16]);
    end
  endfunction

  function automatic ring_packet line_write(int target, int source, logic [31:0] address,
                                            logic [31:0] data[16]);
    ring_packet packet;
    packet = header(target, source, LINE_WRITE);
    packet.symbols.push_back(address[31:16]);
    packet.symbols.push_back({address[15:6], 6'd0});
    append_data(packet, data);
    return packet;
  endfunction

  function automatic ring_packet masked_write(int target, int source, logic [31:0] address,
                                              logic [63:0] mask, logic [31:0] data[16]);
    ring_packet packet;
    packet = header(target, source, MASKED_WRITE);
    packet.symbols.push_back(address[31:16]);
    packet.symbols.push_back({address[15:6], 6'd0});
    packet.symbols.push_back(mask[15:0]);
    packet.symbols.push_back(mask[31:16]);
    packet.symbols.push_back(mask[47:32]);
    packet.symbols.push_back(mask[63:48]);
    append_data(packet, data);
    return packet;
  endfunction

  function automatic ring_packet read_request(int target, int source, logic [31:0] address,
                                              int count, int tag);
    ring_packet packet;
    packet = header(target, source, READ_REQUEST);
    packet.symbols.push_back(address[31:16]);
    packet.symbols.push_back({address[15:6], count[1:0], tag[3:0]});
    return packet;
  endfunction

  function automatic ring_packet read_response(int target, int source, int tag, int line,
                                               logic [31:0] data[16]);
    ring_packet packet;
    packet = header(target, source, READ_RESPONSE);
    packet.symbols.push_back({10'd0, tag[3:0], line[1:0]});
    append_data(packet, data);
    return packet;
  endfunction

  function automatic ring_packet echo(int target, int source, int command, int number);
    ring_packet packet;
    packet = header(target, source, command);
    packet.symbols[1][11:6] = number[5:0];
    packet.number = number;
    return packet;
  endfunction

  // ==========================================================================
  // Memory cell fault for BIST runs
  // ==========================================================================

  // The cell is held at its stuck value while armed, in the one macro whose
  // instance path contains the scope string.
  bit          cell_fault_armed;
  string       cell_fault_scope;
  int          cell_fault_address;
  int          cell_fault_bit;
  bit          cell_fault_value;

endpackage
