module dmr_node
  import dmr_pkg::*;
#(
  parameter int WH_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // processor ports
  input  logic        proc_n_req_valid,
  input  logic        proc_n_req_write,
  input  logic [10:0] proc_n_req_addr,
  input  logic [63:0] proc_n_req_wdata,
  output logic        proc_n_req_ready,
  output logic        proc_n_rsp_valid,
  output logic [63:0] proc_n_rsp_rdata,

  input  logic        proc_e_req_valid,
  input  logic        proc_e_req_write,
  input  logic [10:0] proc_e_req_addr,
  input  logic [63:0] proc_e_req_wdata,
  output logic        proc_e_req_ready,
  output logic        proc_e_rsp_valid,
  output logic [63:0] proc_e_rsp_rdata,

  input  logic        proc_s_req_valid,
  input  logic        proc_s_req_write,
  input  logic [10:0] proc_s_req_addr,
  input  logic [63:0] proc_s_req_wdata,
  output logic        proc_s_req_ready,
  output logic        proc_s_rsp_valid,
  output logic [63:0] proc_s_rsp_rdata,

  input  logic        proc_w_req_valid,
  input  logic        proc_w_req_write,
  input  logic [10:0] proc_w_req_addr,
  input  logic [63:0] proc_w_req_wdata,
  output logic        proc_w_req_ready,
  output logic        proc_w_rsp_valid,
  output logic [63:0] proc_w_rsp_rdata,

  // mesh links
  input  logic        mesh_n_in_valid,
  input  logic [63:0] mesh_n_in_data,
  input  logic [7:0]  mesh_n_in_side,
  output logic [1:0]  mesh_n_in_credit,
  output logic        mesh_n_out_valid,
  output logic [63:0] mesh_n_out_data,
  output logic [7:0]  mesh_n_out_side,
  input  logic [1:0]  mesh_n_out_credit,

  input  logic        mesh_e_in_valid,
  input  logic [63:0] mesh_e_in_data,
  input  logic [7:0]  mesh_e_in_side,
  output logic [1:0]  mesh_e_in_credit,
  output logic        mesh_e_out_valid,
  output logic [63:0] mesh_e_out_data,
  output logic [7:0]  mesh_e_out_side,
  input  logic [1:0]  mesh_e_out_credit,

  input  logic        mesh_s_in_valid,
  input  logic [63:0] mesh_s_in_data,
  input  logic [7:0]  mesh_s_in_side,
  output logic [1:0]  mesh_s_in_credit,
  output logic        mesh_s_out_valid,
  output logic [63:0] mesh_s_out_data,
  output logic [7:0]  mesh_s_out_side,
  input  logic [1:0]  mesh_s_out_credit,

  input  logic        mesh_w_in_valid,
  input  logic [63:0] mesh_w_in_data,
  input  logic [7:0]  mesh_w_in_side,
  output logic [1:0]  mesh_w_in_credit,
  output logic        mesh_w_out_valid,
  output logic [63:0] mesh_w_out_data,
  output logic [7:0]  mesh_w_out_side,
  input  logic [1:0]  mesh_w_out_credit,

  // apb
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // scan
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic clk_rst_gate_n;
  logic clk_rst_sync_n;
  logic pclk_rst_gate_n;
  logic pclk_rst_sync_n;

  reset_sync u_clk_reset (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .rst_gate_n (clk_rst_gate_n),
    .rst_sync_n (clk_rst_sync_n)
  );

  reset_sync u_pclk_reset (
    .clk        (pclk),
    .rst_in_n   (presetn),
    .rst_gate_n (pclk_rst_gate_n),
    .rst_sync_n (pclk_rst_sync_n)
  );

  // bank requesters
  logic [NUM_REQUESTERS-1:0]                 bank_req_valid;
  logic [NUM_REQUESTERS-1:0]                 bank_req_write;
  logic [NUM_REQUESTERS-1:0][NUM_BANKS-1:0]  bank_req_bank;
  logic [NUM_REQUESTERS-1:0][ROW_WIDTH-1:0]  bank_req_row;
  logic [NUM_REQUESTERS-1:0][DATA_WIDTH-1:0] bank_req_wdata;
  logic [NUM_REQUESTERS-1:0]                 bank_req_grant;
  logic [NUM_READERS-1:0]                    bank_rsp_valid;
  logic [NUM_READERS-1:0][DATA_WIDTH-1:0]    bank_rsp_data;

  // processor ports
  proc_port u_port_n (
    .clk           (clk),
    .rst_sync_n    (clk_rst_sync_n),
    .rst_gate_n    (clk_rst_gate_n),
    .req_valid     (proc_n_req_valid),
    .req_write     (proc_n_req_write),
    .req_addr      (proc_n_req_addr),
    .req_wdata     (proc_n_req_wdata),
    .req_ready     (proc_n_req_ready),
    .rsp_valid     (proc_n_rsp_valid),
    .rsp_rdata     (proc_n_rsp_rdata),
    .bank_valid    (bank_req_valid[0]),
    .bank_write    (bank_req_write[0]),
    .bank_select   (bank_req_bank[0]),
    .bank_row      (bank_req_row[0]),
    .bank_wdata    (bank_req_wdata[0]),
    .bank_grant    (bank_req_grant[0]),
    .bank_rsp_valid(bank_rsp_valid[0]),
    .bank_rsp_data (bank_rsp_data[0])
  );

  proc_port u_port_e (
    .clk           (clk),
    .rst_sync_n    (clk_rst_sync_n),
    .rst_gate_n    (clk_rst_gate_n),
    .req_valid     (proc_e_req_valid),
    .req_write     (proc_e_req_write),
    .req_addr      (proc_e_req_addr),
    .req_wdata     (proc_e_req_wdata),
    .req_ready     (proc_e_req_ready),
    .rsp_valid     (proc_e_rsp_valid),
    .rsp_rdata     (proc_e_rsp_rdata),
    .bank_valid    (bank_req_valid[1]),
    .bank_write    (bank_req_write[1]),
    .bank_select   (bank_req_bank[1]),
    .bank_row      (bank_req_row[1]),
    .bank_wdata    (bank_req_wdata[1]),
    .bank_grant    (bank_req_grant[1]),
    .bank_rsp_valid(bank_rsp_valid[1]),
    .bank_rsp_data (bank_rsp_data[1])
  );

  proc_port u_port_s (
    .clk           (clk),
    .rst_sync_n    (clk_rst_sync_n),
    .rst_gate_n    (clk_rst_gate_n),
    .req_valid     (proc_s_req_valid),
    .req_write     (proc_s_req_write),
    .req_addr      (proc_s_req_addr),
    .req_wdata     (proc_s_req_wdata),
    .req_ready     (proc_s_req_ready),
    .rsp_valid     (proc_s_rsp_valid),
    .rsp_rdata     (proc_s_rsp_rdata),
    .bank_valid    (bank_req_valid[2]),
    .bank_write    (bank_req_write[2]),
    .bank_select   (bank_req_bank[2]),
    .bank_row      (bank_req_row[2]),
    .bank_wdata    (bank_req_wdata[2]),
    .bank_grant    (bank_req_grant[2]),
    .bank_rsp_valid(bank_rsp_valid[2]),
    .bank_rsp_data (bank_rsp_data[2])
  );

  proc_port u_port_w (
    .clk           (clk),
    .rst_sync_n    (clk_rst_sync_n),
    .rst_gate_n    (clk_rst_gate_n),
    .req_valid     (proc_w_req_valid),
    .req_write     (proc_w_req_write),
    .req_addr      (proc_w_req_addr),
    .req_wdata     (proc_w_req_wdata),
    .req_ready     (proc_w_req_ready),
    .rsp_valid     (proc_w_rsp_valid),
    .rsp_rdata     (proc_w_rsp_rdata),
    .bank_valid    (bank_req_valid[3]),
    .bank_write    (bank_req_write[3]),
    .bank_select   (bank_req_bank[3]),
    .bank_row      (bank_req_row[3]),
    .bank_wdata    (bank_req_wdata[3]),
    .bank_grant    (bank_req_grant[3]),
    .bank_rsp_valid(bank_rsp_valid[3]),
    .bank_rsp_data (bank_rsp_data[3])
  );

  // banks and crossbar
  bank_xbar u_bank_xbar (
    .clk        (clk),
    .rst_sync_n (clk_rst_sync_n),
    .scan_en    (scan_en),
    .req_valid  (bank_req_valid),
    .req_write  (bank_req_write),
    .req_bank   (bank_req_bank),
    .req_row    (bank_req_row),
    .req_wdata  (bank_req_wdata),
    .req_grant  (bank_req_grant),
    .rsp_valid  (bank_rsp_valid),
    .rsp_data   (bank_rsp_data)
  );

  // register file outputs
  logic                                   router_enable;
  logic [1:0]                             node_x;
  logic [1:0]                             node_y;
  logic [NUM_PORTS-1:0]                   route_enable;
  logic [NUM_PORTS-1:0][2:0]              route_port;
  logic [NUM_PORTS-1:0]                   held_outputs;
  logic [NUM_PORTS-1:0]                   latched;
  logic [NUM_PORTS-1:0][2:0]              latched_port;
  logic                                   wrong_way_drop;
  logic                                   frame_drop;
  logic [10:0]                            ring_base;
  logic [11:0]                            ring_size;
  logic                                   ring_restart;
  logic [10:0]                            ring_pointer;
  logic                                   rx_frame_pending;
  logic                                   route_into_local;
  (* keep *) logic                        ring_window;
  logic                                   desc_push;
  logic                                   desc_class;
  logic [10:0]                            desc_src;
  logic [11:0]                            desc_length;
  logic [1:0]                             desc_dst_x;
  logic [1:0]                             desc_dst_y;
  logic [10:0]                            desc_dst_addr;
  logic [4:0]                             desc_tag;
  logic [2:0]                             desc_level;
  logic                                   tx_busy;
  logic                                   status_valid;
  logic [31:0]                            status_record;
  logic                                   status_pop;
  logic [2:0]                             status_level;
  logic                                   status_overflow;
  logic                                   status_overflow_clear;

  // router links, port 4 is the local port
  logic [NUM_PORTS-1:0]                   link_in_valid;
  logic [NUM_PORTS-1:0][DATA_WIDTH-1:0]   link_in_data;
  logic [NUM_PORTS-1:0][SIDE_WIDTH-1:0]   link_in_side;
  logic [NUM_PORTS-1:0][1:0]              link_in_credit;
  logic [NUM_PORTS-1:0]                   link_out_valid;
  logic [NUM_PORTS-1:0][DATA_WIDTH-1:0]   link_out_data;
  logic [NUM_PORTS-1:0][SIDE_WIDTH-1:0]   link_out_side;
  logic [NUM_PORTS-1:0][1:0]              link_out_credit;

  assign link_in_valid[PORT_N] = mesh_n_in_valid;
  assign link_in_data[PORT_N] = mesh_n_in_data;
  assign link_in_side[PORT_N] = mesh_n_in_side;
  assign mesh_n_in_credit = link_in_credit[PORT_N];
  assign mesh_n_out_valid = link_out_valid[PORT_N];
  assign mesh_n_out_data = link_out_data[PORT_N];
  assign mesh_n_out_side = link_out_side[PORT_N];
  assign link_out_credit[PORT_N] = mesh_n_out_credit;

  assign link_in_valid[PORT_E] = mesh_e_in_valid;
  assign link_in_data[PORT_E] = mesh_e_in_data;
  assign link_in_side[PORT_E] = mesh_e_in_side;
  assign mesh_e_in_credit = link_in_credit[PORT_E];
  assign mesh_e_out_valid = link_out_valid[PORT_E];
  assign mesh_e_out_data = link_out_data[PORT_E];
  assign mesh_e_out_side = link_out_side[PORT_E];
  assign link_out_credit[PORT_E] = mesh_e_out_credit;

  assign link_in_valid[PORT_S] = mesh_s_in_valid;
  assign link_in_data[PORT_S] = mesh_s_in_data;
  assign link_in_side[PORT_S] = mesh_s_in_side;
  assign mesh_s_in_credit = link_in_credit[PORT_S];
  assign mesh_s_out_valid = link_out_valid[PORT_S];
  assign mesh_s_out_data = link_out_data[PORT_S];
  assign mesh_s_out_side = link_out_side[PORT_S];
  assign link_out_credit[PORT_S] = mesh_s_out_credit;

  assign link_in_valid[PORT_W] = mesh_w_in_valid;
  assign link_in_data[PORT_W] = mesh_w_in_data;
  assign link_in_side[PORT_W] = mesh_w_in_side;
  assign mesh_w_in_credit = link_in_credit[PORT_W];
  assign mesh_w_out_valid = link_out_valid[PORT_W];
  assign mesh_w_out_data = link_out_data[PORT_W];
  assign mesh_w_out_side = link_out_side[PORT_W];
  assign link_out_credit[PORT_W] = mesh_w_out_credit;

  // router
  router #(
    .WH_DEPTH (WH_DEPTH)
  ) u_router (
    .clk            (clk),
    .rst_sync_n     (clk_rst_sync_n),
    .rst_gate_n     (clk_rst_gate_n),
    .scan_en        (scan_en),
    .enable         (router_enable),
    .node_x         (node_x),
    .node_y         (node_y),
    .route_enable   (route_enable),
    .route_port     (route_port),
    .held_outputs   (held_outputs),
    .latched        (latched),
    .latched_port   (latched_port),
    .wrong_way_drop (wrong_way_drop),
    .frame_drop     (frame_drop),
    .in_valid       (link_in_valid),
    .in_data        (link_in_data),
    .in_side        (link_in_side),
    .in_credit      (link_in_credit),
    .out_valid      (link_out_valid),
    .out_data       (link_out_data),
    .out_side       (link_out_side),
    .out_credit     (link_out_credit)
  );

  // dma engine
  dma_engine u_dma (
    .clk                   (clk),
    .rst_sync_n            (clk_rst_sync_n),
    .scan_en               (scan_en),
    .router_enable         (router_enable),
    .node_x                (node_x),
    .node_y                (node_y),
    .ring_base             (ring_base),
    .ring_size             (ring_size),
    .ring_restart          (ring_restart),
    .desc_push             (desc_push),
    .desc_class            (desc_class),
    .desc_src              (desc_src),
    .desc_length           (desc_length),
    .desc_dst_x            (desc_dst_x),
    .desc_dst_y            (desc_dst_y),
    .desc_dst_addr         (desc_dst_addr),
    .desc_tag              (desc_tag),
    .desc_level            (desc_level),
    .tx_busy               (tx_busy),
    .status_valid          (status_valid),
    .status_record         (status_record),
    .status_pop            (status_pop),
    .status_level          (status_level),
    .status_overflow       (status_overflow),
    .status_overflow_clear (status_overflow_clear),
    .ring_pointer          (ring_pointer),
    .rx_frame_pending      (rx_frame_pending),
    .rd_valid              (bank_req_valid[REQ_DMA_READ]),
    .rd_bank               (bank_req_bank[REQ_DMA_READ]),
    .rd_row                (bank_req_row[REQ_DMA_READ]),
    .rd_grant              (bank_req_grant[REQ_DMA_READ]),
    .rd_rsp_valid          (bank_rsp_valid[REQ_DMA_READ]),
    .rd_rsp_data           (bank_rsp_data[REQ_DMA_READ]),
    .wr_valid              (bank_req_valid[REQ_DMA_WRITE]),
    .wr_bank               (bank_req_bank[REQ_DMA_WRITE]),
    .wr_row                (bank_req_row[REQ_DMA_WRITE]),
    .wr_data               (bank_req_wdata[REQ_DMA_WRITE]),
    .wr_grant              (bank_req_grant[REQ_DMA_WRITE]),
    .tx_valid              (link_in_valid[PORT_LOCAL]),
    .tx_data               (link_in_data[PORT_LOCAL]),
    .tx_side               (link_in_side[PORT_LOCAL]),
    .tx_credit             (link_in_credit[PORT_LOCAL]),
    .rx_valid              (link_out_valid[PORT_LOCAL]),
    .rx_data               (link_out_data[PORT_LOCAL]),
    .rx_side               (link_out_side[PORT_LOCAL]),
    .rx_credit             (link_out_credit[PORT_LOCAL])
  );

  // the dma read port never writes, the write port always does
  assign bank_req_write[REQ_DMA_READ] = 1'b0;
  assign bank_req_wdata[REQ_DMA_READ] = '0;
  assign bank_req_write[REQ_DMA_WRITE] = 1'b1;

  // apb bridge and register file
  logic        acc_valid;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic        acc_error;

  apb_bridge u_apb_bridge (
    .pclk            (pclk),
    .pclk_rst_gate_n (pclk_rst_gate_n),
    .pclk_rst_sync_n (pclk_rst_sync_n),
    .clk             (clk),
    .clk_rst_gate_n  (clk_rst_gate_n),
    .clk_rst_sync_n  (clk_rst_sync_n),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .acc_valid       (acc_valid),
    .acc_write       (acc_write),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_rdata       (acc_rdata),
    .acc_error       (acc_error)
  );

  // ring register writes are refused while a persistent route into the local port is enabled,
  // and while a frame is still arriving there: the local output is held, the local output
  // register holds a persistent flit, or the receive channel's persistent buffer is not empty
  // Port values above the local port are refused on write, so bit 2 of a route's port marks the
  // local port. The local input cannot route to its own port.
  always_comb begin
    route_into_local = 1'b0;
    for (int i = 0; i < PORT_LOCAL; i++) begin
      route_into_local = route_into_local | (route_enable[i] & route_port[i][2]);
    end
  end

  assign ring_window = route_into_local
                     | held_outputs[PORT_LOCAL]
                     | (link_out_valid[PORT_LOCAL] & link_out_side[PORT_LOCAL][SIDE_PERSISTENT])
                     | rx_frame_pending;

  regfile u_regfile (
    .clk                   (clk),
    .rst_sync_n            (clk_rst_sync_n),
    .scan_en               (scan_en),
    .acc_valid             (acc_valid),
    .acc_write             (acc_write),
    .acc_addr              (acc_addr),
    .acc_wdata             (acc_wdata),
    .acc_rdata             (acc_rdata),
    .acc_error             (acc_error),
    .router_enable         (router_enable),
    .node_x                (node_x),
    .node_y                (node_y),
    .route_enable          (route_enable),
    .route_port            (route_port),
    .held_outputs          (held_outputs),
    .latched               (latched),
    .latched_port          (latched_port),
    .wrong_way_drop        (wrong_way_drop),
    .frame_drop            (frame_drop),
    .ring_base             (ring_base),
    .ring_size             (ring_size),
    .ring_restart          (ring_restart),
    .ring_pointer          (ring_pointer),
    .ring_window           (ring_window),
    .desc_push             (desc_push),
    .desc_class            (desc_class),
    .desc_src              (desc_src),
    .desc_length           (desc_length),
    .desc_dst_x            (desc_dst_x),
    .desc_dst_y            (desc_dst_y),
    .desc_dst_addr         (desc_dst_addr),
    .desc_tag              (desc_tag),
    .desc_level            (desc_level),
    .tx_busy               (tx_busy),
    .status_valid          (status_valid),
    .status_record         (status_record),
    .status_pop            (status_pop),
    .status_level          (status_level),
    .status_overflow       (status_overflow),
    .status_overflow_clear (status_overflow_clear)
  );

  // scan chains are stitched by the flow after placement
  assign scan_out = '0;

endmodule
