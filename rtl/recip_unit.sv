module recip_unit #(
  parameter int Q = 30,
  parameter int WIDTH = Q - 3,
  parameter int TAG_WIDTH = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [14:0]          divisor,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [WIDTH-1:0]     quotient
);

  // divisor 16 to 32767, so at most ten leading zeros
  localparam int DEPTH = 18;
  localparam logic [15:0] DIVIDEND_LOW = 16'((64'd1 << Q) & 64'hffff);

  logic [DEPTH-1:0] valid;
  logic [TAG_WIDTH-1:0] tag [0:DEPTH-1];
  logic [14:0] held [0:DEPTH-1];

  logic [3:0] zeros;
  logic [3:0] zeros_1;
  logic [3:0] zeros_2;
  logic [3:0] zeros_3;
  logic [3:0] zeros_4;
  logic [3:0] zeros_5;
  logic [3:0] zeros_6;
  logic [3:0] zeros_7;
  logic [3:0] zeros_8;
  logic [3:0] zeros_9;
  logic [3:0] zeros_10;
  logic [3:0] zeros_11;
  logic [3:0] zeros_12;
  logic [3:0] zeros_13;

  logic [14:0] normal_2;
  logic [14:0] normal_3;
  logic [14:0] normal_4;
  logic [14:0] normal_5;
  logic [14:0] normal_6;
  logic [14:0] normal_7;

  logic [8:0] seed;
  logic [8:0] seed_3;
  logic [8:0] seed_4;
  logic [8:0] seed_5;
  logic [8:0] seed_6;

  logic [17:0] first_product_4;
  logic signed [17:0] first_error_5;
  logic signed [26:0] first_step_6;
  logic [16:0] first_estimate_7;
  logic [16:0] first_estimate_8;
  logic [16:0] first_estimate_9;
  logic [16:0] first_estimate_10;
  logic [16:0] first_estimate_11;
  logic [16:0] first_estimate_12;

  logic [17:0] second_low_8;
  logic [8:0] second_high_8;
  logic [17:0] second_product_9;
  logic [17:0] second_error_10;
  logic [25:0] second_step_low;
  logic [16:0] second_step_low_11;
  logic [25:0] second_step_high_11;
  logic [17:0] second_step_12;
  logic [30:0] second_estimate_13;

  logic [WIDTH-1:0] estimate_14;
  logic [WIDTH-1:0] estimate_15;
  logic [WIDTH-1:0] estimate_16;
  logic [WIDTH-1:0] estimate_17;
  logic [WIDTH-1:0] estimate_plus_17;
  logic [15:0] check_estimate;
  logic [15:0] check_low_15;
  logic [7:0] check_high_15;
  logic [15:0] check_product_16;
  logic [15:0] remainder_17;

  // control pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[DEPTH-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag[0] <= in_tag;
    held[0] <= divisor;
    for (int s = 1; s < DEPTH; s++) begin
      tag[s] <= tag[s - 1];
      held[s] <= held[s - 1];
    end
  end

  assign out_valid = valid[DEPTH-1];
  assign out_tag = tag[DEPTH-1];

  // normalize
  always_comb begin
    zeros = 4'd0;
    for (int b = 4; b < 15; b++) begin
      if (divisor[b]) begin
        zeros = 4'(14 - b);
      end
    end
  end

  always_ff @(posedge clk) begin
    zeros_1 <= zeros;
    normal_2 <= held[0] << zeros_1;
    zeros_2 <= zeros_1;
  end

  // table seed, 2^23 / divisor to about eight bits
  always_comb begin
    case (normal_2[13:8])
      6'd0: seed = 9'd508;
      6'd1: seed = 9'd500;
      6'd2: seed = 9'd493;
      6'd3: seed = 9'd485;
      6'd4: seed = 9'd478;
      6'd5: seed = 9'd471;
      6'd6: seed = 9'd465;
      6'd7: seed = 9'd458;
      6'd8: seed = 9'd452;
      6'd9: seed = 9'd446;
      6'd10: seed = 9'd440;
      6'd11: seed = 9'd434;
      6'd12: seed = 9'd428;
      6'd13: seed = 9'd423;
      6'd14: seed = 9'd417;
      6'd15: seed = 9'd412;
      6'd16: seed = 9'd407;
      6'd17: seed = 9'd402;
      6'd18: seed = 9'd397;
      6'd19: seed = 9'd392;
      6'd20: seed = 9'd388;
      6'd21: seed = 9'd383;
      6'd22: seed = 9'd379;
      6'd23: seed = 9'd374;
      6'd24: seed = 9'd370;
      6'd25: seed = 9'd366;
      6'd26: seed = 9'd362;
      6'd27: seed = 9'd358;
      6'd28: seed = 9'd354;
      6'd29: seed = 9'd350;
      6'd30: seed = 9'd347;
      6'd31: seed = 9'd343;
      6'd32: seed = 9'd340;
      6'd33: seed = 9'd336;
      6'd34: seed = 9'd333;
      6'd35: seed = 9'd329;
      6'd36: seed = 9'd326;
      6'd37: seed = 9'd323;
      6'd38: seed = 9'd320;
      6'd39: seed = 9'd317;
      6'd40: seed = 9'd314;
      6'd41: seed = 9'd311;
      6'd42: seed = 9'd308;
      6'd43: seed = 9'd305;
      6'd44: seed = 9'd302;
      6'd45: seed = 9'd299;
      6'd46: seed = 9'd297;
      6'd47: seed = 9'd294;
      6'd48: seed = 9'd291;
      6'd49: seed = 9'd289;
      6'd50: seed = 9'd286;
      6'd51: seed = 9'd284;
      6'd52: seed = 9'd281;
      6'd53: seed = 9'd279;
      6'd54: seed = 9'd277;
      6'd55: seed = 9'd274;
      6'd56: seed = 9'd272;
      6'd57: seed = 9'd270;
      6'd58: seed = 9'd267;
      6'd59: seed = 9'd265;
      6'd60: seed = 9'd263;
      6'd61: seed = 9'd261;
      6'd62: seed = 9'd259;
      6'd63: seed = 9'd257;
      default: seed = 9'd257;
    endcase
  end

  always_ff @(posedge clk) begin
    seed_3 <= seed;
    normal_3 <= normal_2;
    zeros_3 <= zeros_2;
  end

  // first Newton-Raphson step, only the low 18 bits of the product matter
  always_ff @(posedge clk) begin
    first_product_4 <= 18'(normal_3 * seed_3);
    seed_4 <= seed_3;
    normal_4 <= normal_3;
    zeros_4 <= zeros_3;
  end

  always_ff @(posedge clk) begin
    first_error_5 <= -first_product_4;
    seed_5 <= seed_4;
    normal_5 <= normal_4;
    zeros_5 <= zeros_4;
  end

  always_ff @(posedge clk) begin
    first_step_6 <= $signed({1'b0, seed_5}) * first_error_5;
    seed_6 <= seed_5;
    normal_6 <= normal_5;
    zeros_6 <= zeros_5;
  end

  always_ff @(posedge clk) begin
    first_estimate_7 <= ({seed_6, 8'd0}) + 17'(first_step_6 >>> 15);
    normal_7 <= normal_6;
    zeros_7 <= zeros_6;
  end

  // second step, error from the low 18 bits, the correction from two half products
  always_ff @(posedge clk) begin
    second_low_8 <= 18'(normal_7 * first_estimate_7[8:0]);
    second_high_8 <= 9'(normal_7 * first_estimate_7[16:9]);
    first_estimate_8 <= first_estimate_7;
    zeros_8 <= zeros_7;
  end

  always_ff @(posedge clk) begin
    second_product_9 <= second_low_8 + {second_high_8, 9'd0};
    first_estimate_9 <= first_estimate_8;
    zeros_9 <= zeros_8;
  end

  always_ff @(posedge clk) begin
    second_error_10 <= -second_product_9;
    first_estimate_10 <= first_estimate_9;
    zeros_10 <= zeros_9;
  end

  assign second_step_low = first_estimate_10 * second_error_10[8:0];

  always_ff @(posedge clk) begin
    second_step_low_11 <= second_step_low[25:9];
    second_step_high_11 <= first_estimate_10 * second_error_10[17:9];
    first_estimate_11 <= first_estimate_10;
    zeros_11 <= zeros_10;
  end

  always_ff @(posedge clk) begin
    second_step_12 <= 18'((27'(second_step_low_11) + 27'(second_step_high_11)) >> 8);
    first_estimate_12 <= first_estimate_11;
    zeros_12 <= zeros_11;
  end

  always_ff @(posedge clk) begin
    second_estimate_13 <= {first_estimate_12 + 17'(second_step_12 >> 14), second_step_12[13:0]};
    zeros_13 <= zeros_12;
  end

  // scale to 2^Q, low by at most one unit
  always_ff @(posedge clk) begin
    estimate_14 <= WIDTH'(second_estimate_13 >> (5'(45 - Q) - 5'(zeros_13)));
  end

  // last-unit correction, the remainder is below 2^16
  assign check_estimate = 16'(estimate_14);

  always_ff @(posedge clk) begin
    check_low_15 <= 16'(held[13] * check_estimate[7:0]);
    check_high_15 <= 8'(held[13] * check_estimate[15:8]);
    estimate_15 <= estimate_14;
  end

  always_ff @(posedge clk) begin
    check_product_16 <= check_low_15 + {check_high_15, 8'd0};
    estimate_16 <= estimate_15;
  end

  always_ff @(posedge clk) begin
    remainder_17 <= DIVIDEND_LOW - check_product_16;
    estimate_17 <= estimate_16;
    estimate_plus_17 <= estimate_16 + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (remainder_17 >= {1'b0, held[16]}) begin
      quotient <= estimate_plus_17;
    end else begin
      quotient <= estimate_17;
    end
  end

endmodule
