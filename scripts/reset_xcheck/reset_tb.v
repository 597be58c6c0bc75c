`timescale 1ps/100fs

module reset_tb;

  localparam real CORE_PERIOD = 904.2;
  localparam real FABRIC_PERIOD = 2034.5;
  localparam real DRIVE_DELAY = 100.0;
  localparam integer SAMPLES = 12;
  localparam integer SAMPLE_SPACING = 9;
  localparam integer AHB_TIMEOUT = 64;
  localparam integer FAILURE_LIMIT = 100;
  localparam real FABRIC_RELEASE = 24 * CORE_PERIOD;
  localparam real FABRIC_PHASE = FABRIC_RELEASE - 300.0 - 10 * FABRIC_PERIOD;

  reg          core_clk = 1'b0;
  reg          fabric_clk = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          fabric_rst_n = 1'b0;
  reg          tx_valid = 1'b0;
  reg  [127:0] tx_data = 128'd0;
  reg          rx_valid = 1'b0;
  reg  [127:0] rx_data = 128'd0;
  wire         clean_valid;
  wire [127:0] clean_data;
  reg          ahb_hsel = 1'b0;
  reg  [11:0]  ahb_haddr = 12'd0;
  reg  [1:0]   ahb_htrans = 2'b00;
  reg          ahb_hwrite = 1'b0;
  reg  [2:0]   ahb_hsize = 3'd2;
  reg  [31:0]  ahb_hwdata = 32'd0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  reg          scan_mode = 1'b0;
  reg          scan_en = 1'b0;
  reg  [18:0]  scan_in = 19'd0;
  wire [18:0]  scan_out;

  // single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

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

  integer failures = 0;
  integer unknown_flops = 0;
  integer unknown_seen = 0;
  integer core_cycles = 24;
  real    core_release;
  reg     watching = 1'b0;
  reg [8*160-1:0] line;
  reg [127:0] sent [0:SAMPLES-1];
  integer     cleaned = 0;
  integer     seed = 7;
  integer     sample;
  integer     lane;
  reg [31:0]  read_data;
  reg         read_error;
  integer     wait_cycles;
  integer     reads = 0;
  integer     page;
  integer     word;

  task fail;
    input [8*160-1:0] message;
    begin
      failures = failures + 1;
      if (failures <= 40) begin
        $display("XCHECK FAIL at %0.1f ps: %0s", $realtime, message);
      end
    end
  endtask

  `include "flops.vh"

  // clocks
  // fabric_clk is phased so that one of its edges falls 300 ps before the reset release
  always begin
    #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(FABRIC_PHASE);
    forever begin
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD / 2.0);
      fabric_clk = 1'b0;
      #(FABRIC_PERIOD / 2.0);
    end
  end

  // resets, both asserted from time zero
  initial begin
    if (!$value$plusargs("core_cycles=%d", core_cycles)) begin
      core_cycles = 24;
    end
    core_release = core_cycles * CORE_PERIOD;
    #(core_release) core_rst_n = 1'b1;
  end

  initial begin
    #(FABRIC_RELEASE) fabric_rst_n = 1'b1;
  end

  // bank clock gate of u_branch1.u_regs held shut, so its fields miss every reset edge
  initial begin
    if ($test$plusargs("gate_shut")) begin
      force dut.u_branch1.u_regs.u_bank_gate.u_icg.ENA = 1'b0;
      #(32 * CORE_PERIOD);
      release dut.u_branch1.u_regs.u_bank_gate.u_icg.ENA;
    end
  end

  // reset port of u_branch2 stuck inactive
  initial begin
    if ($test$plusargs("branch_reset_stuck")) begin
      force dut.u_branch2.core_rst_n = 1'b1;
    end
  end

  // a broken reset leaves thousands of flops unknown, and the run only slows down from there
  always @(posedge core_clk) begin
    if (failures > FAILURE_LIMIT || unknown_flops > PROOF_LIMIT) begin
      $display("XCHECK FAILED with %0d failures and %0d reset flops unknown, stopped early", failures,
               unknown_flops);
      $finish;
    end
  end

  // control outputs, sampled mid-cycle in both domains
  always @(negedge core_clk) begin
    if (watching) begin
      if (^clean_valid === 1'bx) fail("clean_valid unknown");
      if (^scan_out === 1'bx) begin
        $sformat(line, "scan_out unknown (%b)", scan_out);
        fail(line);
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (watching) begin
      if (^ahb_hreadyout === 1'bx) fail("ahb_hreadyout unknown");
      if (^ahb_hresp === 1'bx) fail("ahb_hresp unknown");
      if (^ahb_hrdata === 1'bx) begin
        $sformat(line, "ahb_hrdata unknown (%h)", ahb_hrdata);
        fail(line);
      end
    end
  end

  // streams
  always @(posedge core_clk) begin
    if (watching && clean_valid === 1'b1) begin
      if (^clean_data === 1'bx) begin
        $sformat(line, "clean_data unknown with clean_valid, sample %0d: %h", cleaned, clean_data);
        fail(line);
      end else if (cleaned < SAMPLES && clean_data !== sent[cleaned]) begin
        // W is zero after reset, so every estimate is zero and clean equals rx
        $sformat(line, "clean_data of sample %0d is %h, rx was %h", cleaned, clean_data, sent[cleaned]);
        fail(line);
      end
      cleaned = cleaned + 1;
    end
  end

  task drive_samples;
    begin
      for (sample = 0; sample < SAMPLES; sample = sample + 1) begin
        @(posedge core_clk);
        #(DRIVE_DELAY);
        for (lane = 0; lane < 4; lane = lane + 1) begin
          tx_data[32*lane +: 32] = $random(seed);
          rx_data[32*lane +: 32] = $random(seed);
        end
        sent[sample] = rx_data;
        tx_valid = 1'b1;
        rx_valid = 1'b1;
        @(posedge core_clk);
        #(DRIVE_DELAY);
        tx_valid = 1'b0;
        rx_valid = 1'b0;
        repeat (SAMPLE_SPACING - 2) @(posedge core_clk);
      end
      repeat (16) @(posedge core_clk);
    end
  endtask

  // register reads
  task ahb_read;
    input [11:0] address;
    input        at_once;
    begin
      if (!at_once) begin
        @(posedge fabric_clk);
        #(DRIVE_DELAY);
      end
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = address;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'd2;
      wait_cycles = 0;
      @(posedge fabric_clk);
      while (ahb_hreadyout !== 1'b1 && wait_cycles < AHB_TIMEOUT) begin
        wait_cycles = wait_cycles + 1;
        @(posedge fabric_clk);
      end
      #(DRIVE_DELAY);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      wait_cycles = 0;
      @(posedge fabric_clk);
      while (ahb_hreadyout !== 1'b1 && wait_cycles < AHB_TIMEOUT) begin
        wait_cycles = wait_cycles + 1;
        @(posedge fabric_clk);
      end
      read_data = ahb_hrdata;
      read_error = ahb_hresp;
      if (wait_cycles >= AHB_TIMEOUT) begin
        $sformat(line, "read of 0x%h did not complete", address);
        fail(line);
      end
    end
  endtask

  task read_expect;
    input [11:0] address;
    input [31:0] expected;
    begin
      ahb_read(address, 1'b0);
      if (^read_data === 1'bx || ^read_error === 1'bx) begin
        $sformat(line, "read of 0x%h returned %h, hresp %b", address, read_data, read_error);
        fail(line);
      end else if (read_error !== 1'b0) begin
        $sformat(line, "read of 0x%h answered ERROR", address);
        fail(line);
      end else if (read_data !== expected) begin
        $sformat(line, "read of 0x%h returned %h, reset value %h", address, read_data, expected);
        fail(line);
      end
      reads = reads + 1;
    end
  endtask

  task read_registers;
    begin
      // first address phase on the first edge that samples fabric_rst_n high
      ahb_read(12'h000, 1'b1);
      if (^read_error === 1'bx || ^read_data === 1'bx) begin
        $sformat(line, "first read returned %h, hresp %b", read_data, read_error);
        fail(line);
      end
      $display("XCHECK first read, address phase on the first fabric edge out of reset: hresp %b, hrdata %h",
               read_error, read_data);
      repeat (16) @(posedge fabric_clk);

      read_expect(12'h000, 32'h5049_4D43);
      read_expect(12'h004, 32'd2);
      read_expect(12'h008, 32'd15);
      read_expect(12'h00C, 32'd0);
      for (page = 1; page <= 4; page = page + 1) begin
        read_expect({page[3:0], 8'h00}, 32'h0000_0000);
        read_expect({page[3:0], 8'h04}, 32'h0000_0004);
        read_expect({page[3:0], 8'h08}, 32'h0000_0406);
        read_expect({page[3:0], 8'h0C}, 32'h0000_0040);
        read_expect({page[3:0], 8'h10}, 32'h0000_0000);
        read_expect({page[3:0], 8'h14}, 32'h0000_0000);
        // W_I and W_Q of every tap and term, then the unused weight words
        for (word = 0; word < 32; word = word + 1) begin
          read_expect({page[3:0], 8'h80 + 8'(4 * word)}, 32'h0000_0000);
        end
      end
    end
  endtask

  // sequence
  initial begin
    #(FABRIC_RELEASE);
    watching = 1'b1;
    check_reset_flops("release");
    fork
      read_registers;
      begin
        repeat (8) @(posedge core_clk);
        #(CORE_PERIOD / 2.0);
        check_reset_flops("core out of reset");
      end
      // first accepted sample in the cycle that ends at edge 6
      begin
        repeat (4) @(posedge core_clk);
        drive_samples;
      end
    join
    if (cleaned != SAMPLES) begin
      $sformat(line, "%0d clean_valid pulses for %0d samples", cleaned, SAMPLES);
      fail(line);
    end
    #(CORE_PERIOD / 2.0);
    check_reset_flops("end");
    count_unknown_flops;
    $display("XCHECK core_rst_n low %0d core cycles (%0.1f ps), fabric_rst_n low %0.1f ps", core_cycles,
             core_release, FABRIC_RELEASE);
    $display("XCHECK %0d register reads, %0d of %0d samples cleaned", reads, cleaned, SAMPLES);
    // reset flops left unknown are judged by the proof that run.py runs after the simulation
    if (failures == 0 && unknown_seen == 0) begin
      $display("XCHECK PASS");
    end else if (failures == 0) begin
      $display("XCHECK PROOF NEEDED for the reset flops unknown above");
    end else begin
      $display("XCHECK FAILED with %0d failures", failures);
    end
    $finish;
  end

endmodule
