// ============================================================================
// tringa_rx.sv  Ring receiver, bypass path and sequence checker
// ============================================================================

module tringa_rx (
  // Ring input domain
  input  logic                   rin_clk,
  input  logic                   rin_rst_n,
  input  logic                   rin_buffer_rst_n,
  input  logic [15:0]            rin_data,
  input  logic                   rin_flag,

  // Core clock, resets and test
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   buffer_rst_n,
  input  logic                   test_mode,

  // Registers
  input  logic [5:0]             node_id,
  input  logic                   enable,
  input  logic                   scrub,
  input  logic [15:0]            echo_delay,

  // Status events
  output logic                   link_up,
  output logic                   link_down_event,
  output logic                   crc_error_event,
  output logic                   scrubbed_event,
  output logic                   peer_reset_event,
  output logic                   bypass_overflow,

  // Quiesce
  input  logic                   quiesce_request,
  output logic                   quiet,

  // Bypass FIFO read side to the transmitter
  input  logic                   bypass_read_allow,
  output logic                   bypass_empty,
  output logic                   bypass_quiet,
  output logic                   bypass_valid,
  output logic                   bypass_flag,
  output logic [15:0]            bypass_data,
  output logic                   go_in,

  // Ring output, observed for the latency check
  input  logic                   ring_output_flag,
  input  logic [15:0]            ring_output_data,

  // Receive queue
  output logic                   queue_word_valid,
  output logic [31:0]            queue_word_data,
  output logic                   queue_commit,
  output logic                   queue_abort,
  input  logic [9:0]             queue_room,
  output logic [5:0]             epoch_node,
  input  logic [5:0]             epoch_current,
  output logic                   request_taken,
  output logic [2:0]             request_taken_lines,
  input  logic                   answers_full,

  // Read responses to the read engine
  output logic                   response_valid,
  output logic [5:0]             response_source,
  output logic                   response_old,
  output logic [3:0]             response_tag,
  output logic [1:0]             response_line,
  output logic [3:0]             response_word,
  output logic [31:0]            response_data,
  output logic                   response_end_valid,
  output logic [5:0]             response_end_source,
  output logic                   response_end_old,
  output logic [3:0]             response_end_tag,
  output logic [1:0]             response_end_line,
  output logic                   response_end_crc_good,

  // Sequence events to the transmitter
  input  logic [63:0]            peer_synced,
  output logic                   ack_valid,
  output logic                   retry_valid,
  output logic                   busy_valid,
  output logic                   resync_valid,
  output logic                   notice_valid,
  input  logic                   notice_room,
  output logic [5:0]             event_node,
  output logic                   event_class,
  output logic [5:0]             event_seq,
  output logic                   echo_request_valid,
  input  logic                   echo_request_ready,
  output logic [5:0]             echo_request_node,
  output logic                   echo_request_class,
  output logic [1:0]             echo_request_kind,
  output logic [5:0]             echo_request_seq,
  input  logic [5:0]             piggyback_node,
  output logic                   piggyback_valid,
  output logic                   piggyback_class,
  output logic [5:0]             piggyback_seq,
  input  logic                   piggyback_taken,
  input  logic                   restart_valid,
  input  logic [5:0]             restart_node,

  // BIST of the bypass FIFO
  input  tringa_pkg::bist_port_t bist_a,
  input  tringa_pkg::bist_port_t bist_b,
  output logic [15:0]            bist_a_read_data,
  output logic [15:0]            bist_b_read_data
);

  import tringa_pkg::*;

  typedef enum logic [1:0] {
    ROUTE_PASS,
    ROUTE_LOCAL,
    ROUTE_DROP
  } route_t;

  // Cycle 0
  logic        input_flag;
  logic [15:0] input_data;
  logic        input_running;

  // Cycle 1
  logic        previous_flag_q;
  route_t      route_q;
  route_t      start_route;
  route_t      symbol_route;
  logic        packet_start;
  logic        own_target;
  logic        stage_write_q;
  logic        stage_local_q;
  logic        stage_flag_q;
  logic [15:0] stage_data_q;
  logic        go_q;
  logic        link_up_q;

  // Local packet parser
  logic [5:0]  index_q;
  logic [15:0] crc_q;
  logic [15:0] crc_previous_q;
  logic [15:0] last_symbol_q;
  logic [15:0] low_half_q;
  logic        ack_valid_q;
  logic        ack_class_q;
  logic [5:0]  ack_seq_q;
  logic [3:0]  command_q;
  logic [5:0]  seq_q;
  logic [5:0]  source_q;
  logic [15:0] address_high_q;
  logic [3:0]  tag_q;
  logic [1:0]  line_q;
  logic [1:0]  count_q;
  logic        old_q;
  logic        candidate_q;
  logic        room_q;
  logic [5:0]  expected_length;
  logic        local_symbol;
  logic        local_end;
  logic [15:0] crc_input;
  logic        request_command;
  logic        response_command;
  logic        reserved_command;
  logic [9:0]  words_needed;
  logic [5:0]  lookup_expected;
  logic        lookup_accepting;
  logic [3:0]  new_command;
  logic [5:0]  new_seq;
  logic [5:0]  new_source;

  logic        end_valid_q;
  logic        end_good_q;
  logic        end_candidate_q;
  logic        end_accept;
  logic        end_request_q;
  logic        end_read_q;
  logic [1:0]  end_count_q;
  logic        end_response_q;
  logic        end_header_q;

  // ==========================================================================
  // Cycle 0, elastic buffer read
  // ==========================================================================

  tringa_elastic_buffer u_elastic_buffer (
    .rin_clk          (rin_clk),
    .rin_rst_n        (rin_rst_n),
    .rin_buffer_rst_n (rin_buffer_rst_n),
    .rin_data         (rin_data),
    .rin_flag         (rin_flag),
    .clk              (clk),
    .buffer_rst_n     (buffer_rst_n),
    .read_flag        (input_flag),
    .read_data        (input_data),
    .running          (input_running)
  );

  // ==========================================================================
  // Cycle 1, destination compare and bypass select
  // ==========================================================================

  assign packet_start = input_flag && !previous_flag_q;
  assign own_target   = enable && !input_data[6] && (input_data[5:0] == node_id);

  always_comb begin
    if (quiesce_request || (scrub && input_data[15])) begin
      start_route = ROUTE_DROP;
    end else if (own_target) begin
      start_route = ROUTE_LOCAL;
    end else begin
      start_route = ROUTE_PASS;
    end
  end

  assign symbol_route = packet_start ? start_route : route_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_flag_q <= 1'b0;
      route_q         <= ROUTE_DROP;
      stage_write_q   <= 1'b0;
      stage_local_q   <= 1'b0;
      stage_flag_q    <= 1'b0;
      stage_data_q    <= '0;
      go_q            <= 1'b1;
      link_up_q       <= 1'b0;
      scrubbed_event  <= 1'b0;
    end else begin
      previous_flag_q <= input_flag;
      if (packet_start) begin
        route_q <= start_route;
      end

      // Packet symbols and the one idle after a passing packet
      stage_write_q <= (input_flag || previous_flag_q) && (symbol_route == ROUTE_PASS);
      stage_local_q <= (input_flag || previous_flag_q) && (symbol_route == ROUTE_LOCAL);
      stage_flag_q  <= input_flag;
      stage_data_q  <= input_data;
      if (packet_start && scrub) begin
        stage_data_q[15] <= 1'b1;
      end

      if (!input_flag && input_running) begin
        go_q <= input_data[0];
      end

      link_up_q      <= input_running && !quiesce_request;
      scrubbed_event <= packet_start && scrub && input_data[15];
    end
  end

  assign go_in           = go_q;
  assign link_up         = link_up_q;
  assign link_down_event = link_up_q && !(input_running && !quiesce_request);

  // ==========================================================================
  // Cycles 2 to 4, bypass FIFO
  // ==========================================================================

  logic bypass_read_issued;

  tringa_bypass u_bypass (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .write_valid      (stage_write_q),
    .write_flag       (stage_flag_q),
    .write_data       (stage_data_q),
    .read_allow       (bypass_read_allow),
    .empty            (bypass_empty),
    .read_issued      (bypass_read_issued),
    .output_valid     (bypass_valid),
    .output_flag      (bypass_flag),
    .output_data      (bypass_data),
    .overflow         (bypass_overflow),
    .bist_a           (bist_a),
    .bist_b           (bist_b),
    .bist_a_read_data (bist_a_read_data),
    .bist_b_read_data (bist_b_read_data)
  );

  assign bypass_quiet = bypass_empty && !stage_write_q;

  // ==========================================================================
  // Latency check
  // ==========================================================================

  // A symbol meets no contention when it is written into an empty FIFO and
  // read in the next cycle. Such a symbol must reach the ring output register
  // exactly six cycles after the elastic buffer read.
  logic        fresh_q;
  logic [16:0] input_history_q [6];
  logic        input_start_history_q [6];
  logic [3:0]  uncontended_q;

  always_ff @(posedge clk) begin
    fresh_q                  <= bypass_empty && stage_write_q;
    input_history_q[0]       <= {input_flag, input_data};
    input_start_history_q[0] <= packet_start;
    for (int i = 1; i < 6; i++) begin
      input_history_q[i]       <= input_history_q[i-1];
      input_start_history_q[i] <= input_start_history_q[i-1];
    end
    uncontended_q <= {uncontended_q[2:0], bypass_read_issued && fresh_q && rst_n};
  end

  always_ff @(posedge clk) begin
    if (rst_n && uncontended_q[3]) begin
      bypass_latency: assert (ring_output_flag == input_history_q[5][16] &&
                              (!ring_output_flag ||
                               ring_output_data[14:0] == input_history_q[5][14:0] &&
                               (ring_output_data[15] == input_history_q[5][15] ||
                                scrub && input_start_history_q[5])));
    end
  end

  // ==========================================================================
  // Local packet parser
  // ==========================================================================

  assign local_symbol     = stage_local_q && stage_flag_q;
  assign local_end        = stage_local_q && !stage_flag_q;
  assign crc_input        = (index_q == 6'd0) ? {1'b0, stage_data_q[14:0]} : stage_data_q;
  assign new_command      = stage_data_q[15:12];
  assign new_seq          = stage_data_q[11:6];
  assign new_source       = stage_data_q[5:0];
  assign request_command  = (command_q == CMD_LINE_WRITE) || (command_q == CMD_MASKED_WRITE) ||
                            (command_q == CMD_READ_REQUEST);
  assign response_command = (command_q == CMD_READ_RESPONSE);
  assign epoch_node       = source_q;
  assign reserved_command = (command_q == 4'd0) || (command_q > CMD_ECHO_RESYNC);

  always_comb begin
    case (command_q)
      CMD_LINE_WRITE:    expected_length = 6'(LINE_WRITE_SYMBOLS);
      CMD_MASKED_WRITE:  expected_length = 6'(MASKED_WRITE_SYMBOLS);
      CMD_READ_REQUEST:  expected_length = 6'(READ_REQUEST_SYMBOLS);
      CMD_READ_RESPONSE: expected_length = 6'(READ_RESPONSE_SYMBOLS);
      default:           expected_length = 6'(ECHO_SYMBOLS);
    endcase
  end

  always_comb begin
    case (new_command)
      CMD_LINE_WRITE:   words_needed = 10'd18;
      CMD_MASKED_WRITE: words_needed = 10'd20;
      default:          words_needed = 10'd2;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_q        <= '0;
      crc_q          <= 16'hFFFF;
      crc_previous_q <= 16'hFFFF;
      last_symbol_q  <= '0;
      low_half_q     <= '0;
      ack_valid_q    <= 1'b0;
      ack_class_q    <= 1'b0;
      ack_seq_q      <= '0;
      command_q      <= '0;
      seq_q          <= '0;
      source_q       <= '0;
      address_high_q <= '0;
      tag_q          <= '0;
      line_q         <= '0;
      count_q        <= '0;
      old_q          <= 1'b0;
      candidate_q    <= 1'b0;
      room_q         <= 1'b0;
    end else if (local_symbol) begin
      if (index_q != 6'd63) begin
        index_q <= index_q + 6'd1;
      end
      crc_previous_q <= crc_q;
      crc_q          <= crc16_step(crc_q, crc_input);
      last_symbol_q  <= stage_data_q;
      low_half_q     <= stage_data_q;

      case (index_q)
        6'd0: begin
          ack_valid_q <= stage_data_q[14];
          ack_class_q <= stage_data_q[13];
          ack_seq_q   <= stage_data_q[12:7];
        end
        6'd1: begin
          command_q   <= new_command;
          seq_q       <= new_seq;
          source_q    <= new_source;
          room_q      <= (queue_room >= words_needed) &&
                         !(new_command == CMD_READ_REQUEST && answers_full);
          candidate_q <= 1'b0;
        end
        6'd2: begin
          candidate_q    <= lookup_accepting && (seq_q == lookup_expected);
          address_high_q <= stage_data_q;
          tag_q          <= stage_data_q[5:2];
          line_q         <= stage_data_q[1:0];
          old_q          <= stage_data_q[15];
        end
        6'd3: begin
          if (command_q == CMD_READ_REQUEST) begin
            tag_q   <= stage_data_q[3:0];
            count_q <= stage_data_q[5:4];
          end
        end
        default: begin
        end
      endcase
    end else if (local_end || !stage_local_q) begin
      index_q        <= '0;
      crc_q          <= 16'hFFFF;
      crc_previous_q <= 16'hFFFF;
    end
  end

  // The parser restarts in the idle after a packet, because the next packet
  // may follow that one idle and its first symbol arrives with end_valid_q.
  logic previous_local_symbol_q;

  always_ff @(posedge clk) begin
    previous_local_symbol_q <= local_symbol;
    if (rst_n && local_symbol && !previous_local_symbol_q) begin
      parser_restart: assert (index_q == 6'd0);
    end
  end

  // Receive queue and response words share one data register, because a
  // packet is either a request or a response.
  logic [31:0] word_q;

  assign queue_word_data = word_q;
  assign response_data   = word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_word_valid <= 1'b0;
      response_valid   <= 1'b0;
      response_source  <= '0;
      response_old     <= 1'b0;
      response_tag     <= '0;
      response_line    <= '0;
      response_word    <= '0;
      word_q           <= '0;
    end else begin
      queue_word_valid <= 1'b0;
      response_valid   <= 1'b0;

      if (index_q == 6'd3) begin
        word_q        <= '0;
        word_q[31:28] <= command_q;
        word_q[21:16] <= source_q;
        if (command_q == CMD_READ_REQUEST) begin
          word_q[27:22] <= epoch_current;
          word_q[13:12] <= stage_data_q[5:4];
          word_q[11:8]  <= stage_data_q[3:0];
          word_q[4:0]   <= 5'd1;
        end else if (command_q == CMD_MASKED_WRITE) begin
          word_q[4:0]   <= 5'd19;
        end else begin
          word_q[4:0]   <= 5'd17;
        end
      end else if (index_q == 6'd4 && request_command) begin
        word_q <= {address_high_q, last_symbol_q[15:6], 6'b0};
      end else begin
        word_q <= {stage_data_q, low_half_q};
      end

      if (local_symbol && candidate_q && request_command && room_q &&
          (index_q == 6'd3 || index_q == 6'd4 || (index_q >= 6'd5 && index_q[0]))) begin
        queue_word_valid <= 1'b1;
      end

      if (local_symbol && candidate_q && response_command && index_q >= 6'd4 && !index_q[0] &&
          index_q <= 6'd34) begin
        response_valid  <= 1'b1;
        response_source <= source_q;
        response_old    <= old_q;
        response_tag    <= tag_q;
        response_line  <= line_q;
        response_word  <= 4'((index_q - 6'd4) >> 1);
      end
    end
  end

  // Packet end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_valid_q     <= 1'b0;
      end_good_q      <= 1'b0;
      end_candidate_q <= 1'b0;
      end_request_q   <= 1'b0;
      end_read_q      <= 1'b0;
      end_count_q     <= '0;
      end_response_q  <= 1'b0;
      end_header_q    <= 1'b0;
    end else begin
      end_valid_q     <= local_end && !end_valid_q;
      end_good_q      <= (crc_previous_q == last_symbol_q) &&
                         ((index_q == expected_length) || (reserved_command && index_q >= 6'd2));
      end_candidate_q <= candidate_q;
      end_request_q   <= request_command && room_q;
      end_read_q      <= (command_q == CMD_READ_REQUEST) && room_q;
      end_count_q     <= count_q;
      end_response_q  <= response_command;
      end_header_q    <= (index_q >= 6'd2);
    end
  end

  tringa_sequence_checker u_sequence_checker (
    .clk                (clk),
    .rst_n              (rst_n),
    .echo_delay         (echo_delay),
    .peer_synced        (peer_synced),
    .lookup_valid       (local_symbol && index_q == 6'd1),
    .lookup_source      (new_source),
    .lookup_class       (new_command == CMD_READ_RESPONSE),
    .lookup_expected    (lookup_expected),
    .lookup_accepting   (lookup_accepting),
    .end_valid          (end_valid_q),
    .end_good           (end_good_q),
    .end_header         (end_header_q),
    .end_command        (command_q),
    .end_source         (source_q),
    .end_seq            (seq_q),
    .end_room           (room_q),
    .end_ack_valid      (ack_valid_q),
    .end_ack_class      (ack_class_q),
    .end_ack_seq        (ack_seq_q),
    .end_accept         (end_accept),
    .ack_valid          (ack_valid),
    .retry_valid        (retry_valid),
    .busy_valid         (busy_valid),
    .resync_valid       (resync_valid),
    .notice_valid       (notice_valid),
    .notice_room        (notice_room),
    .event_node         (event_node),
    .event_class        (event_class),
    .event_seq          (event_seq),
    .echo_request_valid (echo_request_valid),
    .echo_request_ready (echo_request_ready),
    .echo_request_node  (echo_request_node),
    .echo_request_class (echo_request_class),
    .echo_request_kind  (echo_request_kind),
    .echo_request_seq   (echo_request_seq),
    .piggyback_node     (piggyback_node),
    .piggyback_valid    (piggyback_valid),
    .piggyback_class    (piggyback_class),
    .piggyback_seq      (piggyback_seq),
    .piggyback_taken    (piggyback_taken),
    .restart_valid      (restart_valid),
    .restart_node       (restart_node)
  );

  // Commit or abort what was streamed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_commit          <= 1'b0;
      queue_abort           <= 1'b0;
      request_taken         <= 1'b0;
      request_taken_lines   <= '0;
      response_end_valid    <= 1'b0;
      response_end_source   <= '0;
      response_end_old      <= 1'b0;
      response_end_tag      <= '0;
      response_end_line     <= '0;
      response_end_crc_good <= 1'b0;
      crc_error_event       <= 1'b0;
      peer_reset_event      <= 1'b0;
    end else begin
      queue_commit          <= end_valid_q && end_candidate_q && end_request_q && end_accept;
      queue_abort           <= end_valid_q && end_candidate_q && end_request_q && !end_accept;
      request_taken         <= end_valid_q && end_candidate_q && end_read_q && end_accept;
      request_taken_lines   <= 3'(end_count_q) + 3'd1;
      response_end_valid    <= end_valid_q && end_candidate_q && end_response_q;
      response_end_source   <= source_q;
      response_end_old      <= old_q;
      response_end_tag      <= tag_q;
      response_end_line     <= line_q;
      response_end_crc_good <= end_accept;
      crc_error_event       <= end_valid_q && !end_good_q;
      peer_reset_event      <= notice_valid;
    end
  end

  // Quiesce
  assign quiet = quiesce_request && bypass_empty && !stage_write_q && !stage_local_q &&
                 !(route_q != ROUTE_DROP && previous_flag_q) && !end_valid_q;

endmodule
