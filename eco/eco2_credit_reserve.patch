--- a/rtl/rtr_pkg.sv
+++ b/rtl/rtr_pkg.sv
@@ -40,6 +40,7 @@
   localparam logic [8:0] OFS_EMPTY   = 9'h083;
   localparam logic [8:0] OFS_IDENT   = 9'h000;
   localparam logic [8:0] OFS_RESERVE = 9'h001;
+  localparam logic [2:0] RESERVE_RESET = 3'd2;
   localparam logic [15:0] IDENT_CODE = 16'h52A1;
 
   // Register bus, clk side
--- a/rtl/rtr_crossbar.sv
+++ b/rtl/rtr_crossbar.sv
@@ -17,8 +17,9 @@
   output logic [NUM_PORTS-1:0]                credit_avail,
   output logic [NUM_PORTS-1:0]                credit_several,
   output logic [NUM_PORTS-1:0]                credit_nonzero,
+  output logic [NUM_PORTS-1:0]                above_reserve,
   // verilator lint_off UNUSEDSIGNAL
-  // The reserved register ignores the write data
+  // Only the low three write-data bits are stored
   input  cfg_bus_t                            bus,
   // verilator lint_on UNUSEDSIGNAL
   output cfg_rsp_t                            rsp
@@ -86,21 +87,42 @@
   end
 
   // --------------------------------------------------------------------------
-  // Reserved credit-reserve register
+  // Best-effort credit reserve
   // --------------------------------------------------------------------------
 
-  logic reserve_hit;
+  logic       reserve_match;
+  logic       reserve_hit;
+  logic [2:0] be_reserve;
+  logic [2:0] be_reserve_next;
+
+  assign reserve_match   = bus.valid & (bus.addr == {GLOBAL_PORT, OFS_RESERVE});
+  assign be_reserve_next = (reserve_match & bus.write) ? bus.wdata[2:0] : be_reserve;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       reserve_hit <= 1'b0;
+      be_reserve  <= RESERVE_RESET;
     end else begin
-      reserve_hit <= bus.valid & (bus.addr == {GLOBAL_PORT, OFS_RESERVE});
+      reserve_hit <= reserve_match;
+      be_reserve  <= be_reserve_next;
+    end
+  end
+
+  // The next count is compared with the reserve register, so that the grant
+  // starts from a flop and the register bus stays off the counter's path. A
+  // grant therefore sees the reserve of the cycle before.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      above_reserve <= '0;
+    end else begin
+      for (int o = 0; o < NUM_PORTS; o++) begin
+        above_reserve[o] <= credit_count_next[o] > CREDIT_BITS'(be_reserve);
+      end
     end
   end
 
   assign rsp.hit   = reserve_hit;
   assign rsp.error = 1'b0;
-  assign rsp.rdata = '0;
+  assign rsp.rdata = {29'd0, reserve_hit ? be_reserve : 3'd0};
 
 endmodule
--- a/rtl/rtr_allocator.sv
+++ b/rtl/rtr_allocator.sv
@@ -21,6 +21,7 @@
   input  logic [NUM_PORTS-1:0]                               credit_avail,
   input  logic [NUM_PORTS-1:0]                               credit_several,
   input  logic [NUM_PORTS-1:0]                               credit_nonzero,
+  input  logic [NUM_PORTS-1:0]                               above_reserve,
   output logic [NUM_PORTS-1:0]                               offer_valid,
   output logic [NUM_PORTS-1:0]                               offer_guar,
   output logic [NUM_PORTS-1:0][QIDX_BITS-1:0]                offer_queue,
@@ -72,6 +73,17 @@
   // Output grant
   // --------------------------------------------------------------------------
 
+  // A best-effort offer to an output at or below its reserve is taken as
+  // absent, so it is not granted and does not count as targeting the output
+  // in the credit rule.
+  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] live_target;
+
+  always_comb begin
+    for (int p = 0; p < NUM_PORTS; p++) begin
+      live_target[p] = offer[p].target & ({NUM_PORTS{offer[p].guar}} | above_reserve);
+    end
+  end
+
   logic [NUM_PORTS-1:0][NUM_PORTS-1:0] precedes;
   logic [NUM_PORTS-1:0][NUM_PORTS-1:0] rival;
   logic [NUM_PORTS-1:0][NUM_PORTS-1:0] be_request;
@@ -100,9 +112,9 @@
       guar_present[o] = 1'b0;
       targeted[o]     = 1'b0;
       for (int p = 0; p < NUM_PORTS; p++) begin
-        be_request[o][p] = offer[p].target[o] & ~offer[p].guar;
-        guar_present[o]  = guar_present[o] | (offer[p].target[o] & offer[p].guar);
-        targeted[o]      = targeted[o] | offer[p].target[o];
+        be_request[o][p] = live_target[p][o] & ~offer[p].guar;
+        guar_present[o]  = guar_present[o] | (live_target[p][o] & offer[p].guar);
+        targeted[o]      = targeted[o] | live_target[p][o];
       end
     end
   end
@@ -112,7 +124,7 @@
     for (int p = 0; p < NUM_PORTS; p++) begin
       guar_win[p] = offer[p].guar;
       for (int j = 0; j < NUM_PORTS; j++) begin
-        rival[p][j] = (|(offer[p].target & offer[j].target)) & offer[j].guar;
+        rival[p][j] = (|(live_target[p] & live_target[j])) & offer[j].guar;
         guar_win[p] = guar_win[p] & (~rival[p][j] | precedes[p][j]);
       end
     end
@@ -144,13 +156,19 @@
       for (int o = 0; o < NUM_PORTS; o++) begin
         be_win[p] = be_win[p] | (be_pick[o][p] & ~guar_present[o]);
       end
-      credit_at_target[p] = |(offer[p].target & credit_nonzero);
+      credit_at_target[p] = |(live_target[p] & credit_nonzero);
       grant[p]            = credit_at_target[p] & (guar_win[p] | be_win[p]);
     end
   end
 
   assign grant_out = targeted & credit_nonzero;
 
+  // No best-effort grant at or below the reserve
+  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_reserve_check
+    be_grant_above_reserve : assert property (@(posedge clk) disable iff (!rst_n)
+      !grant[p] || offer[p].guar || (|(offer[p].target & above_reserve)));
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       for (int o = 0; o < NUM_PORTS; o++) begin
--- a/rtl/noc_router.sv
+++ b/rtl/noc_router.sv
@@ -230,6 +230,7 @@
   logic [NUM_PORTS-1:0]                               credit_avail;
   logic [NUM_PORTS-1:0]                               credit_several;
   logic [NUM_PORTS-1:0]                               credit_nonzero;
+  logic [NUM_PORTS-1:0]                               above_reserve;
 
   for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
 
@@ -333,6 +334,7 @@
     .credit_avail   (credit_avail),
     .credit_several (credit_several),
     .credit_nonzero (credit_nonzero),
+    .above_reserve  (above_reserve),
     .offer_valid    (offer_valid),
     .offer_guar     (offer_guar),
     .offer_queue    (offer_queue),
@@ -355,6 +357,7 @@
     .credit_avail   (credit_avail),
     .credit_several (credit_several),
     .credit_nonzero (credit_nonzero),
+    .above_reserve  (above_reserve),
     .bus            (cfg_bus),
     .rsp            (rsp_crossbar)
   );
