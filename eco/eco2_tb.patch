--- a/tb/rtr_ref_model.sv
+++ b/tb/rtr_ref_model.sv
@@ -37,6 +37,7 @@
     bit        sticky   [NPORT];
     bit [15:0] singles  [NPORT];
     bit [15:0] doubles  [NPORT];
+    bit [2:0]  be_reserve;
 
     // --------------------------------------------------------------------------
     // Input stage
@@ -106,6 +107,7 @@
     // --------------------------------------------------------------------------
     function void clear();
       since_release = 0;
+      be_reserve    = 3'd2;
       for (int p = 0; p < NPORT; p++) begin
         for (int id = 0; id < 16; id++)
           entry[p][id] = '0;
@@ -205,6 +207,12 @@
       return 1;
     endfunction
 
+    // A best-effort offer to an output at or below its reserve is refused and
+    // does not count as targeting that output
+    function bit offer_live(int p);
+      return offer_valid[p] && (offer_guar[p] || credit[offer_port[p]] > int'(be_reserve));
+    endfunction
+
     // --------------------------------------------------------------------------
     // One clk cycle
     // --------------------------------------------------------------------------
@@ -253,7 +261,7 @@
       for (int o = 0; o < NPORT; o++) begin
         targeted[o] = 0;
         for (int p = 0; p < NPORT; p++)
-          if (offer_valid[p] && offer_port[p] == o)
+          if (offer_live(p) && offer_port[p] == o)
             targeted[o] = 1;
         credit_ok[o] = (credit[o] > 1) || (credit[o] > 0 && !targeted[o]);
       end
@@ -275,7 +283,7 @@
             for (int k = 1; k <= NPORT; k++) begin
               int p;
               p = (last_be[o] + k) % NPORT;
-              if (winner < 0 && offer_valid[p] && !offer_guar[p] && offer_port[p] == o)
+              if (winner < 0 && offer_live(p) && !offer_guar[p] && offer_port[p] == o)
                 winner = p;
             end
         end
@@ -490,8 +498,10 @@
           data = {16'h52A1, 8'd5, 8'(num_conn)};
           return 0;
         end
-        if (offset == 9'h001)
+        if (offset == 9'h001) begin
+          data = 32'(be_reserve);
           return 0;
+        end
         return 1;
       end
       if (port > 4)
@@ -530,8 +540,12 @@
       int field;
       port   = int'(addr[11:9]);
       offset = addr[8:0];
-      if (port == 7)
-        return (offset != 9'h001);
+      if (port == 7) begin
+        if (offset != 9'h001)
+          return 1;
+        be_reserve = value[2:0];
+        return 0;
+      end
       if (port > 4)
         return 1;
       if (offset < 9'h010) begin
--- a/tb/noc_router_tb.sv
+++ b/tb/noc_router_tb.sv
@@ -987,11 +987,15 @@
       "r_resets":  test_review_resets();
       "review":    test_second_review();
       "ecc":       test_ecc();
-      "regs":      test_registers();
+      "regs": begin
+        test_registers();
+        test_reserve();
+      end
       "resets":    test_resets();
       "reprogram": test_reprogram();
       "model":     test_model_cases();
       "buckets":   test_buckets();
+      "reserve":   test_reserve();
       "random":    test_random();
       "first":     test_first_access();
       default:     fail($sformatf("unknown test %s", test_name));
--- a/tb/noc_router_tests.svh
+++ b/tb/noc_router_tests.svh
@@ -12,6 +12,12 @@
     cycles(40);
   endtask
 
+  // Cases that count a partner's whole pool, or that run on one or two
+  // credits, lift the best-effort reserve after each reset
+  task automatic clear_reserve();
+    reg_write(12'hE01, 0);
+  endtask
+
   task automatic default_receivers();
     for (int o = 0; o < ports; o++)
       set_receiver(o, 16, 1, 0);
@@ -65,6 +71,9 @@
     longint start_sent  [NPORT];
     real    link_rate;
 
+    // The credit reserve stays at its reset value
+    reg_check(12'hE01);
+
     // Every input reaches every output, guaranteed and best effort
     for (int p = 0; p < ports; p++)
       for (int o = 0; o < ports; o++) begin
@@ -308,6 +317,7 @@
       end
       partner_offset = offset;
       restart();
+      clear_reserve();
       for (int p = 0; p < ports; p++)
         if (held[p] != gsize)
           fail($sformatf("R8 offset %0d: %s partner holds %0d credits", offset, port_name(p), held[p]));
@@ -1363,6 +1373,7 @@
     // Credit pulse and grant in one cycle
     set_receiver(0, 1, 0, 0);
     restart();
+    clear_reserve();
     connect_guaranteed(1, 0, 0, 0, 1, ONE, 8, 20);
     connect_best_effort(2, 0, 0, 2);
     settle();
@@ -1455,6 +1466,7 @@
     longint start;
     quiet_receivers();
     restart();
+    clear_reserve();
     reg_write(12'h000, 32'h3301);
     reg_write(12'h001, 32'h4013);
     for (int f = 0; f < 4; f++)
@@ -1483,6 +1495,7 @@
     pool[1]      = 4;
     no_return[1] = 1;
     restart();
+    clear_reserve();
     connect_best_effort(0, 5, 1, 5);
     settle();
     $display("model: dma partner reset alone, outside the specification");
@@ -1761,3 +1774,85 @@
     drain();
     $display("random: seed %0d, %0d flits", seed, sent_count[0] + sent_count[1] + sent_count[2] + sent_count[3] + sent_count[4]);
   endtask
+
+  // ==========================================================================
+  // Best-effort credit reserve
+  // ==========================================================================
+  localparam bit [11:0] RESERVE_ADDR = 12'hE01;
+
+  // Exactly one credit back from a held receiver. The delays keep the
+  // change of hold away from the edge at which the receiver is driven.
+  task automatic return_one(int o);
+    #1;
+    hold[o] = 0;
+    @(negedge clk);
+    #1;
+    hold[o] = 1;
+  endtask
+
+  task automatic expect_sent(int o, longint first, int n, string what);
+    if (out_count[o] - first != n)
+      fail($sformatf("reserve %s: %s_tx sent %0d flits, expected %0d", what, port_name(o),
+                     out_count[o] - first, n));
+  endtask
+
+  task automatic test_reserve();
+    bit [31:0] value;
+    bit        error;
+    longint    first;
+    int        o;
+    int        be_input;
+    int        guar_input;
+
+    // Reset value after a router reset, then every value with the upper bits set
+    default_receivers();
+    restart();
+    reg_peek(RESERVE_ADDR, value, error);
+    if (value !== 32'd2 || error)
+      fail($sformatf("reserve reads %h after reset, error %b", value, error));
+    for (int r = 0; r < 8; r++) begin
+      reg_write(RESERVE_ADDR, ($urandom & 32'hFFFF_FFF8) | r);
+      reg_peek(RESERVE_ADDR, value, error);
+      if (value !== 32'(r) || error)
+        fail($sformatf("reserve written %0d reads %h, error %b", r, value, error));
+    end
+
+    // One best-effort and one guaranteed connection into the SDRAM output,
+    // whose receiver holds 16 credits and returns none while held
+    o          = 2;
+    be_input   = 0;
+    guar_input = 1;
+    connect_best_effort(be_input, 8, o, 8);
+    connect_guaranteed(guar_input, 0, 0, o, 1, ONE, 64, 40);
+    settle();
+
+    for (int r = 0; r < 8; r++) begin
+      reg_write(RESERVE_ADDR, r);
+      cycles(10);
+      hold[o] = 1;
+
+      // Best effort stops with the reserve left
+      first = out_count[o];
+      send(be_input, 8, 24);
+      cycles(200);
+      expect_sent(o, first, 16 - r, "drain");
+
+      // Each credit above the reserve lets one flit go
+      for (int k = 1; k <= 3; k++) begin
+        return_one(o);
+        cycles(40);
+        expect_sent(o, first, 16 - r + k, "single credit");
+      end
+
+      // Guaranteed flits spend the reserve while best effort waits
+      first = out_count[o];
+      send(guar_input, 0, r + 2);
+      cycles(200);
+      expect_sent(o, first, r, "guaranteed");
+
+      hold[o] = 0;
+      drain();
+    end
+    $display("reserve: read back 0 to 7, best effort held at and below the reserve, guaranteed flits spend it");
+  endtask
+
