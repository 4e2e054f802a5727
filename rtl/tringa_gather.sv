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
    FLUSH_MATCH,
    FLUSH_WAIT,
    FLUSH_RELEASE
  } flush_state_t;

  // ==========================================================================
  // Slot ring
  // ==========================================================================

  // Slots are opened, handed off and freed in ring order, so three pointers
  // with a wrap bit describe them; at most one slot is open at a time.
  logic [5:0]   tail;
  logic [5:0]   handoff_head;
  logic [5:0]   free_head;
  logic [5:0]   used;

  logic [5:0]   slot_node      [SLOTS];
  logic [25:0]  slot_line      [SLOTS];
  logic [63:0]  slot_mask      [SLOTS];
  logic [SLOTS-1:0] slot_unhanded;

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

  // One write may open a slot in the intake stage while the next is accepted
  assign write_ready = ~quiesce_request
                     & (flush_state != FLUSH_DRAIN)
                     & (flush_state != FLUSH_MATCH)
                     & (intake_valid ? (used <= 6'd30) : (used <= 6'd31));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_valid <= 1'b0;
      intake_node  <= '0;
      intake_line  <= '0;
      intake_word  <= '0;
      intake_be    <= '0;
      intake_data  <= '0;
      intake_alone <= 1'b0;
    end else begin
      intake_valid <= write_valid & write_ready;
      if (write_valid && write_ready) begin
        intake_node  <= write_node;
        intake_line  <= write_line_address;
        intake_word  <= write_word;
        intake_be    <= write_be;
        intake_data  <= write_data;
        intake_alone <= ~write_gather | write_strict;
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
  logic         close_now;
  logic         open_new;
  logic [4:0]   intake_slot;
  logic [63:0]  intake_bytes;

  assign open_full    = &open_mask;
  assign open_expired = open_age >= gather_timeout;
  assign flush_close  = (flush_state == FLUSH_MATCH)
                      & (open_node == flush_node)
                      & (open_line[25:2] == flush_line_address[25:2]);

  // A slot that is about to close takes no more data
  assign intake_same = intake_valid
                     & open_valid
                     & ~close_pending
                     & ~open_full
                     & ~open_expired
                     & ~flush_close
                     & (open_node == intake_node)
                     & (open_line == intake_line);

  assign close_now   = open_valid & (close_pending | open_full | open_expired | flush_close | (intake_valid & ~intake_same));
  assign open_new    = intake_valid & ~intake_same;
  assign intake_slot = intake_same ? open_slot : tail[4:0];

  always_comb begin
    intake_bytes = '0;
    intake_bytes[int'(intake_word) * 4 +: 4] = intake_be;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail          <= '0;
      open_valid    <= 1'b0;
      open_slot     <= '0;
      open_node     <= '0;
      open_line     <= '0;
      open_mask     <= '0;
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
        open_mask     <= intake_bytes;
        open_age      <= '0;
        close_pending <= intake_alone;
      end else if (intake_same) begin
        open_mask     <= open_mask | intake_bytes;
        close_pending <= intake_alone;
      end
    end
  end

  // Slot records, each row clocked only when it is written. The address is
  // written when the slot opens and the mask once, when it closes.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        open_clock;
    logic        close_clock;
    logic [5:0]  row_node;
    logic [25:0] row_line;
    logic [63:0] row_mask;

    tringa_clock_gate u_open_gate (
      .clk         (clk),
      .enable      (open_new && int'(tail[4:0]) == slot),
      .test_enable (scan_enable),
      .gated_clk   (open_clock)
    );

    tringa_clock_gate u_close_gate (
      .clk         (clk),
      .enable      (close_now && int'(open_slot) == slot),
      .test_enable (scan_enable),
      .gated_clk   (close_clock)
    );

    always_ff @(posedge open_clock) begin
      row_node <= intake_node;
      row_line <= intake_line;
    end

    always_ff @(posedge close_clock) begin
      row_mask <= open_mask;
    end

    assign slot_node[slot] = row_node;
    assign slot_line[slot] = row_line;
    assign slot_mask[slot] = row_mask;
  end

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
      port_a_enable[0] <= intake_valid & ~intake_slot[4];
      port_a_enable[1] <= intake_valid & intake_slot[4];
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

  logic         handoff_available;
  logic         handoff_load;
  logic         handoff_accept;
  logic [63:0]  head_mask;

  assign handoff_available = (handoff_head != tail) & ~(open_valid & (handoff_head[4:0] == open_slot));
  assign handoff_accept    = handoff_valid & handoff_ready;
  assign handoff_load      = handoff_available & (~handoff_valid | handoff_ready) & ~quiesce_request;
  assign head_mask         = slot_mask[handoff_head[4:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handoff_head         <= '0;
      handoff_valid        <= 1'b0;
      handoff_slot         <= '0;
      handoff_node         <= '0;
      handoff_line_address <= '0;
      handoff_full         <= 1'b0;
      handoff_mask         <= '0;
    end else begin
      if (handoff_load) begin
        handoff_head         <= handoff_head + 6'd1;
        handoff_valid        <= 1'b1;
        handoff_slot         <= handoff_head[4:0];
        handoff_node         <= slot_node[handoff_head[4:0]];
        handoff_line_address <= slot_line[handoff_head[4:0]];
        handoff_full         <= &head_mask;
        handoff_mask         <= head_mask;
      end else if (handoff_accept) begin
        handoff_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_unhanded <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (open_new && int'(tail[4:0]) == slot) begin
          slot_unhanded[slot] <= 1'b1;
        end else if (handoff_accept && int'(handoff_slot) == slot) begin
          slot_unhanded[slot] <= 1'b0;
        end
      end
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
  // that one flush serves a whole prefetch request.
  logic [SLOTS-1:0] flush_pending;
  logic [SLOTS-1:0] flush_match;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      flush_match[slot] = slot_unhanded[slot]
                        & (slot_node[slot] == flush_node)
                        & (slot_line[slot][25:2] == flush_line_address[25:2]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_state   <= FLUSH_IDLE;
      flush_pending <= '0;
      flush_done    <= 1'b0;
    end else begin
      flush_done <= 1'b0;
      if (handoff_accept) begin
        flush_pending[handoff_slot] <= 1'b0;
      end

      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_valid) begin
            flush_state <= FLUSH_DRAIN;
          end
        end

        FLUSH_DRAIN: begin
          if (!intake_valid) begin
            flush_state <= FLUSH_MATCH;
          end
        end

        FLUSH_MATCH: begin
          flush_state   <= FLUSH_WAIT;
          flush_pending <= flush_match & ~({{(SLOTS-1){1'b0}}, handoff_accept} << handoff_slot);
        end

        FLUSH_WAIT: begin
          if (flush_pending == '0) begin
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
  assert property (@(posedge clk) disable iff (!rst_n)
                  !handoff_done || ((free_head != handoff_head) && !(handoff_valid && free_head[4:0] == handoff_slot)));

  // Never more slots in use than the buffers hold
  assert property (@(posedge clk) disable iff (!rst_n) used <= 6'd32);

endmodule
