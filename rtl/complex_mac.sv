module complex_mac (
  input  logic               clk,
  input  logic signed [17:0] first_x [0:3],
  input  logic signed [17:0] second_y [0:3],
  input  logic [3:0]         negate,
  input  logic               round,
  input  logic [4:0]         round_bit,
  input  logic [36:0]        real_addend,
  input  logic [36:0]        imag_addend,
  output logic [36:0]        real_sum,
  output logic [36:0]        imag_sum,
  output logic [17:0]        real_scaled,
  output logic [17:0]        imag_scaled
);

  // The addends arrive one cycle after their operands, and the sums are out three cycles after
  // the operands. Rows are kept offset by 2^18 to avoid sign extension, and one OFFSET row per sum
  // takes the offsets of both its products back. Products 0 and 1 form the real sum, 2 and 3 the
  // imaginary one.
  localparam logic [36:0] OFFSET = 37'd0 - (37'd174762 << 18);

  logic signed [17:0] operand_x [0:3];
  logic signed [17:0] operand_y [0:3];
  logic [3:0]         operand_negate;
  logic               operand_round;
  logic [4:0]         operand_round_bit;
  logic [36:0]        round_row;
  logic [36:0]        low_rows [0:3][0:5];
  logic [36:0]        high_rows [0:3][0:4];
  logic [36:0]        low_sum [0:3];
  logic [36:0]        low_carry [0:3];
  logic [36:0]        high_sum [0:3];
  logic [36:0]        high_carry [0:3];
  logic [36:0]        held_low_sum [0:3];
  logic [36:0]        held_low_carry [0:3];
  logic [36:0]        held_high_sum [0:3];
  logic [36:0]        held_high_carry [0:3];
  logic [36:0]        held_real_addend;
  logic [36:0]        held_imag_addend;
  logic [36:0]        real_rows [9];
  logic [36:0]        imag_rows [9];
  logic [36:0]        real_next_sum;
  logic [36:0]        real_next_carry;
  logic [36:0]        imag_next_sum;
  logic [36:0]        imag_next_carry;
  logic [36:0]        real_total_sum;
  logic [36:0]        real_total_carry;
  logic [36:0]        imag_total_sum;
  logic [36:0]        imag_total_carry;

  // full-adder row: sum and carry of three rows, modulo 2^37
  function automatic logic [73:0] compress(input logic [36:0] a, input logic [36:0] b, input logic [36:0] c);
    logic [36:0] carry;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {a ^ b ^ c, carry};
  endfunction

  function automatic logic [73:0] reduce_five(input logic [36:0] rows [0:4]);
    logic [36:0] sum;
    logic [36:0] carry;
    {sum, carry} = compress(rows[0], rows[1], rows[2]);
    {sum, carry} = compress(sum, carry, rows[3]);
    return compress(sum, carry, rows[4]);
  endfunction

  function automatic logic [73:0] reduce_six(input logic [36:0] rows [0:5]);
    logic [36:0] sum [0:2];
    logic [36:0] carry [0:2];
    {sum[0], carry[0]} = compress(rows[0], rows[1], rows[2]);
    {sum[1], carry[1]} = compress(rows[3], rows[4], rows[5]);
    {sum[2], carry[2]} = compress(sum[0], carry[0], sum[1]);
    return compress(sum[2], carry[2], carry[1]);
  endfunction

  function automatic logic [73:0] reduce_nine(input logic [36:0] rows [9]);
    logic [36:0] sum [0:5];
    logic [36:0] carry [0:5];
    {sum[0], carry[0]} = compress(rows[0], rows[1], rows[2]);
    {sum[1], carry[1]} = compress(rows[3], rows[4], rows[5]);
    {sum[2], carry[2]} = compress(rows[6], rows[7], rows[8]);
    {sum[3], carry[3]} = compress(sum[0], carry[0], sum[1]);
    {sum[4], carry[4]} = compress(carry[1], sum[2], carry[2]);
    {sum[5], carry[5]} = compress(sum[3], carry[3], sum[4]);
    return compress(sum[5], carry[5], carry[4]);
  endfunction

  // The upper 18 bits are added for either carry out of the lower 19, and each version is
  // checked for overflow beside the lower add, so only selects follow it.
  function automatic logic [54:0] resolve(input logic [36:0] a, input logic [36:0] b);
    logic [19:0] low;
    logic [17:0] plain;
    logic [18:0] carried;
    logic [17:0] high;
    logic        plain_over;
    logic        carried_over;
    logic        over;
    logic [17:0] scaled;
    low = {1'b0, a[18:0]} + {1'b0, b[18:0]};
    plain = a[36:19] + b[36:19];
    carried = {a[36:19], 1'b1} + {b[36:19], 1'b1};
    plain_over = plain[17:13] != {5{plain[17]}};
    carried_over = carried[18:14] != {5{carried[18]}};
    high = low[19] ? carried[18:1] : plain;
    over = low[19] ? carried_over : plain_over;
    scaled = {high[13:0], low[18:15]};
    if (over) begin
      scaled = high[17] ? 18'h20000 : 18'h1ffff;
    end
    return {high, low[18:0], scaled};
  endfunction

  // radix-4 booth row of digit d, offset form
  function automatic logic [36:0] booth_row(input logic [17:0] x, input logic [17:0] y, input int d, input logic flip);
    logic        below;
    logic        one;
    logic        two;
    logic        negative;
    logic [18:0] magnitude;
    logic [18:0] row;
    below = (d == 0) ? 1'b0 : y[2*d-1];
    one = y[2*d] ^ below;
    two = (y[2*d+1] & ~y[2*d] & ~below) | (~y[2*d+1] & y[2*d] & below);
    negative = y[2*d+1] ^ flip;
    magnitude = one ? {x[17], x} : (two ? {x, 1'b0} : 19'd0);
    row = negative ? ~magnitude : magnitude;
    return 37'({~row[18], row[17:0]}) << (2 * d);
  endfunction

  // the ones that complete the negated rows
  function automatic logic [36:0] negative_row(input logic [17:0] y, input logic flip);
    logic [36:0] row;
    row = 37'd0;
    for (int d = 0; d < 9; d++) begin
      row[2*d] = y[2*d+1] ^ flip;
    end
    return row;
  endfunction

  // operand registers
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      operand_x[j] <= first_x[j];
      operand_y[j] <= second_y[j];
    end
    operand_negate <= negate;
    operand_round <= round;
    operand_round_bit <= round_bit;
  end

  // half products: digits 0 to 4 with the negation ones, and digits 5 to 8 with the
  // rounding bit (products 0 and 2) or the offset (products 1 and 3)
  assign round_row = operand_round ? (37'd1 << operand_round_bit) : 37'd0;

  for (genvar j = 0; j < 4; j++) begin : g_product
    for (genvar d = 0; d < 5; d++) begin : g_low
      assign low_rows[j][d] = booth_row(operand_x[j], operand_y[j], d, operand_negate[j]);
    end

    assign low_rows[j][5] = negative_row(operand_y[j], operand_negate[j]);

    for (genvar d = 5; d < 9; d++) begin : g_high
      assign high_rows[j][d-5] = booth_row(operand_x[j], operand_y[j], d, operand_negate[j]);
    end

    assign high_rows[j][4] = (j % 2 == 0) ? round_row : OFFSET;

    assign {low_sum[j], low_carry[j]} = reduce_six(low_rows[j]);
    assign {high_sum[j], high_carry[j]} = reduce_five(high_rows[j]);
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      held_low_sum[j] <= low_sum[j];
      held_low_carry[j] <= low_carry[j];
      held_high_sum[j] <= high_sum[j];
      held_high_carry[j] <= high_carry[j];
    end
    held_real_addend <= real_addend;
    held_imag_addend <= imag_addend;
  end

  // both products and the addend, down to sum and carry
  assign real_rows = '{held_low_sum[0], held_low_carry[0], held_high_sum[0], held_high_carry[0],
                       held_low_sum[1], held_low_carry[1], held_high_sum[1], held_high_carry[1], held_real_addend};
  assign imag_rows = '{held_low_sum[2], held_low_carry[2], held_high_sum[2], held_high_carry[2],
                       held_low_sum[3], held_low_carry[3], held_high_sum[3], held_high_carry[3], held_imag_addend};

  assign {real_next_sum, real_next_carry} = reduce_nine(real_rows);
  assign {imag_next_sum, imag_next_carry} = reduce_nine(imag_rows);

  always_ff @(posedge clk) begin
    real_total_sum <= real_next_sum;
    real_total_carry <= real_next_carry;
    imag_total_sum <= imag_next_sum;
    imag_total_carry <= imag_next_carry;
  end

  // final add, and the sums shifted right by 15 and saturated to 18 bits
  assign {real_sum, real_scaled} = resolve(real_total_sum, real_total_carry);
  assign {imag_sum, imag_scaled} = resolve(imag_total_sum, imag_total_carry);

endmodule
