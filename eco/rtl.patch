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
@@ -312,28 +313,30 @@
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
+    .write_waiting (write_waiting),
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
 
   tmap_write_stall #(.LANES(LANES)) u_write_stall (
@@ -344,6 +347,7 @@
     .lane_req      (lane_req),
     .lane_bank     (lane_bank),
     .write_waiting (write_waiting),
+    .write_force   (write_force),
     .wstall_count  (wstall_count)
   );
 
@@ -392,19 +396,21 @@
     );
 
     tmap_arbiter #(.LANES(LANES), .BANK(bank)) u_arbiter (
-      .rst          (core_rst),
-      .lane_req     (lane_req),
-      .lane_bank    (lane_bank),
-      .lane_addr    (lane_addr),
-      .wr_req       (wr_req[bank]),
-      .wr_addr      (wr_addr),
-      .wr_data      (wr_data),
-      .wr_grant     (wr_grant),
-      .ce           (ram_ce),
-      .we           (ram_we),
-      .addr         (ram_addr),
-      .wdata        (ram_wdata),
-      .enable_clock (ram_enable)
+      .rst           (core_rst),
+      .lane_req      (lane_req),
+      .lane_bank     (lane_bank),
+      .lane_addr     (lane_addr),
+      .wr_req        (wr_req[bank]),
+      .wr_addr       (wr_addr),
+      .wr_data       (wr_data),
+      .wr_grant      (wr_grant),
+      .write_force   (write_force),
+      .write_waiting (write_waiting[bank]),
+      .ce            (ram_ce),
+      .we            (ram_we),
+      .addr          (ram_addr),
+      .wdata         (ram_wdata),
+      .enable_clock  (ram_enable)
     );
 
     tmap_sram u_sram (
diff -ruN a/rtl/tmap_arbiter.sv b/rtl/tmap_arbiter.sv
--- a/rtl/tmap_arbiter.sv
+++ b/rtl/tmap_arbiter.sv
@@ -21,6 +21,10 @@
   input  logic [WORD_BITS-1:0]  wr_data,
   output logic                  wr_grant,
 
+  // forced write from the hub leaf
+  input  logic                  write_force,
+  input  logic                  write_waiting,
+
   // SRAM pins
   output logic                  ce,
   output logic                  we,
@@ -33,13 +37,19 @@
 
   logic [LANES-1:0] hit;
   logic [LANES-1:0] first_hit;
+  logic             write_first;
   logic             read;
   logic [7:0]       read_addr;
 
+  // A forced write takes the bank from every lane. The force takes the hub's
+  // registered flag as well, because the window refuses its pairs from that
+  // flag and must never take a read that the bank did not do.
+  assign write_first = write_force & write_waiting & wr_req;
+
   // lowest requesting lane
   always_comb begin
     for (int i = 0; i < LANES; i++) begin
-      hit[i] = lane_req[i] && (lane_bank[i] == BANK_INDEX);
+      hit[i] = lane_req[i] && (lane_bank[i] == BANK_INDEX) && !write_first;
     end
     first_hit = hit & ~(hit - LANES'(1));
     read      = |hit;
@@ -49,7 +59,7 @@
     end
   end
 
-  // a read always wins over the waiting write
+  // otherwise a read wins over the waiting write
   assign ce           = read | wr_req;
   assign we           = ~read & wr_req;
   assign addr         = read ? read_addr : wr_addr;
diff -ruN a/rtl/tmap_window.sv b/rtl/tmap_window.sv
--- a/rtl/tmap_window.sv
+++ b/rtl/tmap_window.sv
@@ -22,6 +22,10 @@
   output logic                                pair_room,
   output logic                                pair_pending,
 
+  // forced writes from the hub leaf
+  input  logic                                write_force,
+  input  logic [BANKS-1:0]                    write_waiting,
+
   // request registers
   output logic [LANES-1:0]                    lane_req,
   output logic [LANES-1:0][3:0]               lane_bank,
@@ -71,17 +75,27 @@
   // Grants and accepted run
   // ===========================================================================
 
-  // A lane is accepted when every older lane is accepted and no older lane
-  // requests its bank, which is the arbiters' rule taken over the leading run.
-  // A lane behind a refused one may still win its bank at the arbiter. That
-  // read is dropped and the pair retries, so no grant returns from the banks.
+  // A lane is accepted when every older lane is accepted, no older lane
+  // requests its bank and its bank is not forced to a write, which is the
+  // arbiters' rule taken over the leading run. A lane behind a refused one may
+  // still win its bank at the arbiter. That read is dropped and the pair
+  // retries, so no grant returns from the banks.
   logic [LANES-1:0] accepted;
+  logic [LANES-1:0] bank_forced;
   logic [LANES:0]   advance;
   logic [LANE_BITS-1:0] accepted_count;
 
+  // The force and the flags are registers, so this select runs beside the
+  // bank compare and waits for no grant.
+  always_comb begin
+    for (int i = 0; i < LANES; i++) begin
+      bank_forced[i] = write_force & write_waiting[window_q[i].bank];
+    end
+  end
+
   always_comb begin
     for (int i = 0; i < LANES; i++) begin
-      accepted[i] = window_valid_q[i];
+      accepted[i] = window_valid_q[i] & ~bank_forced[i];
       for (int j = 0; j < i; j++) begin
         if (window_q[j].bank == window_q[i].bank) begin
           accepted[i] = 1'b0;
diff -ruN a/rtl/tmap_write_stall.sv b/rtl/tmap_write_stall.sv
--- a/rtl/tmap_write_stall.sv
+++ b/rtl/tmap_write_stall.sv
@@ -16,16 +16,19 @@
   input  logic [LANES-1:0][3:0] lane_bank,
 
   output logic [BANKS-1:0]      write_waiting,
+  output logic                  write_force,
   output logic [15:0]           wstall_count
 );
 
   logic [BANKS-1:0] bank_read;
+  logic [BANKS-1:0] bank_forced;
   logic             refused;
   logic             leaf_enable;
   logic             leaf_clk;
 
   logic [BANKS-1:0] write_waiting_q;
   logic             refused_q;
+  logic [1:0]       refused_count_q;
   logic [15:0]      wstall_count_q;
 
   // ===========================================================================
@@ -39,16 +42,20 @@
         bank_read[lane_bank[i]] = 1'b1;
       end
     end
-    refused = |(wr_req & bank_read);
+    bank_forced = write_waiting_q & {BANKS{write_force}};
+    refused     = |(wr_req & bank_read & ~bank_forced);
   end
 
+  // every waiting write wins after three refused cycles
+  assign write_force = refused_count_q == 2'd3;
+
   // ===========================================================================
   // Shared leaf
   // ===========================================================================
 
   // Every register below keeps its value by its own logic when idle, so the
   // enable can be widened later without a change of function.
-  assign leaf_enable = (|wr_req) | (|write_waiting_q) | rst;
+  assign leaf_enable = (|wr_req) | (|write_waiting_q) | (refused_count_q != 2'd0) | rst;
 
   tmap_clock_gate u_gate (
     .clk         (clk),
@@ -61,10 +68,16 @@
     if (rst) begin
       write_waiting_q <= '0;
       refused_q       <= 1'b0;
+      refused_count_q <= '0;
       wstall_count_q  <= '0;
     end else begin
       write_waiting_q <= wr_req;
       refused_q       <= refused;
+      if (write_force || !refused) begin
+        refused_count_q <= '0;
+      end else begin
+        refused_count_q <= refused_count_q + 2'd1;
+      end
       if (refused_q && (wstall_count_q != 16'hFFFF)) begin
         wstall_count_q <= wstall_count_q + 16'd1;
       end
