// ============================================================================
// tringa_retry_control.sv  Retry store slots, acknowledgement and resend
// ============================================================================

module tringa_retry_control (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // Registers
  input  logic [15:0]            retry_time,
  input  logic [15:0]            backoff,
  input  logic [3:0]             retry_limit,
  input  logic [63:0]            peer_synced,

  // Admission
  input  logic [5:0]             check_target,
  output logic                   check_admissible,
  input  logic                   allocate,
  output logic [4:0]             allocate_slot,

  // Packet body writes
  input  logic                   store_write,
  input  logic [4:0]             store_slot,
  input  logic [4:0]             store_word,
  input  logic [31:0]            store_data,

  // Commit of a complete packet
  input  logic                   commit_valid,
  output logic                   commit_ready,
  input  logic [4:0]             commit_slot,
  input  logic [5:0]             commit_target,
  input  logic [3:0]             commit_command,
  input  logic [3:0]             commit_tag,

  // Launch candidates
  output logic                   resend_valid,
  output logic [4:0]             resend_slot,
  output logic [5:0]             resend_target,
  output logic [5:0]             resend_seq,
  output logic [3:0]             resend_command,
  input  logic                   resend_take,
  output logic                   new_valid,
  output logic [4:0]             new_slot,
  output logic [5:0]             new_target,
  output logic [5:0]             new_seq,
  output logic [3:0]             new_command,
  input  logic                   new_take,

  // Packet body reads, data two cycles after the enable
  input  logic                   read_enable,
  input  logic [4:0]             read_slot,
  input  logic [4:0]             read_word,
  output logic [31:0]            read_data,

  // Peer events of this class
  input  logic                   ack_valid,
  input  logic                   retry_valid,
  input  logic                   busy_valid,
  input  logic [5:0]             event_node,
  input  logic [5:0]             event_seq,
  input  logic                   restart_valid,
  input  logic [5:0]             restart_node,

  // Loss and statistics
  output logic                   limit_valid,
  output logic [5:0]             limit_node,
  output logic                   lost_valid,
  output logic [5:0]             lost_node,
  output logic [3:0]             lost_tag,
  output logic [3:0]             lost_command,
  output logic                   retransmit_event,
  output logic                   idle,

  // BIST
  input  tringa_pkg::bist_port_t bist_a,
  input  tringa_pkg::bist_port_t bist_b,
  output logic [31:0]            bist_a_read_data,
  output logic [31:0]            bist_b_read_data
);

  localparam int SLOTS      = tringa_pkg::RETRY_SLOTS;
  localparam int SLOT_WORDS = tringa_pkg::RETRY_SLOT_WORDS;
  localparam int REQUESTS   = 4;
  localparam int BUSY_SLOTS = 4;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_WALK,
    ENGINE_SEND
  } engine_state_t;

  // Slot state
  logic [SLOTS-1:0] valid_q;
  logic [SLOTS-1:0] reserved_q;
  logic [SLOTS-1:0] sent_q;
  logic [5:0]       target_q  [SLOTS];
  logic [5:0]       seq_q     [SLOTS];
  logic [3:0]       command_q [SLOTS];
  logic [3:0]       tag_q     [SLOTS];
  logic [3:0]       retries_q [SLOTS];
  logic [7:0]       stamp_q   [SLOTS];

  // Per target state
  logic [5:0]       next_seq_q [64];
  logic [63:0]      busy_q;

  // Time base, one tick every 32 cycles
  logic [4:0]       prescale_q;
  logic [7:0]       tick_q;
  logic [7:0]       retry_ticks;

  // New packet queue
  logic [4:0]       new_queue_q [SLOTS];
  logic [4:0]       new_head_q;
  logic [4:0]       new_tail_q;
  logic [4:0]       new_count_q;
  logic [4:0]       head_slot;
  logic             head_skip;
  logic             new_pop;

  // Resend requests
  logic [REQUESTS-1:0] request_valid_q;
  logic [5:0]          request_target_q [REQUESTS];
  logic [5:0]          request_seq_q    [REQUESTS];
  logic                request_walk_q   [REQUESTS];
  logic [15:0]         request_wait_q   [REQUESTS];

  // Resend engine
  engine_state_t    engine_state_q;
  logic [5:0]       engine_target_q;
  logic [5:0]       engine_seq_q;
  logic             offer_valid_q;
  logic [4:0]       offer_slot_q;
  logic [5:0]       lookup_seq;
  logic             lookup_found;
  logic [4:0]       lookup_slot;
  logic             engine_drop;

  // Timer scan
  logic [4:0]       scan_q;
  logic             scan_timeout;

  // Commit of a packet to a peer that is not in step
  logic             commit_drop;

  // Restart pipeline
  logic             restart_pending_q;
  logic [5:0]       restart_node_q;
  logic [4:0]       restart_count;

  // ==========================================================================
  // Free slot and admission
  // ==========================================================================

  logic             free_found;
  logic [4:0]       free_slot;
  logic [4:0]       target_slot_count;

  always_comb begin
    free_found        = 1'b0;
    free_slot         = '0;
    target_slot_count = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!valid_q[i] && !reserved_q[i]) begin
        free_found = 1'b1;
        free_slot  = 5'(i);
      end
      if (valid_q[i] && target_q[i] == check_target) begin
        target_slot_count = target_slot_count + 5'd1;
      end
    end
  end

  assign check_admissible = free_found && !restart_pending_q &&
                            (!busy_q[check_target] || target_slot_count < 5'(BUSY_SLOTS));
  assign allocate_slot    = free_slot;
  assign commit_ready     = !restart_pending_q;
  assign commit_drop      = commit_valid && commit_ready && !peer_synced[commit_target];

  // ==========================================================================
  // Time base and timer scan
  // ==========================================================================

  assign retry_ticks = (retry_time[15:5] > 11'd255) ? 8'd255 : retry_time[12:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale_q <= '0;
      tick_q     <= '0;
      scan_q     <= '0;
    end else begin
      prescale_q <= prescale_q + 5'd1;
      if (prescale_q == 5'd31) begin
        tick_q <= tick_q + 8'd1;
      end
      scan_q <= (scan_q == 5'(SLOTS - 1)) ? 5'd0 : scan_q + 5'd1;
    end
  end

  logic scan_target_queued;

  always_comb begin
    scan_target_queued = (engine_state_q != ENGINE_IDLE) && engine_target_q == target_q[scan_q];
    for (int r = 0; r < REQUESTS; r++) begin
      if (request_valid_q[r] && request_target_q[r] == target_q[scan_q]) begin
        scan_target_queued = 1'b1;
      end
    end
  end

  assign scan_timeout = valid_q[scan_q] && sent_q[scan_q] && peer_synced[target_q[scan_q]] &&
                        !scan_target_queued && (8'(tick_q - stamp_q[scan_q]) >= retry_ticks);

  // ==========================================================================
  // Request table
  // ==========================================================================

  logic                event_queued;
  logic [1:0]          event_index;
  logic                request_free;
  logic [1:0]          request_free_index;
  logic                request_ready;
  logic [1:0]          request_ready_index;
  logic                scan_free;
  logic [1:0]          scan_free_index;

  always_comb begin
    event_queued        = 1'b0;
    event_index         = '0;
    request_free        = 1'b0;
    request_free_index  = '0;
    request_ready       = 1'b0;
    request_ready_index = '0;
    for (int r = REQUESTS - 1; r >= 0; r--) begin
      if (request_valid_q[r] && request_target_q[r] == event_node) begin
        event_queued = 1'b1;
        event_index  = 2'(r);
      end
      if (!request_valid_q[r]) begin
        request_free       = 1'b1;
        request_free_index = 2'(r);
      end
      if (request_valid_q[r] && request_wait_q[r] == '0) begin
        request_ready       = 1'b1;
        request_ready_index = 2'(r);
      end
    end
  end

  // The timer scan uses a free entry other than the one an event takes.
  always_comb begin
    scan_free       = 1'b0;
    scan_free_index = '0;
    for (int r = REQUESTS - 1; r >= 0; r--) begin
      if (!request_valid_q[r] && !((retry_valid || busy_valid || restart_pending_q) && 2'(r) == request_free_index)) begin
        scan_free       = 1'b1;
        scan_free_index = 2'(r);
      end
    end
  end

  logic engine_on_event;
  assign engine_on_event = (engine_state_q != ENGINE_IDLE) && engine_target_q == event_node;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid_q <= '0;
      for (int r = 0; r < REQUESTS; r++) begin
        request_target_q[r] <= '0;
        request_seq_q[r]    <= '0;
        request_walk_q[r]   <= 1'b0;
        request_wait_q[r]   <= '0;
      end
    end else begin
      for (int r = 0; r < REQUESTS; r++) begin
        if (request_valid_q[r] && request_wait_q[r] != '0) begin
          request_wait_q[r] <= request_wait_q[r] - 16'd1;
        end
      end

      if (engine_state_q == ENGINE_IDLE && request_ready) begin
        request_valid_q[request_ready_index] <= 1'b0;
      end

      // A busy answer replaces any request for the target and waits
      if (busy_valid) begin
        if (event_queued) begin
          request_seq_q[event_index]  <= event_seq;
          request_walk_q[event_index] <= 1'b0;
          request_wait_q[event_index] <= backoff;
          request_valid_q[event_index] <= 1'b1;
        end else if (request_free) begin
          request_valid_q[request_free_index]  <= 1'b1;
          request_target_q[request_free_index] <= event_node;
          request_seq_q[request_free_index]    <= event_seq;
          request_walk_q[request_free_index]   <= 1'b0;
          request_wait_q[request_free_index]   <= backoff;
        end
      end

      // A retry-from is taken only when no resend for the target is under way
      if (retry_valid && !event_queued && !engine_on_event && request_free) begin
        request_valid_q[request_free_index]  <= 1'b1;
        request_target_q[request_free_index] <= event_node;
        request_seq_q[request_free_index]    <= event_seq;
        request_walk_q[request_free_index]   <= 1'b0;
        request_wait_q[request_free_index]   <= '0;
      end

      if (scan_timeout && scan_free) begin
        request_valid_q[scan_free_index]  <= 1'b1;
        request_target_q[scan_free_index] <= target_q[scan_q];
        request_seq_q[scan_free_index]    <= seq_q[scan_q];
        request_walk_q[scan_free_index]   <= 1'b1;
        request_wait_q[scan_free_index]   <= '0;
      end

      // Renumbered packets go again from zero once the peer is in step
      if (restart_pending_q) begin
        for (int r = 0; r < REQUESTS; r++) begin
          if (request_target_q[r] == restart_node_q) begin
            request_valid_q[r] <= 1'b0;
          end
        end
        if (request_free && restart_count != '0) begin
          request_valid_q[request_free_index]  <= 1'b1;
          request_target_q[request_free_index] <= restart_node_q;
          request_seq_q[request_free_index]    <= '0;
          request_walk_q[request_free_index]   <= 1'b0;
          request_wait_q[request_free_index]   <= '0;
        end
      end
    end
  end

  // ==========================================================================
  // Resend engine
  // ==========================================================================

  assign lookup_seq = (engine_state_q == ENGINE_WALK) ? engine_seq_q - 6'd1 : engine_seq_q;

  always_comb begin
    lookup_found = 1'b0;
    lookup_slot  = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (valid_q[i] && sent_q[i] && target_q[i] == engine_target_q && seq_q[i] == lookup_seq) begin
        lookup_found = 1'b1;
        lookup_slot  = 5'(i);
      end
    end
  end

  assign engine_drop = (engine_state_q == ENGINE_SEND) && !offer_valid_q && lookup_found &&
                       (retries_q[lookup_slot] >= retry_limit) && !commit_drop;

  logic engine_abort;
  assign engine_abort = (busy_valid && engine_on_event) ||
                        (restart_pending_q && engine_target_q == restart_node_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state_q  <= ENGINE_IDLE;
      engine_target_q <= '0;
      engine_seq_q    <= '0;
      offer_valid_q   <= 1'b0;
      offer_slot_q    <= '0;
    end else if (engine_abort) begin
      engine_state_q <= ENGINE_IDLE;
      offer_valid_q  <= 1'b0;
    end else begin
      case (engine_state_q)
        ENGINE_IDLE: begin
          offer_valid_q <= 1'b0;
          if (request_ready && peer_synced[request_target_q[request_ready_index]]) begin
            engine_target_q <= request_target_q[request_ready_index];
            engine_seq_q    <= request_seq_q[request_ready_index];
            engine_state_q  <= request_walk_q[request_ready_index] ? ENGINE_WALK : ENGINE_SEND;
          end
        end
        ENGINE_WALK: begin
          if (lookup_found) begin
            engine_seq_q <= lookup_seq;
          end else begin
            engine_state_q <= ENGINE_SEND;
          end
        end
        default: begin
          if (offer_valid_q) begin
            if (!valid_q[offer_slot_q]) begin
              offer_valid_q  <= 1'b0;
              engine_state_q <= ENGINE_IDLE;
            end else if (resend_take) begin
              offer_valid_q <= 1'b0;
              engine_seq_q  <= engine_seq_q + 6'd1;
            end
          end else if (!lookup_found || engine_drop) begin
            engine_state_q <= ENGINE_IDLE;
          end else begin
            offer_valid_q <= 1'b1;
            offer_slot_q  <= lookup_slot;
          end
        end
      endcase
    end
  end

  assign resend_valid     = offer_valid_q && valid_q[offer_slot_q];
  assign resend_slot      = offer_slot_q;
  assign resend_target    = target_q[offer_slot_q];
  assign resend_seq       = seq_q[offer_slot_q];
  assign resend_command   = command_q[offer_slot_q];
  assign retransmit_event = resend_take;
  assign limit_valid      = engine_drop;
  assign limit_node       = engine_target_q;

  // ==========================================================================
  // New packet queue
  // ==========================================================================

  logic head_target_queued;

  assign head_slot = new_queue_q[new_head_q];

  always_comb begin
    head_target_queued = (engine_state_q != ENGINE_IDLE) && engine_target_q == target_q[head_slot];
    for (int r = 0; r < REQUESTS; r++) begin
      if (request_valid_q[r] && request_target_q[r] == target_q[head_slot]) begin
        head_target_queued = 1'b1;
      end
    end
  end

  // A packet whose target has a resend pending is marked sent without going
  // out, because the resend carries it in order.
  assign head_skip  = (new_count_q != '0) && valid_q[head_slot] &&
                      (!peer_synced[target_q[head_slot]] || head_target_queued);
  assign new_valid  = (new_count_q != '0) && valid_q[head_slot] && !head_skip;
  assign new_slot   = head_slot;
  assign new_target = target_q[head_slot];
  assign new_seq    = seq_q[head_slot];
  assign new_command = command_q[head_slot];
  assign new_pop    = (new_count_q != '0) && (new_take || head_skip || !valid_q[head_slot]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_head_q  <= '0;
      new_tail_q  <= '0;
      new_count_q <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        new_queue_q[i] <= '0;
      end
    end else begin
      if (commit_valid && commit_ready && !commit_drop) begin
        new_queue_q[new_tail_q] <= commit_slot;
        new_tail_q <= (new_tail_q == 5'(SLOTS - 1)) ? 5'd0 : new_tail_q + 5'd1;
      end
      if (new_pop) begin
        new_head_q <= (new_head_q == 5'(SLOTS - 1)) ? 5'd0 : new_head_q + 5'd1;
      end
      new_count_q <= new_count_q + 5'(commit_valid && commit_ready && !commit_drop) - 5'(new_pop);
    end
  end

  // ==========================================================================
  // Restart of one peer, numbers held packets from zero in order
  // ==========================================================================

  always_comb begin
    restart_count = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (valid_q[i] && target_q[i] == restart_node_q) begin
        restart_count = restart_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending_q <= 1'b0;
      restart_node_q    <= '0;
    end else begin
      restart_pending_q <= restart_valid;
      restart_node_q    <= restart_node;
    end
  end

  // ==========================================================================
  // Slot state
  // ==========================================================================

  logic [5:0] covered_distance [SLOTS];
  logic       implied_ack;
  logic [5:0] implied_seq;

  assign implied_ack = ack_valid || retry_valid || busy_valid;
  assign implied_seq = ack_valid ? event_seq : event_seq - 6'd1;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      covered_distance[i] = implied_seq - seq_q[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q    <= '0;
      reserved_q <= '0;
      sent_q     <= '0;
      busy_q     <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        target_q[i]  <= '0;
        seq_q[i]     <= '0;
        command_q[i] <= '0;
        tag_q[i]     <= '0;
        retries_q[i] <= '0;
        stamp_q[i]   <= '0;
      end
      for (int t = 0; t < 64; t++) begin
        next_seq_q[t] <= '0;
      end
    end else begin
      if (allocate) begin
        reserved_q[free_slot] <= 1'b1;
      end

      // Commit
      if (commit_valid && commit_ready) begin
        reserved_q[commit_slot] <= 1'b0;
        if (!commit_drop) begin
          valid_q[commit_slot]     <= 1'b1;
          sent_q[commit_slot]      <= 1'b0;
          target_q[commit_slot]    <= commit_target;
          seq_q[commit_slot]       <= next_seq_q[commit_target];
          command_q[commit_slot]   <= commit_command;
          tag_q[commit_slot]       <= commit_tag;
          retries_q[commit_slot]   <= '0;
          next_seq_q[commit_target] <= next_seq_q[commit_target] + 6'd1;
        end
      end

      // First send or skip
      if (new_take || head_skip) begin
        sent_q[head_slot]  <= 1'b1;
        stamp_q[head_slot] <= tick_q;
      end

      // Resend
      if (resend_take) begin
        retries_q[offer_slot_q] <= retries_q[offer_slot_q] + 4'd1;
        stamp_q[offer_slot_q]   <= tick_q;
      end

      // Cumulative acknowledgement
      if (implied_ack) begin
        busy_q[event_node] <= busy_valid;
        for (int i = 0; i < SLOTS; i++) begin
          if (valid_q[i] && sent_q[i] && target_q[i] == event_node && !covered_distance[i][5]) begin
            valid_q[i] <= 1'b0;
          end
        end
      end

      // Retry limit
      if (engine_drop) begin
        valid_q[lookup_slot] <= 1'b0;
      end

      // Restart
      if (restart_pending_q) begin
        busy_q[restart_node_q]     <= 1'b0;
        next_seq_q[restart_node_q] <= 6'(restart_count);
        for (int i = 0; i < SLOTS; i++) begin
          if (valid_q[i] && target_q[i] == restart_node_q) begin
            seq_q[i] <= seq_q[i] - next_seq_q[restart_node_q] + 6'(restart_count);
          end
        end
      end
    end
  end

  // Loss report
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_valid   <= 1'b0;
      lost_node    <= '0;
      lost_tag     <= '0;
      lost_command <= '0;
    end else begin
      lost_valid <= commit_drop || engine_drop;
      if (commit_drop) begin
        lost_node    <= commit_target;
        lost_tag     <= commit_tag;
        lost_command <= commit_command;
      end else begin
        lost_node    <= target_q[lookup_slot];
        lost_tag     <= tag_q[lookup_slot];
        lost_command <= command_q[lookup_slot];
      end
    end
  end

  assign idle = (engine_state_q == ENGINE_IDLE) && !offer_valid_q && !restart_pending_q;

  // ==========================================================================
  // Retry store, port A writes and port B reads
  // ==========================================================================

  logic [8:0] write_address;
  logic [8:0] read_address;

  assign write_address = 9'(store_slot) * 9'(SLOT_WORDS) + 9'(store_word);
  assign read_address  = 9'(read_slot) * 9'(SLOT_WORDS) + 9'(read_word);

  logic [31:0] unused_a_read_data;

  tringa_sram_2p #(.WORDS(512), .BITS(32)) u_store (
    .clk              (clk),
    .test_mode        (test_mode),
    .a_enable         (store_write),
    .a_write          (1'b1),
    .a_address        (write_address),
    .a_write_data     (store_data),
    .a_write_mask     ('1),
    .a_read_data      (unused_a_read_data),
    .b_enable         (read_enable),
    .b_write          (1'b0),
    .b_address        (read_address),
    .b_write_data     ('0),
    .b_write_mask     ('0),
    .b_read_data      (read_data),
    .bist_a           (bist_a),
    .bist_b           (bist_b),
    .bist_a_read_data (bist_a_read_data),
    .bist_b_read_data (bist_b_read_data)
  );

endmodule
