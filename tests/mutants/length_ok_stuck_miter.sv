module length_ok_stuck_miter
  import dmr_pkg::*;
(
  input logic            clk,
  input logic            rst_sync_n,
  input logic            scan_en,
  input logic            acc_valid,
  input logic            acc_write,
  input logic [11:0]     acc_addr,
  input logic [31:0]     acc_wdata,
  input logic [4:0]      held_outputs,
  input logic [4:0]      latched,
  input logic [4:0][2:0] latched_port,
  input logic            wrong_way_drop,
  input logic            frame_drop,
  input logic            tx_busy,
  input logic            status_valid,
  input logic [31:0]     status_record,
  input logic [2:0]      status_level,
  input logic            status_overflow,
  input logic [10:0]     ring_pointer,
  input logic            ring_window,
  input logic            head_pop
);

  localparam int QUEUE_WIDTH = 3 + 1 + 1 + 2 * ADDR_WIDTH + 12 + 4 + TAG_WIDTH;

  logic                  desc_push;
  logic                  desc_class;
  logic [10:0]           desc_src;
  logic [11:0]           desc_length;
  logic [1:0]            desc_dst_x;
  logic [1:0]            desc_dst_y;
  logic [10:0]           desc_dst_addr;
  logic [4:0]            desc_tag;
  logic [QUEUE_WIDTH-1:0] original_outputs;
  logic [QUEUE_WIDTH-1:0] mutant_outputs;
  logic                  first_cycle = 1'b1;

  // one register file feeds both queues
  regfile u_regfile (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .scan_en              (scan_en),
    .acc_valid            (acc_valid),
    .acc_write            (acc_write),
    .acc_addr             (acc_addr),
    .acc_wdata            (acc_wdata),
    .acc_rdata            (),
    .acc_error            (),
    .router_enable        (),
    .node_x               (),
    .node_y               (),
    .route_enable         (),
    .route_port           (),
    .held_outputs         (held_outputs),
    .latched              (latched),
    .latched_port         (latched_port),
    .wrong_way_drop       (wrong_way_drop),
    .frame_drop           (frame_drop),
    .ring_base            (),
    .ring_size            (),
    .ring_restart         (),
    .desc_push            (desc_push),
    .desc_class           (desc_class),
    .desc_src             (desc_src),
    .desc_length          (desc_length),
    .desc_dst_x           (desc_dst_x),
    .desc_dst_y           (desc_dst_y),
    .desc_dst_addr        (desc_dst_addr),
    .desc_tag             (desc_tag),
    .desc_level           (original_outputs[2:0]),
    .tx_busy              (tx_busy),
    .status_valid         (status_valid),
    .status_record        (status_record),
    .status_pop           (),
    .status_level         (status_level),
    .status_overflow      (status_overflow),
    .status_overflow_clear(),
    .ring_pointer         (ring_pointer),
    .ring_window          (ring_window)
  );

  dma_desc_queue u_original (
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
    .level        (original_outputs[2:0]),
    .head_valid   (original_outputs[3]),
    .head_class   (original_outputs[4]),
    .head_src     (original_outputs[5 +: ADDR_WIDTH]),
    .head_length  (original_outputs[5 + ADDR_WIDTH +: 12]),
    .head_dst_x   (original_outputs[17 + ADDR_WIDTH +: 2]),
    .head_dst_y   (original_outputs[19 + ADDR_WIDTH +: 2]),
    .head_dst_addr(original_outputs[21 + ADDR_WIDTH +: ADDR_WIDTH]),
    .head_tag     (original_outputs[21 + 2 * ADDR_WIDTH +: TAG_WIDTH]),
    .head_pop     (head_pop)
  );

  dma_desc_queue_mutant u_mutant (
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
    .level        (mutant_outputs[2:0]),
    .head_valid   (mutant_outputs[3]),
    .head_class   (mutant_outputs[4]),
    .head_src     (mutant_outputs[5 +: ADDR_WIDTH]),
    .head_length  (mutant_outputs[5 + ADDR_WIDTH +: 12]),
    .head_dst_x   (mutant_outputs[17 + ADDR_WIDTH +: 2]),
    .head_dst_y   (mutant_outputs[19 + ADDR_WIDTH +: 2]),
    .head_dst_addr(mutant_outputs[21 + ADDR_WIDTH +: ADDR_WIDTH]),
    .head_tag     (mutant_outputs[21 + 2 * ADDR_WIDTH +: TAG_WIDTH]),
    .head_pop     (head_pop)
  );

  // functional mode, reset in the first cycle
  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    assume (!scan_en);
    if (first_cycle) begin
      assume (!clk);
      assume (!rst_sync_n);
    end
  end

  // both queues power up alike
  always_comb begin
    if (first_cycle) begin
      assume (u_original.u_fifo.write_pointer == u_mutant.u_fifo.write_pointer);
      assume (u_original.u_fifo.read_pointer == u_mutant.u_fifo.read_pointer);
      assume (u_original.u_fifo.count == u_mutant.u_fifo.count);
      assume (u_original.u_fifo.head_valid == u_mutant.u_fifo.head_valid);
      assume (u_original.u_fifo.entry == u_mutant.u_fifo.entry);
    end
  end

  // outputs agree in every cycle
  always_comb begin
    assert (original_outputs == mutant_outputs);
  end

endmodule
