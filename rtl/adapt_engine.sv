module adapt_engine #(
  parameter int TAPS = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,
  input  logic                   clear,
  input  logic                   snap_take,
  input  logic [TAPS*128-1:0]    snap_taps,
  input  logic                   err_take,
  input  logic [33:0]            err,
  input  logic [3:0]             forget_shift,
  input  logic [3:0]             mu_shift,
  input  logic [14:0]            delta,
  output logic                   w_done,
  output logic [TAPS*4*36-1:0]   w_acc,
  output logic [15:0]            updates
);

  // two lanes (taps) per multiply-accumulate unit, lanes past TAPS carry zero
  localparam int UNITS = (TAPS + 1) / 2;
  localparam int LANES = 2 * UNITS;

  // schedule, in cycles from the Givens engine's row 0 entry (t0)
  localparam int FORWARD_BEGIN = 148;
  localparam int BACK_BEGIN = 213;
  localparam int FORWARD_LAST = 64;
  localparam int BACK_LAST = 70;
  localparam int FORWARD_SLOTS = 14;
  localparam int BACK_SLOTS = 16;
  localparam int FINISH = 287;

  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_MAC = 3'd1;
  localparam logic [2:0] OP_SCALE = 3'd2;
  localparam logic [2:0] OP_STEP = 3'd3;
  localparam logic [2:0] OP_POWER = 3'd4;

  typedef struct packed {
    logic [2:0] kind;
    logic       back;
    logic       lane;
    logic [1:0] row;
    logic [1:0] column;
    logic       first;
    logic       last;
    logic       load;
  } op_t;

  function automatic op_t make_op(
    input logic [2:0] kind,
    input logic [1:0] row,
    input logic [1:0] column,
    input logic first,
    input logic last,
    input logic load
  );
    op_t op;
    op.kind = kind;
    op.back = 1'b0;
    op.lane = 1'b0;
    op.row = row;
    op.column = column;
    op.first = first;
    op.last = last;
    op.load = load;
    return op;
  endfunction

  // forward substitution and power, one op per lane every four cycles
  function automatic op_t forward_op(input logic [3:0] index);
    case (index)
      4'd0: return make_op(OP_MAC, 0, 0, 1'b1, 1'b1, 1'b1);
      4'd2: return make_op(OP_SCALE, 0, 0, 1'b0, 1'b0, 1'b0);
      4'd3: return make_op(OP_MAC, 1, 0, 1'b1, 1'b1, 1'b0);
      4'd4: return make_op(OP_MAC, 2, 0, 1'b1, 1'b0, 1'b0);
      4'd5: return make_op(OP_SCALE, 1, 0, 1'b0, 1'b0, 1'b0);
      4'd6: return make_op(OP_MAC, 2, 1, 1'b0, 1'b1, 1'b0);
      4'd7: return make_op(OP_MAC, 3, 0, 1'b1, 1'b0, 1'b0);
      4'd8: return make_op(OP_SCALE, 2, 0, 1'b0, 1'b0, 1'b0);
      4'd9: return make_op(OP_MAC, 3, 1, 1'b0, 1'b0, 1'b0);
      4'd10: return make_op(OP_MAC, 3, 2, 1'b0, 1'b1, 1'b0);
      4'd11: return make_op(OP_POWER, 0, 0, 1'b1, 1'b0, 1'b0);
      4'd12: return make_op(OP_SCALE, 3, 0, 1'b0, 1'b0, 1'b0);
      4'd13: return make_op(OP_POWER, 0, 1, 1'b0, 1'b1, 1'b0);
      default: return make_op(OP_NONE, 2'd0, 2'd0, 1'b0, 1'b0, 1'b0);
    endcase
  endfunction

  // step and back substitution
  function automatic op_t back_op(input logic [3:0] index);
    case (index)
      4'd0: return make_op(OP_STEP, 3, 0, 1'b0, 1'b0, 1'b0);
      4'd1: return make_op(OP_STEP, 0, 0, 1'b0, 1'b0, 1'b0);
      4'd2: return make_op(OP_MAC, 3, 0, 1'b1, 1'b1, 1'b1);
      4'd3: return make_op(OP_STEP, 1, 0, 1'b0, 1'b0, 1'b0);
      4'd4: return make_op(OP_SCALE, 3, 0, 1'b0, 1'b0, 1'b0);
      4'd5: return make_op(OP_STEP, 2, 0, 1'b0, 1'b0, 1'b0);
      4'd6: return make_op(OP_MAC, 2, 3, 1'b1, 1'b1, 1'b0);
      4'd7: return make_op(OP_MAC, 1, 3, 1'b1, 1'b0, 1'b0);
      4'd8: return make_op(OP_SCALE, 2, 0, 1'b0, 1'b0, 1'b0);
      4'd9: return make_op(OP_MAC, 1, 2, 1'b0, 1'b1, 1'b0);
      4'd10: return make_op(OP_MAC, 0, 3, 1'b1, 1'b0, 1'b0);
      4'd11: return make_op(OP_SCALE, 1, 0, 1'b0, 1'b0, 1'b0);
      4'd12: return make_op(OP_MAC, 0, 2, 1'b0, 1'b0, 1'b0);
      4'd13: return make_op(OP_MAC, 0, 1, 1'b0, 1'b1, 1'b0);
      4'd15: return make_op(OP_SCALE, 0, 0, 1'b0, 1'b0, 1'b0);
      default: return make_op(OP_NONE, 2'd0, 2'd0, 1'b0, 1'b0, 1'b0);
    endcase
  endfunction

  function automatic logic [2:0] upper_index(input logic [1:0] row, input logic [1:0] column);
    logic [3:0] pair;
    pair = {row, column};
    case (pair)
      4'b0001: return 3'd0;
      4'b0010: return 3'd1;
      4'b0011: return 3'd2;
      4'b0110: return 3'd3;
      4'b0111: return 3'd4;
      default: return 3'd5;
    endcase
  endfunction

  function automatic logic signed [17:0] sat18(input logic signed [36:0] value);
    if (value[36:17] == {20{value[36]}}) begin
      return value[17:0];
    end
    return value[36] ? -18'sd131072 : 18'sd131071;
  endfunction

  function automatic logic [3:0] bit_length(input logic [15:0] value);
    logic [3:0] length;
    length = 4'd0;
    for (int b = 0; b < 16; b++) begin
      if (value[b]) begin
        length = 4'(b + 1);
      end
    end
    return length;
  endfunction

  // full-adder row: sum and carry of three rows
  function automatic logic [79:0] compress(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
    logic [39:0] carry;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {a ^ b ^ c, carry};
  endfunction

  function automatic logic [79:0] reduce_power(input logic [39:0] rows [0:7]);
    logic [39:0] sum [0:5];
    logic [39:0] carry [0:5];
    {sum[0], carry[0]} = compress(rows[0], rows[1], rows[2]);
    {sum[1], carry[1]} = compress(rows[3], rows[4], rows[5]);
    {sum[2], carry[2]} = compress(sum[0], carry[0], sum[1]);
    {sum[3], carry[3]} = compress(carry[1], rows[6], rows[7]);
    {sum[4], carry[4]} = compress(sum[2], carry[2], sum[3]);
    return compress(sum[4], carry[4], carry[3]);
  endfunction

  // update slots
  logic [1:0] next_slot;
  logic start;
  logic [1:0] start_slot;
  logic [3:0] live;
  logic [3:0] entered;
  logic [8:0] age [0:3];
  logic [7:0] qr_age [0:3];
  logic [3:0] mu [0:3];
  logic signed [16:0] error_re [0:3];
  logic signed [16:0] error_im [0:3];
  logic [3:0] finishing;
  logic finish_next;
  logic finish;

  // Givens engine and banks
  logic [95:0] qr_row;
  logic qr_enter;
  logic [1:0] qr_enter_slot;
  logic diag_write;
  logic [1:0] diag_row;
  logic [1:0] diag_slot;
  logic [15:0] diag_value;
  logic upper_write;
  logic [2:0] upper_write_index;
  logic [1:0] upper_write_slot;
  logic [31:0] upper_write_value;
  logic [3:0] diag_length;

  logic recip_valid;
  logic [7:0] recip_tag;
  logic [26:0] recip_quotient;
  logic [4:0] recip_hold;
  logic recip_clk;

  logic [15:0] forward_length;
  logic [67:0] forward_mantissa;
  logic [191:0] forward_upper;
  logic [15:0] back_length;
  logic [67:0] back_mantissa;
  logic [191:0] back_upper;
  logic [TAPS*96-1:0] forward_taps;

  // sequencers
  logic forward_active;
  logic [6:0] forward_count;
  logic [1:0] forward_slot;
  logic [1:0] forward_next_slot;
  logic back_active;
  logic [6:0] back_count;
  logic [1:0] back_slot;
  logic [1:0] back_next_slot;
  logic forward_arm;
  logic back_arm;
  logic [1:0] forward_arm_slot;
  logic [1:0] back_arm_slot;
  logic forward_trigger;
  logic back_trigger;
  logic [1:0] forward_trigger_slot;
  logic [1:0] back_trigger_slot;
  logic forward_next_active;
  logic [6:0] forward_next_count;
  logic back_next_active;
  logic [6:0] back_next_count;
  logic forward_issue;
  logic back_issue;
  op_t next_op;
  op_t issue_op;
  op_t stage_op [1:4];

  logic mac_clk;
  logic weight_clk;

  // operand selects, decoded a cycle ahead and kept one-hot
  logic [5:0] next_forward_upper;
  logic [5:0] next_back_upper;
  logic next_error;
  logic [3:0] next_forward_mantissa;
  logic [3:0] next_back_mantissa;
  logic [7:0] next_z;
  logic [7:0] next_d;
  logic [1:0] next_forward_n;
  logic [1:0] next_back_n;
  logic [3:0] next_pair;
  logic [5:0] select_forward_upper;
  logic [5:0] select_back_upper;
  logic select_error;
  logic [3:0] select_forward_mantissa;
  logic [3:0] select_back_mantissa;
  logic [7:0] select_z;
  logic [7:0] select_d;
  logic [1:0] select_forward_n;
  logic [1:0] select_back_n;
  logic [3:0] select_pair;

  // issue operands shared by every unit
  logic signed [17:0] issue_a_re;
  logic signed [17:0] issue_a_im;
  logic signed [17:0] issue_mantissa;
  logic [3:0] issue_negate;
  logic issue_round;
  logic [4:0] issue_round_bit;

  // step size
  logic [39:0] power_rows [0:7];
  logic [39:0] power_sum;
  logic [39:0] power_carry;
  logic [20:0] power_low;
  logic [19:0] power_high_sum;
  logic [19:0] power_high_carry;
  logic [20:0] power_high_total;
  logic [39:0] power_total;
  logic [5:0] power_length;
  logic [4:0] step_shift;
  logic [4:0] next_shift;
  logic [4:0] result_shift;
  logic [14:0] result_mask;
  logic signed [17:0] weight_step_re [0:LANES-1][0:3];
  logic signed [17:0] weight_step_im [0:LANES-1][0:3];
  logic [36:0] lane_power_re [0:LANES-1];
  logic [36:0] lane_power_im [0:LANES-1];

  // row 0 data for the Givens engine, entry j as 16-bit I and Q
  logic [127:0] givens_row;

  for (genvar j = 0; j < 4; j++) begin : g_row
    assign givens_row[32 * j + 16 +: 16] = 16'($signed(qr_row[24 * j + 12 +: 12]));
    assign givens_row[32 * j +: 16] = 16'($signed(qr_row[24 * j +: 12]));
  end

  // slot bookkeeping
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      next_slot <= 2'd0;
      start <= 1'b0;
    end else begin
      start <= err_take;
      if (err_take) begin
        next_slot <= next_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (err_take) begin
      start_slot <= next_slot;
      error_re[next_slot] <= err[33:17];
      error_im[next_slot] <= err[16:0];
    end
    if (start) begin
      mu[start_slot] <= mu_shift;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slot
    assign finishing[s] = live[s] && age[s] == 9'(FINISH);

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        live[s] <= 1'b0;
        entered[s] <= 1'b0;
        age[s] <= 9'd0;
        qr_age[s] <= 8'd0;
      end else begin
        if (err_take && next_slot == 2'(s)) begin
          live[s] <= 1'b1;
          entered[s] <= 1'b0;
          age[s] <= 9'd0;
        end else if (live[s]) begin
          live[s] <= !finishing[s];
          age[s] <= age[s] + 9'd1;
        end
        if (qr_enter && qr_enter_slot == 2'(s)) begin
          entered[s] <= 1'b1;
          qr_age[s] <= 8'd1;
        end else if (entered[s] && qr_age[s] != 8'hff) begin
          qr_age[s] <= qr_age[s] + 8'd1;
        end
      end
    end
  end

  // the weight update is decoded a cycle ahead, since it selects every weight register
  always_comb begin
    finish_next = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (live[s] && age[s] == 9'(FINISH - 1)) begin
        finish_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      finish <= 1'b0;
    end else begin
      finish <= finish_next;
    end
  end

  givens_engine u_givens (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .clear        (clear),
    .start        (start),
    .start_slot   (start_slot),
    .forget_shift (forget_shift),
    .delta        (delta),
    .data_row     (givens_row),
    .enter        (qr_enter),
    .enter_slot   (qr_enter_slot),
    .diag_write   (diag_write),
    .diag_row     (diag_row),
    .diag_slot    (diag_slot),
    .diag_value   (diag_value),
    .cross_write  (upper_write),
    .cross_index  (upper_write_index),
    .cross_slot   (upper_write_slot),
    .cross_value  (upper_write_value)
  );

  snapshot_bank #(
    .TAPS (TAPS)
  ) u_snapshot (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .take        (snap_take),
    .take_slot   (next_slot),
    .taps        (snap_taps),
    .row_load    (start),
    .row_slot    (start_slot),
    .row         (qr_row),
    .read_enable (forward_next_active),
    .read_slot   (forward_next_slot),
    .read_taps   (forward_taps)
  );

  // reciprocal of each new r_kk, kept as bit length and 17-bit mantissa
  assign diag_length = bit_length(diag_value);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      recip_hold <= 5'd0;
    end else if (diag_write) begin
      recip_hold <= 5'd20;
    end else if (recip_hold != 5'd0) begin
      recip_hold <= recip_hold - 5'd1;
    end
  end

  clk_gate u_recip_gate (
    .clk         (clk),
    .enable      (diag_write | (recip_hold != 5'd0)),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (recip_clk)
  );

  recip_unit #(
    .Q         (30),
    .TAG_WIDTH (8)
  ) u_recip (
    .clk       (recip_clk),
    .rst       (rst | clear),
    .in_valid  (diag_write),
    .in_tag    ({diag_slot, diag_row, 4'd15 - diag_length}),
    .divisor   (diag_value[14:0]),
    .out_valid (recip_valid),
    .out_tag   (recip_tag),
    .quotient  (recip_quotient)
  );

  r_bank u_bank (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .length_write     (diag_write),
    .length_slot      (diag_slot),
    .length_row       (diag_row),
    .length_value     (diag_length),
    .mantissa_write   (recip_valid),
    .mantissa_slot    (recip_tag[7:6]),
    .mantissa_row     (recip_tag[5:4]),
    .mantissa_value   (17'(recip_quotient >> recip_tag[3:0])),
    .cross_write      (upper_write),
    .cross_slot       (upper_write_slot),
    .cross_index      (upper_write_index),
    .cross_value      (upper_write_value),
    .read_enable      (forward_next_active | back_next_active),
    .forward_slot     (forward_next_slot),
    .forward_length   (forward_length),
    .forward_mantissa (forward_mantissa),
    .forward_cross    (forward_upper),
    .back_slot        (back_next_slot),
    .back_length      (back_length),
    .back_mantissa    (back_mantissa),
    .back_cross       (back_upper)
  );

  // window sequencers
  // The forward window issues on even cycles from t0 and the back window on
  // odd ones. Each window spans less than 72 cycles and t0 is a multiple of
  // four, so no two updates ever meet in a unit, whatever their spacing.
  // Each window start is decoded a cycle early and registered, because the slot it selects
  // drives every read port of the R and snapshot banks.
  always_comb begin
    forward_arm = 1'b0;
    back_arm = 1'b0;
    forward_arm_slot = forward_trigger_slot;
    back_arm_slot = back_trigger_slot;
    for (int s = 0; s < 4; s++) begin
      if (live[s] && entered[s] && qr_age[s] == 8'(FORWARD_BEGIN - 2)) begin
        forward_arm = 1'b1;
        forward_arm_slot = 2'(s);
      end
      if (live[s] && entered[s] && qr_age[s] == 8'(BACK_BEGIN - 2)) begin
        back_arm = 1'b1;
        back_arm_slot = 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      forward_trigger <= 1'b0;
      back_trigger <= 1'b0;
    end else begin
      forward_trigger <= forward_arm;
      back_trigger <= back_arm;
    end
    forward_trigger_slot <= forward_arm_slot;
    back_trigger_slot <= back_arm_slot;
  end

  always_comb begin
    forward_next_slot = forward_trigger ? forward_trigger_slot : forward_slot;
    back_next_slot = back_trigger ? back_trigger_slot : back_slot;
    forward_next_active = forward_trigger || (forward_active && forward_count != 7'(FORWARD_LAST));
    forward_next_count = forward_count;
    if (forward_trigger) begin
      forward_next_count = 7'd0;
    end else if (forward_active) begin
      forward_next_count = forward_count + 7'd1;
    end
    back_next_active = back_trigger || (back_active && back_count != 7'(BACK_LAST));
    back_next_count = back_count;
    if (back_trigger) begin
      back_next_count = 7'd0;
    end else if (back_active) begin
      back_next_count = back_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      forward_active <= 1'b0;
      forward_count <= 7'd0;
      back_active <= 1'b0;
      back_count <= 7'd0;
    end else begin
      forward_active <= forward_next_active;
      forward_count <= forward_next_count;
      back_active <= back_next_active;
      back_count <= back_next_count;
    end
  end

  always_ff @(posedge clk) begin
    forward_slot <= forward_next_slot;
    back_slot <= back_next_slot;
  end

  // ops decoded a cycle ahead of issue
  assign forward_issue = forward_next_active && !forward_next_count[0] && forward_next_count[6:2] < 5'(FORWARD_SLOTS);
  assign back_issue = back_next_active && !back_next_count[0] && back_next_count[6:2] < 5'(BACK_SLOTS);

  always_comb begin
    next_op = make_op(OP_NONE, 2'd0, 2'd0, 1'b0, 1'b0, 1'b0);
    if (forward_issue) begin
      next_op = forward_op(forward_next_count[5:2]);
      next_op.lane = forward_next_count[1];
    end else if (back_issue) begin
      next_op = back_op(back_next_count[5:2]);
      next_op.back = 1'b1;
      next_op.lane = back_next_count[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      issue_op <= make_op(OP_NONE, 2'd0, 2'd0, 1'b0, 1'b0, 1'b0);
    end else begin
      issue_op <= next_op;
    end
  end

  clk_gate u_mac_gate (
    .clk         (clk),
    .enable      (forward_active | back_active),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (mac_clk)
  );

  always_ff @(posedge mac_clk) begin
    if (rst || clear) begin
      for (int j = 1; j <= 4; j++) begin
        stage_op[j] <= make_op(OP_NONE, 2'd0, 2'd0, 1'b0, 1'b0, 1'b0);
      end
    end else begin
      stage_op[1] <= issue_op;
      for (int j = 2; j <= 4; j++) begin
        stage_op[j] <= stage_op[j - 1];
      end
    end
  end

  always_comb begin
    next_forward_upper = 6'd0;
    next_back_upper = 6'd0;
    next_error = 1'b0;
    next_forward_mantissa = 4'd0;
    next_back_mantissa = 4'd0;
    next_z = 8'd0;
    next_d = 8'd0;
    next_forward_n = 2'd0;
    next_back_n = 2'd0;
    next_pair = 4'd0;
    case (next_op.kind)
      OP_MAC: begin
        if (next_op.back) begin
          next_back_upper[upper_index(next_op.row, next_op.column)] = 1'b1;
          next_d[{next_op.lane, next_op.column}] = !next_op.load;
        end else begin
          next_forward_upper[upper_index(next_op.column, next_op.row)] = 1'b1;
          next_z[{next_op.lane, next_op.column}] = !next_op.load;
        end
      end
      OP_STEP: begin
        next_error = 1'b1;
        next_z[{next_op.lane, next_op.row}] = 1'b1;
      end
      OP_SCALE: begin
        if (next_op.back) begin
          next_back_mantissa[next_op.row] = 1'b1;
          next_back_n[next_op.lane] = 1'b1;
        end else begin
          next_forward_mantissa[next_op.row] = 1'b1;
          next_forward_n[next_op.lane] = 1'b1;
        end
      end
      OP_POWER: begin
        next_pair[{next_op.lane, next_op.column[0]}] = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    select_forward_upper <= next_forward_upper;
    select_back_upper <= next_back_upper;
    select_error <= next_error;
    select_forward_mantissa <= next_forward_mantissa;
    select_back_mantissa <= next_back_mantissa;
    select_z <= next_z;
    select_d <= next_d;
    select_forward_n <= next_forward_n;
    select_back_n <= next_back_n;
    select_pair <= next_pair;
  end

  // common operands: R entry or error, and the mantissa, zero when not selected
  always_comb begin
    issue_a_re = 18'd0;
    issue_a_im = 18'd0;
    issue_mantissa = 18'd0;
    for (int e = 0; e < 6; e++) begin
      issue_a_re = issue_a_re | ({18{select_forward_upper[e]}} & 18'($signed(forward_upper[32 * e + 16 +: 16])));
      issue_a_im = issue_a_im | ({18{select_forward_upper[e]}} & 18'($signed(forward_upper[32 * e +: 16])));
      issue_a_re = issue_a_re | ({18{select_back_upper[e]}} & 18'($signed(back_upper[32 * e + 16 +: 16])));
      issue_a_im = issue_a_im | ({18{select_back_upper[e]}} & 18'($signed(back_upper[32 * e +: 16])));
    end
    issue_a_re = issue_a_re | ({18{select_error}} & 18'(error_re[back_slot]));
    issue_a_im = issue_a_im | ({18{select_error}} & 18'(error_im[back_slot]));
    for (int k = 0; k < 4; k++) begin
      issue_mantissa = issue_mantissa | ({18{select_forward_mantissa[k]}} & 18'(forward_mantissa[17 * k +: 17]));
      issue_mantissa = issue_mantissa | ({18{select_back_mantissa[k]}} & 18'(back_mantissa[17 * k +: 17]));
    end
  end

  // The half LSB that rounds the step, the back numerator and the increment enters the
  // multiplier as one more row, so none of them needs an add after the product.
  always_comb begin
    issue_negate = 4'b0000;
    issue_round = 1'b0;
    issue_round_bit = 5'd14;
    case (issue_op.kind)
      OP_MAC: begin
        issue_negate = issue_op.back ? 4'b0111 : 4'b1101;
        issue_round = issue_op.back && issue_op.first;
        issue_round_bit = 5'(back_length[4 * issue_op.row +: 4] - 4'd1);
      end
      OP_STEP: begin
        issue_negate = 4'b0010;
        issue_round = 1'b1;
        issue_round_bit = step_shift - 5'd1;
      end
      OP_SCALE: begin
        issue_round = issue_op.back;
      end
      default: begin
      end
    endcase
  end

  // shift of the numerator or step that stage 4 forms
  always_comb begin
    if (stage_op[3].kind == OP_STEP) begin
      next_shift = step_shift;
    end else if (stage_op[3].back) begin
      next_shift = 5'(back_length[4 * stage_op[3].row +: 4]);
    end else begin
      next_shift = 5'(forward_length[4 * stage_op[3].row +: 4]);
    end
  end

  // The bits of the result that must equal its sign for the shifted value to fit in 18 bits
  // are marked here, so stage 4 checks for overflow beside its shifter instead of after it.
  always_ff @(posedge mac_clk) begin
    result_shift <= next_shift;
    for (int b = 21; b < 36; b++) begin
      result_mask[b-21] <= 6'(b) >= 6'(next_shift) + 6'd17;
    end
  end

  // multiply-accumulate units
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    logic signed [17:0] first_x [0:3];
    logic signed [17:0] second_y [0:3];
    logic [36:0] real_addend;
    logic [36:0] imag_addend;
    logic signed [36:0] real_sum;
    logic signed [36:0] imag_sum;
    logic signed [17:0] real_scaled;
    logic signed [17:0] imag_scaled;

    logic signed [17:0] z_re [0:1][0:3];
    logic signed [17:0] z_im [0:1][0:3];
    logic signed [17:0] forward_n_re [0:1];
    logic signed [17:0] forward_n_im [0:1];
    logic signed [36:0] forward_acc_re [0:1];
    logic signed [36:0] forward_acc_im [0:1];
    logic [36:0] power_re [0:1];
    logic [36:0] power_im [0:1];

    logic signed [17:0] s_re [0:1][0:3];
    logic signed [17:0] s_im [0:1][0:3];
    logic signed [17:0] d_re [0:1][0:3];
    logic signed [17:0] d_im [0:1][0:3];
    logic signed [17:0] back_n_re [0:1];
    logic signed [17:0] back_n_im [0:1];
    logic signed [36:0] back_acc_re [0:1];
    logic signed [36:0] back_acc_im [0:1];

    logic signed [36:0] result_re;
    logic signed [36:0] result_im;
    logic over_re;
    logic over_im;
    logic signed [17:0] shifted_re;
    logic signed [17:0] shifted_im;

    logic signed [17:0] b_re;
    logic signed [17:0] b_im;
    logic signed [17:0] n_re;
    logic signed [17:0] n_im;
    logic signed [17:0] pair_a_re;
    logic signed [17:0] pair_a_im;
    logic signed [17:0] pair_b_re;
    logic signed [17:0] pair_b_im;
    logic signed [36:0] lane_base_re [0:1];
    logic signed [36:0] lane_base_im [0:1];

    // operand select, one-hot, so the selected terms are simply ORed
    always_comb begin
      b_re = 18'sd0;
      b_im = 18'sd0;
      pair_a_re = 18'sd0;
      pair_a_im = 18'sd0;
      pair_b_re = 18'sd0;
      pair_b_im = 18'sd0;
      for (int l = 0; l < 2; l++) begin
        for (int k = 0; k < 4; k++) begin
          b_re = b_re | ({18{select_z[4 * l + k]}} & z_re[l][k]) | ({18{select_d[4 * l + k]}} & d_re[l][k]);
          b_im = b_im | ({18{select_z[4 * l + k]}} & z_im[l][k]) | ({18{select_d[4 * l + k]}} & d_im[l][k]);
        end
        for (int c = 0; c < 2; c++) begin
          pair_a_re = pair_a_re | ({18{select_pair[2 * l + c]}} & z_re[l][2 * c]);
          pair_a_im = pair_a_im | ({18{select_pair[2 * l + c]}} & z_im[l][2 * c]);
          pair_b_re = pair_b_re | ({18{select_pair[2 * l + c]}} & z_re[l][2 * c + 1]);
          pair_b_im = pair_b_im | ({18{select_pair[2 * l + c]}} & z_im[l][2 * c + 1]);
        end
      end
      n_re = ({18{select_forward_n[0]}} & forward_n_re[0]) | ({18{select_forward_n[1]}} & forward_n_re[1]) |
             ({18{select_back_n[0]}} & back_n_re[0]) | ({18{select_back_n[1]}} & back_n_re[1]);
      n_im = ({18{select_forward_n[0]}} & forward_n_im[0]) | ({18{select_forward_n[1]}} & forward_n_im[1]) |
             ({18{select_back_n[0]}} & back_n_im[0]) | ({18{select_back_n[1]}} & back_n_im[1]);
    end

    // products re*re, im*im, re*im and im*re of a MAC or step, the mantissa times n for a scale,
    // and the four squares of a power pair
    assign first_x[0] = issue_a_re | issue_mantissa | pair_a_re;
    assign second_y[0] = b_re | n_re | pair_a_re;
    assign first_x[1] = issue_a_im | pair_a_im;
    assign second_y[1] = b_im | pair_a_im;
    assign first_x[2] = issue_a_re | issue_mantissa | pair_b_re;
    assign second_y[2] = b_im | n_im | pair_b_re;
    assign first_x[3] = issue_a_im | pair_b_im;
    assign second_y[3] = b_re | pair_b_im;

    // accumulator or group base, one stage after issue
    for (genvar l = 0; l < 2; l++) begin : g_base
      if (2 * u + l < TAPS) begin : g_tap
        assign lane_base_re[l] = 37'($signed(forward_taps[96 * (2 * u + l) + 24 * stage_op[1].row + 12 +: 12])) <<< 11;
        assign lane_base_im[l] = 37'($signed(forward_taps[96 * (2 * u + l) + 24 * stage_op[1].row +: 12])) <<< 11;
      end else begin : g_empty
        assign lane_base_re[l] = 37'sd0;
        assign lane_base_im[l] = 37'sd0;
      end
    end

    always_comb begin
      real_addend = 37'd0;
      imag_addend = 37'd0;
      case (stage_op[1].kind)
        OP_MAC: begin
          if (stage_op[1].back) begin
            if (stage_op[1].first) begin
              real_addend = 37'(s_re[stage_op[1].lane][stage_op[1].row]) <<< 6;
              imag_addend = 37'(s_im[stage_op[1].lane][stage_op[1].row]) <<< 6;
            end else begin
              real_addend = back_acc_re[stage_op[1].lane];
              imag_addend = back_acc_im[stage_op[1].lane];
            end
          end else begin
            if (stage_op[1].first) begin
              real_addend = lane_base_re[stage_op[1].lane];
              imag_addend = lane_base_im[stage_op[1].lane];
            end else begin
              real_addend = forward_acc_re[stage_op[1].lane];
              imag_addend = forward_acc_im[stage_op[1].lane];
            end
          end
        end
        OP_POWER: begin
          if (!stage_op[1].first) begin
            real_addend = power_re[stage_op[1].lane];
            imag_addend = power_im[stage_op[1].lane];
          end
        end
        default: begin
        end
      endcase
    end

    complex_mac u_mac (
      .clk         (mac_clk),
      .first_x     (first_x),
      .second_y    (second_y),
      .negate      (issue_negate),
      .round       (issue_round),
      .round_bit   (issue_round_bit),
      .real_addend (real_addend),
      .imag_addend (imag_addend),
      .real_sum    (real_sum),
      .imag_sum    (imag_sum),
      .real_scaled (real_scaled),
      .imag_scaled (imag_scaled)
    );

    // results of the final add
    always_ff @(posedge mac_clk) begin
      case (stage_op[3].kind)
        OP_MAC: begin
          if (stage_op[3].back) begin
            back_acc_re[stage_op[3].lane] <= real_sum;
            back_acc_im[stage_op[3].lane] <= imag_sum;
          end else begin
            forward_acc_re[stage_op[3].lane] <= real_sum;
            forward_acc_im[stage_op[3].lane] <= imag_sum;
          end
        end
        OP_SCALE: begin
          if (stage_op[3].back) begin
            d_re[stage_op[3].lane][stage_op[3].row] <= real_scaled;
            d_im[stage_op[3].lane][stage_op[3].row] <= imag_scaled;
          end else begin
            z_re[stage_op[3].lane][stage_op[3].row] <= real_scaled;
            z_im[stage_op[3].lane][stage_op[3].row] <= imag_scaled;
          end
        end
        OP_POWER: begin
          power_re[stage_op[3].lane] <= real_sum;
          power_im[stage_op[3].lane] <= imag_sum;
        end
        default: begin
        end
      endcase
      result_re <= real_sum;
      result_im <= imag_sum;
    end

    // numerators and the step, shifted and saturated
    assign over_re = |((result_re[35:21] ^ {15{result_re[36]}}) & result_mask);
    assign over_im = |((result_im[35:21] ^ {15{result_im[36]}}) & result_mask);
    assign shifted_re = over_re ? (result_re[36] ? -18'sd131072 : 18'sd131071) : 18'(result_re >>> result_shift);
    assign shifted_im = over_im ? (result_im[36] ? -18'sd131072 : 18'sd131071) : 18'(result_im >>> result_shift);

    always_ff @(posedge mac_clk) begin
      if (stage_op[4].kind == OP_MAC && stage_op[4].last) begin
        if (stage_op[4].back) begin
          back_n_re[stage_op[4].lane] <= shifted_re;
          back_n_im[stage_op[4].lane] <= shifted_im;
        end else begin
          forward_n_re[stage_op[4].lane] <= shifted_re;
          forward_n_im[stage_op[4].lane] <= shifted_im;
        end
      end
      if (stage_op[4].kind == OP_STEP) begin
        s_re[stage_op[4].lane][stage_op[4].row] <= shifted_re;
        s_im[stage_op[4].lane][stage_op[4].row] <= shifted_im;
      end
    end

    for (genvar l = 0; l < 2; l++) begin : g_lane
      assign lane_power_re[2 * u + l] = power_re[l];
      assign lane_power_im[2 * u + l] = power_im[l];
      for (genvar k = 0; k < 4; k++) begin : g_row
        assign weight_step_re[2 * u + l][k] = d_re[l][k];
        assign weight_step_im[2 * u + l][k] = d_im[l][k];
      end
    end
  end

  // step shift from the total power, lane parts reduced to sum and carry, then added in halves
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      power_rows[r] = 40'd0;
    end
    for (int l = 0; l < LANES; l++) begin
      power_rows[2 * l] = 40'(lane_power_re[l]);
      power_rows[2 * l + 1] = 40'(lane_power_im[l]);
    end
  end

  // the carry of the low half enters the high add as its carry-in
  assign power_high_total = {power_high_sum, power_low[20]} + {power_high_carry, power_low[20]};

  always_ff @(posedge mac_clk) begin
    if (forward_count == 7'd59) begin
      {power_sum, power_carry} <= reduce_power(power_rows);
    end
    if (forward_count == 7'd60) begin
      power_low <= {1'b0, power_sum[19:0]} + {1'b0, power_carry[19:0]};
      power_high_sum <= power_sum[39:20];
      power_high_carry <= power_carry[39:20];
    end
    if (forward_count == 7'd61) begin
      power_total <= {power_high_total[20:1], power_low[19:0]};
    end
    if (forward_count == 7'd62) begin
      power_length <= 6'd0;
      for (int b = 0; b < 40; b++) begin
        if (power_total[b]) begin
          power_length <= 6'(b + 1);
        end
      end
    end
    if (forward_count == 7'd63) begin
      if (power_length > 6'd15 + 6'(mu[forward_slot])) begin
        step_shift <= 5'(power_length - 6'd11);
      end else begin
        step_shift <= 5'd4 + 5'(mu[forward_slot]);
      end
    end
  end

  // weight accumulator, updated in the cycle before w_done
  clk_gate u_weight_gate (
    .clk         (clk),
    .enable      (finish | clear),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (weight_clk)
  );

  for (genvar m = 0; m < TAPS; m++) begin : g_tap
    for (genvar k = 0; k < 4; k++) begin : g_term
      logic signed [17:0] weight_re;
      logic signed [17:0] weight_im;

      always_ff @(posedge weight_clk) begin
        if (rst || clear) begin
          weight_re <= 18'sd0;
          weight_im <= 18'sd0;
        end else if (finish) begin
          weight_re <= sat18(37'(weight_re) + 37'(weight_step_re[m][k]));
          weight_im <= sat18(37'(weight_im) + 37'(weight_step_im[m][k]));
        end
      end

      assign w_acc[36 * (4 * m + k) +: 36] = {weight_re, weight_im};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      w_done <= 1'b0;
      updates <= 16'd0;
    end else begin
      w_done <= finish;
      if (finish) begin
        updates <= updates + 16'd1;
      end
    end
  end

endmodule
