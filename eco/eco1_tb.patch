--- a/tb/noc_router_tb.sv
+++ b/tb/noc_router_tb.sv
@@ -242,6 +242,8 @@
   // Departure times of each guaranteed queue, for the token check
   fifo #(longint) departures [NPORT][MAXCONN];
   fifo #(longint) arrivals   [NPORT][MAXCONN];
+  fifo #(bit)     promotable [NPORT][MAXCONN];
+  int     in_router   [NPORT][MAXCONN];
   int     check_rate  [NPORT][MAXCONN];
   int     check_burst [NPORT][MAXCONN];
   bit     check_on    [NPORT][MAXCONN];
@@ -393,6 +395,7 @@
   function automatic void forget(int p, int q);
     departures[p][q].clear();
     arrivals[p][q].clear();
+    promotable[p][q].clear();
   endfunction
 
   // Latency and token bound of one departure
@@ -412,20 +415,31 @@
       return;
     end
     q = int'(e[7:4]);
+
+    // A flit can have been granted on a full queue without tokens only if
+    // the queue's own flits in the router filled it
+    promotable[item.input_port][q].push(in_router[item.input_port][q] >= gsize);
+    if (in_router[item.input_port][q] > 0)
+      in_router[item.input_port][q]--;
     departures[item.input_port][q].push(cycle);
     arrivals[item.input_port][q].push(item.sent);
     if (departures[item.input_port][q].size() > 400) begin
       void'(departures[item.input_port][q].pop());
       void'(arrivals[item.input_port][q].pop());
+      void'(promotable[item.input_port][q].pop());
     end
     if (check_on[item.input_port][q]) begin
       int n;
-      n = departures[item.input_port][q].size();
-      for (int j = 0; j < n; j++) begin
+      int promotions;
+      n          = departures[item.input_port][q].size();
+      promotions = 0;
+      for (int j = n - 1; j >= 0; j--) begin
         longint window;
         longint allowed;
+        promotions += int'(promotable[item.input_port][q].at(j));
         window  = cycle - departures[item.input_port][q].at(j);
-        allowed = longint'(check_burst[item.input_port][q]) * ONE + longint'(check_rate[item.input_port][q]) * window;
+        allowed = longint'(check_burst[item.input_port][q] + promotions) * ONE
+                + longint'(check_rate[item.input_port][q]) * window;
         if (longint'(n - j) * ONE > allowed) begin
           fail($sformatf("input %s queue %0d sent %0d flits in %0d cycles, bound %0d + %0d/65536 a cycle",
                          port_name(item.input_port), q, n - j, window + 1,
@@ -576,6 +590,8 @@
     item.conn       = id;
     item.sent       = cycle;
     expected[o][e[15:12]].push(item);
+    if (e[1])
+      in_router[p][e[7:4]]++;
   endtask
 
   // ==========================================================================
@@ -875,6 +891,8 @@
       for (int q = 0; q < maxconn; q++) begin
         departures[p][q].clear();
         arrivals[p][q].clear();
+        promotable[p][q].clear();
+        in_router[p][q]   = 0;
         check_on[p][q]    = 0;
         check_rate[p][q]  = 0;
         check_burst[p][q] = 1;
@@ -940,6 +958,7 @@
       for (int q = 0; q < maxconn; q++) begin
         departures[p][q] = new;
         arrivals[p][q]   = new;
+        promotable[p][q] = new;
       end
     end
     flush_bench();
--- a/tb/noc_router_tests.svh
+++ b/tb/noc_router_tests.svh
@@ -206,28 +206,63 @@
       fail("R3 messages lost");
   endtask
 
-  // Full queue with 0.40 tokens
+  // Full queue below one token
+  // At rate 0.40 and burst 1 the bucket holds a token again before the queue
+  // can refill, so the rate is set to zero to keep the queue full without one.
   task automatic row_r7();
-    bit [31:0] value;
+    int promoted;
+    bit spaced;
     default_receivers();
     pool[4] = 0;
     restart();
     connect_guaranteed(2, 3, 3, 4, 3, 26214, 1, 50);
     settle();
-    send(2, 3, 40);
+    send(2, 3, gsize);
     cycles(120);
     reg_check(12'h483);
+
+    // Spend the one token with the rate at zero, then refill the queue
+    reg_write(queue_addr(2, 3, 0), 0);
     no_return[4] = 1;
-    owed[4] = 1;
+    owed[4]      = 1;
     cycles(30);
-    expect_quiet(200, "a full queue at 0.40 tokens without output credit");
-    reg_check(12'h483);
+    send(2, 3, 1);
+    cycles(30);
+    if (model.tokens[2][3] != 0)
+      fail($sformatf("R7 bucket holds %0d/65536 before the promotion", model.tokens[2][3]));
+
+    // One credit: the full queue is granted without a token
     forget(2, 3);
+    promoted = model.promoted[2][3];
+    owed[4]  = 1;
+    cycles(30);
+    if (departures[2][3].size() != 1 || model.promoted[2][3] != promoted + 1)
+      fail($sformatf("R7 full queue at zero tokens sent %0d flits, %0d promoted",
+                     departures[2][3].size(), model.promoted[2][3] - promoted));
+    if (model.promoted_left[2][3] != 0 || model.tokens[2][3] != 0)
+      fail($sformatf("R7 bucket holds %0d/65536 after the promotion", model.tokens[2][3]));
+
+    // No burst follows, because the queue is no longer full and holds no token
+    owed[4] = 8;
+    expect_quiet(200, "a queue one below full at zero tokens");
+
+    // Rate 0.40 again, from an empty bucket
+    exact_on    = 0;
+    model.loose = 1;
+    forget(2, 3);
+    reg_write(queue_addr(2, 3, 0), 26214);
     no_return[4] = 0;
-    owed[4] = 40;
+    owed[4]      = 40;
     drain();
-    $display("R7: full queue at 0.40 tokens granted nothing, then left at %0.3f flits a cycle",
+    spaced = 1;
+    for (int j = 1; j < departures[2][3].size(); j++)
+      if (departures[2][3].at(j) - departures[2][3].at(j - 1) < 2)
+        spaced = 0;
+    if (!spaced || departures[2][3].size() != gsize - 1)
+      fail($sformatf("R7 sent %0d flits after the promotion, spaced %0d", departures[2][3].size(), spaced));
+    $display("R7: full queue at zero tokens promoted once, bucket at 0 after it, then left at %0.3f flits a cycle",
              departure_rate(2, 3, 0, 20));
+    resync();
   endtask
 
   // Burst of 1 at rates 1.0 and 0.5
@@ -1524,7 +1559,8 @@
       gap = departures[p][q].at(j) - departures[p][q].at(j - 1);
       if (gap > 1)
         spaced = 1;
-      if (spaced && gap < 17) begin
+      // A grant on a full queue needs no token
+      if (spaced && gap < 17 && !promotable[p][q].at(j)) begin
         fail($sformatf("input %s queue %0d: grants %0d cycles apart after the burst fell to 1",
                        port_name(p), q, gap));
         return;
--- a/tb/rtr_ref_model.sv
+++ b/tb/rtr_ref_model.sv
@@ -64,6 +64,8 @@
     // --------------------------------------------------------------------------
     int tokens      [NPORT][MAXCONN];
     int slack       [NPORT][MAXCONN];
+    int promoted    [NPORT][MAXCONN];
+    int promoted_left [NPORT][MAXCONN];
     bit offer_valid [NPORT];
     bit offer_guar  [NPORT];
     int offer_queue [NPORT];
@@ -114,6 +116,8 @@
           route[p][q]    = '0;
           tokens[p][q]   = 0;
           slack[p][q]    = 0;
+          promoted[p][q] = 0;
+          promoted_left[p][q] = 0;
         end
         for (int q = 0; q < NQUEUE; q++) begin
           head[p][q]  = 0;
@@ -221,6 +225,7 @@
       int  next_port   [NPORT];
       int  next_slack  [NPORT];
       bit  written     [NPORT][NQUEUE];
+      bit  promotion   [NPORT];
 
       // Reset
       if (!rst_done || rst_pulsed) begin
@@ -288,6 +293,7 @@
         new_valid[p]    = 0;
         new_flit[p]     = '0;
         new_port[p]     = 0;
+        promotion[p]    = grant[p] && offer_guar[p] && tokens[p][offer_queue[p]] < ONE;
         if (grant[p]) begin
           q = offer_guar[p] ? offer_queue[p] : BEQ;
           new_valid[p] = 1;
@@ -311,7 +317,9 @@
           hit             = grant[p] && offer_guar[p] && offer_queue[p] == q;
           present         = hit ? (queue_count[p][q] >= 2) : (queue_count[p][q] >= 1);
           candidate_slack = hit ? int'(deadline[p][q]) : slack_step(slack[p][q]);
-          if (present && token_next(p, q, hit) >= ONE && credit_ok[route[p][q]])
+          // A full queue is eligible without tokens
+          if (present && (token_next(p, q, hit) >= ONE || (!hit && queue_count[p][q] >= guar_size))
+              && credit_ok[route[p][q]])
             if (best < 0 || candidate_slack < best_slack) begin
               best       = q;
               best_slack = candidate_slack;
@@ -372,6 +380,10 @@
           else
             slack[p][q] = slack_step(slack[p][q]);
           tokens[p][q] = token_next(p, q, hit);
+          if (hit && promotion[p]) begin
+            promoted[p][q]++;
+            promoted_left[p][q] = tokens[p][q];
+          end
         end
 
       // Credit return, judged on the registered counts
