`timescale 1ps/1fs

module spine_tb;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         tx_valid = 1'b0;
  logic [127:0] tx_data = '0;
  logic         rx_valid = 1'b0;
  logic [127:0] rx_data = '0;
  logic         clean_valid;
  logic [127:0] clean_data;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [18:0]  scan_in = '0;
  logic [18:0]  scan_out;

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  pimc_top dut (.*);

  localparam realtime CORE_HALF = 452.1;
  localparam realtime FABRIC_HALF = 1017.25;
  localparam realtime CORE_PERIOD = 904.2;
  localparam realtime FABRIC_PERIOD = 2034.5;

  string test = "ahb";
  int    fabric_offset = 0;
  int    seed = 1;
  string vector_file = "basis_vectors.hex";
  int    taps = -1;
  int    errors = 0;
  int    checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0.3f ns: %s", $realtime / 1000.0, message);
    end
  endtask

  task automatic expect_eq(input string what, input logic [127:0] got, input logic [127:0] want);
    checks++;
    if (got !== want) begin
      fail($sformatf("%s: got %h want %h", what, got, want));
    end
  endtask

  // clocks
  initial begin
    forever begin
      #(CORE_HALF) core_clk = ~core_clk;
    end
  end

  initial begin
    void'($value$plusargs("offset=%d", fabric_offset));
    #(fabric_offset * 1.0);
    forever begin
      #(FABRIC_HALF) fabric_clk = ~fabric_clk;
    end
  end

  // stream model and monitor

  localparam int RING = 64;

  longint       cyc = 0;
  int           edges_since_release = 0;
  longint       last_tx_accept = -100;
  longint       last_rx_accept = -100;
  bit [2:0]     status_model = '0;
  bit           exp_rx [RING];
  logic [127:0] exp_rx_data [RING];
  bit           exp_basis [RING];
  bit           exp_basis_check [RING];
  logic [127:0] exp_basis_word [RING];
  bit           exp_clean [RING];
  logic [127:0] exp_clean_data [RING];
  logic [127:0] drive_expect = '0;
  bit           drive_check = 1'b0;
  int           rx_seen = 0;
  int           basis_seen = 0;
  int           clean_seen = 0;

  function automatic logic [3:0] branch_basis_valid();
    return {dut.u_branch3.basis_valid, dut.u_branch2.basis_valid, dut.u_branch1.basis_valid,
            dut.u_branch0.basis_valid};
  endfunction

  function automatic logic [127:0] branch_basis_data(input int k);
    case (k)
      0: return dut.u_branch0.basis_data;
      1: return dut.u_branch1.basis_data;
      2: return dut.u_branch2.basis_data;
      default: return dut.u_branch3.basis_data;
    endcase
  endfunction

  function automatic logic [3:0] branch_rx_valid();
    return {dut.u_branch3.rx_valid, dut.u_branch2.rx_valid, dut.u_branch1.rx_valid,
            dut.u_branch0.rx_valid};
  endfunction

  function automatic logic [127:0] branch_rx_data();
    return {dut.u_branch3.rx_data, dut.u_branch2.rx_data, dut.u_branch1.rx_data,
            dut.u_branch0.rx_data};
  endfunction

  always @(posedge core_clk) begin : monitor
    longint c;
    int slot;
    bit tx_ok;
    bit rx_ok;
    logic [3:0] bv;
    logic [3:0] rv;

    c = cyc;
    slot = int'(c % RING);

    // edge count since core_rst_n was last seen high, edge 1 the first sampling it high
    if (core_rst_n) begin
      edges_since_release++;
    end else begin
      edges_since_release = 0;
      last_tx_accept = -100;
      last_rx_accept = -100;
      status_model = '0;
    end

    // accept rules
    tx_ok = tx_valid && (edges_since_release >= 6) && (c - last_tx_accept >= 9);
    rx_ok = rx_valid && (edges_since_release >= 6) && (c - last_rx_accept >= 9);
    if (edges_since_release >= 6) begin
      if (tx_valid && !tx_ok) status_model[0] = 1'b1;
      if (rx_valid && !rx_ok) status_model[1] = 1'b1;
      if (tx_ok != rx_ok) status_model[2] = 1'b1;
    end
    if (tx_ok) begin
      last_tx_accept = c;
      exp_basis[(c + 14) % RING] = 1'b1;
      exp_basis_check[(c + 14) % RING] = drive_check;
      exp_basis_word[(c + 14) % RING] = drive_expect;
    end
    if (rx_ok) begin
      last_rx_accept = c;
      exp_rx[(c + 1) % RING] = 1'b1;
      exp_rx_data[(c + 1) % RING] = rx_data;
      exp_clean[(c + 6) % RING] = 1'b1;
      exp_clean_data[(c + 6) % RING] = rx_data;
    end

    // partition inputs
    bv = branch_basis_valid();
    if (exp_basis[slot]) begin
      basis_seen++;
      expect_eq($sformatf("basis_valid at cycle %0d", c), 128'(bv), 128'hf);
      if (exp_basis_check[slot]) begin
        for (int k = 0; k < 4; k++) begin
          expect_eq($sformatf("basis word of branch %0d at cycle %0d", k, c), branch_basis_data(k),
                    exp_basis_word[slot]);
        end
      end
    end else if (bv != 4'd0) begin
      fail($sformatf("unexpected basis_valid %b at cycle %0d", bv, c));
    end

    rv = branch_rx_valid();
    if (exp_rx[slot]) begin
      rx_seen++;
      expect_eq($sformatf("rx_valid at cycle %0d", c), 128'(rv), 128'hf);
      expect_eq($sformatf("rx_data at cycle %0d", c), branch_rx_data(), exp_rx_data[slot]);
    end else if (rv != 4'd0) begin
      fail($sformatf("unexpected rx_valid %b at cycle %0d", rv, c));
    end

    // top output
    if (exp_clean[slot]) begin
      clean_seen++;
      expect_eq($sformatf("clean_valid at cycle %0d", c), 128'(clean_valid), 128'h1);
      expect_eq($sformatf("clean_data at cycle %0d", c), clean_data, exp_clean_data[slot]);
    end else if (clean_valid !== 1'b0) begin
      fail($sformatf("unexpected clean_valid at cycle %0d", c));
    end

    exp_basis[slot] = 1'b0;
    exp_rx[slot] = 1'b0;
    exp_clean[slot] = 1'b0;
    cyc = c + 1;
  end

  task automatic core_cycles(input int n);
    repeat (n) @(negedge core_clk);
  endtask

  // one strobe cycle, driven at the falling edge so it is sampled by the next rising edge
  task automatic drive_sample(input bit tv, input bit rv, input logic [127:0] td,
                              input logic [127:0] rd, input logic [127:0] word, input bit check);
    @(negedge core_clk);
    tx_valid = tv;
    rx_valid = rv;
    tx_data = td;
    rx_data = rd;
    drive_expect = word;
    drive_check = check;
    @(negedge core_clk);
    tx_valid = 1'b0;
    rx_valid = 1'b0;
    drive_check = 1'b0;
  endtask

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // background stream of paired strobes, spacing 9 to 12
  bit stream_run = 1'b0;
  bit stream_busy = 1'b0;

  task automatic stream_background();
    stream_busy = 1'b1;
    while (stream_run) begin
      drive_sample(1'b1, 1'b1, random_word(), random_word(), '0, 1'b0);
      core_cycles(7 + ($urandom % 4));
    end
    stream_busy = 1'b0;
  endtask

  task automatic stream_stop();
    stream_run = 1'b0;
    while (stream_busy) @(negedge core_clk);
    core_cycles(20);
  endtask

  // AHB-Lite master, pipelined, one transfer per address phase

  typedef struct {
    int          id;
    bit          sel;
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] wdata;
  } xfer_t;

  typedef struct {
    bit          error;
    logic [31:0] rdata;
    realtime     t_start;
    realtime     t_end;
    int          waits;
    bit          shape_ok;
  } result_t;

  xfer_t    xfer_queue[$];
  result_t  results[int];
  int       next_id = 1;
  xfer_t    addr_x;
  xfer_t    data_x;
  bit       addr_v = 1'b0;
  bit       data_v = 1'b0;
  realtime  data_start;
  int       data_waits;
  bit       data_bad_shape;
  bit       data_prev_error;
  bit       release_next = 1'b0;
  int       write_latency[int];
  realtime  write_latency_ps[int];

  function automatic logic [31:0] branch_reg(input int k, input int a);
    case (k)
      0: return dut.u_branch0.regs[a];
      1: return dut.u_branch1.regs[a];
      2: return dut.u_branch2.regs[a];
      default: return dut.u_branch3.regs[a];
    endcase
  endfunction

  // count core edges from the first data-phase edge until the branch register holds the word
  task automatic watch_write(input int id, input int k, input int a, input logic [31:0] word,
                             input realtime t0);
    int n = 0;
    while (n < 400) begin
      @(posedge core_clk);
      n++;
      #1;
      if (branch_reg(k, a) === word) begin
        write_latency[id] = n;
        write_latency_ps[id] = $realtime - 1.0 - t0;
        return;
      end
    end
  endtask

  always @(posedge fabric_clk) begin : master
    if (!fabric_rst_n) begin
      data_v = 1'b0;
      addr_v = 1'b0;
      if (release_next && xfer_queue.size() > 0) begin
        addr_x = xfer_queue.pop_front();
        addr_v = 1'b1;
      end
    end else begin
      if (data_v) begin
        if (ahb_hreadyout) begin
          result_t r;
          r.error = ahb_hresp;
          r.rdata = ahb_hrdata;
          r.t_start = data_start;
          r.t_end = $realtime;
          r.waits = data_waits;
          // an ERROR ends with two cycles of hresp, the first with hreadyout low
          if (ahb_hresp) begin
            r.shape_ok = !data_bad_shape && data_prev_error;
          end else begin
            r.shape_ok = !data_bad_shape && !data_prev_error;
          end
          results[data_x.id] = r;
          data_v = 1'b0;
        end else begin
          data_waits++;
          if (data_prev_error) data_bad_shape = 1'b1;
          data_prev_error = ahb_hresp;
        end
      end
      if (ahb_hreadyout) begin
        if (addr_v) begin
          data_x = addr_x;
          data_v = 1'b1;
          data_start = $realtime;
          data_waits = 0;
          data_bad_shape = 1'b0;
          data_prev_error = 1'b0;
          if (addr_x.sel && addr_x.trans[1] && addr_x.write && addr_x.size == 3'd2 &&
              addr_x.addr[1:0] == 2'd0 && addr_x.addr[11:8] >= 4'd1 && addr_x.addr[11:8] <= 4'd4) begin
            fork
              watch_write(addr_x.id, int'(addr_x.addr[11:8]) - 1, int'(addr_x.addr[7:2]), addr_x.wdata,
                          $realtime);
            join_none
          end
        end
        addr_v = 1'b0;
        if (xfer_queue.size() > 0) begin
          addr_x = xfer_queue.pop_front();
          addr_v = 1'b1;
        end
      end
    end
  end

  always @(negedge fabric_clk) begin : master_drive
    if (addr_v) begin
      ahb_hsel = addr_x.sel;
      ahb_haddr = addr_x.addr;
      ahb_htrans = addr_x.trans;
      ahb_hwrite = addr_x.write;
      ahb_hsize = addr_x.size;
    end else begin
      ahb_hsel = 1'b0;
      ahb_haddr = 12'($urandom);
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'($urandom);
      ahb_hsize = 3'd2;
    end
    // junk outside a write data phase, so a wrong sampling edge shows
    if (data_v && data_x.write) begin
      ahb_hwdata = data_x.wdata;
    end else begin
      ahb_hwdata = $urandom;
    end
  end

  function automatic int ahb_issue(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                   input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10,
                                   input bit sel = 1'b1);
    xfer_t x;
    x.id = next_id;
    next_id++;
    x.sel = sel;
    x.write = write;
    x.addr = addr;
    x.size = size;
    x.trans = trans;
    x.wdata = wdata;
    xfer_queue.push_back(x);
    return x.id;
  endfunction

  task automatic ahb_wait(input int id, output result_t r);
    int n = 0;
    while (!results.exists(id)) begin
      @(posedge fabric_clk);
      #1;
      n++;
      if (n > 2000) begin
        fail($sformatf("transfer %0d never completed", id));
        r.error = 1'b1;
        r.rdata = 'x;
        r.shape_ok = 1'b0;
        return;
      end
    end
    r = results[id];
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] wdata);
    result_t r;
    int id;
    id = ahb_issue(1'b1, addr, wdata);
    ahb_wait(id, r);
    checks++;
    if (r.error || !r.shape_ok) fail($sformatf("write %h: error %0d shape %0d", addr, r.error, r.shape_ok));
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] rdata);
    result_t r;
    int id;
    id = ahb_issue(1'b0, addr, '0);
    ahb_wait(id, r);
    checks++;
    if (r.error || !r.shape_ok) fail($sformatf("read %h: error %0d shape %0d", addr, r.error, r.shape_ok));
    rdata = r.rdata;
  endtask

  task automatic ahb_check(input logic [11:0] addr, input logic [31:0] want);
    logic [31:0] got;
    ahb_read(addr, got);
    expect_eq($sformatf("read of %h", addr), 128'(got), 128'(want));
  endtask

  // register model of the stand-in partitions
  logic [31:0] model_regs [4][64];

  task automatic check_branch_regs(input string when, input int skip_k = -1, input int skip_a = -1,
                                   input logic [31:0] alt = '0);
    for (int k = 0; k < 4; k++) begin
      for (int a = 0; a < 64; a++) begin
        logic [31:0] got;
        got = branch_reg(k, a);
        checks++;
        if (k == skip_k && a == skip_a) begin
          if (got !== model_regs[k][a] && got !== alt) begin
            fail($sformatf("%s: branch %0d word %0d holds %h, neither %h nor %h", when, k, a, got,
                           model_regs[k][a], alt));
          end
        end else if (got !== model_regs[k][a]) begin
          fail($sformatf("%s: branch %0d word %0d holds %h want %h", when, k, a, got, model_regs[k][a]));
        end
      end
    end
  endtask

  // handshake crossings seen at the bridge
  int req_rises = 0;
  logic req_last = 1'b0;

  always @(posedge fabric_clk) begin
    if (dut.u_bridge.req && !req_last) req_rises++;
    req_last = dut.u_bridge.req;
  end

  // held words of the crossing: the request words stay stable until the core has seen req
  // withdrawn, the read word until the fabric has seen ack withdrawn
  bit          request_window = 1'b0;
  bit          response_window = 1'b0;
  logic [42:0] request_snapshot;
  logic [31:0] response_snapshot;

  task automatic check_held_words();
    bit in_request;
    bit in_response;
    logic [42:0] request_words;
    in_request = dut.u_bridge.req || dut.u_bridge.u_req_sync.stage1 || dut.u_bridge.req_seen;
    in_response = dut.u_bridge.ack || dut.u_bridge.u_ack_sync.stage1 || dut.u_bridge.ack_seen;
    request_words = {dut.u_bridge.hold_addr, dut.u_bridge.hold_write, dut.u_bridge.hold_wdata};
    if (in_request && !request_window) begin
      request_snapshot = request_words;
    end else if (in_request) begin
      checks++;
      if (request_words !== request_snapshot) fail("request words changed before the core saw req withdrawn");
    end
    if (in_response && !response_window) begin
      response_snapshot = dut.u_bridge.rdata_hold;
    end else if (in_response) begin
      checks++;
      if (dut.u_bridge.rdata_hold !== response_snapshot) fail("read word changed before the fabric saw ack withdrawn");
    end
    request_window = in_request;
    response_window = in_response;
  endtask

  always @(posedge core_clk) begin
    #1;
    check_held_words();
  end

  always @(posedge fabric_clk) begin
    #1;
    check_held_words();
  end

  // resets

  task automatic power_up();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    core_cycles(40);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    #(137.0);
    core_rst_n = 1'b1;
    core_cycles(12);
    repeat (4) @(posedge fabric_clk);
    for (int k = 0; k < 4; k++) begin
      for (int a = 0; a < 64; a++) begin
        model_regs[k][a] = '0;
      end
    end
  endtask

  task automatic wait_idle_handshake();
    int n = 0;
    while ((dut.u_bridge.req || dut.u_bridge.ack || dut.u_bridge.ack_seen) && n < 200) begin
      @(posedge fabric_clk);
      n++;
    end
    checks++;
    if (n >= 200) fail("handshake did not return to idle");
  endtask

  // tests

  task automatic test_ahb();
    logic [31:0] word;
    int ids[$];
    result_t r;
    int count_before;
    logic [31:0] want[$];
    bit want_error[$];

    // spine registers
    ahb_check(12'h000, 32'h5049_4D43);
    ahb_check(12'h004, 32'(taps));
    ahb_check(12'h008, 32'd15);
    ahb_check(12'h00C, 32'd0);
    ahb_check(12'h010, 32'd0);
    ahb_check(12'h0FC, 32'd0);
    ahb_write(12'h008, 32'hFFFF_FFE7);
    ahb_check(12'h008, 32'd7);
    ahb_write(12'h000, 32'h0);
    ahb_write(12'h004, 32'hFF);
    ahb_check(12'h000, 32'h5049_4D43);
    ahb_check(12'h004, 32'(taps));
    ahb_write(12'h008, 32'd15);

    // partition pages
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 4; i++) begin
        int a;
        a = (i == 3) ? 63 : i * 5 + k;
        word = $urandom;
        ahb_write(12'((k + 1) * 256 + a * 4), word);
        model_regs[k][a] = word;
      end
    end
    check_branch_regs("after page writes");
    for (int k = 0; k < 4; k++) begin
      for (int a = 0; a < 64; a += 7) begin
        ahb_check(12'((k + 1) * 256 + a * 4), model_regs[k][a]);
      end
    end

    // unmapped pages
    for (int p = 5; p < 16; p++) begin
      ahb_write(12'(p * 256 + 4 * (p % 64)), 32'hA5A5_0000 | 32'(p));
      ahb_check(12'(p * 256 + 4 * (p % 64)), 32'd0);
    end
    check_branch_regs("after unmapped writes");

    // ERROR responses, no crossing
    count_before = req_rises;
    foreach (want[i]) want.delete();
    for (int s = 0; s < 8; s++) begin
      if (s != 2) begin
        ids.push_back(ahb_issue(1'b1, 12'h104, 32'hDEAD_0000 | 32'(s), 3'(s)));
        ids.push_back(ahb_issue(1'b0, 12'h008, '0, 3'(s)));
      end
    end
    for (int a = 1; a < 4; a++) begin
      ids.push_back(ahb_issue(1'b1, 12'(12'h104 + a), 32'hBEEF_0000 | 32'(a)));
      ids.push_back(ahb_issue(1'b0, 12'(12'h000 + a), '0));
    end
    foreach (ids[i]) begin
      ahb_wait(ids[i], r);
      checks++;
      if (!r.error || !r.shape_ok || r.waits != 1) begin
        fail($sformatf("illegal transfer %0d: error %0d shape %0d waits %0d", i, r.error, r.shape_ok, r.waits));
      end
    end
    ids.delete();
    checks++;
    if (req_rises != count_before) fail("an illegal transfer crossed");
    check_branch_regs("after illegal transfers");

    // IDLE and BUSY, zero wait OKAY
    count_before = req_rises;
    ids.push_back(ahb_issue(1'b1, 12'h104, 32'h1, 3'd2, 2'b00));
    ids.push_back(ahb_issue(1'b0, 12'h104, 32'h1, 3'd2, 2'b01));
    ids.push_back(ahb_issue(1'b1, 12'h104, 32'h1, 3'd0, 2'b00));
    ids.push_back(ahb_issue(1'b1, 12'h104, 32'h1, 3'd2, 2'b10, 1'b0));
    foreach (ids[i]) begin
      ahb_wait(ids[i], r);
      checks++;
      if (r.error || r.waits != 0) fail($sformatf("IDLE or BUSY transfer %0d: error %0d waits %0d", i, r.error, r.waits));
    end
    ids.delete();
    checks++;
    if (req_rises != count_before) fail("an IDLE or BUSY transfer crossed");

    // back to back, mixed
    for (int rep = 0; rep < 6; rep++) begin
      int k;
      int a;
      logic [31:0] w1;
      logic [31:0] w2;
      k = rep % 4;
      a = (rep * 11) % 64;
      w1 = $urandom;
      w2 = $urandom;
      ids.push_back(ahb_issue(1'b1, 12'((k + 1) * 256 + a * 4), w1));
      want.push_back('0); want_error.push_back(1'b0);
      ids.push_back(ahb_issue(1'b0, 12'((k + 1) * 256 + a * 4), '0));
      want.push_back(w1); want_error.push_back(1'b0);
      ids.push_back(ahb_issue(1'b1, 12'((k + 1) * 256 + a * 4), w2));
      want.push_back('0); want_error.push_back(1'b0);
      ids.push_back(ahb_issue(1'b0, 12'h000, '0));
      want.push_back(32'h5049_4D43); want_error.push_back(1'b0);
      ids.push_back(ahb_issue(1'b0, 12'((k + 1) * 256 + a * 4), '0, 3'd1));
      want.push_back('0); want_error.push_back(1'b1);
      ids.push_back(ahb_issue(1'b0, 12'((k + 1) * 256 + a * 4), '0));
      want.push_back(w2); want_error.push_back(1'b0);
      ids.push_back(ahb_issue(1'b1, 12'h808, 32'h1234));
      want.push_back('0); want_error.push_back(1'b0);
      ids.push_back(ahb_issue(1'b0, 12'h008, '0));
      want.push_back(32'd15); want_error.push_back(1'b0);
      model_regs[k][a] = w2;
    end
    foreach (ids[i]) begin
      ahb_wait(ids[i], r);
      checks++;
      if (r.error != want_error[i] || !r.shape_ok) begin
        fail($sformatf("back-to-back transfer %0d: error %0d want %0d shape %0d", i, r.error, want_error[i], r.shape_ok));
      end else if (!r.error) begin
        // writes return zero on hrdata
        expect_eq($sformatf("back-to-back transfer %0d data", i), 128'(r.rdata), 128'(want[i]));
      end
    end
    ids.delete();
    check_branch_regs("after back-to-back transfers");
  endtask

  // latency of writes into a partition register and of reads, over many fabric phases
  task automatic test_latency();
    result_t r;
    int id;
    for (int rep = 0; rep < 64; rep++) begin
      int k;
      int a;
      logic [31:0] word;
      k = rep % 4;
      a = $urandom % 64;
      word = $urandom;
      // shift the phase of the next data phase against core_clk
      repeat ($urandom % 5) @(posedge fabric_clk);
      #(real'($urandom % 904));
      id = ahb_issue(1'b1, 12'((k + 1) * 256 + a * 4), word);
      ahb_wait(id, r);
      model_regs[k][a] = word;
      #(CORE_PERIOD * 3);
      checks++;
      if (r.error || !write_latency.exists(id)) begin
        fail("latency write failed");
      end else begin
        $display("LAT write cycles=%0d ps=%0.1f total_ps=%0.1f", write_latency[id], write_latency_ps[id],
                 r.t_end - r.t_start);
      end
      repeat ($urandom % 5) @(posedge fabric_clk);
      #(real'($urandom % 904));
      id = ahb_issue(1'b0, 12'((k + 1) * 256 + a * 4), '0);
      ahb_wait(id, r);
      checks++;
      if (r.error || r.rdata !== word) begin
        fail("latency read failed");
      end else begin
        $display("LAT read ps=%0.1f fabric_cycles=%0d", r.t_end - r.t_start, r.waits + 1);
      end
      // a read issued right behind a write waits for the write's handshake to return
      begin
        int first;
        int second;
        result_t r1;
        result_t r2;
        first = ahb_issue(1'b1, 12'((k + 1) * 256 + a * 4), word ^ 32'h5A5A_5A5A);
        second = ahb_issue(1'b0, 12'((k + 1) * 256 + a * 4), '0);
        ahb_wait(first, r1);
        ahb_wait(second, r2);
        model_regs[k][a] = word ^ 32'h5A5A_5A5A;
        checks++;
        if (r1.error || r2.error || r2.rdata !== (word ^ 32'h5A5A_5A5A)) begin
          fail("back-to-back latency pair failed");
        end else begin
          $display("LAT behind ps=%0.1f fabric_cycles=%0d", r2.t_end - r2.t_start, r2.waits + 1);
        end
      end
    end
    check_branch_regs("after latency transfers");
  endtask

  task automatic read_vectors();
    int fd;
    int n;
    logic [7:0] shift;
    logic [7:0] gap;
    logic [127:0] tx;
    logic [127:0] rx;
    logic [127:0] word;
    int current_shift = 15;
    int count = 0;

    fd = $fopen(vector_file, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", vector_file));
      return;
    end
    while (!$feof(fd)) begin
      n = $fscanf(fd, "%h %h %h %h %h\n", shift, gap, tx, rx, word);
      if (n != 5) begin
        if (n > 0) fail("unparsed vector line");
        break;
      end
      if (int'(shift) != current_shift) begin
        core_cycles(20);
        ahb_write(12'h008, 32'(shift));
        current_shift = int'(shift);
      end
      drive_sample(1'b1, 1'b1, tx, rx, word, 1'b1);
      core_cycles(int'(gap) - 2);
      count++;
    end
    $fclose(fd);
    core_cycles(30);
    $display("INFO %0d basis vectors driven", count);
    checks++;
    if (count < 100) fail("too few basis vectors");
  endtask

  task automatic test_basis();
    logic [31:0] word;
    read_vectors();
    ahb_check(12'h00C, 32'd0);
    checks++;
    if (basis_seen < 100 || clean_seen < 100 || rx_seen < 100) fail("too few samples seen");
    ahb_read(12'h008, word);
  endtask

  task automatic test_accept();
    logic [31:0] word;

    // paired every nine cycles, no flags
    for (int i = 0; i < 12; i++) begin
      drive_sample(1'b1, 1'b1, random_word(), random_word(), '0, 1'b0);
      core_cycles(7);
    end
    core_cycles(20);
    ahb_check(12'h00C, 32'd0);

    // eight apart, both dropped
    drive_sample(1'b1, 1'b1, random_word(), random_word(), '0, 1'b0);
    core_cycles(6);
    drive_sample(1'b1, 1'b1, random_word(), random_word(), '0, 1'b0);
    core_cycles(20);
    expect_eq("status model after overruns", 128'(status_model), 128'h3);
    ahb_check(12'h00C, 32'h3);
    ahb_write(12'h00C, 32'h1);
    ahb_check(12'h00C, 32'h2);
    ahb_write(12'h00C, 32'h6);
    ahb_check(12'h00C, 32'h0);
    status_model = '0;

    // one kind alone
    drive_sample(1'b1, 1'b0, random_word(), random_word(), '0, 1'b0);
    core_cycles(20);
    ahb_check(12'h00C, 32'h4);
    ahb_write(12'h00C, 32'h4);
    drive_sample(1'b0, 1'b1, random_word(), random_word(), '0, 1'b0);
    core_cycles(20);
    ahb_check(12'h00C, 32'h4);
    ahb_write(12'h00C, 32'h7);

    // rx one cycle after tx, both accepted, unaligned
    drive_sample(1'b1, 1'b0, random_word(), random_word(), '0, 1'b0);
    drive_sample(1'b0, 1'b1, random_word(), random_word(), '0, 1'b0);
    core_cycles(20);
    ahb_check(12'h00C, 32'h4);
    ahb_write(12'h00C, 32'h7);

    // tx blocked while rx is free
    drive_sample(1'b1, 1'b0, random_word(), random_word(), '0, 1'b0);
    core_cycles(3);
    drive_sample(1'b1, 1'b1, random_word(), random_word(), '0, 1'b0);
    core_cycles(20);
    expect_eq("status model after blocked tx", 128'(status_model), 128'h5);
    ahb_check(12'h00C, 32'h5);
    ahb_write(12'h00C, 32'h7);
    status_model = '0;

    // strobes held high, one accepted every nine cycles
    @(negedge core_clk);
    tx_valid = 1'b1;
    rx_valid = 1'b1;
    tx_data = random_word();
    rx_data = random_word();
    core_cycles(40);
    tx_valid = 1'b0;
    rx_valid = 1'b0;
    core_cycles(20);
    ahb_check(12'h00C, 32'h3);
    ahb_write(12'h00C, 32'h7);
    ahb_check(12'h00C, 32'h0);
    status_model = '0;

    ahb_check(12'h00C, 32'h0);
  endtask

  // an ALIGN_ERROR event against a write of 1 to its bit, cycle S being access_start of the write:
  // the clear lands at the end of S+1, and a strobe in cycle S+d sets the flag at the end of S+d+1
  task automatic test_set_clear();
    for (int offset = -1; offset <= 2; offset++) begin
      int id;
      result_t r;
      logic [31:0] word;
      core_cycles(20);
      drive_sample(1'b0, 1'b1, random_word(), random_word(), '0, 1'b0);
      core_cycles(12);
      id = ahb_issue(1'b1, 12'h00C, 32'h4);
      if (offset < 0) begin
        while (!(dut.u_bridge.u_req_sync.stage1 && !dut.u_bridge.req_seen)) @(negedge core_clk);
      end else begin
        while (!dut.u_bridge.access_start) @(negedge core_clk);
        core_cycles(offset);
      end
      rx_valid = 1'b1;
      rx_data = random_word();
      @(negedge core_clk);
      rx_valid = 1'b0;
      ahb_wait(id, r);
      core_cycles(10);
      ahb_read(12'h00C, word);
      expect_eq($sformatf("ALIGN_ERROR for a strobe at S plus %0d", offset), 128'(word[2]), 128'(offset >= 0));
      ahb_write(12'h00C, 32'h7);
    end
    ahb_check(12'h00C, 32'h0);
    status_model = '0;
  endtask

  task automatic test_reset_timing();
    int release_points[$] = '{50, 200, 451, 460, 700, 890};
    foreach (release_points[i]) begin
      int edge_count;
      bit spine_reset [8];
      bit branch_reset [8][4];
      core_rst_n = 1'b0;
      core_cycles(30);
      @(posedge core_clk);
      #(real'(release_points[i]));
      core_rst_n = 1'b1;
      // strobes in the cycles that end at edges 4, 5 and 6, only the last is accepted
      fork
        begin
          for (int e = 1; e <= 7; e++) begin
            @(posedge core_clk);
            spine_reset[e] = dut.reset;
            branch_reset[e][0] = dut.u_branch0.reset;
            branch_reset[e][1] = dut.u_branch1.reset;
            branch_reset[e][2] = dut.u_branch2.reset;
            branch_reset[e][3] = dut.u_branch3.reset;
          end
        end
        begin
          repeat (3) @(posedge core_clk);
          @(negedge core_clk);
          tx_valid = 1'b1;
          rx_valid = 1'b1;
          tx_data = random_word();
          rx_data = random_word();
          core_cycles(3);
          tx_valid = 1'b0;
          rx_valid = 1'b0;
        end
      join
      for (int e = 1; e <= 7; e++) begin
        checks++;
        if (spine_reset[e] != (e <= 5)) fail($sformatf("spine reset %0d at edge %0d", spine_reset[e], e));
        for (int k = 0; k < 4; k++) begin
          checks++;
          if (branch_reset[e][k] != (e <= 5)) fail($sformatf("branch %0d reset %0d at edge %0d", k, branch_reset[e][k], e));
        end
      end
      core_cycles(30);
      checks++;
      if (rx_seen != i + 1 || clean_seen != i + 1 || basis_seen != i + 1) begin
        fail($sformatf("release %0d: %0d rx, %0d clean, %0d basis words", i, rx_seen, clean_seen, basis_seen));
      end
      ahb_check(12'h00C, 32'h0);
    end

    // asynchronous assertion
    core_cycles(5);
    #(300.0);
    core_rst_n = 1'b0;
    #(1.0);
    checks++;
    if (dut.u_reset.synced_rst_n !== 1'b0) fail("reset synchronizer not cleared at once");
    core_cycles(30);

    // scan mode bypasses the synchronizer
    scan_mode = 1'b1;
    @(posedge core_clk);
    #(200.0);
    core_rst_n = 1'b1;
    for (int e = 1; e <= 5; e++) begin
      @(posedge core_clk);
      checks++;
      if (dut.reset != (e <= 3)) fail($sformatf("scan mode spine reset %0d at edge %0d", dut.reset, e));
    end
    scan_mode = 1'b0;
    core_cycles(10);
  endtask

  task automatic test_clean_and();
    int count_before;
    for (int i = 0; i < 6; i++) begin
      drive_sample(1'b1, 1'b1, random_word(), random_word(), '0, 1'b0);
      core_cycles(7);
    end
    // a sample whose clean strobe is missing in one partition is not output
    count_before = clean_seen;
    @(negedge core_clk);
    tx_valid = 1'b1;
    rx_valid = 1'b1;
    tx_data = random_word();
    rx_data = random_word();
    @(negedge core_clk);
    tx_valid = 1'b0;
    rx_valid = 1'b0;
    force dut.u_branch2.clean_valid = 1'b0;
    exp_clean[(cyc + 5) % RING] = 1'b0;
    core_cycles(6);
    release dut.u_branch2.clean_valid;
    core_cycles(20);
    for (int i = 0; i < 6; i++) begin
      drive_sample(1'b1, 1'b1, random_word(), random_word(), '0, 1'b0);
      core_cycles(7);
    end
    core_cycles(20);
    checks++;
    if (clean_seen != count_before + 6) fail($sformatf("clean words %0d after the masked sample", clean_seen - count_before));
  endtask

  task automatic test_scan();
    for (int i = 0; i < 19; i++) begin
      scan_in = 19'(1) << i;
      #(10.0);
      for (int j = 0; j < 19; j++) begin
        checks++;
        if (scan_out[j] !== ((j >= 3) ? scan_in[j] : 1'b0)) fail($sformatf("scan_out[%0d] with scan_in[%0d]", j, i));
      end
    end
    scan_in = '0;
    scan_en = 1'b1;
    #(10.0);
    checks++;
    if ({dut.u_branch3.scan_en, dut.u_branch2.scan_en, dut.u_branch1.scan_en, dut.u_branch0.scan_en} !== 4'hf) begin
      fail("scan_en not at every partition");
    end
    scan_en = 1'b0;
    core_cycles(4);
  endtask

  // fabric reset during a transfer: the write lands whole or not at all, the core keeps running
  task automatic test_fabric_reset();
    logic [31:0] shift_word;
    ahb_write(12'h008, 32'd9);
    stream_run = 1'b1;
    fork
      stream_background();
    join_none
    for (int rep = 0; rep < 48; rep++) begin
      int k;
      int a;
      int b;
      int delay;
      int id;
      bit write;
      logic [31:0] word;
      logic [31:0] other;
      result_t r;
      realtime t_release;
      k = rep % 4;
      a = $urandom % 32;
      b = 32 + ($urandom % 32);
      write = (rep % 3) != 2;
      delay = (rep / 3) % 16;
      word = $urandom;
      other = $urandom;
      repeat ($urandom % 4) @(posedge fabric_clk);
      #(real'($urandom % 904));
      id = ahb_issue(write, 12'((k + 1) * 256 + a * 4), word);
      while (!(data_v && data_x.id == id)) @(posedge fabric_clk);
      // data_v is set at the first data-phase edge, the reset is sampled delay edges later
      repeat (delay) @(posedge fabric_clk);
      @(negedge fabric_clk);
      fabric_rst_n = 1'b0;
      repeat (12) @(negedge fabric_clk);
      // the next transfer is presented for the first edge that samples the reset high
      id = ahb_issue(1'b1, 12'((k + 1) * 256 + b * 4), other);
      release_next = 1'b1;
      @(negedge fabric_clk);
      fabric_rst_n = 1'b1;
      release_next = 1'b0;
      t_release = $realtime;
      ahb_wait(id, r);
      checks++;
      if (r.error) fail("transfer after fabric reset failed");
      checks++;
      if (r.t_start - t_release > FABRIC_HALF + 1.0) fail("first address phase after fabric reset not taken");
      checks++;
      if (r.waits == 0) fail("transfer after fabric reset did not cross");
      model_regs[k][b] = other;
      #(CORE_PERIOD * 4);
      if (write) begin
        check_branch_regs($sformatf("fabric reset %0d after a write", delay), k, a, word);
        model_regs[k][a] = branch_reg(k, a);
      end else begin
        check_branch_regs($sformatf("fabric reset %0d after a read", delay));
      end
      ahb_check(12'((k + 1) * 256 + b * 4), other);
    end
    stream_stop();
    ahb_read(12'h008, shift_word);
    expect_eq("BASIS_CTRL kept through fabric resets", 128'(shift_word), 128'd9);
    wait_idle_handshake();
  endtask

  // core reset during a transfer: ERROR, or OKAY with the word read before the reset
  int okay_reads = 0;
  int error_reads = 0;
  int okay_writes = 0;
  int error_writes = 0;
  int short_okay = 0;

  task automatic test_core_reset();
    for (int rep = 0; rep < 96; rep++) begin
      int k;
      int a;
      int delay;
      int id;
      int late_id;
      bit write;
      logic [31:0] word;
      result_t r;
      result_t late;
      k = rep % 4;
      a = $urandom % 64;
      write = rep % 2;
      delay = (rep / 2) % 30;
      word = $urandom | 32'h1;
      ahb_write(12'h008, 32'd5);
      ahb_write(12'((k + 1) * 256 + a * 4), write ? 32'h0 : word);
      repeat ($urandom % 4) @(posedge fabric_clk);
      #(real'($urandom % 904));
      id = ahb_issue(write, 12'((k + 1) * 256 + a * 4), word);
      while (!(data_v && data_x.id == id)) @(posedge fabric_clk);
      repeat (delay) @(posedge core_clk);
      #(real'($urandom % 904));
      core_rst_n = 1'b0;
      // a transfer well inside the reset is refused
      core_cycles(16);
      late_id = ahb_issue(1'b0, 12'h008, '0);
      ahb_wait(id, r);
      ahb_wait(late_id, late);
      checks++;
      if (!late.error || !late.shape_ok || late.waits != 1) fail("transfer during core reset not refused");
      checks++;
      if (!r.shape_ok) fail("bad response shape across a core reset");
      if (!write) begin
        if (r.error) begin
          error_reads++;
        end else begin
          okay_reads++;
          expect_eq($sformatf("OKAY read across a core reset, delay %0d", delay), 128'(r.rdata), 128'(word));
        end
      end else begin
        if (r.error) error_writes++;
        else okay_writes++;
      end
      core_cycles(14);
      core_rst_n = 1'b1;
      for (int kk = 0; kk < 4; kk++) begin
        for (int aa = 0; aa < 64; aa++) begin
          model_regs[kk][aa] = '0;
        end
      end
      // ERROR until the core is seen out of reset, then the first OKAY
      begin
        int tries = 0;
        result_t probe;
        do begin
          late_id = ahb_issue(1'b0, 12'h008, '0);
          ahb_wait(late_id, probe);
          tries++;
        end while (probe.error && tries < 20);
        checks++;
        if (probe.error || probe.rdata !== 32'd15) fail("no clean OKAY after the core reset");
      end
      wait_idle_handshake();
      core_cycles(10);
      // no stale request was executed after the reset
      check_branch_regs($sformatf("core reset %0d", delay));
    end
    $display("INFO core reset: reads okay %0d error %0d, writes okay %0d error %0d", okay_reads, error_reads,
             okay_writes, error_writes);

    // pulses shorter than the minimum: no hang, no request executed after the reset, no cleared read
    for (int rep = 0; rep < 120; rep++) begin
      int k;
      int a;
      int delay;
      int width;
      int id;
      bit write;
      logic [31:0] word;
      logic [31:0] after;
      result_t r;
      k = rep % 4;
      a = $urandom % 64;
      write = rep % 2;
      delay = $urandom % 24;
      width = 1 + ($urandom % 12);
      word = $urandom | 32'h1;
      ahb_write(12'((k + 1) * 256 + a * 4), write ? 32'h0 : word);
      repeat ($urandom % 4) @(posedge fabric_clk);
      #(real'($urandom % 904));
      id = ahb_issue(write, 12'((k + 1) * 256 + a * 4), word);
      while (!(data_v && data_x.id == id)) @(posedge fabric_clk);
      repeat (delay) @(posedge core_clk);
      #(real'($urandom % 904));
      core_rst_n = 1'b0;
      #(real'(width) * CORE_PERIOD);
      core_rst_n = 1'b1;
      ahb_wait(id, r);
      checks++;
      if (!r.shape_ok) fail("bad response shape across a short core reset");
      core_cycles(30);
      wait_idle_handshake();
      after = branch_reg(k, a);
      if (!write) begin
        if (!r.error) begin
          short_okay++;
          expect_eq($sformatf("OKAY read across a short core reset, width %0d", width), 128'(r.rdata), 128'(word));
        end
      end else begin
        checks++;
        if (r.error && after !== 32'h0) fail($sformatf("write refused by ERROR but executed after a short core reset, width %0d", width));
        if (!r.error && after !== 32'h0 && after !== word) fail("short core reset left a wrong word");
      end
      for (int kk = 0; kk < 4; kk++) begin
        for (int aa = 0; aa < 64; aa++) begin
          model_regs[kk][aa] = '0;
        end
      end
      model_regs[k][a] = after;
      check_branch_regs($sformatf("short core reset %0d", width));
    end
    $display("INFO short core resets: %0d reads OKAY", short_okay);
    checks++;
    if (okay_reads == 0 || error_reads == 0) fail("core reset sweep did not reach both outcomes of a read");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("vectors=%s", vector_file));
    void'($value$plusargs("taps=%d", taps));
    if (taps < 0) fail("default TAPS of pimc_branch not given");
    void'($urandom(seed));
    power_up();
    case (test)
      "ahb":         test_ahb();
      "latency":     test_latency();
      "basis":       test_basis();
      "accept":      test_accept();
      "set_clear":   test_set_clear();
      "reset":       test_reset_timing();
      "clean_and":   test_clean_and();
      "scan":        test_scan();
      "fabric_reset": test_fabric_reset();
      "core_reset":  test_core_reset();
      default:       fail($sformatf("unknown test %s", test));
    endcase
    core_cycles(30);
    if (checks == 0) fail("no checks ran");
    if (errors == 0) begin
      $display("PASS %s checks=%0d", test, checks);
    end else begin
      $display("FAIL %s errors=%0d checks=%0d", test, errors, checks);
    end
    $finish;
  end

  initial begin
    #(2.0e9);
    $display("FAIL %s time-out", test);
    $finish;
  end

endmodule
