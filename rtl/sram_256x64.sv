module sram_256x64 (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic access;
  logic sram_clk;

  assign access = read | write;

  // macro clock runs only in its access cycles
  clk_gate u_gate (
    .clk         (clk),
    .enable      (access),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (sram_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (sram_clk),
    .ce_in   (access),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
