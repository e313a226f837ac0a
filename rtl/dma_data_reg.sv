module dma_data_reg #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int GATE_LIMIT = 20;
  localparam int GROUPS = (WIDTH + GATE_LIMIT - 1) / GATE_LIMIT;
  localparam int GROUP_WIDTH = (WIDTH + GROUPS - 1) / GROUPS;

  logic gate_enable;

  assign gate_enable = enable | ~rst_sync_n;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    localparam int LOW = g * GROUP_WIDTH;
    localparam int HIGH = (LOW + GROUP_WIDTH > WIDTH) ? WIDTH - 1 : LOW + GROUP_WIDTH - 1;

    logic            gated_clk;
    logic [HIGH:LOW] bits;

    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (gate_enable),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bits <= d[HIGH:LOW];
    end

    assign q[HIGH:LOW] = bits;
  end

endmodule
