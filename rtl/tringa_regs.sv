// ============================================================================
// tringa_regs.sv  Core control, status and counter registers
// ============================================================================

module tringa_regs (
  input  logic        clk,
  input  logic        rst_n,

  // Register access from the window decoder
  input  logic        register_valid,
  input  logic        register_write,
  input  logic [7:0]  register_index,
  input  logic [31:0] register_write_data,
  output logic        register_ready,
  output logic [31:0] register_read_data,

  // Configuration
  output logic [5:0]  node_id,
  output logic        node_enable,
  output logic        scrub,
  output logic [63:0] members,
  output logic [15:0] read_wait,
  output logic [15:0] echo_delay,
  output logic [15:0] retry_time,
  output logic [15:0] fair_wait,
  output logic [15:0] ring_turn,
  output logic [15:0] gather_timeout,
  output logic [15:0] backoff,
  output logic [3:0]  retry_limit,

  // Status events
  input  logic        line_pending_event,
  input  logic        line_arrived_event,
  input  logic        lost_request_event,
  input  logic        crc_error_event,
  input  logic        link_down_event,
  input  logic        busy_seen_event,
  input  logic        no_translation_event,
  input  logic        write_dropped_event,
  input  logic        peer_reset_event,
  input  logic        scrubbed_event,
  input  logic        retry_event,
  input  logic [5:0]  lost_node,
  input  logic        lost_class,

  // Receive queue
  input  logic [9:0]  queue_count,
  input  logic        queue_head_valid,
  input  logic [31:0] queue_head_data,
  output logic        queue_pop,

  // Response port to the transmitter
  output logic        response_port_valid,
  input  logic        response_port_ready,
  output logic [5:0]  response_port_target,
  output logic [1:0]  response_port_line,
  output logic [3:0]  response_port_tag,
  output logic [5:0]  response_port_epoch,
  output logic [3:0]  response_port_index,
  output logic [31:0] response_port_data,

  // Interrupt and quiesce
  output logic        interrupt,
  input  logic        quiesce_request,
  output logic        core_available
);

  // Word indices of the register offsets
  localparam logic [7:0] INDEX_ID              = 8'h40;
  localparam logic [7:0] INDEX_CONTROL         = 8'h41;
  localparam logic [7:0] INDEX_STATUS          = 8'h42;
  localparam logic [7:0] INDEX_INT_ENABLE      = 8'h43;
  localparam logic [7:0] INDEX_MEMBERS_LO      = 8'h44;
  localparam logic [7:0] INDEX_MEMBERS_HI      = 8'h45;
  localparam logic [7:0] INDEX_READ_WAIT       = 8'h46;
  localparam logic [7:0] INDEX_ECHO_DELAY      = 8'h47;
  localparam logic [7:0] INDEX_RETRY_TIME      = 8'h48;
  localparam logic [7:0] INDEX_FAIR_WAIT       = 8'h49;
  localparam logic [7:0] INDEX_RING_TURN       = 8'h4A;
  localparam logic [7:0] INDEX_GATHER_TIMEOUT  = 8'h4B;
  localparam logic [7:0] INDEX_BACKOFF         = 8'h4C;
  localparam logic [7:0] INDEX_RETRY_LIMIT     = 8'h4D;
  localparam logic [7:0] INDEX_CRC_COUNT       = 8'h50;
  localparam logic [7:0] INDEX_RETRY_COUNT     = 8'h51;
  localparam logic [7:0] INDEX_LOST_COUNT      = 8'h52;
  localparam logic [7:0] INDEX_LINK_DOWN_COUNT = 8'h53;
  localparam logic [7:0] INDEX_RQ_COUNT        = 8'h54;
  localparam logic [7:0] INDEX_RQ_DATA         = 8'h55;
  localparam logic [7:0] INDEX_RESP_HEADER     = 8'h58;
  localparam logic [7:0] INDEX_RESP_DATA       = 8'h59;
  localparam logic [7:0] INDEX_LOST_INFO       = 8'h5C;

  localparam logic [31:0] ID_VALUE = 32'h54524E47;

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  logic accept;
  logic write_access;
  logic read_access;

  always_comb begin
    register_ready = 1'b1;
    if (register_index == INDEX_RQ_DATA && !register_write) begin
      register_ready = (queue_count == 10'd0) | queue_head_valid;
    end
    // The word on offer keeps its header until the transmitter takes it
    if ((register_index == INDEX_RESP_DATA || register_index == INDEX_RESP_HEADER) && register_write) begin
      register_ready = ~response_port_valid;
    end
  end

  assign accept       = register_valid & register_ready;
  assign write_access = accept & register_write;
  assign read_access  = accept & ~register_write;

  function automatic logic written(input logic [7:0] index);
    return write_access && (register_index == index);
  endfunction

  // --------------------------------------------------------------------------
  // Control and timers
  // --------------------------------------------------------------------------

  logic [9:0]  control_q;
  logic [10:0] interrupt_enable_q;
  logic [63:0] members_q;
  logic [15:0] read_wait_q;
  logic [15:0] echo_delay_q;
  logic [15:0] retry_time_q;
  logic [15:0] fair_wait_q;
  logic [15:0] ring_turn_q;
  logic [15:0] gather_timeout_q;
  logic [15:0] backoff_q;
  logic [3:0]  retry_limit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_q          <= '0;
      interrupt_enable_q <= '0;
      members_q          <= '0;
      read_wait_q        <= 16'd80;
      echo_delay_q       <= 16'd160;
      retry_time_q       <= 16'd2048;
      fair_wait_q        <= 16'd256;
      ring_turn_q        <= 16'd800;
      gather_timeout_q   <= 16'd64;
      backoff_q          <= 16'd256;
      retry_limit_q      <= 4'd8;
    end else begin
      if (written(INDEX_CONTROL)) begin
        control_q <= {register_write_data[9:8], 2'b00, register_write_data[5:0]};
      end
      if (written(INDEX_INT_ENABLE)) begin
        interrupt_enable_q <= register_write_data[10:0];
      end
      if (written(INDEX_MEMBERS_LO)) begin
        members_q[31:0] <= register_write_data;
      end
      if (written(INDEX_MEMBERS_HI)) begin
        members_q[63:32] <= register_write_data;
      end
      if (written(INDEX_READ_WAIT)) begin
        read_wait_q <= register_write_data[15:0];
      end
      if (written(INDEX_ECHO_DELAY)) begin
        echo_delay_q <= register_write_data[15:0];
      end
      if (written(INDEX_RETRY_TIME)) begin
        retry_time_q <= register_write_data[15:0];
      end
      if (written(INDEX_FAIR_WAIT)) begin
        fair_wait_q <= register_write_data[15:0];
      end
      if (written(INDEX_RING_TURN)) begin
        ring_turn_q <= register_write_data[15:0];
      end
      if (written(INDEX_GATHER_TIMEOUT)) begin
        gather_timeout_q <= register_write_data[15:0];
      end
      if (written(INDEX_BACKOFF)) begin
        backoff_q <= register_write_data[15:0];
      end
      if (written(INDEX_RETRY_LIMIT)) begin
        retry_limit_q <= register_write_data[3:0];
      end
    end
  end

  assign node_id        = control_q[5:0];
  assign node_enable    = control_q[8];
  assign scrub          = control_q[9];
  assign members        = members_q;
  assign read_wait      = read_wait_q;
  assign echo_delay     = echo_delay_q;
  assign retry_time     = retry_time_q;
  assign fair_wait      = fair_wait_q;
  assign ring_turn      = ring_turn_q;
  assign gather_timeout = gather_timeout_q;
  assign backoff        = backoff_q;
  assign retry_limit    = retry_limit_q;

  // --------------------------------------------------------------------------
  // Status and counters
  // --------------------------------------------------------------------------

  logic [7:0]  status_q;
  logic [7:0]  status_events;
  logic        line_arrived_q;
  logic        write_dropped_q;
  logic [10:0] status;
  logic [31:0] crc_count_q;
  logic [31:0] retry_count_q;
  logic [31:0] lost_count_q;
  logic [31:0] link_down_count_q;
  logic [6:0]  lost_info_q;

  assign status_events = {scrubbed_event, peer_reset_event, no_translation_event, busy_seen_event,
                          link_down_event, crc_error_event, lost_request_event, line_pending_event};

  assign status = {write_dropped_q, line_arrived_q, (queue_count != 10'd0), status_q};

  // A new event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q        <= '0;
      line_arrived_q  <= 1'b0;
      write_dropped_q <= 1'b0;
    end else begin
      if (written(INDEX_STATUS)) begin
        status_q        <= (status_q & ~register_write_data[7:0]) | status_events;
        line_arrived_q  <= (line_arrived_q & ~register_write_data[9]) | line_arrived_event;
        write_dropped_q <= (write_dropped_q & ~register_write_data[10]) | write_dropped_event;
      end else begin
        status_q        <= status_q | status_events;
        line_arrived_q  <= line_arrived_q | line_arrived_event;
        write_dropped_q <= write_dropped_q | write_dropped_event;
      end
    end
  end

  // Counters clear on any write, an event in that cycle is lost
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_count_q       <= '0;
      retry_count_q     <= '0;
      lost_count_q      <= '0;
      link_down_count_q <= '0;
      lost_info_q       <= '0;
    end else begin
      if (written(INDEX_CRC_COUNT)) begin
        crc_count_q <= '0;
      end else if (crc_error_event) begin
        crc_count_q <= crc_count_q + 1'b1;
      end
      if (written(INDEX_RETRY_COUNT)) begin
        retry_count_q <= '0;
      end else if (retry_event) begin
        retry_count_q <= retry_count_q + 1'b1;
      end
      if (written(INDEX_LOST_COUNT)) begin
        lost_count_q <= '0;
      end else if (lost_request_event) begin
        lost_count_q <= lost_count_q + 1'b1;
      end
      if (written(INDEX_LINK_DOWN_COUNT)) begin
        link_down_count_q <= '0;
      end else if (link_down_event) begin
        link_down_count_q <= link_down_count_q + 1'b1;
      end
      if (lost_request_event) begin
        lost_info_q <= {lost_class, lost_node};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Receive queue pop
  // --------------------------------------------------------------------------

  // An empty queue answers all ones and removes nothing
  assign queue_pop = read_access & (register_index == INDEX_RQ_DATA) & (queue_count != 10'd0);

  // --------------------------------------------------------------------------
  // Response port
  // --------------------------------------------------------------------------

  logic       response_started_q;
  logic [5:0] response_target_q;
  logic [1:0] response_line_q;
  logic [3:0] response_tag_q;
  logic [5:0] response_epoch_q;
  logic [3:0] response_index_q;
  logic       response_valid_q;
  logic [3:0] response_word_index_q;
  logic [31:0] response_data_q;

  // A header write restarts the word index, and word 0 carries the new
  // header to the transmitter, which discards any incomplete response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_started_q <= 1'b0;
      response_target_q  <= '0;
      response_line_q    <= '0;
      response_tag_q     <= '0;
      response_epoch_q   <= '0;
      response_index_q   <= '0;
      response_valid_q   <= 1'b0;
    end else begin
      if (response_valid_q && response_port_ready) begin
        response_valid_q <= 1'b0;
      end
      if (written(INDEX_RESP_HEADER)) begin
        response_started_q <= 1'b1;
        response_target_q  <= register_write_data[5:0];
        response_line_q    <= register_write_data[7:6];
        response_tag_q     <= register_write_data[11:8];
        response_epoch_q   <= register_write_data[17:12];
        response_index_q   <= '0;
      end else if (written(INDEX_RESP_DATA) && response_started_q) begin
        response_valid_q <= 1'b1;
        response_index_q <= response_index_q + 1'b1;
        if (response_index_q == 4'd15) begin
          response_started_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (written(INDEX_RESP_DATA) && response_started_q) begin
      response_data_q       <= register_write_data;
      response_word_index_q <= response_index_q;
    end
  end

  assign response_port_valid  = response_valid_q;
  assign response_port_target = response_target_q;
  assign response_port_line   = response_line_q;
  assign response_port_tag    = response_tag_q;
  assign response_port_epoch  = response_epoch_q;
  assign response_port_index  = response_word_index_q;
  assign response_port_data   = response_data_q;

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always_comb begin
    case (register_index)
      INDEX_ID:              register_read_data = ID_VALUE;
      INDEX_CONTROL:         register_read_data = {22'd0, control_q};
      INDEX_STATUS:          register_read_data = {21'd0, status};
      INDEX_INT_ENABLE:      register_read_data = {21'd0, interrupt_enable_q};
      INDEX_MEMBERS_LO:      register_read_data = members_q[31:0];
      INDEX_MEMBERS_HI:      register_read_data = members_q[63:32];
      INDEX_READ_WAIT:       register_read_data = {16'd0, read_wait_q};
      INDEX_ECHO_DELAY:      register_read_data = {16'd0, echo_delay_q};
      INDEX_RETRY_TIME:      register_read_data = {16'd0, retry_time_q};
      INDEX_FAIR_WAIT:       register_read_data = {16'd0, fair_wait_q};
      INDEX_RING_TURN:       register_read_data = {16'd0, ring_turn_q};
      INDEX_GATHER_TIMEOUT:  register_read_data = {16'd0, gather_timeout_q};
      INDEX_BACKOFF:         register_read_data = {16'd0, backoff_q};
      INDEX_RETRY_LIMIT:     register_read_data = {28'd0, retry_limit_q};
      INDEX_CRC_COUNT:       register_read_data = crc_count_q;
      INDEX_RETRY_COUNT:     register_read_data = retry_count_q;
      INDEX_LOST_COUNT:      register_read_data = lost_count_q;
      INDEX_LINK_DOWN_COUNT: register_read_data = link_down_count_q;
      INDEX_RQ_COUNT:        register_read_data = {22'd0, queue_count};
      INDEX_RQ_DATA:         register_read_data = (queue_count == 10'd0) ? '1 : queue_head_data;
      INDEX_LOST_INFO:       register_read_data = {23'd0, lost_info_q[6], 2'b00, lost_info_q[5:0]};
      default:               register_read_data = '0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Interrupt and availability
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interrupt      <= 1'b0;
      core_available <= 1'b0;
    end else begin
      interrupt      <= (status & interrupt_enable_q) != '0;
      core_available <= ~quiesce_request;
    end
  end

endmodule
