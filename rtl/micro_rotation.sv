module micro_rotation #(
  parameter int SHIFT = 0
) (
  input  logic signed [17:0] x,
  input  logic signed [17:0] y,
  input  logic               turn,
  output logic signed [17:0] next_x,
  output logic signed [17:0] next_y
);

  logic signed [17:0] shifted_x;
  logic signed [17:0] shifted_y;
  logic round_x;
  logic round_y;
  logic [18:0] sum_x;
  logic [18:0] sum_y;

  assign shifted_x = x >>> SHIFT;
  assign shifted_y = y >>> SHIFT;

  // rounding bit on the adder's carry-in, inverted when the stage subtracts
  if (SHIFT == 0) begin : g_exact
    assign round_x = 1'b0;
    assign round_y = 1'b0;
  end else begin : g_round
    assign round_x = x[SHIFT-1];
    assign round_y = y[SHIFT-1];
  end

  // turn: x + h(y), y - h(x), otherwise x - h(y), y + h(x)
  assign sum_x = {x, 1'b1} + {turn ? shifted_y : ~shifted_y, turn ? round_y : ~round_y};
  assign sum_y = {y, 1'b1} + {turn ? ~shifted_x : shifted_x, turn ? ~round_x : round_x};
  assign next_x = sum_x[18:1];
  assign next_y = sum_y[18:1];

endmodule
