module pimc_branch #(
  parameter int TAPS = 3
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

endmodule
