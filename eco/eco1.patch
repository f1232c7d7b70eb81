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
+// the borrow of their difference. In the cycle after the YCgCo-R product is loaded it
+// takes a bias of lambda >> 4, so YCgCo-R wins only when it is cheaper by more than that.
 module act_decision (
   input  logic        clk,
   input  logic        rst,
@@ -23,28 +24,38 @@
 
   // weighted rates
   logic        weigh_second;
+  logic        weigh_third;
   logic [19:0] weighed_rate;
   logic [35:0] product;
   logic [35:0] product_rgb;
   logic [35:0] product_ycgco;
+  logic [35:0] biased_ycgco;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       weigh_second <= 1'b0;
+      weigh_third <= 1'b0;
     end else begin
       weigh_second <= rate_valid;
+      weigh_third <= weigh_second;
     end
   end
 
   assign weighed_rate = weigh_second ? rate_ycgco : rate_rgb;
   assign product = lambda * weighed_rate;
 
+  // The bias is added to the YCgCo-R product on the register's own output, a cycle after
+  // the load, so the multiplier's path keeps only the load select in front of the register.
+  // The product is never larger than 65,535 * (2^20 - 1), which leaves room for the bias in
+  // 36 bits.
+  assign biased_ycgco = product_ycgco + 36'(lambda[15:4]);
+
   always_ff @(posedge clk) begin
     if (rate_valid) begin
       product_rgb <= product;
     end
-    if (weigh_second) begin
-      product_ycgco <= product;
+    if (weigh_second || weigh_third) begin
+      product_ycgco <= weigh_second ? product : biased_ycgco;
     end
   end
 
@@ -69,6 +80,14 @@
   // Ties go to RGB.
   assign select_ycgco = cost_ycgco < cost_rgb;
 
-  weighed_first: assert property (@(posedge clk) disable iff (rst !== 1'b0) start |-> !rate_valid && !weigh_second);
+  // The YCgCo-R cost reads the product after its bias, so no start comes while the
+  // products or the bias are formed.
+  weighed_first: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+    start |-> !rate_valid && !weigh_second && !weigh_third);
+
+  // The bias is taken from the lambda of the product
+`ifndef SYNTHESIS
+  bias_lambda: assert property (@(posedge clk) disable iff (rst !== 1'b0) weigh_third |-> $stable(lambda));
+`endif
 
 endmodule
diff -ruN a/tb/ibisbill_act_tests.svh b/tb/ibisbill_act_tests.svh
--- a/tb/ibisbill_act_tests.svh
+++ b/tb/ibisbill_act_tests.svh
@@ -386,6 +386,7 @@
     wait_commit_done();
     for (int i = 0; i < 4; i++) send(make_request(i, 3 - i, 1'b1, 1 + 20 * i, 0, 1'b0, P_NATURAL, 200));
     drain(26 * UNIT_PERIOD);
+    bias_sequence();
 
     // QP clamp: qp + offset at 61, 62 and 63 and past 63 in every component of one color space,
     // while the other space sits near QP 28 and the largest lambda with the reset tables makes
@@ -414,6 +415,74 @@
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
diff -ruN a/tb/unit/Makefile b/tb/unit/Makefile
--- a/tb/unit/Makefile
+++ b/tb/unit/Makefile
@@ -8,8 +8,8 @@
 RTL    := $(ROOT)/rtl
 MODELS := $(wildcard $(ROOT)/tb/models/*.sv)
 
-BENCHES := wrappers lift_forward lift_inverse quantizer dequantizer rate sse decision register_side \
-           quantizer_pairs dequantizer_pairs rate_pairs sse_pairs commit_entry
+BENCHES := wrappers lift_forward lift_inverse quantizer dequantizer rate sse decision sse_decision register_side \
+           quantizer_pairs dequantizer_pairs rate_pairs sse_pairs sse_decision_pairs commit_entry
 
 wrappers_FILES      := $(RTL)/act_sram_256x32.sv $(RTL)/act_sram_256x34.sv $(RTL)/act_sram_256x64.sv \
                        $(RTL)/act_clock_gate.sv $(RTL)/act_sync2.sv $(RTL)/act_reset_sync.sv $(MODELS)
@@ -20,6 +20,7 @@
 rate_FILES          := $(RTL)/act_rate.sv
 sse_FILES           := $(RTL)/act_sse.sv
 decision_FILES      := $(RTL)/act_decision.sv
+sse_decision_FILES  := $(RTL)/act_sse.sv $(RTL)/act_decision.sv
 register_side_FILES := $(RTL)/act_apb_slave.sv $(RTL)/act_regfile.sv $(RTL)/act_sync2.sv \
                        $(RTL)/act_reset_sync.sv
 commit_entry_PACKAGES := $(RTL)/act_core_pkg.sv
@@ -30,7 +31,7 @@
 commit_entry_ARGS   := +verilator+error+limit+10000
 
 # The same units at two lanes
-$(foreach unit,quantizer dequantizer rate sse,\
+$(foreach unit,quantizer dequantizer rate sse sse_decision,\
   $(eval $(unit)_pairs_FILES := $($(unit)_FILES))\
   $(eval $(unit)_pairs_TOP := $(unit))\
   $(eval $(unit)_pairs_PARAMS := -GLANES=2))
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
@@ -23,6 +23,10 @@
   int checked = 0;
   int ties = 0;
   int chose_ycgco = 0;
+  int bias_cases = 0;
+  int below_bias = 0;
+  int at_bias = 0;
+  int above_bias = 0;
 
   typedef struct {
     longint cost_rgb;
@@ -34,15 +38,23 @@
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
+        below_bias += (want.cost_rgb - want.cost_ycgco == bias - 1);
+        at_bias += (want.cost_rgb - want.cost_ycgco == bias);
+        above_bias += (want.cost_rgb - want.cost_ycgco == bias + 1);
+        want.cost_ycgco += bias;
         want.cycle = cycle;
         expected.push_back(want);
       end
@@ -55,14 +67,14 @@
           if (longint'(cost_rgb) != want.cost_rgb || longint'(cost_ycgco) != want.cost_ycgco ||
               select_ycgco != want.ycgco) begin
             errors++;
-            $error("costs %0d %0d select %0d, expected %0d %0d %0d", cost_rgb, cost_ycgco,
+            $error("lambda %0d: costs %0d %0d select %0d, expected %0d %0d %0d", lambda, cost_rgb, cost_ycgco,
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
@@ -79,6 +91,60 @@
     endcase
   endfunction
 
+  // One decision with the rates and lambda first. The distortion sums come three to five cycles
+  // later, the earliest in the cycle right after the bias is added.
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
+
+      // the largest product that the rate's 20 bits allow, with the bias on top
+      decide(unit_lambda, 40'(64'd12872322048 + difference), 20'hfffff, 40'd12872322048, 20'hfffff);
+    end
+  endtask
+
   initial begin
     int mode;
     rst = 1'b1;
@@ -93,6 +159,16 @@
     rst <= 1'b0;
     @(posedge clk);
 
+    // ECO-1 edges with lambda at its smallest, at the first biases, in the middle and at its largest
+    bias_edges(16'd0);
+    bias_edges(16'd15);
+    bias_edges(16'd16);
+    bias_edges(16'd31);
+    bias_edges(16'd30000);
+    bias_edges(16'h8765);
+    bias_edges(16'hffff);
+    for (int n = 0; n < 200; n++) bias_edges(16'($urandom()));
+
     for (int n = 0; n < 200000; n++) begin
       mode = $urandom_range(0, 9);
       dist_rgb <= distortion($urandom_range(0, 5));
@@ -144,8 +220,14 @@
       errors++;
       $error("%0d decisions never came out", expected.size());
     end
-    $display("tb_act_decision: %0d decisions checked, %0d ties, %0d chose YCgCo-R", checked, ties,
-             chose_ycgco);
+    $display("tb_act_decision: %0d decisions checked, %0d ties, %0d chose YCgCo-R, %0d YCgCo-R cheaper within the bias",
+             checked, ties, chose_ycgco, bias_cases);
+    $display("tb_act_decision: %0d at lambda/16 - 1, %0d at lambda/16, %0d at lambda/16 + 1", below_bias, at_bias,
+             above_bias);
+    if (bias_cases == 0 || below_bias == 0 || at_bias == 0 || above_bias == 0) begin
+      errors++;
+      $error("a bias edge was never hit");
+    end
     if (errors == 0) begin
       $display("PASS tb_act_decision");
     end else begin
diff -ruN a/tb/unit/tb_act_sse_decision.sv b/tb/unit/tb_act_sse_decision.sv
--- a/tb/unit/tb_act_sse_decision.sv
+++ b/tb/unit/tb_act_sse_decision.sv
@@ -0,0 +1,311 @@
+// Unit testbench of the two distortion sums and the decision, wired as in the core
+module tb_act_sse_decision #(
+  parameter int LANES = 4
+);
+
+  logic clk = 1'b0;
+  always #333 clk = ~clk;
+
+  logic                   rst;
+  logic                   clear;
+  logic                   in_valid;
+  logic                   in_last;
+  logic [LANES-1:0][10:0] orig_rgb_g;
+  logic [LANES-1:0][10:0] orig_rgb_b;
+  logic [LANES-1:0][10:0] orig_rgb_r;
+  logic [LANES-1:0][10:0] recon_rgb_g;
+  logic [LANES-1:0][10:0] recon_rgb_b;
+  logic [LANES-1:0][10:0] recon_rgb_r;
+  logic [LANES-1:0][10:0] orig_ycgco_g;
+  logic [LANES-1:0][10:0] orig_ycgco_b;
+  logic [LANES-1:0][10:0] orig_ycgco_r;
+  logic [LANES-1:0][10:0] recon_ycgco_g;
+  logic [LANES-1:0][10:0] recon_ycgco_b;
+  logic [LANES-1:0][10:0] recon_ycgco_r;
+  logic [39:0]            dist_rgb;
+  logic [39:0]            dist_ycgco;
+  logic                   dist_valid_rgb;
+  logic                   dist_valid_ycgco;
+  logic                   rate_valid;
+  logic [19:0]            rate_rgb;
+  logic [19:0]            rate_ycgco;
+  logic [15:0]            lambda;
+  logic [39:0]            cost_rgb;
+  logic [39:0]            cost_ycgco;
+  logic                   select_ycgco;
+  logic                   select_valid;
+
+  // Each sum gets its own original samples here, because only the two totals matter.
+  act_sse #(
+    .LANES(LANES)
+  ) u_sse_rgb (
+    .clk      (clk),
+    .rst      (rst),
+    .clear    (clear),
+    .in_valid (in_valid),
+    .in_last  (in_last),
+    .orig_g   (orig_rgb_g),
+    .orig_b   (orig_rgb_b),
+    .orig_r   (orig_rgb_r),
+    .recon_g  (recon_rgb_g),
+    .recon_b  (recon_rgb_b),
+    .recon_r  (recon_rgb_r),
+    .sum      (dist_rgb),
+    .sum_valid(dist_valid_rgb)
+  );
+
+  act_sse #(
+    .LANES(LANES)
+  ) u_sse_ycgco (
+    .clk      (clk),
+    .rst      (rst),
+    .clear    (clear),
+    .in_valid (in_valid),
+    .in_last  (in_last),
+    .orig_g   (orig_ycgco_g),
+    .orig_b   (orig_ycgco_b),
+    .orig_r   (orig_ycgco_r),
+    .recon_g  (recon_ycgco_g),
+    .recon_b  (recon_ycgco_b),
+    .recon_r  (recon_ycgco_r),
+    .sum      (dist_ycgco),
+    .sum_valid(dist_valid_ycgco)
+  );
+
+  act_decision u_decision (
+    .clk         (clk),
+    .rst         (rst),
+    .rate_valid  (rate_valid),
+    .rate_rgb    (rate_rgb),
+    .rate_ycgco  (rate_ycgco),
+    .lambda      (lambda),
+    .start       (dist_valid_rgb),
+    .dist_rgb    (dist_rgb),
+    .dist_ycgco  (dist_ycgco),
+    .cost_rgb    (cost_rgb),
+    .cost_ycgco  (cost_ycgco),
+    .select_ycgco(select_ycgco),
+    .select_valid(select_valid)
+  );
+
+  int errors = 0;
+  int checked = 0;
+  int below_bias = 0;
+  int at_bias = 0;
+  int above_bias = 0;
+
+  typedef struct {
+    longint cost_rgb;
+    longint cost_ycgco;
+    bit     ycgco;
+  } result_t;
+
+  result_t expected [$];
+
+  // Ibisbill-ACT specification, ECO-1: the YCgCo-R cost register holds D + lambda * R + (lambda >> 4)
+  always @(posedge clk) begin
+    result_t want;
+    if (!rst && dist_valid_ycgco != dist_valid_rgb) begin
+      errors++;
+      $error("the two sums are valid in different cycles");
+    end
+    if (!rst && select_valid) begin
+      if (expected.size() == 0) begin
+        errors++;
+        $error("select_valid without a unit");
+      end else begin
+        want = expected.pop_front();
+        if (longint'(cost_rgb) != want.cost_rgb || longint'(cost_ycgco) != want.cost_ycgco ||
+            select_ycgco != want.ycgco) begin
+          errors++;
+          $error("lambda %0d: costs %0d %0d select %0d, expected %0d %0d %0d", lambda, cost_rgb,
+                 cost_ycgco, select_ycgco, want.cost_rgb, want.cost_ycgco, want.ycgco);
+        end
+        checked++;
+      end
+    end
+  end
+
+  // Differences of at most 2,047 whose squares add up to the total
+  function automatic void split_squares(input longint total, ref int values [$]);
+    longint rest;
+    longint root;
+    values.delete();
+    rest = total;
+    while (rest > 0) begin
+      root = longint'($sqrt(real'(rest)));
+      while (root * root > rest) root--;
+      while ((root + 1) * (root + 1) <= rest) root++;
+      if (root > 2047) root = 2047;
+      values.push_back(int'(root));
+      rest -= root * root;
+    end
+  endfunction
+
+  // One sample pair with the difference, with the sign at random where it fits 11 bits
+  function automatic void sample_pair(input int difference, output logic [10:0] original,
+                                      output logic [10:0] recon);
+    if (difference <= 1023) begin
+      original = ($urandom_range(0, 1) == 1) ? 11'(difference) : 11'(-difference);
+      recon = 11'd0;
+    end else begin
+      original = 11'd1023;
+      recon = 11'(1023 - difference);
+    end
+  endfunction
+
+  // One unit: the rates and lambda first, then the distortion beats of both sums, whose
+  // clear comes with the first beat or alone before it
+  task automatic decide(input logic [15:0] unit_lambda, input longint unit_dist_rgb, input logic [19:0] unit_rate_rgb,
+                        input longint unit_dist_ycgco, input logic [19:0] unit_rate_ycgco);
+    int rgb_values [$];
+    int ycgco_values [$];
+    int beats;
+    int index;
+    bit early_clear;
+    result_t want;
+    longint bias;
+    longint difference;
+
+    bias = longint'(unit_lambda) >> 4;
+    want.cost_rgb = unit_dist_rgb + longint'(unit_lambda) * longint'(unit_rate_rgb);
+    want.cost_ycgco = unit_dist_ycgco + longint'(unit_lambda) * longint'(unit_rate_ycgco);
+    difference = want.cost_rgb - want.cost_ycgco;
+    want.ycgco = difference > bias;
+    want.cost_ycgco += bias;
+    expected.push_back(want);
+    below_bias += difference == bias - 1;
+    at_bias += difference == bias;
+    above_bias += difference == bias + 1;
+
+    lambda <= unit_lambda;
+    rate_rgb <= unit_rate_rgb;
+    rate_ycgco <= unit_rate_ycgco;
+    rate_valid <= 1'b1;
+    @(posedge clk);
+    rate_valid <= 1'b0;
+    repeat ($urandom_range(2, 4)) @(posedge clk);
+
+    split_squares(unit_dist_rgb, rgb_values);
+    split_squares(unit_dist_ycgco, ycgco_values);
+    beats = (rgb_values.size() > ycgco_values.size() ? rgb_values.size() : ycgco_values.size());
+    beats = (beats + 3 * LANES - 1) / (3 * LANES);
+    if (beats == 0) beats = 1;
+    early_clear = 1'($urandom());
+    if (early_clear) begin
+      clear <= 1'b1;
+      @(posedge clk);
+      clear <= 1'b0;
+      repeat ($urandom_range(0, 2)) @(posedge clk);
+    end
+
+    index = 0;
+    for (int n = 0; n < beats; n++) begin
+      for (int i = 0; i < LANES; i++) begin
+        sample_pair(index < rgb_values.size() ? rgb_values[index] : 0, orig_rgb_g[i], recon_rgb_g[i]);
+        sample_pair(index < ycgco_values.size() ? ycgco_values[index] : 0, orig_ycgco_g[i], recon_ycgco_g[i]);
+        sample_pair(index + 1 < rgb_values.size() ? rgb_values[index + 1] : 0, orig_rgb_b[i], recon_rgb_b[i]);
+        sample_pair(index + 1 < ycgco_values.size() ? ycgco_values[index + 1] : 0, orig_ycgco_b[i], recon_ycgco_b[i]);
+        sample_pair(index + 2 < rgb_values.size() ? rgb_values[index + 2] : 0, orig_rgb_r[i], recon_rgb_r[i]);
+        sample_pair(index + 2 < ycgco_values.size() ? ycgco_values[index + 2] : 0, orig_ycgco_r[i], recon_ycgco_r[i]);
+        index += 3;
+      end
+      clear <= (n == 0) && !early_clear;
+      in_last <= (n == beats - 1);
+      in_valid <= 1'b1;
+      @(posedge clk);
+      clear <= 1'b0;
+      in_valid <= 1'b0;
+      in_last <= 1'b0;
+      if ($urandom_range(0, 7) == 0) begin
+        repeat ($urandom_range(1, 3)) @(posedge clk);
+      end
+    end
+
+    // lambda holds until the select, as rate_lambda does in the core
+    wait (select_valid);
+    @(posedge clk);
+  endtask
+
+  // J_rgb - J_ycgco at lambda/16 - 1, lambda/16 and lambda/16 + 1, from small costs up to the
+  // largest, with the difference in D alone or made up across one rate step
+  task automatic bias_edges(input logic [15:0] unit_lambda);
+    longint bias;
+    longint difference;
+    longint base_dist;
+    logic [19:0] rate;
+    bias = longint'(unit_lambda) >> 4;
+    for (int step = -1; step <= 1; step++) begin
+      difference = bias + longint'(step);
+      for (int size = 0; size < 4; size++) begin
+        case (size)
+          0: base_dist = bias + 1;
+          1: base_dist = bias + 1000;
+          2: base_dist = 5000000;
+          default: base_dist = 64'd12872322048 - 65535 - 4097;
+        endcase
+        rate = size == 3 ? 20'd783360 : 20'($urandom_range(0, 783360));
+        decide(unit_lambda, base_dist, rate, base_dist - difference, rate);
+        decide(unit_lambda, base_dist + difference, rate, base_dist, rate);
+        if (rate > 0) begin
+          decide(unit_lambda, base_dist + longint'(unit_lambda) + difference, rate - 20'd1, base_dist, rate);
+        end
+      end
+    end
+  endtask
+
+  initial begin
+    rst = 1'b1;
+    clear = 1'b0;
+    in_valid = 1'b0;
+    in_last = 1'b0;
+    rate_valid = 1'b0;
+    rate_rgb = '0;
+    rate_ycgco = '0;
+    lambda = '0;
+    orig_rgb_g = '0;
+    orig_rgb_b = '0;
+    orig_rgb_r = '0;
+    recon_rgb_g = '0;
+    recon_rgb_b = '0;
+    recon_rgb_r = '0;
+    orig_ycgco_g = '0;
+    orig_ycgco_b = '0;
+    orig_ycgco_r = '0;
+    recon_ycgco_g = '0;
+    recon_ycgco_b = '0;
+    recon_ycgco_r = '0;
+    repeat (3) @(posedge clk);
+    rst <= 1'b0;
+    @(posedge clk);
+
+    // lambda at its smallest, at the first biases, in the middle and at its largest
+    bias_edges(16'd0);
+    bias_edges(16'd15);
+    bias_edges(16'd16);
+    bias_edges(16'd31);
+    bias_edges(16'd30000);
+    bias_edges(16'h8765);
+    bias_edges(16'hffff);
+    for (int n = 0; n < 50; n++) bias_edges(16'($urandom()));
+
+    repeat (4) @(posedge clk);
+    if (expected.size() != 0) begin
+      errors++;
+      $error("%0d decisions never came out", expected.size());
+    end
+    if (below_bias == 0 || at_bias == 0 || above_bias == 0) begin
+      errors++;
+      $error("bias edges missed: %0d below, %0d at, %0d above", below_bias, at_bias, above_bias);
+    end
+    $display("tb_act_sse_decision: %0d decisions checked, %0d at lambda/16 - 1, %0d at lambda/16, %0d at lambda/16 + 1",
+             checked, below_bias, at_bias, above_bias);
+    if (errors == 0) begin
+      $display("PASS tb_act_sse_decision");
+    end else begin
+      $fatal(1, "FAIL tb_act_sse_decision: %0d errors", errors);
+    end
+    $finish;
+  end
+
+endmodule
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
