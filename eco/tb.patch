diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -8,61 +8,78 @@
 output sorted by input and class, the expected receive status records and the register state,
 all built from the specification. The random run takes its stimulus and expected results from
 the reference model instead (``model/dmr_model.py``, cases written by ``model/make_cases.py``
-into ``tests/cases/``).
+into ``tests/cases/eco1/``).
 
 A run ends with ``BENCH PASS`` or ``BENCH FAIL``. Every error prints the cycle and what was
 expected. The bench stops after 20 errors, and a watchdog ends a run after 60,000 cycles
-(100,000 in the saturation run). No output is judged before the reset has acted, so the same
-runs serve a netlist that starts from unknown or random values. The bench keeps its own random
-generator, seeded by ``+seed``, so a run repeats exactly in any simulator.
+(100,000 in the saturation run and 150,000 in the ring run). No output is judged before the
+reset has acted, so the same runs serve a netlist that starts from unknown or random values.
+The bench keeps its own random generator, seeded by ``+seed``, so a run repeats exactly in any
+simulator.
 
 Runs
 ----
 
-================================================  ================================================
-Plusargs                                          Covers
-================================================  ================================================
-``+test=workload``                                Sustained mix for the throughput figures and the
-                                                  power activity: four processors streaming, a
-                                                  transmit frame and a receive frame, wormhole
-                                                  traffic on every mesh output.
-``+test=reset_clk``                               ``rst_n`` alone at six phases in mid-traffic and
-                                                  across an APB access, the first processor, APB
-                                                  and mesh access after it.
-``+test=reset_pclk``                              ``presetn`` alone at six phases with traffic
-                                                  running, the first APB access after it (refused,
-                                                  since its setup phase falls in the bridge's
-                                                  reset), accesses held through the reset, and a
-                                                  descriptor push before it sent exactly once.
-``+test=persistent``                              Persistent frames: interleaving at the local
-                                                  output, passing a stalled packet, route changes
-                                                  and refusals mid-frame, discarded frames, a
-                                                  stream holding off a packet, every persistent
-                                                  buffer filled to its depth behind a stalled
-                                                  output.
-``+test=dma``                                     Transmit blocks of 33 and 40 words, descriptor
-                                                  refusals, wrapping, packets of the wrong length,
-                                                  status queue overflow, loopback throughput.
-``+test=links``                                   Enable rules, credits once per reset, round
-                                                  robin at every mesh output and at the local
-                                                  output, one flit per cycle on every output and
-                                                  into the local input, wrong-way heads,
-                                                  neighbours enabled in either order, an
-                                                  unconnected link.
-``+test=banks``                                   DMA write priority under full processor load,
-                                                  ring size rules, worst processor wait, two
-                                                  writes to one word in one cycle.
-``+test=registers``                               Reset values, every PSLVERR rule of the register
-                                                  map, and access phases without a setup phase.
-``+test=saturate``                                WRONG_WAY and FRAME_DROP read at 0xFFFE, 0xFFFF
-                                                  and past it, then cleared. One-flit frames at a
-                                                  disabled route and two-flit wrong-way packets on
-                                                  two inputs run together at full rate, about
-                                                  69,000 cycles.
-``+test=random +case=tests/cases/random_1.hex``   Random traffic checked against the reference
-                                                  model.
-``+test=random +case=tests/cases/random_2.hex``   The same with a second seed.
-================================================  ================================================
+=====================================================  ================================================
+Plusargs                                               Covers
+=====================================================  ================================================
+``+test=workload``                                     Sustained mix for the throughput figures and the
+                                                       power activity: four processors streaming, a
+                                                       transmit frame and a receive frame, wormhole
+                                                       traffic on every mesh output.
+``+test=reset_clk``                                    ``rst_n`` alone at six phases in mid-traffic and
+                                                       across an APB access, the first processor, APB
+                                                       and mesh access after it.
+``+test=reset_pclk``                                   ``presetn`` alone at six phases with traffic
+                                                       running, the first APB access after it (refused,
+                                                       since its setup phase falls in the bridge's
+                                                       reset), accesses held through the reset, and a
+                                                       descriptor push before it sent exactly once.
+``+test=persistent``                                   Persistent frames: interleaving at the local
+                                                       output, passing a stalled packet, route changes
+                                                       and refusals mid-frame, discarded frames, a
+                                                       stream holding off a packet, every persistent
+                                                       buffer filled to its depth behind a stalled
+                                                       output.
+``+test=dma``                                          Transmit blocks of 33 and 40 words, descriptor
+                                                       refusals, wrapping, packets of the wrong length,
+                                                       status queue overflow, loopback throughput.
+``+test=links``                                        Enable rules, credits once per reset, round
+                                                       robin at every mesh output and at the local
+                                                       output, one flit per cycle on every output and
+                                                       into the local input, wrong-way heads,
+                                                       neighbours enabled in either order, an
+                                                       unconnected link.
+``+test=banks``                                        DMA write priority under full processor load,
+                                                       ring size rules, worst processor wait, two
+                                                       writes to one word in one cycle.
+``+test=registers``                                    Reset values, every PSLVERR rule of the register
+                                                       map, and access phases without a setup phase.
+``+test=saturate``                                     WRONG_WAY and FRAME_DROP read at 0xFFFE, 0xFFFF
+                                                       and past it, then cleared. One-flit frames at a
+                                                       disabled route and two-flit wrong-way packets on
+                                                       two inputs run together at full rate, about
+                                                       69,000 cycles.
+``+test=ring_window``                                  RING_BASE and RING_SIZE writes against routes
+                                                       and frames into the local port: routes of each
+                                                       input enabled, turned, disabled and moved, the
+                                                       transmit channel beside the writes, writes at
+                                                       the head and at the tail of frames with each
+                                                       term of the window alone, heads around the
+                                                       first accepted write, the ring move, the
+                                                       processor wait beside ring writes, and resets,
+                                                       about 78,000 cycles.
+``+test=random +case=tests/cases/eco1/random_1.hex``   Random traffic checked against the reference
+                                                       model.
+``+test=random +case=tests/cases/eco1/random_2.hex``   The same with a second seed.
+=====================================================  ================================================
+
+The ring run drives each timed write itself, so that its access falls in a planned ``clk``
+cycle, and launches flits to meet it. A flit queued in cycle *x* - 1 leaves its input buffer
+in cycle *x*. Each case checks PSLVERR, the register read-back, RING_PTR, FRAME_DROP, the
+status records and every ring word through the processor ports. ``+test=ring_routes``,
+``+test=ring_edges``, ``+test=ring_move``, ``+test=ring_wait`` and ``+test=ring_resets`` run
+its parts alone.
 
 An access that the master holds through a ``pclk`` reset is checked on its effects, since its
 PSLVERR does not tell whether it ran before the reset. If the reset falls before the setup
@@ -80,7 +97,11 @@
 ``window_start_ns`` and ``window_end_ns`` for the power window. Runs that measure them also
 print ``load_latency_cycles`` (conflict-free probe loads, launch to capture) and
 ``route_latency_cycles`` (persistent flits that found a credit), and the banks run prints
-``processor_wait_cycles``.
+``processor_wait_cycles``. The ring run prints the same wait beside ring writes inside frames
+(``ring_refused_wait_cycles``), between frames with the route enabled
+(``ring_between_wait_cycles``) and accepted between frames with the route enabled again at the
+fastest APB rate (``ring_enable_wait_cycles``), each held to 10 cycles, and the shortest
+spacing of two APB accesses in ``clk`` cycles (``ring_access_spacing_cycles``, at least 59).
 
 Running by hand
 ---------------
@@ -95,7 +116,7 @@
 
 The cases are written again with::
 
-    python3 model/make_cases.py --seed 1 --output tests/cases/random_1.hex
+    python3 model/make_cases.py --seed 1 --output tests/cases/eco1/random_1.hex
 
 The four-state simulator's command is in ``tools/``.
 
diff -ruN a/tb/dmr_bench_pkg.sv b/tb/dmr_bench_pkg.sv
--- a/tb/dmr_bench_pkg.sv
+++ b/tb/dmr_bench_pkg.sv
@@ -10,6 +10,7 @@
   localparam int MAX_ERRORS = 20;
   localparam int WATCHDOG_CYCLES = 60000;
   localparam int SATURATE_WATCHDOG_CYCLES = 100000;
+  localparam int RING_WATCHDOG_CYCLES = 150000;
   localparam int COUNTER_MAX = 16'hFFFF;
 
   // register map
@@ -349,6 +350,16 @@
       model_overflow = 1'b0;
     endfunction
 
+    // from release 1.3 a ring register write is refused while any such route is enabled
+    static function bit route_into_local();
+      for (int port = 0; port < PORT_LOCAL; port++) begin
+        if (model_route_enable[port] && model_route_out[port] == 3'(PORT_LOCAL)) begin
+          return 1'b1;
+        end
+      end
+      return 1'b0;
+    endfunction
+
     static function logic [31:0] counter_reading(int count);
       return 32'(count > COUNTER_MAX ? COUNTER_MAX : count);
     endfunction
diff -ruN a/tb/dmr_node_tb.sv b/tb/dmr_node_tb.sv
--- a/tb/dmr_node_tb.sv
+++ b/tb/dmr_node_tb.sv
@@ -685,10 +685,13 @@
   endtask
 
   task automatic set_ring(int base, int size);
-    bit refused = size == 0 || size % 8 != 0 || size > 2048;
-    apb_write(REG_RING_BASE, 32'(base), 1'b0);
-    bench::model_ring_base = base;
-    bench::model_ring_offset = 0;
+    bit closed = bench::route_into_local();
+    bit refused = closed || size == 0 || size % 8 != 0 || size > 2048;
+    apb_write(REG_RING_BASE, 32'(base), closed);
+    if (!closed) begin
+      bench::model_ring_base = base;
+      bench::model_ring_offset = 0;
+    end
     apb_write(REG_RING_SIZE, 32'(size), refused);
     if (!refused) begin
       bench::model_ring_size = size;
@@ -1575,9 +1578,9 @@
     check_status("two sources");
 
     // loopback through the east link into the receive ring
+    set_ring(1024, 128);
     set_route(PORT_LOCAL, 1'b1, PORT_E);
     set_route(PORT_E, 1'b1, PORT_LOCAL);
-    set_ring(1024, 128);
     for (int index = 0; index < 96; index++) begin
       bench::shadow_write(bench::ring_address(), bench::shadow_value[index]);
       bench::ring_advance();
@@ -1851,7 +1854,8 @@
     check_memory(1024, 256, "receive ring");
     check_status("stream into the local port");
 
-    // ring sizes
+    // ring sizes, with the route into the local port off
+    set_route(PORT_W, 1'b0, 0);
     set_ring(1024, 0);
     set_ring(1024, 4);
     set_ring(1024, 12);
@@ -1862,6 +1866,7 @@
     apb_check(REG_RING_SIZE, 32'd2048, '1, 1'b0);
     set_ring(1024, 256);
     apb_check(REG_RING_PTR, 32'd1024, '1, 1'b0);
+    set_route(PORT_W, 1'b1, PORT_LOCAL);
 
     // worst processor wait: one-word packets to one word, with a frame filling the ring beside
     // them, under full load of the packets' bank
@@ -2131,6 +2136,748 @@
     check_credits_home("saturate");
   endtask
 
+  // ring writes against routes and frames into the local port
+
+  // The clk side performs an access SYNC_STAGES edges after the pclk edge that starts it, and
+  // accesses at the fastest APB rate start six pclk periods apart. The spacing of pclk edges in
+  // clk cycles follows the two periods, so it is measured in each run.
+  localparam int SYNC_STAGES = 2;
+  localparam int FASTEST_PCLK_PERIODS = 6;
+  localparam int ACCESS_SPACING = 59;
+  localparam int RING_FIRST = 1024;
+  localparam int RING_SECOND = 1152;
+  int pclk_cycles = 0;
+  int apb_lead = 0;
+  int ring_accepted = 0;
+  int ring_refused = 0;
+  int shortest_spacing = 1 << 30;
+  int frame_route [4];
+
+  task automatic wait_for_cycle(int target);
+    if (bench::cycle >= target) begin
+      bench::fail($sformatf("bench: cycle %0d planned after it had passed", target));
+    end
+    do begin
+      @(posedge clk);
+      #(period_ns / 4.0);
+    end while (bench::cycle < target);
+  endtask
+
+  // A write driven here rather than by the master process, so that its setup phase goes out at
+  // the next pclk falling edge. With hold set the bus stays selected, so that a next write follows
+  // at the fastest rate.
+  task automatic apb_write_direct(logic [11:0] addr, logic [31:0] wdata, output int setup,
+                                  output int access, output logic error, input bit hold = 1'b0);
+    int edges = 0;
+    @(negedge pclk);
+    setup = bench::cycle;
+    apb_psel <= 1'b1;
+    apb_penable <= 1'b0;
+    apb_pwrite <= 1'b1;
+    apb_paddr <= addr;
+    apb_pwdata <= wdata;
+    @(negedge pclk);
+    apb_penable <= 1'b1;
+    @(posedge pclk);
+    access = bench::cycle + SYNC_STAGES;
+    do begin
+      @(posedge pclk);
+      edges++;
+    end while (apb_pready !== 1'b1 && edges < 60);
+    error = apb_pready === 1'b1 ? apb_pslverr : 1'bx;
+    if (apb_pready !== 1'b1) begin
+      bench::fail($sformatf("apb: write of %08h to 0x%03h never completed", wdata, addr));
+    end
+    if (!hold) begin
+      @(negedge pclk);
+      apb_psel <= 1'b0;
+      apb_penable <= 1'b0;
+    end
+  endtask
+
+  task automatic measure_apb_timing();
+    int first;
+    int setup;
+    int access;
+    logic error;
+    apb_sync();
+    @(negedge pclk);
+    first = bench::cycle;
+    apb_write_direct(REG_TXD_SRC, 32'h0, setup, access, error);
+    pclk_cycles = setup - first;
+    apb_lead = access - setup;
+  endtask
+
+  // the access cycle of a write whose setup phase goes out at the third pclk falling edge from now
+  task automatic plan_write(output int planned);
+    apb_sync();
+    @(negedge pclk);
+    planned = bench::cycle + 3 * pclk_cycles + apb_lead;
+  endtask
+
+  function automatic void judge_write(string what, int planned, int access, logic error,
+                                      bit refused);
+    if (access != planned) begin
+      bench::fail($sformatf("%s: access in cycle %0d, planned for %0d", what, access, planned));
+    end
+    if (error !== refused) begin
+      bench::fail($sformatf("%s: pslverr %b, expected %b", what, error, refused));
+    end
+    if (refused) begin
+      ring_refused++;
+    end else begin
+      ring_accepted++;
+    end
+  endfunction
+
+  function automatic string choose(bit condition, string when_true, string when_false);
+    return condition ? when_true : when_false;
+  endfunction
+
+  function automatic string signed_text(int value);
+    return $sformatf("%s%0d", value < 0 ? "-" : "+", value < 0 ? -value : value);
+  endfunction
+
+  function automatic void ring_model_write(logic [11:0] addr, logic [31:0] value);
+    if (addr == REG_RING_BASE) begin
+      bench::model_ring_base = int'(value[10:0]);
+    end else begin
+      bench::model_ring_size = int'(value[11:0]);
+    end
+    bench::model_ring_offset = 0;
+  endfunction
+
+  // one write through the master process, refused while a route leads into the local port
+  task automatic ring_write(logic [11:0] addr, logic [31:0] value);
+    bit refused = bench::route_into_local();
+    apb_write(addr, value, refused);
+    if (!refused) begin
+      ring_model_write(addr, value);
+      ring_accepted++;
+    end else begin
+      ring_refused++;
+    end
+  endtask
+
+  // Flits first to first + count - 1 of a frame of `length` words, the first of them after `gap`
+  // idle cycles. The frame keeps the route that the model has when its head is queued.
+  function automatic void send_frame_part(int in_port, int first, int count, int length,
+                                          logic [4:0] tag, int gap = 0);
+    if (first == 0) begin
+      frame_route[in_port] = bench::model_route_enable[in_port] ? int'(bench::model_route_out[in_port]) : -1;
+      if (frame_route[in_port] < 0) begin
+        bench::model_frame_drop++;
+      end
+    end
+    for (int index = first; index < first + count; index++) begin
+      logic [63:0] data = bench::random64();
+      logic [7:0] side = bench::side_bits(index == 0, index == length - 1, 1'b1, tag);
+      int id = bench::queue_flit(in_port, data, side, index == first ? gap : 0);
+      if (frame_route[in_port] == PORT_LOCAL) begin
+        bench::shadow_write(bench::ring_address(), data);
+        bench::ring_advance();
+      end else if (frame_route[in_port] >= 0) begin
+        bench::expect_flit(frame_route[in_port], in_port, data, side, id);
+      end
+    end
+    if (first + count == length && frame_route[in_port] == PORT_LOCAL) begin
+      bench::push_status(bench::status_record(1'b1, 2'd0, 2'd0, tag, length, 1'b0));
+    end
+  endfunction
+
+  task automatic check_ring(string what);
+    apb_check(REG_RING_BASE, 32'(bench::model_ring_base), '1, 1'b0);
+    apb_check(REG_RING_SIZE, 32'(bench::model_ring_size), '1, 1'b0);
+    check_counters(what);
+    check_status(what);
+    check_memory(RING_FIRST, 128, what);
+    check_memory(RING_SECOND, 64, what);
+  endtask
+
+  // the ring at RING_FIRST with its pointer eight words in, on the bank of both bases, and the
+  // west input routed into it
+  task automatic ring_start(string what);
+    set_route(PORT_W, 1'b0, 0);
+    set_ring(RING_FIRST, 64);
+    set_route(PORT_W, 1'b1, PORT_LOCAL);
+    bench::send_frame(PORT_W, 8, 5'd1);
+    wait_done({what, ", first frame"});
+  endtask
+
+  // routes alone, with no frame in sight
+  task automatic ring_routes();
+    // each mesh input routed into the local port, turned to a mesh output, disabled, and given an
+    // output above the local port
+    set_route(PORT_W, 1'b0, 0);
+    set_ring(RING_FIRST, 64);
+    for (int port = 0; port < 4; port++) begin
+      string what = $sformatf("ring writes with the route of input %0d", port);
+      set_route(port, 1'b1, PORT_LOCAL);
+      bench::send_frame(port, 3, 5'(8 + port));
+      wait_done(what);
+      ring_write(REG_RING_BASE, 32'(RING_SECOND));
+      ring_write(REG_RING_SIZE, 32'd128);
+      check_counters(what);
+      set_route(port, 1'b1, (port + 1) % 4);
+      ring_write(REG_RING_BASE, 32'(RING_FIRST));
+      set_route(port, 1'b0, PORT_LOCAL);
+      ring_write(REG_RING_SIZE, 32'd64);
+      apb_check(REG_PROUTE + 12'(4 * port), {28'd0, 3'(PORT_LOCAL), 1'b0}, '1, 1'b0);
+      set_route(port, 1'b1, 5 + port % 3);
+      set_route(port, 1'b0, 7);
+      ring_write(REG_RING_BASE, 32'(RING_FIRST));
+      set_route(port, 1'b0, 0);
+      check_ring(what);
+    end
+
+    // The local input is left out. Its own frames cannot reach the local output, and its packets
+    // to its own node are discarded, so ring writes are accepted while the transmit channel runs.
+    set_route(PORT_LOCAL, 1'b1, PORT_LOCAL);
+    set_route(PORT_LOCAL, 1'b1, PORT_E);
+    push_descriptor(1'b1, 0, 200, 2'd0, 2'd0, 0, 5'd12);
+    ring_write(REG_RING_BASE, 32'(RING_SECOND));
+    push_descriptor(1'b0, 0, 64, 2'd1, 2'd1, 0, 5'd13);
+    ring_write(REG_RING_SIZE, 32'd64);
+    wait_done("ring writes beside the transmit channel");
+    set_route(PORT_LOCAL, 1'b0, 0);
+    check_ring("ring writes beside the transmit channel");
+
+    // a route enabled between the two writes of a ring move refuses the second
+    set_ring(RING_FIRST, 64);
+    ring_write(REG_RING_BASE, 32'(RING_SECOND));
+    set_route(PORT_S, 1'b1, PORT_LOCAL);
+    ring_write(REG_RING_SIZE, 32'd128);
+    apb_check(REG_RING_PTR, 32'(RING_SECOND), '1, 1'b0);
+    set_route(PORT_S, 1'b0, 0);
+    ring_write(REG_RING_SIZE, 32'd128);
+    set_route(PORT_S, 1'b1, PORT_LOCAL);
+    bench::send_frame(PORT_S, 5, 5'd14);
+    wait_done("ring pair around a route");
+    set_route(PORT_S, 1'b0, 0);
+    check_ring("ring pair around a route");
+
+    // The route moves from the north input to the east one while a north frame still holds the
+    // local output. The east route and the ring writes wait for its tail.
+    set_ring(RING_FIRST, 64);
+    set_route(PORT_N, 1'b1, PORT_LOCAL);
+    send_frame_part(PORT_N, 0, 5, 8, 5'd15);
+    wait_cycles(16);
+    set_route(PORT_N, 1'b0, 0);
+    set_route(PORT_E, 1'b1, PORT_LOCAL, 1'b1);
+    apb_write(REG_RING_BASE, 32'(RING_SECOND), 1'b1);
+    ring_refused++;
+    send_frame_part(PORT_N, 5, 3, 8, 5'd15);
+    wait_done("route moved between inputs");
+    ring_write(REG_RING_BASE, 32'(RING_SECOND));
+    set_route(PORT_E, 1'b1, PORT_LOCAL);
+    ring_write(REG_RING_SIZE, 32'd128);
+    bench::send_frame(PORT_E, 6, 5'd16);
+    wait_done("route moved between inputs");
+    set_route(PORT_E, 1'b0, 0);
+    check_ring("route moved between inputs");
+  endtask
+
+  // One ring write against one or two frames from the west input. The first head leaves its
+  // buffer in cycle c and the write is performed in cycle c + offset. The second head follows the
+  // first tail after `gap` idle cycles. A write is refused while a route leads into the local
+  // port, and each frame refuses it from the cycle after its head leaves to the cycle its tail's
+  // word is written, two cycles after the tail leaves.
+  task automatic write_against_frames(string what, logic [11:0] addr, logic [31:0] value,
+                                      int offset, int first_length, int second_length = 0,
+                                      int gap = 0, int flit_gap = 0);
+    int lengths [2] = '{first_length, second_length};
+    int heads [2];
+    int tails [2];
+    int count = second_length > 0 ? 2 : 1;
+    bit refused = bench::route_into_local();
+    bit applied = 1'b0;
+    int planned;
+    int setup;
+    int access;
+    logic error;
+
+    heads[0] = 0;
+    tails[0] = (first_length - 1) * (flit_gap + 1);
+    heads[1] = tails[0] + 1 + gap;
+    tails[1] = heads[1] + (second_length - 1) * (flit_gap + 1);
+    for (int frame = 0; frame < count; frame++) begin
+      if (offset >= heads[frame] + 1 && offset <= tails[frame] + 2) begin
+        refused = 1'b1;
+      end
+    end
+
+    plan_write(planned);
+    fork
+      begin
+        wait_for_cycle(planned - offset - 1);
+        for (int frame = 0; frame < count; frame++) begin
+          if (!refused && !applied && offset <= heads[frame]) begin
+            ring_model_write(addr, value);
+            applied = 1'b1;
+          end
+          bench::send_frame(PORT_W, lengths[frame], 5'(2 + frame), frame == 0 ? 0 : gap, 64'd0,
+                            flit_gap);
+        end
+        if (!refused && !applied) begin
+          ring_model_write(addr, value);
+        end
+      end
+      begin
+        repeat (2) @(negedge pclk);
+        apb_write_direct(addr, value, setup, access, error);
+      end
+    join
+    judge_write(what, planned, access, error, refused);
+  endtask
+
+  // with the route into the local port enabled, a write at a frame's head is refused
+  task automatic ring_head_edge(logic [11:0] addr, logic [31:0] value, int offset,
+                                int first_length, int second_length = 0);
+    string what = $sformatf("%s write at c%s, frames of %0d and %0d words, route enabled",
+                            addr == REG_RING_BASE ? "RING_BASE" : "RING_SIZE", signed_text(offset),
+                            first_length, second_length);
+    ring_start(what);
+    write_against_frames(what, addr, value, offset, first_length, second_length);
+    wait_done(what);
+    check_ring(what);
+  endtask
+
+  // An eight-word frame latched into the local port, its route then disabled or turned east, and
+  // its tail leaving in cycle t - back for a write in cycle t. With `together` the flit ahead of
+  // the tail leaves in the cycle before it, otherwise long before, so that each term of the window
+  // is met alone: HELD[4] up to the tail, the output register after it, then the buffer.
+  task automatic ring_tail_edge(logic [11:0] addr, logic [31:0] value, int back, bit together,
+                                bit turn);
+    string what = $sformatf("%s write at d%s, flit before the tail %s, route %s",
+                            addr == REG_RING_BASE ? "RING_BASE" : "RING_SIZE", signed_text(back),
+                            choose(together, "at d-1", "long before"), choose(turn, "turned east", "disabled"));
+    int early = together ? 6 : 7;
+    bit refused = back <= 2;
+    int planned;
+    int setup;
+    int access;
+    logic error;
+
+    ring_start(what);
+    send_frame_part(PORT_W, 0, early, 8, 5'd2);
+    wait_cycles(16);
+    set_route(PORT_W, turn, turn ? PORT_E : 0);
+    apb_check(REG_HELD, 32'(1 << PORT_LOCAL), '1, 1'b0);
+    apb_check(REG_PROUTE + 12'(4 * PORT_W),
+              {20'd0, 3'(PORT_LOCAL), 1'b1, 4'd0, turn ? 3'(PORT_E) : 3'd0, turn}, '1, 1'b0);
+
+    plan_write(planned);
+    fork
+      begin
+        wait_for_cycle(planned - back - (8 - early));
+        send_frame_part(PORT_W, early, 8 - early, 8, 5'd2);
+        if (!refused) begin
+          ring_model_write(addr, value);
+        end
+      end
+      begin
+        repeat (2) @(negedge pclk);
+        apb_write_direct(addr, value, setup, access, error);
+      end
+    join
+    judge_write(what, planned, access, error, refused);
+    wait_done(what);
+    set_route(PORT_W, 1'b0, 0);
+    check_ring(what);
+  endtask
+
+  // An accepted write in cycle t, the first after a tail that leaves in t - 3, and a frame whose
+  // head reaches the front of its input buffer in t + delta. No route leads into the local port,
+  // so the head is discarded, or leaves east where the west route was turned, and nothing reaches
+  // the ring.
+  task automatic ring_head_after(int port, int delta, bit turn);
+    string what = $sformatf("head on input %0d at t%s after an accepted write, route %s", port,
+                            signed_text(delta), choose(turn, "turned east", "disabled"));
+    int planned;
+    int setup;
+    int access;
+    logic error;
+
+    ring_start(what);
+    send_frame_part(PORT_W, 0, 7, 8, 5'd3);
+    wait_cycles(16);
+    set_route(PORT_W, turn, turn ? PORT_E : 0);
+
+    plan_write(planned);
+    fork
+      begin
+        wait_for_cycle(planned - 4);
+        send_frame_part(PORT_W, 7, 1, 8, 5'd3);
+        ring_model_write(REG_RING_BASE, 32'(RING_SECOND));
+        wait_for_cycle(planned + delta - 1);
+        bench::send_frame(port, 3, 5'd4);
+      end
+      begin
+        repeat (2) @(negedge pclk);
+        apb_write_direct(REG_RING_BASE, 32'(RING_SECOND), setup, access, error);
+      end
+    join
+    judge_write(what, planned, access, error, 1'b0);
+    wait_done(what);
+    set_route(PORT_W, 1'b0, 0);
+    check_ring(what);
+  endtask
+
+  task automatic ring_edges();
+    logic [11:0] registers [2] = '{REG_RING_BASE, REG_RING_SIZE};
+    logic [31:0] values [2] = '{32'(RING_SECOND), 32'd128};
+    int head_offsets [5] = '{-1, 0, 1, 2, 3};
+    int tail_backs [5] = '{-40, 0, 1, 2, 3};
+    int deltas [4] = '{-1, 0, 1, 2};
+
+    // a one-word frame alone, one-word frames back to back, and a one-word frame ahead of an
+    // eight-word one, all with the route enabled
+    foreach (head_offsets[index]) begin
+      ring_head_edge(registers[index % 2], values[index % 2], head_offsets[index], 1);
+    end
+    ring_head_edge(REG_RING_BASE, 32'(RING_SECOND), 2, 1, 1);
+    ring_head_edge(REG_RING_SIZE, 32'd128, 1, 1, 8);
+
+    // the end of a latched frame whose route was disabled, each term alone, and the flit ahead of
+    // the tail in the cycle before it
+    foreach (tail_backs[index]) begin
+      ring_tail_edge(registers[index % 2], values[index % 2], tail_backs[index], 1'b0, 1'b0);
+    end
+    for (int back = 1; back <= 3; back++) begin
+      ring_tail_edge(registers[back % 2], values[back % 2], back, 1'b1, 1'b0);
+    end
+    ring_tail_edge(REG_RING_BASE, 32'(RING_SECOND), 2, 1'b0, 1'b1);
+    ring_tail_edge(REG_RING_SIZE, 32'd128, 3, 1'b1, 1'b1);
+
+    // heads around the first accepted write
+    foreach (deltas[index]) begin
+      ring_head_after(PORT_W, deltas[index], index % 2 == 1);
+      ring_head_after(PORT_N, deltas[index], 1'b0);
+    end
+  endtask
+
+  // ring move by the interface document's procedure, with frames still coming from the west
+  task automatic ring_move();
+    logic [31:0] rdata;
+    logic error;
+    int polls = 0;
+
+    set_route(PORT_W, 1'b0, 0);
+    set_ring(RING_FIRST, 64);
+    set_route(PORT_W, 1'b1, PORT_LOCAL);
+    bench::send_frame(PORT_W, 50, 5'd7, 0, 64'd0, 7);
+    wait_cycles(20);
+
+    // without the procedure the write is refused while the frame runs
+    apb_write(REG_RING_BASE, 32'(RING_SECOND), 1'b1);
+    apb_check(REG_HELD, 32'(1 << PORT_LOCAL), '1, 1'b0);
+
+    // route off, wait for the frame's end and its record
+    set_route(PORT_W, 1'b0, 0);
+    do begin
+      apb_read(REG_HELD, rdata, error);
+      polls++;
+    end while (rdata[PORT_LOCAL] === 1'b1 && polls < 20);
+    if (polls < 2 || rdata !== 32'h0) begin
+      bench::fail($sformatf("ring move: HELD read %08h after %0d polls", rdata, polls));
+    end
+    bench::send_frame(PORT_W, 5, 5'd8);
+    check_status("ring move");
+
+    // both registers, then the route back on
+    ring_write(REG_RING_BASE, 32'(RING_SECOND));
+    ring_write(REG_RING_SIZE, 32'd128);
+    set_route(PORT_W, 1'b1, PORT_LOCAL);
+    bench::send_frame(PORT_W, 12, 5'd9);
+    wait_done("ring move");
+    set_route(PORT_W, 1'b0, 0);
+    check_ring("ring move");
+  endtask
+
+  // Processors, the transmit channel and one-word packets all queue for bank 0 while frames
+  // enter a ring based on bank 0.
+  task automatic bank_load(int loads, int packets, int block_length);
+    for (int port = 0; port < 4; port++) begin
+      for (int index = 0; index < loads; index++) begin
+        bench::proc_load(port, 8 * (2 + (4 * index + port) % 120));
+      end
+    end
+    for (int index = 0; index < packets; index++) begin
+      void'(bench::send_packet(PORT_N, 2'd1, 2'd1, 2'd1, 2'd2, 11'h008, 1, 5'd2));
+    end
+    if (block_length > 0) begin
+      push_descriptor(1'b1, 16, block_length, 2'd0, 2'd0, 0, 5'd6);
+    end
+    bench::measure_wait = 1'b1;
+  endtask
+
+  task automatic bank_wait_done(string figure);
+    wait_done(figure, 20000);
+    bench::measure_wait = 1'b0;
+    $display("FIGURE %s %0d", figure, bench::max_wait);
+    if (bench::max_wait > WAIT_BOUND) begin
+      bench::fail($sformatf("%s: a processor waited %0d cycles for its bank, over %0d", figure,
+                            bench::max_wait, WAIT_BOUND));
+    end
+    check_ring(figure);
+  endtask
+
+  // Each round is a frame of first_length words and a one-word frame three idle cycles later,
+  // with a RING_BASE write at c + offset while the route into the local port is enabled.
+  task automatic bank_wait_rounds(int offset, int first_length, int start_words, int rounds,
+                                  string figure);
+    set_route(PORT_W, 1'b0, 0);
+    set_ring(RING_FIRST, 64);
+    set_route(PORT_W, 1'b1, PORT_LOCAL);
+    if (start_words > 0) begin
+      bench::send_frame(PORT_W, start_words, 5'd3);
+      wait_done({figure, ", first frame"});
+    end
+    bench::max_wait = 0;
+    bank_load(15 * rounds, 30 * rounds, 40 * rounds > 1000 ? 1000 : 40 * rounds);
+    for (int round = 0; round < rounds; round++) begin
+      write_against_frames(figure, REG_RING_BASE, 32'(RING_FIRST), offset, first_length, 1, 3);
+    end
+    bank_wait_done(figure);
+  endtask
+
+  // Each round latches an eight-word frame whose last word falls on bank 0, disables its route,
+  // and lets its tail leave three cycles before a RING_BASE write, the first cycle that accepts
+  // it. The route is enabled again at the fastest APB rate after the write, and a one-word frame
+  // that waited upstream leaves in the first cycle it can, its word on bank 0 at the new base. A
+  // RING_SIZE write right after the enable is refused.
+  task automatic bank_wait_enable(int rounds, string figure);
+    set_route(PORT_W, 1'b0, 0);
+    set_ring(RING_FIRST, 64);
+    set_route(PORT_W, 1'b1, PORT_LOCAL);
+    bench::send_frame(PORT_W, 1, 5'd3);
+    wait_done({figure, ", first frame"});
+    bench::max_wait = 0;
+
+    for (int round = 0; round < rounds; round++) begin
+      int planned;
+      int spacing = FASTEST_PCLK_PERIODS * pclk_cycles;
+      int late = round % 3;
+      int setup;
+      int access [3];
+      logic error [3];
+
+      if (round % 4 == 0) begin
+        bank_load(35, 0, 1000);
+      end else begin
+        bank_load(35, 0, 0);
+      end
+      send_frame_part(PORT_W, 0, 7, 8, 5'(16 + round % 8));
+      wait_cycles(16);
+      set_route(PORT_W, 1'b0, 0);
+      plan_write(planned);
+      fork
+        begin
+          wait_for_cycle(planned - 30);
+          for (int index = 0; index < 14; index++) begin
+            void'(bench::send_packet(PORT_N, 2'd1, 2'd1, 2'd1, 2'd2, 11'h008, 1, 5'd2));
+          end
+          wait_for_cycle(planned - 4);
+          send_frame_part(PORT_W, 7, 1, 8, 5'(16 + round % 8));
+          ring_model_write(REG_RING_BASE, 32'(RING_FIRST));
+          wait_for_cycle(planned + spacing - 20);
+          for (int index = 0; index < 14; index++) begin
+            void'(bench::send_packet(PORT_N, 2'd1, 2'd1, 2'd1, 2'd2, 11'h008, 1, 5'd2));
+          end
+          wait_for_cycle(planned + spacing + late);
+          bench::model_route_enable[PORT_W] = 1'b1;
+          bench::model_route_out[PORT_W] = 3'(PORT_LOCAL);
+          bench::send_frame(PORT_W, 1, 5'd24);
+        end
+        begin
+          repeat (2) @(negedge pclk);
+          apb_write_direct(REG_RING_BASE, 32'(RING_FIRST), setup, access[0], error[0], 1'b1);
+          apb_write_direct(REG_PROUTE + 12'(4 * PORT_W), {28'd0, 3'(PORT_LOCAL), 1'b1}, setup,
+                           access[1], error[1], 1'b1);
+          apb_write_direct(REG_RING_SIZE, 32'd64, setup, access[2], error[2]);
+        end
+      join
+      judge_write({figure, ", ring write"}, planned, access[0], error[0], 1'b0);
+      if (access[1] != planned + spacing || error[1] !== 1'b0) begin
+        bench::fail($sformatf("%s: route enabled in cycle %0d with pslverr %b, planned for %0d",
+                              figure, access[1], error[1], planned + spacing));
+      end
+      judge_write({figure, ", ring write after the enable"}, access[2], access[2], error[2], 1'b1);
+      for (int index = 1; index < 3; index++) begin
+        if (access[index] - access[index - 1] < shortest_spacing) begin
+          shortest_spacing = access[index] - access[index - 1];
+        end
+      end
+    end
+    bank_wait_done(figure);
+    set_route(PORT_W, 1'b0, 0);
+
+    $display("FIGURE ring_access_spacing_cycles %0d", shortest_spacing);
+    if (shortest_spacing < ACCESS_SPACING) begin
+      bench::fail($sformatf("%s: two APB accesses %0d clk cycles apart, under %0d", figure,
+                            shortest_spacing, ACCESS_SPACING));
+    end
+  endtask
+
+  task automatic ring_wait();
+    fill_memory(0, 1024);
+    set_route(PORT_LOCAL, 1'b1, PORT_E);
+
+    // writes inside seven-word frames that start on bank 0
+    bank_wait_rounds(1, 7, 0, 12, "ring_refused_wait_cycles");
+
+    // Writes between frames, in the cycle after an eight-word frame's last word is written on
+    // bank 0, as the next frame's head leaves its buffer. Release 1.3 refuses them because the
+    // route is enabled. Accepted, they would put that frame's word on bank 0 four cycles later.
+    bank_wait_rounds(11, 8, 1, 12, "ring_between_wait_cycles");
+
+    // the accepted write between frames, with the route off around it
+    bank_wait_enable(12, "ring_enable_wait_cycles");
+    set_route(PORT_LOCAL, 1'b0, 0);
+  endtask
+
+  // A pclk reset cuts a ring write while frames arrive, with the west route into the local port
+  // and without it. The route stays through the reset, so the cut write and the first one served
+  // after it are refused. A clk reset in mid-traffic clears the routes, so the first ring writes
+  // that the bridge serves after it are accepted.
+  task automatic ring_resets();
+    real phases [2] = '{1.7, 6.6};
+    logic [31:0] rdata;
+    logic error;
+
+    set_route(PORT_W, 1'b0, 0);
+    set_ring(RING_FIRST, 64);
+    for (int round = 0; round < 2; round++) begin
+      string what = $sformatf("ring write cut by a pclk reset, %s route into the local port",
+                              choose(round == 0, "with a", "without a"));
+      if (round == 0) begin
+        set_route(PORT_W, 1'b1, PORT_LOCAL);
+      end else begin
+        set_route(PORT_N, 1'b1, PORT_S);
+      end
+      bench::send_frame(round == 0 ? PORT_W : PORT_N, 40, 5'(12 + round), 0, 64'd0, 2);
+      wait_cycles(10);
+      apb_post(1'b1, REG_RING_BASE, 32'(RING_SECOND), '0, '0, 0, 1'b0);
+      #(phases[round] * 3.0);
+      pclk_reset_pulse(phases[round]);
+      apb_sync();
+      apb_write(REG_RING_BASE, 32'(RING_SECOND), 1'b1);
+      if (round == 0) begin
+        ring_write(REG_RING_BASE, 32'(RING_SECOND));
+        apb_check(REG_RING_BASE, 32'(RING_FIRST), '1, 1'b0);
+        apb_check(REG_PROUTE + 12'(4 * PORT_W), {28'd0, 3'(PORT_LOCAL), 1'b1}, '1, 1'b0);
+        wait_done(what);
+        set_route(PORT_W, 1'b0, 0);
+      end else begin
+        apb_read(REG_RING_BASE, rdata, error);
+        if (rdata !== 32'(RING_FIRST) && rdata !== 32'(RING_SECOND)) begin
+          bench::fail($sformatf("%s: RING_BASE reads %08h", what, rdata));
+        end
+        ring_write(REG_RING_BASE, 32'(RING_SECOND));
+        wait_done(what);
+        set_route(PORT_N, 1'b0, 0);
+      end
+      check_ring(what);
+    end
+
+    // The release is placed so that the first ring write's access falls `lag` cycles after it,
+    // and the bridge serves every access that starts three pclk periods or more after the release.
+    for (int round = 0; round < 4; round++) begin
+      int lags [4] = '{6, 18, 26, 38};
+      string what = $sformatf("ring writes after a clk reset, %s route into the local port before it",
+                              choose(round % 2 == 0, "with a", "without a"));
+      int first = bench::ring_address();
+      int planned;
+      int setup;
+      int access;
+      if (round % 2 == 0) begin
+        set_route(PORT_W, 1'b1, PORT_LOCAL);
+      end else begin
+        set_route(PORT_N, 1'b1, PORT_S);
+      end
+      bench::send_frame(round % 2 == 0 ? PORT_W : PORT_N, 40, 5'(14 + round), 0, 64'd0, 2);
+      void'(bench::send_packet(PORT_E, 2'd0, 2'd1, 2'd2, 2'd1, 11'h0, 8, 5'd3));
+      wait_cycles(30 + 7 * round);
+      assert_clk_reset(phases[round % 2] / 10.0);
+      wait_cycles(4);
+      for (int index = 0; index < 8; index++) begin
+        bench::input_queue[index].delete();
+      end
+      for (int index = 0; index < 40 && round % 2 == 0; index++) begin
+        bench::shadow_forget(first + index);
+      end
+      while (clk_reset_edges < 48) begin
+        @(negedge clk);
+      end
+
+      plan_write(planned);
+      fork
+        begin
+          wait_for_cycle(planned - lags[round]);
+          rst_n = 1'b1;
+        end
+        begin
+          repeat (2) @(negedge pclk);
+          apb_write_direct(REG_RING_BASE, 32'(RING_SECOND), setup, access, error);
+        end
+      join
+      repeat (4) @(posedge clk);
+      $display("%s: first ring write %0d cycles after the release, pslverr %b", what,
+               lags[round], error);
+      if (error === 1'b0) begin
+        ring_model_write(REG_RING_BASE, 32'(RING_SECOND));
+      end else if (error !== 1'b1 || lags[round] - SYNC_STAGES >= 3 * pclk_cycles) begin
+        bench::fail($sformatf("%s: ring write %0d cycles after the release gave pslverr %b", what,
+                              lags[round], error));
+      end
+
+      // the routes are gone, so the next writes are accepted
+      ring_write(REG_RING_SIZE, 32'd64);
+      apb_check(REG_PROUTE + 12'(4 * PORT_W), 32'h0, '1, 1'b0);
+      apb_check(REG_HELD, 32'h0, '1, 1'b0);
+      ring_write(REG_RING_BASE, 32'(RING_SECOND));
+
+      // the node back in service, and a route refusing the ring again
+      set_node(2'd1, 2'd1);
+      enable_router();
+      for (int port = 0; port < 4; port++) begin
+        bench::neighbour_ready(port);
+      end
+      wait_cycles(WH_CREDITS + 8);
+      set_route(PORT_W, 1'b1, PORT_LOCAL);
+      ring_write(REG_RING_BASE, 32'(RING_FIRST));
+      bench::send_frame(PORT_W, 6, 5'd16);
+      wait_done(what);
+      set_route(PORT_W, 1'b0, 0);
+      check_ring(what);
+    end
+  endtask
+
+  task automatic test_ring(string part);
+    bit all = part == "ring_window";
+    start_node(2'd1, 2'd1);
+    fill_memory(0, 256);
+    fill_memory(RING_FIRST, 256);
+    measure_apb_timing();
+    if (all || part == "ring_routes") begin
+      ring_routes();
+    end
+    if (all || part == "ring_edges") begin
+      ring_edges();
+    end
+    if (all || part == "ring_move") begin
+      ring_move();
+    end
+    if (all || part == "ring_wait") begin
+      ring_wait();
+    end
+    if (all || part == "ring_resets") begin
+      ring_resets();
+    end
+    $display("ring writes: %0d accepted, %0d refused", ring_accepted, ring_refused);
+    check_credits_home(part);
+  endtask
+
   // random traffic from the reference model
   logic [159:0] case_words [32768];
 
@@ -2212,6 +2959,7 @@
       "registers": test_registers();
       "saturate": test_saturate();
       "random": test_random();
+      "ring_window", "ring_routes", "ring_edges", "ring_move", "ring_wait", "ring_resets": test_ring(name);
       default: bench::fail({"unknown test ", name});
     endcase
   endtask
@@ -2308,6 +3056,8 @@
     void'($value$plusargs("test=%s", watched_test));
     if (watched_test == "saturate") begin
       watchdog_cycles = SATURATE_WATCHDOG_CYCLES;
+    end else if (watched_test.substr(0, 4) == "ring_") begin
+      watchdog_cycles = RING_WATCHDOG_CYCLES;
     end
     #(watchdog_cycles * watchdog_period);
     $display("watchdog: test %s did not finish in %0d cycles", watched_test, watchdog_cycles);
