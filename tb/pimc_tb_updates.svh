  // single updates on a known R
  typedef struct {
    int delta;
    int next_delta;
    int mu;
    int error_i;
    int error_q;
    int second_error_i;
    int second_error_q;
  } known_setting_t;

  localparam int KNOWN_DELAY = 4;
  localparam int KNOWN_SHIFT = 9;
  localparam real KNOWN_MARGIN_NS = 0.1;

  int     known_trials = 0;
  int     known_timed = 0;

  function automatic longint sat_width(input longint value, input int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    return value > high ? high : (value < -high - 1 ? -high - 1 : value);
  endfunction

  function automatic int bit_length(input longint value);
    int length;
    length = 0;
    while (value > 0) begin
      length++;
      value = value >>> 1;
    end
    return length;
  endfunction

  // with the newest tap zero the Givens update leaves every r_kk at its floor and every r_kj at zero,
  // so the increment of tap 1 follows from the formats of the substitution alone
  function automatic void known_increment(input int delta, input int mu, input longint error_i, input longint error_q,
                                          input logic [127:0] word, output longint step_i [4],
                                          output longint step_q [4]);
    int length;
    int shift;
    longint mantissa;
    longint z_i [4];
    longint z_q [4];
    longint power;
    longint s_i;
    longint s_q;
    longint n_i;
    longint n_q;
    length = bit_length(delta);
    mantissa = ((longint'(1) <<< 30) / delta) >>> (15 - length);

    // forward substitution
    power = 0;
    for (int k = 0; k < 4; k++) begin
      n_i = sat_width(((part_i(word, k) >>> 6) <<< 11) >>> length, 18);
      n_q = sat_width((((-part_q(word, k)) >>> 6) <<< 11) >>> length, 18);
      z_i[k] = sat_width((n_i * mantissa) >>> 15, 18);
      z_q[k] = sat_width((n_q * mantissa) >>> 15, 18);
      power += z_i[k] * z_i[k] + z_q[k] * z_q[k];
    end

    // step, then back substitution
    shift = 4 + mu + ((bit_length(power) > 15 + mu) ? bit_length(power) - 15 - mu : 0);
    for (int k = 0; k < 4; k++) begin
      s_i = sat_width(round_shift(error_i * z_i[k] - error_q * z_q[k], shift), 18);
      s_q = sat_width(round_shift(error_i * z_q[k] + error_q * z_i[k], shift), 18);
      n_i = sat_width(round_shift(s_i <<< 6, length), 18);
      n_q = sat_width(round_shift(s_q <<< 6, length), 18);
      step_i[k] = sat_width(round_shift(n_i * mantissa, 15), 18);
      step_q[k] = sat_width(round_shift(n_q * mantissa, 15), 18);
    end
  endfunction

  function automatic logic [127:0] stream_words(input int values [8]);
    logic [127:0] word;
    for (int k = 0; k < 4; k++) begin
      word[32 * k + 16 +: 16] = 16'(values[2 * k]);
      word[32 * k +: 16] = 16'(values[2 * k + 1]);
    end
    return word;
  endfunction

  // core edge at which a branch register write takes its value, by the access-latency rule
  function automatic longint write_edge_of(input longint fabric_edge_number, output real margin);
    real lead;
    longint first;
    lead = access_phase(fabric_edge_number);
    first = longint'($floor((fabric_edge_time(fabric_edge_number) + lead - core_start) / core_period + 0.5));
    margin = lead > core_period / 2.0 ? lead - core_period / 2.0 : core_period / 2.0 - lead;
    return first + (lead <= core_period / 2.0 ? 9 : 8);
  endfunction

  // address phase of a write that takes its value at the target edge, or -1
  function automatic longint address_edge_for(input longint target_edge, output real margin);
    longint centre;
    longint best;
    real this_margin;
    centre = longint'($floor((core_edge_time(target_edge) - 9.0 * core_period - fabric_start) / fabric_period));
    best = -1;
    margin = -1.0;
    for (longint edge_number = centre - 3; edge_number <= centre + 3; edge_number++) begin
      if (write_edge_of(edge_number, this_margin) == target_edge && this_margin > margin) begin
        best = edge_number;
        margin = this_margin;
      end
    end
    return best;
  endfunction

  task automatic inject_words(input longint at, input logic [127:0] tx_word, input logic [127:0] rx_word);
    inject_t item;
    item.at = at;
    item.txv = 1'b1;
    item.rxv = 1'b1;
    item.txd = tx_word;
    item.rxd = rx_word;
    if (inject_q.size() > 0 && inject_q[inject_q.size() - 1].at >= at) begin
      fail("bench: injections out of order");
    end
    inject_q.push_back(item);
  endtask

  // every TX word after the clear is zero but those that become tap 1 of the snapshots in frames 7
  // and 15, so R stays DELTA * I
  task automatic known_trial(input string what, input int gap, input int alignment, input logic [127:0] tx_word,
                             input logic [127:0] second_word, input known_setting_t settings [4],
                             input int timed_branch);
    longint base;
    longint address_edge;
    longint snapshot_edge;
    real margin;
    int frames;
    int updates;
    int tag;
    ahb_res_t result;
    logic [127:0] rx_word;
    logic [127:0] words [2];
    logic [127:0] word;
    longint step_i [4][2][4];
    longint step_q [4][2][4];
    longint sum;
    logic [31:0] data;
    logic [31:0] expected;

    pause_stream();
    for (int b = 0; b < 4; b++) begin
      write_ok(branch_addr(b, BRANCH_DELAY), 32'(KNOWN_DELAY));
      write_ok(branch_addr(b, BRANCH_ADAPT), 32'((settings[b].mu << 8) | 6));
      write_ok(branch_addr(b, BRANCH_DELTA), 32'(settings[b].delta));
      write_ok(branch_addr(b, BRANCH_CTRL), 32'd3);
    end

    words[0] = tx_word;
    words[1] = second_word;
    updates = second_word !== '0 ? 2 : 1;
    frames = 8 * updates + 1 + (292 + gap - 1) / gap + 3;
    @(negedge core_clk);
    base = core_edge + 20;
    if (alignment >= 0) begin
      base += ((alignment - base) % 4 + 4) % 4;
    end
    address_edge = -1;
    if (timed_branch >= 0) begin
      for (int step = 0; step < 12 && address_edge < 0; step++) begin
        address_edge = address_edge_for(base + 9 * gap + 5, margin);
        if (address_edge < 0 || margin < KNOWN_MARGIN_NS || address_edge <= fabric_edge_now() + 2) begin
          address_edge = -1;
          base += 4;
        end
      end
      if (address_edge < 0) begin
        fail($sformatf("bench: %s: no address phase lands the DELTA write in phase 4 of frame 9", what));
      end
    end
    // a gap of 15 or more lets each frame's read find the word of the frame before it
    for (int j = 0; j < frames; j++) begin
      rx_word = rand128();
      word = '0;
      for (int u = 0; u < 2; u++) begin
        if (j == 8 * u + 9) begin
          for (int b = 0; b < 4; b++) begin
            rx_word[32 * b + 16 +: 16] = 16'(u == 0 ? settings[b].error_i : settings[b].second_error_i);
            rx_word[32 * b +: 16] = 16'(u == 0 ? settings[b].error_q : settings[b].second_error_q);
          end
        end
        if (j == 8 * u + 7 + (gap < 15 ? 2 : 3) - KNOWN_DELAY - 1) begin
          word = words[u];
        end
      end
      inject_words(base + gap * j, word, rx_word);
    end

    // snapshot taps from the bench's history, read in phase 0 of frames 7 and 15
    for (int u = 0; u < updates; u++) begin
      snapshot_edge = base + (8 * u + 7) * gap + 3;
      while (core_edge < snapshot_edge) begin
        @(negedge core_clk);
      end
      for (int b = 0; b < 4; b++) begin
        if (ref_taps[b][0] !== '0 || ref_taps[b][1] !== basis_word(words[u], KNOWN_SHIFT)) begin
          fail($sformatf("bench: %s: snapshot %0d of branch %0d holds %032h and %032h, not zero and the planned word",
                         what, u, b, ref_taps[b][0], ref_taps[b][1]));
        end
        known_increment(settings[b].delta, settings[b].mu, u == 0 ? settings[b].error_i : settings[b].second_error_i,
                        u == 0 ? settings[b].error_q : settings[b].second_error_q, ref_taps[b][1], step_i[b][u],
                        step_q[b][u]);
      end
    end

    // next DELTA, sampled by the second update, the timed branch's taking its value in phase 4 of
    // frame 9 after the first update has sampled DELTA in phase 2
    if (timed_branch >= 0) begin
      fabric_wait_edge(address_edge - 1);
      if (ahb_q.size() > 0 || addr_held || data_on) begin
        fail($sformatf("bench: %s: bus busy before the timed DELTA write", what));
      end
      ahb_issue(word_cmd(1'b1, branch_addr(timed_branch, BRANCH_DELTA), 32'(settings[timed_branch].next_delta)), tag);
      ahb_wait(tag, result);
      if (result.error || result.abandoned || result.accept_edge != address_edge) begin
        fail($sformatf("bench: %s: timed DELTA write answered %s, address phase at fabric edge %0d, planned %0d",
                       what, answer_name(result), result.accept_edge, address_edge));
      end
      $display("%s: DELTA of branch %0d written at fabric edge %0d, %0.0f ps from the latency rule's boundary, to take its value at core edge %0d",
               what, timed_branch, address_edge, margin * 1000.0, base + 9 * gap + 5);
      known_timed++;
    end
    for (int b = 0; b < 4; b++) begin
      if (b != timed_branch && settings[b].next_delta > 0) begin
        write_ok(branch_addr(b, BRANCH_DELTA), 32'(settings[b].next_delta));
      end
    end

    while (inject_q.size() > 0) begin
      @(negedge core_clk);
    end
    drain();

    // tap 0 and the unused taps stay zero
    for (int b = 0; b < 4; b++) begin
      for (int m = 0; m < 4; m++) begin
        for (int k = 0; k < 4; k++) begin
          for (int q = 0; q < 2; q++) begin
            read_ok(weight_addr(b, m, k, q[0]), data);
            expected = '0;
            if (m == 1 && m < taps_m) begin
              sum = 0;
              for (int u = 0; u < updates; u++) begin
                sum = sat_width(sum + (q ? step_q[b][u][k] : step_i[b][u][k]), 18);
              end
              expected = 32'(sum);
            end
            if (data !== expected) begin
              mismatch($sformatf("%s: branch %0d (DELTA %0d, MU_SHIFT %0d) W_%0d,%0d %s reads %0d, expected %0d (%0d of its updates on R = DELTA * I)",
                                 what, b, settings[b].delta, settings[b].mu, k, m, q ? "Q" : "I", $signed(data),
                                 $signed(expected), updates));
            end
          end
        end
      end
    end
    known_trials++;
  endtask

  task automatic test_known_updates();
    known_setting_t settings [4];
    int tx_values [8];
    int second_values [8];

    pause_stream();
    write_ok(SPINE_BASIS_CTRL, 32'(KNOWN_SHIFT));

    // 14-bit DELTA, where the mantissa keeps all but the last bit of the reciprocal
    tx_values = '{-12963, -6540, -12251, -7612, -11716, 713, -15047, 1450};
    settings[0] = '{delta: 9505, next_delta: 0, mu: 2, error_i: 29499, error_q: -25278, default: 0};
    settings[1] = '{delta: 12505, next_delta: 0, mu: 3, error_i: -13319, error_q: -29249, default: 0};
    settings[2] = '{delta: 12633, next_delta: 0, mu: 0, error_i: -1683, error_q: -27176, default: 0};
    settings[3] = '{delta: 13325, next_delta: 0, mu: 1, error_i: 20542, error_q: -29223, default: 0};
    known_trial("large DELTA", 9, -1, stream_words(tx_values), '0, settings, -1);

    // MU_SHIFT 0 with a large error saturates six step components of branch 0
    tx_values = '{-4987, -558, 4326, -4838, 5395, 5373, 6782, -80};
    settings[0] = '{delta: 5798, next_delta: 0, mu: 0, error_i: 29975, error_q: 32091, default: 0};
    settings[1] = '{delta: 221, next_delta: 0, mu: 2, error_i: 28854, error_q: -23804, default: 0};
    settings[2] = '{delta: 340, next_delta: 0, mu: 1, error_i: 31451, error_q: -23385, default: 0};
    settings[3] = '{delta: 2872, next_delta: 0, mu: 5, error_i: 28889, error_q: 17404, default: 0};
    known_trial("saturating step", 9, -1, stream_words(tx_values), '0, settings, -1);

    // frames 11 cycles apart put row 1 of the second update two cycles ahead of row 3 of the first,
    // both updates move the weights, and no DELTA has the bit length of the trial before
    tx_values = '{6342, 3258, 2805, 4640, 7247, -5778, -5950, 4774};
    second_values = '{8639, 8118, -5900, -8916, 2633, -2059, -7354, -9029};
    settings[0] = '{delta: 8841, mu: 1, error_i: 9022, error_q: -4038, second_error_i: -313, second_error_q: 12855,
                    default: 0};
    settings[1] = '{delta: 12122, mu: 2, error_i: 10837, error_q: -29017, second_error_i: 24506, second_error_q: 4627,
                    default: 0};
    settings[2] = '{delta: 1050, mu: 1, error_i: -27664, error_q: -17535, second_error_i: 27643,
                    second_error_q: -14145, default: 0};
    settings[3] = '{delta: 9840, mu: 1, error_i: 20994, error_q: 404, second_error_i: -8617, second_error_q: -1130,
                    default: 0};
    known_trial("frames 11 apart", 11, -1, stream_words(tx_values), stream_words(second_values), settings, -1);

    // frames 17 cycles apart put row 0 of the second update one cycle behind row 3 of the first, and
    // the four stream alignments give every wait of the first update for its row 0 entry slot
    tx_values = '{10000, 7021, -5316, 1969, 5076, 9205, 3384, -8620};
    settings[0] = '{delta: 61, next_delta: 172, mu: 3, error_i: 15967, error_q: -25482, default: 0};
    settings[1] = '{delta: 18, next_delta: 19, mu: 3, error_i: -11569, error_q: 23811, default: 0};
    settings[2] = '{delta: 2007, next_delta: 4807, mu: 1, error_i: 4289, error_q: 24111, default: 0};
    settings[3] = '{delta: 725, next_delta: 16383, mu: 2, error_i: -9147, error_q: 26868, default: 0};
    for (int alignment = 0; alignment < 4; alignment++) begin
      known_trial($sformatf("frames 17 apart, alignment %0d", alignment), 17, alignment, stream_words(tx_values), '0,
                  settings, 0);
    end
    $display("known updates: %0d trials, %0d with a timed DELTA write", known_trials, known_timed);
  endtask
