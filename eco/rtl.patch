--- a/rtl/adapt_engine.sv
+++ b/rtl/adapt_engine.sv
@@ -12,6 +12,7 @@
   input  logic [3:0]             forget_shift,
   input  logic [3:0]             mu_shift,
   input  logic [14:0]            delta,
+  input  logic [4:0]             leak_shift,
   output logic                   w_done,
   output logic [TAPS*4*36-1:0]   w_acc,
   output logic [15:0]            updates
@@ -167,11 +168,16 @@
   logic [8:0] age [0:3];
   logic [7:0] qr_age [0:3];
   logic [3:0] mu [0:3];
+  logic [4:0] leak [0:3];
   logic signed [16:0] error_re [0:3];
   logic signed [16:0] error_im [0:3];
   logic [3:0] finishing;
   logic finish_next;
   logic finish;
+  logic leak_take;
+  logic [1:0] leak_slot;
+  logic [4:0] finish_leak;
+  logic floor_next;
 
   // Givens engine and banks
   logic [95:0] qr_row;
@@ -230,6 +236,10 @@
 
   logic mac_clk;
   logic weight_clk;
+  logic leak_clk;
+  logic leak_weight_clk;
+  logic leak_on;
+  logic [16:0] leak_mask;
 
   // operand selects, decoded a cycle ahead and kept one-hot
   logic [5:0] next_forward_upper;
@@ -309,6 +319,7 @@
     end
     if (start) begin
       mu[start_slot] <= mu_shift;
+      leak[start_slot] <= leak_shift;
     end
   end
 
@@ -358,6 +369,29 @@
     end
   end
 
+  // leak of the finishing update, moved beside the accumulator three cycles ahead; the floor terms
+  // are registered two cycles ahead
+  always_comb begin
+    leak_take = 1'b0;
+    leak_slot = 2'd0;
+    floor_next = 1'b0;
+    for (int s = 0; s < 4; s++) begin
+      if (live[s] && age[s] == 9'(FINISH - 3)) begin
+        leak_take = 1'b1;
+        leak_slot = 2'(s);
+      end
+      if (live[s] && age[s] == 9'(FINISH - 2)) begin
+        floor_next = 1'b1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (leak_take) begin
+      finish_leak <= leak[leak_slot];
+    end
+  end
+
   givens_engine u_givens (
     .clk          (clk),
     .rst          (rst),
@@ -956,18 +990,63 @@
     .gated_clk   (weight_clk)
   );
 
+  // floor registers, loaded two cycles before the accumulator
+  clk_gate u_leak_gate (
+    .clk         (clk),
+    .enable      (floor_next),
+    .reset       (rst),
+    .test_enable (test_enable),
+    .gated_clk   (leak_clk)
+  );
+
+  // leaked weights, loaded in the cycle before the accumulator
+  clk_gate u_leak_weight_gate (
+    .clk         (clk),
+    .enable      (finish_next),
+    .reset       (rst),
+    .test_enable (test_enable),
+    .gated_clk   (leak_weight_clk)
+  );
+
+  assign leak_on = finish_leak != 5'd0;
+  assign leak_mask = ~(17'h1ffff << finish_leak);
+
   for (genvar m = 0; m < TAPS; m++) begin : g_tap
     for (genvar k = 0; k < 4; k++) begin : g_term
       logic signed [17:0] weight_re;
       logic signed [17:0] weight_im;
+      logic signed [16:0] leak_floor_re;
+      logic signed [16:0] leak_floor_im;
+      logic leak_carry_re;
+      logic leak_carry_im;
+      logic signed [17:0] leak_weight_re;
+      logic signed [17:0] leak_weight_im;
+
+      // The shift is registered two cycles ahead and the leaked weight one cycle ahead, so that the
+      // accumulator keeps the frozen design's add and saturation: with the floor term in its
+      // carry-save level it missed 904.2 ps at SS. The carry bit completes the negation of the floor
+      // term and is cleared where a negative weight shifts out ones, so that the leak rounds toward
+      // zero. W - (W >>> s rounded toward zero) has the sign of W and no larger magnitude, so it
+      // needs no saturation.
+      always_ff @(posedge leak_clk) begin
+        leak_floor_re <= leak_on ? 17'(weight_re >>> finish_leak) : 17'sd0;
+        leak_floor_im <= leak_on ? 17'(weight_im >>> finish_leak) : 17'sd0;
+        leak_carry_re <= !(weight_re[17] && (weight_re[16:0] & leak_mask) != 17'd0);
+        leak_carry_im <= !(weight_im[17] && (weight_im[16:0] & leak_mask) != 17'd0);
+      end
+
+      always_ff @(posedge leak_weight_clk) begin
+        leak_weight_re <= weight_re + ~18'(leak_floor_re) + 18'(leak_carry_re);
+        leak_weight_im <= weight_im + ~18'(leak_floor_im) + 18'(leak_carry_im);
+      end
 
       always_ff @(posedge weight_clk) begin
         if (rst || clear) begin
           weight_re <= 18'sd0;
           weight_im <= 18'sd0;
         end else if (finish) begin
-          weight_re <= sat18(37'(weight_re) + 37'(weight_step_re[m][k]));
-          weight_im <= sat18(37'(weight_im) + 37'(weight_step_im[m][k]));
+          weight_re <= sat18(37'(leak_weight_re) + 37'(weight_step_re[m][k]));
+          weight_im <= sat18(37'(leak_weight_im) + 37'(weight_step_im[m][k]));
         end
       end
 
--- a/rtl/branch_regs.sv
+++ b/rtl/branch_regs.sv
@@ -18,6 +18,7 @@
   output logic [3:0]          forget_shift,
   output logic [3:0]          mu_shift,
   output logic [14:0]         delta,
+  output logic [4:0]          leak_shift,
   output logic                clear
 );
 
@@ -26,6 +27,7 @@
   localparam logic [5:0] ADAPT = 6'h02;
   localparam logic [5:0] DELTA = 6'h03;
   localparam logic [5:0] STATUS = 6'h04;
+  localparam logic [5:0] WEIGHT_LEAK = 6'h05;
 
   logic        sel_q;
   logic        write_q;
@@ -39,6 +41,7 @@
   logic [8:0]  delay_value;
   logic [3:0]  forget_value;
   logic [14:0] delta_value;
+  logic [4:0]  leak_value;
   logic [35:0] weight_word [16];
   logic [35:0] weight;
   logic [17:0] weight_half;
@@ -91,6 +94,13 @@
     end
   end
 
+  always_comb begin
+    leak_value = wdata[4:0];
+    if (wdata[4:0] > 5'd17) begin
+      leak_value = 5'd17;
+    end
+  end
+
   // register bank, clocked on writes only
   clk_gate u_bank_gate (
     .clk         (clk),
@@ -109,6 +119,7 @@
       forget_shift <= 4'd6;
       mu_shift <= 4'd4;
       delta <= 15'd64;
+      leak_shift <= 5'd0;
     end else begin
       if (address == CTRL) begin
         adapt_en <= wdata[0];
@@ -124,6 +135,9 @@
       if (address == DELTA) begin
         delta <= delta_value;
       end
+      if (address == WEIGHT_LEAK) begin
+        leak_shift <= leak_value;
+      end
     end
   end
 
@@ -159,6 +173,7 @@
         ADAPT: read_value[11:0] = {mu_shift, 4'd0, forget_shift};
         DELTA: read_value[14:0] = delta;
         STATUS: read_value[15:0] = updates;
+        WEIGHT_LEAK: read_value[4:0] = leak_shift;
         default: read_value = 32'd0;
       endcase
     end
--- a/rtl/pimc_branch.sv
+++ b/rtl/pimc_branch.sv
@@ -32,6 +32,7 @@
   logic [3:0]          forget_shift;
   logic [3:0]          mu_shift;
   logic [14:0]         delta;
+  logic [4:0]          leak_shift;
   logic [8:0]          fill;
   logic [127:0]        read_word;
   logic [TAPS*128-1:0] taps;
@@ -145,6 +146,7 @@
     .forget_shift (forget_shift),
     .mu_shift     (mu_shift),
     .delta        (delta),
+    .leak_shift   (leak_shift),
     .w_done       (w_done),
     .w_acc        (w_acc),
     .updates      (updates)
@@ -170,6 +172,7 @@
     .forget_shift (forget_shift),
     .mu_shift     (mu_shift),
     .delta        (delta),
+    .leak_shift   (leak_shift),
     .clear        (clear)
   );
 
