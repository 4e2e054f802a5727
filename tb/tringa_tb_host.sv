// ============================================================================
// tringa_tb_host.sv  Local bus host model for the testbench
// ============================================================================

module tringa_tb_host (
  input  logic        lclk,
  inout  wire  [31:0] lb_ad,
  output logic [3:0]  lb_be_n,
  output logic        lb_ads_n,
  output logic        lb_blast_n,
  output logic        lb_wr,
  input  logic        lb_ready_n,
  input  logic        lb_int_n
);

  import tringa_tb_pkg::*;

  // ==========================================================================
  // Bus request
  // ==========================================================================

  class bus_request;
    logic [31:0] address;
    bit          write;
    int          phases;
    logic [31:0] data[16];
    logic [3:0]  enables[16];
    bit          done;
    bit          hung;
    int          wait_cycles;
    longint      end_time;
    int          patience;
    int          completed;

    function new();
      done = 0;
      hung = 0;
      wait_cycles = 0;
      end_time = 0;
      patience = 0;
      completed = 0;
      for (int index = 0; index < 16; index++) begin
        data[index] = 32'h0;
        enables[index] = 4'hF;
      end
    endfunction

    function void single(logic [31:0] word_address, bit is_write, logic [31:0] value, logic [3:0] enable);
      address = word_address;
      write = is_write;
      phases = 1;
      data[0] = value;
      enables[0] = enable;
    endfunction

    function void burst(logic [31:0] first_address, bit is_write, int count, logic [31:0] values[16],
                        logic [3:0] lanes[16]);
      address = first_address;
      write = is_write;
      phases = count;
      data = values;
      enables = lanes;
    endfunction
  endclass

  bus_request requests[$];
  bus_request current;

  int          errors;
  bit          monitor;
  int          phase_limit;
  longint      transfers;
  int          longest_wait;
  int          core_resets;      // writes that set RESET_CTRL.CORE
  bit          core_held;        // RESET_CTRL.CORE as last written

  logic        drive;
  logic [31:0] drive_value;
  int          phase;
  int          waited;
  bit          in_data_phase;
  bit          turnaround;

  assign lb_ad = drive ? drive_value : 32'bz;

  initial begin
    errors = 0;
    monitor = 0;
    phase_limit = 66;
    transfers = 0;
    longest_wait = 0;
    core_resets = 0;
    core_held = 0;
    drive = 0;
    drive_value = 0;
    phase = 0;
    waited = 0;
    in_data_phase = 0;
    turnaround = 0;
    current = null;
    lb_ads_n = 1;
    lb_blast_n = 1;
    lb_wr = 0;
    lb_be_n = 4'hF;
  end

  // ==========================================================================
  // Bus engine
  // ==========================================================================

  // Everything is driven and observed on the falling edge of lclk. An output
  // seen there is what the host samples at the next rising edge, and an input
  // set there is what the chip samples at that edge, so a data phase whose
  // lb_ready_n is seen low ends at the next rising edge. Each data phase must
  // end within HOLD + 2 cycles, so the limit follows HOLD.
  always @(negedge lclk) begin
    if (current == null) begin
      in_data_phase = 0;
      if (turnaround) begin
        turnaround = 0;
        lb_ads_n = 1;
        lb_blast_n = 1;
        lb_wr = 0;
        lb_be_n = 4'hF;
        drive = 0;
      end else if (requests.size() > 0) begin
        current = requests.pop_front();
        lb_ads_n = 0;
        lb_wr = current.write;
        lb_be_n = ~current.enables[0];
        lb_blast_n = 1;
        drive = 1;
        drive_value = current.address;
        phase = -1;
        waited = 0;
      end else begin
        lb_ads_n = 1;
        lb_blast_n = 1;
        lb_wr = 0;
        lb_be_n = 4'hF;
        drive = 0;
      end
    end else begin
      if (phase < 0) begin
        phase = 0;
        waited = 0;
      end
      in_data_phase = 1;
      lb_ads_n = 1;
      lb_be_n = ~current.enables[phase];
      lb_blast_n = (phase == current.phases - 1) ? 1'b0 : 1'b1;
      if (current.write) begin
        drive = 1;
        drive_value = current.data[phase];
      end else begin
        drive = 0;
      end

      if (!lb_ready_n) begin
        if (!current.write) current.data[phase] = lb_ad;
        if (current.write && current.address + 4 * phase == (REGISTER_WINDOW | RESET_CTRL)) begin
          if (current.data[phase][0] && !core_held) core_resets++;
          core_held = current.data[phase][0];
        end
        if (waited > longest_wait) longest_wait = waited;
        current.wait_cycles += waited;
        phase++;
        current.completed = phase;
        waited = 0;
        if (phase == current.phases) begin
          turnaround = !current.write;
          current.done = 1;
          current.end_time = $time;
          transfers++;
          current = null;
        end
      end else begin
        waited++;

        // A probe that a reset leaves unanswered ends quietly
        if (current.patience > 0 && waited >= current.patience) begin
          current.hung = 1;
          turnaround = 1;
          current.done = 1;
          current = null;
          drive = 0;
          lb_blast_n = 1;
        end else if (waited > phase_limit) begin
          $display("%t ERROR host: data phase at %h still open after %0d lclk cycles", $time,
                   current.address + 4 * phase, waited);
          errors++;
          current.hung = 1;
          turnaround = 1;
          current.done = 1;
          current = null;
          drive = 0;
          lb_blast_n = 1;
        end
      end
    end
  end

  // Ready outside a data phase
  always @(negedge lclk) begin
    #1;
    if (monitor && !in_data_phase && !lb_ready_n) begin
      $display("%t ERROR host: lb_ready_n low outside a data phase", $time);
      errors++;
    end
  end

  // ==========================================================================
  // Transfers
  // ==========================================================================

  task automatic run(bus_request request);
    requests.push_back(request);
    while (!request.done) @(negedge lclk);
  endtask

  task automatic write_burst(input logic [31:0] address, input int phases, input logic [31:0] data[16],
                             input logic [3:0] enables[16]);
    bus_request request;
    request = new();
    request.burst(address, 1, phases, data, enables);
    run(request);
  endtask

  task automatic read_burst(input logic [31:0] address, input int phases, output logic [31:0] data[16]);
    bus_request request;
    request = new();
    request.burst(address, 0, phases, request.data, request.enables);
    run(request);
    data = request.data;
  endtask

  task automatic write_word(input logic [31:0] address, input logic [31:0] value,
                            input logic [3:0] enable = 4'hF);
    bus_request request;
    request = new();
    request.single(address, 1, value, enable);
    run(request);
  endtask

  task automatic read_word(input logic [31:0] address, output logic [31:0] value);
    bus_request request;
    request = new();
    request.single(address, 0, 32'h0, 4'hF);
    run(request);
    value = request.data[0];
  endtask

  // Cycle that may go unanswered; ends after patience cycles without ready
  task automatic probe(input logic [31:0] address, input bit write, input int phases, input logic [31:0] data[16],
                       input int patience, output int completed);
    bus_request request;
    request = new();
    request.burst(address, write, phases, data, request.enables);
    request.patience = patience;
    run(request);
    completed = request.completed;
  endtask

  task automatic write_register(input logic [31:0] offset, input logic [31:0] value);
    write_word(REGISTER_WINDOW | offset, value);
  endtask

  task automatic read_register(input logic [31:0] offset, output logic [31:0] value);
    read_word(REGISTER_WINDOW | offset, value);
  endtask

endmodule
