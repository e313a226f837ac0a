module bank_arbiter
  import dmr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_sync_n,
  input  logic [NUM_REQUESTERS-1:0] request,
  output logic [NUM_REQUESTERS-1:0] grant
);

  localparam int RING = NUM_READERS;

  logic [RING-1:0] pointer;
  logic [RING-1:0] ring_request;
  logic [RING-1:0] ring_grant;
  logic [RING-1:0][RING-1:0] path_clear;

  assign ring_request = request[RING-1:0];

  // path_clear[k][i]: nothing requests from k up to i-1, going round the ring
  always_comb begin
    for (int k = 0; k < RING; k++) begin
      for (int i = 0; i < RING; i++) begin
        path_clear[k][i] = 1'b1;
        for (int j = 0; j < RING; j++) begin
          if ((j - k + RING) % RING < (i - k + RING) % RING) begin
            path_clear[k][i] &= ~ring_request[j];
          end
        end
      end
    end
  end

  // round robin from the pointer, flat sum of products
  always_comb begin
    for (int i = 0; i < RING; i++) begin
      ring_grant[i] = 1'b0;
      for (int k = 0; k < RING; k++) begin
        ring_grant[i] |= pointer[k] & path_clear[k][i];
      end
      ring_grant[i] &= ring_request[i];
    end
  end

  // dma write first
  assign grant[REQ_DMA_WRITE] = request[REQ_DMA_WRITE];
  assign grant[RING-1:0] = ring_grant & {RING{~request[REQ_DMA_WRITE]}};

  // pointer moves past the winner
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pointer <= RING'(1);
    end else if (|grant[RING-1:0]) begin
      pointer <= {grant[RING-2:0], grant[RING-1]};
    end
  end

endmodule
