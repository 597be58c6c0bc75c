`timescale 1ns/1ps

module pimc_tb;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fabric_clk = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         tx_valid = 1'b0;
  logic [127:0] tx_data = '0;
  logic         rx_valid = 1'b0;
  logic [127:0] rx_data = '0;
  logic         clean_valid;
  logic [127:0] clean_data;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'd0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [18:0]  scan_in = '0;
  logic [18:0]  scan_out;

  // another slave on the bus holding HREADY low
  logic         other_slave_wait = 1'b0;

  assign ahb_hready = ahb_hreadyout & ~other_slave_wait;

  pimc_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .tx_valid      (tx_valid),
    .tx_data       (tx_data),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .clean_valid   (clean_valid),
    .clean_data    (clean_data),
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
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string  test_name = "workload";
  string  case_name = "";
  int     seed = 1;
  int     max_errors = 1;
  int     max_samples = 0;
  real    watchdog_us = 0.0;
  real    core_period = 0.9042;
  real    fabric_period = 2.0345;
  real    core_start = 0.2;
  real    fabric_start = 0.7313;
  bit     failed = 1'b0;
  int     error_count = 0;

  longint core_edge = -1;
  longint fab_edge = -1;

  `include "pimc_tb_util.svh"
  `include "pimc_tb_core.svh"
  `include "pimc_tb_ahb.svh"
  `include "pimc_tb_updates.svh"
  `include "pimc_tb_flows.svh"
  `include "pimc_tb_access.svh"
  `include "pimc_tb_tests.svh"

  // clocks
  initial begin
    real edge_time;
    #0.01;
    #(core_start - 0.01);
    for (longint half = 0; ; half++) begin
      edge_time = core_start + half * core_period / 2.0;
      if (edge_time > $realtime) begin
        #(edge_time - $realtime);
      end
      core_clk = (half % 2 == 0);
    end
  end

  initial begin
    real edge_time;
    #0.01;
    #(fabric_start - 0.01);
    for (longint half = 0; ; half++) begin
      edge_time = fabric_start + half * fabric_period / 2.0;
      if (edge_time > $realtime) begin
        #(edge_time - $realtime);
      end
      fabric_clk = (half % 2 == 0);
    end
  end

  // resets start asserted; the falling edge clears the reset synchronizer
  initial begin
    #0.001;
    core_rst_n = 1'b0;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("samples=%d", max_samples));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    if (core_period < 0.1 || core_period > 100.0) begin
      fail($sformatf("core period %f ns out of range", core_period));
    end
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0001_0000_01B3);
    void'(rand32());
    fabric_start = 0.05 + (rand32() % 2000) / 1000.0;
    if (case_name == "") begin
      case_name = test_name;
    end
    run_test();
    finish_pass();
  end

  // watchdog
  initial begin
    real limit;
    #1;
    limit = watchdog_us > 0.0 ? watchdog_us : default_watchdog_us();
    #(limit * 1000.0);
    fail($sformatf("watchdog: run still going after %0.1f us", limit));
  end

endmodule
