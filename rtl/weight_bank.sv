module weight_bank #(
  parameter int TAPS = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 clear,
  input  logic                 phase_one,
  input  logic                 w_done,
  input  logic [TAPS*144-1:0]  w_acc,
  output logic [TAPS*144-1:0]  active,
  output logic                 zero_pending
);

  logic done_pending;
  logic clear_pending;
  logic load;
  logic bank_clk;

  // completed update not yet taken
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      done_pending <= 1'b0;
    end else if (phase_one) begin
      done_pending <= 1'b0;
    end else if (w_done) begin
      done_pending <= 1'b1;
    end
  end

  // a clear zeroes the bank at the next phase 1, so no FIR job mixes two banks
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_pending <= 1'b0;
    end else if (clear) begin
      clear_pending <= ~phase_one;
    end else if (phase_one) begin
      clear_pending <= 1'b0;
    end
  end

  assign zero_pending = clear | clear_pending;
  assign load = phase_one & (zero_pending | done_pending | w_done);

  clk_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (rst | zero_pending) begin
      active <= '0;
    end else begin
      active <= w_acc;
    end
  end

endmodule
