module router_arbiter #(
  parameter int WIDTH = 5
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] masked;

  // requests above the last winner go first, then the rest from the bottom
  assign masked = request & above;
  assign grant = (masked != '0) ? (masked & (~masked + 1'b1)) : (request & (~request + 1'b1));

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      above <= '1;
    end else if (advance && grant != '0) begin
      above <= ~(grant | (grant - 1'b1));
    end
  end

endmodule
