module dma_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic                         clk,
  input  logic                         rst_sync_n,
  input  logic                         scan_en,
  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  input  logic                         pop,
  output logic                         head_valid,
  output logic [WIDTH-1:0]             head_data,
  output logic [$clog2(DEPTH+1)-1:0]   level
);

  localparam int LEVEL_WIDTH = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]             write_pointer;
  logic [DEPTH-1:0]             read_pointer;
  logic [LEVEL_WIDTH-1:0]       count;
  logic                         read;
  logic [DEPTH-1:0][WIDTH-1:0]  entry;

  assign level = count;
  assign read = pop & head_valid;

  // one-hot pointers and level
  // The caller never pushes into a full queue. The valid flag has a register of its own, since
  // callers use it as a wide select.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      head_valid <= push | (head_valid & ~(read & count == LEVEL_WIDTH'(1)));
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (read) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      count <= count + LEVEL_WIDTH'(push) - LEVEL_WIDTH'(read);
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : slot
    dma_data_reg #(
      .WIDTH(WIDTH)
    ) u_entry (
      .clk       (clk),
      .rst_sync_n(rst_sync_n),
      .scan_en   (scan_en),
      .enable    (push & write_pointer[i]),
      .d         (push_data),
      .q         (entry[i])
    );
  end

  // head select
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (entry[i] & {WIDTH{read_pointer[i]}});
    end
  end

endmodule
