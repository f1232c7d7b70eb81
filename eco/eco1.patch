diff -ruN a/model/act_model_pkg.sv b/model/act_model_pkg.sv
--- a/model/act_model_pkg.sv
+++ b/model/act_model_pkg.sv
@@ -438,9 +438,9 @@
     return distortion + longint'(lambda) * longint'(rate);
   endfunction
 
-  // Ties go to RGB.
-  function automatic bit select_ycgco(input longint cost_rgb, input longint cost_ycgco);
-    return cost_ycgco < cost_rgb;
+  // YCgCo-R only when cheaper by more than lambda >> 4, so ties go to RGB.
+  function automatic bit select_ycgco(input longint cost_rgb, input longint cost_ycgco, input int lambda);
+    return cost_rgb - cost_ycgco > longint'(lambda >> 4);
   endfunction
 
   // One color space of a unit, from the residual res[G,B,R][y][x].
@@ -567,7 +567,7 @@
 
     cost_rgb = cost(dist_rgb, rate_rgb, lambda);
     cost_ycgco = cost(dist_ycgco, rate_ycgco, lambda);
-    ycgco = select_ycgco(cost_rgb, cost_ycgco);
+    ycgco = select_ycgco(cost_rgb, cost_ycgco, lambda);
     level_full_max = full_rgb > full_ycgco ? full_rgb : full_ycgco;
 
     // Chosen outputs
diff -ruN a/rtl/act_decision.sv b/rtl/act_decision.sv
--- a/rtl/act_decision.sv
+++ b/rtl/act_decision.sv
@@ -3,7 +3,8 @@
 // The weighted rates are formed when a unit's rate sums are complete, long before its
 // distortion, with one multiplier that takes the RGB sum and then the YCgCo-R sum. When
 // the distortion sums arrive the costs are registered in one step, and the select is
-// the borrow of their difference.
+// the borrow of their difference. The YCgCo-R cost carries a bias of lambda >> 4, so
+// YCgCo-R wins only when it is cheaper by more than that.
 module act_decision (
   input  logic        clk,
   input  logic        rst,
@@ -60,12 +61,12 @@
   always_ff @(posedge clk) begin
     if (start) begin
       cost_rgb <= dist_rgb + 40'(product_rgb);
-      cost_ycgco <= dist_ycgco + 40'(product_ycgco);
+      cost_ycgco <= dist_ycgco + 40'(product_ycgco) + 40'(lambda[15:4]);
     end
   end
 
-  // The select is only the borrow of cost_ycgco - cost_rgb, so that the path
-  // from the cost registers to the two select queues keeps its margin for ECO-1.
+  // The select is only the borrow of cost_ycgco - cost_rgb, so that the bias
+  // stays out of the cycle from the cost registers to the two select queues.
   // Ties go to RGB.
   assign select_ycgco = cost_ycgco < cost_rgb;
 
diff -ruN a/tb/ibisbill_act_tests.svh b/tb/ibisbill_act_tests.svh
--- a/tb/ibisbill_act_tests.svh
+++ b/tb/ibisbill_act_tests.svh
@@ -355,6 +355,7 @@
     wait_commit_done();
     for (int i = 0; i < 4; i++) send(make_request(i, 3 - i, 1'b1, 1 + 20 * i, 0, 1'b0, P_NATURAL, 200));
     drain(26 * UNIT_PERIOD);
+    bias_sequence();
 
     // QP clamp: qp + offset at 61, 62 and 63 and past 63 in every component of one color space,
     // while the other space sits near QP 28 and the largest lambda with the reset tables makes
@@ -383,6 +384,74 @@
     if (pending_confirmed == 0) fail("no commit was seen pending");
   endtask
 
+  // ECO-1 bias: with every rate entry equal both rates match, so J_rgb - J_ycgco is the distortion
+  // difference alone. Units whose difference d is at most 4,094 are sent with lambda >> 4 at d - 1,
+  // d and d + 1, and lambda's low four bits at random, so that the rounding of lambda / 16 shows.
+  task automatic bias_sequence();
+    int qpoff_rgb[3];
+    int qpoff_ycgco[3];
+    int table0[16];
+    int table1[16];
+    int res[3][32][32];
+    int levels[3][32][32];
+    int recon[3][32][32];
+    bit ycgco;
+    longint dist_rgb;
+    longint dist_ycgco;
+    int rate_rgb;
+    int rate_ycgco;
+    longint cost_rgb;
+    longint cost_ycgco;
+    int level_full_max;
+    longint difference;
+    unit_request_t request;
+    int found;
+    int lambda;
+    for (int i = 0; i < 4; i++) begin
+      reg_write(REG_RATE0 + 12'(4 * i), 32'h0A0A_0A0A);
+      reg_write(REG_RATE1 + 12'(4 * i), 32'h0A0A_0A0A);
+    end
+    reg_write(REG_QPOFF_RGB, 32'h0);
+    reg_write(REG_QPOFF_YCGCO, QPOFF_YCGCO_RESET);
+    for (int c = 0; c < 3; c++) begin
+      qpoff_rgb[c] = 0;
+      qpoff_ycgco[c] = sign6(QPOFF_YCGCO_RESET[8 * c +: 6]);
+    end
+    for (int e = 0; e < 16; e++) begin
+      table0[e] = 10;
+      table1[e] = 10;
+    end
+    found = 0;
+    for (int attempt = 0; attempt < 3000 && found < 3; attempt++) begin
+      request = const_unit(0, 0, random_qp(10, 45), random_range(rng_main, -400, 400), random_range(rng_main, -400, 400),
+                           random_range(rng_main, -400, 400));
+      for (int c = 0; c < 3; c++)
+        for (int y = 0; y < 4; y++)
+          for (int x = 0; x < 4; x++)
+            res[c][y][x] = c == 0 ? request.g : c == 1 ? request.b : request.r;
+      act_model_pkg::code_unit(0, 0, 1'b0, request.qp, 0, qpoff_rgb, qpoff_ycgco, table0, table1, res, ycgco, levels, recon,
+                               dist_rgb, dist_ycgco, rate_rgb, rate_ycgco, cost_rgb, cost_ycgco, level_full_max);
+      difference = dist_rgb - dist_ycgco;
+      if (rate_rgb != rate_ycgco) fail("bench: equal rate entries gave different rates");
+      if (difference >= 1 && difference <= 4094) begin
+        found++;
+        for (int step = -1; step <= 1; step++) begin
+          lambda = 16 * int'(difference + step) + random_range(rng_main, 0, 15);
+          reg_write(REG_LAMBDA, 32'(lambda));
+          reg_write(REG_CTRL, 32'h1);
+          wait_commit_done();
+          send(request);
+          drain(8 * UNIT_PERIOD);
+          if (record_ycgco[unit_count - 1] != (step < 0))
+            fail($sformatf("bias: J_rgb - J_ycgco %0d at lambda %0d chose %s", difference, lambda,
+                           record_ycgco[unit_count - 1] ? "YCgCo-R" : "RGB"));
+        end
+      end
+    end
+    $display("bias edges tried on %0d units", found);
+    if (found == 0) fail("bench: no unit with J_rgb - J_ycgco between 1 and 4,094 found for the bias edges");
+  endtask
+
   // A commit made pending on purpose: the unit that uses the inactive bank stops in its input
   task automatic pending_sequence(int id);
     wait_commit_done();
diff -ruN a/tb/unit/act_model_tb.sv b/tb/unit/act_model_tb.sv
--- a/tb/unit/act_model_tb.sv
+++ b/tb/unit/act_model_tb.sv
@@ -596,9 +596,17 @@
     failed += check("rate entry saturates", rate_entry(-32768, entries), 115);
     failed += check_long("cost", cost(64'd1000, 20, 3), 1060);
     failed += check_long("largest cost", cost(64'd12872454144, 783360, 65535), 64'd64209951744);
-    failed += check_true("tie goes to RGB", !select_ycgco(64'd500, 64'd500));
-    failed += check_true("lower YCgCo-R cost wins", select_ycgco(64'd500, 64'd499));
-    failed += check_true("higher YCgCo-R cost loses", !select_ycgco(64'd500, 64'd501));
+    failed += check_true("tie goes to RGB", !select_ycgco(64'd500, 64'd500, 0));
+    failed += check_true("lower YCgCo-R cost wins", select_ycgco(64'd500, 64'd499, 0));
+    failed += check_true("higher YCgCo-R cost loses", !select_ycgco(64'd500, 64'd501, 0));
+
+    // Bias of lambda >> 4: lambda 100 gives 6, and 65535 gives 4095
+    failed += check_true("cheaper by the bias loses", !select_ycgco(64'd500, 64'd494, 100));
+    failed += check_true("cheaper by the bias plus one wins", select_ycgco(64'd500, 64'd493, 100));
+    failed += check_true("lambda 15 has no bias", select_ycgco(64'd500, 64'd499, 15));
+    failed += check_true("lambda 16 has a bias of one", !select_ycgco(64'd500, 64'd499, 16));
+    failed += check_true("largest bias, equal", !select_ycgco(64'd64209951744, 64'd64209947649, 65535));
+    failed += check_true("largest bias, one more", select_ycgco(64'd64209951744, 64'd64209947648, 65535));
     return failed;
   endfunction
 
diff -ruN a/tb/unit/tb_act_decision.sv b/tb/unit/tb_act_decision.sv
--- a/tb/unit/tb_act_decision.sv
+++ b/tb/unit/tb_act_decision.sv
@@ -23,6 +23,7 @@
   int checked = 0;
   int ties = 0;
   int chose_ycgco = 0;
+  int bias_cases = 0;
 
   typedef struct {
     longint cost_rgb;
@@ -34,15 +35,20 @@
   result_t expected [$];
   int cycle = 0;
 
-  // Ibisbill-ACT numerics, cost and select
+  // Ibisbill-ACT numerics, cost and select. The YCgCo-R cost register holds the bias
+  // lambda >> 4 on top of D + lambda * R.
   always @(posedge clk) begin
     result_t want;
+    longint bias;
     cycle++;
     if (!rst) begin
       if (start) begin
+        bias = longint'(lambda >> 4);
         want.cost_rgb = longint'(dist_rgb) + longint'(lambda) * longint'(rate_rgb);
         want.cost_ycgco = longint'(dist_ycgco) + longint'(lambda) * longint'(rate_ycgco);
-        want.ycgco = want.cost_ycgco < want.cost_rgb;
+        want.ycgco = want.cost_rgb - want.cost_ycgco > bias;
+        bias_cases += (want.cost_rgb > want.cost_ycgco) && (want.cost_rgb - want.cost_ycgco <= bias);
+        want.cost_ycgco += bias;
         want.cycle = cycle;
         expected.push_back(want);
       end
@@ -55,14 +61,14 @@
           if (longint'(cost_rgb) != want.cost_rgb || longint'(cost_ycgco) != want.cost_ycgco ||
               select_ycgco != want.ycgco) begin
             errors++;
-            $error("costs %0d %0d select %0d, expected %0d %0d %0d", cost_rgb, cost_ycgco,
+            $error("lambda %0d dist %0d %0d rate %0d %0d: costs %0d %0d select %0d, expected %0d %0d %0d", lambda, dist_rgb, dist_ycgco, rate_rgb, rate_ycgco, cost_rgb, cost_ycgco,
                    select_ycgco, want.cost_rgb, want.cost_ycgco, want.ycgco);
           end
           if (cycle - want.cycle != 1) begin
             errors++;
             $error("select_valid %0d cycles after start", cycle - want.cycle);
           end
-          ties += (want.cost_rgb == want.cost_ycgco);
+          ties += (want.cost_rgb + longint'(lambda >> 4) == want.cost_ycgco);
           chose_ycgco += want.ycgco;
           checked++;
         end
@@ -79,6 +85,56 @@
     endcase
   endfunction
 
+  // One decision with the rates and lambda first and the distortion sums at least two cycles later
+  task automatic decide(input logic [15:0] unit_lambda, input logic [39:0] unit_dist_rgb, input logic [19:0] unit_rate_rgb,
+                        input logic [39:0] unit_dist_ycgco, input logic [19:0] unit_rate_ycgco);
+    dist_rgb <= unit_dist_rgb;
+    dist_ycgco <= unit_dist_ycgco;
+    rate_rgb <= unit_rate_rgb;
+    rate_ycgco <= unit_rate_ycgco;
+    lambda <= unit_lambda;
+    rate_valid <= 1'b1;
+    @(posedge clk);
+    rate_valid <= 1'b0;
+    repeat ($urandom_range(2, 4)) @(posedge clk);
+    start <= 1'b1;
+    @(posedge clk);
+    start <= 1'b0;
+    repeat ($urandom_range(0, 2)) @(posedge clk);
+  endtask
+
+  // J_rgb - J_ycgco at lambda/16 - 1, lambda/16 and lambda/16 + 1, from small costs up to the
+  // largest, with both lambda * R and D carrying the difference
+  task automatic bias_edges(input logic [15:0] unit_lambda);
+    longint bias;
+    longint difference;
+    longint base_dist;
+    logic [19:0] rate;
+    logic [19:0] other_rate;
+    bias = longint'(unit_lambda >> 4);
+    for (int step = -1; step <= 1; step++) begin
+      difference = bias + step;
+      for (int size = 0; size < 4; size++) begin
+        case (size)
+          0: base_dist = bias + 1;
+          1: base_dist = bias + 64'd1000;
+          2: base_dist = 64'd5000000;
+          default: base_dist = 64'd12872322048;
+        endcase
+        rate = size == 3 ? 20'd783360 : 20'($urandom_range(0, 783360));
+        // the difference in D alone, taken from either cost
+        decide(unit_lambda, 40'(base_dist), rate, 40'(base_dist - difference), rate);
+        decide(unit_lambda, 40'(base_dist + difference), rate, 40'(base_dist), rate);
+
+        // one rate step of lambda, made up in D
+        if (rate > 0) begin
+          other_rate = rate - 20'd1;
+          decide(unit_lambda, 40'(base_dist + longint'(unit_lambda) + difference), other_rate, 40'(base_dist), rate);
+        end
+      end
+    end
+  endtask
+
   initial begin
     int mode;
     rst = 1'b1;
@@ -93,6 +149,15 @@
     rst <= 1'b0;
     @(posedge clk);
 
+    // ECO-1 edges at lambda 0, 65,535 and mid values
+    bias_edges(16'd0);
+    bias_edges(16'd15);
+    bias_edges(16'd16);
+    bias_edges(16'd30000);
+    bias_edges(16'h8765);
+    bias_edges(16'hffff);
+    for (int n = 0; n < 200; n++) bias_edges(16'($urandom()));
+
     for (int n = 0; n < 200000; n++) begin
       mode = $urandom_range(0, 9);
       dist_rgb <= distortion($urandom_range(0, 5));
@@ -144,8 +209,12 @@
       errors++;
       $error("%0d decisions never came out", expected.size());
     end
-    $display("tb_act_decision: %0d decisions checked, %0d ties, %0d chose YCgCo-R", checked, ties,
-             chose_ycgco);
+    $display("tb_act_decision: %0d decisions checked, %0d ties, %0d chose YCgCo-R, %0d YCgCo-R cheaper within the bias",
+             checked, ties, chose_ycgco, bias_cases);
+    if (bias_cases == 0) begin
+      errors++;
+      $error("no decision had YCgCo-R cheaper by lambda >> 4 or less");
+    end
     if (errors == 0) begin
       $display("PASS tb_act_decision");
     end else begin
diff -ruN a/tests/cases/model/reference_cases.py b/tests/cases/model/reference_cases.py
--- a/tests/cases/model/reference_cases.py
+++ b/tests/cases/model/reference_cases.py
@@ -193,7 +193,7 @@
                                                           tables, unit)
     j_rgb = d_rgb + lam * r_rgb
     j_ycc = d_ycc + lam * r_ycc
-    choose = j_ycc < j_rgb
+    choose = j_rgb - j_ycc > lam >> 4
     values = {
         "ycgco": int(choose), "dist_rgb": d_rgb, "dist_ycgco": d_ycc, "rate_rgb": r_rgb,
         "rate_ycgco": r_ycc, "cost_rgb": j_rgb, "cost_ycgco": j_ycc,
