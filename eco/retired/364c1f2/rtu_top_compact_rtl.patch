--- a/rtl/rtu_apb_bridge.sv
+++ b/rtl/rtu_apb_bridge.sv
@@ -131,8 +131,10 @@
     end
   end
 
+  // ready falls with the reset synchronizer's output, one edge before the reset clears the port registers, so a
+  // response loaded at the last edge before the reset completes no access
   assign prdata = prdata_port_reg;
-  assign pready = pready_port_reg;
+  assign pready = pready_port_reg && !apb_reset;
   assign pslverr = pslverr_port_reg;
 
   // core side
