module regfile
  import dmr_pkg::*;
(
  input  logic            clk,
  input  logic            rst_sync_n,
  input  logic            scan_en,

  input  logic            acc_valid,
  input  logic            acc_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]     acc_addr,
  input  logic [31:0]     acc_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]     acc_rdata,
  output logic            acc_error,

  output logic            router_enable,
  output logic [1:0]      node_x,
  output logic [1:0]      node_y,
  output logic [4:0]      route_enable,
  output logic [4:0][2:0] route_port,
  input  logic [4:0]      held_outputs,
  input  logic [4:0]      latched,
  input  logic [4:0][2:0] latched_port,
  input  logic            wrong_way_drop,
  input  logic            frame_drop,

  output logic [10:0]     ring_base,
  output logic [11:0]     ring_size,
  output logic            ring_restart,
  output logic            desc_push,
  output logic            desc_class,
  output logic [10:0]     desc_src,
  output logic [11:0]     desc_length,
  output logic [1:0]      desc_dst_x,
  output logic [1:0]      desc_dst_y,
  output logic [10:0]     desc_dst_addr,
  output logic [4:0]      desc_tag,
  input  logic [2:0]      desc_level,
  input  logic            tx_busy,
  input  logic            status_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]     status_record,
  // verilator lint_on UNUSEDSIGNAL
  output logic            status_pop,
  input  logic [2:0]      status_level,
  input  logic            status_overflow,
  output logic            status_overflow_clear,
  input  logic [10:0]     ring_pointer,
  input  logic            ring_window
);

  localparam logic [31:0] ID_VALUE = 32'h444D_5201;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_NODE = 10'h002;
  localparam logic [9:0] WORD_HELD = 10'h003;
  localparam logic [9:0] WORD_PROUTE = 10'h004;
  localparam logic [9:0] WORD_WRONG_WAY = 10'h00C;
  localparam logic [9:0] WORD_FRAME_DROP = 10'h00D;
  localparam logic [9:0] WORD_TXD_SRC = 10'h010;
  localparam logic [9:0] WORD_TXD_DST = 10'h011;
  localparam logic [9:0] WORD_TXD_PUSH = 10'h012;
  localparam logic [9:0] WORD_TX_STATUS = 10'h013;
  localparam logic [9:0] WORD_RING_BASE = 10'h014;
  localparam logic [9:0] WORD_RING_SIZE = 10'h015;
  localparam logic [9:0] WORD_RING_PTR = 10'h016;
  localparam logic [9:0] WORD_RX_STATUS = 10'h018;
  localparam logic [9:0] WORD_RX_POP = 10'h019;
  localparam logic [9:0] WORD_RX_LEVEL = 10'h01A;

  logic [9:0]  word;
  logic [4:0]  route_select;
  logic        select_ctrl;
  logic        select_node;
  logic        select_wrong_way;
  logic        select_frame_drop;
  logic        select_txd_src;
  logic        select_txd_dst;
  logic        select_txd_push;
  logic        select_ring_base;
  logic        select_ring_size;
  logic        select_rx_pop;
  logic        select_rx_level;

  logic [11:3] ring_blocks;
  logic [15:0] wrong_way_count;
  logic [15:0] frame_drop_count;
  logic [10:0] txd_src;
  logic [10:0] txd_dst_addr;
  logic [1:0]  txd_dst_x;
  logic [1:0]  txd_dst_y;

  logic [2:0]  new_port;
  logic [4:0]  new_port_onehot;
  logic [4:0]  off_mesh;
  logic [4:0]  claimed;
  logic        route_conflict;
  logic        route_refused;
  logic [11:0] new_length;
  logic        push_refused;
  logic [11:0] new_size;
  logic        size_refused;

  logic [31:0] read_value;
  logic [31:0] route_value;
  logic        mapped;
  logic        read_only;
  logic        write_only;
  logic        write_refused;
  logic        write_ok;
  logic        push_ok;
  logic        push_clk;

  // decode
  assign word = acc_addr[11:2];

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      route_select[i] = word == WORD_PROUTE + 10'(i);
    end
  end

  assign select_ctrl = word == WORD_CTRL;
  assign select_node = word == WORD_NODE;
  assign select_wrong_way = word == WORD_WRONG_WAY;
  assign select_frame_drop = word == WORD_FRAME_DROP;
  assign select_txd_src = word == WORD_TXD_SRC;
  assign select_txd_dst = word == WORD_TXD_DST;
  assign select_txd_push = word == WORD_TXD_PUSH;
  assign select_ring_base = word == WORD_RING_BASE;
  assign select_ring_size = word == WORD_RING_SIZE;
  assign select_rx_pop = word == WORD_RX_POP;
  assign select_rx_level = word == WORD_RX_LEVEL;

  // route write rules
  assign new_port = acc_wdata[3:1];
  assign new_port_onehot = 5'b00001 << new_port;

  assign off_mesh[PORT_N] = node_y == 2'd3;
  assign off_mesh[PORT_E] = node_x == 2'd3;
  assign off_mesh[PORT_S] = node_y == 2'd0;
  assign off_mesh[PORT_W] = node_x == 2'd0;
  assign off_mesh[PORT_LOCAL] = 1'b0;

  always_comb begin
    claimed = '0;
    for (int j = 0; j < NUM_PORTS; j++) begin
      if (!route_select[j] && route_enable[j]) begin
        claimed = claimed | (5'b00001 << route_port[j]);
      end
      if (!route_select[j] && latched[j]) begin
        claimed = claimed | (5'b00001 << latched_port[j]);
      end
    end
  end

  // An out-of-range port leaves the one-hot vector empty, so it is caught
  // by its own term.
  assign route_conflict = |(new_port_onehot & (route_select | off_mesh | claimed));
  assign route_refused = acc_wdata[0] & ((new_port > 3'(PORT_LOCAL)) | route_conflict);

  // descriptor and ring rules
  assign new_length = acc_wdata[11:0];
  assign push_refused = (desc_level >= 3'(DESC_QUEUE_DEPTH)) | (new_length == 12'd0) | (new_length > 12'(MAX_BLOCK_WORDS));

  assign new_size = acc_wdata[11:0];
  assign size_refused = (new_size == 12'd0) | (new_size[2:0] != 3'd0) | (new_size > 12'(MAX_BLOCK_WORDS));

  // read data and access rules
  always_comb begin
    route_value = '0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      if (route_select[i]) begin
        route_value = {20'd0, latched_port[i] & {3{latched[i]}}, latched[i], 4'd0, route_port[i], route_enable[i]};
      end
    end
  end

  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    read_only = 1'b0;
    write_only = 1'b0;
    write_refused = 1'b0;
    case (word)
      WORD_ID: begin
        read_value = ID_VALUE;
        read_only = 1'b1;
      end
      WORD_CTRL: begin
        read_value = {31'd0, router_enable};
        write_refused = router_enable & ~acc_wdata[0];
      end
      WORD_NODE: begin
        read_value = {28'd0, node_y, node_x};
        write_refused = router_enable | (|route_enable);
      end
      WORD_HELD: begin
        read_value = {27'd0, held_outputs};
        read_only = 1'b1;
      end
      WORD_PROUTE, WORD_PROUTE + 10'd1, WORD_PROUTE + 10'd2, WORD_PROUTE + 10'd3, WORD_PROUTE + 10'd4: begin
        read_value = route_value;
        write_refused = route_refused;
      end
      WORD_WRONG_WAY: begin
        read_value = {16'd0, wrong_way_count};
      end
      WORD_FRAME_DROP: begin
        read_value = {16'd0, frame_drop_count};
      end
      WORD_TXD_SRC: begin
        read_value = {21'd0, txd_src};
      end
      WORD_TXD_DST: begin
        read_value = {16'd0, txd_dst_y, txd_dst_x, 1'b0, txd_dst_addr};
      end
      WORD_TXD_PUSH: begin
        write_only = 1'b1;
        write_refused = push_refused;
      end
      WORD_TX_STATUS: begin
        read_value = {23'd0, tx_busy, 5'd0, desc_level};
        read_only = 1'b1;
      end
      WORD_RING_BASE: begin
        read_value = {21'd0, ring_base};
        write_refused = ring_window;
      end
      WORD_RING_SIZE: begin
        read_value = {20'd0, ring_size};
        write_refused = size_refused | ring_window;
      end
      WORD_RING_PTR: begin
        read_value = {21'd0, ring_pointer};
        read_only = 1'b1;
      end
      WORD_RX_STATUS: begin
        read_value = {status_record[31:1] & {31{status_valid}}, status_valid};
        read_only = 1'b1;
      end
      WORD_RX_POP: begin
        write_only = 1'b1;
        write_refused = ~status_valid;
      end
      WORD_RX_LEVEL: begin
        read_value = {23'd0, status_overflow, 5'd0, status_level};
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  assign acc_rdata = read_value;
  assign acc_error = ~mapped | (acc_write ? (read_only | write_refused) : write_only);
  assign write_ok = acc_valid & acc_write & ~acc_error;
  assign push_ok = write_ok & select_txd_push;

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      router_enable <= 1'b0;
      node_x <= '0;
      node_y <= '0;
      route_enable <= '0;
      route_port <= '0;
      txd_src <= '0;
      txd_dst_addr <= '0;
      txd_dst_x <= '0;
      txd_dst_y <= '0;
      ring_base <= '0;
      ring_blocks <= 9'(MAX_BLOCK_WORDS / 8);
    end else if (write_ok) begin
      if (select_ctrl && acc_wdata[0]) begin
        router_enable <= 1'b1;
      end
      if (select_node) begin
        node_x <= acc_wdata[1:0];
        node_y <= acc_wdata[3:2];
      end
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (route_select[i]) begin
          route_enable[i] <= acc_wdata[0];
          route_port[i] <= new_port;
        end
      end
      if (select_txd_src) begin
        txd_src <= acc_wdata[10:0];
      end
      if (select_txd_dst) begin
        txd_dst_addr <= acc_wdata[10:0];
        txd_dst_x <= acc_wdata[13:12];
        txd_dst_y <= acc_wdata[15:14];
      end
      if (select_ring_base) begin
        ring_base <= acc_wdata[10:0];
      end
      if (select_ring_size) begin
        ring_blocks <= new_size[11:3];
      end
    end
  end

  // command pulses
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      desc_push <= 1'b0;
      ring_restart <= 1'b0;
      status_pop <= 1'b0;
      status_overflow_clear <= 1'b0;
    end else begin
      desc_push <= push_ok;
      ring_restart <= write_ok & (select_ring_base | select_ring_size);
      status_pop <= write_ok & select_rx_pop;
      status_overflow_clear <= write_ok & select_rx_level & acc_wdata[8];
    end
  end

  // descriptor fields
  clock_gate u_push_gate (
    .clk        (clk),
    .enable     (push_ok),
    .test_enable(scan_en),
    .gated_clk  (push_clk)
  );

  always_ff @(posedge push_clk) begin
    desc_length <= new_length;
    desc_class <= acc_wdata[16];
    desc_tag <= acc_wdata[24:20];
  end

  assign ring_size = {ring_blocks, 3'd0};

  assign desc_src = txd_src;
  assign desc_dst_addr = txd_dst_addr;
  assign desc_dst_x = txd_dst_x;
  assign desc_dst_y = txd_dst_y;

  // drop counters
  // A write clears the count, but an event in the same cycle is still counted
  // so that none is lost.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      wrong_way_count <= '0;
    end else if (write_ok && select_wrong_way) begin
      wrong_way_count <= {15'd0, wrong_way_drop};
    end else if (wrong_way_drop && wrong_way_count != 16'hFFFF) begin
      wrong_way_count <= wrong_way_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      frame_drop_count <= '0;
    end else if (write_ok && select_frame_drop) begin
      frame_drop_count <= {15'd0, frame_drop};
    end else if (frame_drop && frame_drop_count != 16'hFFFF) begin
      frame_drop_count <= frame_drop_count + 16'd1;
    end
  end

endmodule
