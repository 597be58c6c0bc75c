module basis_gen (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         tx_valid,
  input  logic [127:0] tx_data,
  input  logic [4:0]   basis_shift,
  output logic         basis_valid,
  output logic [127:0] basis_data
);

  logic [12:0]        phase;
  logic [12:1]        phase_q;
  logic signed [15:0] x_re [4];
  logic signed [15:0] x_im [4];
  logic [15:0]        first_a_re;
  logic [15:0]        first_a_im;
  logic [15:0]        first_b_re;
  logic [15:0]        first_b_im;
  logic [32:0]        first_re_sum;
  logic [32:0]        first_re_carry;
  logic [32:0]        first_im_sum;
  logic [32:0]        first_im_carry;
  logic [32:0]        first_re;
  logic [32:0]        first_im;
  logic               pair_clip_re;
  logic               pair_clip_im;
  logic               pair_clk;
  logic signed [15:0] pair_re;
  logic signed [15:0] pair_im;
  logic [15:0]        second_b_next_re;
  logic [15:0]        second_b_next_im;
  logic               second_operand_clk;
  logic signed [15:0] second_b_re;
  logic signed [15:0] second_b_im;
  logic [4:0]         frame_shift;
  logic [32:0]        round_constant;
  logic [32:0]        second_re_sum;
  logic [32:0]        second_re_carry;
  logic [32:0]        second_im_sum;
  logic [32:0]        second_im_carry;
  logic               second_clk;
  logic signed [32:0] second_re;
  logic signed [32:0] second_im;
  logic signed [32:0] shifted_re;
  logic signed [32:0] shifted_im;
  logic               term_clip_re;
  logic               term_clip_im;
  logic signed [15:0] term_re;
  logic signed [15:0] term_im;

  // frame phases, phase i is cycle T+1+i of the accepted sample
  assign phase = {phase_q, tx_valid};

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_q <= 12'd0;
    end else begin
      phase_q <= phase[11:0];
    end
  end

  assign basis_valid = phase_q[12];

  for (genvar k = 0; k < 4; k++) begin : g_stream
    assign x_re[k] = tx_data[32*k+31:32*k+16];
    assign x_im[k] = tx_data[32*k+15:32*k];
  end

  // x(k) * x(k+1), term k enters in phase k
  always_comb begin
    first_a_re = '0;
    first_a_im = '0;
    first_b_re = '0;
    first_b_im = '0;
    for (int k = 0; k < 4; k++) begin
      first_a_re = first_a_re | (x_re[k] & {16{phase[k]}});
      first_a_im = first_a_im | (x_im[k] & {16{phase[k]}});
      first_b_re = first_b_re | (x_re[(k+1)%4] & {16{phase[k]}});
      first_b_im = first_b_im | (x_im[(k+1)%4] & {16{phase[k]}});
    end
  end

  complex_mult #(
    .CONJ (1'b0)
  ) u_first (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .stage_enable ({|phase[5:2], |phase[4:1], |phase[3:0]}),
    .a_re         (first_a_re),
    .a_im         (first_a_im),
    .b_re         (first_b_re),
    .b_im         (first_b_im),
    .addend       (33'd16384),
    .re_sum       (first_re_sum),
    .re_carry     (first_re_carry),
    .im_sum       (first_im_sum),
    .im_carry     (first_im_carry)
  );

  // pair product p(k), the rounding constant is already in the sum
  assign first_re = first_re_sum + first_re_carry;
  assign first_im = first_im_sum + first_im_carry;

  clk_gate u_pair_gate (
    .clk         (clk),
    .enable      (|phase[6:3]),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  // saturate when the bits above the result are not all copies of its sign
  assign pair_clip_re = ~((&first_re[32:30]) | ~(|first_re[32:30]));
  assign pair_clip_im = ~((&first_im[32:30]) | ~(|first_im[32:30]));

  always_ff @(posedge pair_clk) begin
    if (pair_clip_re) begin
      pair_re <= first_re[32] ? 16'sh8000 : 16'sh7fff;
    end else begin
      pair_re <= first_re[30:15];
    end
    if (pair_clip_im) begin
      pair_im <= first_im[32] ? 16'sh8000 : 16'sh7fff;
    end else begin
      pair_im <= first_im[30:15];
    end
  end

  // x(k+2), loaded beside p(k)
  always_comb begin
    second_b_next_re = '0;
    second_b_next_im = '0;
    for (int k = 0; k < 4; k++) begin
      second_b_next_re = second_b_next_re | (x_re[(k+2)%4] & {16{phase[k+3]}});
      second_b_next_im = second_b_next_im | (x_im[(k+2)%4] & {16{phase[k+3]}});
    end
  end

  clk_gate u_second_operand_gate (
    .clk         (clk),
    .enable      (|phase[6:3]),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (second_operand_clk)
  );

  always_ff @(posedge second_operand_clk) begin
    second_b_re <= second_b_next_re;
    second_b_im <= second_b_next_im;
  end

  // one shift for the whole word, held from phase 3 to phase 11
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_shift <= 5'd15;
    end else if (phase[2]) begin
      frame_shift <= basis_shift;
    end
  end

  // 2^(s-1), zero for s = 0
  assign round_constant = 33'((34'd1 << frame_shift) >> 1);

  // p(k) * conj(x(k+2)), term k enters in phase k+4
  complex_mult #(
    .CONJ (1'b1)
  ) u_second (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .stage_enable ({|phase[9:6], |phase[8:5], |phase[7:4]}),
    .a_re         (pair_re),
    .a_im         (pair_im),
    .b_re         (second_b_re),
    .b_im         (second_b_im),
    .addend       (round_constant),
    .re_sum       (second_re_sum),
    .re_carry     (second_re_carry),
    .im_sum       (second_im_sum),
    .im_carry     (second_im_carry)
  );

  clk_gate u_second_gate (
    .clk         (clk),
    .enable      (|phase[10:7]),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_re <= second_re_sum + second_re_carry;
    second_im <= second_im_sum + second_im_carry;
  end

  // term u(k), shifted and saturated
  assign shifted_re = second_re >>> frame_shift;
  assign shifted_im = second_im >>> frame_shift;

  assign term_clip_re = ~((&shifted_re[32:15]) | ~(|shifted_re[32:15]));
  assign term_clip_im = ~((&shifted_im[32:15]) | ~(|shifted_im[32:15]));
  assign term_re = term_clip_re ? (shifted_re[32] ? 16'sh8000 : 16'sh7fff) : shifted_re[15:0];
  assign term_im = term_clip_im ? (shifted_im[32] ? 16'sh8000 : 16'sh7fff) : shifted_im[15:0];

  // term k lands in its own lane in phase k+9
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic        lane_clk;
    logic [31:0] lane_term;

    clk_gate u_lane_gate (
      .clk         (clk),
      .enable      (phase[k+8]),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_term <= {term_re, term_im};
    end

    assign basis_data[32*k+31:32*k] = lane_term;
  end

endmodule
