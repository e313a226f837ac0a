module dma_status_queue
  import dmr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_sync_n,
  input  logic                 scan_en,

  input  logic                 push,
  input  logic                 push_class,
  input  logic [1:0]           push_src_x,
  input  logic [1:0]           push_src_y,
  input  logic [TAG_WIDTH-1:0] push_tag,
  input  logic [11:0]          push_length,
  input  logic                 push_error,

  input  logic                 pop,
  output logic                 status_valid,
  output logic [31:0]          status_record,
  output logic [2:0]           level,
  output logic                 overflow,
  input  logic                 overflow_clear
);

  localparam int RECORD_WIDTH = 1 + 4 + TAG_WIDTH + 12 + 1;

  logic [RECORD_WIDTH-1:0] record_in;
  logic [RECORD_WIDTH-1:0] record_out;
  logic                    full;
  logic                    drop;
  logic                    keep;

  assign full = (level == 3'(STATUS_QUEUE_DEPTH));

  // fields from bit 1 upwards in RX_STATUS order
  assign record_in = {push_error, push_length, push_tag, push_src_y, push_src_x, push_class};

  dma_fifo #(
    .WIDTH(RECORD_WIDTH),
    .DEPTH(STATUS_QUEUE_DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .push      (keep),
    .push_data (record_in),
    .pop       (pop),
    .head_valid(status_valid),
    .head_data (record_out),
    .level     (level)
  );

  // fields read as 0 while the queue is empty
  assign status_record = {8'd0, record_out & {RECORD_WIDTH{status_valid}}, status_valid};

  // a push beside a pop of the full queue is kept
  assign keep = push & (~full | pop);
  assign drop = push & ~keep;

  // sticky overflow
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      overflow <= 1'b0;
    end else if (drop) begin
      overflow <= 1'b1;
    end else if (overflow_clear) begin
      overflow <= 1'b0;
    end
  end

endmodule
