  // random numbers, independent of the simulator's own seed
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic logic [127:0] rand128();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  // verdict
  task automatic fail(input string why);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s [t=%0.3f ns, core edge %0d, fabric edge %0d, test %s]",
               why, $realtime, core_edge, fab_edge, test_name);
      $finish;
    end
  endtask

  // a mismatch that is counted, so that several can be shown before the run stops
  task automatic mismatch(input string why);
    error_count++;
    if (error_count >= max_errors) begin
      fail(why);
    end else begin
      $display("mismatch: %s [t=%0.3f ns, core edge %0d]", why, $realtime, core_edge);
    end
  endtask

  task automatic finish_pass();
    if (failed) begin
      return;
    end
    if (error_count > 0) begin
      fail($sformatf("%0d mismatches", error_count));
      return;
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // sample arithmetic
  function automatic logic signed [15:0] sat16(input longint value);
    if (value > 32767) begin
      return 16'sh7FFF;
    end
    if (value < -32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic longint round_shift(input longint value, input int shift);
    if (shift == 0) begin
      return value;
    end
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint part_i(input logic [127:0] word, input int k);
    logic signed [15:0] part;
    part = word[32 * k + 16 +: 16];
    return longint'(part);
  endfunction

  function automatic longint part_q(input logic [127:0] word, input int k);
    logic signed [15:0] part;
    part = word[32 * k +: 16];
    return longint'(part);
  endfunction

  function automatic logic [127:0] basis_word(input logic [127:0] tx, input int shift);
    logic [127:0] word;
    longint pi;
    longint pq;
    longint ui;
    longint uq;
    int b;
    int c;
    for (int k = 0; k < 4; k++) begin
      b = (k + 1) % 4;
      c = (k + 2) % 4;
      pi = sat16(round_shift(part_i(tx, k) * part_i(tx, b) - part_q(tx, k) * part_q(tx, b), 15));
      pq = sat16(round_shift(part_i(tx, k) * part_q(tx, b) + part_q(tx, k) * part_i(tx, b), 15));
      // product with the conjugate of stream k+2
      ui = sat16(round_shift(pi * part_i(tx, c) + pq * part_q(tx, c), shift));
      uq = sat16(round_shift(pq * part_i(tx, c) - pi * part_q(tx, c), shift));
      word[32 * k + 16 +: 16] = ui[15:0];
      word[32 * k +: 16] = uq[15:0];
    end
    return word;
  endfunction

  function automatic logic [31:0] clean_of(input logic [31:0] rx, input logic [31:0] est);
    logic signed [15:0] ri;
    logic signed [15:0] rq;
    logic signed [15:0] ei;
    logic signed [15:0] eq;
    logic signed [15:0] ci;
    logic signed [15:0] cq;
    ri = rx[31:16];
    rq = rx[15:0];
    ei = est[31:16];
    eq = est[15:0];
    ci = sat16(longint'(ri) - longint'(ei));
    cq = sat16(longint'(rq) - longint'(eq));
    return {ci, cq};
  endfunction

  function automatic string iq(input logic [31:0] value);
    logic signed [15:0] vi;
    logic signed [15:0] vq;
    vi = value[31:16];
    vq = value[15:0];
    return $sformatf("(%0d,%0d)", vi, vq);
  endfunction
