// ============================================================================
// tringa_sram_1p.sv  Single-port SRAM macro wrapper with BIST port
// ============================================================================

module tringa_sram_1p #(
  parameter int WORDS = 1024,
  parameter int BITS  = 32
) (
  input  logic                     clk,
  input  logic                     test_mode,
  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(WORDS)-1:0] address,
  input  logic [BITS-1:0]          write_data,
  input  logic [BITS-1:0]          write_mask,
  output logic [BITS-1:0]          read_data,
  input  tringa_pkg::bist_port_t   bist,
  output logic [BITS-1:0]          bist_read_data
);

  localparam int ADDRESS_BITS = $clog2(WORDS);

  logic                    macro_enable;
  logic                    macro_write;
  logic                    macro_read;
  logic                    bist_select;
  logic                    bist_enable;
  logic                    bist_write;
  logic                    bist_read;
  logic [BITS-1:0]         macro_read_data;
  logic                    read_pending;
  logic [BITS-1:0]         read_data_q;

  // Macro controls, all held low in scan
  assign macro_enable = enable & ~test_mode;
  assign macro_write  = write & ~test_mode;
  assign macro_read   = enable & ~write & ~test_mode;
  assign bist_select  = bist.enable_bist & ~test_mode;
  assign bist_enable  = bist.enable & ~test_mode;
  assign bist_write   = bist.write & ~test_mode;
  assign bist_read    = bist.enable & ~bist.write & ~test_mode;

  // Macro
  if (WORDS == 1024 && BITS == 32) begin : g_1024x32
    RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_enable),
      .A_WEN       (macro_write),
      .A_REN       (macro_read),
      .A_ADDR      (address),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_read_data),
      .A_BM        (write_mask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_select),
      .A_BIST_MEN  (bist_enable),
      .A_BIST_WEN  (bist_write),
      .A_BIST_REN  (bist_read),
      .A_BIST_ADDR (bist.address[ADDRESS_BITS-1:0]),
      .A_BIST_DIN  (bist.write_data[BITS-1:0]),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end else begin : g_unsupported
    // No kit macro of this size
    initial assert (0);
  end

  // Output register at the macro
  always_ff @(posedge clk) begin
    read_pending <= bist_select ? bist_read : macro_read;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data_q <= macro_read_data;
    end
  end

  assign read_data      = read_data_q;
  assign bist_read_data = read_data_q;

endmodule
