module tb_pimc_branch;

  parameter int TAPS = 3;
  parameter int MAX_CYCLES = 40000;

  localparam int STIM_WIDTH = 780;

  logic                  clk = 1'b0;
  logic [STIM_WIDTH-1:0] stim [MAX_CYCLES];
  logic [31:0]           length [1];
  logic [STIM_WIDTH-1:0] now;
  int                    trace;

  logic         core_rst_n;
  logic         basis_valid;
  logic [127:0] basis_data;
  logic         rx_valid;
  logic [31:0]  rx_data;
  logic         clean_valid;
  logic [31:0]  clean_data;
  logic         cfg_sel;
  logic         cfg_write;
  logic [5:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [31:0]  cfg_rdata;
  logic [3:0]   scan_out;

  // read by the adaptation stub
  logic         stub_w_done;
  logic [575:0] stub_w_acc;

  always #5 clk = ~clk;

  pimc_branch #(
    .TAPS (TAPS)
  ) dut (
    .core_clk    (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out),
    .basis_valid (basis_valid),
    .basis_data  (basis_data),
    .rx_valid    (rx_valid),
    .rx_data     (rx_data),
    .clean_valid (clean_valid),
    .clean_data  (clean_data),
    .cfg_sel     (cfg_sel),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata)
  );

  initial begin
    $readmemh("length.hex", length);
    $readmemh("stim.hex", stim);
    if (length[0] > MAX_CYCLES) begin
      $display("FATAL stimulus longer than MAX_CYCLES");
      $fatal(1);
    end
    trace = $fopen("trace.txt", "w");
    for (int cycle = 0; cycle < int'(length[0]); cycle++) begin
      // state of this cycle
      $fwrite(trace, "%0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
              cycle,
              clean_valid, clean_data, cfg_rdata,
              dut.frame_start, dut.u_hist.read, dut.u_hist.write, dut.u_hist.address,
              dut.u_hist.unwritten, dut.fill, dut.taps, dut.weights, dut.est, dut.error,
              dut.snap_take, dut.err_take, dut.clear, dut.adapt_en, dut.delay,
              dut.forget_shift, dut.mu_shift, dut.delta, dut.updates);
      // inputs of this cycle
      now = stim[cycle];
      core_rst_n = now[0];
      rx_valid = now[1];
      rx_data = now[33:2];
      basis_valid = now[34];
      basis_data = now[162:35];
      cfg_sel = now[163];
      cfg_write = now[164];
      cfg_addr = now[170:165];
      cfg_wdata = now[202:171];
      stub_w_done = now[203];
      stub_w_acc = now[779:204];
      @(posedge clk);
      @(negedge clk);
    end
    $fclose(trace);
    $display("DONE %0d cycles", length[0]);
    $finish;
  end

endmodule
