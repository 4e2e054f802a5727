// ============================================================================
// tringa_gather.sv  Write-gather slots and stream buffers
// ============================================================================

module tringa_gather
  import tringa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_enable,

  // Register value
  input  logic [11:0] gather_timeout,

  // Posted writes from the window decoder
  input  logic        write_valid,
  output logic        write_ready,
  input  logic [5:0]  write_node,
  input  logic [25:0] write_line_address,
  input  logic [3:0]  write_word,
  input  logic [3:0]  write_be,
  input  logic [31:0] write_data,
  input  logic        write_gather,
  input  logic        write_strict,

  // Flush before a remote read
  input  logic        flush_valid,
  input  logic [5:0]  flush_node,
  input  logic [25:0] flush_line_address,
  input  logic        flush_strict,
  output logic        flush_done,

  // Hand-off to the transmitter
  output logic        handoff_valid,
  input  logic        handoff_ready,
  output logic [4:0]  handoff_slot,
  output logic [5:0]  handoff_node,
  output logic [25:0] handoff_line_address,
  output logic        handoff_full,
  output logic [63:0] handoff_mask,
  input  logic        handoff_done,

  input  logic        stream_read_enable,
  input  logic [8:0]  stream_read_address,
  output logic [31:0] stream_read_data,

  // Memory BIST
  input  bist_port_t  stream_buffer0_bist_a,
  input  bist_port_t  stream_buffer0_bist_b,
  output logic [31:0] stream_buffer0_bist_a_read_data,
  output logic [31:0] stream_buffer0_bist_b_read_data,
  input  bist_port_t  stream_buffer1_bist_a,
  input  bist_port_t  stream_buffer1_bist_b,
  output logic [31:0] stream_buffer1_bist_a_read_data,
  output logic [31:0] stream_buffer1_bist_b_read_data,

  input  logic        quiesce_request,
  output logic        quiet
);

  localparam int SLOTS = 32;

  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_SWEEP,
    FLUSH_WAIT,
    FLUSH_RELEASE
  } flush_state_t;

  // ==========================================================================
  // Slot ring
  // ==========================================================================

  // Slots are opened, handed off and freed in ring order, so three pointers
  // with a wrap bit describe them; at most one slot is open at a time.
  // The hand-off head is the oldest slot that the transmitter has not taken.
  logic [5:0]   tail;
  logic [5:0]   handoff_head;
  logic [5:0]   free_head;
  logic [5:0]   used;

  logic [5:0]   slot_node      [SLOTS];
  logic [25:0]  slot_line      [SLOTS];
  logic [7:0]   slot_mask_low  [SLOTS];

  logic         open_valid;
  logic [4:0]   open_slot;
  logic [5:0]   open_node;
  logic [25:0]  open_line;
  logic [63:0]  open_mask;
  logic [11:0]  open_age;
  logic         close_pending;

  assign used = tail - free_head;

  // ==========================================================================
  // Write intake
  // ==========================================================================

  flush_state_t flush_state;

  logic         intake_valid;
  logic [5:0]   intake_node;
  logic [25:0]  intake_line;
  logic [3:0]   intake_word;
  logic [3:0]   intake_be;
  logic [31:0]  intake_data;
  logic         intake_alone;
  logic         intake_strict;
  logic         intake_stall;
  logic         spill_busy;

  // One write may open a slot in the intake stage while the next is accepted.
  // A write waits in the intake stage while the previous mask is spilled.
  assign write_ready = ~quiesce_request
                     & (flush_state != FLUSH_DRAIN)
                     & (flush_state != FLUSH_SWEEP)
                     & ~(intake_valid & spill_busy)
                     & (intake_valid ? (used <= 6'd30) : (used <= 6'd31));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_valid  <= 1'b0;
      intake_node   <= '0;
      intake_line   <= '0;
      intake_word   <= '0;
      intake_be     <= '0;
      intake_data   <= '0;
      intake_alone  <= 1'b0;
      intake_strict <= 1'b0;
    end else if (!intake_stall) begin
      intake_valid  <= write_valid & write_ready;
      if (write_valid && write_ready) begin
        intake_node   <= write_node;
        intake_line   <= write_line_address;
        intake_word   <= write_word;
        intake_be     <= write_be;
        intake_data   <= write_data;
        intake_alone  <= ~write_gather | write_strict;
        intake_strict <= write_strict;
      end
    end
  end

  // ==========================================================================
  // Open slot: merge, close and open
  // ==========================================================================

  logic         open_full;
  logic         open_expired;
  logic         flush_close;
  logic         intake_same;
  logic         close_allowed;
  logic         close_now;
  logic         open_new;
  logic         open_clock;
  logic [4:0]   intake_slot;
  logic [63:0]  intake_bytes;

  assign open_full    = &open_mask;
  assign open_expired = open_age >= gather_timeout;

  // A slot that is about to close takes no more data, and a STRICT write
  // never merges. The intake stage is empty while a flush sweeps, so a
  // flush close never meets a write.
  assign intake_same = intake_valid
                     & ~intake_strict
                     & open_valid
                     & ~close_pending
                     & ~open_full
                     & ~open_expired
                     & (open_node == intake_node)
                     & (open_line == intake_line);

  assign close_now    = open_valid
                      & close_allowed
                      & (close_pending | open_full | open_expired | flush_close | (intake_valid & ~intake_same));
  assign intake_stall = intake_valid & ~intake_same & open_valid & ~close_allowed;
  assign open_new     = intake_valid & ~intake_same & ~intake_stall;
  assign intake_slot  = intake_same ? open_slot : tail[4:0];

  // A shift, not an indexed part-select, so that every tool reads it alike
  assign intake_bytes = 64'(intake_be) << {intake_word, 2'b00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail          <= '0;
      open_valid    <= 1'b0;
      open_slot     <= '0;
      open_node     <= '0;
      open_line     <= '0;
      open_age      <= '0;
      close_pending <= 1'b0;
    end else begin
      if (open_valid && !(&open_age)) begin
        open_age <= open_age + 12'd1;
      end

      if (close_now) begin
        open_valid <= 1'b0;
      end

      if (open_new) begin
        tail          <= tail + 6'd1;
        open_valid    <= 1'b1;
        open_slot     <= tail[4:0];
        open_node     <= intake_node;
        open_line     <= intake_line;
        open_age      <= '0;
        close_pending <= intake_alone;
      end else if (intake_same) begin
        close_pending <= intake_alone;
      end
    end
  end

  // Byte mask of the open slot
  tringa_clock_gate u_open_mask_gate (
    .clk         (clk),
    .enable      (open_new | intake_same),
    .test_enable (scan_enable),
    .gated_clk   (open_clock)
  );

  always_ff @(posedge open_clock or negedge rst_n) begin
    if (!rst_n) begin
      open_mask <= '0;
    end else if (open_new) begin
      open_mask <= intake_bytes;
    end else begin
      open_mask <= open_mask | intake_bytes;
    end
  end

  // ==========================================================================
  // Mask spill into the slot rows
  // ==========================================================================

  // A closed mask moves into its row one byte a cycle, so that every row is a
  // plain byte shift chain and only the lowest byte of a row is ever read.
  // A close waits while the previous spill has more than one byte to go.
  logic [63:0]  spill_mask;
  logic [4:0]   spill_slot;
  logic [2:0]   spill_count;
  logic         spill_clock;

  assign close_allowed = ~spill_busy | (&spill_count);

  tringa_clock_gate u_spill_gate (
    .clk         (clk),
    .enable      (close_now | spill_busy),
    .test_enable (scan_enable),
    .gated_clk   (spill_clock)
  );

  always_ff @(posedge spill_clock or negedge rst_n) begin
    if (!rst_n) begin
      spill_mask <= '0;
    end else if (close_now) begin
      spill_mask <= open_mask;
    end else begin
      spill_mask <= {8'h00, spill_mask[63:8]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spill_busy  <= 1'b0;
      spill_slot  <= '0;
      spill_count <= '0;
    end else if (close_now) begin
      spill_busy  <= 1'b1;
      spill_slot  <= open_slot;
      spill_count <= '0;
    end else if (spill_busy) begin
      spill_busy  <= ~(&spill_count);
      spill_count <= spill_count + 3'd1;
    end
  end

  // ==========================================================================
  // Slot rows
  // ==========================================================================

  logic         stage_step;

  // Each row is clocked only when it is written. The address is written when
  // the slot opens. The mask shifts in from the spill register and shifts out
  // into the hand-off register, which leaves the row empty.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        open_row_clock;
    logic        mask_row_clock;
    logic [5:0]  row_node;
    logic [25:0] row_line;
    logic [63:0] row_mask;

    tringa_clock_gate u_open_gate (
      .clk         (clk),
      .enable      (open_new && int'(tail[4:0]) == slot),
      .test_enable (scan_enable),
      .gated_clk   (open_row_clock)
    );

    tringa_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      ((spill_busy && int'(spill_slot) == slot) || (stage_step && int'(handoff_head[4:0]) == slot)),
      .test_enable (scan_enable),
      .gated_clk   (mask_row_clock)
    );

    always_ff @(posedge open_row_clock) begin
      row_node <= intake_node;
      row_line <= intake_line;
    end

    always_ff @(posedge mask_row_clock) begin
      row_mask <= {spill_mask[7:0], row_mask[63:8]};
    end

    assign slot_node[slot]     = row_node;
    assign slot_line[slot]     = row_line;
    assign slot_mask_low[slot] = row_mask[7:0];
  end

  // Address read port, shared by the hand-off and the flush sweep
  logic         stage_first;
  logic [5:0]   sweep_position;
  logic [4:0]   port_slot;
  logic [5:0]   port_node;
  logic [25:0]  port_line;

  assign port_slot = stage_first ? handoff_head[4:0] : sweep_position[4:0];
  assign port_node = slot_node[port_slot];
  assign port_line = slot_line[port_slot];

  // ==========================================================================
  // Stream buffer port A
  // ==========================================================================

  logic         port_a_enable [2];
  logic [7:0]   port_a_address;
  logic [31:0]  port_a_data;
  logic [31:0]  port_a_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_a_enable[0] <= 1'b0;
      port_a_enable[1] <= 1'b0;
      port_a_address   <= '0;
      port_a_data      <= '0;
      port_a_mask      <= '0;
    end else begin
      port_a_enable[0] <= intake_valid & ~intake_stall & ~intake_slot[4];
      port_a_enable[1] <= intake_valid & ~intake_stall & intake_slot[4];
      if (intake_valid) begin
        port_a_address <= {intake_slot[3:0], intake_word};
        port_a_data    <= intake_data;
        port_a_mask    <= {{8{intake_be[3]}}, {8{intake_be[2]}}, {8{intake_be[1]}}, {8{intake_be[0]}}};
      end
    end
  end

  // ==========================================================================
  // Hand-off
  // ==========================================================================

  // The head mask is staged one byte a cycle into the hand-off register, so a
  // slot is offered nine cycles after it becomes available. The address is
  // read in the first staging cycle, and the last byte is held back while
  // quiesce is requested.
  logic         handoff_available;
  logic         handoff_accept;
  logic         stage_start;
  logic         staging;
  logic [2:0]   stage_count;
  logic         handoff_mask_clock;

  assign handoff_available = (handoff_head != tail)
                           & ~(open_valid & (handoff_head[4:0] == open_slot))
                           & ~(spill_busy & (handoff_head[4:0] == spill_slot));
  assign handoff_accept    = handoff_valid & handoff_ready;
  assign stage_start       = handoff_available & ~handoff_valid & ~staging & ~quiesce_request;
  assign stage_step        = staging & ~((&stage_count) & quiesce_request);
  assign handoff_slot      = handoff_head[4:0];
  assign handoff_full      = &handoff_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handoff_head         <= '0;
      handoff_valid        <= 1'b0;
      handoff_node         <= '0;
      handoff_line_address <= '0;
      staging              <= 1'b0;
      stage_first          <= 1'b0;
      stage_count          <= '0;
    end else begin
      stage_first <= stage_start;
      if (stage_first) begin
        handoff_node         <= port_node;
        handoff_line_address <= port_line;
      end

      if (stage_start) begin
        staging     <= 1'b1;
        stage_count <= '0;
      end else if (stage_step) begin
        stage_count <= stage_count + 3'd1;
        if (&stage_count) begin
          staging       <= 1'b0;
          handoff_valid <= 1'b1;
        end
      end

      if (handoff_accept) begin
        handoff_valid <= 1'b0;
        handoff_head  <= handoff_head + 6'd1;
      end
    end
  end

  tringa_clock_gate u_handoff_mask_gate (
    .clk         (clk),
    .enable      (stage_step),
    .test_enable (scan_enable),
    .gated_clk   (handoff_mask_clock)
  );

  always_ff @(posedge handoff_mask_clock or negedge rst_n) begin
    if (!rst_n) begin
      handoff_mask <= '0;
    end else begin
      handoff_mask <= {slot_mask_low[handoff_head[4:0]], handoff_mask[63:8]};
    end
  end

  // The transmitter frees slots in the order it took them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_head <= '0;
    end else if (handoff_done) begin
      free_head <= free_head + 6'd1;
    end
  end

  // ==========================================================================
  // Flush
  // ==========================================================================

  // A flush covers the aligned group of four lines around its address, so
  // that one flush serves a whole prefetch request, and every slot of every
  // node for a read of a STRICT window. Writes are held while the sweep
  // compares the slots from the head to the tail, one a cycle, and the
  // flush ends when the newest matching slot has been taken.
  logic         sweep_step;
  logic         sweep_untaken;
  logic         sweep_hit;
  logic [5:0]   sweep_distance;
  logic         flush_seen;
  logic [4:0]   flush_last;

  assign sweep_distance = sweep_position - handoff_head;
  assign sweep_untaken  = ~sweep_distance[5] & ~(handoff_accept & (sweep_distance == 6'd0));
  assign sweep_hit      = (flush_state == FLUSH_SWEEP)
                        & (sweep_position != tail)
                        & ~stage_first
                        & sweep_untaken
                        & (flush_strict | ((port_node == flush_node)
                                         & (port_line[25:2] == flush_line_address[25:2])));

  // A matching open slot is closed when the sweep reaches it
  assign flush_close = sweep_hit & open_valid & (sweep_position[4:0] == open_slot);
  assign sweep_step  = (flush_state == FLUSH_SWEEP)
                     & (sweep_position != tail)
                     & ~stage_first
                     & ~(flush_close & ~close_allowed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_state    <= FLUSH_IDLE;
      flush_done     <= 1'b0;
      flush_seen     <= 1'b0;
      flush_last     <= '0;
      sweep_position <= '0;
    end else begin
      flush_done <= 1'b0;

      if (sweep_hit && sweep_step) begin
        flush_seen <= 1'b1;
        flush_last <= sweep_position[4:0];
      end else if (handoff_accept && handoff_slot == flush_last) begin
        flush_seen <= 1'b0;
      end

      if (sweep_step) begin
        sweep_position <= sweep_position + 6'd1;
      end

      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_valid) begin
            flush_state <= FLUSH_DRAIN;
          end
        end

        FLUSH_DRAIN: begin
          if (!intake_valid) begin
            flush_state    <= FLUSH_SWEEP;
            sweep_position <= handoff_head;
          end
        end

        FLUSH_SWEEP: begin
          if (sweep_position == tail) begin
            flush_state <= FLUSH_WAIT;
          end
        end

        FLUSH_WAIT: begin
          if (!flush_seen || (handoff_accept && handoff_slot == flush_last)) begin
            flush_state <= FLUSH_RELEASE;
            flush_done  <= 1'b1;
          end
        end

        FLUSH_RELEASE: begin
          flush_state <= FLUSH_IDLE;
        end

        default: begin
          flush_state <= FLUSH_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Stream buffers
  // ==========================================================================

  logic [31:0]  stream_buffer_read_data [2];
  logic [1:0]   stream_read_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_read_select <= '0;
    end else begin
      stream_read_select <= {stream_read_select[0], stream_read_address[8]};
    end
  end

  assign stream_read_data = stream_buffer_read_data[stream_read_select[1]];

  tringa_sram_2p #(
    .WORDS (256),
    .BITS  (32)
  ) u_stream_buffer0 (
    .clk              (clk),
    .test_mode        (test_mode),
    .a_enable         (port_a_enable[0]),
    .a_write          (1'b1),
    .a_address        (port_a_address),
    .a_write_data     (port_a_data),
    .a_write_mask     (port_a_mask),
    .a_read_data      (),
    .b_enable         (stream_read_enable & ~stream_read_address[8]),
    .b_write          (1'b0),
    .b_address        (stream_read_address[7:0]),
    .b_write_data     ('0),
    .b_write_mask     ('0),
    .b_read_data      (stream_buffer_read_data[0]),
    .bist_a           (stream_buffer0_bist_a),
    .bist_b           (stream_buffer0_bist_b),
    .bist_a_read_data (stream_buffer0_bist_a_read_data),
    .bist_b_read_data (stream_buffer0_bist_b_read_data)
  );

  tringa_sram_2p #(
    .WORDS (256),
    .BITS  (32)
  ) u_stream_buffer1 (
    .clk              (clk),
    .test_mode        (test_mode),
    .a_enable         (port_a_enable[1]),
    .a_write          (1'b1),
    .a_address        (port_a_address),
    .a_write_data     (port_a_data),
    .a_write_mask     (port_a_mask),
    .a_read_data      (),
    .b_enable         (stream_read_enable & stream_read_address[8]),
    .b_write          (1'b0),
    .b_address        (stream_read_address[7:0]),
    .b_write_data     ('0),
    .b_write_mask     ('0),
    .b_read_data      (stream_buffer_read_data[1]),
    .bist_a           (stream_buffer1_bist_a),
    .bist_b           (stream_buffer1_bist_b),
    .bist_a_read_data (stream_buffer1_bist_a_read_data),
    .bist_b_read_data (stream_buffer1_bist_b_read_data)
  );

  // ==========================================================================
  // Quiesce
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= 1'b0;
    end else begin
      quiet <= quiesce_request
             & ~intake_valid
             & ~port_a_enable[0]
             & ~port_a_enable[1]
             & ~stream_read_enable;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Only a slot that the transmitter took can come back
  assert property (@(posedge clk) disable iff (!rst_n) !handoff_done || (free_head != handoff_head));

  // Never more slots in use than the buffers hold
  assert property (@(posedge clk) disable iff (!rst_n) used <= 6'd32);

  // A row is never spilled into and staged out at once
  assert property (@(posedge clk) disable iff (!rst_n) !(spill_busy && stage_step && spill_slot == handoff_head[4:0]));

  // A waiting write never loses its place
  assert property (@(posedge clk) disable iff (!rst_n) !(intake_stall && write_ready));

endmodule
