`timescale 1ns/1ps

module xcheck_tb;

  localparam int RESET_PCLK_CYCLES = 6;
  localparam int CHECK_PCLK_CYCLES = 300;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  always #0.5 clk = ~clk;
  always #5 pclk = ~pclk;

  // resets start unknown and fall just after time zero
  logic rst_n;
  logic presetn;

  // quiet inputs
  logic        proc_n_req_valid = 1'b0;
  logic        proc_e_req_valid = 1'b0;
  logic        proc_s_req_valid = 1'b0;
  logic        proc_w_req_valid = 1'b0;
  logic        mesh_n_in_valid = 1'b0;
  logic        mesh_e_in_valid = 1'b0;
  logic        mesh_s_in_valid = 1'b0;
  logic        mesh_w_in_valid = 1'b0;
  logic [1:0]  mesh_n_out_credit = '0;
  logic [1:0]  mesh_e_out_credit = '0;
  logic [1:0]  mesh_s_out_credit = '0;
  logic [1:0]  mesh_w_out_credit = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;

  logic        proc_n_req_ready;
  logic        proc_e_req_ready;
  logic        proc_s_req_ready;
  logic        proc_w_req_ready;
  logic        proc_n_rsp_valid;
  logic        proc_e_rsp_valid;
  logic        proc_s_rsp_valid;
  logic        proc_w_rsp_valid;
  logic [63:0] proc_n_rsp_rdata;
  logic [63:0] proc_e_rsp_rdata;
  logic [63:0] proc_s_rsp_rdata;
  logic [63:0] proc_w_rsp_rdata;
  logic [1:0]  mesh_n_in_credit;
  logic [1:0]  mesh_e_in_credit;
  logic [1:0]  mesh_s_in_credit;
  logic [1:0]  mesh_w_in_credit;
  logic        mesh_n_out_valid;
  logic        mesh_e_out_valid;
  logic        mesh_s_out_valid;
  logic        mesh_w_out_valid;
  logic [63:0] mesh_n_out_data;
  logic [63:0] mesh_e_out_data;
  logic [63:0] mesh_s_out_data;
  logic [63:0] mesh_w_out_data;
  logic [7:0]  mesh_n_out_side;
  logic [7:0]  mesh_e_out_side;
  logic [7:0]  mesh_s_out_side;
  logic [7:0]  mesh_w_out_side;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  dmr_node dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .proc_n_req_valid  (proc_n_req_valid),
    .proc_n_req_write  (1'b0),
    .proc_n_req_addr   ('0),
    .proc_n_req_wdata  ('0),
    .proc_n_req_ready  (proc_n_req_ready),
    .proc_n_rsp_valid  (proc_n_rsp_valid),
    .proc_n_rsp_rdata  (proc_n_rsp_rdata),
    .proc_e_req_valid  (proc_e_req_valid),
    .proc_e_req_write  (1'b0),
    .proc_e_req_addr   ('0),
    .proc_e_req_wdata  ('0),
    .proc_e_req_ready  (proc_e_req_ready),
    .proc_e_rsp_valid  (proc_e_rsp_valid),
    .proc_e_rsp_rdata  (proc_e_rsp_rdata),
    .proc_s_req_valid  (proc_s_req_valid),
    .proc_s_req_write  (1'b0),
    .proc_s_req_addr   ('0),
    .proc_s_req_wdata  ('0),
    .proc_s_req_ready  (proc_s_req_ready),
    .proc_s_rsp_valid  (proc_s_rsp_valid),
    .proc_s_rsp_rdata  (proc_s_rsp_rdata),
    .proc_w_req_valid  (proc_w_req_valid),
    .proc_w_req_write  (1'b0),
    .proc_w_req_addr   ('0),
    .proc_w_req_wdata  ('0),
    .proc_w_req_ready  (proc_w_req_ready),
    .proc_w_rsp_valid  (proc_w_rsp_valid),
    .proc_w_rsp_rdata  (proc_w_rsp_rdata),
    .mesh_n_in_valid   (mesh_n_in_valid),
    .mesh_n_in_data    ('0),
    .mesh_n_in_side    ('0),
    .mesh_n_in_credit  (mesh_n_in_credit),
    .mesh_n_out_valid  (mesh_n_out_valid),
    .mesh_n_out_data   (mesh_n_out_data),
    .mesh_n_out_side   (mesh_n_out_side),
    .mesh_n_out_credit (mesh_n_out_credit),
    .mesh_e_in_valid   (mesh_e_in_valid),
    .mesh_e_in_data    ('0),
    .mesh_e_in_side    ('0),
    .mesh_e_in_credit  (mesh_e_in_credit),
    .mesh_e_out_valid  (mesh_e_out_valid),
    .mesh_e_out_data   (mesh_e_out_data),
    .mesh_e_out_side   (mesh_e_out_side),
    .mesh_e_out_credit (mesh_e_out_credit),
    .mesh_s_in_valid   (mesh_s_in_valid),
    .mesh_s_in_data    ('0),
    .mesh_s_in_side    ('0),
    .mesh_s_in_credit  (mesh_s_in_credit),
    .mesh_s_out_valid  (mesh_s_out_valid),
    .mesh_s_out_data   (mesh_s_out_data),
    .mesh_s_out_side   (mesh_s_out_side),
    .mesh_s_out_credit (mesh_s_out_credit),
    .mesh_w_in_valid   (mesh_w_in_valid),
    .mesh_w_in_data    ('0),
    .mesh_w_in_side    ('0),
    .mesh_w_in_credit  (mesh_w_in_credit),
    .mesh_w_out_valid  (mesh_w_out_valid),
    .mesh_w_out_data   (mesh_w_out_data),
    .mesh_w_out_side   (mesh_w_out_side),
    .mesh_w_out_credit (mesh_w_out_credit),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (1'b0),
    .apb_paddr         ('0),
    .apb_pwdata        ('0),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          ()
  );

  bit checking;
  int samples;
  int unknowns;
  int unknown_at_start;

  function automatic void check(input string name, input logic [63:0] value, input logic valid = 1'b1);
    if (valid === 1'b1 && $isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $error("%s is %h at %0t", name, value, $time);
      end
    end
  endfunction

  function automatic int control_unknowns();
    logic [17:0] control;
    control = {proc_n_req_ready, proc_e_req_ready, proc_s_req_ready, proc_w_req_ready,
               proc_n_rsp_valid, proc_e_rsp_valid, proc_s_rsp_valid, proc_w_rsp_valid,
               |mesh_n_in_credit, |mesh_e_in_credit, |mesh_s_in_credit, |mesh_w_in_credit,
               mesh_n_out_valid, mesh_e_out_valid, mesh_s_out_valid, mesh_w_out_valid,
               apb_pready, apb_pslverr};
    control_unknowns = 0;
    foreach (control[index]) begin
      control_unknowns += $isunknown(control[index]);
    end
  endfunction

  task automatic check_outputs();
    samples++;
    check("proc_n_req_ready", proc_n_req_ready);
    check("proc_e_req_ready", proc_e_req_ready);
    check("proc_s_req_ready", proc_s_req_ready);
    check("proc_w_req_ready", proc_w_req_ready);
    check("proc_n_rsp_valid", proc_n_rsp_valid);
    check("proc_e_rsp_valid", proc_e_rsp_valid);
    check("proc_s_rsp_valid", proc_s_rsp_valid);
    check("proc_w_rsp_valid", proc_w_rsp_valid);
    check("mesh_n_in_credit", mesh_n_in_credit);
    check("mesh_e_in_credit", mesh_e_in_credit);
    check("mesh_s_in_credit", mesh_s_in_credit);
    check("mesh_w_in_credit", mesh_w_in_credit);
    check("mesh_n_out_valid", mesh_n_out_valid);
    check("mesh_e_out_valid", mesh_e_out_valid);
    check("mesh_s_out_valid", mesh_s_out_valid);
    check("mesh_w_out_valid", mesh_w_out_valid);
    check("apb_pready", apb_pready);
    check("apb_pslverr", apb_pslverr);

    // data only while valid
    check("proc_n_rsp_rdata", proc_n_rsp_rdata, proc_n_rsp_valid);
    check("proc_e_rsp_rdata", proc_e_rsp_rdata, proc_e_rsp_valid);
    check("proc_s_rsp_rdata", proc_s_rsp_rdata, proc_s_rsp_valid);
    check("proc_w_rsp_rdata", proc_w_rsp_rdata, proc_w_rsp_valid);
    check("mesh_n_out_data", mesh_n_out_data, mesh_n_out_valid);
    check("mesh_e_out_data", mesh_e_out_data, mesh_e_out_valid);
    check("mesh_s_out_data", mesh_s_out_data, mesh_s_out_valid);
    check("mesh_w_out_data", mesh_w_out_data, mesh_w_out_valid);
    check("mesh_n_out_side", mesh_n_out_side, mesh_n_out_valid);
    check("mesh_e_out_side", mesh_e_out_side, mesh_e_out_valid);
    check("mesh_s_out_side", mesh_s_out_side, mesh_s_out_valid);
    check("mesh_w_out_side", mesh_w_out_side, mesh_w_out_valid);
    check("apb_prdata", apb_prdata, apb_pready);
  endtask

  // outputs are read on falling edges, once the rising edge has settled
  always @(negedge clk) begin
    if (checking) begin
      check_outputs();
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      check_outputs();
    end
  end

  // A start with no unknown output would mean the simulation is not in
  // four states, and the check would prove nothing.
  initial begin
    #0.05;
    unknown_at_start = control_unknowns();
  end

  initial begin
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    repeat (CHECK_PCLK_CYCLES) @(posedge pclk);
    checking = 1'b0;

    if (unknowns == 0 && samples > 0 && unknown_at_start > 0) begin
      $display("XCHECK PASS %0d samples, %0d of 18 control outputs unknown before reset",
               samples, unknown_at_start);
    end else begin
      $error("XCHECK FAIL %0d unknown outputs in %0d samples, %0d of 18 unknown before reset",
             unknowns, samples, unknown_at_start);
    end
    $finish;
  end

  initial begin
    #100000;
    $error("XCHECK FAIL watchdog");
    $finish;
  end

endmodule
