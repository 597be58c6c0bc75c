module pimc_branch #(
  parameter int TAPS = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         basis_valid,
  input  logic [127:0] basis_data,
  input  logic         rx_valid,
  input  logic [31:0]  rx_data,
  output logic         clean_valid,
  output logic [31:0]  clean_data,
  input  logic         cfg_sel,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata
);

  logic                rst;
  logic                frame_start;
  logic                phase_one;
  logic                phase_six;
  logic                snap_take;
  logic                err_take;
  logic                clear;
  logic                adapt_en;
  logic [8:0]          delay;
  logic [7:0]          read_offset;
  logic [3:0]          forget_shift;
  logic [3:0]          mu_shift;
  logic [14:0]         delta;
  logic [8:0]          fill;
  logic [127:0]        read_word;
  logic [TAPS*128-1:0] taps;
  logic [TAPS*144-1:0] w_acc;
  logic [TAPS*144-1:0] weights;
  logic                weights_zero;
  logic                w_done;
  logic [15:0]         updates;
  logic [31:0]         est;
  logic [33:0]         error;

  // scan chains are stitched by the flow
  assign scan_out = 4'd0;

  // third reset pipeline stage
  always_ff @(posedge core_clk) begin
    rst <= ~core_rst_n;
  end

  frame_ctrl #(
    .TAPS (TAPS)
  ) u_frame (
    .clk         (core_clk),
    .rst         (rst),
    .rx_valid    (rx_valid),
    .clear       (clear),
    .adapt_en    (adapt_en),
    .delay       (delay),
    .fill        (fill),
    .frame_start (frame_start),
    .phase_one   (phase_one),
    .phase_six   (phase_six),
    .snap_take   (snap_take),
    .err_take    (err_take)
  );

  hist_mem u_hist (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .basis_valid (basis_valid),
    .basis_data  (basis_data),
    .read        (frame_start),
    .read_offset (read_offset),
    .delay       (delay),
    .fill        (fill),
    .read_word   (read_word)
  );

  regressor #(
    .TAPS (TAPS)
  ) u_regressor (
    .clk       (core_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .shift     (phase_one),
    .read_word (read_word),
    .taps      (taps)
  );

  weight_bank #(
    .TAPS (TAPS)
  ) u_weights (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .clear        (clear),
    .phase_one    (phase_one),
    .w_done       (w_done),
    .w_acc        (w_acc),
    .active       (weights),
    .zero_pending (weights_zero)
  );

  fir_engine #(
    .TAPS (TAPS)
  ) u_fir (
    .clk      (core_clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .start    (phase_one),
    .est_load (phase_six),
    .taps     (taps),
    .weights  (weights),
    .est      (est)
  );

  canceller u_canceller (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .frame_start (frame_start),
    .rx_data     (rx_data),
    .est         (est),
    .error       (error),
    .clean_valid (clean_valid),
    .clean_data  (clean_data)
  );

  adapt_engine #(
    .TAPS (TAPS)
  ) u_adapt (
    .clk          (core_clk),
    .rst          (rst),
    .test_enable  (scan_en),
    .clear        (clear),
    .snap_take    (snap_take),
    .snap_taps    (taps),
    .err_take     (err_take),
    .err          (error),
    .forget_shift (forget_shift),
    .mu_shift     (mu_shift),
    .delta        (delta),
    .w_done       (w_done),
    .w_acc        (w_acc),
    .updates      (updates)
  );

  branch_regs #(
    .TAPS (TAPS)
  ) u_regs (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .cfg_sel      (cfg_sel),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .updates      (updates),
    .weights      (weights),
    .weights_zero (weights_zero),
    .adapt_en     (adapt_en),
    .delay        (delay),
    .read_offset  (read_offset),
    .forget_shift (forget_shift),
    .mu_shift     (mu_shift),
    .delta        (delta),
    .clear        (clear)
  );

endmodule
