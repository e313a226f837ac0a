module dmr_node_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dmr_pkg::*;
  import dmr_bench_pkg::*;


  // register map

  // clocks and resets
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk is 10 ns with an offset that keeps its edges off the clk edges
  initial begin
    #3.3;
    forever begin
      pclk = ~pclk;
      #5.0;
    end
  end

  // design
  logic [3:0]       proc_valid;
  logic [3:0]       proc_write;
  logic [3:0][10:0] proc_addr;
  logic [3:0][63:0] proc_wdata;
  wire  [3:0]       proc_ready;
  wire  [3:0]       proc_rsp_valid;
  wire  [3:0][63:0] proc_rsp_rdata;

  logic [3:0]       in_valid;
  logic [3:0][63:0] in_data;
  logic [3:0][7:0]  in_side;
  wire  [3:0][1:0]  in_credit;
  wire  [3:0]       out_valid;
  wire  [3:0][63:0] out_data;
  wire  [3:0][7:0]  out_side;
  logic [3:0][1:0]  out_credit;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  logic       scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  dmr_node dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .proc_n_req_valid (proc_valid[0]),
    .proc_n_req_write (proc_write[0]),
    .proc_n_req_addr  (proc_addr[0]),
    .proc_n_req_wdata (proc_wdata[0]),
    .proc_n_req_ready (proc_ready[0]),
    .proc_n_rsp_valid (proc_rsp_valid[0]),
    .proc_n_rsp_rdata (proc_rsp_rdata[0]),
    .proc_e_req_valid (proc_valid[1]),
    .proc_e_req_write (proc_write[1]),
    .proc_e_req_addr  (proc_addr[1]),
    .proc_e_req_wdata (proc_wdata[1]),
    .proc_e_req_ready (proc_ready[1]),
    .proc_e_rsp_valid (proc_rsp_valid[1]),
    .proc_e_rsp_rdata (proc_rsp_rdata[1]),
    .proc_s_req_valid (proc_valid[2]),
    .proc_s_req_write (proc_write[2]),
    .proc_s_req_addr  (proc_addr[2]),
    .proc_s_req_wdata (proc_wdata[2]),
    .proc_s_req_ready (proc_ready[2]),
    .proc_s_rsp_valid (proc_rsp_valid[2]),
    .proc_s_rsp_rdata (proc_rsp_rdata[2]),
    .proc_w_req_valid (proc_valid[3]),
    .proc_w_req_write (proc_write[3]),
    .proc_w_req_addr  (proc_addr[3]),
    .proc_w_req_wdata (proc_wdata[3]),
    .proc_w_req_ready (proc_ready[3]),
    .proc_w_rsp_valid (proc_rsp_valid[3]),
    .proc_w_rsp_rdata (proc_rsp_rdata[3]),
    .mesh_n_in_valid  (in_valid[0]),
    .mesh_n_in_data   (in_data[0]),
    .mesh_n_in_side   (in_side[0]),
    .mesh_n_in_credit (in_credit[0]),
    .mesh_n_out_valid (out_valid[0]),
    .mesh_n_out_data  (out_data[0]),
    .mesh_n_out_side  (out_side[0]),
    .mesh_n_out_credit(out_credit[0]),
    .mesh_e_in_valid  (in_valid[1]),
    .mesh_e_in_data   (in_data[1]),
    .mesh_e_in_side   (in_side[1]),
    .mesh_e_in_credit (in_credit[1]),
    .mesh_e_out_valid (out_valid[1]),
    .mesh_e_out_data  (out_data[1]),
    .mesh_e_out_side  (out_side[1]),
    .mesh_e_out_credit(out_credit[1]),
    .mesh_s_in_valid  (in_valid[2]),
    .mesh_s_in_data   (in_data[2]),
    .mesh_s_in_side   (in_side[2]),
    .mesh_s_in_credit (in_credit[2]),
    .mesh_s_out_valid (out_valid[2]),
    .mesh_s_out_data  (out_data[2]),
    .mesh_s_out_side  (out_side[2]),
    .mesh_s_out_credit(out_credit[2]),
    .mesh_w_in_valid  (in_valid[3]),
    .mesh_w_in_data   (in_data[3]),
    .mesh_w_in_side   (in_side[3]),
    .mesh_w_in_credit (in_credit[3]),
    .mesh_w_out_valid (out_valid[3]),
    .mesh_w_out_data  (out_data[3]),
    .mesh_w_out_side  (out_side[3]),
    .mesh_w_out_credit(out_credit[3]),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // test selection
  string test_name = "workload";

  // reset tracking
  int clk_reset_edges = 0;
  int clk_release_edges = 100;
  int clk_reset_start = 0;
  int since_accept [4] = '{0, 0, 0, 0};
  bit ready_watch = 1'b0;
  bit rr_watch = 1'b0;
  bit clk_judged = 1'b0;
  bit clk_flush_pending = 1'b0;
  int pclk_reset_edges = 0;
  int pclk_release_edges = 100;
  bit pclk_judged = 1'b0;

  always @(posedge clk) begin
    bench::cycle = bench::cycle + 1;
    if (!rst_n) begin
      if (clk_reset_edges == 0) begin
        clk_reset_start = bench::cycle;
      end
      clk_reset_edges = clk_reset_edges + 1;
      clk_release_edges = 0;
      if (clk_reset_edges == 3) begin
        clk_flush_pending = 1'b1;
      end
      // an unknown start needs one more edge before the synchronizer clears
      if (clk_reset_edges == 4) begin
        clk_judged = 1'b1;
      end
    end else begin
      clk_reset_edges = 0;
      if (clk_release_edges < 1000) begin
        clk_release_edges = clk_release_edges + 1;
      end
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      pclk_reset_edges = pclk_reset_edges + 1;
      pclk_release_edges = 0;
      if (pclk_reset_edges == 4) begin
        pclk_judged = 1'b1;
      end
    end else begin
      pclk_reset_edges = 0;
      if (pclk_release_edges < 1000) begin
        pclk_release_edges = pclk_release_edges + 1;
      end
    end
  end

  // A port is closed from the first edge that sees its reset until the logic behind it runs,
  // at the fifth edge after the release.
  function automatic bit clk_port_closed();
    return (!rst_n && clk_reset_edges >= 1) || (rst_n && clk_release_edges < 5);
  endfunction

  function automatic bit clk_logic_in_reset();
    return (!rst_n && clk_reset_edges >= 3) || (rst_n && clk_release_edges < 5);
  endfunction

  function automatic bit pclk_port_closed();
    return (!presetn && pclk_reset_edges >= 1) || (presetn && pclk_release_edges < 5);
  endfunction

  // memory shadow: state 0 unknown, 1 exact, 2 either value or alt

  // processor ports

  // mesh inputs (the bench is upstream)

  // mesh outputs (the bench is downstream)
  int    last_write_addr [4];
  int    apb_count_since_reset = 0;
  bit    wait_active = 1'b0;
  int    wait_limit;
  string wait_what;

  // clk domain agents
  always @(negedge clk) begin
    bench::negedge_index++;

    if (clk_flush_pending) begin
      clk_flush_pending = 1'b0;
      bench::flush_on_reset(clk_reset_start);
    end

    for (int port = 0; port < 4; port++) begin
      proc_negedge(port);
    end

    for (int port = 0; port < 4; port++) begin
      sink_negedge(port);
    end

    for (int port = 0; port < 4; port++) begin
      upstream_negedge(port);
    end

    if (wait_active) begin
      if (bench::traffic_done()) begin
        wait_active = 1'b0;
      end else if (wait_limit <= 0) begin
        bench::report_leftovers(wait_what);
        wait_active = 1'b0;
      end
      wait_limit--;
    end

    while (bench::recent_writes.size() > 0 && bench::recent_writes[0].accepted + 16 < bench::cycle) begin
      void'(bench::recent_writes.pop_front());
    end
  end

  function automatic void proc_negedge(int port);
    logic ready;
    bit present;
    request_t request;

    // response
    if (clk_judged) begin
      if ($isunknown(proc_rsp_valid[port])) begin
        bench::fail($sformatf("proc %0d: rsp_valid unknown", port));
      end else if (proc_rsp_valid[port]) begin
        if (clk_logic_in_reset()) begin
          bench::fail($sformatf("proc %0d: rsp_valid high while the port is in reset", port));
        end else if (bench::load_queue[port].size() == 0) begin
          bench::fail($sformatf("proc %0d: response with no load outstanding", port));
        end else begin
          load_t load = bench::load_queue[port].pop_front();
          int latency = bench::negedge_index - load.launch + 1;
          int earliest = load.launch + LOAD_LATENCY - 1;
          int wait_cycles;
          if (bench::last_response[port] + 1 > earliest) begin
            earliest = bench::last_response[port] + 1;
          end
          wait_cycles = bench::negedge_index - earliest;
          if (rr_watch) begin
            bench::response_count[port]++;
            if (bench::response_count[port] > 4
                && bench::negedge_index - bench::last_response[port] != 4) begin
              bench::fail($sformatf("proc %0d: responses %0d cycles apart while four ports share a bank",
                                    port, bench::negedge_index - bench::last_response[port]));
            end
          end
          bench::last_response[port] = bench::negedge_index;
          if (wait_cycles < 0) begin
            bench::fail($sformatf("proc %0d: load of 0x%03h answered after %0d cycles, under the %0d-cycle pipeline",
                           port, load.addr, latency, LOAD_LATENCY));
          end
          if (bench::measure_wait && wait_cycles > bench::max_wait) begin
            bench::max_wait = wait_cycles;
          end
          if (load.probe) begin
            if (latency > bench::max_probe_latency) begin
              bench::max_probe_latency = latency;
            end
            if (latency > LOAD_LATENCY) begin
              bench::fail($sformatf("proc %0d: conflict-free load of 0x%03h took %0d cycles", port,
                             load.addr, latency));
            end
          end
          if ($isunknown(proc_rsp_rdata[port]) && load.state != 2'd0) begin
            bench::fail($sformatf("proc %0d: load of 0x%03h returned unknown data",
                                  port, load.addr));
          end else if (load.state == 2'd1 && proc_rsp_rdata[port] !== load.value) begin
            bench::fail($sformatf("proc %0d: load of 0x%03h returned %016h, expected %016h", port,
                           load.addr, proc_rsp_rdata[port], load.value));
          end else if (load.state == 2'd2 && proc_rsp_rdata[port] !== load.value
                       && proc_rsp_rdata[port] !== load.alt) begin
            bench::fail($sformatf("proc %0d: load of 0x%03h returned %016h, expected %016h or %016h",
                           port, load.addr, proc_rsp_rdata[port], load.value, load.alt));
          end
        end
      end
    end

    // request
    ready = proc_ready[port];
    if (clk_judged) begin
      if ($isunknown(ready)) begin
        bench::fail($sformatf("proc %0d: ready unknown", port));
      end else if (ready && clk_port_closed()) begin
        bench::fail($sformatf("proc %0d: ready high while the port is in reset", port));
      end else if (!ready && !clk_port_closed() && since_accept[port] > 12) begin
        bench::fail($sformatf("proc %0d: ready low with nothing accepted for %0d cycles", port,
                              since_accept[port]));
      end
    end
    since_accept[port]++;

    if (ready_watch && ready !== 1'b1 && bench::request_queue[port].size() > 0) begin
      bench::fail($sformatf("proc %0d: ready fell during a conflict-free burst", port));
    end

    present = bench::request_queue[port].size() > 0 && bench::idle_count[port] >= bench::request_queue[port][0].gap;
    if (present) begin
      request = bench::request_queue[port][0];
      proc_valid[port] <= 1'b1;
      proc_write[port] <= request.write;
      proc_addr[port] <= request.addr;
      proc_wdata[port] <= request.write ? request.data : bench::random64();
      if (ready === 1'b1) begin
        since_accept[port] = 0;
        void'(bench::request_queue[port].pop_front());
        bench::idle_count[port] = 0;
        bench::accepted_count[port]++;
        if (request.write) begin
          write_record_t record;
          record.addr = request.addr;
          record.old_value = bench::shadow_value[request.addr];
          record.old_state = bench::shadow_state[request.addr];
          record.accepted = bench::cycle + 1;
          bench::recent_writes.push_back(record);
          if (request.from_shadow) begin
            bench::shadow_write(request.addr, request.data);
          end
        end else begin
          load_t load;
          load.addr = request.addr;
          load.probe = request.probe;
          load.launch = bench::negedge_index;
          load.accepted = bench::cycle + 1;
          if (request.from_shadow) begin
            load.value = bench::shadow_value[request.addr];
            load.alt = bench::shadow_alt[request.addr];
            load.state = bench::shadow_state[request.addr];
          end else begin
            load.value = request.data;
            load.alt = request.data;
            load.state = 2'd1;
          end
          bench::load_queue[port].push_back(load);
          bench::load_count[port]++;
        end
      end
    end else begin
      bench::idle_count[port]++;
      proc_valid[port] <= 1'b0;
      if (bench::proc_junk) begin
        proc_write[port] <= bench::random32() % 2 == 1;
        proc_addr[port] <= 11'(bench::random32());
        proc_wdata[port] <= bench::random64();
      end
    end
  endfunction

  function automatic void sink_negedge(int port);
    logic [1:0] give;

    for (int class_bit = 0; class_bit < 2; class_bit++) begin
      bench::sink_avail[port][class_bit] += int'(bench::credit_given_2[port][class_bit]);
    end
    bench::credit_given_2[port] = bench::credit_given_1[port];

    if (clk_judged) begin
      if ($isunknown(out_valid[port])) begin
        bench::fail($sformatf("mesh out %0d: valid unknown", port));
      end else if (out_valid[port]) begin
        if (clk_logic_in_reset()) begin
          bench::fail($sformatf("mesh out %0d: flit sent while the node is in reset", port));
        end else begin
          bench::receive_flit(port, out_data[port], out_side[port]);
        end
      end
    end

    give = '0;
    for (int class_bit = 0; class_bit < 2; class_bit++) begin
      if (bench::sink_tied[port]) begin
        give[class_bit] = 1'b0;
      end else if (bench::sink_initial[port][class_bit] > 0) begin
        give[class_bit] = 1'b1;
        bench::sink_initial[port][class_bit]--;
      end else if (bench::sink_pending[port][class_bit] > 0 && !bench::sink_hold[port][class_bit]) begin
        give[class_bit] = 1'b1;
        bench::sink_pending[port][class_bit]--;
      end
    end
    out_credit[port] <= give;
    bench::credit_given_1[port] = give;
  endfunction

  function automatic void upstream_negedge(int port);
    int pick;
    logic [1:0] credit;

    for (int class_bit = 0; class_bit < 2; class_bit++) begin
      bench::upstream_credits[port][class_bit] += int'(bench::credit_seen[port][class_bit]);
    end
    credit = in_credit[port];
    bench::credit_seen[port] = '0;
    if (clk_judged) begin
      if ($isunknown(credit)) begin
        bench::fail($sformatf("mesh in %0d: credit unknown", port));
      end else begin
        if (credit != 0 && clk_port_closed()) begin
          bench::fail($sformatf("mesh in %0d: credit returned while the node is in reset", port));
        end else if (credit != 0 && !bench::router_enable_started) begin
          bench::fail($sformatf("mesh in %0d: credit returned before the router was enabled",
                                port));
        end
        bench::credit_seen[port] = credit;
        for (int class_bit = 0; class_bit < 2; class_bit++) begin
          int depth = class_bit ? PE_CREDITS : WH_CREDITS;
          if (bench::upstream_credits[port][class_bit] + int'(credit[class_bit]) > depth) begin
            bench::fail($sformatf("mesh in %0d: class %0d credits exceed the depth of %0d",
                                  port, class_bit,
                           depth));
          end
        end
      end
    end

    pick = -1;
    for (int class_bit = 1; class_bit >= 0; class_bit--) begin
      int queue_index = port * 2 + class_bit;
      if (pick < 0 && bench::input_queue[queue_index].size() > 0) begin
        if (bench::input_idle[queue_index] >= bench::input_queue[queue_index][0].gap
            && bench::upstream_credits[port][class_bit] > 0) begin
          pick = class_bit;
        end
      end
    end

    for (int class_bit = 0; class_bit < 2; class_bit++) begin
      if (class_bit != pick) begin
        bench::input_idle[port * 2 + class_bit]++;
      end
    end

    if (pick >= 0) begin
      flit_t entry = bench::input_queue[port * 2 + pick].pop_front();
      in_valid[port] <= 1'b1;
      in_data[port] <= entry.data;
      in_side[port] <= entry.side;
      bench::upstream_credits[port][pick]--;
      bench::input_idle[port * 2 + pick] = 0;
      bench::input_sent[port][pick]++;
      bench::sent_at[entry.id] = bench::negedge_index;
      if (bench::input_first[port][pick] < 0) begin
        bench::input_first[port][pick] = bench::negedge_index;
      end
      bench::input_last[port][pick] = bench::negedge_index;
    end else begin
      in_valid[port] <= 1'b0;
      in_data[port] <= bench::random64();
      in_side[port] <= 8'(bench::random32());
    end
  endfunction

  // pclk domain checks
  always @(negedge pclk) begin
    if (pclk_judged) begin
      if ($isunknown(apb_pready)) begin
        bench::fail("apb: pready unknown");
      end else if (apb_pready && pclk_port_closed()) begin
        bench::fail("apb: pready high while the pclk domain is in reset");
      end
    end
  end

  // register model

  // apb master: one process performs every access, so the tests only queue and wait
  typedef struct packed {
    logic        write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [1:0]  check;
    logic        expect_error;
  } apb_request_t;

  apb_request_t apb_requests [$];
  int          apb_issued = 0;
  int          apb_served = 0;
  logic [31:0] apb_last_rdata;
  logic        apb_last_error;
  int          apb_last_waits;
  bit          apb_last_done;

  initial begin
    apb_request_t request;
    forever begin
      @(negedge pclk);
      if (apb_requests.size() > 0) begin
        request = apb_requests.pop_front();
        apb_perform(request);
        apb_served++;
      end
    end
  end

  task automatic apb_perform(apb_request_t request);
    int waits = 0;
    apb_last_done = 1'b0;
    apb_last_rdata = 'x;
    apb_last_error = 1'bx;
    if (presetn) begin
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= request.write;
      apb_paddr <= request.addr;
      apb_pwdata <= request.wdata;
      @(negedge pclk);
      apb_penable <= presetn;
      while (presetn) begin
        @(posedge pclk);
        if (apb_pready === 1'b1 && presetn) begin
          apb_last_rdata = apb_prdata;
          apb_last_error = apb_pslverr;
          apb_last_done = 1'b1;
          apb_count_since_reset++;
          break;
        end
        if ($isunknown(apb_pready) && presetn) begin
          bench::fail($sformatf("apb: pready unknown during the access to 0x%03h", request.addr));
        end
        waits++;
        if (waits > 60) begin
          bench::fail($sformatf("apb: access to 0x%03h never completed", request.addr));
          break;
        end
      end
      @(negedge pclk);
    end
    apb_last_waits = waits;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= bench::random32() % 2 == 1;
    apb_paddr <= 12'(bench::random32());
    apb_pwdata <= bench::random32();

    // The request and its acknowledge each cross a two-stage synchronizer, so an access served
    // by the clk side cannot end in fewer than three wait states.
    if (apb_last_done && waits < 3 && rst_n && clk_release_edges >= 200) begin
      bench::fail($sformatf("apb: access to 0x%03h ended after %0d wait states, before its acknowledge could return",
                            request.addr, waits));
    end

    if (apb_last_done && apb_last_error === 1'b1 && apb_last_rdata !== 32'h0) begin
      bench::fail($sformatf("apb: refused access to 0x%03h returned prdata %08h", request.addr,
                            apb_last_rdata));
    end

    if (request.check != 2'd0) begin
      string kind = request.write ? $sformatf("write of %08h to", request.wdata) : "read of";
      if (!apb_last_done) begin
        bench::fail($sformatf("apb: %s 0x%03h abandoned", kind, request.addr));
      end else if (apb_last_error !== request.expect_error) begin
        bench::fail($sformatf("apb: %s 0x%03h gave pslverr %b, expected %b", kind, request.addr,
                       apb_last_error, request.expect_error));
      end else if (request.check == 2'd2
                   && (apb_last_rdata & request.mask) !== (request.expected & request.mask)) begin
        bench::fail($sformatf("apb: read of 0x%03h gave %08h, expected %08h (mask %08h)",
                              request.addr,
                       apb_last_rdata, request.expected, request.mask));
      end
    end
  endtask

  function automatic void apb_post(bit write, logic [11:0] addr, logic [31:0] wdata,
                                   logic [31:0] expected, logic [31:0] mask, int check,
                                   bit expect_error);
    apb_request_t request;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.expected = expected;
    request.mask = mask;
    request.check = 2'(check);
    request.expect_error = expect_error;
    apb_requests.push_back(request);
    apb_issued++;
  endfunction

  task automatic apb_sync();
    while (apb_served != apb_issued) begin
      @(negedge pclk);
    end
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] wdata, bit expect_error);
    apb_post(1'b1, addr, wdata, '0, '0, 1, expect_error);
    apb_sync();
  endtask

  task automatic apb_check(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask,
                           bit expect_error);
    apb_post(1'b0, addr, '0, expected, mask, 2, expect_error);
    apb_sync();
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] rdata, output logic error);
    apb_post(1'b0, addr, '0, '0, '0, 1, 1'b0);
    apb_sync();
    rdata = apb_last_rdata;
    error = apb_last_error;
  endtask

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output int waits,
                            output bit done);
    apb_post(write, addr, wdata, '0, '0, 0, 1'b0);
    apb_sync();
    rdata = apb_last_rdata;
    error = apb_last_error;
    waits = apb_last_waits;
    done = apb_last_done;
  endtask

  // register operations that keep the model in step
  task automatic set_node(logic [1:0] x, logic [1:0] y);
    bit refused = bench::model_enable;
    for (int port = 0; port < 5; port++) begin
      refused |= bench::model_route_enable[port];
    end
    apb_write(REG_NODE, {28'd0, y, x}, refused);
    if (!refused) begin
      bench::model_node_x = x;
      bench::model_node_y = y;
    end
  endtask

  task automatic enable_router();
    bench::router_enable_started = 1'b1;
    apb_write(REG_CTRL, 32'd1, 1'b0);
    bench::model_enable = 1'b1;
  endtask

  task automatic set_route(int in_port, bit enable, int out_port, bit refused_by_hold = 1'b0);
    logic [31:0] value = {28'd0, 3'(out_port), enable};
    bit refused = bench::route_refused(in_port, value) || (enable && refused_by_hold);
    apb_write(REG_PROUTE + 12'(4 * in_port), value, refused);
    if (!refused) begin
      bench::model_route_enable[in_port] = enable;
      bench::model_route_out[in_port] = 3'(out_port);
    end
  endtask

  task automatic set_ring(int base, int size);
    bit closed = bench::route_into_local();
    bit refused = closed || size == 0 || size % 8 != 0 || size > 2048;
    apb_write(REG_RING_BASE, 32'(base), closed);
    if (!closed) begin
      bench::model_ring_base = base;
      bench::model_ring_offset = 0;
    end
    apb_write(REG_RING_SIZE, 32'(size), refused);
    if (!refused) begin
      bench::model_ring_size = size;
    end
  endtask

  // the neighbour on an output leaves reset and returns its depth
  // traffic built from the specification
  task automatic push_descriptor_fields(int src, int length, logic [1:0] dst_x, logic [1:0] dst_y,
                                        int dst_addr);
    apb_write(REG_TXD_SRC, 32'(src), 1'b0);
    apb_write(REG_TXD_DST, {16'd0, dst_y, dst_x, 1'b0, 11'(dst_addr)}, 1'b0);
  endtask

  // expected flits of a block sent by the transmit channel
  task automatic push_descriptor(bit class_bit, int src, int length, logic [1:0] dst_x,
                                 logic [1:0] dst_y, int dst_addr, logic [4:0] tag,
                                 bit expect_error = 1'b0);
    logic [31:0] push = '0;
    push[11:0] = 12'(length);
    push[16] = class_bit;
    push[24:20] = tag;
    if (length > 4095) begin
      push[11:0] = 12'hFFF;
    end
    apb_write(REG_TXD_SRC, 32'(src), 1'b0);
    apb_write(REG_TXD_DST, {16'd0, dst_y, dst_x, 1'b0, 11'(dst_addr)}, 1'b0);

    // the block may start before the write completes, so its flits are expected first
    if (!expect_error) begin
      bench::expect_block(class_bit, src, length, dst_x, dst_y, dst_addr, tag);
    end
    apb_write(REG_TXD_PUSH, push, expect_error);
  endtask

  // processor requests
  // waiting
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // the clk process ends the wait, so the checks stand in one place

  task automatic wait_done(string what, int limit = 4000);
    wait_what = what;
    wait_limit = limit;
    wait_active = 1'b1;
    while (wait_active) begin
      @(negedge clk);
    end
    wait_cycles(12);
  endtask

  // every input has its whole depth back once the node is idle
  task automatic check_credits_home(string what);
    for (int port = 0; port < 4; port++) begin
      if (bench::upstream_credits[port][0] != WH_CREDITS || bench::upstream_credits[port][1] != PE_CREDITS) begin
        bench::fail($sformatf("%s: mesh in %0d holds %0d/%0d credits when idle, expected %0d/%0d",
                              what,
                       port, bench::upstream_credits[port][0], bench::upstream_credits[port][1], WH_CREDITS,
                       PE_CREDITS));
      end
    end
  endtask

  // memory image checked through the processor ports
  task automatic check_memory(int first, int count, string what);
    for (int index = 0; index < count; index++) begin
      int addr = (first + index) % 2048;
      if (bench::shadow_state[addr] != 2'd0) begin
        bench::proc_load(index % 4, addr);
      end
    end
    wait_done(what);
  endtask

  task automatic fill_memory(int first, int count);
    for (int index = 0; index < count; index++) begin
      bench::proc_store(index % 4, (first + index) % 2048, bench::random64());
    end
    wait_done("fill");
  endtask

  // records of different sources may complete in either order, so they are matched as a set
  task automatic check_status(string what);
    logic [31:0] rdata;
    logic error;
    int level = bench::status_queue.size();
    apb_check(REG_RX_LEVEL, {23'd0, bench::model_overflow, 5'd0, 3'(level)}, '1, 1'b0);
    for (int index = 0; index < level; index++) begin
      int found = -1;
      apb_read(REG_RX_STATUS, rdata, error);
      foreach (bench::status_queue[entry]) begin
        logic [31:0] mask = '1;
        if (found < 0 && (rdata & mask) === (bench::status_queue[entry] & mask)) begin
          found = entry;
        end
      end
      if (error !== 1'b0 || found < 0) begin
        string expected = "";
        foreach (bench::status_queue[entry]) begin
          expected = {expected, $sformatf(" %08h", bench::status_queue[entry])};
        end
        bench::fail($sformatf("%s: receive status %08h (pslverr %b) is none of%s",
                              what, rdata, error,
                       expected));
      end else begin
        bench::status_queue.delete(found);
      end
      apb_write(REG_RX_POP, 32'd0, 1'b0);
    end
    bench::status_queue.delete();
    apb_check(REG_RX_STATUS, 32'd0, '1, 1'b0);
    apb_write(REG_RX_POP, 32'd0, 1'b1);
    if (bench::model_overflow) begin
      apb_write(REG_RX_LEVEL, 32'h100, 1'b0);
      bench::model_overflow = 1'b0;
    end
    apb_check(REG_RX_LEVEL, 32'd0, '1, 1'b0);
  endtask

  task automatic check_counters(string what);
    apb_check(REG_WRONG_WAY, bench::counter_reading(bench::model_wrong_way), '1, 1'b0);
    apb_check(REG_FRAME_DROP, bench::counter_reading(bench::model_frame_drop), '1, 1'b0);
    apb_check(REG_RING_PTR, 32'(bench::ring_address()), '1, 1'b0);
  endtask

  // resets
  task automatic assert_clk_reset(real phase_ns);
    @(posedge clk);
    #(phase_ns);
    rst_n = 1'b0;
  endtask

  task automatic release_clk_reset(real phase_ns);
    @(posedge clk);
    #(phase_ns);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  task automatic pulse_pclk_reset(real phase_ns);
    @(posedge pclk);
    #(phase_ns);
    presetn = 1'b0;
    repeat (5) @(posedge pclk);
    #(phase_ns);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
  endtask

  // bring-up used by every test
  task automatic start_node(logic [1:0] x, logic [1:0] y);
    set_node(x, y);
    apb_check(REG_ID, ID_VALUE, '1, 1'b0);
    enable_router();
    for (int port = 0; port < 4; port++) begin
      bench::neighbour_ready(port);
    end
    wait_cycles(WH_CREDITS + 8);
    check_credits_home("bring-up");
  endtask

  // conflict-free loads, one per port on its own bank, then a burst that must never see ready fall
  task automatic probe_loads(int base);
    for (int port = 0; port < 4; port++) begin
      bench::proc_store(port, base + 2 * port, bench::random64());
    end
    wait_done("probe stores");
    for (int port = 0; port < 4; port++) begin
      bench::proc_load(port, base + 2 * port, 0, 1'b1);
    end
    wait_done("probe loads");

    for (int port = 0; port < 4; port++) begin
      for (int row = 0; row < 16; row++) begin
        bench::proc_store(port, base + 2 * port + 8 * row, bench::random64());
      end
      for (int row = 0; row < 16; row++) begin
        bench::proc_load(port, base + 2 * port + 8 * row, 0, 1'b1);
      end
    end
    ready_watch = 1'b1;
    wait_done("conflict-free burst");
    ready_watch = 1'b0;
  endtask

  // traffic helpers
  // sustained workload for the throughput figures and the power activity
  task automatic test_workload();
    int window = 1000;
    int proc_start;
    int read_start;
    int write_start;
    int link_start [4];
    int accesses;
    real link_rate;
    real lowest_link_rate;

    start_node(2'd1, 2'd1);
    probe_loads(1536);

    // persistent crossing, for the route latency
    set_route(PORT_N, 1'b1, PORT_S);
    bench::send_frame(PORT_N, 24, 5'd1);
    wait_done("persistent crossing");
    set_route(PORT_N, 1'b0, 0);

    // transmit source, receive ring and processor areas
    fill_memory(0, 1280);
    fill_memory(1536, 512);
    set_ring(1280, 256);
    set_route(PORT_LOCAL, 1'b1, PORT_E);
    set_route(PORT_W, 1'b1, PORT_LOCAL);

    bench::send_frame(PORT_W, 1400, 5'd7);
    bench::packet_stream(PORT_N, 2'd1, 2'd0, 40, 32, 5'd2);
    bench::packet_stream(PORT_S, 2'd1, 2'd2, 40, 32, 5'd3);
    bench::packet_stream(PORT_E, 2'd0, 2'd1, 40, 32, 5'd4);
    void'(bench::send_packet(PORT_N, 2'd2, 2'd1, 2'd1, 2'd2, 11'h7F0, 32, 5'd5));
    push_descriptor(1'b1, 0, 1280, 2'd0, 2'd0, 0, 5'd9);
    for (int port = 0; port < 4; port++) begin
      bench::proc_traffic(port, 1536 + 128 * port, 128, 1250, 50);
    end

    // measurement window
    wait_cycles(100);
    proc_start = bench::total_accepted();
    read_start = bench::output_count[PORT_E][1];
    write_start = bench::input_sent[PORT_W][1];
    for (int port = 0; port < 4; port++) begin
      link_start[port] = bench::output_total(port);
    end
    $display("FIGURE window_start_ns %0d", int'($realtime));
    wait_cycles(window);
    $display("FIGURE window_end_ns %0d", int'($realtime));
    accesses = bench::total_accepted() - proc_start + bench::output_count[PORT_E][1] - read_start
               + bench::input_sent[PORT_W][1] - write_start;
    lowest_link_rate = 100.0;
    for (int port = 0; port < 4; port++) begin
      link_rate = real'(bench::output_total(port) - link_start[port]) / real'(window);
      $display("link %0d: %0.3f flits per cycle", port, link_rate);
      if (link_rate < lowest_link_rate) begin
        lowest_link_rate = link_rate;
      end
    end
    $display("processor accesses %0d, DMA reads %0d, DMA writes %0d in %0d cycles",
             bench::total_accepted() - proc_start, bench::output_count[PORT_E][1] - read_start,
             bench::input_sent[PORT_W][1] - write_start, window);
    $display("FIGURE bank_accesses_per_cycle %0.3f", real'(accesses) / real'(window));
    $display("FIGURE link_flits_per_cycle %0.3f", lowest_link_rate);

    // everything delivered and written
    wait_done("workload", 3000);
    check_memory(0, 2048, "workload memory");
    check_status("workload");
    check_counters("workload");
    check_credits_home("workload");
  endtask

  // clk reset alone in mid-traffic, at several phases of a cycle and of an APB access

  task automatic test_reset_clk();
    real phases [6] = '{0.05, 0.2, 0.45, 0.5, 0.7, 0.95};
    logic [31:0] rdata;
    logic error;
    int waits;
    bit done;

    start_node(2'd1, 2'd1);
    probe_loads(0);
    fill_memory(0, 512);

    for (int round = 0; round < 6; round++) begin
      set_route(PORT_N, 1'b1, PORT_S);

      // state that the reset must clear
      if (round % 3 == 0) begin
        apb_write(REG_TXD_SRC, 32'h155, 1'b0);
        apb_write(REG_TXD_DST, 32'hA2AA, 1'b0);
        set_ring(1600, 64);
        set_route(PORT_W, 1'b1, PORT_LOCAL);
        bench::send_frame(PORT_W, 5, 5'd1);
        void'(bench::send_packet(PORT_E, 2'd2, 2'd1, 2'd2, 2'd1, 11'h0, 2, 5'd2));
        bench::send_frame(PORT_S, 3, 5'd3);
        wait_done("state before the clk reset");
        check_counters("state before the clk reset");
      end

      // writes and loads in flight on every port, flits on two links
      for (int port = 0; port < 4; port++) begin
        for (int index = 0; index < 40; index++) begin
          int addr = 64 + 64 * port + index % 16;
          if (index % 3 == 2) begin
            bench::proc_load(port, addr);
          end else begin
            bench::proc_store(port, addr, bench::random64());
          end
        end
      end
      bench::packet_stream(PORT_E, 2'd0, 2'd1, 4, 8, 5'd3);
      bench::send_frame(PORT_N, 40, 5'd4);

      // an APB access overlapping the assertion
      apb_post(round % 2 == 0, REG_RING_BASE, 32'h123, '0, '0, 0, 1'b0);
      wait_cycles(12 + 7 * round);
      assert_clk_reset(phases[round]);
      for (int port = 0; port < 4; port++) begin
        last_write_addr[port] = -1;
        foreach (bench::recent_writes[index]) begin
          if ((bench::recent_writes[index].addr - 64) / 64 == port) begin
            last_write_addr[port] = bench::recent_writes[index].addr;
          end
        end
      end
      wait_cycles(4);

      // the next request waits through the reset on each port
      for (int port = 0; port < 4; port++) begin
        int addr = last_write_addr[port] >= 0 ? last_write_addr[port] : 64 + 64 * port;
        bench::request_queue[port].delete();
        bench::proc_store(port, addr, bench::random64());
        bench::proc_load(port, addr);
      end
      for (int index = 0; index < 8; index++) begin
        bench::input_queue[index].delete();
      end
      apb_sync();
      if (!apb_last_done) begin
        bench::fail("apb: access overlapping the clk reset did not complete");
      end

      // every APB access completes at once with PSLVERR during the reset
      repeat (6) @(posedge pclk);
      apb_access(1'b1, REG_NODE, 32'hF, rdata, error, waits, done);
      if (!done || error !== 1'b1 || waits > 1) begin
        bench::fail($sformatf("apb: write during the clk reset gave pslverr %b after %0d wait states",
                       error, waits));
      end
      apb_access(1'b0, REG_ID, 32'h0, rdata, error, waits, done);
      if (!done || error !== 1'b1 || waits > 1) begin
        bench::fail($sformatf("apb: read during the clk reset gave pslverr %b after %0d wait states",
                       error, waits));
      end
      while (clk_reset_edges < 48) begin
        @(negedge clk);
      end
      release_clk_reset(phases[5 - round]);

      // first APB access after the reset: refused or done, never lost halfway
      apb_access(1'b1, REG_NODE, 32'h5, rdata, error, waits, done);
      if (!done || $isunknown(error)) begin
        bench::fail("apb: first access after the clk reset did not complete cleanly");
      end
      apb_check(REG_NODE, error ? 32'h0 : 32'h5, '1, 1'b0);
      apb_check(REG_CTRL, 32'h0, '1, 1'b0);
      apb_check(REG_RING_BASE, 32'h0, '1, 1'b0);
      apb_check(REG_RING_SIZE, 32'd2048, '1, 1'b0);
      for (int port = 0; port < 5; port++) begin
        apb_check(REG_PROUTE + 12'(4 * port), 32'h0, '1, 1'b0);
      end
      apb_check(REG_HELD, 32'h0, '1, 1'b0);
      apb_check(REG_TXD_SRC, 32'h0, '1, 1'b0);
      apb_check(REG_TXD_DST, 32'h0, '1, 1'b0);
      apb_check(REG_TX_STATUS, 32'h0, '1, 1'b0);
      apb_check(REG_RX_STATUS, 32'h0, '1, 1'b0);
      apb_check(REG_RX_LEVEL, 32'h0, '1, 1'b0);
      check_counters("after the clk reset");
      wait_done("first processor access after the clk reset");

      // a link after re-enable carries its first packet at once
      bench::model_node_x = error ? 2'd0 : 2'd1;
      bench::model_node_y = error ? 2'd0 : 2'd1;
      set_node(2'd1, 2'd1);
      void'(bench::send_packet(PORT_N, 2'd1, 2'd0, 2'd1, 2'd2, 11'h40, 4, 5'd6));
      void'(bench::send_packet(PORT_E, 2'd0, 2'd1, 2'd2, 2'd1, 11'h40, 4, 5'd7));
      void'(bench::send_packet(PORT_W, 2'd2, 2'd1, 2'd0, 2'd1, 11'h40, 4, 5'd8));
      enable_router();
      for (int port = 0; port < 4; port++) begin
        bench::neighbour_ready(port);
      end
      wait_done("first mesh packet after the clk reset");
      check_memory(64, 256, "memory after the clk reset");
      check_credits_home("after the clk reset");
    end
  endtask

  // pclk reset alone: traffic goes on, registers keep their contents

  task automatic pclk_reset_pulse(real phase_ns);
    @(posedge pclk);
    #(phase_ns);
    presetn = 1'b0;
    repeat (5) @(posedge pclk);
    #(phase_ns);
    presetn = 1'b1;
    apb_count_since_reset = 0;
  endtask

  task automatic apb_without_setup(logic [11:0] addr, logic [31:0] wdata);
    int edges = 0;
    apb_sync();
    @(negedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b1;
    apb_pwrite <= 1'b1;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    do begin
      @(posedge pclk);
      edges++;
    end while (apb_pready !== 1'b1 && edges < 60);
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b1 || apb_prdata !== 32'h0) begin
      bench::fail($sformatf("apb: write to 0x%03h without a setup phase ended with pready %b, pslverr %b",
                            addr, apb_pready, apb_pslverr));
    end
    @(negedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // the bridge takes a setup phase from the fourth pclk edge after the release
  task automatic wait_bridge_running();
    repeat (5) @(posedge pclk);
  endtask

  // An access held through a pclk reset, with its reset falling before the setup phase or one
  // cycle into the access phase. It must end with PSLVERR once the bridge runs again.
  task automatic apb_held_through_reset(bit write, logic [11:0] addr, logic [31:0] wdata,
                                        bit started, bit discard_in_reset);
    int edges = 0;
    apb_sync();

    // setup and access phases, the reset falling before or after the access starts
    if (!started) begin
      @(posedge pclk);
      #(1.0);
      presetn = 1'b0;
      repeat (3) @(negedge pclk);
    end else begin
      @(negedge pclk);
    end
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(negedge pclk);
    apb_penable <= 1'b1;
    if (started) begin
      repeat (2) @(posedge pclk);
      if (apb_pready === 1'b1) begin
        bench::fail($sformatf("apb: access to 0x%03h ended before its acknowledge returned", addr));
      end
      #(1.0);
      presetn = 1'b0;
    end

    // a discard during the reset, counted after any clearing write that ran before it
    if (discard_in_reset) begin
      void'(bench::send_packet(PORT_E, 2'd2, 2'd1, 2'd2, 2'd1, 11'h0, 2, 5'd20));
    end
    repeat (5) @(posedge pclk);
    #(1.0);
    presetn = 1'b1;
    apb_count_since_reset = 0;

    // still held, so refused once the bridge leaves reset
    while (edges < 12) begin
      @(posedge pclk);
      edges++;
      if (apb_pready === 1'b1) begin
        break;
      end
    end
    if (apb_pready !== 1'b1) begin
      bench::fail($sformatf("apb: access to 0x%03h held through the pclk reset never ended", addr));
    end else if (edges > 6) begin
      bench::fail($sformatf("apb: access to 0x%03h held through the pclk reset ended %0d edges after the release",
                            addr, edges));
    end else if (apb_pslverr !== 1'b1 || apb_prdata !== 32'h0) begin
      bench::fail($sformatf("apb: access to 0x%03h held through the pclk reset ended with pslverr %b, prdata %08h",
                            addr, apb_pslverr, apb_prdata));
    end
    @(negedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  // Accesses held through a pclk reset take effect once if they started before it and not at
  // all otherwise: a push sends its block, a pop removes one record, a clearing write clears once.
  task automatic held_accesses();
    for (int started = 0; started < 2; started++) begin
      push_descriptor_fields(0, 8, 2'd2, 2'd1, 11'h300);
      if (started) begin
        bench::expect_block(1'b0, 0, 8, 2'd2, 2'd1, 11'h300, 5'(21 + started));
      end
      apb_held_through_reset(1'b1, REG_TXD_PUSH, {7'd0, 5'(21 + started), 3'd0, 1'b0, 4'd0, 12'd8},
                             started, 1'b0);
      wait_done("push held through the pclk reset");
      wait_cycles(100);
      apb_check(REG_TX_STATUS, 32'h0, '1, 1'b0);

      void'(bench::send_packet(PORT_N, 2'd1, 2'd1, 2'd1, 2'd2, 11'h1C0, 3, 5'd23));
      void'(bench::send_packet(PORT_N, 2'd1, 2'd1, 2'd1, 2'd2, 11'h1C8, 5, 5'd24));
      wait_done("records before a held pop");
      if (started) begin
        void'(bench::status_queue.pop_front());
      end
      apb_held_through_reset(1'b1, REG_RX_POP, 32'h0, started, 1'b0);
      check_status("pop held through the pclk reset");

      void'(bench::send_packet(PORT_E, 2'd2, 2'd1, 2'd2, 2'd1, 11'h0, 2, 5'd25));
      wait_done("count before a held clear");
      if (started) begin
        bench::model_wrong_way = 0;
      end
      apb_held_through_reset(1'b1, REG_WRONG_WAY, 32'h0, started, 1'b1);
      wait_done("discard during the pclk reset");
      check_counters("clear held through the pclk reset");
    end
    check_memory(11'h1C0, 16, "records before a held pop");
  endtask

  task automatic check_configuration(logic [31:0] ring_base, string what);
    apb_check(REG_CTRL, 32'h1, '1, 1'b0);
    apb_check(REG_NODE, 32'h5, '1, 1'b0);
    apb_check(REG_PROUTE + 12'(4 * PORT_N), {28'd0, 3'(PORT_S), 1'b1}, '1, 1'b0);
    apb_check(REG_RING_SIZE, 32'd512, '1, 1'b0);
    apb_check(REG_RING_BASE, ring_base, '1, 1'b0);
  endtask

  task automatic push_after_count(bit odd, logic [4:0] tag);
    logic [31:0] rdata;
    logic error;
    if ((apb_count_since_reset + 3) % 2 != (odd ? 1 : 0)) begin
      apb_read(REG_TX_STATUS, rdata, error);
    end
    push_descriptor(1'b0, 16, 8, 2'd2, 2'd1, 11'h300, tag);
    if (apb_count_since_reset % 2 != (odd ? 1 : 0)) begin
      bench::fail($sformatf("bench: %0d accesses before the pclk reset", apb_count_since_reset));
    end
  endtask

  task automatic test_reset_pclk();
    real phases [6] = '{0.3, 1.7, 2.5, 4.1, 6.6, 9.2};
    logic [31:0] rdata;
    logic error;
    logic [31:0] previous_base = 32'd512;

    start_node(2'd1, 2'd1);
    probe_loads(0);
    fill_memory(0, 512);
    set_route(PORT_N, 1'b1, PORT_S);
    set_ring(512, 512);

    for (int round = 0; round < 6; round++) begin
      logic [31:0] ring_base = 32'(8 * round + 512);

      // traffic that must run through the reset
      for (int port = 0; port < 4; port++) begin
        bench::proc_traffic(port, 64 + 64 * port, 32, 120, 40, 1);
      end
      bench::packet_stream(PORT_E, 2'd0, 2'd1, 3, 16, 5'd3);
      bench::send_frame(PORT_N, 60, 5'd4, 0);

      // an APB write or read cut by the reset at a different point each round
      apb_post(round % 2 == 0, REG_RING_BASE, 32'h1F8, '0, '0, 0, 1'b0);
      #(phases[round] * 3.0);
      pclk_reset_pulse(phases[round]);
      apb_sync();

      // The first access after the reset has its setup phase inside the bridge's reset, so it is
      // refused and leaves RING_BASE as it was. The cut write may have landed before the reset.
      apb_write(REG_RING_BASE, ring_base, 1'b1);
      apb_read(REG_RING_BASE, rdata, error);
      if (rdata !== previous_base && rdata !== 32'h1F8) begin
        bench::fail($sformatf("RING_BASE reads %08h after a refused write, expected %08h or %08h",
                              rdata, previous_base, 32'h1F8));
      end
      apb_count_since_reset = 0;
      apb_write(REG_RING_BASE, ring_base, 1'b0);
      bench::model_ring_base = int'(ring_base);
      bench::model_ring_offset = 0;
      previous_base = ring_base;
      check_configuration(ring_base, "after the pclk reset");
      wait_done("traffic through the pclk reset");
    end

    held_accesses();

    // a push that ends an odd, then an even, run of accesses is sent once
    push_after_count(1'b1, 5'd11);
    pclk_reset_pulse(0.4);
    wait_bridge_running();
    wait_done("descriptor before the pclk reset");
    apb_check(REG_TX_STATUS, 32'h0, '1, 1'b0);
    push_after_count(1'b0, 5'd12);
    pclk_reset_pulse(2.2);
    wait_bridge_running();
    wait_done("descriptor before the pclk reset");
    apb_check(REG_TX_STATUS, 32'h0, '1, 1'b0);
    wait_cycles(100);
    check_memory(0, 512, "memory after the pclk resets");
    check_counters("after the pclk resets");
    check_credits_home("after the pclk resets");
  endtask

  task automatic wait_output(int port, int class_bit, int count);
    int target = bench::output_count[port][class_bit] + count;
    int waited = 0;
    while (bench::output_count[port][class_bit] < target && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // persistent routes and frames
  task automatic test_persistent();
    start_node(2'd1, 2'd1);
    probe_loads(0);
    fill_memory(0, 128);
    set_ring(1024, 64);

    // a frame cuts into a 32-word packet at the local output
    set_route(PORT_E, 1'b1, PORT_LOCAL);
    void'(bench::send_packet(PORT_N, 2'd1, 2'd1, 2'd1, 2'd2, 11'h100, 32, 5'd1));
    bench::send_frame(PORT_E, 12, 5'd2, 6);
    wait_done("frame inside a packet at the local output");
    check_memory(11'h100, 32, "packet around a frame");
    check_memory(1024, 12, "frame around a packet");
    check_status("frame inside a packet");

    // a class 1 block leaves as a frame on a mesh output
    set_route(PORT_LOCAL, 1'b1, PORT_N);
    push_descriptor(1'b1, 0, 40, 2'd0, 2'd0, 0, 5'd3);
    wait_done("class 1 block");

    // a frame overtakes a packet stalled on credits in the same input
    set_route(PORT_W, 1'b1, PORT_N);
    set_route(PORT_LOCAL, 1'b0, 0);
    bench::hold_output(PORT_E, 0, 1'b1);
    void'(bench::send_packet(PORT_W, 2'd2, 2'd1, 2'd0, 2'd1, 11'h200, 30, 5'd4));
    wait_cycles(40);
    bench::send_frame(PORT_W, 20, 5'd5);
    wait_output(PORT_N, 1, 20);
    if (bench::expected_queue[bench::expected_index(PORT_N, PORT_W, 1)].size() != 0) begin
      bench::fail("frame behind a stalled packet did not pass it");
    end
    if (bench::expected_queue[bench::expected_index(PORT_E, PORT_W, 0)].size() == 0) begin
      bench::fail("stalled packet finished without credits");
    end
    bench::hold_output(PORT_E, 0, 1'b0);
    wait_done("frame past a stalled packet");

    // a route changed mid-frame waits for the tail
    set_route(PORT_W, 1'b0, 0);
    set_route(PORT_N, 1'b1, PORT_S);
    bench::send_frame(PORT_N, 40, 5'd6, 0, 64'd0, 8);
    wait_output(PORT_S, 1, 3);
    set_route(PORT_N, 1'b1, PORT_W);
    apb_check(REG_PROUTE + 12'(4 * PORT_N), {20'd0, 3'(PORT_S), 1'b1, 4'd0, 3'(PORT_W), 1'b1}, '1, 1'b0);
    apb_check(REG_HELD, 32'(1 << PORT_S), '1, 1'b0);
    wait_done("route changed mid-frame");
    apb_check(REG_HELD, 32'h0, '1, 1'b0);
    apb_check(REG_PROUTE + 12'(4 * PORT_N), {28'd0, 3'(PORT_W), 1'b1}, '1, 1'b0);
    bench::send_frame(PORT_N, 10, 5'd7);
    wait_done("frame after the route change");

    // a route disabled mid-frame, then a frame meeting the disabled route
    bench::send_frame(PORT_N, 40, 5'd8, 0, 64'd0, 8);
    wait_output(PORT_W, 1, 3);
    set_route(PORT_N, 1'b0, 0);
    wait_done("route disabled mid-frame");
    bench::send_frame(PORT_N, 10, 5'd9);
    wait_done("frame at a disabled route");
    wait_cycles(20);
    check_credits_home("after a discarded frame");
    set_route(PORT_N, 1'b1, PORT_E);
    bench::send_frame(PORT_N, 8, 5'd10);
    wait_done("frame after a discarded frame");
    check_counters("discarded frame");

    // rerouting another input onto an output that a frame still holds
    bench::send_frame(PORT_N, 40, 5'd11, 0, 64'd0, 8);
    wait_output(PORT_E, 1, 3);
    set_route(PORT_N, 1'b0, 0);
    apb_check(REG_HELD, 32'(1 << PORT_E), '1, 1'b0);
    set_route(PORT_W, 1'b1, PORT_E, 1'b1);
    bench::send_frame(PORT_W, 6, 5'd12);
    wait_done("frame holding its output");
    apb_check(REG_HELD, 32'h0, '1, 1'b0);
    set_route(PORT_W, 1'b1, PORT_E);
    bench::send_frame(PORT_W, 10, 5'd13);
    wait_done("frame on the freed output");

    // a full-rate stream holds off a locked packet, which then completes
    set_route(PORT_W, 1'b0, 0);
    set_route(PORT_N, 1'b1, PORT_E);
    void'(bench::send_packet(PORT_S, 2'd2, 2'd1, 2'd1, 2'd0, 11'h300, 32, 5'd14));
    bench::send_frame(PORT_N, 120, 5'd15, 4);
    wait_done("packet held off by a stream");

    set_route(PORT_N, 1'b0, 0);
    fill_mesh_buffers('{PORT_S, PORT_W, PORT_N, PORT_E}, 5'd16);
    fill_mesh_buffers('{PORT_W, PORT_S, PORT_E, PORT_N}, 5'd20);
    fill_mesh_buffers('{PORT_E, PORT_N, PORT_W, PORT_S}, 5'd4);
    for (int route = 0; route < 4; route++) begin
      fill_local_buffer(route, 5'(24 + route));
    end

    // a frame to the local output holds it between its flits
    for (int port = 0; port < 4; port++) begin
      set_route(port, 1'b1, PORT_LOCAL);
      bench::send_frame(port, 24, 5'(28 + port), 0, 64'd0, 8);
      wait_cycles(20);
      apb_check(REG_HELD, 32'(1 << PORT_LOCAL), '1, 1'b0);
      apb_check(REG_PROUTE + 12'(4 * port),
                {20'd0, 3'(PORT_LOCAL), 1'b1, 4'd0, 3'(PORT_LOCAL), 1'b1}, '1, 1'b0);
      wait_done("frame holding the local output");
      set_route(port, 1'b0, 0);
    end

    check_status("persistent");
    check_counters("persistent");
    check_credits_home("persistent");
  endtask

  // Every mesh input's persistent buffer is filled to its depth behind an output whose neighbour
  // holds back its credits. The frames stay latched until the credits return, then drain in order.
  task automatic fill_mesh_buffers(int routes [4], logic [4:0] tag);
    logic [31:0] held = '0;
    int sent [4];

    for (int port = 0; port < 4; port++) begin
      set_route(port, 1'b1, routes[port]);
      bench::hold_output(routes[port], 1, 1'b1);
      held[routes[port]] = 1'b1;
      sent[port] = bench::output_count[routes[port]][1];
    end
    // the last flit of a first frame waits alone in the head register, then a second frame fills
    // the buffer behind it
    for (int port = 0; port < 4; port++) begin
      bench::send_frame(port, PE_CREDITS + 1, tag + 5'(port));
    end
    wait_cycles(40);
    for (int port = 0; port < 4; port++) begin
      bench::send_frame(port, PE_CREDITS + 2, tag + 5'(port));
    end
    wait_cycles(40);

    for (int port = 0; port < 4; port++) begin
      if (bench::output_count[routes[port]][1] - sent[port] != PE_CREDITS
          || bench::input_queue[2 * port + 1].size() != 3 || bench::upstream_credits[port][1] != 0) begin
        bench::fail($sformatf("mesh in %0d: a frame stalled at output %0d sent %0d flits and left %0d upstream, expected %0d and 3",
                              port, routes[port], bench::output_count[routes[port]][1] - sent[port],
                              bench::input_queue[2 * port + 1].size(), PE_CREDITS));
      end
      apb_check(REG_PROUTE + 12'(4 * port),
                {20'd0, 3'(routes[port]), 1'b1, 4'd0, 3'(routes[port]), 1'b1}, '1, 1'b0);
    end
    apb_check(REG_HELD, held, '1, 1'b0);

    // the held rule, and a route rewritten to its own latched output
    set_route(PORT_E, 1'b0, 0);
    set_route(PORT_LOCAL, 1'b1, routes[PORT_E], 1'b1);
    set_route(PORT_E, 1'b1, routes[PORT_E]);

    for (int port = 0; port < 4; port++) begin
      bench::hold_output(routes[port], 1, 1'b0);
    end
    wait_done("persistent buffers filled to their depth");
    for (int port = 0; port < 4; port++) begin
      set_route(port, 1'b0, 0);
    end
    apb_check(REG_HELD, 32'h0, '1, 1'b0);
  endtask

  // the local input's persistent buffer filled from a class 1 block
  task automatic fill_local_buffer(int route, logic [4:0] tag);
    int sent = bench::output_count[route][1];
    set_route(PORT_LOCAL, 1'b1, route);
    bench::hold_output(route, 1, 1'b1);
    push_descriptor(1'b1, 32, PE_CREDITS + 1, 2'd0, 2'd0, 0, tag);
    wait_cycles(40);
    push_descriptor(1'b1, 64, 3 * PE_CREDITS, 2'd0, 2'd0, 0, tag);
    wait_cycles(40);
    if (bench::output_count[route][1] - sent != PE_CREDITS) begin
      bench::fail($sformatf("a transmit frame stalled at output %0d sent %0d flits, expected %0d", route,
                            bench::output_count[route][1] - sent, PE_CREDITS));
    end
    apb_check(REG_TX_STATUS, 32'h100, '1, 1'b0);
    apb_check(REG_PROUTE + 12'(4 * PORT_LOCAL), {20'd0, 3'(route), 1'b1, 4'd0, 3'(route), 1'b1}, '1, 1'b0);
    apb_check(REG_HELD, 32'(1 << route), '1, 1'b0);
    bench::hold_output(route, 1, 1'b0);
    wait_done("local persistent buffer filled to its depth");
    apb_check(REG_TX_STATUS, 32'h0, '1, 1'b0);
    set_route(PORT_LOCAL, 1'b0, 0);
  endtask

  // transmit and receive channels

  task automatic test_dma();
    logic [31:0] rdata;
    logic error;
    int pushes;
    int flits;
    real rate;

    // a block pushed while the router is disabled and before NODE is written again: its heads
    // carry the coordinates in force when they are sent
    fill_memory(0, 40);
    set_node(2'd2, 2'd3);
    apb_write(REG_TXD_SRC, 32'd0, 1'b0);
    apb_write(REG_TXD_DST, {16'd0, 2'd1, 2'd3, 1'b0, 11'h200}, 1'b0);
    apb_write(REG_TXD_PUSH, {7'd0, 5'd15, 3'd0, 1'b0, 4'd0, 12'd40}, 1'b0);
    wait_cycles(20);
    set_node(2'd1, 2'd1);
    bench::expect_block(1'b0, 0, 40, 2'd3, 2'd1, 11'h200, 5'd15);
    start_node(2'd1, 2'd1);
    wait_done("block pushed before NODE was written");
    apb_check(REG_TX_STATUS, 32'h0, '1, 1'b0);

    probe_loads(256);
    fill_memory(0, 128);
    fill_memory(1984, 64);

    // blocks of 33 and 40 words, the second wrapping its destination
    push_descriptor(1'b0, 0, 33, 2'd2, 2'd1, 11'h400, 5'd1);
    push_descriptor(1'b0, 40, 40, 2'd2, 2'd1, 11'h7F0, 5'd2);
    push_descriptor(1'b0, 2040, 16, 2'd3, 2'd1, 11'h010, 5'd3);
    wait_done("blocks of 33 and 40 words");
    check_memory(0, 128, "transmit sources after reading");
    check_memory(1984, 64, "transmit sources after reading");

    // descriptor pushes that are refused
    push_descriptor(1'b0, 0, 0, 2'd2, 2'd1, 0, 5'd4, 1'b1);
    push_descriptor(1'b0, 0, 2049, 2'd2, 2'd1, 0, 5'd4, 1'b1);
    push_descriptor(1'b0, 0, 4095, 2'd2, 2'd1, 0, 5'd4, 1'b1);
    // blocks long enough that the first one cannot drain into the router
    bench::hold_output(PORT_E, 0, 1'b1);
    pushes = 0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      apb_read(REG_TX_STATUS, rdata, error);
      if (attempt > 0 && rdata[8] !== 1'b1) begin
        bench::fail($sformatf("TX_STATUS %08h shows no block in progress", rdata));
      end
      if (rdata[2:0] == 3'd4) begin
        push_descriptor(1'b0, 8 * attempt, 64, 2'd2, 2'd1, 11'h100, 5'd5, 1'b1);
        break;
      end
      push_descriptor(1'b0, 8 * attempt, 64, 2'd2, 2'd1, 11'h100, 5'd5);
      pushes++;
    end
    apb_check(REG_TX_STATUS, 32'h104, '1, 1'b0);
    if (pushes != 5) begin
      bench::fail($sformatf("the descriptor queue took %0d pushes besides the block in progress",
                            pushes - 1));
    end
    bench::hold_output(PORT_E, 0, 1'b0);
    wait_done("full descriptor queue");
    apb_check(REG_TX_STATUS, 32'h0, '1, 1'b0);

    // the longest block, discarded whole at the disabled local route
    push_descriptor(1'b1, 1000, 2048, 2'd0, 2'd0, 0, 5'd6);
    wait_cycles(2100);
    apb_check(REG_TX_STATUS, 32'h0, '1, 1'b0);
    check_counters("longest block");

    // packets whose tail disagrees with the length, and a head bit inside a packet
    void'(bench::send_packet(PORT_N, 2'd1, 2'd1, 2'd1, 2'd2, 11'h500, 5, 5'd7, 3));
    void'(bench::send_packet(PORT_S, 2'd1, 2'd1, 2'd1, 2'd0, 11'h520, 3, 5'd8, 5));
    void'(bench::send_packet(PORT_E, 2'd1, 2'd1, 2'd2, 2'd1, 11'h7F8, 16, 5'd9));
    wait_done("packets of the wrong length");
    begin
      logic [63:0] head = bench::head_word(2'd2, 2'd1, 2'd0, 2'd1, 11'h40, 4);
      bench::expect_flit(PORT_E, PORT_W, head, bench::side_bits(1'b1, 1'b0, 1'b0, 5'd10),
                  bench::queue_flit(PORT_W, head, bench::side_bits(1'b1, 1'b0, 1'b0, 5'd10), 0));
      for (int index = 0; index < 4; index++) begin
        logic [63:0] data = bench::random64();
        logic [7:0] side = bench::side_bits(index == 1, index == 3, 1'b0, 5'd10);
        bench::expect_flit(PORT_E, PORT_W, data, side, bench::queue_flit(PORT_W, data, side, 0));
      end
    end
    wait_done("head bit inside a packet");
    check_memory(11'h500, 40, "packets of the wrong length");
    check_memory(11'h7F8, 16, "packet wrapping the memory");
    check_status("packets of the wrong length");

    // two sources back to back, then one record too many
    bench::packet_stream(PORT_N, 2'd1, 2'd1, 2, 8, 5'd11);
    bench::packet_stream(PORT_S, 2'd1, 2'd1, 2, 8, 5'd12);
    wait_done("two sources");
    void'(bench::send_packet(PORT_W, 2'd1, 2'd1, 2'd0, 2'd1, 11'h600, 4, 5'd13));
    wait_done("status overflow");
    check_status("two sources");

    // loopback through the east link into the receive ring
    set_ring(1024, 128);
    set_route(PORT_LOCAL, 1'b1, PORT_E);
    set_route(PORT_E, 1'b1, PORT_LOCAL);
    for (int index = 0; index < 96; index++) begin
      bench::shadow_write(bench::ring_address(), bench::shadow_value[index]);
      bench::ring_advance();
    end
    bench::push_status(bench::status_record(1'b1, 2'd0, 2'd0, 5'd14, 96, 1'b0));
    bench::echo_to[PORT_E] = PORT_E;
    bench::clear_rates();
    flits = bench::input_sent[PORT_E][1];
    apb_write(REG_TXD_SRC, 32'd0, 1'b0);
    apb_write(REG_TXD_DST, 32'd0, 1'b0);
    apb_write(REG_TXD_PUSH, {7'd0, 5'd14, 3'd0, 1'b1, 4'd0, 12'd96}, 1'b0);
    wait_cycles(200);
    bench::echo_to[PORT_E] = -1;
    flits = bench::input_sent[PORT_E][1] - flits;
    if (flits != 96) begin
      bench::fail($sformatf("loopback carried %0d flits of 96", flits));
    end else begin
      rate = real'(flits) / real'(bench::input_last[PORT_E][1] - bench::input_first[PORT_E][1] + 1);
      $display("FIGURE loopback_flits_per_cycle %0.3f", rate);
      if (rate < 0.99) begin
        bench::fail($sformatf("loopback ran at %0.3f flits per cycle", rate));
      end
    end
    wait_done("loopback");
    check_memory(1024, 128, "loopback ring");
    check_status("loopback");
    check_counters("dma");
    check_credits_home("dma");
  endtask

  // credits, enables, wrong-way heads and tied-off links
  task automatic check_link_rates(string what);
    for (int port = 0; port < 4; port++) begin
      int span = bench::output_last[port] - bench::output_first[port] + 1;
      real rate = real'(bench::output_total(port) - bench::output_base[port]) / real'(span);
      $display("%s: mesh out %0d carried %0d flits in %0d cycles", what, port,
               bench::output_total(port) - bench::output_base[port], span);
      if (rate < 0.999) begin
        bench::fail($sformatf("%s: mesh out %0d ran at %0.3f flits per cycle", what, port, rate));
      end
    end
  endtask

  task automatic test_links();
    logic [31:0] rdata;
    logic error;

    start_node(2'd1, 2'd1);
    probe_loads(0);
    fill_memory(0, 256);

    // the enable is set once per reset, and so are the credits
    apb_write(REG_CTRL, 32'h0, 1'b1);
    apb_check(REG_CTRL, 32'h1, '1, 1'b0);
    apb_write(REG_CTRL, 32'h1, 1'b0);
    wait_cycles(30);
    check_credits_home("enable written twice");

    // one flit per cycle on every mesh output
    bench::clear_rates();
    for (int port = 0; port < 4; port++) begin
      bench::output_base[port] = bench::output_total(port);
    end
    bench::packet_stream(PORT_N, 2'd1, 2'd0, 5, 32, 5'd1);
    bench::packet_stream(PORT_S, 2'd1, 2'd2, 5, 32, 5'd2);
    bench::packet_stream(PORT_E, 2'd0, 2'd1, 5, 32, 5'd3);
    bench::packet_stream(PORT_W, 2'd2, 2'd1, 5, 32, 5'd4);
    wait_done("one flit per cycle on every output");
    check_link_rates("wormhole");

    // three inputs sharing one output take turns, packet by packet, at every mesh output
    for (int out_port = 0; out_port < 4; out_port++) begin
      int sources [3];
      logic [1:0] dst_x = out_port == PORT_E ? 2'd2 : out_port == PORT_W ? 2'd0 : 2'd1;
      logic [1:0] dst_y = out_port == PORT_N ? 2'd2 : out_port == PORT_S ? 2'd0 : 2'd1;
      for (int port = 0, count = 0; port < 4; port++) begin
        if (port != out_port) begin
          sources[count] = port;
          count++;
        end
      end
      bench::packet_sources[out_port].delete();
      for (int index = 0; index < 4; index++) begin
        foreach (sources[source]) begin
          void'(bench::send_packet(sources[source], dst_x, dst_y, 2'(sources[source]), 2'd3, 11'h80, 4,
                                   5'(sources[source])));
        end
      end
      wait_done("round robin at one output");
      for (int index = 1; index < bench::packet_sources[out_port].size(); index++) begin
        int previous = bench::packet_sources[out_port][index - 1];
        int expected = previous == sources[0] ? sources[1] : previous == sources[1] ? sources[2] : sources[0];
        if (bench::packet_sources[out_port][index] != expected) begin
          bench::fail($sformatf("mesh out %0d: packet %0d came from input %0d after input %0d", out_port,
                                index, bench::packet_sources[out_port][index], previous));
        end
      end
    end

    // three inputs sending to the local output take turns too, seen in the order of the records
    for (int index = 0; index < 2; index++) begin
      for (int port = 0; port < 3; port++) begin
        void'(bench::send_packet(port, 2'd1, 2'd1, 2'(port), 2'd0, 11'(1280 + 64 * port + 8 * index), 4,
                                 5'(8 + port)));
      end
    end
    wait_done("round robin at the local output");
    for (int index = 0, previous = -1; index < STATUS_QUEUE_DEPTH; index++) begin
      int source;
      apb_read(REG_RX_STATUS, rdata, error);
      source = int'(rdata[3:2]);
      if (rdata[0] !== 1'b1 || rdata[22:11] != 12'd4 || int'(rdata[10:6]) != 8 + source) begin
        bench::fail($sformatf("receive status %08h is no record of the six packets", rdata));
      end else if (index > 0 && source != (previous + 1) % 3) begin
        bench::fail($sformatf("local output: packet %0d came from input %0d after input %0d", index,
                              source, previous));
      end
      previous = source;
      apb_write(REG_RX_POP, 32'd0, 1'b0);
    end
    apb_check(REG_RX_LEVEL, 32'h100, '1, 1'b0);
    apb_write(REG_RX_LEVEL, 32'h100, 1'b0);
    bench::status_queue.delete();
    bench::model_overflow = 1'b0;
    check_memory(1280, 192, "packets at the local output");

    // one flit per cycle from the transmit channel into the local input
    set_route(PORT_LOCAL, 1'b1, PORT_N);
    bench::clear_rates();
    bench::output_base[PORT_N] = bench::output_total(PORT_N);
    push_descriptor(1'b1, 0, 200, 2'd0, 2'd0, 0, 5'd5);
    wait_done("transmit frame");
    begin
      int span = bench::output_last[PORT_N] - bench::output_first[PORT_N] + 1;
      int count = bench::output_total(PORT_N) - bench::output_base[PORT_N];
      $display("FIGURE local_input_flits_per_cycle %0.3f", real'(count) / real'(span));
      if (count != 200 || span != 200) begin
        bench::fail($sformatf("transmit frame of 200 flits took %0d cycles", span));
      end
    end

    // heads that would leave by their own input are discarded and counted
    void'(bench::send_packet(PORT_E, 2'd2, 2'd1, 2'd2, 2'd1, 11'h100, 6, 5'd6));
    void'(bench::send_packet(PORT_E, 2'd0, 2'd1, 2'd2, 2'd1, 11'h100, 6, 5'd7));
    push_descriptor(1'b0, 0, 40, 2'd1, 2'd1, 11'h200, 5'd8);
    void'(bench::send_packet(PORT_N, 2'd1, 2'd0, 2'd1, 2'd2, 11'h100, 3, 5'd9));
    void'(bench::send_packet(PORT_S, 2'd1, 2'd2, 2'd1, 2'd0, 11'h100, 4, 5'd10));
    void'(bench::send_packet(PORT_S, 2'd1, 2'd0, 2'd1, 2'd0, 11'h100, 5, 5'd11));
    void'(bench::send_packet(PORT_S, 2'd1, 2'd2, 2'd1, 2'd0, 11'h100, 2, 5'd12));
    wait_done("wrong-way heads");
    check_counters("wrong-way heads");

    // two wrong-way heads in one cycle both count
    void'(bench::send_packet(PORT_W, 2'd0, 2'd1, 2'd0, 2'd1, 11'h100, 3, 5'd13));
    void'(bench::send_packet(PORT_S, 2'd1, 2'd0, 2'd1, 2'd0, 11'h100, 3, 5'd14));
    wait_done("two wrong-way heads in one cycle");
    check_counters("two wrong-way heads in one cycle");

    // two heads for one output in one cycle, the winner's tail held back upstream
    for (int round = 0; round < 2; round++) begin
      for (int port = 0; port < 2; port++) begin
        logic [63:0] head = bench::head_word(2'd1, 2'd0, 2'(port), 2'd3, 11'h40, 1);
        logic [63:0] data = bench::random64();
        logic [7:0] head_side = bench::side_bits(1'b1, 1'b0, 1'b0, 5'(port));
        logic [7:0] tail_side = bench::side_bits(1'b0, 1'b1, 1'b0, 5'(port));
        bench::expect_flit(PORT_S, port, head, head_side,
                           bench::queue_flit(port, head, head_side, 0));
        bench::expect_flit(PORT_S, port, data, tail_side,
                           bench::queue_flit(port, data, tail_side, port == round ? 6 : 0));
      end
      wait_done("two heads for one output");
    end
    check_credits_home("wrong-way heads");
    apb_write(REG_WRONG_WAY, 32'h0, 1'b0);
    bench::model_wrong_way = 0;
    check_counters("counter cleared");

    // reset, then neighbours enabled before and after the node, one link left unconnected
    assert_clk_reset(0.35);
    while (clk_reset_edges < 48) begin
      @(negedge clk);
    end
    for (int index = 0; index < 8; index++) begin
      bench::input_queue[index].delete();
    end
    release_clk_reset(0.6);
    wait_cycles(20);
    bench::sink_tied[PORT_W] = 1'b1;
    bench::neighbour_ready(PORT_N);
    wait_cycles(20);
    set_node(2'd1, 2'd1);

    // a descriptor pushed while the router is disabled leaves once it is enabled
    push_descriptor(1'b0, 0, 40, 2'd1, 2'd2, 11'h200, 5'd13);
    wait_cycles(100);
    if (bench::expected_queue[bench::expected_index(PORT_N, PORT_LOCAL, 0)].size() != 42) begin
      bench::fail("a block left before the router was enabled");
    end
    enable_router();
    wait_done("block pushed while disabled");
    check_credits_home("second enable");
    bench::neighbour_ready(PORT_E);
    bench::neighbour_ready(PORT_S);
    bench::packet_stream(PORT_S, 2'd2, 2'd1, 3, 16, 5'd10);
    bench::packet_stream(PORT_E, 2'd1, 2'd0, 3, 16, 5'd11);
    wait_done("neighbours enabled in either order");
    set_route(PORT_N, 1'b1, PORT_E);
    bench::send_frame(PORT_N, 30, 5'd12);
    wait_done("frame after the second enable");
    check_credits_home("neighbours enabled in either order");

    // packets routed to the unconnected link stay in the node
    begin
      int earlier_total = bench::output_total(PORT_W);
      for (int index = 0; index < 4; index++) begin
        void'(bench::queue_flit(PORT_N, bench::head_word(2'd0, 2'd1, 2'd1, 2'd2, 11'h0, 1),
                         bench::side_bits(1'b1, 1'b0, 1'b0, 5'd0), 0));
        void'(bench::queue_flit(PORT_N, bench::random64(), bench::side_bits(1'b0, 1'b1, 1'b0, 5'd0), 0));
      end
      wait_cycles(300);
      if (bench::output_total(PORT_W) != earlier_total) begin
        bench::fail("a flit left on a link that returned no credit");
      end
    end
  endtask

  // bank arbitration
  task automatic test_banks();
    int stalls;
    int span;
    real rate;

    start_node(2'd1, 2'd1);
    probe_loads(0);
    for (int index = 0; index < 256; index++) begin
      bench::proc_store(index % 4, 8 * index, bench::random64());
    end
    wait_done("bank 0 fill");

    // four ports reading one bank take turns, one grant each in four cycles
    for (int port = 0; port < 4; port++) begin
      bench::response_count[port] = 0;
      for (int index = 0; index < 40; index++) begin
        bench::proc_load(port, 8 * ((4 * index + port) % 128));
      end
    end
    rr_watch = 1'b1;
    wait_done("round robin at one bank");
    rr_watch = 1'b0;

    // a persistent stream into the local port while four processors read bank 0
    set_ring(1024, 256);
    set_route(PORT_W, 1'b1, PORT_LOCAL);
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < 200; index++) begin
        bench::proc_load(port, 8 * ((4 * index + port) % 128));
      end
    end
    wait_cycles(10);
    bench::clear_rates();
    stalls = bench::input_sent[PORT_W][1];
    bench::send_frame(PORT_W, 200, 5'd1);
    wait_done("stream into the local port");
    span = bench::input_last[PORT_W][1] - bench::input_first[PORT_W][1] + 1;
    rate = 200.0 / real'(span);
    $display("FIGURE receive_flits_per_cycle %0.3f", rate);
    if (span != 200) begin
      bench::fail($sformatf("stream of 200 flits into the local port under bank 0 load took %0d cycles",
                     span));
    end
    check_memory(1024, 256, "receive ring");
    check_status("stream into the local port");

    // ring sizes, with the route into the local port off
    set_route(PORT_W, 1'b0, 0);
    set_ring(1024, 0);
    set_ring(1024, 4);
    set_ring(1024, 12);
    set_ring(1024, 2056);
    set_ring(1024, 4095);
    set_ring(1024, 8);
    set_ring(1024, 2048);
    apb_check(REG_RING_SIZE, 32'd2048, '1, 1'b0);
    set_ring(1024, 256);
    apb_check(REG_RING_PTR, 32'd1024, '1, 1'b0);
    set_route(PORT_W, 1'b1, PORT_LOCAL);

    // worst processor wait: one-word packets to one word, with a frame filling the ring beside
    // them, under full load of the packets' bank
    for (int index = 0; index < 120; index++) begin
      void'(bench::send_packet(PORT_N, 2'd1, 2'd1, 2'd1, 2'd2, 11'h008, 1, 5'd2));
    end
    bench::send_frame(PORT_W, 40, 5'd3, 40, 64'd0, 3);
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < 60; index++) begin
        bench::proc_load(port, 8 * (2 + (4 * index + port) % 120));
      end
    end
    bench::measure_wait = 1'b1;
    wait_done("one-word packets", 6000);
    bench::measure_wait = 1'b0;
    $display("FIGURE processor_wait_cycles %0d", bench::max_wait);
    if (bench::max_wait > WAIT_BOUND) begin
      bench::fail($sformatf("a processor waited %0d cycles for its bank, over %0d",
                            bench::max_wait, WAIT_BOUND));
    end
    check_memory(0, 16, "one-word packets");
    check_status("one-word packets");

    // two ports writing one word in one cycle land in either order
    for (int round = 0; round < 4; round++) begin
      logic [63:0] first = bench::random64();
      logic [63:0] second = bench::random64();
      int addr = 11'h030 + round;
      bench::proc_store_raw(round % 4, addr, first);
      bench::proc_store_raw((round + 1) % 4, addr, second);
      wait_done("same word from two ports");
      bench::shadow_value[addr] = first;
      bench::shadow_alt[addr] = second;
      bench::shadow_state[addr] = 2'd2;
      bench::proc_load((round + 2) % 4, addr);
      wait_done("same word from two ports");
    end
    check_counters("banks");
    check_credits_home("banks");
  endtask

  // register map and every PSLVERR rule
  task automatic test_registers();
    logic [11:0] unmapped [10] = '{12'h024, 12'h028, 12'h02C, 12'h038, 12'h03C, 12'h05C, 12'h06C,
                                   12'h070, 12'h100, 12'hFFC};

    // reset values, with the two low address bits ignored
    apb_check(REG_ID, ID_VALUE, '1, 1'b0);
    apb_check(REG_ID | 12'h3, ID_VALUE, '1, 1'b0);
    apb_check(REG_CTRL, 32'h0, '1, 1'b0);
    apb_check(REG_NODE, 32'h0, '1, 1'b0);
    apb_check(REG_HELD, 32'h0, '1, 1'b0);
    for (int port = 0; port < 5; port++) begin
      apb_check(REG_PROUTE + 12'(4 * port), 32'h0, '1, 1'b0);
    end
    apb_check(REG_WRONG_WAY, 32'h0, '1, 1'b0);
    apb_check(REG_FRAME_DROP, 32'h0, '1, 1'b0);
    apb_check(REG_TX_STATUS, 32'h0, '1, 1'b0);
    apb_check(REG_RING_BASE, 32'h0, '1, 1'b0);
    apb_check(REG_RING_SIZE, 32'd2048, '1, 1'b0);
    apb_check(REG_RING_PTR, 32'h0, '1, 1'b0);
    apb_check(REG_RX_STATUS, 32'h0, '1, 1'b0);
    apb_check(REG_RX_LEVEL, 32'h0, '1, 1'b0);

    // unmapped addresses
    foreach (unmapped[index]) begin
      apb_check(unmapped[index], 32'h0, '1, 1'b1);
      apb_write(unmapped[index], '1, 1'b1);
    end

    // read-only and write-only registers
    apb_write(REG_ID, 32'h0, 1'b1);
    apb_check(REG_ID, ID_VALUE, '1, 1'b0);
    apb_write(REG_HELD, 32'h1F, 1'b1);
    apb_check(REG_HELD, 32'h0, '1, 1'b0);
    apb_write(REG_TX_STATUS, 32'h107, 1'b1);
    apb_check(REG_TX_STATUS, 32'h0, '1, 1'b0);
    apb_write(REG_RING_PTR, 32'h10, 1'b1);
    apb_check(REG_RING_PTR, 32'h0, '1, 1'b0);
    apb_write(REG_RX_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_check(REG_RX_STATUS, 32'h0, '1, 1'b0);
    apb_check(REG_TXD_PUSH, 32'h0, '1, 1'b1);
    apb_check(REG_RX_POP, 32'h0, '1, 1'b1);
    apb_write(REG_RX_POP, 32'h0, 1'b1);
    apb_write(REG_TXD_SRC, 32'h5A5, 1'b0);
    apb_check(REG_TXD_SRC, 32'h5A5, '1, 1'b0);
    apb_write(REG_TXD_DST, 32'hB123, 1'b0);
    apb_check(REG_TXD_DST, 32'hB123, '1, 1'b0);
    apb_write(REG_TXD_PUSH, 32'h0001_0000, 1'b1);
    apb_write(REG_TXD_PUSH, 32'h0000_0801, 1'b1);
    apb_write(REG_TXD_PUSH, 32'h01F1_0FFF, 1'b1);
    apb_check(REG_TX_STATUS, 32'h0, '1, 1'b0);

    // an access phase with no setup phase before it is refused, also right after another
    for (int index = 0; index < 2; index++) begin
      apb_without_setup(REG_TXD_SRC, 32'h0AA);
    end
    apb_check(REG_TXD_SRC, 32'h5A5, '1, 1'b0);

    // enable and coordinates while disabled
    apb_write(REG_CTRL, 32'h0, 1'b0);
    apb_check(REG_CTRL, 32'h0, '1, 1'b0);
    set_node(2'd3, 2'd3);
    apb_check(REG_NODE, 32'hF, '1, 1'b0);

    // route rules at the north-east corner, every output from the north and local inputs
    for (int out_port = 0; out_port < 8; out_port++) begin
      for (int in_port = 0; in_port < 5; in_port += 4) begin
        set_route(in_port, 1'b1, out_port);
        apb_check(REG_PROUTE + 12'(4 * in_port),
                  {28'd0, bench::model_route_out[in_port], bench::model_route_enable[in_port]}, '1, 1'b0);
        set_route(in_port, 1'b0, out_port);
      end
    end

    // one output for one route, and a disabled route is always accepted
    set_route(PORT_E, 1'b1, PORT_S);
    set_route(PORT_N, 1'b1, PORT_S);
    set_route(PORT_W, 1'b1, PORT_S);
    set_route(PORT_N, 1'b0, 7);
    apb_check(REG_PROUTE + 12'(4 * PORT_N), 32'hE, '1, 1'b0);
    set_route(PORT_E, 1'b0, 0);
    set_route(PORT_N, 1'b1, PORT_S);
    set_route(PORT_N, 1'b0, 0);

    // coordinates stay fixed while any route is enabled
    for (int port = 0; port < 5; port++) begin
      set_route(port, 1'b1, port == PORT_LOCAL ? PORT_S : PORT_LOCAL);
      set_node(2'd1, 2'd2);
      apb_check(REG_NODE, 32'hF, '1, 1'b0);
      set_route(port, 1'b0, 0);
    end

    // south-west corner
    set_node(2'd0, 2'd0);
    for (int out_port = 0; out_port < 5; out_port++) begin
      set_route(PORT_E, 1'b1, out_port);
      set_route(PORT_E, 1'b0, 0);
    end

    // ring size rules, and the pointer restart
    set_ring(8, 0);
    set_ring(8, 4);
    set_ring(8, 100);
    set_ring(8, 2049);
    set_ring(8, 2056);
    set_ring(8, 16);
    apb_check(REG_RING_PTR, 32'h8, '1, 1'b0);
    apb_check(REG_RING_SIZE, 32'd16, '1, 1'b0);
    set_ring(40, 2048);
    apb_check(REG_RING_PTR, 32'd40, '1, 1'b0);

    // rules that depend on the enable
    set_node(2'd1, 2'd1);
    enable_router();
    for (int port = 0; port < 4; port++) begin
      bench::neighbour_ready(port);
    end
    wait_cycles(30);
    check_credits_home("registers");
    apb_write(REG_NODE, 32'h0, 1'b1);
    apb_check(REG_NODE, 32'h5, '1, 1'b0);
    apb_write(REG_CTRL, 32'h0, 1'b1);
    apb_check(REG_CTRL, 32'h1, '1, 1'b0);

    // counters clear on any write
    set_route(PORT_N, 1'b0, 0);
    void'(bench::send_packet(PORT_E, 2'd3, 2'd1, 2'd2, 2'd1, 11'h0, 2, 5'd1));
    bench::send_frame(PORT_N, 3, 5'd2);
    bench::send_frame(PORT_S, 5, 5'd3);
    wait_done("counted drops");
    check_counters("counted drops");
    apb_write(REG_WRONG_WAY, 32'h1234, 1'b0);
    apb_write(REG_FRAME_DROP, 32'h0, 1'b0);
    bench::model_wrong_way = 0;
    bench::model_frame_drop = 0;
    check_counters("counters cleared");

    // receive level is read-only, overflow is sticky until written with one
    set_ring(1024, 64);
    for (int index = 0; index < 6; index++) begin
      void'(bench::send_packet(PORT_N, 2'd1, 2'd1, 2'd1, 2'd2, 11'(1536 + 8 * index), 2, 5'(index)));
    end
    wait_done("status overflow");
    apb_write(REG_RX_LEVEL, 32'h7, 1'b0);
    apb_check(REG_RX_LEVEL, 32'h104, '1, 1'b0);
    check_status("status overflow");
    check_memory(1536, 48, "received packets");
  endtask

  // discard counters past saturation
  task automatic send_discards(int count);
    for (int index = 0; index < count; index++) begin
      bench::send_frame(PORT_N, 1, 5'(index));
      if (index % 2 == 0) begin
        void'(bench::send_packet(PORT_E, 2'd3, 2'd1, 2'd2, 2'd1, 11'h0, 1, 5'(index)));
      end else begin
        void'(bench::send_packet(PORT_W, 2'd0, 2'd1, 2'd0, 2'd1, 11'h0, 1, 5'(index)));
      end
    end
  endtask

  task automatic check_discard_counts(logic [31:0] wrong_way, logic [31:0] frame_drop, string what);
    apb_check(REG_WRONG_WAY, wrong_way, '1, 1'b0);
    apb_check(REG_FRAME_DROP, frame_drop, '1, 1'b0);
    check_counters(what);
  endtask

  // One-flit frames at the disabled north route and two-flit wrong-way packets on the east and
  // west inputs, all at one flit per cycle. The packets share two inputs because one input
  // starts a packet discard only every second cycle.
  task automatic test_saturate();
    int count = COUNTER_MAX - 1;
    int streams [3] = '{PORT_N, PORT_E, PORT_W};
    int outputs_before [4];

    start_node(2'd1, 2'd1);
    set_route(PORT_N, 1'b0, 0);
    for (int port = 0; port < 4; port++) begin
      outputs_before[port] = bench::output_total(port);
    end

    // up to one below saturation, at full rate
    bench::clear_rates();
    send_discards(count);
    wait_done("discards below saturation", count + 2000);
    foreach (streams[index]) begin
      int port = streams[index];
      int class_bit = port == PORT_N ? 1 : 0;
      int span = bench::input_last[port][class_bit] - bench::input_first[port][class_bit] + 1;
      $display("saturate: mesh in %0d sent %0d flits in %0d cycles", port, count, span);
      if (real'(count) / real'(span) < 0.999) begin
        bench::fail($sformatf("saturate: mesh in %0d sent %0d discarded flits in %0d cycles",
                              port, count, span));
      end
    end
    check_discard_counts(32'hFFFE, 32'hFFFE, "one below saturation");

    // the last count and a few past it
    send_discards(1);
    wait_done("discards reaching saturation");
    check_discard_counts(32'hFFFF, 32'hFFFF, "at saturation");
    send_discards(4);
    wait_done("discards past saturation");
    check_discard_counts(32'hFFFF, 32'hFFFF, "past saturation");

    // each clearing write acts on its own counter
    apb_write(REG_WRONG_WAY, 32'h0, 1'b0);
    bench::model_wrong_way = 0;
    check_discard_counts(32'h0, 32'hFFFF, "wrong-way count cleared");
    apb_write(REG_FRAME_DROP, 32'hFFFF_FFFF, 1'b0);
    bench::model_frame_drop = 0;
    check_discard_counts(32'h0, 32'h0, "both counts cleared");
    send_discards(2);
    wait_done("discards after clearing");
    check_discard_counts(32'h2, 32'h2, "counting again after clearing");

    // nothing left the node and every credit came back
    for (int port = 0; port < 4; port++) begin
      if (bench::output_total(port) != outputs_before[port]) begin
        bench::fail($sformatf("saturate: mesh out %0d sent %0d flits", port,
                              bench::output_total(port) - outputs_before[port]));
      end
    end
    apb_check(REG_HELD, 32'h0, '1, 1'b0);
    check_status("saturate");
    check_credits_home("saturate");
  endtask

  // ring writes against routes and frames into the local port

  // The clk side performs an access SYNC_STAGES edges after the pclk edge that starts it, and
  // accesses at the fastest APB rate start six pclk periods apart. The spacing of pclk edges in
  // clk cycles follows the two periods, so it is measured in each run.
  localparam int SYNC_STAGES = 2;
  localparam int FASTEST_PCLK_PERIODS = 6;
  localparam int ACCESS_SPACING = 59;
  localparam int RING_FIRST = 1024;
  localparam int RING_SECOND = 1152;
  int pclk_cycles = 0;
  int apb_lead = 0;
  int ring_accepted = 0;
  int ring_refused = 0;
  int shortest_spacing = 1 << 30;
  int frame_route [4];

  task automatic wait_for_cycle(int target);
    if (bench::cycle >= target) begin
      bench::fail($sformatf("bench: cycle %0d planned after it had passed", target));
    end
    do begin
      @(posedge clk);
      #(period_ns / 4.0);
    end while (bench::cycle < target);
  endtask

  // A write driven here rather than by the master process, so that its setup phase goes out at
  // the next pclk falling edge. With hold set the bus stays selected, so that a next write follows
  // at the fastest rate.
  task automatic apb_write_direct(logic [11:0] addr, logic [31:0] wdata, output int setup,
                                  output int access, output logic error, input bit hold = 1'b0);
    int edges = 0;
    @(negedge pclk);
    setup = bench::cycle;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b1;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(negedge pclk);
    apb_penable <= 1'b1;
    @(posedge pclk);
    access = bench::cycle + SYNC_STAGES;
    do begin
      @(posedge pclk);
      edges++;
    end while (apb_pready !== 1'b1 && edges < 60);
    error = apb_pready === 1'b1 ? apb_pslverr : 1'bx;
    if (apb_pready !== 1'b1) begin
      bench::fail($sformatf("apb: write of %08h to 0x%03h never completed", wdata, addr));
    end
    if (!hold) begin
      @(negedge pclk);
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end
  endtask

  task automatic measure_apb_timing();
    int first;
    int setup;
    int access;
    logic error;
    apb_sync();
    @(negedge pclk);
    first = bench::cycle;
    apb_write_direct(REG_TXD_SRC, 32'h0, setup, access, error);
    pclk_cycles = setup - first;
    apb_lead = access - setup;
  endtask

  // the access cycle of a write whose setup phase goes out at the third pclk falling edge from now
  task automatic plan_write(output int planned);
    apb_sync();
    @(negedge pclk);
    planned = bench::cycle + 3 * pclk_cycles + apb_lead;
  endtask

  function automatic void judge_write(string what, int planned, int access, logic error,
                                      bit refused);
    if (access != planned) begin
      bench::fail($sformatf("%s: access in cycle %0d, planned for %0d", what, access, planned));
    end
    if (error !== refused) begin
      bench::fail($sformatf("%s: pslverr %b, expected %b", what, error, refused));
    end
    if (refused) begin
      ring_refused++;
    end else begin
      ring_accepted++;
    end
  endfunction

  function automatic string choose(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  function automatic string signed_text(int value);
    return $sformatf("%s%0d", value < 0 ? "-" : "+", value < 0 ? -value : value);
  endfunction

  function automatic void ring_model_write(logic [11:0] addr, logic [31:0] value);
    if (addr == REG_RING_BASE) begin
      bench::model_ring_base = int'(value[10:0]);
    end else begin
      bench::model_ring_size = int'(value[11:0]);
    end
    bench::model_ring_offset = 0;
  endfunction

  // one write through the master process, refused while a route leads into the local port
  task automatic ring_write(logic [11:0] addr, logic [31:0] value);
    bit refused = bench::route_into_local();
    apb_write(addr, value, refused);
    if (!refused) begin
      ring_model_write(addr, value);
      ring_accepted++;
    end else begin
      ring_refused++;
    end
  endtask

  // Flits first to first + count - 1 of a frame of `length` words, the first of them after `gap`
  // idle cycles. The frame keeps the route that the model has when its head is queued.
  function automatic void send_frame_part(int in_port, int first, int count, int length,
                                          logic [4:0] tag, int gap = 0);
    if (first == 0) begin
      frame_route[in_port] = bench::model_route_enable[in_port] ? int'(bench::model_route_out[in_port]) : -1;
      if (frame_route[in_port] < 0) begin
        bench::model_frame_drop++;
      end
    end
    for (int index = first; index < first + count; index++) begin
      logic [63:0] data = bench::random64();
      logic [7:0] side = bench::side_bits(index == 0, index == length - 1, 1'b1, tag);
      int id = bench::queue_flit(in_port, data, side, index == first ? gap : 0);
      if (frame_route[in_port] == PORT_LOCAL) begin
        bench::shadow_write(bench::ring_address(), data);
        bench::ring_advance();
      end else if (frame_route[in_port] >= 0) begin
        bench::expect_flit(frame_route[in_port], in_port, data, side, id);
      end
    end
    if (first + count == length && frame_route[in_port] == PORT_LOCAL) begin
      bench::push_status(bench::status_record(1'b1, 2'd0, 2'd0, tag, length, 1'b0));
    end
  endfunction

  task automatic check_ring(string what);
    apb_check(REG_RING_BASE, 32'(bench::model_ring_base), '1, 1'b0);
    apb_check(REG_RING_SIZE, 32'(bench::model_ring_size), '1, 1'b0);
    check_counters(what);
    check_status(what);
    check_memory(RING_FIRST, 128, what);
    check_memory(RING_SECOND, 64, what);
  endtask

  // the ring at RING_FIRST with its pointer eight words in, on the bank of both bases, and the
  // west input routed into it
  task automatic ring_start(string what);
    set_route(PORT_W, 1'b0, 0);
    set_ring(RING_FIRST, 64);
    set_route(PORT_W, 1'b1, PORT_LOCAL);
    bench::send_frame(PORT_W, 8, 5'd1);
    wait_done({what, ", first frame"});
  endtask

  // routes alone, with no frame in sight
  task automatic ring_routes();
    // each mesh input routed into the local port, turned to a mesh output, disabled, and given an
    // output above the local port
    set_route(PORT_W, 1'b0, 0);
    set_ring(RING_FIRST, 64);
    for (int port = 0; port < 4; port++) begin
      string what = $sformatf("ring writes with the route of input %0d", port);
      set_route(port, 1'b1, PORT_LOCAL);
      bench::send_frame(port, 3, 5'(8 + port));
      wait_done(what);
      ring_write(REG_RING_BASE, 32'(RING_SECOND));
      ring_write(REG_RING_SIZE, 32'd128);
      check_counters(what);
      set_route(port, 1'b1, (port + 1) % 4);
      ring_write(REG_RING_BASE, 32'(RING_FIRST));
      set_route(port, 1'b0, PORT_LOCAL);
      ring_write(REG_RING_SIZE, 32'd64);
      apb_check(REG_PROUTE + 12'(4 * port), {28'd0, 3'(PORT_LOCAL), 1'b0}, '1, 1'b0);
      set_route(port, 1'b1, 5 + port % 3);
      set_route(port, 1'b0, 7);
      ring_write(REG_RING_BASE, 32'(RING_FIRST));
      set_route(port, 1'b0, 0);
      check_ring(what);
    end

    // The local input is left out. Its own frames cannot reach the local output, and its packets
    // to its own node are discarded, so ring writes are accepted while the transmit channel runs.
    set_route(PORT_LOCAL, 1'b1, PORT_LOCAL);
    set_route(PORT_LOCAL, 1'b1, PORT_E);
    push_descriptor(1'b1, 0, 200, 2'd0, 2'd0, 0, 5'd12);
    ring_write(REG_RING_BASE, 32'(RING_SECOND));
    push_descriptor(1'b0, 0, 64, 2'd1, 2'd1, 0, 5'd13);
    ring_write(REG_RING_SIZE, 32'd64);
    wait_done("ring writes beside the transmit channel");
    set_route(PORT_LOCAL, 1'b0, 0);
    check_ring("ring writes beside the transmit channel");

    // a route enabled between the two writes of a ring move refuses the second
    set_ring(RING_FIRST, 64);
    ring_write(REG_RING_BASE, 32'(RING_SECOND));
    set_route(PORT_S, 1'b1, PORT_LOCAL);
    ring_write(REG_RING_SIZE, 32'd128);
    apb_check(REG_RING_PTR, 32'(RING_SECOND), '1, 1'b0);
    set_route(PORT_S, 1'b0, 0);
    ring_write(REG_RING_SIZE, 32'd128);
    set_route(PORT_S, 1'b1, PORT_LOCAL);
    bench::send_frame(PORT_S, 5, 5'd14);
    wait_done("ring pair around a route");
    set_route(PORT_S, 1'b0, 0);
    check_ring("ring pair around a route");

    // The route moves from the north input to the east one while a north frame still holds the
    // local output. The east route and the ring writes wait for its tail.
    set_ring(RING_FIRST, 64);
    set_route(PORT_N, 1'b1, PORT_LOCAL);
    send_frame_part(PORT_N, 0, 5, 8, 5'd15);
    wait_cycles(16);
    set_route(PORT_N, 1'b0, 0);
    set_route(PORT_E, 1'b1, PORT_LOCAL, 1'b1);
    apb_write(REG_RING_BASE, 32'(RING_SECOND), 1'b1);
    ring_refused++;
    send_frame_part(PORT_N, 5, 3, 8, 5'd15);
    wait_done("route moved between inputs");
    ring_write(REG_RING_BASE, 32'(RING_SECOND));
    set_route(PORT_E, 1'b1, PORT_LOCAL);
    ring_write(REG_RING_SIZE, 32'd128);
    bench::send_frame(PORT_E, 6, 5'd16);
    wait_done("route moved between inputs");
    set_route(PORT_E, 1'b0, 0);
    check_ring("route moved between inputs");
  endtask

  // One ring write against one or two frames from the west input. The first head leaves its
  // buffer in cycle c and the write is performed in cycle c + offset. The second head follows the
  // first tail after `gap` idle cycles. A write is refused while a route leads into the local
  // port, and each frame refuses it from the cycle after its head leaves to the cycle its tail's
  // word is written, two cycles after the tail leaves.
  task automatic write_against_frames(string what, logic [11:0] addr, logic [31:0] value,
                                      int offset, int first_length, int second_length = 0,
                                      int gap = 0, int flit_gap = 0);
    int lengths [2] = '{first_length, second_length};
    int heads [2];
    int tails [2];
    int count = second_length > 0 ? 2 : 1;
    bit refused = bench::route_into_local();
    bit applied = 1'b0;
    int planned;
    int setup;
    int access;
    logic error;

    heads[0] = 0;
    tails[0] = (first_length - 1) * (flit_gap + 1);
    heads[1] = tails[0] + 1 + gap;
    tails[1] = heads[1] + (second_length - 1) * (flit_gap + 1);
    for (int frame = 0; frame < count; frame++) begin
      if (offset >= heads[frame] + 1 && offset <= tails[frame] + 2) begin
        refused = 1'b1;
      end
    end

    plan_write(planned);
    fork
      begin
        wait_for_cycle(planned - offset - 1);
        for (int frame = 0; frame < count; frame++) begin
          if (!refused && !applied && offset <= heads[frame]) begin
            ring_model_write(addr, value);
            applied = 1'b1;
          end
          bench::send_frame(PORT_W, lengths[frame], 5'(2 + frame), frame == 0 ? 0 : gap, 64'd0,
                            flit_gap);
        end
        if (!refused && !applied) begin
          ring_model_write(addr, value);
        end
      end
      begin
        repeat (2) @(negedge pclk);
        apb_write_direct(addr, value, setup, access, error);
      end
    join
    judge_write(what, planned, access, error, refused);
  endtask

  // with the route into the local port enabled, a write at a frame's head is refused
  task automatic ring_head_edge(logic [11:0] addr, logic [31:0] value, int offset,
                                int first_length, int second_length = 0);
    string what = $sformatf("%s write at c%s, frames of %0d and %0d words, route enabled",
                            addr == REG_RING_BASE ? "RING_BASE" : "RING_SIZE", signed_text(offset),
                            first_length, second_length);
    ring_start(what);
    write_against_frames(what, addr, value, offset, first_length, second_length);
    wait_done(what);
    check_ring(what);
  endtask

  // An eight-word frame latched into the local port, its route then disabled or turned east, and
  // its tail leaving in cycle t - back for a write in cycle t. With `together` the flit ahead of
  // the tail leaves in the cycle before it, otherwise long before, so that each term of the window
  // is met alone: HELD[4] up to the tail, the output register after it, then the buffer.
  task automatic ring_tail_edge(logic [11:0] addr, logic [31:0] value, int back, bit together,
                                bit turn);
    string what = $sformatf("%s write at d%s, flit before the tail %s, route %s",
                            addr == REG_RING_BASE ? "RING_BASE" : "RING_SIZE", signed_text(back),
                            choose(together, "at d-1", "long before"), choose(turn, "turned east", "disabled"));
    int early = together ? 6 : 7;
    bit refused = back <= 2;
    int planned;
    int setup;
    int access;
    logic error;

    ring_start(what);
    send_frame_part(PORT_W, 0, early, 8, 5'd2);
    wait_cycles(16);
    set_route(PORT_W, turn, turn ? PORT_E : 0);
    apb_check(REG_HELD, 32'(1 << PORT_LOCAL), '1, 1'b0);
    apb_check(REG_PROUTE + 12'(4 * PORT_W),
              {20'd0, 3'(PORT_LOCAL), 1'b1, 4'd0, turn ? 3'(PORT_E) : 3'd0, turn}, '1, 1'b0);

    plan_write(planned);
    fork
      begin
        wait_for_cycle(planned - back - (8 - early));
        send_frame_part(PORT_W, early, 8 - early, 8, 5'd2);
        if (!refused) begin
          ring_model_write(addr, value);
        end
      end
      begin
        repeat (2) @(negedge pclk);
        apb_write_direct(addr, value, setup, access, error);
      end
    join
    judge_write(what, planned, access, error, refused);
    wait_done(what);
    set_route(PORT_W, 1'b0, 0);
    check_ring(what);
  endtask

  // An accepted write in cycle t, the first after a tail that leaves in t - 3, and a frame whose
  // head reaches the front of its input buffer in t + delta. No route leads into the local port,
  // so the head is discarded, or leaves east where the west route was turned, and nothing reaches
  // the ring.
  task automatic ring_head_after(int port, int delta, bit turn);
    string what = $sformatf("head on input %0d at t%s after an accepted write, route %s", port,
                            signed_text(delta), choose(turn, "turned east", "disabled"));
    int planned;
    int setup;
    int access;
    logic error;

    ring_start(what);
    send_frame_part(PORT_W, 0, 7, 8, 5'd3);
    wait_cycles(16);
    set_route(PORT_W, turn, turn ? PORT_E : 0);

    plan_write(planned);
    fork
      begin
        wait_for_cycle(planned - 4);
        send_frame_part(PORT_W, 7, 1, 8, 5'd3);
        ring_model_write(REG_RING_BASE, 32'(RING_SECOND));
        wait_for_cycle(planned + delta - 1);
        bench::send_frame(port, 3, 5'd4);
      end
      begin
        repeat (2) @(negedge pclk);
        apb_write_direct(REG_RING_BASE, 32'(RING_SECOND), setup, access, error);
      end
    join
    judge_write(what, planned, access, error, 1'b0);
    wait_done(what);
    set_route(PORT_W, 1'b0, 0);
    check_ring(what);
  endtask

  task automatic ring_edges();
    logic [11:0] registers [2] = '{REG_RING_BASE, REG_RING_SIZE};
    logic [31:0] values [2] = '{32'(RING_SECOND), 32'd128};
    int head_offsets [5] = '{-1, 0, 1, 2, 3};
    int tail_backs [5] = '{-40, 0, 1, 2, 3};
    int deltas [4] = '{-1, 0, 1, 2};

    // a one-word frame alone, one-word frames back to back, and a one-word frame ahead of an
    // eight-word one, all with the route enabled
    foreach (head_offsets[index]) begin
      ring_head_edge(registers[index % 2], values[index % 2], head_offsets[index], 1);
    end
    ring_head_edge(REG_RING_BASE, 32'(RING_SECOND), 2, 1, 1);
    ring_head_edge(REG_RING_SIZE, 32'd128, 1, 1, 8);

    // the end of a latched frame whose route was disabled, each term alone, and the flit ahead of
    // the tail in the cycle before it
    foreach (tail_backs[index]) begin
      ring_tail_edge(registers[index % 2], values[index % 2], tail_backs[index], 1'b0, 1'b0);
    end
    for (int back = 1; back <= 3; back++) begin
      ring_tail_edge(registers[back % 2], values[back % 2], back, 1'b1, 1'b0);
    end
    ring_tail_edge(REG_RING_BASE, 32'(RING_SECOND), 2, 1'b0, 1'b1);
    ring_tail_edge(REG_RING_SIZE, 32'd128, 3, 1'b1, 1'b1);

    // heads around the first accepted write
    foreach (deltas[index]) begin
      ring_head_after(PORT_W, deltas[index], index % 2 == 1);
      ring_head_after(PORT_N, deltas[index], 1'b0);
    end
  endtask

  // ring move by the interface document's procedure, with frames still coming from the west
  task automatic ring_move();
    logic [31:0] rdata;
    logic error;
    int polls = 0;

    set_route(PORT_W, 1'b0, 0);
    set_ring(RING_FIRST, 64);
    set_route(PORT_W, 1'b1, PORT_LOCAL);
    bench::send_frame(PORT_W, 50, 5'd7, 0, 64'd0, 7);
    wait_cycles(20);

    // without the procedure the write is refused while the frame runs
    apb_write(REG_RING_BASE, 32'(RING_SECOND), 1'b1);
    apb_check(REG_HELD, 32'(1 << PORT_LOCAL), '1, 1'b0);

    // route off, wait for the frame's end and its record
    set_route(PORT_W, 1'b0, 0);
    do begin
      apb_read(REG_HELD, rdata, error);
      polls++;
    end while (rdata[PORT_LOCAL] === 1'b1 && polls < 20);
    if (polls < 2 || rdata !== 32'h0) begin
      bench::fail($sformatf("ring move: HELD read %08h after %0d polls", rdata, polls));
    end
    bench::send_frame(PORT_W, 5, 5'd8);
    check_status("ring move");

    // both registers, then the route back on
    ring_write(REG_RING_BASE, 32'(RING_SECOND));
    ring_write(REG_RING_SIZE, 32'd128);
    set_route(PORT_W, 1'b1, PORT_LOCAL);
    bench::send_frame(PORT_W, 12, 5'd9);
    wait_done("ring move");
    set_route(PORT_W, 1'b0, 0);
    check_ring("ring move");
  endtask

  // Processors, the transmit channel and one-word packets all queue for bank 0 while frames
  // enter a ring based on bank 0.
  task automatic bank_load(int loads, int packets, int block_length);
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < loads; index++) begin
        bench::proc_load(port, 8 * (2 + (4 * index + port) % 120));
      end
    end
    for (int index = 0; index < packets; index++) begin
      void'(bench::send_packet(PORT_N, 2'd1, 2'd1, 2'd1, 2'd2, 11'h008, 1, 5'd2));
    end
    if (block_length > 0) begin
      push_descriptor(1'b1, 16, block_length, 2'd0, 2'd0, 0, 5'd6);
    end
    bench::measure_wait = 1'b1;
  endtask

  task automatic bank_wait_done(string figure);
    wait_done(figure, 20000);
    bench::measure_wait = 1'b0;
    $display("FIGURE %s %0d", figure, bench::max_wait);
    if (bench::max_wait > WAIT_BOUND) begin
      bench::fail($sformatf("%s: a processor waited %0d cycles for its bank, over %0d", figure,
                            bench::max_wait, WAIT_BOUND));
    end
    check_ring(figure);
  endtask

  // Each round is a frame of first_length words and a one-word frame three idle cycles later,
  // with a RING_BASE write at c + offset while the route into the local port is enabled.
  task automatic bank_wait_rounds(int offset, int first_length, int start_words, int rounds,
                                  string figure);
    set_route(PORT_W, 1'b0, 0);
    set_ring(RING_FIRST, 64);
    set_route(PORT_W, 1'b1, PORT_LOCAL);
    if (start_words > 0) begin
      bench::send_frame(PORT_W, start_words, 5'd3);
      wait_done({figure, ", first frame"});
    end
    bench::max_wait = 0;
    bank_load(15 * rounds, 30 * rounds, 40 * rounds > 1000 ? 1000 : 40 * rounds);
    for (int round = 0; round < rounds; round++) begin
      write_against_frames(figure, REG_RING_BASE, 32'(RING_FIRST), offset, first_length, 1, 3);
    end
    bank_wait_done(figure);
  endtask

  // Each round latches an eight-word frame whose last word falls on bank 0, disables its route,
  // and lets its tail leave three cycles before a RING_BASE write, the first cycle that accepts
  // it. The route is enabled again at the fastest APB rate after the write, and a one-word frame
  // that waited upstream leaves in the first cycle it can, its word on bank 0 at the new base. A
  // RING_SIZE write right after the enable is refused.
  task automatic bank_wait_enable(int rounds, string figure);
    set_route(PORT_W, 1'b0, 0);
    set_ring(RING_FIRST, 64);
    set_route(PORT_W, 1'b1, PORT_LOCAL);
    bench::send_frame(PORT_W, 1, 5'd3);
    wait_done({figure, ", first frame"});
    bench::max_wait = 0;

    for (int round = 0; round < rounds; round++) begin
      int planned;
      int spacing = FASTEST_PCLK_PERIODS * pclk_cycles;
      int late = round % 3;
      int setup;
      int access [3];
      logic error [3];

      if (round % 4 == 0) begin
        bank_load(35, 0, 1000);
      end else begin
        bank_load(35, 0, 0);
      end
      send_frame_part(PORT_W, 0, 7, 8, 5'(16 + round % 8));
      wait_cycles(16);
      set_route(PORT_W, 1'b0, 0);
      plan_write(planned);
      fork
        begin
          wait_for_cycle(planned - 30);
          for (int index = 0; index < 14; index++) begin
            void'(bench::send_packet(PORT_N, 2'd1, 2'd1, 2'd1, 2'd2, 11'h008, 1, 5'd2));
          end
          wait_for_cycle(planned - 4);
          send_frame_part(PORT_W, 7, 1, 8, 5'(16 + round % 8));
          ring_model_write(REG_RING_BASE, 32'(RING_FIRST));
          wait_for_cycle(planned + spacing - 20);
          for (int index = 0; index < 14; index++) begin
            void'(bench::send_packet(PORT_N, 2'd1, 2'd1, 2'd1, 2'd2, 11'h008, 1, 5'd2));
          end
          wait_for_cycle(planned + spacing + late);
          bench::model_route_enable[PORT_W] = 1'b1;
          bench::model_route_out[PORT_W] = 3'(PORT_LOCAL);
          bench::send_frame(PORT_W, 1, 5'd24);
        end
        begin
          repeat (2) @(negedge pclk);
          apb_write_direct(REG_RING_BASE, 32'(RING_FIRST), setup, access[0], error[0], 1'b1);
          apb_write_direct(REG_PROUTE + 12'(4 * PORT_W), {28'd0, 3'(PORT_LOCAL), 1'b1}, setup,
                           access[1], error[1], 1'b1);
          apb_write_direct(REG_RING_SIZE, 32'd64, setup, access[2], error[2]);
        end
      join
      judge_write({figure, ", ring write"}, planned, access[0], error[0], 1'b0);
      if (access[1] != planned + spacing || error[1] !== 1'b0) begin
        bench::fail($sformatf("%s: route enabled in cycle %0d with pslverr %b, planned for %0d",
                              figure, access[1], error[1], planned + spacing));
      end
      judge_write({figure, ", ring write after the enable"}, access[2], access[2], error[2], 1'b1);
      for (int index = 1; index < 3; index++) begin
        if (access[index] - access[index - 1] < shortest_spacing) begin
          shortest_spacing = access[index] - access[index - 1];
        end
      end
    end
    bank_wait_done(figure);
    set_route(PORT_W, 1'b0, 0);

    $display("FIGURE ring_access_spacing_cycles %0d", shortest_spacing);
    if (shortest_spacing < ACCESS_SPACING) begin
      bench::fail($sformatf("%s: two APB accesses %0d clk cycles apart, under %0d", figure,
                            shortest_spacing, ACCESS_SPACING));
    end
  endtask

  task automatic ring_wait();
    fill_memory(0, 1024);
    set_route(PORT_LOCAL, 1'b1, PORT_E);

    // writes inside seven-word frames that start on bank 0
    bank_wait_rounds(1, 7, 0, 12, "ring_refused_wait_cycles");

    // Writes between frames, in the cycle after an eight-word frame's last word is written on
    // bank 0, as the next frame's head leaves its buffer. Release 1.3 refuses them because the
    // route is enabled. Accepted, they would put that frame's word on bank 0 four cycles later.
    bank_wait_rounds(11, 8, 1, 12, "ring_between_wait_cycles");

    // the accepted write between frames, with the route off around it
    bank_wait_enable(12, "ring_enable_wait_cycles");
    set_route(PORT_LOCAL, 1'b0, 0);
  endtask

  // A pclk reset cuts a ring write while frames arrive, with the west route into the local port
  // and without it. The route stays through the reset, so the cut write and the first one served
  // after it are refused. A clk reset in mid-traffic clears the routes, so the first ring writes
  // that the bridge serves after it are accepted.
  task automatic ring_resets();
    real phases [2] = '{1.7, 6.6};
    logic [31:0] rdata;
    logic error;

    set_route(PORT_W, 1'b0, 0);
    set_ring(RING_FIRST, 64);
    for (int round = 0; round < 2; round++) begin
      string what = $sformatf("ring write cut by a pclk reset, %s route into the local port",
                              choose(round == 0, "with a", "without a"));
      if (round == 0) begin
        set_route(PORT_W, 1'b1, PORT_LOCAL);
      end else begin
        set_route(PORT_N, 1'b1, PORT_S);
      end
      bench::send_frame(round == 0 ? PORT_W : PORT_N, 40, 5'(12 + round), 0, 64'd0, 2);
      wait_cycles(10);
      apb_post(1'b1, REG_RING_BASE, 32'(RING_SECOND), '0, '0, 0, 1'b0);
      #(phases[round] * 3.0);
      pclk_reset_pulse(phases[round]);
      apb_sync();
      apb_write(REG_RING_BASE, 32'(RING_SECOND), 1'b1);
      if (round == 0) begin
        ring_write(REG_RING_BASE, 32'(RING_SECOND));
        apb_check(REG_RING_BASE, 32'(RING_FIRST), '1, 1'b0);
        apb_check(REG_PROUTE + 12'(4 * PORT_W), {28'd0, 3'(PORT_LOCAL), 1'b1}, '1, 1'b0);
        wait_done(what);
        set_route(PORT_W, 1'b0, 0);
      end else begin
        apb_read(REG_RING_BASE, rdata, error);
        if (rdata !== 32'(RING_FIRST) && rdata !== 32'(RING_SECOND)) begin
          bench::fail($sformatf("%s: RING_BASE reads %08h", what, rdata));
        end
        ring_write(REG_RING_BASE, 32'(RING_SECOND));
        wait_done(what);
        set_route(PORT_N, 1'b0, 0);
      end
      check_ring(what);
    end

    // The release is placed so that the first ring write's access falls `lag` cycles after it,
    // and the bridge serves every access that starts three pclk periods or more after the release.
    for (int round = 0; round < 4; round++) begin
      int lags [4] = '{6, 18, 26, 38};
      string what = $sformatf("ring writes after a clk reset, %s route into the local port before it",
                              choose(round % 2 == 0, "with a", "without a"));
      int first = bench::ring_address();
      int planned;
      int setup;
      int access;
      if (round % 2 == 0) begin
        set_route(PORT_W, 1'b1, PORT_LOCAL);
      end else begin
        set_route(PORT_N, 1'b1, PORT_S);
      end
      bench::send_frame(round % 2 == 0 ? PORT_W : PORT_N, 40, 5'(14 + round), 0, 64'd0, 2);
      void'(bench::send_packet(PORT_E, 2'd0, 2'd1, 2'd2, 2'd1, 11'h0, 8, 5'd3));
      wait_cycles(30 + 7 * round);
      assert_clk_reset(phases[round % 2] / 10.0);
      wait_cycles(4);
      for (int index = 0; index < 8; index++) begin
        bench::input_queue[index].delete();
      end
      for (int index = 0; index < 40 && round % 2 == 0; index++) begin
        bench::shadow_forget(first + index);
      end
      while (clk_reset_edges < 48) begin
        @(negedge clk);
      end

      plan_write(planned);
      fork
        begin
          wait_for_cycle(planned - lags[round]);
          rst_n = 1'b1;
        end
        begin
          repeat (2) @(negedge pclk);
          apb_write_direct(REG_RING_BASE, 32'(RING_SECOND), setup, access, error);
        end
      join
      repeat (4) @(posedge clk);
      $display("%s: first ring write %0d cycles after the release, pslverr %b", what,
               lags[round], error);
      if (error === 1'b0) begin
        ring_model_write(REG_RING_BASE, 32'(RING_SECOND));
      end else if (error !== 1'b1 || lags[round] - SYNC_STAGES >= 3 * pclk_cycles) begin
        bench::fail($sformatf("%s: ring write %0d cycles after the release gave pslverr %b", what,
                              lags[round], error));
      end

      // the routes are gone, so the next writes are accepted
      ring_write(REG_RING_SIZE, 32'd64);
      apb_check(REG_PROUTE + 12'(4 * PORT_W), 32'h0, '1, 1'b0);
      apb_check(REG_HELD, 32'h0, '1, 1'b0);
      ring_write(REG_RING_BASE, 32'(RING_SECOND));

      // the node back in service, and a route refusing the ring again
      set_node(2'd1, 2'd1);
      enable_router();
      for (int port = 0; port < 4; port++) begin
        bench::neighbour_ready(port);
      end
      wait_cycles(WH_CREDITS + 8);
      set_route(PORT_W, 1'b1, PORT_LOCAL);
      ring_write(REG_RING_BASE, 32'(RING_FIRST));
      bench::send_frame(PORT_W, 6, 5'd16);
      wait_done(what);
      set_route(PORT_W, 1'b0, 0);
      check_ring(what);
    end
  endtask

  task automatic test_ring(string part);
    bit all = part == "ring_window";
    start_node(2'd1, 2'd1);
    fill_memory(0, 256);
    fill_memory(RING_FIRST, 256);
    measure_apb_timing();
    if (all || part == "ring_routes") begin
      ring_routes();
    end
    if (all || part == "ring_edges") begin
      ring_edges();
    end
    if (all || part == "ring_move") begin
      ring_move();
    end
    if (all || part == "ring_wait") begin
      ring_wait();
    end
    if (all || part == "ring_resets") begin
      ring_resets();
    end
    $display("ring writes: %0d accepted, %0d refused", ring_accepted, ring_refused);
    check_credits_home(part);
  endtask

  // random traffic from the reference model
  logic [159:0] case_words [32768];

  task automatic test_random();
    string path;
    if (!$value$plusargs("case=%s", path)) begin
      bench::fail("random test needs +case=FILE");
      return;
    end
    for (int index = 0; index < 32768; index++) begin
      case_words[index] = '0;
    end
    $readmemh(path, case_words);
    for (int index = 0; index < 32768; index++) begin
      logic [159:0] word = case_words[index];
      logic [7:0]  op = word[159:152];
      int          port = int'(word[151:144]);
      int          gap = int'(word[143:128]);
      logic [15:0] addr = word[127:112];
      logic [15:0] aux = word[111:96];
      logic [31:0] mask = word[95:64];
      logic [63:0] data = word[63:0];
      if ($isunknown(word) || op == 8'h00) begin
        break;
      end
      case (op)
        8'h01: apb_write(addr[11:0], data[31:0], aux[8]);
        8'h02: apb_check(addr[11:0], data[31:0], mask, aux[8]);
        8'h03: begin
          request_t request;
          request.write = 1'b1;
          request.addr = addr[10:0];
          request.data = data;
          request.from_shadow = 1'b0;
          request.probe = 1'b0;
          request.gap = 16'(gap);
          bench::request_queue[port].push_back(request);
        end
        8'h04: begin
          request_t request;
          request.write = 1'b0;
          request.addr = addr[10:0];
          request.data = data;
          request.from_shadow = 1'b0;
          request.probe = 1'b0;
          request.gap = 16'(gap);
          bench::request_queue[port].push_back(request);
        end
        8'h05: void'(bench::queue_flit(port, data, aux[7:0], gap));
        8'h06: bench::expect_flit(port, int'(addr), data, aux[7:0], 0);
        8'h07: wait_done($sformatf("case step %0d", index), 8000);
        8'h08: wait_cycles(gap);
        8'h09: begin
          bench::router_enable_started = 1'b1;
          for (int link = 0; link < 4; link++) begin
            bench::neighbour_ready(link);
          end
        end
        8'h0A: check_credits_home($sformatf("case step %0d", index));
        8'h0B: bench::status_queue.push_back(data[31:0]);
        8'h0C: begin
          bench::model_overflow = aux[0];
          check_status($sformatf("case step %0d", index));
        end
        default: bench::fail($sformatf("case step %0d: unknown operation %02h", index, op));
      endcase
    end
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "reset_clk": test_reset_clk();
      "reset_pclk": test_reset_pclk();
      "persistent": test_persistent();
      "dma": test_dma();
      "links": test_links();
      "banks": test_banks();
      "registers": test_registers();
      "saturate": test_saturate();
      "random": test_random();
      "ring_window", "ring_routes", "ring_edges", "ring_move", "ring_wait", "ring_resets": test_ring(name);
      default: bench::fail({"unknown test ", name});
    endcase
  endtask


  initial begin
    for (int port = 0; port < 4; port++) begin
      proc_valid[port] = 1'b0;
      proc_write[port] = 1'b0;
      proc_addr[port] = '0;
      proc_wdata[port] = '0;
      in_valid[port] = 1'b0;
      in_data[port] = '0;
      in_side[port] = '0;
      out_credit[port] = '0;
      bench::idle_count[port] = 0;
      bench::last_response[port] = -1000;
      bench::accepted_count[port] = 0;
      bench::load_count[port] = 0;
      bench::credit_seen[port] = '0;
      bench::credit_given_1[port] = '0;
      bench::credit_given_2[port] = '0;
      bench::sink_tied[port] = 1'b0;
      bench::echo_to[port] = -1;
      bench::sink_free_since[port] = 1 << 30;
      for (int class_bit = 0; class_bit < 2; class_bit++) begin
        bench::upstream_credits[port][class_bit] = 0;
        bench::input_sent[port][class_bit] = 0;
        bench::sink_avail[port][class_bit] = 0;
        bench::sink_initial[port][class_bit] = 0;
        bench::sink_pending[port][class_bit] = 0;
        bench::sink_hold[port][class_bit] = 1'b0;
        bench::lock_source[port][class_bit] = -1;
        bench::output_count[port][class_bit] = 0;
      end
    end
    for (int index = 0; index < 8; index++) begin
      bench::input_idle[index] = 0;
    end
    for (int addr = 0; addr < 2048; addr++) begin
      bench::shadow_value[addr] = '0;
      bench::shadow_alt[addr] = '0;
      bench::shadow_state[addr] = 2'd0;
    end
    bench::reset_register_model();

    void'($value$plusargs("test=%s", test_name));
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) begin
        bench::random_state = bench::random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
      end
    end

    // Both resets fall before the first clock edge, so that asynchronous clears see an edge in
    // every model, and last six pclk cycles with both clocks running.
    #(0.1);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(60.0);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge pclk);

    $display("test %s", test_name);
    bench::clear_rates();
    run_test(test_name);
    if (bench::max_probe_latency > 0) begin
      $display("FIGURE load_latency_cycles %0d", bench::max_probe_latency);
    end
    if (bench::max_route_latency > 0) begin
      $display("FIGURE route_latency_cycles %0d", bench::max_route_latency);
    end

    wait_cycles(20);
    $display("FIGURE cycles %0d", bench::cycle);
    if (bench::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", bench::errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  real watchdog_period = 1.0;

  initial begin
    string watched_test = "workload";
    int watchdog_cycles = WATCHDOG_CYCLES;
    void'($value$plusargs("period_ns=%f", watchdog_period));
    void'($value$plusargs("test=%s", watched_test));
    if (watched_test == "saturate") begin
      watchdog_cycles = SATURATE_WATCHDOG_CYCLES;
    end else if (watched_test.substr(0, 4) == "ring_") begin
      watchdog_cycles = RING_WATCHDOG_CYCLES;
    end
    #(watchdog_cycles * watchdog_period);
    $display("watchdog: test %s did not finish in %0d cycles", watched_test, watchdog_cycles);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
