// ============================================================================
// tringa_march_check.sv  March C- sequence checker at SRAM BIST ports
// ============================================================================

`timescale 1ns / 1ps

module tringa_march_check #(
  parameter int PORTS        = 2,
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS    = 32
) (
  input logic                    clk,

  // Port A pins
  input logic                    a_enable,
  input logic                    a_bist_select,
  input logic                    a_bist_enable,
  input logic                    a_bist_write,
  input logic                    a_bist_read,
  input logic [ADDRESS_BITS-1:0] a_bist_address,
  input logic [DATA_BITS-1:0]    a_bist_data,
  input logic [DATA_BITS-1:0]    a_bist_mask,

  // Port B pins, tied low on a single-port macro
  input logic                    b_enable,
  input logic                    b_bist_select,
  input logic                    b_bist_enable,
  input logic                    b_bist_write,
  input logic                    b_bist_read,
  input logic [ADDRESS_BITS-1:0] b_bist_address,
  input logic [DATA_BITS-1:0]    b_bist_data,
  input logic [DATA_BITS-1:0]    b_bist_mask
);

  localparam int WORDS    = 1 << ADDRESS_BITS;
  localparam int ELEMENTS = 6;
  localparam int PASSES   = 2;

  // ==========================================================================
  // March elements of the first pass
  // ==========================================================================

  function automatic string element_operations(input int element);
    case (element)
      0:       return "w0r0";
      1:       return "r0w1r1";
      2:       return "r1w0r0";
      3:       return "r0w1r1";
      4:       return "r1w0r0";
      default: return "r0";
    endcase
  endfunction

  // The second pass runs every element in the other order
  function automatic bit element_ascending(input int pass, input int element);
    return (element inside {0, 1, 2, 5}) ^ (pass == 1);
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  logic [1:0]                   select;
  logic [1:0]                   enable;
  logic [1:0]                   access;
  logic [1:0]                   write;
  logic [1:0]                   read;
  logic [1:0][ADDRESS_BITS-1:0] address;
  logic [1:0][DATA_BITS-1:0]    data;
  logic [1:0][DATA_BITS-1:0]    mask;

  assign select  = {b_bist_select, a_bist_select};
  assign enable  = {b_enable, a_enable};
  assign access  = {b_bist_enable, a_bist_enable};
  assign write   = {b_bist_write, a_bist_write};
  assign read    = {b_bist_read, a_bist_read};
  assign address = {b_bist_address, a_bist_address};
  assign data    = {b_bist_data, a_bist_data};
  assign mask    = {b_bist_mask, a_bist_mask};

  string  macro;
  string  test;
  bit     armed;
  bit     running;
  bit     lost;
  bit     write_pending;
  int     read_delay;
  int     port;
  int     pass;
  int     element;
  int     index;
  int     operation;
  int     operations [2];
  int     sweeps     [2];
  bit [1:0] select_q;
  bit [1:0] enable_q;
  bit [1:0] access_q;

  // Path of the macro, without this instance
  initial begin
    $sformat(macro, "%m");
    for (int position = macro.len() - 14; position > 0; position--) begin
      if (macro.substr(position, position + 13) == ".u_march_check") begin
        macro = macro.substr(0, position - 1);
        break;
      end
    end
    if (!$value$plusargs("test=%s", test)) test = "";
    armed    = 0;
    running  = 0;
    lost     = 0;
    select_q = '0;
    enable_q = '0;
    access_q = '0;
  end

  function automatic string port_name(input int number);
    return number == 0 ? "A" : "B";
  endfunction

  function automatic int expected_address();
    return element_ascending(pass, element) ? index : WORDS - 1 - index;
  endfunction

  // Counted in the testbench's own errors as well, because the simulator
  // may be told to go on after an $error.
  function automatic void mismatch(input int number, input string message);
    tringa_tb.errors++;
    $error("%s port %s pass %0d element %0d address %0d: %s", macro, port_name(number), pass + 1, element + 1,
           expected_address(), message);
    lost = 1;
  endfunction

  function automatic void start_session();
    running       = 1;
    lost          = 0;
    write_pending = 0;
    read_delay    = 0;
    port          = 0;
    pass          = 0;
    element       = 0;
    index         = 0;
    operation     = 0;
    for (int number = 0; number < 2; number++) begin
      operations[number] = 0;
      sweeps[number]     = 0;
    end
  endfunction

  // ==========================================================================
  // One operation against the table
  // ==========================================================================

  function automatic void check_operation(input int number);
    string expected;
    string observed;
    bit    expect_write;
    bit    value;
    bit    correct;

    expected     = element_operations(element).substr(2 * operation, 2 * operation + 1);
    expect_write = (expected[0] == "w");
    value        = (expected[1] == "1");

    if (write[number] && !read[number]) begin
      observed = $sformatf("w %h at %0d", data[number], address[number]);
      if (mask[number] != '1) observed = {observed, $sformatf(" with mask %h", mask[number])};
    end else if (read[number] && !write[number]) begin
      observed = $sformatf("r at %0d", address[number]);
    end else begin
      observed = $sformatf("WEN %b REN %b at %0d", write[number], read[number], address[number]);
    end

    correct = (write[number] == expect_write) && (read[number] == !expect_write) &&
              (int'(address[number]) == expected_address());
    if (expect_write) correct &= (data[number] == {DATA_BITS{value}}) && (mask[number] == '1);

    if (!correct) begin
      mismatch(number, $sformatf("expected %s, saw %s", expected, observed));
      return;
    end
    if (read_delay > 0) begin
      mismatch(number, $sformatf("read %0d cycles after its write, expected the next cycle", read_delay + 1));
      return;
    end

    operations[port]++;
    write_pending = expect_write;
    read_delay    = 0;

    // Next position
    operation++;
    if (operation == element_operations(element).len() / 2) begin
      operation = 0;
      index++;
      if (index == WORDS) begin
        index = 0;
        sweeps[port]++;
        element++;
        if (element == ELEMENTS) begin
          element = 0;
          pass++;
          if (pass == PASSES) begin
            pass = 0;
            port++;
          end
        end
      end
    end
  endfunction

  // ==========================================================================
  // Session end
  // ==========================================================================

  // Only the abort run may end a session early, and any prefix of the March
  // then passes, even a write without its read.
  function automatic void end_session();
    running = 0;
    if (lost) return;
    if (port == PORTS) begin
      for (int number = 0; number < PORTS; number++) begin
        $display("march: %s port %s, %0d sweeps, %0d operations", macro, port_name(number), sweeps[number],
                 operations[number]);
      end
    end else if (test == "bist_abort") begin
      $display("march: %s aborted on port %s after %0d operations, all in order", macro, port_name(port),
               operations[0] + operations[1]);
    end else begin
      mismatch(port, $sformatf("BIST_EN fell after %0d of %0d operations", operations[0] + operations[1],
                               30 * WORDS * PORTS));
    end
  endfunction

  // ==========================================================================
  // Sampling
  // ==========================================================================

  always @(posedge clk) begin

    // Judge nothing before the controller has been seen at rest
    if (!armed) begin
      armed = (select == '0) && (enable == '0) && (access == '0);
    end else begin

      if (!running && select != '0) start_session();

      // MEN and BIST_MEN low on each side of a BIST_EN change
      for (int number = 0; number < PORTS && !lost; number++) begin
        if (select[number] != select_q[number] &&
            (enable_q[number] || access_q[number] || enable[number] || access[number])) begin
          mismatch(number, $sformatf("BIST_EN %s with MEN %b%b and BIST_MEN %b%b in the cycles around it",
                                     select[number] ? "rose" : "fell", enable_q[number], enable[number],
                                     access_q[number], access[number]));
        end
      end

      if (running && !lost) begin
        for (int number = 0; number < PORTS && !lost; number++) begin
          if (enable[number]) begin
            mismatch(number, "functional MEN high during BIST");
          end else if (select[number] && access[number]) begin
            if (port == PORTS) mismatch(number, "operation after the last element");
            else if (number != port) mismatch(number, $sformatf("access while port %s is under test", port_name(port)));
            else check_operation(number);
          end else if (access[number]) begin
            mismatch(number, "BIST_MEN high while BIST_EN is low");
          end else if (number == port && write_pending) begin
            read_delay++;
          end
        end
      end

      if (running && select == '0) end_session();
    end

    select_q = select;
    enable_q = enable;
    access_q = access;
  end

endmodule

// ============================================================================
// Bindings to the kit macros
// ============================================================================

bind RM_IHPSG13_1P_1024x32_c2_bm_bist tringa_march_check #(
  .PORTS        (1),
  .ADDRESS_BITS (10),
  .DATA_BITS    (32)
) u_march_check (
  .clk            (A_BIST_CLK),
  .a_enable       (A_MEN),
  .a_bist_select  (A_BIST_EN),
  .a_bist_enable  (A_BIST_MEN),
  .a_bist_write   (A_BIST_WEN),
  .a_bist_read    (A_BIST_REN),
  .a_bist_address (A_BIST_ADDR),
  .a_bist_data    (A_BIST_DIN),
  .a_bist_mask    (A_BIST_BM),
  .b_enable       (1'b0),
  .b_bist_select  (1'b0),
  .b_bist_enable  (1'b0),
  .b_bist_write   (1'b0),
  .b_bist_read    (1'b0),
  .b_bist_address ('0),
  .b_bist_data    ('0),
  .b_bist_mask    ('0)
);

`define TRINGA_MARCH_CHECK_2P(MACRO, ADDRESS_WIDTH, DATA_WIDTH) \
  bind MACRO tringa_march_check #( \
    .PORTS        (2), \
    .ADDRESS_BITS (ADDRESS_WIDTH), \
    .DATA_BITS    (DATA_WIDTH) \
  ) u_march_check ( \
    .clk            (A_BIST_CLK), \
    .a_enable       (A_MEN), \
    .a_bist_select  (A_BIST_EN), \
    .a_bist_enable  (A_BIST_MEN), \
    .a_bist_write   (A_BIST_WEN), \
    .a_bist_read    (A_BIST_REN), \
    .a_bist_address (A_BIST_ADDR), \
    .a_bist_data    (A_BIST_DIN), \
    .a_bist_mask    (A_BIST_BM), \
    .b_enable       (B_MEN), \
    .b_bist_select  (B_BIST_EN), \
    .b_bist_enable  (B_BIST_MEN), \
    .b_bist_write   (B_BIST_WEN), \
    .b_bist_read    (B_BIST_REN), \
    .b_bist_address (B_BIST_ADDR), \
    .b_bist_data    (B_BIST_DIN), \
    .b_bist_mask    (B_BIST_BM) \
  );

`TRINGA_MARCH_CHECK_2P(RM_IHPSG13_2P_256x32_c2_bm_bist, 8, 32)
`TRINGA_MARCH_CHECK_2P(RM_IHPSG13_2P_512x32_c2_bm_bist, 9, 32)
`TRINGA_MARCH_CHECK_2P(RM_IHPSG13_2P_256x16_c2_bm_bist, 8, 16)

`undef TRINGA_MARCH_CHECK_2P
