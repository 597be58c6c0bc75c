module complex_mac (
  input  logic               clk,
  input  logic signed [17:0] first_x [0:3],
  input  logic signed [17:0] second_y [0:3],
  input  logic               subtract_real,
  input  logic               subtract_imag,
  output logic signed [35:0] product [0:3],
  output logic signed [36:0] real_sum,
  output logic signed [36:0] imag_sum
);

  logic signed [17:0] operand_x [0:3];
  logic signed [17:0] operand_y [0:3];
  logic signed [26:0] low_half [0:3];
  logic signed [26:0] high_half [0:3];
  logic [2:0] subtract_real_stage;
  logic [2:0] subtract_imag_stage;

  // operand registers
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      operand_x[j] <= first_x[j];
      operand_y[j] <= second_y[j];
    end
    subtract_real_stage <= {subtract_real_stage[1:0], subtract_real};
    subtract_imag_stage <= {subtract_imag_stage[1:0], subtract_imag};
  end

  // each product split over the halves of y
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      low_half[j] <= operand_x[j] * $signed({1'b0, operand_y[j][8:0]});
      high_half[j] <= operand_x[j] * $signed(operand_y[j][17:9]);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      product[j] <= (36'(high_half[j]) <<< 9) + 36'(low_half[j]);
    end
  end

  // combine into real and imaginary parts
  always_ff @(posedge clk) begin
    if (subtract_real_stage[2]) begin
      real_sum <= 37'(product[0]) - 37'(product[1]);
    end else begin
      real_sum <= 37'(product[0]) + 37'(product[1]);
    end
    if (subtract_imag_stage[2]) begin
      imag_sum <= 37'(product[2]) - 37'(product[3]);
    end else begin
      imag_sum <= 37'(product[2]) + 37'(product[3]);
    end
  end

endmodule
