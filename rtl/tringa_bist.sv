// ============================================================================
// tringa_bist.sv  Memory BIST sequencing, quiesce handshake and result mux
// ============================================================================

module tringa_bist (
  input  logic                   clk,
  input  logic                   rst_n,

  // TAP side
  input  logic [8:0]             run_mask,
  input  logic                   start_toggle,
  input  logic [3:0]             address_select,
  output logic [8:0]             done,
  output logic [8:0]             fail,
  output logic [9:0]             fail_address,
  output logic                   running,

  // Quiesce
  output logic                   quiesce_request,
  input  logic                   quiesce_done,

  // Translation SRAM
  output tringa_pkg::bist_port_t translation_bist,
  input  logic [31:0]            translation_read_data,

  // Line buffer 0
  output tringa_pkg::bist_port_t line_buffer0_bist_a,
  output tringa_pkg::bist_port_t line_buffer0_bist_b,
  input  logic [31:0]            line_buffer0_read_data_a,
  input  logic [31:0]            line_buffer0_read_data_b,

  // Line buffer 1
  output tringa_pkg::bist_port_t line_buffer1_bist_a,
  output tringa_pkg::bist_port_t line_buffer1_bist_b,
  input  logic [31:0]            line_buffer1_read_data_a,
  input  logic [31:0]            line_buffer1_read_data_b,

  // Stream buffer 0
  output tringa_pkg::bist_port_t stream_buffer0_bist_a,
  output tringa_pkg::bist_port_t stream_buffer0_bist_b,
  input  logic [31:0]            stream_buffer0_read_data_a,
  input  logic [31:0]            stream_buffer0_read_data_b,

  // Stream buffer 1
  output tringa_pkg::bist_port_t stream_buffer1_bist_a,
  output tringa_pkg::bist_port_t stream_buffer1_bist_b,
  input  logic [31:0]            stream_buffer1_read_data_a,
  input  logic [31:0]            stream_buffer1_read_data_b,

  // Retry store 0
  output tringa_pkg::bist_port_t retry_store0_bist_a,
  output tringa_pkg::bist_port_t retry_store0_bist_b,
  input  logic [31:0]            retry_store0_read_data_a,
  input  logic [31:0]            retry_store0_read_data_b,

  // Retry store 1
  output tringa_pkg::bist_port_t retry_store1_bist_a,
  output tringa_pkg::bist_port_t retry_store1_bist_b,
  input  logic [31:0]            retry_store1_read_data_a,
  input  logic [31:0]            retry_store1_read_data_b,

  // Bypass FIFO
  output tringa_pkg::bist_port_t bypass_fifo_bist_a,
  output tringa_pkg::bist_port_t bypass_fifo_bist_b,
  input  logic [15:0]            bypass_fifo_read_data_a,
  input  logic [15:0]            bypass_fifo_read_data_b,

  // Receive queue
  output tringa_pkg::bist_port_t receive_queue_bist_a,
  output tringa_pkg::bist_port_t receive_queue_bist_b,
  input  logic [31:0]            receive_queue_read_data_a,
  input  logic [31:0]            receive_queue_read_data_b
);

  import tringa_pkg::*;

  // Macro sizes, index 8 first
  localparam logic [8*MACROS-1:0] ADDRESS_BITS = {8'd9, 8'd8, 8'd9, 8'd9, 8'd8, 8'd8, 8'd8, 8'd8, 8'd10};
  localparam logic [8*MACROS-1:0] DATA_BITS    = {8'd32, 8'd16, 8'd32, 8'd32, 8'd32, 8'd32, 8'd32, 8'd32, 8'd32};
  localparam logic [8*MACROS-1:0] PORT_COUNT   = {8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd1};

  logic [8:0]        mask_sync;
  logic              toggle_sync;
  logic [3:0]        select_sync;
  logic [1:0]        settle_count;
  logic              toggle_seen;
  logic [1:0]        launch_count;
  logic              start_pending;
  logic [8:0]        start_mask;
  logic              quiesce_done_q;
  logic [8:0]        start;
  logic [8:0]        abort;
  logic [8:0]        busy;
  logic [9:0]        ctrl_fail_address [MACROS];
  bist_port_t        port_a [MACROS];
  bist_port_t        port_b [MACROS];
  logic [31:0]       read_data_a [MACROS];
  logic [31:0]       read_data_b [MACROS];

  // TAP levels into the core clock
  tringa_sync #(.WIDTH(14)) u_tap_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({address_select, start_toggle, run_mask}),
    .q     ({select_sync, toggle_sync, mask_sync})
  );

  // Start detection
  // The mask and the toggle change on the same TCK edge but pass separate
  // synchronizer bits, so the mask is taken two cycles after the toggle is
  // seen. The toggle is not compared until the synchronizer holds a value
  // taken after reset, so a core reset never looks like a start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count    <= 2'd3;
      toggle_seen     <= 1'b0;
      launch_count    <= '0;
      start_pending   <= 1'b0;
      start_mask      <= '0;
      quiesce_request <= 1'b0;
      quiesce_done_q  <= 1'b0;
      start           <= '0;
    end else begin
      quiesce_done_q <= quiesce_done;
      toggle_seen    <= toggle_sync;
      start          <= '0;

      if (settle_count != '0) begin
        settle_count <= settle_count - 2'd1;
      end else if (toggle_sync != toggle_seen) begin
        launch_count <= 2'd2;
      end

      if (launch_count != '0) begin
        launch_count <= launch_count - 2'd1;
        if (launch_count == 2'd1 && mask_sync != '0) begin
          start_mask      <= mask_sync;
          start_pending   <= 1'b1;
          quiesce_request <= 1'b1;
        end
      end else if (mask_sync == '0) begin
        start_pending <= 1'b0;
      end else if (start_pending && quiesce_done_q) begin
        start         <= start_mask;
        start_pending <= 1'b0;
      end
    end
  end

  // Abort when a macro leaves the mask
  assign abort = ~mask_sync;

  // Controllers
  for (genvar index = 0; index < MACROS; index++) begin : g_macro
    localparam int WIDTH = int'(DATA_BITS[8*index +: 8]);

    tringa_bist_ctrl #(
      .ADDRESS_BITS (int'(ADDRESS_BITS[8*index +: 8])),
      .DATA_BITS    (WIDTH),
      .PORTS        (int'(PORT_COUNT[8*index +: 8]))
    ) u_ctrl (
      .clk          (clk),
      .rst_n        (rst_n),
      .start        (start[index]),
      .abort        (abort[index]),
      .bist_a       (port_a[index]),
      .bist_b       (port_b[index]),
      .read_data_a  (read_data_a[index][WIDTH-1:0]),
      .read_data_b  (read_data_b[index][WIDTH-1:0]),
      .busy         (busy[index]),
      .done         (done[index]),
      .fail         (fail[index]),
      .fail_address (ctrl_fail_address[index])
    );
  end

  // A run counts from its request, quiesce included, until the last
  // controller stops. The start pulse covers the cycle between the two.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= start_pending || (start != '0) || (busy != '0);
    end
  end

  // First failing address of the selected macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_address <= '0;
    end else if (select_sync < 4'(MACROS)) begin
      fail_address <= ctrl_fail_address[select_sync];
    end else begin
      fail_address <= '0;
    end
  end

  // Macro ports
  assign translation_bist           = port_a[0];
  assign read_data_a[0]             = translation_read_data;
  assign read_data_b[0]             = '0;

  assign line_buffer0_bist_a        = port_a[1];
  assign line_buffer0_bist_b        = port_b[1];
  assign read_data_a[1]             = line_buffer0_read_data_a;
  assign read_data_b[1]             = line_buffer0_read_data_b;

  assign line_buffer1_bist_a        = port_a[2];
  assign line_buffer1_bist_b        = port_b[2];
  assign read_data_a[2]             = line_buffer1_read_data_a;
  assign read_data_b[2]             = line_buffer1_read_data_b;

  assign stream_buffer0_bist_a      = port_a[3];
  assign stream_buffer0_bist_b      = port_b[3];
  assign read_data_a[3]             = stream_buffer0_read_data_a;
  assign read_data_b[3]             = stream_buffer0_read_data_b;

  assign stream_buffer1_bist_a      = port_a[4];
  assign stream_buffer1_bist_b      = port_b[4];
  assign read_data_a[4]             = stream_buffer1_read_data_a;
  assign read_data_b[4]             = stream_buffer1_read_data_b;

  assign retry_store0_bist_a        = port_a[5];
  assign retry_store0_bist_b        = port_b[5];
  assign read_data_a[5]             = retry_store0_read_data_a;
  assign read_data_b[5]             = retry_store0_read_data_b;

  assign retry_store1_bist_a        = port_a[6];
  assign retry_store1_bist_b        = port_b[6];
  assign read_data_a[6]             = retry_store1_read_data_a;
  assign read_data_b[6]             = retry_store1_read_data_b;

  assign bypass_fifo_bist_a         = port_a[7];
  assign bypass_fifo_bist_b         = port_b[7];
  assign read_data_a[7]             = 32'(bypass_fifo_read_data_a);
  assign read_data_b[7]             = 32'(bypass_fifo_read_data_b);

  assign receive_queue_bist_a       = port_a[8];
  assign receive_queue_bist_b       = port_b[8];
  assign read_data_a[8]             = receive_queue_read_data_a;
  assign read_data_b[8]             = receive_queue_read_data_b;

endmodule
