module r_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         length_write,
  input  logic [1:0]   length_slot,
  input  logic [1:0]   length_row,
  input  logic [3:0]   length_value,
  input  logic         mantissa_write,
  input  logic [1:0]   mantissa_slot,
  input  logic [1:0]   mantissa_row,
  input  logic [16:0]  mantissa_value,
  input  logic         cross_write,
  input  logic [1:0]   cross_slot,
  input  logic [2:0]   cross_index,
  input  logic [31:0]  cross_value,
  input  logic         read_enable,
  input  logic [1:0]   forward_slot,
  output logic [15:0]  forward_length,
  output logic [67:0]  forward_mantissa,
  output logic [191:0] forward_cross,
  input  logic [1:0]   back_slot,
  output logic [15:0]  back_length,
  output logic [67:0]  back_mantissa,
  output logic [191:0] back_cross
);

  logic bank_clk;
  logic read_clk;
  logic [15:0] length [0:3];
  logic [67:0] mantissa [0:3];
  logic [191:0] upper [0:3];

  clk_gate u_gate (
    .clk         (clk),
    .enable      (length_write | mantissa_write | cross_write),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (bank_clk)
  );

  // one bank per update slot, rows written as the Givens engine completes them
  // fields are written at constant offsets, because a variable part-select write
  // becomes a negative-offset shift in the Yosys netlist that Verilator misreads
  always_ff @(posedge bank_clk) begin
    for (int row = 0; row < 4; row++) begin
      if (length_write && length_row == 2'(row)) begin
        length[length_slot][4 * row +: 4] <= length_value;
      end
      if (mantissa_write && mantissa_row == 2'(row)) begin
        mantissa[mantissa_slot][17 * row +: 17] <= mantissa_value;
      end
    end
    for (int index = 0; index < 6; index++) begin
      if (cross_write && cross_index == 3'(index)) begin
        upper[cross_slot][32 * index +: 32] <= cross_value;
      end
    end
  end

  // read ports registered, so the slot select stays off the datapath
  clk_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    forward_length <= length[forward_slot];
    forward_mantissa <= mantissa[forward_slot];
    forward_cross <= upper[forward_slot];
    back_length <= length[back_slot];
    back_mantissa <= mantissa[back_slot];
    back_cross <= upper[back_slot];
  end

endmodule
