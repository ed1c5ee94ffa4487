diff -ruN a/rtl/tmap.sv b/rtl/tmap.sv
--- a/rtl/tmap.sv
+++ b/rtl/tmap.sv
@@ -91,6 +91,7 @@
   logic [15:0] wstall_count;
   logic [BANKS-1:0] wr_req;
   logic [BANKS-1:0] write_waiting;
+  logic             write_force;
 
   tmap_regs u_regs (
     .clk             (cfg_clk),
@@ -265,6 +266,7 @@
   logic                           pair_pending;
 
   logic [LANES-1:0]               lane_req;
+  logic [LANES-1:0]               lane_request;
   logic [LANES-1:0][3:0]          lane_bank;
   logic [LANES-1:0][7:0]          lane_addr;
 
@@ -312,30 +314,35 @@
   );
 
   tmap_window #(.LANES(LANES)) u_window (
-    .clk          (core_clk),
-    .rst          (core_rst),
-    .lane_clk     (lane_clk),
-    .pair_valid   (pair_valid),
-    .pair_bank    (pair_bank),
-    .pair_addr    (pair_addr),
-    .pair_slot    (pair_slot),
-    .pair_tag     (pair_tag),
-    .pair_mcs     (pair_mcs),
-    .pair_factor  (pair_factor),
-    .pair_room    (pair_room),
-    .pair_pending (pair_pending),
-    .lane_req     (lane_req),
-    .lane_bank    (lane_bank),
-    .lane_addr    (lane_addr),
-    .read_valid   (read_valid),
-    .read_bank    (read_bank),
-    .read_tag     (read_tag),
-    .read_slot    (read_slot),
-    .read_mcs     (read_mcs),
-    .read_factor  (read_factor),
-    .lane_busy    (window_busy)
+    .clk           (core_clk),
+    .rst           (core_rst),
+    .lane_clk      (lane_clk),
+    .pair_valid    (pair_valid),
+    .pair_bank     (pair_bank),
+    .pair_addr     (pair_addr),
+    .pair_slot     (pair_slot),
+    .pair_tag      (pair_tag),
+    .pair_mcs      (pair_mcs),
+    .pair_factor   (pair_factor),
+    .pair_room     (pair_room),
+    .pair_pending  (pair_pending),
+    .write_force   (write_force),
+    .lane_req      (lane_req),
+    .lane_bank     (lane_bank),
+    .lane_addr     (lane_addr),
+    .read_valid    (read_valid),
+    .read_bank     (read_bank),
+    .read_tag      (read_tag),
+    .read_slot     (read_slot),
+    .read_mcs      (read_mcs),
+    .read_factor   (read_factor),
+    .lane_busy     (window_busy)
   );
 
+  // In a forced cycle no lane requests a bank, so every waiting write wins
+  // its bank.
+  assign lane_request = lane_req & ~{LANES{write_force}};
+
   tmap_write_stall #(.LANES(LANES)) u_write_stall (
     .clk           (core_clk),
     .rst           (core_rst),
@@ -344,6 +351,7 @@
     .lane_req      (lane_req),
     .lane_bank     (lane_bank),
     .write_waiting (write_waiting),
+    .write_force   (write_force),
     .wstall_count  (wstall_count)
   );
 
@@ -393,7 +401,7 @@
 
     tmap_arbiter #(.LANES(LANES), .BANK(bank)) u_arbiter (
       .rst          (core_rst),
-      .lane_req     (lane_req),
+      .lane_req     (lane_request),
       .lane_bank    (lane_bank),
       .lane_addr    (lane_addr),
       .wr_req       (wr_req[bank]),
diff -ruN a/rtl/tmap_window.sv b/rtl/tmap_window.sv
--- a/rtl/tmap_window.sv
+++ b/rtl/tmap_window.sv
@@ -22,6 +22,9 @@
   output logic                                pair_room,
   output logic                                pair_pending,
 
+  // forced cycle from the hub leaf
+  input  logic                                write_force,
+
   // request registers
   output logic [LANES-1:0]                    lane_req,
   output logic [LANES-1:0][3:0]               lane_bank,
@@ -71,17 +74,29 @@
   // Grants and accepted run
   // ===========================================================================
 
-  // A lane is accepted when every older lane is accepted and no older lane
-  // requests its bank, which is the arbiters' rule taken over the leading run.
-  // A lane behind a refused one may still win its bank at the arbiter. That
-  // read is dropped and the pair retries, so no grant returns from the banks.
+  // A lane is accepted when every older lane is accepted, no older lane
+  // requests its bank and the cycle is not forced, which is the arbiters'
+  // rule taken over the leading run. A lane behind a refused one may
+  // still win its bank at the arbiter. That read is dropped and the pair
+  // retries, so no grant returns from the banks.
   logic [LANES-1:0] accepted;
   logic [LANES:0]   advance;
   logic [LANE_BITS-1:0] accepted_count;
 
+  // No pair is accepted in a forced cycle, whose requests the top takes off
+  // ahead of the arbiters. The force is a register, so this adds one gate and
+  // no select to the loop.
+  logic [LANES-1:0] request;
+
+  always_comb begin
+    for (int i = 0; i < LANES; i++) begin
+      request[i] = window_valid_q[i] & ~write_force;
+    end
+  end
+
   always_comb begin
     for (int i = 0; i < LANES; i++) begin
-      accepted[i] = window_valid_q[i];
+      accepted[i] = request[i];
       for (int j = 0; j < i; j++) begin
         if (window_q[j].bank == window_q[i].bank) begin
           accepted[i] = 1'b0;
diff -ruN a/rtl/tmap_write_stall.sv b/rtl/tmap_write_stall.sv
--- a/rtl/tmap_write_stall.sv
+++ b/rtl/tmap_write_stall.sv
@@ -16,6 +16,7 @@
   input  logic [LANES-1:0][3:0] lane_bank,
 
   output logic [BANKS-1:0]      write_waiting,
+  output logic                  write_force,
   output logic [15:0]           wstall_count
 );
 
@@ -26,6 +27,8 @@
 
   logic [BANKS-1:0] write_waiting_q;
   logic             refused_q;
+  logic             refused_twice_q;
+  logic             write_force_q;
   logic [15:0]      wstall_count_q;
 
   // ===========================================================================
@@ -42,13 +45,18 @@
     refused = |(wr_req & bank_read);
   end
 
+  // The count of refused cycles is a thermometer code: refused_q, then
+  // refused_twice_q, then write_force_q, which is the forced cycle itself, so
+  // the force leaves a register with no decode.
+  assign write_force = write_force_q;
+
   // ===========================================================================
   // Shared leaf
   // ===========================================================================
 
   // Every register below keeps its value by its own logic when idle, so the
   // enable can be widened later without a change of function.
-  assign leaf_enable = (|wr_req) | (|write_waiting_q) | rst;
+  assign leaf_enable = (|wr_req) | (|write_waiting_q) | refused_twice_q | write_force_q | rst;
 
   tmap_clock_gate u_gate (
     .clk         (clk),
@@ -61,10 +69,14 @@
     if (rst) begin
       write_waiting_q <= '0;
       refused_q       <= 1'b0;
+      refused_twice_q <= 1'b0;
+      write_force_q   <= 1'b0;
       wstall_count_q  <= '0;
     end else begin
       write_waiting_q <= wr_req;
-      refused_q       <= refused;
+      refused_q       <= refused & ~write_force_q;
+      refused_twice_q <= refused & refused_q & ~write_force_q;
+      write_force_q   <= refused & refused_twice_q & ~write_force_q;
       if (refused_q && (wstall_count_q != 16'hFFFF)) begin
         wstall_count_q <= wstall_count_q + 16'd1;
       end
