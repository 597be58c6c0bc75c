module pimc_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         tx_valid,
  input  logic [127:0] tx_data,
  input  logic         rx_valid,
  input  logic [127:0] rx_data,
  output logic         clean_valid,
  output logic [127:0] clean_data,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out
);

  logic         reset;
  logic [3:0]   branch_rst_n;
  logic         tx_ready;
  logic         rx_ready;
  logic         tx_accept;
  logic         rx_accept;
  logic         tx_overrun;
  logic         rx_overrun;
  logic         align_error;
  logic         tx_in_valid;
  logic [127:0] tx_in_data;
  logic         rx_in_valid;
  logic [127:0] rx_in_data;
  logic [4:0]   basis_shift;
  logic         basis_valid;
  logic [127:0] basis_data;
  logic [3:0]   branch_basis_valid;
  logic [127:0] branch_basis_data [4];
  logic [3:0]   branch_clean_valid;
  logic [127:0] branch_clean_data;
  logic [3:0]   pipe_clean_valid;
  logic [127:0] pipe_clean_data;
  logic         access_start;
  logic         access_write;
  logic [11:2]  access_addr;
  logic [31:0]  access_wdata;
  logic         access_done;
  logic [31:0]  access_rdata;
  logic         top_sel;
  logic         top_write;
  logic [5:0]   top_addr;
  logic [31:0]  top_wdata;
  logic [31:0]  top_rdata;
  logic [3:0]   branch_start;
  logic [3:0]   cfg_sel;
  logic [3:0]   cfg_write;
  logic [5:0]   cfg_addr [4];
  logic [31:0]  cfg_wdata [4];
  logic [127:0] cfg_rdata;
  logic [127:0] branch_rdata;

  // reset
  reset_ctrl u_reset (
    .clk          (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_mode    (scan_mode),
    .branch_rst_n (branch_rst_n),
    .reset        (reset)
  );

  // input streams
  sample_accept u_accept (
    .clk         (core_clk),
    .reset       (reset),
    .tx_valid    (tx_valid),
    .rx_valid    (rx_valid),
    .tx_ready    (tx_ready),
    .rx_ready    (rx_ready),
    .tx_accept   (tx_accept),
    .rx_accept   (rx_accept),
    .tx_overrun  (tx_overrun),
    .rx_overrun  (rx_overrun),
    .align_error (align_error)
  );

  // The port registers load on the free-running clock through a data enable that follows the
  // hold-off count alone. tx_valid and rx_valid would otherwise reach a clock-gate enable, or the
  // load enable of every data bit, in the cycle they arrive.
  port_capture #(
    .WIDTH (128)
  ) u_tx_in (
    .clk       (core_clk),
    .reset     (reset),
    .ready     (tx_ready),
    .accept    (tx_accept),
    .in_data   (tx_data),
    .out_valid (tx_in_valid),
    .out_data  (tx_in_data)
  );

  port_capture #(
    .WIDTH (128)
  ) u_rx_in (
    .clk       (core_clk),
    .reset     (reset),
    .ready     (rx_ready),
    .accept    (rx_accept),
    .in_data   (rx_data),
    .out_valid (rx_in_valid),
    .out_data  (rx_in_data)
  );

  // basis
  basis_gen u_basis (
    .clk         (core_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .tx_valid    (tx_in_valid),
    .tx_data     (tx_in_data),
    .basis_shift (basis_shift),
    .basis_valid (basis_valid),
    .basis_data  (basis_data)
  );

  stream_pipe #(
    .WIDTH (128)
  ) u_basis_pipe0 (
    .clk       (core_clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (basis_valid),
    .in_data   (basis_data),
    .out_valid (branch_basis_valid[0]),
    .out_data  (branch_basis_data[0])
  );

  stream_pipe #(
    .WIDTH (128)
  ) u_basis_pipe1 (
    .clk       (core_clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (basis_valid),
    .in_data   (basis_data),
    .out_valid (branch_basis_valid[1]),
    .out_data  (branch_basis_data[1])
  );

  stream_pipe #(
    .WIDTH (128)
  ) u_basis_pipe2 (
    .clk       (core_clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (basis_valid),
    .in_data   (basis_data),
    .out_valid (branch_basis_valid[2]),
    .out_data  (branch_basis_data[2])
  );

  stream_pipe #(
    .WIDTH (128)
  ) u_basis_pipe3 (
    .clk       (core_clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (basis_valid),
    .in_data   (basis_data),
    .out_valid (branch_basis_valid[3]),
    .out_data  (branch_basis_data[3])
  );

  // partitions

  pimc_branch u_branch0 (
    .core_clk    (core_clk),
    .core_rst_n  (branch_rst_n[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[6:3]),
    .scan_out    (scan_out[6:3]),
    .basis_valid (branch_basis_valid[0]),
    .basis_data  (branch_basis_data[0]),
    .rx_valid    (rx_in_valid),
    .rx_data     (rx_in_data[31:0]),
    .clean_valid (branch_clean_valid[0]),
    .clean_data  (branch_clean_data[31:0]),
    .cfg_sel     (cfg_sel[0]),
    .cfg_write   (cfg_write[0]),
    .cfg_addr    (cfg_addr[0]),
    .cfg_wdata   (cfg_wdata[0]),
    .cfg_rdata   (cfg_rdata[31:0])
  );

  pimc_branch u_branch1 (
    .core_clk    (core_clk),
    .core_rst_n  (branch_rst_n[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[10:7]),
    .scan_out    (scan_out[10:7]),
    .basis_valid (branch_basis_valid[1]),
    .basis_data  (branch_basis_data[1]),
    .rx_valid    (rx_in_valid),
    .rx_data     (rx_in_data[63:32]),
    .clean_valid (branch_clean_valid[1]),
    .clean_data  (branch_clean_data[63:32]),
    .cfg_sel     (cfg_sel[1]),
    .cfg_write   (cfg_write[1]),
    .cfg_addr    (cfg_addr[1]),
    .cfg_wdata   (cfg_wdata[1]),
    .cfg_rdata   (cfg_rdata[63:32])
  );

  pimc_branch u_branch2 (
    .core_clk    (core_clk),
    .core_rst_n  (branch_rst_n[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[14:11]),
    .scan_out    (scan_out[14:11]),
    .basis_valid (branch_basis_valid[2]),
    .basis_data  (branch_basis_data[2]),
    .rx_valid    (rx_in_valid),
    .rx_data     (rx_in_data[95:64]),
    .clean_valid (branch_clean_valid[2]),
    .clean_data  (branch_clean_data[95:64]),
    .cfg_sel     (cfg_sel[2]),
    .cfg_write   (cfg_write[2]),
    .cfg_addr    (cfg_addr[2]),
    .cfg_wdata   (cfg_wdata[2]),
    .cfg_rdata   (cfg_rdata[95:64])
  );

  pimc_branch u_branch3 (
    .core_clk    (core_clk),
    .core_rst_n  (branch_rst_n[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[18:15]),
    .scan_out    (scan_out[18:15]),
    .basis_valid (branch_basis_valid[3]),
    .basis_data  (branch_basis_data[3]),
    .rx_valid    (rx_in_valid),
    .rx_data     (rx_in_data[127:96]),
    .clean_valid (branch_clean_valid[3]),
    .clean_data  (branch_clean_data[127:96]),
    .cfg_sel     (cfg_sel[3]),
    .cfg_write   (cfg_write[3]),
    .cfg_addr    (cfg_addr[3]),
    .cfg_wdata   (cfg_wdata[3]),
    .cfg_rdata   (cfg_rdata[127:96])
  );

  // spine scan chains are stitched after synthesis
  assign scan_out[2:0] = 3'b000;

  // output stream

  stream_pipe #(
    .WIDTH (32)
  ) u_clean_pipe0 (
    .clk       (core_clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (branch_clean_valid[0]),
    .in_data   (branch_clean_data[31:0]),
    .out_valid (pipe_clean_valid[0]),
    .out_data  (pipe_clean_data[31:0])
  );

  stream_pipe #(
    .WIDTH (32)
  ) u_clean_pipe1 (
    .clk       (core_clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (branch_clean_valid[1]),
    .in_data   (branch_clean_data[63:32]),
    .out_valid (pipe_clean_valid[1]),
    .out_data  (pipe_clean_data[63:32])
  );

  stream_pipe #(
    .WIDTH (32)
  ) u_clean_pipe2 (
    .clk       (core_clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (branch_clean_valid[2]),
    .in_data   (branch_clean_data[95:64]),
    .out_valid (pipe_clean_valid[2]),
    .out_data  (pipe_clean_data[95:64])
  );

  stream_pipe #(
    .WIDTH (32)
  ) u_clean_pipe3 (
    .clk       (core_clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (branch_clean_valid[3]),
    .in_data   (branch_clean_data[127:96]),
    .out_valid (pipe_clean_valid[3]),
    .out_data  (pipe_clean_data[127:96])
  );

  stream_pipe #(
    .WIDTH (128),
    .GATED (1'b0)
  ) u_clean_out (
    .clk       (core_clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (&pipe_clean_valid),
    .in_data   (pipe_clean_data),
    .out_valid (clean_valid),
    .out_data  (clean_data)
  );

  // register access
  ahb_bridge u_bridge (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .core_clk      (core_clk),
    .core_reset    (reset),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .access_start  (access_start),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_done   (access_done),
    .access_rdata  (access_rdata)
  );

  cfg_bus u_cfg (
    .clk          (core_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .access_start (access_start),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .top_sel      (top_sel),
    .top_write    (top_write),
    .top_addr     (top_addr),
    .top_wdata    (top_wdata),
    .top_rdata    (top_rdata),
    .branch_start (branch_start),
    .branch_rdata (branch_rdata)
  );

  // one stage beside each partition's pin window, both ways

  cfg_stage u_cfg_stage0 (
    .clk       (core_clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .start     (branch_start[0]),
    .write     (access_write),
    .addr      (access_addr[7:2]),
    .wdata     (access_wdata),
    .cfg_sel   (cfg_sel[0]),
    .cfg_write (cfg_write[0]),
    .cfg_addr  (cfg_addr[0]),
    .cfg_wdata (cfg_wdata[0]),
    .cfg_rdata (cfg_rdata[31:0]),
    .rdata     (branch_rdata[31:0])
  );

  cfg_stage u_cfg_stage1 (
    .clk       (core_clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .start     (branch_start[1]),
    .write     (access_write),
    .addr      (access_addr[7:2]),
    .wdata     (access_wdata),
    .cfg_sel   (cfg_sel[1]),
    .cfg_write (cfg_write[1]),
    .cfg_addr  (cfg_addr[1]),
    .cfg_wdata (cfg_wdata[1]),
    .cfg_rdata (cfg_rdata[63:32]),
    .rdata     (branch_rdata[63:32])
  );

  cfg_stage u_cfg_stage2 (
    .clk       (core_clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .start     (branch_start[2]),
    .write     (access_write),
    .addr      (access_addr[7:2]),
    .wdata     (access_wdata),
    .cfg_sel   (cfg_sel[2]),
    .cfg_write (cfg_write[2]),
    .cfg_addr  (cfg_addr[2]),
    .cfg_wdata (cfg_wdata[2]),
    .cfg_rdata (cfg_rdata[95:64]),
    .rdata     (branch_rdata[95:64])
  );

  cfg_stage u_cfg_stage3 (
    .clk       (core_clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .start     (branch_start[3]),
    .write     (access_write),
    .addr      (access_addr[7:2]),
    .wdata     (access_wdata),
    .cfg_sel   (cfg_sel[3]),
    .cfg_write (cfg_write[3]),
    .cfg_addr  (cfg_addr[3]),
    .cfg_wdata (cfg_wdata[3]),
    .cfg_rdata (cfg_rdata[127:96]),
    .rdata     (branch_rdata[127:96])
  );

  top_regs u_regs (
    .clk         (core_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .sel         (top_sel),
    .write       (top_write),
    .addr        (top_addr),
    .wdata       (top_wdata),
    .rdata       (top_rdata),
    .tx_overrun  (tx_overrun),
    .rx_overrun  (rx_overrun),
    .align_error (align_error),
    .basis_shift (basis_shift)
  );

endmodule
