diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -67,7 +67,8 @@
       "+test=review",
       "+test=strobe_drops",
       "+test=last_beat",
-      "+test=ppdu_restart"
+      "+test=ppdu_restart",
+      "+test=no_pause"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/tb/tmap_model_pkg.sv b/tb/tmap_model_pkg.sv
--- a/tb/tmap_model_pkg.sv
+++ b/tb/tmap_model_pkg.sv
@@ -41,6 +41,26 @@
   localparam bit [31:0] ID_VALUE = 32'h544D_0100;
 
   // ===========================================================================
+  // Bank grant rule
+  // ===========================================================================
+
+  // The model follows the ECO revision unless TMAP_BASE_REVISION is defined.
+  // Under the ECO rule a full word is refused its bank in at most four
+  // consecutive cycles. Under the base rule a read always wins, so a full word
+  // waits for as long as lanes keep reading its bank.
+`ifdef TMAP_BASE_REVISION
+  localparam bit ECO_GRANT = 1'b0;
+`else
+  localparam bit ECO_GRANT = 1'b1;
+`endif
+
+  // refused cycles in a row that force the waiting writes, -1 for never
+  localparam int WRITE_FORCE_AFTER = ECO_GRANT ? 3 : -1;
+
+  // most refused cycles of one full word, -1 for no bound
+  localparam int WRITE_REFUSED_MOST = ECO_GRANT ? 3 : -1;
+
+  // ===========================================================================
   // Table entry
   // ===========================================================================
 
diff -ruN a/tb/tmap_tb.sv b/tb/tmap_tb.sv
--- a/tb/tmap_tb.sv
+++ b/tb/tmap_tb.sv
@@ -365,6 +365,44 @@
     s_axil_rready  = 1'b0;
   endtask
 
+  // WSTALL read back to back, with the core cycle at which each value is seen.
+  // arvalid stays high, so a read is taken every fourth cfg_clk cycle, and
+  // every value is seen at the same distance from the edge that loaded it.
+  bit        poll_running = 0;
+  bit        poll_done    = 1;
+  int        poll_value [$];
+  longint    poll_cycle [$];
+
+  task automatic serve_poll();
+    int waited;
+    s_axil_araddr  = REG_WSTALL;
+    s_axil_arvalid = 1'b1;
+    s_axil_rready  = 1'b1;
+    while (poll_running && !axil_abort()) begin
+      waited = 0;
+      while (!s_axil_arready && waited < 100) begin
+        cfg_step();
+        waited++;
+      end
+      cfg_step();
+      s_axil_arvalid = poll_running;
+      while (!s_axil_rvalid && waited < 100) begin
+        cfg_step();
+        waited++;
+      end
+      if (waited >= 100) begin
+        fail("a WSTALL read of the poll got no data");
+        break;
+      end
+      poll_value.push_back(int'(s_axil_rdata[15:0]));
+      poll_cycle.push_back(core_cycle);
+      cfg_step();
+    end
+    s_axil_arvalid = 1'b0;
+    s_axil_rready  = 1'b0;
+    poll_done      = 1;
+  endtask
+
   initial begin
     s_axil_awaddr  = '0;
     s_axil_awvalid = 1'b0;
@@ -377,6 +415,10 @@
     s_axil_rready  = 1'b0;
     forever begin
       cfg_step();
+      if (poll_running) begin
+        serve_poll();
+        continue;
+      end
       if (!request_valid)
         continue;
       axil_lost = 0;
@@ -409,6 +451,40 @@
     data = response_data;
   endtask
 
+  task automatic poll_start();
+    poll_value.delete();
+    poll_cycle.delete();
+    poll_done    = 0;
+    poll_running = 1;
+  endtask
+
+  task automatic poll_stop();
+    poll_running = 0;
+    while (!poll_done)
+      @(negedge core_clk);
+  endtask
+
+  // A full word is refused in every cycle from its request to its grant, and
+  // WSTALL rises in each of those cycles. They lie in consecutive poll
+  // intervals, and every interval between the first and the last rose in all
+  // its cycles. The longest such chain bounds every word's refused cycles.
+  function automatic int longest_refused_run();
+    int longest;
+    int reach;
+    longest = 0;
+    reach   = 0;
+    for (int k = 1; k < poll_value.size(); k++) begin
+      int rise;
+      int span;
+      rise = (poll_value[k] - poll_value[k - 1]) & 32'hFFFF;
+      span = int'(poll_cycle[k] - poll_cycle[k - 1]);
+      if (reach + rise > longest)
+        longest = reach + rise;
+      reach = (rise >= span) ? reach + rise : rise;
+    end
+    return longest;
+  endfunction
+
   task automatic write_expect(bit [11:0] address, bit [31:0] data, bit [1:0] expected);
     bit [1:0] resp;
     axil_write(address, data, resp);
@@ -922,6 +998,68 @@
   endtask
 
   // ===========================================================================
+  // Test: no pause
+  // ===========================================================================
+
+  // The encoder sends each symbol's bits at full rate as soon as its parity
+  // is free, so they arrive while the symbol before is read. The one-stream
+  // 2x996 RU comes first in the band and in the input, so lanes read bank 0
+  // alone while the next symbol's bits fill it.
+  localparam int NO_PAUSE_SYMBOLS = 4;
+
+  task automatic test_no_pause();
+    table_t      value;
+    input_symbol symbols [$];
+    int          refused;
+    longint      widest;
+
+    value    = book.empty_table();
+    value[0] = book.make_entry(6, 1, 13, 1, 12);
+    value[1] = book.make_entry(6, 1, 13, 8, 2048 + 12);
+    load_table(value, 0);
+    most_cycles = 0;
+    poll_start();
+    for (int k = 0; k < NO_PAUSE_SYMBOLS; k++) begin
+      symbols.push_back(book.make_symbol("no pause"));
+      queue_symbol(symbols[k]);
+    end
+    for (int k = 0; k < NO_PAUSE_SYMBOLS; k++) begin
+      wait_input(symbols[k], WRITTEN_MARGIN);
+      wait_output();
+      strobe_next();
+    end
+    wait_output();
+    poll_stop();
+
+    refused = longest_refused_run();
+    widest  = 0;
+    for (int k = 1; k < poll_cycle.size(); k++)
+      if (poll_cycle[k] - poll_cycle[k - 1] > widest)
+        widest = poll_cycle[k] - poll_cycle[k - 1];
+    $display("FIGURE symbol_cycles %0d", most_cycles);
+    $display("FIGURE write_refused_cycles %0d", refused);
+    $display("no_pause: %0d WSTALL samples at most %0d cycles apart, WSTALL rose by %0d",
+             poll_value.size(), widest,
+             poll_value.size() > 0 ? poll_value[$] - poll_value[0] : 0);
+
+    if (most_cycles > 20060)
+      fail($sformatf("a symbol took %0d cycles, above the 20,060 of the shortest symbol", most_cycles));
+    if (poll_value.size() < 2 || poll_value[$] == poll_value[0])
+      fail("WSTALL did not rise during the run, so no refused write was measured");
+    else if (poll_value[$] == 16'hFFFF)
+      fail("WSTALL saturated during the run, so its rises no longer bound the waits");
+    if (WRITE_FORCE_AFTER > 0 && refused < WRITE_FORCE_AFTER)
+      fail($sformatf("no full word was refused in %0d cycles in a row, so no forced cycle was reached",
+                     WRITE_FORCE_AFTER));
+    if (WRITE_REFUSED_MOST >= 0 && refused > WRITE_REFUSED_MOST)
+      fail($sformatf("a full word may have been refused in %0d cycles, above the bound of %0d",
+                     refused, WRITE_REFUSED_MOST));
+    if (WRITE_REFUSED_MOST < 0)
+      $display("no_pause: the base grant rule gives no bound on refused cycles");
+    check_symbol_count("STATUS symbol count");
+  endtask
+
+  // ===========================================================================
   // Test: sizes
   // ===========================================================================
 
@@ -2501,6 +2639,7 @@
         "strobe_drops": test_strobe_drops();
         "last_beat":    test_last_beat();
         "ppdu_restart": test_ppdu_restart();
+        "no_pause":     test_no_pause();
         default:        fail($sformatf("unknown test %s", tests[t]));
       endcase
 
