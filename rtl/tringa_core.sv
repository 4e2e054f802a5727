// ============================================================================
// tringa_core.sv  Core of Tringa-SMA: units, crossings and test
// ============================================================================

module tringa_core
  import tringa_pkg::*;
#(
  parameter int STREAMS = 4
) (
  // Clocks
  input  logic        clk,
  input  logic        lclk,
  input  logic        rin_clk,
  input  logic        tck,

  // Reset and test
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // Local bus
  input  logic [31:0] lb_ad_in,
  output logic [31:0] lb_ad_out,
  output logic        lb_ad_oe,
  input  logic [3:0]  lb_be_n,
  input  logic        lb_ads_n,
  input  logic        lb_blast_n,
  input  logic        lb_wr,
  output logic        lb_ready_n,
  output logic        lb_int_n,

  // Ring input
  input  logic [15:0] rin_data,
  input  logic        rin_flag,

  // Ring output
  output logic [15:0] rout_data,
  output logic        rout_flag,

  // Test access port
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo
);

  // Scan chains are stitched after placement; until then the outputs are low.
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic core_buffer_rst_n;
  logic host_rst_n;
  logic host_fifo_rst_n;
  logic rin_rst_n;
  logic rin_buffer_rst_n;
  logic tap_rst_n;
  logic host_core_running;
  logic host_core_available;
  logic host_rin_running;
  logic reset_core;
  logic reset_rin;
  logic core_available;

  tringa_reset_ctrl u_reset_ctrl (
    .clk_core            (clk),
    .clk_host            (lclk),
    .clk_rin             (rin_clk),
    .tck                 (tck),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .reset_core          (reset_core),
    .reset_rin           (reset_rin),
    .core_available      (core_available),
    .core_rst_n          (core_rst_n),
    .core_buffer_rst_n   (core_buffer_rst_n),
    .host_rst_n          (host_rst_n),
    .host_fifo_rst_n     (host_fifo_rst_n),
    .rin_rst_n           (rin_rst_n),
    .rin_buffer_rst_n    (rin_buffer_rst_n),
    .tap_rst_n           (tap_rst_n),
    .host_core_running   (host_core_running),
    .host_core_available (host_core_available),
    .host_rin_running    (host_rin_running)
  );

  // ==========================================================================
  // Host side and clock crossings
  // ==========================================================================

  logic        host_command_valid;
  logic [64:0] host_command_entry;
  logic [3:0]  host_command_level;
  logic        host_response_valid;
  logic [36:0] host_response_entry;
  logic        host_response_ready;
  logic        core_interrupt;

  tringa_host_if u_host_if (
    .lclk           (lclk),
    .rst_n          (host_rst_n),
    .lb_ad_in       (lb_ad_in),
    .lb_ad_out      (lb_ad_out),
    .lb_ad_oe       (lb_ad_oe),
    .lb_be_n        (lb_be_n),
    .lb_ads_n       (lb_ads_n),
    .lb_blast_n     (lb_blast_n),
    .lb_wr          (lb_wr),
    .lb_ready_n     (lb_ready_n),
    .lb_int_n       (lb_int_n),
    .command_valid  (host_command_valid),
    .command_entry  (host_command_entry),
    .command_level  (host_command_level),
    .response_valid (host_response_valid),
    .response_entry (host_response_entry),
    .response_ready (host_response_ready),
    .core_available (host_core_available),
    .rin_running    (host_rin_running),
    .core_interrupt (core_interrupt),
    .reset_core     (reset_core),
    .reset_rin      (reset_rin)
  );

  logic        command_valid;
  logic [64:0] command_entry;
  logic        command_ready;
  logic        response_valid;
  logic [36:0] response_entry;
  logic [2:0]  response_level;
  logic        command_write_ready;
  logic        response_write_ready;
  logic [3:0]  response_write_level;

  // Command FIFO, host to core
  tringa_async_fifo #(
    .WIDTH (65),
    .DEPTH (8)
  ) u_command_fifo (
    .test_mode   (test_mode),
    .write_clk   (lclk),
    .write_rst_n (host_fifo_rst_n),
    .write_valid (host_command_valid),
    .write_data  (host_command_entry),
    .write_ready (command_write_ready),
    .write_level (host_command_level),
    .read_clk    (clk),
    .read_rst_n  (core_rst_n),
    .read_valid  (command_valid),
    .read_data   (command_entry),
    .read_ready  (command_ready)
  );

  // Response FIFO, core to host
  tringa_async_fifo #(
    .WIDTH (37),
    .DEPTH (4)
  ) u_response_fifo (
    .test_mode   (test_mode),
    .write_clk   (clk),
    .write_rst_n (core_rst_n),
    .write_valid (response_valid),
    .write_data  (response_entry),
    .write_ready (response_write_ready),
    .write_level (response_level),
    .read_clk    (lclk),
    .read_rst_n  (host_fifo_rst_n),
    .read_valid  (host_response_valid),
    .read_data   (host_response_entry),
    .read_ready  (host_response_ready)
  );

  // ==========================================================================
  // Configuration and status
  // ==========================================================================

  logic [5:0]  node_id;
  logic        node_enable;
  logic        scrub;
  logic [63:0] members;
  logic [15:0] read_wait;
  logic [15:0] echo_delay;
  logic [15:0] retry_time;
  logic [15:0] fair_wait;
  logic [15:0] ring_turn;
  logic [15:0] gather_timeout;
  logic [15:0] backoff;
  logic [3:0]  retry_limit;

  logic        register_valid;
  logic        register_write;
  logic [7:0]  register_index;
  logic [31:0] register_write_data;
  logic        register_ready;
  logic [31:0] register_read_data;

  logic        line_pending_event;
  logic        line_arrived_event;
  logic        no_translation_event;
  logic        write_dropped_event;
  logic [3:0]  busy_limit_valid;
  logic [23:0] busy_limit_node;
  logic        lost_valid;
  logic [5:0]  lost_node;
  logic        lost_class;
  logic        retransmit_event;
  logic        link_up;
  logic        link_down_event;
  logic        crc_error_event;
  logic        scrubbed_event;
  logic        peer_reset_event;
  logic        bypass_overflow;

  logic [9:0]  queue_count;
  logic        queue_head_valid;
  logic [31:0] queue_head_data;
  logic        queue_pop;

  logic        response_port_valid;
  logic        response_port_ready;
  logic [5:0]  response_port_target;
  logic [1:0]  response_port_line;
  logic [3:0]  response_port_tag;
  logic [5:0]  response_port_epoch;
  logic [3:0]  response_port_index;
  logic [31:0] response_port_data;

  logic        quiesce_request;
  logic        quiesce_done;

  // Sequence events from the receiver
  logic        ack_valid;
  logic        retry_valid;
  logic        busy_valid;
  logic        resync_valid;
  logic        notice_valid;
  logic        notice_room;
  logic [5:0]  event_node;
  logic        event_class;
  logic [5:0]  event_seq;

  tringa_regs u_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .register_valid       (register_valid),
    .register_write       (register_write),
    .register_index       (register_index),
    .register_write_data  (register_write_data),
    .register_ready       (register_ready),
    .register_read_data   (register_read_data),
    .node_id              (node_id),
    .node_enable          (node_enable),
    .scrub                (scrub),
    .members              (members),
    .read_wait            (read_wait),
    .echo_delay           (echo_delay),
    .retry_time           (retry_time),
    .fair_wait            (fair_wait),
    .ring_turn            (ring_turn),
    .gather_timeout       (gather_timeout),
    .backoff              (backoff),
    .retry_limit          (retry_limit),
    .line_pending_event   (line_pending_event),
    .line_arrived_event   (line_arrived_event),
    .lost_request_event   (lost_valid),
    .crc_error_event      (crc_error_event),
    .link_down_event      (link_down_event),
    .busy_seen_event      (busy_valid),
    .no_translation_event (no_translation_event),
    .write_dropped_event  (write_dropped_event),
    .peer_reset_event     (peer_reset_event),
    .scrubbed_event       (scrubbed_event),
    .retry_event          (retransmit_event),
    .lost_node            (lost_node),
    .lost_class           (lost_class),
    .queue_count          (queue_count),
    .queue_head_valid     (queue_head_valid),
    .queue_head_data      (queue_head_data),
    .queue_pop            (queue_pop),
    .response_port_valid  (response_port_valid),
    .response_port_ready  (response_port_ready),
    .response_port_target (response_port_target),
    .response_port_line   (response_port_line),
    .response_port_tag    (response_port_tag),
    .response_port_epoch  (response_port_epoch),
    .response_port_index  (response_port_index),
    .response_port_data   (response_port_data),
    .interrupt            (core_interrupt),
    .quiesce_request      (quiesce_request),
    .core_available       (core_available)
  );

  // ==========================================================================
  // Window decoder
  // ==========================================================================

  logic        read_valid;
  logic        read_ready;
  logic [5:0]  read_node;
  logic [25:0] read_line_address;
  logic [3:0]  read_word;
  logic        read_prefetch;
  logic        read_strict;
  logic        read_answer_valid;
  logic [31:0] read_answer_data;
  logic        read_answer_pending;
  logic        read_answer_error;
  logic        snoop_valid;
  logic [5:0]  snoop_node;
  logic [25:0] snoop_line_address;
  logic        write_valid;
  logic        write_ready;
  logic [5:0]  write_node;
  logic [25:0] write_line_address;
  logic [3:0]  write_word;
  logic [3:0]  write_be;
  logic [31:0] write_data;
  logic        write_gather;
  logic        write_strict;

  bist_port_t  translation_bist;
  logic [31:0] translation_read_data;
  logic        window_quiet;

  tringa_window u_window (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_mode            (test_mode),
    .node_enable          (node_enable),
    .read_wait            (read_wait),
    .command_valid        (command_valid),
    .command_entry        (command_entry),
    .command_ready        (command_ready),
    .response_valid       (response_valid),
    .response_entry       (response_entry),
    .response_level       (response_level),
    .read_valid           (read_valid),
    .read_ready           (read_ready),
    .read_node            (read_node),
    .read_line_address    (read_line_address),
    .read_word            (read_word),
    .read_prefetch        (read_prefetch),
    .read_strict          (read_strict),
    .read_answer_valid    (read_answer_valid),
    .read_answer_data     (read_answer_data),
    .read_answer_pending  (read_answer_pending),
    .read_answer_error    (read_answer_error),
    .snoop_valid          (snoop_valid),
    .snoop_node           (snoop_node),
    .snoop_line_address   (snoop_line_address),
    .write_valid          (write_valid),
    .write_ready          (write_ready),
    .write_node           (write_node),
    .write_line_address   (write_line_address),
    .write_word           (write_word),
    .write_be             (write_be),
    .write_data           (write_data),
    .write_gather         (write_gather),
    .write_strict         (write_strict),
    .busy_limit_valid     (busy_limit_valid),
    .busy_limit_node      (busy_limit_node),
    .register_valid       (register_valid),
    .register_write       (register_write),
    .register_index       (register_index),
    .register_write_data  (register_write_data),
    .register_ready       (register_ready),
    .register_read_data   (register_read_data),
    .line_pending_event   (line_pending_event),
    .no_translation_event (no_translation_event),
    .write_dropped_event  (write_dropped_event),
    .bist                 (translation_bist),
    .bist_read_data       (translation_read_data),
    .quiesce_request      (quiesce_request),
    .quiet                (window_quiet)
  );

  // ==========================================================================
  // Read engine and write gather
  // ==========================================================================

  logic        flush_valid;
  logic [5:0]  flush_node;
  logic [25:0] flush_line_address;
  logic        flush_strict;
  logic        flush_done;

  logic        read_request_valid;
  logic        read_request_ready;
  logic [5:0]  read_request_node;
  logic [25:0] read_request_line_address;
  logic [1:0]  read_request_count;
  logic [3:0]  read_request_tag;
  logic        read_request_strict;
  logic        request_lost_valid;
  logic [3:0]  request_lost_tag;
  logic        request_stored_valid;
  logic [3:0]  request_stored_tag;
  logic        pair_restart_valid;
  logic [5:0]  pair_restart_node;
  logic [5:0]  entry_epoch_node;
  logic [5:0]  entry_epoch_current;
  logic [5:0]  response_epoch_node;
  logic [5:0]  response_epoch_current;
  logic        response_before_restart;
  logic        response_commit;
  logic        request_taken;
  logic [2:0]  request_taken_lines;
  logic        request_read;
  logic [2:0]  request_read_lines;
  logic        answers_full;

  logic        response_word_valid;
  logic [5:0]  response_source;
  logic        response_old;
  logic [3:0]  response_tag;
  logic [1:0]  response_line;
  logic [3:0]  response_word;
  logic [31:0] response_data;
  logic        response_end_valid;
  logic [5:0]  response_end_source;
  logic        response_end_old;
  logic [3:0]  response_end_tag;
  logic [1:0]  response_end_line;
  logic        response_end_crc_good;

  logic        handoff_valid;
  logic        handoff_ready;
  logic [4:0]  handoff_slot;
  logic [5:0]  handoff_node;
  logic [25:0] handoff_line_address;
  logic        handoff_full;
  logic [63:0] handoff_mask;
  logic        handoff_done;
  logic        stream_read_enable;
  logic [8:0]  stream_read_address;
  logic [31:0] stream_read_data;

  bist_port_t  line_buffer0_bist_a;
  bist_port_t  line_buffer0_bist_b;
  logic [31:0] line_buffer0_read_data_a;
  logic [31:0] line_buffer0_read_data_b;
  bist_port_t  line_buffer1_bist_a;
  bist_port_t  line_buffer1_bist_b;
  logic [31:0] line_buffer1_read_data_a;
  logic [31:0] line_buffer1_read_data_b;
  bist_port_t  stream_buffer0_bist_a;
  bist_port_t  stream_buffer0_bist_b;
  logic [31:0] stream_buffer0_read_data_a;
  logic [31:0] stream_buffer0_read_data_b;
  bist_port_t  stream_buffer1_bist_a;
  bist_port_t  stream_buffer1_bist_b;
  logic [31:0] stream_buffer1_read_data_a;
  logic [31:0] stream_buffer1_read_data_b;
  logic        read_engine_quiet;
  logic        gather_quiet;

  tringa_read_engine #(
    .STREAMS (STREAMS)
  ) u_read_engine (
    .clk                           (clk),
    .rst_n                         (core_rst_n),
    .test_mode                     (test_mode),
    .scan_enable                   (scan_en),
    .read_wait                     (read_wait[11:0]),
    .line_pending_set              (line_arrived_event),
    .read_valid                    (read_valid),
    .read_ready                    (read_ready),
    .read_node                     (read_node),
    .read_line_address             (read_line_address),
    .read_word                     (read_word),
    .read_prefetch                 (read_prefetch),
    .read_strict                   (read_strict),
    .read_answer_valid             (read_answer_valid),
    .read_answer_data              (read_answer_data),
    .read_answer_pending           (read_answer_pending),
    .read_answer_error             (read_answer_error),
    .snoop_valid                   (snoop_valid),
    .snoop_node                    (snoop_node),
    .snoop_line_address            (snoop_line_address),
    .flush_valid                   (flush_valid),
    .flush_node                    (flush_node),
    .flush_line_address            (flush_line_address),
    .flush_strict                  (flush_strict),
    .flush_done                    (flush_done),
    .read_request_valid            (read_request_valid),
    .read_request_ready            (read_request_ready),
    .read_request_node             (read_request_node),
    .read_request_line_address     (read_request_line_address),
    .read_request_count            (read_request_count),
    .read_request_tag              (read_request_tag),
    .read_request_strict           (read_request_strict),
    .request_lost_valid            (request_lost_valid),
    .request_lost_tag              (request_lost_tag),
    .request_stored_valid          (request_stored_valid),
    .request_stored_tag            (request_stored_tag),
    .pair_restart_valid            (pair_restart_valid),
    .pair_restart_node             (pair_restart_node),
    .response_valid                (response_word_valid),
    .response_source               (response_source),
    .response_old                  (response_old),
    .response_tag                  (response_tag),
    .response_line                 (response_line),
    .response_word                 (response_word),
    .response_data                 (response_data),
    .response_end_valid            (response_end_valid),
    .response_end_source           (response_end_source),
    .response_end_old              (response_end_old),
    .response_end_tag              (response_end_tag),
    .response_end_line             (response_end_line),
    .response_end_crc_good         (response_end_crc_good),
    .line_buffer0_bist_a           (line_buffer0_bist_a),
    .line_buffer0_bist_b           (line_buffer0_bist_b),
    .line_buffer0_bist_a_read_data (line_buffer0_read_data_a),
    .line_buffer0_bist_b_read_data (line_buffer0_read_data_b),
    .line_buffer1_bist_a           (line_buffer1_bist_a),
    .line_buffer1_bist_b           (line_buffer1_bist_b),
    .line_buffer1_bist_a_read_data (line_buffer1_read_data_a),
    .line_buffer1_bist_b_read_data (line_buffer1_read_data_b),
    .quiesce_request               (quiesce_request),
    .quiet                         (read_engine_quiet)
  );

  tringa_gather u_gather (
    .clk                             (clk),
    .rst_n                           (core_rst_n),
    .test_mode                       (test_mode),
    .scan_enable                     (scan_en),
    .gather_timeout                  (gather_timeout[11:0]),
    .write_valid                     (write_valid),
    .write_ready                     (write_ready),
    .write_node                      (write_node),
    .write_line_address              (write_line_address),
    .write_word                      (write_word),
    .write_be                        (write_be),
    .write_data                      (write_data),
    .write_gather                    (write_gather),
    .write_strict                    (write_strict),
    .flush_valid                     (flush_valid),
    .flush_node                      (flush_node),
    .flush_line_address              (flush_line_address),
    .flush_strict                    (flush_strict),
    .flush_done                      (flush_done),
    .handoff_valid                   (handoff_valid),
    .handoff_ready                   (handoff_ready),
    .handoff_slot                    (handoff_slot),
    .handoff_node                    (handoff_node),
    .handoff_line_address            (handoff_line_address),
    .handoff_full                    (handoff_full),
    .handoff_mask                    (handoff_mask),
    .handoff_done                    (handoff_done),
    .stream_read_enable              (stream_read_enable),
    .stream_read_address             (stream_read_address),
    .stream_read_data                (stream_read_data),
    .stream_buffer0_bist_a           (stream_buffer0_bist_a),
    .stream_buffer0_bist_b           (stream_buffer0_bist_b),
    .stream_buffer0_bist_a_read_data (stream_buffer0_read_data_a),
    .stream_buffer0_bist_b_read_data (stream_buffer0_read_data_b),
    .stream_buffer1_bist_a           (stream_buffer1_bist_a),
    .stream_buffer1_bist_b           (stream_buffer1_bist_b),
    .stream_buffer1_bist_a_read_data (stream_buffer1_read_data_a),
    .stream_buffer1_bist_b_read_data (stream_buffer1_read_data_b),
    .quiesce_request                 (quiesce_request),
    .quiet                           (gather_quiet)
  );

  // ==========================================================================
  // Response port
  // ==========================================================================

  // The registers offer each word with its header. Word 0 is offered as a
  // header first, which starts a response in the transmitter and discards
  // one left incomplete. Every word is then taken without back-pressure.
  logic response_header_valid;
  logic response_header_ready;
  logic response_header_taken_q;

  assign response_header_valid = response_port_valid & (response_port_index == 4'd0) & ~response_header_taken_q;
  assign response_port_ready   = (response_port_index != 4'd0) | response_header_taken_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      response_header_taken_q <= 1'b0;
    end else if (response_header_valid & response_header_ready) begin
      response_header_taken_q <= 1'b1;
    end else if (response_port_valid & response_port_ready) begin
      response_header_taken_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Ring transmitter and receiver
  // ==========================================================================

  logic        bypass_read_allow;
  logic        bypass_empty;
  logic        bypass_quiet;
  logic        bypass_valid;
  logic        bypass_flag;
  logic [15:0] bypass_data;
  logic        go_in;

  logic        echo_request_valid;
  logic        echo_request_ready;
  logic [5:0]  echo_request_node;
  logic        echo_request_class;
  logic [1:0]  echo_request_kind;
  logic [5:0]  echo_request_seq;
  logic [5:0]  piggyback_node;
  logic        piggyback_valid;
  logic        piggyback_class;
  logic [5:0]  piggyback_seq;
  logic        piggyback_taken;
  logic        restart_valid;
  logic [5:0]  restart_node;
  logic [63:0] peer_synced;

  logic        queue_word_valid;
  logic [31:0] queue_word_data;
  logic        queue_commit;
  logic        queue_abort;
  logic [9:0]  queue_room;

  bist_port_t  retry_store0_bist_a;
  bist_port_t  retry_store0_bist_b;
  logic [31:0] retry_store0_read_data_a;
  logic [31:0] retry_store0_read_data_b;
  bist_port_t  retry_store1_bist_a;
  bist_port_t  retry_store1_bist_b;
  logic [31:0] retry_store1_read_data_a;
  logic [31:0] retry_store1_read_data_b;
  bist_port_t  bypass_fifo_bist_a;
  bist_port_t  bypass_fifo_bist_b;
  logic [15:0] bypass_fifo_read_data_a;
  logic [15:0] bypass_fifo_read_data_b;
  logic        tx_quiet;
  logic        rx_quiet;

  tringa_tx u_tx (
    .clk                       (clk),
    .rst_n                     (core_rst_n),
    .test_mode                 (test_mode),
    .node_id                   (node_id),
    .enable                    (node_enable),
    .members                   (members),
    .retry_time                (retry_time),
    .fair_wait                 (fair_wait),
    .ring_turn                 (ring_turn),
    .backoff                   (backoff),
    .retry_limit               (retry_limit),
    .rout_data                 (rout_data),
    .rout_flag                 (rout_flag),
    .bypass_read_allow         (bypass_read_allow),
    .bypass_empty              (bypass_empty),
    .bypass_quiet              (bypass_quiet),
    .bypass_valid              (bypass_valid),
    .bypass_flag               (bypass_flag),
    .bypass_data               (bypass_data),
    .go_in                     (go_in),
    .read_request_valid        (read_request_valid),
    .read_request_ready        (read_request_ready),
    .read_request_node         (read_request_node),
    .read_request_line_address (read_request_line_address),
    .read_request_count        (read_request_count),
    .read_request_tag          (read_request_tag),
    .read_request_strict       (read_request_strict),
    .request_lost_valid        (request_lost_valid),
    .request_lost_tag          (request_lost_tag),
    .request_stored_valid      (request_stored_valid),
    .request_stored_tag        (request_stored_tag),
    .handoff_valid             (handoff_valid),
    .handoff_ready             (handoff_ready),
    .handoff_slot              (handoff_slot),
    .handoff_node              (handoff_node),
    .handoff_line_address      (handoff_line_address),
    .handoff_full              (handoff_full),
    .handoff_mask              (handoff_mask),
    .handoff_done              (handoff_done),
    .stream_read_enable        (stream_read_enable),
    .stream_read_address       (stream_read_address),
    .stream_read_data          (stream_read_data),
    .response_header_valid     (response_header_valid),
    .response_header_ready     (response_header_ready),
    .response_header_target    (response_port_target),
    .response_header_tag       ({response_port_tag, response_port_line}),
    .response_header_epoch     (response_port_epoch),
    .response_epoch_node       (response_epoch_node),
    .response_epoch_current    (response_epoch_current),
    .response_before_restart   (response_before_restart),
    .response_commit           (response_commit),
    .response_data_valid       (response_port_valid & response_port_ready),
    .response_data_word        (response_port_data),
    .ack_valid                 (ack_valid),
    .retry_valid               (retry_valid),
    .busy_valid                (busy_valid),
    .resync_valid              (resync_valid),
    .notice_valid              (notice_valid),
    .notice_room               (notice_room),
    .event_node                (event_node),
    .event_class               (event_class),
    .event_seq                 (event_seq),
    .echo_request_valid        (echo_request_valid),
    .echo_request_ready        (echo_request_ready),
    .echo_request_node         (echo_request_node),
    .echo_request_class        (echo_request_class),
    .echo_request_kind         (echo_request_kind),
    .echo_request_seq          (echo_request_seq),
    .piggyback_node            (piggyback_node),
    .piggyback_valid           (piggyback_valid),
    .piggyback_class           (piggyback_class),
    .piggyback_seq             (piggyback_seq),
    .piggyback_taken           (piggyback_taken),
    .restart_valid             (restart_valid),
    .restart_node              (restart_node),
    .pair_restart_valid        (pair_restart_valid),
    .pair_restart_node         (pair_restart_node),
    .peer_synced               (peer_synced),
    .busy_limit_valid          (busy_limit_valid),
    .busy_limit_node           (busy_limit_node),
    .lost_valid                (lost_valid),
    .lost_node                 (lost_node),
    .lost_class                (lost_class),
    .retransmit_event          (retransmit_event),
    .quiesce_request           (quiesce_request),
    .quiet                     (tx_quiet),
    .store0_bist_a             (retry_store0_bist_a),
    .store0_bist_b             (retry_store0_bist_b),
    .store0_bist_a_read_data   (retry_store0_read_data_a),
    .store0_bist_b_read_data   (retry_store0_read_data_b),
    .store1_bist_a             (retry_store1_bist_a),
    .store1_bist_b             (retry_store1_bist_b),
    .store1_bist_a_read_data   (retry_store1_read_data_a),
    .store1_bist_b_read_data   (retry_store1_read_data_b)
  );

  // ==========================================================================
  // Request epochs
  // ==========================================================================

  tringa_request_epoch u_request_epoch (
    .clk                     (clk),
    .chip_rst_n              (rst_n),
    .core_rst_n              (core_rst_n),
    .test_mode               (test_mode),
    .restart_valid           (pair_restart_valid),
    .restart_node            (pair_restart_node),
    .entry_node              (entry_epoch_node),
    .entry_epoch             (entry_epoch_current),
    .response_node           (response_epoch_node),
    .response_epoch          (response_epoch_current),
    .request_taken           (request_taken),
    .request_taken_lines     (request_taken_lines),
    .request_read            (request_read),
    .request_read_lines      (request_read_lines),
    .response_commit         (response_commit),
    .response_before_restart (response_before_restart),
    .answers_full            (answers_full)
  );

  tringa_rx u_rx (
    .rin_clk               (rin_clk),
    .rin_rst_n             (rin_rst_n),
    .rin_buffer_rst_n      (rin_buffer_rst_n),
    .rin_data              (rin_data),
    .rin_flag              (rin_flag),
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .buffer_rst_n          (core_buffer_rst_n),
    .test_mode             (test_mode),
    .node_id               (node_id),
    .enable                (node_enable),
    .scrub                 (scrub),
    .echo_delay            (echo_delay),
    .link_up               (link_up),
    .link_down_event       (link_down_event),
    .crc_error_event       (crc_error_event),
    .scrubbed_event        (scrubbed_event),
    .peer_reset_event      (peer_reset_event),
    .bypass_overflow       (bypass_overflow),
    .quiesce_request       (quiesce_request),
    .quiet                 (rx_quiet),
    .bypass_read_allow     (bypass_read_allow),
    .bypass_empty          (bypass_empty),
    .bypass_quiet          (bypass_quiet),
    .bypass_valid          (bypass_valid),
    .bypass_flag           (bypass_flag),
    .bypass_data           (bypass_data),
    .go_in                 (go_in),
    .ring_output_flag      (rout_flag),
    .ring_output_data      (rout_data),
    .queue_word_valid      (queue_word_valid),
    .queue_word_data       (queue_word_data),
    .queue_commit          (queue_commit),
    .queue_abort           (queue_abort),
    .queue_room            (queue_room),
    .epoch_node            (entry_epoch_node),
    .epoch_current         (entry_epoch_current),
    .request_taken         (request_taken),
    .request_taken_lines   (request_taken_lines),
    .answers_full          (answers_full),
    .response_valid        (response_word_valid),
    .response_source       (response_source),
    .response_old          (response_old),
    .response_tag          (response_tag),
    .response_line         (response_line),
    .response_word         (response_word),
    .response_data         (response_data),
    .response_end_valid    (response_end_valid),
    .response_end_source   (response_end_source),
    .response_end_old      (response_end_old),
    .response_end_tag      (response_end_tag),
    .response_end_line     (response_end_line),
    .response_end_crc_good (response_end_crc_good),
    .peer_synced           (peer_synced),
    .ack_valid             (ack_valid),
    .retry_valid           (retry_valid),
    .busy_valid            (busy_valid),
    .resync_valid          (resync_valid),
    .notice_valid          (notice_valid),
    .notice_room           (notice_room),
    .event_node            (event_node),
    .event_class           (event_class),
    .event_seq             (event_seq),
    .echo_request_valid    (echo_request_valid),
    .echo_request_ready    (echo_request_ready),
    .echo_request_node     (echo_request_node),
    .echo_request_class    (echo_request_class),
    .echo_request_kind     (echo_request_kind),
    .echo_request_seq      (echo_request_seq),
    .piggyback_node        (piggyback_node),
    .piggyback_valid       (piggyback_valid),
    .piggyback_class       (piggyback_class),
    .piggyback_seq         (piggyback_seq),
    .piggyback_taken       (piggyback_taken),
    .restart_valid         (restart_valid),
    .restart_node          (restart_node),
    .bist_a                (bypass_fifo_bist_a),
    .bist_b                (bypass_fifo_bist_b),
    .bist_a_read_data      (bypass_fifo_read_data_a),
    .bist_b_read_data      (bypass_fifo_read_data_b)
  );

  // ==========================================================================
  // Receive queue
  // ==========================================================================

  bist_port_t  receive_queue_bist_a;
  bist_port_t  receive_queue_bist_b;
  logic [31:0] receive_queue_read_data_a;
  logic [31:0] receive_queue_read_data_b;
  logic        rx_queue_quiet;

  tringa_rx_queue u_rx_queue (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .queue_word_valid (queue_word_valid),
    .queue_word       (queue_word_data),
    .queue_commit     (queue_commit),
    .queue_abort      (queue_abort),
    .queue_room       (queue_room),
    .queue_count      (queue_count),
    .queue_head_valid (queue_head_valid),
    .queue_head_data  (queue_head_data),
    .queue_pop        (queue_pop),
    .request_read       (request_read),
    .request_read_lines (request_read_lines),
    .bist_a           (receive_queue_bist_a),
    .bist_b           (receive_queue_bist_b),
    .bist_a_read_data (receive_queue_read_data_a),
    .bist_b_read_data (receive_queue_read_data_b),
    .quiesce_request  (quiesce_request),
    .quiet            (rx_queue_quiet)
  );

  // ==========================================================================
  // Test access port and memory BIST
  // ==========================================================================

  logic [8:0] bist_run_mask;
  logic       bist_start_toggle;
  logic [3:0] bist_address_select;
  logic [8:0] bist_done;
  logic [8:0] bist_fail;
  logic [9:0] bist_fail_address;
  logic       bist_running;

  tringa_tap u_tap (
    .tck                 (tck),
    .rst_n               (tap_rst_n),
    .tms                 (tms),
    .tdi                 (tdi),
    .tdo                 (tdo),
    .bist_run_mask       (bist_run_mask),
    .bist_start_toggle   (bist_start_toggle),
    .bist_address_select (bist_address_select),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .bist_fail_address   (bist_fail_address),
    .bist_running        (bist_running)
  );

  // Quiesce completes once every unit has stopped using its macros
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      quiesce_done <= 1'b0;
    end else begin
      quiesce_done <= quiesce_request & window_quiet & read_engine_quiet & gather_quiet
                    & tx_quiet & rx_quiet & rx_queue_quiet;
    end
  end

  tringa_bist u_bist (
    .clk                        (clk),
    .rst_n                      (core_rst_n),
    .run_mask                   (bist_run_mask),
    .start_toggle               (bist_start_toggle),
    .address_select             (bist_address_select),
    .done                       (bist_done),
    .fail                       (bist_fail),
    .fail_address               (bist_fail_address),
    .running                    (bist_running),
    .quiesce_request            (quiesce_request),
    .quiesce_done               (quiesce_done),
    .translation_bist           (translation_bist),
    .translation_read_data      (translation_read_data),
    .line_buffer0_bist_a        (line_buffer0_bist_a),
    .line_buffer0_bist_b        (line_buffer0_bist_b),
    .line_buffer0_read_data_a   (line_buffer0_read_data_a),
    .line_buffer0_read_data_b   (line_buffer0_read_data_b),
    .line_buffer1_bist_a        (line_buffer1_bist_a),
    .line_buffer1_bist_b        (line_buffer1_bist_b),
    .line_buffer1_read_data_a   (line_buffer1_read_data_a),
    .line_buffer1_read_data_b   (line_buffer1_read_data_b),
    .stream_buffer0_bist_a      (stream_buffer0_bist_a),
    .stream_buffer0_bist_b      (stream_buffer0_bist_b),
    .stream_buffer0_read_data_a (stream_buffer0_read_data_a),
    .stream_buffer0_read_data_b (stream_buffer0_read_data_b),
    .stream_buffer1_bist_a      (stream_buffer1_bist_a),
    .stream_buffer1_bist_b      (stream_buffer1_bist_b),
    .stream_buffer1_read_data_a (stream_buffer1_read_data_a),
    .stream_buffer1_read_data_b (stream_buffer1_read_data_b),
    .retry_store0_bist_a        (retry_store0_bist_a),
    .retry_store0_bist_b        (retry_store0_bist_b),
    .retry_store0_read_data_a   (retry_store0_read_data_a),
    .retry_store0_read_data_b   (retry_store0_read_data_b),
    .retry_store1_bist_a        (retry_store1_bist_a),
    .retry_store1_bist_b        (retry_store1_bist_b),
    .retry_store1_read_data_a   (retry_store1_read_data_a),
    .retry_store1_read_data_b   (retry_store1_read_data_b),
    .bypass_fifo_bist_a         (bypass_fifo_bist_a),
    .bypass_fifo_bist_b         (bypass_fifo_bist_b),
    .bypass_fifo_read_data_a    (bypass_fifo_read_data_a),
    .bypass_fifo_read_data_b    (bypass_fifo_read_data_b),
    .receive_queue_bist_a       (receive_queue_bist_a),
    .receive_queue_bist_b       (receive_queue_bist_b),
    .receive_queue_read_data_a  (receive_queue_read_data_a),
    .receive_queue_read_data_b  (receive_queue_read_data_b)
  );

endmodule
