// ============================================================================
// tringa_reset_ctrl.sv  Reset generation and release for every clock domain
// ============================================================================

module tringa_reset_ctrl (
  // Clocks
  input  logic clk_core,
  input  logic clk_host,
  input  logic clk_rin,
  input  logic tck,

  // Chip reset and test
  input  logic rst_n,
  input  logic test_mode,

  // Host reset register
  input  logic reset_core,
  input  logic reset_rin,

  // Core state
  input  logic core_available,

  // Core domain resets
  output logic core_rst_n,
  output logic core_buffer_rst_n,

  // Host domain resets
  output logic host_rst_n,
  output logic host_fifo_rst_n,

  // Ring input domain resets
  output logic rin_rst_n,
  output logic rin_buffer_rst_n,

  // TAP reset
  output logic tap_rst_n,

  // Host side status
  output logic host_core_running,
  output logic host_core_available,
  output logic host_rin_running
);

  logic core_request_n;
  logic rin_request_n;
  logic buffer_request_n;
  logic core_running_q;
  logic core_available_q;
  logic rin_running_q;
  logic [1:0] host_core_state;
  logic host_rin_state;

  // Reset requests from the host register
  // The register bits are scan flops, so they are masked in test mode to
  // leave every asynchronous reset under control of the reset pad.
  assign core_request_n   = rst_n & (test_mode | ~reset_core);
  assign rin_request_n    = rst_n & (test_mode | ~reset_rin);
  assign buffer_request_n = rst_n & (test_mode | ~(reset_core | reset_rin));

  // Core domain
  tringa_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (core_request_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  tringa_reset_sync u_core_buffer_reset (
    .clk       (clk_core),
    .rst_n_in  (buffer_request_n),
    .test_mode (test_mode),
    .rst_n_out (core_buffer_rst_n)
  );

  // Host domain
  tringa_reset_sync u_host_reset (
    .clk       (clk_host),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (host_rst_n)
  );

  tringa_reset_sync u_host_fifo_reset (
    .clk       (clk_host),
    .rst_n_in  (core_request_n),
    .test_mode (test_mode),
    .rst_n_out (host_fifo_rst_n)
  );

  // Ring input domain
  tringa_reset_sync u_rin_reset (
    .clk       (clk_rin),
    .rst_n_in  (rin_request_n),
    .test_mode (test_mode),
    .rst_n_out (rin_rst_n)
  );

  tringa_reset_sync u_rin_buffer_reset (
    .clk       (clk_rin),
    .rst_n_in  (buffer_request_n),
    .test_mode (test_mode),
    .rst_n_out (rin_buffer_rst_n)
  );

  // TAP
  tringa_reset_sync u_tap_reset (
    .clk       (tck),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (tap_rst_n)
  );

  // Running flags at their source
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_running_q   <= 1'b0;
      core_available_q <= 1'b0;
    end else begin
      core_running_q   <= 1'b1;
      core_available_q <= core_available;
    end
  end

  always_ff @(posedge clk_rin or negedge rin_rst_n) begin
    if (!rin_rst_n) begin
      rin_running_q <= 1'b0;
    end else begin
      rin_running_q <= 1'b1;
    end
  end

  // Flags into the host domain
  tringa_sync #(.WIDTH(2)) u_host_core_sync (
    .clk   (clk_host),
    .rst_n (host_rst_n),
    .d     ({core_available_q, core_running_q}),
    .q     (host_core_state)
  );

  tringa_sync #(.WIDTH(1)) u_host_rin_sync (
    .clk   (clk_host),
    .rst_n (host_rst_n),
    .d     (rin_running_q),
    .q     (host_rin_state)
  );

  // The register bit masks the flags at once, because the synchronized
  // copy only drops two host cycles after the reset has begun.
  assign host_core_running   = host_core_state[0] & ~reset_core;
  assign host_core_available = host_core_state[1] & ~reset_core;
  assign host_rin_running    = host_rin_state & ~reset_rin;

endmodule
