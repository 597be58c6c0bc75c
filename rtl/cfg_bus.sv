module cfg_bus (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         access_start,
  input  logic         access_write,
  input  logic [11:2]  access_addr,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic [31:0]  access_rdata,
  output logic         top_sel,
  output logic [3:0]   cfg_sel,
  output logic         cfg_write,
  output logic [5:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [31:0]  top_rdata,
  input  logic [127:0] branch_rdata
);

  logic [3:0] page;
  logic [4:0] page_sel;
  logic       field_clk;
  logic       issued;
  logic       returning;

  // page 0 is the spine, pages 1 to 4 the partitions, the rest select nothing
  assign page = access_addr[11:8];

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      page_sel[i] = access_start & (page == 4'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      top_sel <= 1'b0;
      cfg_sel <= 4'd0;
      cfg_write <= 1'b0;
    end else begin
      top_sel <= page_sel[0];
      cfg_sel <= page_sel[4:1];
      cfg_write <= access_start & access_write;
    end
  end

  // address and write data
  clk_gate u_field_gate (
    .clk         (clk),
    .enable      (access_start),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    cfg_addr <= access_addr[7:2];
    cfg_wdata <= access_wdata;
  end

  // fixed latency, the word returns two cycles after sel
  always_ff @(posedge clk) begin
    if (reset) begin
      issued <= 1'b0;
      returning <= 1'b0;
      access_done <= 1'b0;
    end else begin
      issued <= access_start;
      returning <= issued;
      access_done <= returning;
    end
  end

  // every unselected source returns zero
  assign access_rdata = top_rdata | branch_rdata[31:0] | branch_rdata[63:32] | branch_rdata[95:64] | branch_rdata[127:96];

endmodule
