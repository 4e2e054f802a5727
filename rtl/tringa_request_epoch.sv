// ============================================================================
// tringa_request_epoch.sv  Request epochs and answer positions of read requests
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
  output logic [5:0] response_epoch,

  input  logic       request_taken,
  input  logic [2:0] request_taken_lines,
  input  logic       request_read,
  input  logic [2:0] request_read_lines,
  input  logic       response_commit,
  output logic       response_before_restart,
  output logic       answers_full
);

  localparam int POSITION_BITS = 11;

  typedef logic [POSITION_BITS-1:0] position_t;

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

  // --------------------------------------------------------------------------
  // Answer positions
  // --------------------------------------------------------------------------
  // The host answers read requests in queue order, one response a line, so
  // the n-th response committed answers the n-th line taken into the queue.
  // A restart records how many lines had been taken by then, and a response
  // whose position lies below that mark answers a request from before it.
  // Unlike the epoch this does not wrap with the number of restarts.

  position_t taken_q;
  position_t read_q;
  position_t answered_q;
  position_t outstanding;
  position_t taken_next;
  position_t mark_q [64];
  logic      mark_valid_q [64];
  position_t core_mark_q;
  logic      core_mark_valid_q;
  logic [5:0] sweep_q;
  logic [5:0] look_node;
  logic       look_ahead;
  logic       core_release;

  function automatic logic ahead(position_t mark, position_t answered, position_t window);
    position_t distance;
    distance = mark - answered;
    return (distance != '0) && (distance <= window);
  endfunction

  assign outstanding  = taken_q - answered_q;
  assign taken_next   = taken_q + (request_taken ? position_t'(request_taken_lines) : '0);
  assign core_release = core_running_q && !core_seen_q && !core_first_q;

  // Read requests are refused while this many lines are unanswered, which
  // keeps every mark within half the position range
  assign answers_full = outstanding[POSITION_BITS-1:POSITION_BITS-2] == 2'b11;

  // One lookup serves the response at its commit and the sweep otherwise
  assign look_node  = response_commit ? response_node : sweep_q;
  assign look_ahead = mark_valid_q[look_node] && ahead(mark_q[look_node], answered_q, outstanding);

  assign response_before_restart =
    look_ahead || (core_mark_valid_q && ahead(core_mark_q, answered_q, outstanding));

  // A core reset empties the queue, so lines not yet read by the host are
  // never answered and leave the count
  always_ff @(posedge clk or negedge epoch_rst_n) begin
    if (!epoch_rst_n) begin
      taken_q    <= '0;
      read_q     <= '0;
      answered_q <= '0;
    end else begin
      if (core_release) begin
        taken_q <= read_q;
      end else begin
        taken_q <= taken_next;
      end
      if (request_read) begin
        read_q <= read_q + position_t'(request_read_lines);
      end
      if (response_commit) begin
        answered_q <= answered_q + position_t'(1);
      end
    end
  end

  // Marks of pair restarts and core resets. A mark that the answers have
  // passed is cleared by a sweep, one node a cycle, long before the counts
  // could wrap onto it.
  always_ff @(posedge clk or negedge epoch_rst_n) begin
    if (!epoch_rst_n) begin
      for (int node = 0; node < 64; node++) begin
        mark_q[node]       <= '0;
        mark_valid_q[node] <= 1'b0;
      end
      core_mark_q       <= '0;
      core_mark_valid_q <= 1'b0;
      sweep_q           <= '0;
    end else begin
      if (!response_commit) begin
        sweep_q <= sweep_q + 6'd1;
        if (!look_ahead) begin
          mark_valid_q[sweep_q] <= 1'b0;
        end
      end
      if (core_mark_valid_q && !ahead(core_mark_q, answered_q, outstanding)) begin
        core_mark_valid_q <= 1'b0;
      end

      if (core_release) begin
        for (int node = 0; node < 64; node++) begin
          mark_valid_q[node] <= 1'b0;
        end
        core_mark_q       <= read_q;
        core_mark_valid_q <= read_q != answered_q;
      end else if (restart_valid) begin
        mark_q[restart_node]       <= taken_next;
        mark_valid_q[restart_node] <= taken_next != answered_q;
      end
    end
  end

endmodule
