module proc_port
  import dmr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic                  rst_gate_n,

  input  logic                  req_valid,
  input  logic                  req_write,
  input  logic [ADDR_WIDTH-1:0] req_addr,
  input  logic [DATA_WIDTH-1:0] req_wdata,
  output logic                  req_ready,
  output logic                  rsp_valid,
  output logic [DATA_WIDTH-1:0] rsp_rdata,

  output logic                  bank_valid,
  output logic                  bank_write,
  output logic [NUM_BANKS-1:0]  bank_select,
  output logic [ROW_WIDTH-1:0]  bank_row,
  output logic [DATA_WIDTH-1:0] bank_wdata,
  input  logic                  bank_grant,
  input  logic                  bank_rsp_valid,
  input  logic [DATA_WIDTH-1:0] bank_rsp_data
);

  typedef struct packed {
    logic                  write;
    logic [NUM_BANKS-1:0]  bank;
    logic [ROW_WIDTH-1:0]  row;
    logic [DATA_WIDTH-1:0] wdata;
  } entry_t;

  localparam int BANK_BITS = $clog2(NUM_BANKS);

  entry_t incoming;
  entry_t head;
  entry_t tail;
  logic head_valid;
  logic tail_valid;
  logic ready;
  logic accept;
  logic pop;
  logic head_load;
  logic tail_valid_next;

  // bank decode at capture
  always_comb begin
    incoming.write = req_write;
    incoming.bank = NUM_BANKS'(1) << req_addr[BANK_BITS-1:0];
    incoming.row = req_addr[ADDR_WIDTH-1:BANK_BITS];
    incoming.wdata = req_wdata;
  end

  assign req_ready = ready & rst_gate_n;
  assign accept = req_valid & req_ready;
  assign pop = head_valid & bank_grant;

  // two-entry queue, head presented to the banks
  assign head_load = ~head_valid | pop;
  assign tail_valid_next = ~pop & (tail_valid | (accept & head_valid));

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= tail_valid | accept;
      end
      tail_valid <= tail_valid_next;
      ready <= ~tail_valid_next;
    end
  end

  // the tail loads whenever it is empty, so its enable stays off the grant path
  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= tail_valid ? tail : incoming;
    end
    if (!tail_valid) begin
      tail <= incoming;
    end
  end

  assign bank_valid = head_valid;
  assign bank_write = head.write;
  assign bank_select = head.bank;
  assign bank_row = head.row;
  assign bank_wdata = head.wdata;

  // in-order responses
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= bank_rsp_valid;
    end
  end

  // loaded every cycle, reads zero between responses
  always_ff @(posedge clk) begin
    rsp_rdata <= bank_rsp_data;
  end

endmodule
