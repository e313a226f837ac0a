module dma_tx
  import dmr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic                  scan_en,
  input  logic [1:0]            node_x,
  input  logic [1:0]            node_y,

  input  logic                  desc_valid,
  input  logic                  desc_class,
  input  logic [ADDR_WIDTH-1:0] desc_src,
  input  logic [11:0]           desc_length,
  input  logic [1:0]            desc_dst_x,
  input  logic [1:0]            desc_dst_y,
  input  logic [ADDR_WIDTH-1:0] desc_dst_addr,
  input  logic [TAG_WIDTH-1:0]  desc_tag,
  output logic                  desc_pop,
  output logic                  busy,

  output logic                  rd_valid,
  output logic [NUM_BANKS-1:0]  rd_bank,
  output logic [ROW_WIDTH-1:0]  rd_row,
  input  logic                  rd_grant,
  input  logic                  rd_rsp_valid,
  input  logic [DATA_WIDTH-1:0] rd_rsp_data,

  output logic                  tx_valid,
  output logic [DATA_WIDTH-1:0] tx_data,
  output logic [SIDE_WIDTH-1:0] tx_side,
  input  logic [1:0]            tx_credit
);

  localparam int HEAD_WIDTH = HEAD_LENGTH_LSB + HEAD_LENGTH_WIDTH;
  // A queued head holds every field of the head but the source coordinates, which the output
  // register takes from NODE as the head is sent.
  localparam int QUEUED_DST_X_LSB = 0;
  localparam int QUEUED_DST_Y_LSB = 2;
  localparam int QUEUED_ADDR_LSB = 4;
  localparam int QUEUED_LENGTH_LSB = QUEUED_ADDR_LSB + ADDR_WIDTH;
  localparam int QUEUED_HEAD_WIDTH = QUEUED_LENGTH_LSB + HEAD_LENGTH_WIDTH;
  localparam int LOCATION_WIDTH = NUM_BANKS + ROW_WIDTH;
  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam int SLOT_WIDTH = 1 + SIDE_WIDTH + QUEUED_HEAD_WIDTH;
  localparam int SLOT_DEPTH = 2;
  // wide enough for the largest wormhole depth the router accepts
  localparam int WORMHOLE_CREDIT_WIDTH = 5;
  localparam int PERSISTENT_CREDIT_WIDTH = $clog2(PERSISTENT_DEPTH + 1);

  logic                         active;
  logic                         block_class;
  logic                         head_due;
  logic                         first_word;
  logic [11:0]                  block_left;
  logic [HEAD_LENGTH_WIDTH-1:0] packet_left;
  logic [ADDR_WIDTH-1:0]        read_addr;
  logic [ADDR_WIDTH-1:0]        dest_addr;
  logic [1:0]                   dest_x;
  logic [1:0]                   dest_y;
  logic [TAG_WIDTH-1:0]         tag;
  logic                         advance;
  logic                         load;

  logic [HEAD_LENGTH_WIDTH-1:0] packet_words;
  logic                         slot_tail;
  logic                         slot_last;
  logic [SIDE_WIDTH-1:0]        slot_side;
  logic [QUEUED_HEAD_WIDTH-1:0] slot_head;
  logic [QUEUED_HEAD_WIDTH-1:0] slot_payload;
  logic [1:0]                   slot_level;

  logic                         queued_valid;
  logic                         queued_read;
  logic [SIDE_WIDTH-1:0]        queued_side;
  logic [QUEUED_HEAD_WIDTH-1:0] queued_payload;
  logic [NUM_BANKS-1:0]         queued_bank;
  logic [LOCATION_WIDTH-1:0]    queued_location;

  logic [WORMHOLE_CREDIT_WIDTH-1:0]   wormhole_credits;
  logic [PERSISTENT_CREDIT_WIDTH-1:0] persistent_credits;
  logic                               wormhole_ready;
  logic                               persistent_ready;
  logic                               credit_ready;
  logic                               take_wormhole;
  logic                               take_persistent;
  logic [WORMHOLE_CREDIT_WIDTH-1:0]   wormhole_returned;
  logic [PERSISTENT_CREDIT_WIDTH-1:0] persistent_returned;

  logic                         issue_valid;
  logic                         issue_read;
  logic [SIDE_WIDTH-1:0]        issue_side;
  logic [QUEUED_HEAD_WIDTH-1:0] issue_head;
  logic [LOCATION_WIDTH-1:0]    issue_location;
  logic                         issue_pop;
  logic                         issue_load;

  logic                         read_valid;
  logic                         read_is_word;
  logic [SIDE_WIDTH-1:0]        read_side;
  logic [QUEUED_HEAD_WIDTH-1:0] read_head;
  logic                         bank_valid;
  logic                         bank_is_word;
  logic [SIDE_WIDTH-1:0]        bank_side;
  logic [QUEUED_HEAD_WIDTH-1:0] bank_head;
  logic [HEAD_WIDTH-1:0]        sent_head;
  logic [DATA_WIDTH-1:0]        flit_data;

  // next slot
  assign packet_words = (block_left > 12'(MAX_PACKET_WORDS)) ? HEAD_LENGTH_WIDTH'(MAX_PACKET_WORDS)
                                                              : block_left[HEAD_LENGTH_WIDTH-1:0];
  assign slot_tail = block_class ? (block_left == 12'd1)
                                 : (!head_due && packet_left == HEAD_LENGTH_WIDTH'(1));
  assign slot_last = !head_due && block_left == 12'd1;

  always_comb begin
    slot_side = '0;
    slot_side[SIDE_HEAD] = block_class ? first_word : head_due;
    slot_side[SIDE_TAIL] = slot_tail;
    slot_side[SIDE_PERSISTENT] = block_class;
    slot_side[TAG_LSB +: TAG_WIDTH] = tag;
  end

  always_comb begin
    slot_head = '0;
    slot_head[QUEUED_DST_X_LSB +: 2] = dest_x;
    slot_head[QUEUED_DST_Y_LSB +: 2] = dest_y;
    slot_head[QUEUED_ADDR_LSB +: ADDR_WIDTH] = dest_addr;
    slot_head[QUEUED_LENGTH_LSB +: HEAD_LENGTH_WIDTH] = packet_words;
  end

  assign slot_payload = head_due ? slot_head : QUEUED_HEAD_WIDTH'(read_addr);

  // block sequencer
  // Slots are queued ahead of the issue register without a credit, so the grant only steers the
  // issue register and the queue head.
  assign advance = active && slot_level != 2'(SLOT_DEPTH);
  assign load = desc_valid & (~active | (advance & slot_last));
  assign desc_pop = load;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      active <= 1'b0;
      block_class <= 1'b0;
      head_due <= 1'b0;
      first_word <= 1'b0;
      block_left <= '0;
      packet_left <= '0;
    end else if (load) begin
      active <= 1'b1;
      block_class <= desc_class;
      head_due <= ~desc_class;
      first_word <= 1'b1;
      block_left <= desc_length;
    end else if (advance) begin
      if (slot_last) begin
        active <= 1'b0;
      end
      if (head_due) begin
        head_due <= 1'b0;
        packet_left <= packet_words;
      end else begin
        head_due <= ~block_class && packet_left == HEAD_LENGTH_WIDTH'(1);
        first_word <= 1'b0;
        block_left <= block_left - 12'd1;
        packet_left <= packet_left - HEAD_LENGTH_WIDTH'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      read_addr <= desc_src;
      dest_addr <= desc_dst_addr;
      dest_x <= desc_dst_x;
      dest_y <= desc_dst_y;
      tag <= desc_tag;
    end else if (advance && !head_due) begin
      read_addr <= read_addr + 1'b1;
      dest_addr <= dest_addr + 1'b1;
    end
  end

  // slot queue
  dma_fifo #(
    .WIDTH(SLOT_WIDTH),
    .DEPTH(SLOT_DEPTH)
  ) u_slot_queue (
    .clk       (clk),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .push      (advance),
    .push_data ({~head_due, slot_side, slot_payload}),
    .pop       (issue_load),
    .head_valid(queued_valid),
    .head_data ({queued_read, queued_side, queued_payload}),
    .level     (slot_level)
  );

  always_comb begin
    queued_bank = '0;
    queued_bank[queued_payload[BANK_BITS-1:0]] = 1'b1;
  end

  assign queued_location = {queued_payload[ADDR_WIDTH-1:BANK_BITS], queued_bank};

  // credits for the router's local input
  // A credit returned in this cycle is spent at once. The local loop through the read pipeline is
  // then six cycles, which six persistent credits cover at one flit per cycle.
  assign wormhole_ready = (wormhole_credits != '0) | tx_credit[0];
  assign persistent_ready = (persistent_credits != '0) | tx_credit[1];
  assign credit_ready = queued_side[SIDE_PERSISTENT] ? persistent_ready : wormhole_ready;
  assign take_wormhole = issue_load & ~queued_side[SIDE_PERSISTENT];
  assign take_persistent = issue_load & queued_side[SIDE_PERSISTENT];

  // credit counters
  assign wormhole_returned = wormhole_credits + WORMHOLE_CREDIT_WIDTH'(tx_credit[0]);
  assign persistent_returned = persistent_credits + PERSISTENT_CREDIT_WIDTH'(tx_credit[1]);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      wormhole_credits <= '0;
      persistent_credits <= '0;
    end else begin
      wormhole_credits <= take_wormhole ? wormhole_returned - 1'b1 : wormhole_returned;
      persistent_credits <= take_persistent ? persistent_returned - 1'b1 : persistent_returned;
    end
  end

  // issue register, requester 4
  assign issue_pop = issue_valid & (~issue_read | rd_grant);
  assign issue_load = queued_valid & credit_ready & (~issue_valid | issue_pop);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      issue_valid <= 1'b0;
      issue_read <= 1'b0;
    end else if (issue_load) begin
      issue_valid <= 1'b1;
      issue_read <= queued_read;
    end else if (issue_pop) begin
      issue_valid <= 1'b0;
    end
  end

  dma_data_reg #(
    .WIDTH(SIDE_WIDTH + LOCATION_WIDTH)
  ) u_issue_slot (
    .clk       (clk),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .enable    (issue_load),
    .d         ({queued_side, queued_location}),
    .q         ({issue_side, issue_location})
  );

  dma_data_reg #(
    .WIDTH(QUEUED_HEAD_WIDTH)
  ) u_issue_head (
    .clk       (clk),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .enable    (issue_load & ~queued_read),
    .d         (queued_payload),
    .q         (issue_head)
  );

  assign rd_valid = issue_valid & issue_read;
  assign rd_bank = issue_location[NUM_BANKS-1:0];
  assign rd_row = issue_location[NUM_BANKS +: ROW_WIDTH];

  // slots beside the memory read, edges 2 and 3
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_valid <= 1'b0;
      read_is_word <= 1'b0;
      bank_valid <= 1'b0;
      bank_is_word <= 1'b0;
    end else begin
      read_valid <= issue_pop;
      read_is_word <= issue_pop & issue_read;
      bank_valid <= read_valid;
      bank_is_word <= read_is_word;
    end
  end

  dma_data_reg #(
    .WIDTH(SIDE_WIDTH)
  ) u_read_side (
    .clk       (clk),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .enable    (issue_pop),
    .d         (issue_side),
    .q         (read_side)
  );

  dma_data_reg #(
    .WIDTH(QUEUED_HEAD_WIDTH)
  ) u_read_head (
    .clk       (clk),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .enable    (issue_pop & ~issue_read),
    .d         (issue_head),
    .q         (read_head)
  );

  dma_data_reg #(
    .WIDTH(SIDE_WIDTH)
  ) u_bank_side (
    .clk       (clk),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .enable    (read_valid),
    .d         (read_side),
    .q         (bank_side)
  );

  dma_data_reg #(
    .WIDTH(QUEUED_HEAD_WIDTH)
  ) u_bank_head (
    .clk       (clk),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .enable    (read_valid & ~read_is_word),
    .d         (read_head),
    .q         (bank_head)
  );

  // output register, edge 4
  // The head takes the source coordinates here: a block may be queued while the router is
  // disabled, before NODE is written, and NODE is refused only once the router is enabled.
  always_comb begin
    sent_head = '0;
    sent_head[HEAD_DST_X_LSB +: 2] = bank_head[QUEUED_DST_X_LSB +: 2];
    sent_head[HEAD_DST_Y_LSB +: 2] = bank_head[QUEUED_DST_Y_LSB +: 2];
    sent_head[HEAD_SRC_X_LSB +: 2] = node_x;
    sent_head[HEAD_SRC_Y_LSB +: 2] = node_y;
    sent_head[HEAD_ADDR_LSB +: ADDR_WIDTH] = bank_head[QUEUED_ADDR_LSB +: ADDR_WIDTH];
    sent_head[HEAD_LENGTH_LSB +: HEAD_LENGTH_WIDTH] = bank_head[QUEUED_LENGTH_LSB +: HEAD_LENGTH_WIDTH];
  end

  assign flit_data = bank_is_word ? rd_rsp_data : DATA_WIDTH'(sent_head);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= bank_valid;
    end
  end

  dma_data_reg #(
    .WIDTH(SIDE_WIDTH + DATA_WIDTH)
  ) u_output (
    .clk       (clk),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .enable    (bank_valid),
    .d         ({bank_side, flit_data}),
    .q         ({tx_side, tx_data})
  );

  assign busy = active | queued_valid | issue_valid | read_valid | bank_valid | tx_valid;

  // read data arrives in cycle 3 of every granted read
  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      assert (!bank_is_word || rd_rsp_valid);
    end
  end

endmodule
