module bank
  import dmr_pkg::*;
#(
  localparam int NUM_WRITERS = NUM_PROC + 1
) (
  input  logic                                        clk,
  input  logic                                        rst_sync_n,
  input  logic                                        scan_en,
  input  logic [NUM_REQUESTERS-1:0]                   request,
  input  logic [NUM_REQUESTERS-1:0][ROW_WIDTH-1:0]    row,
  input  logic [NUM_WRITERS-1:0]                      write,
  input  logic [NUM_WRITERS-1:0][DATA_WIDTH-1:0]      wdata,
  output logic [NUM_REQUESTERS-1:0]                   grant,
  output logic [DATA_WIDTH-1:0]                       read_data
);

  localparam int GATE_WIDTH = 16;
  localparam int NUM_GATES = DATA_WIDTH / GATE_WIDTH;

  logic [NUM_WRITERS-1:0] writer_grant;
  logic chip_enable;
  logic write_enable;
  logic [ROW_WIDTH-1:0] sram_row;
  logic [DATA_WIDTH-1:0] sram_wdata;
  logic [DATA_WIDTH-1:0] sram_rdata;
  logic read_pending;
  logic read_clock_enable;
  logic [NUM_GATES-1:0] read_clock;

  bank_arbiter u_arbiter (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .request    (request),
    .grant      (grant)
  );

  // input select
  assign writer_grant = {grant[REQ_DMA_WRITE], grant[NUM_PROC-1:0]};
  assign chip_enable = |request;
  assign write_enable = |(writer_grant & write);

  always_comb begin
    sram_row = '0;
    for (int i = 0; i < NUM_REQUESTERS; i++) begin
      sram_row |= {ROW_WIDTH{grant[i]}} & row[i];
    end
  end

  always_comb begin
    sram_wdata = '0;
    for (int i = 0; i < NUM_WRITERS; i++) begin
      sram_wdata |= {DATA_WIDTH{writer_grant[i]}} & wdata[i];
    end
  end

  sram_256x64 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (chip_enable),
    .we      (write_enable),
    .addr    (sram_row),
    .wdata   (sram_wdata),
    .rdata   (sram_rdata)
  );

  // read data register
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= chip_enable & ~write_enable;
    end
  end

  assign read_clock_enable = read_pending | ~rst_sync_n;

  for (genvar g = 0; g < NUM_GATES; g++) begin : g_read_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (read_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (read_clock[g])
    );

    logic [GATE_WIDTH-1:0] slice;

    always_ff @(posedge read_clock[g]) begin
      slice <= sram_rdata[g*GATE_WIDTH +: GATE_WIDTH];
    end

    assign read_data[g*GATE_WIDTH +: GATE_WIDTH] = slice;
  end

endmodule
