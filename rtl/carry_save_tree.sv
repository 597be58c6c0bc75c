module carry_save_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 33
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // every group of three rows becomes a sum and a carry row, modulo 2^WIDTH
  localparam int GROUPS = ROWS / 3;
  localparam int NEXT = ROWS - GROUPS;

  if (ROWS == 2) begin : g_last
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : g_level
    logic [WIDTH-1:0] next_rows [NEXT];

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign next_rows[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
      assign next_rows[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
    end

    for (genvar r = 3 * GROUPS; r < ROWS; r++) begin : g_pass
      assign next_rows[r-GROUPS] = rows[r];
    end

    carry_save_tree #(
      .ROWS  (NEXT),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (next_rows),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
