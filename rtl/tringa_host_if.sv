// ============================================================================
// tringa_host_if.sv  Local bus slave and host-domain registers
// ============================================================================

module tringa_host_if (
  input  logic        lclk,
  input  logic        rst_n,

  // Local bus
  input  logic [31:0] lb_ad_in,
  output logic [31:0] lb_ad_out,
  output logic        lb_ad_oe,
  input  logic [3:0]  lb_be_n,
  input  logic        lb_ads_n,
  input  logic        lb_blast_n,
  input  logic        lb_wr,
  output logic        lb_ready_n,
  output logic        lb_int_n,

  // Command FIFO write half
  output logic        command_valid,
  output logic [64:0] command_entry,
  input  logic [3:0]  command_level,

  // Response FIFO read half
  input  logic        response_valid,
  input  logic [36:0] response_entry,
  output logic        response_ready,

  // Core and ring input state
  input  logic        core_available,
  input  logic        rin_running,
  input  logic        core_interrupt,

  // Reset control register
  output logic        reset_core,
  output logic        reset_rin
);

  localparam int          COMMAND_DEPTH = 8;
  localparam logic [9:0]  HOLD_DEFAULT  = 10'd64;

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    READ_ISSUE,
    READ_WAIT,
    READ_DONE
  } state_t;

  // --------------------------------------------------------------------------
  // Input capture
  // --------------------------------------------------------------------------

  logic        bus_open_q;
  logic        address_strobe_q;
  logic        write_cycle_q;
  logic [31:0] ad_q;
  logic [3:0]  be_q;

  // The host reset synchronizer releases this domain after the second rising
  // edge of lclk that follows rst_n. The bus opens one edge later, so that an
  // address phase sampled before the fourth edge is ignored (interface,
  // table 8.2).
  always_ff @(posedge lclk or negedge rst_n) begin
    if (!rst_n) begin
      bus_open_q       <= 1'b0;
      address_strobe_q <= 1'b0;
    end else begin
      bus_open_q       <= 1'b1;
      address_strobe_q <= ~lb_ads_n & bus_open_q;
    end
  end

  always_ff @(posedge lclk) begin
    write_cycle_q <= lb_wr;
    ad_q          <= lb_ad_in;
    be_q          <= ~lb_be_n;
  end

  // The last-phase flag is taken straight from its pad so that write
  // phases can be acknowledged back to back.
  logic last_phase;

  assign last_phase = ~lb_blast_n;

  // --------------------------------------------------------------------------
  // Core and ring input state
  // --------------------------------------------------------------------------

  logic core_interrupt_synced;

  tringa_sync #(.WIDTH(1)) u_interrupt_sync (
    .clk   (lclk),
    .rst_n (rst_n),
    .d     (core_interrupt),
    .q     (core_interrupt_synced)
  );

  // --------------------------------------------------------------------------
  // Host registers
  // --------------------------------------------------------------------------

  logic [2:0]  sticky_q;
  logic [1:0]  reset_control_q;
  logic [9:0]  hold_q;
  logic [2:0]  interrupt_enable_q;
  logic [31:0] host_status;
  logic [31:0] host_register_data;

  logic        host_write_q;
  logic [24:0] push_address_q;
  logic        set_refused;
  logic        set_write_refused;
  logic        set_read_timeout;

  assign host_status = {22'd0, ~rin_running, ~core_available, 5'd0, sticky_q};

  // Register window accesses are whole words, a new event wins over a clear
  always_ff @(posedge lclk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_q           <= '0;
      reset_control_q    <= '0;
      hold_q             <= HOLD_DEFAULT;
      interrupt_enable_q <= '0;
    end else begin
      if (host_write_q) begin
        case (push_address_q[1:0])
          2'd0:    sticky_q           <= sticky_q & ~ad_q[2:0];
          2'd1:    reset_control_q    <= ad_q[1:0];
          2'd2:    hold_q             <= ad_q[9:0];
          default: interrupt_enable_q <= ad_q[2:0];
        endcase
      end
      if (set_refused) begin
        sticky_q[0] <= 1'b1;
      end
      if (set_write_refused) begin
        sticky_q[1] <= 1'b1;
      end
      if (set_read_timeout) begin
        sticky_q[2] <= 1'b1;
      end
    end
  end

  assign reset_core = reset_control_q[0];
  assign reset_rin  = reset_control_q[1];

  // --------------------------------------------------------------------------
  // Cycle control
  // --------------------------------------------------------------------------

  state_t      state_q;
  state_t      state_next;
  logic [24:0] phase_address_q;
  logic        host_register_q;
  logic [9:0]  wait_count_q;
  logic [2:0]  tag_q;
  logic        ready_q;
  logic        push_armed_q;
  logic        host_armed_q;
  logic        push_q;
  logic        push_write_q;
  logic [31:0] read_data_q;
  logic        read_enable_q;

  logic        host_register_now;
  logic        core_reachable;
  logic        room;
  logic        timeout;
  logic        write_open;
  logic        phase_ending;
  logic        ready_next;
  logic        push_armed_next;
  logic        host_armed_next;
  logic        read_push_next;
  logic        read_enable_next;
  logic [31:0] read_data_next;
  logic        response_match;

  // Host registers sit in the first 16 bytes of the register window
  function automatic logic is_host_register(input logic [24:0] word_address);
    return word_address[24] && (word_address[23:2] == '0);
  endfunction

  assign host_register_now = (state_q == IDLE) ? is_host_register(ad_q[26:2]) : host_register_q;
  assign core_reachable    = core_available;
  assign timeout           = (wait_count_q >= hold_q) & (wait_count_q != '0);
  assign phase_ending      = ready_q;
  assign response_match    = response_valid & (response_entry[2:0] == tag_q);

  // Entries already promised to the FIFO but not yet counted in its level
  assign room = (5'(command_level) + 5'(push_q) + 5'(ready_q & push_armed_q)) < 5'(COMMAND_DEPTH);

  always_comb begin
    case (phase_address_q[1:0])
      2'd0:    host_register_data = host_status;
      2'd1:    host_register_data = {30'd0, reset_control_q};
      2'd2:    host_register_data = {22'd0, hold_q};
      default: host_register_data = {29'd0, interrupt_enable_q};
    endcase
  end

  // A write phase is open from its address phase until it is acknowledged
  assign write_open = ((state_q == IDLE) & address_strobe_q & write_cycle_q)
                    | ((state_q == WRITE) & ~(phase_ending & last_phase));

  always_comb begin
    state_next        = state_q;
    ready_next        = 1'b0;
    push_armed_next   = 1'b0;
    host_armed_next   = 1'b0;
    read_push_next    = 1'b0;
    read_enable_next  = 1'b0;
    read_data_next    = '1;
    set_refused       = 1'b0;
    set_write_refused = 1'b0;
    set_read_timeout  = 1'b0;

    // Write phases
    if (write_open) begin
      if (host_register_now) begin
        ready_next      = 1'b1;
        host_armed_next = 1'b1;
      end else if (!core_reachable) begin
        ready_next  = 1'b1;
        set_refused = 1'b1;
      end else if (room) begin
        ready_next      = 1'b1;
        push_armed_next = 1'b1;
      end else if (timeout) begin
        ready_next        = 1'b1;
        set_write_refused = 1'b1;
      end
    end

    case (state_q)
      IDLE: begin
        if (address_strobe_q && write_cycle_q) begin
          state_next = WRITE;
        end else if (address_strobe_q) begin
          state_next = READ_ISSUE;
        end
      end

      WRITE: begin
        if (phase_ending && last_phase) begin
          state_next = IDLE;
        end
      end

      // Read phases, one command at a time
      READ_ISSUE: begin
        if (host_register_q) begin
          ready_next       = 1'b1;
          read_enable_next = 1'b1;
          read_data_next   = host_register_data;
          state_next       = READ_DONE;
        end else if (!core_reachable) begin
          ready_next       = 1'b1;
          read_enable_next = 1'b1;
          set_refused      = 1'b1;
          state_next       = READ_DONE;
        end else if (timeout) begin
          ready_next       = 1'b1;
          read_enable_next = 1'b1;
          set_read_timeout = 1'b1;
          state_next       = READ_DONE;
        end else if (room) begin
          read_push_next = 1'b1;
          state_next     = READ_WAIT;
        end
      end

      READ_WAIT: begin
        if (response_match) begin
          ready_next       = 1'b1;
          read_enable_next = 1'b1;
          read_data_next   = response_entry[36:5];
          state_next       = READ_DONE;
        end else if (!core_reachable) begin
          ready_next       = 1'b1;
          read_enable_next = 1'b1;
          set_refused      = 1'b1;
          state_next       = READ_DONE;
        end else if (timeout) begin
          ready_next       = 1'b1;
          read_enable_next = 1'b1;
          set_read_timeout = 1'b1;
          state_next       = READ_DONE;
        end
      end

      default: begin
        if (last_phase) begin
          state_next = IDLE;
        end else begin
          state_next = READ_ISSUE;
        end
      end
    endcase
  end

  always_ff @(posedge lclk or negedge rst_n) begin
    if (!rst_n) begin
      state_q         <= IDLE;
      phase_address_q <= '0;
      host_register_q <= 1'b0;
      wait_count_q    <= '0;
      tag_q           <= '0;
      ready_q         <= 1'b0;
      push_armed_q    <= 1'b0;
      host_armed_q    <= 1'b0;
      push_q          <= 1'b0;
      push_write_q    <= 1'b0;
      host_write_q    <= 1'b0;
      push_address_q  <= '0;
      read_enable_q   <= 1'b0;
    end else begin
      state_q       <= state_next;
      ready_q       <= ready_next;
      push_armed_q  <= push_armed_next;
      host_armed_q  <= host_armed_next;
      read_enable_q <= read_enable_next;

      // Burst start
      if (state_q == IDLE && address_strobe_q) begin
        phase_address_q <= ad_q[26:2];
        host_register_q <= is_host_register(ad_q[26:2]);
      end

      // Phase end, bursts stay within one 64-byte line
      if (phase_ending) begin
        phase_address_q[3:0] <= phase_address_q[3:0] + 1'b1;
      end

      // Wait count of the open phase
      if (ready_next || (state_next == IDLE) || (state_q == READ_DONE)) begin
        wait_count_q <= '0;
      end else if (!timeout) begin
        wait_count_q <= wait_count_q + 1'b1;
      end

      // One tag per read phase, so a late answer never matches
      if (state_q == READ_DONE) begin
        tag_q <= tag_q + 1'b1;
      end

      // Command push, write data comes from the input capture
      push_q       <= (phase_ending & push_armed_q) | read_push_next;
      push_write_q <= phase_ending & push_armed_q;
      host_write_q <= phase_ending & host_armed_q;
      if (phase_ending || read_push_next) begin
        push_address_q <= phase_address_q;
      end
    end
  end

  // Read data
  always_ff @(posedge lclk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= read_data_next;
    end
  end

  assign command_valid  = push_q;
  assign command_entry  = {push_write_q, push_address_q, be_q, ad_q, tag_q};
  assign response_ready = 1'b1;

  // --------------------------------------------------------------------------
  // Bus outputs
  // --------------------------------------------------------------------------

  logic interrupt_n_q;

  always_ff @(posedge lclk or negedge rst_n) begin
    if (!rst_n) begin
      interrupt_n_q <= 1'b1;
    end else begin
      interrupt_n_q <= ~(((sticky_q & interrupt_enable_q) != '0) | (core_interrupt_synced & ~reset_control_q[0]));
    end
  end

  assign lb_ready_n = ~ready_q;
  assign lb_ad_oe   = read_enable_q;
  assign lb_ad_out  = read_data_q;
  assign lb_int_n   = interrupt_n_q;

endmodule
