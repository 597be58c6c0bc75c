module real_mult (
  input  logic               low_clk,
  input  logic               high_clk,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  output logic [32:0]        sum,
  output logic [32:0]        carry
);

  logic [32:0]        a_wide;
  logic [32:0]        low_rows [9];
  logic [32:0]        low_sum;
  logic [32:0]        low_carry;
  logic [32:0]        held_sum;
  logic [32:0]        held_carry;
  logic signed [15:0] held_a;
  logic [7:0]         held_b_high;
  logic [32:0]        held_a_wide;
  logic [32:0]        high_rows [10];
  logic [32:0]        high_sum;
  logic [32:0]        high_carry;

  assign a_wide = 33'(a);

  // low half of b, and the 2^15 that completes the negated top row
  for (genvar j = 0; j < 8; j++) begin : g_low
    assign low_rows[j] = b[j] ? (a_wide << j) : 33'd0;
  end

  assign low_rows[8] = {17'd0, b[15], 15'd0};

  carry_save_tree #(
    .ROWS  (9),
    .WIDTH (33)
  ) u_low_tree (
    .rows  (low_rows),
    .sum   (low_sum),
    .carry (low_carry)
  );

  always_ff @(posedge low_clk) begin
    held_sum <= low_sum;
    held_carry <= low_carry;
    held_a <= a;
    held_b_high <= b[15:8];
  end

  // high half of b, bit 15 weighs -2^15
  assign held_a_wide = 33'(held_a);

  for (genvar j = 0; j < 7; j++) begin : g_high
    assign high_rows[j] = held_b_high[j] ? (held_a_wide << (j + 8)) : 33'd0;
  end

  assign high_rows[7] = held_b_high[7] ? (~held_a_wide << 15) : 33'd0;
  assign high_rows[8] = held_sum;
  assign high_rows[9] = held_carry;

  carry_save_tree #(
    .ROWS  (10),
    .WIDTH (33)
  ) u_high_tree (
    .rows  (high_rows),
    .sum   (high_sum),
    .carry (high_carry)
  );

  always_ff @(posedge high_clk) begin
    sum <= high_sum;
    carry <= high_carry;
  end

endmodule
