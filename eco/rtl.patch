diff -ru a/rtl/dma_engine.sv b/rtl/dma_engine.sv
--- a/rtl/dma_engine.sv
+++ b/rtl/dma_engine.sv
@@ -32,6 +32,7 @@
   input  logic                  status_overflow_clear,
 
   output logic [ADDR_WIDTH-1:0] ring_pointer,
+  output logic                  rx_frame_pending,
 
   output logic                  rd_valid,
   output logic [NUM_BANKS-1:0]  rd_bank,
@@ -138,6 +139,7 @@
     .ring_size    (ring_size),
     .ring_restart (ring_restart),
     .ring_pointer (ring_pointer),
+    .frame_pending(rx_frame_pending),
     .rx_valid     (rx_valid),
     .rx_data      (rx_data),
     .rx_side      (rx_side),
diff -ru a/rtl/dma_rx.sv b/rtl/dma_rx.sv
--- a/rtl/dma_rx.sv
+++ b/rtl/dma_rx.sv
@@ -9,6 +9,7 @@
   input  logic [11:0]           ring_size,
   input  logic                  ring_restart,
   output logic [ADDR_WIDTH-1:0] ring_pointer,
+  output logic                  frame_pending,
 
   input  logic                  rx_valid,
   input  logic [DATA_WIDTH-1:0] rx_data,
@@ -116,6 +117,9 @@
   assign take_wormhole = wormhole_valid & ~persistent_valid;
   assign write_word = take_persistent | (take_wormhole & in_packet);
 
+  // the persistent buffer is not empty: a frame word waits to be written to the ring
+  assign frame_pending = persistent_valid;
+
   // wormhole context
   // Outside a packet every flit is taken as a head, so the head bit is never read. Its own fields
   // stand in for the context when it carries the tail too.
diff -ru a/rtl/dmr_node.sv b/rtl/dmr_node.sv
--- a/rtl/dmr_node.sv
+++ b/rtl/dmr_node.sv
@@ -239,6 +239,9 @@
   logic [11:0]                            ring_size;
   logic                                   ring_restart;
   logic [10:0]                            ring_pointer;
+  logic                                   rx_frame_pending;
+  logic                                   route_into_local;
+  (* keep *) logic                        ring_window;
   logic                                   desc_push;
   logic                                   desc_class;
   logic [10:0]                            desc_src;
@@ -358,6 +361,7 @@
     .status_overflow       (status_overflow),
     .status_overflow_clear (status_overflow_clear),
     .ring_pointer          (ring_pointer),
+    .rx_frame_pending      (rx_frame_pending),
     .rd_valid              (bank_req_valid[REQ_DMA_READ]),
     .rd_bank               (bank_req_bank[REQ_DMA_READ]),
     .rd_row                (bank_req_row[REQ_DMA_READ]),
@@ -416,6 +420,23 @@
     .acc_error       (acc_error)
   );
 
+  // ring register writes are refused while a persistent route into the local port is enabled,
+  // and while a frame is still arriving there: the local output is held, the local output
+  // register holds a persistent flit, or the receive channel's persistent buffer is not empty
+  // Port values above the local port are refused on write, so bit 2 of a route's port marks the
+  // local port. The local input cannot route to its own port.
+  always_comb begin
+    route_into_local = 1'b0;
+    for (int i = 0; i < PORT_LOCAL; i++) begin
+      route_into_local = route_into_local | (route_enable[i] & route_port[i][2]);
+    end
+  end
+
+  assign ring_window = route_into_local
+                     | held_outputs[PORT_LOCAL]
+                     | (link_out_valid[PORT_LOCAL] & link_out_side[PORT_LOCAL][SIDE_PERSISTENT])
+                     | rx_frame_pending;
+
   regfile u_regfile (
     .clk                   (clk),
     .rst_sync_n            (clk_rst_sync_n),
@@ -440,6 +461,7 @@
     .ring_size             (ring_size),
     .ring_restart          (ring_restart),
     .ring_pointer          (ring_pointer),
+    .ring_window           (ring_window),
     .desc_push             (desc_push),
     .desc_class            (desc_class),
     .desc_src              (desc_src),
diff -ru a/rtl/regfile.sv b/rtl/regfile.sv
--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -46,7 +46,8 @@
   input  logic [2:0]      status_level,
   input  logic            status_overflow,
   output logic            status_overflow_clear,
-  input  logic [10:0]     ring_pointer
+  input  logic [10:0]     ring_pointer,
+  input  logic            ring_window
 );
 
   localparam logic [31:0] ID_VALUE = 32'h444D_5201;
@@ -226,10 +227,11 @@
       end
       WORD_RING_BASE: begin
         read_value = {21'd0, ring_base};
+        write_refused = ring_window;
       end
       WORD_RING_SIZE: begin
         read_value = {20'd0, ring_size};
-        write_refused = size_refused;
+        write_refused = size_refused | ring_window;
       end
       WORD_RING_PTR: begin
         read_value = {21'd0, ring_pointer};
