--- a/rtl/rtu_apb_bridge.sv
+++ b/rtl/rtu_apb_bridge.sv
@@ -1,6 +1,7 @@
 module rtu_apb_bridge (
   input  logic pclk,
   input  logic apb_reset,
+  input  logic apb_reset_first,
   input  logic psel,
   input  logic penable,
   input  logic pwrite,
@@ -131,8 +132,10 @@
     end
   end
 
+  // ready is masked by both stages of the APB reset synchronizer, so it falls just after the first edge that
+  // samples presetn low and a response loaded at that edge or the next completes no access
   assign prdata = prdata_port_reg;
-  assign pready = pready_port_reg;
+  assign pready = pready_port_reg && !apb_reset_first && !apb_reset;
   assign pslverr = pslverr_port_reg;
 
   // core side
--- a/rtl/rtu_reset_sync.sv
+++ b/rtl/rtu_reset_sync.sv
@@ -1,6 +1,7 @@
 module rtu_reset_sync (
   input  logic clk,
   input  logic reset_n_in,
+  output logic reset_n_first,
   output logic reset_n_out
 );
 
@@ -12,4 +13,6 @@
     reset_n_out <= stage1;
   end
 
+  assign reset_n_first = stage1;
+
 endmodule
--- a/rtl/rtu_top.sv
+++ b/rtl/rtu_top.sv
@@ -66,6 +66,8 @@
   logic tile_reset;
   logic apb_reset_n;
   logic apb_reset;
+  logic apb_reset_first;
+  logic apb_reset_n_first;
 
   logic req_ready_port;
   logic ray_ready_port;
@@ -139,9 +141,10 @@
 
   // resets
   rtu_reset_sync u_core_reset_sync (
-    .clk         (clk),
-    .reset_n_in  (rst_n),
-    .reset_n_out (core_reset_n)
+    .clk           (clk),
+    .reset_n_in    (rst_n),
+    .reset_n_first (),
+    .reset_n_out   (core_reset_n)
   );
 
   assign core_reset = !core_reset_n;
@@ -151,12 +154,14 @@
   end
 
   rtu_reset_sync u_apb_reset_sync (
-    .clk         (pclk),
-    .reset_n_in  (presetn),
-    .reset_n_out (apb_reset_n)
+    .clk           (pclk),
+    .reset_n_in    (presetn),
+    .reset_n_first (apb_reset_n_first),
+    .reset_n_out   (apb_reset_n)
   );
 
   assign apb_reset = !apb_reset_n;
+  assign apb_reset_first = !apb_reset_n_first;
 
   // the synchronized reset cuts the handshake outputs after their port registers, so no transfer is
   // offered at an edge where the logic behind the port is already being reset
@@ -669,6 +674,7 @@
   rtu_apb_bridge u_apb_bridge (
     .pclk              (pclk),
     .apb_reset         (apb_reset),
+    .apb_reset_first   (apb_reset_first),
     .psel              (psel),
     .penable           (penable),
     .pwrite            (pwrite),
