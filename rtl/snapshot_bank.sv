module snapshot_bank #(
  parameter int TAPS = 3
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,
  input  logic                  take,
  input  logic [1:0]            take_slot,
  input  logic [TAPS*128-1:0]   taps,
  input  logic                  row_load,
  input  logic [1:0]            row_slot,
  output logic [95:0]           row,
  input  logic                  read_enable,
  input  logic [1:0]            read_slot,
  output logic [TAPS*96-1:0]    read_taps
);

  // each term kept as x = conj(b) >>> 6, 12 bits per component
  logic bank_clk;
  logic row_clk;
  logic read_clk;
  logic [TAPS*96-1:0] store [0:3];
  logic [TAPS*96-1:0] converted;

  clk_gate u_gate (
    .clk         (clk),
    .enable      (take),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (bank_clk)
  );

  for (genvar w = 0; w < TAPS * 4; w++) begin : g_term
    logic signed [15:0] word_i;
    logic signed [15:0] word_q;
    logic signed [16:0] negated_q;

    assign word_i = taps[32 * w + 16 +: 16];
    assign word_q = taps[32 * w +: 16];
    assign negated_q = -17'(word_q);
    assign converted[24 * w + 12 +: 12] = 12'(word_i >>> 6);
    assign converted[24 * w +: 12] = 12'(negated_q >>> 6);
  end

  always_ff @(posedge bank_clk) begin
    if (take) begin
      store[take_slot] <= converted;
    end
  end

  // tap 0 held for the Givens engine from the update's start
  clk_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= store[row_slot][95:0];
  end

  clk_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_taps <= store[read_slot];
  end

endmodule
