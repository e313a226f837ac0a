module write_pointer_stuck_miter
  import dmr_pkg::*;
(
  input logic                  clk,
  input logic                  rst_sync_n,
  input logic                  scan_en,
  input logic                  router_enable,
  input logic [ADDR_WIDTH-1:0] ring_base,
  input logic [11:0]           ring_size,
  input logic                  ring_restart,
  input logic                  rx_valid,
  input logic [DATA_WIDTH-1:0] rx_data,
  input logic [SIDE_WIDTH-1:0] rx_side,
  input logic                  wr_grant,
  input logic                  status_pop,
  input logic                  status_overflow_clear
);

  localparam int WRITE_WIDTH = NUM_BANKS + ROW_WIDTH + DATA_WIDTH;
  localparam int OTHER_WIDTH = ADDR_WIDTH + 2 + 1 + 1 + 32 + 3 + 1 + 1;

  logic [WRITE_WIDTH-1:0] original_write;
  logic [WRITE_WIDTH-1:0] mutant_write;
  logic [OTHER_WIDTH-1:0] original_other;
  logic [OTHER_WIDTH-1:0] mutant_other;
  logic                   first_cycle = 1'b1;

  // receive channel and status queue wired as in dma_engine
  for (genvar d = 0; d < 2; d++) begin : copy
    logic                 record_push;
    logic                 record_class;
    logic [1:0]           record_src_x;
    logic [1:0]           record_src_y;
    logic [TAG_WIDTH-1:0] record_tag;
    logic [11:0]          record_length;
    logic                 record_error;
    logic [WRITE_WIDTH-1:0] write;
    logic [OTHER_WIDTH-1:0] other;

    if (d == 0) begin : rx
      dma_rx u_rx (
        .clk          (clk),
        .rst_sync_n   (rst_sync_n),
        .scan_en      (scan_en),
        .router_enable(router_enable),
        .ring_base    (ring_base),
        .ring_size    (ring_size),
        .ring_restart (ring_restart),
        .ring_pointer (other[0 +: ADDR_WIDTH]),
        .frame_pending(other[ADDR_WIDTH + 40]),
        .rx_valid     (rx_valid),
        .rx_data      (rx_data),
        .rx_side      (rx_side),
        .rx_credit    (other[ADDR_WIDTH +: 2]),
        .wr_valid     (other[ADDR_WIDTH + 2]),
        .wr_bank      (write[0 +: NUM_BANKS]),
        .wr_row       (write[NUM_BANKS +: ROW_WIDTH]),
        .wr_data      (write[NUM_BANKS + ROW_WIDTH +: DATA_WIDTH]),
        .wr_grant     (wr_grant),
        .status_push  (record_push),
        .status_class (record_class),
        .status_src_x (record_src_x),
        .status_src_y (record_src_y),
        .status_tag   (record_tag),
        .status_length(record_length),
        .status_error (record_error)
      );
    end else begin : rx
      dma_rx_mutant u_rx (
        .clk          (clk),
        .rst_sync_n   (rst_sync_n),
        .scan_en      (scan_en),
        .router_enable(router_enable),
        .ring_base    (ring_base),
        .ring_size    (ring_size),
        .ring_restart (ring_restart),
        .ring_pointer (other[0 +: ADDR_WIDTH]),
        .frame_pending(other[ADDR_WIDTH + 40]),
        .rx_valid     (rx_valid),
        .rx_data      (rx_data),
        .rx_side      (rx_side),
        .rx_credit    (other[ADDR_WIDTH +: 2]),
        .wr_valid     (other[ADDR_WIDTH + 2]),
        .wr_bank      (write[0 +: NUM_BANKS]),
        .wr_row       (write[NUM_BANKS +: ROW_WIDTH]),
        .wr_data      (write[NUM_BANKS + ROW_WIDTH +: DATA_WIDTH]),
        .wr_grant     (wr_grant),
        .status_push  (record_push),
        .status_class (record_class),
        .status_src_x (record_src_x),
        .status_src_y (record_src_y),
        .status_tag   (record_tag),
        .status_length(record_length),
        .status_error (record_error)
      );
    end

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
      .status_valid  (other[ADDR_WIDTH + 3]),
      .status_record (other[ADDR_WIDTH + 4 +: 32]),
      .level         (other[ADDR_WIDTH + 36 +: 3]),
      .overflow      (other[ADDR_WIDTH + 39]),
      .overflow_clear(status_overflow_clear)
    );
  end

  assign original_write = copy[0].write;
  assign mutant_write = copy[1].write;
  assign original_other = copy[0].other;
  assign mutant_other = copy[1].other;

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

  // both designs power up alike
  always_comb begin
    if (first_cycle) begin
      assume (copy[0].rx.u_rx.in_packet == copy[1].rx.u_rx.in_packet);
      assume (copy[0].rx.u_rx.packet_count == copy[1].rx.u_rx.packet_count);
      assume (copy[0].rx.u_rx.packet_addr == copy[1].rx.u_rx.packet_addr);
      assume (copy[0].rx.u_rx.packet_src_x == copy[1].rx.u_rx.packet_src_x);
      assume (copy[0].rx.u_rx.packet_src_y == copy[1].rx.u_rx.packet_src_y);
      assume (copy[0].rx.u_rx.packet_tag == copy[1].rx.u_rx.packet_tag);
      assume (copy[0].rx.u_rx.packet_length == copy[1].rx.u_rx.packet_length);
      assume (copy[0].rx.u_rx.frame_count == copy[1].rx.u_rx.frame_count);
      assume (copy[0].rx.u_rx.frame_tag == copy[1].rx.u_rx.frame_tag);
      assume (copy[0].rx.u_rx.ring_pointer == copy[1].rx.u_rx.ring_pointer);
      assume (copy[0].rx.u_rx.ring_left == copy[1].rx.u_rx.ring_left);
      assume (copy[0].rx.u_rx.wr_valid == copy[1].rx.u_rx.wr_valid);
      assume (copy[0].rx.u_rx.rx_credit == copy[1].rx.u_rx.rx_credit);
      assume (copy[0].rx.u_rx.credit[0].owed == copy[1].rx.u_rx.credit[0].owed);
      assume (copy[0].rx.u_rx.credit[1].owed == copy[1].rx.u_rx.credit[1].owed);
      assume (copy[0].rx.u_rx.u_write.q == copy[1].rx.u_rx.u_write.q);
      assume (copy[0].rx.u_rx.u_wormhole_buffer.write_pointer == copy[1].rx.u_rx.u_wormhole_buffer.write_pointer_q);
      assume (copy[0].rx.u_rx.u_wormhole_buffer.read_pointer == copy[1].rx.u_rx.u_wormhole_buffer.read_pointer);
      assume (copy[0].rx.u_rx.u_wormhole_buffer.count == copy[1].rx.u_rx.u_wormhole_buffer.count);
      assume (copy[0].rx.u_rx.u_wormhole_buffer.head_valid == copy[1].rx.u_rx.u_wormhole_buffer.head_valid);
      assume (copy[0].rx.u_rx.u_wormhole_buffer.entry == copy[1].rx.u_rx.u_wormhole_buffer.entry);
      assume (copy[0].rx.u_rx.u_persistent_buffer.write_pointer == copy[1].rx.u_rx.u_persistent_buffer.write_pointer);
      assume (copy[0].rx.u_rx.u_persistent_buffer.read_pointer == copy[1].rx.u_rx.u_persistent_buffer.read_pointer);
      assume (copy[0].rx.u_rx.u_persistent_buffer.count == copy[1].rx.u_rx.u_persistent_buffer.count);
      assume (copy[0].rx.u_rx.u_persistent_buffer.head_valid == copy[1].rx.u_rx.u_persistent_buffer.head_valid);
      assume (copy[0].rx.u_rx.u_persistent_buffer.entry == copy[1].rx.u_rx.u_persistent_buffer.entry);
      assume (copy[0].u_status_queue.overflow == copy[1].u_status_queue.overflow);
      assume (copy[0].u_status_queue.u_fifo.write_pointer == copy[1].u_status_queue.u_fifo.write_pointer);
      assume (copy[0].u_status_queue.u_fifo.read_pointer == copy[1].u_status_queue.u_fifo.read_pointer);
      assume (copy[0].u_status_queue.u_fifo.count == copy[1].u_status_queue.u_fifo.count);
      assume (copy[0].u_status_queue.u_fifo.head_valid == copy[1].u_status_queue.u_fifo.head_valid);
      assume (copy[0].u_status_queue.u_fifo.entry == copy[1].u_status_queue.u_fifo.entry);
    end
  end

  // outputs agree in every cycle
  // The write register's address and data reach a bank only with wr_valid, since a bank selects
  // them by its grant, so they are compared while it is set.
  always_comb begin
    assert (original_other == mutant_other);
    if (original_other[ADDR_WIDTH + 2]) begin
      assert (original_write == mutant_write);
    end
  end

  // reachable states after the reset, proved with the outputs
  // The two buffers share one flit per cycle in and drain one per cycle, so together they hold at
  // most one flit, and the mutant's extra writes never reach a slot that is still to be read.
  logic [RX_BUFFER_DEPTH-1:0] wormhole_next_slot;
  logic [STATUS_QUEUE_DEPTH-1:0] status_live;
  logic [STATUS_QUEUE_DEPTH-1:0] status_next_slot;

  assign wormhole_next_slot = {copy[0].rx.u_rx.u_wormhole_buffer.read_pointer[RX_BUFFER_DEPTH-2:0],
                               copy[0].rx.u_rx.u_wormhole_buffer.read_pointer[RX_BUFFER_DEPTH-1]};

  always_comb begin
    for (int i = 0; i < STATUS_QUEUE_DEPTH; i++) begin
      status_next_slot[i] = copy[0].u_status_queue.u_fifo.read_pointer[
        (i + STATUS_QUEUE_DEPTH - int'(copy[0].u_status_queue.u_fifo.count)) % STATUS_QUEUE_DEPTH];
    end
  end

  always_comb begin
    status_live = '0;
    for (int k = 0; k < STATUS_QUEUE_DEPTH; k++) begin
      for (int i = 0; i < STATUS_QUEUE_DEPTH; i++) begin
        if (k < int'(copy[0].u_status_queue.u_fifo.count)
            && copy[0].u_status_queue.u_fifo.read_pointer[(i + STATUS_QUEUE_DEPTH - k) % STATUS_QUEUE_DEPTH]) begin
          status_live[i] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    if (!first_cycle) begin
      assert (copy[0].rx.u_rx.u_wormhole_buffer.read_pointer != '0 && (copy[0].rx.u_rx.u_wormhole_buffer.read_pointer & (copy[0].rx.u_rx.u_wormhole_buffer.read_pointer - 1'b1)) == '0);
      assert (copy[0].rx.u_rx.u_wormhole_buffer.write_pointer != '0 && (copy[0].rx.u_rx.u_wormhole_buffer.write_pointer & (copy[0].rx.u_rx.u_wormhole_buffer.write_pointer - 1'b1)) == '0);
      assert (copy[0].rx.u_rx.u_wormhole_buffer.count + copy[0].rx.u_rx.u_persistent_buffer.count <= 1);
      assert (copy[0].rx.u_rx.u_wormhole_buffer.head_valid == (copy[0].rx.u_rx.u_wormhole_buffer.count != 0));
      assert (copy[0].rx.u_rx.u_persistent_buffer.head_valid == (copy[0].rx.u_rx.u_persistent_buffer.count != 0));
      assert (copy[0].rx.u_rx.u_wormhole_buffer.write_pointer
              == (copy[0].rx.u_rx.u_wormhole_buffer.head_valid ? wormhole_next_slot : copy[0].rx.u_rx.u_wormhole_buffer.read_pointer));
      assert ((copy[1].rx.u_rx.u_wormhole_buffer.write_pointer & copy[0].rx.u_rx.u_wormhole_buffer.write_pointer)
              == copy[0].rx.u_rx.u_wormhole_buffer.write_pointer);
      assert (copy[1].rx.u_rx.u_wormhole_buffer.read_pointer == copy[0].rx.u_rx.u_wormhole_buffer.read_pointer);
      assert (copy[1].rx.u_rx.u_wormhole_buffer.count == copy[0].rx.u_rx.u_wormhole_buffer.count);
      assert (copy[1].rx.u_rx.u_wormhole_buffer.head_valid == copy[0].rx.u_rx.u_wormhole_buffer.head_valid);
      if (copy[0].rx.u_rx.u_wormhole_buffer.head_valid) begin
        assert (copy[1].rx.u_rx.u_wormhole_buffer.head_data == copy[0].rx.u_rx.u_wormhole_buffer.head_data);
      end

      assert (copy[1].rx.u_rx.u_persistent_buffer.write_pointer == copy[0].rx.u_rx.u_persistent_buffer.write_pointer);
      assert (copy[1].rx.u_rx.u_persistent_buffer.read_pointer == copy[0].rx.u_rx.u_persistent_buffer.read_pointer);
      assert (copy[1].rx.u_rx.u_persistent_buffer.count == copy[0].rx.u_rx.u_persistent_buffer.count);
      assert (copy[1].rx.u_rx.u_persistent_buffer.head_valid == copy[0].rx.u_rx.u_persistent_buffer.head_valid);
      assert (copy[1].rx.u_rx.u_persistent_buffer.entry == copy[0].rx.u_rx.u_persistent_buffer.entry);

      assert (copy[1].rx.u_rx.in_packet == copy[0].rx.u_rx.in_packet);
      assert (copy[1].rx.u_rx.packet_count == copy[0].rx.u_rx.packet_count);
      assert (copy[1].rx.u_rx.packet_addr == copy[0].rx.u_rx.packet_addr);
      assert (copy[1].rx.u_rx.packet_src_x == copy[0].rx.u_rx.packet_src_x);
      assert (copy[1].rx.u_rx.packet_src_y == copy[0].rx.u_rx.packet_src_y);
      assert (copy[1].rx.u_rx.packet_tag == copy[0].rx.u_rx.packet_tag);
      assert (copy[1].rx.u_rx.packet_length == copy[0].rx.u_rx.packet_length);
      assert (copy[1].rx.u_rx.frame_count == copy[0].rx.u_rx.frame_count);
      assert (copy[1].rx.u_rx.frame_tag == copy[0].rx.u_rx.frame_tag);
      assert (copy[1].rx.u_rx.ring_pointer == copy[0].rx.u_rx.ring_pointer);
      assert (copy[1].rx.u_rx.ring_left == copy[0].rx.u_rx.ring_left);
      assert (copy[1].rx.u_rx.wr_valid == copy[0].rx.u_rx.wr_valid);
      assert (copy[1].rx.u_rx.rx_credit == copy[0].rx.u_rx.rx_credit);
      assert (copy[1].rx.u_rx.credit[0].owed == copy[0].rx.u_rx.credit[0].owed);
      assert (copy[1].rx.u_rx.credit[1].owed == copy[0].rx.u_rx.credit[1].owed);
      if (copy[0].rx.u_rx.wr_valid) begin
        assert (copy[1].rx.u_rx.u_write.q == copy[0].rx.u_rx.u_write.q);
      end

      assert (copy[0].u_status_queue.u_fifo.read_pointer != '0 && (copy[0].u_status_queue.u_fifo.read_pointer & (copy[0].u_status_queue.u_fifo.read_pointer - 1'b1)) == '0);
      assert (copy[0].u_status_queue.u_fifo.count <= 3'(STATUS_QUEUE_DEPTH));
      assert (copy[0].u_status_queue.u_fifo.write_pointer == status_next_slot);
      assert (copy[0].u_status_queue.u_fifo.head_valid == (copy[0].u_status_queue.u_fifo.count != 0));
      assert (copy[1].u_status_queue.overflow == copy[0].u_status_queue.overflow);
      assert (copy[1].u_status_queue.u_fifo.write_pointer == copy[0].u_status_queue.u_fifo.write_pointer);
      assert (copy[1].u_status_queue.u_fifo.read_pointer == copy[0].u_status_queue.u_fifo.read_pointer);
      assert (copy[1].u_status_queue.u_fifo.count == copy[0].u_status_queue.u_fifo.count);
      assert (copy[1].u_status_queue.u_fifo.head_valid == copy[0].u_status_queue.u_fifo.head_valid);
      for (int i = 0; i < STATUS_QUEUE_DEPTH; i++) begin
        if (status_live[i]) begin
          assert (copy[1].u_status_queue.u_fifo.entry[i] == copy[0].u_status_queue.u_fifo.entry[i]);
        end
      end
    end
  end

endmodule
