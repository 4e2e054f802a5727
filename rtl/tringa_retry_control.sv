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
  input  logic                   quiesce,

  // Admission, answered by a pulse on check_done
  input  logic                   require_synced,
  input  logic                   check_valid,
  input  logic [5:0]             check_target,
  input  logic                   check_unlimited,
  output logic                   check_done,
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
  input  logic                   commit_strict,
  input  logic                   commit_old,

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

  // Packet body reads, data two cycles after the enable. read_hold marks
  // read_slot as the slot of a packet taken by the transmitter, from the
  // cycle after the take until its last body word has returned.
  input  logic                   read_hold,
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
  output logic                   restart_ready,

  // Busy targets that hold their four slots
  output logic [3:0]             busy_limit_valid,
  output logic [23:0]            busy_limit_node,

  // Loss and statistics
  output logic                   limit_valid,
  output logic [5:0]             limit_node,
  input  logic                   limit_ready,
  output logic                   lost_valid,
  output logic [5:0]             lost_node,
  output logic [3:0]             lost_tag,
  output logic [3:0]             lost_command,
  output logic [tringa_pkg::RETRY_SLOTS-1:0] restarted,
  output logic                   retransmit_event,
  output logic                   idle,

  // BIST
  input  tringa_pkg::bist_port_t bist_a,
  input  tringa_pkg::bist_port_t bist_b,
  output logic [31:0]            bist_a_read_data,
  output logic [31:0]            bist_b_read_data
);

  localparam int SLOTS       = tringa_pkg::RETRY_SLOTS;
  localparam int SLOT_WORDS  = tringa_pkg::RETRY_SLOT_WORDS;
  localparam int REQUESTS    = 2;
  localparam int BUSY_SLOTS  = 4;
  localparam int BUSY_PEERS  = 4;

  // The next-number table sits in word 20 of slots 0 to 15, four targets
  // to a word, one byte each. A packet never uses that word.
  localparam logic [4:0] TABLE_WORD  = 5'd20;
  localparam int         TABLE_WORDS = 16;

  // Word 19 of a slot holds {retries, tag, command} in bits 11:0. It is
  // written with the packet and its resend count is updated on port B.
  localparam logic [4:0]  COMMAND_WORD = 5'd19;
  localparam logic [31:0] RETRIES_MASK = 32'h0000_0F00;

  // ==========================================================================
  // Slot state
  // ==========================================================================

  logic [SLOTS-1:0] valid_q;
  logic [SLOTS-1:0] reserved_q;
  logic [SLOTS-1:0] sent_q;
  logic [SLOTS-1:0] young_q;
  logic [SLOTS-1:0] aging_q;
  logic [SLOTS-1:0] expired_q;
  logic [SLOTS-1:0] restarted_q;
  logic [5:0]       target_q  [SLOTS];
  logic [5:0]       seq_q     [SLOTS];
  logic [BUSY_PEERS-1:0] busy_valid_q;
  logic [5:0]            busy_peer_q  [BUSY_PEERS];
  logic [5:0]            busy_seq_q   [BUSY_PEERS];
  logic [2:0]            busy_level_q [BUSY_PEERS];
  logic                  check_busy;
  logic                  check_limited;
  logic                  busy_known;
  logic [1:0]            busy_known_index;
  logic                  busy_spare;
  logic [1:0]            busy_spare_index;

  // Single read port, normally the sweep
  logic [4:0]       sweep_q;
  logic             sweep_hold;
  logic [4:0]       new_head_slot;
  logic [4:0]       look_slot;
  logic [5:0]       look_target;
  logic [5:0]       look_seq;
  logic             look_live;

  // Slot writes, one per field and cycle
  logic             commit_write;
  logic             renumber_write;
  logic [5:0]       renumber_seq;
  logic             free_by_limit;
  logic             first_send;
  logic [4:0]       first_send_slot;

  // Command fetch on port B between packet reads
  logic             fetch_request;
  logic             fetch_engine;
  logic [4:0]       fetch_slot;
  logic             fetch_issue;
  logic [1:0]       fetch_pending_q;
  logic             fetch_engine_q;
  logic [4:0]       fetch_slot_q;
  logic             fetch_return;
  logic             fetch_engine_done;
  logic             fetch_new_done;
  logic [3:0]       fetch_command;
  logic [3:0]       fetch_tag;
  logic [3:0]       fetch_retries;
  logic             fetch_over_limit;
  logic             bump_valid_q;
  logic [4:0]       bump_slot_q;
  logic [3:0]       bump_retries_q;
  logic             bump_issue;

  assign look_slot    = sweep_hold ? new_head_slot : sweep_q;
  assign look_target  = target_q[look_slot];
  assign look_seq     = seq_q[look_slot];
  assign look_live    = valid_q[look_slot] && sent_q[look_slot];

  // ==========================================================================
  // Sweep, one slot a cycle
  // ==========================================================================

  logic new_load;

  assign sweep_hold = new_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_q <= '0;
    end else if (!sweep_hold) begin
      sweep_q <= (sweep_q == 5'(SLOTS - 1)) ? 5'd0 : sweep_q + 5'd1;
    end
  end

  // ==========================================================================
  // Table port A owner
  // ==========================================================================

  typedef enum logic [2:0] {
    TABLE_CLEAR,
    TABLE_IDLE,
    TABLE_READ,
    TABLE_WAIT,
    TABLE_WRITE,
    TABLE_RESTART
  } table_state_t;

  table_state_t table_state_q;
  logic [3:0]   clear_index_q;
  logic [5:0]   table_target;
  logic         table_read;
  logic         table_write;
  logic [7:0]   table_value;
  logic [5:0]   table_seq;
  logic [31:0]  port_a_read_data;

  // ==========================================================================
  // Restart of one peer
  // ==========================================================================

  typedef enum logic [1:0] {
    RESTART_IDLE,
    RESTART_COUNT,
    RESTART_RENUMBER,
    RESTART_TABLE
  } restart_state_t;

  restart_state_t restart_state_q;
  logic [5:0]     restart_node_q;
  logic [4:0]     restart_count_q;
  logic [5:0]     restart_next_q;
  logic [4:0]     restart_steps_q;
  logic           restart_done;
  logic           restart_active;
  logic           restart_drop_wait;

  logic [5:0]     newest_distance;

  // The newest held number, plus one, is the old next number
  assign newest_distance = look_seq - restart_next_q;
  assign restart_active  = (restart_state_q != RESTART_IDLE);
  assign restart_ready  = !restart_active && (table_state_q == TABLE_IDLE);

  // ==========================================================================
  // Admission
  // ==========================================================================

  typedef enum logic [1:0] {
    ADMIT_IDLE,
    ADMIT_COUNT,
    ADMIT_DONE
  } admit_state_t;

  admit_state_t admit_state_q;
  logic [4:0]   admit_count_q;
  logic [4:0]   admit_steps_q;
  logic         free_found;
  logic [4:0]   free_slot;
  logic         admit_decide;
  logic         admit_ok;

  // A slot freed while the transmitter still reads the packet it took from
  // it, by an acknowledgement or by a drop at the retry limit, is not given
  // to a new packet until that read has ended, so a packet leaves with the
  // content its number had when it was taken.
  always_comb begin
    free_found = 1'b0;
    free_slot  = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!valid_q[i] && !reserved_q[i] && !(read_hold && read_slot == 5'(i))) begin
        free_found = 1'b1;
        free_slot  = 5'(i);
      end
    end
  end

  // Targets that answered busy, until they acknowledge again
  always_comb begin
    check_busy       = 1'b0;
    busy_known       = 1'b0;
    busy_known_index = '0;
    busy_spare       = 1'b0;
    busy_spare_index = '0;
    for (int b = BUSY_PEERS - 1; b >= 0; b--) begin
      if (busy_valid_q[b] && busy_peer_q[b] == check_target) begin
        check_busy = 1'b1;
      end
      if (busy_valid_q[b] && busy_peer_q[b] == event_node) begin
        busy_known       = 1'b1;
        busy_known_index = 2'(b);
      end
      if (!busy_valid_q[b]) begin
        busy_spare       = 1'b1;
        busy_spare_index = 2'(b);
      end
    end
  end

  // A gather hand-off is not limited here, since the window decoder holds
  // writes to a busy target at its limit and only a slot closed before that
  // can still arrive. Holding it would stop the gather ring for every node.
  assign check_limited = check_busy && !check_unlimited;
  assign admit_decide  = (admit_state_q == ADMIT_IDLE && check_valid && !check_limited) ||
                        (admit_state_q == ADMIT_COUNT && admit_steps_q == '0);
  assign admit_ok      = free_found && !restart_active && (table_state_q != TABLE_CLEAR) &&
                         (peer_synced[check_target] || !require_synced) &&
                         (admit_state_q == ADMIT_IDLE || admit_count_q < 5'(BUSY_SLOTS));
  assign check_done       = admit_decide;
  assign check_admissible = admit_ok;
  assign allocate_slot    = free_slot;

  // A busy target is counted over one turn of the sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      admit_state_q <= ADMIT_IDLE;
      admit_count_q <= '0;
      admit_steps_q <= '0;
    end else begin
      case (admit_state_q)
        ADMIT_IDLE: begin
          admit_count_q <= '0;
          admit_steps_q <= 5'(SLOTS);
          if (check_valid && check_limited) begin
            admit_state_q <= ADMIT_COUNT;
          end
        end
        ADMIT_COUNT: begin
          if (admit_steps_q == '0) begin
            admit_state_q <= ADMIT_DONE;
          end else if (!sweep_hold) begin
            admit_steps_q <= admit_steps_q - 5'd1;
            if (valid_q[look_slot] && look_target == check_target) begin
              admit_count_q <= admit_count_q + 5'd1;
            end
          end
        end
        default: begin
          admit_state_q <= ADMIT_IDLE;
        end
      endcase
    end
  end

  // Slots of each busy target, counted over a turn of the sweep. A target
  // at its four slots is reported until it acknowledges, so that writes to
  // it can be held before they enter the gather ring.
  logic [2:0]            busy_count_q [BUSY_PEERS];
  logic [BUSY_PEERS-1:0] busy_full_q;
  logic                  turn_end;

  assign turn_end = !sweep_hold && sweep_q == 5'(SLOTS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_full_q <= '0;
      for (int b = 0; b < BUSY_PEERS; b++) begin
        busy_count_q[b] <= '0;
      end
    end else begin
      for (int b = 0; b < BUSY_PEERS; b++) begin
        if (!busy_valid_q[b]) begin
          busy_count_q[b] <= '0;
          busy_full_q[b]  <= 1'b0;
        end else if (turn_end) begin
          busy_count_q[b] <= '0;
          busy_full_q[b]  <= (busy_count_q[b] + 3'(valid_q[look_slot] && look_target == busy_peer_q[b])) >=
                             3'(BUSY_SLOTS);
        end else if (!sweep_hold && valid_q[look_slot] && look_target == busy_peer_q[b] &&
                     busy_count_q[b] != 3'(BUSY_SLOTS)) begin
          busy_count_q[b] <= busy_count_q[b] + 3'd1;
        end
      end
    end
  end

  for (genvar b = 0; b < BUSY_PEERS; b++) begin : g_busy_limit
    assign busy_limit_valid[b]       = busy_valid_q[b] && busy_full_q[b];
    assign busy_limit_node[6*b +: 6] = busy_peer_q[b];
  end

  // ==========================================================================
  // Commit through the next-number table
  // ==========================================================================

  logic commit_drop;

  assign table_target = (table_state_q == TABLE_RESTART) ? restart_node_q : commit_target;
  assign table_seq    = port_a_read_data[8 * commit_target[1:0] +: 6];
  assign commit_ready = (table_state_q == TABLE_WRITE);
  assign commit_write = commit_ready && !commit_drop;
  assign commit_drop  = commit_ready && !peer_synced[commit_target];

  always_comb begin
    table_read  = 1'b0;
    table_write = 1'b0;
    table_value = '0;
    case (table_state_q)
      TABLE_CLEAR: begin
        table_write = 1'b1;
      end
      TABLE_READ: begin
        table_read = 1'b1;
      end
      TABLE_WRITE: begin
        table_write = !commit_drop;
        table_value = {2'b0, table_seq + 6'd1};
      end
      TABLE_RESTART: begin
        table_write = !store_write;
        table_value = {3'b0, restart_count_q};
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_state_q <= TABLE_CLEAR;
      clear_index_q <= '0;
    end else begin
      case (table_state_q)
        TABLE_CLEAR: begin
          clear_index_q <= clear_index_q + 4'd1;
          if (clear_index_q == 4'(TABLE_WORDS - 1)) begin
            table_state_q <= TABLE_IDLE;
          end
        end
        TABLE_IDLE: begin
          if (restart_state_q == RESTART_TABLE) begin
            table_state_q <= TABLE_RESTART;
          end else if (commit_valid && !restart_active && !restart_valid) begin
            table_state_q <= TABLE_READ;
          end
        end
        TABLE_READ: begin
          table_state_q <= TABLE_WAIT;
        end
        TABLE_WAIT: begin
          table_state_q <= TABLE_WRITE;
        end
        TABLE_WRITE: begin
          table_state_q <= TABLE_IDLE;
        end
        default: begin
          if (!store_write) begin
            table_state_q <= TABLE_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // New packet queue, in commit order
  // ==========================================================================

  logic [4:0] new_queue_q [SLOTS];
  logic [4:0] new_head_q;
  logic [4:0] new_head_next;
  logic [4:0] new_head_slot_q;
  logic [4:0] new_tail_q;
  logic [4:0] new_count_q;
  logic       new_pop;
  logic       offer_new_q;
  logic [4:0] offer_new_slot_q;
  logic [5:0] offer_new_target_q;
  logic [5:0] offer_new_seq_q;
  logic [3:0] offer_new_command_q;
  logic       offer_new_fetched_q;
  logic       offer_new_synced_q;
  logic       new_target_queued;
  logic       new_skip;
  logic       new_hold;
  logic [SLOTS-1:0] strict_q;
  logic       offer_new_strict_q;
  logic       strict_wait;

  // The head's slot is kept in a register, loaded with the queue entry that
  // the head will point to, so that the sweep's look-up of the head does not
  // start from a read of the queue (setup at global route).
  assign new_head_next = !new_pop ? new_head_q :
                         (new_head_q == 5'(SLOTS - 1)) ? 5'd0 : new_head_q + 5'd1;
  assign new_head_slot = new_head_slot_q;

  // The head is copied into the offer register through the read port, and
  // copied again after a restart of its target has renumbered it.
  assign new_load = !offer_new_q && (new_count_q != '0) && !restart_active && !quiesce;

  assign new_valid   = offer_new_q && offer_new_fetched_q && !new_skip && !new_hold;
  assign new_slot    = offer_new_slot_q;
  assign new_target  = offer_new_target_q;
  assign new_seq     = offer_new_seq_q;
  assign new_command = offer_new_command_q;

  // A packet whose target has a resend pending is marked sent without going
  // out, because the resend carries it in order.
  assign new_skip  = offer_new_q && !new_hold && (!offer_new_synced_q || new_target_queued);
  assign new_pop   = new_take || new_skip;
  assign first_send      = new_take || new_skip;
  assign first_send_slot = offer_new_slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_head_q         <= '0;
      new_head_slot_q    <= '0;
      new_tail_q         <= '0;
      new_count_q        <= '0;
      offer_new_q        <= 1'b0;
      offer_new_slot_q   <= '0;
      offer_new_target_q <= '0;
      offer_new_seq_q    <= '0;
      offer_new_command_q <= '0;
      offer_new_fetched_q <= 1'b0;
      offer_new_synced_q <= 1'b0;
      offer_new_strict_q <= 1'b0;
      strict_q           <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        new_queue_q[i] <= '0;
      end
    end else begin
      if (commit_write) begin
        strict_q[commit_slot]   <= commit_strict;
        new_queue_q[new_tail_q] <= commit_slot;
        new_tail_q <= (new_tail_q == 5'(SLOTS - 1)) ? 5'd0 : new_tail_q + 5'd1;
      end
      new_head_q <= new_head_next;
      if (commit_write && new_tail_q == new_head_next) begin
        new_head_slot_q <= commit_slot;
      end else begin
        new_head_slot_q <= new_queue_q[new_head_next];
      end
      new_count_q <= new_count_q + 5'(commit_write) - 5'(new_pop);

      if (new_load) begin
        offer_new_q        <= 1'b1;
        offer_new_slot_q   <= new_head_slot;
        offer_new_target_q <= look_target;
        offer_new_seq_q    <= look_seq;
        offer_new_command_q <= tringa_pkg::CMD_READ_RESPONSE;
        offer_new_fetched_q <= 1'b0;
        offer_new_synced_q <= peer_synced[look_target];
        offer_new_strict_q <= strict_q[new_head_slot];
      end else if (new_take || new_skip || (restart_active && restart_node_q == offer_new_target_q)) begin
        offer_new_q <= 1'b0;
      end else if (fetch_new_done) begin
        offer_new_command_q <= fetch_command;
        offer_new_fetched_q <= 1'b1;
      end
    end
  end

  // The register follows the queue entry at the head
  always_ff @(posedge clk) begin
    if (rst_n) begin
      head_slot_copy: assert (new_head_slot_q == new_queue_q[new_head_q]);
    end
  end

  // ==========================================================================
  // Retry timer, one per class
  // ==========================================================================

  // Every slot that is out collects two ticks of half RETRY_TIME, and times
  // out on the third, so between RETRY_TIME and 1.5 RETRY_TIME after sending.
  logic [15:0] timer_q;
  logic        timer_tick;

  assign timer_tick = (timer_q >= {1'b0, retry_time[15:1]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_q <= '0;
    end else begin
      timer_q <= timer_tick ? 16'd0 : timer_q + 16'd1;
    end
  end

  // ==========================================================================
  // Acknowledgements and echoes, applied to every slot at once
  // ==========================================================================

  logic [5:0]       event_back [SLOTS];
  logic [SLOTS-1:0] event_match;
  logic [SLOTS-1:0] event_exact;
  logic [SLOTS-1:0] event_covers;
  logic [SLOTS-1:0] ack_free;
  logic             event_held;
  logic             ack_take;
  logic             retry_take;
  logic             busy_take;
  logic [5:0]       implied_seq;

  // The held numbers of a target span fewer than 32, so a distance back
  // below 32 marks a slot at or before the echo's number.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      event_back[i]   = event_seq - seq_q[i];
      event_match[i]  = valid_q[i] && sent_q[i] && target_q[i] == event_node;
      event_exact[i]  = event_match[i] && seq_q[i] == event_seq;
      event_covers[i] = event_match[i] && !event_back[i][5];
    end
  end

  // An echo counts only when its number is that of a packet out and not
  // acknowledged, so one outside that window changes nothing. A target under
  // restart takes none until its slots are renumbered.
  assign event_held  = (event_exact != '0) && !(restart_active && restart_node_q == event_node);
  assign ack_take    = ack_valid && event_held;
  assign retry_take  = retry_valid && event_held;
  assign busy_take   = busy_valid && event_held;
  assign implied_seq = ack_valid ? event_seq : event_seq - 6'd1;

  // A retry or busy echo acknowledges the numbers before its own
  assign ack_free = ack_take ? event_covers :
                    (retry_take || busy_take) ? (event_covers & ~event_exact) : '0;

  // ==========================================================================
  // Busy probe
  // ==========================================================================

  // Probe state of a busy target. Each busy echo for the same number again
  // doubles the backoff, up to 16 x BACKOFF; an acknowledgement that covers
  // the number ends the probe.
  logic        busy_tracked;
  logic        busy_repeat;
  logic [2:0]  busy_level;
  logic [19:0] busy_wait;
  logic [5:0]  probe_distance;
  logic        probe_end;
  logic        look_probe_other;
  logic        new_target_probing;

  assign busy_tracked   = busy_known || busy_spare;
  assign busy_repeat    = busy_known && busy_seq_q[busy_known_index] == event_seq;
  assign busy_level     = !busy_repeat ? 3'd0 :
                          (busy_level_q[busy_known_index] == 3'd4) ? 3'd4 : busy_level_q[busy_known_index] + 3'd1;
  assign busy_wait      = {4'b0, backoff} << busy_level;
  assign probe_distance = implied_seq - busy_seq_q[busy_known_index];
  assign probe_end      = (ack_take || retry_take) && busy_known && !probe_distance[5];

  // While a probe is out, only the probed number times out, because the
  // packets behind it were refused and go again once it is acknowledged.
  always_comb begin
    look_probe_other   = 1'b0;
    new_target_probing = 1'b0;
    for (int b = 0; b < BUSY_PEERS; b++) begin
      if (busy_valid_q[b] && busy_peer_q[b] == look_target && busy_seq_q[b] != look_seq) begin
        look_probe_other = 1'b1;
      end
      if (busy_valid_q[b] && busy_peer_q[b] == offer_new_target_q) begin
        new_target_probing = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Resend requests
  // ==========================================================================

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_OLDEST,
    ENGINE_SEARCH,
    ENGINE_FETCH,
    ENGINE_OFFER,
    ENGINE_DROP
  } engine_state_t;

  engine_state_t       engine_state_q;
  logic [5:0]          engine_target_q;
  logic [5:0]          engine_seq_q;
  logic [4:0]          engine_steps_q;
  logic [5:0]          engine_reach_q;
  logic                engine_busy_q;
  logic                engine_probe_q;
  logic                engine_drop_q;
  logic [4:0]          offer_slot_q;
  logic [3:0]          offer_command_q;
  logic [3:0]          offer_retries_q;
  logic [SLOTS-1:0]    unsent_q;

  logic [REQUESTS-1:0] request_valid_q;
  logic [5:0]          request_target_q [REQUESTS];
  logic [5:0]          request_seq_q    [REQUESTS];
  logic                request_walk_q   [REQUESTS];
  logic                request_busy_q   [REQUESTS];
  logic                request_probe_q  [REQUESTS];
  logic [19:0]         request_wait_q   [REQUESTS];
  logic                event_queued;
  logic [0:0]          event_index;
  logic                request_free;
  logic [0:0]          request_free_index;
  logic                request_ready;
  logic [0:0]          request_ready_index;
  logic                look_queued;
  logic                scan_timeout;
  logic                scan_free;
  logic [0:0]          scan_free_index;
  logic                engine_on_event;
  logic                restart_request;
  logic                restart_resend_q;

  assign engine_on_event = (engine_state_q != ENGINE_IDLE) && engine_target_q == event_node;

  always_comb begin
    event_queued        = 1'b0;
    event_index         = '0;
    request_free        = 1'b0;
    request_free_index  = '0;
    request_ready       = 1'b0;
    request_ready_index = '0;
    look_queued         = ((engine_state_q != ENGINE_IDLE) && engine_target_q == look_target) ||
                          (restart_resend_q && restart_node_q == look_target);
    new_target_queued   = ((engine_state_q != ENGINE_IDLE) && engine_target_q == offer_new_target_q) ||
                          (restart_resend_q && restart_node_q == offer_new_target_q) ||
                          new_target_probing;
    for (int r = REQUESTS - 1; r >= 0; r--) begin
      if (request_valid_q[r] && request_target_q[r] == event_node) begin
        event_queued = 1'b1;
        event_index  = 1'(r);
      end
      if (!request_valid_q[r]) begin
        request_free       = 1'b1;
        request_free_index = 1'(r);
      end
      if (request_valid_q[r] && request_wait_q[r] == '0 && peer_synced[request_target_q[r]]) begin
        request_ready       = 1'b1;
        request_ready_index = 1'(r);
      end
      if (request_valid_q[r] && request_target_q[r] == look_target) begin
        look_queued = 1'b1;
      end
      if (request_valid_q[r] && request_target_q[r] == offer_new_target_q) begin
        new_target_queued = 1'b1;
      end
    end
  end

  // The timer uses a free entry other than the one an event takes
  always_comb begin
    scan_free       = 1'b0;
    scan_free_index = '0;
    for (int r = REQUESTS - 1; r >= 0; r--) begin
      if (!request_valid_q[r] && !((retry_take || busy_take || probe_end || restart_request) &&
                                   1'(r) == request_free_index)) begin
        scan_free       = 1'b1;
        scan_free_index = 1'(r);
      end
    end
  end

  assign scan_timeout    = !sweep_hold && look_live && expired_q[look_slot] && peer_synced[look_target] &&
                           !look_queued && !look_probe_other && !restart_active;
  assign restart_request = (restart_done && restart_count_q != '0) || restart_resend_q;

  // A restart's resend waits for a free entry, and a later restart takes
  // its place. New packets to the peer are marked sent meanwhile, so that
  // they follow the renumbered ones.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_resend_q <= 1'b0;
    end else begin
      restart_resend_q <= restart_request && !request_free && !(restart_valid && restart_ready);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin : request_table
    logic [5:0] target_after [REQUESTS];

    if (!rst_n) begin
      request_valid_q <= '0;
      for (int r = 0; r < REQUESTS; r++) begin
        request_target_q[r] <= '0;
        request_seq_q[r]    <= '0;
        request_walk_q[r]   <= 1'b0;
        request_busy_q[r]   <= 1'b0;
        request_probe_q[r]  <= 1'b0;
        request_wait_q[r]   <= '0;
      end
    end else begin
      for (int r = 0; r < REQUESTS; r++) begin
        target_after[r] = request_target_q[r];
      end

      for (int r = 0; r < REQUESTS; r++) begin
        if (request_valid_q[r] && request_wait_q[r] != '0) begin
          request_wait_q[r] <= request_wait_q[r] - 20'd1;
        end
      end

      if (engine_state_q == ENGINE_IDLE && request_ready && !restart_active && !quiesce) begin
        request_valid_q[request_ready_index] <= 1'b0;
      end

      // A busy answer replaces any request for the target and waits. A
      // tracked target gets the refused packet alone, an untracked one
      // everything from it after BACKOFF.
      if (busy_take) begin
        if (event_queued) begin
          request_seq_q[event_index]   <= event_seq;
          request_walk_q[event_index]  <= 1'b0;
          request_busy_q[event_index]  <= 1'b1;
          request_probe_q[event_index] <= busy_tracked;
          request_wait_q[event_index]  <= busy_wait;
          request_valid_q[event_index] <= 1'b1;
        end else if (request_free) begin
          request_valid_q[request_free_index]  <= 1'b1;
          request_target_q[request_free_index] <= event_node;
          target_after[request_free_index] = event_node;
          request_seq_q[request_free_index]    <= event_seq;
          request_walk_q[request_free_index]   <= 1'b0;
          request_busy_q[request_free_index]   <= 1'b1;
          request_probe_q[request_free_index]  <= busy_tracked;
          request_wait_q[request_free_index]   <= busy_wait;
        end
      end

      // A retry-from is taken only when no resend for the target is under
      // way, and an outstanding probe counts as one
      if (retry_take && !event_queued && !engine_on_event && !busy_known && request_free) begin
        request_valid_q[request_free_index]  <= 1'b1;
        request_target_q[request_free_index] <= event_node;
        target_after[request_free_index] = event_node;
        request_seq_q[request_free_index]    <= event_seq;
        request_walk_q[request_free_index]   <= 1'b0;
        request_busy_q[request_free_index]   <= 1'b0;
        request_probe_q[request_free_index]  <= 1'b0;
        request_wait_q[request_free_index]   <= '0;
      end

      // The probed number acknowledged: the rest goes at once in order,
      // unless an ordered resend to the target is already running. Without
      // a free entry the retry timer resends it.
      if (probe_end && !(engine_on_event && !engine_probe_q)) begin
        if (event_queued) begin
          request_seq_q[event_index]   <= implied_seq + 6'd1;
          request_walk_q[event_index]  <= 1'b0;
          request_busy_q[event_index]  <= 1'b0;
          request_probe_q[event_index] <= 1'b0;
          request_wait_q[event_index]  <= '0;
        end else if (request_free) begin
          request_valid_q[request_free_index]  <= 1'b1;
          request_target_q[request_free_index] <= event_node;
          target_after[request_free_index] = event_node;
          request_seq_q[request_free_index]    <= implied_seq + 6'd1;
          request_walk_q[request_free_index]   <= 1'b0;
          request_busy_q[request_free_index]   <= 1'b0;
          request_probe_q[request_free_index]  <= 1'b0;
          request_wait_q[request_free_index]   <= '0;
        end
      end

      if (scan_timeout && scan_free) begin
        request_valid_q[scan_free_index]  <= 1'b1;
        request_target_q[scan_free_index] <= look_target;
        target_after[scan_free_index] = look_target;
        request_seq_q[scan_free_index]    <= look_seq;
        request_walk_q[scan_free_index]   <= 1'b1;
        request_busy_q[scan_free_index]   <= 1'b0;
        request_probe_q[scan_free_index]  <= 1'b0;
        request_wait_q[scan_free_index]   <= '0;
      end

      // Renumbered packets go again from zero once the peer is in step. The
      // entry waits for that, so that packets marked sent meanwhile leave
      // ahead of any new packet. An entry taken in this cycle is judged by
      // its new target.
      if (restart_active) begin
        for (int r = 0; r < REQUESTS; r++) begin
          if (target_after[r] == restart_node_q) begin
            request_valid_q[r] <= 1'b0;
          end
        end
      end
      if (restart_request && request_free) begin
        request_valid_q[request_free_index]  <= 1'b1;
        request_target_q[request_free_index] <= restart_node_q;
        target_after[request_free_index] = restart_node_q;
        request_seq_q[request_free_index]    <= '0;
        request_walk_q[request_free_index]   <= 1'b0;
        request_busy_q[request_free_index]   <= 1'b0;
        request_probe_q[request_free_index]  <= 1'b0;
        request_wait_q[request_free_index]   <= '0;
      end
    end
  end

  // ==========================================================================
  // Resend engine
  // ==========================================================================

  logic       engine_match;
  logic       engine_abort;
  logic [5:0] engine_back;
  logic [5:0] engine_ahead;
  logic [4:0] engine_ahead_q;
  logic       engine_later;
  logic       engine_skip;
  logic       drop_match;
  logic       drop_start;
  logic       drop_done;

  // Oldest search: the largest distance back from the timed-out number
  assign engine_back  = engine_seq_q - look_seq;
  assign engine_match = !sweep_hold && look_live && look_target == engine_target_q && look_seq == engine_seq_q &&
                        peer_synced[look_target];

  // A run carries every held number from its start to the newest. When the
  // number sought was acknowledged meanwhile, the search goes on from the
  // nearest held number after it. A packet marked sent during the search
  // can lie behind the sweep, so the search then restarts its turn.
  assign engine_ahead = look_seq - engine_seq_q;
  assign engine_later = look_live && look_target == engine_target_q && peer_synced[look_target] &&
                        engine_ahead != '0 && !engine_ahead[5] &&
                        (engine_ahead_q == '0 || engine_ahead[4:0] < engine_ahead_q);
  assign engine_skip  = new_skip && offer_new_target_q == engine_target_q;

  // A packet at the retry limit starts a drop of every packet out to its
  // target, unless a busy echo asked for the resend. That packet waits for
  // its retry timer instead, because copies may still be on the ring.
  assign drop_match = !sweep_hold && look_live && look_target == engine_target_q;
  assign drop_start = fetch_engine_done && !engine_drop_q && fetch_over_limit && !engine_busy_q && !limit_valid &&
                      valid_q[offer_slot_q];
  assign drop_done  = (engine_state_q == ENGINE_DROP) && !drop_match && engine_steps_q == '0 && !engine_abort;

  // A new packet to a target being dropped waits, and is renumbered by the
  // restart that follows the drop. The hold starts with the fetch that can
  // find the packet at the limit and lasts into the restart, since a packet
  // sent in between would go out under both numberings.
  assign new_hold   = ((engine_drop_q || engine_state_q == ENGINE_FETCH) && offer_new_target_q == engine_target_q) ||
                      (limit_valid && offer_new_target_q == limit_node) ||
                      (restart_active && offer_new_target_q == restart_node_q) ||
                      strict_wait;

  // A STRICT read request waits while a packet to another target that was
  // marked sent without going out is still held, since that packet leaves
  // only with its target's resend run.
  always_comb begin
    strict_wait = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (valid_q[i] && unsent_q[i] && target_q[i] != offer_new_target_q) begin
        strict_wait = offer_new_q && offer_new_strict_q;
      end
    end
  end

  // A quiesce ends every resend, since the transmitter takes none until the
  // core reset that must follow it, and the store's ports must go idle.
  assign engine_abort = (busy_take && engine_on_event && !engine_drop_q) ||
                        (restart_active && engine_target_q == restart_node_q && !engine_drop_q) ||
                        quiesce;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state_q  <= ENGINE_IDLE;
      engine_target_q <= '0;
      engine_seq_q    <= '0;
      engine_steps_q  <= '0;
      engine_reach_q  <= '0;
      engine_ahead_q  <= '0;
      engine_busy_q   <= 1'b0;
      engine_probe_q  <= 1'b0;
      engine_drop_q   <= 1'b0;
      offer_slot_q    <= '0;
      offer_command_q <= '0;
      offer_retries_q <= '0;
    end else if (engine_abort) begin
      engine_state_q <= ENGINE_IDLE;
      engine_drop_q  <= 1'b0;
    end else begin
      case (engine_state_q)
        ENGINE_IDLE: begin
          engine_steps_q <= 5'(SLOTS);
          engine_reach_q <= '0;
          engine_ahead_q <= '0;
          if (request_ready && !restart_active && !quiesce) begin
            engine_target_q <= request_target_q[request_ready_index];
            engine_seq_q    <= request_seq_q[request_ready_index];
            engine_busy_q   <= request_busy_q[request_ready_index];
            engine_probe_q  <= request_probe_q[request_ready_index];
            engine_drop_q   <= 1'b0;
            engine_state_q  <= request_walk_q[request_ready_index] ? ENGINE_OLDEST : ENGINE_SEARCH;
          end
        end
        ENGINE_OLDEST: begin
          if (engine_steps_q == '0) begin
            engine_seq_q   <= engine_seq_q - engine_reach_q;
            engine_steps_q <= 5'(SLOTS);
            engine_state_q <= ENGINE_SEARCH;
          end else if (!sweep_hold) begin
            engine_steps_q <= engine_steps_q - 5'd1;
            if (look_live && look_target == engine_target_q && !engine_back[5] && engine_back > engine_reach_q) begin
              engine_reach_q <= engine_back;
            end
          end
        end
        ENGINE_SEARCH: begin
          if (engine_match) begin
            offer_slot_q   <= look_slot;
            engine_ahead_q <= '0;
            engine_state_q <= ENGINE_FETCH;
          end else if (engine_skip) begin
            engine_steps_q <= 5'(SLOTS);
          end else if (engine_steps_q == '0) begin
            engine_ahead_q <= '0;
            if (engine_ahead_q != '0 && !engine_probe_q) begin
              engine_seq_q   <= engine_seq_q + 6'(engine_ahead_q);
              engine_steps_q <= 5'(SLOTS);
            end else begin
              engine_state_q <= ENGINE_IDLE;
            end
          end else if (!sweep_hold) begin
            engine_steps_q <= engine_steps_q - 5'd1;
            if (engine_later) begin
              engine_ahead_q <= engine_ahead[4:0];
            end
          end
        end
        ENGINE_FETCH: begin
          offer_command_q <= fetch_command;
          offer_retries_q <= fetch_retries;
          engine_steps_q  <= 5'(SLOTS);
          if (fetch_engine_done) begin
            if (engine_drop_q || drop_start) begin
              engine_drop_q  <= 1'b1;
              engine_state_q <= ENGINE_DROP;
            end else begin
              engine_state_q <= (fetch_over_limit && valid_q[offer_slot_q]) ? ENGINE_IDLE : ENGINE_OFFER;
            end
          end
        end
        ENGINE_OFFER: begin
          engine_steps_q <= 5'(SLOTS);
          if (!valid_q[offer_slot_q]) begin
            engine_state_q <= engine_probe_q ? ENGINE_IDLE : ENGINE_SEARCH;
          end else if (resend_take) begin
            engine_seq_q   <= engine_seq_q + 6'd1;
            engine_state_q <= engine_probe_q ? ENGINE_IDLE : ENGINE_SEARCH;
          end
        end
        default: begin
          // A full turn without a packet to the target ends the drop
          if (drop_match) begin
            offer_slot_q   <= look_slot;
            engine_state_q <= ENGINE_FETCH;
          end else if (engine_steps_q == '0) begin
            engine_drop_q  <= 1'b0;
            engine_state_q <= ENGINE_IDLE;
          end else if (!sweep_hold) begin
            engine_steps_q <= engine_steps_q - 5'd1;
          end
        end
      endcase
    end
  end

  assign resend_valid     = (engine_state_q == ENGINE_OFFER) && valid_q[offer_slot_q];
  assign resend_slot      = offer_slot_q;
  assign resend_target    = engine_target_q;
  assign resend_seq       = engine_seq_q;
  assign resend_command   = offer_command_q;
  assign retransmit_event = resend_take;
  // A drop that meets a commit drop leaves its slot for the next turn of the
  // sweep, so that each loss is reported on its own.
  assign free_by_limit    = fetch_engine_done && (engine_drop_q || drop_start) && valid_q[offer_slot_q] &&
                            !commit_drop;

  // ==========================================================================
  // Command fetch
  // ==========================================================================

  // One read of word 19 at a time, in a cycle without a packet read. Its
  // result counts only if the requester still waits for the same slot.
  assign fetch_engine  = (engine_state_q == ENGINE_FETCH);
  assign fetch_request = fetch_engine || (offer_new_q && !offer_new_fetched_q);
  assign fetch_slot    = fetch_engine ? offer_slot_q : offer_new_slot_q;
  assign fetch_issue   = fetch_request && (fetch_pending_q == '0) && !read_enable && !bump_valid_q;
  assign fetch_return  = fetch_pending_q[1];
  assign fetch_command = read_data[3:0];
  assign fetch_tag     = read_data[7:4];
  assign fetch_retries = read_data[11:8];

  // A packet marked sent by the new queue without going out has not been
  // sent yet: its first send, by a resend run, is not counted as a resend,
  // and it is never at the limit before that send.
  assign fetch_over_limit  = (fetch_retries >= retry_limit) && !unsent_q[offer_slot_q];
  assign fetch_engine_done = fetch_return && fetch_engine_q && fetch_engine && fetch_slot_q == offer_slot_q;
  assign fetch_new_done    = fetch_return && !fetch_engine_q && offer_new_q && !offer_new_fetched_q &&
                             fetch_slot_q == offer_new_slot_q;

  // A packet marked sent by new_skip waits in its slot for a resend run to
  // carry it. The flag is set by that skip and cleared by any take of the
  // slot and by the next commit into it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unsent_q <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if ((commit_write && commit_slot == 5'(i)) ||
            (new_take && offer_new_slot_q == 5'(i)) ||
            (resend_take && offer_slot_q == 5'(i))) begin
          unsent_q[i] <= 1'b0;
        end else if (new_skip && offer_new_slot_q == 5'(i)) begin
          unsent_q[i] <= 1'b1;
        end
      end
    end
  end

  // The resend count is written back in the cycle after the packet is
  // taken, before the transmitter starts its body reads. The first send of
  // an unsent packet is no resend and leaves the count as it is.
  assign bump_issue = bump_valid_q && !read_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bump_valid_q   <= 1'b0;
      bump_slot_q    <= '0;
      bump_retries_q <= '0;
    end else begin
      if (resend_take && !unsent_q[offer_slot_q]) begin
        bump_valid_q   <= 1'b1;
        bump_slot_q    <= offer_slot_q;
        bump_retries_q <= offer_retries_q + 4'd1;
      end else if (bump_issue) begin
        bump_valid_q <= 1'b0;
      end
    end
  end

  // One write-back at a time
  always_ff @(posedge clk) begin
    if (rst_n && resend_take) begin
      bump_overrun: assert (!bump_valid_q || bump_issue);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pending_q <= '0;
      fetch_engine_q  <= 1'b0;
      fetch_slot_q    <= '0;
    end else begin
      fetch_pending_q <= {fetch_pending_q[0], fetch_issue};
      if (fetch_issue) begin
        fetch_engine_q <= fetch_engine;
        fetch_slot_q   <= fetch_slot;
      end
    end
  end

  // A drop leaves no packet out to its target
  always_ff @(posedge clk) begin
    if (rst_n && drop_done) begin
      for (int i = 0; i < SLOTS; i++) begin
        drop_complete: assert (!(valid_q[i] && sent_q[i] && target_q[i] == engine_target_q));
      end
    end
  end

  // Limit report waits for the transmitter to take it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_valid <= 1'b0;
      limit_node  <= '0;
    end else begin
      if (drop_done) begin
        limit_valid <= 1'b1;
        limit_node  <= engine_target_q;
      end else if (limit_ready) begin
        limit_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Restart: count the peer's slots, renumber them, then the table
  // ==========================================================================

  // The sweep's last step hands over to the table; the slot under the
  // pointer then was renumbered on the first step already.
  // Packets held across a restart of their target, and responses built
  // from a request that arrived before one, leave marked as old
  assign restarted = restarted_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restarted_q <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (commit_write && commit_slot == 5'(i)) begin
          restarted_q[i] <= commit_old;
        end else if (restart_state_q == RESTART_COUNT && restart_steps_q != '0 && !sweep_hold &&
                     !restart_drop_wait && look_slot == 5'(i) && valid_q[i] &&
                     look_target == restart_node_q) begin
          restarted_q[i] <= 1'b1;
        end
      end
    end
  end

  assign renumber_write = (restart_state_q == RESTART_RENUMBER) && (restart_steps_q != '0) && !sweep_hold &&
                          valid_q[look_slot] && look_target == restart_node_q;
  assign renumber_seq   = look_seq - restart_next_q + 6'(restart_count_q);

  // Renumbering needs the held numbers in one unbroken range. A drop frees
  // its packets in slot order, so a restart of its target lets it finish
  // before the count starts.
  assign restart_drop_wait = engine_drop_q && engine_target_q == restart_node_q;
  assign restart_done   = (restart_state_q == RESTART_TABLE) && (table_state_q == TABLE_RESTART) && !store_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_state_q <= RESTART_IDLE;
      restart_node_q  <= '0;
      restart_count_q <= '0;
      restart_next_q  <= '0;
      restart_steps_q <= '0;
    end else begin
      case (restart_state_q)
        RESTART_IDLE: begin
          restart_count_q <= '0;
          restart_next_q  <= '0;
          restart_steps_q <= 5'(SLOTS);
          if (restart_valid && restart_ready) begin
            restart_node_q  <= restart_node;
            restart_state_q <= RESTART_COUNT;
          end
        end
        RESTART_COUNT: begin
          if (restart_steps_q == '0) begin
            restart_steps_q <= 5'(SLOTS);
            restart_state_q <= RESTART_RENUMBER;
          end else if (!sweep_hold && !restart_drop_wait) begin
            restart_steps_q <= restart_steps_q - 5'd1;
            if (valid_q[look_slot] && look_target == restart_node_q) begin
              restart_count_q <= restart_count_q + 5'd1;
              if (restart_count_q == '0 || !newest_distance[5]) begin
                restart_next_q <= look_seq + 6'd1;
              end
            end
          end
        end
        RESTART_RENUMBER: begin
          if (restart_steps_q == '0) begin
            restart_state_q <= RESTART_TABLE;
          end else if (!sweep_hold) begin
            restart_steps_q <= restart_steps_q - 5'd1;
          end
        end
        default: begin
          if (restart_done) begin
            restart_state_q <= RESTART_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Slot writes
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q    <= '0;
      reserved_q <= '0;
      sent_q     <= '0;
      young_q    <= '0;
      aging_q    <= '0;
      expired_q  <= '0;
      busy_valid_q <= '0;
      for (int b = 0; b < BUSY_PEERS; b++) begin
        busy_peer_q[b]  <= '0;
        busy_seq_q[b]   <= '0;
        busy_level_q[b] <= '0;
      end
    end else begin
      if (allocate) begin
        reserved_q[free_slot] <= 1'b1;
      end

      // Ageing of every slot that is out
      if (timer_tick) begin
        young_q   <= valid_q & sent_q;
        aging_q   <= young_q & valid_q & sent_q;
        expired_q <= expired_q | (aging_q & valid_q & sent_q);
      end

      if (commit_ready) begin
        reserved_q[commit_slot] <= 1'b0;
      end
      if (commit_write) begin
        valid_q[commit_slot] <= 1'b1;
        sent_q[commit_slot]  <= 1'b0;
      end

      if (first_send) begin
        sent_q[first_send_slot]    <= 1'b1;
        young_q[first_send_slot]   <= 1'b0;
        aging_q[first_send_slot]   <= 1'b0;
        expired_q[first_send_slot] <= 1'b0;
      end

      if (resend_take) begin
        young_q[offer_slot_q]   <= 1'b0;
        aging_q[offer_slot_q]   <= 1'b0;
        expired_q[offer_slot_q] <= 1'b0;
      end

      for (int i = 0; i < SLOTS; i++) begin
        if (ack_free[i]) begin
          valid_q[i] <= 1'b0;
        end
      end
      if (free_by_limit) begin
        valid_q[offer_slot_q] <= 1'b0;
      end

      // A busy target beyond the table is neither limited nor probed
      if (busy_take && busy_known) begin
        busy_seq_q[busy_known_index]   <= event_seq;
        busy_level_q[busy_known_index] <= busy_level;
      end else if (busy_take && busy_spare) begin
        busy_valid_q[busy_spare_index] <= 1'b1;
        busy_peer_q[busy_spare_index]  <= event_node;
        busy_seq_q[busy_spare_index]   <= event_seq;
        busy_level_q[busy_spare_index] <= '0;
      end else if (probe_end) begin
        busy_valid_q[busy_known_index] <= 1'b0;
      end

      // A spare taken in this cycle is judged by its new peer
      for (int b = 0; b < BUSY_PEERS; b++) begin
        if (restart_active && busy_peer_q[b] == restart_node_q &&
            !(busy_take && !busy_known && busy_spare && busy_spare_index == 2'(b))) begin
          busy_valid_q[b] <= 1'b0;
        end
      end
      if (restart_active && busy_take && !busy_known && busy_spare && event_node == restart_node_q) begin
        busy_valid_q[busy_spare_index] <= 1'b0;
      end
    end
  end

  // Field arrays, one write port each
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (commit_write && commit_slot == 5'(i)) begin
        target_q[i] <= commit_target;
      end
      if (commit_write && commit_slot == 5'(i)) begin
        seq_q[i] <= table_seq;
      end else if (renumber_write && look_slot == 5'(i)) begin
        seq_q[i] <= renumber_seq;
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
      lost_valid <= commit_drop || free_by_limit;
      if (commit_drop) begin
        lost_node    <= commit_target;
        lost_tag     <= commit_tag;
        lost_command <= commit_command;
      end else begin
        lost_node    <= engine_target_q;
        lost_tag     <= restarted_q[offer_slot_q] ? 4'hF : fetch_tag;
        lost_command <= fetch_command;
      end
    end
  end

  assign idle = (engine_state_q == ENGINE_IDLE) && !restart_active && (table_state_q == TABLE_IDLE) &&
                (admit_state_q == ADMIT_IDLE) && !fetch_request && (fetch_pending_q == '0) && !bump_valid_q;

  // Once idle in a quiesce with no slot reserved, the store starts no new
  // work until reset. A hand-off that was under way when the quiesce came
  // still commits through the table, so the store is held to this only
  // after its slot is committed.
  logic quiesce_idle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiesce_idle_q <= 1'b0;
    end else begin
      quiesce_idle_q <= quiesce && ((idle && reserved_q == '0 && !check_valid) || quiesce_idle_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && quiesce_idle_q) begin
      quiesce_held: assert (idle && !allocate && !commit_valid);
    end
  end

  // ==========================================================================
  // Retry store, port A writes and table, port B reads
  // ==========================================================================

  logic [8:0]  write_address;
  logic [8:0]  read_address;
  logic        port_a_enable;
  logic        port_a_write;
  logic [4:0]  port_a_slot;
  logic [4:0]  port_a_word;
  logic [4:0]  port_b_slot;
  logic [4:0]  port_b_word;
  logic [31:0] port_a_data;
  logic [31:0] port_a_mask;
  logic        table_access;

  assign table_access  = table_read || table_write;
  assign port_a_enable = table_access || store_write;
  assign port_a_write  = !table_read;
  assign port_a_slot   = (table_state_q == TABLE_CLEAR) ? {1'b0, clear_index_q} :
                         table_access ? {1'b0, table_target[5:2]} : store_slot;
  assign port_a_word   = table_access ? TABLE_WORD : store_word;
  assign port_a_data   = table_access ? {4{table_value}} : store_data;
  assign port_a_mask   = (table_state_q == TABLE_CLEAR) ? '1 :
                         table_access ? (32'hFF << (8 * table_target[1:0])) : '1;

  assign write_address = 9'(port_a_slot) * 9'(SLOT_WORDS) + 9'(port_a_word);
  assign port_b_slot   = read_enable ? read_slot : bump_valid_q ? bump_slot_q : fetch_slot;
  assign port_b_word   = read_enable ? read_word : COMMAND_WORD;
  assign read_address  = 9'(port_b_slot) * 9'(SLOT_WORDS) + 9'(port_b_word);

  tringa_sram_2p #(.WORDS(512), .BITS(32)) u_store (
    .clk              (clk),
    .test_mode        (test_mode),
    .a_enable         (port_a_enable),
    .a_write          (port_a_write),
    .a_address        (write_address),
    .a_write_data     (port_a_data),
    .a_write_mask     (port_a_mask),
    .a_read_data      (port_a_read_data),
    .b_enable         (read_enable || fetch_issue || bump_issue),
    .b_write          (bump_issue),
    .b_address        (read_address),
    .b_write_data     ({20'b0, bump_retries_q, 8'b0}),
    .b_write_mask     (RETRIES_MASK),
    .b_read_data      (read_data),
    .bist_a           (bist_a),
    .bist_b           (bist_b),
    .bist_a_read_data (bist_a_read_data),
    .bist_b_read_data (bist_b_read_data)
  );

  // The table owns port A only while the packet writer is between packets
  always_ff @(posedge clk) begin
    if (rst_n && (table_read || (table_write && table_state_q != TABLE_RESTART))) begin
      table_port_conflict: assert (!store_write);
    end
  end

endmodule
