// ============================================================================
// tringa_tb_tap.sv  Test access port driver for the testbench
// ============================================================================

module tringa_tb_tap (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  initial begin
    tms = 1;
    tdi = 0;
  end

  // TMS and TDI change on the falling edge of TCK, TDO is taken on the rising edge
  task automatic step(input logic mode, input logic data, output logic captured);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    captured = tdo;
  endtask

  // Test-Logic-Reset, then Run-Test/Idle
  task automatic reset();
    logic unused;
    for (int index = 0; index < 6; index++) step(1, 0, unused);
    step(0, 0, unused);
  endtask

  task automatic idle(input int cycles);
    logic unused;
    for (int index = 0; index < cycles; index++) step(0, 0, unused);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic scan_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic bit_out;
    step(1, 0, bit_out);
    step(1, 0, bit_out);
    step(0, 0, bit_out);
    step(0, 0, bit_out);
    for (int index = 0; index < 4; index++) begin
      step(index == 3, instruction[index], bit_out);
      captured[index] = bit_out;
    end
    step(1, 0, bit_out);
    step(0, 0, bit_out);
  endtask

  task automatic scan_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    logic bit_out;
    captured = 64'h0;
    step(1, 0, bit_out);
    step(0, 0, bit_out);
    step(0, 0, bit_out);
    for (int index = 0; index < length; index++) begin
      step(index == length - 1, value[index], bit_out);
      captured[index] = bit_out;
    end
    step(1, 0, bit_out);
    step(0, 0, bit_out);
  endtask

  // DR scan that pauses after the first part; from Exit2-DR it either
  // shifts the rest or goes straight to Update-DR
  task automatic scan_dr_paused(input int length, input int first, input bit stop_early, input logic [63:0] value,
                                output logic [63:0] captured);
    logic bit_out;
    captured = 64'h0;
    step(1, 0, bit_out);
    step(0, 0, bit_out);
    step(0, 0, bit_out);
    for (int index = 0; index < first; index++) begin
      step(index == first - 1, value[index], bit_out);
      captured[index] = bit_out;
    end
    step(0, 0, bit_out);
    step(0, 0, bit_out);
    step(1, 0, bit_out);
    if (!stop_early) begin
      step(0, 0, bit_out);
      for (int index = first; index < length; index++) begin
        step(index == length - 1, value[index], bit_out);
        captured[index] = bit_out;
      end
    end
    step(1, 0, bit_out);
    step(0, 0, bit_out);
  endtask

  // Capture-DR straight to Exit1-DR and Update-DR, shifting nothing
  task automatic capture_dr_only();
    logic bit_out;
    step(1, 0, bit_out);
    step(0, 0, bit_out);
    step(1, 0, bit_out);
    step(1, 0, bit_out);
    step(0, 0, bit_out);
  endtask

  // IR scan through Pause-IR, and one that leaves Capture-IR at once
  task automatic scan_ir_paused(input logic [3:0] instruction, input bit stop_early, output logic [3:0] captured);
    logic bit_out;
    captured = 4'h0;
    step(1, 0, bit_out);
    step(1, 0, bit_out);
    step(0, 0, bit_out);
    if (stop_early) begin
      step(1, 0, bit_out);
      step(0, 0, bit_out);
      step(0, 0, bit_out);
      step(1, 0, bit_out);
      step(1, 0, bit_out);
    end else begin
      step(0, 0, bit_out);
      for (int index = 0; index < 2; index++) begin
        step(index == 1, instruction[index], bit_out);
        captured[index] = bit_out;
      end
      step(0, 0, bit_out);
      step(0, 0, bit_out);
      step(1, 0, bit_out);
      step(0, 0, bit_out);
      for (int index = 2; index < 4; index++) begin
        step(index == 3, instruction[index], bit_out);
        captured[index] = bit_out;
      end
      step(1, 0, bit_out);
    end
    step(0, 0, bit_out);
  endtask

endmodule
