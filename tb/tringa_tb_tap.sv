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

endmodule
