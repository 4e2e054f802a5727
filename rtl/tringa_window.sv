// ============================================================================
// tringa_window.sv  Window decoder with translation table and dispatch
// ============================================================================

module tringa_window (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // Configuration
  input  logic                   node_enable,
  input  logic [15:0]            read_wait,

  // Command FIFO read half
  input  logic                   command_valid,
  input  logic [64:0]            command_entry,
  output logic                   command_ready,

  // Response FIFO write half
  output logic                   response_valid,
  output logic [36:0]            response_entry,
  input  logic [2:0]             response_level,

  // Read engine
  output logic                   read_valid,
  input  logic                   read_ready,
  output logic [5:0]             read_node,
  output logic [25:0]            read_line_address,
  output logic [3:0]             read_word,
  output logic                   read_prefetch,
  output logic                   read_strict,
  input  logic                   read_answer_valid,
  input  logic [31:0]            read_answer_data,
  input  logic                   read_answer_pending,
  input  logic                   read_answer_error,

  // Snoop to the read engine
  output logic                   snoop_valid,
  output logic [5:0]             snoop_node,
  output logic [25:0]            snoop_line_address,

  // Write-gather unit
  output logic                   write_valid,
  input  logic                   write_ready,
  output logic [5:0]             write_node,
  output logic [25:0]            write_line_address,
  output logic [3:0]             write_word,
  output logic [3:0]             write_be,
  output logic [31:0]            write_data,
  output logic                   write_gather,
  output logic                   write_strict,

  // Busy targets at their slot limit in the transmitter
  input  logic [3:0]             busy_limit_valid,
  input  logic [23:0]            busy_limit_node,

  // Core registers
  output logic                   register_valid,
  output logic                   register_write,
  output logic [7:0]             register_index,
  output logic [31:0]            register_write_data,
  input  logic                   register_ready,
  input  logic [31:0]            register_read_data,

  // Status events
  output logic                   line_pending_event,
  output logic                   no_translation_event,
  output logic                   write_dropped_event,

  // Memory BIST and quiesce
  input  tringa_pkg::bist_port_t bist,
  output logic [31:0]            bist_read_data,
  input  logic                   quiesce_request,
  output logic                   quiet
);

  localparam int RESPONSE_DEPTH = 4;
  localparam int DECODE_SLOTS   = 2;

  typedef enum logic [1:0] {
    KIND_REMOTE,
    KIND_TABLE,
    KIND_REGISTER,
    KIND_OTHER
  } kind_t;

  typedef enum logic [1:0] {
    TARGET_ENGINE,
    TARGET_GATHER,
    TARGET_REGISTER,
    TARGET_LOCAL
  } target_t;

  typedef struct packed {
    logic        write;
    logic [24:0] address;
    logic [3:0]  be;
    logic [31:0] data;
    logic [2:0]  tag;
    kind_t       kind;
  } command_t;

  typedef struct packed {
    target_t     target;
    logic        write;
    logic [5:0]  node;
    logic [25:0] line_address;
    logic [7:0]  offset;
    logic [3:0]  be;
    logic [31:0] data;
    logic        prefetch;
    logic        gather;
    logic        strict;
    logic        error;
    logic [2:0]  tag;
  } dispatch_t;

  // --------------------------------------------------------------------------
  // Stage A: address register
  // --------------------------------------------------------------------------

  command_t    command_in;
  command_t    a_command_q;
  logic        a_valid_q;
  logic [9:0]  a_table_address_q;
  logic        a_table_access_q;
  logic        a_lookup_q;
  logic        issue;
  logic        pipeline_room;
  logic        b_valid_q;
  logic        c_valid_q;
  logic        d0_valid_q;
  logic        d1_valid_q;

  // Offsets in the register window: core registers below 0x400, the
  // translation table at 0x10000 to 0x10FFC
  always_comb begin
    command_in.write   = command_entry[64];
    command_in.address = command_entry[63:39];
    command_in.be      = command_entry[38:35];
    command_in.data    = command_entry[34:3];
    command_in.tag     = command_entry[2:0];
    if (!command_entry[63]) begin
      command_in.kind = KIND_REMOTE;
    end else if (command_entry[62:47] == 16'd0) begin
      command_in.kind = KIND_REGISTER;
    end else if (command_entry[62:49] == 14'h0010) begin
      command_in.kind = KIND_TABLE;
    end else begin
      command_in.kind = KIND_OTHER;
    end
  end

  // Only entries bound for the decode queue hold it, at most two in flight
  assign pipeline_room = (3'(b_valid_q) + 3'(c_valid_q) + 3'(d0_valid_q) + 3'(d1_valid_q)) < 3'(DECODE_SLOTS);
  assign issue         = a_valid_q & pipeline_room & ~quiesce_request;
  assign command_ready = ~a_valid_q | issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid_q <= 1'b0;
    end else if (command_ready) begin
      a_valid_q <= command_valid;
    end
  end

  // The table index is chosen here so the macro address comes from a flop
  always_ff @(posedge clk) begin
    if (command_ready && command_valid) begin
      a_command_q       <= command_in;
      a_table_access_q  <= (command_in.kind == KIND_TABLE);
      a_lookup_q        <= (command_in.kind == KIND_TABLE) | (command_in.kind == KIND_REMOTE);
      a_table_address_q <= (command_in.kind == KIND_TABLE) ? command_in.address[9:0] : command_in.address[23:14];
    end
  end

  // --------------------------------------------------------------------------
  // Stage B: translation SRAM access
  // --------------------------------------------------------------------------

  command_t    b_command_q;
  logic [31:0] translation;

  // Table writes take the port in their own slot, so later lookups see them
  tringa_sram_1p #(.WORDS(1024), .BITS(32)) u_translation (
    .clk            (clk),
    .test_mode      (test_mode),
    .enable         (issue & a_lookup_q),
    .write          (a_table_access_q & a_command_q.write),
    .address        (a_table_address_q),
    .write_data     (a_command_q.data),
    .write_mask     ('1),
    .read_data      (translation),
    .bist           (bist),
    .bist_read_data (bist_read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
    end else begin
      b_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      b_command_q <= a_command_q;
    end
  end

  // --------------------------------------------------------------------------
  // Stage C: translation in the output register
  // --------------------------------------------------------------------------

  command_t  c_command_q;
  dispatch_t decoded;
  logic      decoded_keep;
  logic      decoded_miss;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid_q <= 1'b0;
    end else begin
      c_valid_q <= b_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid_q) begin
      c_command_q <= b_command_q;
    end
  end

  // Decode
  logic window_valid;
  logic window_writable;

  assign window_valid    = translation[31];
  assign window_writable = translation[18];

  always_comb begin
    decoded.write        = c_command_q.write;
    decoded.node         = translation[29:24];
    decoded.line_address = {translation[15:0], c_command_q.address[13:4]};
    decoded.offset       = c_command_q.address[7:0];
    decoded.be           = c_command_q.be;
    decoded.data         = c_command_q.data;
    decoded.prefetch     = translation[20];
    decoded.gather       = translation[19];
    decoded.strict       = translation[17];
    decoded.error        = 1'b0;
    decoded.tag          = c_command_q.tag;
    decoded.target       = TARGET_LOCAL;
    decoded_keep         = 1'b0;
    decoded_miss         = 1'b0;

    case (c_command_q.kind)
      KIND_REMOTE: begin
        if (!c_command_q.write) begin
          decoded_keep = 1'b1;
          if (window_valid) begin
            decoded.target = TARGET_ENGINE;
          end else begin
            decoded.data  = '1;
            decoded.error = 1'b1;
            decoded_miss  = 1'b1;
          end
        end else if (c_command_q.be != 4'd0) begin
          if (window_valid && window_writable) begin
            decoded.target = TARGET_GATHER;
            decoded_keep   = 1'b1;
          end else begin
            decoded_miss = 1'b1;
          end
        end
      end

      KIND_TABLE: begin
        decoded.data = translation;
        decoded_keep = ~c_command_q.write;
      end

      KIND_REGISTER: begin
        decoded.target = TARGET_REGISTER;
        decoded_keep   = 1'b1;
      end

      default: begin
        decoded.data = '0;
        decoded_keep = ~c_command_q.write;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Stage D: decode queue and dispatch
  // --------------------------------------------------------------------------

  dispatch_t d0_q;
  dispatch_t d1_q;
  logic      enter;
  logic      dispatch;
  logic      answer_room;
  logic      locals_allowed;
  logic      fire_engine;
  logic      fire_gather;
  logic      fire_register;
  logic      fire_local;
  logic      fire_drop;
  logic      fire_refuse;
  logic      remote_off;
  logic      read_fired;
  logic [2:0] answers_in_flight_q;
  logic [2:0] engine_reads_q;
  logic [15:0] gather_stall_q;
  logic        gather_stalled;
  logic        gather_offer;
  logic        limit_hit;

  assign enter = c_valid_q & decoded_keep;

  // Every read holds a response FIFO entry from dispatch until it is written
  assign answer_room    = (4'(answers_in_flight_q) + 4'(response_level)) < 4'(RESPONSE_DEPTH);
  // Local answers wait until the engine has answered every earlier read
  assign locals_allowed = answer_room & (engine_reads_q == 3'd0);

  // CONTROL.ENABLE is applied at dispatch, so a write to it takes effect
  // for every command behind it
  assign remote_off = ~node_enable & ((d0_q.target == TARGET_ENGINE) | (d0_q.target == TARGET_GATHER));

  assign read_valid     = d0_valid_q & (d0_q.target == TARGET_ENGINE) & node_enable & answer_room;
  // A write to a busy target at its slot limit is held here, so that the
  // gather ring never waits on it and writes to other nodes go on.
  always_comb begin
    limit_hit = 1'b0;
    for (int b = 0; b < 4; b++) begin
      if (busy_limit_valid[b] && busy_limit_node[6*b +: 6] == d0_q.node) begin
        limit_hit = 1'b1;
      end
    end
  end

  assign gather_offer   = d0_valid_q & (d0_q.target == TARGET_GATHER) & node_enable;
  assign write_valid    = gather_offer & ~limit_hit;
  assign register_valid = d0_valid_q & (d0_q.target == TARGET_REGISTER) & (d0_q.write | locals_allowed);

  assign fire_engine   = read_valid & read_ready;
  assign fire_gather   = write_valid & write_ready;
  assign fire_register = register_valid & register_ready;
  assign fire_local    = d0_valid_q & ((d0_q.target == TARGET_LOCAL) | (remote_off & ~d0_q.write)) & locals_allowed;
  assign fire_drop     = d0_valid_q & remote_off & d0_q.write;
  assign fire_refuse   = gather_offer & ~(write_ready & ~limit_hit) & gather_stalled;
  assign dispatch      = fire_engine | fire_gather | fire_register | fire_local | fire_drop | fire_refuse;
  assign read_fired    = fire_engine | fire_local | (fire_register & ~d0_q.write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d0_valid_q <= 1'b0;
      d1_valid_q <= 1'b0;
    end else begin
      if (!d0_valid_q || dispatch) begin
        d0_valid_q <= d1_valid_q | enter;
        d1_valid_q <= d1_valid_q & enter;
      end else if (enter) begin
        d1_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!d0_valid_q || dispatch) begin
      d0_q <= d1_valid_q ? d1_q : decoded;
      if (d1_valid_q && enter) begin
        d1_q <= decoded;
      end
    end else if (enter) begin
      d1_q <= decoded;
    end
  end

  assign read_node          = d0_q.node;
  assign read_line_address  = d0_q.line_address;
  assign read_word          = d0_q.offset[3:0];
  assign read_prefetch      = d0_q.prefetch;
  assign read_strict        = d0_q.strict;

  assign write_node         = d0_q.node;
  assign write_line_address = d0_q.line_address;
  assign write_word         = d0_q.offset[3:0];
  assign write_be           = d0_q.be;
  assign write_data         = d0_q.data;
  assign write_gather       = d0_q.gather;
  assign write_strict       = d0_q.strict;

  // Gather stall limit
  // The count restarts whenever the gather can take the write at dispatch
  // and runs only while a write waits, for the gather or for a busy target. Once it reaches READ_WAIT / 2, every remote
  // write that meets a gather still unable to take it is refused at once, so
  // a register read queued behind seven such writes is still answered within
  // the bus hold time.
  assign gather_stalled = (gather_stall_q >= {1'b0, read_wait[15:1]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_stall_q <= '0;
    end else if (write_ready && !(gather_offer && limit_hit)) begin
      gather_stall_q <= '0;
    end else if (gather_offer && !gather_stalled) begin
      gather_stall_q <= gather_stall_q + 1'b1;
    end
  end

  assign snoop_valid        = fire_gather;
  assign snoop_node         = d0_q.node;
  assign snoop_line_address = d0_q.line_address;

  assign register_write      = d0_q.write;
  assign register_index      = d0_q.offset;
  assign register_write_data = d0_q.data;

  // --------------------------------------------------------------------------
  // Answers in order
  // --------------------------------------------------------------------------

  logic [2:0]  tag_queue [RESPONSE_DEPTH];
  logic [1:0]  tag_write_q;
  logic [1:0]  tag_read_q;
  logic        answer_valid_q;
  logic [36:0] answer_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write_q         <= '0;
      tag_read_q          <= '0;
      engine_reads_q      <= '0;
      answers_in_flight_q <= '0;
      answer_valid_q      <= 1'b0;
    end else begin
      if (fire_engine) begin
        tag_write_q <= tag_write_q + 1'b1;
      end
      if (read_answer_valid) begin
        tag_read_q <= tag_read_q + 1'b1;
      end
      engine_reads_q      <= engine_reads_q + 3'(fire_engine) - 3'(read_answer_valid);
      answers_in_flight_q <= answers_in_flight_q + 3'(read_fired) - 3'(answer_valid_q);
      answer_valid_q      <= read_answer_valid | fire_local | (fire_register & ~d0_q.write);
    end
  end

  always_ff @(posedge clk) begin
    if (fire_engine) begin
      tag_queue[tag_write_q] <= d0_q.tag;
    end
    if (read_answer_valid) begin
      answer_q <= {read_answer_data, read_answer_pending, read_answer_error, tag_queue[tag_read_q]};
    end else if (fire_register) begin
      answer_q <= {register_read_data, 2'b00, d0_q.tag};
    end else if (remote_off) begin
      answer_q <= {32'hFFFF_FFFF, 1'b0, 1'b1, d0_q.tag};
    end else begin
      answer_q <= {d0_q.data, 1'b0, d0_q.error, d0_q.tag};
    end
  end

  assign response_valid = answer_valid_q;
  assign response_entry = answer_q;

  // --------------------------------------------------------------------------
  // Status events and quiesce
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_pending_event   <= 1'b0;
      no_translation_event <= 1'b0;
      write_dropped_event  <= 1'b0;
    end else begin
      line_pending_event   <= read_answer_valid & read_answer_pending;
      no_translation_event <= (c_valid_q & decoded_miss) | (d0_valid_q & remote_off & dispatch);
      write_dropped_event  <= fire_refuse;
    end
  end

  // Lookups stop at the request, and the last one has landed when B and C
  // are empty
  assign quiet = quiesce_request & ~b_valid_q & ~c_valid_q;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Cycles the write at dispatch has waited for the gather
  logic [16:0] write_wait_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_wait_q <= '0;
    end else if (gather_offer && !dispatch) begin
      write_wait_q <= write_wait_q + 1'b1;
    end else begin
      write_wait_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      // An engine answer never meets a local answer
      assert (!(read_answer_valid && (fire_local || (fire_register && !d0_q.write))));
      // The engine answers only reads that it has accepted
      assert (!(read_answer_valid && engine_reads_q == 3'd0));
      // The decode queue never overflows
      assert (!(enter && d0_valid_q && d1_valid_q && !dispatch));
      // A remote write waits at most READ_WAIT / 2 cycles at dispatch
      assert (write_wait_q <= 17'(read_wait[15:1]));
    end
  end

endmodule
