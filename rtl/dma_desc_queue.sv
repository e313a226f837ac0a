module dma_desc_queue
  import dmr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic                  scan_en,

  input  logic                  desc_push,
  input  logic                  desc_class,
  input  logic [ADDR_WIDTH-1:0] desc_src,
  input  logic [11:0]           desc_length,
  input  logic [1:0]            desc_dst_x,
  input  logic [1:0]            desc_dst_y,
  input  logic [ADDR_WIDTH-1:0] desc_dst_addr,
  input  logic [TAG_WIDTH-1:0]  desc_tag,
  output logic [2:0]            level,

  output logic                  head_valid,
  output logic                  head_class,
  output logic [ADDR_WIDTH-1:0] head_src,
  output logic [11:0]           head_length,
  output logic [1:0]            head_dst_x,
  output logic [1:0]            head_dst_y,
  output logic [ADDR_WIDTH-1:0] head_dst_addr,
  output logic [TAG_WIDTH-1:0]  head_tag,
  input  logic                  head_pop
);

  localparam int ENTRY_WIDTH = 1 + 2 * ADDR_WIDTH + 12 + 4 + TAG_WIDTH;

  logic                   length_ok;
  logic [ENTRY_WIDTH-1:0] entry_in;
  logic [ENTRY_WIDTH-1:0] entry_out;
  logic                   full;

  // lengths of 0 or above the block limit never reach the channel
  assign length_ok = (desc_length != '0) && (desc_length <= 12'(MAX_BLOCK_WORDS));

  assign full = (level == 3'(DESC_QUEUE_DEPTH));

  assign entry_in = {desc_class, desc_src, desc_length, desc_dst_x, desc_dst_y, desc_dst_addr, desc_tag};

  dma_fifo #(
    .WIDTH(ENTRY_WIDTH),
    .DEPTH(DESC_QUEUE_DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .push      (desc_push & length_ok & ~full),
    .push_data (entry_in),
    .pop       (head_pop),
    .head_valid(head_valid),
    .head_data (entry_out),
    .level     (level)
  );

  assign {head_class, head_src, head_length, head_dst_x, head_dst_y, head_dst_addr, head_tag} = entry_out;

endmodule
