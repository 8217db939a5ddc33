--- a/rtl/rtu_apb_bridge.sv
+++ b/rtl/rtu_apb_bridge.sv
@@ -104,6 +104,9 @@
     endcase
   end
 
+  // a response is presented only if the master still holds the access phase when it is loaded. A master that sees
+  // presetn before this side does leaves its access and may set up the next one, which the abandoned access's
+  // response must not complete.
   always_ff @(posedge pclk) begin
     if (apb_reset) begin
       state <= STATE_IDLE;
@@ -114,7 +117,7 @@
     end else begin
       state <= state_next;
       request <= state_next == STATE_WAIT;
-      pready_port_reg <= state_next == STATE_RESPOND;
+      pready_port_reg <= state_next == STATE_RESPOND && psel && penable;
       if (state_next == STATE_RESPOND) begin
         pslverr_port_reg <= pslverr_next;
         prdata_port_reg <= prdata_next;
@@ -131,8 +134,10 @@
     end
   end
 
+  // ready falls with the reset synchronizer's output, one edge before the reset clears the port registers, so a
+  // response loaded at the last edge before the reset completes no access
   assign prdata = prdata_port_reg;
-  assign pready = pready_port_reg;
+  assign pready = pready_port_reg && !apb_reset;
   assign pslverr = pslverr_port_reg;
 
   // core side
