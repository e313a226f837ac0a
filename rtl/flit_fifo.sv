module flit_fifo #(
  parameter int DEPTH = 12,
  parameter int WIDTH = 72
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int ENTRIES = DEPTH - 1;
  localparam int POINTER_WIDTH = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH);
  localparam int GATES = (WIDTH + 19) / 20;
  localparam int SLICE = (WIDTH + GATES - 1) / GATES;

  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [COUNT_WIDTH-1:0]   stored;
  logic [ENTRIES-1:0][WIDTH-1:0] storage;
  logic                     stored_any;
  logic [WIDTH-1:0]         oldest;
  logic                     to_head;
  logic                     load_head;
  logic                     store;
  logic                     unstore;

  assign stored_any = stored != '0;

  // a push bypasses the storage when the head register is free after this cycle
  assign to_head = !head_valid || (pop && !stored_any);
  assign store = push && !to_head;
  assign unstore = pop && stored_any;
  assign load_head = pop || (push && !head_valid);

  always_comb begin
    oldest = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (read_pointer == POINTER_WIDTH'(entry)) begin
        oldest = oldest | storage[entry];
      end
    end
  end

  // head register
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head_valid <= 1'b0;
    end else if (load_head) begin
      head_valid <= push || stored_any;
    end
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      head_data <= stored_any ? oldest : push_data;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      stored <= '0;
    end else begin
      if (unstore) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (store) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (store && !unstore) begin
        stored <= stored + 1'b1;
      end else if (unstore && !store) begin
        stored <= stored - 1'b1;
      end
    end
  end

  // storage entries
  // every push writes the entry at the write pointer, also when the flit goes to the
  // head register instead, so that the gate enables do not wait for the late pop
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic write;

    assign write = push && (write_pointer == POINTER_WIDTH'(entry));

    for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
      localparam int LOW = gate * SLICE;
      localparam int HIGH = (LOW + SLICE > WIDTH) ? WIDTH - 1 : LOW + SLICE - 1;

      logic             gated_clk;
      logic [HIGH:LOW]  bits;

      clock_gate u_gate (
        .clk        (clk),
        .enable     (write || !rst_sync_n),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        bits <= push_data[HIGH:LOW];
      end

      assign storage[entry][HIGH:LOW] = bits;
    end
  end

  no_push_when_full: assert property (
    @(posedge clk) disable iff (rst_sync_n !== 1'b1)
    !(push && head_valid && stored == COUNT_WIDTH'(ENTRIES))
  );

  no_pop_when_empty: assert property (
    @(posedge clk) disable iff (rst_sync_n !== 1'b1)
    !pop || head_valid
  );

endmodule
