// ============================================================================
// tringa_sram_2p.sv  Two-port SRAM macro wrapper with BIST ports
// ============================================================================

module tringa_sram_2p #(
  parameter int WORDS = 256,
  parameter int BITS  = 32
) (
  input  logic                     clk,
  input  logic                     test_mode,
  input  logic                     a_enable,
  input  logic                     a_write,
  input  logic [$clog2(WORDS)-1:0] a_address,
  input  logic [BITS-1:0]          a_write_data,
  input  logic [BITS-1:0]          a_write_mask,
  output logic [BITS-1:0]          a_read_data,
  input  logic                     b_enable,
  input  logic                     b_write,
  input  logic [$clog2(WORDS)-1:0] b_address,
  input  logic [BITS-1:0]          b_write_data,
  input  logic [BITS-1:0]          b_write_mask,
  output logic [BITS-1:0]          b_read_data,
  input  tringa_pkg::bist_port_t   bist_a,
  input  tringa_pkg::bist_port_t   bist_b,
  output logic [BITS-1:0]          bist_a_read_data,
  output logic [BITS-1:0]          bist_b_read_data
);

  localparam int ADDRESS_BITS = $clog2(WORDS);

  logic                    a_macro_enable;
  logic                    a_macro_write;
  logic                    a_macro_read;
  logic                    a_bist_select;
  logic                    a_bist_enable;
  logic                    a_bist_write;
  logic                    a_bist_read;
  logic [BITS-1:0]         a_macro_read_data;
  logic                    a_read_pending;
  logic [BITS-1:0]         a_read_data_q;

  logic                    b_macro_enable;
  logic                    b_macro_write;
  logic                    b_macro_read;
  logic                    b_bist_select;
  logic                    b_bist_enable;
  logic                    b_bist_write;
  logic                    b_bist_read;
  logic [BITS-1:0]         b_macro_read_data;
  logic                    b_read_pending;
  logic [BITS-1:0]         b_read_data_q;

  // Port A controls, all held low in scan
  assign a_macro_enable = a_enable & ~test_mode;
  assign a_macro_write  = a_write & ~test_mode;
  assign a_macro_read   = a_enable & ~a_write & ~test_mode;
  assign a_bist_select  = bist_a.enable_bist & ~test_mode;
  assign a_bist_enable  = bist_a.enable & ~test_mode;
  assign a_bist_write   = bist_a.write & ~test_mode;
  assign a_bist_read    = bist_a.enable & ~bist_a.write & ~test_mode;

  // Port B controls, all held low in scan
  assign b_macro_enable = b_enable & ~test_mode;
  assign b_macro_write  = b_write & ~test_mode;
  assign b_macro_read   = b_enable & ~b_write & ~test_mode;
  assign b_bist_select  = bist_b.enable_bist & ~test_mode;
  assign b_bist_enable  = bist_b.enable & ~test_mode;
  assign b_bist_write   = bist_b.write & ~test_mode;
  assign b_bist_read    = bist_b.enable & ~bist_b.write & ~test_mode;

  // Macro
  if (WORDS == 256 && BITS == 32) begin : g_256x32
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (a_macro_enable),
      .A_WEN       (a_macro_write),
      .A_REN       (a_macro_read),
      .A_ADDR      (a_address),
      .A_DIN       (a_write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (a_macro_read_data),
      .A_BM        (a_write_mask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (a_bist_select),
      .A_BIST_MEN  (a_bist_enable),
      .A_BIST_WEN  (a_bist_write),
      .A_BIST_REN  (a_bist_read),
      .A_BIST_ADDR (bist_a.address[ADDRESS_BITS-1:0]),
      .A_BIST_DIN  (bist_a.write_data[BITS-1:0]),
      .A_BIST_BM   ({BITS{1'b1}}),
      .B_CLK       (clk),
      .B_MEN       (b_macro_enable),
      .B_WEN       (b_macro_write),
      .B_REN       (b_macro_read),
      .B_ADDR      (b_address),
      .B_DIN       (b_write_data),
      .B_DLY       (1'b1),
      .B_DOUT      (b_macro_read_data),
      .B_BM        (b_write_mask),
      .B_BIST_CLK  (clk),
      .B_BIST_EN   (b_bist_select),
      .B_BIST_MEN  (b_bist_enable),
      .B_BIST_WEN  (b_bist_write),
      .B_BIST_REN  (b_bist_read),
      .B_BIST_ADDR (bist_b.address[ADDRESS_BITS-1:0]),
      .B_BIST_DIN  (bist_b.write_data[BITS-1:0]),
      .B_BIST_BM   ({BITS{1'b1}})
    );
  end else if (WORDS == 512 && BITS == 32) begin : g_512x32
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (a_macro_enable),
      .A_WEN       (a_macro_write),
      .A_REN       (a_macro_read),
      .A_ADDR      (a_address),
      .A_DIN       (a_write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (a_macro_read_data),
      .A_BM        (a_write_mask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (a_bist_select),
      .A_BIST_MEN  (a_bist_enable),
      .A_BIST_WEN  (a_bist_write),
      .A_BIST_REN  (a_bist_read),
      .A_BIST_ADDR (bist_a.address[ADDRESS_BITS-1:0]),
      .A_BIST_DIN  (bist_a.write_data[BITS-1:0]),
      .A_BIST_BM   ({BITS{1'b1}}),
      .B_CLK       (clk),
      .B_MEN       (b_macro_enable),
      .B_WEN       (b_macro_write),
      .B_REN       (b_macro_read),
      .B_ADDR      (b_address),
      .B_DIN       (b_write_data),
      .B_DLY       (1'b1),
      .B_DOUT      (b_macro_read_data),
      .B_BM        (b_write_mask),
      .B_BIST_CLK  (clk),
      .B_BIST_EN   (b_bist_select),
      .B_BIST_MEN  (b_bist_enable),
      .B_BIST_WEN  (b_bist_write),
      .B_BIST_REN  (b_bist_read),
      .B_BIST_ADDR (bist_b.address[ADDRESS_BITS-1:0]),
      .B_BIST_DIN  (bist_b.write_data[BITS-1:0]),
      .B_BIST_BM   ({BITS{1'b1}})
    );
  end else if (WORDS == 256 && BITS == 16) begin : g_256x16
    RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (a_macro_enable),
      .A_WEN       (a_macro_write),
      .A_REN       (a_macro_read),
      .A_ADDR      (a_address),
      .A_DIN       (a_write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (a_macro_read_data),
      .A_BM        (a_write_mask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (a_bist_select),
      .A_BIST_MEN  (a_bist_enable),
      .A_BIST_WEN  (a_bist_write),
      .A_BIST_REN  (a_bist_read),
      .A_BIST_ADDR (bist_a.address[ADDRESS_BITS-1:0]),
      .A_BIST_DIN  (bist_a.write_data[BITS-1:0]),
      .A_BIST_BM   ({BITS{1'b1}}),
      .B_CLK       (clk),
      .B_MEN       (b_macro_enable),
      .B_WEN       (b_macro_write),
      .B_REN       (b_macro_read),
      .B_ADDR      (b_address),
      .B_DIN       (b_write_data),
      .B_DLY       (1'b1),
      .B_DOUT      (b_macro_read_data),
      .B_BM        (b_write_mask),
      .B_BIST_CLK  (clk),
      .B_BIST_EN   (b_bist_select),
      .B_BIST_MEN  (b_bist_enable),
      .B_BIST_WEN  (b_bist_write),
      .B_BIST_REN  (b_bist_read),
      .B_BIST_ADDR (bist_b.address[ADDRESS_BITS-1:0]),
      .B_BIST_DIN  (bist_b.write_data[BITS-1:0]),
      .B_BIST_BM   ({BITS{1'b1}})
    );
  end else begin : g_unsupported
    // No kit macro of this size
    initial assert (0);
  end

  // Port A output register at the macro
  always_ff @(posedge clk) begin
    a_read_pending <= a_bist_select ? a_bist_read : a_macro_read;
  end

  always_ff @(posedge clk) begin
    if (a_read_pending) begin
      a_read_data_q <= a_macro_read_data;
    end
  end

  // Port B output register at the macro
  always_ff @(posedge clk) begin
    b_read_pending <= b_bist_select ? b_bist_read : b_macro_read;
  end

  always_ff @(posedge clk) begin
    if (b_read_pending) begin
      b_read_data_q <= b_macro_read_data;
    end
  end

  assign a_read_data      = a_read_data_q;
  assign b_read_data      = b_read_data_q;
  assign bist_a_read_data = a_read_data_q;
  assign bist_b_read_data = b_read_data_q;

endmodule
