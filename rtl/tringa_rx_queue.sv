// ============================================================================
// tringa_rx_queue.sv  Receive queue control with commit on good CRC
// ============================================================================

module tringa_rx_queue (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // Receiver side
  input  logic                   queue_word_valid,
  input  logic [31:0]            queue_word,
  input  logic                   queue_commit,
  input  logic                   queue_abort,
  output logic [9:0]             queue_room,

  // Register side
  output logic [9:0]             queue_count,
  output logic                   queue_head_valid,
  output logic [31:0]            queue_head_data,
  input  logic                   queue_pop,
  output logic                   request_read,
  output logic [2:0]             request_read_lines,

  // Memory BIST and quiesce
  input  tringa_pkg::bist_port_t bist_a,
  input  tringa_pkg::bist_port_t bist_b,
  output logic [31:0]            bist_a_read_data,
  output logic [31:0]            bist_b_read_data,
  input  logic                   quiesce_request,
  output logic                   quiet
);

  localparam int          WORDS        = 512;
  localparam int          POINTER_BITS = 10;
  localparam logic [9:0]  FULL_ROOM    = 10'(WORDS);

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  logic [POINTER_BITS-1:0] write_q;
  logic [POINTER_BITS-1:0] committed_q;
  logic [POINTER_BITS-1:0] read_q;
  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS-1:0] committed_next;
  logic [POINTER_BITS-1:0] read_next;
  logic [9:0]              room_q;
  logic [9:0]              count_q;
  logic                    store;
  logic                    pop;
  logic                    head_valid_q;

  // A word that finds the queue full is dropped
  assign store = queue_word_valid & (room_q != 10'd0);
  assign pop   = queue_pop & head_valid_q;

  // A packet becomes visible all at once on commit, and an abort rewinds to
  // the last commit, dropping any word offered in the same cycle
  always_comb begin
    write_next     = write_q + POINTER_BITS'(store);
    committed_next = committed_q;
    if (queue_abort) begin
      write_next = committed_q;
    end else if (queue_commit) begin
      committed_next = write_next;
    end
    read_next = read_q + POINTER_BITS'(pop);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q     <= '0;
      committed_q <= '0;
      read_q      <= '0;
      room_q      <= FULL_ROOM;
      count_q     <= '0;
    end else begin
      write_q     <= write_next;
      committed_q <= committed_next;
      read_q      <= read_next;
      room_q      <= FULL_ROOM - (write_next - read_next);
      count_q     <= committed_next - read_next;
    end
  end

  assign queue_room  = room_q;
  assign queue_count = count_q;

  // --------------------------------------------------------------------------
  // Head word prefetch
  // --------------------------------------------------------------------------

  logic fetch;
  logic fetch_pending_q;

  // The head word stays in the macro's output register until it is popped
  assign fetch = ~head_valid_q & ~fetch_pending_q & (committed_q != read_q) & ~quiesce_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pending_q <= 1'b0;
      head_valid_q    <= 1'b0;
    end else begin
      fetch_pending_q <= fetch;
      if (pop) begin
        head_valid_q <= 1'b0;
      end else if (fetch_pending_q) begin
        head_valid_q <= 1'b1;
      end
    end
  end

  assign queue_head_valid = head_valid_q;

  // --------------------------------------------------------------------------
  // Read requests taken whole by the host
  // --------------------------------------------------------------------------

  logic [4:0] entry_left_q;
  logic       entry_read_q;
  logic [2:0] entry_lines_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_left_q  <= '0;
      entry_read_q  <= 1'b0;
      entry_lines_q <= '0;
    end else if (pop) begin
      if (entry_left_q == '0) begin
        entry_left_q  <= queue_head_data[4:0];
        entry_read_q  <= queue_head_data[31:28] == tringa_pkg::CMD_READ_REQUEST;
        entry_lines_q <= 3'(queue_head_data[13:12]) + 3'd1;
      end else begin
        entry_left_q <= entry_left_q - 5'd1;
      end
    end
  end

  assign request_read       = pop && entry_read_q && entry_left_q == 5'd1;
  assign request_read_lines = entry_lines_q;

  // --------------------------------------------------------------------------
  // Receive queue SRAM
  // --------------------------------------------------------------------------

  logic [31:0] unused_read_data;

  tringa_sram_2p #(.WORDS(WORDS), .BITS(32)) u_queue (
    .clk              (clk),
    .test_mode        (test_mode),
    .a_enable         (store),
    .a_write          (1'b1),
    .a_address        (write_q[8:0]),
    .a_write_data     (queue_word),
    .a_write_mask     ('1),
    .a_read_data      (unused_read_data),
    .b_enable         (fetch),
    .b_write          (1'b0),
    .b_address        (read_q[8:0]),
    .b_write_data     ('0),
    .b_write_mask     ('0),
    .b_read_data      (queue_head_data),
    .bist_a           (bist_a),
    .bist_b           (bist_b),
    .bist_a_read_data (bist_a_read_data),
    .bist_b_read_data (bist_b_read_data)
  );

  // --------------------------------------------------------------------------
  // Quiesce
  // --------------------------------------------------------------------------

  assign quiet = quiesce_request & ~fetch_pending_q & ~queue_word_valid;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      // The receiver checks room before it starts a packet
      assert (!(queue_word_valid && room_q == 10'd0));
      assert (!(queue_commit && queue_abort));
      // Only a word that is ready is popped
      assert (!(queue_pop && !head_valid_q));
    end
  end

endmodule
