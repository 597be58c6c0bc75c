module regressor #(
  parameter int TAPS = 3
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                shift,
  input  logic [127:0]        read_word,
  output logic [TAPS*128-1:0] taps
);

  logic tap_clk;

  clk_gate u_gate (
    .clk         (clk),
    .enable      (shift),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  // tap 0 takes the read word, older taps move up one
  always_ff @(posedge tap_clk) begin
    if (rst) begin
      taps <= '0;
    end else begin
      taps <= {taps[(TAPS-1)*128-1:0], read_word};
    end
  end

endmodule
