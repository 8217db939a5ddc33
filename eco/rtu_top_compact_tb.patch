--- a/tb/rtu_tb.sv
+++ b/tb/rtu_tb.sv
@@ -1241,6 +1241,173 @@
     end
   endtask
 
+  // master of the APB reset wait steps, which drives the pins of apb directly because its transfer task stops at
+  // presetn
+  task automatic apb_setup(input logic write, input logic [11:0] address, input logic [31:0] data);
+    apb.psel = 1'b1;
+    apb.penable = 1'b0;
+    apb.pwrite = write;
+    apb.paddr = address;
+    apb.pwdata = data;
+  endtask
+
+  task automatic apb_idle();
+    apb.psel = 1'b0;
+    apb.penable = 1'b0;
+  endtask
+
+  function automatic string next_text(input logic write);
+    if (write) return "DEBUG write";
+    return "ID read";
+  endfunction
+
+  function automatic string abandoned_text(input int kind);
+    case (kind)
+      0: return "ID write";
+      1: return "TEST_COUNT read";
+      default: return "CTRL write";
+    endcase
+  endfunction
+
+  function automatic string setup_text(input int setup_edge);
+    if (setup_edge == 0) return "p";
+    return $sformatf("p+%0d", setup_edge);
+  endfunction
+
+  // presetn falls with psel, offset cycles into the access phase of an abandoned access, and the next access is set
+  // up at edge p+setup_edge. landed tells where the abandoned response reached the ports: pready at edge p, or pready
+  // or a new prdata or pslverr at edge p+1 or p+2. A response whose data equals the previous one goes uncounted.
+  task automatic apb_reset_wait_step(input int kind, input int offset, input logic write, input int setup_edge,
+                                     output logic completed, output int landed, output int end_edge);
+    string step;
+    string outcome;
+    realtime fall;
+    logic [32:0] response_before;
+    int next_edge;
+    int release_edge;
+    logic timed_out;
+    logic aborted;
+    logic error;
+    logic [31:0] read_data;
+    int cycles;
+
+    step = $sformatf("APB reset wait, %s set up at %s behind an abandoned %s, presetn %0d cycles into its access phase",
+                     next_text(write), setup_text(setup_edge), abandoned_text(kind), offset);
+    completed = 1'b0;
+    landed = -1;
+    end_edge = -1;
+    wait_apb_settled();
+
+    // abandoned access
+    case (kind)
+      0: apb_setup(1'b1, ADDRESS_ID, 32'hFFFFFFFF);
+      1: apb_setup(1'b0, ADDRESS_TEST_COUNT, 32'h0);
+      default: apb_setup(1'b1, ADDRESS_CTRL, 32'h1);
+    endcase
+    @(negedge pclk);
+    apb.penable = 1'b1;
+    repeat (offset) begin
+      if (pready === 1'b1) begin
+        @(negedge pclk);
+        apb_idle();
+        completed = 1'b1;
+        return;
+      end
+      @(negedge pclk);
+    end
+    presetn = 1'b0;
+    fall = $realtime;
+    apb_idle();
+    if (pready === 1'b1) landed = 0;
+    response_before = {pslverr, prdata};
+
+    // next access, one pass per pclk edge p+next_edge
+    next_edge = 0;
+    release_edge = -1;
+    timed_out = 1'b0;
+    while (end_edge < 0 || release_edge < 0 || next_edge <= release_edge + 1) begin
+      if (!presetn && $realtime >= fall + APB_RESET_TIME) begin
+        presetn = 1'b1;
+        apb_reset_release = $realtime;
+        release_edge = next_edge;
+      end
+      if (end_edge >= 0) apb_idle();
+      else if (next_edge == setup_edge) apb_setup(write, write ? ADDRESS_DEBUG : ADDRESS_ID, {31'h0, write});
+      else if (next_edge == setup_edge + 1) apb.penable = 1'b1;
+
+      if (next_edge > 0 && (release_edge < 0 || next_edge <= release_edge + 1) && pready !== 1'b0) begin
+        outcome = next_edge > setup_edge && end_edge < 0 ? ", which ends the access" : "";
+        fail($sformatf("%s: pready %b at edge p+%0d in the APB reset%s, prdata %h pslverr %b", step, pready, next_edge,
+                       outcome, prdata, pslverr));
+      end
+      if ((next_edge == 1 || next_edge == 2) && landed < 0
+          && ((next_edge == 1 && pready === 1'b1) || {pslverr, prdata} !== response_before)) begin
+        landed = next_edge;
+      end
+      response_before = {pslverr, prdata};
+
+      if (next_edge > setup_edge && end_edge < 0 && pready === 1'b1) begin
+        end_edge = next_edge;
+        read_data = prdata;
+        error = pslverr;
+      end else if (end_edge < 0 && release_edge >= 0 && next_edge > release_edge + 1 + APB_RESPONSE_LIMIT) begin
+        fail($sformatf("%s: no pready by edge q+%0d", step, next_edge - release_edge));
+        end_edge = next_edge;
+        timed_out = 1'b1;
+      end
+
+      @(negedge pclk);
+      next_edge++;
+    end
+    apb_idle();
+    end_edge = end_edge - release_edge;
+    if (!timed_out && end_edge > 1 && (error !== 1'b0 || read_data !== (write ? 32'h0 : ID_VALUE))) begin
+      fail($sformatf("%s: ends at edge q+%0d with prdata %h pslverr %b, expected prdata %h pslverr 0", step, end_edge,
+                     read_data, error, write ? 32'h0 : ID_VALUE));
+    end
+
+    // DEBUG read back and cleared
+    if (write) begin
+      wait_apb_settled();
+      apb.transfer(1'b0, ADDRESS_DEBUG, 32'h0, read_data, error, aborted, timed_out, cycles);
+      if (timed_out || aborted || error !== 1'b0 || read_data !== 32'h1) begin
+        fail($sformatf("%s: DEBUG reads %h with pslverr %b afterwards, expected 00000001", step, read_data, error));
+      end
+      apb_write(ADDRESS_DEBUG, 32'h0, 1'b0);
+    end
+  endtask
+
+  task automatic apb_reset_wait_sweep();
+    logic completed;
+    int landed;
+    int end_edge;
+    int offset;
+    int latest;
+    int counts [3];
+    wait_apb_settled();
+    apb_write(ADDRESS_DEBUG, 32'h0, 1'b0);
+    for (int kind = 0; kind < 3; kind++) begin
+      for (int write = 0; write < 2; write++) begin
+        for (int setup_edge = 0; setup_edge < 2; setup_edge++) begin
+          counts = '{default: 0};
+          latest = 0;
+          completed = 1'b0;
+          offset = 0;
+          while (!completed && offset < APB_RESPONSE_LIMIT) begin
+            offset++;
+            apb_reset_wait_step(kind, offset, write[0], setup_edge, completed, landed, end_edge);
+            if (landed >= 0) counts[landed]++;
+            if (end_edge > latest) latest = end_edge;
+          end
+          if (!completed) fail($sformatf("APB reset wait: the %s never ends", abandoned_text(kind)));
+          $display("APB reset wait, %s set up at %s behind an abandoned %s: presetn 1 to %0d cycles in, responses at p-1, p, p+1: %0d %0d %0d, end by q+%0d",
+                   next_text(write[0]), setup_text(setup_edge), abandoned_text(kind), offset - 1, counts[0], counts[1],
+                   counts[2], latest);
+        end
+      end
+    end
+  endtask
+
   // negative offsets place the fall of rst_n that many core cycles before the setup phase
   task automatic crossing_step(input logic write, input int offset, input int length, output logic error,
                                output realtime access_start);
@@ -2097,6 +2264,7 @@
           run_commands();
           apb_reset_sweep();
         join
+        apb_reset_wait_sweep();
         check_registers();
       end
       "reset_both": begin
