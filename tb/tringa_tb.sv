// ============================================================================
// tringa_tb.sv  Self-checking top-level testbench of the adapter
// ============================================================================

`timescale 1ns / 1ps

module tringa_tb;

  import tringa_tb_pkg::*;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================

  real   clk_period;
  real   rin_period;
  real   lclk_period;
  string test;

  logic        clk;
  logic        lclk;
  logic        rin_clk;
  logic        tck;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;

  wire  [31:0] lb_ad;
  logic [3:0]  lb_be_n;
  logic        lb_ads_n;
  logic        lb_blast_n;
  logic        lb_wr;
  logic        lb_ready_n;
  logic        lb_int_n;

  logic [15:0] rin_data;
  logic        rin_flag;
  logic [15:0] rout_data;
  logic        rout_flag;
  logic        rout_clk;

  logic        tms;
  logic        tdi;
  logic        tdo;

  initial begin
    clk_period = 10.0;
    rin_period = 10.0;
    lclk_period = 20.0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("period_ns=%f", clk_period)) ;
    if (test == "bypass") rin_period = 9.98;

    // Upstream clock 0.2% slow, well beyond the ring's tolerance, so that the
    // elastic buffer must insert idles many times in one run
    if (test == "polling") rin_period = 10.02;
    clk = 0;
    lclk = 0;
    rin_clk = 0;
    tck = 0;
    rst_n = 0;
    test_mode = 0;
    scan_en = 0;
  end

  always #(clk_period / 2.0) clk = ~clk;

  initial begin
    #1.7;
    forever #(lclk_period / 2.0) lclk = ~lclk;
  end

  // The upstream clock can be held to model a lost ring input
  bit rin_clock_held;

  initial begin
    #3.3;
    forever begin
      #(rin_period / 2.0);
      if (!rin_clock_held) rin_clk = ~rin_clk;
    end
  end

  initial begin
    #7.0;
    forever #50.0 tck = ~tck;
  end

  // ==========================================================================
  // Chip and models
  // ==========================================================================

  // Stream trackers of the chip. The default build keeps the chip's own
  // value, so the chip is instantiated without a parameter unless the
  // count is chosen with +define+TRINGA_STREAMS.
`ifdef TRINGA_STREAMS
  localparam int STREAMS = `TRINGA_STREAMS;

  tringa_chip #(
    .STREAMS (STREAMS)
  ) dut (
`else
  localparam int STREAMS = 4;

  tringa_chip dut (
`endif
    .lb_ad      (lb_ad),
    .lb_be_n    (lb_be_n),
    .lb_ads_n   (lb_ads_n),
    .lb_blast_n (lb_blast_n),
    .lb_wr      (lb_wr),
    .lb_ready_n (lb_ready_n),
    .lb_int_n   (lb_int_n),
    .rin_data   (rin_data),
    .rin_flag   (rin_flag),
    .rin_clk    (rin_clk),
    .rout_data  (rout_data),
    .rout_flag  (rout_flag),
    .rout_clk   (rout_clk),
    .clk        (clk),
    .rst_n      (rst_n),
    .lclk       (lclk),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  tringa_tb_host u_host (
    .lclk       (lclk),
    .lb_ad      (lb_ad),
    .lb_be_n    (lb_be_n),
    .lb_ads_n   (lb_ads_n),
    .lb_blast_n (lb_blast_n),
    .lb_wr      (lb_wr),
    .lb_ready_n (lb_ready_n),
    .lb_int_n   (lb_int_n)
  );

  tringa_tb_ring #(
    .STREAMS (STREAMS)
  ) u_ring (
    .rin_clk   (rin_clk),
    .rin_data  (rin_data),
    .rin_flag  (rin_flag),
    .rout_clk  (rout_clk),
    .rout_data (rout_data),
    .rout_flag (rout_flag)
  );

  tringa_tb_tap u_tap (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  tringa_reference u_reference ();

  // ==========================================================================
  // Checking
  // ==========================================================================

  int errors;

  initial errors = 0;

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      $display("%t ERROR %s: %s", $time, test, message);
      errors++;
    end
  endfunction

  function automatic longint cycle();
    return $time / 10;
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Bound a wait on a condition that another process sets
  task automatic wait_until_quiet(input int limit, input string what);
    int waited;
    int settled;
    waited = 0;
    settled = 0;
    cycles(20);
    while (settled < 200 && waited < limit) begin
      cycles(10);
      waited += 10;
      settled = u_ring.quiet ? settled + 10 : 0;
    end
    check(settled >= 200, $sformatf("ring did not settle within %0d cycles (%s)", limit, what));
  endtask

  // Resends after a lost echo come only when the node's retry timer expires,
  // which the far side cannot see, so wait for the first duplicate
  task automatic wait_for_duplicate(input int mark, input int limit);
    int waited;
    waited = 0;
    while (u_ring.duplicates <= mark && waited < limit) begin
      cycles(10);
      waited += 10;
    end
  endtask

  // ==========================================================================
  // Bus timing at the pins
  // ==========================================================================

  realtime lclk_rise_time;
  realtime address_time;
  realtime ready_fall_time;

  always @(posedge lclk) lclk_rise_time = $realtime;
  always @(negedge lb_ads_n) address_time = $realtime;
  always @(negedge lb_ready_n) ready_fall_time = $realtime;

  // ==========================================================================
  // Ports held by a reset
  // ==========================================================================

  bit     hold_ready;
  bit     hold_interrupt;
  bit     hold_output;
  int     held_bus_samples;
  int     held_output_samples;
  int     held_faults;
  string  held_first_fault;

  initial begin
    hold_ready = 0;
    hold_interrupt = 0;
    hold_output = 0;
  end

  function automatic void held_fault(input string text);
    if (held_faults == 0) held_first_fault = $sformatf("%0t %s", $time, text);
    held_faults++;
  endfunction

  // Pins as the host samples them
  always @(negedge lclk) begin
    if (hold_ready || hold_interrupt) held_bus_samples++;
    if (hold_ready && lb_ready_n !== 1'b1) held_fault($sformatf("lb_ready_n %b", lb_ready_n));
    if (hold_interrupt && lb_int_n !== 1'b1) held_fault($sformatf("lb_int_n %b", lb_int_n));
  end

  // Ring output as the next node samples it: idles with GO at 1
  always @(negedge rout_clk) begin
    if (hold_output) begin
      held_output_samples++;
      if (rout_flag !== 1'b0 || rout_data !== 16'h0001) held_fault($sformatf("rout %b %h", rout_flag, rout_data));
    end
  end

  task automatic start_hold(input bit ready, input bit interrupt, input bit output_idle);
    held_bus_samples = 0;
    held_output_samples = 0;
    held_faults = 0;
    held_first_fault = "";
    hold_ready = ready;
    hold_interrupt = interrupt;
    hold_output = output_idle;
  endtask

  task automatic end_hold(input string what);
    $display("%s: ports held for %0d bus and %0d ring output samples", what, held_bus_samples, held_output_samples);
    check(held_faults == 0, $sformatf("%s: %0d samples of a held port moved, first at %s", what, held_faults,
                                      held_first_fault));
    check(!(hold_ready || hold_interrupt) || held_bus_samples > 10,
          $sformatf("%s: %0d bus samples while held", what, held_bus_samples));
    check(!hold_output || held_output_samples > 50,
          $sformatf("%s: %0d ring output samples while held", what, held_output_samples));
    hold_ready = 0;
    hold_interrupt = 0;
    hold_output = 0;
  endtask

  // Passing packets whose first symbol left between two times
  function automatic int passing_between(input longint from_time, input longint to_time);
    int count;
    count = 0;
    foreach (u_ring.passing_starts[index]) begin
      if (u_ring.passing_starts[index] >= from_time && u_ring.passing_starts[index] < to_time) count++;
    end
    return count;
  endfunction

  // ==========================================================================
  // Registers and windows
  // ==========================================================================

  localparam logic [31:0] MEMBERS = (32'd1 << LOCAL_NODE) | (32'd1 << FAR_NODE) | (32'd1 << OTHER_NODE);

  task automatic write_register(input logic [31:0] offset, input logic [31:0] value);
    u_host.write_register(offset, value);
    u_reference.register_write(offset, value);
  endtask

  task automatic read_register(input logic [31:0] offset, output logic [31:0] value);
    u_host.read_register(offset, value);
  endtask

  task automatic expect_register(input logic [31:0] offset, input logic [31:0] expected,
                                 input logic [31:0] mask, input string what);
    logic [31:0] value;
    read_register(offset, value);
    check((value & mask) == (expected & mask),
          $sformatf("%s: register %h reads %h, expected %h under mask %h", what, offset, value, expected, mask));
  endtask

  function automatic logic [31:0] window_address(int window);
    return {6'd0, window[9:0], 16'd0};
  endfunction

  task automatic map(input int window, input int node, input logic [15:0] page, input logic [31:0] attributes);
    logic [31:0] entry;
    entry = ENTRY_VALID | (node << 24) | attributes | {16'd0, page};
    u_host.write_register(TABLE_BASE + 4 * window, entry);
    u_reference.set_entry(window, entry);
  endtask

  task automatic unmap(input int window);
    u_host.write_register(TABLE_BASE + 4 * window, 32'h0);
    u_reference.set_entry(window, 32'h0);
  endtask

  // Bring-up steps 1 and 2
  task automatic wait_core_ready(input string what);
    logic [31:0] value;
    int          tries;
    tries = 0;
    do begin
      u_host.read_register(HSTATUS, value);
      tries++;
    end while ((value[HSTATUS_CORE_IN_RESET] || value[HSTATUS_RIN_IN_RESET]) && tries < 100);
    check(!value[HSTATUS_CORE_IN_RESET] && !value[HSTATUS_RIN_IN_RESET],
          $sformatf("%s: core or ring input still in reset, HSTATUS %h", what, value));
    expect_register(ID, ID_VALUE, 32'hFFFF_FFFF, what);
  endtask

  // Bring-up steps 5, 7 and 8, then the reset handshake with both far nodes
  task automatic enable_node(input bit scrub, input string what);
    int notices;
    int waited;
    notices = u_ring.notices;
    u_ring.awaiting_notice[FAR_NODE] = 1;
    u_ring.awaiting_notice[OTHER_NODE] = 1;
    write_register(MEMBERS_LO, MEMBERS);
    write_register(MEMBERS_HI, 32'h0);
    write_register(INT_ENABLE, 32'h0000_0102);
    write_register(CONTROL, LOCAL_NODE | (32'd1 << CONTROL_ENABLE) | (scrub << CONTROL_SCRUB));
    u_ring.dut_takes = 1;
    waited = 0;
    while ((u_ring.awaiting_notice[FAR_NODE] || u_ring.awaiting_notice[OTHER_NODE]) && waited < 20000) begin
      cycles(10);
      waited += 10;
    end
    check(!u_ring.awaiting_notice[FAR_NODE] && !u_ring.awaiting_notice[OTHER_NODE],
          $sformatf("%s: reset handshake with the far nodes not done", what));
  endtask

  task automatic power_on();
    rst_n = 0;
    #1000;
    rst_n = 1;
    u_ring.receive_enable = 1;
    u_ring.transmit_enable = 1;
    repeat (4) @(posedge lclk);
    u_host.monitor = 1;
    wait_core_ready("power on");
  endtask

  // ==========================================================================
  // Host traffic
  // ==========================================================================

  logic [3:0] all_bytes[16];

  initial begin
    foreach (all_bytes[index]) all_bytes[index] = 4'hF;
  end

  function automatic logic [31:0] pattern(int tag, int line, int word);
    return {4'hA, tag[3:0], line[19:0], word[3:0]};
  endfunction

  int pending_reads;
  int checked_words;
  int refused_reads;
  bit refusal_allowed;

  initial begin
    pending_reads = 0;
    checked_words = 0;
    refused_reads = 0;
    refusal_allowed = 0;
  end

  task automatic write_line_body(input logic [31:0] address, input int tag, input int line);
    logic [31:0] data[16];
    foreach (data[word]) begin
      data[word] = pattern(tag, line, word);
      void'(u_reference.host_write(address + 4 * word, data[word], 4'hF));
    end
    u_host.write_burst(address, 16, data, all_bytes);
  endtask

  task automatic write_bytes(input logic [31:0] address, input logic [31:0] value, input logic [3:0] enables);
    void'(u_reference.host_write(address, value, enables));
    u_host.write_word(address, value, enables);
  endtask

  // Read and compare. A word that reads all ones where the model holds
  // another value was answered pending, and is read again until it arrives.
  task automatic read_check_body(input logic [31:0] address, input int words, input string what,
                                 input int tries);
    logic [31:0] data[16];
    logic [31:0] expected;
    logic [31:0] value;
    int          attempt;
    u_host.read_burst(address, words, data);
    for (int word = 0; word < words; word++) begin
      expected = u_reference.host_read(address + 4 * word);
      checked_words++;

      // Memory BIST refuses cycles like a core reset once it has been started
      if (refusal_allowed && data[word] === 32'hFFFF_FFFF) begin
        refused_reads++;
        continue;
      end
      if (data[word] !== expected && data[word] == 32'hFFFF_FFFF) begin
        pending_reads++;
        attempt = 0;
        value = data[word];
        while (value == 32'hFFFF_FFFF && attempt < tries) begin
          @(negedge lclk);
          u_host.read_word(address + 4 * word, value);
          attempt++;
        end
        data[word] = value;

        // A line that never comes is reported once, not word by word
        if (value == 32'hFFFF_FFFF) tries = 1;
      end
      check(data[word] === expected, $sformatf("%s: read %h returned %h, expected %h", what,
                                               address + 4 * word, data[word], expected));
    end
  endtask

  // Eight read streams in windows 0 to 7 and posted lines into one write
  // window, two lines written for each line read, so that the node's own
  // writes can take the output slots that the responses leave on the input
  task automatic stream_traffic_body(input int iterations, input int write_window, input int tag,
                                     input int first_line, input int read_line);
    for (int index = 0; index < iterations; index++) begin
      write_line(window_address(write_window) + 64 * (first_line + 2 * index), tag, first_line + 2 * index);
      write_line(window_address(write_window) + 64 * (first_line + 2 * index + 1), tag, first_line + 2 * index + 1);
      read_check(window_address(index % 8) + 64 * (read_line + index / 8), 16, "stream read");
    end
  endtask

  // One read stream per stream tracker. Each stream is read a group of four
  // lines at a time, in turn, and every group is followed by four posted line
  // writes. The read that empties a tracker starts the prefetch of its next
  // group, so the four writes reach the transmitter while the four responses
  // leave their holes in the input.
  localparam int READ_STREAMS = 4;
  localparam int GROUP_LINES  = 4;

  task automatic group_traffic_body(input int lines, input int write_window, input int tag,
                                    input int first_line, input int read_line);
    int group;
    int line;
    for (int index = 0; index < lines; index++) begin
      group = index / GROUP_LINES;
      line = read_line + (group / READ_STREAMS) * GROUP_LINES + index % GROUP_LINES;
      read_check(window_address(group % READ_STREAMS) + 64 * line, 16, "stream read");
      if (index % GROUP_LINES == GROUP_LINES - 1) begin
        for (int written = index - GROUP_LINES + 1; written <= index; written++) begin
          write_line(window_address(write_window) + 64 * (first_line + written), tag, first_line + written);
        end
      end
    end
  endtask

  task automatic map_streams();
    for (int stream = 0; stream < 8; stream++) begin
      map(stream, FAR_NODE, 16'h0100 + stream, ENTRY_PREFETCH | ENTRY_WRITABLE);
    end
    map(8, FAR_NODE, 16'h0200, ENTRY_GATHER | ENTRY_WRITABLE);
    map(9, FAR_NODE, 16'h0280, ENTRY_GATHER | ENTRY_WRITABLE);
  endtask

  // Every remote word written by the host holds its expected value at the far node
  task automatic check_far_memory(input string what, input longint skip_page = -1);
    int mismatches;
    mismatches = 0;
    foreach (u_reference.written_keys[index]) begin
      longint      key;
      int          node;
      logic [31:0] address;
      logic [31:0] expected;
      logic [31:0] actual;
      key = u_reference.written_keys[index];
      node = int'(key >> 32);
      address = {key[29:0], 2'b00};
      if (skip_page >= 0 && address[31:16] == skip_page[15:0]) continue;
      if (node != FAR_NODE && node != OTHER_NODE) continue;
      expected = u_reference.memory_read(node, address);
      actual = u_ring.memory_read(node, address);
      if (actual !== expected) begin
        mismatches++;
        if (mismatches < 8) check(0, $sformatf("%s: node %0d word %h holds %h, expected %h", what, node,
                                               address, actual, expected));
      end
    end
    check(mismatches == 0, $sformatf("%s: %0d far words differ", what, mismatches));
  endtask

  // Writes that reached a far line, counted from the far node's log
  function automatic int deliveries(int node, logic [31:0] line_address);
    int count;
    count = 0;
    foreach (u_ring.writes[index]) begin
      if (u_ring.writes[index].node == node && u_ring.writes[index].address == line_address) count++;
    end
    return count;
  endfunction

  task automatic expect_counters_clean(input string what);
    expect_register(CRC_COUNT, 0, 32'hFFFF_FFFF, {what, " CRC_COUNT"});
    expect_register(LOST_COUNT, 0, 32'hFFFF_FFFF, {what, " LOST_COUNT"});
    check(u_ring.bad_crc_seen == 0, $sformatf("%s: far node saw %0d bad CRCs", what, u_ring.bad_crc_seen));
  endtask

  // ==========================================================================
  // Receive queue service by the host
  // ==========================================================================

  logic [31:0] host_memory[longint];
  int          entries_served;
  int          queue_words_popped;
  bit          serving;
  bit          serve_stop;

  class queue_entry;
    int          command;
    int          source;
    int          count;
    int          tag;
    int          epoch;
    logic [31:0] address;
    logic [63:0] mask;
    logic [31:0] data[16];
  endclass

  queue_entry served_entries[$];

  initial begin
    entries_served = 0;
    queue_words_popped = 0;
    serving = 0;
    serve_stop = 0;
  end

  function automatic logic [31:0] host_memory_read(logic [31:0] byte_address);
    longint key;
    key = longint'(byte_address[31:2]);
    if (host_memory.exists(key)) return host_memory[key];
    return initial_word(LOCAL_NODE, byte_address);
  endfunction

  task automatic pop(output logic [31:0] value);
    logic [31:0] status;
    u_host.read_register(RQ_DATA, value);
    queue_words_popped++;
  endtask

  // Drain every committed entry, applying writes and answering reads
  task automatic serve_queue_body();
    logic [31:0] count;
    logic [31:0] header;
    logic [31:0] word;
    queue_entry  entry;
    int          length;
    read_register(RQ_COUNT, count);
    while (count > 0) begin
      pop(header);
      length = int'(header[4:0]);
      check(32'(length + 1) <= count, $sformatf("receive-queue entry of %0d words with %0d committed", length + 1,
                                            count));
      entry = new();
      entry.command = int'(header[31:28]);
      entry.source = int'(header[21:16]);
      entry.count = int'(header[13:12]);
      entry.tag = int'(header[11:8]);
      entry.epoch = int'(header[27:22]);
      entry.mask = 64'hFFFF_FFFF_FFFF_FFFF;
      pop(entry.address);
      case (entry.command)
        LINE_WRITE: check(length == 17, $sformatf("line write entry LENGTH %0d", length));
        MASKED_WRITE: check(length == 19, $sformatf("masked write entry LENGTH %0d", length));
        READ_REQUEST: check(length == 1, $sformatf("read request entry LENGTH %0d", length));
        default: check(0, $sformatf("receive-queue header %h with unknown command", header));
      endcase
      if (entry.command == MASKED_WRITE) begin
        pop(word);
        entry.mask[31:0] = word;
        pop(word);
        entry.mask[63:32] = word;
      end
      if (entry.command == LINE_WRITE || entry.command == MASKED_WRITE) begin
        for (int index = 0; index < 16; index++) begin
          logic [31:0] merged;
          pop(entry.data[index]);
          merged = host_memory_read(entry.address + 4 * index);
          for (int lane = 0; lane < 4; lane++) begin
            if (entry.mask[index * 4 + lane]) merged[lane*8 +: 8] = entry.data[index][lane*8 +: 8];
          end
          host_memory[longint'((entry.address + 4 * index) >> 2)] = merged;
        end
      end
      if (entry.command == READ_REQUEST) begin
        for (int line = 0; line <= entry.count; line++) begin
          write_register(RESP_HEADER, (entry.epoch << 12) | (entry.tag << 8) | (line << 6) | entry.source);
          for (int index = 0; index < 16; index++) begin
            write_register(RESP_DATA, host_memory_read(entry.address + 64 * line + 4 * index));
          end
        end
      end
      served_entries.push_back(entry);
      entries_served++;
      count -= 32'(length + 1);
      if (count == 0) read_register(RQ_COUNT, count);
    end
  endtask

  // Request epoch of a source at the node: the restarts of the pair since
  // rst_n, that is every reset notice that the node answers, every core
  // reset, and every restart at a retry limit that a step reports with
  // limit_restart. A host answer without a queue entry writes this value.
  int epoch_base[64];
  int limit_restarts[64];

  initial begin
    foreach (epoch_base[node]) begin
      epoch_base[node] = 0;
      limit_restarts[node] = 0;
    end
  end

  function automatic int restarts_seen(input int node);
    return u_ring.dut_resyncs[node] + u_host.core_resets + limit_restarts[node];
  endfunction

  function automatic int epoch_of(input int node);
    return (restarts_seen(node) - epoch_base[node]) & 63;
  endfunction

  function automatic void limit_restart(input int node);
    limit_restarts[node]++;
  endfunction

  // Nothing restarts while rst_n is low, so the count is taken at release
  always @(posedge rst_n) begin
    u_host.core_held = 0;
    foreach (epoch_base[node]) epoch_base[node] = restarts_seen(node);
  end

  // Receive-queue entries served for one remote address
  function automatic int served_at(input logic [31:0] address);
    int count;
    count = 0;
    foreach (served_entries[index]) if (served_entries[index].address == address) count++;
    return count;
  endfunction

  // Interrupt-driven service, as the host driver runs it
  task automatic serve_on_interrupt();
    serving = 1;
    while (!serve_stop) begin
      @(negedge lclk);
      if (!lb_int_n) serve_queue();
    end
    serving = 0;
  endtask

  // ==========================================================================
  // Services
  // ==========================================================================

  // The longer host sequences run in processes of their own and are called
  // through a handshake, so that each is compiled once however often it is used.
  bit          read_busy;
  bit          read_go;
  logic [31:0] read_address;
  int          read_words;
  string       read_what;
  int          read_tries;

  bit          line_busy;
  bit          line_go;
  logic [31:0] line_address;
  int          line_tag;
  int          line_index;

  bit          stream_busy;
  bit          stream_go;
  int          stream_arguments[5];

  bit          group_busy;
  bit          group_go;
  int          group_arguments[5];

  bit          serve_busy;
  bit          serve_go;

  initial begin
    read_busy = 0;
    read_go = 0;
    line_busy = 0;
    line_go = 0;
    stream_busy = 0;
    stream_go = 0;
    group_busy = 0;
    group_go = 0;
    serve_busy = 0;
    serve_go = 0;
  end

  always begin
    wait (read_go);
    read_check_body(read_address, read_words, read_what, read_tries);
    read_go = 0;
  end

  always begin
    wait (line_go);
    write_line_body(line_address, line_tag, line_index);
    line_go = 0;
  end

  always begin
    wait (stream_go);
    stream_traffic_body(stream_arguments[0], stream_arguments[1], stream_arguments[2], stream_arguments[3],
                        stream_arguments[4]);
    stream_go = 0;
  end

  always begin
    wait (group_go);
    group_traffic_body(group_arguments[0], group_arguments[1], group_arguments[2], group_arguments[3],
                       group_arguments[4]);
    group_go = 0;
  end

  always begin
    wait (serve_go);
    serve_queue_body();
    serve_go = 0;
  end

  task automatic read_check(input logic [31:0] address, input int words, input string what,
                            input int tries = 40);
    while (read_busy) @(negedge lclk);
    read_busy = 1;
    read_address = address;
    read_words = words;
    read_what = what;
    read_tries = tries;
    read_go = 1;
    wait (!read_go);
    read_busy = 0;
  endtask

  task automatic write_line(input logic [31:0] address, input int tag, input int line);
    while (line_busy) @(negedge lclk);
    line_busy = 1;
    line_address = address;
    line_tag = tag;
    line_index = line;
    line_go = 1;
    wait (!line_go);
    line_busy = 0;
  endtask

  task automatic stream_traffic(input int iterations, input int write_window, input int tag,
                                input int first_line, input int read_line);
    while (stream_busy) @(negedge lclk);
    stream_busy = 1;
    stream_arguments = '{iterations, write_window, tag, first_line, read_line};
    stream_go = 1;
    wait (!stream_go);
    stream_busy = 0;
  endtask

  task automatic group_traffic(input int lines, input int write_window, input int tag, input int first_line,
                               input int read_line);
    while (group_busy) @(negedge lclk);
    group_busy = 1;
    group_arguments = '{lines, write_window, tag, first_line, read_line};
    group_go = 1;
    wait (!group_go);
    group_busy = 0;
  endtask

  task automatic serve_queue();
    while (serve_busy) @(negedge lclk);
    serve_busy = 1;
    serve_go = 1;
    wait (!serve_go);
    serve_busy = 0;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Sustained full-duplex traffic with passing packets filling the links
  task automatic run_workload();
    longint start_time;
    longint end_time;
    int     rin_cycles;
    int     rout_cycles;
    logic [31:0] value;

    power_on();
    map_streams();
    for (int window = 0; window < 10; window++) begin
      expect_register(TABLE_BASE + 4 * window, u_reference.table_entry[window], 32'hFFFF_FFFF, "table entry");
    end
    enable_node(0, "workload");
    expect_register(CONTROL, LOCAL_NODE | (32'd1 << CONTROL_ENABLE), 32'h0000_033F, "CONTROL");
    expect_register(MEMBERS_LO, MEMBERS, 32'hFFFF_FFFF, "MEMBERS_LO");

    // Every register stays at its reset value. The passing fill keeps the
    // input full, so line writes leave in the holes of the responses and
    // read requests, which find no hole, leave through the go bit.
    expect_register(FAIR_WAIT, 32'd256, 32'h0000_FFFF, "FAIR_WAIT");
    expect_register(RING_TURN, 32'd800, 32'h0000_FFFF, "RING_TURN");
    u_ring.passing_mode = 1;
    u_ring.passing_limit = 2;
    u_ring.data_spacing = 38;

    // Lines 0 to 3 of every stream, then lines 4 on, one write per line read
    group_traffic(16, 8, 1, 0, 0);

    start_time = $time;
    u_ring.window_start = start_time;
    group_traffic(40, 8, 1, 32, 4);
    end_time = $time;
    u_ring.window_end = end_time;

    u_ring.passing_mode = 0;
    group_traffic(8, 8, 1, 112, 16);
    wait_until_quiet(6000, "workload drain");

    rin_cycles = (u_ring.rin_window_packets > 0) ?
                 int'((end_time - start_time) / 10 + u_ring.rin_window_packets - 1) / u_ring.rin_window_packets : 0;
    rout_cycles = (u_ring.rout_window_packets > 0) ?
                  int'((end_time - start_time) / 10 + u_ring.rout_window_packets - 1) / u_ring.rout_window_packets : 0;
    $display("workload: window %0d cycles, %0d packets in, %0d packets out, %0d passing, %0d reads pending",
             (end_time - start_time) / 10, u_ring.rin_window_packets, u_ring.rout_window_packets,
             u_ring.passing_returned, pending_reads);
    $display("FIGURE rin_packet_cycles %0d", rin_cycles);
    $display("FIGURE rout_packet_cycles %0d", rout_cycles);
    check(rin_cycles > 0 && rin_cycles <= 40, $sformatf("rin_packet_cycles %0d above 40", rin_cycles));
    check(rout_cycles > 0 && rout_cycles <= 40, $sformatf("rout_packet_cycles %0d above 40", rout_cycles));

    check_far_memory("workload");
    expect_counters_clean("workload");
    read_register(HSTATUS, value);
    check(value[HSTATUS_WRITE_REFUSED] == 0, "workload: a posted write was refused");
    check(u_ring.duplicates == 0 && u_ring.gaps == 0, $sformatf("workload: %0d duplicates and %0d gaps",
                                                                u_ring.duplicates, u_ring.gaps));
  endtask

  // --------------------------------------------------------------------------
  // Memory BIST through the TAP
  // --------------------------------------------------------------------------

  task automatic bist_status(output logic [8:0] done, output logic [8:0] failed);
    logic [3:0]  instruction;
    logic [63:0] captured;
    u_tap.scan_ir(4'h3, instruction);
    u_tap.scan_dr(18, 64'h0, captured);
    done = captured[8:0];
    failed = captured[17:9];
  endtask

  task automatic run_bist();
    logic [3:0]  instruction;
    logic [63:0] captured;
    logic [8:0]  done;
    logic [8:0]  failed;
    logic [31:0] value;
    int          polls;
    logic [3:0]  unlisted[3];

    unlisted = '{4'h0, 4'h9, 4'hC};
    power_on();
    u_tap.reset();
    u_tap.scan_ir(4'h1, instruction);
    check(instruction == 4'b0001, $sformatf("instruction register captured %b", instruction));
    u_tap.scan_dr(32, 64'h0, captured);
    check(captured[31:0] == IDCODE_VALUE, $sformatf("IDCODE %h", captured[31:0]));

    // Pause states of both scans
    u_tap.scan_ir(4'hF, instruction);
    u_tap.scan_ir_paused(4'h1, 0, instruction);
    check(instruction == 4'b0001, $sformatf("instruction register captured %b through Pause-IR", instruction));
    u_tap.capture_dr_only();
    u_tap.scan_dr_paused(32, 13, 0, 64'h0, captured);
    check(captured[31:0] == IDCODE_VALUE, $sformatf("IDCODE %h through Pause-DR", captured[31:0]));
    u_tap.scan_dr_paused(32, 9, 1, 64'h0, captured);
    check(captured[8:0] == IDCODE_VALUE[8:0], $sformatf("IDCODE low bits %h before an early update", captured[8:0]));
    u_tap.scan_ir_paused(4'h1, 1, instruction);
    u_tap.scan_dr(32, 64'h0, captured);
    check(captured[31:0] == IDCODE_VALUE, $sformatf("IDCODE %h after an IR scan left at Capture-IR", captured[31:0]));

    // Unlisted instructions select BYPASS: one bit of delay, capturing 0
    foreach (unlisted[index]) begin
      u_tap.scan_ir(unlisted[index], instruction);
      u_tap.scan_dr(33, 64'h1_2345_6789, captured);
      check(captured[0] == 1'b0 && captured[32:1] == 32'h2345_6789,
            $sformatf("instruction %h shifts %h, not one bit of BYPASS", unlisted[index], captured[32:0]));
    end

    map_streams();
    enable_node(0, "bist");
    write_register(STATUS, 32'h7FF);
    write_register(INT_ENABLE, 32'd1 << STATUS_LINK_DOWN);
    cycles(200);
    check(lb_int_n, "lb_int_n low before BIST with only LINK_DOWN enabled");

    u_tap.scan_ir(4'h2, instruction);
    u_tap.scan_dr(10, 64'h1FF, captured);
    u_tap.scan_dr(10, 64'h1FF, captured);
    check(captured[9] == 1, "BIST_RUN does not show a running controller");

    // Power window: all nine controllers run for far longer than 42 us
    $display("FIGURE bist_power_from_ns %0d", $time + 2000);
    $display("FIGURE bist_power_to_ns %0d", $time + 42000);

    // The quiesce reports link-down, and the core term of the interrupt
    // stays live because the core is not reset
    check(!lb_int_n, "lb_int_n not asserted for LINK_DOWN once BIST quiesced the node");

    // Node quiesced: refused like a core reset
    u_host.read_word(window_address(0), value);
    check(value == 32'hFFFF_FFFF, $sformatf("remote read during BIST returned %h", value));
    read_register(HSTATUS, value);
    check(value[HSTATUS_REFUSED] && value[HSTATUS_CORE_IN_RESET], $sformatf("HSTATUS during BIST %h", value));

    polls = 0;
    do begin
      #20000;
      bist_status(done, failed);
      polls++;
    end while (done != 9'h1FF && polls < 40);
    $display("bist: done %b fail %b after %0d polls", done, failed, polls);
    check(done == 9'h1FF, $sformatf("BIST done bits %b", done));
    check(failed == 9'h000, $sformatf("BIST fail bits %b", failed));
    for (int macro = 0; macro < 9; macro++) begin
      u_tap.scan_ir(4'h4, instruction);
      u_tap.scan_dr(14, 64'(macro), captured);
      u_tap.scan_dr(14, 64'(macro), captured);
      check(failed[macro] || captured[13:4] == 0, $sformatf("macro %0d reports failing address %h", macro,
                                                            captured[13:4]));
    end

    // Stuck cell in line buffer 0, with line buffer 1 run beside it clean
    // The fault is a bound module that holds one cell of the SRAM model, so
    // the case runs only in the BIST bench that adds it (+cell_fault).
    if ($test$plusargs("cell_fault")) begin
      cell_fault_scope = "u_line_buffer0";
      cell_fault_address = 'h5B;
      cell_fault_bit = 7;
      cell_fault_value = 1;
      cell_fault_armed = 1;
      u_tap.scan_ir(4'h2, instruction);
      u_tap.scan_dr(10, 64'h006, captured);
      polls = 0;
      do begin
        #20000;
        bist_status(done, failed);
        polls++;
      end while (done[2:1] != 2'b11 && polls < 20);
      cell_fault_armed = 0;
      check(done == 9'h1FF && failed == 9'h002,
            $sformatf("BIST of line buffers with a stuck cell in line buffer 0: done %b fail %b", done, failed));
      for (int macro = 1; macro < 3; macro++) begin
        u_tap.scan_ir(4'h4, instruction);
        u_tap.scan_dr(14, 64'(macro), captured);
        u_tap.scan_dr(14, 64'(macro), captured);
        check(captured[13:4] == ((macro == 1) ? 10'h05B : 10'h000),
              $sformatf("macro %0d reports failing address %h with a stuck cell at 05B in macro 1", macro,
                        captured[13:4]));
      end
    end

    // Still out of service until a core reset
    read_register(HSTATUS, value);
    check(value[HSTATUS_CORE_IN_RESET], "node back in service after BIST without a core reset");
    core_reset_cycle();
    u_reference.core_reset();
    wait_core_ready("after BIST");
    map_streams();
    u_ring.passing_loss_allowed = 1;
    enable_node(0, "after BIST");
    stream_traffic(8, 9, 3, 0, 8);
    wait_until_quiet(6000, "after BIST");
    check_far_memory("after BIST", 16'h0200);

    // Partial masks, started while a passing packet crosses the node, the
    // second time one cycle later so that the quiesce ends a cycle later
    for (int offset = 0; offset < 2; offset++) partial_bist(offset);
  endtask

  task automatic partial_bist(input int offset);
    logic [3:0]  instruction;
    logic [63:0] captured;
    logic [8:0]  done;
    logic [8:0]  failed;
    int          polls;

    core_reset_cycle();
    u_reference.core_reset();
    wait_core_ready("partial BIST");
    u_ring.passing_loss_allowed = 0;
    u_tap.scan_ir(4'h2, instruction);

    // Update-DR comes on the fourteenth rising TCK edge of the scan
    @(posedge tck);
    fork
      u_tap.scan_dr(10, 64'h020, captured);
      begin
        repeat (13) @(posedge tck);
        repeat (offset) begin
          @(negedge rin_clk);
          #1;
        end
        u_ring.passing_limit = 1;
        u_ring.passing_mode = 1;
        wait (u_ring.passing_sent.size() > 0);
        u_ring.passing_mode = 0;
      end
    join

    // Retry store 0 alone, 60 x 512 operations
    polls = 0;
    do begin
      #20000;
      bist_status(done, failed);
      polls++;
    end while (done == 9'h000 && polls < 20);
    check(done == 9'h020 && failed == 9'h000,
          $sformatf("BIST with mask 020, offset %0d: done %b fail %b", offset, done, failed));
    u_ring.passing_loss_allowed = 1;
  endtask

  task automatic core_reset_cycle();
    u_ring.dut_takes = 0;
    u_host.write_register(RESET_CTRL, 32'h1);
    #400;
    u_host.write_register(RESET_CTRL, 32'h0);
  endtask

  // --------------------------------------------------------------------------
  // BIST started in traffic and aborted by a TAP reset
  // --------------------------------------------------------------------------

  task automatic run_bist_abort();
    logic [3:0]  instruction;
    logic [63:0] captured;
    logic [8:0]  done;
    logic [8:0]  failed;
    logic [31:0] value;
    logic [31:0] downs;
    int          seen_before;
    int          seen_after;
    int          lost;

    power_on();
    u_tap.reset();
    map_streams();
    enable_node(0, "bist_abort");
    u_ring.passing_mode = 1;
    u_ring.passing_limit = 1;

    fork
      stream_traffic(12, 8, 4, 0, 0);
      begin
        cycles(500);
        u_tap.scan_ir(4'h2, instruction);
        refusal_allowed = 1;
        u_ring.passing_loss_allowed = 1;
        u_ring.lenient = 1;
        u_tap.scan_dr(10, 64'h1FF, captured);
      end
    join

    // Link down: the packet in progress ends, then only idles leave
    u_ring.passing_loss_allowed = 1;
    u_ring.lenient = 1;
    cycles(200);
    seen_before = u_ring.packets_seen;
    u_tap.scan_ir(4'h2, instruction);
    u_tap.scan_dr(10, 64'h1FF, captured);
    check(captured[9] == 1, "BIST_RUN does not show a running controller");
    cycles(2000);
    seen_after = u_ring.packets_seen;
    check(seen_after == seen_before, $sformatf("%0d packets left the node while BIST held it",
                                               seen_after - seen_before));

    u_host.read_word(window_address(1), value);
    check(value == 32'hFFFF_FFFF, $sformatf("remote read during BIST returned %h", value));
    read_register(HSTATUS, value);
    check(value[HSTATUS_REFUSED] && value[HSTATUS_CORE_IN_RESET], $sformatf("HSTATUS during BIST %h", value));
    u_host.write_register(HSTATUS, 32'h7);

    // Abort; the first scan after Test-Logic-Reset shifts IDCODE
    u_tap.reset();
    expect_idcode("first TAP scan after the abort");
    bist_status(done, failed);
    check(done == 9'h000, $sformatf("done bits %b after an abort", done));
    u_tap.scan_ir(4'h2, instruction);
    u_tap.scan_dr(10, 64'h0, captured);
    check(captured[9] == 0, "a controller still runs after the TAP reset");

    // Quiesced until a core reset
    cycles(200);
    u_host.read_word(window_address(1), value);
    check(value == 32'hFFFF_FFFF, $sformatf("remote read after the abort returned %h", value));
    read_register(ID, value);
    check(value == 32'hFFFF_FFFF, $sformatf("core register read after the abort returned %h", value));
    read_register(HSTATUS, value);
    check(value[HSTATUS_REFUSED] && value[HSTATUS_CORE_IN_RESET], $sformatf("HSTATUS after the abort %h", value));
    seen_after = u_ring.packets_seen;
    check(seen_after == seen_before, "packets left the node after the abort, before the core reset");

    check(refused_reads > 0, "no stream read was refused after BIST was started");
    core_reset_cycle();
    u_reference.core_reset();
    refusal_allowed = 0;
    wait_core_ready("bist_abort recovery");
    u_host.write_register(HSTATUS, 32'h7);
    u_ring.lenient = 0;
    map_streams();
    enable_node(0, "bist_abort recovery");
    stream_traffic(16, 9, 5, 0, 8);
    u_ring.passing_mode = 0;
    wait_until_quiet(8000, "bist_abort recovery");
    check_far_memory("bist_abort", 16'h0200);

    // TAP resets in traffic leave the local bus and the ring alone
    write_register(STATUS, 32'h7FF);
    read_register(LINK_DOWN_COUNT, downs);
    lost = u_ring.passing_lost;
    u_ring.passing_loss_allowed = 0;
    u_ring.passing_mode = 1;
    fork
      stream_traffic(8, 9, 6, 32, 12);
      for (int round = 0; round < 2; round++) begin
        tap_reset_in_scan(round == 1);
        expect_idcode($sformatf("first TAP scan after a reset in traffic, round %0d", round));
      end
    join
    u_ring.passing_mode = 0;
    wait_until_quiet(8000, "TAP resets in traffic");
    read_register(HSTATUS, value);
    check(value[2:0] == 3'b000, $sformatf("HSTATUS %h after TAP resets in traffic", value));
    read_register(STATUS, value);
    check(value[STATUS_LINK_DOWN] == 0, $sformatf("STATUS %h: link down after TAP resets in traffic", value));
    expect_register(LINK_DOWN_COUNT, downs, 32'hFFFF_FFFF, "LINK_DOWN_COUNT after TAP resets in traffic");
    check(u_ring.passing_lost == lost, $sformatf("%0d passing packets lost across TAP resets",
                                                 u_ring.passing_lost - lost));
    bist_status(done, failed);
    check(done == 9'h000, $sformatf("done bits %b after TAP resets in traffic", done));
    check_far_memory("bist_abort, TAP resets in traffic", 16'h0200);
    bist_running_flag();
    bist_in_write_traffic();
  endtask

  // --------------------------------------------------------------------------
  // Resets alone in mid-traffic
  // --------------------------------------------------------------------------

  // Writes to a page that arrived after a time
  function automatic int late_writes(int node, logic [15:0] page, longint after);
    int count;
    count = 0;
    foreach (u_ring.writes[index]) begin
      if (u_ring.writes[index].node == node && u_ring.writes[index].address[31:16] == page &&
          u_ring.writes[index].arrival > after) count++;
    end
    return count;
  endfunction

  // Registers after a reset, against the reference's reset and kept values
  task automatic expect_reset_values(input string what);
    logic [31:0] offsets[15];
    offsets = '{RESET_CTRL, HOLD, HINT_ENABLE, CONTROL, INT_ENABLE, MEMBERS_LO, MEMBERS_HI, READ_WAIT, ECHO_DELAY,
                RETRY_TIME, FAIR_WAIT, RING_TURN, GATHER_TIMEOUT, BACKOFF, RETRY_LIMIT};
    foreach (offsets[index]) begin
      expect_register(offsets[index], u_reference.register_expected(offsets[index]), 32'hFFFF_FFFF,
                      $sformatf("%s: register %h", what, offsets[index]));
    end
  endtask

  // First DR scan after Test-Logic-Reset, with no instruction scan
  task automatic expect_idcode(input string what);
    logic [63:0] captured;
    u_tap.scan_dr(32, 64'h0, captured);
    check(captured[31:0] == IDCODE_VALUE, $sformatf("%s: DR scan shifts %h, not IDCODE", what, captured[31:0]));
  endtask

  // Five TCK edges with TMS high from the middle of a DR or IR scan, then
  // Run-Test/Idle. Update-IR loads the part-shifted instruction on the way
  // to Test-Logic-Reset, which must still leave IDCODE.
  task automatic tap_reset_in_scan(input bit instruction_scan);
    logic [3:0] instruction;
    logic       unused;
    u_tap.scan_ir(4'hF, instruction);
    u_tap.step(1, 0, unused);
    if (instruction_scan) u_tap.step(1, 0, unused);
    u_tap.step(0, 0, unused);
    u_tap.step(0, 0, unused);
    for (int index = 0; index < 3; index++) u_tap.step(0, index == 1, unused);
    for (int index = 0; index < 5; index++) u_tap.step(1, 0, unused);
    u_tap.step(0, 0, unused);
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] probe;
    logic [31:0] data[16];
    longint      asserted;
    int          far_retry;

    power_on();
    map_streams();
    enable_node(0, "reset_core");
    u_ring.passing_mode = 1;
    u_ring.passing_limit = 1;
    stream_traffic(20, 8, 6, 0, 0);

    // A host-domain register that the core reset must keep, and the core
    // term of the interrupt asserted by an access to an invalid window
    write_register(HOLD, 32'd100);
    write_register(INT_ENABLE, 32'h0000_0122);
    unmap(30);
    u_host.read_word(window_address(30), value);
    cycles(40);
    check(!lb_int_n, "lb_int_n not asserted before the core reset");

    // Reset in mid-traffic, with posted writes still in the node
    for (int index = 0; index < 4; index++) begin
      write_line(window_address(8) + 64 * (100 + index), 6, 100 + index);
    end
    u_ring.passing_loss_allowed = 1;
    u_ring.lenient = 1;
    u_ring.dut_takes = 0;
    far_retry = u_ring.retry_time;
    u_ring.retry_time = 100000;
    u_host.write_register(RESET_CTRL, 32'h1);
    asserted = $time;
    foreach (data[word]) data[word] = pattern(13, 0, word);
    u_ring.send_line_write(FAR_NODE, 32'h0000_6000, data);
    #100;

    // Ports while the core is held: idles with GO at 1 on the ring output,
    // the core term of lb_int_n at 0, host registers answered, every other
    // cycle refused
    start_hold(0, 1, 1);
    #300;
    read_register(HSTATUS, value);
    check(value[HSTATUS_CORE_IN_RESET] == 1, $sformatf("CORE_IN_RESET not set, HSTATUS %h", value));
    expect_register(HOLD, 32'd100, 32'hFFFF_FFFF, "HOLD during the core reset");
    read_register(ID, value);
    check(value == 32'hFFFF_FFFF, $sformatf("core register read during the core reset returned %h", value));
    u_host.write_word(window_address(9) + 64 * 202, 32'h2468_ACE0);
    read_register(HSTATUS, value);
    check(value[HSTATUS_REFUSED] == 1, $sformatf("cycles during the core reset not refused, HSTATUS %h", value));
    u_host.write_register(HSTATUS, 32'h7);
    wait ($time >= asserted + 2000);
    end_hold("core reset");

    // Release with a read and a write in the next cycles: refused while the
    // host side still sees the core in reset
    fork
      u_host.write_register(RESET_CTRL, 32'h0);
      begin
        @(negedge lclk);
        u_host.read_word(window_address(0), probe);
      end
      begin
        @(negedge lclk);
        @(negedge lclk);
        u_host.write_word(window_address(9) + 64 * 200, 32'h1234_5678);
      end
    join
    u_reference.core_reset();
    read_register(HSTATUS, status);
    check(probe == 32'hFFFF_FFFF, $sformatf("read at release returned %h", probe));
    check(status[HSTATUS_REFUSED] == 1, $sformatf("cycles at release not refused, HSTATUS %h", status));
    u_host.write_register(HSTATUS, 32'h7);

    // First cycle after CORE_IN_RESET reads 0: executed normally
    do u_host.read_register(HSTATUS, value); while (value[HSTATUS_CORE_IN_RESET]);
    read_register(CONTROL, value);
    check(value == 32'h0, $sformatf("CONTROL after the core reset %h", value));
    u_host.write_word(window_address(9) + 64 * 201, 32'h8765_4321);
    u_host.read_word(window_address(0), value);
    check(value == 32'hFFFF_FFFF, $sformatf("remote read with ENABLE at 0 returned %h", value));
    read_register(STATUS, value);
    check(value[STATUS_NO_TRANSLATION] == 1, $sformatf("STATUS %h after remote cycles with ENABLE at 0", value));
    read_register(HSTATUS, value);
    check(value[HSTATUS_REFUSED] == 0, $sformatf("cycle refused after CORE_IN_RESET read 0, HSTATUS %h", value));
    expect_register(RQ_COUNT, 0, 32'hFFFF_FFFF, "far packet taken during the core reset");
    expect_reset_values("after the core reset");
    write_register(HOLD, 32'd64);
    u_ring.lenient = 0;

    // Bring-up again with the first resync answering an older round, and a
    // remote read and write at once
    map_streams();
    u_ring.stale_next_resync = 1;
    fork
      enable_node(0, "reset_core");
      begin
        @(negedge lclk);
        while (u_ring.dut_takes == 0) @(negedge lclk);
        read_check(window_address(3) + 64 * 40, 1, "first read after enable");
        write_line(window_address(9) + 64 * 300, 7, 300);
      end
    join
    u_ring.retry_time = far_retry;
    stream_traffic(16, 9, 7, 0, 20);
    u_ring.passing_mode = 0;
    wait_until_quiet(8000, "reset_core drain");
    serve_queue();
    check(served_at(32'h0000_6000) == 1, $sformatf("far write sent during the core reset delivered %0d times",
                                                  served_at(32'h0000_6000)));

    check(u_ring.stale_resyncs == 1, "no resync answered an older notice");
    check(late_writes(FAR_NODE, 16'h0200, asserted + 600) == 0, "a write from before the core reset left after it");
    check(deliveries(FAR_NODE, {16'h0280, 16'(64 * 200)}) == 0, "write refused at release was delivered");
    check(deliveries(FAR_NODE, {16'h0280, 16'(64 * 202)}) == 0, "write refused during the core reset was delivered");
    check(deliveries(FAR_NODE, {16'h0280, 16'(64 * 201)}) == 0, "write with ENABLE at 0 was delivered");
    check(deliveries(FAR_NODE, {16'h0280, 16'(64 * 300)}) == 1, "first write after enable not delivered once");
    for (int index = 0; index < 16; index++) begin
      check(deliveries(FAR_NODE, {16'h0280, 16'(64 * index)}) == 1, "line after the reset not delivered once");
    end
    check_far_memory("reset_core", 16'h0200);

    data_before_resync();
    stale_resync_before_notice();
    check_far_memory("reset_core, peers out of step", 16'h0200);
    redelivery_after_core_reset();
    echo_after_piggyback();
  endtask

  // --------------------------------------------------------------------------
  // Response delivered again after a core reset
  // --------------------------------------------------------------------------

  // One line read through each tracker is answered, and the far node loses
  // every acknowledgement of the answers, so it still holds all four at the
  // core reset. It renumbers and resends them after its answer to the new
  // notice, which is held until a read after the reset has taken a tracker.
  // It took the node's notice, so it resends them with OLD.
  task automatic redelivery_after_core_reset();
    localparam int TRACKERS = 4;
    logic [31:0] old_line[TRACKERS];
    ring_packet  old_response[TRACKERS];
    logic [31:0] line;
    logic [31:0] first;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] stale;
    longint      released;
    int          far_retry;
    int          requests;
    int          tag;
    int          match;
    int          pending;
    int          waited;

    u_ring.passing_mode = 0;
    wait_until_quiet(8000, "before the reads ahead of the core reset");
    map(21, FAR_NODE, 16'h0B00, ENTRY_WRITABLE);
    far_retry = u_ring.retry_time;
    u_ring.retry_time = 100000;
    u_ring.discard_acks[2 * FAR_NODE + 1] = 1;
    for (int index = 0; index < TRACKERS; index++) begin
      old_line[index] = window_address(21) + 64 * (10 + index);
      read_check(old_line[index], 1, "read ahead of the core reset");
    end
    cycles(400);
    check(u_ring.held_count(FAR_NODE, 1) == TRACKERS,
          $sformatf("far node holds %0d unacknowledged responses at the core reset, expected %0d",
                    u_ring.held_count(FAR_NODE, 1), TRACKERS));
    for (int index = 0; index < TRACKERS; index++) begin
      old_response[index] = null;
      if (index < u_ring.held[2 * FAR_NODE + 1].size()) old_response[index] = u_ring.held[2 * FAR_NODE + 1][index];
    end

    // Core reset, then a read that waits for the far node's answer
    core_reset_cycle();
    u_reference.core_reset();
    u_ring.discard_acks[2 * FAR_NODE + 1] = 0;
    wait_core_ready("redelivery after a core reset");
    map_streams();
    map(21, FAR_NODE, 16'h0B00, ENTRY_WRITABLE);
    u_ring.hold_resync[FAR_NODE] = 1;
    u_ring.awaiting_notice[FAR_NODE] = 1;
    u_ring.awaiting_notice[OTHER_NODE] = 1;
    enable_only();
    waited = 0;
    while ((u_ring.held_resync[FAR_NODE] < 0 || u_ring.awaiting_notice[OTHER_NODE]) && waited < 20000) begin
      cycles(10);
      waited += 10;
    end
    check(u_ring.held_resync[FAR_NODE] >= 0, "redelivery: no reset notice to the far node");
    line = window_address(21) + 64 * 20;
    requests = u_ring.read_requests.size();
    u_host.read_word(line, first);

    // Resync, the four old responses again, then the new request's own
    released = u_ring.now();
    u_ring.release_resync(FAR_NODE);
    value = first;
    pending = 0;
    while (value == 32'hFFFF_FFFF && pending < 40) begin
      @(negedge lclk);
      u_host.read_word(line, value);
      pending++;
    end
    expected = u_reference.host_read(line);

    tag = -1;
    if (u_ring.read_requests.size() > requests) tag = u_ring.read_requests[requests].tag;
    match = -1;
    foreach (old_response[index]) begin
      if (old_response[index] != null && tag >= 0 &&
          u_ring.tracker_of(old_response[index].response_tag()) == u_ring.tracker_of(tag)) match = index;
    end
    check(match >= 0, $sformatf("redelivery: no response held for the tracker of tag %0d", tag));
    if (match >= 0) begin
      stale = u_reference.host_read(old_line[match]);
      $display("reset_core: request tag %0d after the core reset, tag %0d from before it delivered again, answered %h then %h after %0d pending",
               tag, old_response[match].response_tag(), first, value, pending);
      check(first !== stale && value !== stale,
            $sformatf("read %h after a core reset returned %h, the data of line %h read before it (tag %0d)", line,
                      first === stale ? first : value, old_line[match], old_response[match].response_tag()));
    end
    check(value === expected, $sformatf("read %h after a core reset returned %h after %0d pending answers, expected %h",
                                        line, value, pending, expected));

    // Every tracker serves again
    u_ring.retry_time = far_retry;
    wait_until_quiet(8000, "after the redelivery");
    check(u_ring.held_count(FAR_NODE, 1) == 0, "responses delivered again were not acknowledged");
    foreach (old_response[index]) begin
      check(old_response[index] != null && old_response[index].sent_time >= released,
            $sformatf("response %0d held at the core reset was not sent again after the resync", index));
    end
    if (match >= 0 && tag >= 0) begin
      check(old_response[match].sent_time < u_ring.read_requests[requests].answer.first_sent_time,
            $sformatf("redelivery: old response of tag %0d sent at %0d, not ahead of the new answer at %0d",
                      old_response[match].response_tag(), old_response[match].sent_time,
                      u_ring.read_requests[requests].answer.first_sent_time));
    end
    for (int index = 0; index < 2 * TRACKERS; index++) begin
      read_check(window_address(21) + 64 * (30 + index), 1, "read after the redelivery");
    end
    read_check(old_line[0], 1, "line read before the core reset");
    read_check(window_address(2) + 64 * 60, 16, "stream read after the redelivery");
    wait_until_quiet(8000, "after the reads behind the redelivery");
    check_far_memory("reset_core, redelivery", 16'h0200);
  endtask

  task automatic run_reset_rin();
    logic [31:0] value;
    logic [31:0] probe;
    logic [31:0] data[16];
    int          downs;
    int          notices;
    int          injected;
    longint      asserted;
    longint      released;
    longint      own_arrival;
    longint      first_clear;
    realtime     answer_latency;
    realtime     restarted;
    realtime     bound;
    realtime     answer_edge;
    int          held_reads;
    int          clears;

    power_on();
    map_streams();
    write_register(RETRY_TIME, 32'd800);
    enable_node(0, "reset_rin");
    u_ring.passing_mode = 1;
    u_ring.passing_limit = 1;
    stream_traffic(20, 8, 8, 0, 0);

    // Dense input so that a packet is on the link when the reset ends
    u_ring.passing_loss_allowed = 1;
    u_ring.passing_mode = 2;
    u_ring.obey_go = 0;
    write_line(window_address(8) + 64 * 40, 8, 40);
    notices = u_ring.notices;
    u_host.write_register(RESET_CTRL, 32'h2);
    asserted = $time;
    injected = u_ring.passing_injected;
    foreach (data[word]) data[word] = pattern(14, 0, word);
    u_ring.send_line_write(FAR_NODE, 32'h0000_7000, data);
    #400;
    read_register(HSTATUS, value);
    check(value[HSTATUS_RIN_IN_RESET] == 1, $sformatf("RIN_IN_RESET not set, HSTATUS %h", value));

    // Local bus unchanged, own packets continue, nothing passes, and the far
    // packet is dropped
    expect_register(ID, ID_VALUE, 32'hFFFF_FFFF, "ID during the ring input reset");
    read_register(STATUS, value);
    check(value[STATUS_LINK_DOWN] == 1, $sformatf("STATUS %h without LINK_DOWN during the ring input reset", value));
    write_line(window_address(9), 15, 0);
    wait ($time >= asserted + 4000);
    expect_register(RQ_COUNT, 0, 32'hFFFF_FFFF, "far packet taken during the ring input reset");
    read_register(HSTATUS, value);
    check(value[HSTATUS_REFUSED] == 0 && value[HSTATUS_RIN_IN_RESET] == 1,
          $sformatf("HSTATUS %h late in the ring input reset", value));
    released = $time;
    check(passing_between(asserted + 2000, released) == 0,
          $sformatf("%0d passing packets left while the ring input was in reset", passing_between(asserted + 2000,
                                                                                                 released)));
    $display("reset_rin: reset %0d to %0d ns, passing packets %0d out before it, %0d out and %0d in during it",
             asserted, released, passing_between(asserted - 4000, asserted), passing_between(asserted, released),
             u_ring.passing_injected - injected);
    own_arrival = -1;
    foreach (u_ring.writes[index]) begin
      if (u_ring.writes[index].node == FAR_NODE && u_ring.writes[index].address == {16'h0280, 16'h0000} &&
          own_arrival < 0) own_arrival = u_ring.writes[index].arrival;
    end
    check(own_arrival >= 0 && own_arrival < released,
          $sformatf("own line written during the ring input reset not sent before release (arrival %0d)", own_arrival));

    // Release with a far packet due on the link at once
    foreach (data[word]) data[word] = pattern(14, 1, word);
    fork
      u_host.write_register(RESET_CTRL, 32'h0);
      begin
        @(negedge lclk);
        u_ring.send_line_write(FAR_NODE, 32'h0000_7040, data);
      end
      begin
        @(negedge lclk);
        u_host.read_word(window_address(2) + 64 * 30, probe);
      end
      begin
        @(negedge lclk);
        @(negedge lclk);
        write_line(window_address(8) + 64 * 41, 8, 41);
      end
    join
    u_ring.passing_mode = 1;
    u_ring.obey_go = 1;
    check(probe == 32'hFFFF_FFFF || probe == u_reference.host_read(window_address(2) + 64 * 30),
          $sformatf("read at ring input release returned %h", probe));
    read_check(window_address(2) + 64 * 30, 16, "read after ring input release");

    stream_traffic(16, 8, 8, 42, 40);
    u_ring.passing_mode = 0;
    wait_until_quiet(12000, "reset_rin drain");

    read_register(LINK_DOWN_COUNT, value);
    check(value >= 1, $sformatf("LINK_DOWN_COUNT %0d after a ring input reset", value));
    read_register(STATUS, value);
    check(value[STATUS_LINK_DOWN] == 1, $sformatf("STATUS %h without LINK_DOWN", value));
    for (int index = 0; index < 74; index++) begin
      check(deliveries(FAR_NODE, {16'h0200, 16'(64 * index)}) == 1,
            $sformatf("line %0d not delivered exactly once", index));
    end
    check(deliveries(FAR_NODE, {16'h0280, 16'h0000}) == 1,
          "line written during the ring input reset not delivered once");
    check_far_memory("reset_rin");

    // Sequence state kept: no reset notice, and both far packets taken once
    serve_queue();
    check(u_ring.notices == notices, $sformatf("%0d reset notices after a ring input reset", u_ring.notices - notices));
    check(served_at(32'h0000_7000) == 1 && served_at(32'h0000_7040) == 1,
          $sformatf("far writes around the ring input reset delivered %0d and %0d times", served_at(32'h0000_7000),
                    served_at(32'h0000_7040)));

    // Upstream clock lost for 40 cycles inside a far packet
    read_register(LINK_DOWN_COUNT, downs);
    read_register(CRC_COUNT, probe);
    write_register(STATUS, 32'h7FF);
    foreach (data[word]) data[word] = pattern(14, 2, word);
    u_ring.send_line_write(FAR_NODE, 32'h0000_7080, data);
    @(posedge rin_clk iff rin_flag);
    repeat (8) @(posedge rin_clk);
    rin_clock_held = 1;
    #400;
    rin_clock_held = 0;
    wait_until_quiet(12000, "ring input clock loss");
    read_register(STATUS, value);
    check(value[STATUS_LINK_DOWN] == 1, $sformatf("STATUS %h without LINK_DOWN after the ring input clock loss", value));
    expect_register(LINK_DOWN_COUNT, downs + 1, 32'hFFFF_FFFF, "LINK_DOWN_COUNT after the ring input clock loss");
    read_register(CRC_COUNT, value);
    check(value - probe <= 1, $sformatf("CRC_COUNT rose by %0d for one packet cut by the ring input clock loss",
                                        value - probe));
    serve_queue();
    check(served_at(32'h0000_7080) == 1,
          $sformatf("far write cut by the ring input clock loss delivered %0d times", served_at(32'h0000_7080)));
    check_far_memory("ring input clock loss");

    // Upstream clock lost once the idle after a far packet is written
    wait_until_quiet(12000, "ring input idle before clock loss after a packet");
    read_register(LINK_DOWN_COUNT, downs);
    read_register(CRC_COUNT, probe);
    write_register(STATUS, 32'h7FF);
    foreach (data[word]) data[word] = pattern(14, 4, word);
    u_ring.send_line_write(FAR_NODE, 32'h0000_7100, data);
    @(posedge rin_clk iff rin_flag);
    @(negedge rin_flag);
    repeat (2) @(posedge rin_clk);
    rin_clock_held = 1;
    #400;
    rin_clock_held = 0;
    wait_until_quiet(12000, "ring input clock loss after a packet");
    read_register(STATUS, value);
    check(value[STATUS_LINK_DOWN] == 1,
          $sformatf("STATUS %h without LINK_DOWN after the ring input clock loss after a packet", value));
    expect_register(LINK_DOWN_COUNT, downs + 1, 32'hFFFF_FFFF,
                    "LINK_DOWN_COUNT after the ring input clock loss after a packet");
    expect_register(CRC_COUNT, probe, 32'hFFFF_FFFF, "CRC_COUNT after the ring input clock loss after a packet");
    serve_queue();
    check(served_at(32'h0000_7100) == 1,
          $sformatf("far write before the clock loss after a packet delivered %0d times", served_at(32'h0000_7100)));

    // Upstream clock lost for 40 cycles between packets
    wait_until_quiet(12000, "ring input idle before clock loss");
    read_register(LINK_DOWN_COUNT, downs);
    read_register(CRC_COUNT, probe);
    write_register(STATUS, 32'h7FF);
    read_register(STATUS, value);
    check(value[STATUS_LINK_DOWN] == 0, $sformatf("STATUS %h with LINK_DOWN before the idle clock loss", value));
    @(posedge rin_clk iff u_ring.quiet && !rin_flag);
    repeat (8) @(posedge rin_clk iff !rin_flag);
    rin_clock_held = 1;
    #400;
    rin_clock_held = 0;

    foreach (data[word]) data[word] = pattern(14, 3, word);
    u_ring.send_line_write(FAR_NODE, 32'h0000_70C0, data);
    write_line(window_address(9) + 64, 15, 1);
    wait_until_quiet(12000, "ring input idle clock loss");
    read_register(STATUS, value);
    check(value[STATUS_LINK_DOWN] == 1,
          $sformatf("STATUS %h without LINK_DOWN after the ring input clock loss between packets", value));
    expect_register(LINK_DOWN_COUNT, downs + 1, 32'hFFFF_FFFF,
                    "LINK_DOWN_COUNT after the ring input clock loss between packets");
    expect_register(CRC_COUNT, probe, 32'hFFFF_FFFF, "CRC_COUNT after the ring input clock loss between packets");

    serve_queue();
    check(served_at(32'h0000_70C0) == 1,
          $sformatf("far write after the idle clock loss delivered %0d times", served_at(32'h0000_70C0)));
    foreach (data[word]) begin
      check(host_memory_read(32'h0000_70C0 + 4 * word) == data[word],
            $sformatf("host word %h holds %h after the idle clock loss, expected %h", 32'h0000_70C0 + 4 * word,
                      host_memory_read(32'h0000_70C0 + 4 * word), data[word]));
    end
    check(deliveries(FAR_NODE, {16'h0280, 16'h0040}) == 1,
          $sformatf("line written after the idle clock loss delivered %0d times",
                    deliveries(FAR_NODE, {16'h0280, 16'h0040})));
    check_far_memory("ring input idle clock loss");

    // Ring input reset pulsed with its clock stopped, restarted at four
    // points of the lclk period
    wait_until_quiet(12000, "ring input idle before a reset with the clock stopped");
    read_register(LINK_DOWN_COUNT, downs);
    read_register(HSTATUS, value);
    answer_latency = ready_fall_time - address_time;
    for (int phase = 0; phase < 4; phase++) begin
      write_register(STATUS, 32'h7FF);
      @(posedge rin_clk iff u_ring.quiet && !rin_flag);
      @(negedge rin_clk);
      rin_clock_held = 1;
      write_register(RESET_CTRL, 32'h2);
      write_register(RESET_CTRL, 32'h0);

      // The data phase ends at the next rising lclk edge at the latest
      released = $time + longint'(lclk_period / 2.0);
      expect_register(RESET_CTRL, 0, 32'hFFFF_FFFF, "RESET_CTRL after the reset pulse with rin_clk stopped");
      held_reads = 0;
      clears = 0;
      first_clear = -1;
      while ($time < released + 2000) begin
        read_register(HSTATUS, value);
        held_reads++;
        if (!value[HSTATUS_RIN_IN_RESET]) begin
          clears++;
          if (first_clear < 0) first_clear = $time - released;
        end
      end
      check(clears == 0,
            $sformatf("RIN_IN_RESET read 0 in %0d of %0d reads with rin_clk stopped, first %0d ns after the request ended",
                      clears, held_reads, first_clear));
      read_register(STATUS, value);
      check(value[STATUS_LINK_DOWN] == 1, $sformatf("STATUS %h without LINK_DOWN while rin_clk is stopped", value));

      // The clock stops low, so its first edge after the restart rises. The
      // read is placed so that the chip answers it at the first lclk edge at
      // or after the bound of three periods of each clock.
      @(posedge lclk);
      #(1.0 + phase * rin_period / 2.0);
      rin_clock_held = 0;
      @(posedge rin_clk);
      restarted = $realtime;
      bound = restarted + 3.0 * rin_period + 3.0 * lclk_period;
      answer_edge = lclk_rise_time + lclk_period * $ceil((bound - lclk_rise_time) / lclk_period - 1.0e-6);
      check(answer_edge - answer_latency - lclk_period / 2.0 > $realtime,
            $sformatf("an HSTATUS read takes %0.1f ns to its answer, too long to be answered at %0.1f ns",
                      answer_latency, answer_edge));
      wait ($realtime >= answer_edge - answer_latency - lclk_period / 2.0 + 0.5);
      read_register(HSTATUS, value);
      $display("reset_rin: phase %0d, %0d HSTATUS reads with rin_clk stopped, restart at %0.1f ns, bound %0.1f ns, read answered at %0.1f ns",
               phase, held_reads, restarted, bound, ready_fall_time);
      check(ready_fall_time > answer_edge - 0.01 && ready_fall_time < answer_edge + 0.01,
            $sformatf("HSTATUS read answered at %0.1f ns, not at the first lclk edge %0.1f ns after the bound",
                      ready_fall_time, answer_edge));
      check(value[HSTATUS_RIN_IN_RESET] == 0,
            $sformatf("HSTATUS %h with RIN_IN_RESET in a read answered %0.1f ns after rin_clk restarted, bound %0.1f ns",
                      value, ready_fall_time - restarted, bound - restarted));
    end

    // Ring input back in service
    foreach (data[word]) data[word] = pattern(14, 5, word);
    u_ring.send_line_write(FAR_NODE, 32'h0000_7140, data);
    wait_until_quiet(12000, "ring input after a reset with the clock stopped");
    read_register(STATUS, value);
    check(value[STATUS_LINK_DOWN] == 1,
          $sformatf("STATUS %h without LINK_DOWN after a reset with rin_clk stopped", value));
    read_register(LINK_DOWN_COUNT, value);
    check(value > downs, $sformatf("LINK_DOWN_COUNT %0d after a reset with rin_clk stopped, %0d before", value,
                                   downs));
    read_register(LINK_DOWN_COUNT, downs);
    write_register(STATUS, 32'h7FF);
    cycles(1000);
    read_register(STATUS, value);
    check(value[STATUS_LINK_DOWN] == 0,
          $sformatf("STATUS %h with LINK_DOWN on an idle ring after a reset with rin_clk stopped", value));
    expect_register(LINK_DOWN_COUNT, downs, 32'hFFFF_FFFF,
                    "LINK_DOWN_COUNT on an idle ring after a reset with rin_clk stopped");
    serve_queue();
    check(served_at(32'h0000_7140) == 1,
          $sformatf("far write after a reset with rin_clk stopped delivered %0d times", served_at(32'h0000_7140)));
    foreach (data[word]) begin
      check(host_memory_read(32'h0000_7140 + 4 * word) == data[word],
            $sformatf("host word %h holds %h after a reset with rin_clk stopped, expected %h",
                      32'h0000_7140 + 4 * word, host_memory_read(32'h0000_7140 + 4 * word), data[word]));
    end
    check_far_memory("ring input reset with rin_clk stopped");
    retry_store_restarts();
  endtask

  task automatic run_reset_chip();
    logic [31:0] value;
    logic [31:0] probe;
    logic [31:0] data[16];
    logic [3:0]  instruction;
    logic [63:0] captured;
    logic [8:0]  done;
    logic [8:0]  failed;
    int          notices;
    int          completed;
    int          ignored;
    int          far_retry;
    longint      asserted;

    power_on();
    map_streams();
    enable_node(0, "reset_chip");
    u_ring.passing_mode = 1;
    u_ring.passing_limit = 1;
    stream_traffic(20, 8, 9, 0, 0);
    for (int index = 0; index < 4; index++) begin
      write_line(window_address(8) + 64 * (100 + index), 9, 100 + index);
    end

    // State that the chip reset must clear: TAP on BYPASS, host registers
    // changed and the interrupt asserted by an access to an invalid window
    u_tap.reset();
    u_tap.scan_ir(4'hF, instruction);
    write_register(HOLD, 32'd100);
    write_register(HINT_ENABLE, 32'h4);
    write_register(INT_ENABLE, 32'h0000_0122);
    unmap(30);
    u_host.read_word(window_address(30), value);
    cycles(40);
    check(!lb_int_n, "lb_int_n not asserted before the chip reset");

    // Chip reset in mid-traffic, in the fifth phase of a write burst; the
    // far nodes keep their state
    u_ring.passing_loss_allowed = 1;
    u_ring.lenient = 1;
    u_ring.dut_takes = 0;
    far_retry = u_ring.retry_time;
    u_ring.retry_time = 100000;
    foreach (data[word]) data[word] = pattern(12, 210, word);
    fork
      u_host.probe(window_address(9) + 64 * 210, 1, 16, data, 8, completed);
      begin
        wait (u_host.current != null && u_host.phase == 4);
        @(negedge clk);
        rst_n = 0;
        asserted = $time;
        u_host.monitor = 0;
      end
    join
    check(completed >= 4 && completed < 16, $sformatf("%0d of 16 write phases around the chip reset",
                                                      completed));

    // Every port held: bus cycles, a TAP scan and a far packet go unanswered
    start_hold(1, 1, 1);
    fork
      begin
        u_host.probe(REGISTER_WINDOW | HSTATUS, 0, 1, data, 8, ignored);
        check(ignored == 0, "register read answered while rst_n was low");
      end
      begin
        u_tap.scan_ir(4'h2, instruction);
        u_tap.scan_dr(10, 64'h1FF, captured);
      end
      begin
        foreach (data[word]) data[word] = pattern(11, 1, word);
        u_ring.send_line_write(FAR_NODE, 32'h0000_5000, data);
        #3000;
      end
    join
    end_hold("rst_n low");
    rst_n = 1;
    u_reference.chip_reset();

    // Address phase at the fourth rising edge of lclk after release
    repeat (3) @(posedge lclk);
    u_host.monitor = 1;
    fork
      u_host.read_word(window_address(0), probe);
      begin
        @(negedge lclk);
        u_host.write_word(window_address(9) + 64 * 200, 32'h1357_9BDF);
      end
    join
    check(probe == 32'hFFFF_FFFF, $sformatf("read after chip reset returned %h", probe));
    read_register(HSTATUS, value);
    check(value[HSTATUS_REFUSED] == 1 || !value[HSTATUS_CORE_IN_RESET],
          $sformatf("HSTATUS %h after the first cycles", value));
    u_host.write_register(HSTATUS, 32'h7);
    wait_core_ready("reset_chip");
    expect_reset_values("after the chip reset");
    expect_register(RQ_COUNT, 0, 32'hFFFF_FFFF, "far packet taken while rst_n was low");
    u_ring.lenient = 0;

    // First TAP scan: IDCODE, and no controller started by the scan in reset
    expect_idcode("first TAP scan after the chip reset");
    bist_status(done, failed);
    check(done == 9'h000 && failed == 9'h000, $sformatf("BIST done %b fail %b after a scan in reset", done, failed));
    u_tap.scan_ir(4'h2, instruction);
    u_tap.scan_dr(10, 64'h0, captured);
    check(captured[9] == 0, "a BIST controller runs after a scan in reset");

    // Bring-up with the first notice lost on the ring
    map_streams();
    write_register(RETRY_TIME, 32'd600);
    u_ring.drop_next_notice = 1;
    notices = u_ring.notices;
    fork
      enable_node(0, "reset_chip");
      begin
        @(negedge lclk);
        while (u_ring.dut_takes == 0) @(negedge lclk);
        read_check(window_address(4) + 64 * 50, 1, "first read after the chip reset");
        write_line(window_address(9) + 64 * 300, 10, 300);
      end
    join
    check(u_ring.dropped_notices == 1, "first reset notice was not seen");
    u_ring.retry_time = far_retry;

    // First packet from the far node after the handshake
    foreach (data[word]) data[word] = pattern(11, 0, word);
    u_ring.send_line_write(FAR_NODE, 32'h0000_4000, data);
    stream_traffic(16, 9, 10, 0, 20);
    u_ring.passing_mode = 0;
    wait_until_quiet(8000, "reset_chip drain");
    serve_queue();

    check(deliveries(FAR_NODE, {16'h0280, 16'(64 * 200)}) == 0, "write ignored after chip reset was delivered");
    check(deliveries(FAR_NODE, {16'h0280, 16'(64 * 210)}) == 0, "write burst cut by the chip reset was delivered");
    check(deliveries(FAR_NODE, {16'h0280, 16'(64 * 300)}) == 1, "first write after the chip reset not delivered once");
    for (int index = 0; index < 16; index++) begin
      check(deliveries(FAR_NODE, {16'h0280, 16'(64 * index)}) == 1, "line after the chip reset not delivered once");
    end
    check(late_writes(FAR_NODE, 16'h0200, asserted + 600) == 0,
          "a write from before the chip reset left after it");

    // The far write sent while rst_n was low is resent after the handshake
    check(entries_served == 2, $sformatf("%0d receive-queue entries for two remote writes", entries_served));
    check(served_at(32'h0000_4000) == 1 && served_at(32'h0000_5000) == 1,
          $sformatf("remote writes after the chip reset delivered %0d and %0d times", served_at(32'h0000_4000),
                    served_at(32'h0000_5000)));
    foreach (served_entries[index]) begin
      if (served_entries[index].address == 32'h0000_4000) begin
        check(served_entries[index].data[5] == pattern(11, 0, 5), "remote write after the chip reset delivered wrong");
      end
      if (served_entries[index].address == 32'h0000_5000) begin
        check(served_entries[index].data[5] == pattern(11, 1, 5), "remote write sent in reset delivered wrong");
      end
    end
    expect_register(STATUS, 0, 32'h0000_0006, "reset_chip STATUS");
    check_far_memory("reset_chip", 16'h0200);

    // A second chip reset: an address phase sampled at the third rising
    // edge of lclk after release is earlier than the fourth, so ignored
    u_ring.dut_takes = 0;
    @(negedge clk);
    rst_n = 0;
    u_host.monitor = 0;
    #1000;
    rst_n = 1;
    u_reference.chip_reset();
    repeat (2) @(posedge lclk);
    u_host.probe(REGISTER_WINDOW | HOLD, 0, 1, data, 8, ignored);
    check(ignored == 0, "address phase sampled at the third rising lclk edge after release was answered");
    u_host.monitor = 1;
    wait_core_ready("second chip reset");
    expect_register(HSTATUS, 0, 32'h0000_0007, "HSTATUS after an ignored cycle");
    reserved_commands();
    broadcast_forwarded();
  endtask

  // --------------------------------------------------------------------------
  // Ordering
  // --------------------------------------------------------------------------

  // Packets that reached a line, with the command and mask of each
  task automatic expect_packets(input int node, input logic [31:0] line_address, input int count,
                                input int command, input logic [63:0] mask, input string what);
    int found;
    found = 0;
    foreach (u_ring.writes[index]) begin
      if (u_ring.writes[index].node == node && u_ring.writes[index].address == line_address) begin
        found++;
        check(u_ring.writes[index].command == command,
              $sformatf("%s: %s where %s was due", what, command_name(u_ring.writes[index].command),
                        command_name(command)));
        if (count == 1) check(u_ring.writes[index].mask == mask,
                              $sformatf("%s: mask %h, expected %h", what, u_ring.writes[index].mask, mask));
      end
    end
    check(found == count, $sformatf("%s: %0d packets, expected %0d", what, found, count));
  endtask

  task automatic run_ordering();
    logic [31:0] data[16];
    logic [3:0]  enables[16];
    logic [31:0] base;
    logic [31:0] value;
    int          mark;

    power_on();
    map_streams();
    map(10, FAR_NODE, 16'h0300, ENTRY_GATHER | ENTRY_WRITABLE | ENTRY_PREFETCH);
    map(11, FAR_NODE, 16'h0310, ENTRY_WRITABLE);
    map(12, FAR_NODE, 16'h0400, ENTRY_WRITABLE);
    map(18, FAR_NODE, 16'h0410, ENTRY_WRITABLE);
    map(13, FAR_NODE, 16'h0600, ENTRY_GATHER | ENTRY_WRITABLE | ENTRY_PREFETCH);
    enable_node(0, "ordering");

    // O1: word, byte and half line, gathered and not
    for (int gather = 1; gather >= 0; gather--) begin
      base = window_address(gather ? 10 : 11);
      write_bytes(base + 12, 32'hB00D_0001, 4'hF);
      write_bytes(base + 64 + 4, 32'h0000_CC00, 4'b0010);
      foreach (data[word]) begin
        data[word] = pattern(12, 2, word);
        enables[word] = 4'hF;
      end
      for (int word = 0; word < 8; word++) void'(u_reference.host_write(base + 128 + 4 * word, data[word], 4'hF));
      u_host.write_burst(base + 128, 8, data, enables);
      write_line(base + 192, 12, 3);
      cycles(400);
    end
    wait_until_quiet(4000, "partial writes");
    expect_packets(FAR_NODE, {16'h0300, 16'h0000}, 1, MASKED_WRITE, 64'h0000_0000_0000_F000, "gathered word");
    expect_packets(FAR_NODE, {16'h0300, 16'h0040}, 1, MASKED_WRITE, 64'h0000_0000_0000_0020, "gathered byte");
    expect_packets(FAR_NODE, {16'h0300, 16'h0080}, 1, MASKED_WRITE, 64'h0000_0000_FFFF_FFFF, "gathered half line");
    expect_packets(FAR_NODE, {16'h0300, 16'h00C0}, 1, LINE_WRITE, 64'hFFFF_FFFF_FFFF_FFFF, "gathered line");
    expect_packets(FAR_NODE, {16'h0310, 16'h0000}, 1, MASKED_WRITE, 64'h0000_0000_0000_F000, "single word");
    expect_packets(FAR_NODE, {16'h0310, 16'h0040}, 1, MASKED_WRITE, 64'h0000_0000_0000_0020, "single byte");
    expect_packets(FAR_NODE, {16'h0310, 16'h0080}, 8, MASKED_WRITE, 64'h0, "half line word by word");
    expect_packets(FAR_NODE, {16'h0310, 16'h00C0}, 16, MASKED_WRITE, 64'h0, "line word by word");
    check_far_memory("partial writes");

    // Read of a line with a gathered write pending returns the write
    write_bytes(window_address(10) + 256 + 20, 32'hFEED_0005, 4'hF);
    read_check(window_address(10) + 256 + 20, 1, "read behind a gathered write");

    // O5: remap under a stalled transmitter. With the input densely packed
    // and GO ignored upstream, the first packet that the node inserts leaves
    // a backlog in its bypass FIFO that never drains, so nothing more leaves.
    u_ring.passing_mode = 2;
    u_ring.obey_go = 0;
    cycles(200);
    write_bytes(window_address(18), 32'h0410_0000, 4'hF);
    cycles(300);
    mark = u_ring.writes.size();
    for (int index = 0; index < 3; index++) write_bytes(window_address(12) + 64 * index, 32'h0500_0000 + index, 4'hF);
    map(12, OTHER_NODE, 16'h0500, ENTRY_WRITABLE);
    for (int index = 0; index < 3; index++) write_bytes(window_address(12) + 64 * index, 32'h0501_0000 + index, 4'hF);
    cycles(300);
    check(u_ring.writes.size() == mark, "transmitter was not stalled during the remap");
    u_ring.passing_mode = 0;
    u_ring.obey_go = 1;
    wait_until_quiet(6000, "remap");
    for (int index = 0; index < 3; index++) begin
      expect_packets(FAR_NODE, {16'h0400, 16'(64 * index)}, 1, MASKED_WRITE, 64'h0000_0000_0000_000F,
                     "write before the remap");
      expect_packets(OTHER_NODE, {16'h0500, 16'(64 * index)}, 1, MASKED_WRITE, 64'h0000_0000_0000_000F,
                     "write after the remap");
    end

    // O3 and two writes to a line whose fill is pending
    for (int writes = 1; writes <= 2; writes++) begin
      base = window_address(13) + 64 * 8 * writes;
      u_ring.delay_enable = 1;
      u_ring.delay_address = {16'h0600, base[15:0]};
      u_ring.delay_time = 700;
      u_host.read_word(base + 8, value);
      check(value == 32'hFFFF_FFFF || value == u_reference.host_read(base + 8),
            $sformatf("read of a delayed line returned %h", value));
      for (int word = 0; word < writes; word++) write_bytes(base + 4 * word, 32'hD15C_A000 + word, 4'hF);
      read_check(base, 16, $sformatf("line after %0d writes during its fill", writes), 60);
    end
    wait_until_quiet(6000, "ordering drain");
    check_far_memory("ordering");
    expect_counters_clean("ordering");
    strict_read_ordering();
    strict_read_other_node();
    strict_read_behind_resend();
    strict_on_gather_line();
  endtask

  // --------------------------------------------------------------------------
  // Polling
  // --------------------------------------------------------------------------

  task automatic far_host_write(input int node, input logic [31:0] remote, input logic [31:0] value);
    u_ring.memory_write(node, remote, value, 4'hF);
    u_reference.memory_write(node, remote, value, 4'hF);
  endtask

  task automatic run_polling();
    logic [31:0] local_address;
    logic [31:0] value;
    logic [31:0] pending;
    int          order[16];
    int          go_mark;

    power_on();
    map_streams();
    map(14, FAR_NODE, 16'h0700, ENTRY_PREFETCH | ENTRY_WRITABLE);
    map(15, FAR_NODE, 16'h0780, ENTRY_WRITABLE);
    enable_node(0, "polling");

    // A read answered pending, and its line arriving later
    local_address = window_address(14) + 64 * 40;
    u_ring.delay_enable = 1;
    u_ring.delay_address = {16'h0700, 16'(64 * 40)};
    u_ring.delay_time = 700;
    write_register(STATUS, 32'h3FF);
    u_host.read_word(local_address, value);
    check(value == 32'hFFFF_FFFF, $sformatf("read of a delayed line returned %h", value));
    pending = (32'd1 << STATUS_LINE_PENDING) | (32'd1 << STATUS_LINE_ARRIVED);
    expect_register(STATUS, 32'd1 << STATUS_LINE_PENDING, pending, "STATUS after a pending answer");
    cycles(1000);
    expect_register(STATUS, pending, pending, "STATUS after the pending line arrived");
    write_register(STATUS, pending);
    expect_register(STATUS, 32'h0, pending, "STATUS after clearing LINE_PENDING and LINE_ARRIVED");
    read_check(local_address, 16, "line that arrived after a pending answer");

    // A flag polled in a held line
    local_address = window_address(14) + 64 * 4;
    read_check(local_address, 1, "first poll");
    for (int round = 0; round < 4; round++) begin
      far_host_write(FAR_NODE, {16'h0700, 16'(64 * 4)}, 32'h0F1A_0000 + round);
      cycles(50);
      read_check(local_address, 1, $sformatf("poll %0d", round));
    end

    // Two streams on one line: ascending and descending, each word once
    for (int index = 0; index < 8; index++) begin
      order[2 * index] = index;
      order[2 * index + 1] = 15 - index;
    end
    local_address = window_address(14) + 64 * 16;
    foreach (order[index]) read_check(local_address + 4 * order[index], 1, "two streams on one line");
    far_host_write(FAR_NODE, {16'h0700, 16'(64 * 16 + 12)}, 32'h0F1B_0003);
    read_check(local_address + 12, 1, "repeated read on a shared line");

    // Window without prefetch: the line goes once its read is answered
    local_address = window_address(15) + 64 * 2;
    read_check(local_address, 1, "read without prefetch");
    far_host_write(FAR_NODE, {16'h0780, 16'(64 * 2 + 4)}, 32'h0F1C_0001);
    read_check(local_address + 4, 1, "next word without prefetch");

    write_against_response();
    expect_register(LINK_DOWN_COUNT, 0, 32'hFFFF_FFFF, "link-down with a slower upstream clock");

    // GO at 0 from upstream leaves in every idle, the ones that the elastic
    // buffer inserts for the slower clock included
    u_ring.force_go_low = 1;
    cycles(100);
    go_mark = u_ring.go_high_idles;
    cycles(4000);
    check(u_ring.go_high_idles == go_mark, $sformatf("%0d idles with GO at 1 while every idle upstream had GO at 0",
                                                     u_ring.go_high_idles - go_mark));
    u_ring.force_go_low = 0;
    register_sweep();
    read_timeout();

    // Streams keep working around the polls
    stream_traffic(16, 8, 13, 0, 0);
    wait_until_quiet(6000, "polling drain");
    check_far_memory("polling");
    expect_counters_clean("polling");
    expect_register(LINK_DOWN_COUNT, 0, 32'hFFFF_FFFF, "link-down with a slower upstream clock, after the sweep");
    read_engine_polling();
  endtask

  // --------------------------------------------------------------------------
  // Link errors
  // --------------------------------------------------------------------------

  task automatic run_errors();
    logic [31:0] value;
    int          mark;
    int          retries;
    ring_packet  probe;
    logic [31:0] data[16];

    power_on();
    map_streams();
    map(16, ABSENT_NODE, 16'h0900, ENTRY_WRITABLE);
    map(19, FAR_NODE, 16'h0A00, ENTRY_WRITABLE);
    write_register(RETRY_TIME, 32'd500);
    write_register(RETRY_LIMIT, 32'd3);
    u_ring.dut_scrub = 1;
    u_ring.retry_time = 600;
    enable_node(1, "errors");

    // CRC error on a read response: one retry echo for its number
    mark = u_ring.received[ECHO_RETRY1];
    u_ring.corrupt_next_response = 1;
    stream_traffic(8, 8, 14, 0, 0);
    wait_until_quiet(6000, "CRC error on a response");
    check(u_ring.received[ECHO_RETRY1] - mark == 1, $sformatf("%0d retry echoes for one corrupted response",
                                                              u_ring.received[ECHO_RETRY1] - mark));
    check(u_ring.last_retry_number == u_ring.corrupted_number,
          $sformatf("retry echo carries %0d for corrupted response %0d", u_ring.last_retry_number,
                    u_ring.corrupted_number));
    read_register(CRC_COUNT, value);
    check(value == 1, $sformatf("CRC_COUNT %0d after one corrupted response", value));
    read_register(STATUS, value);
    check(value[STATUS_CRC_ERROR], "STATUS.CRC_ERROR not set");
    write_register(STATUS, 32'hFF);
    write_register(CRC_COUNT, 0);

    // CRC error on the echo that ends a burst of writes
    mark = u_ring.duplicates;
    u_ring.corrupt_next_ack_echo = 1;
    for (int index = 0; index < 4; index++) write_line(window_address(8) + 64 * (20 + index), 14, 20 + index);
    wait_for_duplicate(mark, 4000);
    wait_until_quiet(8000, "CRC error on the last echo");
    check(u_ring.corrupt_next_ack_echo == 0, "no echo was sent for the burst");
    check(u_ring.duplicates > mark, "burst was not resent after its echo was lost");
    read_register(RETRY_COUNT, retries);
    check(retries >= 1, "RETRY_COUNT unchanged after a lost echo");

    // Echo lost on the ring, both ways
    mark = u_ring.duplicates;
    u_ring.lose_next_ack_echo = 1;
    for (int index = 0; index < 4; index++) write_line(window_address(8) + 64 * (30 + index), 14, 30 + index);
    wait_for_duplicate(mark, 4000);
    wait_until_quiet(8000, "lost echo");
    check(u_ring.duplicates > mark, "writes were not resent after their echo was lost");
    u_ring.ignore_next_dut_ack = 1;
    read_check(window_address(5) + 64 * 20, 16, "read before a lost echo");
    wait_until_quiet(8000, "lost echo from the node");

    // Gap: a lost response draws one retry echo
    mark = u_ring.received[ECHO_RETRY1];
    u_ring.lose_next_response = 1;
    read_check(window_address(6) + 64 * 20, 16, "read across a lost response");
    read_check(window_address(6) + 64 * 21, 16, "read across a lost response");
    wait_until_quiet(8000, "gap");
    check(u_ring.received[ECHO_RETRY1] - mark <= 1, $sformatf("%0d retry echoes for one gap",
                                                                u_ring.received[ECHO_RETRY1] - mark));

    // Gap the other way: a lost write is resent from the retry echo
    u_ring.lose_next_dut_packet = 1;
    for (int index = 0; index < 3; index++) write_line(window_address(8) + 64 * (40 + index), 14, 40 + index);
    wait_until_quiet(8000, "lost write");
    for (int index = 0; index < 3; index++) begin
      check(deliveries(FAR_NODE, {16'h0200, 16'(64 * (40 + index))}) == 1, "write after a gap not delivered once");
    end

    // Corrupted target: passes once, then the scrubbing node removes it
    foreach (data[word]) data[word] = pattern(15, 0, word);
    probe = line_write(PASS_TARGET + 1, PASS_SOURCE, 32'h0, data);
    probe.node = -1;
    mark = u_ring.scrub_forwarded;
    u_ring.forward_list.push_back(probe);
    cycles(400);
    check(u_ring.scrub_forwarded - mark == 1, $sformatf("corrupted packet passed %0d times",
                                                          u_ring.scrub_forwarded - mark));
    read_register(STATUS, value);
    check(value[STATUS_SCRUBBED], "STATUS.SCRUBBED not set");

    // Absent target: scrubbed on every turn, then reported lost
    write_bytes(window_address(16) + 64, 32'hAB5E_0001, 4'hF);
    cycles(3500);
    read_register(STATUS, value);
    check(value[STATUS_LOST_REQUEST], $sformatf("STATUS %h without LOST_REQUEST", value));
    expect_register(LOST_COUNT, 1, 32'hFFFF_FFFF, "LOST_COUNT");
    expect_register(LOST_INFO, ABSENT_NODE, 32'h0000_013F, "LOST_INFO");
    check(!lb_int_n, "lb_int_n not asserted for a lost request");

    retry_limit_cases();
    first_send_in_resend_run();
    slot_refilled_during_resend();
    late_response_after_loss();
    far_node_restart();

    stream_traffic(8, 8, 14, 50, 30);
    wait_until_quiet(8000, "errors drain");
    check_far_memory("errors");
    check(u_ring.bad_crc_seen == 0, "bad CRC from the node under test");
    retry_store_echoes();
    retry_store_survivors();
  endtask

  // --------------------------------------------------------------------------
  // Bypass
  // --------------------------------------------------------------------------

  task automatic run_bypass();
    logic [31:0] data[16];
    int          lost;

    power_on();
    map_streams();
    enable_node(0, "bypass");

    // Latency without contention
    u_ring.measure_latency = 1;
    u_ring.passing_mode = 1;
    u_ring.passing_limit = 1;
    u_ring.data_spacing = 200;
    cycles(1700);
    u_ring.measure_latency = 0;
    u_ring.passing_mode = 0;
    u_ring.data_spacing = 0;
    cycles(200);
    $display("bypass: %0d packets, latency %0d to %0d cycles", u_ring.latency_count, u_ring.latency_min,
             u_ring.latency_max);
    $display("FIGURE bypass_latency_cycles %0d", u_ring.latency_max);
    check(u_ring.latency_count >= 5, "too few latency samples");
    check(u_ring.latency_max - u_ring.latency_min <= 1, "bypass latency without contention is not fixed");
    // Pin to pin: capture and elastic-buffer write, a half-full 16-entry
    // buffer, the six bypass stages, one cycle for the crossing and one for
    // the buffer fill moving with the faster upstream clock
    check(u_ring.latency_max <= 2 + 8 + 6 + 1 + 1, $sformatf("bypass latency %0d cycles", u_ring.latency_max));

    // Upstream clock 0.2% fast with densely packed input, plus own traffic
    u_ring.passing_mode = 2;
    u_ring.extra_idle_period = 8;
    fork
      begin
        for (int index = 0; index < 8; index++) begin
          foreach (data[word]) data[word] = pattern(9, index, word);
          u_ring.send_line_write(FAR_NODE, 32'h0000_8000 + 64 * index, data);
          cycles(300);
        end
      end
      begin
        for (int index = 0; index < 6; index++) begin
          write_line(window_address(8) + 64 * index, 9, index);
          cycles(300);
        end
      end
      serve_on_interrupt();
      begin
        cycles(5000);
        serve_stop = 1;
      end
    join
    u_ring.passing_mode = 0;
    wait_until_quiet(8000, "bypass drain");
    serve_queue();
    $display("bypass: %0d passing packets returned, %0d out at most, ack latency up to %0d cycles",
             u_ring.passing_returned, u_ring.max_passing_out, u_ring.ack_latency_max);
    check(entries_served == 8, $sformatf("%0d of 8 remote writes served", entries_served));
    check(u_ring.quiet, "owed echoes did not leave under densely packed input");
    check_far_memory("bypass");
    rout_second_idles_fast_upstream();
  endtask

  // --------------------------------------------------------------------------
  // Fairness with a saturated upstream
  // --------------------------------------------------------------------------

  task automatic run_fairness();
    logic [31:0] value;
    logic [31:0] data[16];

    power_on();
    map_streams();
    enable_node(0, "fairness");

    // The far side floods the link, obeys GO, and clears GO itself when
    // its own packets starve
    u_ring.passing_mode = 2;
    u_ring.fairness_clear = 1;
    u_ring.own_packet_gap_max = 0;
    u_ring.last_own_packet = 0;
    fork
      stream_traffic(24, 8, 16, 0, 0);
      begin
        for (int index = 0; index < 6; index++) begin
          foreach (data[word]) data[word] = pattern(10, index, word);
          u_ring.send_line_write(FAR_NODE, 32'h0001_0000 + 64 * index, data);
          cycles(500);
        end
      end
    join
    u_ring.passing_mode = 0;
    wait_until_quiet(8000, "fairness drain");
    serve_queue();
    $display("fairness: own packets at most %0d cycles apart, ack latency up to %0d cycles, %0d passing",
             u_ring.own_packet_gap_max, u_ring.ack_latency_max, u_ring.passing_returned);
    // A starved packet is followed by RING_TURN cycles of GO, and the next
    // one waits for that, for the upstream packet in progress and for the
    // bypass FIFO to drain
    check(u_ring.own_packet_gap_max <= 800 + 256 + 100,
          $sformatf("own packets %0d cycles apart under a saturated upstream", u_ring.own_packet_gap_max));
    check(u_ring.ack_latency_max < 2048, $sformatf("echo latency %0d cycles", u_ring.ack_latency_max));
    check(u_ring.retry_timeouts == 0, "far node had to resend under a saturated upstream");
    read_register(RETRY_COUNT, value);
    check(value == 0, $sformatf("node resent %0d packets under a saturated upstream", value));
    read_register(HSTATUS, value);
    check(value[HSTATUS_WRITE_REFUSED] == 0, "posted write refused under a saturated upstream");
    check(entries_served == 6, $sformatf("%0d of 6 remote writes served", entries_served));
    check_far_memory("fairness");

    starved_own_packets();
    serve_queue();
    check(entries_served == 7, $sformatf("%0d of 7 remote writes served", entries_served));
    check_far_memory("fairness, starved own packets");
    transmitter_fairness_cases();
  endtask

  // --------------------------------------------------------------------------
  // Receive queue, response port, busy target and deadlock freedom
  // --------------------------------------------------------------------------

  task automatic run_receive();
    logic [31:0] data[16];
    logic [63:0] mask;
    logic [31:0] value;
    int          busy_before;
    longint      first_arrival;
    longint      last_arrival;
    int          packets;
    longint      host_start;
    longint      host_end;
    int          ready_lines;
    int          probe_packets;
    int          probe_slots;
    longint      ready_bound;
    int          waited;

    power_on();
    map_streams();
    map(17, OTHER_NODE, 16'h0100, ENTRY_GATHER | ENTRY_WRITABLE);
    enable_node(0, "receive");

    // Requests from the far node, served on lb_int_n
    for (int index = 0; index < 3; index++) begin
      foreach (data[word]) data[word] = pattern(1, index, word);
      u_ring.send_line_write(FAR_NODE, 32'h0002_0000 + 64 * index, data);
      for (int word = 0; word < 16; word++) u_reference.local_write(32'h0002_0000 + 64 * index + 4 * word, data[word], 4'hF);
    end
    mask = 64'h0000_FF00_0000_00F0;
    foreach (data[word]) data[word] = pattern(2, 0, word);
    u_ring.send_masked_write(FAR_NODE, 32'h0002_0040, mask, data);
    for (int word = 0; word < 16; word++) u_reference.local_write(32'h0002_0040 + 4 * word, data[word], mask[word*4 +: 4]);
    u_ring.send_read_request(FAR_NODE, 32'h0002_0040, 0, 3);
    u_ring.send_read_request(FAR_NODE, 32'h0002_1000, 3, 9);
    fork
      serve_on_interrupt();
      begin
        // Pops while the receiver writes
        for (int index = 0; index < 6; index++) begin
          foreach (data[word]) data[word] = pattern(3, index, word);
          u_ring.send_line_write(OTHER_NODE, 32'h0003_0000 + 64 * index, data);
          for (int word = 0; word < 16; word++) u_reference.local_write(32'h0003_0000 + 64 * index + 4 * word, data[word], 4'hF);
        end
        wait_until_quiet(30000, "requests served");
        serve_stop = 1;
      end
    join
    serve_stop = 0;
    check(entries_served == 12, $sformatf("%0d of 12 requests served", entries_served));
    check(u_ring.responses.size() == 5, $sformatf("%0d of 5 responses", u_ring.responses.size()));
    foreach (u_ring.responses[index]) begin
      response_record_check(index);
    end

    // Queue held full: busy echoes, then everything once and in order
    busy_before = u_ring.received[ECHO_BUSY0];
    entries_served = 0;
    served_entries.delete();
    for (int index = 0; index < 32; index++) begin
      foreach (data[word]) data[word] = pattern(4, index, word);
      u_ring.send_line_write(FAR_NODE, 32'h0004_0000 + 64 * index, data);
    end
    cycles(3000);
    check(u_ring.received[ECHO_BUSY0] > busy_before, "no busy echo with the receive queue full");
    check(u_ring.received[ECHO_RETRY0] <= u_ring.received[ECHO_BUSY0] + 1,
          $sformatf("%0d retry echoes for %0d busy echoes", u_ring.received[ECHO_RETRY0], u_ring.received[ECHO_BUSY0]));

    // O2: remote reads while the queue is undrained end within the bus hold limit
    for (int index = 0; index < 6; index++) read_check(window_address(index) + 64 * 60, 4, "read with the queue full");
    fork
      serve_on_interrupt();
      begin
        wait_until_quiet(60000, "full queue drained");
        serve_stop = 1;
      end
    join
    serve_stop = 0;
    check(entries_served == 32, $sformatf("%0d of 32 writes served after the queue was full", entries_served));
    foreach (served_entries[index]) begin
      check(served_entries[index].address == 32'h0004_0000 + 64 * index,
            $sformatf("entry %0d out of order: %h", index, served_entries[index].address));
    end

    // B4: busy target while the node streams to it and to another node.
    // Four lines fill the busy node's slot limit exactly. A fifth would race
    // the limit report, which may come up to a sweep late, and be dropped.
    u_ring.busy_hold[OTHER_NODE] = 1;
    for (int index = 0; index < 4; index++) write_line(window_address(17) + 64 * index, 5, index);
    packets = u_ring.writes.size();
    host_start = $time;
    for (int index = 0; index < 40; index++) write_line(window_address(8) + 64 * index, 5, index);
    host_end = $time;

    // Every slot that a packet to the busy node takes holds the ready
    // node's lines back by one slot, so the count waits that much longer
    cycles(200);
    waited = 0;
    ready_lines = ready_line_arrivals(packets, first_arrival, last_arrival);
    while (ready_lines < 40 && waited < 40 * busy_slots(host_start, $time, probe_packets)) begin
      cycles(10);
      waited += 10;
      ready_lines = ready_line_arrivals(packets, first_arrival, last_arrival);
    end
    probe_slots = busy_slots(first_arrival, last_arrival, probe_packets);
    ready_bound = (39 + probe_slots) * 40 + 80;
    $display("receive: %0d of 40 lines to the ready node in %0d cycles on the ring, %0d on the bus, %0d packets to the busy node in %0d slots between them",
             ready_lines, (last_arrival - first_arrival) / 10, (host_end - host_start) / 10, probe_packets, probe_slots);
    check(ready_lines == 40, $sformatf("ready node got %0d of 40 lines while another target was busy", ready_lines));
    check((last_arrival - first_arrival) / 10 <= ready_bound,
          $sformatf("ready node got 40 lines in %0d cycles beside a busy one, above (39 + %0d busy slots) x 40 + 80 = %0d",
                    (last_arrival - first_arrival) / 10, probe_slots, ready_bound));

    // Writes held at dispatch for the busy node at its limit are dropped
    // after READ_WAIT / 2; the model keeps none of them
    write_register(STATUS, 32'd1 << STATUS_WRITE_DROPPED);
    for (int index = 0; index < 4; index++) u_host.write_word(window_address(17) + 64 * (16 + index), 32'hD0D0_0000 + index);
    cycles(300);
    read_register(STATUS, value);
    check(value[STATUS_WRITE_DROPPED], $sformatf("STATUS %h without WRITE_DROPPED after writes to a busy node at its limit", value));
    write_register(STATUS, 32'd1 << STATUS_LINE_PENDING);
    read_register(STATUS, value);
    check(value[STATUS_WRITE_DROPPED], $sformatf("STATUS %h: WRITE_DROPPED cleared by writing 0 to it", value));
    write_register(STATUS, 32'd1 << STATUS_WRITE_DROPPED);
    read_register(STATUS, value);
    check(!value[STATUS_WRITE_DROPPED], $sformatf("STATUS %h: WRITE_DROPPED not cleared by writing 1", value));
    read_register(HSTATUS, value);
    check(!value[HSTATUS_WRITE_REFUSED], "dropped writes were refused on the bus as well");
    u_ring.busy_hold[OTHER_NODE] = 0;

    // The node may still hold lines that the far side cannot see, and the
    // next probe to the released node can be up to 16 x BACKOFF away
    waited = 0;
    while ((deliveries(FAR_NODE, {16'h0200, 16'(64 * 39)}) == 0 ||
            deliveries(OTHER_NODE, {16'h0100, 16'(64 * 3)}) == 0) && waited < 20000) begin
      cycles(10);
      waited += 10;
    end
    wait_until_quiet(12000, "busy target released");
    read_register(STATUS, value);
    check(value[STATUS_BUSY_SEEN], "STATUS.BUSY_SEEN not set");
    for (int index = 0; index < 4; index++) begin
      check(deliveries(OTHER_NODE, {16'h0100, 16'(64 * index)}) == 1, "write to the busy node not delivered once");
    end
    four_pending_acks();
    response_store_full();
    response_during_resend();
    check_far_memory("receive");
    expect_counters_clean("receive");
    transmitter_receive_cases();
  endtask

  // Pending acknowledgements of four source and class pairs at once: a line
  // write from each far node, then a response from each, back to back. The
  // node has nothing to carry them, so each pair gets one echo of its own.
  // A line write from a node outside MEMBERS follows as a fifth pair, and
  // ECHO_DELAY is raised so that the four are still pending when it arrives.
  task automatic four_pending_acks();
    logic [31:0] data[16];
    logic [31:0] value;
    int          requests;
    int          mark;
    int          waited;
    int          nodes[5];
    int          expected[5];
    int          echoes[5];
    int          numbers[5];
    int          classes[5];
    longint      arrivals[5];

    map(10, FAR_NODE, 16'h0300, ENTRY_WRITABLE);
    map(18, OTHER_NODE, 16'h0180, ENTRY_WRITABLE);
    write_register(ECHO_DELAY, 32'd1000);
    u_ring.serves[OUTSIDE_NODE] = 1;
    u_ring.park_responses = 1;
    requests = u_ring.read_requests.size();
    u_host.read_word(window_address(10), value);
    u_host.read_word(window_address(18), value);
    waited = 0;
    while (u_ring.read_requests.size() < requests + 2 && waited < 2000) begin
      cycles(10);
      waited += 10;
    end
    check(u_ring.read_requests.size() == requests + 2, "read requests for the parked responses not sent");
    cycles(400);

    nodes = '{FAR_NODE, OTHER_NODE, FAR_NODE, OTHER_NODE, OUTSIDE_NODE};
    classes = '{0, 0, 1, 1, 0};
    for (int index = 0; index < 5; index++) begin
      expected[index] = u_ring.next_number[2 * nodes[index] + classes[index]];
      echoes[index] = 0;
      numbers[index] = -1;
      arrivals[index] = -1;
    end
    mark = u_ring.ack_echoes.size();
    for (int index = 0; index < 2; index++) begin
      foreach (data[word]) data[word] = pattern(6, index, word);
      u_ring.send_line_write(nodes[index], 32'h0005_0000 + 64 * index, data);
      for (int word = 0; word < 16; word++) u_reference.local_write(32'h0005_0000 + 64 * index + 4 * word, data[word], 4'hF);
    end
    u_ring.release_parked();
    foreach (data[word]) data[word] = pattern(6, 2, word);
    u_ring.send_line_write(OUTSIDE_NODE, 32'h0005_0080, data);
    for (int word = 0; word < 16; word++) u_reference.local_write(32'h0005_0080 + 4 * word, data[word], 4'hF);
    fork
      serve_on_interrupt();
      begin
        cycles(2500);
        wait_until_quiet(4000, "five pending acknowledgements");
        serve_stop = 1;
      end
    join
    serve_stop = 0;

    for (int index = mark; index < u_ring.ack_echoes.size(); index++) begin
      for (int entry = 0; entry < 5; entry++) begin
        if (u_ring.ack_echoes[index].node == nodes[entry] &&
            u_ring.ack_echoes[index].packet_class == classes[entry]) begin
          echoes[entry]++;
          numbers[entry] = u_ring.ack_echoes[index].number;
          arrivals[entry] = u_ring.ack_echoes[index].arrival;
        end
      end
    end
    for (int entry = 0; entry < 5; entry++) begin
      check(echoes[entry] == 1 && numbers[entry] == expected[entry],
            $sformatf("node %0d class %0d: %0d acknowledgement echoes, last for %0d, expected one for %0d",
                      nodes[entry], classes[entry], echoes[entry], numbers[entry], expected[entry]));
    end

    // The fifth pair finds no free entry, so its echo leaves at once
    for (int entry = 0; entry < 4; entry++) begin
      check(arrivals[4] >= 0 && arrivals[4] < arrivals[entry],
            $sformatf("echo to the node outside MEMBERS at %0d, not before the pending one to node %0d class %0d at %0d",
                      arrivals[4], nodes[entry], classes[entry], arrivals[entry]));
    end
    u_ring.serves[OUTSIDE_NODE] = 0;
    write_register(ECHO_DELAY, 32'd160);
    read_check(window_address(10), 16, "parked response from the far node");
    read_check(window_address(18), 16, "parked response from the other node");
  endtask

  // Retry store 1 holds exactly 24 responses while none is acknowledged.
  // The first round uses every slot, and the second finds all 24 free again.
  // In the first round one response to the other node is committed between
  // responses to the far node.
  task automatic response_store_full();
    int previous;
    int other_answers;
    int other_tag;
    int far_answers;

    write_register(RETRY_TIME, 32'd30000);
    for (int round = 0; round < 2; round++) begin
      u_ring.withhold_acks[2 * FAR_NODE + 1] = 1;
      u_ring.withhold_acks[2 * OTHER_NODE + 1] = 1;
      previous = u_ring.responses.size();
      fork
        serve_on_interrupt();
        begin
          if (round == 0) begin
            for (int index = 0; index < 4; index++) begin
              u_ring.send_read_request(FAR_NODE, 32'h0006_0000 + 32'h100 * index, (index < 3) ? 3 : 0, index);
            end
            wait_responses(previous + 13, 12000);
            u_ring.send_read_request(OTHER_NODE, 32'h0006_0400, 0, 4);
            wait_responses(previous + 14, 4000);
            for (int index = 5; index < 8; index++) begin
              u_ring.send_read_request(FAR_NODE, 32'h0006_0000 + 32'h100 * index, (index < 7) ? 3 : 1, index);
            end
          end else begin
            for (int index = 0; index < 6; index++) begin
              u_ring.send_read_request(FAR_NODE, 32'h0006_1000 + 32'h100 * index, 3, index);
            end
          end
          wait_responses(previous + 24, 20000);
          cycles(500);
          serve_stop = 1;
        end
      join
      serve_stop = 0;
      check(u_ring.responses.size() - previous == 24,
            $sformatf("round %0d: %0d of 24 responses left with none acknowledged", round,
                      u_ring.responses.size() - previous));

      // Every response reaches the node that asked for it
      other_answers = 0;
      other_tag = -1;
      far_answers = 0;
      for (int index = previous; index < u_ring.responses.size(); index++) begin
        if (u_ring.responses[index].node == OTHER_NODE) begin
          other_answers++;
          other_tag = u_ring.responses[index].tag;
        end
        if (u_ring.responses[index].node == FAR_NODE) far_answers++;
      end
      check(other_answers == ((round == 0) ? 1 : 0) && far_answers == ((round == 0) ? 23 : 24) &&
            (round == 1 || other_tag == 4),
            $sformatf("round %0d: %0d responses at the far node, %0d at the other node (tag %0d)",
                      round, far_answers, other_answers, other_tag));

      // One acknowledgement of the last response of each pair frees every slot
      u_ring.withhold_acks[2 * FAR_NODE + 1] = 0;
      u_ring.withhold_acks[2 * OTHER_NODE + 1] = 0;
      u_ring.pending_acks[2 * FAR_NODE + 1] = 1;
      u_ring.pending_since[2 * FAR_NODE + 1] = u_ring.now() - 1000;
      if (round == 0) begin
        u_ring.pending_acks[2 * OTHER_NODE + 1] = 1;
        u_ring.pending_since[2 * OTHER_NODE + 1] = u_ring.now() - 1000;
      end
      wait_until_quiet(4000, "responses acknowledged");
    end
    write_register(RETRY_TIME, 32'd2048);
  endtask

  task automatic wait_responses(input int count, input int limit);
    int waited;
    waited = 0;
    while (u_ring.responses.size() < count && waited < limit) begin
      cycles(10);
      waited += 10;
    end
  endtask

  // A response committed while the retry timer resends the earlier ones to
  // the same node leaves once, in order behind them
  task automatic response_during_resend();
    int previous;
    int mark;
    int answers;

    previous = u_ring.responses.size();
    u_ring.send_read_request(FAR_NODE, 32'h0007_0000, 0, 8);
    fork
      serve_on_interrupt();
      begin
        wait_responses(previous + 1, 4000);
        wait_until_quiet(4000, "response before the resend");
        serve_stop = 1;
      end
    join
    serve_stop = 0;

    // Twenty responses left unacknowledged until their timer expires
    u_ring.withhold_acks[2 * FAR_NODE + 1] = 1;
    mark = u_ring.duplicates;
    fork
      serve_on_interrupt();
      begin
        for (int index = 0; index < 5; index++) begin
          u_ring.send_read_request(FAR_NODE, 32'h0007_1000 + 32'h100 * index, 3, index);
        end
        wait_responses(previous + 21, 8000);
        wait_for_duplicate(mark, 6000);
        check(u_ring.duplicates > mark, "no resend of unacknowledged responses");
        u_ring.send_read_request(FAR_NODE, 32'h0007_2000, 0, 9);
        wait_responses(previous + 22, 4000);
        cycles(200);
        serve_stop = 1;
      end
    join
    serve_stop = 0;
    u_ring.withhold_acks[2 * FAR_NODE + 1] = 0;
    u_ring.pending_acks[2 * FAR_NODE + 1] = 1;
    u_ring.pending_since[2 * FAR_NODE + 1] = u_ring.now() - 1000;
    wait_until_quiet(8000, "responses resent");

    answers = 0;
    for (int index = previous; index < u_ring.responses.size(); index++) begin
      if (u_ring.responses[index].node == FAR_NODE && u_ring.responses[index].tag == 9) answers++;
    end
    check(answers == 1 && u_ring.responses.size() - previous == 22,
          $sformatf("response during a resend arrived %0d times, %0d of 22 responses in all", answers,
                    u_ring.responses.size() - previous));
  endtask

  // Lines that reached the ready node after a mark in the far node's log
  function automatic int ready_line_arrivals(input int mark, output longint first_arrival,
                                             output longint last_arrival);
    int count;
    count = 0;
    first_arrival = 0;
    last_arrival = 0;
    for (int index = mark; index < u_ring.writes.size(); index++) begin
      if (u_ring.writes[index].node == FAR_NODE) begin
        if (first_arrival == 0) first_arrival = u_ring.writes[index].arrival;
        last_arrival = u_ring.writes[index].arrival;
        count++;
      end
    end
    return count;
  endfunction

  // Link slots of 40 cycles taken by packets to the busy node between two
  // times, each packet with its idle
  function automatic int busy_slots(input longint from_time, input longint to_time, output int packets);
    int slots;
    slots = 0;
    packets = 0;
    foreach (u_ring.link_start[index]) begin
      if (u_ring.link_target[index] == OTHER_NODE && u_ring.link_start[index] > from_time &&
          u_ring.link_start[index] < to_time) begin
        packets++;
        slots += (u_ring.link_symbols[index] + 1 + 39) / 40;
      end
    end
    return slots;
  endfunction

  task automatic response_record_check(input int index);
    logic [31:0] base;
    int          tag;
    tag = u_ring.responses[index].tag;
    check(tag == 3 || tag == 9, $sformatf("response with tag %0d", tag));
    base = (tag == 3) ? 32'h0002_0040 : 32'h0002_1000 + 64 * u_ring.responses[index].line;
    for (int word = 0; word < 16; word++) begin
      check(u_ring.responses[index].data[word] == u_reference.local_read(base + 4 * word),
            $sformatf("response tag %0d line %0d word %0d: %h, expected %h", tag, u_ring.responses[index].line,
                      word, u_ring.responses[index].data[word], u_reference.local_read(base + 4 * word)));
    end
  endtask

  // --------------------------------------------------------------------------
  // Register window and bus hold
  // --------------------------------------------------------------------------

  task automatic register_sweep();
    logic [31:0] offsets[8];
    logic [31:0] value;
    offsets = '{READ_WAIT, ECHO_DELAY, RETRY_TIME, FAIR_WAIT, RING_TURN, GATHER_TIMEOUT, BACKOFF, RETRY_LIMIT};
    foreach (offsets[index]) begin
      value = (offsets[index] == RETRY_LIMIT) ? 32'd5 : 32'hA5A5_0000 | (32'h1357 + index);
      expect_register(offsets[index], u_reference.register_reset(offsets[index]), 32'hFFFF_FFFF, "timer default");
      u_host.write_register(offsets[index], value);
      expect_register(offsets[index], value & 32'h0000_FFFF, 32'hFFFF_FFFF, "timer written");
      u_host.write_register(offsets[index], u_reference.register_reset(offsets[index]));
    end
    foreach (offsets[index]) begin
      expect_register(offsets[index], u_reference.register_reset(offsets[index]), 32'hFFFF_FFFF, "timer restored");
    end

    // Counters clear on any write
    u_host.write_register(RETRY_COUNT, 32'h1234);
    u_host.write_register(LINK_DOWN_COUNT, 32'h1);
    u_host.write_register(CRC_COUNT, 32'h0);
    expect_register(RETRY_COUNT, 0, 32'hFFFF_FFFF, "RETRY_COUNT after a write");
    expect_register(LINK_DOWN_COUNT, 0, 32'hFFFF_FFFF, "LINK_DOWN_COUNT after a write");

    // Offsets outside the map read 0 and ignore writes
    u_host.write_word(REGISTER_WINDOW | 32'h0002_0000, 32'hFFFF_FFFF);
    expect_register(32'h0002_0000, 32'h0, 32'hFFFF_FFFF, "unlisted offset");
    expect_register(32'h0000_01F0, 32'h0, 32'hFFFF_FFFF, "unlisted core offset");

    // Host-domain registers
    u_host.write_register(HINT_ENABLE, 32'hFFFF_FFFF);
    expect_register(HINT_ENABLE, 32'h7, 32'hFFFF_FFFF, "HINT_ENABLE");
    u_host.write_register(HINT_ENABLE, 32'h0);
    u_host.write_register(HOLD, 32'h0000_FC80);
    expect_register(HOLD, 32'h80, 32'hFFFF_FFFF, "HOLD");
    u_host.write_register(HOLD, 32'd64);
    expect_register(HOLD, 32'd64, 32'hFFFF_FFFF, "HOLD restored");
  endtask

  // A read that waits past HOLD ends with all ones and READ_TIMEOUT, and the
  // late answer is discarded
  task automatic read_timeout();
    logic [31:0] value;
    logic [31:0] line;
    line = window_address(15) + 64 * 200;
    write_register(READ_WAIT, 32'd1000);
    u_host.write_register(HSTATUS, 32'h7);
    u_host.write_register(HINT_ENABLE, 32'h4);
    u_ring.delay_enable = 1;
    u_ring.delay_address = {16'h0780, line[15:0]};
    u_ring.delay_time = 600;
    u_host.read_word(line + 4, value);
    check(value == 32'hFFFF_FFFF, $sformatf("read past HOLD returned %h", value));
    read_register(HSTATUS, value);
    check(value[HSTATUS_READ_TIMEOUT], $sformatf("HSTATUS %h without READ_TIMEOUT", value));
    repeat (2) @(negedge lclk);
    check(!lb_int_n, "lb_int_n not asserted for READ_TIMEOUT");
    u_host.write_register(HSTATUS, 32'h7);
    u_host.write_register(HINT_ENABLE, 32'h0);
    repeat (2) @(negedge lclk);
    check(lb_int_n, "lb_int_n still asserted after READ_TIMEOUT was cleared");
    // The timed-out read still runs in the core, so wait for its late answer
    cycles(1200);
    expect_register(ID, ID_VALUE, 32'hFFFF_FFFF, "first core read after a late answer");
    write_register(READ_WAIT, u_reference.register_reset(READ_WAIT));
    read_check(line + 4, 1, "word whose first read timed out", 60);
  endtask

  // ==========================================================================
  // Protocol model cases
  // ==========================================================================

  // Echo wait of the specification, section 3.7, and a trip across the link
  localparam longint ECHO_WAIT_BOUND = 570;
  localparam longint LINK_TRIP       = 60;

  // A host line that the reference model does not keep, for writes that
  // must be reported lost
  task automatic write_line_unrecorded(input logic [31:0] address, input int tag, input int line);
    logic [31:0] data[16];
    foreach (data[word]) data[word] = pattern(tag, line, word);
    u_host.write_burst(address, 16, data, all_bytes);
  endtask

  // Line writes from the node that reached a far line after a time
  function automatic int writes_after(int node, logic [31:0] line_address, longint after);
    int count;
    count = 0;
    foreach (u_ring.writes[index]) begin
      if (u_ring.writes[index].node == node && u_ring.writes[index].address == line_address &&
          u_ring.writes[index].arrival > after) count++;
    end
    return count;
  endfunction

  // Enable without waiting for the far node's answer
  task automatic enable_only();
    write_register(MEMBERS_LO, MEMBERS);
    write_register(MEMBERS_HI, 32'h0);
    write_register(INT_ENABLE, 32'h0000_0102);
    write_register(CONTROL, LOCAL_NODE | (32'd1 << CONTROL_ENABLE));
    u_ring.dut_takes = 1;
  endtask

  task automatic wait_notice(input int mark, input string what);
    int waited;
    waited = 0;
    while (u_ring.notices <= mark && waited < 20000) begin
      cycles(10);
      waited += 10;
    end
    check(u_ring.notices > mark, $sformatf("%s: no reset notice from the node", what));
  endtask

  // --------------------------------------------------------------------------
  // Test 1: a retransmission and an owed echo under a saturated input
  // --------------------------------------------------------------------------

  task automatic starved_turn_check(input longint arrived, input string what);
    int misses;
    misses = u_ring.go_high_misses;
    u_ring.go_high_from = u_ring.now();
    u_ring.go_high_until = arrived + 800 - 60;
    cycles(800);
    check(u_ring.go_high_misses == misses, $sformatf("%s: %0d idles with GO at 0 during the ring turn", what,
                                                     u_ring.go_high_misses - misses));
    u_ring.go_high_until = -1;
  endtask

  task automatic starved_own_packets();
    logic [31:0] data[16];
    longint      released;
    longint      arrived;
    longint      mark_time;
    int          lows;
    int          mark;
    int          waited;

    u_ring.fairness_clear = 0;
    u_ring.passing_mode = 0;
    wait_until_quiet(8000, "before the starved retransmission");

    // Retransmission: the write is taken as a CRC error, and the saturated
    // input starts right behind the retry echo
    mark_time = u_ring.now();
    u_ring.saturate_on_crc_fail = 1;
    u_ring.fail_crc_next_write = 1;
    write_line(window_address(8) + 64 * 200, 17, 200);
    waited = 0;
    while (u_ring.sent_time_of[ECHO_RETRY0] < mark_time && waited < 5000) begin
      cycles(1);
      waited++;
    end
    released = u_ring.sent_time_of[ECHO_RETRY0];
    lows = u_ring.go_low_idles;
    waited = 0;
    while (u_ring.arrival_time[LINE_WRITE] <= released && waited < 4000) begin
      cycles(1);
      waited++;
    end
    arrived = u_ring.arrival_time[LINE_WRITE];
    $display("fairness: retransmission %0d cycles after its retry echo, %0d idles with GO at 0",
             arrived - released, u_ring.go_low_idles - lows);
    check(released >= mark_time, "no retry echo for the write taken as a CRC error");
    check(arrived > released, "retransmission never left under a saturated input");
    check(u_ring.go_low_idles > lows, "GO never went to 0 while the retransmission waited");
    check(arrived - released <= ECHO_WAIT_BOUND + LINK_TRIP,
          $sformatf("retransmission left %0d cycles after its retry echo", arrived - released));
    starved_turn_check(arrived, "retransmission");
    u_ring.saturate_on_crc_fail = 0;
    u_ring.passing_mode = 0;
    wait_until_quiet(8000, "after the starved retransmission");
    check(deliveries(FAR_NODE, {16'h0200, 16'(64 * 200)}) == 1, "starved retransmission not delivered once");

    // Owed echo for a write from the far node
    u_ring.passing_mode = 2;
    cycles(300);
    mark = u_ring.received[ECHO_ACK0];
    mark_time = u_ring.now();
    lows = u_ring.go_low_idles;
    foreach (data[word]) data[word] = pattern(10, 8, word);
    u_ring.send_line_write(FAR_NODE, 32'h0001_0000 + 64 * 8, data);
    waited = 0;
    while (u_ring.received[ECHO_ACK0] == mark && waited < 4000) begin
      cycles(1);
      waited++;
    end
    released = u_ring.sent_time_of[LINE_WRITE];
    arrived = u_ring.arrival_time[ECHO_ACK0];
    $display("fairness: owed echo %0d cycles after the write left the far node, %0d idles with GO at 0",
             arrived - released, u_ring.go_low_idles - lows);
    check(u_ring.received[ECHO_ACK0] > mark, "owed echo never left under a saturated input");
    check(u_ring.go_low_idles > lows, "GO never went to 0 while the echo waited");
    check(arrived - released <= ECHO_WAIT_BOUND + LINK_TRIP,
          $sformatf("owed echo left %0d cycles after its write", arrived - released));
    starved_turn_check(arrived, "owed echo");
    u_ring.passing_mode = 0;
    wait_until_quiet(8000, "after the starved echo");
  endtask

  // --------------------------------------------------------------------------
  // Tests 2 and 4: packets from a peer that is not in step
  // --------------------------------------------------------------------------

  task automatic data_before_resync();
    logic [31:0] data[16];
    int          mark;
    int          waited;
    int          served;

    u_ring.passing_mode = 0;
    wait_until_quiet(8000, "before the unacknowledged lines");
    u_ring.withhold_acks[2 * FAR_NODE] = 1;
    write_line(window_address(9) + 64 * 400, 18, 400);
    write_line(window_address(9) + 64 * 401, 18, 401);
    waited = 0;
    while (deliveries(FAR_NODE, {16'h0280, 16'(64 * 401)}) == 0 && waited < 4000) begin
      cycles(10);
      waited += 10;
    end

    // Core reset with both lines unacknowledged
    core_reset_cycle();
    u_reference.core_reset();
    u_ring.withhold_acks[2 * FAR_NODE] = 0;
    wait_core_ready("data before resync");
    map_streams();
    mark = u_ring.notices;
    u_ring.hold_resync[FAR_NODE] = 1;
    u_ring.awaiting_notice[FAR_NODE] = 1;
    u_ring.awaiting_notice[OTHER_NODE] = 1;
    enable_only();
    waited = 0;
    while (u_ring.held_resync[FAR_NODE] < 0 && waited < 20000) begin
      cycles(10);
      waited += 10;
    end
    check(u_ring.held_resync[FAR_NODE] >= 0, "data before resync: no reset notice to the far node");

    // A response and a line write, both numbered 0, before the answer
    foreach (data[word]) data[word] = pattern(5, 1, word);
    u_ring.queue_new(read_response(LOCAL_NODE, FAR_NODE, 0, 0, data), FAR_NODE, u_ring.now());
    foreach (data[word]) data[word] = pattern(5, 2, word);
    u_ring.send_line_write(FAR_NODE, 32'h0005_0000, data);
    cycles(400);
    expect_register(RQ_COUNT, 0, 32'hFFFF_FFFF, "line write taken from a peer before its resync");
    check(u_ring.held_count(FAR_NODE, 0) == 1 && u_ring.held_count(FAR_NODE, 1) == 1,
          "packets from a peer before its resync were acknowledged");

    // Answer, resend from 0: each packet once
    served = entries_served;
    u_ring.release_resync(FAR_NODE);
    wait_until_quiet(8000, "after the resync");
    serve_queue();
    check(entries_served - served == 1, $sformatf("%0d receive-queue entries for one write resent after the resync",
                                                  entries_served - served));
    if (served_entries.size() > 0) begin
      check(served_entries[served_entries.size() - 1].address == 32'h0005_0000,
            "write resent after the resync delivered wrong");
    end
    check(deliveries(FAR_NODE, {16'h0280, 16'(64 * 400)}) == 1 && deliveries(FAR_NODE, {16'h0280, 16'(64 * 401)}) == 1,
          "line from before the core reset delivered again");
  endtask

  // Under a densely packed input the node's notices wait behind the bypass
  // backlog, so the stale answer from the other node arrives before the
  // node's notice to it has left. Answer times are kept per node.
  task automatic stale_resync_before_notice();
    logic [31:0] data[16];
    int          stale;
    int          waited;
    int          served;

    // First incarnation: its notice to the other node is answered late
    core_reset_cycle();
    u_reference.core_reset();
    wait_core_ready("stale resync");
    map_streams();
    u_ring.hold_resync[OTHER_NODE] = 1;
    enable_only();
    waited = 0;
    while (u_ring.held_resync[OTHER_NODE] < 0 && waited < 20000) begin
      cycles(10);
      waited += 10;
    end
    stale = u_ring.held_resync[OTHER_NODE];
    u_ring.held_resync[OTHER_NODE] = -1;

    // Second incarnation
    core_reset_cycle();
    u_reference.core_reset();
    wait_core_ready("stale resync");
    map_streams();
    u_ring.passing_loss_allowed = 1;
    u_ring.passing_mode = 2;
    u_ring.obey_go = 0;
    cycles(200);
    u_ring.awaiting_notice[FAR_NODE] = 1;
    enable_only();
    waited = 0;
    while (u_ring.awaiting_notice[FAR_NODE] && waited < 20000) begin
      cycles(1);
      waited++;
    end
    u_ring.queue_echo(OTHER_NODE, ECHO_RESYNC, stale);
    foreach (data[word]) data[word] = pattern(6, 3, word);
    u_ring.send_line_write(OTHER_NODE, 32'h0006_0000, data);
    cycles(1500);
    u_ring.passing_mode = 1;
    u_ring.obey_go = 1;
    waited = 0;
    while (u_ring.held_resync[OTHER_NODE] < 0 && waited < 20000) begin
      cycles(10);
      waited += 10;
    end
    $display("reset_core: stale resync sent at %0d, notice to the other node at %0d",
             u_ring.resync_sent_time[OTHER_NODE], u_ring.notice_time[OTHER_NODE]);
    check(u_ring.held_resync[OTHER_NODE] >= 0, "stale resync: no notice to the other node");
    check(u_ring.notice_time[OTHER_NODE] > u_ring.resync_sent_time[OTHER_NODE] + 20,
          $sformatf("stale resync: the node's notice to node %0d left at %0d, before its stale answer arrived (sent at %0d)",
                    OTHER_NODE, u_ring.notice_time[OTHER_NODE], u_ring.resync_sent_time[OTHER_NODE]));

    // The data waits for the answer to the new notice
    cycles(400);
    expect_register(RQ_COUNT, 0, 32'hFFFF_FFFF, "line write taken before the answer to the new notice");
    served = entries_served;
    u_ring.release_resync(OTHER_NODE);
    u_ring.passing_mode = 0;
    wait_until_quiet(8000, "after the new resync");
    serve_queue();
    check(entries_served - served == 1, $sformatf("%0d receive-queue entries after the new resync", entries_served - served));
    if (served_entries.size() > 0) begin
      check(served_entries[served_entries.size() - 1].address == 32'h0006_0000, "write after the new resync delivered wrong");
    end
  endtask

  // --------------------------------------------------------------------------
  // Tests 3, 5, 6 and 7: retry limit
  // --------------------------------------------------------------------------

  // Resends before the limit and the interval from the last one to the
  // notice, which time the response of test 7
  longint limit_notice_delay;
  int     limit_resends;

  initial begin
    limit_notice_delay = -1;
    limit_resends = 0;
  end

  // The far node restarts while the node holds 24 unacknowledged lines for
  // it. The node renumbers them from 0 and delivers them again, once each
  // and in their order.
  task automatic far_node_restart();
    logic [31:0] value;
    int          mark;
    int          waited;
    longint      restart_time;
    int          position;

    write_register(RETRY_TIME, 32'd8000);
    write_register(STATUS, 32'h7FF);
    wait_until_quiet(8000, "before the far node restart");
    u_ring.withhold_acks[2 * FAR_NODE] = 1;
    mark = u_ring.writes.size();
    for (int index = 0; index < 24; index++) write_line(window_address(9) + 64 * (400 + index), 20, 400 + index);
    waited = 0;
    while (u_ring.writes.size() < mark + 24 && waited < 6000) begin
      cycles(10);
      waited += 10;
    end
    check(u_ring.writes.size() - mark == 24, $sformatf("%0d of 24 lines sent before the far node restart",
                                                       u_ring.writes.size() - mark));

    restart_time = $time;
    u_ring.restart_node(FAR_NODE, 1);
    waited = 0;
    while (late_writes(FAR_NODE, 16'h0280, restart_time) < 24 && waited < 20000) begin
      cycles(10);
      waited += 10;
    end
    wait_until_quiet(12000, "after the far node restart");
    check(u_ring.resync_received_time[FAR_NODE] >= 0, "no resync answer to the far node's notice");
    read_register(STATUS, value);
    check(value[STATUS_PEER_RESET], $sformatf("STATUS %h without PEER_RESET after a notice", value));

    position = 0;
    foreach (u_ring.writes[index]) begin
      if (u_ring.writes[index].node != FAR_NODE || u_ring.writes[index].arrival <= restart_time) continue;
      check(u_ring.writes[index].address == {16'h0280, 16'(64 * (400 + position))} &&
            u_ring.writes[index].number == position,
            $sformatf("delivery %0d after the far node restart: line %h numbered %0d, expected line %h numbered %0d",
                      position, u_ring.writes[index].address, u_ring.writes[index].number,
                      {16'h0280, 16'(64 * (400 + position))}, position));
      position++;
    end
    check(position == 24, $sformatf("%0d of 24 held lines delivered after the far node restart", position));
    write_register(STATUS, 32'h7FF);
    write_register(RETRY_TIME, 32'd500);
  endtask

  task automatic expect_lost(input int count, input string what);
    logic [31:0] value;
    read_register(STATUS, value);
    check(value[STATUS_LOST_REQUEST], $sformatf("%s: STATUS %h without LOST_REQUEST", what, value));
    expect_register(LOST_COUNT, count, 32'hFFFF_FFFF, {what, " LOST_COUNT"});
    expect_register(LOST_INFO, FAR_NODE, 32'h0000_013F, {what, " LOST_INFO"});
    write_register(STATUS, 32'h3FF);
    write_register(LOST_COUNT, 0);
  endtask

  task automatic retry_limit_cases();
    logic [31:0] value;
    logic [31:0] line;
    longint      restart;
    longint      last_send;
    longint      target_cycle;
    int          mark;
    int          duplicates;
    int          busy;
    int          waited;

    write_register(STATUS, 32'h3FF);
    write_register(LOST_COUNT, 0);
    write_register(CRC_COUNT, 0);
    wait_until_quiet(8000, "before the retry limit");

    // Test 3: lines taken but never acknowledged
    mark = u_ring.notices;
    duplicates = u_ring.duplicate_times.size();
    u_ring.withhold_acks[2 * FAR_NODE] = 1;
    write_line(window_address(9) + 64 * 60, 19, 60);
    write_line(window_address(9) + 64 * 61, 19, 61);
    wait_notice(mark, "retry limit");
    restart = u_ring.now();
    u_ring.withhold_acks[2 * FAR_NODE] = 0;
    limit_resends = u_ring.duplicate_times.size() - duplicates;
    if (u_ring.duplicate_times.size() > duplicates) begin
      limit_notice_delay = restart - u_ring.duplicate_times[u_ring.duplicate_times.size() - 1];
    end
    $display("errors: retry limit after %0d resends, notice %0d cycles after the last",
             u_ring.duplicate_times.size() - duplicates, limit_notice_delay);
    expect_lost(2, "retry limit");
    wait_until_quiet(8000, "after the retry limit");
    write_line(window_address(9) + 64 * 62, 19, 62);
    wait_until_quiet(8000, "first write after the retry limit");
    check(writes_after(FAR_NODE, {16'h0280, 16'(64 * 60)}, restart * 10) == 0 &&
          writes_after(FAR_NODE, {16'h0280, 16'(64 * 61)}, restart * 10) == 0, "line reported lost was sent again");
    check(u_ring.first_request_number[FAR_NODE] == 0, $sformatf("first request after the restart left numbered %0d",
                                                               u_ring.first_request_number[FAR_NODE]));
    foreach (u_ring.writes[index]) begin
      if (u_ring.writes[index].address == {16'h0280, 16'(64 * 62)}) begin
        check(u_ring.writes[index].number == 0, $sformatf("first write after the restart numbered %0d",
                                                          u_ring.writes[index].number));
      end
    end

    // Test 6: lines delivered, every acknowledgement corrupted on the way back
    mark = u_ring.notices;
    u_ring.corrupt_acks[FAR_NODE] = 1;
    write_line(window_address(9) + 64 * 63, 19, 63);
    write_line(window_address(9) + 64 * 64, 19, 64);
    wait_notice(mark, "lost acknowledgements");
    restart = u_ring.now();
    u_ring.corrupt_acks[FAR_NODE] = 0;
    expect_lost(2, "lost acknowledgements");
    wait_until_quiet(8000, "after the lost acknowledgements");
    check(deliveries(FAR_NODE, {16'h0280, 16'(64 * 63)}) == 1 && deliveries(FAR_NODE, {16'h0280, 16'(64 * 64)}) == 1,
          "line with lost acknowledgements written twice");
    write_register(CRC_COUNT, 0);

    // Test 5: busy echoes up to the limit
    mark = u_ring.notices;
    busy = u_ring.busy_echoes;
    u_ring.busy_hold[FAR_NODE] = 1;
    write_line_unrecorded(window_address(9) + 64 * 65, 19, 65);
    write_line_unrecorded(window_address(9) + 64 * 66, 19, 66);
    wait_notice(mark, "busy at the retry limit");
    restart = u_ring.now();
    u_ring.busy_hold[FAR_NODE] = 0;
    last_send = u_ring.sent_time_of[ECHO_BUSY0];
    $display("errors: %0d busy echoes, notice %0d cycles after the last, last write %0d cycles before it",
             u_ring.busy_echoes - busy, restart - last_send, restart - u_ring.arrival_time[LINE_WRITE]);
    check(restart - last_send >= 500 - LINK_TRIP, $sformatf("notice %0d cycles after the busy echo at the limit",
                                                            restart - last_send));
    check(u_ring.arrival_time[LINE_WRITE] < last_send + LINK_TRIP, "write sent after the busy echo at the limit");
    // Only the oldest line draws busy echoes: one for its first send and one
    // for each of its RETRY_LIMIT (3) resends, and none after the limit
    check(u_ring.busy_echoes - busy == 3 + 1, $sformatf("%0d busy echoes up to the retry limit, expected 4",
                                                        u_ring.busy_echoes - busy));
    expect_lost(2, "busy at the retry limit");
    wait_until_quiet(8000, "after the busy limit");
    check(deliveries(FAR_NODE, {16'h0280, 16'(64 * 65)}) == 0 && deliveries(FAR_NODE, {16'h0280, 16'(64 * 66)}) == 0,
          "write reported lost at the busy limit was delivered");

    // Test 7: a response held so that it arrives just before the node gives up
    line = window_address(19) + 64 * 5;
    u_ring.delay_enable = 1;
    u_ring.delay_address = {16'h0A00, 16'(64 * 5)};
    u_ring.delay_time = 100000;
    u_host.read_word(line, value);
    check(value == 32'hFFFF_FFFF, $sformatf("held response: read returned %h", value));
    cycles(400);
    mark = u_ring.notices;
    duplicates = u_ring.duplicate_times.size();
    u_ring.withhold_acks[2 * FAR_NODE] = 1;
    write_line(window_address(9) + 64 * 67, 19, 67);
    write_line(window_address(9) + 64 * 68, 19, 68);
    waited = 0;
    while (u_ring.duplicate_times.size() < duplicates + limit_resends && u_ring.notices == mark && waited < 20000) begin
      cycles(1);
      waited++;
    end
    if (limit_notice_delay > 0 && u_ring.notices == mark) begin
      target_cycle = u_ring.duplicate_times[u_ring.duplicate_times.size() - 1] + limit_notice_delay - 59;
      u_ring.release_delayed(target_cycle);
    end else begin
      u_ring.release_delayed(u_ring.now());
    end
    wait_notice(mark, "restart during a response");
    restart = u_ring.now();
    u_ring.withhold_acks[2 * FAR_NODE] = 0;
    $display("errors: held response left %0d cycles before the notice", restart - u_ring.sent_time_of[READ_RESPONSE]);
    check(restart - u_ring.sent_time_of[READ_RESPONSE] inside {[20:60]},
          $sformatf("held response left %0d cycles before the notice, not inside the restart",
                    restart - u_ring.sent_time_of[READ_RESPONSE]));
    expect_lost(2, "restart during a response");
    wait_until_quiet(8000, "after the restart during a response");
    read_check(line, 16, "line whose response met the restart", 60);
  endtask

  // --------------------------------------------------------------------------
  // Late response to a read request reported lost
  // --------------------------------------------------------------------------

  // Word of a line read through a window without prefetch, read again while
  // it is answered pending
  task automatic read_line_word(input logic [31:0] address, output logic [31:0] first, output logic [31:0] value,
                                output int pending);
    u_host.read_word(address, first);
    value = first;
    pending = 0;
    while (value == 32'hFFFF_FFFF && pending < 40) begin
      @(negedge lclk);
      u_host.read_word(address, value);
      pending++;
    end
  endtask

  // The far node takes a read request but holds its response, and never
  // acknowledges the request, so the node reports it lost at the retry limit.
  // The response is then released by the next request from the same
  // tracker, for another line, and arrives ahead of that request's own. The
  // far node took the notice of the restart that followed the loss, so the
  // late response carries OLD.
  task automatic late_response_after_loss();
    logic [31:0] lost_line;
    logic [31:0] line;
    logic [31:0] first;
    logic [31:0] value;
    logic [31:0] stale;
    logic [31:0] expected;
    int          requests;
    int          mark;
    int          tracker;
    int          pending;
    int          reads;
    bit          reached;
    ring_packet  late;
    ring_packet  answer;

    write_register(STATUS, 32'h3FF);
    write_register(LOST_COUNT, 0);
    wait_until_quiet(8000, "before the lost read request");

    lost_line = window_address(19) + 64 * 80;
    requests = u_ring.read_requests.size();
    u_ring.delay_enable = 1;
    u_ring.delay_address = {16'h0A00, 16'(64 * 80)};
    u_ring.delay_time = 100000;
    mark = u_ring.notices;
    u_ring.withhold_acks[2 * FAR_NODE] = 1;
    u_host.read_word(lost_line, value);
    check(value == 32'hFFFF_FFFF, $sformatf("lost read request: first read returned %h", value));
    wait_notice(mark, "lost read request");
    u_ring.withhold_acks[2 * FAR_NODE] = 0;
    expect_lost(1, "lost read request");
    tracker = -1;
    if (u_ring.read_requests.size() > requests) tracker = u_ring.tracker_of(u_ring.read_requests[requests].tag);
    check(tracker >= 0 && u_ring.delayed_packet != null, "lost read request: no request taken with its response held");
    late = u_ring.delayed_packet;
    cycles(400);

    // Reads of other lines until one comes from the same tracker
    stale = u_reference.host_read(lost_line);
    reached = 0;
    reads = 0;
    if (tracker >= 0) u_ring.arm_release(tracker, 1, 0);
    while (!reached && reads < 2 * STREAMS && tracker >= 0) begin
      line = window_address(19) + 64 * (81 + reads);
      read_line_word(line, first, value, pending);
      expected = u_reference.host_read(line);
      reached = u_ring.release_tracker < 0;
      reads++;
      if (reached) begin
        answer = u_ring.read_requests[u_ring.read_requests.size() - 1].answer;
        $display("errors: tracker %0d reported lost, late response released by tag %0d, read %0d, answered %h then %h after %0d pending",
                 tracker, u_ring.release_request_tag, reads, first, value, pending);
        check(first !== stale && value !== stale,
              $sformatf("read %h after a lost request of its tracker returned %h, the data of line %h (tracker %0d) reported lost",
                        line, first === stale ? first : value, lost_line, tracker));
      end
      check(value === expected, $sformatf("read %h returned %h after %0d pending answers, expected %h", line, value,
                                          pending, expected));
    end
    check(reached, $sformatf("lost read request: no request from tracker %0d in %0d reads", tracker, reads));
    u_ring.release_tracker = -1;
    if (!reached) u_ring.release_delayed(u_ring.now());

    // Every tracker still serves, the one of the lost request included
    wait_until_quiet(8000, "after the late response");
    if (reached && late != null && answer != null) begin
      check(late.first_sent_time < answer.first_sent_time,
            $sformatf("late response sent at %0d, not ahead of the new request's answer at %0d", late.first_sent_time,
                      answer.first_sent_time));
    end
    expect_register(LOST_COUNT, 0, 32'hFFFF_FFFF, "LOST_COUNT after the late response");
    for (int index = 0; index < 8; index++) begin
      read_check(window_address(19) + 64 * (90 + index), 1, "read after the late response");
    end
    read_check(lost_line, 1, "line whose request was reported lost");
    read_check(window_address(4) + 64 * 48, 16, "stream read after the late response");
    wait_until_quiet(8000, "after the reads behind the late response");
  endtask

  // --------------------------------------------------------------------------
  // Test 8: host write against an arriving response
  // --------------------------------------------------------------------------

  task automatic write_against_response();
    logic [31:0] line;
    logic [31:0] value;
    longint      written;
    int          requests;

    for (int offset = -64; offset <= 16; offset += 8) begin
      line = window_address(15) + 64 * (100 + offset / 8 + 8);
      u_ring.delay_enable = 1;
      u_ring.delay_address = {16'h0780, line[15:0]};
      u_ring.delay_time = 100000;
      u_host.read_word(line + 8, value);
      check(value == 32'hFFFF_FFFF, $sformatf("held response: read returned %h", value));
      requests = u_ring.read_requests.size();
      fork
        write_bytes(line + 8, 32'hC0DE_0000 + offset + 64, 4'hF);
        begin
          @(negedge lb_ads_n);
          written = u_ring.now();
          u_ring.release_delayed(written + offset);
        end
      join
      cycles(200);
      read_check(line + 8, 1, $sformatf("write %0d cycles against its response", offset), 60);
      check(u_ring.read_requests.size() > requests, $sformatf("no new demand read after a write %0d cycles against its response",
                                                              offset));
    end
  endtask

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // CRC of the bench's own encoder against the byte-wise reference value
  task automatic check_encoder();
    logic [15:0] crc;
    crc = 16'hFFFF;
    crc = crc_step(crc, 16'h3132);
    crc = crc_step(crc, 16'h3334);
    crc = crc_step(crc, 16'h3536);
    crc = crc_step(crc, 16'h3738);
    check(crc == 16'hA12B, $sformatf("bench CRC of \"12345678\" is %h", crc));
    crc = crc_step(crc_step(16'hFFFF, 16'h0001), 16'h6142);
    check(crc == 16'hE36D, $sformatf("bench CRC of the echo example is %h", crc));
  endtask

  // ==========================================================================
  // Repairs of release 1.2: retry store
  // ==========================================================================

  // A node outside MEMBERS besides OUTSIDE_NODE, served by the ring model
  localparam int SECOND_OUTSIDE_NODE = 27;

  // Far line of a plain window that the retry store cases map
  function automatic logic [31:0] store_line(input int window, input int line);
    return {16'h0B00 + 16'(window), 16'(64 * line)};
  endfunction

  task automatic wait_delivered(input int node, input logic [31:0] line_address, input int limit);
    int waited;
    waited = 0;
    while (deliveries(node, line_address) == 0 && waited < limit) begin
      cycles(10);
      waited += 10;
    end
  endtask

  // Single writes to a node that takes every packet and acknowledges none.
  // The first 24 fill retry store 0, so the next two wait at its intake
  // until the retry limit drops the 24. They are handed over while the drop
  // runs, wait for the pair restart, and then leave once with new numbers.
  task automatic drop_meets_new_writes();
    logic [31:0] lost;
    logic [31:0] status;
    int          first;
    int          mark;
    int          written;
    int          count;
    int          undelivered;
    int          position;
    logic [31:0] previous;
    longint      notice;

    map(40, OTHER_NODE, 16'h0B28, ENTRY_WRITABLE);
    wait_until_quiet(12000, "before the drop with new writes");
    write_register(RETRY_TIME, 32'd300);
    write_register(RETRY_LIMIT, 32'd1);
    write_register(STATUS, 32'h7FF);
    write_register(LOST_COUNT, 0);
    first = u_ring.writes.size();
    mark = u_ring.notices;
    u_ring.withhold_acks[2 * OTHER_NODE] = 1;
    for (written = 0; written < 26; written++) begin
      u_host.write_word(window_address(40) + 64 * written, 32'hD5A0_0000 + written);
    end
    wait_notice(mark, "drop with new writes");
    notice = u_ring.last_notice_time;
    u_ring.withhold_acks[2 * OTHER_NODE] = 0;

    // The two writes may wait out a retry timeout after the answer
    wait_delivered(OTHER_NODE, store_line(40, written - 1), 4000);
    cycles(500);
    wait_until_quiet(12000, "after the drop with new writes");

    // Each write lands at most once, and one that never landed is reported lost
    undelivered = 0;
    for (int line = 0; line < written; line++) begin
      count = deliveries(OTHER_NODE, store_line(40, line));
      check(count <= 1, $sformatf("drop with new writes: write %0d of %0d delivered %0d times", line, written,
                                  count));
      if (count == 0) undelivered++;
    end
    read_register(LOST_COUNT, lost);
    check(undelivered <= lost, $sformatf("drop with new writes: %0d writes never delivered, %0d reported lost",
                                         undelivered, lost));
    for (int line = 24; line < written; line++) begin
      check(deliveries(OTHER_NODE, store_line(40, line)) == 1,
            $sformatf("drop with new writes: write %0d, held at the intake by the full store, delivered %0d times",
                      line, deliveries(OTHER_NODE, store_line(40, line))));
    end
    read_register(HSTATUS, status);
    check(status[HSTATUS_WRITE_REFUSED] == 0, "drop with new writes: a write was refused");

    // After the restart the writes leave numbered from 0 in their order
    position = 0;
    for (int index = first; index < u_ring.writes.size(); index++) begin
      if (u_ring.writes[index].node != OTHER_NODE || u_ring.writes[index].arrival <= notice) continue;
      check(u_ring.writes[index].number == position,
            $sformatf("drop with new writes: delivery %0d after the restart numbered %0d", position,
                      u_ring.writes[index].number));
      if (position > 0) begin
        check(u_ring.writes[index].address > previous,
              $sformatf("drop with new writes: line %h delivered after line %h", u_ring.writes[index].address,
                        previous));
      end
      previous = u_ring.writes[index].address;
      position++;
    end
    check(position > 0, "drop with new writes: nothing delivered after the restart");
    $display("reset_rin: %0d writes across a drop at the retry limit, %0d lost, %0d delivered after the restart",
             written, lost, position);

    write_register(RETRY_TIME, 32'd800);
    write_register(RETRY_LIMIT, 32'd8);
    write_register(STATUS, 32'h7FF);
    write_register(LOST_COUNT, 0);
  endtask

  // A node acknowledges every write that it has taken and sends its reset
  // notice a few idles later. The acknowledgement takes full effect, so the
  // node under test holds nothing to renumber, and its next write is 0.
  // The idles put the notice at several points of the acknowledgement's
  // sweep of the retry store.
  task automatic acknowledge_before_notice();
    int     words[6];
    int     idles[6];
    int     line;
    int     first_line;
    int     first;
    int     number;
    int     waited;
    longint restarted;

    words = '{2, 3, 4, 5, 6, 4};
    idles = '{1, 3, 5, 8, 12, 20};
    map(41, FAR_NODE, 16'h0B29, ENTRY_WRITABLE);
    write_register(RETRY_TIME, 32'd1200);
    line = 0;
    foreach (words[trial]) begin
      wait_until_quiet(12000, "before an acknowledgement ahead of a notice");
      first_line = line;
      first = u_ring.writes.size();
      u_ring.withhold_acks[2 * FAR_NODE] = 1;
      for (int word = 0; word < words[trial]; word++) begin
        u_host.write_word(window_address(41) + 64 * line, 32'hD6A0_0000 + line);
        line++;
      end
      waited = 0;
      while (u_ring.writes.size() < first + words[trial] && waited < 2000) begin
        cycles(10);
        waited += 10;
      end
      check(u_ring.writes.size() == first + words[trial],
            $sformatf("acknowledgement ahead of a notice: %0d of %0d writes arrived", u_ring.writes.size() - first,
                      words[trial]));
      number = u_ring.writes[u_ring.writes.size() - 1].number;
      restarted = u_ring.now();
      u_ring.acknowledge_then_restart(FAR_NODE, number, idles[trial], 40 + trial);
      waited = 0;
      while (u_ring.resync_received_time[FAR_NODE] < restarted && waited < 4000) begin
        cycles(10);
        waited += 10;
      end
      check(u_ring.resync_received_time[FAR_NODE] >= restarted,
            $sformatf("acknowledgement ahead of a notice: notice %0d idles after ECHO_ACK0 %0d not answered",
                      idles[trial], number));

      // Next write after the answer
      cycles(100);
      u_host.write_word(window_address(41) + 64 * line, 32'hD6A0_0000 + line);
      line++;
      wait_until_quiet(12000, "after an acknowledgement ahead of a notice");
      for (int index = first_line; index < line - 1; index++) begin
        check(deliveries(FAR_NODE, store_line(41, index)) == 1,
              $sformatf("%0d writes acknowledged %0d idles before a notice: write %0d delivered %0d times",
                        words[trial], idles[trial], index - first_line, deliveries(FAR_NODE, store_line(41, index))));
      end
      check(deliveries(FAR_NODE, store_line(41, line - 1)) == 1 &&
            u_ring.writes[u_ring.writes.size() - 1].address == store_line(41, line - 1) &&
            u_ring.writes[u_ring.writes.size() - 1].number == 0,
            $sformatf("%0d writes acknowledged %0d idles before a notice: next write delivered %0d times, last delivery line %h numbered %0d",
                      words[trial], idles[trial], deliveries(FAR_NODE, store_line(41, line - 1)),
                      u_ring.writes[u_ring.writes.size() - 1].address, u_ring.writes[u_ring.writes.size() - 1].number));
    end
    write_register(RETRY_TIME, 32'd800);
    write_register(STATUS, 32'h7FF);
  endtask

  // A resend run from a retry echo carries a write marked sent during the
  // run. An acknowledgement covering part of the run arrives while it goes
  // on, and a write handed over after the run must still leave behind the
  // marked one, so the far node sees no gap.
  task automatic acknowledge_during_resend();
    int          first;
    int          oldest;
    int          duplicates;
    int          gaps;
    int          waited;
    logic [31:0] marked;
    logic [31:0] later;

    map(42, FAR_NODE, 16'h0B2A, ENTRY_WRITABLE);
    wait_until_quiet(12000, "before an acknowledgement during a resend");
    write_register(RETRY_TIME, 32'd6000);
    gaps = u_ring.gaps;
    first = u_ring.writes.size();
    u_ring.withhold_acks[2 * FAR_NODE] = 1;
    for (int line = 0; line < 12; line++) u_host.write_word(window_address(42) + 64 * line, 32'hDCA0_0000 + line);
    waited = 0;
    while (u_ring.writes.size() < first + 12 && waited < 3000) begin
      cycles(10);
      waited += 10;
    end
    check(u_ring.writes.size() == first + 12, "acknowledgement during a resend: the twelve writes did not arrive");
    oldest = u_ring.writes[first].number;

    // Resend from the oldest; a new write once the first resend is in
    duplicates = u_ring.duplicates;
    waited = 0;
    u_ring.queue_echo(FAR_NODE, ECHO_RETRY0, oldest);
    while (u_ring.duplicates == duplicates && waited < 6000) begin
      cycles(1);
      waited++;
    end
    u_host.write_word(window_address(42) + 64 * 12, 32'hDCA0_000C);

    // Acknowledge the first seven while the resend is at the fourth
    while (u_ring.duplicates < duplicates + 3 && waited < 6000) begin
      cycles(1);
      waited++;
    end
    u_ring.queue_echo(FAR_NODE, ECHO_ACK0, (oldest + 6) & 63);
    cycles(900);
    u_host.write_word(window_address(42) + 64 * 13, 32'hDCA0_000D);
    cycles(600);
    u_ring.withhold_acks[2 * FAR_NODE] = 0;
    u_ring.pending_acks[2 * FAR_NODE] = 1;
    u_ring.pending_since[2 * FAR_NODE] = u_ring.now() - 1000;
    wait_until_quiet(12000, "after an acknowledgement during a resend");

    marked = store_line(42, 12);
    later = store_line(42, 13);
    check(u_ring.gaps == gaps,
          $sformatf("acknowledgement during a resend: %0d gaps at the far node, a write left ahead of the one marked sent during the resend",
                    u_ring.gaps - gaps));
    check(deliveries(FAR_NODE, marked) == 1 && deliveries(FAR_NODE, later) == 1,
          $sformatf("acknowledgement during a resend: write marked sent delivered %0d times, the next %0d times",
                    deliveries(FAR_NODE, marked), deliveries(FAR_NODE, later)));
    write_register(RETRY_TIME, 32'd800);
  endtask

  // Retry limits across the register's width: a write to a node that takes
  // nothing leaves once and is resent as often as RETRY_LIMIT reads back
  task automatic retry_limit_range();
    int          limits[5];
    logic [31:0] limit;
    logic [31:0] lost;
    int          sends;
    int          notices;
    int          mark;
    int          settled;
    int          waited;

    limits = '{1, 3, 16, 17, 31};
    write_register(RETRY_TIME, 32'd100);
    wait_until_quiet(8000, "before the retry limit range");
    foreach (limits[index]) begin
      write_register(RETRY_LIMIT, limits[index]);
      read_register(RETRY_LIMIT, limit);
      write_register(STATUS, 32'h7FF);
      write_register(LOST_COUNT, 0);
      sends = u_ring.unmarked_sends[ABSENT_NODE];
      u_host.write_word(window_address(16) + 64 * (8 + index), 32'hD1A0_0000 + index);
      lost = 0;
      waited = 0;
      while (lost == 0 && waited < 200 * (limits[index] + 2)) begin
        cycles(40);
        waited += 40;
        read_register(LOST_COUNT, lost);
      end

      // Two more timeouts without a send
      cycles(300);
      sends = u_ring.unmarked_sends[ABSENT_NODE] - sends;
      $display("errors: RETRY_LIMIT %0d reads back %0d, %0d sends before the loss", limits[index], limit, sends);
      check(lost == 1, $sformatf("RETRY_LIMIT %0d: LOST_COUNT %0d after one write to an absent node", limits[index],
                                 lost));
      check(sends == 1 + int'(limit),
            $sformatf("RETRY_LIMIT %0d reads back %0d: write to an absent node sent %0d times, expected %0d",
                      limits[index], limit, sends, 1 + limit));
    end

    // A member that takes nothing and answers no notice: the limit also
    // sets the rounds of notices that the pair restart starts
    map(51, FAR_NODE, 16'h0B33, ENTRY_WRITABLE);
    write_register(RETRY_LIMIT, 32'd17);
    read_register(RETRY_LIMIT, limit);
    sends = u_ring.unmarked_sends[FAR_NODE];
    notices = u_ring.notices;
    u_ring.withhold_acks[2 * FAR_NODE] = 1;
    u_ring.hold_resync[FAR_NODE] = 1;
    u_host.write_word(window_address(51), 32'hD1B0_0000);
    waited = 0;
    while (u_ring.notices == notices && waited < 200 * (int'(limit) + 2)) begin
      cycles(10);
      waited += 10;
    end
    sends = u_ring.unmarked_sends[FAR_NODE] - sends;
    check(sends == 1 + int'(limit),
          $sformatf("RETRY_LIMIT 17 reads back %0d: write to a member that takes nothing sent %0d times, expected %0d",
                    limit, sends, 1 + limit));

    // Rounds counted until the notices stop
    settled = 0;
    while (settled < 600 && waited < 400 * (int'(limit) + 6)) begin
      mark = u_ring.notices;
      cycles(10);
      waited += 10;
      settled = (u_ring.notices == mark) ? settled + 10 : 0;
    end
    $display("errors: RETRY_LIMIT reads back %0d, %0d sends and %0d rounds of notices to a silent member", limit,
             sends, u_ring.notices - notices);
    check(u_ring.notices - notices == int'(limit),
          $sformatf("RETRY_LIMIT 17 reads back %0d: %0d rounds of notices to a member that never answers", limit,
                    u_ring.notices - notices));
    u_ring.withhold_acks[2 * FAR_NODE] = 0;
    u_ring.release_resync(FAR_NODE);

    write_register(RETRY_LIMIT, 32'd3);
    write_register(RETRY_TIME, 32'd500);
    write_register(STATUS, 32'h7FF);
    write_register(LOST_COUNT, 0);
    wait_until_quiet(8000, "after the retry limit range");
  endtask

  // Four nodes each take one write and acknowledge it, the echoes one idle
  // apart. Every acknowledgement frees its slot, so nothing is resent.
  task automatic acknowledgements_back_to_back();
    int          nodes[4];
    int          numbers[4];
    int          duplicates;
    logic [31:0] retries;
    int          waited;

    nodes = '{FAR_NODE, OTHER_NODE, OUTSIDE_NODE, SECOND_OUTSIDE_NODE};
    write_register(RETRY_TIME, 32'd1000);
    foreach (nodes[index]) begin
      map(43 + index, nodes[index], 16'h0B00 + 16'(43 + index), ENTRY_WRITABLE);
      u_ring.serves[nodes[index]] = 1;
    end
    wait_until_quiet(8000, "before four acknowledgements");
    duplicates = u_ring.duplicates;
    read_register(RETRY_COUNT, retries);
    foreach (nodes[index]) begin
      u_ring.withhold_acks[2 * nodes[index]] = 1;
      u_host.write_word(window_address(43 + index), 32'hD8A0_0000 + index);
    end
    foreach (nodes[index]) begin
      wait_delivered(nodes[index], store_line(43 + index, 0), 2000);
      numbers[index] = u_ring.expect_number[2 * nodes[index]] - 1;
    end
    foreach (nodes[index]) begin
      u_ring.queue_echo(nodes[index], ECHO_ACK0, numbers[index] & 63);
      u_ring.withhold_acks[2 * nodes[index]] = 0;
    end

    // Past the latest timeout of 1.5 x RETRY_TIME
    cycles(1800);
    foreach (nodes[index]) begin
      check(deliveries(nodes[index], store_line(43 + index, 0)) == 1,
            $sformatf("four acknowledgements: write to node %0d delivered %0d times", nodes[index],
                      deliveries(nodes[index], store_line(43 + index, 0))));
    end
    check(u_ring.duplicates == duplicates,
          $sformatf("four acknowledgements one idle apart: %0d writes resent", u_ring.duplicates - duplicates));
    expect_register(RETRY_COUNT, retries, 32'hFFFF_FFFF, "four acknowledgements one idle apart, RETRY_COUNT");
    write_register(RETRY_TIME, 32'd500);
  endtask

  // Three writes that the node takes and acknowledges, then one that it
  // loses, then an echo whose number is outside the window of
  // unacknowledged packets. The echo changes nothing, the retry timer
  // resends the lost write, and the next write leaves as usual.
  task automatic echo_outside_window(input int node, input int window, input int command, input int offset);
    int          expected;
    int          injected;
    int          waited;
    string       what;

    what = $sformatf("%s outside the window from node %0d", command_name(command), node);
    map(window, node, 16'h0B00 + 16'(window), ENTRY_WRITABLE);
    for (int line = 0; line < 3; line++) u_host.write_word(window_address(window) + 64 * line, 32'hD7A0_0000 + line);
    wait_until_quiet(8000, what);

    expected = u_ring.expect_number[2 * node];
    injected = u_ring.lost_injected;
    u_ring.lose_next_dut_packet = 1;
    u_host.write_word(window_address(window) + 64 * 3, 32'hD7A0_0003);
    waited = 0;
    while (u_ring.lost_injected == injected && waited < 2000) begin
      cycles(1);
      waited++;
    end
    u_ring.queue_echo(node, command, (expected + offset) & 63);
    wait_delivered(node, store_line(window, 3), 2500);
    check(deliveries(node, store_line(window, 3)) == 1,
          $sformatf("%s %0d for node %0d, newest sent %0d: the lost write was delivered %0d times", command_name(command),
                    (expected + offset) & 63, node, expected, deliveries(node, store_line(window, 3))));

    u_host.write_word(window_address(window) + 64 * 4, 32'hD7A0_0004);
    wait_delivered(node, store_line(window, 4), 1000);
    check(deliveries(node, store_line(window, 4)) == 1,
          $sformatf("%s %0d for node %0d: the next write was delivered %0d times", command_name(command),
                    (expected + offset) & 63, node, deliveries(node, store_line(window, 4))));
    wait_until_quiet(8000, what);
  endtask

  task automatic retry_store_restarts();
    drop_meets_new_writes();
    acknowledge_before_notice();
    acknowledge_during_resend();
  endtask

  task automatic retry_store_echoes();
    logic [31:0] lost;

    retry_limit_range();
    acknowledgements_back_to_back();
    read_register(LOST_COUNT, lost);
    echo_outside_window(FAR_NODE, 47, ECHO_ACK0, 10);
    echo_outside_window(OTHER_NODE, 48, ECHO_RETRY0, 8);
    echo_outside_window(OUTSIDE_NODE, 49, ECHO_BUSY0, 20);
    echo_outside_window(SECOND_OUTSIDE_NODE, 50, ECHO_BUSY0, -3);
    expect_register(LOST_COUNT, lost, 32'hFFFF_FFFF, "echoes outside the window, LOST_COUNT");
    u_ring.serves[OUTSIDE_NODE] = 0;
    u_ring.serves[SECOND_OUTSIDE_NODE] = 0;
  endtask

  // ==========================================================================
  // Repairs of release 1.2: transmitter
  // ==========================================================================

  // Two idles in a row leave rout at least once in every 2,500 symbols
  // (chip interface, section 7.5), so that a downstream node whose clock is
  // up to 200 ppm slower can delete the second of them in time
  localparam int ROUT_RUN_BOUND = 2500;

  // Windows of the transmitter cases
  localparam int PLAIN_FAR    = 40;
  localparam int PLAIN_OTHER  = 41;
  localparam int GATHER_OTHER = 42;

  task automatic map_transmitter_windows();
    map(PLAIN_FAR, FAR_NODE, 16'h0D20, ENTRY_WRITABLE);
    map(PLAIN_OTHER, OTHER_NODE, 16'h0D30, ENTRY_WRITABLE);
    map(GATHER_OTHER, OTHER_NODE, 16'h0D40, ENTRY_GATHER | ENTRY_WRITABLE);
  endtask

  // Host writes one word every 150 cycles until stopped
  bit paced_stop;
  int paced_count;

  initial paced_count = 0;

  task automatic paced_writes(input int window, input int tag);
    while (!paced_stop) begin
      write_bytes(window_address(window) + 64 * (paced_count % 1024), pattern(tag, paced_count, 0), 4'hF);
      paced_count++;
      cycles(150);
    end
  endtask

  // Writes that reached a far page after a mark in the far node's log
  function automatic int page_deliveries(input int node, input logic [15:0] page, input int mark);
    int count;
    count = 0;
    for (int index = mark; index < u_ring.writes.size(); index++) begin
      if (u_ring.writes[index].node == node && u_ring.writes[index].address[31:16] == page) count++;
    end
    return count;
  endfunction

  // Words of one far page that differ from the reference model
  function automatic int page_mismatches(input int node, input logic [15:0] page);
    int count;
    count = 0;
    foreach (u_reference.written_keys[index]) begin
      longint      key;
      logic [31:0] address;
      key = u_reference.written_keys[index];
      address = {key[29:0], 2'b00};
      if (int'(key >> 32) == node && address[31:16] == page &&
          u_ring.memory_read(node, address) !== u_reference.memory_read(node, address)) count++;
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Due echo against a new packet already queued
  // --------------------------------------------------------------------------

  // Under dense passing traffic the masked writes to the other node wait in
  // the node for a gap. The acknowledgement of a line write from the far node
  // falls due meanwhile, and it must take the first gap that an own packet
  // can use. The margin covers the checker's pipeline and the echo's way to
  // the output.
  localparam longint ECHO_DUE_MARGIN = 40;

  task automatic echo_ahead_of_queued_packet();
    logic [31:0] data[16];
    longint      queued;
    longint      due;
    longint      echo_start;
    longint      start;
    int          number;
    int          mark;
    int          links;
    int          written;
    int          delivered;
    int          waited;
    int          overtaken;
    int          far_retry;
    longint      first_overtaker;

    // The far node times out at the reset value of RETRY_TIME, so that a late
    // echo shows as an overtaking packet and not as a resend
    map_transmitter_windows();
    u_ring.passing_mode = 0;
    wait_until_quiet(8000, "before the due echoes");
    far_retry = u_ring.retry_time;
    u_ring.retry_time = u_reference.register_reset(RETRY_TIME);
    delivered = u_ring.writes.size();
    written = paced_count;
    for (int round = 0; round < 2; round++) begin
      u_ring.passing_mode = 2;
      mark = u_ring.ack_echoes.size();
      links = u_ring.link_start.size();
      paced_stop = 0;
      echo_start = -1;
      due = -1;
      fork
        paced_writes(PLAIN_OTHER, 11);
        begin
          cycles(450);
          number = u_ring.next_number[u_ring.pair(FAR_NODE, 0)];
          queued = u_ring.now();
          foreach (data[word]) data[word] = pattern(11, round, word);
          u_ring.send_line_write(FAR_NODE, 32'h0001_2000 + 64 * round, data);
          waited = 0;
          while (u_ring.sent_time_of[LINE_WRITE] < queued && waited < 2000) begin
            cycles(1);
            waited++;
          end
          due = u_ring.sent_time_of[LINE_WRITE] + 37 + u_reference.register_reset(ECHO_DELAY);
          waited = 0;
          while (echo_start < 0 && waited < 4000) begin
            cycles(10);
            waited += 10;
            for (int index = mark; index < u_ring.ack_echoes.size(); index++) begin
              if (echo_start < 0 && u_ring.ack_echoes[index].node == FAR_NODE &&
                  u_ring.ack_echoes[index].packet_class == 0 &&
                  sequence_distance(u_ring.ack_echoes[index].number, number) < 32) begin
                echo_start = u_ring.ack_echoes[index].arrival - 3;
              end
            end
          end
          paced_stop = 1;
        end
      join
      check(echo_start >= 0, $sformatf("due echo, round %0d: no acknowledgement of the line write", round));

      // New packets that started after the echo was due and before it
      overtaken = 0;
      first_overtaker = -1;
      for (int index = links; index < u_ring.link_start.size(); index++) begin
        start = u_ring.link_start[index] / 10;
        if (u_ring.link_target[index] == OTHER_NODE && start > due + ECHO_DUE_MARGIN && start < echo_start) begin
          if (overtaken == 0) first_overtaker = start;
          overtaken++;
        end
      end
      $display("fairness: due echo, round %0d: due at %0d, left at %0d, %0d new packets between", round, due,
               echo_start, overtaken);
      check(overtaken == 0,
            $sformatf("due echo, round %0d: a new packet to node %0d started %0d cycles after the acknowledgement was due and %0d cycles ahead of it",
                      round, OTHER_NODE, first_overtaker - due, echo_start - first_overtaker));

      // Every write of the round leaves before the next one starts
      u_ring.passing_mode = 0;
      waited = 0;
      while (page_deliveries(OTHER_NODE, 16'h0D30, delivered) < paced_count - written && waited < 20000) begin
        cycles(10);
        waited += 10;
      end
      wait_until_quiet(8000, "after a due echo");
    end
    check(page_deliveries(OTHER_NODE, 16'h0D30, delivered) == paced_count - written,
          $sformatf("due echoes: %0d of %0d writes to node %0d delivered", page_deliveries(OTHER_NODE, 16'h0D30, delivered),
                    paced_count - written, OTHER_NODE));
    u_ring.retry_time = far_retry;
    serve_queue();
    check(page_mismatches(OTHER_NODE, 16'h0D30) == 0,
          $sformatf("due echoes: %0d words written to node %0d differ", page_mismatches(OTHER_NODE, 16'h0D30),
                    OTHER_NODE));
  endtask

  // --------------------------------------------------------------------------
  // Ring turn after a write held by GO at 0
  // --------------------------------------------------------------------------

  task automatic starved_write_turn();
    int     fair_waits[3];
    int     turns[3];
    longint mark_time;
    longint arrived;
    int     misses;
    int     waited;

    fair_waits = '{60, 300, 700};
    turns = '{1500, 200, 800};
    map_transmitter_windows();
    u_ring.passing_mode = 0;
    wait_until_quiet(8000, "before the starved writes");
    u_ring.force_go_low = 1;
    for (int index = 0; index < 3; index++) begin
      write_register(FAIR_WAIT, fair_waits[index]);
      write_register(RING_TURN, turns[index]);
      cycles(100);
      mark_time = u_ring.now();
      write_bytes(window_address(PLAIN_FAR) + 64 * index, pattern(12, index, 0), 4'hF);
      waited = 0;
      while (u_ring.arrival_time[MASKED_WRITE] <= mark_time && waited < 4000) begin
        cycles(1);
        waited++;
      end
      arrived = u_ring.arrival_time[MASKED_WRITE];
      check(arrived > mark_time, $sformatf("write held by GO at 0 never left (FAIR_WAIT %0d)", fair_waits[index]));

      // The turn starts with the write, which the far node sees 41 symbols
      // and the link trip later
      misses = u_ring.go_high_misses;
      u_ring.go_high_from = arrived;
      u_ring.go_high_until = arrived + turns[index] - LINK_TRIP;
      cycles(turns[index]);
      u_ring.go_high_until = -1;
      $display("fairness: write held by GO at 0 left %0d cycles after it was posted, FAIR_WAIT %0d, RING_TURN %0d",
               arrived - mark_time, fair_waits[index], turns[index]);
      check(u_ring.go_high_misses == misses,
            $sformatf("%0d idles with GO at 0 in the ring turn after a starved write (FAIR_WAIT %0d, RING_TURN %0d)",
                      u_ring.go_high_misses - misses, fair_waits[index], turns[index]));
    end
    u_ring.force_go_low = 0;
    write_register(FAIR_WAIT, u_reference.register_reset(FAIR_WAIT));
    write_register(RING_TURN, u_reference.register_reset(RING_TURN));
    wait_until_quiet(8000, "after the starved writes");
  endtask

  // --------------------------------------------------------------------------
  // Second idles on rout under passing load
  // --------------------------------------------------------------------------

  // The upstream sends passing line writes at the line rate, one every 40
  // cycles, and holds them on GO at 0. The host writes whole lines to the
  // other node as fast as the bus takes them. The node cannot send them all,
  // so the reference model keeps none of them, and the writes that are
  // dropped at dispatch are cleared from STATUS afterwards.
  task automatic rout_second_idles(input int lines, input string what);
    int mark;

    map_transmitter_windows();
    u_ring.passing_mode = 0;
    wait_until_quiet(8000, {what, ": before the line writes"});
    mark = u_ring.errors;
    u_ring.data_spacing = 40;
    u_ring.passing_mode = 2;
    u_ring.run_watch_start();
    for (int index = 0; index < lines; index++) begin
      write_line_unrecorded(window_address(GATHER_OTHER) + 64 * index, 13, index);
    end
    u_ring.passing_mode = 0;
    wait_until_quiet(12000, {what, ": after the line writes"});
    u_ring.run_watch = 0;
    u_ring.data_spacing = 0;
    write_register(STATUS, 32'd1 << STATUS_WRITE_DROPPED);
    $display("%s: longest run on rout without two idles %0d symbols, ending at %0d, %0d passing packets", what,
             u_ring.run_longest, u_ring.run_longest_end, u_ring.passing_returned);
    check(u_ring.run_longest <= ROUT_RUN_BOUND,
          $sformatf("%s: rout ran %0d symbols without two idles in a row, above %0d", what, u_ring.run_longest,
                    ROUT_RUN_BOUND));
    check(u_ring.errors == mark, $sformatf("%s: %0d passing packets changed or lost", what, u_ring.errors - mark));
  endtask

  // The upstream clock 200 ppm faster than the core clock
  task automatic rout_second_idles_fast_upstream();
    real period;
    period = rin_period;
    rin_period = 10.0 / 1.0002;
    rout_second_idles(150, "bypass, upstream 200 ppm fast");
    rin_period = period;
  endtask

  // --------------------------------------------------------------------------
  // RESP_HEADER in the middle of a response
  // --------------------------------------------------------------------------

  task automatic response_restart();
    int          counts[3];
    int          previous;
    int          found;
    int          matching;

    counts = '{1, 7, 15};
    foreach (counts[case_index]) begin
      wait_until_quiet(8000, "before a restarted response");
      previous = u_ring.responses.size();
      write_register(RESP_HEADER, (epoch_of(FAR_NODE) << 12) | (32'd11 << 8) | (32'd2 << 6) | FAR_NODE);
      for (int word = 0; word < counts[case_index]; word++) begin
        write_register(RESP_DATA, pattern(14, counts[case_index], word));
      end
      write_register(RESP_HEADER, (epoch_of(FAR_NODE) << 12) | (32'd8 << 8) | (32'd0 << 6) | FAR_NODE);
      for (int word = 0; word < 16; word++) write_register(RESP_DATA, pattern(15, counts[case_index], word));
      wait_responses(previous + 1, 2000);
      wait_until_quiet(8000, "after a restarted response");

      found = u_ring.responses.size() - previous;
      for (int index = previous; index < u_ring.responses.size(); index++) begin
        matching = 0;
        for (int word = 0; word < 16; word++) begin
          if (u_ring.responses[index].data[word] == pattern(15, counts[case_index], word)) matching++;
        end
        check(u_ring.responses[index].tag == 8 && u_ring.responses[index].line == 0 && matching == 16,
              $sformatf("RESP_HEADER after %0d words: response TAG %0d LINE %0d with %0d of the 16 words written after the second header",
                        counts[case_index], u_ring.responses[index].tag, u_ring.responses[index].line, matching));
      end
      check(found == 1, $sformatf("RESP_HEADER after %0d words: %0d responses, expected one", counts[case_index],
                                  found));
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset notice from the far node during a hand-off to the other node
  // --------------------------------------------------------------------------

  // A notice leaves the far node as soon as it is queued, so its answer
  // comes back after the notice's own trip, the packet that the node has on
  // rout and the trip back
  localparam longint NOTICE_ANSWER_BOUND = 150;

  localparam int HANDOFF_ONE_WRITE  = 0;
  localparam int HANDOFF_TWO_WRITES = 1;
  localparam int HANDOFF_LINE_WORDS = 2;
  localparam int HANDOFF_READ_MISS  = 3;
  localparam int HANDOFF_RESPONSE   = 4;

  int notice_round;

  initial notice_round = 20;

  task automatic handoff_action(input int kind, input int index);
    logic [31:0] data[16];
    logic [3:0]  enables[16];
    logic [31:0] address;
    logic [31:0] value;
    int          words;

    address = window_address(PLAIN_OTHER) + 64 * (index % 512);
    case (kind)
      HANDOFF_READ_MISS: begin
        u_host.read_word(address + 4, value);
        check(value == 32'hFFFF_FFFF || value == u_reference.host_read(address + 4),
              $sformatf("read miss against a notice returned %h", value));
      end
      HANDOFF_RESPONSE: begin
        write_register(RESP_HEADER, (epoch_of(OTHER_NODE) << 12) | (32'(index % 16) << 8) | OTHER_NODE);
        for (int word = 0; word < 16; word++) write_register(RESP_DATA, pattern(3, index, word));
      end
      default: begin
        words = (kind == HANDOFF_ONE_WRITE) ? 1 : (kind == HANDOFF_TWO_WRITES) ? 2 : 16;
        foreach (data[word]) begin
          data[word] = pattern(4, index, word);
          enables[word] = 4'hF;
        end
        for (int word = 0; word < words; word++) void'(u_reference.host_write(address + 4 * word, data[word], 4'hF));
        u_host.write_burst(address, words, data, enables);
      end
    endcase
  endtask

  function automatic string handoff_name(input int kind);
    case (kind)
      HANDOFF_ONE_WRITE:  return "one write";
      HANDOFF_TWO_WRITES: return "two writes";
      HANDOFF_LINE_WORDS: return "sixteen writes";
      HANDOFF_READ_MISS:  return "a read miss";
      default:            return "a response";
    endcase
  endfunction

  task automatic notice_against_handoff(input int kind, input int delay, input int index);
    logic [31:0] data[16];
    longint      queued;
    longint      answered;
    int          served;
    int          waited;
    int          position;
    int          round;
    string       what;

    what = $sformatf("notice from node %0d %0d cycles after %s to node %0d", FAR_NODE, delay, handoff_name(kind),
                     OTHER_NODE);
    wait_until_quiet(8000, {what, ": before"});
    notice_round = (notice_round + 1) & 63;
    round = notice_round;
    queued = -1;
    fork
      handoff_action(kind, index);
      begin
        @(negedge lb_ads_n);
        cycles(delay);
        queued = u_ring.now();
        u_ring.restart_node(FAR_NODE, round);
      end
    join

    // The answer comes at once, or the far node repeats its notice
    waited = 0;
    while (u_ring.restart_round[FAR_NODE] >= 0 && waited < 600) begin
      cycles(1);
      waited++;
    end
    answered = (u_ring.restart_round[FAR_NODE] < 0) ? u_ring.resync_received_time[FAR_NODE] : -1;
    check(answered >= 0, $sformatf("%s: not answered", what));
    check(answered < 0 || answered - queued <= NOTICE_ANSWER_BOUND,
          $sformatf("%s: answered after %0d cycles", what, answered - queued));
    if (answered < 0) begin
      u_ring.restart_node(FAR_NODE, round);
      waited = 0;
      while (u_ring.restart_round[FAR_NODE] >= 0 && waited < 2000) begin
        cycles(10);
        waited += 10;
      end
      check(u_ring.restart_round[FAR_NODE] < 0, $sformatf("%s: repeated notice not answered", what));
    end
    wait_until_quiet(8000, {what, ": after the answer"});

    // Both directions start again at 0
    position = u_ring.writes.size();
    write_bytes(window_address(PLAIN_FAR) + 64 * (index % 512), pattern(5, index, 0), 4'hF);
    foreach (data[word]) data[word] = pattern(6, index, word);
    u_ring.send_line_write(FAR_NODE, 32'h0008_0000 + 64 * (index % 512), data);
    wait_until_quiet(8000, {what, ": after the writes to the far node"});
    served = entries_served;
    serve_queue();
    check(entries_served - served == 1, $sformatf("%s: %0d receive-queue entries for one write from the far node",
                                                  what, entries_served - served));
    for (int entry = position; entry < u_ring.writes.size(); entry++) begin
      if (u_ring.writes[entry].node == FAR_NODE) begin
        check(u_ring.writes[entry].number == 0, $sformatf("%s: write to the far node numbered %0d after the answer",
                                                          what, u_ring.writes[entry].number));
      end
    end
  endtask

  task automatic notices_against_handoffs();
    int kinds[$];
    int delays[$];

    // Delays from the hand-off's first address strobe at which the notice
    // reaches the transmitter while the hand-off is committed to the retry
    // store. Each lies inside a window of three cycles in this bench.
    map_transmitter_windows();
    kinds = '{HANDOFF_ONE_WRITE, HANDOFF_TWO_WRITES, HANDOFF_TWO_WRITES, HANDOFF_LINE_WORDS, HANDOFF_LINE_WORDS,
              HANDOFF_READ_MISS, HANDOFF_RESPONSE};
    delays = '{43, 43, 72, 72, 101, 16, 97};
    foreach (kinds[index]) notice_against_handoff(kinds[index], delays[index], index);
    check(page_mismatches(FAR_NODE, 16'h0D20) == 0 && page_mismatches(OTHER_NODE, 16'h0D30) == 0,
          $sformatf("notices against hand-offs: %0d words written to node %0d and %0d to node %0d differ",
                    page_mismatches(FAR_NODE, 16'h0D20), FAR_NODE, page_mismatches(OTHER_NODE, 16'h0D30), OTHER_NODE));
  endtask

  // Cases run at the end of the fairness, bypass and receive runs
  task automatic transmitter_fairness_cases();
    rout_second_idles(200, "fairness, passing load");
    echo_ahead_of_queued_packet();
    starved_write_turn();
  endtask

  task automatic transmitter_receive_cases();
    response_restart();
    notices_against_handoffs();
  endtask

  // ==========================================================================
  // Repairs of release 1.2: read engine
  // ==========================================================================

  localparam logic [31:0] PENDING_BITS = (32'd1 << STATUS_LINE_PENDING) | (32'd1 << STATUS_LINE_ARRIVED);

  // Arrival of the first read request after a mark that covers a line, or -1
  function automatic longint request_arrival(input int node, input logic [31:0] line_address, input int mark);
    for (int index = mark; index < u_ring.read_requests.size(); index++) begin
      if (u_ring.read_requests[index].node == node && line_address >= u_ring.read_requests[index].address &&
          line_address < u_ring.read_requests[index].address + 64 * (u_ring.read_requests[index].count + 1)) begin
        return u_ring.read_requests[index].arrival;
      end
    end
    return -1;
  endfunction

  task automatic wait_request(input int node, input logic [31:0] line_address, input int mark, input int limit,
                              output longint arrival);
    int waited;
    waited = 0;
    arrival = request_arrival(node, line_address, mark);
    while (arrival < 0 && waited < limit) begin
      cycles(10);
      waited += 10;
      arrival = request_arrival(node, line_address, mark);
    end
  endtask

  // --------------------------------------------------------------------------
  // STRICT read behind writes to other lines of its node
  // --------------------------------------------------------------------------

  // A burst to one window of the node, then at once a read of a word in the
  // STRICT window 21 of the same node, in another group of four lines
  task automatic strict_read_case(input int window, input int words, input int line);
    logic [31:0] data[16];
    logic [31:0] written;
    logic [31:0] written_line;
    logic [31:0] read_line;
    longint      served;
    int          write_mark;
    int          request_mark;
    int          applied;
    int          late;
    string       what;

    written = window_address(window) + 64 * line + 4;
    written_line = u_reference.remote_address(written) & 32'hFFFF_FFC0;
    read_line = window_address(21) + 64 * (line + 256);
    what = $sformatf("STRICT read of %h after %0d words to %h", u_reference.remote_address(read_line), words,
                     u_reference.remote_address(written));
    foreach (data[word]) data[word] = pattern(14, line, word);
    for (int word = 0; word < words; word++) void'(u_reference.host_write(written + 4 * word, data[word], 4'hF));
    write_mark = u_ring.writes.size();
    request_mark = u_ring.read_requests.size();
    u_host.write_burst(written, words, data, all_bytes);
    read_check(read_line + 8, 1, what, 60);
    wait_until_quiet(4000, what);

    served = request_arrival(FAR_NODE, u_reference.remote_address(read_line), request_mark);
    applied = 0;
    late = 0;
    for (int index = write_mark; index < u_ring.writes.size(); index++) begin
      if (u_ring.writes[index].node == FAR_NODE && u_ring.writes[index].address == written_line) begin
        applied++;
        if (served >= 0 && u_ring.writes[index].arrival > served) late++;
      end
    end
    check(served >= 0, $sformatf("%s: no read request reached the node", what));
    check(applied > 0 && late == 0,
          $sformatf("%s: the read request reached the node ahead of %0d of the %0d packets written before it", what,
                    late, applied));
  endtask

  task automatic strict_read_ordering();
    int bursts[3];

    bursts = '{1, 3, 8};
    map(20, FAR_NODE, 16'h3000, ENTRY_STRICT | ENTRY_WRITABLE);
    map(21, FAR_NODE, 16'h3001, ENTRY_STRICT | ENTRY_WRITABLE);
    map(22, FAR_NODE, 16'h3002, ENTRY_GATHER | ENTRY_WRITABLE);
    map(23, FAR_NODE, 16'h3003, ENTRY_WRITABLE);
    foreach (bursts[index]) begin
      strict_read_case(20, bursts[index], 16 + index);
      strict_read_case(22, bursts[index], 32 + index);
      strict_read_case(23, bursts[index], 48 + index);
    end
    check_far_memory("STRICT reads");
  endtask

  // --------------------------------------------------------------------------
  // Second read of a word after the node changed it
  // --------------------------------------------------------------------------

  // Two groups of a stream are read, then three words are each read, changed
  // at the node and read again. READ_WAIT is raised so that no read is
  // answered pending.
  task automatic refetch_after_change();
    logic [31:0] base;
    logic [31:0] remote;
    logic [11:0] offsets[3];
    int          mark;

    map(24, FAR_NODE, 16'h0900, ENTRY_PREFETCH | ENTRY_WRITABLE);
    write_register(READ_WAIT, 32'd1900);
    u_host.write_register(HOLD, 32'd1023);
    u_host.phase_limit = 1025;
    base = window_address(24);
    for (int line = 0; line < 8; line++) read_check(base + 64 * line, 16, "stream of two groups");

    offsets = '{12'h0C0, 12'h1B4, 12'h1DC};
    foreach (offsets[index]) begin
      remote = u_reference.remote_address(base + offsets[index]);
      read_check(base + offsets[index], 1, "first read of a word");
      far_host_write(FAR_NODE, remote, 32'h0F2D_0000 + index);
      mark = u_ring.read_requests.size();
      read_check(base + offsets[index], 1, $sformatf("read of %h after the node changed it", remote));
      check(request_arrival(FAR_NODE, {remote[31:6], 6'd0}, mark) >= 0,
            $sformatf("second read of %h was answered without fetching its line again", remote));
    end

    write_register(READ_WAIT, u_reference.register_reset(READ_WAIT));
    u_host.write_register(HOLD, 32'd64);
    u_host.phase_limit = 66;
  endtask

  // --------------------------------------------------------------------------
  // Reads answered pending while no request can be made
  // --------------------------------------------------------------------------

  // Every tracker waits for a slow node, and a read of another node is
  // answered pending
  task automatic pending_without_tracker();
    logic [31:0] late_line;
    logic [31:0] remote;
    logic [31:0] value;
    longint      arrival;
    int          mark;

    map(25, FAR_NODE, 16'h0A00, ENTRY_WRITABLE);
    map(26, OTHER_NODE, 16'h0A80, ENTRY_WRITABLE);
    wait_until_quiet(6000, "before every tracker is taken");

    mark = u_ring.read_requests.size();
    u_ring.park_responses = 1;
    for (int tracker = 0; tracker < READ_STREAMS; tracker++) begin
      u_host.read_word(window_address(25) + 256 * tracker, value);
      check(value == 32'hFFFF_FFFF, $sformatf("read of a line that its node answers late returned %h", value));
    end

    late_line = window_address(26) + 64 * 6;
    remote = u_reference.remote_address(late_line);
    write_register(STATUS, PENDING_BITS);
    u_host.read_word(late_line + 4, value);
    check(value == 32'hFFFF_FFFF, $sformatf("read with every tracker waiting returned %h", value));
    expect_register(STATUS, 32'd1 << STATUS_LINE_PENDING, PENDING_BITS,
                    "STATUS after a read with every tracker waiting");
    cycles(1000);

    // The slow node answers. Its lines raise LINE_ARRIVED too, so the other
    // node's response is held until the status has been cleared.
    u_ring.release_parked();
    u_ring.park_responses = 1;
    wait_request(OTHER_NODE, remote, mark, 4000, arrival);
    check(arrival >= 0, $sformatf("no read request for %h within 4000 cycles of a tracker becoming free, %s", remote,
                                  "after its read was answered pending"));
    cycles(300);
    write_register(STATUS, PENDING_BITS);
    expect_register(STATUS, 32'h0, PENDING_BITS, "STATUS cleared before the late line arrives");
    u_ring.release_parked();
    cycles(600);
    expect_register(STATUS, 32'd1 << STATUS_LINE_ARRIVED, 32'd1 << STATUS_LINE_ARRIVED,
                    $sformatf("LINE_ARRIVED for %h, whose read was answered pending with every tracker waiting", remote));
    mark = u_ring.read_requests.size();
    read_check(late_line + 4, 1, "repeated read of a line answered pending with every tracker waiting");
    check(request_arrival(OTHER_NODE, remote, mark) < 0,
          $sformatf("repeated read of %h fetched the line again after LINE_ARRIVED", remote));
    for (int tracker = 0; tracker < READ_STREAMS; tracker++) begin
      read_check(window_address(25) + 256 * tracker, 1, "line of the slow node");
    end
    write_register(STATUS, PENDING_BITS);
  endtask

  // A prefetch waits at the transmitter intake while the output carries only
  // passing traffic, and a read of another line is answered pending
  task automatic pending_behind_busy_engine();
    logic [31:0] stream;
    logic [31:0] late_line;
    logic [31:0] remote;
    logic [31:0] value;
    longint      arrival;
    int          write_mark;
    int          request_mark;

    map(27, FAR_NODE, 16'h0B00, ENTRY_PREFETCH | ENTRY_WRITABLE);
    stream = window_address(27);
    for (int line = 0; line < 3; line++) read_check(stream + 64 * line, 16, "stream group");
    read_check(stream + 192, 15, "stream group");
    wait_until_quiet(6000, "before the output is stalled");

    // Dense passing traffic with GO ignored upstream lets the first own
    // packet out and then nothing more. The writes behind it fill the 24
    // slots of the retry store.
    u_ring.passing_mode = 2;
    u_ring.obey_go = 0;
    cycles(200);
    write_bytes(window_address(25) + 64 * 40, 32'h0A00_0040, 4'hF);
    cycles(300);
    write_mark = u_ring.writes.size();
    request_mark = u_ring.read_requests.size();
    for (int index = 0; index < 26; index++) begin
      write_bytes(window_address(25) + 64 * (41 + index), 32'h0A00_0041 + index, 4'hF);
    end
    cycles(1000);

    // The last word of the group starts a prefetch that cannot be handed over
    read_check(stream + 252, 1, "last word of a stream group");
    late_line = window_address(26) + 64 * 20;
    remote = u_reference.remote_address(late_line);
    write_register(STATUS, PENDING_BITS);
    u_host.read_word(late_line + 8, value);
    check(value == 32'hFFFF_FFFF, $sformatf("read behind a waiting prefetch returned %h", value));
    expect_register(STATUS, 32'd1 << STATUS_LINE_PENDING, PENDING_BITS,
                    "STATUS after a read behind a waiting prefetch");
    cycles(300);
    check(u_ring.writes.size() == write_mark && u_ring.read_requests.size() == request_mark,
          "output was not stalled while the retry store filled");

    u_ring.passing_mode = 0;
    u_ring.obey_go = 1;
    wait_request(OTHER_NODE, remote, request_mark, 4000, arrival);
    check(arrival >= 0, $sformatf("no read request for %h within 4000 cycles of the output resuming, %s", remote,
                                  "after its read was answered pending"));
    cycles(600);
    expect_register(STATUS, 32'd1 << STATUS_LINE_ARRIVED, 32'd1 << STATUS_LINE_ARRIVED,
                    $sformatf("LINE_ARRIVED for %h, whose read was answered pending behind a waiting prefetch", remote));
    read_check(late_line + 8, 1, "repeated read of a line answered pending behind a waiting prefetch");
    write_register(STATUS, PENDING_BITS);
    wait_until_quiet(6000, "after the stalled output");
  endtask

  task automatic read_engine_polling();
    refetch_after_change();
    pending_without_tracker();
    pending_behind_busy_engine();
    wait_until_quiet(6000, "read engine cases");
    check_far_memory("read engine cases");
    expect_counters_clean("read engine cases");
  endtask

  // ==========================================================================
  // Repairs of release 1.2: receiver, test port and workload
  // ==========================================================================

  // Lines 0 and 1 of a four-line request arrive, a masked write carries
  // their acknowledgement, line 2 arrives about when that write starts and
  // line 3 after it ends. With two responses waiting, no lone ECHO_ACK1 may
  // leave before ECHO_DELAY after line 2. Line 2 is moved a cycle at a time
  // across the start of the write.
  task automatic echo_after_piggyback();
    logic [31:0] value;
    longint      line2_sent;
    int          echoes;
    int          writes;
    int          waited;
    int          far_retry;

    // The far node's retry timer must outlast the echo delay
    far_retry = u_ring.retry_time;
    u_ring.retry_time = 4000;
    write_register(ECHO_DELAY, 32'd1500);
    u_ring.park_responses = 1;
    for (int offset = 6; offset <= 18; offset++) begin
      u_host.read_word(window_address(5) + 32'h400 * offset + 32'h4000, value);
      waited = 0;
      while ((u_ring.parked.size() < 4 || u_ring.held_count(FAR_NODE, 1) > 0) && waited < 3000) begin
        cycles(10);
        waited += 10;
      end
      check(u_ring.parked.size() == 4, $sformatf("%0d responses to a four-line read", u_ring.parked.size()));
      u_ring.release_one_parked();
      u_ring.release_one_parked();
      cycles(100);

      echoes = u_ring.received[ECHO_ACK1];
      writes = u_ring.received[MASKED_WRITE];
      write_bytes(window_address(6) + 32'h40 * offset, pattern(1, offset, 0), 4'hF);
      cycles(offset);
      u_ring.release_one_parked();
      line2_sent = cycle();
      waited = 0;
      while (u_ring.received[MASKED_WRITE] == writes && waited < 2000) begin
        cycles(1);
        waited++;
      end
      u_ring.release_one_parked();
      cycles(300);
      check(u_ring.received[ECHO_ACK1] == echoes,
            $sformatf("ECHO_ACK1 %0d left %0d cycles after line 2 of a request, with two responses waiting and ECHO_DELAY 1500 (line 2 sent %0d cycles after the host write)",
                      u_ring.last_acked[2 * FAR_NODE + 1], u_ring.arrival_time[ECHO_ACK1] - line2_sent, offset));
    end
    u_ring.park_responses = 0;
    wait_until_quiet(4000, "echo after a piggyback");
    write_register(ECHO_DELAY, 32'd160);
    u_ring.retry_time = far_retry;
  endtask

  // Packets for this node with a reserved command and a good CRC are
  // dropped without a count, and the next packet in sequence is taken
  task automatic reserved_commands();
    int          commands[4];
    int          lengths[7];
    ring_packet  packet;
    logic [31:0] value;
    logic [31:0] data[16];

    commands = '{0, 13, 14, 15};
    lengths = '{3, 4, 5, 6, 8, 37, 41};
    enable_node(0, "reserved commands");
    write_register(STATUS, 32'h7FF);
    write_register(CRC_COUNT, 32'h0);

    foreach (commands[index]) begin
      foreach (lengths[position]) begin
        packet = header(LOCAL_NODE, FAR_NODE, commands[index]);
        while (packet.symbols.size() < lengths[position] - 1) begin
          packet.symbols.push_back(pattern(commands[index], position, packet.symbols.size()) & 16'hFFFF);
        end
        u_ring.send_raw(packet);
      end
    end
    while (u_ring.forward_list.size() > 0) cycles(10);
    cycles(100);

    read_register(CRC_COUNT, value);
    check(value == 0, $sformatf("CRC_COUNT %0d after 28 packets with reserved commands and a good CRC", value));
    read_register(STATUS, value);
    check(!value[STATUS_CRC_ERROR], "STATUS.CRC_ERROR set by packets with reserved commands and a good CRC");
    expect_register(RQ_COUNT, 0, 32'hFFFF_FFFF, "receive queue after packets with reserved commands");

    foreach (data[word]) data[word] = pattern(13, 112, word);
    u_ring.send_line_write(FAR_NODE, 32'h0000_7000, data);
    wait_until_quiet(4000, "after packets with reserved commands");
    serve_queue();
    check(served_at(32'h0000_7000) == 1, "line write after packets with reserved commands not taken once");
  endtask

  // A packet with BCAST set is forwarded unchanged and never taken, even
  // with TARGET equal to NODE_ID and the number the node expects next
  task automatic broadcast_forwarded();
    ring_packet  packet;
    logic [31:0] data[16];
    int          echoes;
    int          number;

    echoes = 0;
    for (int command = ECHO_ACK0; command <= ECHO_RETRY1; command++) echoes += u_ring.received[command];
    number = u_ring.next_number[2 * FAR_NODE];
    foreach (data[word]) data[word] = pattern(14, 116, word);
    packet = line_write(LOCAL_NODE, FAR_NODE, 32'h0000_7400, data);
    packet.set_sequence(number);
    u_ring.send_broadcast(packet);
    packet = read_response(OTHER_NODE, FAR_NODE, 3, 1, data);
    packet.set_sequence(u_ring.next_number[2 * FAR_NODE + 1]);
    u_ring.send_broadcast(packet);

    // Longer than ECHO_DELAY, so that an acknowledgement would have left
    cycles(600);
    check(u_ring.broadcast_back.size() == 2, $sformatf("%0d of 2 broadcast packets forwarded",
                                                       u_ring.broadcast_back.size()));
    foreach (u_ring.broadcast_back[index]) begin
      check(u_ring.broadcast_back[index] == u_ring.broadcast_sent[index],
            $sformatf("broadcast packet %0d forwarded changed", index));
    end
    expect_register(RQ_COUNT, 0, 32'hFFFF_FFFF, "receive queue after a broadcast line write to this node");
    for (int command = ECHO_ACK0; command <= ECHO_RETRY1; command++) echoes -= u_ring.received[command];
    check(echoes == 0, $sformatf("%0d echoes answered broadcast packets", -echoes));

    // The same number, without BCAST, is then the next packet taken
    foreach (data[word]) data[word] = pattern(14, 117, word);
    u_ring.send_line_write(FAR_NODE, 32'h0000_7800, data);
    wait_until_quiet(4000, "after broadcast packets");
    serve_queue();
    check(served_at(32'h0000_7400) == 0, "broadcast line write taken into the receive queue");
    check(served_at(32'h0000_7800) == 1, "line write after a broadcast packet not taken once");
  endtask

  // Memory BIST started with posted remote writes still in the node. The
  // run that is let finish must pass every macro, and the others are
  // aborted once the node is quiesced.
  task automatic bist_in_write_traffic();
    logic [3:0]  instruction;
    logic [63:0] captured;
    logic [8:0]  done;
    logic [8:0]  failed;
    int          delays[5];
    int          polls;

    delays = '{200, 100, 50, 25, 0};
    foreach (delays[index]) begin
      core_reset_cycle();
      u_reference.core_reset();
      wait_core_ready("BIST in write traffic");
      map_streams();
      enable_node(0, "BIST in write traffic");
      u_tap.scan_ir(4'h2, instruction);
      for (int write = 0; write < 8; write++) begin
        write_bytes(window_address(write % 4) + 64 * (96 + write) + 4 * write, pattern(15, write, index), 4'hF);
      end
      cycles(delays[index]);
      u_tap.scan_dr(10, 64'h1FF, captured);
      if (index < $size(delays) - 1) begin
        cycles(400);
        u_tap.scan_dr(10, 64'h000, captured);
      end
    end

    polls = 0;
    do begin
      #20000;
      bist_status(done, failed);
      polls++;
    end while (done != 9'h1FF && polls < 40);
    check(done == 9'h1FF && failed == 9'h000,
          $sformatf("BIST started with posted writes in the node: done %b fail %b", done, failed));
  endtask

  // BIST_RUN bit 9 reads 1 while controllers run and 0 once they are
  // aborted by a zero mask or by Test-Logic-Reset. Each abort is tried
  // after two run times, so that a value that follows the number of starts
  // cannot pass both.
  task automatic bist_running_flag();
    logic [3:0]  instruction;
    logic [63:0] captured;
    int          run_cycles[2];
    string       abort;

    run_cycles = '{100, 2000};
    for (int by_reset = 1; by_reset >= 0; by_reset--) begin
      abort = by_reset ? "Test-Logic-Reset" : "a zero mask";
      foreach (run_cycles[index]) begin
        u_tap.scan_ir(4'h2, instruction);
        u_tap.scan_dr(10, 64'h1FF, captured);
        cycles(run_cycles[index]);
        if (by_reset) begin
          u_tap.reset();
          u_tap.scan_ir(4'h2, instruction);
        end else begin
          u_tap.scan_dr(10, 64'h000, captured);
          check(captured[9] == 1, $sformatf("BIST_RUN bit 9 reads 0 while the controllers run, after %0d cycles",
                                            run_cycles[index]));
        end
        u_tap.idle(10);
        u_tap.scan_dr(10, 64'h000, captured);
        check(captured[9] == 0, $sformatf("BIST_RUN bit 9 reads 1 after an abort by %s after %0d cycles", abort,
                                          run_cycles[index]));
      end
    end
  endtask

  // ==========================================================================
  // Repairs of release 1.2: write-gather unit
  // ==========================================================================

  // Packets that reached a far line, in their order of arrival
  function automatic void line_packets(input int node, input logic [31:0] line_address, output int found[$]);
    found.delete();
    foreach (u_ring.writes[index]) begin
      if (u_ring.writes[index].node == node && u_ring.writes[index].address == line_address) found.push_back(index);
    end
  endfunction

  function automatic logic [63:0] word_mask(input int word, input logic [3:0] enables);
    return 64'(enables) << (4 * word);
  endfunction

  localparam int GATHER_WINDOW = 60;

  // Four gathered words of a line, then one more write to that line through
  // another window of the same page before the slot times out
  task automatic gather_then_write(input int window, input int line, input int word, input logic [3:0] enables,
                                   input logic [31:0] value, output longint written);
    logic [31:0] data[16];
    logic [3:0]  gathered[16];
    logic [31:0] base;

    base = window_address(GATHER_WINDOW) + 64 * line;
    foreach (data[index]) begin
      data[index] = pattern(13, line, index);
      gathered[index] = 4'hF;
    end
    for (int index = 0; index < 4; index++) void'(u_reference.host_write(base + 4 * index, data[index], 4'hF));
    u_host.write_burst(base, 4, data, gathered);
    write_bytes(window_address(window) + 64 * line + 4 * word, value, enables);
    written = cycle();
  endtask

  // Writes through STRICT and plain windows to the line of the open gather slot
  task automatic strict_on_gather_line();
    logic [31:0] line_address;
    logic [63:0] mask;
    longint      written[3];
    int          words[3];
    logic [3:0]  enables[3];
    int          found[$];
    string       what;

    map(GATHER_WINDOW, FAR_NODE, 16'h0D00, ENTRY_GATHER | ENTRY_WRITABLE);
    map(61, FAR_NODE, 16'h0D00, ENTRY_STRICT | ENTRY_WRITABLE);
    map(62, FAR_NODE, 16'h0D00, ENTRY_STRICT | ENTRY_GATHER | ENTRY_WRITABLE);
    map(63, FAR_NODE, 16'h0D00, ENTRY_WRITABLE);

    // The timeout is set far out, so that only the second write can close the slot
    write_register(GATHER_TIMEOUT, 32'd4000);

    // Line 0: STRICT word over a gathered word. Line 1: STRICT bytes beside
    // the gathered words. Line 2: plain write beside them.
    words = '{2, 9, 9};
    enables = '{4'hF, 4'b0110, 4'hF};
    for (int line = 0; line < 3; line++) begin
      gather_then_write(61 + line, line, words[line], enables[line], 32'h57C7_0000 + line, written[line]);
      cycles(800);
    end
    wait_until_quiet(3000, "writes on a gather line");

    // STRICT writes leave alone, after the gathered words
    for (int line = 0; line < 2; line++) begin
      what = $sformatf("STRICT write on the open gather line, window %0d", 61 + line);
      line_address = {16'h0D00, 16'(64 * line)};
      line_packets(FAR_NODE, line_address, found);
      mask = word_mask(words[line], enables[line]);
      check(found.size() == 2,
            $sformatf("%s: %0d packets, first mask %h, expected the gathered words (mask %h), then the STRICT word alone (mask %h)",
                      what, found.size(), found.size() > 0 ? u_ring.writes[found[0]].mask : 64'h0, 64'hFFFF, mask));
      if (found.size() != 2) continue;

      check(u_ring.writes[found[0]].command == MASKED_WRITE && u_ring.writes[found[0]].mask == 64'h0000_0000_0000_FFFF,
            $sformatf("%s: first packet %s mask %h, expected the gathered words, mask %h", what,
                      command_name(u_ring.writes[found[0]].command), u_ring.writes[found[0]].mask, 64'hFFFF));
      check(u_ring.writes[found[1]].command == MASKED_WRITE && u_ring.writes[found[1]].mask == mask,
            $sformatf("%s: second packet %s mask %h, expected the STRICT word alone, mask %h", what,
                      command_name(u_ring.writes[found[1]].command), u_ring.writes[found[1]].mask, mask));
      check(u_ring.writes[found[1]].arrival / 10 - written[line] < 400,
            $sformatf("%s: STRICT word arrived %0d cycles after its write", what,
                      u_ring.writes[found[1]].arrival / 10 - written[line]));
    end

    // A plain write merges into the slot and sends it at once
    what = "plain write on the open gather line";
    line_packets(FAR_NODE, {16'h0D00, 16'h0080}, found);
    mask = 64'hFFFF | word_mask(words[2], enables[2]);
    check(found.size() == 1, $sformatf("%s: %0d packets, expected one with the gathered words and the write", what,
                                       found.size()));
    if (found.size() == 1) begin
      check(u_ring.writes[found[0]].command == MASKED_WRITE && u_ring.writes[found[0]].mask == mask,
            $sformatf("%s: %s mask %h, expected mask %h", what, command_name(u_ring.writes[found[0]].command),
                      u_ring.writes[found[0]].mask, mask));
      check(u_ring.writes[found[0]].arrival / 10 - written[2] < 400,
            $sformatf("%s: slot arrived %0d cycles after the write", what,
                      u_ring.writes[found[0]].arrival / 10 - written[2]));
    end

    check_far_memory("writes on a gather line");
    write_register(GATHER_TIMEOUT, 32'd64);
  endtask

  // ==========================================================================
  // Repairs of release 1.3
  // ==========================================================================

  // --------------------------------------------------------------------------
  // STRICT read behind a gathered write to another node
  // --------------------------------------------------------------------------

  localparam int GATHER_FAR   = 28;
  localparam int STRICT_OTHER = 29;

  // Words gathered for the far node, then in the next bus cycle a read
  // through the STRICT window of the other node. The write must start on
  // rout before the read request.
  task automatic strict_read_other_node_case(input int words, input int line);
    logic [31:0] data[16];
    logic [31:0] written;
    logic [31:0] written_line;
    logic [31:0] read_address;
    longint      write_start;
    longint      request_start;
    int          write_command;
    int          packets;
    int          links;
    int          mismatches;
    string       what;

    written = window_address(GATHER_FAR) + 64 * line;
    written_line = u_reference.remote_address(written);
    read_address = window_address(STRICT_OTHER) + 64 * line + 8;
    what = $sformatf("STRICT read of %h at node %0d after %0d gathered words to %h at node %0d",
                     u_reference.remote_address(read_address), OTHER_NODE, words, written_line, FAR_NODE);
    foreach (data[word]) data[word] = pattern(11, line, word);
    for (int word = 0; word < words; word++) void'(u_reference.host_write(written + 4 * word, data[word], 4'hF));
    links = u_ring.link_start.size();
    u_host.write_burst(written, words, data, all_bytes);
    read_check(read_address, 1, what, 60);
    wait_until_quiet(4000, what);

    write_start = -1;
    request_start = -1;
    write_command = 0;
    packets = 0;
    for (int index = links; index < u_ring.link_start.size(); index++) begin
      if (u_ring.link_target[index] == FAR_NODE && u_ring.link_address[index] == written_line &&
          u_ring.link_command[index] inside {LINE_WRITE, MASKED_WRITE}) begin
        packets++;
        if (write_start < 0) begin
          write_start = u_ring.link_start[index];
          write_command = u_ring.link_command[index];
        end
      end
      if (u_ring.link_target[index] == OTHER_NODE && u_ring.link_command[index] == READ_REQUEST &&
          request_start < 0) begin
        request_start = u_ring.link_start[index];
      end
    end
    check(request_start >= 0, $sformatf("%s: no READ_REQUEST reached node %0d", what, OTHER_NODE));
    check(packets == 1 && write_command == MASKED_WRITE,
          $sformatf("%s: %0d packets to the line, first %s, expected one MASKED_WRITE", what, packets,
                    command_name(write_command)));
    if (request_start >= 0 && write_start >= 0) begin
      check(write_start < request_start,
            $sformatf("%s: READ_REQUEST started on rout %0d cycles before the MASKED_WRITE", what,
                      (write_start - request_start) / 10));
    end

    mismatches = 0;
    for (int word = 0; word < words; word++) begin
      if (u_ring.memory_read(FAR_NODE, written_line + 4 * word) !== data[word]) mismatches++;
    end
    check(mismatches == 0, $sformatf("%s: %0d of the %0d words differ at node %0d", what, mismatches, words,
                                     FAR_NODE));
  endtask

  task automatic strict_read_other_node();
    int bursts[3];

    bursts = '{1, 3, 8};
    map(GATHER_FAR, FAR_NODE, 16'h3010, ENTRY_GATHER | ENTRY_WRITABLE);
    map(STRICT_OTHER, OTHER_NODE, 16'h3020, ENTRY_STRICT);
    foreach (bursts[index]) strict_read_other_node_case(bursts[index], 4 * index + 1);
    check_far_memory("STRICT reads behind writes to another node");
  endtask

  // --------------------------------------------------------------------------
  // First send of a packet by a resend run
  // --------------------------------------------------------------------------

  localparam int RUN_WINDOW = 32;

  bit run_posting;
  bit run_stopped;
  int run_posted;

  initial begin
    run_posting = 0;
    run_stopped = 1;
    run_posted = 0;
  end

  // One word to each line of the window, every four bus cycles, which is
  // faster than the link takes them. Writes that wait out READ_WAIT / 2 at
  // dispatch while the store is full are dropped, so the reference model
  // does not keep them.
  task automatic post_run_writes();
    run_stopped = 0;
    while (run_posting && run_posted < 1024) begin
      u_host.write_word(window_address(RUN_WINDOW) + 64 * run_posted, 32'h5E4D_0000 + run_posted);
      run_posted++;
      repeat (2) @(negedge lclk);
    end
    run_stopped = 1;
  endtask

  // Lines of the window that the far node took between two times, in ns
  function automatic void run_lines_taken(input longint from_time, input longint to_time,
                                          output logic [31:0] lines[$]);
    lines.delete();
    foreach (u_ring.writes[index]) begin
      if (u_ring.writes[index].node == FAR_NODE && u_ring.writes[index].address[31:16] == 16'h0E00 &&
          u_ring.writes[index].arrival >= from_time && u_ring.writes[index].arrival < to_time) begin
        lines.push_back(u_ring.writes[index].address);
      end
    end
  endfunction

  // Sends of a far line on rout, before and from a time in ns
  function automatic void run_sends(input logic [31:0] line, input longint split, output int sends,
                                    output int late_sends, output int number);
    sends = 0;
    late_sends = 0;
    number = -1;
    foreach (u_ring.link_start[index]) begin
      if (u_ring.link_target[index] != FAR_NODE || u_ring.link_command[index] != MASKED_WRITE ||
          u_ring.link_address[index] != line) continue;
      if (u_ring.link_start[index] < split) begin
        sends++;
        number = u_ring.link_number[index];
      end else begin
        late_sends++;
      end
    end
  endfunction

  // The far node takes every packet. It withholds its acknowledgements
  // until the retry limit restarts the pair, then acknowledges the resend
  // from 0, which also carries the writes that the node marks sent while it
  // runs, and then withholds them again. Every packet of the second loss
  // has had its first send from a resend run and must leave 1 + RETRY_LIMIT
  // times before the notice.
  task automatic first_send_in_resend_run();
    logic [31:0] first_lost[$];
    logic [31:0] second_lost[$];
    logic [31:0] status;
    longint      first_notice;
    longint      withheld;
    longint      second_notice;
    int          mark;
    int          first;
    int          posted;
    int          newest;
    int          taken;
    int          sends;
    int          late_sends;
    int          number;
    int          misses;
    int          waited;

    map(RUN_WINDOW, FAR_NODE, 16'h0E00, ENTRY_WRITABLE);
    wait_until_quiet(8000, "before the resend run case");
    write_register(RETRY_TIME, 32'd300);
    write_register(RETRY_LIMIT, 32'd1);
    write_register(STATUS, 32'h7FF);
    write_register(LOST_COUNT, 0);

    // First loss: nothing acknowledged. Its packets are not counted one by
    // one, because those that the first resend run carried are dropped with
    // the oldest after a single send.
    mark = u_ring.notices;
    u_ring.withhold_acks[2 * FAR_NODE] = 1;
    run_posted = 0;
    run_posting = 1;
    fork
      post_run_writes();
    join_none
    wait_notice(mark, "resend run, first loss");
    first_notice = u_ring.last_notice_time;
    u_ring.withhold_acks[2 * FAR_NODE] = 0;

    // The resend from 0 carries the renumbered writes and then the new ones
    // that the node marks sent while it runs. Acknowledgements stop between
    // two echoes, once a write posted after the notice has been taken, so
    // that none of the later packets is acknowledged.
    mark = u_ring.notices;
    posted = run_posted + 1;
    first = u_ring.writes.size();
    taken = 0;
    newest = -1;
    waited = 0;
    while ((newest < posted || u_ring.pending_acks[2 * FAR_NODE] != 0) && waited < 8000) begin
      @(posedge clk);
      for (; first < u_ring.writes.size(); first++) begin
        if (u_ring.writes[first].node == FAR_NODE && u_ring.writes[first].address[31:16] == 16'h0E00) begin
          taken++;
          newest = int'(u_ring.writes[first].address[15:6]);
        end
      end
      waited++;
    end
    check(newest >= posted,
          $sformatf("resend run: no write posted after the restart taken within 8000 cycles, %0d taken", taken));
    u_ring.withhold_acks[2 * FAR_NODE] = 1;
    withheld = $time;
    run_posting = 0;

    // Second loss
    wait_notice(mark, "resend run, second loss");
    second_notice = -1;
    foreach (u_ring.link_start[index]) begin
      if (u_ring.link_target[index] == FAR_NODE && u_ring.link_command[index] == RESET_NOTICE &&
          u_ring.link_start[index] > withheld && second_notice < 0) begin
        second_notice = u_ring.link_start[index];
      end
    end
    u_ring.withhold_acks[2 * FAR_NODE] = 0;
    wait (run_stopped);
    wait_until_quiet(12000, "after the resend run case");

    run_lines_taken(0, first_notice, first_lost);
    run_lines_taken(withheld, second_notice, second_lost);
    $display("errors: resend run, %0d writes, %0d lost at the first limit, %0d taken before the second, %0d lost there",
             run_posted, first_lost.size(), taken, second_lost.size());
    check(second_lost.size() > 0, "resend run: no packet taken while the acknowledgements were withheld again");

    // Sends of each packet of the second loss
    misses = 0;
    foreach (second_lost[index]) begin
      run_sends(second_lost[index], second_notice, sends, late_sends, number);
      if (sends != 2 || late_sends != 0) begin
        misses++;
        if (misses <= 4) begin
          check(0, $sformatf("resend run: line %h (seq %0d) left %0d times before the RESET_NOTICE and %0d times after, expected 2 (1 + RETRY_LIMIT 1) and 0",
                             second_lost[index], number, sends, late_sends));
        end
      end
    end
    check(misses == 0,
          $sformatf("resend run: %0d of the %0d packets of the second loss left other than 1 + RETRY_LIMIT times",
                    misses, second_lost.size()));

    read_register(HSTATUS, status);
    check(status[HSTATUS_WRITE_REFUSED] == 0, "resend run: a write was refused");
    expect_lost(first_lost.size() + second_lost.size(), "resend run");
    write_register(STATUS, 32'h7FF);
    write_register(RETRY_TIME, 32'd500);
    write_register(RETRY_LIMIT, 32'd3);
  endtask

  // --------------------------------------------------------------------------
  // STRICT read behind a write carried by another node's resend
  // --------------------------------------------------------------------------

  localparam int RESEND_WRITES = 33;
  localparam int RESEND_STRICT = 34;
  localparam int RESEND_READS  = 35;

  localparam int BY_RETRY_ECHO  = 0;
  localparam int BY_RETRY_TIMER = 1;

  // A write to the far node is posted while a resend to that node is due,
  // so it is marked sent and leaves only with the resend run. A read through
  // the STRICT window of the other node follows in the next bus cycle, and
  // its request must start on rout after the write.
  //
  // For a retry echo the far node loses the first of two writes and answers
  // the second with ECHO_RETRY0, and the write is posted delay cycles after
  // the first left, so that it reaches the retry store just after the echo.
  // For the retry timer the far node withholds its acknowledgements of six
  // read requests, and the write is posted delay cycles after the first
  // resend. That run leaves gaps between its short packets.
  task automatic strict_read_behind_resend_case(input int cause, input int delay, input int pad, input int trial);
    logic [31:0] written;
    logic [31:0] written_line;
    logic [31:0] value;
    logic [31:0] read_address;
    longint      base;
    longint      run_start;
    longint      write_start;
    longint      request_start;
    int          links;
    int          index;
    int          requests;
    int          waited;
    bit          written_out;
    int          seen[64];
    string       what;

    written = window_address(RESEND_WRITES) + 64 * 4 * trial + 64 * 2 + 8;
    written_line = u_reference.remote_address(written) & ~32'h3F;
    read_address = window_address(RESEND_STRICT) + 64 * trial + 4;
    what = cause == BY_RETRY_ECHO ? "retry echo" : "retry timer";
    what = $sformatf("STRICT read behind a %s resend, trial %0d (delay %0d, pad %0d)", what, trial, delay, pad);
    wait_until_quiet(12000, what);
    cycles(pad);
    links = u_ring.link_start.size();

    // Resend to the far node
    if (cause == BY_RETRY_ECHO) begin
      u_ring.lose_next_dut_packet = 1;
      for (int line = 0; line < 2; line++) begin
        write_bytes(window_address(RESEND_WRITES) + 64 * 4 * trial + 64 * line, 32'h5E50_0000 + 16 * trial + line,
                    4'hF);
      end
      waited = 0;
      while (u_ring.link_start.size() == links && waited < 4000) begin
        @(posedge clk);
        waited++;
      end
      check(u_ring.link_start.size() > links, $sformatf("%s: no write left for the far node", what));
      base = u_ring.link_start.size() > links ? u_ring.link_start[links] : $time;
    end else begin
      u_ring.withhold_acks[2 * FAR_NODE] = 1;
      for (int line = 0; line < 6; line++) begin
        u_host.read_word(window_address(RESEND_READS) + 64 * (8 * trial + line), value);
      end
      requests = 0;
      index = links;
      waited = 0;
      while (requests <= 6 && waited < 6000) begin
        if (index < u_ring.link_start.size()) begin
          if (u_ring.link_target[index] == FAR_NODE && u_ring.link_command[index] == READ_REQUEST) requests++;
          index++;
        end else begin
          @(posedge clk);
          waited++;
        end
      end
      check(requests > 6, $sformatf("%s: no read request resent within 6000 cycles", what));
      base = $time;
    end

    // Write, then the STRICT read
    while ($time < base + 10 * delay) @(posedge clk);
    write_bytes(written, 32'h5E5F_0000 + trial, 4'hF);
    read_check(read_address, 1, what, 60);

    // The withheld acknowledgements are given once the write has left, so
    // that nothing times out into the next trial
    written_out = 0;
    index = links;
    waited = 0;
    while (!written_out && waited < 3000) begin
      if (index < u_ring.link_start.size()) begin
        written_out = u_ring.link_target[index] == FAR_NODE && u_ring.link_address[index] == written_line;
        index++;
      end else begin
        @(posedge clk);
        waited++;
      end
    end
    if (cause == BY_RETRY_TIMER) begin
      u_ring.withhold_acks[2 * FAR_NODE] = 0;
      cycles(100);
      u_ring.queue_echo(FAR_NODE, ECHO_ACK0, (u_ring.expect_number[2 * FAR_NODE] - 1) & 63);
    end
    wait_until_quiet(12000, what);

    // Order on rout
    foreach (seen[number]) seen[number] = 0;
    run_start = -1;
    write_start = -1;
    request_start = -1;
    for (index = links; index < u_ring.link_start.size(); index++) begin
      if (u_ring.link_target[index] == FAR_NODE &&
          u_ring.link_command[index] inside {MASKED_WRITE, READ_REQUEST}) begin
        if (seen[u_ring.link_number[index]] > 0 && run_start < 0) run_start = u_ring.link_start[index];
        seen[u_ring.link_number[index]]++;
        if (u_ring.link_address[index] == written_line && write_start < 0) write_start = u_ring.link_start[index];
      end
      if (u_ring.link_target[index] == OTHER_NODE && u_ring.link_command[index] == READ_REQUEST &&
          request_start < 0) begin
        request_start = u_ring.link_start[index];
      end
    end
    $display("ordering: %s: resend run from cycle %0d, write from %0d, READ_REQUEST from %0d", what,
             run_start < 0 ? -1 : (run_start - base) / 10, write_start < 0 ? -1 : (write_start - base) / 10,
             request_start < 0 ? -1 : (request_start - base) / 10);
    check(write_start >= 0, $sformatf("%s: the write never left for node %0d", what, FAR_NODE));
    check(request_start >= 0, $sformatf("%s: no READ_REQUEST reached node %0d", what, OTHER_NODE));
    check(run_start >= 0 && write_start >= run_start,
          $sformatf("%s: the write left for node %0d outside its resend run, so the case was not reached", what,
                    FAR_NODE));
    if (write_start >= 0 && request_start >= 0) begin
      check(write_start < request_start,
            $sformatf("%s: READ_REQUEST to node %0d started on rout %0d cycles before the write to node %0d posted ahead of it",
                      what, OTHER_NODE, (write_start - request_start) / 10, FAR_NODE));
    end

    value = u_ring.memory_read(FAR_NODE, u_reference.remote_address(written));
    check(value === 32'h5E5F_0000 + trial,
          $sformatf("%s: node %0d holds %h at %h, expected %h", what, FAR_NODE, value,
                    u_reference.remote_address(written), 32'h5E5F_0000 + trial));
  endtask

  task automatic strict_read_behind_resend();
    map(RESEND_WRITES, FAR_NODE, 16'h3030, ENTRY_WRITABLE);
    map(RESEND_STRICT, OTHER_NODE, 16'h3040, ENTRY_STRICT);
    map(RESEND_READS, FAR_NODE, 16'h3050, 32'h0);

    // Retry echo over several phases of the node's timing
    for (int trial = 0; trial < 6; trial++) strict_read_behind_resend_case(BY_RETRY_ECHO, 40, trial, trial);

    // Retry timer with runs of read requests
    write_register(RETRY_TIME, 32'd1000);
    for (int trial = 0; trial < 3; trial++) begin
      strict_read_behind_resend_case(BY_RETRY_TIMER, 20 * trial, 0, 6 + trial);
    end
    write_register(RETRY_TIME, 32'd2048);
    check_far_memory("STRICT reads behind a resend to another node");
  endtask

  // ==========================================================================
  // Repairs of release 1.4
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Retry store slot refilled during a resend
  // --------------------------------------------------------------------------

  localparam int REFILL_HELD  = 36;
  localparam int REFILL_OTHER = 37;

  localparam int FREED_BY_ACK   = 0;
  localparam int FREED_BY_RETRY = 1;
  localparam int FREED_BY_LIMIT = 2;
  localparam int FREED_BY_BUSY  = 3;

  // S1 of a data packet to a node under a number, at the ring output pins
  task automatic wait_rout_start(input int node, input int number, input int limit, output bit seen);
    logic [15:0] first;
    int          position;
    int          waited;
    position = 0;
    waited = 0;
    seen = 0;
    while (!seen && waited < limit) begin
      @(negedge rout_clk);
      waited++;
      if (!rout_flag) begin
        position = 0;
      end else begin
        if (position == 0) first = rout_data;
        if (position == 1) seen = int'(first[5:0]) == node && is_data_packet(int'(rout_data[15:12])) &&
                                  int'(rout_data[11:6]) == number;
        position++;
      end
    end
  endtask

  // The far node takes single-word writes and withholds its acknowledgements.
  // When the retry timer's resend of the oldest starts on rout, the input is
  // packed with passing traffic, so the next resend waits at the output
  // after the transmitter has taken it. Its slot is then freed by an
  // acknowledgement of the newest, by a retry or busy echo for the newest, or
  // by the drop at RETRY_LIMIT 1, and four writes to the other node are
  // posted to take the free slots. Each resend to the far node must carry
  // exactly the words of its first send. After the busy echo the probe of the
  // newest is answered with ECHO_ACK0, which must end the busy state.
  task automatic slot_refill_case(input int cause);
    logic [31:0] value;
    longint      queued;
    longint      posted;
    longint      resend_start;
    string       what;
    int          writes;
    int          mark;
    int          links;
    int          first;
    int          newest;
    int          waited;
    int          sends;
    int          bad_crc;
    int          echo_command;
    bit          seen;

    case (cause)
      FREED_BY_ACK:   what = "slot freed by ECHO_ACK0 during a resend";
      FREED_BY_RETRY: what = "slot freed by the acknowledgement implied by ECHO_RETRY0 during a resend";
      FREED_BY_BUSY:  what = "slot freed by the acknowledgement implied by ECHO_BUSY0 during a resend";
      default:        what = "slot freed by a drop at RETRY_LIMIT during a resend";
    endcase
    writes = cause == FREED_BY_LIMIT ? 2 : 3;
    write_register(RETRY_LIMIT, cause == FREED_BY_LIMIT ? 32'd1 : 32'd15);
    wait_until_quiet(12000, what);
    u_ring.resend_watch_start();
    bad_crc = u_ring.bad_crc_seen;

    // Writes to the far node, taken but not acknowledged
    mark = u_ring.writes.size();
    links = u_ring.link_start.size();
    u_ring.withhold_acks[2 * FAR_NODE] = 1;
    for (int line = 0; line < writes; line++) begin
      write_bytes(window_address(REFILL_HELD) + 64 * (4 * cause + line) + 4 * line,
                  32'h5E60_0000 + 16 * cause + line, 4'hF);
    end
    waited = 0;
    while (u_ring.writes.size() < mark + writes && waited < 2000) begin
      cycles(10);
      waited += 10;
    end
    check(u_ring.writes.size() == mark + writes, $sformatf("%s: %0d of %0d writes reached node %0d", what,
                                                           u_ring.writes.size() - mark, writes, FAR_NODE));
    first = u_ring.writes.size() > mark ? u_ring.writes[mark].number : 0;
    newest = (first + writes - 1) & 63;

    // Resend of the oldest, then a packed input
    wait_rout_start(FAR_NODE, first, 4000, seen);
    check(seen, $sformatf("%s: number %0d was not resent within 4000 cycles", what, first));
    u_ring.passing_mode = 2;
    u_ring.obey_go = 0;
    cycles(100);

    // Free the slots of the held resend
    if (cause == FREED_BY_LIMIT) begin
      waited = 0;
      read_register(LOST_COUNT, value);
      while (value < writes && waited < 4000) begin
        cycles(20);
        waited += 20;
        read_register(LOST_COUNT, value);
      end
      check(value == writes, $sformatf("%s: LOST_COUNT %0d, expected %0d", what, value, writes));
    end else begin
      case (cause)
        FREED_BY_ACK:   echo_command = ECHO_ACK0;
        FREED_BY_RETRY: echo_command = ECHO_RETRY0;
        default:        echo_command = ECHO_BUSY0;
      endcase
      queued = u_ring.now();
      u_ring.queue_echo(FAR_NODE, echo_command, newest);
      waited = 0;
      while (u_ring.sent_time_of[echo_command] < queued && waited < 200) begin
        cycles(1);
        waited++;
      end
    end
    cycles(40);

    // Four writes to the other node take the free slots
    for (int line = 0; line < 4; line++) begin
      write_bytes(window_address(REFILL_OTHER) + 64 * (4 * cause + line) + 4 * (15 - line),
                  32'h5E70_0000 + 16 * cause + line, 4'hF);
    end
    posted = $time;
    cycles(300);
    u_ring.passing_mode = 0;
    u_ring.obey_go = 1;

    // The probe of the newest follows the held resend, and it is answered
    // only after its last symbol, because the far node would otherwise
    // acknowledge the held resend as a duplicate and end the busy state early
    if (cause == FREED_BY_BUSY) begin
      wait_rout_start(FAR_NODE, newest, 2000, seen);
      check(seen, $sformatf("%s: no probe of number %0d within 2000 cycles of the input clearing", what, newest));
      cycles(expected_symbols(MASKED_WRITE) + 2);
      read_register(STATUS, value);
      check(value[STATUS_BUSY_SEEN], $sformatf("%s: STATUS %h without BUSY_SEEN", what, value));
      u_ring.queue_echo(FAR_NODE, ECHO_ACK0, newest);
    end
    u_ring.withhold_acks[2 * FAR_NODE] = 0;
    wait_delivered(OTHER_NODE, store_line(REFILL_OTHER, 4 * cause + 3), 3000);

    // Last acknowledgement and loss report
    if (cause == FREED_BY_RETRY) u_ring.queue_echo(FAR_NODE, ECHO_ACK0, newest);
    if (cause == FREED_BY_LIMIT) expect_lost(writes, what);
    wait_until_quiet(12000, what);

    // No busy target left
    if (cause == FREED_BY_BUSY) begin
      write_bytes(window_address(REFILL_HELD) + 64 * (4 * cause + writes) + 4 * writes,
                  32'h5E60_0000 + 16 * cause + writes, 4'hF);
      wait_delivered(FAR_NODE, store_line(REFILL_HELD, 4 * cause + writes), 400);
      check(deliveries(FAR_NODE, store_line(REFILL_HELD, 4 * cause + writes)) == 1,
            $sformatf("%s: a write to node %0d after the probe was answered was taken %0d times within 400 cycles",
                      what, FAR_NODE, deliveries(FAR_NODE, store_line(REFILL_HELD, 4 * cause + writes))));
      wait_until_quiet(12000, what);
    end
    u_ring.resend_watch = 0;

    // The held resend left after the writes were posted
    sends = 0;
    resend_start = -1;
    for (int index = links; index < u_ring.link_start.size(); index++) begin
      if (u_ring.link_target[index] == FAR_NODE && u_ring.link_command[index] == MASKED_WRITE &&
          u_ring.link_number[index] == ((first + 1) & 63)) begin
        sends++;
        if (sends == 2) resend_start = u_ring.link_start[index];
      end
    end
    $display("errors: %s: %0d resends compared, resend of %0d at cycle %0d, writes to node %0d posted by cycle %0d",
             what, u_ring.resends_compared, (first + 1) & 63, resend_start / 10, OTHER_NODE, posted / 10);
    check(resend_start > posted,
          $sformatf("%s: number %0d was not resent after the writes to node %0d were posted, so the case was not reached",
                    what, (first + 1) & 63, OTHER_NODE));
    foreach (u_ring.resend_faults[index]) check(0, $sformatf("%s: %s", what, u_ring.resend_faults[index]));
    check(u_ring.bad_crc_seen == bad_crc,
          $sformatf("%s: %0d packets with a bad CRC", what, u_ring.bad_crc_seen - bad_crc));
    for (int line = 0; line < 4; line++) begin
      check(deliveries(OTHER_NODE, store_line(REFILL_OTHER, 4 * cause + line)) == 1,
            $sformatf("%s: write %0d to node %0d delivered %0d times", what, line, OTHER_NODE,
                      deliveries(OTHER_NODE, store_line(REFILL_OTHER, 4 * cause + line))));
    end
  endtask

  task automatic slot_refilled_during_resend();
    logic [31:0] retry_time;
    logic [31:0] retry_limit;

    read_register(RETRY_TIME, retry_time);
    read_register(RETRY_LIMIT, retry_limit);
    map(REFILL_HELD, FAR_NODE, 16'h0B00 + 16'(REFILL_HELD), ENTRY_WRITABLE);
    map(REFILL_OTHER, OTHER_NODE, 16'h0B00 + 16'(REFILL_OTHER), ENTRY_WRITABLE);
    write_register(RETRY_TIME, 32'd1200);
    slot_refill_case(FREED_BY_ACK);
    slot_refill_case(FREED_BY_RETRY);
    slot_refill_case(FREED_BY_LIMIT);
    slot_refill_case(FREED_BY_BUSY);
    unmap(REFILL_HELD);
    unmap(REFILL_OTHER);
    write_register(RETRY_TIME, retry_time);
    write_register(RETRY_LIMIT, retry_limit);
    write_register(STATUS, 32'h7FF);
  endtask

  // ==========================================================================
  // Mutant survivors of release 1.2
  // ==========================================================================

  // A far node outside MEMBERS that never answers busy
  localparam int FIFTH_NODE = 30;

  // Four nodes each refuse one write with a busy echo, so that four busy
  // targets of class 0 are tracked at once. A fifth node then takes a write
  // and acknowledges it, and its next write must leave at once, because it
  // never answered busy. The four are released before their first probe.
  task automatic write_beside_four_busy_targets();
    int nodes[4];
    int busy;
    int waited;

    nodes = '{FAR_NODE, OTHER_NODE, OUTSIDE_NODE, SECOND_OUTSIDE_NODE};
    write_register(RETRY_TIME, 32'd2000);
    write_register(BACKOFF, 32'd1500);
    map(57, FIFTH_NODE, 16'h0B39, ENTRY_WRITABLE);
    u_ring.serves[FIFTH_NODE] = 1;
    foreach (nodes[index]) begin
      map(52 + index, nodes[index], 16'h0B00 + 16'(52 + index), ENTRY_WRITABLE);
      u_ring.serves[nodes[index]] = 1;
    end
    wait_until_quiet(8000, "before four busy targets");

    // One refused write to each busy node
    busy = u_ring.busy_echoes;
    foreach (nodes[index]) begin
      u_ring.busy_hold[nodes[index]] = 1;
      u_host.write_word(window_address(52 + index), 32'hE7A0_0000 + index);
    end
    waited = 0;
    while (u_ring.busy_echoes < busy + 4 && waited < 1000) begin
      cycles(10);
      waited += 10;
    end
    check(u_ring.busy_echoes == busy + 4,
          $sformatf("four busy targets: %0d of 4 writes refused busy", u_ring.busy_echoes - busy));

    // First write to the fifth node and its acknowledgement
    u_host.write_word(window_address(57), 32'hE7B0_0000);
    wait_delivered(FIFTH_NODE, store_line(57, 0), 1000);
    waited = 0;
    while (u_ring.pending_acks[2 * FIFTH_NODE] > 0 && waited < 1000) begin
      cycles(10);
      waited += 10;
    end
    cycles(50);

    // Second write, with nothing queued for the node
    u_host.write_word(window_address(57) + 64, 32'hE7B0_0001);
    wait_delivered(FIFTH_NODE, store_line(57, 1), 600);
    check(deliveries(FIFTH_NODE, store_line(57, 0)) == 1 && deliveries(FIFTH_NODE, store_line(57, 1)) == 1,
          $sformatf("four busy targets: node %0d, which never answered busy, got its first write %0d times and its second %0d times within 600 cycles",
                    FIFTH_NODE, deliveries(FIFTH_NODE, store_line(57, 0)), deliveries(FIFTH_NODE, store_line(57, 1))));

    // Released, each busy node gets its write by probe or retry timer
    foreach (nodes[index]) u_ring.busy_hold[nodes[index]] = 0;
    foreach (nodes[index]) wait_delivered(nodes[index], store_line(52 + index, 0), 4000);
    wait_until_quiet(8000, "after four busy targets");
    foreach (nodes[index]) begin
      check(deliveries(nodes[index], store_line(52 + index, 0)) == 1,
            $sformatf("four busy targets: refused write to node %0d delivered %0d times after its release", nodes[index],
                      deliveries(nodes[index], store_line(52 + index, 0))));
    end

    u_ring.serves[OUTSIDE_NODE] = 0;
    u_ring.serves[SECOND_OUTSIDE_NODE] = 0;
    u_ring.serves[FIFTH_NODE] = 0;
    write_register(BACKOFF, 32'd256);
    write_register(RETRY_TIME, 32'd500);
    write_register(STATUS, 32'h7FF);
  endtask

  // The far node sends its reset notice while the node holds four writes
  // for it, and one idle later an acknowledgement of all four under their
  // old numbers. Echoes from a peer are ignored while its restart runs, so
  // the four are delivered again, numbered from 0 in their order.
  task automatic acknowledgement_during_restart();
    int     first;
    int     newest;
    int     position;
    int     waited;
    longint restarted;

    map(56, FAR_NODE, 16'h0B38, ENTRY_WRITABLE);
    write_register(RETRY_TIME, 32'd6000);
    wait_until_quiet(8000, "before an acknowledgement during a restart");
    first = u_ring.writes.size();
    u_ring.withhold_acks[2 * FAR_NODE] = 1;
    for (int line = 0; line < 4; line++) u_host.write_word(window_address(56) + 64 * line, 32'hE6A0_0000 + line);
    waited = 0;
    while (u_ring.writes.size() < first + 4 && waited < 2000) begin
      cycles(10);
      waited += 10;
    end
    check(u_ring.writes.size() == first + 4,
          $sformatf("acknowledgement during a restart: %0d of 4 writes arrived", u_ring.writes.size() - first));
    newest = u_ring.writes[u_ring.writes.size() - 1].number;

    // Notice, then the acknowledgement right behind it
    restarted = $time;
    u_ring.restart_node(FAR_NODE, 50);
    u_ring.queue_echo(FAR_NODE, ECHO_ACK0, newest);
    waited = 0;
    while (late_writes(FAR_NODE, 16'h0B38, restarted) < 4 && waited < 3000) begin
      cycles(10);
      waited += 10;
    end
    wait_until_quiet(8000, "after an acknowledgement during a restart");
    check(u_ring.resync_received_time[FAR_NODE] >= restarted / 10,
          "acknowledgement during a restart: the far node's notice was not answered");

    position = 0;
    for (int index = first + 4; index < u_ring.writes.size(); index++) begin
      if (u_ring.writes[index].node != FAR_NODE) continue;
      check(u_ring.writes[index].address == store_line(56, position) && u_ring.writes[index].number == position,
            $sformatf("acknowledgement during a restart: delivery %0d after the notice is line %h numbered %0d",
                      position, u_ring.writes[index].address, u_ring.writes[index].number));
      position++;
    end
    check(position == 4,
          $sformatf("acknowledgement during a restart: %0d of 4 held writes delivered again after the far node's notice, with ECHO_ACK0 %0d one idle behind it",
                    position, newest));
    write_register(RETRY_TIME, 32'd500);
    write_register(STATUS, 32'h7FF);
  endtask

  task automatic retry_store_survivors();
    write_beside_four_busy_targets();
    acknowledgement_during_restart();
  endtask

  // ==========================================================================
  // Late and redelivered read responses
  // ==========================================================================

  // Peer A answers late, and B is the target of the tracker's new request
  localparam int PEER_A = FAR_NODE;
  localparam int PEER_B = OTHER_NODE;

  // Windows without PREFETCH, so that each read fetches one line
  localparam int LATE_A      = 40;
  localparam int LATE_B      = 41;
  localparam int LATE_A_LOW  = 42;
  localparam int LATE_A_HIGH = 43;
  localparam int LATE_B_HIGH = 44;

  // A held response waits this many cycles unless released earlier
  localparam longint HELD = 64'd1_000_000;

  int late_round;

  initial late_round = 40;

  // Named check of the late_responses run, reported whether it holds or not
  function automatic void verdict(input bit condition, input string message);
    if (condition) $display("%t PASS %s", $time, message);
    else check(0, {"FAIL ", message});
  endfunction

  function automatic logic [31:0] late_address(input int window, input logic [31:0] remote);
    return window_address(window) | {16'd0, remote[15:0]};
  endfunction

  // Registers of the cases: a read request is lost after two resends, and a
  // read waits for its line rather than being answered pending
  task automatic late_registers();
    write_register(READ_WAIT, 32'd1900);
    write_register(ECHO_DELAY, 32'd60);
    write_register(RETRY_TIME, 32'd300);
    write_register(RETRY_LIMIT, 32'd2);
    write_register(HOLD, 32'd1023);
    u_host.phase_limit = 1025;
    map(LATE_A, PEER_A, 16'h9400, 32'h0);
    map(LATE_B, PEER_B, 16'h9401, 32'h0);
    map(LATE_A_LOW, PEER_A, 16'h100F, 32'h0);
    map(LATE_A_HIGH, PEER_A, 16'h107F, 32'h0);
    map(LATE_B_HIGH, PEER_B, 16'h1015, 32'h0);
  endtask

  // Chip reset in mid-run. The far nodes keep their state and answer the
  // notices that follow.
  task automatic late_reset_assert();
    u_ring.dut_takes = 0;
    u_ring.lenient = 1;
    @(negedge clk);
    rst_n = 0;
    u_host.monitor = 0;
  endtask

  task automatic late_reset_release(input string what);
    #1000;
    rst_n = 1;
    u_reference.chip_reset();
    repeat (4) @(posedge lclk);
    u_host.monitor = 1;
    wait_core_ready(what);
    u_ring.lenient = 0;
    late_registers();
    enable_node(0, what);
  endtask

  // Nothing left to acknowledge between a peer and the node
  task automatic wait_peer_idle(input int node, input string what);
    int waited;
    waited = 0;
    while ((u_ring.held_count(node, 0) > 0 || u_ring.held_count(node, 1) > 0 ||
            u_ring.pending_acks[2 * node] > 0 || u_ring.pending_acks[2 * node + 1] > 0) && waited < 4000) begin
      cycles(10);
      waited += 10;
    end
    check(waited < 4000, $sformatf("%s: node %0d still holds packets for the node", what, node));
  endtask

  // Read of a word, repeated a few times while it is answered pending
  task automatic late_read(input logic [31:0] address, output logic [31:0] first, output logic [31:0] value,
                           output int pending);
    u_host.read_word(address, first);
    value = first;
    pending = 0;
    while (value == 32'hFFFF_FFFF && pending < 3) begin
      @(negedge lclk);
      u_host.read_word(address, value);
      pending++;
    end
  endtask

  // Arrival of the held response against the request that released it
  task automatic late_timing(input string what, input ring_packet late);
    ring_packet answer;
    longint     origin;
    int         waited;

    if (u_ring.release_request == null || late == null) return;
    answer = u_ring.release_request.answer;
    waited = 0;
    while (answer.finished_time < 0 && waited < 1000) begin
      cycles(10);
      waited += 10;
    end
    origin = u_ring.release_request.start / 10;
    $display("%s: TAG %0d to node %0d left rout at cycle %0d = T; node %0d's late TAG %0d OLD %0d fully on rin at T+%0d, the own answer at T+%0d",
             what, u_ring.release_request.tag, u_ring.release_request.node, origin, late.node, late.response_tag(),
             late.response_old(), late.finished_time / 10 + 1 - origin, answer.finished_time / 10 + 1 - origin);
    verdict(late.finished_time > u_ring.release_request.start && late.finished_time / 10 < answer.first_sent_time,
            $sformatf("%s: the late response arrived on rin while the request that it meets was outstanding", what));
  endtask

  // Reads of one line each until the tracker has committed the given
  // number of requests. The held response leaves when the last of them
  // reaches its node, ahead of that request's own answer, which is held 400
  // cycles. That read must return its own line's word.
  task automatic late_reads(input string what, input int tracker, input int commits, input int window,
                            input logic [31:0] first_remote, input ring_packet late, input logic [31:0] late_line);
    logic [31:0] remote;
    logic [31:0] address;
    logic [31:0] first;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] stale;
    int          pending;
    int          reads;
    bit          released;

    u_ring.arm_release(tracker, commits, 400);
    released = 0;
    reads = 0;
    while (!released && reads < 3 * STREAMS) begin
      remote = first_remote + 64 * reads;
      address = late_address(window, remote);
      late_read(address, first, value, pending);
      expected = u_reference.host_read(address);
      released = u_ring.release_tracker < 0;
      reads++;
      if (!released) check(value === expected, $sformatf("%s: read %h returned %h, expected %h", what, remote, value,
                                                         expected));
    end
    verdict(released, $sformatf("%s: tracker %0d made %0d requests in %0d reads, and the late response left at the last",
                                what, tracker, commits, reads));
    if (released) begin
      stale = u_ring.memory_read(late.node, {late_line[31:6], remote[5:0]});
      verdict(first === expected && value === expected,
              $sformatf("%s: read %h of node %0d returns %h, not %h of node %0d's late line %h (answered %h, then %h after %0d pending)",
                        what, remote, u_reference.entry_node(address), expected, stale, late.node, late_line, first,
                        value, pending));
      late_timing(what, late);
    end else begin
      u_ring.release_tracker = -1;
      u_ring.release_delayed(u_ring.now());
    end
    u_ring.release_answer_delay = 0;
  endtask

  // --------------------------------------------------------------------------
  // Chip reset with a held answer
  // --------------------------------------------------------------------------

  // Tracker 0's first request after rst_n goes to A, which acknowledges it
  // and holds its answer. After a chip reset tracker 0's first request goes
  // to B, and A's answer arrives while it is outstanding.
  task automatic late_chip_reset_case();
    logic [31:0] value;
    ring_packet  late;
    int          mark;
    int          tracker;

    mark = u_ring.read_requests.size();
    u_ring.delay_enable = 1;
    u_ring.delay_address = 32'h9400_36C0;
    u_ring.delay_time = HELD;
    u_host.read_word(late_address(LATE_A, 32'h9400_36C0), value);
    tracker = u_ring.read_requests.size() > mark ? u_ring.tracker_of(u_ring.read_requests[mark].tag) : -1;
    late = u_ring.delayed_packet;
    check(value == 32'hFFFF_FFFF && tracker == 0 && late != null,
          $sformatf("chip reset: read of A's held line returned %h through tracker %0d", value, tracker));
    if (late == null) return;
    wait_peer_idle(PEER_A, "chip reset");
    late_reset_assert();
    late_reset_release("chip reset");
    late_reads("chip reset", tracker, 1, LATE_B, 32'h9401_6EE0, late, 32'h9400_36C0);
    wait_until_quiet(8000, "chip reset");
  endtask

  // --------------------------------------------------------------------------
  // Chip reset with answers in the receive path
  // --------------------------------------------------------------------------

  // A's answers to trackers 1 and 0 reach rin while rst_n holds the node,
  // so A keeps them. After the reset A delivers them again, the one for
  // tracker 0 last and fully on rin about 146 ns after the address phase of
  // a read that makes tracker 0 request another line of A. Tracker 0 then
  // commits while that answer is still in the node's receive path.
  task automatic late_receive_path_case();
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] address;
    logic [31:0] expected;
    logic [31:0] stale;
    ring_packet  kept[$];
    ring_packet  redelivered;
    ring_packet  last;
    realtime     target;
    realtime     taken;
    longint      start;
    int          mark;
    int          pending;
    int          waited;
    int          far_retry;
    int          tracker;

    write_register(READ_WAIT, 32'd300);
    mark = u_ring.read_requests.size();
    u_ring.park_responses = 1;
    u_host.read_word(late_address(LATE_A_LOW, 32'h100F_AF40), value);
    u_host.read_word(late_address(LATE_A_LOW, 32'h100F_0C00), value);
    u_ring.park_responses = 0;
    check(u_ring.read_requests.size() == mark + 2 && u_ring.parked.size() == 2 &&
          u_ring.tracker_of(u_ring.read_requests[mark].tag) == 0 &&
          u_ring.tracker_of(u_ring.read_requests[mark + 1].tag) == 1,
          "chip reset in mid-traffic: the reads before the reset did not take trackers 0 and 1");
    if (u_ring.parked.size() != 2) return;
    kept = '{u_ring.parked[1], u_ring.parked[0]};
    u_ring.parked = kept;

    // Both answers leave while rst_n is low
    far_retry = u_ring.retry_time;
    u_ring.retry_time = 100000;
    u_ring.redelivery_time[PEER_A] = u_ring.now() + HELD;
    late_reset_assert();
    u_ring.release_parked();
    cycles(90);
    check(u_ring.held_count(PEER_A, 1) == 2 && kept[1].finished_time > 0,
          $sformatf("chip reset in mid-traffic: A holds %0d answers sent during the reset", u_ring.held_count(PEER_A, 1)));
    late_reset_release("chip reset in mid-traffic");
    cycles(50);
    redelivered = kept[0];
    last = kept[1];

    // The first answer starts at a known cycle, so the read can be placed
    // against the end of the second. The second follows after one idle, and
    // its last symbol is taken 5 ns after it is driven. The address phase is
    // sampled 20 ns after the rising lclk edge at which the read is queued.
    start = u_ring.now() + 10;
    u_ring.redelivery_time[PEER_A] = start;
    waited = 0;
    while (redelivered.finished_time < start * 10 && waited < 200) begin
      cycles(1);
      waited++;
    end
    target = redelivered.finished_time + 370 + 5 - 146;
    @(posedge lclk);
    while ($realtime + 30 < target) @(posedge lclk);
    address = late_address(LATE_A_HIGH, 32'h107F_0FA4);
    mark = u_ring.read_requests.size();
    late_read(address, first, value, pending);
    expected = u_reference.host_read(address);
    stale = u_ring.memory_read(PEER_A, 32'h100F_AF64);
    taken = address_time + lclk_period / 2.0;
    waited = 0;
    while (u_ring.read_requests.size() == mark && waited < 1000) begin
      cycles(10);
      waited += 10;
    end
    tracker = u_ring.read_requests.size() > mark ? u_ring.tracker_of(u_ring.read_requests[mark].tag) : -1;
    $display("chip reset in mid-traffic: tracker 0's old answer fully on rin %0.0f ns after the address phase, the new request TAG %0d left rout %0d cycles after it",
             last.finished_time + 5 - taken, tracker >= 0 ? u_ring.read_requests[mark].tag : -1,
             tracker >= 0 ? (u_ring.read_requests[mark].start - last.finished_time) / 10 : -1);
    verdict(tracker == 0 && last.response_old() && last.finished_time + 5 - taken >= 126 &&
            last.finished_time + 5 - taken <= 166 && u_ring.read_requests[mark].start > last.finished_time,
            "chip reset in mid-traffic: tracker 0 requested the new line while A's redelivered answer to its old request was in the receive path");
    verdict(first === expected && value === expected,
            $sformatf("chip reset in mid-traffic: read %h of node %0d returns %h, not %h of A's line 100faf40 from before the reset (answered %h, then %h after %0d pending)",
                      32'h107F_0FA4, PEER_A, expected, stale, first, value, pending));
    u_ring.retry_time = far_retry;
    wait_until_quiet(8000, "chip reset in mid-traffic");
  endtask

  // A of release 1.4 holds its answer to tracker 1 across a chip reset and
  // delivers it while tracker 1 awaits a line of B for a read answered
  // pending. Only the SOURCE check can drop it.
  task automatic late_line_arrived_case();
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] address;
    logic [31:0] expected;
    logic [31:0] status;
    ring_packet  redelivered;
    int          mark;
    int          pending;
    int          waited;
    int          far_retry;
    int          tracker;

    u_ring.release_14[PEER_A] = 1;
    write_register(READ_WAIT, 32'd300);
    mark = u_ring.read_requests.size();
    u_ring.park_responses = 1;
    u_host.read_word(late_address(LATE_A_LOW, 32'h100F_4000), value);
    u_ring.park_responses = 0;
    check(u_ring.read_requests.size() == mark + 1 && u_ring.parked.size() == 1 &&
          u_ring.tracker_of(u_ring.read_requests[mark].tag) == 1,
          "LINE_ARRIVED: the read before the reset did not take tracker 1");
    if (u_ring.parked.size() != 1) return;
    redelivered = u_ring.parked[0];
    far_retry = u_ring.retry_time;
    u_ring.retry_time = 100000;
    u_ring.redelivery_time[PEER_A] = u_ring.now() + HELD;
    late_reset_assert();
    u_ring.release_parked();
    cycles(50);
    check(u_ring.held_count(PEER_A, 1) == 1, "LINE_ARRIVED: A holds no answer sent during the reset");
    late_reset_release("LINE_ARRIVED");

    // Tracker 0 serves a read, and tracker 1's read of B is answered pending
    read_check(late_address(LATE_B_HIGH, 32'h1015_0040), 1, "LINE_ARRIVED, first read after the reset");
    write_register(STATUS, PENDING_BITS);
    address = late_address(LATE_B_HIGH, 32'h1015_F544);
    u_ring.delay_enable = 1;
    u_ring.delay_address = 32'h1015_F540;
    u_ring.delay_time = HELD;
    mark = u_ring.read_requests.size();
    u_host.read_word(address, value);
    tracker = u_ring.read_requests.size() > mark ? u_ring.tracker_of(u_ring.read_requests[mark].tag) : -1;
    read_register(STATUS, status);
    check(value == 32'hFFFF_FFFF && tracker == 1 && status[STATUS_LINE_PENDING],
          $sformatf("LINE_ARRIVED: read of B's held line returned %h through tracker %0d, STATUS %h", value, tracker,
                    status));

    // A's old answer with tracker 1's TAG
    u_ring.redelivery_time[PEER_A] = u_ring.now();
    waited = 0;
    while (u_ring.held_count(PEER_A, 1) > 0 && waited < 2000) begin
      cycles(10);
      waited += 10;
    end
    cycles(100);
    read_register(STATUS, status);
    verdict(u_ring.held_count(PEER_A, 1) == 0 && !status[STATUS_LINE_ARRIVED],
            $sformatf("LINE_ARRIVED: A's redelivered TAG %0d answer, taken and acknowledged, leaves STATUS.LINE_ARRIVED at 0 while tracker 1 awaits B (STATUS %h)",
                      redelivered.response_tag(), status));

    // B's line arrives
    u_ring.release_delayed(u_ring.now());
    cycles(600);
    read_register(STATUS, status);
    verdict(status[STATUS_LINE_ARRIVED], $sformatf("LINE_ARRIVED: set when B's line 1015f540 arrives (STATUS %h)", status));
    late_read(address, first, value, pending);
    expected = u_reference.host_read(address);
    verdict(first === expected && value === expected,
            $sformatf("LINE_ARRIVED: read %h of node %0d returns %h, not %h of A's line 100f4000 (answered %h, then %h after %0d pending)",
                      32'h1015_F544, PEER_B, expected, u_ring.memory_read(PEER_A, 32'h100F_4004), first, value,
                      pending));
    write_register(STATUS, PENDING_BITS);
    u_ring.release_14[PEER_A] = 0;
    u_ring.retry_time = far_retry;
    wait_until_quiet(8000, "LINE_ARRIVED");
  endtask

  // --------------------------------------------------------------------------
  // Loss report
  // --------------------------------------------------------------------------

  // Tracker t's request to A is taken but never acknowledged, so it leaves
  // three times and is reported lost, and the pair restarts. A's answer to
  // it arrives while t's given request since the loss is outstanding.
  task automatic late_loss_case(input string what, input int window, input int commits, input logic [31:0] lost_line,
                                input logic [31:0] first_remote);
    logic [31:0] value;
    logic [31:0] status;
    ring_packet  late;
    int          requests;
    int          links;
    int          sends;
    int          mark;
    int          tracker;

    wait_until_quiet(8000, {what, ": before"});
    write_register(STATUS, 32'h7FF);
    write_register(LOST_COUNT, 0);
    requests = u_ring.read_requests.size();
    links = u_ring.link_address.size();
    mark = u_ring.notices;
    u_ring.delay_enable = 1;
    u_ring.delay_address = lost_line;
    u_ring.delay_time = HELD;
    u_ring.withhold_acks[2 * PEER_A] = 1;
    u_host.read_word(late_address(LATE_A, lost_line), value);
    wait_notice(mark, what);
    u_ring.withhold_acks[2 * PEER_A] = 0;
    limit_restart(PEER_A);
    read_register(STATUS, status);
    sends = 0;
    for (int index = links; index < u_ring.link_address.size(); index++) begin
      if (u_ring.link_command[index] == READ_REQUEST && u_ring.link_address[index] == lost_line) sends++;
    end
    check(value == 32'hFFFF_FFFF && sends == 3 && status[STATUS_LOST_REQUEST] && !status[STATUS_LINE_PENDING],
          $sformatf("%s: read of the lost line returned %h after %0d sends, STATUS %h", what, value, sends, status));
    expect_lost(1, what);
    tracker = u_ring.read_requests.size() > requests ? u_ring.tracker_of(u_ring.read_requests[requests].tag) : -1;
    late = u_ring.delayed_packet;
    check(tracker >= 0 && late != null, $sformatf("%s: no request taken with its answer held", what));
    if (late == null) return;
    late_reads(what, tracker, commits, window, first_remote, late, lost_line);
    wait_until_quiet(8000, {what, ": after"});
  endtask

  // --------------------------------------------------------------------------
  // Restarts of the pair while a tracker awaits A
  // --------------------------------------------------------------------------

  // A's notice while a read waits on its answer (peer) or on its
  // acknowledgement (store). Either way the read is answered with all ones
  // and the error bit, with neither LINE_PENDING nor LOST_REQUEST. A's
  // answers are held until released, delayed or parked.
  task automatic late_restart_read(input string what, input logic [31:0] line, input bit unacknowledged,
                                   output int tracker, output longint restart_time);
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] lost;
    longint      answered;
    int          requests;
    int          waited;

    wait_until_quiet(8000, {what, ": before"});
    wait_peer_idle(PEER_A, what);
    write_register(STATUS, 32'h7FF);
    write_register(LOST_COUNT, 0);
    requests = u_ring.read_requests.size();
    if (unacknowledged) begin
      u_ring.park_responses = 1;
    end else begin
      u_ring.delay_enable = 1;
      u_ring.delay_address = line;
      u_ring.delay_time = HELD;
    end
    u_ring.withhold_acks[2 * PEER_A] = unacknowledged;
    restart_time = -1;
    answered = -1;
    fork
      begin
        u_host.read_word(late_address(LATE_A, line), value);
        answered = $time;
      end
      begin
        waited = 0;
        while (u_ring.read_requests.size() == requests && waited < 1000) begin
          cycles(1);
          waited++;
        end
        cycles(unacknowledged ? 60 : 200);
        restart_time = $time;
        late_round = (late_round + 1) & 63;
        u_ring.restart_node(PEER_A, late_round);
      end
    join
    read_register(STATUS, status);
    read_register(LOST_COUNT, lost);
    tracker = u_ring.read_requests.size() > requests ? u_ring.tracker_of(u_ring.read_requests[requests].tag) : -1;
    verdict(value == 32'hFFFF_FFFF && answered - restart_time < 4000 && !status[STATUS_LINE_PENDING] &&
            !status[STATUS_LOST_REQUEST] && lost == 0,
            $sformatf("%s: the read waiting on tracker %0d's request to A is answered %h %0d cycles after A's notice, with neither LINE_PENDING nor LOST_REQUEST (STATUS %h, LOST_COUNT %0d)",
                      what, tracker, value, (answered - restart_time) / 10, status, lost));
    waited = 0;
    while (u_ring.restart_round[PEER_A] >= 0 && waited < 2000) begin
      cycles(10);
      waited += 10;
    end
    check(u_ring.restart_round[PEER_A] < 0, $sformatf("%s: A's notice not answered", what));
  endtask

  task automatic late_peer_restart_case();
    ring_packet  late;
    longint      restart_time;
    int          tracker;

    late_restart_read("peer restart", 32'h9400_0900, 0, tracker, restart_time);
    late = u_ring.delayed_packet;
    if (late == null || tracker < 0) return;
    late_reads("peer restart", tracker, 2, LATE_B, 32'h9401_402C, late, 32'h9400_0900);
    wait_until_quiet(8000, "peer restart: after");
  endtask

  // The request is still in retry store 0 at A's notice, so it leaves again
  // renumbered from 0 and with TAG 15. A's answer to that is held until
  // tracker 3 fills a line of A, because 3 is what TAG 15 leaves of a
  // tracker index with its upper bits or with 12 trackers taken off.
  task automatic late_store_restart_case();
    logic [31:0] address;
    logic [31:0] first;
    logic [31:0] value;
    logic [31:0] expected;
    ring_packet  original;
    ring_packet  tagless;
    ring_packet  answer;
    longint      restart_time;
    int          tracker;
    int          requests;
    int          resent;
    int          waited;
    int          pending;
    int          reads;
    bit          met;

    requests = u_ring.read_requests.size();
    late_restart_read("retry store 0", 32'h9400_0A00, 1, tracker, restart_time);
    original = u_ring.read_requests.size() > requests ? u_ring.read_requests[requests].answer : null;
    resent = -1;
    waited = 0;
    while (resent < 0 && waited < 3000) begin
      for (int index = requests; index < u_ring.read_requests.size(); index++) begin
        if (u_ring.read_requests[index].address == 32'h9400_0A00 && u_ring.read_requests[index].start > restart_time) begin
          resent = index;
        end
      end
      cycles(10);
      waited += 10;
    end
    tagless = resent >= 0 ? u_ring.read_requests[resent].answer : null;
    verdict(resent >= 0 && u_ring.read_requests[resent].tag == 15 && u_ring.read_requests[resent].number == 0,
            $sformatf("retry store 0: tracker %0d's request held across A's notice leaves again numbered %0d with TAG %0d",
                      tracker, resent >= 0 ? u_ring.read_requests[resent].number : -1,
                      resent >= 0 ? u_ring.read_requests[resent].tag : -1));

    // Reads of A, each answer parked, until one takes tracker 3
    met = 0;
    reads = 0;
    while (!met && reads < 2 * STREAMS && tagless != null) begin
      address = late_address(LATE_A, 32'h9400_0C24 + 64 * reads);
      requests = u_ring.read_requests.size();
      fork
        late_read(address, first, value, pending);
        begin
          waited = 0;
          while (u_ring.read_requests.size() == requests && waited < 1000) begin
            cycles(1);
            waited++;
          end
          answer = u_ring.read_requests.size() > requests ? u_ring.read_requests[requests].answer : null;
          met = answer != null && u_ring.tracker_of(u_ring.read_requests[requests].tag) == 3;
          if (met) begin
            u_ring.release_parked_packet(tagless);
            waited = 0;
            while (tagless.finished_time < 0 && waited < 1000) begin
              cycles(10);
              waited += 10;
            end
            cycles(100);
          end
          if (answer != null) u_ring.release_parked_packet(answer);
        end
      join
      expected = u_reference.host_read(address);
      reads++;
      if (met) begin
        verdict(first === expected && value === expected,
                $sformatf("retry store 0: the answer to the TAG 15 request, arriving while tracker 3 fills line %h of A, reaches no tracker: read %h returns %h, not %h (answered %h, then %h after %0d pending)",
                          32'h9400_0C00 + 64 * (reads - 1), 32'h9400_0C24 + 64 * (reads - 1), expected,
                          u_ring.memory_read(PEER_A, 32'h9400_0A24), first, value, pending));
      end else begin
        check(value === expected, $sformatf("retry store 0: read %h returned %h, expected %h", address, value, expected));
      end
    end
    verdict(met, $sformatf("retry store 0: tracker 3 made a request to A within %0d reads", reads));

    // The answer to the first send, with OLD, changes nothing either
    u_ring.park_responses = 0;
    if (original != null) u_ring.release_parked_packet(original);
    u_ring.release_parked();
    wait_until_quiet(8000, "retry store 0: after");
    for (int index = 0; index < STREAMS + 1; index++) begin
      read_check(late_address(LATE_A, 32'h9400_0A00 + 64 * index), 1, "retry store 0: read after the restart");
    end
  endtask

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  // A holds its answer to tracker t's request across a core reset of the
  // node, and it arrives while t's second request since the reset is
  // outstanding
  task automatic late_core_reset_case();
    logic [31:0] value;
    ring_packet  late;
    int          mark;
    int          tracker;

    wait_until_quiet(8000, "core reset: before");
    mark = u_ring.read_requests.size();
    u_ring.delay_enable = 1;
    u_ring.delay_address = 32'h9400_0B00;
    u_ring.delay_time = HELD;
    u_host.read_word(late_address(LATE_A, 32'h9400_0B00), value);
    tracker = u_ring.read_requests.size() > mark ? u_ring.tracker_of(u_ring.read_requests[mark].tag) : -1;
    late = u_ring.delayed_packet;
    check(value == 32'hFFFF_FFFF && tracker >= 0 && late != null,
          $sformatf("core reset: read of A's held line returned %h through tracker %0d", value, tracker));
    if (late == null) return;
    wait_peer_idle(PEER_A, "core reset");
    core_reset_cycle();
    u_reference.core_reset();
    wait_core_ready("core reset");
    late_registers();
    enable_node(0, "core reset");
    late_reads("core reset", tracker, 2, LATE_B, 32'h9401_502C, late, 32'h9400_0B00);
    wait_until_quiet(8000, "core reset: after");
  endtask

  // --------------------------------------------------------------------------
  // The node as responder
  // --------------------------------------------------------------------------

  // Next receive-queue entry, a read request, popped and not answered
  task automatic pop_request(input string what, output queue_entry entry);
    logic [31:0] count;
    logic [31:0] header;
    int          waited;

    waited = 0;
    read_register(RQ_COUNT, count);
    while (count < 2 && waited < 100) begin
      cycles(20);
      waited++;
      read_register(RQ_COUNT, count);
    end
    entry = new();
    entry.command = -1;
    if (count < 2) begin
      check(0, $sformatf("%s: no read request in the receive queue", what));
      return;
    end
    pop(header);
    pop(entry.address);
    entry.command = int'(header[31:28]);
    entry.source = int'(header[21:16]);
    entry.count = int'(header[13:12]);
    entry.tag = int'(header[11:8]);
    entry.epoch = int'(header[27:22]);
    check(entry.command == READ_REQUEST && header[4:0] == 5'd1,
          $sformatf("%s: receive-queue header %h is not a read request", what, header));
  endtask

  task automatic answer_request(input queue_entry entry, input int epoch);
    write_register(RESP_HEADER, (epoch << 12) | (entry.tag << 8) | entry.source);
    for (int index = 0; index < 16; index++) write_register(RESP_DATA, host_memory_read(entry.address + 4 * index));
  endtask

  // Responses that reached a node after a mark, with a tag, taken or dropped for OLD
  function automatic int responses_with(input int mark, input int node, input int tag);
    int count;
    count = 0;
    for (int index = mark; index < u_ring.responses.size(); index++) begin
      if (u_ring.responses[index].node == node && u_ring.responses[index].tag == tag) count++;
    end
    return count;
  endfunction

  function automatic int old_responses_with(input int mark, input int node, input int tag);
    int count;
    count = 0;
    for (int index = mark; index < u_ring.old_responses.size(); index++) begin
      if (u_ring.old_responses[index].node == node && u_ring.old_responses[index].tag == tag) count++;
    end
    return count;
  endfunction

  // A response that the node holds for A, unacknowledged, when A's notice
  // arrives leaves again with OLD
  task automatic late_held_response_case();
    int taken;
    int dropped;
    int waited;

    wait_until_quiet(8000, "held response: before");
    wait_peer_idle(PEER_A, "held response");
    taken = u_ring.responses.size();
    dropped = u_ring.old_responses.size();
    u_ring.withhold_acks[2 * PEER_A + 1] = 1;
    u_ring.send_read_request(PEER_A, 32'h0009_1000, 0, 6);
    waited = 0;
    while (u_ring.responses.size() == taken && waited < 3000) begin
      cycles(10);
      waited += 10;
      if (waited % 200 == 0) serve_queue();
    end
    waited = 0;
    while (u_ring.held_count(PEER_A, 0) > 0 && waited < 1000) begin
      cycles(10);
      waited += 10;
    end
    check(u_ring.held_count(PEER_A, 0) == 0, "held response: A's request not acknowledged");
    late_round = (late_round + 1) & 63;
    u_ring.restart_node(PEER_A, late_round);
    waited = 0;
    while (u_ring.old_responses.size() == dropped && u_ring.responses.size() == taken + 1 && waited < 3000) begin
      cycles(10);
      waited += 10;
    end
    cycles(200);
    verdict(responses_with(taken, PEER_A, 6) == 1 && u_ring.responses.size() == taken + 1 &&
            old_responses_with(dropped, PEER_A, 6) >= 1,
            $sformatf("held response: the node's answer TAG 6 to A left with OLD 0, and again with OLD 1 after A's notice (%0d sends with OLD 0, %0d with OLD 1)",
                      responses_with(taken, PEER_A, 6), old_responses_with(dropped, PEER_A, 6)));
    wait_until_quiet(8000, "held response: after");
  endtask

  // Every request epoch is 0 after rst_n, so an answer written with EPOCH 0,
  // as the host software of earlier releases writes it, leaves with OLD 0
  task automatic late_epoch_after_reset();
    queue_entry entry_a;
    queue_entry entry_b;
    int         taken;
    int         dropped;

    taken = u_ring.responses.size();
    dropped = u_ring.old_responses.size();
    u_ring.send_read_request(PEER_A, 32'h0009_4000, 0, 10);
    u_ring.send_read_request(PEER_B, 32'h0009_5000, 0, 11);
    cycles(300);
    pop_request("EPOCH after rst_n", entry_a);
    pop_request("EPOCH after rst_n", entry_b);
    verdict(entry_a.epoch == 0 && entry_b.epoch == 0 && epoch_of(PEER_A) == 0 && epoch_of(PEER_B) == 0,
            $sformatf("EPOCH after rst_n: the entries of A and B carry EPOCH %0d and %0d, expected 0", entry_a.epoch,
                      entry_b.epoch));
    answer_request(entry_a, 0);
    answer_request(entry_b, 0);
    wait_until_quiet(8000, "EPOCH after rst_n");
    verdict(responses_with(taken, PEER_A, 10) == 1 && responses_with(taken, PEER_B, 11) == 1 &&
            u_ring.old_responses.size() == dropped,
            $sformatf("EPOCH after rst_n: answers written with EPOCH 0 leave with OLD 0 (%0d of 2 with OLD 0, %0d with OLD 1)",
                      responses_with(taken, PEER_A, 10) + responses_with(taken, PEER_B, 11),
                      u_ring.old_responses.size() - dropped));
  endtask

  // EPOCH of the entries against the restarts seen, and answers written with
  // the EPOCH of an entry from before a restart of the pair, or with the
  // current one
  task automatic late_epoch_case();
    queue_entry  first_a;
    queue_entry  second_a;
    queue_entry  entry_b;
    int          taken;
    int          dropped;
    int          waited;

    wait_until_quiet(8000, "EPOCH: before");
    serve_queue();
    taken = u_ring.responses.size();
    dropped = u_ring.old_responses.size();
    u_ring.send_read_request(PEER_A, 32'h0009_2000, 0, 7);
    u_ring.send_read_request(PEER_B, 32'h0009_3000, 0, 9);
    cycles(300);
    pop_request("EPOCH", first_a);
    pop_request("EPOCH", entry_b);
    verdict(first_a.source == PEER_A && first_a.epoch == epoch_of(PEER_A),
            $sformatf("EPOCH: A's entry carries EPOCH %0d, A's pair having restarted %0d times since rst_n",
                      first_a.epoch, epoch_of(PEER_A)));
    verdict(entry_b.source == PEER_B && entry_b.epoch == epoch_of(PEER_B),
            $sformatf("EPOCH: B's entry carries EPOCH %0d, B's pair having restarted %0d times since rst_n",
                      entry_b.epoch, epoch_of(PEER_B)));
    answer_request(entry_b, entry_b.epoch);
    wait_peer_idle(PEER_A, "EPOCH");
    late_round = (late_round + 1) & 63;
    u_ring.restart_node(PEER_A, late_round);
    waited = 0;
    while (u_ring.restart_round[PEER_A] >= 0 && waited < 2000) begin
      cycles(10);
      waited += 10;
    end
    u_ring.send_read_request(PEER_A, 32'h0009_2040, 0, 8);
    cycles(300);
    pop_request("EPOCH", second_a);
    verdict(second_a.epoch == ((first_a.epoch + 1) & 63) && second_a.epoch == epoch_of(PEER_A),
            $sformatf("EPOCH: A's entry after A's notice carries EPOCH %0d, one above %0d", second_a.epoch,
                      first_a.epoch));

    // Old entry first, then the current one
    answer_request(first_a, first_a.epoch);
    answer_request(second_a, second_a.epoch);
    wait_until_quiet(8000, "EPOCH: answers");
    verdict(old_responses_with(dropped, PEER_A, 7) == 1 && responses_with(taken, PEER_A, 7) == 0,
            $sformatf("EPOCH: the answer written with EPOCH %0d of A's entry from before A's notice left with OLD 1 (%0d with OLD 1, %0d with OLD 0)",
                      first_a.epoch, old_responses_with(dropped, PEER_A, 7), responses_with(taken, PEER_A, 7)));
    verdict(responses_with(taken, PEER_A, 8) == 1 && old_responses_with(dropped, PEER_A, 8) == 0 &&
            responses_with(taken, PEER_B, 9) == 1 && old_responses_with(dropped, PEER_B, 9) == 0,
            "EPOCH: the answers written with the current EPOCH of A and of B left with OLD 0");
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  task automatic run_late_responses();
    power_on();
    late_registers();
    enable_node(0, "late_responses");
    $display("late_responses: %0d stream trackers", STREAMS);

    late_epoch_after_reset();

    // Each chip reset case starts from rst_n, so that the trackers and
    // their tags are those of the case
    late_chip_reset_case();
    late_reset_assert();
    late_reset_release("before the reset in mid-traffic");
    late_receive_path_case();
    late_line_arrived_case();

    late_loss_case("loss report", LATE_B, 2, 32'h9400_0780, 32'h9401_102C);
    late_loss_case("loss report, next request to A", LATE_A, 1, 32'h9400_0800, 32'h9400_202C);
    u_ring.release_14[PEER_A] = 1;
    late_loss_case("loss report, A of release 1.4", LATE_B, 2, 32'h9400_0880, 32'h9401_302C);
    u_ring.release_14[PEER_A] = 0;
    late_peer_restart_case();
    late_store_restart_case();
    late_core_reset_case();
    late_held_response_case();
    late_epoch_case();
    wait_until_quiet(8000, "late_responses drain");
    expect_register(RQ_COUNT, 0, 32'hFFFF_FFFF, "late_responses RQ_COUNT");
  endtask

  // ==========================================================================
  // First read after a reset
  // ==========================================================================

  // Every read request first flushes the gathered writes of its group
  // (specification, section 2.5), and so does the first one after a chip
  // reset or a core reset. Each case resets the node, brings it up, posts
  // one word into a GATHER window and reads it back at once, so that the
  // read request must wait for the flush to close the open slot; the word
  // stays open for GATHER_TIMEOUT cycles otherwise. The write is delayed by
  // 0 to FIRST_READ_DELAYS - 1 core cycles after the bring-up, so that the
  // pair meets the node at as many phases of its clocks.
  localparam int FIRST_READ_WINDOW = 45;
  localparam int FIRST_READ_DELAYS = 12;

  task automatic first_read_case(input bit core_reset, input int delay);
    logic [31:0] address;
    string       what;

    what = $sformatf("first read after a %s reset, write %0d cycles after the bring-up",
                     core_reset ? "core" : "chip", delay);
    wait_until_quiet(8000, what);
    if (core_reset) begin
      core_reset_cycle();
      u_reference.core_reset();
      wait_core_ready(what);
      late_registers();
      enable_node(0, what);
    end else begin
      late_reset_assert();
      late_reset_release(what);
    end
    map(FIRST_READ_WINDOW, PEER_A, 16'h9405, ENTRY_GATHER | ENTRY_WRITABLE);
    address = window_address(FIRST_READ_WINDOW) + 64 * (FIRST_READ_DELAYS * core_reset + delay);
    repeat (delay) @(posedge clk);
    write_bytes(address, {16'hF12D, 8'(core_reset), 8'(delay)}, 4'hF);
    read_check(address, 1, what);
  endtask

  task automatic run_first_reads();
    for (int delay = 0; delay < FIRST_READ_DELAYS; delay++) first_read_case(0, delay);
    for (int delay = 0; delay < FIRST_READ_DELAYS; delay++) first_read_case(1, delay);
    wait_until_quiet(8000, "first reads drain");

    // Each posted word reached the far node
    for (int core_reset = 0; core_reset < 2; core_reset++) begin
      for (int delay = 0; delay < FIRST_READ_DELAYS; delay++) begin
        logic [31:0] far_address;
        far_address = {16'h9405, 16'(64 * (FIRST_READ_DELAYS * core_reset + delay))};
        check(u_ring.memory_read(PEER_A, far_address) == {16'hF12D, 8'(core_reset), 8'(delay)},
              $sformatf("first reads: node %0d word %h holds %h", PEER_A, far_address,
                        u_ring.memory_read(PEER_A, far_address)));
      end
    end
  endtask

  // ==========================================================================
  // Late answers after many restarts of a pair
  // ==========================================================================

  // A requester asks the node for a line with TAG EPOCH_TAG, and the host
  // takes the entry and holds its answer, or leaves the entry in the receive
  // queue. The pair then restarts a given number of times, by the
  // requester's notices and by core resets of the node, and the requester
  // asks for another line with the same TAG. The host answers both in queue
  // order, each with the EPOCH of its entry. The first answer must leave with
  // OLD 1 and the second with OLD 0, also when the restarts are a multiple of
  // 64 and the 6-bit epoch is back where it was.
  localparam int EPOCH_TAG = 6;

  // Requesters outside MEMBERS for the 64-notice case, spread over the node
  // numbers, since each node keeps a record of its own
  localparam int EPOCH_NODES[5] = '{0, 7, 33, 56, 63};

  function automatic void epoch_verdict(input bit condition, input string message);
    if (condition) begin
      $display("%t PASS late_epoch: %s", $time, message);
    end else begin
      $display("%t ERROR late_epoch: %s", $time, message);
      errors++;
    end
  endfunction

  task automatic wait_queue_words(input int words, input string what);
    logic [31:0] count;
    int          waited;
    waited = 0;
    read_register(RQ_COUNT, count);
    while (count < words && waited < 2000) begin
      cycles(20);
      waited += 20;
      read_register(RQ_COUNT, count);
    end
    check(count >= words, $sformatf("%s: %0d of %0d words in the receive queue", what, count, words));
  endtask

  // A requester's notice, taken and answered
  task automatic epoch_notice(input int node, input string what);
    int waited;
    late_round = (late_round + 1) & 63;
    u_ring.restart_node(node, late_round);
    waited = 0;
    while (u_ring.restart_round[node] >= 0 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    check(u_ring.restart_round[node] < 0, $sformatf("%s: node %0d's notice not answered", what, node));
  endtask

  // A requester outside MEMBERS gets no notice from the node, so its own
  // notice starts both sides of the pair from 0
  task automatic epoch_join(input int node, input string what);
    u_ring.serves[node] = 1;
    epoch_notice(node, what);
  endtask

  task automatic epoch_core_reset(input string what);
    wait_until_quiet(8000, what);
    core_reset_cycle();
    u_reference.core_reset();
    wait_core_ready(what);
    late_registers();
    enable_node(0, what);
  endtask

  // Answers that reached a requester with EPOCH_TAG after the marks, the
  // first two in arrival order
  task automatic epoch_answers(input int node, input int taken, input int dropped, output int count,
                               output bit old[2], output logic [31:0] data[2][16]);
    longint arrival[$];
    bit     marked[$];
    int     position[$];
    int     first;
    int     second;

    for (int index = taken; index < u_ring.responses.size(); index++) begin
      if (u_ring.responses[index].node != node || u_ring.responses[index].tag != EPOCH_TAG) continue;
      arrival.push_back(u_ring.responses[index].arrival);
      marked.push_back(0);
      position.push_back(index);
    end
    for (int index = dropped; index < u_ring.old_responses.size(); index++) begin
      if (u_ring.old_responses[index].node != node || u_ring.old_responses[index].tag != EPOCH_TAG) continue;
      arrival.push_back(u_ring.old_responses[index].arrival);
      marked.push_back(1);
      position.push_back(index);
    end
    count = arrival.size();
    first = -1;
    second = -1;
    foreach (arrival[index]) begin
      if (first < 0 || arrival[index] < arrival[first]) begin
        second = first;
        first = index;
      end else if (second < 0 || arrival[index] < arrival[second]) begin
        second = index;
      end
    end
    old = '{0, 0};
    foreach (old[rank]) begin
      int chosen;
      chosen = rank == 0 ? first : second;
      if (chosen < 0) continue;
      old[rank] = marked[chosen];
      for (int word = 0; word < 16; word++) begin
        data[rank][word] = marked[chosen] ? u_ring.old_responses[position[chosen]].data[word] :
                                            u_ring.responses[position[chosen]].data[word];
      end
    end
  endtask

  task automatic epoch_wrap_case(input int node, input string what, input int notices, input int core_resets,
                                 input bit queued, input logic [31:0] old_line, input logic [31:0] new_line);
    queue_entry  old_entry;
    queue_entry  new_entry;
    logic [31:0] data[2][16];
    bit          old[2];
    bit          old_data;
    bit          new_data;
    string       old_note;
    string       new_note;
    longint      start;
    int          taken;
    int          dropped;
    int          count;
    int          waited;
    int          core_step;
    int          cores;

    wait_until_quiet(8000, {what, ": before"});
    serve_queue();
    wait_peer_idle(node, what);
    start = u_ring.now();
    taken = u_ring.responses.size();
    dropped = u_ring.old_responses.size();

    // First request, taken and acknowledged
    u_ring.send_read_request(node, old_line, 0, EPOCH_TAG);
    wait_queue_words(2, what);
    wait_peer_idle(node, what);
    if (!queued) pop_request(what, old_entry);

    // Restarts, the core resets spread among the notices
    core_step = core_resets > 0 ? (notices + core_resets) / core_resets : 0;
    cores = 0;
    for (int index = 0; index < notices + core_resets; index++) begin
      if (core_step > 0 && cores < core_resets && index % core_step == core_step - 1) begin
        epoch_core_reset(what);
        cores++;
      end else begin
        epoch_notice(node, what);
      end
    end

    // Second request with the same TAG, then both answers in queue order
    u_ring.send_read_request(node, new_line, 0, EPOCH_TAG);
    wait_queue_words(queued ? 4 : 2, what);
    if (queued) pop_request(what, old_entry);
    pop_request(what, new_entry);
    if (old_entry.command != READ_REQUEST || new_entry.command != READ_REQUEST) return;
    $display("late_epoch: %s: entries carry EPOCH %0d and %0d, %0d restarts of the pair in %0d cycles", what,
             old_entry.epoch, new_entry.epoch, notices + core_resets, u_ring.now() - start);
    answer_request(old_entry, old_entry.epoch);
    answer_request(new_entry, new_entry.epoch);
    waited = 0;
    count = 0;
    while (count < 2 && waited < 3000) begin
      cycles(10);
      waited += 10;
      count = responses_with(taken, node, EPOCH_TAG) + old_responses_with(dropped, node, EPOCH_TAG);
    end
    epoch_answers(node, taken, dropped, count, old, data);
    old_data = count >= 1;
    new_data = count >= 2;
    for (int word = 0; word < 16; word++) begin
      if (count >= 1 && data[0][word] !== host_memory_read(old_line + 4 * word)) old_data = 0;
      if (count >= 2 && data[1][word] !== host_memory_read(new_line + 4 * word)) new_data = 0;
    end
    old_note = "its";
    new_note = "its";
    if (!old_data) old_note = "other";
    if (!new_data) new_note = "other";
    epoch_verdict(count == 2 && old[0] && old_data,
                  $sformatf("%s: the first of %0d answers to node %0d's TAG %0d left rout with OLD %0d, expected 1, and %s data of line %h",
                            what, count, node, EPOCH_TAG, old[0], old_note, old_line));
    epoch_verdict(count == 2 && !old[1] && new_data,
                  $sformatf("%s: the second of %0d answers to node %0d's TAG %0d left rout with OLD %0d, expected 0, and %s data of line %h",
                            what, count, node, EPOCH_TAG, old[1], new_note, new_line));
    wait_until_quiet(8000, {what, ": after"});
  endtask

  // --------------------------------------------------------------------------
  // Records that the answers have passed
  // --------------------------------------------------------------------------

  // Two requesters whose node numbers differ in every bit, so that a sweep
  // of the records that never reaches one value of a bit misses one of them
  localparam int SWEEP_HIGH = 50;
  localparam int SWEEP_LOW  = 13;
  localparam int SWEEP_TAG  = 9;

  // Four-line requests of A and B are taken in batches of SWEEP_BATCH, 128
  // receive-queue words. Between the requesters' old and new answers
  // SWEEP_ANSWERED lines are answered, and SWEEP_BEHIND lines are taken
  // behind the new requests and left unanswered. A record from the
  // requesters' notices that stayed after its answers had passed it would
  // then lie 1,248 and 1,247 places ahead of the two new answers in the
  // 11-bit count, inside the 1,402 and 1,401 lines unanswered at their
  // commits, and mark them OLD. The lines unanswered stay below the 1,536 at
  // which read requests are refused.
  localparam int SWEEP_BATCH    = 64;
  localparam int SWEEP_ANSWERED = 800;
  localparam int SWEEP_BEHIND   = 1400;

  // Entries of the lines behind that stay in the receive queue, 480 of its
  // 512 words. The host reads the older ones whole, which costs far less
  // bus time than answering them.
  localparam int SWEEP_KEPT = 240;

  // Four-line requests alternately from A and B, taken behind the entries
  // already queued
  task automatic sweep_requests(input int requests, input int queued, input logic [31:0] base,
                                input string what);
    for (int index = 0; index < requests; index++) begin
      u_ring.send_read_request(index % 2 ? PEER_B : PEER_A, base + 256 * index, 3, SWEEP_TAG);
    end
    wait_queue_words(2 * (queued + requests), what);
  endtask

  // The first answer to a requester's EPOCH_TAG after the marks
  task automatic sweep_answer(input int node, input int taken, input int dropped, input logic [31:0] line,
                              output int count, output bit old, output bit good_data);
    logic [31:0] data[2][16];
    bit          marked[2];
    int          waited;

    waited = 0;
    count = 0;
    while (count < 1 && waited < 3000) begin
      cycles(10);
      waited += 10;
      count = responses_with(taken, node, EPOCH_TAG) + old_responses_with(dropped, node, EPOCH_TAG);
    end
    epoch_answers(node, taken, dropped, count, marked, data);
    old = marked[0];
    good_data = count >= 1;
    for (int word = 0; word < 16; word++) begin
      if (count >= 1 && data[0][word] !== host_memory_read(line + 4 * word)) good_data = 0;
    end
  endtask

  task automatic epoch_sweep_case();
    queue_entry  entries[2];
    queue_entry  entry;
    int          nodes[2];
    string       what;
    longint      start;
    logic [31:0] base;
    int          taken;
    int          dropped;
    int          filler_taken;
    int          filler_dropped;
    int          current;
    int          marked;
    int          busy;
    int          requests;
    int          queued;
    int          lines;
    int          count;
    bit          old;
    bit          good_data;
    string       note;

    what = "passed records";
    nodes = '{SWEEP_HIGH, SWEEP_LOW};
    wait_until_quiet(8000, {what, ": before"});
    serve_queue();
    start = u_ring.now();
    foreach (nodes[index]) epoch_join(nodes[index], what);

    // Old requests, held by the host across the requesters' notices
    taken = u_ring.responses.size();
    dropped = u_ring.old_responses.size();
    foreach (nodes[index]) u_ring.send_read_request(nodes[index], 32'h000A_1000 + 64 * index, 0, EPOCH_TAG);
    wait_queue_words(4, what);
    foreach (nodes[index]) pop_request(what, entries[index]);
    foreach (nodes[index]) begin
      wait_peer_idle(nodes[index], what);
      epoch_notice(nodes[index], what);
    end
    foreach (nodes[index]) begin
      if (entries[index].command == READ_REQUEST) answer_request(entries[index], entries[index].epoch);
    end
    foreach (nodes[index]) begin
      sweep_answer(nodes[index], taken, dropped, 32'h000A_1000 + 64 * index, count, old, good_data);
      note = "its";
      if (!good_data) note = "other";
      epoch_verdict(count == 1 && old && good_data,
                    $sformatf("%s: %0d answers to node %0d's request from before its notice, the first with OLD %0d, expected 1, and %s data",
                              what, count, nodes[index], old, note));
    end

    // Lines of A and B answered in queue order, the records now behind them
    filler_taken = u_ring.responses.size();
    filler_dropped = u_ring.old_responses.size();
    busy = u_ring.received[ECHO_BUSY0];
    base = 32'h000B_0000;
    for (lines = 0; lines < SWEEP_ANSWERED; lines += 4 * requests) begin
      requests = (SWEEP_ANSWERED - lines) / 4 < SWEEP_BATCH ? (SWEEP_ANSWERED - lines) / 4 : SWEEP_BATCH;
      sweep_requests(requests, 0, base, what);
      serve_queue();
      base += 256 * requests;
    end
    wait_until_quiet(8000, {what, ": answers of A and B"});
    current = responses_with(filler_taken, PEER_A, SWEEP_TAG) + responses_with(filler_taken, PEER_B, SWEEP_TAG);
    marked = old_responses_with(filler_dropped, PEER_A, SWEEP_TAG) +
             old_responses_with(filler_dropped, PEER_B, SWEEP_TAG);
    epoch_verdict(current == SWEEP_ANSWERED && marked == 0,
                  $sformatf("%s: %0d of %0d answers to A and B left rout with OLD 0, %0d with OLD 1", what, current,
                            SWEEP_ANSWERED, marked));

    // New requests, with lines of A and B taken behind them
    taken = u_ring.responses.size();
    dropped = u_ring.old_responses.size();
    foreach (nodes[index]) u_ring.send_read_request(nodes[index], 32'h000A_1080 + 64 * index, 0, EPOCH_TAG);
    wait_queue_words(4, what);
    foreach (nodes[index]) pop_request(what, entries[index]);
    queued = 0;
    for (lines = 0; lines < SWEEP_BEHIND; lines += 4 * requests) begin
      requests = (SWEEP_BEHIND - lines) / 4 < SWEEP_BATCH ? (SWEEP_BEHIND - lines) / 4 : SWEEP_BATCH;
      for (; queued + requests > SWEEP_KEPT; queued--) pop_request(what, entry);
      sweep_requests(requests, queued, base, what);
      queued += requests;
      base += 256 * requests;
    end
    check(u_ring.received[ECHO_BUSY0] == busy,
          $sformatf("%s: %0d busy echoes for requests", what, u_ring.received[ECHO_BUSY0] - busy));
    foreach (nodes[index]) begin
      if (entries[index].command == READ_REQUEST) answer_request(entries[index], entries[index].epoch);
    end
    foreach (nodes[index]) begin
      sweep_answer(nodes[index], taken, dropped, 32'h000A_1080 + 64 * index, count, old, good_data);
      note = "its";
      if (!good_data) note = "other";
      epoch_verdict(count == 1 && !old && good_data,
                    $sformatf("%s: %0d answers to node %0d's new request, %0d lines behind it, the first with OLD %0d, expected 0, and %s data",
                              what, count, nodes[index], SWEEP_BEHIND, old, note));
    end
    $display("late_epoch: %s: %0d cycles", what, u_ring.now() - start);

    // The host answers nothing that it took before a chip reset, and the
    // reset clears the counts
    wait_until_quiet(8000, {what, ": after"});
    late_reset_assert();
    late_reset_release({what, ": chip reset"});
    foreach (nodes[index]) u_ring.serves[nodes[index]] = 0;
  endtask

  task automatic run_late_epoch();
    longint start;
    start = u_ring.now();
    epoch_wrap_case(PEER_A, "64 notices, entry held by the host", 64, 0, 0, 32'h000A_0000, 32'h000A_0040);
    epoch_wrap_case(PEER_A, "65 notices, entry held by the host", 65, 0, 0, 32'h000A_0080, 32'h000A_00C0);
    epoch_wrap_case(PEER_A, "128 notices, entry held by the host", 128, 0, 0, 32'h000A_0100, 32'h000A_0140);
    epoch_wrap_case(PEER_A, "64 notices, entry left in the receive queue", 64, 0, 1, 32'h000A_0180,
                    32'h000A_01C0);
    epoch_wrap_case(PEER_A, "60 notices and 4 core resets, entry held by the host", 60, 4, 0, 32'h000A_0200,
                    32'h000A_0240);
    foreach (EPOCH_NODES[index]) begin
      epoch_join(EPOCH_NODES[index], "64 notices from outside MEMBERS");
      epoch_wrap_case(EPOCH_NODES[index], $sformatf("64 notices from node %0d, entry held by the host",
                                                    EPOCH_NODES[index]), 64, 0, 0,
                      32'h000A_0280 + 128 * index, 32'h000A_02C0 + 128 * index);
      u_ring.serves[EPOCH_NODES[index]] = 0;
    end
    epoch_sweep_case();
    expect_register(RQ_COUNT, 0, 32'hFFFF_FFFF, "late_epoch RQ_COUNT");
    $display("late_epoch: %0d cycles", u_ring.now() - start);
  endtask

  // ==========================================================================
  // Acknowledgement echoes at a restart of another pair
  // ==========================================================================

  // Y sends a read response with TAG 15, a late answer that no tracker
  // takes, and gets nothing that could carry its acknowledgement, so it
  // must leave as ECHO_ACK1 ECHO_SWEEP_DELAY cycles after the response. A
  // restart of the pair with X, by X's notice or by the retry limit of the
  // node's write to X, is swept over the cycles around the point at which
  // that echo is loaded for sending, and around the end of Y's response.
  // Each case starts with such a response from X and its own echo, so that
  // the echo and the pending acknowledgement that the restart meets last
  // served X. Neither response reaches the receive queue.
  localparam int ECHO_X            = FAR_NODE;
  localparam int ECHO_Y            = OTHER_NODE;
  localparam int ECHO_SWEEP_DELAY  = 16;
  localparam int ECHO_SWEEP_SPAN   = 12;
  localparam int ECHO_LATE_BOUND   = 40;
  localparam int ECHO_LIMIT_WINDOW = 46;

  // A restart at the retry limit reaches the ring as X's notice about 40
  // cycles after the end of a response from Y that it meets, and the echo
  // for that response is loaded ECHO_SWEEP_DELAY + 1 cycles after the
  // response. The sweep takes the notice from 28 to 69 cycles after the
  // response's end, which covers both points by 12 cycles. A case is on
  // target when the notice arrives as planned or up to ECHO_PUSH cycles
  // later, as long as Y's echo can hold it back on rout.
  localparam int ECHO_LIMIT_FIRST = 28;
  localparam int ECHO_LIMIT_LAST  = 69;
  localparam int ECHO_PUSH        = 6;

  int echo_case;

  initial echo_case = 0;

  function automatic void echo_verdict(input bit condition, input string message);
    if (condition) begin
      $display("%t PASS echo_restart: %s", $time, message);
    end else begin
      $display("%t ERROR echo_restart: %s", $time, message);
      errors++;
    end
  endfunction

  // Arrival cycle of the first ECHO_ACK1 to a node for a number after a mark, -1 none
  function automatic longint echo_arrival(input int mark, input int node, input int number);
    for (int index = mark; index < u_ring.ack_echoes.size(); index++) begin
      if (u_ring.ack_echoes[index].node == node && u_ring.ack_echoes[index].packet_class == 1 &&
          u_ring.ack_echoes[index].number == number) begin
        return u_ring.ack_echoes[index].arrival;
      end
    end
    return -1;
  endfunction

  // Nothing owed either way for 20 cycles
  task automatic echo_settle(input string what);
    int waited;
    int settled;
    waited = 0;
    settled = 0;
    while (settled < 20 && waited < 8000) begin
      cycles(1);
      waited++;
      settled = u_ring.quiet ? settled + 1 : 0;
    end
    check(settled >= 20, $sformatf("%s: ring did not settle", what));
  endtask

  // RETRY_TIME 94 makes the timer step 48 cycles, two turns of the retry
  // store's slot scan, so that the restart at the retry limit mostly keeps
  // one distance from the resend before it
  task automatic echo_registers();
    write_register(ECHO_DELAY, ECHO_SWEEP_DELAY);
    write_register(RETRY_TIME, 32'd94);
    write_register(RETRY_LIMIT, 32'd1);
    write_register(STATUS, 32'h7FF);
    write_register(LOST_COUNT, 0);
    map(ECHO_LIMIT_WINDOW, ECHO_X, 16'h0B46, ENTRY_GATHER | ENTRY_WRITABLE);
  endtask

  // Response with TAG 15 from a node, its last symbol driven on rin at the
  // given time in ns or as soon as possible. Symbols change on the falling
  // edge, so it is queued half a cycle ahead of the edge of its first symbol.
  task automatic echo_response(input int node, input longint finish, output ring_packet packet);
    logic [31:0] data[16];

    foreach (data[word]) data[word] = pattern(12, echo_case, word);
    while (longint'($time) < finish - 355) @(posedge rin_clk);
    packet = read_response(LOCAL_NODE, node, 15, 0, data);
    u_ring.queue_new(packet, node, u_ring.now());
    while (packet.finished_time < 0) @(posedge rin_clk);
  endtask

  // X's response and its echo
  task automatic echo_from_x(input string what);
    ring_packet packet;
    int         mark;
    int         waited;

    mark = u_ring.ack_echoes.size();
    echo_response(ECHO_X, 0, packet);
    waited = 0;
    while (echo_arrival(mark, ECHO_X, packet.number) < 0 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    check(echo_arrival(mark, ECHO_X, packet.number) >= 0, $sformatf("%s: X's response drew no echo", what));
  endtask

  // Y's echo within ECHO_LATE_BOUND cycles of its due time, and no resend of the response
  task automatic echo_check(input string what, input int mark, input ring_packet response);
    longint due;
    longint arrival;
    int     waited;

    due = response.finished_time / 10 + ECHO_SWEEP_DELAY;
    waited = 0;
    while (echo_arrival(mark, ECHO_Y, response.number) < 0 && u_ring.now() <= due + ECHO_LATE_BOUND &&
           waited < 4000) begin
      cycles(1);
      waited++;
    end
    arrival = echo_arrival(mark, ECHO_Y, response.number);
    if (arrival < 0) begin
      wait_until_quiet(8000, {what, ": after"});
      echo_verdict(0, $sformatf("%s: no ECHO_ACK1 %0d to Y within %0d cycles of the response's end, and Y sent the response %0d times",
                                what, response.number, ECHO_SWEEP_DELAY + ECHO_LATE_BOUND, response.sends));
    end else begin
      echo_verdict(arrival <= due + ECHO_LATE_BOUND && response.sends == 1,
                   $sformatf("%s: ECHO_ACK1 %0d to Y reached the ring %0d cycles after the response's end, and Y sent the response %0d times",
                             what, response.number, arrival - due + ECHO_SWEEP_DELAY, response.sends));
    end
  endtask

  // X's notice, its last symbol ECHO_SWEEP_DELAY + offset cycles after that of Y's response
  task automatic echo_notice_case(input int offset);
    ring_packet response;
    ring_packet notice;
    string      what;
    int         mark;
    int         waited;

    what = $sformatf("notice %0d", offset);
    echo_settle(what);
    echo_from_x(what);
    mark = u_ring.ack_echoes.size();
    echo_response(ECHO_Y, 0, response);
    while (longint'($time) < response.finished_time + 10 * (ECHO_SWEEP_DELAY + offset) - 25) @(posedge rin_clk);
    late_round = (late_round + 1) & 63;
    u_ring.restart_node(ECHO_X, late_round);
    notice = u_ring.echo_list[u_ring.echo_list.size() - 1];
    waited = 0;
    while (u_ring.restart_round[ECHO_X] >= 0 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    check(u_ring.restart_round[ECHO_X] < 0, $sformatf("%s: X's notice not answered", what));
    echo_check($sformatf("X's notice ends %0d cycles after Y's response plus ECHO_DELAY",
                         (notice.finished_time - response.finished_time) / 10 - ECHO_SWEEP_DELAY), mark, response);
    echo_case++;
  endtask

  // The node's write to X is taken and never acknowledged. RETRY_LIMIT is
  // 1, so the pair restarts at the timeout of the one resend. Y's response
  // is placed so that X's notice should reach the ring the target number
  // of cycles after it, taking the notice the guessed number of cycles
  // after the resend. Without a target Y sends nothing.
  task automatic echo_limit_case(input int target, input longint guess, output int achieved,
                                 output longint delay);
    ring_packet  response;
    logic [31:0] status;
    string       what;
    longint      last;
    int          duplicates;
    int          notices;
    int          mark;
    int          waited;

    what = $sformatf("retry limit %0d", target);
    echo_settle(what);
    echo_from_x(what);
    notices = u_ring.notices;
    duplicates = u_ring.duplicate_times.size();
    mark = u_ring.ack_echoes.size();
    last = -1;
    response = null;
    u_ring.withhold_acks[2 * ECHO_X] = 1;
    write_line(window_address(ECHO_LIMIT_WINDOW) + 64 * echo_case, 14, echo_case);
    waited = 0;
    while (u_ring.duplicate_times.size() == duplicates && waited < 4000) begin
      cycles(1);
      waited++;
    end
    if (u_ring.duplicate_times.size() > duplicates) begin
      last = u_ring.duplicate_times[u_ring.duplicate_times.size() - 1];
      if (target >= 0) echo_response(ECHO_Y, 10 * (last + guess - target), response);
    end
    check(last >= 0, $sformatf("%s: the write to X was not sent again", what));
    wait_notice(notices, what);
    u_ring.withhold_acks[2 * ECHO_X] = 0;
    limit_restart(ECHO_X);
    delay = u_ring.arrival_time[RESET_NOTICE] - last;
    read_register(STATUS, status);
    check(status[STATUS_LOST_REQUEST], $sformatf("%s: STATUS %h without LOST_REQUEST", what, status));
    achieved = -1;
    if (response != null) begin
      achieved = int'(u_ring.arrival_time[RESET_NOTICE] - response.finished_time / 10);
      echo_check($sformatf("X's notice at the retry limit reaches the ring %0d cycles after Y's response", achieved),
                 mark, response);
    end
    write_register(STATUS, 32'h7FF);
    write_register(LOST_COUNT, 0);
    echo_case++;
  endtask

  task automatic run_echo_restart();
    bit     covered[ECHO_LIMIT_LAST - ECHO_LIMIT_FIRST + 1];
    longint start;
    longint delay;
    longint guess;
    string  missed;
    int     far_retry;
    int     achieved;
    int     cases;

    start = u_ring.now();
    far_retry = u_ring.retry_time;
    u_ring.retry_time = 400;
    echo_registers();
    for (int offset = -ECHO_SWEEP_SPAN; offset <= ECHO_SWEEP_SPAN; offset++) echo_notice_case(offset);

    // The distance from the resend to the notice is taken from a restart
    // without Y, and a target missed is tried twice more
    echo_limit_case(-1, 0, achieved, guess);
    $display("echo_restart: X's notice reached the ring %0d cycles after the resend at the retry limit", guess);
    cases = 0;
    for (int target = ECHO_LIMIT_FIRST; target <= ECHO_LIMIT_LAST; target++) begin
      covered[target - ECHO_LIMIT_FIRST] = 0;
      for (int attempt = 0; attempt < 3 && !covered[target - ECHO_LIMIT_FIRST]; attempt++) begin
        echo_limit_case(target, guess, achieved, delay);
        cases++;
        covered[target - ECHO_LIMIT_FIRST] = achieved >= target && achieved <= target + ECHO_PUSH;
      end
    end
    missed = "";
    foreach (covered[index]) if (!covered[index]) missed = {missed, $sformatf(" %0d", index + ECHO_LIMIT_FIRST)};
    if (missed == "") missed = " none";
    echo_verdict(missed == " none",
                 $sformatf("the retry-limit sweep placed X's notice %0d to %0d cycles after Y's response in %0d cases, missing:%s",
                           ECHO_LIMIT_FIRST, ECHO_LIMIT_LAST, cases, missed));

    u_ring.retry_time = far_retry;
    write_register(ECHO_DELAY, 32'd160);
    write_register(RETRY_TIME, 32'd2048);
    write_register(RETRY_LIMIT, 32'd8);
    $display("echo_restart: %0d cycles", u_ring.now() - start);
  endtask

  // Each run in its own process keeps the generated code of one run apart
  bit finished;

  initial begin
    finished = 0;
    check_encoder();
  end

  initial if (test == "workload") begin
    run_workload();
    finished = 1;
  end

  initial if (test == "bist") begin
    run_bist();
    finished = 1;
  end

  initial if (test == "bist_abort") begin
    run_bist_abort();
    finished = 1;
  end

  initial if (test == "reset_core") begin
    run_reset_core();
    finished = 1;
  end

  initial if (test == "reset_rin") begin
    run_reset_rin();
    finished = 1;
  end

  // The late-response and first-read cases start from rst_n, so they follow
  // the chip reset run, and the late-epoch cases follow them.
  // +test=late_responses, +test=first_reads and +test=late_epoch run each
  // group alone.
  initial if (test == "reset_chip") begin
    run_reset_chip();
    run_late_responses();
    run_first_reads();
    run_late_epoch();
    finished = 1;
  end

  initial if (test == "ordering") begin
    run_ordering();
    finished = 1;
  end

  initial if (test == "polling") begin
    run_polling();
    finished = 1;
  end

  initial if (test == "errors") begin
    run_errors();
    finished = 1;
  end

  initial if (test == "bypass") begin
    run_bypass();
    finished = 1;
  end

  initial if (test == "fairness") begin
    run_fairness();
    finished = 1;
  end

  // +test=echo_restart runs the echo sweeps alone
  initial if (test == "receive") begin
    run_receive();
    run_echo_restart();
    finished = 1;
  end

  initial if (test == "late_responses") begin
    run_late_responses();
    finished = 1;
  end

  initial if (test == "first_reads") begin
    power_on();
    late_registers();
    enable_node(0, "first_reads");
    run_first_reads();
    finished = 1;
  end

  initial if (test == "late_epoch") begin
    power_on();
    late_registers();
    enable_node(0, "late_epoch");
    run_late_epoch();
    finished = 1;
  end

  initial if (test == "echo_restart") begin
    power_on();
    enable_node(0, "echo_restart");
    run_echo_restart();
    finished = 1;
  end

  initial begin
    int total;
    #1;
    if (!(test inside {"workload", "bist", "bist_abort", "reset_core", "reset_rin", "reset_chip", "ordering",
                       "polling", "errors", "bypass", "fairness", "receive", "late_responses", "first_reads",
                       "late_epoch", "echo_restart"})) begin
      check(0, $sformatf("unknown test %s", test));
      finished = 1;
    end
    wait (finished);

    // Without injected faults or a busy target nothing times out at the far node
    if (test inside {"workload", "ordering", "polling", "bypass", "fairness"}) begin
      check(u_ring.retransmissions == 0, $sformatf("far node resent %0d packets in a run without faults",
                                                   u_ring.retransmissions));
    end
    total = errors + u_host.errors + u_ring.errors;
    $display("%s: %0d host transfers, %0d words checked, %0d reads answered pending, %0d far retransmissions",
             test, u_host.transfers, checked_words, pending_reads, u_ring.retransmissions);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", total);
    $finish(0);
  end

  // Watchdog
  initial begin
    #5000us;
    $display("%t ERROR %s: watchdog expired", $time, test);
    $display("BENCH FAIL (watchdog)");
    $finish(0);
  end

endmodule
