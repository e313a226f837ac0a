module router_output
  import dmr_pkg::*;
#(
  parameter int WORM_DEPTH = 12,
  parameter int PERS_DEPTH = 6,
  parameter int PORT = 0
) (
  input  logic                                 clk,
  input  logic                                 rst_sync_n,
  input  logic                                 enable,

  input  logic [NUM_PORTS-1:0]                 worm_request,
  input  logic [NUM_PORTS-1:0]                 pers_request,
  input  logic [NUM_PORTS-1:0][FLIT_WIDTH-1:0] flit,
  output logic [NUM_PORTS-1:0]                 worm_grant,
  output logic [NUM_PORTS-1:0]                 pers_grant,
  output logic                                 pers_credit_available,

  output logic                                 out_valid,
  output logic [DATA_WIDTH-1:0]                out_data,
  output logic [SIDE_WIDTH-1:0]                out_side,
  input  logic [1:0]                           out_credit
);

  localparam int WORM_COUNT_WIDTH = $clog2(WORM_DEPTH + 1);
  localparam int PERS_COUNT_WIDTH = $clog2(PERS_DEPTH + 1);

  logic [WORM_COUNT_WIDTH-1:0] worm_credit;
  logic [PERS_COUNT_WIDTH-1:0] pers_credit;
  logic [WORM_COUNT_WIDTH-1:0] worm_credit_next;
  logic [PERS_COUNT_WIDTH-1:0] pers_credit_next;
  logic                        worm_credit_any;
  logic                        pers_credit_any;
  logic                        pers_send;
  logic                        worm_send;
  logic                        worm_allowed;
  logic                        locked;
  logic [NUM_PORTS-1:0]        owner;
  logic [NUM_PORTS-1:0]        round_robin;
  logic [FLIT_WIDTH-1:0]       selected;
  logic                        selected_tail;

  // persistent priority
  assign pers_credit_available = enable && pers_credit_any;
  assign pers_grant = pers_request;
  assign pers_send = pers_request != '0;

  // wormhole lock, else round robin among heads
  assign worm_allowed = enable && worm_credit_any && !pers_send;

  router_arbiter #(
    .WIDTH(NUM_PORTS)
  ) u_arbiter (
    .clk       (clk),
    .rst_sync_n(rst_sync_n),
    .request   (worm_request),
    .advance   (worm_allowed && !locked),
    .grant     (round_robin)
  );

  assign worm_grant = !worm_allowed ? '0 : locked ? (worm_request & owner) : round_robin;
  assign worm_send = worm_grant != '0;

  // crossbar
  always_comb begin
    selected = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (worm_grant[port] || pers_grant[port]) begin
        selected = selected | flit[port];
      end
    end
  end

  assign selected_tail = selected[DATA_WIDTH + SIDE_TAIL];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      locked <= 1'b0;
    end else if (worm_send) begin
      locked <= !selected_tail;
    end
  end

  // an input never asks for its own port, so that owner bit is no register
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_owner
    if (port == PORT) begin : g_own
      assign owner[port] = 1'b0;
    end else begin : g_other
      always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
          owner[port] <= 1'b0;
        end else if (worm_send) begin
          owner[port] <= worm_grant[port];
        end
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pers_send || worm_send;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= selected[DATA_WIDTH-1:0];
    out_side <= selected[DATA_WIDTH +: SIDE_WIDTH];
  end

  // credit counters take returned credits at all times
  // a nonzero flag beside each counter keeps its zero test out of the arbitration path
  assign worm_credit_next = worm_credit + WORM_COUNT_WIDTH'(out_credit[0]) - WORM_COUNT_WIDTH'(worm_send);
  assign pers_credit_next = pers_credit + PERS_COUNT_WIDTH'(out_credit[1]) - PERS_COUNT_WIDTH'(pers_send);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      worm_credit <= '0;
      pers_credit <= '0;
      worm_credit_any <= 1'b0;
      pers_credit_any <= 1'b0;
    end else begin
      worm_credit <= worm_credit_next;
      pers_credit <= pers_credit_next;
      worm_credit_any <= worm_credit_next != '0;
      pers_credit_any <= pers_credit_next != '0;
    end
  end

  one_persistent_request: assert property (
    @(posedge clk) disable iff (rst_sync_n !== 1'b1)
    (pers_request & (pers_request - 1'b1)) == '0
  );

  persistent_needs_credit: assert property (
    @(posedge clk) disable iff (rst_sync_n !== 1'b1)
    !pers_send || pers_credit_available
  );

  worm_needs_credit: assert property (
    @(posedge clk) disable iff (rst_sync_n !== 1'b1)
    !worm_send || worm_credit != '0
  );

  worm_credit_in_range: assert property (
    @(posedge clk) disable iff (rst_sync_n !== 1'b1)
    !(worm_credit == WORM_COUNT_WIDTH'(WORM_DEPTH) && out_credit[0] && !worm_send)
  );

  pers_credit_in_range: assert property (
    @(posedge clk) disable iff (rst_sync_n !== 1'b1)
    !(pers_credit == PERS_COUNT_WIDTH'(PERS_DEPTH) && out_credit[1] && !pers_send)
  );

endmodule
