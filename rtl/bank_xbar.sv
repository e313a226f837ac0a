module bank_xbar
  import dmr_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_sync_n,
  input  logic                                     scan_en,
  input  logic [NUM_REQUESTERS-1:0]                req_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [NUM_REQUESTERS-1:0]                req_write,
  input  logic [NUM_REQUESTERS-1:0][DATA_WIDTH-1:0] req_wdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [NUM_REQUESTERS-1:0][NUM_BANKS-1:0] req_bank,
  input  logic [NUM_REQUESTERS-1:0][ROW_WIDTH-1:0] req_row,
  output logic [NUM_REQUESTERS-1:0]                req_grant,
  output logic [NUM_READERS-1:0]                   rsp_valid,
  output logic [NUM_READERS-1:0][DATA_WIDTH-1:0]   rsp_data
);

  localparam int NUM_WRITERS = NUM_PROC + 1;

  logic [NUM_BANKS-1:0][NUM_REQUESTERS-1:0] bank_request;
  logic [NUM_BANKS-1:0][NUM_REQUESTERS-1:0] bank_grant;
  logic [NUM_BANKS-1:0][DATA_WIDTH-1:0] bank_read_data;
  logic [NUM_WRITERS-1:0] writer_write;
  logic [NUM_WRITERS-1:0][DATA_WIDTH-1:0] writer_wdata;
  logic [NUM_READERS-1:0] read_request;
  logic [NUM_READERS-1:0][NUM_BANKS-1:0] read_bank_next;
  logic [NUM_READERS-1:0][NUM_BANKS-1:0] read_bank_sram;
  logic [NUM_READERS-1:0][NUM_BANKS-1:0] read_bank_data;

  // requester 4 only reads, so its write and wdata inputs are left open
  assign writer_write = {req_write[REQ_DMA_WRITE], req_write[NUM_PROC-1:0]};
  assign writer_wdata = {req_wdata[REQ_DMA_WRITE], req_wdata[NUM_PROC-1:0]};

  // request distribution
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int i = 0; i < NUM_REQUESTERS; i++) begin
        bank_request[b][i] = req_valid[i] & req_bank[i][b];
      end
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    bank u_bank (
      .clk        (clk),
      .rst_sync_n (rst_sync_n),
      .scan_en    (scan_en),
      .request    (bank_request[b]),
      .row        (req_row),
      .write      (writer_write),
      .wdata      (writer_wdata),
      .grant      (bank_grant[b]),
      .read_data  (bank_read_data[b])
    );
  end

  // grants back to the requesters
  always_comb begin
    req_grant = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      req_grant |= bank_grant[b];
    end
  end

  // granted bank of each read, one-hot
  assign read_request = {1'b1, ~req_write[NUM_PROC-1:0]};

  always_comb begin
    for (int i = 0; i < NUM_READERS; i++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        read_bank_next[i][b] = bank_grant[b][i] & read_request[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_bank_sram <= '0;
      read_bank_data <= '0;
    end else begin
      read_bank_sram <= read_bank_next;
      read_bank_data <= read_bank_sram;
    end
  end

  // response select
  always_comb begin
    for (int i = 0; i < NUM_READERS; i++) begin
      rsp_valid[i] = |read_bank_data[i];
      rsp_data[i] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        rsp_data[i] |= {DATA_WIDTH{read_bank_data[i][b]}} & bank_read_data[b];
      end
    end
  end

endmodule
