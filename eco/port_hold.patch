--- a/rtl/dmx_core_port.sv
+++ b/rtl/dmx_core_port.sv
@@ -38,6 +38,9 @@
     output logic [14:0]  cfg_threshold_min,
     output logic         cfg_loop_enable,
 
+    // Payload port hold
+    output logic         port_closed,
+
     // Table port
     output logic         tbl_request,
     output logic         tbl_write,
@@ -197,4 +200,19 @@
         end
     end
 
+    // ------------------------------------------------------------------------
+    // Payload port hold
+    // ------------------------------------------------------------------------
+
+    // The payload port stays closed from a core reset until the first
+    // configuration copy after it has loaded the shadows, in the same div4
+    // edge as the shadows.
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            port_closed <= 1'b1;
+        end else if (copy_load) begin
+            port_closed <= 1'b0;
+        end
+    end
+
 endmodule
--- a/rtl/dmx_front_end.sv
+++ b/rtl/dmx_front_end.sv
@@ -15,6 +15,7 @@
     input  logic         pl_sos,
     input  logic         pl_valid,
     output logic         pl_ready,
+    input  logic         port_closed,
 
     input  logic [3:0]   cfg_band_enable,
     input  logic [7:0]   cfg_band_size,
@@ -79,6 +80,7 @@
         .pl_valid     (pl_valid),
         .pl_ready     (pl_ready),
         .write_room   (write_room),
+        .port_closed  (port_closed),
         .write_enable (write_enable),
         .write_data   (write_data)
     );
--- a/rtl/dmx_ingress.sv
+++ b/rtl/dmx_ingress.sv
@@ -13,6 +13,7 @@
     output logic        pl_ready,
 
     input  logic        write_room,
+    input  logic        port_closed,
     output logic        write_enable,
     output logic [63:0] write_data
 );
@@ -21,6 +22,9 @@
     // Port registers
     // ------------------------------------------------------------------------
 
+    // pl_ready stays low while the core port holds the payload port closed,
+    // from a core reset until the first configuration copy after it.
+
     logic       in_valid;
     logic [7:0] in_data;
     logic [1:0] in_band;
@@ -32,7 +36,7 @@
             pl_ready <= 1'b0;
         end else begin
             in_valid <= pl_valid & pl_ready;
-            pl_ready <= write_room;
+            pl_ready <= write_room & ~port_closed;
         end
     end
 
--- a/rtl/marietta_dmx.sv
+++ b/rtl/marietta_dmx.sv
@@ -132,6 +132,7 @@
     logic [7:0]  cfg_threshold_step;
     logic [14:0] cfg_threshold_min;
     logic        cfg_loop_enable;
+    logic        port_closed;
 
     logic        tbl_request;
     logic        tbl_write;
@@ -213,6 +214,7 @@
         .cfg_threshold_step   (cfg_threshold_step),
         .cfg_threshold_min    (cfg_threshold_min),
         .cfg_loop_enable      (cfg_loop_enable),
+        .port_closed          (port_closed),
         .tbl_request          (tbl_request),
         .tbl_write            (tbl_write),
         .tbl_index            (tbl_index),
@@ -277,6 +279,7 @@
         .pl_sos          (pl_sos),
         .pl_valid        (pl_valid),
         .pl_ready        (pl_ready),
+        .port_closed     (port_closed),
         .cfg_band_enable (cfg_band_enable),
         .cfg_band_size   (cfg_band_size),
         .cfg_band_cp     (cfg_band_cp),
