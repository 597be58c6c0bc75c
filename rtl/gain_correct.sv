module gain_correct (
  input  logic               clk,
  input  logic signed [17:0] value,
  output logic signed [15:0] result
);

  // (39797 v + 2^16) >>> 17, 39797 = 2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 2^0
  // The three subtracted copies enter inverted, and their ones join the half LSB in the constant.
  localparam logic [33:0] CONSTANT = 34'd65539;

  logic [33:0] wide;
  logic [33:0] copies [0:7];
  logic [33:0] total_sum;
  logic [33:0] total_carry;
  logic [17:0] low;
  logic [16:0] high_plain;
  logic [17:0] high_carried;
  logic        low_carry;
  logic [16:0] upper_plain;
  logic [16:0] upper_carried;
  logic signed [16:0] scaled;

  function automatic logic [67:0] compress(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
    logic [33:0] carry;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {a ^ b ^ c, carry};
  endfunction

  function automatic logic [67:0] reduce_eight(input logic [33:0] rows [0:7]);
    logic [33:0] sum [0:5];
    logic [33:0] carry [0:5];
    {sum[0], carry[0]} = compress(rows[0], rows[1], rows[2]);
    {sum[1], carry[1]} = compress(rows[3], rows[4], rows[5]);
    {sum[2], carry[2]} = compress(sum[0], carry[0], sum[1]);
    {sum[3], carry[3]} = compress(carry[1], rows[6], rows[7]);
    {sum[4], carry[4]} = compress(sum[2], carry[2], sum[3]);
    return compress(sum[4], carry[4], carry[3]);
  endfunction

  assign wide = 34'(value);

  // seven shifted copies and the constant, down to sum and carry
  assign copies[0] = wide << 15;
  assign copies[1] = wide << 13;
  assign copies[2] = ~(wide << 10);
  assign copies[3] = ~(wide << 7);
  assign copies[4] = ~(wide << 4);
  assign copies[5] = wide << 2;
  assign copies[6] = wide;
  assign copies[7] = CONSTANT;

  always_ff @(posedge clk) begin
    {total_sum, total_carry} <= reduce_eight(copies);
  end

  // bits 33 to 17 for either carry out of the lower 17 bits
  assign low = {1'b0, total_sum[16:0]} + {1'b0, total_carry[16:0]};
  assign high_plain = total_sum[33:17] + total_carry[33:17];
  assign high_carried = {total_sum[33:17], 1'b1} + {total_carry[33:17], 1'b1};

  always_ff @(posedge clk) begin
    low_carry <= low[17];
    upper_plain <= high_plain;
    upper_carried <= high_carried[17:1];
  end

  // clip to -16383..16383
  assign scaled = low_carry ? upper_carried : upper_plain;

  always_ff @(posedge clk) begin
    if (scaled > 17'sd16383) begin
      result <= 16'sd16383;
    end else if (scaled < -17'sd16383) begin
      result <= -16'sd16383;
    end else begin
      result <= scaled[15:0];
    end
  end

endmodule
