module angle_store #(
  parameter int TAG_WIDTH = 3
) (
  input  logic                         clk,
  input  logic [16:0]                  write_turn,
  input  logic [16:0]                  write_valid,
  input  logic [17*TAG_WIDTH-1:0]      write_tag,
  input  logic [17*TAG_WIDTH-1:0]      first_tag,
  output logic [16:0]                  first_turn,
  input  logic [17*TAG_WIDTH-1:0]      second_tag,
  output logic [16:0]                  second_turn
);

  localparam int SLOTS = 1 << TAG_WIDTH;

  // one column per pipeline stage, each bit written in the cycle its stage decides it
  for (genvar s = 0; s < 17; s++) begin : g_stage
    logic [SLOTS-1:0] column;

    always_ff @(posedge clk) begin
      if (write_valid[s]) begin
        column[write_tag[s * TAG_WIDTH +: TAG_WIDTH]] <= write_turn[s];
      end
    end

    assign first_turn[s] = column[first_tag[s * TAG_WIDTH +: TAG_WIDTH]];
    assign second_turn[s] = column[second_tag[s * TAG_WIDTH +: TAG_WIDTH]];
  end

endmodule
