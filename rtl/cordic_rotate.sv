module cordic_rotate #(
  parameter int TAG_WIDTH = 3
) (
  input  logic                         clk,
  input  logic [TAG_WIDTH-1:0]         in_tag,
  input  logic signed [15:0]           in_x,
  input  logic signed [15:0]           in_y,
  input  logic [16:0]                  turn,
  output logic [17*TAG_WIDTH-1:0]      turn_tag,
  output logic signed [15:0]           out_x,
  output logic signed [15:0]           out_y
);

  logic signed [17:0] wide_x;
  logic signed [17:0] wide_y;
  logic signed [17:0] stage_x [0:16];
  logic signed [17:0] stage_y [0:16];
  logic [TAG_WIDTH-1:0] stage_tag [0:15];

  // quadrant stage, bit 0 of the stored angle, with the guard bit
  assign wide_x = 18'(in_x) <<< 1;
  assign wide_y = 18'(in_y) <<< 1;
  assign turn_tag[TAG_WIDTH-1:0] = in_tag;

  always_ff @(posedge clk) begin
    if (turn[0]) begin
      stage_x[0] <= -wide_x;
      stage_y[0] <= -wide_y;
    end else begin
      stage_x[0] <= wide_x;
      stage_y[0] <= wide_y;
    end
    stage_tag[0] <= in_tag;
  end

  // micro-rotations, each direction read from the angle store
  for (genvar i = 0; i < 16; i++) begin : g_micro
    logic signed [17:0] next_x;
    logic signed [17:0] next_y;

    assign turn_tag[(i + 1) * TAG_WIDTH +: TAG_WIDTH] = stage_tag[i];

    micro_rotation #(
      .SHIFT (i)
    ) u_step (
      .x      (stage_x[i]),
      .y      (stage_y[i]),
      .turn   (turn[i + 1]),
      .next_x (next_x),
      .next_y (next_y)
    );

    always_ff @(posedge clk) begin
      stage_x[i + 1] <= next_x;
      stage_y[i + 1] <= next_y;
    end

    if (i < 15) begin : g_carry
      always_ff @(posedge clk) begin
        stage_tag[i + 1] <= stage_tag[i];
      end
    end
  end

  gain_correct u_gain_x (
    .clk    (clk),
    .value  (stage_x[16]),
    .result (out_x)
  );

  gain_correct u_gain_y (
    .clk    (clk),
    .value  (stage_y[16]),
    .result (out_y)
  );

endmodule
