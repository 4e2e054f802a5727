// ============================================================================
// tringa_tb_fault.sv  Stuck memory cell in a kit SRAM model
// ============================================================================

`timescale 1ns / 1ps

module tringa_tb_fault #(
  parameter int ADDRESS_BITS = 8
) (
  input logic clk,
  input logic bist_select
);

  import tringa_tb_pkg::*;

  function automatic bit in_scope(string path, string scope);
    if (scope.len() == 0 || scope.len() > path.len()) return 0;
    for (int start = 0; start + scope.len() <= path.len(); start++) begin
      if (path.substr(start, start + scope.len() - 1) == scope) return 1;
    end
    return 0;
  endfunction

  // The model writes its array on the rising edge, so the cell is put back
  // on the falling edge and every read sees the stuck value.
  always @(negedge clk) begin
    if (cell_fault_armed && bist_select && in_scope($sformatf("%m"), cell_fault_scope)) begin
      i_SRAM_2P_behavioral_bm_bist.mem_arr[cell_fault_address[ADDRESS_BITS-1:0]][cell_fault_bit] = cell_fault_value;
    end
  end

endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist tringa_tb_fault #(
  .ADDRESS_BITS (8)
) u_cell_fault (
  .clk         (A_BIST_CLK),
  .bist_select (A_BIST_EN)
);
