module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_gate_n,
  output logic rst_sync_n
);

  logic meta;
  logic sync;
  logic gate;
  logic logic_reset_n;

  // the only asynchronous flops of the design, kept out of scan chains
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // gate closes one cycle before the logic resets
  always_ff @(posedge clk) begin
    gate <= sync;
    logic_reset_n <= gate;
  end

  assign rst_gate_n = gate;
  assign rst_sync_n = logic_reset_n;

endmodule
