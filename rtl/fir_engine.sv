module fir_engine #(
  parameter int TAPS = 3
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                start,
  input  logic                est_load,
  input  logic [TAPS*128-1:0] taps,
  input  logic [TAPS*144-1:0] weights,
  output logic [31:0]         est
);

  localparam int TERMS = 4 * TAPS;
  localparam int UNITS = (TERMS + 8) / 9;
  localparam int ISSUES = (TERMS + UNITS - 1) / UNITS;
  localparam logic [21:0] ROUND = 22'd8192;
  localparam logic [34:0] SIGN_OFFSET = 35'd0 - (35'd85 << 18);

  logic        issue_busy;
  logic [2:0]  issue_index;
  logic [4:0]  valid;
  logic [4:0]  first;
  logic [19:0] re_low_part [UNITS];
  logic [19:0] im_low_part [UNITS];
  logic [19:0] re_high_part [UNITS];
  logic [19:0] im_high_part [UNITS];
  logic [21:0] re_low_total;
  logic [21:0] im_low_total;
  logic [19:0] re_high_total;
  logic [19:0] im_high_total;
  logic [19:0] re_acc_low;
  logic [19:0] im_acc_low;
  logic [1:0]  re_acc_carry;
  logic [1:0]  im_acc_carry;
  logic [19:0] re_acc_high;
  logic [19:0] im_acc_high;
  logic        est_clk;

  // full-adder row: sum and carry of three vectors
  function automatic logic [69:0] compress(input logic [34:0] a, input logic [34:0] b, input logic [34:0] c);
    logic [34:0] carry;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {a ^ b ^ c, carry};
  endfunction

  // four radix-4 booth digits times an 18-bit weight, as sum and carry modulo 2^35;
  // rows are offset by 2^18 to avoid sign extension and SIGN_OFFSET takes it back
  function automatic logic [69:0] booth_half(input logic [8:0] bits, input logic [17:0] weight);
    logic [34:0] rows [5];
    logic [18:0] magnitude;
    logic [18:0] row;
    logic        one;
    logic        two;
    logic        negative;
    logic [34:0] sum;
    logic [34:0] carry;
    rows[4] = SIGN_OFFSET;
    for (int digit = 0; digit < 4; digit++) begin
      negative = bits[2*digit+2];
      one = bits[2*digit+1] ^ bits[2*digit];
      two = (bits[2*digit+2] & ~bits[2*digit+1] & ~bits[2*digit]) | (~bits[2*digit+2] & bits[2*digit+1] & bits[2*digit]);
      magnitude = one ? {weight[17], weight} : (two ? {weight, 1'b0} : 19'd0);
      row = negative ? ~magnitude : magnitude;
      rows[digit] = 35'({~row[18], row[17:0]}) << (2 * digit);
      rows[4][2*digit] = negative;
    end
    {sum, carry} = compress(rows[0], rows[1], rows[2]);
    {sum, carry} = compress(sum, carry, rows[3]);
    {sum, carry} = compress(sum, carry, rows[4]);
    return {sum, carry};
  endfunction

  // eight vectors and a constant down to sum and carry, four full-adder levels
  function automatic logic [69:0] combine(input logic [34:0] x0, input logic [34:0] x1, input logic [34:0] x2,
                                          input logic [34:0] x3, input logic [34:0] x4, input logic [34:0] x5,
                                          input logic [34:0] x6, input logic [34:0] x7, input logic [34:0] constant);
    logic [34:0] sum [6];
    logic [34:0] carry [6];
    {sum[0], carry[0]} = compress(x0, x1, x2);
    {sum[1], carry[1]} = compress(x3, x4, x5);
    {sum[2], carry[2]} = compress(x6, x7, constant);
    {sum[3], carry[3]} = compress(sum[0], carry[0], sum[1]);
    {sum[4], carry[4]} = compress(carry[1], sum[2], carry[2]);
    {sum[5], carry[5]} = compress(sum[3], carry[3], sum[4]);
    return compress(sum[5], carry[5], carry[4]);
  endfunction

  function automatic logic [15:0] saturate(input logic [39:0] sum);
    if (sum[39:29] == {11{sum[39]}}) begin
      return sum[29:14];
    end
    return sum[39] ? 16'h8000 : 16'h7fff;
  endfunction

  // issue sequencer, phases 2 to ISSUES+1
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_busy <= 1'b0;
      issue_index <= 3'd0;
    end else if (start) begin
      issue_busy <= 1'b1;
      issue_index <= 3'd0;
    end else if (issue_busy) begin
      issue_index <= issue_index + 3'd1;
      if (issue_index == 3'(ISSUES - 1)) begin
        issue_busy <= 1'b0;
      end
    end
  end

  // stage valid and first-of-job flags
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      first <= '0;
    end else begin
      valid <= {valid[3:0], issue_busy};
      first <= {first[3:0], issue_busy & (issue_index == 3'd0)};
    end
  end

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    logic [31:0]        slot_term [8];
    logic [35:0]        slot_weight [8];
    logic [31:0]        term;
    logic [35:0]        weight;
    logic [15:0]        factor [4];
    logic [17:0]        multiplicand [4];
    logic [34:0]        half_sum [4][2];
    logic [34:0]        half_carry [4][2];
    logic [34:0]        re_sum_next;
    logic [34:0]        re_carry_next;
    logic [34:0]        im_sum_next;
    logic [34:0]        im_carry_next;
    logic [34:0]        re_sum;
    logic [34:0]        re_carry;
    logic [34:0]        im_sum;
    logic [34:0]        im_carry;
    logic [20:0]        re_low;
    logic [20:0]        im_low;
    logic [14:0]        re_top_sum;
    logic [14:0]        re_top_carry;
    logic [14:0]        im_top_sum;
    logic [14:0]        im_top_carry;
    logic [14:0]        re_top;
    logic [14:0]        im_top;
    logic [19:0]        re_high;
    logic [19:0]        im_high;

    // complex tap t = 4m + k of this unit's slots
    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      localparam int TERM_INDEX = unit * ISSUES + slot;
      if (slot < ISSUES && TERM_INDEX < TERMS) begin : g_used
        assign slot_term[slot] = taps[32*TERM_INDEX +: 32];
        assign slot_weight[slot] = weights[36*TERM_INDEX +: 36];
      end else begin : g_unused
        assign slot_term[slot] = 32'd0;
        assign slot_weight[slot] = 36'd0;
      end
    end

    // operand registers
    always_ff @(posedge clk) begin
      term <= slot_term[issue_index];
      weight <= slot_weight[issue_index];
    end

    // products ii, qq, iq and qi of the complex multiply
    assign factor[0] = term[31:16];
    assign factor[1] = term[15:0];
    assign factor[2] = term[31:16];
    assign factor[3] = term[15:0];
    assign multiplicand[0] = weight[35:18];
    assign multiplicand[1] = weight[17:0];
    assign multiplicand[2] = weight[17:0];
    assign multiplicand[3] = weight[35:18];

    // half products over the low and high booth digits, kept as sum and carry
    always_ff @(posedge clk) begin
      for (int index = 0; index < 4; index++) begin
        {half_sum[index][0], half_carry[index][0]} <= booth_half({factor[index][7:0], 1'b0}, multiplicand[index]);
        {half_sum[index][1], half_carry[index][1]} <= booth_half({factor[index][15:8], factor[index][7]}, multiplicand[index]);
      end
    end

    // products ii - qq and iq + qi, still as sum and carry; qq enters as the
    // complement of its four vectors, and the constant 4 completes the negation
    always_comb begin
      {re_sum_next, re_carry_next} = combine(half_sum[0][0], half_carry[0][0], half_sum[0][1] << 8, half_carry[0][1] << 8,
                                             ~half_sum[1][0], ~half_carry[1][0], ~(half_sum[1][1] << 8), ~(half_carry[1][1] << 8), 35'd4);
      {im_sum_next, im_carry_next} = combine(half_sum[2][0], half_carry[2][0], half_sum[2][1] << 8, half_carry[2][1] << 8,
                                             half_sum[3][0], half_carry[3][0], half_sum[3][1] << 8, half_carry[3][1] << 8, 35'd0);
    end

    always_ff @(posedge clk) begin
      re_sum <= re_sum_next;
      re_carry <= re_carry_next;
      im_sum <= im_sum_next;
      im_carry <= im_carry_next;
    end

    // complex add, low 20 bits with carry out
    always_ff @(posedge clk) begin
      re_low <= {1'b0, re_sum[19:0]} + {1'b0, re_carry[19:0]};
      im_low <= {1'b0, im_sum[19:0]} + {1'b0, im_carry[19:0]};
      re_top_sum <= re_sum[34:20];
      re_top_carry <= re_carry[34:20];
      im_top_sum <= im_sum[34:20];
      im_top_carry <= im_carry[34:20];
    end

    // complex add, high 15 bits one cycle later
    assign re_top = re_top_sum + re_top_carry + 15'(re_low[20]);
    assign im_top = im_top_sum + im_top_carry + 15'(im_low[20]);

    always_ff @(posedge clk) begin
      re_high <= {{5{re_top[14]}}, re_top};
      im_high <= {{5{im_top[14]}}, im_top};
    end

    assign re_low_part[unit] = re_low[19:0];
    assign im_low_part[unit] = im_low[19:0];
    assign re_high_part[unit] = re_high;
    assign im_high_part[unit] = im_high;
  end

  // accumulate, low half seeded with the rounding constant on a job's first term
  always_comb begin
    re_low_total = first[3] ? ROUND : {2'd0, re_acc_low};
    im_low_total = first[3] ? ROUND : {2'd0, im_acc_low};
    for (int unit = 0; unit < UNITS; unit++) begin
      re_low_total = re_low_total + {2'd0, re_low_part[unit]};
      im_low_total = im_low_total + {2'd0, im_low_part[unit]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      re_acc_low <= 20'd0;
      im_acc_low <= 20'd0;
      re_acc_carry <= 2'd0;
      im_acc_carry <= 2'd0;
    end else if (valid[3]) begin
      re_acc_low <= re_low_total[19:0];
      im_acc_low <= im_low_total[19:0];
      re_acc_carry <= re_low_total[21:20];
      im_acc_carry <= im_low_total[21:20];
    end
  end

  // accumulate, high half one cycle behind
  always_comb begin
    re_high_total = first[4] ? 20'd0 : re_acc_high;
    im_high_total = first[4] ? 20'd0 : im_acc_high;
    re_high_total = re_high_total + 20'(re_acc_carry);
    im_high_total = im_high_total + 20'(im_acc_carry);
    for (int unit = 0; unit < UNITS; unit++) begin
      re_high_total = re_high_total + re_high_part[unit];
      im_high_total = im_high_total + im_high_part[unit];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      re_acc_high <= 20'd0;
      im_acc_high <= 20'd0;
    end else if (valid[4]) begin
      re_acc_high <= re_high_total;
      im_acc_high <= im_high_total;
    end
  end

  // estimate register, phase 6
  clk_gate u_est_gate (
    .clk         (clk),
    .enable      (est_load),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (est_clk)
  );

  // the next job's first low sum lands at the end of this same phase, so the
  // accumulator read here still holds the finished sum of the previous job
  always_ff @(posedge est_clk) begin
    if (rst) begin
      est <= 32'd0;
    end else begin
      est <= {saturate({re_acc_high, re_acc_low}), saturate({im_acc_high, im_acc_low})};
    end
  end

endmodule
