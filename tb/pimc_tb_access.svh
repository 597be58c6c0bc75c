  localparam int ACCESS_ROUNDS = 40;
  localparam int ISOLATED_LOWER = 8;
  localparam int ISOLATED_UPPER = 9;
  localparam int BEHIND_LOWER = 9;
  localparam int BEHIND_UPPER = 11;
  localparam int AFTER_IDLE_LOWER = 8;
  localparam int AFTER_IDLE_UPPER = 10;
  localparam real PHASE_GUARD_NS = 0.003;
  localparam int GUARDED_LEAST = 2;
  localparam longint GUARD_SEARCH_EDGES = 6000;

  typedef enum int {ACCESS_READ, ACCESS_WRITE, ACCESS_BEHIND, ACCESS_AFTER_IDLE} access_kind_t;

  int     access_min [4] = '{1000, 1000, 1000, 1000};
  int     access_max [4] = '{-1, -1, -1, -1};
  int     access_count [4] = '{0, 0, 0, 0};
  int     rule_upper = 0;
  int     rule_lower = 0;
  int     guarded_quarter = 0;
  int     guarded_half = 0;
  longint crossing_last_end = 0;

  // time from a data phase's first fabric edge to the next core edge, in (0, core_period]
  function automatic real access_phase(input longint fabric_edge_number);
    real position;
    real lead;
    position = (fabric_edge_time(fabric_edge_number) - core_start) / core_period;
    lead = ($ceil(position) - position) * core_period;
    return lead > 0.0 ? lead : core_period;
  endfunction

  function automatic bit near_phase(input real phase, input real boundary);
    return phase > boundary - PHASE_GUARD_NS && phase < boundary + PHASE_GUARD_NS;
  endfunction

  function automatic void note_access(input access_kind_t kind, input int cycles);
    access_count[kind]++;
    if (cycles < access_min[kind]) begin
      access_min[kind] = cycles;
    end
    if (cycles > access_max[kind]) begin
      access_max[kind] = cycles;
    end
  endfunction

  function automatic string access_name(input ahb_cmd_t cmd);
    if (cmd.write) begin
      return $sformatf("write of 0x%03h", cmd.addr);
    end
    return $sformatf("read of 0x%03h", cmd.addr);
  endfunction

  function automatic bit crosses(input ahb_cmd_t cmd);
    return cmd.sel && cmd.trans[1] && cmd.size == 3'd2 && cmd.addr[1:0] == 2'b00;
  endfunction

  // a crossing transfer, judged by how close it follows the last one that crossed
  task automatic check_crossing(input ahb_cmd_t cmd, input ahb_res_t result, output string placement);
    longint gap;
    real phase;
    int lower;
    int upper;
    access_kind_t kind;
    gap = result.accept_edge - crossing_last_end;
    case (gap)
      0: placement = "right behind a transfer";
      1: placement = "one IDLE cycle after a transfer";
      default: placement = "isolated";
    endcase
    if (!result.taken || result.abandoned || result.error) begin
      fail($sformatf("AHB: %s (%s) answered %s, expected OKAY", access_name(cmd), placement, answer_name(result)));
    end
    if (result.stray_rdata) begin
      mismatch($sformatf("AHB: %s (%s) drove HRDATA nonzero outside the last data-phase cycle of a read",
                         access_name(cmd), placement));
    end

    phase = access_phase(result.accept_edge);
    if (gap == 0) begin
      kind = ACCESS_BEHIND;
      lower = BEHIND_LOWER;
      upper = BEHIND_UPPER;
    end else if (gap == 1) begin
      kind = ACCESS_AFTER_IDLE;
      lower = AFTER_IDLE_LOWER;
      upper = AFTER_IDLE_UPPER;
    end else begin
      kind = cmd.write ? ACCESS_WRITE : ACCESS_READ;
      lower = ISOLATED_LOWER;
      upper = ISOLATED_LOWER;
      // either value beside a boundary: edges are rounded to 1 ps, and the clocks keep 9:4 only to 0.2 ps
      if (near_phase(phase, core_period / 4.0)) begin
        upper = ISOLATED_UPPER;
        guarded_quarter++;
      end else if (near_phase(phase, core_period / 2.0)) begin
        upper = ISOLATED_UPPER;
        guarded_half++;
      end else if (phase > core_period / 4.0 && phase <= core_period / 2.0) begin
        lower = ISOLATED_UPPER;
        upper = ISOLATED_UPPER;
        rule_upper++;
      end else begin
        rule_lower++;
      end
    end
    if (result.cycles < lower || result.cycles > upper) begin
      mismatch($sformatf("AHB: %s (%s) took %0d fabric cycles at a phase of %0.0f ps, expected %s",
                         access_name(cmd), placement, result.cycles, phase * 1000.0,
                         lower == upper ? $sformatf("%0d", lower) : $sformatf("%0d to %0d", lower, upper)));
    end
    note_access(kind, result.cycles);
    crossing_last_end = result.end_edge;
  endtask

  task automatic check_result(input ahb_cmd_t cmd, input ahb_res_t result);
    logic [31:0] expected;
    string placement;
    if (!cmd.sel || !cmd.trans[1]) begin
      return;
    end
    if (!crosses(cmd)) begin
      if (result.abandoned || !result.error || result.cycles != 2) begin
        fail($sformatf("AHB: %s with hsize %0d answered %s after %0d cycles, expected a two-cycle ERROR",
                       access_name(cmd), cmd.size, answer_name(result), result.cycles));
      end
      return;
    end
    check_crossing(cmd, result, placement);
    if (!cmd.write && expected_read(cmd.addr, expected) && result.rdata !== expected) begin
      mismatch($sformatf("AHB: %s (%s) returned 0x%08h, expected 0x%08h",
                         access_name(cmd), placement, result.rdata, expected));
    end
  endtask

  // transfers issued back to back, each checked as it ends
  task automatic access_chain(input ahb_cmd_t cmds [$]);
    int tags [$];
    int tag;
    ahb_res_t result;
    foreach (cmds[i]) begin
      ahb_issue(cmds[i], tag);
      tags.push_back(tag);
    end
    foreach (cmds[i]) begin
      ahb_wait(tags[i], result);
      check_result(cmds[i], result);
    end
  endtask

  // a register and an in-range value other than the one it holds
  task automatic pick_write(input bit branch_only, output ahb_cmd_t cmd);
    logic [11:0] addr;
    logic [31:0] value;
    logic [31:0] old;
    int b;
    do begin
      b = rand_range(0, 3);
      case (rand_range(branch_only ? 1 : 0, 3))
        0: begin
          addr = SPINE_BASIS_CTRL;
          value = 32'(rand_range(0, 31));
        end
        1: begin
          addr = branch_addr(b, BRANCH_DELAY);
          value = 32'(rand_range(4, 256));
        end
        2: begin
          addr = branch_addr(b, BRANCH_ADAPT);
          value = 32'((rand_range(0, 15) << 8) | rand_range(2, 8));
        end
        default: begin
          addr = branch_addr(b, BRANCH_DELTA);
          value = 32'(rand_range(16, 16383));
        end
      endcase
      void'(expected_read(addr, old));
    end while (old == value);
    cmd = word_cmd(1'b1, addr, value);
  endtask

  // any crossing transfer whose read value the bench knows, unmapped pages included
  task automatic pick_any(output ahb_cmd_t cmd);
    logic [11:0] addr;
    bit write;
    write = rand_range(0, 1) == 1;
    case (rand_range(0, 5))
      0: addr = SPINE_ID;
      1: addr = 12'h010;
      2: addr = {4'(rand_range(5, 15)), 6'(rand32()), 2'b00};
      default: begin
        pick_write(1'b0, cmd);
        if (write) begin
          return;
        end
        addr = cmd.addr;
      end
    endcase
    cmd = word_cmd(write, addr, rand32());
  endtask

  function automatic ahb_cmd_t read_of(input ahb_cmd_t cmd);
    return word_cmd(1'b0, cmd.addr, '0);
  endfunction

  // two to five IDLE cycles after the last data phase
  task automatic access_pause();
    fabric_cycles(rand_range(1, 4));
  endtask

  // next fabric edge at which a data phase would start beside a boundary still short of its count
  function automatic longint guarded_edge(input longint from);
    real phase;
    for (longint edge_number = from; edge_number < from + GUARD_SEARCH_EDGES; edge_number++) begin
      phase = access_phase(edge_number);
      if ((guarded_quarter < GUARDED_LEAST && near_phase(phase, core_period / 4.0))
          || (guarded_half < GUARDED_LEAST && near_phase(phase, core_period / 2.0))) begin
        return edge_number;
      end
    end
    return -1;
  endfunction

  // isolated writes and reads of them placed beside each boundary of the phase rule, which the
  // clocks' drift brings a data phase start to only every 4500 fabric cycles or so
  task automatic access_beside_boundaries();
    longint address_edge;
    ahb_cmd_t write;
    ahb_cmd_t cmd;
    ahb_res_t result;
    int tag;
    bit reading;
    reading = 1'b0;
    while (guarded_quarter < GUARDED_LEAST || guarded_half < GUARDED_LEAST) begin
      address_edge = guarded_edge(fabric_edge_now() + 3);
      if (address_edge < 0) begin
        fail($sformatf("bench: no data phase starts within %0.0f ps of a boundary of the phase rule in %0d fabric cycles",
                       PHASE_GUARD_NS * 1000.0, GUARD_SEARCH_EDGES));
        return;
      end
      if (!reading) begin
        pick_write(1'b0, write);
      end
      cmd = reading ? read_of(write) : write;
      fabric_wait_edge(address_edge - 1);
      ahb_issue(cmd, tag);
      ahb_wait(tag, result);
      if (result.accept_edge != address_edge) begin
        fail($sformatf("bench: %s placed beside a boundary taken at fabric edge %0d, planned %0d",
                       access_name(cmd), result.accept_edge, address_edge));
        return;
      end
      check_result(cmd, result);
      reading = !reading;
    end
  endtask

  task automatic test_access();
    ahb_cmd_t write;
    ahb_cmd_t other;
    ahb_cmd_t refused;
    ahb_cmd_t busy;
    ahb_cmd_t chain [$];

    power_on_reset();
    wait_bridge_ready();
    read_config();
    @(posedge fabric_clk);
    crossing_last_end = fabric_edge_now();

    for (int round = 0; round < ACCESS_ROUNDS; round++) begin
      // isolated write, then an isolated read of it
      pick_write(1'b0, write);
      access_pause();
      access_chain('{write});
      access_pause();
      access_chain('{read_of(write)});

      // a write and a read of it right behind, in bus order
      pick_write(1'b0, write);
      access_pause();
      access_chain('{write, read_of(write)});

      // any pair right behind each other
      pick_any(other);
      access_pause();
      chain = '{other};
      pick_any(other);
      chain.push_back(other);
      access_chain(chain);

      // a branch write, then a read one IDLE cycle after it
      pick_write(1'b1, write);
      access_pause();
      access_chain('{write});
      access_chain('{read_of(write)});

      // a read, then any transfer one IDLE cycle after it
      pick_any(other);
      access_pause();
      access_chain('{read_of(other)});
      access_chain('{other});

      // an ERROR response right behind leaves the handshake as it was, so the third transfer is isolated
      pick_any(other);
      refused = word_cmd(1'b1, SPINE_BASIS_CTRL, 32'd1);
      refused.size = 3'(rand_range(0, 1));
      pick_write(1'b0, write);
      access_pause();
      access_chain('{other, refused, write});

      // a BUSY cycle right behind counts as an IDLE cycle
      pick_any(other);
      busy = word_cmd(1'b1, SPINE_BASIS_CTRL, 32'd2);
      busy.trans = HTRANS_BUSY;
      access_pause();
      access_chain('{other, busy, read_of(write)});
    end

    access_beside_boundaries();

    if (stray_rdata_idle != 0) begin
      mismatch($sformatf("AHB: HRDATA not zero in %0d cycles of an idle bus", stray_rdata_idle));
    end
    $display("access latency: %0d isolated transfers held to the phase rule (%0d upper, %0d lower), %0d beside its quarter-period boundary and %0d beside its half-period boundary; %0d right behind, %0d after one IDLE cycle",
             rule_upper + rule_lower, rule_upper, rule_lower, guarded_quarter, guarded_half, access_count[ACCESS_BEHIND],
             access_count[ACCESS_AFTER_IDLE]);
    if (rule_upper < ACCESS_ROUNDS / 4 || rule_lower < ACCESS_ROUNDS
        || guarded_quarter < GUARDED_LEAST || guarded_half < GUARDED_LEAST
        || access_count[ACCESS_BEHIND] != 2 * ACCESS_ROUNDS || access_count[ACCESS_AFTER_IDLE] != 3 * ACCESS_ROUNDS) begin
      fail("bench: the access run fell short of its planned cases");
    end
    $display("FIGURE access_read_cycles_min %0d", access_min[ACCESS_READ]);
    $display("FIGURE access_read_cycles_max %0d", access_max[ACCESS_READ]);
    $display("FIGURE access_write_cycles_min %0d", access_min[ACCESS_WRITE]);
    $display("FIGURE access_write_cycles_max %0d", access_max[ACCESS_WRITE]);
    $display("FIGURE access_behind_cycles_min %0d", access_min[ACCESS_BEHIND]);
    $display("FIGURE access_behind_cycles_max %0d", access_max[ACCESS_BEHIND]);
    $display("FIGURE access_after_idle_cycles_min %0d", access_min[ACCESS_AFTER_IDLE]);
    $display("FIGURE access_after_idle_cycles_max %0d", access_max[ACCESS_AFTER_IDLE]);
  endtask
