module dma_engine
  import dmr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic                  scan_en,

  input  logic                  router_enable,
  input  logic [1:0]            node_x,
  input  logic [1:0]            node_y,
  input  logic [ADDR_WIDTH-1:0] ring_base,
  input  logic [11:0]           ring_size,
  input  logic                  ring_restart,

  input  logic                  desc_push,
  input  logic                  desc_class,
  input  logic [ADDR_WIDTH-1:0] desc_src,
  input  logic [11:0]           desc_length,
  input  logic [1:0]            desc_dst_x,
  input  logic [1:0]            desc_dst_y,
  input  logic [ADDR_WIDTH-1:0] desc_dst_addr,
  input  logic [TAG_WIDTH-1:0]  desc_tag,

  output logic [2:0]            desc_level,
  output logic                  tx_busy,

  output logic                  status_valid,
  output logic [31:0]           status_record,
  input  logic                  status_pop,
  output logic [2:0]            status_level,
  output logic                  status_overflow,
  input  logic                  status_overflow_clear,

  output logic [ADDR_WIDTH-1:0] ring_pointer,
  output logic                  rx_frame_pending,

  output logic                  rd_valid,
  output logic [NUM_BANKS-1:0]  rd_bank,
  output logic [ROW_WIDTH-1:0]  rd_row,
  input  logic                  rd_grant,
  input  logic                  rd_rsp_valid,
  input  logic [DATA_WIDTH-1:0] rd_rsp_data,

  output logic                  wr_valid,
  output logic [NUM_BANKS-1:0]  wr_bank,
  output logic [ROW_WIDTH-1:0]  wr_row,
  output logic [DATA_WIDTH-1:0] wr_data,
  input  logic                  wr_grant,

  output logic                  tx_valid,
  output logic [DATA_WIDTH-1:0] tx_data,
  output logic [SIDE_WIDTH-1:0] tx_side,
  input  logic [1:0]            tx_credit,

  input  logic                  rx_valid,
  input  logic [DATA_WIDTH-1:0] rx_data,
  input  logic [SIDE_WIDTH-1:0] rx_side,
  output logic [1:0]            rx_credit
);

  logic                  head_valid;
  logic                  head_class;
  logic [ADDR_WIDTH-1:0] head_src;
  logic [11:0]           head_length;
  logic [1:0]            head_dst_x;
  logic [1:0]            head_dst_y;
  logic [ADDR_WIDTH-1:0] head_dst_addr;
  logic [TAG_WIDTH-1:0]  head_tag;
  logic                  head_pop;

  logic                  record_push;
  logic                  record_class;
  logic [1:0]            record_src_x;
  logic [1:0]            record_src_y;
  logic [TAG_WIDTH-1:0]  record_tag;
  logic [11:0]           record_length;
  logic                  record_error;

  // transmit
  dma_desc_queue u_desc_queue (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .desc_push    (desc_push),
    .desc_class   (desc_class),
    .desc_src     (desc_src),
    .desc_length  (desc_length),
    .desc_dst_x   (desc_dst_x),
    .desc_dst_y   (desc_dst_y),
    .desc_dst_addr(desc_dst_addr),
    .desc_tag     (desc_tag),
    .level        (desc_level),
    .head_valid   (head_valid),
    .head_class   (head_class),
    .head_src     (head_src),
    .head_length  (head_length),
    .head_dst_x   (head_dst_x),
    .head_dst_y   (head_dst_y),
    .head_dst_addr(head_dst_addr),
    .head_tag     (head_tag),
    .head_pop     (head_pop)
  );

  dma_tx u_tx (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .node_x       (node_x),
    .node_y       (node_y),
    .desc_valid   (head_valid),
    .desc_class   (head_class),
    .desc_src     (head_src),
    .desc_length  (head_length),
    .desc_dst_x   (head_dst_x),
    .desc_dst_y   (head_dst_y),
    .desc_dst_addr(head_dst_addr),
    .desc_tag     (head_tag),
    .desc_pop     (head_pop),
    .busy         (tx_busy),
    .rd_valid     (rd_valid),
    .rd_bank      (rd_bank),
    .rd_row       (rd_row),
    .rd_grant     (rd_grant),
    .rd_rsp_valid (rd_rsp_valid),
    .rd_rsp_data  (rd_rsp_data),
    .tx_valid     (tx_valid),
    .tx_data      (tx_data),
    .tx_side      (tx_side),
    .tx_credit    (tx_credit)
  );

  // receive
  dma_rx u_rx (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .router_enable(router_enable),
    .ring_base    (ring_base),
    .ring_size    (ring_size),
    .ring_restart (ring_restart),
    .ring_pointer (ring_pointer),
    .frame_pending(rx_frame_pending),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .rx_side      (rx_side),
    .rx_credit    (rx_credit),
    .wr_valid     (wr_valid),
    .wr_bank      (wr_bank),
    .wr_row       (wr_row),
    .wr_data      (wr_data),
    .wr_grant     (wr_grant),
    .status_push  (record_push),
    .status_class (record_class),
    .status_src_x (record_src_x),
    .status_src_y (record_src_y),
    .status_tag   (record_tag),
    .status_length(record_length),
    .status_error (record_error)
  );

  dma_status_queue u_status_queue (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .push          (record_push),
    .push_class    (record_class),
    .push_src_x    (record_src_x),
    .push_src_y    (record_src_y),
    .push_tag      (record_tag),
    .push_length   (record_length),
    .push_error    (record_error),
    .pop           (status_pop),
    .status_valid  (status_valid),
    .status_record (status_record),
    .level         (status_level),
    .overflow      (status_overflow),
    .overflow_clear(status_overflow_clear)
  );

endmodule
