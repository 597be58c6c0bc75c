  function automatic real default_watchdog_us();
    return 400.0;
  endfunction

  // no sample accepted and no transfer finished for this long is a hang
  initial begin
    longint last_rx;
    longint last_ahb;
    #1;
    last_rx = -1;
    last_ahb = -1;
    forever begin
      #(20000.0);
      if (rx_total == last_rx && ahb_transfers == last_ahb) begin
        fail("watchdog: no sample accepted and no transfer finished in 20 us");
      end
      last_rx = rx_total;
      last_ahb = ahb_transfers;
    end
  end

  task automatic write_check(input logic [11:0] addr, input logic [31:0] data, input string what);
    write_ok(addr, data);
    read_check(addr, what);
  endtask

  // strobes that start a stream again in the first cycle accepted after core reset
  task automatic restart_after_core_reset();
    longint edge1;
    // edge 1 is the first rising edge that samples core_rst_n high
    if (!core_rst_n || core_rel_count != 0) begin
      fail("bench: restart must follow the core release within the same cycle");
    end
    edge1 = core_edge + 1;
    inject(edge1 + 4, 1'b1, 1'b1);
    stream_start(edge1 + 5, 9);
  endtask

  // accesses from the first fabric cycle after a reset: ERROR until the core is seen out of reset, then OKAY
  task automatic first_accesses_after_reset(input string what, input longint release_edge);
    ahb_res_t write_result;
    ahb_res_t read_result;
    int write_tag;
    int read_tag;
    bit seen_okay;
    logic [31:0] value;
    seen_okay = 1'b0;
    for (int attempt = 0; attempt < 40; attempt++) begin
      // DELTA, because it has no effect on samples with ADAPT_EN at its reset value
      value = 32'(100 + attempt);
      ahb_issue(word_cmd(1'b1, branch_addr(0, BRANCH_DELTA), value), write_tag);
      ahb_issue(word_cmd(1'b0, branch_addr(0, BRANCH_DELTA), '0), read_tag);
      ahb_wait(write_tag, write_result);
      ahb_wait(read_tag, read_result);
      if (attempt == 0 && release_edge >= 0 && write_result.accept_edge != release_edge + 1) begin
        fail($sformatf("%s: first address phase taken at fabric edge %0d, expected %0d, the first edge after the release",
                       what, write_result.accept_edge, release_edge + 1));
      end
      if (write_result.abandoned || read_result.abandoned) begin
        fail({what, ": transfer abandoned with fabric_rst_n high"});
      end
      if (!write_result.error && !read_result.error && read_result.rdata != value) begin
        mismatch($sformatf("%s: DELTA write of %0d read back as %0d", what, value, read_result.rdata));
      end
      if (write_result.error && !read_result.error) begin
        // the write had no effect
        if (read_result.rdata != 32'(reg_delta[0])) begin
          mismatch($sformatf("%s: DELTA write answered ERROR but reads %0d, expected %0d", what, read_result.rdata, reg_delta[0]));
        end
      end
      if (seen_okay && (write_result.error || read_result.error)) begin
        fail({what, ": ERROR after the bridge had answered OKAY"});
      end
      if (!write_result.error && !read_result.error) begin
        return;
      end
      if (!write_result.error) begin
        seen_okay = 1'b1;
      end
    end
    fail({what, ": bridge still answers ERROR 40 transfer pairs after the reset"});
  endtask

  // quiet the stream, then strobes at chosen offsets
  task automatic pause_stream();
    stream_stop();
    drain();
  endtask

  task automatic resume_stream();
    @(negedge core_clk);
    stream_start(core_edge + 12, 9);
  endtask

  task automatic expect_status(input logic [2:0] expected, input string what);
    logic [31:0] data;
    read_ok(SPINE_STATUS, data);
    if (data !== {29'd0, expected}) begin
      mismatch($sformatf("STATUS after %s: expected 0x%0h got 0x%0h", what, expected, data));
    end
    write_ok(SPINE_STATUS, {29'd0, expected});
    read_ok(SPINE_STATUS, data);
    if (data !== 32'd0) begin
      mismatch($sformatf("STATUS after clearing the flags of %s: 0x%0h", what, data));
    end
  endtask

  task automatic strobe_pattern(input int offsets [], input bit txs [], input bit rxs [], input logic [2:0] flags, input string what);
    longint base;
    pause_stream();
    @(negedge core_clk);
    base = core_edge + 12;
    for (int i = 0; i < offsets.size(); i++) begin
      inject(base + offsets[i], txs[i], rxs[i]);
    end
    drain();
    if (status_model !== flags) begin
      fail($sformatf("bench: flag model 0x%0h after %s, planned 0x%0h", status_model, what, flags));
    end
    expect_status(flags, what);
  endtask

  task automatic random_strobes(input int count);
    longint at;
    int kind;
    pause_stream();
    @(negedge core_clk);
    at = core_edge + 12;
    for (int i = 0; i < count; i++) begin
      kind = rand_range(0, 19);
      if (kind == 0) begin
        inject(at, 1'b1, 1'b0);
      end else if (kind == 1) begin
        inject(at, 1'b0, 1'b1);
      end else begin
        inject(at, 1'b1, 1'b1);
      end
      at += (kind == 2) ? rand_range(1, 8) : rand_range(9, 20);
    end
    drain();
    expect_status(status_model, "random spacing");
  endtask

  task automatic test_stream_errors();
    int delays [6];
    int shifts [5];
    delays = '{5, 100, 256, 4, 255, 9};
    shifts = '{0, 1, 31, 20, 15};
    power_on_reset();
    wait_bridge_ready();
    read_config();
    write_ok(branch_addr(1, BRANCH_DELAY), 32'd7);
    write_ok(branch_addr(2, BRANCH_DELAY), 32'd20);
    write_ok(branch_addr(3, BRANCH_DELAY), 32'd45);
    resume_stream();
    freeze_weights(170, 50);
    wait_frames(20);

    strobe_pattern('{0, 4, 9, 18, 27}, '{1, 1, 1, 1, 1}, '{1, 0, 1, 1, 1}, 3'b001, "tx early");
    strobe_pattern('{0, 8, 9, 18}, '{1, 0, 1, 1}, '{1, 1, 1, 1}, 3'b010, "rx early");
    strobe_pattern('{0, 5, 9, 18}, '{1, 1, 1, 1}, '{1, 1, 1, 1}, 3'b011, "tx and rx early");
    strobe_pattern('{0, 9, 18, 27, 36}, '{1, 0, 1, 1, 1}, '{1, 1, 1, 1, 1}, 3'b100, "rx without tx");
    strobe_pattern('{0, 9, 18, 27, 36}, '{1, 1, 1, 0, 1}, '{1, 0, 1, 1, 1}, 3'b100, "tx without rx");
    strobe_pattern('{0, 5, 14, 23}, '{0, 1, 1, 1}, '{1, 1, 1, 1}, 3'b110, "tx accepted with rx early");
    strobe_pattern('{0, 9, 19, 32, 72, 81, 89, 98}, '{1, 1, 1, 1, 1, 1, 1, 1}, '{1, 1, 1, 1, 1, 1, 1, 1}, 3'b011,
                   "irregular spacing");
    strobe_pattern('{0, 9, 18, 20, 27, 36, 45}, '{1, 1, 0, 1, 1, 1, 1}, '{1, 1, 1, 0, 1, 1, 1}, 3'b101, "swapped strobes");

    // spacing 14 puts the read of a frame on the cycle of the write before it
    strobe_pattern('{0, 14, 28, 42, 56}, '{1, 1, 1, 1, 1}, '{1, 1, 1, 1, 1}, 3'b000, "read and write in one cycle");

    // random spacing and lone or early strobes
    random_strobes(120);

    // strobes in every cycle
    pause_stream();
    hammer_valid = 40;
    while (hammer_valid > 0) begin
      @(negedge core_clk);
    end
    drain();
    expect_status(3'b011, "strobes in every cycle");
    resume_stream();
    wait_frames(10);

    // coarse delay and basis shift changed between frames
    for (int i = 0; i < 6; i++) begin
      pause_stream();
      for (int b = 0; b < 4; b++) begin
        write_ok(branch_addr(b, BRANCH_DELAY), 32'(delays[(i + b) % 6]));
      end
      resume_stream();
      wait_frames(12);
    end
    for (int i = 0; i < 5; i++) begin
      pause_stream();
      write_ok(SPINE_BASIS_CTRL, 32'(shifts[i]));
      resume_stream();
      wait_frames(12);
    end

    // clear of one branch between frames
    pause_stream();
    write_ok(branch_addr(2, BRANCH_CTRL), 32'd2);
    check_all_registers(1'b1, "after CLEAR");
    resume_stream();
    wait_frames(10);
    pause_stream();
    check_all_registers(1'b1, "at the end");
  endtask

  // W1C of STATUS against flags set around its landing
  task automatic status_race_sweep();
    longint first_core_edge;
    real address_time;
    int tag;
    ahb_res_t result;
    logic [31:0] data;
    int kept;
    int cleared;
    kept = 0;
    cleared = 0;
    pause_stream();
    for (int offset = 0; offset < 18; offset++) begin
      core_cycles(12);
      @(posedge fabric_clk);
      address_time = fabric_edge_time(fabric_edge_now() + 1);
      first_core_edge = longint'($ceil((address_time - core_start) / core_period));
      // ALIGN_ERROR from a lone tx, TX_OVERRUN from a second one a cycle later
      inject(first_core_edge + offset, 1'b1, 1'b0);
      inject(first_core_edge + offset + 1, 1'b1, 1'b0);
      ahb_issue(word_cmd(1'b1, SPINE_STATUS, 32'h7), tag);
      ahb_wait(tag, result);
      if (result.error || result.abandoned) begin
        fail("STATUS write not OKAY");
      end
      drain();
      read_ok(SPINE_STATUS, data);
      if (data[1] || data[31:3] != 0) begin
        mismatch($sformatf("STATUS reads 0x%0h in the W1C sweep, only TX_OVERRUN and ALIGN_ERROR can be set", data));
      end
      if (data[2] && !data[0]) begin
        mismatch($sformatf("STATUS W1C sweep offset %0d: ALIGN_ERROR kept but the later TX_OVERRUN cleared", offset));
      end
      if (data[2:0] == 3'b101) begin
        kept++;
      end
      if (data[2:0] == 3'b000) begin
        cleared++;
      end
      write_ok(SPINE_STATUS, 32'h7);
      read_expect(SPINE_STATUS, 32'd0, "after clearing");
      status_model = 3'b000;
    end
    if (kept == 0 || cleared == 0) begin
      fail($sformatf("STATUS W1C sweep did not bracket the landing (%0d kept, %0d cleared)", kept, cleared));
    end
  endtask

  logic [31:0] last_weight_read = '0;

  // each weight value must be seen in at least two reads in a row
  task automatic weight_switch_reads(input int frames, output int switches);
    logic [31:0] values [2][$];
    logic [31:0] data;
    longint stop_at;
    switches = 0;
    // W_I for some frames, then W_Q. A bank lasts 8 frames of 9 cycles, while reads of I and Q in
    // turn would reach one field only every 40 cycles or more, so a bank could be seen once.
    for (int q = 0; q < 2; q++) begin
      stop_at = rx_total + frames;
      while (rx_total < stop_at) begin
        read_ok(weight_addr(0, 0, 0, q[0]), data);
        if (data[31:17] != {15{data[17]}}) begin
          mismatch($sformatf("weight read 0x%08h during adaptation not sign-extended", data));
        end
        values[q].push_back(data);
        last_weight_read = data;
      end
    end
    for (int q = 0; q < 2; q++) begin
      for (int i = 1; i + 1 < values[q].size(); i++) begin
        if (values[q][i] != values[q][i - 1]) begin
          switches++;
          if (values[q][i] != values[q][i + 1]) begin
            mismatch($sformatf("weight %s read 0x%08h once between 0x%08h and 0x%08h, a value of neither bank",
                               q ? "W_Q" : "W_I", values[q][i], values[q][i - 1], values[q][i + 1]));
          end
        end
      end
    end
  endtask

  task automatic test_regs();
    ahb_res_t result;
    int tags [$];
    ahb_res_t results [$];
    ahb_cmd_t cmd;
    logic [31:0] data;
    logic [31:0] updates_then;
    int switches;
    longint clear_frame;
    int tag;
    logic [31:0] delay_values [11];
    logic [31:0] adapt_values [8];
    logic [31:0] delta_values [10];
    logic [7:0] branch_holes [5];
    logic [7:0] spine_holes [4];
    logic [7:0] page_offsets [5];
    // clamps act on the field's own bits
    delay_values = '{0, 3, 4, 5, 255, 256, 257, 511, 32'h204, 32'hFFFF_FFFF, 100};
    adapt_values = '{32'h000, 32'h00F, 32'hF01, 32'h507, 32'h109, 32'hFFFF_F5F7, 32'hFFF0, 32'h406};
    delta_values = '{0, 15, 16, 17, 16383, 16384, 32767, 32'hFFFF_8005, 32'h0001_0100, 64};
    branch_holes = '{8'h18, 8'h1C, 8'h20, 8'h40, 8'h7C};
    spine_holes = '{8'h10, 8'h14, 8'h80, 8'hFC};
    page_offsets = '{8'h00, 8'h04, 8'h08, 8'h0C, 8'h84};

    power_on_reset();
    wait_bridge_ready();
    read_config();
    check_all_registers(1'b1, "after reset");

    // fields, masks and clamps
    write_check(SPINE_BASIS_CTRL, 32'hFFFF_FFFF, "BASIS_CTRL all ones");
    write_check(SPINE_BASIS_CTRL, 32'hFFFF_FFE0, "BASIS_CTRL upper bits");
    write_check(SPINE_BASIS_CTRL, 32'h0000_000A, "BASIS_CTRL");
    for (int i = 0; i < 11; i++) begin
      write_check(branch_addr(i % 4, BRANCH_DELAY), delay_values[i], "DELAY clamp");
    end
    for (int i = 0; i < 8; i++) begin
      write_check(branch_addr((i + 1) % 4, BRANCH_ADAPT), adapt_values[i], "ADAPT clamp");
    end
    for (int i = 0; i < 10; i++) begin
      write_check(branch_addr((i + 2) % 4, BRANCH_DELTA), delta_values[i], "DELTA clamp");
    end
    // R restarts at DELTA * I on a clear, so DELTA goes back to its reset value first
    for (int b = 0; b < 4; b++) begin
      write_ok(branch_addr(b, BRANCH_DELTA), 32'd64);
      write_ok(branch_addr(b, BRANCH_ADAPT), 32'h406);
    end
    for (int b = 0; b < 4; b++) begin
      write_check(branch_addr(b, BRANCH_CTRL), 32'hFFFF_FFFD, "CTRL ADAPT_EN");
      write_check(branch_addr(b, BRANCH_CTRL), 32'h0000_0003, "CTRL with CLEAR");
      write_check(branch_addr(b, BRANCH_CTRL), 32'h0000_0002, "CTRL CLEAR alone");
    end
    write_check(SPINE_STATUS, 32'hFFFF_FFFF, "STATUS W1C with no flag");
    write_check(SPINE_ID, 32'h0, "ID is read-only");
    write_check(SPINE_CONFIG, 32'hFF, "CONFIG is read-only");
    for (int b = 0; b < 4; b++) begin
      write_check(branch_addr(b, BRANCH_STATUS), 32'hFFFF, "UPDATES is read-only");
      write_check(branch_addr(b, BRANCH_RESERVED), 32'hFFFF_FFFF, "reserved 0x014");
      for (int i = 0; i < 5; i++) begin
        write_check(branch_addr(b, branch_holes[i]), 32'hFFFF_FFFF, "unmapped branch offset");
      end
      for (int m = 0; m < 4; m++) begin
        for (int k = 0; k < 4; k++) begin
          write_ok(weight_addr(b, m, k, 1'b0), 32'h0001_5A5A);
          write_ok(weight_addr(b, m, k, 1'b1), 32'hFFFF_FFFF);
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      write_check({4'h0, spine_holes[i]}, 32'hFFFF_FFFF, "unmapped spine offset");
    end

    // distinct values, then unmapped pages must not alias onto them
    write_ok(SPINE_BASIS_CTRL, 32'd9);
    for (int b = 0; b < 4; b++) begin
      write_ok(branch_addr(b, BRANCH_DELAY), 32'(10 + b));
      write_ok(branch_addr(b, BRANCH_ADAPT), 32'(((b + 1) << 8) | (3 + b)));
      write_ok(branch_addr(b, BRANCH_DELTA), 32'(100 + b));
    end
    for (int page = 5; page < 16; page++) begin
      for (int i = 0; i < 5; i++) begin
        write_check({4'(page), page_offsets[i]}, 32'hFFFF_FFFF, "unmapped page");
      end
    end
    check_all_registers(1'b1, "after writes to unmapped places");

    // wrong size, unaligned
    for (int size = 0; size < 8; size++) begin
      if (size == 2) begin
        continue;
      end
      cmd = word_cmd(1'b1, SPINE_BASIS_CTRL, 32'd21);
      cmd.size = 3'(size);
      expect_error(cmd, $sformatf("write with hsize %0d", size));
      cmd = word_cmd(1'b0, branch_addr(size % 4, BRANCH_DELAY), '0);
      cmd.size = 3'(size);
      expect_error(cmd, $sformatf("read with hsize %0d", size));
    end
    for (int low = 1; low < 4; low++) begin
      cmd = word_cmd(1'b1, SPINE_BASIS_CTRL + 12'(low), 32'd22);
      expect_error(cmd, "unaligned write");
      cmd = word_cmd(1'b0, branch_addr(low, BRANCH_DELTA) + 12'(low), '0);
      expect_error(cmd, "unaligned read");
    end
    cmd = word_cmd(1'b1, 12'h704, 32'd1);
    cmd.size = 3'd1;
    expect_error(cmd, "half-word write to an unmapped page");
    check_all_registers(1'b0, "after ERROR transfers");

    // transfers that are not selected
    cmd = word_cmd(1'b1, SPINE_BASIS_CTRL, 32'd3);
    cmd.trans = HTRANS_IDLE;
    ahb_do(cmd, result);
    cmd.trans = HTRANS_BUSY;
    ahb_do(cmd, result);
    cmd.trans = HTRANS_NONSEQ;
    cmd.sel = 1'b0;
    ahb_do(cmd, result);
    cmd.sel = 1'b1;
    cmd.other_slave = 1'b1;
    ahb_do(cmd, result);
    if (result.taken) begin
      fail("bench: a transfer with HREADY low was taken");
    end
    read_check(SPINE_BASIS_CTRL, "after IDLE, BUSY, unselected and HREADY-low writes");
    cmd = word_cmd(1'b1, SPINE_BASIS_CTRL, 32'd4);
    cmd.trans = HTRANS_SEQ;
    ahb_do(cmd, result);
    if (result.error) begin
      fail("SEQ write answered ERROR");
    end
    read_check(SPINE_BASIS_CTRL, "after a SEQ write");

    // back-to-back transfers in one pipeline, with collisions on one register
    begin
      logic [31:0] expect_values [$];
      bit expect_read [$];
      bit expect_err [$];
      tags.delete();
      for (int i = 0; i < 24; i++) begin
        logic [31:0] value;
        value = 32'(rand_range(0, 31));
        case (i % 8)
          0, 4: begin
            cmd = word_cmd(1'b1, SPINE_BASIS_CTRL, value);
            expect_values.push_back(0);
            expect_read.push_back(0);
            expect_err.push_back(0);
            reg_shift = int'(value);
          end
          1, 5: begin
            cmd = word_cmd(1'b0, SPINE_BASIS_CTRL, '0);
            expect_values.push_back(32'(reg_shift));
            expect_read.push_back(1);
            expect_err.push_back(0);
          end
          2: begin
            cmd = word_cmd(1'b1, branch_addr(i % 4, BRANCH_DELTA), 32'(1000 + i));
            cmd.trans = (i % 16 == 2) ? HTRANS_SEQ : HTRANS_NONSEQ;
            expect_values.push_back(0);
            expect_read.push_back(0);
            expect_err.push_back(0);
          end
          3: begin
            cmd = word_cmd(1'b0, branch_addr((i - 1) % 4, BRANCH_DELTA), '0);
            expect_values.push_back(32'(1000 + i - 1));
            expect_read.push_back(1);
            expect_err.push_back(0);
          end
          6: begin
            cmd = word_cmd(1'b1, SPINE_BASIS_CTRL, 32'd30);
            cmd.size = 3'd1;
            expect_values.push_back(0);
            expect_read.push_back(0);
            expect_err.push_back(1);
          end
          default: begin
            cmd = word_cmd(1'b0, SPINE_ID, '0);
            cmd.trans = (i % 16 == 7) ? HTRANS_BUSY : HTRANS_NONSEQ;
            expect_values.push_back(cmd.trans == HTRANS_BUSY ? 32'd0 : ID_VALUE);
            expect_read.push_back(cmd.trans != HTRANS_BUSY);
            expect_err.push_back(0);
          end
        endcase
        ahb_issue(cmd, tag);
        tags.push_back(tag);
      end
      for (int i = 0; i < tags.size(); i++) begin
        ahb_wait(tags[i], result);
        if (result.error != expect_err[i]) begin
          mismatch($sformatf("back-to-back transfer %0d answered %s", i, answer_name(result)));
        end
        if (expect_read[i] && result.rdata !== expect_values[i]) begin
          mismatch($sformatf("back-to-back read %0d: expected 0x%08h got 0x%08h", i, expect_values[i], result.rdata));
        end
      end
    end
    check_all_registers(1'b0, "after back-to-back transfers");

    // W1C of STATUS racing flags set by the datapath
    write_ok(SPINE_BASIS_CTRL, 32'd15);
    for (int b = 0; b < 4; b++) begin
      write_ok(branch_addr(b, BRANCH_DELAY), 32'(4 + 3 * b));
      write_ok(branch_addr(b, BRANCH_ADAPT), 32'h406);
      write_ok(branch_addr(b, BRANCH_DELTA), 32'd64);
    end
    resume_stream();
    wait_frames(3);
    status_race_sweep();

    // weight reads while the active bank switches
    resume_stream();
    for (int b = 0; b < 4; b++) begin
      write_ok(branch_addr(b, BRANCH_CTRL), 32'd1);
    end
    wait_frames(45);
    weight_switch_reads(60, switches);
    if (switches < 2) begin
      read_ok(branch_addr(0, BRANCH_STATUS), data);
      fail($sformatf("weight reads saw %0d bank switches in 60 frames of adaptation for each of W_I and W_Q, W_0,0 of branch 0 reads 0x%08h, UPDATES %0d",
                     switches, last_weight_read, data));
    end

    // CLEAR during updates on branch 1, ADAPT_EN cleared on branch 2, new L, MU and DELTA on branch 3
    write_ok(branch_addr(1, BRANCH_CTRL), 32'd3);
    clear_frame = rx_total;
    write_ok(branch_addr(2, BRANCH_CTRL), 32'd0);
    read_ok(branch_addr(2, BRANCH_STATUS), updates_then);
    write_ok(branch_addr(3, BRANCH_ADAPT), 32'h305);
    write_ok(branch_addr(3, BRANCH_DELTA), 32'd200);
    while (rx_total < clear_frame + 40) begin
      read_ok(branch_addr(1, BRANCH_STATUS), data);
      if (data != 0 && rx_total < clear_frame + 40) begin
        mismatch($sformatf("branch 1 UPDATES reads %0d %0d frames after CLEAR", data, rx_total - clear_frame));
      end
      for (int q = 0; q < 2; q++) begin
        read_ok(weight_addr(1, 0, q, q[0]), data);
        if (data != 0 && rx_total < clear_frame + 40) begin
          mismatch($sformatf("branch 1 weight reads 0x%08h %0d frames after CLEAR", data, rx_total - clear_frame));
        end
      end
    end
    wait_frames(40);
    read_ok(branch_addr(1, BRANCH_STATUS), data);
    if (data == 0) begin
      mismatch("branch 1 made no update in 80 frames after CLEAR with ADAPT_EN set");
    end
    read_ok(branch_addr(2, BRANCH_STATUS), data);
    // up to four updates run at once, and one snapshot may wait for its error
    if (data > updates_then + 5) begin
      mismatch($sformatf("branch 2 UPDATES went from %0d to %0d after ADAPT_EN was cleared", updates_then, data));
    end
    updates_then = data;
    read_ok(branch_addr(3, BRANCH_STATUS), data);
    wait_frames(60);
    read_ok(branch_addr(2, BRANCH_STATUS), data);
    if (data != updates_then) begin
      mismatch($sformatf("branch 2 UPDATES moved from %0d to %0d long after ADAPT_EN was cleared", updates_then, data));
    end
    pause_stream();
    expect_status(3'b000, "adaptation with register traffic");
  endtask

  // measure one crossing, in fabric cycles from the address phase to the end of the data phase
  task automatic measure_crossing(output int cycles);
    ahb_res_t result;
    ahb_do(word_cmd(1'b1, branch_addr(3, BRANCH_DELTA), 32'(reg_delta[3])), result);
    if (result.error || result.abandoned) begin
      fail("DELTA write not OKAY");
    end
    cycles = int'(result.end_edge - result.accept_edge) + 1;
    $display("one crossing takes %0d fabric cycles", cycles);
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    int crossing;
    int core_span;
    int okays;
    int errors = 0;
    int tag;
    ahb_res_t result;
    ahb_cmd_t cmd;
    real start_time;

    power_on_reset();
    wait_bridge_ready();
    read_config();
    write_ok(SPINE_BASIS_CTRL, 32'd13);
    for (int b = 0; b < 4; b++) begin
      write_ok(branch_addr(b, BRANCH_DELAY), 32'(5 + 2 * b));
      write_ok(branch_addr(b, BRANCH_DELTA), 32'(1000 + b));
      write_ok(branch_addr(b, BRANCH_ADAPT), 32'h305);
      write_ok(branch_addr(b, BRANCH_CTRL), 32'd1);
    end
    resume_stream();
    wait_frames(80);
    pause_stream();
    inject(core_edge + 10, 1'b1, 1'b0);
    drain();
    resume_stream();
    wait_frames(4);
    read_ok(branch_addr(0, BRANCH_STATUS), data);
    if (data == 0) begin
      fail("no update completed before the core reset");
    end

    // core reset alone in mid-traffic, with a read in flight and transfers during it
    @(posedge fabric_clk);
    ahb_issue(word_cmd(1'b0, SPINE_BASIS_CTRL, '0), tag);
    start_time = $realtime;
    fork
      begin
        core_reset_assert(start_time + 1.5 * fabric_period);
        core_reset_release_min();
        restart_after_core_reset();
      end
      begin
        ahb_wait(tag, result);
        if (result.abandoned || (!result.error && result.rdata != 13)) begin
          mismatch($sformatf("read in flight at core reset answered %s 0x%0h, expected OKAY with 13 or ERROR",
                             answer_name(result), result.rdata));
        end
        // seen through the synchronizer within six cycles
        while ($realtime < core_assert_time + 6.0 * fabric_period) begin
          @(posedge fabric_clk);
        end
        while (!core_rst_n && $realtime + 3.0 * fabric_period < core_assert_time + core_reset_min_ns()) begin
          cmd = word_cmd(rand32() % 2 == 0, rand32() % 2 == 0 ? SPINE_BASIS_CTRL : branch_addr(1, BRANCH_DELTA), 32'd6);
          expect_error(cmd, "transfer with the core in reset");
          errors++;
        end
      end
    join
    if (errors == 0) begin
      fail("bench: no transfer fitted into the core reset");
    end
    first_accesses_after_reset("after core reset", -1);
    check_all_registers(1'b1, "after core reset");
    wait_frames(30);
    check_all_registers(1'b1, "30 frames after core reset");

    // a longer core reset with back-to-back transfers, all answered ERROR
    core_reset_assert($realtime + 1.0);
    fabric_cycles(8);
    begin
      int tags [$];
      ahb_cmd_t burst [6];
      burst[0] = word_cmd(1'b1, SPINE_BASIS_CTRL, 32'd5);
      burst[1] = word_cmd(1'b0, SPINE_ID, '0);
      burst[2] = word_cmd(1'b1, branch_addr(2, BRANCH_DELAY), 32'd99);
      burst[3] = word_cmd(1'b0, SPINE_BASIS_CTRL, '0);
      burst[3].trans = HTRANS_IDLE;
      burst[4] = word_cmd(1'b0, branch_addr(0, BRANCH_CTRL), '0);
      burst[4].trans = HTRANS_SEQ;
      burst[5] = word_cmd(1'b1, 12'h902, 32'd1);
      for (int i = 0; i < 6; i++) begin
        ahb_issue(burst[i], tag);
        tags.push_back(tag);
      end
      for (int i = 0; i < 6; i++) begin
        ahb_wait(tags[i], result);
        if (i == 3) begin
          continue;
        end
        if (!result.error || result.cycles != 2) begin
          fail($sformatf("transfer %0d of a burst during core reset answered %s after %0d cycles, expected a two-cycle ERROR",
                         i, answer_name(result), result.cycles));
        end
      end
    end
    core_reset_release_at(core_assert_time + 60.0);
    restart_after_core_reset();
    first_accesses_after_reset("after a long core reset", -1);
    check_all_registers(1'b0, "after a long core reset");
    wait_frames(10);

    // core reset in each cycle of one crossing
    errors = 0;
    measure_crossing(crossing);
    core_span = int'($ceil((crossing + 1) * fabric_period / core_period)) + 2;
    okays = 0;
    errors = 0;
    for (int offset = 0; offset < core_span; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        write_ok(SPINE_BASIS_CTRL, 32'd13);
        write_ok(branch_addr(0, BRANCH_DELAY), 32'd9);
        @(posedge fabric_clk);
        cmd = kind == 0 ? word_cmd(1'b1, branch_addr(0, BRANCH_DELAY), 32'h77) : word_cmd(1'b0, SPINE_BASIS_CTRL, '0);
        ahb_issue(cmd, tag);
        start_time = $realtime + 0.5 * fabric_period;
        fork
          begin
            core_reset_assert(start_time + offset * core_period + 0.3 * core_period);
            core_reset_release_min();
            restart_after_core_reset();
          end
          begin
            ahb_wait(tag, result);
          end
        join
        if (result.abandoned) begin
          fail($sformatf("core reset sweep offset %0d: transfer abandoned", offset));
        end
        if (kind == 1 && !result.error && result.rdata != 13) begin
          mismatch($sformatf("core reset sweep offset %0d: OKAY read returned %0d, not the value before the reset",
                             offset, result.rdata));
        end
        if (result.error) begin
          errors++;
        end else begin
          okays++;
        end
        wait_bridge_ready();
        read_check(SPINE_BASIS_CTRL, "after core reset in a crossing");
        read_check(branch_addr(0, BRANCH_DELAY), "after core reset in a crossing");
        wait_frames(2);
      end
    end
    if (okays == 0 || errors == 0) begin
      fail($sformatf("core reset sweep did not cover the crossing (%0d OKAY, %0d ERROR)", okays, errors));
    end
    wait_frames(10);
    check_all_registers(1'b1, "at the end");
  endtask

  task automatic test_fabric_reset();
    int tag;
    int first_tag;
    int back_tag;
    ahb_res_t result;
    ahb_res_t first;
    ahb_res_t back;
    int crossing;
    int landed;
    int lost;
    int b;
    int old_value;
    int new_value;
    logic [31:0] data;

    power_on_reset();
    wait_bridge_ready();
    read_config();
    write_ok(SPINE_BASIS_CTRL, 32'd14);
    for (int i = 0; i < 4; i++) begin
      write_ok(branch_addr(i, BRANCH_DELAY), 32'(4 + 5 * i));
    end
    resume_stream();
    freeze_weights(150, 50);
    for (int i = 0; i < 4; i++) begin
      write_ok(branch_addr(i, BRANCH_DELTA), 32'h2AAA + 32'(i));
      write_ok(branch_addr(i, BRANCH_ADAPT), 32'(((i + 2) << 8) | (i + 3)));
    end
    pause_stream();
    inject(core_edge + 10, 1'b0, 1'b1);
    drain();
    resume_stream();
    wait_frames(5);

    // fabric reset alone in mid-traffic with a read in flight
    @(posedge fabric_clk);
    ahb_issue(word_cmd(1'b0, branch_addr(1, BRANCH_DELAY), '0), tag);
    fabric_cycles(2);
    fabric_reset_assert_now();
    fabric_reset_release_min();
    ahb_issue(word_cmd(1'b1, branch_addr(0, BRANCH_DELTA), 32'h1555), first_tag);
    ahb_issue(word_cmd(1'b0, branch_addr(0, BRANCH_DELTA), '0), back_tag);
    ahb_wait(tag, result);
    ahb_wait(first_tag, first);
    ahb_wait(back_tag, back);
    if (!result.abandoned && (result.error || result.rdata != 9)) begin
      mismatch("read finished before the fabric reset returned a wrong value");
    end
    if (first.error || first.abandoned || back.error || back.abandoned) begin
      fail("write and read-back in the first cycle after fabric reset not OKAY");
    end
    if (first.accept_edge != fab_edge_at_release + 1) begin
      fail($sformatf("first address phase after fabric reset taken at edge %0d, expected %0d",
                     first.accept_edge, fab_edge_at_release + 1));
    end
    if (back.rdata != 32'h1555) begin
      mismatch($sformatf("read-back after fabric reset: 0x%0h, expected 0x1555", back.rdata));
    end
    check_all_registers(1'b1, "after fabric reset");

    // fabric reset in each cycle of one write crossing
    measure_crossing(crossing);
    landed = 0;
    lost = 0;
    for (int offset = 0; offset <= crossing + 2; offset++) begin
      longint issue_edge;
      b = offset % 4;
      old_value = reg_delta[b];
      new_value = old_value ^ 32'h3FFF;
      if (new_value < 16) begin
        new_value = new_value + 16;
      end
      wait_frames(1);
      @(posedge fabric_clk);
      issue_edge = fabric_edge_now();
      ahb_issue(word_cmd(1'b1, branch_addr(b, BRANCH_DELTA), 32'(new_value)), tag);
      fabric_wait_edge(issue_edge + offset);
      fabric_reset_assert_now();
      fabric_reset_release_min();
      ahb_issue(word_cmd(1'b0, branch_addr(b, BRANCH_DELTA), '0), first_tag);
      ahb_wait(tag, result);
      ahb_wait(first_tag, first);
      if (first.error || first.abandoned) begin
        fail("read in the first cycle after fabric reset not OKAY");
      end
      if (!result.abandoned) begin
        if (result.error) begin
          fail($sformatf("fabric reset sweep offset %0d: write answered ERROR", offset));
        end
        if (first.rdata != new_value) begin
          mismatch($sformatf("fabric reset sweep offset %0d: write answered OKAY before the reset but DELTA reads 0x%0h",
                             offset, first.rdata));
        end
      end
      if (first.rdata == new_value) begin
        landed++;
        reg_delta[b] = new_value;
      end else if (first.rdata == old_value) begin
        lost++;
      end else begin
        mismatch($sformatf("fabric reset sweep offset %0d: DELTA of branch %0d reads 0x%0h, neither 0x%0h nor 0x%0h",
                           offset, b, first.rdata, old_value, new_value));
      end
      if (offset == 0 && first.rdata != old_value) begin
        mismatch("write whose address phase saw fabric_rst_n low took effect");
      end
      // a write abandoned by the reset must not land later
      wait_frames(3);
      read_check(branch_addr(b, BRANCH_DELTA), "a while after the swept write");
      read_check(branch_addr(b, BRANCH_DELAY), "beside the swept write");
      read_check(branch_addr((b + 1) % 4, BRANCH_DELTA), "beside the swept write");
      read_check(branch_addr(b, BRANCH_ADAPT), "beside the swept write");
    end
    if (landed == 0 || lost == 0) begin
      fail($sformatf("fabric reset sweep did not cover the crossing (%0d landed, %0d lost)", landed, lost));
    end
    check_all_registers(1'b1, "after the fabric reset sweep");
    wait_frames(10);
  endtask


  // both resets, released in either order
  task automatic reset_both(input int order, input string what);
    int tag;
    ahb_res_t result;
    real assert_at;
    @(posedge fabric_clk);
    ahb_issue(word_cmd(1'b1, SPINE_BASIS_CTRL, 32'd27), tag);
    fabric_cycles(1 + order);
    assert_at = $realtime + 0.3 + 0.7 * order;
    fork
      begin
        if (order == 2) begin
          fabric_cycles(4);
        end
        fabric_reset_assert_now();
        fabric_reset_release_min();
        first_accesses_after_reset(what, fabric_edge_now());
      end
      begin
        core_reset_assert(assert_at);
        core_reset_release_after(order == 1 ? 3.0 * fabric_period : 0.0);
        restart_after_core_reset();
      end
    join
    ahb_wait(tag, result);
    wait_frames(3);
    pause_stream();
    check_all_registers(1'b1, what);
    resume_stream();
  endtask

  task automatic test_both_resets();
    // from power-on, with the first accesses
    fork
      begin
        fabric_reset_release_min();
        first_accesses_after_reset("after power-on reset", fabric_edge_now());
      end
      begin
        core_reset_release_min();
        restart_after_core_reset();
      end
    join
    read_config();
    check_all_registers(1'b1, "after power-on reset");
    for (int b = 0; b < 4; b++) begin
      write_ok(branch_addr(b, BRANCH_CTRL), 32'd1);
    end
    wait_frames(70);

    reset_both(0, "after both resets");
    wait_frames(20);
    for (int b = 0; b < 4; b++) begin
      write_ok(branch_addr(b, BRANCH_CTRL), 32'd1);
    end
    wait_frames(20);
    reset_both(1, "after both resets, core released later");
    wait_frames(20);
    reset_both(2, "after both resets, fabric asserted later");
    for (int b = 0; b < 4; b++) begin
      write_ok(branch_addr(b, BRANCH_DELAY), 32'(4 + 7 * b));
    end
    freeze_weights(100, 45);
    wait_frames(10);

    // the zero rule with known weights: fill climbs through D - 3
    pause_stream();
    if (ref_fill >= 220) begin
      fail($sformatf("bench: fill is already %0d before the zero-rule check", ref_fill));
    end
    for (int b = 0; b < 4; b++) begin
      write_ok(branch_addr(b, BRANCH_DELAY), 32'(256 - 8 * b));
    end
    resume_stream();
    wait_frames(130);
    pause_stream();
    expect_status(3'b000, "adaptation after the resets");
  endtask

  task automatic require_reference(input longint least_nonzero, input longint least_gated);
    $display("bench reference: %0d branch samples compared, %0d with a nonzero estimate, %0d zero-rule reads with weights",
             ref_checked, ref_checked_nonzero, gated_reads);
    if (ref_checked_nonzero < least_nonzero) begin
      fail($sformatf("bench: only %0d samples with a nonzero estimate compared, at least %0d planned",
                     ref_checked_nonzero, least_nonzero));
    end
    if (gated_reads < least_gated) begin
      fail($sformatf("bench: only %0d zero-rule reads with known weights, at least %0d planned", gated_reads, least_gated));
    end
  endtask

  task automatic run_test();
    case (test_name)
      "update_step": begin
        run_case(case_name);
        test_known_updates();
      end
      "regs": test_regs();
      "access": test_access();
      // one run of both, since the sign-off takes at most twelve runs
      "regs_access": begin
        test_regs();
        test_access();
      end
      "stream_errors": begin
        test_stream_errors();
        require_reference(600, 0);
      end
      "core_reset": begin
        test_core_reset();
        require_reference(0, 0);
      end
      "fabric_reset": begin
        test_fabric_reset();
        require_reference(500, 0);
      end
      "both_resets": begin
        test_both_resets();
        require_reference(300, 100);
      end
      default: run_case(case_name);
    endcase
  endtask
