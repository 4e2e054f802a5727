// ============================================================================
// tringa_tx.sv  Ring transmitter, retry stores and output merge
// ============================================================================

module tringa_tx (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // Registers
  input  logic [5:0]             node_id,
  input  logic                   enable,
  input  logic [63:0]            members,
  input  logic [15:0]            retry_time,
  input  logic [15:0]            fair_wait,
  input  logic [15:0]            ring_turn,
  input  logic [15:0]            backoff,
  input  logic [3:0]             retry_limit,

  // Ring output
  output logic [15:0]            rout_data,
  output logic                   rout_flag,

  // Bypass FIFO read side in the receiver
  output logic                   bypass_read_allow,
  input  logic                   bypass_empty,
  input  logic                   bypass_quiet,
  input  logic                   bypass_valid,
  input  logic                   bypass_flag,
  input  logic [15:0]            bypass_data,
  input  logic                   go_in,

  // Read requests from the read engine
  input  logic                   read_request_valid,
  output logic                   read_request_ready,
  input  logic [5:0]             read_request_node,
  input  logic [25:0]            read_request_line_address,
  input  logic [1:0]             read_request_count,
  input  logic [3:0]             read_request_tag,
  input  logic                   read_request_strict,
  output logic                   request_lost_valid,
  output logic [3:0]             request_lost_tag,
  output logic                   request_stored_valid,
  output logic [3:0]             request_stored_tag,

  // Gather hand-off and stream buffer reads
  input  logic                   handoff_valid,
  output logic                   handoff_ready,
  input  logic [4:0]             handoff_slot,
  input  logic [5:0]             handoff_node,
  input  logic [25:0]            handoff_line_address,
  input  logic                   handoff_full,
  input  logic [63:0]            handoff_mask,
  output logic                   handoff_done,
  output logic                   stream_read_enable,
  output logic [8:0]             stream_read_address,
  input  logic [31:0]            stream_read_data,

  // Response port from the registers
  input  logic                   response_header_valid,
  output logic                   response_header_ready,
  input  logic [5:0]             response_header_target,
  input  logic [5:0]             response_header_tag,
  input  logic [5:0]             response_header_epoch,
  output logic [5:0]             response_epoch_node,
  input  logic [5:0]             response_epoch_current,
  input  logic                   response_before_restart,
  output logic                   response_commit,
  input  logic                   response_data_valid,
  input  logic [31:0]            response_data_word,

  // Sequence events from the receiver
  input  logic                   ack_valid,
  input  logic                   retry_valid,
  input  logic                   busy_valid,
  input  logic                   resync_valid,
  input  logic                   notice_valid,
  output logic                   notice_room,
  input  logic [5:0]             event_node,
  input  logic                   event_class,
  input  logic [5:0]             event_seq,
  input  logic                   echo_request_valid,
  output logic                   echo_request_ready,
  input  logic [5:0]             echo_request_node,
  input  logic                   echo_request_class,
  input  logic [1:0]             echo_request_kind,
  input  logic [5:0]             echo_request_seq,
  output logic [5:0]             piggyback_node,
  input  logic                   piggyback_valid,
  input  logic                   piggyback_class,
  input  logic [5:0]             piggyback_seq,
  output logic                   piggyback_taken,
  output logic                   restart_valid,
  output logic [5:0]             restart_node,
  output logic                   pair_restart_valid,
  output logic [5:0]             pair_restart_node,
  output logic [63:0]            peer_synced,

  // Busy targets of class 0 at their slot limit
  output logic [3:0]             busy_limit_valid,
  output logic [23:0]            busy_limit_node,

  // Status events
  output logic                   lost_valid,
  output logic [5:0]             lost_node,
  output logic                   lost_class,
  output logic                   retransmit_event,

  // Quiesce
  input  logic                   quiesce_request,
  output logic                   quiet,

  // BIST of retry stores 0 and 1
  input  tringa_pkg::bist_port_t store0_bist_a,
  input  tringa_pkg::bist_port_t store0_bist_b,
  output logic [31:0]            store0_bist_a_read_data,
  output logic [31:0]            store0_bist_b_read_data,
  input  tringa_pkg::bist_port_t store1_bist_a,
  input  tringa_pkg::bist_port_t store1_bist_b,
  output logic [31:0]            store1_bist_a_read_data,
  output logic [31:0]            store1_bist_b_read_data
);

  import tringa_pkg::*;

  localparam int LAUNCH_DEPTH = 8;
  localparam int ECHOES       = 4;
  localparam int IDLE_RUN     = 1024;

  localparam logic [1:0] ENTRY_START = 2'd0;
  localparam logic [1:0] ENTRY_DATA  = 2'd1;
  localparam logic [1:0] ENTRY_CRC   = 2'd2;
  localparam logic [1:0] ENTRY_END   = 2'd3;

  // ==========================================================================
  // Peer handshake after reset
  // ==========================================================================

  logic        enable_q;
  logic [5:0]  round_q;
  logic [15:0] round_timer_q;
  logic        round_start;
  logic        round_all_q;
  logic [63:0] synced_q;
  logic [63:0] self_mask;
  logic [63:0] awaiting;
  logic [63:0] notice_due;
  logic [2:0]  echo_count_q;
  logic        notice_walk_q;
  logic [5:0]  notice_scan_q;
  logic        notice_pick_valid_q;
  logic [5:0]  notice_pick_q;
  logic        notice_pending;
  logic        notice_take;
  logic        notice_flight_q;
  logic        limit_restart;
  logic [5:0]  limit_restart_node;
  logic        round_timeout;
  logic        walk_busy;
  logic [63:0] in_step;
  logic [63:0] marked_q;
  logic [63:0] marked_live;
  logic [3:0]  marked_rounds_q;
  logic        give_up;

  // A node outside MEMBERS gets no notice and counts as in step, so its
  // packets leave, are scrubbed, and reach the retry limit.
  assign self_mask   = 64'd1 << node_id;
  assign awaiting    = members & ~self_mask & ~synced_q;
  assign in_step     = synced_q | ~members;
  assign peer_synced = in_step;

  // A round starts when the node is enabled, when RETRY_TIME passes with a
  // peer still out of step, and when a retry limit puts a peer out of step.
  // RETRY_TIME counts from the last notice of a round leaving, so that a
  // round counts only once its notices are on the ring.
  assign walk_busy     = notice_walk_q || notice_pick_valid_q || notice_flight_q;
  assign round_timeout = enable && !walk_busy && round_timer_q >= retry_time && awaiting != '0;
  assign round_start   = (enable && !enable_q) || round_timeout || limit_restart;

  // Members out of step are marked as a group when no marked member is left
  // out of step. A marked member that RETRY_LIMIT rounds of notices have not
  // brought into step is taken as in step when RETRY_TIME passes after the
  // last of them, so that its held packets meet the retry limit instead of
  // blocking the requests behind them.
  assign marked_live = marked_q & awaiting;
  assign give_up     = round_timeout && marked_live != '0 && marked_rounds_q >= retry_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marked_q        <= '0;
      marked_rounds_q <= '0;
    end else if (marked_live == '0) begin
      marked_q        <= awaiting | (limit_restart ? 64'd1 << limit_restart_node : 64'd0);
      marked_rounds_q <= 4'(round_start);
    end else if (give_up) begin
      marked_q        <= awaiting & ~marked_live;
      marked_rounds_q <= 4'd1;
    end else if (round_start && marked_rounds_q != 4'hF) begin
      marked_rounds_q <= marked_rounds_q + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q      <= 1'b0;
      round_q       <= '0;
      round_timer_q <= '0;
      round_all_q   <= 1'b0;
      synced_q      <= '0;
    end else begin
      enable_q <= enable;

      if (round_start) begin
        round_q       <= round_q + 6'd1;
        round_all_q   <= enable && !enable_q;
        round_timer_q <= '0;
      end else if (enable && (walk_busy || round_timer_q >= retry_time)) begin
        round_timer_q <= '0;
      end else if (enable) begin
        round_timer_q <= round_timer_q + 16'd1;
      end

      if (give_up) begin
        synced_q <= synced_q | marked_live;
      end

      // An answer counts only for the latest notice sent to that peer
      if (resync_valid && !synced_q[event_node] && event_seq == round_q && !notice_pending) begin
        synced_q[event_node] <= 1'b1;
      end

      if (limit_restart) begin
        synced_q[limit_restart_node] <= 1'b0;
      end
    end
  end

  // Each round walks the nodes once and notifies every peer still out of
  // step, or every member in the first round after enable. A notice counts
  // as sent only once it leaves the launch queue, so the walk waits for it
  // before the next pick, and an answer that comes earlier is ignored.
  assign notice_due     = round_all_q ? (members & ~self_mask) : awaiting;
  assign notice_pending = (notice_walk_q && event_node >= notice_scan_q) ||
                          ((notice_pick_valid_q || notice_flight_q) && event_node == notice_pick_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notice_walk_q       <= 1'b0;
      notice_pick_valid_q <= 1'b0;
      notice_pick_q       <= '0;
      notice_scan_q       <= '0;
    end else if (round_start) begin
      notice_walk_q       <= 1'b1;
      notice_pick_valid_q <= 1'b0;
      notice_scan_q       <= '0;
    end else if (notice_take) begin
      notice_pick_valid_q <= 1'b0;
    end else if (notice_walk_q && !notice_pick_valid_q && !notice_flight_q) begin
      notice_scan_q <= notice_scan_q + 6'd1;
      if (notice_scan_q == 6'd63) begin
        notice_walk_q <= 1'b0;
      end
      if (notice_due[notice_scan_q]) begin
        notice_pick_valid_q <= 1'b1;
        notice_pick_q       <= notice_scan_q;
      end
    end
  end

  // ==========================================================================
  // Retry control, one per class
  // ==========================================================================

  logic        check0_valid;
  logic        check0_done;
  logic        check0_admissible;
  logic        check1_valid;
  logic        check1_done;
  logic        check1_admissible;
  logic [4:0]  allocate0_slot;
  logic [4:0]  allocate1_slot;
  logic        allocate1;
  logic        restart0_ready;
  logic        restart1_ready;
  logic        restart_ready;
  logic        notice_accept;
  logic        store0_write;
  logic [4:0]  store0_slot;
  logic [4:0]  store0_word;
  logic [31:0] store0_data;
  logic        store1_write;
  logic [4:0]  store1_slot;
  logic [4:0]  store1_word;
  logic [31:0] store1_data;
  logic        commit0_valid;
  logic        commit0_ready;
  logic [3:0]  commit0_command;
  logic [3:0]  commit0_tag;
  logic        intake_strict_q;
  logic        commit1_valid;
  logic        commit1_ready;

  logic        resend0_valid;
  logic [4:0]  resend0_slot;
  logic [5:0]  resend0_target;
  logic [5:0]  resend0_seq;
  logic [3:0]  resend0_command;
  logic        resend0_take;
  logic        resend1_valid;
  logic [4:0]  resend1_slot;
  logic [5:0]  resend1_target;
  logic [5:0]  resend1_seq;
  logic [3:0]  resend1_command;
  logic        resend1_take;
  logic        new0_valid;
  logic [4:0]  new0_slot;
  logic [5:0]  new0_target;
  logic [5:0]  new0_seq;
  logic [3:0]  new0_command;
  logic        new0_take;
  logic        new1_valid;
  logic [4:0]  new1_slot;
  logic [5:0]  new1_target;
  logic [5:0]  new1_seq;
  logic [3:0]  new1_command;
  logic        new1_take;

  logic        body_hold;
  logic        body0_hold;
  logic        body1_hold;
  logic        body0_read;
  logic        body1_read;
  logic [4:0]  body_slot_q;
  logic [4:0]  body_word_q;
  logic [31:0] body0_data;
  logic [31:0] body1_data;

  logic        limit0_valid;
  logic [5:0]  limit0_node;
  logic        limit1_valid;
  logic [5:0]  limit1_node;
  logic        lost0_valid;
  logic [5:0]  lost0_node;
  logic [3:0]  lost0_tag;
  logic [3:0]  lost0_command;
  logic        lost1_valid;
  logic [5:0]  lost1_node;
  logic        retransmit0;
  logic        retransmit1;
  logic        retry0_idle;
  logic        retry1_idle;
  logic        peer_restart;
  logic [5:0]  peer_restart_node;

  logic [5:0]  intake_target_q;
  logic        intake_handoff_q;
  logic [5:0]  response_target_q;
  logic [5:0]  response_tag_q;
  logic [5:0]  response_epoch_q;
  logic [23:0] restarted0;
  logic [23:0] restarted1;
  logic [4:0]  response_slot_q;
  logic [4:0]  intake_slot_q;
  logic        intake_allocate;
  logic        notice_held_q;
  logic [5:0]  notice_node_q;
  logic [5:0]  notice_seq_q;
  logic        notice_live;
  logic [5:0]  notice_node;
  logic [5:0]  notice_seq;

  // A reset notice restarts the peer in place; a retry limit also drops it
  // out of step so that the notice handshake runs again. A notice waits in
  // the hold while a restart or a commit runs or the echo queue is full. The
  // receiver takes a notice only while the hold is free, so every notice
  // that clears the receive side is also answered and renumbered here.
  assign notice_live        = notice_valid || notice_held_q;
  assign notice_node        = notice_held_q ? notice_node_q : event_node;
  assign notice_seq         = notice_held_q ? notice_seq_q : event_seq;
  assign notice_room        = !notice_held_q && !notice_valid;
  assign restart_ready      = restart0_ready && restart1_ready;
  assign notice_accept      = notice_live && restart_ready && (echo_count_q != 3'(ECHOES));
  assign limit_restart      = !notice_live && restart_ready && (limit0_valid || limit1_valid);
  assign limit_restart_node = limit0_valid ? limit0_node : limit1_node;
  assign peer_restart       = notice_accept || limit_restart;
  assign peer_restart_node  = notice_live ? notice_node : limit_restart_node;
  assign restart_valid      = limit_restart;
  assign restart_node       = limit_restart_node;
  assign pair_restart_valid = peer_restart;
  assign pair_restart_node  = peer_restart_node;

  // Notice hold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notice_held_q <= 1'b0;
      notice_node_q <= '0;
      notice_seq_q  <= '0;
    end else if (notice_valid && !notice_accept) begin
      notice_held_q <= 1'b1;
      notice_node_q <= event_node;
      notice_seq_q  <= event_seq;
    end else if (notice_accept) begin
      notice_held_q <= 1'b0;
    end
  end

  // The receiver passes no notice while one is held
  always_ff @(posedge clk) begin
    if (rst_n && notice_valid) begin
      notice_overrun: assert (!notice_held_q);
    end
  end

  tringa_retry_control u_retry0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .retry_time       (retry_time),
    .backoff          (backoff),
    .retry_limit      (retry_limit),
    .peer_synced      (in_step),
    .quiesce          (quiesce_request),
    .require_synced   (1'b1),
    .check_valid      (check0_valid),
    .check_target     (intake_target_q),
    .check_unlimited  (intake_handoff_q),
    .check_done       (check0_done),
    .check_admissible (check0_admissible),
    .allocate         (intake_allocate),
    .allocate_slot    (allocate0_slot),
    .store_write      (store0_write),
    .store_slot       (store0_slot),
    .store_word       (store0_word),
    .store_data       (store0_data),
    .commit_valid     (commit0_valid),
    .commit_ready     (commit0_ready),
    .commit_slot      (intake_slot_q),
    .commit_target    (intake_target_q),
    .commit_command   (commit0_command),
    .commit_tag       (commit0_tag),
    .commit_strict    (intake_strict_q),
    .commit_old       (1'b0),
    .resend_valid     (resend0_valid),
    .resend_slot      (resend0_slot),
    .resend_target    (resend0_target),
    .resend_seq       (resend0_seq),
    .resend_command   (resend0_command),
    .resend_take      (resend0_take),
    .new_valid        (new0_valid),
    .new_slot         (new0_slot),
    .new_target       (new0_target),
    .new_seq          (new0_seq),
    .new_command      (new0_command),
    .new_take         (new0_take),
    .read_hold        (body0_hold),
    .read_enable      (body0_read),
    .read_slot        (body_slot_q),
    .read_word        (body_word_q),
    .read_data        (body0_data),
    .ack_valid        (ack_valid && !event_class),
    .retry_valid      (retry_valid && !event_class),
    .busy_valid       (busy_valid && !event_class),
    .event_node       (event_node),
    .event_seq        (event_seq),
    .restart_valid    (peer_restart),
    .restart_node     (peer_restart_node),
    .restart_ready    (restart0_ready),
    .busy_limit_valid (busy_limit_valid),
    .busy_limit_node  (busy_limit_node),
    .limit_valid      (limit0_valid),
    .limit_node       (limit0_node),
    .limit_ready      (limit_restart),
    .lost_valid       (lost0_valid),
    .lost_node        (lost0_node),
    .lost_tag         (lost0_tag),
    .lost_command     (lost0_command),
    .restarted        (restarted0),
    .retransmit_event (retransmit0),
    .idle             (retry0_idle),
    .bist_a           (store0_bist_a),
    .bist_b           (store0_bist_b),
    .bist_a_read_data (store0_bist_a_read_data),
    .bist_b_read_data (store0_bist_b_read_data)
  );

  tringa_retry_control u_retry1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .retry_time       (retry_time),
    .backoff          (backoff),
    .retry_limit      (retry_limit),
    .peer_synced      (in_step),
    .quiesce          (quiesce_request),
    .require_synced   (1'b0),
    .check_valid      (check1_valid),
    .check_target     (response_header_target),
    .check_unlimited  (1'b0),
    .check_done       (check1_done),
    .check_admissible (check1_admissible),
    .allocate         (allocate1),
    .allocate_slot    (allocate1_slot),
    .store_write      (store1_write),
    .store_slot       (store1_slot),
    .store_word       (store1_word),
    .store_data       (store1_data),
    .commit_valid     (commit1_valid),
    .commit_ready     (commit1_ready),
    .commit_slot      (response_slot_q),
    .commit_target    (response_target_q),
    .commit_command   (CMD_READ_RESPONSE),
    .commit_tag       (response_tag_q[5:2]),
    .commit_strict    (1'b0),
    .commit_old       ((response_epoch_q != response_epoch_current) || response_before_restart),
    .resend_valid     (resend1_valid),
    .resend_slot      (resend1_slot),
    .resend_target    (resend1_target),
    .resend_seq       (resend1_seq),
    .resend_command   (resend1_command),
    .resend_take      (resend1_take),
    .new_valid        (new1_valid),
    .new_slot         (new1_slot),
    .new_target       (new1_target),
    .new_seq          (new1_seq),
    .new_command      (new1_command),
    .new_take         (new1_take),
    .read_hold        (body1_hold),
    .read_enable      (body1_read),
    .read_slot        (body_slot_q),
    .read_word        (body_word_q),
    .read_data        (body1_data),
    .ack_valid        (ack_valid && event_class),
    .retry_valid      (retry_valid && event_class),
    .busy_valid       (busy_valid && event_class),
    .event_node       (event_node),
    .event_seq        (event_seq),
    .restart_valid    (peer_restart),
    .restart_node     (peer_restart_node),
    .restart_ready    (restart1_ready),
    .busy_limit_valid (),
    .busy_limit_node  (),
    .limit_valid      (limit1_valid),
    .limit_node       (limit1_node),
    .limit_ready      (limit_restart && !limit0_valid),
    .lost_valid       (lost1_valid),
    .lost_node        (lost1_node),
    .lost_tag         (),
    .lost_command     (),
    .restarted        (restarted1),
    .retransmit_event (retransmit1),
    .idle             (retry1_idle),
    .bist_a           (store1_bist_a),
    .bist_b           (store1_bist_b),
    .bist_a_read_data (store1_bist_a_read_data),
    .bist_b_read_data (store1_bist_b_read_data)
  );

  // Loss reports, class 1 held a cycle when both come together
  logic       lost1_hold_q;
  logic [5:0] lost1_node_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost1_hold_q       <= 1'b0;
      lost1_node_q       <= '0;
      lost_valid         <= 1'b0;
      lost_node          <= '0;
      lost_class         <= 1'b0;
      request_lost_valid <= 1'b0;
      request_lost_tag   <= '0;
      retransmit_event   <= 1'b0;
    end else begin
      lost1_hold_q       <= lost0_valid && lost1_valid;
      lost1_node_q       <= lost1_node;
      request_lost_valid <= lost0_valid && lost0_command == CMD_READ_REQUEST;
      request_lost_tag   <= lost0_tag;
      retransmit_event   <= retransmit0 || retransmit1;
      if (lost0_valid) begin
        lost_valid <= 1'b1;
        lost_node  <= lost0_node;
        lost_class <= 1'b0;
      end else if (lost1_valid || lost1_hold_q) begin
        lost_valid <= 1'b1;
        lost_node  <= lost1_hold_q ? lost1_node_q : lost1_node;
        lost_class <= 1'b1;
      end else begin
        lost_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Request intake, retry store 0
  // ==========================================================================

  typedef enum logic [3:0] {
    INTAKE_IDLE,
    INTAKE_CHECK,
    INTAKE_HEADER,
    INTAKE_COMMAND,
    INTAKE_MASK_LOW,
    INTAKE_MASK_HIGH,
    INTAKE_DATA,
    INTAKE_DRAIN,
    INTAKE_COMMIT
  } intake_state_t;

  intake_state_t intake_state_q;
  logic          prefer_handoff_q;
  logic [3:0]    intake_tag_q;
  logic          intake_full_q;
  logic [4:0]    intake_gather_slot_q;
  logic [4:0]    stream_word_q;
  logic [1:0]    stream_pending_q;
  logic [4:0]    stream_store_word_q [2];
  logic          intake_admit;
  logic          intake_offered;

  assign check0_valid       = (intake_state_q == INTAKE_CHECK);
  assign intake_admit       = check0_done && check0_admissible;
  assign intake_offered     = intake_handoff_q ? handoff_valid : read_request_valid;
  assign intake_allocate    = intake_admit && intake_offered;

  // The producer holds its request until ready, so the header and mask are
  // written from its outputs and ready comes with the last of them.
  assign read_request_ready = (intake_state_q == INTAKE_COMMAND) && !intake_handoff_q && read_request_valid;
  assign handoff_ready      = intake_handoff_q && handoff_valid &&
                              (intake_state_q == (intake_full_q ? INTAKE_COMMAND : INTAKE_MASK_HIGH));
  assign stream_read_enable  = (intake_state_q == INTAKE_DATA);
  assign stream_read_address = {intake_gather_slot_q, stream_word_q[3:0]};
  assign commit0_valid       = (intake_state_q == INTAKE_COMMIT);
  assign commit0_command     = intake_handoff_q ? (intake_full_q ? CMD_LINE_WRITE : CMD_MASKED_WRITE) :
                                                  CMD_READ_REQUEST;
  assign commit0_tag         = intake_tag_q;
  assign request_stored_valid = commit0_valid && commit0_ready && !intake_handoff_q;
  assign request_stored_tag   = intake_tag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_state_q       <= INTAKE_IDLE;
      intake_handoff_q     <= 1'b0;
      prefer_handoff_q     <= 1'b0;
      intake_target_q      <= '0;
      intake_slot_q        <= '0;
      intake_tag_q         <= '0;
      intake_strict_q      <= 1'b0;
      intake_full_q        <= 1'b0;
      intake_gather_slot_q <= '0;
      stream_word_q        <= '0;
      handoff_done         <= 1'b0;
    end else begin
      handoff_done <= 1'b0;
      if (handoff_ready) begin
        intake_gather_slot_q <= handoff_slot;
      end

      case (intake_state_q)
        INTAKE_IDLE: begin
          if (!quiesce_request && enable) begin
            if (handoff_valid && (prefer_handoff_q || !read_request_valid)) begin
              intake_handoff_q <= 1'b1;
              intake_target_q  <= handoff_node;
              intake_state_q   <= INTAKE_CHECK;
            end else if (read_request_valid) begin
              intake_handoff_q <= 1'b0;
              intake_target_q  <= read_request_node;
              intake_state_q   <= INTAKE_CHECK;
            end
          end
        end
        INTAKE_CHECK: begin
          intake_slot_q    <= allocate0_slot;
          if (check0_done) begin
            prefer_handoff_q <= !intake_handoff_q;
          end
          if (intake_allocate) begin
            intake_tag_q   <= intake_handoff_q ? 4'd0 : read_request_tag;
            intake_strict_q <= !intake_handoff_q && read_request_strict;
            intake_full_q  <= intake_handoff_q && handoff_full;
            intake_state_q <= INTAKE_HEADER;
          end else if (check0_done) begin
            intake_state_q <= INTAKE_IDLE;
          end
        end
        INTAKE_HEADER: begin
          stream_word_q  <= '0;
          intake_state_q <= INTAKE_COMMAND;
        end
        INTAKE_COMMAND: begin
          if (!intake_handoff_q) begin
            intake_state_q <= INTAKE_COMMIT;
          end else if (intake_full_q) begin
            intake_state_q <= INTAKE_DATA;
          end else begin
            intake_state_q <= INTAKE_MASK_LOW;
          end
        end
        INTAKE_MASK_LOW: begin
          intake_state_q <= INTAKE_MASK_HIGH;
        end
        INTAKE_MASK_HIGH: begin
          intake_state_q <= INTAKE_DATA;
        end
        INTAKE_DATA: begin
          stream_word_q <= stream_word_q + 5'd1;
          if (stream_word_q == 5'd15) begin
            intake_state_q <= INTAKE_DRAIN;
          end
        end
        INTAKE_DRAIN: begin
          if (stream_pending_q == '0) begin
            intake_state_q <= INTAKE_COMMIT;
          end
        end
        default: begin
          if (commit0_ready) begin
            handoff_done   <= intake_handoff_q;
            intake_state_q <= INTAKE_IDLE;
          end
        end
      endcase
    end
  end

  // Producer held until ready
  always_ff @(posedge clk) begin
    if (rst_n && intake_state_q inside {INTAKE_HEADER, INTAKE_COMMAND, INTAKE_MASK_LOW, INTAKE_MASK_HIGH}) begin
      producer_held: assert (intake_offered);
    end
  end

  // Stream buffer data arrives two cycles after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_pending_q       <= '0;
      stream_store_word_q[0] <= '0;
      stream_store_word_q[1] <= '0;
    end else begin
      stream_pending_q       <= {stream_pending_q[0], stream_read_enable};
      stream_store_word_q[0] <= stream_word_q + (intake_full_q ? 5'd1 : 5'd3);
      stream_store_word_q[1] <= stream_store_word_q[0];
    end
  end

  always_comb begin
    store0_write = 1'b0;
    store0_slot  = intake_slot_q;
    store0_word  = '0;
    store0_data  = '0;
    case (intake_state_q)
      INTAKE_HEADER: begin
        store0_write = 1'b1;
        if (intake_handoff_q) begin
          store0_data = {handoff_line_address[9:0], 6'b0, handoff_line_address[25:10]};
        end else begin
          store0_data = {read_request_line_address[9:0], read_request_count, read_request_tag,
                         read_request_line_address[25:10]};
        end
      end
      INTAKE_COMMAND: begin
        store0_write = 1'b1;
        store0_word  = 5'd19;
        store0_data  = {24'b0, commit0_tag, commit0_command};
      end
      INTAKE_MASK_LOW: begin
        store0_write = 1'b1;
        store0_word  = 5'd1;
        store0_data  = handoff_mask[31:0];
      end
      INTAKE_MASK_HIGH: begin
        store0_write = 1'b1;
        store0_word  = 5'd2;
        store0_data  = handoff_mask[63:32];
      end
      default: begin
        store0_write = stream_pending_q[1];
        store0_word  = stream_store_word_q[1];
        store0_data  = stream_read_data;
      end
    endcase
  end

  // ==========================================================================
  // Response port, retry store 1
  // ==========================================================================

  typedef enum logic [1:0] {
    RESPONSE_IDLE,
    RESPONSE_DATA,
    RESPONSE_COMMAND,
    RESPONSE_COMMIT
  } response_state_t;

  response_state_t response_state_q;
  logic [3:0]      response_count_q;
  logic            response_admit;
  logic            response_restart;

  // The check runs whether or not a header is offered, so that ready does not
  // depend on valid. A header during the data words restarts the response in
  // the slot that it holds, so the discarded response leaves no slot behind.
  assign check1_valid          = (response_state_q == RESPONSE_IDLE) && !quiesce_request && enable;
  assign response_admit        = check1_valid && check1_done && check1_admissible;
  assign response_restart      = response_header_valid && (response_state_q == RESPONSE_DATA);
  assign response_header_ready = response_admit || (response_state_q == RESPONSE_DATA);
  assign allocate1             = response_header_valid && response_admit;
  assign commit1_valid         = (response_state_q == RESPONSE_COMMIT);
  assign response_epoch_node   = response_target_q;
  assign response_commit       = commit1_valid && commit1_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_state_q  <= RESPONSE_IDLE;
      response_count_q  <= '0;
      response_target_q <= '0;
      response_tag_q    <= '0;
      response_epoch_q  <= '0;
      response_slot_q   <= '0;
    end else begin
      case (response_state_q)
        RESPONSE_IDLE: begin
          response_count_q <= '0;
          if (allocate1) begin
            response_target_q <= response_header_target;
            response_tag_q    <= response_header_tag;
            response_epoch_q  <= response_header_epoch;
            response_slot_q   <= allocate1_slot;
            response_state_q  <= RESPONSE_DATA;
          end
        end
        RESPONSE_DATA: begin
          if (response_restart) begin
            response_count_q  <= '0;
            response_target_q <= response_header_target;
            response_tag_q    <= response_header_tag;
            response_epoch_q  <= response_header_epoch;
          end else if (response_data_valid) begin
            response_count_q <= response_count_q + 4'd1;
            if (response_count_q == 4'd15) begin
              response_state_q <= RESPONSE_COMMAND;
            end
          end
        end
        RESPONSE_COMMAND: begin
          response_state_q <= RESPONSE_COMMIT;
        end
        default: begin
          if (commit1_ready) begin
            response_state_q <= RESPONSE_IDLE;
          end
        end
      endcase
    end
  end

  always_comb begin
    store1_write = 1'b0;
    store1_slot  = response_slot_q;
    store1_word  = '0;
    store1_data  = '0;
    if (allocate1) begin
      store1_write = 1'b1;
      store1_slot  = allocate1_slot;
      store1_data  = {26'b0, response_header_tag};
    end else if (response_restart) begin
      store1_write = 1'b1;
      store1_data  = {26'b0, response_header_tag};
    end else if (response_state_q == RESPONSE_DATA && response_data_valid) begin
      store1_write = 1'b1;
      store1_word  = 5'(response_count_q) + 5'd1;
      store1_data  = response_data_word;
    end else if (response_state_q == RESPONSE_COMMAND) begin
      store1_write = 1'b1;
      store1_word  = 5'd19;
      store1_data  = {24'b0, response_tag_q[5:2], CMD_READ_RESPONSE};
    end
  end

  // ==========================================================================
  // Echo queue
  // ==========================================================================

  logic [5:0] echo_node_q    [ECHOES];
  logic [3:0] echo_command_q [ECHOES];
  logic [5:0] echo_seq_q     [ECHOES];
  logic [1:0] echo_head_q;
  logic [1:0] echo_tail_q;
  logic       echo_push;
  logic [5:0] echo_push_node;
  logic [3:0] echo_push_command;
  logic [5:0] echo_push_seq;
  logic       echo_pop;

  // A resync answer goes ahead of the receiver's request in the same cycle
  assign echo_request_ready = (echo_count_q != 3'(ECHOES)) && !notice_accept;

  always_comb begin
    echo_push         = 1'b0;
    echo_push_node    = echo_request_node;
    echo_push_seq     = echo_request_seq;
    echo_push_command = CMD_ECHO_ACK0;
    if (notice_accept) begin
      echo_push         = 1'b1;
      echo_push_node    = notice_node;
      echo_push_seq     = notice_seq;
      echo_push_command = CMD_ECHO_RESYNC;
    end else if (echo_request_valid && echo_request_ready) begin
      echo_push = 1'b1;
      case (echo_request_kind)
        2'd1:    echo_push_command = echo_request_class ? CMD_ECHO_BUSY1 : CMD_ECHO_BUSY0;
        2'd2:    echo_push_command = echo_request_class ? CMD_ECHO_RETRY1 : CMD_ECHO_RETRY0;
        default: echo_push_command = echo_request_class ? CMD_ECHO_ACK1 : CMD_ECHO_ACK0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_head_q  <= '0;
      echo_tail_q  <= '0;
      echo_count_q <= '0;
      for (int e = 0; e < ECHOES; e++) begin
        echo_node_q[e]    <= '0;
        echo_command_q[e] <= '0;
        echo_seq_q[e]     <= '0;
      end
    end else begin
      if (echo_push) begin
        echo_node_q[echo_tail_q]    <= echo_push_node;
        echo_command_q[echo_tail_q] <= echo_push_command;
        echo_seq_q[echo_tail_q]     <= echo_push_seq;
        echo_tail_q                 <= echo_tail_q + 2'd1;
      end
      if (echo_pop) begin
        echo_head_q <= echo_head_q + 2'd1;
      end
      echo_count_q <= echo_count_q + 3'(echo_push) - 3'(echo_pop);
    end
  end

  // ==========================================================================
  // Packet generator
  // ==========================================================================

  typedef enum logic [2:0] {
    GENERATE_IDLE,
    GENERATE_START,
    GENERATE_SOURCE,
    GENERATE_BODY,
    GENERATE_WAIT,
    GENERATE_CRC,
    GENERATE_END
  } generate_state_t;

  logic [1:0]  launch_kind_q [LAUNCH_DEPTH];
  logic [15:0] launch_data_q [LAUNCH_DEPTH];
  logic [2:0]  launch_head_q;
  logic [2:0]  launch_tail_q;
  logic [3:0]  launch_count_q;
  logic [1:0]  launch_push_count;
  logic [1:0]  launch_push_kind  [2];
  logic [15:0] launch_push_data  [2];
  logic        launch_pop;

  generate_state_t generate_state_q;
  logic [5:0]  packet_target_q;
  logic [5:0]  packet_seq_q;
  logic [3:0]  packet_command_q;
  logic        packet_class_q;
  logic        packet_data_q;
  logic [4:0]  packet_words_q;
  logic [1:0]  read_pending_q;
  logic [1:0]  read_first_q;
  logic [1:0]  read_class_q;
  logic [3:0]  launch_space;
  logic        hold_new;
  logic        starved;
  logic        own_waiting;
  logic        choose_notice;
  logic        may_launch;
  logic [31:0] body_data;
  logic        body_restarted;
  logic [1:0]  read_head_q;

  assign launch_space = 4'(LAUNCH_DEPTH) - launch_count_q - {2'b0, read_pending_q[0], 1'b0} - {2'b0, read_pending_q[1], 1'b0};
  assign may_launch   = enable && !quiesce_request && (generate_state_q == GENERATE_IDLE) &&
                        (launch_space >= 4'd2);
  assign hold_new     = !go_in && !starved;

  // Priority: notices, retransmissions, new packets. Echoes do not pass
  // through the generator, they start from the echo queue at the output.
  assign choose_notice = may_launch && notice_pick_valid_q;
  assign resend1_take  = may_launch && !choose_notice && resend1_valid;
  assign resend0_take  = may_launch && !choose_notice && !resend1_valid && resend0_valid;
  assign new1_take     = may_launch && !choose_notice && !resend1_valid && !resend0_valid &&
                         !hold_new && new1_valid;
  assign new0_take     = may_launch && !choose_notice && !resend1_valid && !resend0_valid &&
                         !hold_new && !new1_valid && new0_valid;
  assign notice_take   = choose_notice;

  assign piggyback_node  = packet_target_q;
  assign piggyback_taken = (generate_state_q == GENERATE_START) && packet_data_q && piggyback_valid;

  // The slot of a packet taken for a send is held from its store until the
  // last body word has returned from it.
  assign body_hold  = packet_data_q && (generate_state_q == GENERATE_START || generate_state_q == GENERATE_SOURCE ||
                                        generate_state_q == GENERATE_BODY  || generate_state_q == GENERATE_WAIT);
  assign body0_hold = body_hold && !packet_class_q;
  assign body1_hold = body_hold && packet_class_q;
  assign body0_read = (generate_state_q == GENERATE_BODY) && !packet_class_q && (launch_space >= 4'd2);
  assign body1_read = (generate_state_q == GENERATE_BODY) && packet_class_q && (launch_space >= 4'd2);
  assign body_data  = read_class_q[1] ? body1_data : body0_data;

  // A response held across a restart of its target, or built from a request
  // taken before one, goes out with OLD set. A read request held across a
  // restart goes out with tag 15, because its tracker has been ended.
  assign body_restarted = read_class_q[1] ? restarted1[body_slot_q] : restarted0[body_slot_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generate_state_q <= GENERATE_IDLE;
      packet_target_q  <= '0;
      packet_seq_q     <= '0;
      packet_command_q <= '0;
      packet_class_q   <= 1'b0;
      packet_data_q    <= 1'b0;
      packet_words_q   <= '0;
      body_slot_q      <= '0;
      body_word_q      <= '0;
      read_pending_q   <= '0;
      read_first_q     <= '0;
      read_head_q      <= '0;
      read_class_q     <= '0;
    end else begin
      read_pending_q <= {read_pending_q[0], body0_read || body1_read};
      read_first_q   <= {read_first_q[0], (body0_read || body1_read) && body_word_q == '0 &&
                                          packet_command_q == CMD_READ_RESPONSE};
      read_head_q    <= {read_head_q[0], (body0_read || body1_read) && body_word_q == '0 &&
                                         packet_command_q == CMD_READ_REQUEST};
      read_class_q   <= {read_class_q[0], packet_class_q};

      case (generate_state_q)
        GENERATE_IDLE: begin
          body_word_q  <= '0;
          if (choose_notice) begin
            packet_target_q  <= notice_pick_q;
            packet_seq_q     <= round_q;
            packet_command_q <= CMD_RESET_NOTICE;
            packet_data_q    <= 1'b0;
            generate_state_q <= GENERATE_START;
          end else if (resend1_take || new1_take) begin
            packet_target_q  <= resend1_take ? resend1_target : new1_target;
            packet_seq_q     <= resend1_take ? resend1_seq : new1_seq;
            packet_command_q <= resend1_take ? resend1_command : new1_command;
            body_slot_q      <= resend1_take ? resend1_slot : new1_slot;
            packet_class_q   <= 1'b1;
            packet_data_q    <= 1'b1;
            generate_state_q <= GENERATE_START;
          end else if (resend0_take || new0_take) begin
            packet_target_q  <= resend0_take ? resend0_target : new0_target;
            packet_seq_q     <= resend0_take ? resend0_seq : new0_seq;
            packet_command_q <= resend0_take ? resend0_command : new0_command;
            body_slot_q      <= resend0_take ? resend0_slot : new0_slot;
            packet_class_q   <= 1'b0;
            packet_data_q    <= 1'b1;
            generate_state_q <= GENERATE_START;
          end
        end
        GENERATE_START: begin
          case (packet_command_q)
            CMD_LINE_WRITE:    packet_words_q <= 5'd17;
            CMD_MASKED_WRITE:  packet_words_q <= 5'd19;
            CMD_READ_REQUEST:  packet_words_q <= 5'd1;
            CMD_READ_RESPONSE: packet_words_q <= 5'd17;
            default:           packet_words_q <= 5'd0;
          endcase
          generate_state_q <= GENERATE_SOURCE;
        end
        GENERATE_SOURCE: begin
          if (launch_space >= 4'd1) begin
            generate_state_q <= packet_data_q ? GENERATE_BODY : GENERATE_CRC;
          end
        end
        GENERATE_BODY: begin
          if (body0_read || body1_read) begin
            body_word_q <= body_word_q + 5'd1;
            if (body_word_q + 5'd1 == packet_words_q) begin
              generate_state_q <= GENERATE_WAIT;
            end
          end
        end
        GENERATE_WAIT: begin
          if (read_pending_q == '0) begin
            generate_state_q <= GENERATE_CRC;
          end
        end
        GENERATE_CRC: begin
          if (launch_space >= 4'd1) begin
            generate_state_q <= GENERATE_END;
          end
        end
        default: begin
          if (launch_space >= 4'd1) begin
            generate_state_q <= GENERATE_IDLE;
          end
        end
      endcase
    end
  end

  // Launch queue writes
  always_comb begin
    launch_push_count   = '0;
    launch_push_kind[0] = ENTRY_DATA;
    launch_push_kind[1] = ENTRY_DATA;
    launch_push_data[0] = '0;
    launch_push_data[1] = '0;
    case (generate_state_q)
      GENERATE_START: begin
        launch_push_count   = 2'd1;
        launch_push_kind[0] = ENTRY_START;
        launch_push_data[0] = {1'b0, packet_data_q && piggyback_valid, piggyback_class,
                               piggyback_valid ? piggyback_seq : 6'd0, 1'b0, packet_target_q};
        if (!packet_data_q) begin
          launch_push_data[0][14:7] = '0;
        end
      end
      GENERATE_SOURCE: begin
        launch_push_count   = (launch_space >= 4'd1) ? 2'd1 : 2'd0;
        launch_push_data[0] = {packet_command_q, packet_seq_q, node_id};
      end
      GENERATE_CRC: begin
        launch_push_count   = (launch_space >= 4'd1) ? 2'd1 : 2'd0;
        launch_push_kind[0] = ENTRY_CRC;
      end
      GENERATE_END: begin
        launch_push_count   = (launch_space >= 4'd1) ? 2'd1 : 2'd0;
        launch_push_kind[0] = ENTRY_END;
      end
      default: begin
        if (read_pending_q[1]) begin
          launch_push_data[0] = body_data[15:0];
          launch_push_data[1] = body_data[31:16];
          launch_push_count   = read_first_q[1] ? 2'd1 : 2'd2;
          if (read_first_q[1] && body_restarted) begin
            launch_push_data[0][15] = 1'b1;
          end
          if (read_head_q[1] && body_restarted) begin
            launch_push_data[1][3:0] = 4'hF;
          end
        end
      end
    endcase
  end

  // ==========================================================================
  // Launch queue
  // ==========================================================================

  logic [1:0]  head_kind;
  logic        start_now;
  logic        start_echo;
  logic        own_start;
  logic        own_active_q;
  logic        own_echo_q;
  logic        echo_due;
  logic        echo_lane;
  logic [1:0]  echo_symbol_q;
  logic [15:0] echo_data;
  logic [1:0]  own_kind;
  logic [15:0] own_data;
  logic        own_pop;
  logic        idle_due;

  // An owed echo takes the first gap ahead of a packet already waiting in
  // the launch queue. Its four entries (start, source, CRC, end) are read
  // straight from the echo queue, and the entry kind is the symbol index.
  assign echo_due   = enable && !quiesce_request && (echo_count_q != '0);
  assign start_echo = !own_active_q && echo_due && bypass_quiet && !idle_due;
  assign start_now  = !own_active_q && !echo_due && (launch_count_q >= 4'd4) && head_kind == ENTRY_START &&
                      bypass_quiet && !idle_due;
  assign own_start  = start_now || start_echo;
  assign echo_lane  = start_echo || (own_active_q && own_echo_q);
  assign echo_data  = (echo_symbol_q == 2'd0) ? {10'b0, echo_node_q[echo_head_q]} :
                                                {echo_command_q[echo_head_q], echo_seq_q[echo_head_q], node_id};
  assign echo_pop   = echo_lane && (echo_symbol_q == 2'd1);

  assign head_kind  = launch_kind_q[launch_head_q];
  assign launch_pop = (own_active_q && !own_echo_q) || start_now;
  assign own_pop    = launch_pop || echo_lane;
  assign own_kind   = echo_lane ? echo_symbol_q : head_kind;
  assign own_data   = echo_lane ? echo_data : launch_data_q[launch_head_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_head_q  <= '0;
      launch_tail_q  <= '0;
      launch_count_q <= '0;
      for (int i = 0; i < LAUNCH_DEPTH; i++) begin
        launch_kind_q[i] <= ENTRY_END;
        launch_data_q[i] <= '0;
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (2'(p) < launch_push_count) begin
          launch_kind_q[launch_tail_q + 3'(p)] <= launch_push_kind[p];
          launch_data_q[launch_tail_q + 3'(p)] <= launch_push_data[p];
        end
      end
      launch_tail_q <= launch_tail_q + 3'(launch_push_count);
      if (launch_pop) begin
        launch_head_q <= launch_head_q + 3'd1;
      end
      launch_count_q <= launch_count_q + 4'(launch_push_count) - 4'(launch_pop);
    end
  end

  // ==========================================================================
  // Output merge
  // ==========================================================================

  // Own symbols leave the launch queue in the cycle the bypass FIFO read
  // would be issued, so both paths take three registers to the output.
  logic        own_a_valid_q;
  logic [1:0]  own_a_kind_q;
  logic [15:0] own_a_data_q;
  logic        own_b_valid_q;
  logic [1:0]  own_b_kind_q;
  logic [15:0] own_b_data_q;
  logic        own_c_valid_q;
  logic        own_c_flag_q;
  logic [15:0] own_c_data_q;
  logic [15:0] crc_q;
  logic        transit_valid_q;
  logic        transit_flag_q;
  logic [15:0] transit_data_q;
  logic [15:0] wait_q;
  logic [15:0] turn_q;
  logic        go_out;

  assign bypass_read_allow = !own_active_q;

  // Second idle on the ring output
  // Own packets are held once IDLE_RUN symbols have left without two idles
  // in a row. The next gap in the passing traffic then leaves as a second
  // idle, which the elastic buffer of a slower node downstream can delete.
  logic [10:0] idle_run_q;
  logic        rout_next_idle;

  assign rout_next_idle = own_c_valid_q ? !own_c_flag_q : !(transit_valid_q && transit_flag_q);
  assign idle_due       = idle_run_q >= 11'(IDLE_RUN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_run_q <= '0;
    end else if (rout_next_idle && !rout_flag) begin
      idle_run_q <= '0;
    end else if (!idle_due) begin
      idle_run_q <= idle_run_q + 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_active_q    <= 1'b0;
      own_echo_q      <= 1'b0;
      echo_symbol_q   <= '0;
      own_a_valid_q   <= 1'b0;
      own_a_kind_q    <= ENTRY_END;
      own_a_data_q    <= '0;
      own_b_valid_q   <= 1'b0;
      own_b_kind_q    <= ENTRY_END;
      own_b_data_q    <= '0;
      own_c_valid_q   <= 1'b0;
      own_c_flag_q    <= 1'b0;
      own_c_data_q    <= '0;
      crc_q           <= 16'hFFFF;
      transit_valid_q <= 1'b0;
      transit_flag_q  <= 1'b0;
      transit_data_q  <= '0;
      rout_flag       <= 1'b0;
      rout_data       <= 16'h0001;
    end else begin
      if (own_start) begin
        own_active_q <= 1'b1;
      end else if (own_active_q && own_kind == ENTRY_END) begin
        own_active_q <= 1'b0;
      end

      if (start_echo) begin
        own_echo_q <= 1'b1;
      end else if (start_now) begin
        own_echo_q <= 1'b0;
      end

      if (echo_lane) begin
        echo_symbol_q <= echo_symbol_q + 2'd1;
      end

      own_a_valid_q <= own_pop;
      own_a_kind_q  <= own_kind;
      own_a_data_q  <= own_data;

      own_b_valid_q <= own_a_valid_q;
      own_b_kind_q  <= own_a_kind_q;
      own_b_data_q  <= own_a_data_q;

      // CRC as the symbols leave
      own_c_valid_q <= own_b_valid_q;
      own_c_flag_q  <= own_b_kind_q != ENTRY_END;
      own_c_data_q  <= (own_b_kind_q == ENTRY_CRC) ? crc_q : own_b_data_q;
      if (own_b_valid_q && own_b_kind_q == ENTRY_START) begin
        crc_q <= crc16_step(16'hFFFF, {1'b0, own_b_data_q[14:0]});
      end else if (own_b_valid_q && own_b_kind_q == ENTRY_DATA) begin
        crc_q <= crc16_step(crc_q, own_b_data_q);
      end

      // Transit register
      transit_valid_q <= bypass_valid;
      transit_flag_q  <= bypass_flag;
      transit_data_q  <= bypass_data;

      // Ring output register
      if (own_c_valid_q) begin
        rout_flag <= own_c_flag_q;
        rout_data <= own_c_flag_q ? own_c_data_q : {15'b0, go_out};
      end else if (transit_valid_q && transit_flag_q) begin
        rout_flag <= 1'b1;
        rout_data <= transit_data_q;
      end else begin
        rout_flag <= 1'b0;
        rout_data <= {15'b0, go_out};
      end
    end
  end

  // Notice in the launch queue, known by its source symbol behind the start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notice_flight_q <= 1'b0;
    end else if (notice_take) begin
      notice_flight_q <= 1'b1;
    end else if (start_now && launch_data_q[launch_head_q + 3'd1][15:12] == CMD_RESET_NOTICE) begin
      notice_flight_q <= 1'b0;
    end
  end

  // One notice in flight, so that its node stays in notice_pick_q
  always_ff @(posedge clk) begin
    if (rst_n && notice_take) begin
      single_notice: assert (!notice_flight_q);
    end
  end

  // The own queue never runs dry inside a packet
  always_ff @(posedge clk) begin
    if (rst_n && own_active_q && !own_echo_q) begin
      launch_underflow: assert (launch_count_q != '0);
    end
    if (rst_n && own_c_valid_q) begin
      merge_collision: assert (!(transit_valid_q && transit_flag_q));
    end
  end

  // ==========================================================================
  // Fairness
  // ==========================================================================

  // Every own packet counts toward starvation, so that a node with only
  // resends or echoes to send can still stop the traffic ahead of it. GO
  // holds back new packets only. A packet in the generator still waits,
  // since it has left the retry store but not yet reached the launch queue.
  assign own_waiting = (!own_active_q && launch_count_q != '0) || (generate_state_q != GENERATE_IDLE) ||
                       (echo_count_q != '0) || notice_pick_valid_q ||
                       resend0_valid || resend1_valid || new0_valid || new1_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_q <= '0;
      turn_q <= '0;
    end else begin
      if (own_start || !own_waiting) begin
        wait_q <= '0;
      end else if (wait_q != 16'hFFFF) begin
        wait_q <= wait_q + 16'd1;
      end

      if (own_start && starved) begin
        turn_q <= ring_turn;
      end else if (turn_q != '0) begin
        turn_q <= turn_q - 16'd1;
      end
    end
  end

  assign starved = (wait_q >= fair_wait);
  assign go_out  = (turn_q != '0) || (go_in && !starved);

  // ==========================================================================
  // Quiesce
  // ==========================================================================

  assign quiet = quiesce_request && !own_active_q && !own_start && (generate_state_q == GENERATE_IDLE) &&
                 (read_pending_q == '0) && (intake_state_q == INTAKE_IDLE) &&
                 (response_state_q == RESPONSE_IDLE) && retry0_idle && retry1_idle && bypass_empty &&
                 !own_a_valid_q && !own_b_valid_q;

endmodule
