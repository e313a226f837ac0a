`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CLK_CHAINS = 7;
  localparam int MARGIN = 256;
  localparam int MAX_CYCLES = 8192;

  // pclk runs at a period unlike that of clk, so a chain that mixes the two
  // clocks loses its pattern
  logic clk = 1'b0;
  logic pclk = 1'b0;
  always #5 clk = ~clk;
  always #6 pclk = ~pclk;

  logic       scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  int expected_length [CHAINS];
  bit expected_invert [CHAINS];
  int shift_cycles;
  bit pattern [CHAINS][MAX_CYCLES];
  logic captured [CHAINS][MAX_CYCLES];
  int srams_expected;
  int srams_seen;
  int sram_checks;
  int sram_faults;
  int failures;

  dmr_node dut (
    .clk               (clk),
    .rst_n             (1'b0),
    .pclk              (pclk),
    .presetn           (1'b0),
    .proc_n_req_valid  (1'b0),
    .proc_n_req_write  (1'b0),
    .proc_n_req_addr   ('0),
    .proc_n_req_wdata  ('0),
    .proc_n_req_ready  (),
    .proc_n_rsp_valid  (),
    .proc_n_rsp_rdata  (),
    .proc_e_req_valid  (1'b0),
    .proc_e_req_write  (1'b0),
    .proc_e_req_addr   ('0),
    .proc_e_req_wdata  ('0),
    .proc_e_req_ready  (),
    .proc_e_rsp_valid  (),
    .proc_e_rsp_rdata  (),
    .proc_s_req_valid  (1'b0),
    .proc_s_req_write  (1'b0),
    .proc_s_req_addr   ('0),
    .proc_s_req_wdata  ('0),
    .proc_s_req_ready  (),
    .proc_s_rsp_valid  (),
    .proc_s_rsp_rdata  (),
    .proc_w_req_valid  (1'b0),
    .proc_w_req_write  (1'b0),
    .proc_w_req_addr   ('0),
    .proc_w_req_wdata  ('0),
    .proc_w_req_ready  (),
    .proc_w_rsp_valid  (),
    .proc_w_rsp_rdata  (),
    .mesh_n_in_valid   (1'b0),
    .mesh_n_in_data    ('0),
    .mesh_n_in_side    ('0),
    .mesh_n_in_credit  (),
    .mesh_n_out_valid  (),
    .mesh_n_out_data   (),
    .mesh_n_out_side   (),
    .mesh_n_out_credit ('0),
    .mesh_e_in_valid   (1'b0),
    .mesh_e_in_data    ('0),
    .mesh_e_in_side    ('0),
    .mesh_e_in_credit  (),
    .mesh_e_out_valid  (),
    .mesh_e_out_data   (),
    .mesh_e_out_side   (),
    .mesh_e_out_credit ('0),
    .mesh_s_in_valid   (1'b0),
    .mesh_s_in_data    ('0),
    .mesh_s_in_side    ('0),
    .mesh_s_in_credit  (),
    .mesh_s_out_valid  (),
    .mesh_s_out_data   (),
    .mesh_s_out_side   (),
    .mesh_s_out_credit ('0),
    .mesh_w_in_valid   (1'b0),
    .mesh_w_in_data    ('0),
    .mesh_w_in_side    ('0),
    .mesh_w_in_credit  (),
    .mesh_w_out_valid  (),
    .mesh_w_out_data   (),
    .mesh_w_out_side   (),
    .mesh_w_out_credit ('0),
    .apb_psel          (1'b0),
    .apb_penable       (1'b0),
    .apb_pwrite        (1'b0),
    .apb_paddr         ('0),
    .apb_pwdata        ('0),
    .apb_prdata        (),
    .apb_pready        (),
    .apb_pslverr       (),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // chain lengths and polarities
  initial begin
    int longest;
    int seed;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int invert;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert)) begin
        $error("no length or polarity given for chain %0d", chain);
        $finish;
      end
      expected_invert[chain] = invert != 0;
      longest = expected_length[chain] > longest ? expected_length[chain] : longest;
    end
    shift_cycles = longest + MARGIN;
    if (shift_cycles >= MAX_CYCLES) begin
      $error("chains of %0d flops are longer than the bench allows", longest);
      $finish;
    end

    if (!$value$plusargs("srams=%d", srams_expected)) begin
      $error("no SRAM count given");
      $finish;
    end

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < shift_cycles; cycle++) begin
        pattern[chain][cycle] = $urandom_range(1);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
  end

  // shift on each clock
  // Inputs change and outputs are sampled on the falling edge, so a sample
  // holds the chain as it stands after the rising edge of the same cycle.
  task automatic shift(input int first, input int last, input bit use_pclk);
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      if (use_pclk) begin
        @(negedge pclk);
      end else begin
        @(negedge clk);
      end
      for (int chain = first; chain <= last; chain++) begin
        captured[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle + 1];
      end
    end
  endtask

  // clk edges in shift
  always @(posedge clk) begin
    if (scan_en) begin
      sram_checks++;
    end
  end

  function automatic int measured_length(input int chain, input bit invert);
    for (int delay = 0; delay < shift_cycles - MARGIN / 2; delay++) begin
      bit match = 1'b1;
      for (int cycle = delay; cycle < shift_cycles && match; cycle++) begin
        match = captured[chain][cycle] === (pattern[chain][cycle - delay] ^ invert);
      end
      if (match) begin
        return delay + 1;
      end
    end
    return 0;
  endfunction

  initial begin
    #1;
    fork
      shift(0, CLK_CHAINS - 1, 1'b0);
      shift(CLK_CHAINS, CHAINS - 1, 1'b1);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int same = measured_length(chain, expected_invert[chain]);
      automatic int opposite = measured_length(chain, !expected_invert[chain]);
      automatic string clock = chain < CLK_CHAINS ? "clk" : "pclk";
      if (same == expected_length[chain] && opposite == 0) begin
        $display("chain %0d %s: length %0d, %s, pass", chain, clock, same,
                 expected_invert[chain] ? "inverting" : "non-inverting");
      end else begin
        failures++;
        $display("chain %0d %s: expected length %0d %s, measured %0d as expected, %0d inverted from expected, FAIL",
                 chain, clock, expected_length[chain], expected_invert[chain] ? "inverting" : "non-inverting",
                 same, opposite);
      end
    end

    $display("sram enables: %0d of %0d SRAMs watched, %0d clk edges, %0d enables not low",
             srams_seen, srams_expected, sram_checks, sram_faults);
    if (srams_seen != srams_expected || sram_faults != 0 || sram_checks < shift_cycles) begin
      failures++;
    end
    if (failures == 0) begin
      $display("SCAN PASS %0d cycles", shift_cycles);
    end else begin
      $error("SCAN FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule

module sram_shift_monitor (
  input logic clk,
  input logic ce_in
);

  initial begin
    scan_shift_tb.srams_seen++;
  end

  always @(posedge clk) begin
    if (scan_shift_tb.scan_en && ce_in !== 1'b0) begin
      scan_shift_tb.sram_faults++;
      $error("%m: chip enable %b in shift", ce_in);
    end
  end

endmodule

bind fakeram_256x64 sram_shift_monitor u_shift_monitor (.clk(clk), .ce_in(ce_in));
