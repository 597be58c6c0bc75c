module gain_correct (
  input  logic               clk,
  input  logic signed [17:0] value,
  output logic signed [15:0] result
);

  // (39797 v + 2^16) >>> 17, 39797 = 2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 2^0
  logic signed [33:0] wide;
  logic signed [33:0] first_pair;
  logic signed [33:0] second_pair;
  logic signed [33:0] third_pair;
  logic signed [33:0] fourth_pair;
  logic signed [33:0] upper_sum;
  logic signed [33:0] lower_sum;
  logic signed [33:0] total;
  logic signed [16:0] scaled;

  assign wide = 34'(value);

  always_ff @(posedge clk) begin
    first_pair <= (wide <<< 15) - (wide <<< 10);
    second_pair <= (wide <<< 13) - (wide <<< 7);
    third_pair <= (wide <<< 2) - (wide <<< 4);
    fourth_pair <= wide + 34'sd65536;
  end

  always_ff @(posedge clk) begin
    upper_sum <= first_pair + second_pair;
    lower_sum <= third_pair + fourth_pair;
  end

  assign total = upper_sum + lower_sum;
  assign scaled = total[33:17];

  // clip to -16383..16383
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
