module sample_accept (
  input  logic clk,
  input  logic reset,
  input  logic tx_valid,
  input  logic rx_valid,
  output logic tx_ready,
  output logic rx_ready,
  output logic tx_accept,
  output logic rx_accept,
  output logic tx_overrun,
  output logic rx_overrun,
  output logic align_error
);

  logic [3:0] tx_holdoff;
  logic [3:0] rx_holdoff;

  assign tx_ready = tx_holdoff == 4'd0;
  assign rx_ready = rx_holdoff == 4'd0;
  assign tx_accept = tx_valid & tx_ready;
  assign rx_accept = rx_valid & rx_ready;

  // an accepted strobe blocks its kind for the eight cycles that follow
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_holdoff <= 4'd0;
    end else if (tx_accept) begin
      tx_holdoff <= 4'd8;
    end else if (tx_holdoff != 4'd0) begin
      tx_holdoff <= tx_holdoff - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_holdoff <= 4'd0;
    end else if (rx_accept) begin
      rx_holdoff <= 4'd8;
    end else if (rx_holdoff != 4'd0) begin
      rx_holdoff <= rx_holdoff - 4'd1;
    end
  end

  // status events
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_overrun <= 1'b0;
      rx_overrun <= 1'b0;
      align_error <= 1'b0;
    end else begin
      tx_overrun <= tx_valid & ~tx_accept;
      rx_overrun <= rx_valid & ~rx_accept;
      align_error <= tx_accept ^ rx_accept;
    end
  end

endmodule
