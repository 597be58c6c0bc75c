`timescale 1ps/1ps

module scan_tb;

  localparam integer PERIOD = 10000;
  localparam integer FABRIC_OFFSET = 2500;
  localparam integer DRIVE_DELAY = 1000;

  // CHAINS, CYCLES and the expected length, inversion and clock of every chain
  `include "chains.vh"

  reg                core_clk = 1'b0;
  reg                fabric_clk = 1'b0;
  reg  [CHAINS-1:0]  scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0]  scan_out;
  reg  [CYCLES:1]    sent [0:CHAINS-1];
  integer            first_known [0:CHAINS-1];
  integer            errors [0:CHAINS-1];
  integer            compared [0:CHAINS-1];
  integer            core_shifts = 0;
  integer            fabric_shifts = 0;
  integer            seed = 11;
  integer            chain;
  integer            failures = 0;
  reg [8*200-1:0]    line;

`ifdef TOP
  pimc_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (1'b1),
    .tx_valid      (1'b0),
    .tx_data       (128'd0),
    .rx_valid      (1'b0),
    .rx_data       (128'd0),
    .clean_valid   (),
    .clean_data    (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  pimc_branch dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .basis_valid (1'b0),
    .basis_data  (128'd0),
    .rx_valid    (1'b0),
    .rx_data     (32'd0),
    .clean_valid (),
    .clean_data  (),
    .cfg_sel     (1'b0),
    .cfg_write   (1'b0),
    .cfg_addr    (6'd0),
    .cfg_wdata   (32'd0),
    .cfg_rdata   ()
  );
`endif

  // both clocks at 100 MHz, fabric_clk a quarter period behind
  always #(PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(FABRIC_OFFSET);
    forever #(PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  task fail;
    input [8*200-1:0] message;
    begin
      failures = failures + 1;
      if (failures <= 40) $display("SCAN FAIL %0s", message);
    end
  endtask

  // after shift k the chain end holds the bit driven before shift k - length + 1
  task check_chain;
    input integer index;
    input integer shifts;
    reg expected;
    begin
      if (scan_out[index] === 1'b0 || scan_out[index] === 1'b1) begin
        if (first_known[index] == 0) first_known[index] = shifts;
      end
      if (shifts < LENGTHS[32 * index +: 32]) begin
        if (first_known[index] == shifts) begin
          $sformat(line, "chain %0d: scan_out known after %0d shifts, %0d flops expected", index, shifts,
                   LENGTHS[32 * index +: 32]);
          fail(line);
          errors[index] = errors[index] + 1;
        end
      end else begin
        expected = sent[index][shifts - LENGTHS[32 * index +: 32] + 1] ^ INVERTED[index];
        compared[index] = compared[index] + 1;
        if (scan_out[index] !== expected) begin
          errors[index] = errors[index] + 1;
          if (errors[index] <= 2) begin
            $sformat(line, "chain %0d: after %0d shifts scan_out is %b, expected %b", index, shifts,
                     scan_out[index], expected);
            fail(line);
          end
        end
      end
    end
  endtask

  task drive_chain;
    input integer index;
    input integer shift;
    begin
      sent[index][shift] = $random(seed);
      scan_in[index] = sent[index][shift];
    end
  endtask

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      first_known[chain] = 0;
      errors[chain] = 0;
      compared[chain] = 0;
      drive_chain(chain, 1);
    end
  end

  always @(posedge core_clk) core_shifts = core_shifts + 1;
  always @(posedge fabric_clk) fabric_shifts = fabric_shifts + 1;

  integer core_index;
  integer fabric_index;

  always @(posedge core_clk) begin
    #(DRIVE_DELAY);
    for (core_index = 0; core_index < CHAINS; core_index = core_index + 1) begin
      if (!FABRIC[core_index] && core_shifts <= CYCLES) begin
        check_chain(core_index, core_shifts);
        if (core_shifts < CYCLES) drive_chain(core_index, core_shifts + 1);
      end
    end
  end

  always @(posedge fabric_clk) begin
    #(DRIVE_DELAY);
    for (fabric_index = 0; fabric_index < CHAINS; fabric_index = fabric_index + 1) begin
      if (FABRIC[fabric_index] && fabric_shifts <= CYCLES) begin
        check_chain(fabric_index, fabric_shifts);
        if (fabric_shifts < CYCLES) drive_chain(fabric_index, fabric_shifts + 1);
      end
    end
  end

  initial begin
    wait (core_shifts > CYCLES && fabric_shifts > CYCLES);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("SCAN chain %0d: %0s, %0d flops expected, first known after %0d shifts, %0d bits compared, %0d errors",
               chain, FABRIC[chain] ? "fabric_clk" : "core_clk", LENGTHS[32 * chain +: 32], first_known[chain],
               compared[chain], errors[chain]);
      if (first_known[chain] != LENGTHS[32 * chain +: 32] && errors[chain] == 0) begin
        $sformat(line, "chain %0d: first known bit after %0d shifts, %0d expected", chain, first_known[chain],
                 LENGTHS[32 * chain +: 32]);
        fail(line);
      end
      if (compared[chain] < MARGIN) begin
        $sformat(line, "chain %0d: only %0d bits compared", chain, compared[chain]);
        fail(line);
      end
    end
    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAILED with %0d failures", failures);
    $finish;
  end

endmodule
