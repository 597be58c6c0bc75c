module canceller (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        frame_start,
  input  logic [31:0] rx_data,
  input  logic [31:0] est,
  output logic [33:0] error,
  output logic        clean_valid,
  output logic [31:0] clean_data
);

  logic [31:0] rx_data_q;
  logic        error_clk;
  logic        error_valid;
  logic        clean_clk;

  function automatic logic [15:0] saturate(input logic [16:0] value);
    if (value[16] == value[15]) begin
      return value[15:0];
    end
    return value[16] ? 16'h8000 : 16'h7fff;
  endfunction

  // rx input register
  always_ff @(posedge clk) begin
    rx_data_q <= rx_data;
  end

  // subtract register, phase 0
  clk_gate u_error_gate (
    .clk         (clk),
    .enable      (frame_start),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (rst) begin
      error <= 34'd0;
    end else begin
      error[33:17] <= {rx_data_q[31], rx_data_q[31:16]} - {est[31], est[31:16]};
      error[16:0] <= {rx_data_q[15], rx_data_q[15:0]} - {est[15], est[15:0]};
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      error_valid <= 1'b0;
      clean_valid <= 1'b0;
    end else begin
      error_valid <= frame_start;
      clean_valid <= error_valid;
    end
  end

  clk_gate u_clean_gate (
    .clk         (clk),
    .enable      (error_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (clean_clk)
  );

  always_ff @(posedge clean_clk) begin
    if (rst) begin
      clean_data <= 32'd0;
    end else begin
      clean_data <= {saturate(error[33:17]), saturate(error[16:0])};
    end
  end

endmodule
