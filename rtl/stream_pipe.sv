module stream_pipe #(
  parameter int WIDTH = 32,
  parameter bit GATED = 1'b1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  // kept apart from the equal strobes of the other copies beside each partition
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // data loads only with a valid word
  if (GATED) begin : g_clock_gate
    logic data_clk;

    clk_gate u_gate (
      .clk         (clk),
      .enable      (in_valid),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      out_data <= in_data;
    end
  end else begin : g_data_enable
    // registers on the free-running branch of the tree; reset enables the load as it opens the
    // gate above
    always_ff @(posedge clk) begin
      if (in_valid | reset) begin
        out_data <= in_data;
      end
    end
  end

endmodule
