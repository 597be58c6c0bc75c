module tb_fir_products;

  logic         clk = 1'b0;
  logic         rst;
  logic [255:0] taps;
  logic [287:0] weights;
  logic [31:0]  est;
  logic [15:0]  sent_i [4];
  logic [15:0]  sent_q [4];
  logic [17:0]  sent_wi [4];
  logic [17:0]  sent_wq [4];
  logic [17:0]  weight_list [12];
  logic [15:0]  corner_u [5];
  logic [17:0]  corner_w [5];
  int           sent;
  int           errors;
  int           checked;

  always #5 clk = ~clk;

  // TAPS = 2 gives one unit; idle, its operand registers follow tap 0 term 0 every cycle
  fir_engine #(
    .TAPS (2)
  ) dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (1'b0),
    .start    (1'b0),
    .est_load (1'b0),
    .taps     (taps),
    .weights  (weights),
    .est      (est)
  );

  function automatic logic [34:0] expect_product(input logic [15:0] u, input logic [17:0] w);
    return 35'($signed(u) * $signed(w));
  endfunction

  task automatic check(input int slot);
    logic [34:0] want_re;
    logic [34:0] want_im;
    logic [34:0] got_re;
    logic [34:0] got_im;
    want_re = expect_product(sent_i[slot], sent_wi[slot]) - expect_product(sent_q[slot], sent_wq[slot]);
    want_im = expect_product(sent_i[slot], sent_wq[slot]) + expect_product(sent_q[slot], sent_wi[slot]);
    got_re = dut.g_unit[0].re_sum + dut.g_unit[0].re_carry;
    got_im = dut.g_unit[0].im_sum + dut.g_unit[0].im_carry;
    if (got_re !== want_re || got_im !== want_im) begin
      if (errors < 10) begin
        $display("MISS u %h %h w %h %h got %h %h want %h %h", sent_i[slot], sent_q[slot],
                 sent_wi[slot], sent_wq[slot], got_re, got_im, want_re, want_im);
      end
      errors++;
    end
    checked++;
  endtask

  initial begin
    weight_list = '{18'h20000, 18'h1ffff, 18'h3ffff, 18'h00001, 18'h00000, 18'h2aaaa,
                    18'h15555, 18'h20001, 18'h3fffe, 18'h0b3c5, 18'h3210f, 18'h1c0de};
    errors = 0;
    checked = 0;
    rst = 1'b1;
    taps = '0;
    weights = '0;
    @(negedge clk);
    rst = 1'b0;
    for (int w = 0; w < 12; w++) begin
      for (int u = 0; u < 65536 + 3; u++) begin
        // the pair sent three cycles earlier is in the product registers now
        if (u >= 3) begin
          check((u - 3) % 4);
        end
        sent_i[u % 4] = 16'(u);
        sent_q[u % 4] = 16'(u * 40503 + w);
        sent_wi[u % 4] = weight_list[w];
        sent_wq[u % 4] = weight_list[(w + u) % 12];
        taps[31:0] = {sent_i[u % 4], sent_q[u % 4]};
        weights[35:0] = {sent_wi[u % 4], sent_wq[u % 4]};
        @(negedge clk);
      end
    end
    // every combination of extreme factors and weights
    corner_u = '{16'h8000, 16'h7fff, 16'hffff, 16'h0000, 16'h0001};
    corner_w = '{18'h20000, 18'h1ffff, 18'h3ffff, 18'h00000, 18'h00001};
    sent = 0;
    for (int combination = 0; combination < 625 + 3; combination++) begin
      if (combination >= 3) begin
        check((combination - 3) % 4);
      end
      sent_i[combination % 4] = corner_u[combination % 5];
      sent_q[combination % 4] = corner_u[(combination / 5) % 5];
      sent_wi[combination % 4] = corner_w[(combination / 25) % 5];
      sent_wq[combination % 4] = corner_w[(combination / 125) % 5];
      taps[31:0] = {sent_i[combination % 4], sent_q[combination % 4]};
      weights[35:0] = {sent_wi[combination % 4], sent_wq[combination % 4]};
      @(negedge clk);
    end
    $display("CHECKED %0d operand pairs, %0d errors", checked, errors);
    if (errors != 0 || checked != 12 * 65536 + 625) begin
      $fatal(1, "product check failed");
    end
    $display("DONE");
    $finish;
  end

endmodule
