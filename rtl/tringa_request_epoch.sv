// ============================================================================
// tringa_request_epoch.sv  Request epoch of every source node
// ============================================================================

module tringa_request_epoch (
  input  logic       clk,
  input  logic       chip_rst_n,
  input  logic       core_rst_n,
  input  logic       test_mode,

  input  logic       restart_valid,
  input  logic [5:0] restart_node,

  input  logic [5:0] entry_node,
  output logic [5:0] entry_epoch,
  input  logic [5:0] response_node,
  output logic [5:0] response_epoch
);

  logic       epoch_rst_n;
  logic [5:0] node_count_q [64];
  logic [5:0] core_count_q;
  logic       core_running_q;
  logic       core_seen_q;
  logic       core_first_q;

  // The epochs outlive a core reset, since a host can still answer a request
  // that it read before one
  tringa_reset_sync u_epoch_reset (
    .clk       (clk),
    .rst_n_in  (chip_rst_n),
    .test_mode (test_mode),
    .rst_n_out (epoch_rst_n)
  );

  // Pair restarts
  always_ff @(posedge clk or negedge epoch_rst_n) begin
    if (!epoch_rst_n) begin
      for (int node = 0; node < 64; node++) begin
        node_count_q[node] <= '0;
      end
    end else if (restart_valid) begin
      node_count_q[restart_node] <= node_count_q[restart_node] + 6'd1;
    end
  end

  // Core resets
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_running_q <= 1'b0;
    end else begin
      core_running_q <= 1'b1;
    end
  end

  // The release that ends a chip reset starts the epochs at 0
  always_ff @(posedge clk or negedge epoch_rst_n) begin
    if (!epoch_rst_n) begin
      core_seen_q  <= 1'b0;
      core_first_q <= 1'b1;
      core_count_q <= '0;
    end else begin
      core_seen_q <= core_running_q;
      if (core_running_q && !core_seen_q) begin
        core_first_q <= 1'b0;
        if (!core_first_q) begin
          core_count_q <= core_count_q + 6'd1;
        end
      end
    end
  end

  assign entry_epoch    = node_count_q[entry_node] + core_count_q;
  assign response_epoch = node_count_q[response_node] + core_count_q;

endmodule
