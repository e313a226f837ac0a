module apb_bridge (
  input  logic        pclk,
  input  logic        pclk_rst_gate_n,
  input  logic        pclk_rst_sync_n,
  input  logic        clk,
  input  logic        clk_rst_gate_n,
  input  logic        clk_rst_sync_n,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        acc_valid,
  output logic        acc_write,
  output logic [11:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata,
  input  logic        acc_error
);

  logic        req_phase;
  logic        pending;
  logic        ready;
  logic        slverr;
  logic [31:0] read_data;
  logic [11:2] hold_addr;
  logic        hold_write;
  logic [15:0] hold_wdata_low;
  logic [15:0] hold_wdata_high;
  logic [2:0]  hold_clk;
  logic        ack_phase_pclk;
  logic        clk_running;
  logic        armed;
  logic        access;
  logic        start;
  logic        refuse;
  logic        finish;

  logic        req_phase_clk;
  logic        pclk_running;
  logic        ack_phase;
  logic        phase_change;
  logic        serve;
  logic [1:0]  held_clk;
  logic [15:0] held_rdata_low;
  logic [15:0] held_rdata_high;
  logic        held_error;

  // crossings
  sync_cell u_ack_sync (
    .clk(pclk),
    .d  (ack_phase),
    .q  (ack_phase_pclk)
  );

  sync_cell u_clk_reset_sync (
    .clk(pclk),
    .d  (clk_rst_sync_n),
    .q  (clk_running)
  );

  sync_cell u_req_sync (
    .clk(clk),
    .d  (req_phase),
    .q  (req_phase_clk)
  );

  sync_cell u_pclk_reset_sync (
    .clk(clk),
    .d  (pclk_rst_sync_n),
    .q  (pclk_running)
  );

  // pclk side
  // A waiting access needs no abort on a clk reset, because the clk side
  // answers every phase that it adopts in reset with an error. After a pclk
  // reset the adopted phase is back before the reset synchronizer releases
  // this side, so a new access never meets a stale acknowledge.
  // An access starts only after a setup phase seen out of reset. One that a
  // master held through a pclk reset is refused at once, so it never runs a
  // second time.
  assign access = apb_psel & apb_penable & ~ready;
  assign start = access & armed & ~pending & clk_running;
  assign refuse = access & ~pending & ~(armed & clk_running);
  assign finish = pending & (ack_phase_pclk == req_phase);

  always_ff @(posedge pclk) begin
    if (!pclk_rst_sync_n) begin
      armed <= 1'b0;
      req_phase <= 1'b0;
      pending <= 1'b0;
      ready <= 1'b0;
      slverr <= 1'b0;
    end else begin
      armed <= (apb_psel & ~apb_penable) | (armed & ~(start | refuse));
      if (start) begin
        req_phase <= ~req_phase;
      end
      pending <= start | (pending & ~finish);
      ready <= refuse | finish;
      slverr <= refuse | (finish & held_error);
    end
  end

  always_ff @(posedge pclk) begin
    if (!pclk_rst_sync_n) begin
      read_data <= '0;
    end else if (refuse | finish) begin
      read_data <= (finish & ~held_error) ? {held_rdata_high, held_rdata_low} : '0;
    end
  end

  assign apb_prdata = read_data;
  assign apb_pready = ready & pclk_rst_gate_n;
  assign apb_pslverr = slverr;

  // request holding registers
  clock_gate u_hold_gate_addr (
    .clk        (pclk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (hold_clk[0])
  );

  clock_gate u_hold_gate_low (
    .clk        (pclk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (hold_clk[1])
  );

  clock_gate u_hold_gate_high (
    .clk        (pclk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (hold_clk[2])
  );

  always_ff @(posedge hold_clk[0]) begin
    hold_addr <= apb_paddr[11:2];
    hold_write <= apb_pwrite;
  end

  always_ff @(posedge hold_clk[1]) begin
    hold_wdata_low <= apb_pwdata[15:0];
  end

  always_ff @(posedge hold_clk[2]) begin
    hold_wdata_high <= apb_pwdata[31:16];
  end

  // clk side
  // While either domain is in reset a new request phase is adopted without an
  // access and answered with an error, so nothing is replayed after the reset.
  assign phase_change = req_phase_clk ^ ack_phase;
  assign serve = clk_rst_gate_n & clk_rst_sync_n & pclk_running;

  always_ff @(posedge clk) begin
    ack_phase <= req_phase_clk;
  end

  assign acc_valid = phase_change & serve;
  assign acc_write = hold_write;
  assign acc_addr = {hold_addr, 2'b00};
  assign acc_wdata = {hold_wdata_high, hold_wdata_low};

  // response holding registers
  clock_gate u_held_gate_low (
    .clk        (clk),
    .enable     (phase_change),
    .test_enable(scan_en),
    .gated_clk  (held_clk[0])
  );

  clock_gate u_held_gate_high (
    .clk        (clk),
    .enable     (phase_change),
    .test_enable(scan_en),
    .gated_clk  (held_clk[1])
  );

  always_ff @(posedge held_clk[0]) begin
    held_rdata_low <= acc_rdata[15:0];
    held_error <= acc_error | ~serve;
  end

  always_ff @(posedge held_clk[1]) begin
    held_rdata_high <= acc_rdata[31:16];
  end

endmodule
