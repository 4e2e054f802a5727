// ============================================================================
// tringa_read_engine.sv  Stream trackers, line buffers and remote line reads
// ============================================================================

module tringa_read_engine
  import tringa_pkg::*;
#(
  parameter int STREAMS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_enable,

  // Register values and status
  input  logic [11:0] read_wait,
  output logic        line_pending_set,

  // Reads from the window decoder
  input  logic        read_valid,
  output logic        read_ready,
  input  logic [5:0]  read_node,
  input  logic [25:0] read_line_address,
  input  logic [3:0]  read_word,
  input  logic        read_prefetch,
  input  logic        read_strict,

  output logic        read_answer_valid,
  output logic [31:0] read_answer_data,
  output logic        read_answer_pending,
  output logic        read_answer_error,

  // Remote writes seen by the window decoder
  input  logic        snoop_valid,
  input  logic [5:0]  snoop_node,
  input  logic [25:0] snoop_line_address,

  // Flush of gathered writes
  output logic        flush_valid,
  output logic [5:0]  flush_node,
  output logic [25:0] flush_line_address,
  output logic        flush_strict,
  input  logic        flush_done,

  // Read requests to the transmitter
  output logic        read_request_valid,
  input  logic        read_request_ready,
  output logic [5:0]  read_request_node,
  output logic [25:0] read_request_line_address,
  output logic [1:0]  read_request_count,
  output logic [3:0]  read_request_tag,
  output logic        read_request_strict,

  input  logic        request_lost_valid,
  input  logic [3:0]  request_lost_tag,
  input  logic        request_stored_valid,
  input  logic [3:0]  request_stored_tag,

  // Pair restarts in the transmitter
  input  logic        pair_restart_valid,
  input  logic [5:0]  pair_restart_node,

  // Read responses from the receiver
  input  logic        response_valid,
  input  logic [5:0]  response_source,
  input  logic        response_old,
  input  logic [3:0]  response_tag,
  input  logic [1:0]  response_line,
  input  logic [3:0]  response_word,
  input  logic [31:0] response_data,

  input  logic        response_end_valid,
  input  logic [5:0]  response_end_source,
  input  logic        response_end_old,
  input  logic [3:0]  response_end_tag,
  input  logic [1:0]  response_end_line,
  input  logic        response_end_crc_good,

  // Memory BIST
  input  bist_port_t  line_buffer0_bist_a,
  input  bist_port_t  line_buffer0_bist_b,
  output logic [31:0] line_buffer0_bist_a_read_data,
  output logic [31:0] line_buffer0_bist_b_read_data,
  input  bist_port_t  line_buffer1_bist_a,
  input  bist_port_t  line_buffer1_bist_b,
  output logic [31:0] line_buffer1_bist_a_read_data,
  output logic [31:0] line_buffer1_bist_b_read_data,

  input  logic        quiesce_request,
  output logic        quiet
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int SLOTS        = (STREAMS <= 8) ? 4 : 2;
  localparam int SLOT_BITS    = (SLOTS == 4) ? 2 : 1;
  localparam int LINES        = STREAMS * SLOTS;
  localparam int LINE_BITS    = 5;
  localparam int TRACKER_BITS = 4;
  localparam int FIRST_HALF   = (STREAMS + 1) / 2;
  localparam int GROUP_BITS   = 26 - SLOT_BITS;
  localparam int PAGE_GROUPS  = 10 - SLOT_BITS;
  localparam int PAIRS        = STREAMS * (STREAMS - 1) / 2;

  typedef enum logic [1:0] {
    SLOT_EMPTY,
    SLOT_FILLING,
    SLOT_READY
  } slot_state_t;

  typedef enum logic [1:0] {
    KIND_NEW,
    KIND_STREAM,
    KIND_REVERSE
  } demand_kind_t;

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_COMPARE,
    READ_CHECK_MATCH,
    READ_CHECK_SLOT,
    READ_DEMAND,
    READ_DEMAND_WAIT
  } read_state_t;

  typedef enum logic [2:0] {
    REQUEST_IDLE,
    REQUEST_CHOOSE,
    REQUEST_LOAD,
    REQUEST_PLAN,
    REQUEST_COMMIT,
    REQUEST_FLUSH,
    REQUEST_ISSUE
  } request_state_t;

  // Line buffer placement: trackers below FIRST_HALF use buffer 0
  function automatic logic line_buffer_of(input logic [LINE_BITS-1:0] line_index);
    return (int'(line_index) >> SLOT_BITS) >= FIRST_HALF;
  endfunction

  function automatic logic [3:0] buffer_line_of(input logic [LINE_BITS-1:0] line_index);
    int tracker;
    int local_tracker;
    tracker       = int'(line_index) >> SLOT_BITS;
    local_tracker = (tracker >= FIRST_HALF) ? tracker - FIRST_HALF : tracker;
    return 4'(local_tracker * SLOTS + (int'(line_index) % SLOTS));
  endfunction

  function automatic logic [LINE_BITS-1:0] line_index_of(input logic [TRACKER_BITS-1:0] tracker,
                                                        input logic [SLOT_BITS-1:0] slot);
    return LINE_BITS'(int'(tracker) * SLOTS + int'(slot));
  endfunction

  // Pairwise recency, pair (i, j) with i < j set when i is older
  function automatic int pair_index(input int first, input int second);
    return first * STREAMS - first * (first + 1) / 2 + (second - first - 1);
  endfunction

  function automatic logic [LINE_BITS-1:0] first_line_set(input logic [LINES-1:0] vector);
    logic [LINE_BITS-1:0] index;
    index = '0;
    for (int line = LINES - 1; line >= 0; line--) begin
      if (vector[line]) begin
        index = LINE_BITS'(line);
      end
    end
    return index;
  endfunction

  function automatic logic [TRACKER_BITS-1:0] first_tracker_set(input logic [STREAMS-1:0] vector);
    logic [TRACKER_BITS-1:0] index;
    index = '0;
    for (int tracker = STREAMS - 1; tracker >= 0; tracker--) begin
      if (vector[tracker]) begin
        index = TRACKER_BITS'(tracker);
      end
    end
    return index;
  endfunction

  // ==========================================================================
  // Tracker and line slot state
  // ==========================================================================

  slot_state_t          slot_state     [LINES];
  logic                 slot_discard   [LINES];
  logic                 slot_notify    [LINES];
  logic [15:0]          slot_returned  [LINES];

  logic                 tracker_valid       [STREAMS];
  logic [5:0]           tracker_node        [STREAMS];
  logic                 tracker_down        [STREAMS];
  logic                 tracker_prefetch    [STREAMS];
  logic                 tracker_at_end      [STREAMS];
  logic [25:0]          tracker_next_line   [STREAMS];
  logic [25:0]          tracker_behind_line [STREAMS];
  logic [GROUP_BITS-1:0] tracker_group      [STREAMS];
  logic [SLOT_BITS-1:0] tracker_first_low   [STREAMS];

  logic [PAIRS-1:0]     lru_older;

  logic [LINES-1:0]     slot_is_empty;
  logic [LINES-1:0]     slot_is_filling;
  logic [LINES-1:0]     slot_is_ready;
  logic [LINES-1:0]     slot_is_discarded;
  logic [LINES-1:0]     slot_is_notified;
  logic [STREAMS-1:0]   tracker_outstanding;

  logic [STREAMS-1:0]   tracker_stored;
  logic [STREAMS-1:0]   tracker_restarted;
  logic [3:0]           request_tag;
  logic [3:0]           lost_tag_in;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      slot_is_empty[line]     = slot_state[line] == SLOT_EMPTY;
      slot_is_filling[line]   = slot_state[line] == SLOT_FILLING;
      slot_is_ready[line]     = slot_state[line] == SLOT_READY;
      slot_is_discarded[line] = slot_discard[line];
      slot_is_notified[line]  = slot_notify[line];
    end
    for (int tracker = 0; tracker < STREAMS; tracker++) begin
      tracker_outstanding[tracker] = |slot_is_filling[tracker*SLOTS +: SLOTS];
    end
  end

  // ==========================================================================
  // Current read
  // ==========================================================================

  read_state_t                read_state;
  logic [5:0]                 current_node;
  logic [25:0]                current_line;
  logic [3:0]                 current_word;
  logic                       current_prefetch;
  logic                       current_strict;
  logic [11:0]                wait_timer;
  logic                       wait_expired;
  logic                       waited_valid;
  logic [TRACKER_BITS-1:0]    waited_tracker;
  logic                       waited_lost;

  logic                       read_accept;

  demand_kind_t               demand_kind;
  logic [TRACKER_BITS-1:0]    demand_tracker;
  logic                       demand_taken;
  logic                       demand_finished;

  logic                       record_valid;
  logic                       record_busy;

  assign read_ready   = (read_state == READ_IDLE) & ~quiesce_request & ~record_busy;
  assign read_accept  = read_valid & read_ready;
  assign wait_expired = wait_timer == '0;

  // ==========================================================================
  // All-tracker compare, one registered cycle
  // ==========================================================================

  // A snoop always takes the compare in the cycle after it arrives, and a
  // read retries in the next free cycle.
  logic                 snoop_held;
  logic [5:0]           snoop_held_node;
  logic [25:0]          snoop_held_line;

  logic                 compare_active;
  logic                 compare_snoop;
  logic [5:0]           compare_node;
  logic [25:0]          compare_line;
  logic [STREAMS-1:0]   compare_node_equal;
  logic [STREAMS-1:0]   compare_group_hit;
  logic [LINES-1:0]     compare_slot_hit;
  logic [STREAMS-1:0]   compare_stream_hit;
  logic [STREAMS-1:0]   compare_reverse_hit;

  logic                 match_valid;
  logic                 match_snoop;
  logic [LINES-1:0]     match_slot;
  logic [STREAMS-1:0]   match_stream;
  logic [STREAMS-1:0]   match_reverse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snoop_held      <= 1'b0;
      snoop_held_node <= '0;
      snoop_held_line <= '0;
    end else begin
      snoop_held <= snoop_valid;
      if (snoop_valid) begin
        snoop_held_node <= snoop_node;
        snoop_held_line <= snoop_line_address;
      end
    end
  end

  // The request engine uses the compare for its plan in a cycle that no
  // snoop or read takes. The match registers then keep their value.
  logic                 plan_compare;
  logic [5:0]           plan_node;
  logic [25:0]          plan_line;

  assign compare_snoop  = snoop_held;
  assign compare_active = snoop_held | (read_state == READ_COMPARE);
  assign compare_node   = snoop_held ? snoop_held_node : (plan_compare ? plan_node : current_node);
  assign compare_line   = snoop_held ? snoop_held_line : (plan_compare ? plan_line : current_line);

  always_comb begin
    for (int tracker = 0; tracker < STREAMS; tracker++) begin
      logic [SLOT_BITS-1:0] offset;
      compare_node_equal[tracker]  = tracker_valid[tracker] & (tracker_node[tracker] == compare_node);
      compare_stream_hit[tracker]  = compare_node_equal[tracker] & (tracker_next_line[tracker] == compare_line);
      compare_reverse_hit[tracker] = compare_node_equal[tracker] & (tracker_behind_line[tracker] == compare_line);
      compare_group_hit[tracker]   = compare_node_equal[tracker] & (tracker_group[tracker] == compare_line[25:SLOT_BITS]);
      offset = compare_line[SLOT_BITS-1:0] - tracker_first_low[tracker];
      for (int slot = 0; slot < SLOTS; slot++) begin
        compare_slot_hit[tracker*SLOTS + slot] = compare_group_hit[tracker]
                                               & ~slot_is_empty[tracker*SLOTS + slot]
                                               & (int'(offset) == slot);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_valid   <= 1'b0;
      match_snoop   <= 1'b0;
      match_slot    <= '0;
      match_stream  <= '0;
      match_reverse <= '0;
    end else begin
      match_valid <= compare_active;
      match_snoop <= compare_snoop;
      if (compare_active) begin
        match_slot    <= compare_slot_hit;
        match_stream  <= compare_stream_hit;
        match_reverse <= compare_reverse_hit;
      end
    end
  end

  // ==========================================================================
  // Read decision
  // ==========================================================================

  // First check cycle: qualify the match with the slot state of this cycle
  logic [LINES-1:0]         check_match;
  logic                     check_ready_any;
  logic [LINE_BITS-1:0]     check_ready_index;
  logic                     check_filling_any;
  logic [LINE_BITS-1:0]     check_filling_index;
  logic                     check_stream_any;
  logic [TRACKER_BITS-1:0]  check_stream_index;
  logic                     check_reverse_any;
  logic [TRACKER_BITS-1:0]  check_reverse_index;

  logic [LINES-1:0]         ready_vector;
  logic [LINES-1:0]         filling_vector;

  assign ready_vector   = match_slot & slot_is_ready;
  assign filling_vector = match_slot & slot_is_filling & ~slot_is_discarded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_match         <= '0;
      check_ready_any     <= 1'b0;
      check_ready_index   <= '0;
      check_filling_any   <= 1'b0;
      check_filling_index <= '0;
      check_stream_any    <= 1'b0;
      check_stream_index  <= '0;
      check_reverse_any   <= 1'b0;
      check_reverse_index <= '0;
    end else if (read_state == READ_CHECK_MATCH) begin
      check_match         <= match_slot;
      check_ready_any     <= |ready_vector;
      check_ready_index   <= first_line_set(ready_vector);
      check_filling_any   <= |filling_vector;
      check_filling_index <= first_line_set(filling_vector);
      check_stream_any    <= |match_stream;
      check_stream_index  <= first_tracker_set(match_stream);
      check_reverse_any   <= |match_reverse;
      check_reverse_index <= first_tracker_set(match_reverse);
    end
  end

  // Second check cycle: serve, wait, invalidate or demand
  logic                     serve_ready;
  logic                     serve_returned;
  logic                     serve_now;
  logic                     serve_free;
  logic [15:0]              word_select;
  logic                     read_invalidate;
  logic                     answer_lost;
  logic                     answer_pending;
  logic                     notify_now;
  logic                     go_demand;

  assign word_select    = 16'b1 << current_word;
  assign serve_ready    = check_ready_any & (slot_state[check_ready_index] == SLOT_READY);
  assign serve_returned = slot_returned[check_ready_index][current_word];
  assign serve_now      = (read_state == READ_CHECK_SLOT) & serve_ready & ~serve_returned;
  assign serve_free     = ~current_prefetch | (&(slot_returned[check_ready_index] | word_select));

  // A word that was already returned is never returned again: every copy of
  // the line is dropped and the line is fetched anew.
  assign read_invalidate = (read_state == READ_CHECK_SLOT) & serve_ready & serve_returned;

  always_comb begin
    answer_lost    = 1'b0;
    answer_pending = 1'b0;
    notify_now     = 1'b0;
    go_demand      = 1'b0;
    if (read_state == READ_CHECK_SLOT && !serve_ready) begin
      if (waited_lost) begin
        answer_lost = 1'b1;
      end else if (check_filling_any) begin
        answer_pending = wait_expired;
        notify_now     = wait_expired;
      end else if (wait_expired) begin
        answer_pending = 1'b1;
      end else begin
        go_demand = 1'b1;
      end
    end
    if (read_state == READ_DEMAND && wait_expired && !demand_taken) begin
      answer_pending = 1'b1;
    end
  end

  // One line whose read was answered pending before its request. A further
  // such read finds the record full and is only answered pending, and the
  // host repeats it on the LINE_ARRIVED that the recorded line sets.
  logic                     record_set;
  logic                     record_clear;
  logic [5:0]               record_node;
  logic [25:0]              record_line;
  logic                     record_strict;

  assign record_set = answer_pending & ~notify_now & ~record_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else if (record_set) begin
      record_valid <= 1'b1;
    end else if (record_clear) begin
      record_valid <= 1'b0;
    end
  end

  logic                     record_clock;

  tringa_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_set),
    .test_enable (scan_enable),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock) begin
    record_node   <= current_node;
    record_line   <= current_line;
    record_strict <= current_strict;
  end

  // ==========================================================================
  // Read state machine
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state       <= READ_IDLE;
      current_node     <= '0;
      current_line     <= '0;
      current_word     <= '0;
      current_prefetch <= 1'b0;
      current_strict   <= 1'b0;
      wait_timer       <= '0;
      waited_valid     <= 1'b0;
      waited_tracker   <= '0;
      waited_lost      <= 1'b0;
      demand_kind      <= KIND_NEW;
      demand_tracker   <= '0;
    end else begin
      if (read_state != READ_IDLE && !wait_expired) begin
        wait_timer <= wait_timer - 12'd1;
      end

      if (waited_valid && ((request_lost_valid && lost_tag_in == waited_tracker) ||
                           tracker_restarted[waited_tracker])) begin
        waited_lost <= 1'b1;
      end

      case (read_state)
        READ_IDLE: begin
          if (read_accept) begin
            read_state       <= READ_COMPARE;
            current_node     <= read_node;
            current_line     <= read_line_address;
            current_word     <= read_word;
            current_prefetch <= read_prefetch & ~read_strict;
            current_strict   <= read_strict;
            wait_timer       <= read_wait;
            waited_valid     <= 1'b0;
            waited_lost      <= 1'b0;
          end
        end

        READ_COMPARE: begin
          if (!snoop_held) begin
            read_state <= READ_CHECK_MATCH;
          end
        end

        READ_CHECK_MATCH: begin
          read_state <= READ_CHECK_SLOT;
        end

        READ_CHECK_SLOT: begin
          if (serve_now || answer_lost || answer_pending) begin
            read_state <= READ_IDLE;
          end else if (go_demand) begin
            read_state <= READ_DEMAND;
            if (current_prefetch && check_stream_any) begin
              demand_kind    <= KIND_STREAM;
              demand_tracker <= check_stream_index;
            end else if (current_prefetch && check_reverse_any) begin
              demand_kind    <= KIND_REVERSE;
              demand_tracker <= check_reverse_index;
            end else begin
              demand_kind    <= KIND_NEW;
              demand_tracker <= '0;
            end
          end else begin
            read_state <= READ_COMPARE;
            if (check_filling_any) begin
              waited_valid   <= 1'b1;
              waited_tracker <= TRACKER_BITS'(int'(check_filling_index) / SLOTS);
            end
          end
        end

        READ_DEMAND: begin
          if (demand_taken) begin
            read_state <= READ_DEMAND_WAIT;
          end else if (answer_pending) begin
            read_state <= READ_IDLE;
          end
        end

        READ_DEMAND_WAIT: begin
          if (demand_finished) begin
            read_state <= READ_COMPARE;
          end
        end

        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Answers
  // ==========================================================================

  // The line buffer read is issued at the end of the second check cycle, its
  // data leave the wrapper two cycles later and the answer register follows.
  logic                     port_b_enable [2];
  logic [7:0]               port_b_address;
  logic [2:0]               answer_stage_valid;
  logic [2:0]               answer_stage_data;
  logic [2:0]               answer_stage_error;
  logic [2:0]               answer_stage_buffer;
  logic [31:0]              line_buffer_read_data [2];
  logic                     serve_buffer;

  assign serve_buffer = line_buffer_of(check_ready_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_b_enable[0]    <= 1'b0;
      port_b_enable[1]    <= 1'b0;
      port_b_address      <= '0;
      answer_stage_valid  <= '0;
      answer_stage_data   <= '0;
      answer_stage_error  <= '0;
      answer_stage_buffer <= '0;
      read_answer_valid   <= 1'b0;
      read_answer_data    <= '0;
      read_answer_pending <= 1'b0;
      read_answer_error   <= 1'b0;
    end else begin
      port_b_enable[0] <= serve_now & ~serve_buffer;
      port_b_enable[1] <= serve_now & serve_buffer;
      if (serve_now) begin
        port_b_address <= {buffer_line_of(check_ready_index), current_word};
      end

      answer_stage_valid  <= {answer_stage_valid[1:0], serve_now | answer_lost | answer_pending};
      answer_stage_data   <= {answer_stage_data[1:0], serve_now};
      answer_stage_error  <= {answer_stage_error[1:0], answer_lost};
      answer_stage_buffer <= {answer_stage_buffer[1:0], serve_buffer};

      read_answer_valid <= answer_stage_valid[2];
      if (answer_stage_valid[2]) begin
        read_answer_pending <= ~answer_stage_data[2] & ~answer_stage_error[2];
        read_answer_error   <= answer_stage_error[2];
        if (answer_stage_data[2]) begin
          read_answer_data <= line_buffer_read_data[answer_stage_buffer[2]];
        end else begin
          read_answer_data <= '1;
        end
      end
    end
  end

  // ==========================================================================
  // Request engine: tracker choice, slot plan, flush and issue
  // ==========================================================================

  request_state_t           request_state;
  logic                     request_demand;
  logic                     request_record;
  logic                     record_start;
  logic                     commit_now;
  logic                     prefetch_end;
  logic [TRACKER_BITS-1:0]  request_tracker;
  logic [STREAMS-1:0]       prefetch_candidate;
  logic [TRACKER_BITS-1:0]  prefetch_pointer;
  logic [STREAMS-1:0]       prefetch_after_pointer;
  logic                     prefetch_any;
  logic [TRACKER_BITS-1:0]  prefetch_choice;
  logic [STREAMS-1:0]       lru_eligible;
  logic [STREAMS-1:0]       lru_pick;
  logic                     choose_ok;
  logic [TRACKER_BITS-1:0]  choose_tracker;

  assign demand_taken = (request_state == REQUEST_IDLE) & (read_state == READ_DEMAND) & ~quiesce_request;

  // The recorded line is served only while no read is in progress, and reads
  // wait until its request is committed, so that the commit never meets a
  // served word or a move of the recency order.
  assign record_start = (request_state == REQUEST_IDLE)
                      & record_valid
                      & (read_state == READ_IDLE)
                      & ~read_valid
                      & (|lru_eligible)
                      & ~quiesce_request;
  assign record_busy  = request_record
                      & (request_state != REQUEST_IDLE)
                      & (request_state != REQUEST_FLUSH)
                      & (request_state != REQUEST_ISSUE);

  // Prefetch candidates: idle prefetching trackers with every slot empty.
  // A tracker's next line always starts a group in its direction, so the
  // next group needs every slot.
  logic [STREAMS-1:0]       prefetch_ready;

  always_comb begin
    for (int tracker = 0; tracker < STREAMS; tracker++) begin
      prefetch_ready[tracker] = tracker_valid[tracker]
                              & tracker_prefetch[tracker]
                              & ~tracker_at_end[tracker]
                              & (&slot_is_empty[tracker*SLOTS +: SLOTS]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_candidate <= '0;
    end else begin
      for (int tracker = 0; tracker < STREAMS; tracker++) begin
        prefetch_candidate[tracker] <= prefetch_ready[tracker] & ~(prefetch_end && int'(request_tracker) == tracker);
      end
    end
  end

  always_comb begin
    for (int tracker = 0; tracker < STREAMS; tracker++) begin
      prefetch_after_pointer[tracker] = prefetch_candidate[tracker] & (tracker >= int'(prefetch_pointer));
    end
    prefetch_any    = |prefetch_candidate;
    prefetch_choice = (|prefetch_after_pointer) ? first_tracker_set(prefetch_after_pointer)
                                                : first_tracker_set(prefetch_candidate);
  end

  // Least recently used among the trackers without an outstanding request
  always_comb begin
    lru_eligible = ~tracker_outstanding;
    for (int tracker = 0; tracker < STREAMS; tracker++) begin
      lru_pick[tracker] = lru_eligible[tracker];
      for (int other = 0; other < STREAMS; other++) begin
        if (other < tracker) begin
          if (lru_eligible[other] && lru_older[pair_index(other, tracker)]) begin
            lru_pick[tracker] = 1'b0;
          end
        end else if (other > tracker) begin
          if (lru_eligible[other] && !lru_older[pair_index(tracker, other)]) begin
            lru_pick[tracker] = 1'b0;
          end
        end
      end
    end

    if (demand_kind == KIND_NEW || request_record) begin
      choose_ok      = |lru_pick;
      choose_tracker = first_tracker_set(lru_pick);
    end else begin
      choose_ok      = ~tracker_outstanding[demand_tracker];
      choose_tracker = demand_tracker;
    end
  end

  // Fields of the chosen tracker, registered ahead of the plan arithmetic
  logic [25:0]                load_base;
  logic                       load_down;
  logic                       load_more;
  logic [5:0]                 load_node;
  logic                       load_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_base        <= '0;
      load_down        <= 1'b0;
      load_more        <= 1'b0;
      load_node        <= '0;
      load_empty       <= 1'b0;
    end else if (request_state == REQUEST_LOAD) begin
      if (request_record) begin
        load_base <= record_line;
        load_more <= 1'b0;
        load_node <= record_node;
        load_down <= 1'b0;
      end else if (request_demand) begin
        load_base <= current_line;
        load_more <= current_prefetch;
        load_node <= current_node;
        case (demand_kind)
          KIND_STREAM:  load_down <= tracker_down[request_tracker];
          KIND_REVERSE: load_down <= ~tracker_down[request_tracker];
          default:      load_down <= 1'b0;
        endcase
      end else begin
        load_base <= tracker_next_line[request_tracker];
        load_more <= 1'b1;
        load_node <= tracker_node[request_tracker];
        load_down <= tracker_down[request_tracker];
      end
      load_empty       <= &slot_is_empty[int'(request_tracker) * SLOTS +: SLOTS];
    end
  end

  // Slots of the trackers other than the chosen one that hold or await a
  // line. A slot whose fill is to be discarded does not count.
  logic [LINES-1:0]           slot_taken;
  logic                       line_taken;
  logic                       group_shared;

  assign plan_compare = (request_state == REQUEST_PLAN) & (read_state != READ_COMPARE) & ~snoop_held;
  assign plan_node    = load_node;
  assign plan_line    = load_base;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      slot_taken[line] = ~slot_is_empty[line]
                       & ~(slot_is_filling[line] & slot_is_discarded[line])
                       & (int'(request_tracker) != line / SLOTS);
    end
    line_taken   = |(compare_slot_hit & slot_taken);
    group_shared = 1'b0;
    for (int tracker = 0; tracker < STREAMS; tracker++) begin
      group_shared = group_shared | (compare_group_hit[tracker] & (|slot_taken[tracker*SLOTS +: SLOTS]));
    end
  end

  // Plan of the request for the chosen tracker. Slot k of the tracker takes
  // line k of the request, so a slot's line follows from the tracker's group
  // and first low bits. A request into a group that another tracker uses
  // fetches its first line alone, so that a line is held or pending in one
  // slot at most.
  logic [SLOT_BITS-1:0]       plan_low;
  logic [GROUP_BITS-1:0]      plan_group;
  logic [GROUP_BITS-1:0]      plan_next_group;
  logic [SLOT_BITS-1:0]       plan_first_low;
  logic [1:0]                 plan_count;
  logic [SLOTS-1:0]           plan_fill;
  logic                       plan_blocked;
  logic                       plan_ok;

  always_comb begin
    plan_low        = load_base[SLOT_BITS-1:0];
    plan_group      = load_base[25:SLOT_BITS];
    plan_next_group = load_down ? plan_group - 1'b1 : plan_group + 1'b1;

    if (!load_more || group_shared) begin
      plan_first_low = plan_low;
      plan_count     = 2'd0;
    end else if (!load_down) begin
      plan_first_low = plan_low;
      plan_count     = 2'(SLOTS - 1) - 2'(plan_low);
    end else begin
      plan_first_low = '0;
      plan_count     = 2'(plan_low);
    end

    for (int slot = 0; slot < SLOTS; slot++) begin
      plan_fill[slot] = slot <= int'(plan_count);
    end

    // A demand takes every slot of its tracker; a prefetch needs them empty
    plan_blocked = line_taken;
    plan_ok      = ~plan_blocked & (request_demand | load_empty);
  end

  // A prefetch whose first line another tracker has ends its stream, and
  // the tracker is released without a request
  assign prefetch_end = plan_compare & ~request_demand & load_empty & plan_blocked;

  // A recorded line that another tracker has needs no request. A pending
  // copy is marked to raise LINE_ARRIVED when it lands, and a held copy
  // raises it at once.
  logic                       record_served;
  logic [LINES-1:0]           record_notify_vector;
  logic                       record_arrived;

  assign record_served        = plan_compare & request_record & plan_blocked;
  assign record_notify_vector = {LINES{record_served}} & compare_slot_hit & slot_is_filling & ~slot_is_discarded;
  assign record_arrived       = record_served & (|(compare_slot_hit & slot_is_ready));
  assign record_clear         = plan_compare & request_record;

  // Registered plan, written into the tracker in the commit cycle
  logic [GROUP_BITS-1:0]      commit_group;
  logic [SLOTS-1:0]           commit_fill;
  logic [SLOT_BITS-1:0]       commit_first_low;
  logic                       commit_down;
  logic                       commit_prefetch;
  logic                       commit_at_end;
  logic [25:0]                commit_next_line;
  logic [25:0]                commit_behind_line;
  logic [5:0]                 commit_node;
  logic [25:0]                commit_first_line;
  logic [1:0]                 commit_count;
  logic                       commit_strict;

  assign commit_now      = request_state == REQUEST_COMMIT;
  assign demand_finished = ~request_record
                         & ((request_state == REQUEST_CHOOSE && !choose_ok)
                          | (plan_compare && request_demand && !plan_ok)
                          | (commit_now && request_demand));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_state       <= REQUEST_IDLE;
      request_demand      <= 1'b0;
      request_record      <= 1'b0;
      request_tracker     <= '0;
      prefetch_pointer    <= '0;
      commit_group        <= '0;
      commit_fill         <= '0;
      commit_down         <= 1'b0;
      commit_prefetch     <= 1'b0;
      commit_at_end       <= 1'b0;
      commit_next_line    <= '0;
      commit_behind_line  <= '0;
      commit_node         <= '0;
      commit_first_line   <= '0;
      commit_count        <= '0;
      commit_first_low    <= '0;
      commit_strict       <= 1'b0;
      flush_valid               <= 1'b0;
      read_request_valid        <= 1'b0;
    end else begin
      case (request_state)
        REQUEST_IDLE: begin
          if (demand_taken) begin
            request_state  <= REQUEST_CHOOSE;
            request_demand <= 1'b1;
            request_record <= 1'b0;
          end else if (record_start) begin
            request_state  <= REQUEST_CHOOSE;
            request_demand <= 1'b1;
            request_record <= 1'b1;
          end else if (prefetch_any && !quiesce_request) begin
            request_state    <= REQUEST_LOAD;
            request_demand   <= 1'b0;
            request_record   <= 1'b0;
            request_tracker  <= prefetch_choice;
            prefetch_pointer <= (int'(prefetch_choice) == STREAMS - 1) ? '0 : prefetch_choice + 1'b1;
          end
        end

        REQUEST_CHOOSE: begin
          request_tracker <= choose_tracker;
          request_state   <= choose_ok ? REQUEST_LOAD : REQUEST_IDLE;
        end

        REQUEST_LOAD: begin
          request_state <= REQUEST_PLAN;
        end

        REQUEST_PLAN: begin
          if (plan_compare) begin
            request_state      <= plan_ok ? REQUEST_COMMIT : REQUEST_IDLE;
            commit_group       <= plan_group;
            commit_fill        <= plan_fill;
            commit_first_low   <= plan_first_low;
            commit_down        <= load_down;
            commit_prefetch    <= load_more;
            commit_at_end      <= load_down ? (plan_group[PAGE_GROUPS-1:0] == '0)
                                            : (&plan_group[PAGE_GROUPS-1:0]);
            commit_next_line   <= {plan_next_group, {SLOT_BITS{load_down}}};
            commit_behind_line <= load_down ? load_base + 26'd1 : load_base - 26'd1;
            commit_node        <= load_node;
            commit_first_line  <= {plan_group, plan_first_low};
            commit_count       <= plan_count;
            commit_strict      <= request_record ? record_strict : (request_demand & current_strict);
          end
        end

        REQUEST_COMMIT: begin
          request_state <= REQUEST_FLUSH;
          flush_valid   <= 1'b1;
        end

        REQUEST_FLUSH: begin
          if (flush_done) begin
            request_state      <= REQUEST_ISSUE;
            flush_valid        <= 1'b0;
            read_request_valid <= 1'b1;
          end
        end

        REQUEST_ISSUE: begin
          if (read_request_ready) begin
            request_state      <= REQUEST_IDLE;
            read_request_valid <= 1'b0;
          end
        end

        default: begin
          request_state <= REQUEST_IDLE;
        end
      endcase
    end
  end

  assign flush_node                = commit_node;
  assign flush_line_address        = commit_first_line;
  assign flush_strict              = commit_strict;
  assign read_request_node         = commit_node;
  assign read_request_line_address = commit_first_line;
  assign read_request_count        = commit_count;
  assign read_request_tag          = request_tag;
  assign read_request_strict       = commit_strict;

  // ==========================================================================
  // Requests in retry store 0
  // ==========================================================================

  // A pair restart ends every request to that node that has reached retry
  // store 0, because the peer answers such a request with OLD set or not at
  // all. A request that reaches the store after the restart goes out as new.
  assign request_tag = request_tracker;
  assign lost_tag_in = request_lost_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracker_stored <= '0;
    end else begin
      for (int tracker = 0; tracker < STREAMS; tracker++) begin
        if (commit_now && int'(request_tracker) == tracker) begin
          tracker_stored[tracker] <= 1'b0;
        end else if (request_stored_valid && int'(request_stored_tag) == tracker) begin
          tracker_stored[tracker] <= 1'b1;
        end
      end
    end
  end

  // A tracker that commits in the cycle of a restart holds its new request
  // after it, which retry store 0 has not taken
  always_comb begin
    for (int tracker = 0; tracker < STREAMS; tracker++) begin
      tracker_restarted[tracker] = pair_restart_valid & tracker_stored[tracker]
                                 & ~(commit_now & (int'(request_tracker) == tracker))
                                 & (tracker_node[tracker] == pair_restart_node);
    end
  end

  // ==========================================================================
  // Tracker fields and recency
  // ==========================================================================

  logic                     touch_valid;
  logic [TRACKER_BITS-1:0]  touch_tracker;

  assign touch_valid   = serve_now | (commit_now & request_demand);
  assign touch_tracker = serve_now ? TRACKER_BITS'(int'(check_ready_index) / SLOTS) : request_tracker;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tracker = 0; tracker < STREAMS; tracker++) begin
        tracker_valid[tracker] <= 1'b0;
      end
    end else if (commit_now) begin
      tracker_valid[request_tracker] <= 1'b1;
    end else if (prefetch_end) begin
      tracker_valid[request_tracker] <= 1'b0;
    end
  end

  // Tracker rows are clocked only when a request for them is committed
  for (genvar tracker = 0; tracker < STREAMS; tracker++) begin : g_tracker
    logic                 commit_clock;
    logic                 demand_clock;
    logic [5:0]           row_node;
    logic                 row_down;
    logic                 row_at_end;
    logic [25:0]          row_next_line;
    logic [GROUP_BITS-1:0] row_group;
    logic [SLOT_BITS-1:0] row_first_low;
    logic                 row_prefetch;
    logic [25:0]          row_behind_line;

    tringa_clock_gate u_commit_gate (
      .clk         (clk),
      .enable      (commit_now && int'(request_tracker) == tracker),
      .test_enable (scan_enable),
      .gated_clk   (commit_clock)
    );

    tringa_clock_gate u_demand_gate (
      .clk         (clk),
      .enable      (commit_now && request_demand && int'(request_tracker) == tracker),
      .test_enable (scan_enable),
      .gated_clk   (demand_clock)
    );

    always_ff @(posedge commit_clock) begin
      row_node      <= commit_node;
      row_down      <= commit_down;
      row_at_end    <= commit_at_end;
      row_next_line <= commit_next_line;
      row_group     <= commit_group;
      row_first_low <= commit_first_low;
    end

    always_ff @(posedge demand_clock) begin
      row_prefetch    <= commit_prefetch;
      row_behind_line <= commit_behind_line;
    end

    assign tracker_node[tracker]        = row_node;
    assign tracker_down[tracker]        = row_down;
    assign tracker_at_end[tracker]      = row_at_end;
    assign tracker_next_line[tracker]   = row_next_line;
    assign tracker_group[tracker]       = row_group;
    assign tracker_first_low[tracker]   = row_first_low;
    assign tracker_prefetch[tracker]    = row_prefetch;
    assign tracker_behind_line[tracker] = row_behind_line;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lru_older <= '1;
    end else if (touch_valid) begin
      for (int first = 0; first < STREAMS; first++) begin
        for (int second = first + 1; second < STREAMS; second++) begin
          if (int'(touch_tracker) == first) begin
            lru_older[pair_index(first, second)] <= 1'b0;
          end else if (int'(touch_tracker) == second) begin
            lru_older[pair_index(first, second)] <= 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Responses into line buffer port A
  // ==========================================================================

  logic                     response_stage_valid;
  logic [5:0]               response_stage_source;
  logic                     response_stage_old;
  logic [TRACKER_BITS-1:0]  response_stage_tag;
  logic [1:0]               response_stage_line;
  logic [3:0]               response_stage_word;
  logic [31:0]              response_stage_data;
  logic [LINE_BITS-1:0]     response_index;
  logic                     response_slot_open;
  logic [STREAMS-1:0]       response_source_match;

  logic                     port_a_enable [2];
  logic [7:0]               port_a_address;
  logic [31:0]              port_a_data;

  // A response fills a slot only from the node that its tracker asked and
  // without OLD, so a late answer to an ended request never lands
  always_comb begin
    for (int tracker = 0; tracker < STREAMS; tracker++) begin
      response_source_match[tracker] = (int'(response_stage_tag) == tracker)
                                     & (tracker_node[tracker] == response_stage_source);
    end
    response_index     = line_index_of(response_stage_tag, response_stage_line[SLOT_BITS-1:0]);
    response_slot_open = response_stage_valid
                       & ~response_stage_old
                       & (|response_source_match)
                       & (int'(response_stage_line) < SLOTS)
                       & slot_is_filling[response_index];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_stage_valid  <= 1'b0;
      response_stage_source <= '0;
      response_stage_old    <= 1'b0;
      response_stage_tag    <= '0;
      response_stage_line   <= '0;
      response_stage_word   <= '0;
      response_stage_data   <= '0;
      port_a_enable[0]      <= 1'b0;
      port_a_enable[1]      <= 1'b0;
      port_a_address        <= '0;
      port_a_data           <= '0;
    end else begin
      response_stage_valid <= response_valid & ~quiesce_request;
      if (response_valid) begin
        response_stage_source <= response_source;
        response_stage_old    <= response_old;
        response_stage_tag    <= response_tag;
        response_stage_line   <= response_line;
        response_stage_word   <= response_word;
        response_stage_data   <= response_data;
      end

      port_a_enable[0] <= response_slot_open & ~line_buffer_of(response_index);
      port_a_enable[1] <= response_slot_open & line_buffer_of(response_index);
      if (response_slot_open) begin
        port_a_address <= {buffer_line_of(response_index), response_stage_word};
        port_a_data    <= response_stage_data;
      end
    end
  end

  // Line completion, two stages like the words so that it never passes them.
  // Pair restarts take the loss stage, behind the ends of earlier responses.
  logic                     end_stage_valid;
  logic [5:0]               end_stage_source;
  logic                     end_stage_old;
  logic [TRACKER_BITS-1:0]  end_stage_tag;
  logic [1:0]               end_stage_line;
  logic [STREAMS-1:0]       end_source_match;
  logic                     end_apply_valid;
  logic [LINE_BITS-1:0]     end_apply_index;
  logic                     lost_apply_valid;
  logic [TRACKER_BITS-1:0]  lost_apply_tag;
  logic [STREAMS-1:0]       restart_apply;

  always_comb begin
    for (int tracker = 0; tracker < STREAMS; tracker++) begin
      end_source_match[tracker] = (int'(end_stage_tag) == tracker)
                                & (tracker_node[tracker] == end_stage_source);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_stage_valid  <= 1'b0;
      end_stage_source <= '0;
      end_stage_old    <= 1'b0;
      end_stage_tag    <= '0;
      end_stage_line   <= '0;
      end_apply_valid  <= 1'b0;
      end_apply_index  <= '0;
      lost_apply_valid <= 1'b0;
      lost_apply_tag   <= '0;
      restart_apply    <= '0;
    end else begin
      end_stage_valid <= response_end_valid & response_end_crc_good & ~quiesce_request;
      if (response_end_valid) begin
        end_stage_source <= response_end_source;
        end_stage_old    <= response_end_old;
        end_stage_tag    <= response_end_tag;
        end_stage_line   <= response_end_line;
      end

      end_apply_valid <= end_stage_valid
                       & ~end_stage_old
                       & (|end_source_match)
                       & (int'(end_stage_line) < SLOTS);
      end_apply_index <= line_index_of(end_stage_tag, end_stage_line[SLOT_BITS-1:0]);

      lost_apply_valid <= request_lost_valid & (int'(lost_tag_in) < STREAMS);
      lost_apply_tag   <= lost_tag_in;
      restart_apply    <= tracker_restarted;
    end
  end

  // ==========================================================================
  // Line slot updates
  // ==========================================================================

  logic [LINES-1:0]     invalidate_vector;
  logic [LINES-1:0]     end_vector;
  logic [LINES-1:0]     lost_vector;
  logic [LINES-1:0]     commit_fill_vector;
  logic [LINES-1:0]     commit_clear_vector;
  logic [LINES-1:0]     commit_notify_vector;

  always_comb begin
    invalidate_vector = '0;
    if (match_valid && match_snoop) begin
      invalidate_vector = match_slot;
    end
    if (read_invalidate) begin
      invalidate_vector = invalidate_vector | check_match;
    end

    for (int line = 0; line < LINES; line++) begin
      end_vector[line]           = end_apply_valid & (int'(end_apply_index) == line) & slot_is_filling[line];
      lost_vector[line]          = ((lost_apply_valid & (int'(lost_apply_tag) == line / SLOTS)) | restart_apply[line / SLOTS])
                                 & slot_is_filling[line];
      commit_fill_vector[line]   = commit_now & (int'(request_tracker) == line / SLOTS) & commit_fill[line % SLOTS];
      commit_clear_vector[line]  = commit_now & request_demand & (int'(request_tracker) == line / SLOTS);
      commit_notify_vector[line] = commit_now & request_record & (int'(request_tracker) * SLOTS == line);
    end
  end

  // A line that a pending answer waited for raises the status when it lands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_pending_set <= 1'b0;
    end else begin
      line_pending_set <= (|(end_vector & slot_is_notified & ~slot_is_discarded & ~invalidate_vector & ~lost_vector))
                        | record_arrived;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int line = 0; line < LINES; line++) begin
        slot_state[line]    <= SLOT_EMPTY;
        slot_discard[line]  <= 1'b0;
        slot_notify[line]   <= 1'b0;
      end
    end else begin
      for (int line = 0; line < LINES; line++) begin
        if (commit_fill_vector[line]) begin
          slot_state[line]    <= SLOT_FILLING;
          slot_discard[line]  <= 1'b0;
          slot_notify[line]   <= commit_notify_vector[line];
        end else if (commit_clear_vector[line]) begin
          slot_state[line] <= SLOT_EMPTY;
        end else begin
          // Arrival, loss and invalidation; a write that meets the arrival
          // in the same cycle still drops the line
          if (end_vector[line]) begin
            slot_state[line] <= (slot_discard[line] || invalidate_vector[line] || lost_vector[line])
                              ? SLOT_EMPTY : SLOT_READY;
          end else if (lost_vector[line]) begin
            slot_state[line] <= SLOT_EMPTY;
          end else if (invalidate_vector[line] && slot_is_ready[line]) begin
            slot_state[line] <= SLOT_EMPTY;
          end else if (invalidate_vector[line] && slot_is_filling[line]) begin
            slot_discard[line] <= 1'b1;
          end

          if (serve_now && int'(check_ready_index) == line) begin
            if (serve_free) begin
              slot_state[line] <= SLOT_EMPTY;
            end
          end

          if ((notify_now && int'(check_filling_index) == line) || record_notify_vector[line]) begin
            slot_notify[line] <= 1'b1;
          end
        end
      end
    end
  end

  // Returned words, each row clocked only when its slot is filled or served.
  // A slot is never filled and served in the same cycle, because a fill needs
  // an empty slot and a demand fill never meets a served word.
  for (genvar line = 0; line < LINES; line++) begin : g_returned
    logic        returned_clock;
    logic [15:0] row_returned;

    tringa_clock_gate u_returned_gate (
      .clk         (clk),
      .enable      (commit_fill_vector[line] || (serve_now && int'(check_ready_index) == line)),
      .test_enable (scan_enable),
      .gated_clk   (returned_clock)
    );

    always_ff @(posedge returned_clock or negedge rst_n) begin
      if (!rst_n) begin
        row_returned <= '0;
      end else if (commit_fill_vector[line]) begin
        row_returned <= '0;
      end else begin
        row_returned <= row_returned | word_select;
      end
    end

    assign slot_returned[line] = row_returned;
  end

  // ==========================================================================
  // Line buffers
  // ==========================================================================

  tringa_sram_2p #(
    .WORDS (256),
    .BITS  (32)
  ) u_line_buffer0 (
    .clk              (clk),
    .test_mode        (test_mode),
    .a_enable         (port_a_enable[0]),
    .a_write          (1'b1),
    .a_address        (port_a_address),
    .a_write_data     (port_a_data),
    .a_write_mask     ('1),
    .a_read_data      (),
    .b_enable         (port_b_enable[0]),
    .b_write          (1'b0),
    .b_address        (port_b_address),
    .b_write_data     ('0),
    .b_write_mask     ('0),
    .b_read_data      (line_buffer_read_data[0]),
    .bist_a           (line_buffer0_bist_a),
    .bist_b           (line_buffer0_bist_b),
    .bist_a_read_data (line_buffer0_bist_a_read_data),
    .bist_b_read_data (line_buffer0_bist_b_read_data)
  );

  tringa_sram_2p #(
    .WORDS (256),
    .BITS  (32)
  ) u_line_buffer1 (
    .clk              (clk),
    .test_mode        (test_mode),
    .a_enable         (port_a_enable[1]),
    .a_write          (1'b1),
    .a_address        (port_a_address),
    .a_write_data     (port_a_data),
    .a_write_mask     ('1),
    .a_read_data      (),
    .b_enable         (port_b_enable[1]),
    .b_write          (1'b0),
    .b_address        (port_b_address),
    .b_write_data     ('0),
    .b_write_mask     ('0),
    .b_read_data      (line_buffer_read_data[1]),
    .bist_a           (line_buffer1_bist_a),
    .bist_b           (line_buffer1_bist_b),
    .bist_a_read_data (line_buffer1_bist_a_read_data),
    .bist_b_read_data (line_buffer1_bist_b_read_data)
  );

  // ==========================================================================
  // Quiesce
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= 1'b0;
    end else begin
      quiet <= quiesce_request
             & (read_state == READ_IDLE)
             & ~(|answer_stage_valid)
             & ~response_stage_valid
             & ~port_a_enable[0]
             & ~port_a_enable[1]
             & ~port_b_enable[0]
             & ~port_b_enable[1];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Only one source moves the recency order in a cycle
  assert property (@(posedge clk) disable iff (!rst_n) !(serve_now && commit_now && request_demand));

  // A prefetch is committed only into a tracker whose slots are all empty
  assert property (@(posedge clk) disable iff (!rst_n) !(commit_now && !request_demand) || load_empty);

  // A slot is never filled while it is served
  assert property (@(posedge clk) disable iff (!rst_n) !(serve_now && commit_fill_vector[check_ready_index]));

  // A response word never lands in both line buffers
  assert property (@(posedge clk) disable iff (!rst_n) !(port_a_enable[0] && port_a_enable[1]));

endmodule
