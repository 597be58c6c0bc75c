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
  output logic         top_write,
  output logic [5:0]   top_addr,
  output logic [31:0]  top_wdata,
  input  logic [31:0]  top_rdata,
  output logic [3:0]   branch_start,
  input  logic [127:0] branch_rdata
);

  logic [3:0]  page;
  logic [4:0]  page_start;
  logic [31:0] top_word;
  logic [2:0]  in_flight;

  // page 0 is the spine, pages 1 to 4 the partitions, the rest select nothing
  assign page = access_addr[11:8];

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      page_start[i] = access_start & (page == 4'(i));
    end
  end

  assign branch_start = page_start[4:1];

  // spine registers, staged like the partitions
  cfg_stage u_top_stage (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .start     (page_start[0]),
    .write     (access_write),
    .addr      (access_addr[7:2]),
    .wdata     (access_wdata),
    .cfg_sel   (top_sel),
    .cfg_write (top_write),
    .cfg_addr  (top_addr),
    .cfg_wdata (top_wdata),
    .cfg_rdata (top_rdata),
    .rdata     (top_word)
  );

  // fixed latency, the staged word returns three cycles after sel
  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= 3'd0;
      access_done <= 1'b0;
    end else begin
      in_flight <= {in_flight[1:0], access_start};
      access_done <= in_flight[2];
    end
  end

  // every unselected source returns zero
  assign access_rdata = top_word | branch_rdata[31:0] | branch_rdata[63:32] | branch_rdata[95:64] | branch_rdata[127:96];

endmodule
