module cfg_stage (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [31:0] wdata,
  output logic        cfg_sel,
  output logic        cfg_write,
  output logic [5:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [31:0] cfg_rdata,
  output logic [31:0] rdata
);

  logic field_clk;
  logic read_issued;
  logic read_due;
  logic read_held;
  logic rdata_clk;

  // access strobes
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_sel <= 1'b0;
      cfg_write <= 1'b0;
    end else begin
      cfg_sel <= start;
      cfg_write <= start & write;
    end
  end

  // address and write data, held until the next access to this page
  clk_gate u_field_gate (
    .clk         (clk),
    .enable      (start),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    cfg_addr <= addr;
    cfg_wdata <= wdata;
  end

  // read return, the word arrives two cycles after cfg_sel
  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
      read_due <= 1'b0;
      read_held <= 1'b0;
    end else begin
      read_issued <= cfg_sel & ~cfg_write;
      read_due <= read_issued;
      read_held <= read_due;
    end
  end

  // loaded with the word, then with the zero that follows it
  clk_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_due | read_held),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (reset) begin
      rdata <= 32'd0;
    end else begin
      rdata <= cfg_rdata;
    end
  end

endmodule
