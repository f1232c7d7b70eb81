diff -ruN a/model/act_model_pkg.sv b/model/act_model_pkg.sv
--- a/model/act_model_pkg.sv
+++ b/model/act_model_pkg.sv
@@ -39,8 +39,9 @@
     return clip(value, -32768, 32767);
   endfunction
 
-  function automatic int wrap16(input int value);
-    return ((value + 32768) & 65535) - 32768;
+  // Levels saturate symmetrically, so -32,768 is never sent
+  function automatic int saturate_level(input int value);
+    return clip(longint'(value), -32767, 32767);
   endfunction
 
   function automatic int magnitude(input int value);
@@ -339,7 +340,7 @@
     return 14 + qp_c / 6 + 5 - ((wlog + hlog + 4) >> 1) - (ycgco ? 1 : 0);
   endfunction
 
-  // Full-width level, up to 19 bits with its sign; the link carries wrap16 of it.
+  // Full-width level, up to 19 bits with its sign; the link carries saturate_level of it.
   function automatic int quantize(input int coef, input int qp_c, input int wlog, input int hlog,
                                   input bit ycgco);
     int rect;
@@ -364,7 +365,7 @@
   endfunction
 
   // Code the three components of one color space, components[c][y][x] in (G, B, R) or
-  // (Y, Cg, Co). Gives the wrapped levels[c][u][v], the largest |level_full| and the
+  // (Y, Cg, Co). Gives the saturated levels[c][u][v], the largest |level_full| and the
   // reconstructed components after their 11-bit (RGB) or 12-bit (YCgCo-R) clip.
   function automatic void code_components(input int wlog, input int hlog, input bit dst,
                                           input bit ycgco, const ref int qp_c[3],
@@ -391,7 +392,7 @@
         for (int v = 0; v < (4 << hlog); v++) begin
           level_full = quantize(coef[u][v], qp_c[c], wlog, hlog, ycgco);
           level_full_max = magnitude(level_full) > level_full_max ? magnitude(level_full) : level_full_max;
-          levels[c][u][v] = wrap16(level_full);
+          levels[c][u][v] = saturate_level(level_full);
           dequantized[u][v] = dequantize(levels[c][u][v], qp_c[c], wlog, hlog);
         end
 
diff -ruN a/rtl/act_core.sv b/rtl/act_core.sv
--- a/rtl/act_core.sv
+++ b/rtl/act_core.sv
@@ -35,6 +35,9 @@
   output logic                  rec_last,
   output logic [7:0]            rec_tag,
 
+  // A level of either quantizer saturated
+  output logic                  level_saturated,
+
   // Committed settings and rate tables
   input  logic [15:0]           lambda,
   input  logic [2:0][5:0]       qpoff_rgb,
@@ -320,12 +323,17 @@
   logic                   quant_valid_ycgco;
   logic                   quant_last_rgb;
   logic                   quant_last_ycgco;
-  // The full-width levels are the register boundary that ECO-2 saturates. The base
-  // revision sends the wrapped levels and reads these nowhere.
+  // The quantizers saturate the full-width levels on their way out. The rate
+  // estimates take the low 16 bits before saturation with a flag for each
+  // saturated lane, so that their table lookup stays as in the base revision.
   /* verilator lint_off UNUSEDSIGNAL */
   logic [LANES-1:0][18:0] level_full_rgb;
   logic [LANES-1:0][18:0] level_full_ycgco;
   /* verilator lint_on UNUSEDSIGNAL */
+  logic [LANES-1:0][15:0] level_unsaturated_rgb;
+  logic [LANES-1:0][15:0] level_unsaturated_ycgco;
+  logic [LANES-1:0]       outside_rgb;
+  logic [LANES-1:0]       outside_ycgco;
   logic [LANES-1:0][15:0] level_rgb;
   logic [LANES-1:0][15:0] level_ycgco;
   logic [5:0]             deq_qp_rgb;
@@ -352,6 +360,7 @@
     .out_last    (quant_last_rgb),
     .level_full  (level_full_rgb),
     .level       (level_rgb),
+    .outside     (outside_rgb),
     .out_qp      (deq_qp_rgb),
     .out_rect    (deq_rect_rgb),
     .out_half_sum(deq_half_sum_rgb)
@@ -374,11 +383,21 @@
     .out_last    (quant_last_ycgco),
     .level_full  (level_full_ycgco),
     .level       (level_ycgco),
+    .outside     (outside_ycgco),
     .out_qp      (deq_qp_ycgco),
     .out_rect    (deq_rect_ycgco),
     .out_half_sum(deq_half_sum_ycgco)
   );
 
+  // The quantizers run in step, so a beat of either counts as saturated when the RGB
+  // one is taken.
+  assign level_saturated = level_fire && |{outside_rgb, outside_ycgco};
+
+  for (genvar i = 0; i < LANES; i++) begin : gen_unsaturated
+    assign level_unsaturated_rgb[i] = level_full_rgb[i][15:0];
+    assign level_unsaturated_ycgco[i] = level_full_ycgco[i][15:0];
+  end
+
   // Levels ring: one write a beat in both stores, at the same address
   logic [10:0] level_count;
   logic [10:0] level_read_count;
@@ -517,7 +536,8 @@
     .in_valid     (level_fire),
     .in_last      (rate_last),
     .table_select (level_component != 2'd0),
-    .level        (level_rgb),
+    .level        (level_unsaturated_rgb),
+    .outside      (outside_rgb),
     .table_entries(table_entries),
     .sum          (rate_rgb),
     .sum_valid    (rate_valid_rgb)
@@ -532,7 +552,8 @@
     .in_valid     (level_fire),
     .in_last      (rate_last),
     .table_select (level_component != 2'd0),
-    .level        (level_ycgco),
+    .level        (level_unsaturated_ycgco),
+    .outside      (outside_ycgco),
     .table_entries(table_entries),
     .sum          (rate_ycgco),
     .sum_valid    (rate_valid_ycgco)
diff -ruN a/rtl/act_quantizer.sv b/rtl/act_quantizer.sv
--- a/rtl/act_quantizer.sv
+++ b/rtl/act_quantizer.sv
@@ -3,7 +3,7 @@
 // takes the bias 2^qbits - 1 - offset, which turns the floor of the shift into
 // the ceiling that sign(C) * ((|C| * QS + offset) >> qbits) needs. Stage 1 looks
 // up the scale, stage 2 multiplies, and stage 3 adds the bias and shifts by
-// qbits.
+// qbits. The level leaves saturated to +-32,767 from the full-width register.
 module act_quantizer #(
   parameter int LANES = 4,
   parameter bit YCGCO = 1'b0
@@ -21,6 +21,7 @@
   output logic                   out_last,
   output logic [LANES-1:0][18:0] level_full,
   output logic [LANES-1:0][15:0] level,
+  output logic [LANES-1:0]       outside,
   output logic [5:0]             out_qp,
   output logic                   out_rect,
   output logic [2:0]             out_half_sum
@@ -164,10 +165,73 @@
     end
   end
 
+  // Saturation to +-32,767. The base netlist keeps only bits 15:0 of level_full, so
+  // the bits above them are rebuilt from registers. With s = qbits - 13 the level is
+  // the sum's bits 31:13 + s with their sign, and it leaves 16 bits only for s of 0,
+  // 1 or 2. The bias is below 2^28, so the sum's top four bits T are the product's P
+  // plus the carry into bit 28, and the level is beyond 16 bits when T >= 2^s or
+  // T < -2^s. Three flags a lane, taken from P beside the product, say that it
+  // surely is (P >= 2^s or P < -2^s - 1), that the carry decides (P = 2^s - 1 or
+  // P = -2^s - 1), and the sign. In both of the deciding cases the carry is 1 exactly
+  // when level_full[15] is 1 at s = 0, level_full[14] is 0 at s = 1 and
+  // level_full[13] is 0 at s = 2.
+  logic [LANES-1:0] surely_beyond;
+  logic [LANES-1:0] carry_decides;
+  logic [LANES-1:0] sign;
+  logic [2:0]       shift_small;
+
+  always_ff @(posedge clk) begin
+    if (en) begin
+      for (int i = 0; i < LANES; i++) begin
+        surely_beyond[i] <= (shift_2 == 4'd0 && ($signed(product_2[i][31:28]) >= 4'sd1
+                                                || $signed(product_2[i][31:28]) < -4'sd2))
+                            || (shift_2 == 4'd1 && ($signed(product_2[i][31:28]) >= 4'sd2
+                                                   || $signed(product_2[i][31:28]) < -4'sd3))
+                            || (shift_2 == 4'd2 && ($signed(product_2[i][31:28]) >= 4'sd4
+                                                   || $signed(product_2[i][31:28]) < -4'sd5));
+        carry_decides[i] <= (shift_2 == 4'd0 && (product_2[i][31:28] == 4'd0 || product_2[i][31:28] == 4'hE))
+                            || (shift_2 == 4'd1 && (product_2[i][31:28] == 4'd1 || product_2[i][31:28] == 4'hD))
+                            || (shift_2 == 4'd2 && (product_2[i][31:28] == 4'd3 || product_2[i][31:28] == 4'hB));
+        sign[i] <= product_2[i][31];
+      end
+      shift_small <= {shift_2 == 4'd2, shift_2 == 4'd1, shift_2 == 4'd0};
+    end
+  end
+
+  logic [LANES-1:0] carry_28;
+  logic [LANES-1:0] above;
+  logic [LANES-1:0] below;
+
   always_comb begin
     for (int i = 0; i < LANES; i++) begin
-      level[i] = level_full[i][15:0];
+      carry_28[i] = (shift_small[0] & level_full[i][15]) | (shift_small[1] & ~level_full[i][14])
+                    | (shift_small[2] & ~level_full[i][13]);
+      above[i] = ~sign[i] & (surely_beyond[i] | (carry_decides[i] & carry_28[i]));
+      below[i] = sign[i] & (surely_beyond[i] | (carry_decides[i] & ~carry_28[i]));
     end
   end
 
+  // -32,768 fits in 16 bits and is found there
+  always_comb begin
+    for (int i = 0; i < LANES; i++) begin
+      outside[i] = above[i] | below[i] | (level_full[i][15:0] == 16'h8000);
+    end
+  end
+
+  // Forcing with AND and OR rather than a choice: a positive overflow sets bits
+  // 14:0, a negative one clears bits 14:1 and sets bit 0, and bit 15 takes the
+  // sign. -32,768 only needs bit 0. The forced level is kept as a net of its own,
+  // so that the readers' enables stay as they are and only take the new net.
+  (* keep *) logic [LANES-1:0][15:0] level_forced;
+
+  always_comb begin
+    for (int i = 0; i < LANES; i++) begin
+      level_forced[i][15] = (level_full[i][15] & ~above[i]) | below[i];
+      level_forced[i][14:1] = (level_full[i][14:1] | {14{above[i]}}) & ~{14{below[i]}};
+      level_forced[i][0] = level_full[i][0] | outside[i];
+    end
+  end
+
+  assign level = level_forced;
+
 endmodule
diff -ruN a/rtl/act_rate.sv b/rtl/act_rate.sv
--- a/rtl/act_rate.sv
+++ b/rtl/act_rate.sv
@@ -9,13 +9,18 @@
   input  logic                      in_last,
   input  logic                      table_select,
   input  logic [LANES-1:0][15:0]    level,
+  input  logic [LANES-1:0]          outside,
   input  logic [1:0][15:0][7:0]     table_entries,
   output logic [19:0]               sum,
   output logic                      sum_valid
 );
 
   // table lookup of min(|L|, 15)
+  // A lane that the quantizer saturated reads entry 15. Its level comes in as it
+  // was before saturation, and the lookup's result is kept as a net of its own,
+  // so that the ECO finds the base revision's lookup and only adds the choice.
   logic [3:0]             index [LANES];
+  (* keep *) logic [LANES-1:0][7:0] entry_lookup;
   logic [LANES-1:0][7:0]  entry_next;
 
   always_comb begin
@@ -27,7 +32,8 @@
       end else begin
         index[i] = level[i][3:0];
       end
-      entry_next[i] = table_entries[table_select][index[i]];
+      entry_lookup[i] = table_entries[table_select][index[i]];
+      entry_next[i] = outside[i] ? table_entries[table_select][15] : entry_lookup[i];
     end
   end
 
diff -ruN a/rtl/act_regfile.sv b/rtl/act_regfile.sv
--- a/rtl/act_regfile.sv
+++ b/rtl/act_regfile.sv
@@ -3,6 +3,8 @@
 // settings, and applies them by a commit, which copies the staged rate tables
 // into the inactive bank and flips the active bank. A commit waits, with
 // COMMIT_PENDING set, until no unit in flight uses the bank it would overwrite.
+// STATUS.SATURATED is sticky: a saturated level sets it, and only a write of 1 or
+// a core reset clears it.
 module act_regfile (
   input  logic                  clk,
   input  logic                  rst,
@@ -29,10 +31,13 @@
   input  logic                  rate_done,
   input  logic                  rate_done_bank,
   input  logic                  table_bank,
-  output logic [1:0][15:0][7:0] table_entries
+  output logic [1:0][15:0][7:0] table_entries,
+
+  // a level of either quantizer saturated
+  input  logic                  level_saturated
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4143_5401;
+  localparam logic [31:0] ID_VALUE = 32'h4143_5402;
   localparam logic [15:0] LAMBDA_RESET = 16'h0040;
   localparam logic [2:0][5:0] OFFSET_RGB_RESET = {6'd0, 6'd0, 6'd0};
   localparam logic [2:0][5:0] OFFSET_YCGCO_RESET = {6'h03, 6'h01, 6'h3b};
@@ -123,6 +128,7 @@
   logic write_enable;
 
   logic                  pending;
+  logic                  saturation_seen;
   logic [15:0]           staged_lambda;
   logic [2:0][5:0]       staged_offset_rgb;
   logic [2:0][5:0]       staged_offset_ycgco;
@@ -151,6 +157,7 @@
       read_data = ID_VALUE;
     end else if (is_status) begin
       read_data[0] = pending;
+      read_data[1] = saturation_seen;
       read_data[2] = active_bank;
     end else if (is_lambda) begin
       read_data[15:0] = staged_lambda;
@@ -203,6 +210,24 @@
     end
   end
 
+  // Sticky saturation flag. A saturation in the cycle of a clear wins, so that
+  // no saturation is ever lost.
+  logic saturation_clear;
+
+  // STATUS is a known address that no commit locks, so a write to it never ends
+  // with an error, and the clear needs no part of the error decode.
+  assign saturation_clear = execute && req_write && is_status && req_strb[0] && req_wdata[1];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      saturation_seen <= 1'b0;
+    end else if (level_saturated) begin
+      saturation_seen <= 1'b1;
+    end else if (saturation_clear) begin
+      saturation_seen <= 1'b0;
+    end
+  end
+
   // bank use, counted from a unit's first beat to the end of its rate sum
   logic [1:0][3:0] use_count;
   logic [1:0]      enter_bank;
diff -ruN a/rtl/ibisbill_act.sv b/rtl/ibisbill_act.sv
--- a/rtl/ibisbill_act.sv
+++ b/rtl/ibisbill_act.sv
@@ -88,6 +88,7 @@
   logic                  rate_done_bank;
   logic                  table_bank;
   logic [1:0][15:0][7:0] table_entries;
+  logic                  level_saturated;
 
   act_apb_slave u_apb_slave (
     .pclk         (pclk),
@@ -132,7 +133,8 @@
     .rate_done      (rate_done),
     .rate_done_bank (rate_done_bank),
     .table_bank     (table_bank),
-    .table_entries  (table_entries)
+    .table_entries  (table_entries),
+    .level_saturated(level_saturated)
   );
 
   // Datapath
@@ -157,6 +159,7 @@
     .rec_first     (rec_first),
     .rec_last      (rec_last),
     .rec_tag       (rec_tag),
+    .level_saturated(level_saturated),
     .lambda        (lambda),
     .qpoff_rgb     (qpoff_rgb),
     .qpoff_ycgco   (qpoff_ycgco),
diff -ruN a/tb/act_bench_pkg.sv b/tb/act_bench_pkg.sv
--- a/tb/act_bench_pkg.sv
+++ b/tb/act_bench_pkg.sv
@@ -13,7 +13,7 @@
   localparam logic [11:0] REG_RATE0       = 12'h020;
   localparam logic [11:0] REG_RATE1       = 12'h030;
 
-  localparam logic [31:0] ID_VALUE          = 32'h4143_5401;
+  localparam logic [31:0] ID_VALUE          = 32'h4143_5402;
   localparam logic [31:0] LAMBDA_RESET      = 32'h0000_0040;
   localparam logic [31:0] QPOFF_YCGCO_RESET = 32'h0003_013B;
   localparam logic [31:0] LAMBDA_MASK       = 32'h0000_FFFF;
@@ -31,6 +31,7 @@
   localparam int P_SPARSE    = 8;
   localparam int P_R3        = 9;
   localparam int P_INDEPENDENT = 10;
+  localparam int P_DC_STEP   = 11;
 
   // One unit to send
   typedef struct {
diff -ruN a/tb/ibisbill_act_tb.sv b/tb/ibisbill_act_tb.sv
--- a/tb/ibisbill_act_tb.sv
+++ b/tb/ibisbill_act_tb.sv
@@ -52,6 +52,9 @@
   localparam int ACCESS_ERROR = 1;
   localparam int ACCESS_CUT = 2;
   localparam int ACCESS_AFTER = 3;
+  localparam int SAT_ZERO = 0;
+  localparam int SAT_MAYBE = 1;
+  localparam int SAT_ONE = 2;
 
   // Design ports
   logic clk = 1'b0;
@@ -215,6 +218,9 @@
   bit expect_ycgco[RING][CANDIDATES];
   int expect_level_max[RING][CANDIDATES];
   bit expect_r3[RING][CANDIDATES];
+  bit unit_saturates_any[RING];
+  bit unit_saturates_all[RING];
+  longint unit_first_output[RING];
   logic [63:0] expect_levels[RING][CANDIDATES][768];
   logic [131:0] expect_recon[RING][CANDIDATES][256];
   int version_floor = 0;
@@ -288,6 +294,14 @@
   int flight_epoch = 0;
   int pending_confirmed = 0;
 
+  // STATUS.SATURATED as the bench knows it: surely 0, either, or surely 1, now and at the start
+  // of the access in flight
+  int saturated_state = SAT_ZERO;
+  int saturated_before = SAT_ZERO;
+  bit clear_active = 1'b0;
+  longint clear_done_cycle = -1;
+  int saturated_reads[3] = '{0, 0, 0};
+
   // Reporting
 
   function automatic void fail(input string message);
@@ -593,6 +607,9 @@
     height = 4 << unit_request[slot].hlog;
     expect_ycgco[slot][c] = ycgco;
     expect_level_max[slot][c] = level_full_max;
+    unit_saturates_any[slot] |= level_full_max > 32767;
+    unit_saturates_all[slot] &= level_full_max > 32767;
+    if (unit_saturates_any[slot] && saturated_state == SAT_ZERO) saturated_state = SAT_MAYBE;
     beat = 0;
     for (int comp = 0; comp < 3; comp++)
       for (int u = 0; u < width; u++)
@@ -679,6 +696,8 @@
     unit_done_recon[slot] = 1'b0;
     unit_reported_levels[slot] = 1'b0;
     unit_reported_recon[slot] = 1'b0;
+    unit_saturates_any[slot] = 1'b0;
+    unit_saturates_all[slot] = 1'b1;
 
     // Settings the unit may have taken at its first beat. The time of a commit is known only to
     // within its APB access, so a unit that enters meanwhile has two candidates, and both of its
@@ -812,6 +831,30 @@
     return text;
   endfunction
 
+  // A unit has quantized every level before its first output beat, so a unit that saturates in
+  // every candidate and entered after the last clear has set the flag by then.
+  function automatic void first_output(int slot, longint at_cycle);
+    unit_first_output[slot] = at_cycle;
+    if (unit_saturates_all[slot] && !clear_active && unit_accept[slot] > clear_done_cycle) saturated_state = SAT_ONE;
+  endfunction
+
+  // A clear that ends leaves the flag set only by units that may still have been quantizing
+  function automatic void saturation_cleared(longint setup_cycle, longint done_cycle);
+    int slot;
+    saturated_state = SAT_ZERO;
+    foreach (order_recon[i]) begin
+      slot = order_recon[i] % RING;
+      if (unit_saturates_any[slot] && (!unit_output_seen[slot] || unit_first_output[slot] >= setup_cycle))
+        saturated_state = SAT_MAYBE;
+    end
+    foreach (order_levels[i]) begin
+      slot = order_levels[i] % RING;
+      if (unit_saturates_any[slot] && (!unit_output_seen[slot] || unit_first_output[slot] >= setup_cycle))
+        saturated_state = SAT_MAYBE;
+    end
+    clear_done_cycle = done_cycle;
+  endfunction
+
   function automatic void check_levels_beat(longint at_cycle);
     int id;
     int slot;
@@ -824,6 +867,7 @@
     id = order_levels[0];
     slot = id % RING;
     beats = 3 * (4 << unit_wlog[slot]) * (4 << unit_hlog[slot]) / 4;
+    if (!unit_output_seen[slot]) first_output(slot, at_cycle);
     unit_output_seen[slot] = 1'b1;
     if (lvl_first !== (beat_levels == 0) || lvl_last !== (beat_levels == beats - 1))
       fail($sformatf("unit %0d levels beat %0d of %0d: first %b last %b", id, beat_levels, beats, lvl_first, lvl_last));
@@ -863,6 +907,7 @@
     id = order_recon[0];
     slot = id % RING;
     beats = (4 << unit_wlog[slot]) * (4 << unit_hlog[slot]) / 4;
+    if (!unit_output_seen[slot]) first_output(slot, at_cycle);
     unit_output_seen[slot] = 1'b1;
     if (rec_first !== (beat_recon == 0) || rec_last !== (beat_recon == beats - 1))
       fail($sformatf("unit %0d reconstruction beat %0d of %0d: first %b last %b", id, beat_recon, beats, rec_first, rec_last));
@@ -1005,6 +1050,7 @@
     int g;
     int b;
     int r;
+    int step;
     width = 4 << request.wlog;
     height = 4 << request.hlog;
     slope_x = random_range(rng_drive, -request.amplitude, request.amplitude) / 8;
@@ -1035,6 +1081,13 @@
             unit_res[drive_slot][1][y][x] = request.b;
             unit_res[drive_slot][2][y][x] = request.r;
           end
+          P_DC_STEP: begin
+            // constant, with the first pixels one step nearer zero, to set the DC exactly
+            step = y * width + x < request.amplitude ? 1 : 0;
+            unit_res[drive_slot][0][y][x] = request.g - step * (request.g > 0 ? 1 : request.g < 0 ? -1 : 0);
+            unit_res[drive_slot][1][y][x] = request.b - step * (request.b > 0 ? 1 : request.b < 0 ? -1 : 0);
+            unit_res[drive_slot][2][y][x] = request.r - step * (request.r > 0 ? 1 : request.r < 0 ? -1 : 0);
+          end
           P_EXTREME: begin
             for (int c = 0; c < 3; c++) unit_res[drive_slot][c][y][x] = next_random(rng_drive) % 2 == 0 ? -1024 : 1023;
           end
@@ -1303,6 +1356,13 @@
     bit gated;
     bit commit;
     commit = addr == REG_CTRL && strobe[0] && data[0];
+    if (addr == REG_STATUS && strobe[0] && data[1]) begin
+      clear_active = 1'b0;
+      if (aborted) begin
+        if (saturated_state == SAT_ONE) saturated_state = SAT_MAYBE;
+        clear_done_cycle = cycle;
+      end else if (!slverr) saturation_cleared(setup_cycle, done_cycle);
+    end
     if (aborted) begin
       // A write cut by the APB reset is applied once or not at all
       if (staged_mapped(addr)) begin
@@ -1349,7 +1409,14 @@
     int bank_new;
     int bank_old;
     k = newest_version();
-    if (value[31:3] != 0 || value[1] != 1'b0) fail($sformatf("STATUS reserved bits set: %h", value));
+    if (value[31:3] != 0) fail($sformatf("STATUS reserved bits set: %h", value));
+    if (saturated_before == SAT_ONE && saturated_state == SAT_ONE) begin
+      if (!value[1]) fail("STATUS.SATURATED reads 0 after a saturated level");
+      saturated_reads[SAT_ONE]++;
+    end else if (saturated_before == SAT_ZERO && saturated_state == SAT_ZERO) begin
+      if (value[1]) fail("STATUS.SATURATED reads 1 with no saturated level since the last clear or core reset");
+      saturated_reads[SAT_ZERO]++;
+    end else saturated_reads[SAT_MAYBE]++;
 
     // A commit cut by the APB reset shows in the bank bit or the pending bit, or never happened
     if (version_state[k] == V_MAYBE) begin
@@ -1434,6 +1501,8 @@
       request_valid = 1'b0;
       server_busy = 1'b1;
       pending_before = pending_state();
+      saturated_before = saturated_state;
+      if (request_write && request_addr == REG_STATUS && request_strobe[0] && request_data[1]) clear_active = 1'b1;
       if (request_write && request_addr == REG_CTRL && request_strobe[0] && request_data[0]) open_commit();
       apb_transfer(request_write, request_addr, request_data, request_strobe, request_chain, request_immediate, rdata,
                    slverr, aborted, setup_time, setup_cycle, done_cycle);
@@ -1571,6 +1640,8 @@
     epoch++;
     flush_units();
     reset_register_model();
+    saturated_state = SAT_ZERO;
+    clear_done_cycle = cycle;
     drive_active = 1'b0;
   endfunction
 
diff -ruN a/tb/ibisbill_act_tests.svh b/tb/ibisbill_act_tests.svh
--- a/tb/ibisbill_act_tests.svh
+++ b/tb/ibisbill_act_tests.svh
@@ -100,13 +100,13 @@
     end
   endtask
 
-  // Extremes: full-scale residuals, QP 0 and 63, wrapped levels, design review R3 and R4
+  // Extremes: full-scale residuals, QP 0 and 63, saturated levels, design review R3 and R4
 
   task automatic test_extremes();
     unit_request_t request;
     int wlog;
     int hlog;
-    max_cycles = 40 * UNIT_PERIOD;
+    max_cycles = 48 * UNIT_PERIOD;
     send(const_unit(3, 3, 0, 1023, 1023, 1023));
     send(const_unit(3, 2, 0, -1024, -1024, -1024));
     send(const_unit(2, 3, 63, 1023, -1024, 1023));
@@ -154,9 +154,93 @@
       send(request);
     end
     drain(35 * UNIT_PERIOD);
-    $display("units with a level past 16 bits %0d, YCgCo-R units with Y, Cg or Co beyond 11 bits %0d", wrapped_units, r3_units);
-    if (wrapped_units == 0) fail("no checked unit had a level past 16 bits");
+    $display("units with a saturated level %0d, YCgCo-R units with Y, Cg or Co beyond 11 bits %0d", wrapped_units, r3_units);
+    if (wrapped_units == 0) fail("no checked unit had a saturated level");
     if (r3_units == 0) fail("no checked YCgCo-R unit reconstructed Y, Cg or Co beyond 11 bits");
+    saturation_bounds();
+  endtask
+
+  // ECO-2: one unit for each level just inside and just outside +-32,767 in each quantizer, each
+  // after a clear of STATUS.SATURATED, and a unit that does not saturate after each saturating
+  // one. At QP 0 the DC of a 32x16 unit in RGB, and of Co in a 16x16 unit, is the sum over 16,
+  // rounded, and a DC of 29,184 gives a level of 32,768. RGB takes G = 912 and YCgCo-R takes Co =
+  // 1,824 (R = 912, B = -912), with a few pixels one step nearer zero for 29,183 and 32,767. The
+  // other color space stays below the bounds.
+  //
+  // Those units shift the level by s = qbits - 13 = 2 in RGB but only 1 in YCgCo-R. A last unit
+  // codes Co at qp_c 6 in a 32x16 unit (QP 3), where YCgCo-R has s = 2 as well. Co = -1,826 gives a
+  // DC of -29,216 and a level of -32,804. Its product lies just below -2^30 (P = -5), where the
+  // carry into bit 28 decides the overflow. RGB wins this unit, so the YCgCo-R level never reaches
+  // the link, and its overflow shows only in STATUS.SATURATED and in the rate.
+  task automatic saturation_bounds();
+    unit_request_t request;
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
+    int target;
+    int step;
+    for (int c = 0; c < 3; c++) begin
+      qpoff_rgb[c] = 0;
+      qpoff_ycgco[c] = sign6(QPOFF_YCGCO_RESET[8 * c +: 6]);
+    end
+    for (int e = 0; e < 16; e++) begin
+      table0[e] = 2 + 6 * e;
+      table1[e] = 2 + 6 * e;
+    end
+    for (int n = 0; n < 9; n++) begin
+      if (n < 4) begin
+        request = const_unit(3, 2, 0, n % 2 == 0 ? 912 : -912, 0, 0);
+        request.amplitude = n < 2 ? 0 : 16;
+      end else if (n < 8) begin
+        request = const_unit(2, 2, 0, 0, n % 2 == 0 ? -912 : 912, n % 2 == 0 ? 912 : -912);
+        request.amplitude = n < 6 ? 0 : 8;
+      end else begin
+        request = const_unit(3, 2, 3, 0, 913, -913);
+      end
+      request.kind = P_DC_STEP;
+      target = n == 8 ? 32804 : n % 4 < 2 ? 32768 : 32767;
+
+      // The model must put the level exactly there
+      for (int y = 0; y < 32; y++)
+        for (int x = 0; x < 32; x++) begin
+          step = y * (4 << request.wlog) + x < request.amplitude ? 1 : 0;
+          res[0][y][x] = request.g - step * (request.g > 0 ? 1 : request.g < 0 ? -1 : 0);
+          res[1][y][x] = request.b - step * (request.b > 0 ? 1 : request.b < 0 ? -1 : 0);
+          res[2][y][x] = request.r - step * (request.r > 0 ? 1 : request.r < 0 ? -1 : 0);
+        end
+      act_model_pkg::code_unit(request.wlog, request.hlog, 1'b0, request.qp, LAMBDA_RESET, qpoff_rgb, qpoff_ycgco, table0,
+                               table1, res, ycgco, levels, recon, dist_rgb, dist_ycgco, rate_rgb, rate_ycgco, cost_rgb,
+                               cost_ycgco, level_full_max);
+      if (level_full_max != target)
+        fail($sformatf("bench: bound unit %0d has a largest level of %0d, not %0d", n, level_full_max, target));
+
+      reg_write(REG_STATUS, 32'h0000_0002);
+      reg_read(REG_STATUS);
+      send(request);
+      drain(8 * UNIT_PERIOD);
+      reg_read(REG_STATUS);
+      if (target > 32767) begin
+        send(natural_unit(0, 0, 0, 1'b0));
+        drain(8 * UNIT_PERIOD);
+        reg_read(REG_STATUS);
+      end
+    end
+    $display("STATUS.SATURATED reads judged 0: %0d, judged 1: %0d, not judged: %0d", saturated_reads[SAT_ZERO],
+             saturated_reads[SAT_ONE], saturated_reads[SAT_MAYBE]);
+    if (saturated_reads[SAT_ZERO] == 0 || saturated_reads[SAT_ONE] == 0)
+      fail("STATUS.SATURATED was not read both clear and set");
   endtask
 
   function automatic unit_request_t r3_unit(int wlog, int hlog, int qp, bit dst);
@@ -619,6 +703,22 @@
     length = int'(pcycle - start);
     $display("one APB access takes %0d pclk cycles", length);
 
+    // ECO-2: STATUS.SATURATED set, then read in the first pclk cycle after each reset. A core
+    // reset clears it and the APB reset alone keeps it.
+    for (kind = 0; kind < 3; kind++) begin
+      send(const_unit(2, 2, 0, 0, -1023, 1023));
+      drain(8 * UNIT_PERIOD);
+      reg_read(REG_STATUS);
+      if (saturated_state != SAT_ONE) fail("bench: the unit before the reset did not saturate surely");
+      reset_pulse(kind);
+      apb_call(1'b0, REG_STATUS, 32'h0, 4'h0, 1'b0, 1'b1);
+      if (kind == 1 && response_slverr) fail("first read of STATUS after the APB reset ended with PSLVERR");
+      reg_read(REG_STATUS);
+      drain(8 * UNIT_PERIOD);
+    end
+    if (saturated_reads[SAT_ZERO] == 0 || saturated_reads[SAT_ONE] < 4)
+      fail("STATUS.SATURATED was not read clear and set around the resets");
+
     // Core reset alone in mid-traffic, with valid held on the residual link through it
     ready_percent[LINK_LEVELS] = 70;
     ready_percent[LINK_RECON] = 70;
diff -ruN a/tb/unit/act_model_tb.sv b/tb/unit/act_model_tb.sv
--- a/tb/unit/act_model_tb.sv
+++ b/tb/unit/act_model_tb.sv
@@ -293,6 +293,18 @@
     failed += check("DC block rate", rate, 32 + 15 * 2 + 32 * 2);
     failed += check_long("DC block cost at lambda 64", cost(distortion, rate, LAMBDA_RESET), 64 * 126);
     failed += check("DC block level_full_max", level_full_max, 5);
+
+    // A 32x32 unit of G = 1023 at QP 0 has a DC of 32,736 and level_full 52,377, sent as 32,767
+    for (int y = 0; y < 32; y++)
+      for (int x = 0; x < 32; x++) begin
+        res[0][y][x] = 1023;
+        res[1][y][x] = 0;
+        res[2][y][x] = 0;
+      end
+    run_space(3, 3, 1'b0, 1'b0, 0, qpoff_rgb, table0, table1, res, levels, recon, distortion,
+              rate, level_full_max);
+    failed += check("saturated DC level", levels[0][0][0], 32767);
+    failed += check("saturated DC level_full_max", level_full_max, 52377);
     return failed;
   endfunction
 
@@ -575,10 +587,13 @@
     failed += check("quant bits highest", quant_bits(63, 0, 0, 1'b0), 27);
 
     // Wrap to 16 bits, and the dequantizer's clip
-    failed += check("wrap 52428", wrap16(52428), -13108);
-    failed += check("wrap -40000", wrap16(-40000), 25536);
-    failed += check("wrap 32767", wrap16(32767), 32767);
-    failed += check("wrap -32768", wrap16(-32768), -32768);
+    failed += check("saturate 52428", saturate_level(52428), 32767);
+    failed += check("saturate -40000", saturate_level(-40000), -32767);
+    failed += check("saturate 32767", saturate_level(32767), 32767);
+    failed += check("saturate 32768", saturate_level(32768), 32767);
+    failed += check("saturate -32767", saturate_level(-32767), -32767);
+    failed += check("saturate -32768", saturate_level(-32768), -32767);
+    failed += check("saturate -104856", saturate_level(-104856), -32767);
     failed += check("largest level, 32x32 RGB QP 0", quantize(32767, 0, 3, 3, 1'b0), 52426);
     failed += check("dequantizer clip", dequantize(32767, 63, 3, 3), 32767);
     failed += check("dequantizer clip negative", dequantize(-32768, 63, 3, 3), -32768);
diff -ruN a/tb/unit/tb_act_quantizer.sv b/tb/unit/tb_act_quantizer.sv
--- a/tb/unit/tb_act_quantizer.sv
+++ b/tb/unit/tb_act_quantizer.sv
@@ -19,6 +19,7 @@
   logic                   out_last [2];
   logic [LANES-1:0][18:0] level_full [2];
   logic [LANES-1:0][15:0] level [2];
+  logic [LANES-1:0]       outside [2];
   logic [5:0]             out_qp [2];
   logic                   out_rect [2];
   logic [2:0]             out_half_sum [2];
@@ -38,6 +39,7 @@
       .out_last    (out_last[space]),
       .level_full  (level_full[space]),
       .level       (level[space]),
+      .outside     (outside[space]),
       .out_qp      (out_qp[space]),
       .out_rect    (out_rect[space]),
       .out_half_sum(out_half_sum[space])
@@ -49,7 +51,8 @@
   int errors = 0;
   int advances = 0;
   int checked = 0;
-  int wrapped = 0;
+  int saturated_lanes = 0;
+  int bound_hits [2][6];
 
   typedef struct {
     longint     level [LANES];
@@ -62,6 +65,19 @@
 
   result_t expected [2][$];
 
+  // Levels just inside and just outside each bound, and the largest magnitudes, from the
+  // extreme coefficients at QP 0 in a 32x32 unit
+  function automatic longint bound(input int space, input int index);
+    case (index)
+      0: return 32767;
+      1: return 32768;
+      2: return -32767;
+      3: return -32768;
+      4: return quantize(32767, 0, 0, 5, space);
+      default: return quantize(-32768, 0, 0, 5, space);
+    endcase
+  endfunction
+
   // Ibisbill-ACT numerics, quantizer
   function automatic longint quantize(input longint value, input int qp_value, input int rect_value,
                                       input int half_sum_value, input int ycgco);
@@ -82,6 +98,11 @@
     end
   end
 
+  // Ibisbill-ACT numerics, ECO-2 saturation
+  function automatic longint saturate(input longint value);
+    return value > 32767 ? 32767 : value < -32767 ? -32767 : value;
+  endfunction
+
   always @(posedge clk) begin
     result_t want;
     if (!rst && en) begin
@@ -105,13 +126,20 @@
           end
           for (int i = 0; i < LANES; i++) begin
             if (longint'($signed(level_full[space][i])) != want.level[i] ||
-                level[space][i] != 16'(want.level[i])) begin
+                level[space][i] != 16'(saturate(want.level[i]))) begin
               errors++;
               $error("space %0d lane %0d: level_full %0d level %0d, expected %0d", space, i,
                      $signed(level_full[space][i]), $signed(level[space][i]), want.level[i]);
             end
-            if (want.level[i] > 32767 || want.level[i] < -32768) begin
-              wrapped++;
+            if (outside[space][i] !== (want.level[i] > 32767 || want.level[i] < -32767)) begin
+              errors++;
+              $error("space %0d lane %0d: outside %b for level %0d", space, i, outside[space][i], want.level[i]);
+            end
+            if (want.level[i] > 32767 || want.level[i] < -32767) begin
+              saturated_lanes++;
+            end
+            for (int b = 0; b < 6; b++) begin
+              bound_hits[space][b] += want.level[i] == bound(space, b);
             end
           end
           if (out_last[space] != want.last || out_qp[space] != want.qp ||
@@ -160,8 +188,40 @@
     end
   endtask
 
+  // Coefficients whose level is exactly target at some qp, rect and size, each sent in one lane
+  // with small values in the others
+  task automatic send_bound(input longint target, input int space, inout int found);
+    logic [LANES-1:0][15:0] values;
+    longint scale [2][6] = '{'{26214, 23302, 20560, 18396, 16384, 14564},
+                             '{36792, 32768, 29127, 26214, 23302, 20560}};
+    longint estimate;
+    longint coefficient;
+    int qbits;
+    for (int qp_value = 0; qp_value < 24; qp_value++) begin
+      for (int rect_value = 0; rect_value < 2; rect_value++) begin
+        for (int half_sum_value = 2; half_sum_value <= 5; half_sum_value++) begin
+          qbits = 14 + qp_value / 6 + (5 - half_sum_value) - space;
+          estimate = (target << qbits) / scale[rect_value][qp_value % 6];
+          for (longint delta = -3; delta <= 3; delta++) begin
+            coefficient = estimate + delta;
+            if (coefficient >= -32768 && coefficient <= 32767 &&
+                quantize(coefficient, qp_value, rect_value, half_sum_value, space) == target) begin
+              for (int i = 0; i < LANES; i++) begin
+                values[i] = 16'($signed(8'($urandom())));
+              end
+              values[found % LANES] = 16'(coefficient);
+              send(values, qp_value, rect_value, half_sum_value, 1'b0);
+              found++;
+            end
+          end
+        end
+      end
+    end
+  endtask
+
   initial begin
     logic [LANES-1:0][15:0] values;
+    int found;
     rst = 1'b1;
     en = 1'b0;
     in_valid = 1'b0;
@@ -196,6 +256,14 @@
       send(values, 63, 0, 5, 1'b0);
     end
 
+    // ECO-2 bounds in both quantizers
+    for (int space = 0; space < 2; space++) begin
+      for (int b = 0; b < 6; b++) begin
+        found = 0;
+        send_bound(bound(space, b), space, found);
+      end
+    end
+
     // random blocks
     for (int n = 0; n < 30000; n++) begin
       for (int i = 0; i < LANES; i++) begin
@@ -213,7 +281,16 @@
         $error("space %0d: %0d beats never came out", space, expected[space].size());
       end
     end
-    $display("tb_act_quantizer: %0d beats checked, %0d lanes wrapped to 16 bits", checked, wrapped);
+    $display("tb_act_quantizer: %0d beats checked, %0d lanes saturated", checked, saturated_lanes);
+    for (int space = 0; space < 2; space++) begin
+      for (int b = 0; b < 6; b++) begin
+        $display("tb_act_quantizer: space %0d, level %0d: %0d lanes", space, bound(space, b), bound_hits[space][b]);
+        if (bound_hits[space][b] == 0) begin
+          errors++;
+          $error("space %0d: no lane had a level of %0d", space, bound(space, b));
+        end
+      end
+    end
     if (errors == 0) begin
       $display("PASS tb_act_quantizer");
     end else begin
diff -ruN a/tb/unit/tb_act_rate.sv b/tb/unit/tb_act_rate.sv
--- a/tb/unit/tb_act_rate.sv
+++ b/tb/unit/tb_act_rate.sv
@@ -12,6 +12,7 @@
   logic                   in_last;
   logic                   table_select;
   logic [LANES-1:0][15:0] level;
+  logic [LANES-1:0]       outside;
   logic [1:0][15:0][7:0]  table_entries;
   logic [19:0]            sum;
   logic                   sum_valid;
@@ -27,11 +28,12 @@
   int cycle = 0;
 
   // Ibisbill-ACT numerics, rate
-  function automatic longint beat_rate(input logic [LANES-1:0][15:0] values, input logic select,
-                                       input logic [1:0][15:0][7:0] entries);
+  // A saturated lane counts as a level of 32,767.
+  function automatic longint beat_rate(input logic [LANES-1:0][15:0] values, input logic [LANES-1:0] saturated,
+                                       input logic select, input logic [1:0][15:0][7:0] entries);
     longint total = 0;
     for (int i = 0; i < LANES; i++) begin
-      longint value = longint'($signed(values[i]));
+      longint value = saturated[i] ? 32767 : longint'($signed(values[i]));
       longint magnitude = value < 0 ? -value : value;
       total += longint'(entries[select][magnitude > 15 ? 15 : magnitude]);
     end
@@ -43,7 +45,7 @@
     cycle++;
     if (!rst) begin
       if (in_valid) begin
-        running += beat_rate(level, table_select, table_entries);
+        running += beat_rate(level, outside, table_select, table_entries);
         if (in_last) begin
           expected.push_back(running);
           running = 0;
@@ -108,6 +110,7 @@
     for (int n = 0; n < beats; n++) begin
       for (int i = 0; i < LANES; i++) begin
         level[i] <= sample($urandom_range(0, 15));
+        outside[i] <= $urandom_range(0, 7) == 0;
       end
       table_select <= 1'($urandom());
       clear <= (n == 0) && !early_clear;
@@ -130,6 +133,7 @@
     in_last = 1'b0;
     table_select = 1'b0;
     level = '0;
+    outside = '0;
     table_entries = '0;
     repeat (3) @(posedge clk);
     rst <= 1'b0;
diff -ruN a/tb/unit/tb_act_register_side.sv b/tb/unit/tb_act_register_side.sv
--- a/tb/unit/tb_act_register_side.sv
+++ b/tb/unit/tb_act_register_side.sv
@@ -91,6 +91,7 @@
   logic                  rate_done_bank;
   logic                  table_bank;
   logic [1:0][15:0][7:0] table_entries;
+  logic                  level_saturated;
 
   act_regfile u_regfile (
     .clk            (clk),
@@ -112,7 +113,8 @@
     .rate_done      (rate_done),
     .rate_done_bank (rate_done_bank),
     .table_bank     (table_bank),
-    .table_entries  (table_entries)
+    .table_entries  (table_entries),
+    .level_saturated(level_saturated)
   );
 
   int errors = 0;
@@ -139,6 +141,7 @@
   logic [1:0][15:0][7:0] model_tables [2];
   logic                  model_bank;
   logic                  model_pending;
+  logic                  model_saturated;
   int                    model_use [2];
   logic                  unit_banks [$];
 
@@ -164,6 +167,7 @@
     model_tables[1] = default_tables();
     model_bank = 1'b0;
     model_pending = 1'b0;
+    model_saturated = 1'b0;
     model_use[0] = 0;
     model_use[1] = 0;
     unit_banks.delete();
@@ -187,8 +191,8 @@
     int word = int'(address[11:2]);
     logic [31:0] value = '0;
     case (word)
-      0: value = 32'h4143_5401;
-      2: value = {29'd0, model_bank, 1'b0, model_pending};
+      0: value = 32'h4143_5402;
+      2: value = {29'd0, model_bank, model_saturated, model_pending};
       3: value = {16'd0, model_staged_lambda};
       4: value = {10'd0, model_staged_rgb[2], 2'd0, model_staged_rgb[1], 2'd0, model_staged_rgb[0]};
       5: value = {10'd0, model_staged_ycgco[2], 2'd0, model_staged_ycgco[1], 2'd0, model_staged_ycgco[0]};
@@ -227,6 +231,9 @@
         end
       end
     end
+    if (word == 2 && strobe[0] && data[1]) begin
+      model_saturated = 1'b0;
+    end
     if (word == 1 && strobe[0] && data[0]) begin
       if (model_use[!model_bank] == 0) begin
         model_commit();
@@ -342,6 +349,148 @@
     repeat (2) @(posedge clk);
   endtask
 
+  // A saturation between accesses, one clk cycle long
+  task automatic saturate_once();
+    @(posedge clk);
+    level_saturated <= 1'b1;
+    @(posedge clk);
+    level_saturated <= 1'b0;
+    model_saturated = 1'b1;
+  endtask
+
+  // A one-cycle saturation at a clk offset from the cycle in which the register file
+  // executes the next access: 0 the same cycle, 1 the cycle after
+  int meet_offset = 0;
+  bit meet_armed = 1'b0;
+  bit meet_done = 1'b0;
+
+  always @(negedge clk) begin
+    if (meet_armed && u_regfile.execute) begin
+      meet_armed <= 1'b0;
+      fork
+        begin
+          if (meet_offset > 0) begin
+            repeat (meet_offset) @(negedge clk);
+          end
+          level_saturated = 1'b1;
+          @(negedge clk);
+          level_saturated = 1'b0;
+          meet_done = 1'b1;
+        end
+      join_none
+    end
+  end
+
+  task automatic test_saturation();
+    logic [31:0] read_data;
+    bit error;
+    bit aborted;
+
+    // set, held across accesses and units, cleared only by a 1 in bit 1 with strobe 0
+    check_read(12'h008);
+    saturate_once();
+    check_read(12'h008);
+    enter_unit();
+    finish_unit();
+    check_read(12'h008);
+    check_write(12'h008, 32'hffff_fffd, 4'hf);
+    check_write(12'h008, 32'h0000_0002, 4'he);
+    check_read(12'h008);
+    check_write(12'h008, 32'h0000_0002, 4'h1);
+    check_read(12'h008);
+    check_write(12'h008, 32'h0000_0002, 4'h1);
+    check_read(12'h008);
+    saturate_once();
+    saturate_once();
+    check_write(12'h008, 32'h0000_0002, 4'hf);
+    check_read(12'h008);
+
+    // a clear while a commit is pending ends normally
+    saturate_once();
+    enter_unit();
+    check_write(12'h00c, 32'h0000_0101, 4'h3);
+    check_write(12'h004, 32'h1, 4'h1);
+    check_write(12'h008, 32'h0000_0002, 4'h1);
+    check_read(12'h008);
+    finish_unit();
+    check_read(12'h008);
+
+    // A saturation in the cycle of a clear or the cycle after leaves the flag set, and one
+    // just before the clear is cleared with it.
+    for (int offset = 0; offset <= 1; offset++) begin
+      saturate_once();
+      meet_offset = offset;
+      meet_done = 1'b0;
+      meet_armed = 1'b1;
+      apb_access(1'b1, 12'h008, 32'h0000_0002, 4'h1, read_data, error, aborted);
+      wait (meet_done);
+      model_saturated = 1'b1;
+      check_read(12'h008);
+    end
+    check_write(12'h008, 32'h0000_0002, 4'h1);
+    fork
+      begin
+        wait (u_regfile.execute && u_regfile.saturation_clear);
+        @(negedge clk);
+        if (!u_regfile.saturation_seen) begin
+          fail("bench: the clear did not find the flag set");
+        end
+      end
+      begin
+        saturate_once();
+        check_write(12'h008, 32'h0000_0002, 4'h1);
+      end
+    join
+    check_read(12'h008);
+
+    // a read in the cycle of a saturation still returns the flag as it was
+    meet_offset = 0;
+    meet_done = 1'b0;
+    meet_armed = 1'b1;
+    apb_access(1'b0, 12'h008, 32'd0, 4'd0, read_data, error, aborted);
+    wait (meet_done);
+    if (error || read_data[1]) begin
+      fail($sformatf("read of STATUS in the cycle of a saturation: %08h error %0d", read_data, error));
+    end
+    model_saturated = 1'b1;
+    check_read(12'h008);
+  endtask
+
+  // The flag after each reset alone and both, read in the first pclk cycle after the reset.
+  // After a core reset that read may end with PSLVERR, which leaves the flag unseen.
+  task automatic test_saturation_resets();
+    logic [31:0] read_data;
+    bit error;
+    bit aborted;
+    for (int kind = 0; kind < 3; kind++) begin
+      saturate_once();
+      check_read(12'h008);
+      if (kind != 1) begin
+        rst_n <= 1'b0;
+      end
+      if (kind != 0) begin
+        presetn <= 1'b0;
+      end
+      repeat (4) @(posedge pclk);
+      rst_n <= 1'b1;
+      presetn <= 1'b1;
+      if (kind != 1) begin
+        model_reset();
+      end
+      apb_access(1'b0, 12'h008, 32'd0, 4'd0, read_data, error, aborted);
+      if (kind == 1 && error) begin
+        fail("first read of STATUS after the APB reset ended with PSLVERR");
+      end
+      if (!error && read_data != model_read(12'h008)) begin
+        fail($sformatf("first read of STATUS after reset %0d gave %08h, expected %08h", kind, read_data,
+                       model_read(12'h008)));
+      end
+      repeat (3) @(posedge pclk);
+      check_read(12'h008);
+      check_read(12'h000);
+    end
+  endtask
+
   // resets at their minimum length, 4 pclk cycles
   task automatic pulse_core_reset();
     rst_n <= 1'b0;
@@ -451,7 +600,13 @@
       end else if (action < 18 && unit_banks.size() > 0) begin
         finish_unit();
       end else if (action == 18) begin
-        check_read(unknown[$urandom_range(0, 7)]);
+        if ($urandom_range(0, 1) == 0) begin
+          check_read(unknown[$urandom_range(0, 7)]);
+        end else if ($urandom_range(0, 1) == 0) begin
+          saturate_once();
+        end else begin
+          check_write(12'h008, $urandom(), 4'($urandom()));
+        end
       end else begin
         check_outputs("random sequence");
       end
@@ -626,6 +781,7 @@
     rate_done = 1'b0;
     rate_done_bank = 1'b0;
     table_bank = 1'b0;
+    level_saturated = 1'b0;
     rst_n = 1'b0;
     presetn = 1'b0;
     repeat (4) @(posedge pclk);
@@ -637,6 +793,8 @@
     test_reset_values();
     test_writes();
     test_commits();
+    test_saturation();
+    test_saturation_resets();
     test_random(3000);
     test_access_in_core_reset();
     test_core_reset_in_handshake();
diff -ruN a/tests/cases/model/reference_cases.py b/tests/cases/model/reference_cases.py
--- a/tests/cases/model/reference_cases.py
+++ b/tests/cases/model/reference_cases.py
@@ -47,8 +47,8 @@
             for n in range(len(vector))]
 
 
-def wrap16(value):
-    return ((value + 32768) & 0xFFFF) - 32768
+def saturate_level(value):
+    return max(-32767, min(32767, value))
 
 
 def code_space(width, height, dst, ycgco, qp, offsets, tables, res):
@@ -94,7 +94,7 @@
                 q = (abs(value) * QS[rect][rem] + offset) >> qbits
                 full = -q if value < 0 else q
                 full_max = max(full_max, abs(full))
-                level = wrap16(full)
+                level = saturate_level(full)
                 lev[u][v] = level
                 d = (level * 16 * LS[rect][rem]) << per
                 deq[u][v] = clip((d + (1 << (bd - 1))) >> bd, -32768, 32767)
