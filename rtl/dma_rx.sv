module dma_rx
  import dmr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic                  scan_en,
  input  logic                  router_enable,
  input  logic [ADDR_WIDTH-1:0] ring_base,
  input  logic [11:0]           ring_size,
  input  logic                  ring_restart,
  output logic [ADDR_WIDTH-1:0] ring_pointer,
  output logic                  frame_pending,

  input  logic                  rx_valid,
  input  logic [DATA_WIDTH-1:0] rx_data,
  input  logic [SIDE_WIDTH-1:0] rx_side,
  output logic [1:0]            rx_credit,

  output logic                  wr_valid,
  output logic [NUM_BANKS-1:0]  wr_bank,
  output logic [ROW_WIDTH-1:0]  wr_row,
  output logic [DATA_WIDTH-1:0] wr_data,
  input  logic                  wr_grant,

  output logic                  status_push,
  output logic                  status_class,
  output logic [1:0]            status_src_x,
  output logic [1:0]            status_src_y,
  output logic [TAG_WIDTH-1:0]  status_tag,
  output logic [11:0]           status_length,
  output logic                  status_error
);

  localparam int WORMHOLE_WIDTH = 1 + TAG_WIDTH + DATA_WIDTH;
  localparam int PERSISTENT_WIDTH = 2 + TAG_WIDTH + DATA_WIDTH;
  localparam int LOCATION_WIDTH = NUM_BANKS + ROW_WIDTH;
  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam int OWED_WIDTH = $clog2(RX_BUFFER_DEPTH + 1);
  localparam logic [11:0] RING_SIZE_RESET = 12'd2048;

  logic                        wormhole_valid;
  logic [OWED_WIDTH-1:0]       wormhole_level;
  logic                        wormhole_tail;
  logic [TAG_WIDTH-1:0]        wormhole_tag;
  logic [DATA_WIDTH-1:0]       wormhole_data;
  logic                        persistent_valid;
  logic [OWED_WIDTH-1:0]       persistent_level;
  logic                        persistent_head;
  logic                        persistent_tail;
  logic [TAG_WIDTH-1:0]        persistent_tag;
  logic [DATA_WIDTH-1:0]       persistent_data;

  logic                        take_wormhole;
  logic                        take_persistent;
  logic                        write_word;

  logic                        in_packet;
  logic [ADDR_WIDTH-1:0]       packet_addr;
  logic [1:0]                  packet_src_x;
  logic [1:0]                  packet_src_y;
  logic [TAG_WIDTH-1:0]        packet_tag;
  logic [HEAD_LENGTH_WIDTH-1:0] packet_length;
  logic [11:0]                 packet_count;
  logic [11:0]                 packet_count_next;
  logic [1:0]                  packet_view_src_x;
  logic [1:0]                  packet_view_src_y;
  logic [TAG_WIDTH-1:0]        packet_view_tag;
  logic [11:0]                 packet_view_count;
  logic [HEAD_LENGTH_WIDTH-1:0] packet_view_length;

  logic [TAG_WIDTH-1:0]        frame_tag;
  logic [11:0]                 frame_count;
  logic [11:0]                 frame_count_next;
  logic [TAG_WIDTH-1:0]        frame_view_tag;
  logic [11:0]                 frame_view_count;
  logic [11:0]                 ring_left;

  logic [ADDR_WIDTH-1:0]       write_addr;
  logic [NUM_BANKS-1:0]        write_bank;
  logic [LOCATION_WIDTH-1:0]   write_location;
  logic [1:0]                  freed;

  // flit buffers, one per class
  dma_fifo #(
    .WIDTH(WORMHOLE_WIDTH),
    .DEPTH(RX_BUFFER_DEPTH)
  ) u_wormhole_buffer (
    .clk       (clk),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .push      (rx_valid & ~rx_side[SIDE_PERSISTENT]),
    .push_data ({rx_side[SIDE_TAIL], rx_side[TAG_LSB +: TAG_WIDTH], rx_data}),
    .pop       (take_wormhole),
    .head_valid(wormhole_valid),
    .head_data ({wormhole_tail, wormhole_tag, wormhole_data}),
    .level     (wormhole_level)
  );

  dma_fifo #(
    .WIDTH(PERSISTENT_WIDTH),
    .DEPTH(RX_BUFFER_DEPTH)
  ) u_persistent_buffer (
    .clk       (clk),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .push      (rx_valid & rx_side[SIDE_PERSISTENT]),
    .push_data ({rx_side[SIDE_HEAD], rx_side[SIDE_TAIL], rx_side[TAG_LSB +: TAG_WIDTH], rx_data}),
    .pop       (take_persistent),
    .head_valid(persistent_valid),
    .head_data ({persistent_head, persistent_tail, persistent_tag, persistent_data}),
    .level     (persistent_level)
  );

  // drain one flit per cycle, persistent first
  // The write port wins every bank, so the drain never waits for its grant.
  assign take_persistent = persistent_valid;
  assign take_wormhole = wormhole_valid & ~persistent_valid;
  assign write_word = take_persistent | (take_wormhole & in_packet);

  // the persistent buffer is not empty: a frame word waits to be written to the ring
  assign frame_pending = persistent_valid;

  // wormhole context
  // Outside a packet every flit is taken as a head, so the head bit is never read. Its own fields
  // stand in for the context when it carries the tail too.
  assign packet_count_next = packet_count + 12'(~&packet_count);
  assign packet_view_src_x = in_packet ? packet_src_x : wormhole_data[HEAD_SRC_X_LSB +: 2];
  assign packet_view_src_y = in_packet ? packet_src_y : wormhole_data[HEAD_SRC_Y_LSB +: 2];
  assign packet_view_tag = in_packet ? packet_tag : wormhole_tag;
  assign packet_view_count = in_packet ? packet_count_next : 12'd0;
  assign packet_view_length = in_packet ? packet_length : wormhole_data[HEAD_LENGTH_LSB +: HEAD_LENGTH_WIDTH];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      in_packet <= 1'b0;
      packet_count <= '0;
    end else if (take_wormhole) begin
      in_packet <= ~wormhole_tail;
      packet_count <= packet_view_count;
    end
  end

  always_ff @(posedge clk) begin
    if (take_wormhole && !in_packet) begin
      packet_addr <= wormhole_data[HEAD_ADDR_LSB +: ADDR_WIDTH];
      packet_src_x <= wormhole_data[HEAD_SRC_X_LSB +: 2];
      packet_src_y <= wormhole_data[HEAD_SRC_Y_LSB +: 2];
      packet_tag <= wormhole_tag;
      packet_length <= wormhole_data[HEAD_LENGTH_LSB +: HEAD_LENGTH_WIDTH];
    end else if (take_wormhole) begin
      packet_addr <= packet_addr + 1'b1;
    end
  end

  // persistent context
  assign frame_count_next = frame_count + 12'(~&frame_count);
  assign frame_view_count = persistent_head ? 12'd1 : frame_count_next;
  assign frame_view_tag = persistent_head ? persistent_tag : frame_tag;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      frame_count <= '0;
      frame_tag <= '0;
    end else if (take_persistent) begin
      frame_count <= persistent_tail ? 12'd0 : frame_view_count;
      frame_tag <= frame_view_tag;
    end
  end

  // receive ring
  // The pointer and the words left to the ring's end are kept apart, so a ring that crosses the
  // end of memory wraps there too and no adder sits on the write path.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ring_pointer <= '0;
      ring_left <= RING_SIZE_RESET;
    end else if (ring_restart) begin
      ring_pointer <= ring_base;
      ring_left <= ring_size;
    end else if (take_persistent) begin
      if (ring_left == 12'd1) begin
        ring_pointer <= ring_base;
        ring_left <= ring_size;
      end else begin
        ring_pointer <= ring_pointer + 1'b1;
        ring_left <= ring_left - 12'd1;
      end
    end
  end

  // write register, requester 5
  assign write_addr = persistent_valid ? ring_pointer : packet_addr;

  always_comb begin
    write_bank = '0;
    write_bank[write_addr[BANK_BITS-1:0]] = 1'b1;
  end

  assign write_location = {write_addr[ADDR_WIDTH-1:BANK_BITS], write_bank};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= write_word | (wr_valid & ~wr_grant);
    end
  end

  dma_data_reg #(
    .WIDTH(LOCATION_WIDTH + DATA_WIDTH)
  ) u_write (
    .clk       (clk),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .enable    (write_word),
    .d         ({write_location, persistent_valid ? persistent_data : wormhole_data}),
    .q         ({wr_row, wr_bank, wr_data})
  );

  // status record at each tail
  assign status_push = (take_persistent & persistent_tail) | (take_wormhole & wormhole_tail);
  assign status_class = persistent_valid;
  assign status_src_x = persistent_valid ? 2'd0 : packet_view_src_x;
  assign status_src_y = persistent_valid ? 2'd0 : packet_view_src_y;
  assign status_tag = persistent_valid ? frame_view_tag : packet_view_tag;
  assign status_length = persistent_valid ? frame_view_count : packet_view_count;
  assign status_error = ~persistent_valid && packet_view_count != 12'(packet_view_length);

  // credits, the buffer depth once enabled, then one per freed slot
  assign freed = {take_persistent, take_wormhole};

  for (genvar c = 0; c < 2; c++) begin : credit
    logic                  send;
    logic [OWED_WIDTH-1:0] owed;

    assign send = router_enable & ((owed != '0) | freed[c]);

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        owed <= OWED_WIDTH'(RX_BUFFER_DEPTH);
        rx_credit[c] <= 1'b0;
      end else begin
        owed <= owed + OWED_WIDTH'(freed[c]) - OWED_WIDTH'(send);
        rx_credit[c] <= send;
      end
    end
  end

  // the router sends only with a credit, and the write port always wins its bank
  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      assert (!(rx_valid && !rx_side[SIDE_PERSISTENT]) || wormhole_level != OWED_WIDTH'(RX_BUFFER_DEPTH));
      assert (!(rx_valid && rx_side[SIDE_PERSISTENT]) || persistent_level != OWED_WIDTH'(RX_BUFFER_DEPTH));
      assert (!wr_valid || wr_grant);
    end
  end

endmodule
