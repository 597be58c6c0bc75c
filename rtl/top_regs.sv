module top_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        sel,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        tx_overrun,
  input  logic        rx_overrun,
  input  logic        align_error,
  output logic [4:0]  basis_shift
);

  localparam logic [31:0] ID = 32'h5049_4D43;

  // must equal the TAPS default of pimc_branch, which has no port to report it
  localparam int TAPS = 2;

  localparam logic [5:0] ID_WORD = 6'd0;
  localparam logic [5:0] CONFIG_WORD = 6'd1;
  localparam logic [5:0] BASIS_CTRL_WORD = 6'd2;
  localparam logic [5:0] STATUS_WORD = 6'd3;

  logic       basis_ctrl_write;
  logic       status_write;
  logic [2:0] status;
  logic [2:0] status_set;
  logic [2:0] status_clear;
  logic       read_issued;
  logic       read_returned;
  logic [5:0] read_addr;
  logic [31:0] read_word;
  logic       rdata_clk;

  assign basis_ctrl_write = sel & write & (addr == BASIS_CTRL_WORD);
  assign status_write = sel & write & (addr == STATUS_WORD);

  // basis control
  always_ff @(posedge clk) begin
    if (reset) begin
      basis_shift <= 5'd15;
    end else if (basis_ctrl_write) begin
      basis_shift <= wdata[4:0];
    end
  end

  // status flags, an event in the cycle of a clear keeps its flag set
  assign status_set = {align_error, rx_overrun, tx_overrun};
  assign status_clear = status_write ? wdata[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (reset) begin
      status <= 3'b000;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // read, word returned two cycles after sel
  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      read_issued <= sel & ~write;
      read_returned <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= addr;
  end

  always_comb begin
    case (read_addr)
      ID_WORD:         read_word = ID;
      CONFIG_WORD:     read_word = 32'(TAPS);
      BASIS_CTRL_WORD: read_word = {27'd0, basis_shift};
      STATUS_WORD:     read_word = {29'd0, status};
      default:         read_word = 32'd0;
    endcase
  end

  // the word is loaded for a read and cleared in the cycle after it
  clk_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_issued | read_returned),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (read_issued) begin
      rdata <= read_word;
    end else begin
      rdata <= 32'd0;
    end
  end

endmodule
