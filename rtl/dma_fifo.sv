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

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int LEVEL_WIDTH = $clog2(DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(DEPTH - 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [LEVEL_WIDTH-1:0]   count;
  logic                     write;
  logic                     read;
  logic                     full;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  assign head_valid = (count != '0);
  assign full = (count == LEVEL_WIDTH'(DEPTH));
  assign level = count;

  // a push into a full queue is taken only when the head leaves in the same cycle
  assign read = pop & head_valid;
  assign write = push & (~full | read);

  // pointers and level
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      count <= count + LEVEL_WIDTH'(write) - LEVEL_WIDTH'(read);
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
      .enable    (write && write_pointer == POINTER_WIDTH'(i)),
      .d         (push_data),
      .q         (entry[i])
    );
  end

  assign head_data = entry[read_pointer];

endmodule
