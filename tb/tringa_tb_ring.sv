// ============================================================================
// tringa_tb_ring.sv  Far side of a two-node ring for the testbench
// ============================================================================

module tringa_tb_ring #(
  parameter int STREAMS = 4
) (
  input  logic        rin_clk,
  output logic [15:0] rin_data,
  output logic        rin_flag,
  input  logic        rout_clk,
  input  logic [15:0] rout_data,
  input  logic        rout_flag
);

  import tringa_tb_pkg::*;

  // ==========================================================================
  // Records
  // ==========================================================================

  class write_record;
    int          node;
    int          command;
    int          number;
    logic [31:0] address;
    logic [63:0] mask;
    logic [31:0] data[16];
    longint      arrival;
  endclass

  class echo_record;
    int     node;
    int     packet_class;
    int     number;
    longint arrival;
  endclass

  class response_record;
    int          node;
    int          tag;
    int          line;
    bit          old;
    logic [31:0] data[16];
    longint      arrival;
  endclass

  class request_record;
    int          node;
    logic [31:0] address;
    int          count;
    int          tag;
    int          number;
    longint      start;           // S0 on rout, in ns
    longint      arrival;
    ring_packet  answer;          // response of its first line
  endclass

  // ==========================================================================
  // Settings
  // ==========================================================================

  int     errors;
  bit     receive_enable;
  bit     transmit_enable;
  bit     serves[64];
  int     echo_delay;
  int     ack_threshold;
  int     retry_time;
  int     backoff_time;
  int     fair_wait;
  int     ring_turn;
  bit     fairness_clear;
  bit     force_go_low;           // every idle to the node under test carries GO at 0
  bit     obey_go;
  int     passing_mode;           // 0 none, 1 fill, 2 dense
  int     passing_limit;          // passing packets out at once in fill mode; above 1 the
                                  // input stays full, so own packets leave only by fairness
  int     data_spacing;           // least rin cycles between data packet starts
  int     gap_idles;              // idles after each packet
  int     extra_idle_period;      // one more idle after every N packets, 0 never
  bit     dut_scrub;
  bit     scrubber;
  bit     busy_hold[64];
  int     response_turnaround;    // rin cycles before a read is answered
  bit     delay_enable;
  logic [31:0] delay_address;
  int     delay_time;
  int     release_tracker;        // release the delayed response at a request from this tracker, -1 never
  int     release_commits;        // at this request of the tracker since the release was armed
  int     release_seen;
  int     release_answer_delay;   // cycles before the releasing request is answered, 0 as any other
  bit     measure_latency;
  bit     dut_takes;              // node under test is enabled and takes its packets
  bit     passing_loss_allowed;   // passing packets may be lost (resets, BIST)
  bit     lenient;                // cut or damaged packets are dropped without error
  bit     awaiting_notice[64];    // node under test must send nothing but a notice
  bit     trace;
  bit     withhold_acks[128];     // accept, but acknowledge nothing, not even duplicates
  bit     discard_acks[128];      // acknowledgements from the node under test are lost
  bit     corrupt_acks[64];       // every acknowledgement echo to the node fails its CRC
  bit     hold_resync[64];        // keep the answer to a reset notice until released
  int     held_resync[64];        // round number of the held answer, -1 none
  longint notice_time[64];
  bit     park_responses;         // responses wait until released, in the order released
  int     restart_round[64];      // round of this side's own notice to the node under test, -1 none
  longint resync_received_time[64];
  longint redelivery_time[64];    // resent responses to the node under test wait until this cycle

  // Release 1.5 peers. Each counts the restarts of its pair with the node
  // under test, marks OLD on every response that answers a request taken
  // before the latest restart, whatever their number, and as a requester
  // drops a response with OLD set. A peer of release 1.4 marks nothing and
  // takes every response.
  bit     release_14[64];
  int     pair_restarts[64];
  int     dut_resyncs[64];        // reset notices that the node under test answered

  // One-shot faults
  bit     corrupt_next_response;
  int     corrupted_number;
  int     last_retry_number;
  bit     corrupt_next_ack_echo;
  bit     lose_next_ack_echo;
  bit     lose_next_response;
  bit     lose_next_dut_packet;
  bit     ignore_next_dut_ack;
  bit     drop_next_notice;
  bit     stale_next_resync;
  bit     fail_crc_next_write;
  bit     saturate_on_crc_fail;   // start a saturated input behind the retry echo
  int     crc_failed_number;

  // ==========================================================================
  // State
  // ==========================================================================

  // Index of a node and class pair
  function automatic int pair(int node, int packet_class);
    return node * 2 + packet_class;
  endfunction

  int     expect_number[128];
  bit     retry_wait[128];
  int     pending_acks[128];
  longint pending_since[128];
  bit     accepted_any[128];
  int     last_acked[128];        // last number the node under test acknowledged, -1 none
  bit     resent_since_ack[128];  // a resend may draw a repeated acknowledgement
  int     next_number[128];
  bit     numbered_any[128];      // a packet numbered since the last restart of the pair
  int     resend_point[128];
  longint not_before[128];

  ring_packet held[128][$];
  ring_packet resend_list[$];
  ring_packet echo_list[$];
  ring_packet new_list[$];
  ring_packet forward_list[$];
  ring_packet passing_sent[$];
  ring_packet probe_sent[$];
  ring_packet parked[$];
  echo_record ack_echoes[$];

  logic [31:0] memory[longint];

  write_record    writes[$];
  response_record responses[$];
  response_record old_responses[$];   // dropped for OLD
  request_record  read_requests[$];

  // ==========================================================================
  // Statistics
  // ==========================================================================

  int     received[16];
  int     sent[16];
  int     duplicates;
  int     gaps;
  int     busy_echoes;
  int     retry_timeouts;
  int     ignored_retries;
  int     bad_crc_seen;
  int     notices;
  int     passing_returned;
  int     passing_injected;
  int     absent_removed;
  int     lost_injected;
  int     retransmissions;
  int     passing_lost;
  int     damaged;
  int     dropped_notices;
  int     scrub_forwarded;
  int     packets_seen;
  int     notice_number[64];
  int     stale_resyncs;
  longint ack_latency_max;
  longint ack_latency_sum;
  int     ack_latency_count;
  longint window_start;
  longint window_end;
  int     rin_window_packets;
  int     rout_window_packets;
  longint latency_min;
  longint latency_max;
  int     latency_count;
  longint own_packet_gap_max;
  longint last_own_packet;
  int     max_passing_out;
  longint last_notice_time;
  longint last_data_start;
  longint arrival_time[16];       // last packet of each command from the node under test
  longint sent_time_of[16];       // last packet of each command sent by this side
  longint resync_sent_time[64];   // last resync answer sent to the node under test, per answering node
  int     first_request_number[64]; // number of the first request from the node under test after its notice
  longint duplicate_times[$];
  longint passing_starts[$];      // first symbol on rout of every passing packet, in ns
  longint link_start[$];          // every packet from the node under test to a served node
  int     link_target[$];
  int     link_symbols[$];
  int     link_command[$];
  int     link_number[$];
  logic [31:0] link_address[$];   // line of a request, else 0
  ring_packet delayed_packet;
  int     release_request_tag;    // tag of the request that released the delayed response
  request_record release_request;

  // GO bit seen in the idles from the node under test
  int     go_low_idles;
  longint go_low_last;
  longint go_high_from;
  longint go_high_until;
  int     go_high_misses;
  int     go_high_idles;

  // GO bits
  bit     go_in;
  longint turn_until;

  initial begin
    errors = 0;
    receive_enable = 0;
    transmit_enable = 0;
    echo_delay = 160;
    ack_threshold = 4;
    retry_time = 1500;
    backoff_time = 256;
    fair_wait = 256;
    ring_turn = 800;
    fairness_clear = 0;
    force_go_low = 0;
    obey_go = 1;
    passing_mode = 0;
    passing_limit = 1;
    data_spacing = 0;
    gap_idles = 1;
    extra_idle_period = 0;
    dut_scrub = 0;
    scrubber = 1;
    response_turnaround = 4;
    delay_enable = 0;
    delay_address = 0;
    delay_time = 0;
    release_tracker = -1;
    release_commits = 1;
    release_seen = 0;
    release_answer_delay = 0;
    release_request_tag = -1;
    release_request = null;
    measure_latency = 0;
    corrupt_next_response = 0;
    corrupted_number = -1;
    last_retry_number = -1;
    corrupt_next_ack_echo = 0;
    lose_next_ack_echo = 0;
    lose_next_response = 0;
    lose_next_dut_packet = 0;
    ignore_next_dut_ack = 0;
    drop_next_notice = 0;
    stale_next_resync = 0;
    fail_crc_next_write = 0;
    saturate_on_crc_fail = 0;
    crc_failed_number = -1;
    delayed_packet = null;
    go_low_idles = 0;
    go_low_last = -1;
    go_high_from = -1;
    go_high_until = -1;
    go_high_misses = 0;
    go_high_idles = 0;
    trace = $test$plusargs("trace");
    dut_takes = 0;
    passing_loss_allowed = 0;
    lenient = 0;
    for (int node = 0; node < 64; node++) begin
      serves[node] = 0;
      busy_hold[node] = 0;
      awaiting_notice[node] = 0;
      notice_number[node] = -1;
      corrupt_acks[node] = 0;
      hold_resync[node] = 0;
      held_resync[node] = -1;
      notice_time[node] = -1;
      resync_sent_time[node] = -1;
      first_request_number[node] = -1;
      restart_round[node] = -1;
      resync_received_time[node] = -1;
      redelivery_time[node] = 0;
      release_14[node] = 0;
      pair_restarts[node] = 0;
      dut_resyncs[node] = 0;
    end
    park_responses = 0;
    serves[FAR_NODE] = 1;
    serves[OTHER_NODE] = 1;
    for (int index = 0; index < 128; index++) begin
      expect_number[index] = 0;
      retry_wait[index] = 0;
      pending_acks[index] = 0;
      pending_since[index] = 0;
      accepted_any[index] = 0;
      last_acked[index] = -1;
      resent_since_ack[index] = 0;
      next_number[index] = 0;
      numbered_any[index] = 0;
      resend_point[index] = 0;
      not_before[index] = 0;
      withhold_acks[index] = 0;
      discard_acks[index] = 0;
    end
    for (int index = 0; index < 16; index++) begin
      received[index] = 0;
      sent[index] = 0;
      arrival_time[index] = -1;
      sent_time_of[index] = -1;
    end
    duplicates = 0;
    gaps = 0;
    busy_echoes = 0;
    retry_timeouts = 0;
    ignored_retries = 0;
    bad_crc_seen = 0;
    notices = 0;
    passing_returned = 0;
    passing_injected = 0;
    absent_removed = 0;
    lost_injected = 0;
    retransmissions = 0;
    passing_lost = 0;
    damaged = 0;
    dropped_notices = 0;
    scrub_forwarded = 0;
    packets_seen = 0;
    stale_resyncs = 0;
    ack_latency_max = 0;
    ack_latency_sum = 0;
    ack_latency_count = 0;
    window_start = -1;
    window_end = -1;
    rin_window_packets = 0;
    rout_window_packets = 0;
    latency_min = 1 << 30;
    latency_max = 0;
    latency_count = 0;
    own_packet_gap_max = 0;
    last_own_packet = 0;
    max_passing_out = 0;
    last_notice_time = -1;
    last_data_start = -1000;
    go_in = 1;
    turn_until = 0;
    rin_data = 16'h0001;
    rin_flag = 0;
  end

  // Time in core cycles of 10 ns
  function automatic longint now();
    return $time / 10;
  endfunction

  function automatic bit in_window(longint time_ns);
    return window_start >= 0 && time_ns >= window_start && (window_end < 0 || time_ns < window_end);
  endfunction

  function automatic void fail(string message);
    $display("%t ERROR ring: %s", $time, message);
    errors++;
  endfunction

  // ==========================================================================
  // Far memory
  // ==========================================================================

  function automatic longint memory_key(int node, logic [31:0] byte_address);
    return (longint'(node) << 32) | longint'(byte_address[31:2]);
  endfunction

  function automatic logic [31:0] memory_read(int node, logic [31:0] byte_address);
    longint key;
    key = memory_key(node, byte_address);
    if (memory.exists(key)) return memory[key];
    return initial_word(node, byte_address);
  endfunction

  function automatic void memory_write(int node, logic [31:0] byte_address, logic [31:0] value,
                                       logic [3:0] enables);
    logic [31:0] word;
    word = memory_read(node, byte_address);
    for (int lane = 0; lane < 4; lane++) begin
      if (enables[lane]) word[lane*8 +: 8] = value[lane*8 +: 8];
    end
    memory[memory_key(node, byte_address)] = word;
  endfunction

  // ==========================================================================
  // Source side
  // ==========================================================================

  function automatic void acknowledge(int node, int packet_class, int number);
    int         index;
    ring_packet packet;
    longint     latency;
    index = pair(node, packet_class);

    // Only numbers this side has sent since the pair last restarted
    if (!numbered_any[index]) begin
      fail($sformatf("node %0d class %0d acknowledged %0d with nothing of that class sent", node, packet_class,
                     number));
    end else if (sequence_distance(number, (next_number[index] - 1) & 63) inside {[1:31]}) begin
      fail($sformatf("node %0d class %0d acknowledged %0d, beyond the last number sent %0d", node,
                     packet_class, number, (next_number[index] - 1) & 63));
    end
    while (held[index].size() > 0 && sequence_distance(number, held[index][0].number) < 32) begin
      packet = held[index].pop_front();
      packet.held = 0;
      latency = now() - packet.first_sent_time;
      if (latency > ack_latency_max) ack_latency_max = latency;
      ack_latency_sum += latency;
      ack_latency_count++;
    end
    if (held[index].size() > 0 && sequence_distance(held[index][0].number, resend_point[index]) < 32) begin
      resend_point[index] = held[index][0].number;
    end
  endfunction

  function automatic void resend_from(int index, int number);
    ring_packet kept[$];
    foreach (resend_list[position]) begin
      if (pair(resend_list[position].node, resend_list[position].packet_class) != index) begin
        kept.push_back(resend_list[position]);
      end else begin
        resend_list[position].queued = 0;
      end
    end
    resend_list = kept;
    foreach (held[index][position]) begin
      if (sequence_distance(held[index][position].number, number) < 32) begin
        held[index][position].queued = 1;
        resend_list.push_back(held[index][position]);
      end
    end
  endfunction

  function automatic void retry_from(int node, int packet_class, int number);
    int index;
    index = pair(node, packet_class);
    acknowledge(node, packet_class, (number - 1) & 63);
    if (sequence_distance(number, resend_point[index]) < 32) begin
      resend_from(index, number);
      resend_point[index] = number;
    end else begin
      ignored_retries++;
    end
  endfunction

  function automatic void busy_answer(int node, int packet_class, int number);
    int index;
    index = pair(node, packet_class);
    acknowledge(node, packet_class, (number - 1) & 63);
    not_before[index] = now() + backoff_time;
    resend_from(index, number);
    resend_point[index] = number;
  endfunction

  // Reset notice from the node under test: restart both directions and
  // answer with the notice's round number
  function automatic void peer_reset(int node, int number);
    ring_packet kept[$];
    for (int packet_class = 0; packet_class < 2; packet_class++) begin
      int index;
      index = pair(node, packet_class);
      expect_number[index] = 0;
      retry_wait[index] = 0;
      pending_acks[index] = 0;
      accepted_any[index] = 0;
      last_acked[index] = -1;
      resent_since_ack[index] = 0;
      foreach (held[index][position]) held[index][position].set_sequence(position);
      next_number[index] = held[index].size();
      numbered_any[index] = held[index].size() > 0;
      resend_point[index] = 0;
      not_before[index] = 0;
      resend_from(index, 0);
    end
    foreach (echo_list[position]) begin
      if (echo_list[position].node != node) kept.push_back(echo_list[position]);
    end
    echo_list = kept;
    pair_restarts[node]++;
    notice_number[node] = number;
    first_request_number[node] = -1;
    if (stale_next_resync) begin
      stale_next_resync = 0;
      stale_resyncs++;
      number = (number - 1) & 63;
    end
    notice_time[node] = now();
    if (hold_resync[node]) held_resync[node] = number;
    else queue_echo(node, ECHO_RESYNC, number);
    notices++;
    last_notice_time = $time;
  endfunction

  // Send the held answer, then resend both classes from their oldest packet
  function automatic void release_resync(int node);
    hold_resync[node] = 0;
    if (held_resync[node] < 0) return;
    queue_echo(node, ECHO_RESYNC, held_resync[node]);
    held_resync[node] = -1;
    for (int packet_class = 0; packet_class < 2; packet_class++) begin
      if (held[pair(node, packet_class)].size() > 0) resend_from(pair(node, packet_class), held[pair(node, packet_class)][0].number);
    end
  endfunction

  // Let the delayed response leave at a chosen core cycle
  function automatic void release_delayed(longint at_cycle);
    if (delayed_packet != null) delayed_packet.created_time = at_cycle;
    delayed_packet = null;
  endfunction

  // Tracker of a request tag: TAG [2] was a request generation in releases
  // 1.1 to 1.4 with four trackers, and TAG 15 names no tracker
  function automatic int tracker_of(int tag);
    if (tag == 15) return -1;
    if (STREAMS <= 4) return tag & 3;
    return tag;
  endfunction

  // The delayed response leaves when a given request of a tracker arrives,
  // counted from now, ahead of that request's own answer
  function automatic void arm_release(int tracker, int commits, int answer_delay);
    release_tracker = tracker;
    release_commits = commits;
    release_seen = 0;
    release_answer_delay = answer_delay;
    release_request = null;
    release_request_tag = -1;
  endfunction

  localparam longint PARKED = 64'h7FFF_FFFF_FFFF;

  // Parked responses go after every new packet queued so far
  function automatic void release_parked();
    ring_packet kept[$];
    foreach (new_list[index]) begin
      if (new_list[index].created_time != PARKED) kept.push_back(new_list[index]);
    end
    foreach (parked[index]) begin
      parked[index].created_time = now();
      kept.push_back(parked[index]);
    end
    new_list = kept;
    parked.delete();
    park_responses = 0;
  endfunction

  // A served node restarts: it sends its reset notice and starts both
  // directions from zero. It must hold no packet for the node under test.
  function automatic void restart_node(int node, int round);
    ring_packet packet;
    for (int packet_class = 0; packet_class < 2; packet_class++) begin
      int index;
      index = pair(node, packet_class);
      if (held[index].size() > 0) fail($sformatf("node %0d restarts with %0d packets held", node, held[index].size()));
      expect_number[index] = 0;
      retry_wait[index] = 0;
      pending_acks[index] = 0;
      accepted_any[index] = 0;
      last_acked[index] = -1;
      resent_since_ack[index] = 0;
      next_number[index] = 0;
      numbered_any[index] = 0;
      resend_point[index] = 0;
      withhold_acks[index] = 0;
    end
    pair_restarts[node]++;
    restart_round[node] = round;
    packet = echo(LOCAL_NODE, node, RESET_NOTICE, round);
    packet.node = node;
    echo_list.push_back(packet);
  endfunction

  function automatic void queue_echo(int node, int command, int number);
    ring_packet packet;
    packet = echo(LOCAL_NODE, node, command, number);
    packet.node = node;
    echo_list.push_back(packet);
  endfunction

  // ==========================================================================
  // Requests from this side to the node under test
  // ==========================================================================

  function automatic void queue_new(ring_packet packet, int node, longint release_time);
    packet.node = node;
    packet.created_time = release_time;
    new_list.push_back(packet);
  endfunction

  function automatic void send_line_write(int node, logic [31:0] address, logic [31:0] data[16]);
    queue_new(line_write(LOCAL_NODE, node, address, data), node, now());
  endfunction

  function automatic void send_masked_write(int node, logic [31:0] address, logic [63:0] mask,
                                            logic [31:0] data[16]);
    queue_new(masked_write(LOCAL_NODE, node, address, mask, data), node, now());
  endfunction

  function automatic void send_read_request(int node, logic [31:0] address, int count, int tag);
    queue_new(read_request(LOCAL_NODE, node, address, count, tag), node, now());
  endfunction

  // ==========================================================================
  // Target side
  // ==========================================================================

  function automatic void accept(ring_packet packet, int node);
    write_record    record;
    request_record  request;
    response_record answer;
    ring_packet     response;
    logic [31:0]    line_data[16];
    logic [63:0]    mask;
    case (packet.command())
      LINE_WRITE, MASKED_WRITE: begin
        record = new();
        record.node = node;
        record.command = packet.command();
        record.number = packet.sequence_number();
        record.address = packet.address();
        record.mask = packet.byte_mask();
        record.arrival = $time;
        mask = record.mask;
        for (int word = 0; word < 16; word++) begin
          record.data[word] = packet.data_word(word);
          memory_write(node, record.address + 4 * word, record.data[word], mask[word*4 +: 4]);
        end
        writes.push_back(record);
      end
      READ_REQUEST: begin
        int turnaround;
        request = new();
        request.node = node;
        request.address = packet.address();
        request.count = packet.request_count();
        request.tag = packet.request_tag();
        request.number = packet.sequence_number();
        request.start = packet.sent_time;
        request.arrival = $time;
        read_requests.push_back(request);

        // The tracker's late response goes ahead of this request's own
        turnaround = response_turnaround;
        if (release_tracker >= 0 && delayed_packet != null && tracker_of(request.tag) == release_tracker) begin
          release_seen++;
          if (release_seen >= release_commits) begin
            release_request_tag = request.tag;
            release_request = request;
            release_tracker = -1;
            release_delayed(now());
            if (release_answer_delay > 0) turnaround = release_answer_delay;
          end
        end
        for (int line = 0; line <= request.count; line++) begin
          for (int word = 0; word < 16; word++) begin
            line_data[word] = memory_read(node, request.address + 64 * line + 4 * word);
          end
          response = read_response(LOCAL_NODE, node, request.tag, line, line_data);
          response.restarts = pair_restarts[node];
          if (line == 0) request.answer = response;
          if (park_responses) begin
            queue_new(response, node, PARKED);
            parked.push_back(response);
          end else if (delay_enable && (request.address + 64 * line) == delay_address) begin
            queue_new(response, node, now() + delay_time);
            delayed_packet = response;
            delay_enable = 0;
          end else begin
            queue_new(response, node, now() + turnaround);
          end
        end
      end
      READ_RESPONSE: begin
        answer = new();
        answer.node = node;
        answer.tag = packet.response_tag();
        answer.line = packet.response_line();
        answer.old = packet.response_old();
        answer.arrival = $time;
        for (int word = 0; word < 16; word++) answer.data[word] = packet.data_word(word);
        if (packet.symbols[2][14:6] != 9'd0) fail($sformatf("response T symbol %h with bits 14:6 set", packet.symbols[2]));
        if (answer.old && !release_14[node]) old_responses.push_back(answer);
        else responses.push_back(answer);
      end
      default: ;
    endcase
  endfunction

  function automatic void sequence_check(ring_packet packet, int node);
    int packet_class;
    int index;
    int distance;
    int number;
    packet_class = command_class(packet.command());
    index = pair(node, packet_class);
    number = packet.sequence_number();
    distance = sequence_distance(number, expect_number[index]);
    if (distance == 0) begin
      if (is_request(packet.command()) && busy_hold[node]) begin
        queue_echo(node, packet_class ? ECHO_BUSY1 : ECHO_BUSY0, number);
        retry_wait[index] = 1;
        busy_echoes++;
        return;
      end
      accept(packet, node);
      expect_number[index] = (expect_number[index] + 1) & 63;
      retry_wait[index] = 0;
      if (withhold_acks[index]) return;
      accepted_any[index] = 1;
      if (pending_acks[index] == 0) pending_since[index] = now();
      pending_acks[index]++;
    end else if (distance >= 32) begin
      duplicates++;
      duplicate_times.push_back(now());
      if (!withhold_acks[index]) queue_echo(node, packet_class ? ECHO_ACK1 : ECHO_ACK0, (expect_number[index] - 1) & 63);
    end else begin
      if (!retry_wait[index]) begin
        queue_echo(node, packet_class ? ECHO_RETRY1 : ECHO_RETRY0, expect_number[index]);
        retry_wait[index] = 1;
        gaps++;
      end
    end
  endfunction

  function automatic void served_packet(ring_packet packet);
    int node;
    int command;
    node = packet.target();
    command = packet.command();
    if (packet.source() != LOCAL_NODE) begin
      fail($sformatf("packet from unexpected source: %s", packet.describe()));
      return;
    end
    if (packet.passed()) fail($sformatf("own packet left with PASSED set: %s", packet.describe()));
    if (command == RESET_NOTICE && drop_next_notice) begin
      drop_next_notice = 0;
      dropped_notices++;
      return;
    end
    if (awaiting_notice[node] && command != RESET_NOTICE) begin
      fail($sformatf("packet to node %0d before its reset handshake: %s", node, packet.describe()));
      return;
    end
    if (packet.ack_valid() && !discard_acks[pair(node, packet.ack_class())]) begin
      acknowledge(node, packet.ack_class(), packet.ack_number());
      last_acked[pair(node, packet.ack_class())] = packet.ack_number();
      resent_since_ack[pair(node, packet.ack_class())] = 0;
    end
    received[command]++;
    arrival_time[command] = now();
    case (command)
      RESET_NOTICE: peer_reset(node, packet.sequence_number());
      ECHO_ACK0, ECHO_ACK1: begin
        // An echo is owed only for a packet not yet acknowledged, or a duplicate
        if (packet.sequence_number() == last_acked[pair(node, command - ECHO_ACK0)] &&
            !resent_since_ack[pair(node, command - ECHO_ACK0)]) begin
          fail($sformatf("%s repeats the last acknowledgement with no resend since", packet.describe()));
        end
        last_acked[pair(node, command - ECHO_ACK0)] = packet.sequence_number();
        resent_since_ack[pair(node, command - ECHO_ACK0)] = 0;
        begin
          echo_record record;
          record = new();
          record.node = node;
          record.packet_class = command - ECHO_ACK0;
          record.number = packet.sequence_number();
          record.arrival = now();
          ack_echoes.push_back(record);
        end
        if (command == ECHO_ACK1 && ignore_next_dut_ack) begin
          ignore_next_dut_ack = 0;
          lost_injected++;
        end else if (discard_acks[pair(node, command - ECHO_ACK0)]) begin
          lost_injected++;
        end else begin
          acknowledge(node, command - ECHO_ACK0, packet.sequence_number());
        end
      end
      ECHO_BUSY0, ECHO_BUSY1: busy_answer(node, command - ECHO_BUSY0, packet.sequence_number());
      ECHO_RETRY0, ECHO_RETRY1: begin
        last_retry_number = packet.sequence_number();
        retry_from(node, command - ECHO_RETRY0, packet.sequence_number());
      end
      ECHO_RESYNC: begin
        dut_resyncs[node]++;
        if (restart_round[node] < 0 || packet.sequence_number() != restart_round[node]) begin
          fail($sformatf("%s answers no reset notice from this side", packet.describe()));
        end else begin
          restart_round[node] = -1;
          resync_received_time[node] = now();
        end
      end
      LINE_WRITE, MASKED_WRITE, READ_REQUEST, READ_RESPONSE: begin
        if (is_request(command) && first_request_number[node] < 0) first_request_number[node] = packet.sequence_number();
        if (command == LINE_WRITE && fail_crc_next_write) begin
          // Taken as a CRC error at this target: one retry echo for the expected number
          fail_crc_next_write = 0;
          crc_failed_number = packet.sequence_number();
          if (saturate_on_crc_fail) passing_mode = 2;
          if (!retry_wait[pair(node, 0)]) begin
            queue_echo(node, ECHO_RETRY0, expect_number[pair(node, 0)]);
            retry_wait[pair(node, 0)] = 1;
          end
        end else if (lose_next_dut_packet) begin
          lose_next_dut_packet = 0;
          lost_injected++;
        end else begin
          sequence_check(packet, node);
        end
      end
      default: fail($sformatf("unknown command %0d", command));
    endcase
  endfunction

  // ==========================================================================
  // Passing traffic
  // ==========================================================================

  logic [31:0] passing_counter;

  function automatic ring_packet passing_packet();
    ring_packet  packet;
    logic [31:0] data[16];
    for (int word = 0; word < 16; word++) data[word] = {passing_counter[15:0], 12'h5A0, word[3:0]};
    packet = line_write(PASS_TARGET, PASS_SOURCE, {passing_counter[25:0], 6'd0}, data);
    packet.set_sequence(int'(passing_counter[5:0]));
    passing_counter++;
    return packet;
  endfunction

  function automatic void passing_check(logic [15:0] symbols[$], longint start_time);
    logic [15:0] expected[$];
    ring_packet  head;
    bit          same;
    if (passing_sent.size() == 0) begin
      fail("passing packet that was never sent");
      return;
    end

    // Packets cut by a reset are lost, never altered
    forever begin
      head = passing_sent.pop_front();
      head.sealed(expected);
      expected[0][15] = expected[0][15] | dut_scrub;
      same = expected.size() == symbols.size();
      if (same) begin
        foreach (expected[index]) if (expected[index] !== symbols[index]) same = 0;
      end
      if (same || !passing_loss_allowed) break;

      // A packet that a reset cut short leaves as a runt of its first symbols
      if (symbols.size() < expected.size()) begin
        same = 1;
        foreach (symbols[index]) if (expected[index] !== symbols[index]) same = 0;
        if (same) begin
          passing_lost++;
          damaged++;
          return;
        end
      end
      passing_lost++;
      if (passing_sent.size() == 0) break;
    end
    if (!same) fail($sformatf("passing packet changed or lost (expected %h %h len %0d, got %h %h len %0d)",
                              expected[0], expected[1], expected.size(), symbols[0], symbols[1],
                              symbols.size()));
    passing_returned++;
    if (measure_latency) begin
      longint latency;
      latency = (start_time - head.sent_time + 9) / 10;
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      latency_count++;
    end
  endfunction

  // ==========================================================================
  // Receiver
  // ==========================================================================

  logic [15:0] receive_symbols[$];
  longint      receive_start;

  // Marked packets already passed on once
  typedef logic [15:0] symbol_list_t[$];
  symbol_list_t scrub_list[$];

  function automatic void handle(logic [15:0] symbols[$], longint start_time);
    ring_packet packet;
    int         command;
    int         target;
    packet = new();
    packet.symbols = symbols;
    packets_seen++;
    if (trace) $display("%t ring in : %s ack %0d/%0d/%0d passed %0d crc %0d", $time, packet.describe(),
                        packet.ack_valid(), packet.ack_class(), packet.ack_number(), packet.passed(),
                        packet.crc_good());
    if (symbols.size() < 3) begin
      if (lenient) begin
        damaged++;
        return;
      end
      fail($sformatf("runt packet of %0d symbols", symbols.size()));
      return;
    end
    command = packet.command();
    target = packet.target();
    if (in_window(start_time) && is_data_packet(command) && symbols.size() >= 36) rout_window_packets++;
    if (broadcast_returned(symbols)) return;

    // Passing traffic and probes
    if (target == PASS_TARGET && packet.source() == PASS_SOURCE) begin
      passing_starts.push_back(start_time);
      passing_check(symbols, start_time);
      return;
    end
    if (target == PASS_TARGET + 1 && !dut_scrub) begin
      fail("packet marked as passed came back through a scrubbing node");
      return;
    end

    if (symbols.size() != expected_symbols(command) || !packet.crc_good()) begin
      if (lenient) begin
        damaged++;
      end else if (symbols.size() != expected_symbols(command)) begin
        fail($sformatf("%s has %0d symbols, expected %0d", command_name(command), symbols.size(),
                       expected_symbols(command)));
      end else begin
        bad_crc_seen++;
        fail($sformatf("bad CRC from the node under test: %s", packet.describe()));
      end
      return;
    end

    if (serves[target]) begin
      if (is_data_packet(command) || command == READ_REQUEST) begin
        if (last_own_packet > 0 && now() - last_own_packet > own_packet_gap_max) begin
          own_packet_gap_max = now() - last_own_packet;
        end
        last_own_packet = now();
      end
      link_start.push_back(start_time);
      link_target.push_back(target);
      link_symbols.push_back(symbols.size());
      link_command.push_back(command);
      link_number.push_back(packet.sequence_number());
      link_address.push_back(is_request(command) ? packet.address() : 32'h0);
      if (resend_watch) resend_compare(packet, start_time);

      // A packet from the node under test keeps its start on rout
      packet.sent_time = start_time;
      served_packet(packet);
    end else if (target == LOCAL_NODE && dut_takes) begin
      fail($sformatf("packet addressed to the node under test came out of it: %s", packet.describe()));
    end else if (dut_scrub) begin
      // The node under test scrubs, so this side only passes the packet on
      // A resend of an own packet leaves unmarked and may be marked again
      if (packet.passed()) begin
        foreach (scrub_list[index]) begin
          if (scrub_list[index] == symbols) fail($sformatf("scrubbing node passed a marked packet: %s",
                                                           packet.describe()));
        end
        scrub_list.push_back(symbols);
      end else begin
        symbol_list_t marked;
        marked = symbols;
        marked[0][15] = 1'b1;
        for (int index = scrub_list.size() - 1; index >= 0; index--) begin
          if (scrub_list[index] == marked) scrub_list.delete(index);
        end
      end
      packet.symbols.pop_back();
      packet.node = -1;
      forward_list.push_back(packet);
      scrub_forwarded++;
    end else if (scrubber) begin
      if (packet.passed()) begin
        absent_removed++;
      end else begin
        packet.symbols.pop_back();
        packet.symbols[0][15] = 1'b1;
        packet.node = -1;
        forward_list.push_back(packet);
      end
    end else begin
      fail($sformatf("packet for absent node %0d with no scrubbing node: %s", target, packet.describe()));
    end
  endfunction

  always @(negedge rout_clk) begin
    if (receive_enable) begin
      if (rout_flag) begin
        if (receive_symbols.size() == 0) receive_start = $time - 5;
        receive_symbols.push_back(rout_data);
        if (receive_symbols.size() > 64) begin
          fail("packet longer than 64 symbols");
          receive_symbols.delete();
        end
      end else begin
        if (receive_symbols.size() > 0) begin
          handle(receive_symbols, receive_start);
          receive_symbols.delete();
        end
        if (rout_data[15:1] != 15'd0) fail($sformatf("idle symbol %h", rout_data));
        go_in = rout_data[0];
        if (go_in) go_high_idles++;
        if (!go_in) begin
          go_low_idles++;
          go_low_last = now();
          if (now() >= go_high_from && now() < go_high_until) go_high_misses++;
        end
      end
    end else begin
      receive_symbols.delete();
    end
  end

  // ==========================================================================
  // Transmitter
  // ==========================================================================

  logic [15:0] transmit_symbols[$];
  ring_packet  transmit_packet;
  int          transmit_index;
  int          idles_due;
  int          packets_sent;
  bit          starved;

  initial begin
    transmit_index = 0;
    idles_due = 0;
    packets_sent = 0;
    starved = 0;
    passing_counter = 0;
  end

  // Oldest new packet that the go bit holds back
  function automatic longint oldest_wait();
    longint oldest;
    oldest = 0;
    foreach (new_list[index]) begin
      if (new_list[index].created_time <= now() && now() - new_list[index].created_time > oldest) begin
        oldest = now() - new_list[index].created_time;
      end
    end
    return oldest;
  endfunction

  function automatic bit outgoing_go();
    if (force_go_low) return 0;
    if (now() < turn_until) return 1;
    if (fairness_clear && oldest_wait() > fair_wait) return 0;
    return go_in;
  endfunction

  function automatic void piggyback(ring_packet packet);
    int index0;
    int index1;
    index0 = pair(packet.node, 0);
    index1 = pair(packet.node, 1);
    if (corrupt_acks[packet.node] || withhold_acks[index0] || withhold_acks[index1]) begin
      packet.set_ack(0, 0, 0);
    end else if (pending_acks[index0] > 0 || (pending_acks[index1] == 0 && accepted_any[index0])) begin
      packet.set_ack(1, 0, (expect_number[index0] - 1) & 63);
      pending_acks[index0] = 0;
    end else if (pending_acks[index1] > 0 || accepted_any[index1]) begin
      packet.set_ack(1, 1, (expect_number[index1] - 1) & 63);
      pending_acks[index1] = 0;
    end else begin
      packet.set_ack(0, 0, 0);
    end
  endfunction

  // Pick the next packet: passing traffic, echoes, due acknowledgements,
  // retransmissions, new packets, then filler traffic.
  function automatic ring_packet choose();
    ring_packet packet;
    bit         go_allows;
    bit         spacing_allows;

    if (forward_list.size() > 0) return forward_list.pop_front();
    if (echo_list.size() > 0) return echo_list.pop_front();

    foreach (serves[node]) begin
      if (!serves[node]) continue;
      for (int packet_class = 0; packet_class < 2; packet_class++) begin
        int index;
        index = pair(node, packet_class);
        if (pending_acks[index] > 0 &&
            (pending_acks[index] >= ack_threshold || now() - pending_since[index] >= echo_delay)) begin
          packet = echo(LOCAL_NODE, node, packet_class ? ECHO_ACK1 : ECHO_ACK0,
                        (expect_number[index] - 1) & 63);
          packet.node = node;
          pending_acks[index] = 0;
          return packet;
        end
      end
    end

    // Retry timers
    foreach (serves[node]) begin
      if (!serves[node]) continue;
      for (int packet_class = 0; packet_class < 2; packet_class++) begin
        int index;
        index = pair(node, packet_class);
        if (held[index].size() > 0 && !held[index][0].queued &&
            now() - held[index][0].sent_time > retry_time) begin
          retry_timeouts++;
          resend_from(index, held[index][0].number);
        end
      end
    end

    while (resend_list.size() > 0 && !resend_list[0].held) void'(resend_list.pop_front());
    if (resend_list.size() > 0) begin
      packet = resend_list[0];
      if (not_before[pair(packet.node, packet.packet_class)] <= now() &&
          (packet.packet_class == 0 || redelivery_time[packet.node] <= now())) begin
        void'(resend_list.pop_front());
        packet.queued = 0;
        return packet;
      end
    end

    spacing_allows = now() - last_data_start >= data_spacing;
    foreach (new_list[index]) begin
      int pair_index;
      packet = new_list[index];
      pair_index = pair(packet.node, packet.packet_class);
      if (packet.created_time > now()) continue;
      if (held[pair_index].size() >= 24) continue;
      if (is_data_packet(packet.command()) && !spacing_allows) continue;
      go_allows = !obey_go || go_in || now() - packet.created_time > fair_wait;
      if (!go_allows) continue;
      new_list.delete(index);
      if (now() - packet.created_time > fair_wait && fairness_clear) turn_until = now() + ring_turn;
      return packet;
    end

    if (passing_mode != 0 && spacing_allows && (!obey_go || go_in)) begin
      if (passing_mode == 2 ? passing_sent.size() < 64 : passing_sent.size() < passing_limit) begin
        packet = passing_packet();
        packet.node = -2;
        return packet;
      end
    end
    return null;
  endfunction

  function automatic void start(ring_packet packet);
    int command;
    int index;
    command = packet.command();
    if (packet.node >= 0) begin
      index = pair(packet.node, packet.packet_class);
      if (is_data_packet(command) || command == READ_REQUEST) begin
        if (packet.number < 0) begin
          packet.set_sequence(next_number[index]);
          next_number[index] = (next_number[index] + 1) & 63;
          numbered_any[index] = 1;
          packet.first_sent_time = now();
          packet.held = 1;
          held[index].push_back(packet);
        end else begin
          retransmissions++;
        end
        packet.sends++;
        if (packet.sends > 1) resent_since_ack[index] = 1;
        packet.sent_time = now();
        piggyback(packet);

        // The mark stays once set, as the count only rises
        if (command == READ_RESPONSE && !release_14[packet.node] && packet.restarts >= 0 &&
            packet.restarts != pair_restarts[packet.node]) begin
          packet.symbols[2][15] = 1'b1;
        end
      end
    end
    packet.sealed(transmit_symbols);
    transmit_packet = packet;

    // Faults
    if (command == READ_RESPONSE && packet.sends == 1 && lose_next_response) begin
      lose_next_response = 0;
      lost_injected++;
      transmit_symbols.delete();
      return;
    end
    if (command == READ_RESPONSE && corrupt_next_response) begin
      corrupt_next_response = 0;
      corrupted_number = packet.number;
      transmit_symbols[transmit_symbols.size() - 1] ^= 16'h0100;
    end
    if ((command == ECHO_ACK0 || command == ECHO_ACK1) && corrupt_next_ack_echo) begin
      corrupt_next_ack_echo = 0;
      transmit_symbols[transmit_symbols.size() - 1] ^= 16'h0001;
    end
    if ((command == ECHO_ACK0 || command == ECHO_ACK1) && packet.node >= 0 && corrupt_acks[packet.node]) begin
      transmit_symbols[transmit_symbols.size() - 1] ^= 16'h0080;
    end
    if ((command == ECHO_ACK0 || command == ECHO_ACK1) && lose_next_ack_echo) begin
      lose_next_ack_echo = 0;
      lost_injected++;
      transmit_symbols.delete();
      return;
    end

    sent[command]++;
    if (packet.node >= 0) sent_time_of[command] = now();
    if (command == ECHO_RESYNC && packet.node >= 0) resync_sent_time[packet.node] = now();
    if (trace && packet.node != -2) $display("%t ring out: %s ack %0d/%0d/%0d", $time, packet.describe(),
                                             packet.ack_valid(), packet.ack_class(), packet.ack_number());
    if (command == ECHO_RESYNC && packet.number == notice_number[packet.node]) awaiting_notice[packet.node] = 0;
    if (is_data_packet(command)) begin
      last_data_start = now();
      if (in_window($time)) rin_window_packets++;
    end
    if (packet.node == -2) begin
      packet.sent_time = $time + 5;
      passing_sent.push_back(packet);
      passing_injected++;
      if (passing_sent.size() > max_passing_out) max_passing_out = passing_sent.size();
    end
    packets_sent++;
  endfunction

  // Symbols change on the falling edge of rin_clk and are taken by the node
  // under test on the rising edge.
  always @(negedge rin_clk) begin
    ring_packet packet;
    if (!transmit_enable) begin
      rin_flag = 0;
      rin_data = {15'd0, outgoing_go()};
      transmit_symbols.delete();
      transmit_index = 0;
      idles_due = 0;
    end else begin
      if (transmit_index >= transmit_symbols.size() && idles_due == 0) begin
        transmit_symbols.delete();
        transmit_index = 0;
        packet = choose();
        if (packet != null) begin
          start(packet);
          if (transmit_symbols.size() == 0) idles_due = 1;
        end
      end
      if (transmit_index < transmit_symbols.size()) begin
        rin_flag = 1;
        rin_data = transmit_symbols[transmit_index];
        transmit_index++;
        if (transmit_index == transmit_symbols.size()) begin
          if (transmit_packet != null) transmit_packet.finished_time = $time;
          idles_due = gap_idles;
          if (extra_idle_period > 0 && packets_sent % extra_idle_period == 0) idles_due++;
        end
      end else begin
        rin_flag = 0;
        rin_data = {15'd0, outgoing_go()};
        if (idles_due > 0) idles_due--;
      end
    end
  end

  // ==========================================================================
  // Queries
  // ==========================================================================

  // Nothing owed either way, refreshed every cycle
  bit quiet;

  initial quiet = 0;

  // A passing packet that has not come back within PASSING_TIMEOUT cycles is
  // lost, which only a reset or BIST may cause
  localparam longint PASSING_TIMEOUT = 3000;

  always @(posedge rin_clk) begin
    int outstanding;
    while (passing_sent.size() > 0 && now() - passing_sent[0].sent_time / 10 > PASSING_TIMEOUT) begin
      void'(passing_sent.pop_front());
      passing_lost++;
      if (!passing_loss_allowed) fail("passing packet never came back");
    end
    outstanding = resend_list.size() + echo_list.size() + new_list.size() + forward_list.size() +
                  passing_sent.size();
    foreach (serves[node]) begin
      if (serves[node]) outstanding += held[pair(node, 0)].size() + held[pair(node, 1)].size() +
                                       pending_acks[pair(node, 0)] + pending_acks[pair(node, 1)];
    end
    quiet = outstanding == 0 && transmit_index >= transmit_symbols.size();
  end

  // ==========================================================================
  // Stimulus for the repairs of release 1.2: retry store
  // ==========================================================================

  // Requests leaving the node under test with PASSED clear, per target. A
  // packet that goes round comes back marked, so each count is a number of
  // sends, also for a node that takes nothing.
  int          unmarked_sends[64];
  int          watch_position;
  logic [15:0] watch_first;

  initial begin
    foreach (unmarked_sends[node]) unmarked_sends[node] = 0;
    watch_position = 0;
    watch_first = '0;
  end

  always @(negedge rout_clk) begin
    if (!rout_flag) begin
      watch_position = 0;
    end else begin
      if (watch_position == 0) watch_first = rout_data;
      if (watch_position == 1 && int'(rout_data[5:0]) == LOCAL_NODE && !watch_first[15] &&
          is_request(int'(rout_data[15:12]))) begin
        unmarked_sends[watch_first[5:0]]++;
      end
      watch_position++;
    end
  end

  // An acknowledgement echo, then a reset notice from the same node a
  // given number of idles after the echo's last symbol
  task automatic acknowledge_then_restart(input int node, input int number, input int idles, input int round);
    longint queued;
    queued = now();
    queue_echo(node, ECHO_ACK0, number);

    // Symbols change on the falling edge, so the notice is queued half a
    // cycle ahead of the edge on which it is to start
    while (sent_time_of[ECHO_ACK0] < queued) @(posedge rin_clk);
    repeat (2 + idles) @(posedge rin_clk);
    restart_node(node, round);
  endtask

  // ==========================================================================
  // Stimulus for the repairs of release 1.2: transmitter
  // ==========================================================================

  // Longest run of rout symbols between two idles in a row, while watched
  bit     run_watch;
  bit     run_last_idle;
  int     run_symbols;
  int     run_longest;
  longint run_longest_end;

  initial begin
    run_watch = 0;
    run_last_idle = 0;
    run_symbols = 0;
    run_longest = 0;
    run_longest_end = -1;
  end

  always @(negedge rout_clk) begin
    if (!run_watch) begin
      run_last_idle = 0;
      run_symbols = 0;
    end else if (!rout_flag && run_last_idle) begin
      run_symbols = 0;
    end else begin
      run_symbols++;
      run_last_idle = !rout_flag;
      if (run_symbols > run_longest) begin
        run_longest = run_symbols;
        run_longest_end = now();
      end
    end
  end

  function automatic void run_watch_start();
    run_watch = 1;
    run_longest = 0;
    run_longest_end = -1;
  endfunction

  // ==========================================================================
  // Stimulus for the repairs of release 1.2: read engine
  // ==========================================================================

  // ==========================================================================
  // Stimulus for the repairs of release 1.2: receiver, test port and workload
  // ==========================================================================

  // Broadcast packets sent to the node under test, and what came back of them
  symbol_list_t broadcast_sent[$];
  symbol_list_t broadcast_back[$];

  function automatic void send_broadcast(ring_packet packet);
    logic [15:0] symbols[$];
    packet.symbols[0][6] = 1'b1;
    packet.node = -1;
    packet.sealed(symbols);
    broadcast_sent.push_back(symbols);
    forward_list.push_back(packet);
  endfunction

  // The node under test sends no packet with BCAST set of its own, so one
  // that comes out while probes are out is taken as a forwarded probe
  function automatic bit broadcast_returned(logic [15:0] symbols[$]);
    if (broadcast_back.size() >= broadcast_sent.size() || !symbols[0][6]) return 0;
    broadcast_back.push_back(symbols);
    return 1;
  endfunction

  // Parked responses leave one at a time, in the order they were parked
  function automatic void release_one_parked();
    ring_packet packet;
    if (parked.size() == 0) return;
    packet = parked.pop_front();
    packet.created_time = now();
  endfunction

  // One parked response leaves now, whatever its place
  function automatic void release_parked_packet(ring_packet packet);
    foreach (parked[index]) begin
      if (parked[index] == packet) begin
        packet.created_time = now();
        parked.delete(index);
        return;
      end
    end
  endfunction

  // Packet as built, with a good CRC and outside the numbering of any pair
  function automatic void send_raw(ring_packet packet);
    packet.node = -1;
    forward_list.push_back(packet);
  endfunction

  function automatic int held_count(int node, int packet_class);
    return held[pair(node, packet_class)].size();
  endfunction

  // ==========================================================================
  // Checks for the repairs of release 1.4: retry store
  // ==========================================================================

  // Every numbered packet from the node under test is kept as it first left
  // under its number, and each later send under that number must repeat it
  // from S1 to the last symbol before the CRC. S0 is left out because its
  // acknowledgement may change. A reset notice renumbers the packets for its
  // node, so that node's record starts again.
  bit         resend_watch;
  ring_packet first_sends[int];
  longint     first_send_cycle[int];
  int         resends_compared;
  string      resend_faults[$];

  initial begin
    resend_watch = 0;
    resends_compared = 0;
  end

  function automatic void resend_watch_start();
    resend_watch = 1;
    first_sends.delete();
    first_send_cycle.delete();
    resends_compared = 0;
    resend_faults.delete();
  endfunction

  function automatic void resend_compare(ring_packet packet, longint start_time);
    ring_packet  first;
    int          command;
    int          key;
    int          offset;
    int          last;
    int          differing;
    int          enabled_word;
    int          other_word;
    int          word;
    logic [63:0] mask;
    string       field;

    command = packet.command();
    if (command == RESET_NOTICE) begin
      for (int number = 0; number < 128; number++) begin
        first_sends.delete(pair(packet.target(), 0) * 64 + number);
        first_send_cycle.delete(pair(packet.target(), 0) * 64 + number);
      end
      return;
    end
    if (!is_data_packet(command) && command != READ_REQUEST) return;

    key = pair(packet.target(), command_class(command)) * 64 + packet.sequence_number();
    if (!first_sends.exists(key)) begin
      first = new();
      first.symbols = packet.symbols;
      first_sends[key] = first;
      first_send_cycle[key] = start_time / 10;
      return;
    end
    resends_compared++;
    first = first_sends[key];

    // The header is reported first, then the first data word that the mask
    // enables, then any other data word
    field = "";
    offset = first.data_offset();
    last = offset > 0 ? offset : first.symbols.size() - 1;
    if (packet.symbols[1] !== first.symbols[1]) begin
      field = $sformatf("S1 %h where the first send had %h", packet.symbols[1], first.symbols[1]);
    end else begin
      for (int index = 2; index < last && field == ""; index++) begin
        if (packet.symbols[index] === first.symbols[index]) continue;
        if (command == MASKED_WRITE && index >= 4) field = $sformatf("mask %h where the first send had %h",
                                                                     packet.byte_mask(), first.byte_mask());
        else if (command == READ_RESPONSE) field = $sformatf("S2 %h where the first send had %h",
                                                             packet.symbols[2], first.symbols[2]);
        else field = $sformatf("address %h where the first send had %h", packet.address(), first.address());
      end
    end
    differing = 0;
    enabled_word = -1;
    other_word = -1;
    mask = first.byte_mask();
    for (int index = 0; offset > 0 && field == "" && index < 16; index++) begin
      if (packet.data_word(index) === first.data_word(index)) continue;
      differing++;
      if (mask[4 * index +: 4] != 0 && enabled_word < 0) enabled_word = index;
      if (other_word < 0) other_word = index;
    end
    if (field == "" && differing > 0) begin
      word = enabled_word >= 0 ? enabled_word : other_word;
      field = $sformatf("data word %0d %h where the first send had %h, %0d of 16 data words differing", word,
                        packet.data_word(word), first.data_word(word), differing);
    end
    if (field != "") begin
      resend_faults.push_back($sformatf("%s %0d to node %0d left again at cycle %0d with %s (first send at cycle %0d)",
                                        command_name(command), packet.sequence_number(), packet.target(),
                                        start_time / 10, field, first_send_cycle[key]));
    end
  endfunction

endmodule
