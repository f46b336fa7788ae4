--- a/rtl/rtr_regulator.sv
+++ b/rtl/rtr_regulator.sv
@@ -16,10 +16,7 @@
   input  logic                                scan_mode,
   input  logic [NUM_CONN-1:0]                 g_nonempty,
   input  logic [NUM_CONN-1:0]                 g_several,
-  // verilator lint_off UNUSEDSIGNAL
-  // Full flags are wired for backlog promotion and stay unused in the base
   input  logic [NUM_CONN-1:0]                 g_full,
-  // verilator lint_on UNUSEDSIGNAL
   input  logic [NUM_CONN-1:0]                 queue_idle,
   input  logic                                offer_valid,
   input  logic                                offer_guar,
@@ -263,7 +260,8 @@
 
     // The burst is never below one flit, so the clip at the burst can't
     // change either ready bit and is left out of their path.
-    assign ready_b[q] = g_nonempty[q] & (step | ~whole_zero);
+    // A full queue is eligible without tokens, and its debit stops at zero
+    assign ready_b[q] = g_nonempty[q] & (step | ~whole_zero | g_full[q]);
     assign ready_a[q] = g_several[q] & ((whole >= 8'd2) | ((whole == 8'd1) & step));
 
     // The register holds the slack of the following cycle, one step ahead,
@@ -284,8 +282,8 @@
     // and leaving out the select keeps the queue flags off the compare.
     assign slack_next[q] = slack_ahead;
 
-    // No debit below one token
-    debit_needs_token : assert property (@(posedge clk) disable iff (!rst_n) !debit || (tokens >= TOKEN_ONE));
+    // No debit below one token, unless the queue is full
+    debit_needs_token : assert property (@(posedge clk) disable iff (!rst_n) !debit || (tokens >= TOKEN_ONE) || g_full[q]);
   end
 
 endmodule
