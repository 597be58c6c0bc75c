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
  localparam int HALF = WIDTH / 2;
  localparam logic [15:0] DIVIDEND_LOW = 16'((64'd1 << Q) & 64'hffff);

  logic [DEPTH-1:0] valid;
  logic [TAG_WIDTH-1:0] tag [0:DEPTH-1];
  logic [14:0] held [0:DEPTH-1];
  logic [3:0] zeros [1:13];

  logic [3:0] lead;
  logic [14:0] normal [1:6];
  logic [8:0] seed;
  logic [8:0] seed_stage [2:4];

  logic [47:0] first_rows [0:5];
  logic [47:0] first_sum;
  logic [47:0] first_carry;
  logic [17:0] first_sum_3;
  logic [17:0] first_carry_3;
  logic [17:0] first_error_4;
  logic [47:0] step_rows [0:5];
  logic [47:0] step_sum;
  logic [47:0] step_carry;
  logic [31:0] step_sum_5;
  logic [31:0] step_carry_5;
  logic [15:0] step_low;
  logic [16:0] step_plain;
  logic [17:0] step_carried;
  logic [16:0] first_estimate [6:12];

  logic [47:0] second_low_rows [0:5];
  logic [47:0] second_high_rows [0:3];
  logic [47:0] second_low_sum;
  logic [47:0] second_low_carry;
  logic [47:0] second_high_sum;
  logic [47:0] second_high_carry;
  logic [47:0] second_sum;
  logic [47:0] second_carry;
  logic [17:0] second_low_sum_7;
  logic [17:0] second_low_carry_7;
  logic [17:0] second_high_sum_7;
  logic [17:0] second_high_carry_7;
  logic [17:0] second_sum_8;
  logic [17:0] second_carry_8;
  logic [17:0] second_error_9;

  logic [47:0] product_low_rows [0:5];
  logic [47:0] product_high_rows [0:3];
  logic [47:0] product_low_sum;
  logic [47:0] product_low_carry;
  logic [47:0] product_high_sum;
  logic [47:0] product_high_carry;
  logic [47:0] product_sum;
  logic [47:0] product_carry;
  logic [34:0] product_low_sum_10;
  logic [34:0] product_low_carry_10;
  logic [34:0] product_high_sum_10;
  logic [34:0] product_high_carry_10;
  logic [34:0] product_sum_11;
  logic [34:0] product_carry_11;
  logic [17:0] product_low;
  logic [17:0] product_plain;
  logic [18:0] product_carried;
  logic [17:0] second_step_12;
  logic [30:0] second_estimate_13;

  logic [WIDTH-1:0] estimate_14;
  logic [WIDTH-1:0] estimate_15;
  logic [WIDTH-1:0] estimate_16;
  logic [WIDTH-1:0] estimate_17;
  logic [HALF:0] estimate_plus_low_16;
  logic [WIDTH-1:0] estimate_plus_17;
  logic [47:0] remainder_low_rows [0:5];
  logic [47:0] remainder_high_rows [0:3];
  logic [47:0] remainder_low_sum;
  logic [47:0] remainder_low_carry;
  logic [47:0] remainder_high_sum;
  logic [47:0] remainder_high_carry;
  logic [47:0] remainder_sum;
  logic [47:0] remainder_carry;
  logic [15:0] remainder_low_sum_15;
  logic [15:0] remainder_low_carry_15;
  logic [15:0] remainder_high_sum_15;
  logic [15:0] remainder_high_carry_15;
  logic [15:0] remainder_sum_16;
  logic [15:0] remainder_carry_16;
  logic [15:0] remainder_17;
  logic [15:0] check_estimate;

  // full-adder row: sum and carry of three rows
  function automatic logic [95:0] compress(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    logic [47:0] carry;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {a ^ b ^ c, carry};
  endfunction

  function automatic logic [95:0] reduce_four(input logic [47:0] rows [0:3]);
    logic [47:0] sum;
    logic [47:0] carry;
    {sum, carry} = compress(rows[0], rows[1], rows[2]);
    return compress(sum, carry, rows[3]);
  endfunction

  function automatic logic [95:0] reduce_six(input logic [47:0] rows [0:5]);
    logic [47:0] sum [0:2];
    logic [47:0] carry [0:2];
    {sum[0], carry[0]} = compress(rows[0], rows[1], rows[2]);
    {sum[1], carry[1]} = compress(rows[3], rows[4], rows[5]);
    {sum[2], carry[2]} = compress(sum[0], carry[0], sum[1]);
    return compress(sum[2], carry[2], carry[1]);
  endfunction

  // radix-4 booth row of digit d of y times x, sign-extended, negated when flip is set
  function automatic logic [47:0] booth_row(input logic [23:0] x, input logic [23:0] y, input int d, input logic flip);
    logic        below;
    logic        one;
    logic        two;
    logic        negative;
    logic [47:0] magnitude;
    below = (d == 0) ? 1'b0 : y[2*d-1];
    one = y[2*d] ^ below;
    two = (y[2*d+1] & ~y[2*d] & ~below) | (~y[2*d+1] & y[2*d] & below);
    negative = y[2*d+1] ^ flip;
    magnitude = one ? 48'($signed(x)) : (two ? 48'($signed(x)) << 1 : 48'd0);
    return (negative ? ~magnitude : magnitude) << (2 * d);
  endfunction

  // the ones that complete the negated rows of digits first to last
  function automatic logic [47:0] negative_row(input logic [23:0] y, input int first, input int last, input logic flip);
    logic [47:0] row;
    row = 48'd0;
    for (int d = first; d <= last; d++) begin
      row[2*d] = y[2*d+1] ^ flip;
    end
    return row;
  endfunction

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
    lead = 4'd0;
    for (int b = 4; b < 15; b++) begin
      if (divisor[b]) begin
        lead = 4'(14 - b);
      end
    end
  end

  always_ff @(posedge clk) begin
    normal[1] <= divisor << lead;
    zeros[1] <= lead;
    for (int s = 2; s <= 6; s++) begin
      normal[s] <= normal[s - 1];
    end
    for (int s = 2; s <= 13; s++) begin
      zeros[s] <= zeros[s - 1];
    end
  end

  // table seed, 2^23 / divisor to about eight bits
  always_comb begin
    case (normal[1][13:8])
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
    seed_stage[2] <= seed;
    for (int s = 3; s <= 4; s++) begin
      seed_stage[s] <= seed_stage[s - 1];
    end
  end

  // first Newton-Raphson step, error -normal * seed modulo 2^18
  always_comb begin
    for (int d = 0; d < 5; d++) begin
      first_rows[d] = booth_row(24'(normal[2]), 24'(seed_stage[2]), d, 1'b1);
    end
    first_rows[5] = negative_row(24'(seed_stage[2]), 0, 4, 1'b1);
  end

  assign {first_sum, first_carry} = reduce_six(first_rows);

  always_ff @(posedge clk) begin
    first_sum_3 <= first_sum[17:0];
    first_carry_3 <= first_carry[17:0];
  end

  always_ff @(posedge clk) begin
    first_error_4 <= first_sum_3 + first_carry_3;
  end

  // estimate (seed << 8) + (seed * error >>> 15) modulo 2^17
  always_comb begin
    for (int d = 0; d < 5; d++) begin
      step_rows[d] = booth_row(24'($signed(first_error_4)), 24'(seed_stage[4]), d, 1'b0);
    end
    step_rows[5] = negative_row(24'(seed_stage[4]), 0, 4, 1'b0) | (48'(seed_stage[4]) << 23);
  end

  assign {step_sum, step_carry} = reduce_six(step_rows);

  always_ff @(posedge clk) begin
    step_sum_5 <= step_sum[31:0];
    step_carry_5 <= step_carry[31:0];
  end

  // bits 31 to 15 for either carry out of the lower 15, so the stage is one add and a select
  assign step_low = {1'b0, step_sum_5[14:0]} + {1'b0, step_carry_5[14:0]};
  assign step_plain = step_sum_5[31:15] + step_carry_5[31:15];
  assign step_carried = {step_sum_5[31:15], 1'b1} + {step_carry_5[31:15], 1'b1};

  always_ff @(posedge clk) begin
    first_estimate[6] <= step_low[15] ? step_carried[17:1] : step_plain;
    for (int s = 7; s <= 12; s++) begin
      first_estimate[s] <= first_estimate[s - 1];
    end
  end

  // second step, error -normal * estimate modulo 2^18 over two stages
  always_comb begin
    for (int d = 0; d < 5; d++) begin
      second_low_rows[d] = booth_row(24'(normal[6]), 24'(first_estimate[6]), d, 1'b1);
    end
    second_low_rows[5] = negative_row(24'(first_estimate[6]), 0, 8, 1'b1);
    for (int d = 5; d < 9; d++) begin
      second_high_rows[d-5] = booth_row(24'(normal[6]), 24'(first_estimate[6]), d, 1'b1);
    end
  end

  assign {second_low_sum, second_low_carry} = reduce_six(second_low_rows);
  assign {second_high_sum, second_high_carry} = reduce_four(second_high_rows);

  always_ff @(posedge clk) begin
    second_low_sum_7 <= second_low_sum[17:0];
    second_low_carry_7 <= second_low_carry[17:0];
    second_high_sum_7 <= second_high_sum[17:0];
    second_high_carry_7 <= second_high_carry[17:0];
  end

  assign {second_sum, second_carry} = reduce_four('{48'(second_low_sum_7), 48'(second_low_carry_7),
                                                    48'(second_high_sum_7), 48'(second_high_carry_7)});

  always_ff @(posedge clk) begin
    second_sum_8 <= second_sum[17:0];
    second_carry_8 <= second_carry[17:0];
  end

  always_ff @(posedge clk) begin
    second_error_9 <= second_sum_8 + second_carry_8;
  end

  // correction estimate * error >> 17, error unsigned
  always_comb begin
    for (int d = 0; d < 5; d++) begin
      product_low_rows[d] = booth_row(24'(second_error_9), 24'(first_estimate[9]), d, 1'b0);
    end
    product_low_rows[5] = negative_row(24'(first_estimate[9]), 0, 8, 1'b0);
    for (int d = 5; d < 9; d++) begin
      product_high_rows[d-5] = booth_row(24'(second_error_9), 24'(first_estimate[9]), d, 1'b0);
    end
  end

  assign {product_low_sum, product_low_carry} = reduce_six(product_low_rows);
  assign {product_high_sum, product_high_carry} = reduce_four(product_high_rows);

  always_ff @(posedge clk) begin
    product_low_sum_10 <= product_low_sum[34:0];
    product_low_carry_10 <= product_low_carry[34:0];
    product_high_sum_10 <= product_high_sum[34:0];
    product_high_carry_10 <= product_high_carry[34:0];
  end

  assign {product_sum, product_carry} = reduce_four('{48'(product_low_sum_10), 48'(product_low_carry_10),
                                                      48'(product_high_sum_10), 48'(product_high_carry_10)});

  always_ff @(posedge clk) begin
    product_sum_11 <= product_sum[34:0];
    product_carry_11 <= product_carry[34:0];
  end

  // bits 34 to 17 for either carry out of the lower 17
  assign product_low = {1'b0, product_sum_11[16:0]} + {1'b0, product_carry_11[16:0]};
  assign product_plain = product_sum_11[34:17] + product_carry_11[34:17];
  assign product_carried = {product_sum_11[34:17], 1'b1} + {product_carry_11[34:17], 1'b1};

  always_ff @(posedge clk) begin
    second_step_12 <= product_low[17] ? product_carried[18:1] : product_plain;
  end

  always_ff @(posedge clk) begin
    second_estimate_13 <= {first_estimate[12] + 17'(second_step_12 >> 14), second_step_12[13:0]};
  end

  // scale to 2^Q, low by at most one unit
  always_ff @(posedge clk) begin
    estimate_14 <= WIDTH'(second_estimate_13 >> (5'(45 - Q) - 5'(zeros[13])));
  end

  // last-unit correction, remainder 2^Q - divisor * estimate modulo 2^16
  assign check_estimate = 16'(estimate_14);

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      remainder_low_rows[d] = booth_row(24'(held[13]), 24'($signed(check_estimate)), d, 1'b1);
    end
    remainder_low_rows[4] = negative_row(24'($signed(check_estimate)), 0, 7, 1'b1);
    remainder_low_rows[5] = 48'(DIVIDEND_LOW);
    for (int d = 4; d < 8; d++) begin
      remainder_high_rows[d-4] = booth_row(24'(held[13]), 24'($signed(check_estimate)), d, 1'b1);
    end
  end

  assign {remainder_low_sum, remainder_low_carry} = reduce_six(remainder_low_rows);
  assign {remainder_high_sum, remainder_high_carry} = reduce_four(remainder_high_rows);

  always_ff @(posedge clk) begin
    remainder_low_sum_15 <= remainder_low_sum[15:0];
    remainder_low_carry_15 <= remainder_low_carry[15:0];
    remainder_high_sum_15 <= remainder_high_sum[15:0];
    remainder_high_carry_15 <= remainder_high_carry[15:0];
    estimate_15 <= estimate_14;
  end

  assign {remainder_sum, remainder_carry} = reduce_four('{48'(remainder_low_sum_15), 48'(remainder_low_carry_15),
                                                          48'(remainder_high_sum_15), 48'(remainder_high_carry_15)});

  always_ff @(posedge clk) begin
    remainder_sum_16 <= remainder_sum[15:0];
    remainder_carry_16 <= remainder_carry[15:0];
    estimate_16 <= estimate_15;
    estimate_plus_low_16 <= {1'b0, estimate_15[HALF-1:0]} + 1'b1;
  end

  always_ff @(posedge clk) begin
    remainder_17 <= remainder_sum_16 + remainder_carry_16;
    estimate_17 <= estimate_16;
    estimate_plus_17 <= {estimate_16[WIDTH-1:HALF] + (WIDTH-HALF)'(estimate_plus_low_16[HALF]), estimate_plus_low_16[HALF-1:0]};
  end

  always_ff @(posedge clk) begin
    if (remainder_17 >= {1'b0, held[16]}) begin
      quotient <= estimate_plus_17;
    end else begin
      quotient <= estimate_17;
    end
  end

endmodule
