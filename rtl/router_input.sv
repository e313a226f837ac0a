module router_input
  import dmr_pkg::*;
#(
  parameter int WH_DEPTH = 12,
  parameter int PORT = 0
) (
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic                  rst_gate_n,
  input  logic                  scan_en,

  input  logic                  enable,
  input  logic [1:0]            node_x,
  input  logic [1:0]            node_y,
  input  logic                  route_enable,
  input  logic [2:0]            route_port,

  input  logic                  in_valid,
  input  logic [DATA_WIDTH-1:0] in_data,
  input  logic [SIDE_WIDTH-1:0] in_side,
  output logic [1:0]            in_credit,

  input  logic [NUM_PORTS-1:0]  pers_credit_available,
  output logic [NUM_PORTS-1:0]  worm_request,
  output logic [NUM_PORTS-1:0]  pers_request,
  output logic [FLIT_WIDTH-1:0] flit,
  input  logic                  worm_grant,
  input  logic                  pers_grant,

  output logic                  worm_drop_request,
  output logic                  pers_drop_request,
  input  logic                  worm_drop_grant,
  input  logic                  pers_drop_grant,

  output logic                  latched,
  output logic [NUM_PORTS-1:0]  latched_onehot
);

  localparam int WORM_WIDTH = NUM_PORTS + FLIT_WIDTH;
  localparam int WORM_OWED_WIDTH = $clog2(WH_DEPTH + 1);
  localparam int PERS_OWED_WIDTH = $clog2(PERSISTENT_DEPTH + 1);
  localparam logic [NUM_PORTS-1:0] OWN = NUM_PORTS'(1) << PORT;

  logic                  persistent;
  logic                  worm_push;
  logic                  pers_push;
  logic [1:0]            dest_x;
  logic [1:0]            dest_y;
  logic [NUM_PORTS-1:0]  head_route;
  logic [NUM_PORTS-1:0]  write_route;
  logic                  write_open;
  logic [NUM_PORTS-1:0]  flit_route;

  logic                  worm_valid;
  logic [WORM_WIDTH-1:0] worm_head;
  logic [NUM_PORTS-1:0]  worm_route;
  logic                  worm_tail;
  logic                  worm_dropping;
  logic                  worm_drop;
  logic                  worm_pop;

  logic                  pers_valid;
  logic [FLIT_WIDTH-1:0] pers_head;
  logic                  pers_tail;
  logic                  pers_dropping;
  logic [NUM_PORTS-1:0]  configured;
  logic [NUM_PORTS-1:0]  pers_target;
  logic                  pers_leave;
  logic                  pers_drop;
  logic                  pers_pop;

  logic [WORM_OWED_WIDTH-1:0] worm_owed;
  logic [PERS_OWED_WIDTH-1:0] pers_owed;
  logic                       worm_credit_next;
  logic                       pers_credit_next;
  logic [1:0]                 credit_reg;

  // write side
  assign persistent = in_side[SIDE_PERSISTENT];
  assign worm_push = in_valid && !persistent;
  assign pers_push = in_valid && persistent;

  // x then y, taken from the first flit of a packet and kept for the rest
  assign dest_x = in_data[HEAD_DST_X_LSB +: 2];
  assign dest_y = in_data[HEAD_DST_Y_LSB +: 2];

  always_comb begin
    head_route = '0;
    if (dest_x > node_x) begin
      head_route[PORT_E] = 1'b1;
    end else if (dest_x < node_x) begin
      head_route[PORT_W] = 1'b1;
    end else if (dest_y > node_y) begin
      head_route[PORT_N] = 1'b1;
    end else if (dest_y < node_y) begin
      head_route[PORT_S] = 1'b1;
    end else begin
      head_route[PORT_LOCAL] = 1'b1;
    end
  end

  assign flit_route = write_open ? write_route : head_route;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_open <= 1'b0;
      write_route <= '0;
    end else if (worm_push) begin
      write_open <= !in_side[SIDE_TAIL];
      write_route <= flit_route;
    end
  end

  // fifos
  flit_fifo #(
    .DEPTH(WH_DEPTH),
    .WIDTH(WORM_WIDTH)
  ) u_worm_fifo (
    .clk       (clk),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .push      (worm_push),
    .push_data ({flit_route, in_side, in_data}),
    .pop       (worm_pop),
    .head_valid(worm_valid),
    .head_data (worm_head)
  );

  flit_fifo #(
    .DEPTH(PERSISTENT_DEPTH),
    .WIDTH(FLIT_WIDTH)
  ) u_pers_fifo (
    .clk       (clk),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .push      (pers_push),
    .push_data ({in_side, in_data}),
    .pop       (pers_pop),
    .head_valid(pers_valid),
    .head_data (pers_head)
  );

  assign worm_route = worm_head[FLIT_WIDTH +: NUM_PORTS];
  assign worm_tail = worm_head[DATA_WIDTH + SIDE_TAIL];
  assign pers_tail = pers_head[DATA_WIDTH + SIDE_TAIL];

  // persistent route, latched at the frame head
  always_comb begin
    configured = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (route_port == 3'(port)) begin
        configured[port] = route_enable;
      end
    end
  end

  assign pers_target = latched ? latched_onehot : configured;
  assign pers_leave = pers_valid && !pers_dropping && |(pers_target & pers_credit_available);
  assign pers_drop_request = pers_valid && !latched && !pers_dropping && !route_enable;
  assign pers_drop = pers_drop_grant || (pers_valid && pers_dropping);
  assign pers_pop = pers_grant || pers_drop;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      latched <= 1'b0;
      latched_onehot <= '0;
      pers_dropping <= 1'b0;
    end else begin
      if (pers_grant) begin
        latched <= !pers_tail;
        latched_onehot <= pers_tail ? '0 : pers_target;
      end
      if (pers_drop) begin
        pers_dropping <= !pers_tail;
      end
    end
  end

  // class select, persistent first
  assign worm_drop_request = worm_valid && !worm_dropping && |(worm_route & OWN);
  assign worm_drop = worm_drop_grant || (worm_valid && worm_dropping);
  assign worm_pop = worm_grant || worm_drop;
  assign worm_request = (worm_valid && !pers_leave && !worm_dropping) ? (worm_route & ~OWN) : '0;
  assign pers_request = pers_leave ? pers_target : '0;
  assign flit = pers_leave ? pers_head : worm_head[FLIT_WIDTH-1:0];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      worm_dropping <= 1'b0;
    end else if (worm_drop) begin
      worm_dropping <= !worm_tail;
    end
  end

  // credit return
  // the owed counters start at the depth, so the first credits go back once the
  // router is enabled, and a dequeued flit returns its credit at the next edge
  assign worm_credit_next = enable && (worm_pop || worm_owed != '0);
  assign pers_credit_next = enable && (pers_pop || pers_owed != '0);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      worm_owed <= WORM_OWED_WIDTH'(WH_DEPTH);
      pers_owed <= PERS_OWED_WIDTH'(PERSISTENT_DEPTH);
      credit_reg <= '0;
    end else begin
      worm_owed <= worm_owed + WORM_OWED_WIDTH'(worm_pop) - WORM_OWED_WIDTH'(worm_credit_next);
      pers_owed <= pers_owed + PERS_OWED_WIDTH'(pers_pop) - PERS_OWED_WIDTH'(pers_credit_next);
      credit_reg <= {pers_credit_next, worm_credit_next};
    end
  end

  assign in_credit = credit_reg & {2{rst_gate_n}};

  dropped_packet_stays_own: assert property (
    @(posedge clk) disable iff (rst_sync_n !== 1'b1)
    !(worm_valid && worm_dropping) || (worm_route & OWN) != '0
  );

  one_grant_per_input: assert property (
    @(posedge clk) disable iff (rst_sync_n !== 1'b1)
    !(worm_grant && pers_grant)
  );

endmodule
