// ============================================================================
// tringa_sequence_checker.sv  Per-source sequence state, acks and echoes
// ============================================================================

module tringa_sequence_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] echo_delay,
  input  logic [63:0] peer_synced,

  // Lookup at the source symbol
  input  logic        lookup_valid,
  input  logic [5:0]  lookup_source,
  input  logic        lookup_class,
  output logic [5:0]  lookup_expected,
  output logic        lookup_accepting,

  // Packet end
  input  logic        end_valid,
  input  logic        end_good,
  input  logic        end_header,
  input  logic [3:0]  end_command,
  input  logic [5:0]  end_source,
  input  logic [5:0]  end_seq,
  input  logic        end_room,
  input  logic        end_ack_valid,
  input  logic        end_ack_class,
  input  logic [5:0]  end_ack_seq,
  output logic        end_accept,

  // Events to the transmitter
  output logic        ack_valid,
  output logic        retry_valid,
  output logic        busy_valid,
  output logic        resync_valid,
  output logic        notice_valid,
  input  logic        notice_room,
  output logic [5:0]  event_node,
  output logic        event_class,
  output logic [5:0]  event_seq,

  // Echo requests to the transmitter
  output logic        echo_request_valid,
  input  logic        echo_request_ready,
  output logic [5:0]  echo_request_node,
  output logic        echo_request_class,
  output logic [1:0]  echo_request_kind,
  output logic [5:0]  echo_request_seq,

  // Piggybacked acknowledgement
  input  logic [5:0]  piggyback_node,
  output logic        piggyback_valid,
  output logic        piggyback_class,
  output logic [5:0]  piggyback_seq,
  input  logic        piggyback_taken,

  // Peer restart from the transmitter
  input  logic        restart_valid,
  input  logic [5:0]  restart_node
);

  import tringa_pkg::*;

  localparam logic [1:0] KIND_ACK   = 2'd0;
  localparam logic [1:0] KIND_BUSY  = 2'd1;
  localparam logic [1:0] KIND_RETRY = 2'd2;
  localparam int         PENDING    = 4;

  // Sequence table, {blocked, expected} per class and source, with one
  // registered read and one write a cycle
  logic [6:0]         table_q [128];
  logic               table_write;
  logic [6:0]         table_index;
  logic [6:0]         table_value;
  logic               restart_pending_q;
  logic [5:0]         restart_pending_node_q;
  logic               restart_class_q;

  logic [5:0]         current_expected_q;
  logic               current_blocked_q;
  logic               current_stale_q;
  logic [5:0]         current_source_q;

  logic               data_packet;
  logic               packet_class;
  logic               request_packet;
  logic               source_synced;
  logic [5:0]         distance;
  logic               in_order;
  logic               duplicate;
  logic               gap;
  logic               take_packet;
  logic               answer_busy;
  logic               answer_retry;
  logic               crc_retry;
  logic               restart_write;
  logic               note_ack;
  logic [5:0]         note_seq;
  logic               restart_now;
  logic [5:0]         restart_target;

  logic [PENDING-1:0] pending_valid_q;
  logic [5:0]         pending_node_q  [PENDING];
  logic [5:0]         pending_node_next [PENDING];
  logic               pending_class_q [PENDING];
  logic [5:0]         pending_seq_q   [PENDING];
  logic [2:0]         pending_count_q [PENDING];
  logic [15:0]        pending_left_q  [PENDING];
  logic [PENDING-1:0] pending_match;
  logic [PENDING-1:0] pending_due;
  logic [PENDING-1:0] pending_piggyback;
  logic               pending_hit;
  logic               pending_free;
  logic [1:0]         pending_hit_index;
  logic [1:0]         pending_free_index;
  logic [1:0]         pending_due_index;
  logic [1:0]         piggyback_index;
  logic               piggyback_clear;
  logic               hit_covered;

  logic               echo_valid_q;
  logic [5:0]         echo_node_q;
  logic [5:0]         echo_node_next;
  logic               echo_class_q;
  logic [1:0]         echo_kind_q;
  logic [5:0]         echo_seq_q;
  logic               urgent_echo;
  logic               due_echo;
  logic               echo_slot_free;

  // ==========================================================================
  // Lookup, one cycle after the source symbol
  // ==========================================================================

  assign lookup_expected  = current_expected_q;
  assign lookup_accepting = peer_synced[current_source_q] && !current_stale_q;

  // A restart written after the lookup makes the copy stale
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_expected_q <= '0;
      current_blocked_q  <= 1'b0;
      current_stale_q    <= 1'b0;
      current_source_q   <= '0;
    end else if (lookup_valid) begin
      current_expected_q <= table_q[{lookup_class, lookup_source}][5:0];
      current_blocked_q  <= table_q[{lookup_class, lookup_source}][6];
      current_stale_q    <= restart_write && restart_pending_node_q == lookup_source;
      current_source_q   <= lookup_source;
    end else if ((restart_write && restart_pending_node_q == current_source_q) ||
                 (restart_now && restart_target == current_source_q)) begin
      current_stale_q    <= 1'b1;
    end
  end

  // ==========================================================================
  // Decision at the end of a packet
  // ==========================================================================

  assign data_packet    = (end_command == CMD_LINE_WRITE) || (end_command == CMD_MASKED_WRITE) ||
                          (end_command == CMD_READ_REQUEST) || (end_command == CMD_READ_RESPONSE);
  assign packet_class   = (end_command == CMD_READ_RESPONSE);
  assign request_packet = data_packet && !packet_class;
  assign source_synced  = peer_synced[end_source] && !current_stale_q && end_header;
  assign distance       = end_seq - current_expected_q;
  assign in_order       = (distance == 6'd0);
  assign duplicate      = distance[5];
  assign gap            = !in_order && !distance[5];
  assign crc_retry      = end_valid && !end_good && answer_retry;

  assign take_packet  = end_valid && end_good && source_synced && data_packet && in_order &&
                        (end_room || !request_packet);
  assign answer_busy  = end_valid && end_good && source_synced && request_packet && in_order && !end_room;
  assign answer_retry = end_valid && source_synced && data_packet && !current_blocked_q &&
                        (end_good ? gap : 1'b1);
  assign note_ack     = take_packet || (end_valid && end_good && source_synced && data_packet && duplicate);
  assign note_seq     = take_packet ? end_seq : current_expected_q - 6'd1;
  assign end_accept   = take_packet;

  // Peer restart, from a reset notice or from the transmitter
  always_comb begin
    restart_now    = 1'b0;
    restart_target = restart_node;
    if (end_valid && end_good && end_command == CMD_RESET_NOTICE && notice_room) begin
      restart_now    = 1'b1;
      restart_target = end_source;
    end else if (restart_valid) begin
      restart_now    = 1'b1;
      restart_target = restart_node;
    end
  end

  // Restart of both classes waits for a cycle without a packet decision
  assign restart_write = restart_pending_q && !(take_packet || answer_busy || answer_retry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending_q      <= 1'b0;
      restart_pending_node_q <= '0;
      restart_class_q        <= 1'b0;
    end else begin
      if (restart_write) begin
        restart_class_q <= !restart_class_q;
        if (restart_class_q) begin
          restart_pending_q <= 1'b0;
        end
      end
      if (restart_now) begin
        restart_pending_q      <= 1'b1;
        restart_pending_node_q <= restart_target;
        restart_class_q        <= 1'b0;
      end
    end
  end

  // Restarts are a notice or a retry limit, many cycles apart
  always_ff @(posedge clk) begin
    if (rst_n && restart_now && restart_pending_q) begin
      restart_overrun: assert (restart_target == restart_pending_node_q);
    end
  end

  always_comb begin
    table_write = 1'b0;
    table_index = {packet_class, end_source};
    table_value = {1'b0, end_seq + 6'd1};
    if (take_packet) begin
      table_write = 1'b1;
    end else if (answer_busy || answer_retry) begin
      table_write = 1'b1;
      table_value = {1'b1, current_expected_q};
    end else if (restart_pending_q) begin
      table_write = 1'b1;
      table_index = {restart_class_q, restart_pending_node_q};
      table_value = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 128; i++) begin
        table_q[i] <= '0;
      end
    end else if (table_write) begin
      table_q[table_index] <= table_value;
    end
  end

  // ==========================================================================
  // Events to the transmitter
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_valid    <= 1'b0;
      retry_valid  <= 1'b0;
      busy_valid   <= 1'b0;
      resync_valid <= 1'b0;
      notice_valid <= 1'b0;
      event_node   <= '0;
      event_class  <= 1'b0;
      event_seq    <= '0;
    end else begin
      ack_valid    <= 1'b0;
      retry_valid  <= 1'b0;
      busy_valid   <= 1'b0;
      resync_valid <= 1'b0;
      notice_valid <= 1'b0;
      event_node   <= end_source;
      event_class  <= 1'b0;
      event_seq    <= end_seq;

      if (end_valid && end_good) begin
        case (end_command)
          CMD_ECHO_ACK0, CMD_ECHO_ACK1: begin
            ack_valid   <= peer_synced[end_source];
            event_class <= end_command[0];
          end
          CMD_ECHO_BUSY0, CMD_ECHO_BUSY1: begin
            busy_valid  <= peer_synced[end_source];
            event_class <= end_command[0];
          end
          CMD_ECHO_RETRY0, CMD_ECHO_RETRY1: begin
            retry_valid <= peer_synced[end_source];
            event_class <= end_command[0];
          end
          CMD_ECHO_RESYNC: begin
            resync_valid <= 1'b1;
          end
          CMD_RESET_NOTICE: begin
            notice_valid <= notice_room;
          end
          default: begin
            ack_valid   <= data_packet && end_ack_valid && source_synced;
            event_class <= end_ack_class;
            event_seq   <= end_ack_seq;
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Pending acknowledgements
  // ==========================================================================

  always_comb begin
    pending_hit        = 1'b0;
    pending_free       = 1'b0;
    pending_hit_index  = '0;
    pending_free_index = '0;
    pending_due_index  = '0;
    piggyback_index    = '0;
    piggyback_valid    = 1'b0;
    for (int i = PENDING - 1; i >= 0; i--) begin
      pending_match[i]     = pending_valid_q[i] && pending_node_q[i] == end_source &&
                             pending_class_q[i] == packet_class;
      pending_due[i]       = pending_valid_q[i] &&
                             (pending_count_q[i] >= 3'd4 || pending_left_q[i] == '0);
      pending_piggyback[i] = pending_valid_q[i] && pending_node_q[i] == piggyback_node;
      if (pending_match[i]) begin
        pending_hit       = 1'b1;
        pending_hit_index = 2'(i);
      end
      if (!pending_valid_q[i]) begin
        pending_free       = 1'b1;
        pending_free_index = 2'(i);
      end
      if (pending_due[i]) begin
        pending_due_index = 2'(i);
      end
      if (pending_piggyback[i]) begin
        piggyback_valid = 1'b1;
        piggyback_index = 2'(i);
      end
    end
  end

  assign piggyback_class = pending_class_q[piggyback_index];
  assign piggyback_seq   = pending_seq_q[piggyback_index];

  assign piggyback_clear = piggyback_taken && piggyback_valid;

  assign urgent_echo    = answer_busy || answer_retry || (note_ack && !pending_hit && !pending_free);
  assign echo_slot_free = !echo_valid_q || echo_request_ready;
  assign due_echo       = (pending_due != '0) && echo_slot_free && !urgent_echo;

  // A packet noted in the cycle in which its entry's number leaves, in an
  // echo or a piggyback, is the only one left waiting, so the entry starts
  // again from it.
  assign hit_covered = (piggyback_clear && piggyback_index == pending_hit_index) ||
                       (due_echo && pending_due_index == pending_hit_index);

  always_comb begin
    for (int i = 0; i < PENDING; i++) begin
      pending_node_next[i] = pending_node_q[i];
    end
    if (note_ack && !pending_hit && pending_free) begin
      pending_node_next[pending_free_index] = end_source;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid_q <= '0;
      for (int i = 0; i < PENDING; i++) begin
        pending_node_q[i]  <= '0;
        pending_class_q[i] <= 1'b0;
        pending_seq_q[i]   <= '0;
        pending_count_q[i] <= '0;
        pending_left_q[i]  <= '0;
      end
    end else begin
      // Cycles left to ECHO_DELAY after the oldest packet of each entry
      for (int i = 0; i < PENDING; i++) begin
        if (pending_valid_q[i] && pending_left_q[i] != '0) begin
          pending_left_q[i] <= pending_left_q[i] - 16'd1;
        end
      end

      if (due_echo) begin
        pending_valid_q[pending_due_index] <= 1'b0;
      end

      if (piggyback_clear) begin
        pending_valid_q[piggyback_index] <= 1'b0;
      end

      if (note_ack && pending_hit && hit_covered) begin
        pending_seq_q[pending_hit_index]   <= note_seq;
        pending_count_q[pending_hit_index] <= 3'd1;
        pending_left_q[pending_hit_index]  <= echo_delay;
        pending_valid_q[pending_hit_index] <= 1'b1;
      end else if (note_ack && pending_hit) begin
        pending_seq_q[pending_hit_index]   <= note_seq;
        pending_count_q[pending_hit_index] <= pending_count_q[pending_hit_index] + 3'd1;
        pending_valid_q[pending_hit_index] <= 1'b1;
      end else if (note_ack && pending_free) begin
        pending_valid_q[pending_free_index] <= 1'b1;
        pending_node_q[pending_free_index]  <= end_source;
        pending_class_q[pending_free_index] <= packet_class;
        pending_seq_q[pending_free_index]   <= note_seq;
        pending_count_q[pending_free_index] <= 3'd1;
        pending_left_q[pending_free_index]  <= echo_delay;
      end

      // A restart compares the node that each entry holds after this
      // cycle, since a free entry can be taken for another node in it
      if (restart_now) begin
        for (int i = 0; i < PENDING; i++) begin
          if (pending_node_next[i] == restart_target) begin
            pending_valid_q[i] <= 1'b0;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Echo request register
  // ==========================================================================

  // A new urgent echo replaces one not yet taken, since the source's retry
  // timer recovers a lost echo.
  always_comb begin
    echo_node_next = echo_node_q;
    if (urgent_echo) begin
      echo_node_next = end_source;
    end else if (due_echo) begin
      echo_node_next = pending_node_q[pending_due_index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_valid_q <= 1'b0;
      echo_node_q  <= '0;
      echo_class_q <= 1'b0;
      echo_kind_q  <= KIND_ACK;
      echo_seq_q   <= '0;
    end else begin
      if (echo_request_ready) begin
        echo_valid_q <= 1'b0;
      end

      if (urgent_echo) begin
        echo_valid_q <= 1'b1;
        echo_node_q  <= end_source;
        echo_class_q <= packet_class;
        if (answer_busy) begin
          echo_kind_q <= KIND_BUSY;
          echo_seq_q  <= end_seq;
        end else if (answer_retry) begin
          echo_kind_q <= KIND_RETRY;
          echo_seq_q  <= current_expected_q;
        end else begin
          echo_kind_q <= KIND_ACK;
          echo_seq_q  <= note_seq;
        end
      end else if (due_echo) begin
        echo_valid_q <= 1'b1;
        echo_node_q  <= pending_node_q[pending_due_index];
        echo_class_q <= pending_class_q[pending_due_index];
        echo_kind_q  <= KIND_ACK;
        echo_seq_q   <= pending_seq_q[pending_due_index];
      end

      if (restart_now && echo_node_next == restart_target) begin
        echo_valid_q <= 1'b0;
      end
    end
  end

  assign echo_request_valid = echo_valid_q;
  assign echo_request_node  = echo_node_q;
  assign echo_request_class = echo_class_q;
  assign echo_request_kind  = echo_kind_q;
  assign echo_request_seq   = echo_seq_q;

endmodule
