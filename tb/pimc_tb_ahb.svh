  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam int AHB_HANG_CYCLES = 200;

  localparam logic [11:0] SPINE_ID = 12'h000;
  localparam logic [11:0] SPINE_CONFIG = 12'h004;
  localparam logic [11:0] SPINE_BASIS_CTRL = 12'h008;
  localparam logic [11:0] SPINE_STATUS = 12'h00C;
  localparam logic [7:0] BRANCH_CTRL = 8'h00;
  localparam logic [7:0] BRANCH_DELAY = 8'h04;
  localparam logic [7:0] BRANCH_ADAPT = 8'h08;
  localparam logic [7:0] BRANCH_DELTA = 8'h0C;
  localparam logic [7:0] BRANCH_STATUS = 8'h10;
  localparam logic [7:0] BRANCH_RESERVED = 8'h14;
  localparam logic [31:0] ID_VALUE = 32'h5049_4D43;

  typedef struct {
    int tag;
    bit sel;
    logic [1:0] trans;
    bit write;
    logic [2:0] size;
    logic [11:0] addr;
    logic [31:0] wdata;
    bit other_slave;
  } ahb_cmd_t;

  typedef struct {
    bit done;
    bit taken;
    bit abandoned;
    bit error;
    logic [31:0] rdata;
    int cycles;
    longint accept_edge;
    longint end_edge;
    int core_asserts;
    bit stray_rdata;
  } ahb_res_t;

  ahb_cmd_t ahb_q[$];
  ahb_res_t ahb_results [int];
  int     ahb_tag_next = 1;
  bit     addr_held = 1'b0;
  ahb_cmd_t addr_cmd;
  bit     data_on = 1'b0;
  ahb_cmd_t data_cmd;
  bit     data_selected = 1'b0;
  int     data_cycles = 0;
  bit     data_error_first = 1'b0;
  bit     fab_rst_req = 1'b0;
  int     fab_low_count = 0;
  bit     fab_reset_acted = 1'b0;
  int     core_assert_count = 0;
  longint fab_edge_at_release = 0;
  longint ahb_transfers = 0;
  longint stray_rdata_idle = 0;

  function automatic logic [11:0] branch_addr(input int b, input logic [7:0] offset);
    return {4'(b + 1), offset};
  endfunction

  function automatic logic [11:0] weight_addr(input int b, input int m, input int k, input bit q);
    return {4'(b + 1), 8'(8'h80 + 8 * (4 * m + k) + (q ? 4 : 0))};
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  // register view: effect of a completed write
  function automatic void apply_write(input logic [11:0] addr, input logic [31:0] data);
    int page;
    int b;
    page = int'(addr[11:8]);
    if (page == 0) begin
      if (addr[7:0] == SPINE_BASIS_CTRL[7:0]) begin
        reg_shift = int'(data[4:0]);
      end
      if (addr[7:0] == SPINE_STATUS[7:0]) begin
        status_model = status_model & ~data[2:0];
      end
    end else if (page <= 4) begin
      b = page - 1;
      case (addr[7:0])
        BRANCH_CTRL: begin
          reg_adapt_en[b] = data[0];
          if (data[1]) begin
            if (!ref_known[b]) begin
              ref_skip[b] = 2;
            end
            clear_weights(b);
            ref_known[b] = 1'b1;
            updates_known[b] = 1'b1;
            updates_value[b] = 0;
          end
          if (data[0]) begin
            ref_known[b] = 1'b0;
            updates_known[b] = 1'b0;
          end
        end
        BRANCH_DELAY: begin
          reg_delay[b] = clamp(int'(data[8:0]), 4, 256);
        end
        BRANCH_ADAPT: begin
          reg_l[b] = clamp(int'(data[3:0]), 2, 8);
          reg_mu[b] = int'(data[11:8]);
        end
        BRANCH_DELTA: begin
          reg_delta[b] = clamp(int'(data[14:0]), 16, 16383);
        end
        default: begin
        end
      endcase
    end
  endfunction

  // register view: value a read must return, when the bench knows it
  function automatic bit expected_read(input logic [11:0] addr, output logic [31:0] value);
    int page;
    int b;
    int index;
    int m;
    int k;
    logic signed [17:0] weight;
    page = int'(addr[11:8]);
    value = '0;
    if (page == 0) begin
      case (addr[7:0])
        SPINE_ID[7:0]: value = ID_VALUE;
        SPINE_CONFIG[7:0]: begin
          value = 32'(taps_m);
          return taps_m > 0;
        end
        SPINE_BASIS_CTRL[7:0]: value = 32'(reg_shift);
        SPINE_STATUS[7:0]: value = {29'd0, status_model};
        default: value = '0;
      endcase
      return 1'b1;
    end
    if (page > 4) begin
      return 1'b1;
    end
    b = page - 1;
    if (addr[7:0] >= 8'h80) begin
      index = (int'(addr[7:0]) - 'h80) / 8;
      m = index / 4;
      k = index % 4;
      if (taps_m == 0) begin
        return 1'b0;
      end
      if (m >= taps_m) begin
        return 1'b1;
      end
      if (!ref_known[b]) begin
        return 1'b0;
      end
      weight = addr[2] ? ref_wq[b][m][k] : ref_wi[b][m][k];
      value = 32'(weight);
      return 1'b1;
    end
    case (addr[7:0])
      BRANCH_CTRL: value = {31'd0, reg_adapt_en[b]};
      BRANCH_DELAY: value = 32'(reg_delay[b]);
      BRANCH_ADAPT: value = 32'((reg_mu[b] << 8) | reg_l[b]);
      BRANCH_DELTA: value = 32'(reg_delta[b]);
      BRANCH_STATUS: begin
        value = 32'(updates_value[b]);
        return updates_known[b];
      end
      default: value = '0;
    endcase
    return 1'b1;
  endfunction

  always @(posedge fabric_clk) begin
    fab_edge++;
    if (!fabric_rst_n) begin
      fab_low_count++;
      fab_reset_acted = 1'b1;
    end else begin
      fab_low_count = 0;
    end
  end

  task automatic drive_address(input ahb_cmd_t cmd);
    ahb_hsel = cmd.sel;
    ahb_haddr = cmd.addr;
    ahb_htrans = cmd.trans;
    ahb_hwrite = cmd.write;
    ahb_hsize = cmd.size;
  endtask

  task automatic drive_idle();
    logic [31:0] noise;
    noise = rand32();
    ahb_hsel = noise[0];
    ahb_haddr = noise[15:4];
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = noise[1];
    ahb_hsize = noise[18:16];
  endtask

  function automatic bit legal_write(input ahb_cmd_t cmd);
    return cmd.sel && cmd.trans[1] && cmd.write && cmd.size == 3'd2 && cmd.addr[1:0] == 2'b00 && !cmd.other_slave;
  endfunction

  // writes whose landing cycle moves the datapath: count them while they cross
  function automatic void track_datapath_write(input ahb_cmd_t cmd, input int step);
    int page;
    if (!legal_write(cmd)) begin
      return;
    end
    page = int'(cmd.addr[11:8]);
    if (cmd.addr == SPINE_BASIS_CTRL) begin
      if (step > 0) begin
        shift_write_issued();
      end else begin
        shift_writes--;
      end
    end else if (page >= 1 && page <= 4 && cmd.addr[7:0] == BRANCH_DELAY) begin
      delay_writes[page - 1] += step;
    end else if (page >= 1 && page <= 4 && cmd.addr[7:0] == BRANCH_CTRL && cmd.wdata[1]) begin
      clear_writes[page - 1] += step;
    end
  endfunction

  task automatic finish_transfer(input ahb_cmd_t cmd, input bit error, input logic [31:0] rdata, input int cycles);
    ahb_results[cmd.tag].done = 1'b1;
    ahb_results[cmd.tag].error = error;
    ahb_results[cmd.tag].rdata = rdata;
    ahb_results[cmd.tag].cycles = cycles;
    ahb_results[cmd.tag].end_edge = fab_edge + 1;
    ahb_transfers++;
    track_datapath_write(cmd, -1);
    // a write that overlapped a core reset is wiped by it
    if (cmd.write && !error && cmd.sel && cmd.trans[1]
        && ahb_results[cmd.tag].core_asserts == core_assert_count && core_rst_n) begin
      apply_write(cmd.addr, cmd.wdata);
    end
  endtask

  task automatic abandon_transfer(input ahb_cmd_t cmd);
    track_datapath_write(cmd, -1);
    ahb_results[cmd.tag].done = 1'b1;
    ahb_results[cmd.tag].abandoned = 1'b1;
    ahb_results[cmd.tag].end_edge = fab_edge + 1;
  endtask

  // bus master: drives at the falling edge, reads what the slave showed since the rising edge
  always @(negedge fabric_clk) begin
    bit ready;
    bit response;
    logic [31:0] read_data;
    bit falling;
    bit bus_ready;
    bit completes;
    bit complete_error;
    ahb_cmd_t finished;
    int finished_cycles;
    ready = ahb_hreadyout;
    response = ahb_hresp;
    read_data = ahb_hrdata;
    falling = fabric_rst_n && !fab_rst_req;
    if (!fabric_rst_n && fab_rst_req) begin
      fab_edge_at_release = fab_edge;
    end
    fabric_rst_n = fab_rst_req;
    other_slave_wait = 1'b0;
    completes = 1'b0;
    complete_error = 1'b0;

    if (failed) begin
      // nothing more to judge
    end else if (falling) begin
      // the master is reset with the bus: what is on it now is abandoned
      if (!addr_held && ahb_q.size() > 0) begin
        addr_cmd = ahb_q.pop_front();
        addr_held = 1'b1;
      end
      if (addr_held) begin
        drive_address(addr_cmd);
        abandon_transfer(addr_cmd);
      end else begin
        drive_idle();
      end
      if (data_on) begin
        abandon_transfer(data_cmd);
      end
      while (ahb_q.size() > 0) begin
        abandon_transfer(ahb_q.pop_front());
      end
      addr_held = 1'b0;
      data_on = 1'b0;
      ahb_hwdata = rand32();
    end else if (!fabric_rst_n) begin
      if (fab_low_count >= 1 && (ready !== 1'b1 || response !== 1'b0)) begin
        fail($sformatf("AHB: HREADYOUT=%b HRESP=%b during fabric reset, expected 1 and 0", ready, response));
      end
      drive_idle();
      ahb_hwdata = rand32();
    end else begin
      // data phase of this cycle
      if (data_on) begin
        data_cycles++;
        if (data_selected) begin
          case ({ready, response})
            2'b00: begin
              if (data_error_first) begin
                fail($sformatf("AHB: ERROR response to 0x%03h not finished in its second cycle", data_cmd.addr));
              end
            end
            2'b01: begin
              if (data_error_first) begin
                fail($sformatf("AHB: ERROR response to 0x%03h longer than two cycles", data_cmd.addr));
              end
              data_error_first = 1'b1;
            end
            2'b10: begin
              if (data_error_first) begin
                fail($sformatf("AHB: HRESP fell in the second ERROR cycle of 0x%03h", data_cmd.addr));
              end
              completes = 1'b1;
            end
            default: begin
              if (!data_error_first) begin
                fail($sformatf("AHB: one-cycle ERROR response to 0x%03h", data_cmd.addr));
              end
              completes = 1'b1;
              complete_error = 1'b1;
            end
          endcase
          if (data_cycles > AHB_HANG_CYCLES) begin
            fail($sformatf("AHB: transfer to 0x%03h still waiting after %0d cycles", data_cmd.addr, data_cycles));
          end
        end else begin
          if (ready !== 1'b1 || response !== 1'b0) begin
            fail($sformatf("AHB: IDLE, BUSY or unselected transfer (htrans %0d, hsel %0d) answered HREADYOUT=%b HRESP=%b, expected zero-wait OKAY",
                           data_cmd.trans, data_cmd.sel, ready, response));
          end
          completes = 1'b1;
        end
        if (read_data !== '0 && !(completes && !complete_error && data_selected && !data_cmd.write)) begin
          ahb_results[data_cmd.tag].stray_rdata = 1'b1;
        end
      end else begin
        if (fab_reset_acted && (ready !== 1'b1 || response !== 1'b0)) begin
          fail($sformatf("AHB: bus idle but HREADYOUT=%b HRESP=%b", ready, response));
        end
        if (fab_reset_acted && read_data !== '0) begin
          stray_rdata_idle++;
        end
      end

      // address phase of this cycle
      if (!addr_held && ahb_q.size() > 0) begin
        addr_cmd = ahb_q.pop_front();
        addr_held = 1'b1;
        ahb_results[addr_cmd.tag].core_asserts = core_assert_count;
      end
      if (addr_held) begin
        drive_address(addr_cmd);
        other_slave_wait = addr_cmd.other_slave;
      end else begin
        drive_idle();
      end
      bus_ready = ready && !other_slave_wait;
      ahb_hwdata = (data_on && data_cmd.write) ? data_cmd.wdata : rand32();

      if (completes) begin
        finished = data_cmd;
        finished_cycles = data_cycles;
        data_on = 1'b0;
        finish_transfer(finished, complete_error, read_data, finished_cycles);
      end
      if (addr_held) begin
        if (bus_ready) begin
          data_on = 1'b1;
          data_cmd = addr_cmd;
          data_selected = addr_cmd.sel && addr_cmd.trans[1];
          data_cycles = 0;
          data_error_first = 1'b0;
          ahb_results[addr_cmd.tag].taken = 1'b1;
          ahb_results[addr_cmd.tag].accept_edge = fab_edge + 1;
          addr_held = 1'b0;
        end else if (addr_cmd.other_slave) begin
          // withdrawn while another slave held HREADY low
          ahb_results[addr_cmd.tag].done = 1'b1;
          addr_held = 1'b0;
        end
      end
    end
  end

  function automatic string answer_name(input ahb_res_t result);
    if (result.abandoned) begin
      return "nothing";
    end
    if (result.error) begin
      return "ERROR";
    end
    return "OKAY";
  endfunction

  // transfer helpers
  function automatic ahb_cmd_t word_cmd(input bit write, input logic [11:0] addr, input logic [31:0] data);
    ahb_cmd_t cmd;
    cmd.tag = 0;
    cmd.sel = 1'b1;
    cmd.trans = HTRANS_NONSEQ;
    cmd.write = write;
    cmd.size = 3'd2;
    cmd.addr = addr;
    cmd.wdata = write ? data : rand32();
    cmd.other_slave = 1'b0;
    return cmd;
  endfunction

  task automatic ahb_issue(input ahb_cmd_t cmd, output int tag);
    ahb_res_t blank;
    blank = '{default: '0};
    blank.core_asserts = core_assert_count;
    tag = ahb_tag_next;
    ahb_tag_next++;
    cmd.tag = tag;
    track_datapath_write(cmd, 1);
    ahb_results[tag] = blank;
    ahb_q.push_back(cmd);
  endtask

  task automatic ahb_wait(input int tag, output ahb_res_t result);
    while (!ahb_results[tag].done) begin
      @(posedge fabric_clk);
    end
    result = ahb_results[tag];
    ahb_results.delete(tag);
  endtask

  task automatic ahb_do(input ahb_cmd_t cmd, output ahb_res_t result);
    int tag;
    ahb_issue(cmd, tag);
    ahb_wait(tag, result);
  endtask

  task automatic read_ok(input logic [11:0] addr, output logic [31:0] data);
    ahb_res_t result;
    ahb_do(word_cmd(1'b0, addr, '0), result);
    if (result.abandoned || result.error) begin
      fail($sformatf("AHB: read of 0x%03h answered %s, expected OKAY", addr, answer_name(result)));
    end
    data = result.rdata;
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    ahb_res_t result;
    ahb_do(word_cmd(1'b1, addr, data), result);
    if (result.abandoned || result.error) begin
      fail($sformatf("AHB: write of 0x%08h to 0x%03h answered %s, expected OKAY", data, addr, answer_name(result)));
    end
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_ok(addr, data);
    if (data !== expected) begin
      mismatch($sformatf("AHB read of 0x%03h (%s): expected 0x%08h got 0x%08h", addr, what, expected, data));
    end
  endtask

  // read a register and compare with the bench's register view when that is known
  task automatic read_check(input logic [11:0] addr, input string what);
    logic [31:0] data;
    logic [31:0] expected;
    bit known;
    read_ok(addr, data);
    known = expected_read(addr, expected);
    if (known && data !== expected) begin
      mismatch($sformatf("AHB read of 0x%03h (%s): expected 0x%08h got 0x%08h", addr, what, expected, data));
    end
  endtask

  task automatic expect_error(input ahb_cmd_t cmd, input string what);
    ahb_res_t result;
    ahb_do(cmd, result);
    if (result.abandoned || !result.error) begin
      fail($sformatf("AHB: %s to 0x%03h answered %s, expected ERROR", what, cmd.addr, answer_name(result)));
    end
    if (result.cycles != 2) begin
      fail($sformatf("AHB: %s to 0x%03h answered ERROR after %0d cycles, expected two cycles with no crossing",
                     what, cmd.addr, result.cycles));
    end
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge fabric_clk);
  endtask
