  // reset timing
  real    core_assert_time = 0.001;

  function automatic real core_reset_min_ns();
    return (24.0 * core_period > 10.0 * fabric_period) ? 24.0 * core_period : 10.0 * fabric_period;
  endfunction

  function automatic int fabric_reset_min_cycles();
    real longest;
    int cycles;
    longest = (24.0 * core_period > 10.0 * fabric_period) ? 24.0 * core_period : 10.0 * fabric_period;
    cycles = int'($ceil(longest / fabric_period - 0.0001));
    return cycles < 10 ? 10 : cycles;
  endfunction

  // a time that keeps clear of every core_clk rising edge
  function automatic real core_safe_time(input real at);
    real position;
    position = (at - core_start) / core_period;
    position = position - $floor(position);
    if (position < 0.08) begin
      return at + 0.1 * core_period;
    end
    if (position > 0.92) begin
      return at + 0.2 * core_period;
    end
    return at;
  endfunction

  // edge numbers from the time, so that a process woken by the edge reads the new number
  function automatic longint fabric_edge_now();
    return longint'($floor(($realtime - fabric_start) / fabric_period + 0.001));
  endfunction

  task automatic fabric_wait_edge(input longint edge_number);
    while (fabric_edge_now() < edge_number) begin
      @(posedge fabric_clk);
    end
  endtask

  function automatic real core_edge_time(input longint edge_number);
    return core_start + edge_number * core_period;
  endfunction

  function automatic real fabric_edge_time(input longint edge_number);
    return fabric_start + edge_number * fabric_period;
  endfunction

  task automatic wait_until(input real at);
    if (at > $realtime) begin
      #(at - $realtime);
    end
  endtask

  task automatic core_reset_assert(input real at);
    wait_until(core_safe_time(at));
    core_rst_n = 1'b0;
    core_assert_time = $realtime;
    core_assert_count++;
  endtask

  // release exactly at the minimum length, unless that is on a clock edge
  task automatic core_reset_release_min();
    wait_until(core_safe_time(core_assert_time + core_reset_min_ns() + 0.001));
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset_release_after(input real extra);
    wait_until(core_safe_time(core_assert_time + core_reset_min_ns() + 0.001 + extra));
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset_release_at(input real at);
    wait_until(core_safe_time(at));
    core_rst_n = 1'b1;
  endtask

  // fabric_rst_n changes at the falling edge after the request, made at a rising edge
  longint fab_assert_edge = -1;

  task automatic fabric_reset_assert_now();
    fab_assert_edge = fabric_edge_now();
    fab_rst_req = 1'b0;
  endtask

  task automatic fabric_reset_release_min();
    fabric_wait_edge(fab_assert_edge + fabric_reset_min_cycles());
    fab_rst_req = 1'b1;
  endtask

  task automatic wait_core_active();
    while (!(core_rst_n && core_rel_count >= 6)) begin
      @(negedge core_clk);
    end
  endtask

  task automatic power_on_reset();
    fork
      begin
        fabric_reset_release_min();
      end
      begin
        core_reset_release_min();
      end
    join
    wait_core_active();
  endtask

  // the bridge answers ERROR until it sees the core out of reset
  task automatic wait_bridge_ready();
    ahb_res_t result;
    for (int attempt = 0; attempt < 64; attempt++) begin
      ahb_do(word_cmd(1'b0, SPINE_ID, '0), result);
      if (result.abandoned) begin
        fail("AHB: read of ID abandoned");
      end
      if (!result.error) begin
        if (result.rdata !== ID_VALUE) begin
          mismatch($sformatf("ID reads 0x%08h, expected 0x%08h", result.rdata, ID_VALUE));
        end
        return;
      end
      if (result.cycles != 2) begin
        fail($sformatf("AHB: ERROR while the core leaves reset took %0d cycles, expected two", result.cycles));
      end
    end
    fail("AHB: bridge still answers ERROR 64 transfers after core reset");
  endtask

  task automatic read_config();
    logic [31:0] data;
    read_ok(SPINE_CONFIG, data);
    if (data < 2 || data > 4) begin
      fail($sformatf("CONFIG reads %0d, expected TAPS from 2 to 4", data));
    end
    taps_m = int'(data);
  endtask

  task automatic check_all_registers(input bit with_weights, input string when);
    read_check(SPINE_ID, {"ID ", when});
    read_check(SPINE_CONFIG, {"CONFIG ", when});
    read_check(SPINE_BASIS_CTRL, {"BASIS_CTRL ", when});
    read_check(SPINE_STATUS, {"STATUS ", when});
    for (int b = 0; b < 4; b++) begin
      read_check(branch_addr(b, BRANCH_CTRL), {"CTRL ", when});
      read_check(branch_addr(b, BRANCH_DELAY), {"DELAY ", when});
      read_check(branch_addr(b, BRANCH_ADAPT), {"ADAPT ", when});
      read_check(branch_addr(b, BRANCH_DELTA), {"DELTA ", when});
      read_check(branch_addr(b, BRANCH_STATUS), {"UPDATES ", when});
      read_check(branch_addr(b, BRANCH_RESERVED), {"reserved 0x014 ", when});
      if (with_weights) begin
        for (int m = 0; m < 4; m++) begin
          for (int k = 0; k < 4; k++) begin
            read_check(weight_addr(b, m, k, 1'b0), {"W_I ", when});
            read_check(weight_addr(b, m, k, 1'b1), {"W_Q ", when});
          end
        end
      end
    end
  endtask

  // weights of the active bank, into the reference
  task automatic read_weights(input int b, output bit any_nonzero);
    logic [31:0] data;
    any_nonzero = 1'b0;
    for (int m = 0; m < 4; m++) begin
      for (int k = 0; k < 4; k++) begin
        for (int q = 0; q < 2; q++) begin
          read_ok(weight_addr(b, m, k, q[0]), data);
          if (data[31:17] != {15{data[17]}}) begin
            mismatch($sformatf("weight W_%0d,%0d %s of branch %0d reads 0x%08h, not sign-extended from 18 bits",
                               k, m, q ? "Q" : "I", b, data));
          end
          if (m >= taps_m && data != 0) begin
            mismatch($sformatf("weight offset m=%0d >= M of branch %0d reads 0x%08h, expected zero", m, b, data));
          end
          if (m < taps_m) begin
            if (q == 0) begin
              ref_wi[b][m][k] = data[17:0];
            end else begin
              ref_wq[b][m][k] = data[17:0];
            end
            any_nonzero |= (data != 0);
          end
        end
      end
    end
  endtask

  // adapt on the bench's own traffic, then stop adaptation and read the weights back
  task automatic freeze_weights(input int adapt_frames, input int settle_frames);
    logic [31:0] updates_seen [4];
    logic [31:0] after;
    bit nonzero;
    for (int b = 0; b < 4; b++) begin
      write_ok(branch_addr(b, BRANCH_CTRL), 32'd1);
    end
    wait_frames(adapt_frames);
    for (int b = 0; b < 4; b++) begin
      write_ok(branch_addr(b, BRANCH_CTRL), 32'd0);
    end
    // a snapshot already taken completes 35 frames later
    wait_frames(settle_frames);
    // no frames while the weights are read, so fill stays where it is
    pause_stream();
    for (int b = 0; b < 4; b++) begin
      read_ok(branch_addr(b, BRANCH_STATUS), updates_seen[b]);
      if (updates_seen[b] == 0) begin
        fail($sformatf("branch %0d completed no update in %0d frames of adaptation", b, adapt_frames));
      end
    end
    for (int b = 0; b < 4; b++) begin
      read_weights(b, nonzero);
      if (!nonzero) begin
        fail($sformatf("branch %0d weights all zero after %0d updates", b, updates_seen[b]));
      end
    end
    for (int b = 0; b < 4; b++) begin
      read_ok(branch_addr(b, BRANCH_STATUS), after);
      if (after != updates_seen[b]) begin
        fail($sformatf("branch %0d UPDATES moved from %0d to %0d with ADAPT_EN cleared %0d frames earlier",
                       b, updates_seen[b], after, settle_frames));
      end
      updates_known[b] = 1'b1;
      updates_value[b] = int'(after);
      ref_known[b] = 1'b1;
      ref_skip[b] = 2;
    end
    resume_stream();
  endtask

  // model cases
  task automatic load_case(input string name);
    string folder;
    logic [127:0] marker;
    folder = {"tests/cases/", name, "/"};
    marker = 128'h5A5A_A5A5_0F0F_F0F0_3C3C_C3C3_6996_9669;
    case_length[0] = 32'hFFFF_FFFF;
    $readmemh({folder, "length.hex"}, case_length);
    if (case_length[0] == 32'hFFFF_FFFF || case_length[0] == 0) begin
      fail({"case ", name, ": length.hex missing or unreadable"});
    end
    if (case_length[0] > CASE_MAX) begin
      fail($sformatf("case %s: %0d samples, the bench holds %0d", name, case_length[0], CASE_MAX));
    end
    case_len = int'(case_length[0]);
    case_tx[case_len - 1] = marker;
    case_rx[case_len - 1] = marker;
    case_clean[case_len - 1] = marker;
    $readmemh({folder, "tx.hex"}, case_tx);
    $readmemh({folder, "rx.hex"}, case_rx);
    $readmemh({folder, "clean.hex"}, case_clean);
    if (case_tx[case_len - 1] === marker || case_rx[case_len - 1] === marker || case_clean[case_len - 1] === marker) begin
      fail($sformatf("case %s: tx.hex, rx.hex or clean.hex holds fewer than %0d lines", name, case_len));
    end
    for (int i = 0; i < 512; i++) begin
      case_config[i] = {12'hFFE, 32'd0};
      case_events[i] = {16'hFFFE, 12'd0, 32'd0};
    end
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "events.hex"}, case_events);
    config_count = -1;
    for (int i = 0; i < 512; i++) begin
      if (case_config[i][43:32] == 12'hFFF) begin
        config_count = i;
        break;
      end
    end
    event_count = -1;
    for (int i = 0; i < 512; i++) begin
      if (case_events[i][59:44] == 16'hFFFF) begin
        event_count = i;
        break;
      end
    end
    if (config_count < 0) begin
      fail({"case ", name, ": config.hex missing or without its end line"});
    end
    if (event_count < 0) begin
      fail({"case ", name, ": events.hex missing or without its end line"});
    end
    $display("case %s: %0d samples, %0d configuration writes, %0d events", name, case_len, config_count, event_count);
  endtask

  // updates that complete in a stream of frames samples, from the snapshot rule
  function automatic int expected_updates(input int b, input int frames);
    int count;
    count = 0;
    if (!reg_adapt_en[b]) begin
      return 0;
    end
    for (int s = 7; s + 2 <= frames - 1; s += 8) begin
      // fill in phase 2 of frame s counts u(0) to u(s-2)
      if (s - 1 >= reg_delay[b] + taps_m) begin
        count++;
      end
    end
    return count;
  endfunction

  // an event write must land in phases 3 to 7 of the frame before its own, so aim at phase 5
  real    event_lead_ns = 0.0;

  task automatic play_events();
    longint target_edge;
    longint address_edge;
    real target_time;
    int tag;
    ahb_res_t result;
    ahb_cmd_t cmd;
    int frame;
    // held words one fabric cycle after the address phase, request one cycle later, two
    // synchronizer flops, the register stage of the configuration bus, the partition pin
    // register, the write
    if (!$value$plusargs("event_lead_ns=%f", event_lead_ns)) begin
      event_lead_ns = 2.0 * fabric_period + 4.5 * core_period;
    end
    for (int i = 0; i < event_count; i++) begin
      frame = int'(case_events[i][59:44]);
      if (frame == 0) begin
        continue;
      end
      if (frame >= case_used) begin
        break;
      end
      target_edge = case_edge0 + 9 * (frame - 1) + 7;
      target_time = core_edge_time(target_edge);
      address_edge = longint'($floor((target_time - event_lead_ns - fabric_start) / fabric_period + 0.5));
      if (fabric_edge_now() >= address_edge - 1) begin
        fail($sformatf("event %0d (frame %0d): the write before it is still crossing, so it cannot land in phases 3 to 7 of frame %0d",
                       i, frame, frame - 1));
      end
      fabric_wait_edge(address_edge - 1);
      if (ahb_q.size() > 0 || addr_held || data_on) begin
        fail($sformatf("event %0d (frame %0d): bus still busy", i, frame));
      end
      cmd = word_cmd(1'b1, case_events[i][43:32], case_events[i][31:0]);
      $display("event %0d: frame %0d, 0x%08h to 0x%03h, address phase at fabric edge %0d to land near core edge %0d (phase 5 of frame %0d)",
               i, frame, cmd.wdata, cmd.addr, address_edge, target_edge, frame - 1);
      ahb_issue(cmd, tag);
      ahb_wait(tag, result);
      if (result.error || result.abandoned) begin
        fail($sformatf("event %0d: write to 0x%03h not OKAY", i, cmd.addr));
      end
      if (result.accept_edge != address_edge) begin
        fail($sformatf("event %0d: address phase taken at fabric edge %0d, planned %0d", i, result.accept_edge, address_edge));
      end
    end
  endtask

  // light register traffic while samples stream
  bit     poll_on = 1'b0;
  bit     poll_done = 1'b0;
  bit     events_done = 1'b0;

  task automatic poll_registers();
    logic [31:0] data;
    logic [31:0] last_updates [4];
    int step;
    step = 0;
    for (int b = 0; b < 4; b++) begin
      last_updates[b] = 0;
    end
    while (poll_on) begin
      fabric_cycles(60);
      if (!poll_on) begin
        break;
      end
      case (step % 3)
        0: begin
          read_ok(SPINE_STATUS, data);
          if (data != 0) begin
            mismatch($sformatf("STATUS reads 0x%08h while streaming cleanly", data));
          end
        end
        1: begin
          read_ok(branch_addr(step % 4, BRANCH_STATUS), data);
          if (data[31:16] != 0 || data < last_updates[step % 4]) begin
            mismatch($sformatf("UPDATES of branch %0d reads %0d after %0d", step % 4, data, last_updates[step % 4]));
          end
          last_updates[step % 4] = data;
        end
        default: begin
          read_ok(weight_addr(step % 4, (step / 4) % taps_m, (step / 2) % 4, step[3]), data);
          if (data[31:17] != {15{data[17]}}) begin
            mismatch($sformatf("weight read 0x%08h not sign-extended", data));
          end
        end
      endcase
      step++;
    end
  endtask

  task automatic run_case(input string name);
    logic [31:0] data;
    int expected;
    int start_offset;
    real cancel_bench;
    real cancel_model;
    load_case(name);
    power_on_reset();
    wait_bridge_ready();
    read_config();
    for (int i = 0; i < config_count; i++) begin
      write_ok(case_config[i][43:32], case_config[i][31:0]);
    end
    for (int i = 0; i < event_count; i++) begin
      if (case_events[i][59:44] == 0) begin
        write_ok(case_events[i][43:32], case_events[i][31:0]);
      end
    end
    case_used = (max_samples > 0 && max_samples < case_len) ? max_samples : case_len;
    stretch_start = case_used - case_used / 4;
    case_pos = 0;
    case_checked = 0;
    stream_from_case = 1'b1;
    // the first sample's cycle modulo 4 decides whether an update enters row 0 at once or waits
    // for its entry slot, so runs choose it
    if (!$value$plusargs("start_offset=%d", start_offset)) begin
      start_offset = 0;
    end
    @(negedge core_clk);
    case_edge0 = core_edge + 3 + start_offset;
    stream_start(case_edge0, 9);
    poll_on = (event_count == 0);
    events_done = 1'b0;
    poll_done = 1'b0;
    fork
      begin
        play_events();
        events_done = 1'b1;
      end
      begin
        if (poll_on) begin
          poll_registers();
        end
        poll_done = 1'b1;
      end
    join_none
    while (stream_on) begin
      @(negedge core_clk);
    end
    drain();
    poll_on = 1'b0;
    while (!(events_done && poll_done)) begin
      @(posedge fabric_clk);
    end
    if (case_checked != case_used) begin
      fail($sformatf("case %s: %0d of %0d samples compared", name, case_checked, case_used));
    end
    $display("case %s: %0d samples match the model", name, case_checked);

    // the last update started needs 288 cycles
    core_cycles(300);
    read_check(SPINE_STATUS, "STATUS after a clean stream");
    for (int b = 0; b < 4; b++) begin
      read_ok(branch_addr(b, BRANCH_STATUS), data);
      if (event_count == 0) begin
        expected = expected_updates(b, case_used);
        if (data != expected) begin
          mismatch($sformatf("branch %0d UPDATES reads %0d after %0d frames, the snapshot rule gives %0d",
                             b, data, case_used, expected));
        end
      end
      $display("branch %0d: %0d updates", b, data);
    end
    for (int b = 0; b < 4; b++) begin
      bit nonzero;
      read_weights(b, nonzero);
    end

    if (power_clean > 0.0 && power_model > 0.0 && power_rx > 0.0) begin
      cancel_bench = 10.0 * $log10(power_rx / power_clean);
      cancel_model = 10.0 * $log10(power_rx / power_model);
    end else begin
      cancel_bench = 0.0;
      cancel_model = 0.0;
    end
    $display("measured: clean interval %0d to %0d cycles, rx latency %0d to %0d cycles", interval_min, interval_max,
             latency_min, latency_max);
    $display("cancellation over samples %0d to %0d: %0.3f dB, model %0.3f dB", stretch_start, case_used - 1,
             cancel_bench, cancel_model);
    if (latency_min != 6 || latency_max != 6) begin
      fail($sformatf("rx latency %0d to %0d cycles, expected 6", latency_min, latency_max));
    end
    if (case_used > 3 && (interval_min != 9 || interval_max != 9)) begin
      fail($sformatf("clean interval %0d to %0d cycles in steady streaming, expected 9", interval_min, interval_max));
    end
    if (cancel_bench - cancel_model > 0.01 || cancel_model - cancel_bench > 0.01) begin
      fail($sformatf("cancellation %0.3f dB, the model predicts %0.3f dB", cancel_bench, cancel_model));
    end
    if (test_name == "workload") begin
      $display("FIGURE clean_interval_cycles %0d", interval_max);
      $display("FIGURE rx_latency_cycles %0d", latency_max);
      $display("FIGURE cancellation_db %0.3f", cancel_bench);
    end
  endtask
