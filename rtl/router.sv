module router
  import dmr_pkg::*;
#(
  parameter int WH_DEPTH = 12
) (
  input  logic                                 clk,
  input  logic                                 rst_sync_n,
  input  logic                                 rst_gate_n,
  input  logic                                 scan_en,

  input  logic                                 enable,
  input  logic [1:0]                           node_x,
  input  logic [1:0]                           node_y,
  input  logic [NUM_PORTS-1:0]                 route_enable,
  input  logic [NUM_PORTS-1:0][2:0]            route_port,

  output logic [NUM_PORTS-1:0]                 held_outputs,
  output logic [NUM_PORTS-1:0]                 latched,
  output logic [NUM_PORTS-1:0][2:0]            latched_port,
  output logic                                 wrong_way_drop,
  output logic                                 frame_drop,

  input  logic [NUM_PORTS-1:0]                 in_valid,
  input  logic [NUM_PORTS-1:0][DATA_WIDTH-1:0] in_data,
  input  logic [NUM_PORTS-1:0][SIDE_WIDTH-1:0] in_side,
  output logic [NUM_PORTS-1:0][1:0]            in_credit,

  output logic [NUM_PORTS-1:0]                 out_valid,
  output logic [NUM_PORTS-1:0][DATA_WIDTH-1:0] out_data,
  output logic [NUM_PORTS-1:0][SIDE_WIDTH-1:0] out_side,
  input  logic [NUM_PORTS-1:0][1:0]            out_credit
);

  // indexed [input][output] on the input side, [output][input] on the output side
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  worm_request;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  pers_request;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  worm_grant;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  pers_grant;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  worm_request_at;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  pers_request_at;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  worm_granted;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  pers_granted;
  logic [NUM_PORTS-1:0][FLIT_WIDTH-1:0] flit;
  logic [NUM_PORTS-1:0]                 pers_credit_available;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  latched_onehot;

  logic [NUM_PORTS-1:0] worm_drop_request;
  logic [NUM_PORTS-1:0] pers_drop_request;
  logic [NUM_PORTS-1:0] worm_drop_grant;
  logic [NUM_PORTS-1:0] pers_drop_grant;

  for (genvar input_port = 0; input_port < NUM_PORTS; input_port++) begin : g_row
    for (genvar output_port = 0; output_port < NUM_PORTS; output_port++) begin : g_column
      assign worm_request_at[output_port][input_port] = worm_request[input_port][output_port];
      assign pers_request_at[output_port][input_port] = pers_request[input_port][output_port];
      assign worm_granted[input_port][output_port] = worm_grant[output_port][input_port];
      assign pers_granted[input_port][output_port] = pers_grant[output_port][input_port];
    end
  end

  // input units
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_input
    router_input #(
      .WH_DEPTH(WH_DEPTH),
      .PORT    (port)
    ) u_input (
      .clk                  (clk),
      .rst_sync_n           (rst_sync_n),
      .rst_gate_n           (rst_gate_n),
      .scan_en              (scan_en),
      .enable               (enable),
      .node_x               (node_x),
      .node_y               (node_y),
      .route_enable         (route_enable[port]),
      .route_port           (route_port[port]),
      .in_valid             (in_valid[port]),
      .in_data              (in_data[port]),
      .in_side              (in_side[port]),
      .in_credit            (in_credit[port]),
      .pers_credit_available(pers_credit_available),
      .worm_request         (worm_request[port]),
      .pers_request         (pers_request[port]),
      .flit                 (flit[port]),
      .worm_grant           (|worm_granted[port]),
      .pers_grant           (|pers_granted[port]),
      .worm_drop_request    (worm_drop_request[port]),
      .pers_drop_request    (pers_drop_request[port]),
      .worm_drop_grant      (worm_drop_grant[port]),
      .pers_drop_grant      (pers_drop_grant[port]),
      .latched              (latched[port]),
      .latched_onehot       (latched_onehot[port])
    );
  end

  // output units, the local one facing the receive buffers
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_output
    router_output #(
      .WORM_DEPTH((port == PORT_LOCAL) ? RX_BUFFER_DEPTH : WH_DEPTH),
      .PERS_DEPTH((port == PORT_LOCAL) ? RX_BUFFER_DEPTH : PERSISTENT_DEPTH),
      .PORT      (port)
    ) u_output (
      .clk                  (clk),
      .rst_sync_n           (rst_sync_n),
      .enable               (enable),
      .worm_request         (worm_request_at[port]),
      .pers_request         (pers_request_at[port]),
      .flit                 (flit),
      .worm_grant           (worm_grant[port]),
      .pers_grant           (pers_grant[port]),
      .pers_credit_available(pers_credit_available[port]),
      .out_valid            (out_valid[port]),
      .out_data             (out_data[port]),
      .out_side             (out_side[port]),
      .out_credit           (out_credit[port])
    );
  end

  // discards start on one input a cycle, so every one is counted
  router_arbiter #(
    .WIDTH(NUM_PORTS)
  ) u_worm_drop_arbiter (
    .clk       (clk),
    .rst_sync_n(rst_sync_n),
    .request   (worm_drop_request),
    .advance   (1'b1),
    .grant     (worm_drop_grant)
  );

  router_arbiter #(
    .WIDTH(NUM_PORTS)
  ) u_pers_drop_arbiter (
    .clk       (clk),
    .rst_sync_n(rst_sync_n),
    .request   (pers_drop_request),
    .advance   (1'b1),
    .grant     (pers_drop_grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      wrong_way_drop <= 1'b0;
      frame_drop <= 1'b0;
    end else begin
      wrong_way_drop <= worm_drop_grant != '0;
      frame_drop <= pers_drop_grant != '0;
    end
  end

  // status for the register file
  always_comb begin
    held_outputs = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      held_outputs = held_outputs | latched_onehot[port];
      latched_port[port] = '0;
      for (int target = 0; target < NUM_PORTS; target++) begin
        if (latched_onehot[port][target]) begin
          latched_port[port] = 3'(target);
        end
      end
    end
  end

endmodule
