  // core reset tracking: edges counted at core_clk rising edges
  int     core_low_count = 0;
  int     core_rel_count = 0;
  bit     core_reset_acted = 1'b0;
  int     core_reset_count = 0;

  // register view kept by the bench, updated when a write completes
  int     taps_m = 0;
  int     reg_shift = 15;
  bit     reg_adapt_en [4];
  int     reg_delay [4];
  int     reg_l [4];
  int     reg_mu [4];
  int     reg_delta [4];
  bit     updates_known [4];
  int     updates_value [4];

  // acceptance and status flags
  bit     tx_seen = 1'b0;
  bit     rx_seen = 1'b0;
  longint last_tx_edge = 0;
  longint last_rx_edge = 0;
  logic [2:0] status_model = 3'b000;
  longint flag_edge [3];
  int     rx_frames = 0;
  longint rx_total = 0;
  longint tx_total = 0;

  // expected clean samples
  typedef struct {
    longint due;
    longint accepted;
    logic [127:0] data;
    logic [127:0] rx;
    logic [3:0] check;
    int index;
    int frame;
  } expect_t;

  expect_t expect_q[$];

  // history, regressor and FIR of each branch with known weights
  logic [127:0] ref_hist [0:255];
  bit     ref_hist_unsure [0:255];
  longint ref_hist_edge [0:255];
  int     ref_wptr = 0;
  int     ref_fill = 0;

  typedef struct {
    longint due;
    logic [127:0] word;
    bit unsure;
    longint accepted;
  } hist_write_t;

  hist_write_t ref_writes[$];
  bit     ref_read_pending = 1'b0;
  longint ref_read_edge = 0;
  logic [127:0] ref_taps [4][4];
  bit     ref_taps_unsure [4][4];
  logic [31:0] ref_est [4][$];
  bit     ref_est_unsure [4][$];

  // how much the reference really compared
  longint ref_checked = 0;
  longint ref_checked_nonzero = 0;
  longint gated_reads = 0;

  // writes in flight whose landing cycle the reference cannot know
  int     shift_writes = 0;
  int     delay_writes [4];
  int     clear_writes [4];
  logic signed [17:0] ref_wi [4][4][4];
  logic signed [17:0] ref_wq [4][4][4];
  bit     ref_known [4];
  int     ref_skip [4];

  // stimulus
  typedef struct {
    longint at;
    bit txv;
    bit rxv;
    logic [127:0] txd;
    logic [127:0] rxd;
  } inject_t;

  inject_t inject_q[$];
  bit     stream_on = 1'b0;
  bit     stream_from_case = 1'b0;
  longint stream_next = 0;
  int     stream_gap = 9;
  int     drive_index = -1;
  int     hammer_valid = 0;

  // traffic made by the bench, with a PIM-like component in rx
  logic [127:0] gen_basis [0:511];
  int     gen_count = 0;
  int     tx_amplitude = 12000;

  // model cases
  localparam int CASE_MAX = 32768;
  logic [127:0] case_tx [0:CASE_MAX-1];
  logic [127:0] case_rx [0:CASE_MAX-1];
  logic [127:0] case_clean [0:CASE_MAX-1];
  logic [31:0] case_length [0:0];
  logic [43:0] case_config [0:511];
  logic [59:0] case_events [0:511];
  int     case_len = 0;
  int     case_used = 0;
  int     case_pos = 0;
  longint case_edge0 = 0;
  int     case_checked = 0;
  int     config_count = 0;
  int     event_count = 0;

  // measurements
  longint latency_min = 1000;
  longint latency_max = -1;
  longint interval_min = 1000;
  longint interval_max = -1;
  longint last_clean_edge = -1;
  int     last_clean_index = -1;
  int     stretch_start = 0;
  real    power_rx = 0.0;
  real    power_clean = 0.0;
  real    power_model = 0.0;

  function automatic void reset_register_view();
    reg_shift = 15;
    for (int b = 0; b < 4; b++) begin
      reg_adapt_en[b] = 1'b0;
      reg_delay[b] = 4;
      reg_l[b] = 6;
      reg_mu[b] = 4;
      reg_delta[b] = 64;
      updates_known[b] = 1'b1;
      updates_value[b] = 0;
    end
  endfunction

  function automatic void clear_weights(input int b);
    for (int m = 0; m < 4; m++) begin
      for (int k = 0; k < 4; k++) begin
        ref_wi[b][m][k] = '0;
        ref_wq[b][m][k] = '0;
      end
    end
  endfunction

  // bench state is set here, because a random start also fills the bench's own variables
  initial begin
    for (int a = 0; a < 256; a++) begin
      ref_hist_unsure[a] = 1'b0;
      ref_hist_edge[a] = -1000;
    end
    for (int b = 0; b < 4; b++) begin
      delay_writes[b] = 0;
      clear_writes[b] = 0;
    end
    core_reset_state();
  end

  // state after a core reset has acted
  function automatic void core_reset_state();
    expect_q.delete();
    status_model = 3'b000;
    tx_seen = 1'b0;
    rx_seen = 1'b0;
    rx_frames = 0;
    ref_wptr = 0;
    ref_fill = 0;
    ref_writes.delete();
    ref_read_pending = 1'b0;
    for (int b = 0; b < 4; b++) begin
      for (int m = 0; m < 4; m++) begin
        ref_taps[b][m] = '0;
        ref_taps_unsure[b][m] = 1'b0;
      end
      ref_est[b].delete();
      ref_est[b].push_back(32'd0);
      ref_est[b].push_back(32'd0);
      ref_est_unsure[b].delete();
      ref_est_unsure[b].push_back(1'b0);
      ref_est_unsure[b].push_back(1'b0);
      clear_weights(b);
      ref_known[b] = 1'b1;
      ref_skip[b] = 0;
    end
    reset_register_view();
    last_clean_edge = -1;
  endfunction

  function automatic logic [31:0] ref_fir(input int b);
    longint sum_i;
    longint sum_q;
    longint wi;
    longint wq;
    longint ui;
    longint uq;
    logic signed [15:0] ei;
    logic signed [15:0] eq;
    sum_i = 0;
    sum_q = 0;
    for (int m = 0; m < taps_m; m++) begin
      for (int k = 0; k < 4; k++) begin
        wi = longint'(ref_wi[b][m][k]);
        wq = longint'(ref_wq[b][m][k]);
        ui = part_i(ref_taps[b][m], k);
        uq = part_q(ref_taps[b][m], k);
        sum_i += wi * ui - wq * uq;
        sum_q += wi * uq + wq * ui;
      end
    end
    ei = sat16(round_shift(sum_i, 14));
    eq = sat16(round_shift(sum_q, 14));
    return {ei, eq};
  endfunction

  // phase 0 read of every branch, regressor shift and the FIR job
  function automatic void ref_frame_read();
    logic [127:0] word;
    bit unsure;
    bit zero;
    int address;
    bit est_unsure;
    for (int b = 0; b < 4; b++) begin
      address = (ref_wptr + 3 - reg_delay[b]) & 255;
      zero = reg_delay[b] - 3 > ref_fill;
      if (zero && ref_known[b] && ref_wi[b][0][0] != 0) begin
        gated_reads++;
      end
      word = zero ? 128'd0 : ref_hist[address];
      unsure = (delay_writes[b] > 0) || (!zero && ref_hist_unsure[address]);
      for (int m = 3; m > 0; m--) begin
        ref_taps[b][m] = ref_taps[b][m - 1];
        ref_taps_unsure[b][m] = ref_taps_unsure[b][m - 1];
      end
      ref_taps[b][0] = word;
      ref_taps_unsure[b][0] = unsure;
      // an unsure tap matters only where its weights are not zero
      est_unsure = clear_writes[b] > 0;
      for (int m = 0; m < taps_m; m++) begin
        for (int k = 0; k < 4; k++) begin
          if (ref_taps_unsure[b][m] && (ref_wi[b][m][k] != 0 || ref_wq[b][m][k] != 0)) begin
            est_unsure = 1'b1;
          end
        end
      end
      ref_est[b].push_back(ref_fir(b));
      ref_est_unsure[b].push_back(est_unsure);
    end
  endfunction

  // a basis shift write can reach samples already in the basis pipeline
  function automatic void shift_write_issued();
    shift_writes++;
    for (int i = 0; i < ref_writes.size(); i++) begin
      ref_writes[i].unsure = 1'b1;
    end
    for (int a = 0; a < 256; a++) begin
      if (ref_hist_edge[a] >= core_edge - 24) begin
        ref_hist_unsure[a] = 1'b1;
      end
    end
  endfunction

  task automatic accept_inputs();
    bit tx_ok;
    bit rx_ok;
    expect_t entry;
    logic [31:0] est;
    logic [31:0] predicted;
    bit est_unsure;
    tx_ok = tx_valid && (!tx_seen || core_edge - last_tx_edge >= 9);
    rx_ok = rx_valid && (!rx_seen || core_edge - last_rx_edge >= 9);
    if (tx_valid && !tx_ok) begin
      status_model[0] = 1'b1;
      flag_edge[0] = core_edge;
    end
    if (rx_valid && !rx_ok) begin
      status_model[1] = 1'b1;
      flag_edge[1] = core_edge;
    end
    if (tx_ok != rx_ok) begin
      status_model[2] = 1'b1;
      flag_edge[2] = core_edge;
    end
    if (tx_ok) begin
      tx_seen = 1'b1;
      last_tx_edge = core_edge;
      tx_total++;
      ref_writes.push_back('{due: core_edge + 16, word: basis_word(tx_data, reg_shift), unsure: shift_writes > 0,
                             accepted: core_edge});
    end
    if (rx_ok) begin
      rx_seen = 1'b1;
      last_rx_edge = core_edge;
      entry.due = core_edge + 5;
      entry.accepted = core_edge;
      entry.index = drive_index;
      entry.frame = rx_frames;
      entry.rx = rx_data;
      entry.check = 4'b0000;
      entry.data = '0;
      for (int b = 0; b < 4; b++) begin
        if (ref_est[b].size() == 0) begin
          fail("bench: estimate queue empty");
        end
        est = ref_est[b].pop_front();
        est_unsure = ref_est_unsure[b].pop_front();
        predicted = clean_of(rx_data[32 * b +: 32], est);
        if (ref_skip[b] > 0) begin
          ref_skip[b]--;
        end else if (ref_known[b] && taps_m > 0 && !est_unsure) begin
          entry.check[b] = 1'b1;
          entry.data[32 * b +: 32] = predicted;
          ref_checked++;
          if (est != 0) begin
            ref_checked_nonzero++;
          end
        end
      end
      if (drive_index >= 0) begin
        entry.check = 4'b1111;
        entry.data = case_clean[drive_index];
      end
      expect_q.push_back(entry);
      ref_read_pending = 1'b1;
      ref_read_edge = core_edge + 2;
      rx_frames++;
      rx_total++;
    end
  endtask

  // rising edge: reset tracking, history model and acceptance
  always @(posedge core_clk) begin
    bit read_now;
    core_edge++;
    if (!core_rst_n) begin
      core_low_count++;
      core_rel_count = 0;
      // synchronizer, two spine stages and the destination register
      if (core_low_count == 4) begin
        core_reset_acted = 1'b1;
        core_reset_count++;
        core_reset_state();
      end
    end else begin
      core_low_count = 0;
      core_rel_count++;
    end

    read_now = 1'b0;
    if (ref_read_pending && ref_read_edge == core_edge) begin
      ref_read_pending = 1'b0;
      read_now = 1'b1;
      ref_frame_read();
    end
    if (ref_writes.size() > 0 && ref_writes[0].due == core_edge) begin
      // a read keeps its cycle and the write moves one later
      if (read_now) begin
        ref_writes[0].due = core_edge + 1;
      end else begin
        ref_hist[ref_wptr] = ref_writes[0].word;
        ref_hist_unsure[ref_wptr] = ref_writes[0].unsure;
        ref_hist_edge[ref_wptr] = ref_writes[0].accepted;
        ref_wptr = (ref_wptr + 1) & 255;
        if (ref_fill < 511) begin
          ref_fill++;
        end
        void'(ref_writes.pop_front());
      end
    end

    if (core_reset_acted && core_low_count == 0 && core_rel_count >= 6) begin
      accept_inputs();
    end
  end

  task automatic check_clean();
    expect_t entry;
    longint latency;
    string source;
    if (expect_q.size() > 0 && expect_q[0].due < core_edge) begin
      fail("bench: expectation left behind");
    end
    if (expect_q.size() > 0 && expect_q[0].due == core_edge) begin
      entry = expect_q.pop_front();
      if (clean_valid !== 1'b1) begin
        mismatch($sformatf("clean_valid low at edge %0d, expected 6 cycles after rx_valid accepted at edge %0d (frame %0d, sample %0d)",
                           core_edge, entry.accepted, entry.frame, entry.index));
        return;
      end
      latency = core_edge - entry.accepted + 1;
      if (entry.index >= 0) begin
        source = "model case";
      end else begin
        source = "bench reference";
      end
      if (latency < latency_min) begin
        latency_min = latency;
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
      for (int b = 0; b < 4; b++) begin
        if (entry.check[b] && clean_data[32 * b +: 32] !== entry.data[32 * b +: 32]) begin
          mismatch($sformatf("clean_data branch %0d, frame %0d, sample %0d (rx accepted at edge %0d): expected %s got %s, rx %s, from the %s",
                             b, entry.frame, entry.index, entry.accepted, iq(entry.data[32 * b +: 32]),
                             iq(clean_data[32 * b +: 32]), iq(entry.rx[32 * b +: 32]), source));
        end
      end
      if (entry.index >= 0) begin
        case_checked++;
        if (last_clean_index >= 0 && entry.index == last_clean_index + 1 && entry.index >= 2) begin
          if (core_edge - last_clean_edge < interval_min) begin
            interval_min = core_edge - last_clean_edge;
          end
          if (core_edge - last_clean_edge > interval_max) begin
            interval_max = core_edge - last_clean_edge;
          end
        end
        if (entry.index >= stretch_start) begin
          for (int b = 0; b < 4; b++) begin
            power_rx += real'(part_i(entry.rx, b) ** 2 + part_q(entry.rx, b) ** 2);
            power_clean += real'(part_i(clean_data, b) ** 2 + part_q(clean_data, b) ** 2);
            power_model += real'(part_i(entry.data, b) ** 2 + part_q(entry.data, b) ** 2);
          end
        end
      end
      last_clean_edge = core_edge;
      last_clean_index = entry.index;
    end else if (clean_valid === 1'b1) begin
      mismatch($sformatf("clean_valid high at edge %0d with no rx_valid accepted 6 cycles earlier", core_edge));
    end
  endtask

  function automatic logic [127:0] gen_tx_word();
    logic [127:0] word;
    int value;
    for (int half = 0; half < 8; half++) begin
      if (rand32() % 32 == 0) begin
        value = (rand32() % 2 == 0) ? 32767 : -32768;
      end else begin
        value = rand_range(-tx_amplitude, tx_amplitude);
      end
      word[16 * half +: 16] = value[15:0];
    end
    return word;
  endfunction

  function automatic logic [127:0] gen_rx_word();
    logic [127:0] word;
    logic [127:0] near;
    logic [127:0] far;
    longint vi;
    longint vq;
    int d;
    for (int b = 0; b < 4; b++) begin
      d = reg_delay[b];
      near = (gen_count - 1 - d >= 0) ? gen_basis[(gen_count - 1 - d) & 511] : '0;
      far = (gen_count - 2 - d >= 0) ? gen_basis[(gen_count - 2 - d) & 511] : '0;
      vi = (part_i(near, b) >>> 1) - (part_q(near, b) >>> 2) + (part_i(far, (b + 1) % 4) >>> 2);
      vq = (part_q(near, b) >>> 1) + (part_i(near, b) >>> 2) + (part_q(far, (b + 1) % 4) >>> 2);
      vi += rand_range(-2048, 2048);
      vq += rand_range(-2048, 2048);
      word[32 * b + 16 +: 16] = sat16(vi);
      word[32 * b +: 16] = sat16(vq);
    end
    return word;
  endfunction

  // falling edge: check outputs, then drive the inputs of the next cycle
  always @(negedge core_clk) begin
    longint upcoming;
    inject_t item;
    if (core_reset_acted && !failed) begin
      check_clean();
    end

    upcoming = core_edge + 1;
    drive_index = -1;
    tx_valid = 1'b0;
    rx_valid = 1'b0;
    tx_data = rand128();
    rx_data = rand128();
    if (inject_q.size() > 0 && inject_q[0].at < upcoming) begin
      fail("bench: injection scheduled in the past");
    end
    if (stream_on && upcoming > stream_next) begin
      fail("bench: stream start scheduled in the past");
    end
    if (inject_q.size() > 0 && inject_q[0].at == upcoming) begin
      // an injected strobe takes the place of a stream sample
      if (stream_on && upcoming == stream_next) begin
        stream_next = upcoming + stream_gap;
      end
      item = inject_q.pop_front();
      tx_valid = item.txv;
      rx_valid = item.rxv;
      tx_data = item.txd;
      rx_data = item.rxd;
    end else if (stream_on && upcoming == stream_next) begin
      stream_next = upcoming + stream_gap;
      if (stream_from_case) begin
        tx_valid = 1'b1;
        rx_valid = 1'b1;
        tx_data = case_tx[case_pos];
        rx_data = case_rx[case_pos];
        drive_index = case_pos;
        case_pos++;
        if (case_pos >= case_used) begin
          stream_on = 1'b0;
        end
      end else begin
        tx_valid = 1'b1;
        rx_valid = 1'b1;
        tx_data = gen_tx_word();
        gen_basis[gen_count & 511] = basis_word(tx_data, reg_shift);
        gen_count++;
        rx_data = gen_rx_word();
      end
    end else if (hammer_valid > 0) begin
      hammer_valid--;
      tx_valid = 1'b1;
      rx_valid = 1'b1;
    end
  end

  // core-side helpers
  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_frames(input int count);
    longint target;
    target = rx_total + count;
    while (rx_total < target) begin
      @(negedge core_clk);
    end
  endtask

  // schedule one strobe pair at an absolute edge
  task automatic inject(input longint at, input bit txv, input bit rxv);
    inject_t item;
    item.at = at;
    item.txv = txv;
    item.rxv = rxv;
    item.txd = gen_tx_word();
    item.rxd = rand128();
    if (inject_q.size() > 0 && inject_q[inject_q.size() - 1].at >= at) begin
      fail("bench: injections out of order");
    end
    inject_q.push_back(item);
  endtask

  task automatic stream_start(input longint at, input int gap);
    stream_gap = gap;
    stream_next = at;
    stream_on = 1'b1;
  endtask

  task automatic stream_stop();
    stream_on = 1'b0;
  endtask

  // wait until no sample is in flight
  task automatic drain();
    while (expect_q.size() > 0 || inject_q.size() > 0 || ref_writes.size() > 0) begin
      @(negedge core_clk);
    end
    core_cycles(4);
  endtask
