module complex_mult #(
  parameter bit CONJ = 1'b0
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic [2:0]         stage_enable,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  input  logic [32:0]        addend,
  output logic [32:0]        re_sum,
  output logic [32:0]        re_carry,
  output logic [32:0]        im_sum,
  output logic [32:0]        im_carry
);

  logic        low_clk;
  logic        high_clk;
  logic        sum_clk;
  logic [32:0] rr_sum;
  logic [32:0] rr_carry;
  logic [32:0] ii_sum;
  logic [32:0] ii_carry;
  logic [32:0] ri_sum;
  logic [32:0] ri_carry;
  logic [32:0] ir_sum;
  logic [32:0] ir_carry;
  logic [32:0] re_rows [6];
  logic [32:0] im_rows [6];
  logic [32:0] re_next_sum;
  logic [32:0] re_next_carry;
  logic [32:0] im_next_sum;
  logic [32:0] im_next_carry;

  clk_gate u_low_gate (
    .clk         (clk),
    .enable      (stage_enable[0]),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  clk_gate u_high_gate (
    .clk         (clk),
    .enable      (stage_enable[1]),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  clk_gate u_sum_gate (
    .clk         (clk),
    .enable      (stage_enable[2]),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // real products in carry-save form
  real_mult u_rr (
    .low_clk  (low_clk),
    .high_clk (high_clk),
    .a        (a_re),
    .b        (b_re),
    .sum      (rr_sum),
    .carry    (rr_carry)
  );

  real_mult u_ii (
    .low_clk  (low_clk),
    .high_clk (high_clk),
    .a        (a_im),
    .b        (b_im),
    .sum      (ii_sum),
    .carry    (ii_carry)
  );

  real_mult u_ri (
    .low_clk  (low_clk),
    .high_clk (high_clk),
    .a        (a_re),
    .b        (b_im),
    .sum      (ri_sum),
    .carry    (ri_carry)
  );

  real_mult u_ir (
    .low_clk  (low_clk),
    .high_clk (high_clk),
    .a        (a_im),
    .b        (b_re),
    .sum      (ir_sum),
    .carry    (ir_carry)
  );

  // complex add, still in carry-save form
  // a subtracted product enters as the inverse of both its rows, and the constant row adds
  // the two ones that complete them
  if (CONJ) begin : g_conj
    assign re_rows = '{rr_sum, rr_carry, ii_sum, ii_carry, addend, 33'd0};
    assign im_rows = '{ir_sum, ir_carry, ~ri_sum, ~ri_carry, addend, 33'd2};
  end else begin : g_plain
    assign re_rows = '{rr_sum, rr_carry, ~ii_sum, ~ii_carry, addend, 33'd2};
    assign im_rows = '{ri_sum, ri_carry, ir_sum, ir_carry, addend, 33'd0};
  end

  carry_save_tree #(
    .ROWS  (6),
    .WIDTH (33)
  ) u_re_tree (
    .rows  (re_rows),
    .sum   (re_next_sum),
    .carry (re_next_carry)
  );

  carry_save_tree #(
    .ROWS  (6),
    .WIDTH (33)
  ) u_im_tree (
    .rows  (im_rows),
    .sum   (im_next_sum),
    .carry (im_next_carry)
  );

  always_ff @(posedge sum_clk) begin
    re_sum <= re_next_sum;
    re_carry <= re_next_carry;
    im_sum <= im_next_sum;
    im_carry <= im_next_carry;
  end

endmodule
