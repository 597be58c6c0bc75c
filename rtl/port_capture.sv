module port_capture #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             ready,
  input  logic             accept,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= accept;
    end
  end

  // The data loads in every cycle in which a strobe would be accepted, and holds through the
  // hold-off that follows an accepted one. The port's strobe then reaches the valid flop and the
  // hold-off count only, not the load enable of every data bit in its own cycle.
  always_ff @(posedge clk) begin
    if (ready | reset) begin
      out_data <= in_data;
    end
  end

endmodule
