module givens_engine (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         clear,
  input  logic         start,
  input  logic [1:0]   start_slot,
  input  logic [3:0]   forget_shift,
  input  logic [14:0]  delta,
  input  logic [127:0] data_row,
  output logic         enter,
  output logic [1:0]   enter_slot,
  output logic         diag_write,
  output logic [1:0]   diag_row,
  output logic [1:0]   diag_slot,
  output logic [15:0]  diag_value,
  output logic         cross_write,
  output logic [2:0]   cross_index,
  output logic [1:0]   cross_slot,
  output logic [31:0]  cross_value
);

  // row timing, in cycles from the row's vectoring of phi
  localparam int PHI_ROTATE = 5;
  localparam int DIAG_FORGET = 18;
  localparam int THETA_VECTOR = 20;
  localparam int CROSS_FORGET = 23;
  localparam int THETA_ROTATE = 25;
  localparam int DIAG_DONE = 40;
  localparam int HANDOFF = 44;
  localparam int CROSS_DONE = 45;
  localparam int SPACING = 4;

  localparam logic KIND_PHI = 1'b0;
  localparam logic KIND_THETA = 1'b1;

  logic [1:0] wheel;
  logic pending;
  logic [1:0] pending_slot;
  logic [3:0] pending_forget;
  logic [14:0] pending_delta;
  logic entry;

  logic [3:0] row_active;
  logic [5:0] row_count [0:3];
  logic [1:0] row_slot [0:3];
  logic [3:0] row_forget [0:3];
  logic [14:0] row_delta [0:3];

  logic [3:0] phi_vector;
  logic [3:0] theta_vector;
  logic [3:0] diag_forget;
  logic [3:0] diag_done;
  logic [3:0] phi_rotate [0:2];
  logic [3:0] cross_forget [0:2];
  logic [3:0] theta_rotate [0:2];
  logic [3:0] cross_done [0:2];

  logic busy;
  logic datapath_clk;
  logic store_clk;
  logic store_enable;

  logic signed [15:0] diag_store [0:3];
  logic signed [15:0] cross_store_re [0:5];
  logic signed [15:0] cross_store_im [0:5];

  logic vector_valid;
  logic [2:0] vector_tag;
  logic signed [15:0] vector_x;
  logic signed [15:0] vector_y;
  logic [16:0] vector_turn;
  logic [16:0] vector_turn_valid;
  logic [50:0] vector_turn_tag;
  logic signed [15:0] vector_out;

  logic [2:0] first_tag;
  logic signed [15:0] first_x;
  logic signed [15:0] first_y;
  logic [16:0] first_turn;
  logic [50:0] first_turn_tag;
  logic signed [15:0] first_out_x;
  logic signed [15:0] first_out_y;

  logic [2:0] second_tag;
  logic [16:0] second_turn;
  logic [50:0] second_turn_tag;
  logic signed [15:0] second_out_x;
  logic signed [15:0] second_out_y;

  logic signed [15:0] hold_re;
  logic signed [15:0] hold_im;

  logic forget_load;
  logic [3:0] forget_amount;
  logic signed [15:0] forget_in_re;
  logic signed [15:0] forget_in_im;
  logic signed [15:0] forget_value_re;
  logic signed [15:0] forget_value_im;
  logic signed [15:0] forget_shifted_re;
  logic signed [15:0] forget_shifted_im;
  logic signed [15:0] forget_out_re;
  logic signed [15:0] forget_out_im;

  logic [3:0] diag_pick;
  logic [5:0] cross_pick;
  logic signed [15:0] diag_floor;
  logic signed [15:0] diag_result;
  logic [1:0] done_row;
  logic [1:0] done_slot;
  logic [2:0] done_index;
  logic [1:0] cross_done_slot;

  function automatic logic [2:0] cross_base(input int row);
    if (row == 0) begin
      return 3'd0;
    end else if (row == 1) begin
      return 3'd3;
    end else begin
      return 3'd5;
    end
  endfunction

  // a positive entry whose shifted value is zero still loses one LSB
  function automatic logic signed [15:0] forget_step(input logic signed [15:0] value, input logic [3:0] amount);
    logic signed [15:0] shifted;
    shifted = value >>> (5'(amount) + 5'd1);
    if (shifted == 16'sd0 && value > 16'sd0) begin
      return 16'sd1;
    end
    return shifted;
  endfunction

  // row 0 entry wheel
  // Row k of every update issues only in cycles k mod 4 (vectoring) and
  // k+1 mod 4 (rotation), so updates entering at least 72 cycles apart
  // never meet on a pipeline, whatever their spacing.
  always_ff @(posedge clk) begin
    if (rst) begin
      wheel <= 2'd0;
    end else begin
      wheel <= wheel + 2'd1;
    end
  end

  assign entry = (start | pending) & (wheel == 2'd3) & ~clear;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pending <= 1'b0;
    end else if (entry) begin
      pending <= 1'b0;
    end else if (start) begin
      pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pending_slot <= start_slot;
      pending_forget <= forget_shift;
      pending_delta <= delta;
    end
  end

  // row sequencers
  for (genvar k = 0; k < 4; k++) begin : g_row
    localparam int CROSS = 3 - k;
    localparam int LAST = (k == 3) ? DIAG_DONE : CROSS_DONE + SPACING * (CROSS - 1);

    logic arrive;

    if (k == 0) begin : g_first
      assign arrive = entry;

      always_ff @(posedge clk) begin
        if (entry) begin
          row_slot[0] <= start ? start_slot : pending_slot;
          row_forget[0] <= start ? forget_shift : pending_forget;
          row_delta[0] <= start ? delta : pending_delta;
        end
      end
    end else begin : g_next
      assign arrive = row_active[k - 1] && row_count[k - 1] == 6'(HANDOFF) && !clear;

      always_ff @(posedge clk) begin
        if (arrive) begin
          row_slot[k] <= row_slot[k - 1];
          row_forget[k] <= row_forget[k - 1];
          row_delta[k] <= row_delta[k - 1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        row_active[k] <= 1'b0;
        row_count[k] <= 6'd0;
      end else if (arrive) begin
        row_active[k] <= 1'b1;
        row_count[k] <= 6'd0;
      end else if (row_active[k]) begin
        row_active[k] <= row_count[k] != 6'(LAST);
        row_count[k] <= row_count[k] + 6'd1;
      end
    end

    // events decoded one cycle ahead and registered
    logic [5:0] ahead;
    logic live;
    logic phi_event;
    logic diag_forget_event;
    logic theta_event;
    logic diag_done_event;
    logic [2:0] phi_rotate_event;
    logic [2:0] cross_forget_event;
    logic [2:0] theta_rotate_event;
    logic [2:0] cross_done_event;

    assign ahead = row_count[k] + 6'd1;
    assign live = row_active[k] && !clear;

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        phi_event <= 1'b0;
        diag_forget_event <= 1'b0;
        theta_event <= 1'b0;
        diag_done_event <= 1'b0;
      end else begin
        phi_event <= arrive;
        diag_forget_event <= live && ahead == 6'(DIAG_FORGET);
        theta_event <= live && ahead == 6'(THETA_VECTOR);
        diag_done_event <= live && ahead == 6'(DIAG_DONE);
      end
    end

    for (genvar i = 0; i < 3; i++) begin : g_cross
      if (i < CROSS) begin : g_used
        always_ff @(posedge clk) begin
          if (rst || clear) begin
            phi_rotate_event[i] <= 1'b0;
            cross_forget_event[i] <= 1'b0;
            theta_rotate_event[i] <= 1'b0;
            cross_done_event[i] <= 1'b0;
          end else begin
            phi_rotate_event[i] <= live && ahead == 6'(PHI_ROTATE + SPACING * i);
            cross_forget_event[i] <= live && ahead == 6'(CROSS_FORGET + SPACING * i);
            theta_rotate_event[i] <= live && ahead == 6'(THETA_ROTATE + SPACING * i);
            cross_done_event[i] <= live && ahead == 6'(CROSS_DONE + SPACING * i);
          end
        end
      end else begin : g_unused
        assign phi_rotate_event[i] = 1'b0;
        assign cross_forget_event[i] = 1'b0;
        assign theta_rotate_event[i] = 1'b0;
        assign cross_done_event[i] = 1'b0;
      end

      assign phi_rotate[i][k] = phi_rotate_event[i];
      assign cross_forget[i][k] = cross_forget_event[i];
      assign theta_rotate[i][k] = theta_rotate_event[i];
      assign cross_done[i][k] = cross_done_event[i];
    end

    assign phi_vector[k] = phi_event;
    assign diag_forget[k] = diag_forget_event;
    assign theta_vector[k] = theta_event;
    assign diag_done[k] = diag_done_event;
  end

  assign enter = phi_vector[0];
  assign enter_slot = row_slot[0];

  // datapath clock, open while any row is in flight
  assign busy = start | pending | (|row_active);

  clk_gate u_datapath_gate (
    .clk         (clk),
    .enable      (busy),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  // vectoring pipeline input
  always_comb begin
    vector_valid = 1'b0;
    vector_tag = 3'd0;
    vector_x = 16'sd0;
    vector_y = 16'sd0;
    if (phi_vector[0]) begin
      vector_valid = 1'b1;
      vector_tag = {2'd0, KIND_PHI};
      vector_x = data_row[31:16];
      vector_y = data_row[15:0];
    end
    for (int k = 1; k < 4; k++) begin
      if (phi_vector[k]) begin
        vector_valid = 1'b1;
        vector_tag = {2'(k), KIND_PHI};
        vector_x = first_out_y;
        vector_y = second_out_y;
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (theta_vector[k]) begin
        vector_valid = 1'b1;
        vector_tag = {2'(k), KIND_THETA};
        vector_x = forget_out_re;
        vector_y = vector_out;
      end
    end
  end

  cordic_vector #(
    .TAG_WIDTH (3)
  ) u_vector (
    .clk        (datapath_clk),
    .rst        (rst),
    .in_valid   (vector_valid),
    .in_tag     (vector_tag),
    .in_x       (vector_x),
    .in_y       (vector_y),
    .turn       (vector_turn),
    .turn_valid (vector_turn_valid),
    .turn_tag   (vector_turn_tag),
    .out_x      (vector_out)
  );

  // first rotation pipeline: phi rotations, then the real half of theta
  always_comb begin
    first_tag = 3'd0;
    first_x = 16'sd0;
    first_y = 16'sd0;
    for (int i = 0; i < 3; i++) begin
      if (phi_rotate[i][0]) begin
        first_tag = {2'd0, KIND_PHI};
        first_x = data_row[32 * (i + 1) + 16 +: 16];
        first_y = data_row[32 * (i + 1) +: 16];
      end
    end
    for (int k = 1; k < 4; k++) begin
      for (int i = 0; i < 3; i++) begin
        if (phi_rotate[i][k]) begin
          first_tag = {2'(k), KIND_PHI};
          first_x = hold_re;
          first_y = hold_im;
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 3; i++) begin
        if (theta_rotate[i][k]) begin
          first_tag = {2'(k), KIND_THETA};
          first_x = forget_out_re;
          first_y = first_out_x;
        end
      end
    end
  end

  // second rotation pipeline: imaginary half of theta
  always_comb begin
    second_tag = 3'd0;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 3; i++) begin
        if (theta_rotate[i][k]) begin
          second_tag = {2'(k), KIND_THETA};
        end
      end
    end
  end

  cordic_rotate #(
    .TAG_WIDTH (3)
  ) u_first (
    .clk      (datapath_clk),
    .in_tag   (first_tag),
    .in_x     (first_x),
    .in_y     (first_y),
    .turn     (first_turn),
    .turn_tag (first_turn_tag),
    .out_x    (first_out_x),
    .out_y    (first_out_y)
  );

  cordic_rotate #(
    .TAG_WIDTH (3)
  ) u_second (
    .clk      (datapath_clk),
    .in_tag   (second_tag),
    .in_x     (forget_out_im),
    .in_y     (first_out_y),
    .turn     (second_turn),
    .turn_tag (second_turn_tag),
    .out_x    (second_out_x),
    .out_y    (second_out_y)
  );

  angle_store #(
    .TAG_WIDTH (3)
  ) u_angles (
    .clk         (datapath_clk),
    .write_turn  (vector_turn),
    .write_valid (vector_turn_valid),
    .write_tag   (vector_turn_tag),
    .first_tag   (first_turn_tag),
    .first_turn  (first_turn),
    .second_tag  (second_turn_tag),
    .second_turn (second_turn)
  );

  // rotated data of the row above, held for the later phi rotations
  always_ff @(posedge datapath_clk) begin
    hold_re <= first_out_y;
    hold_im <= second_out_y;
  end

  // forgetting, shift then subtract
  always_comb begin
    forget_load = 1'b0;
    forget_amount = 4'd0;
    forget_in_re = 16'sd0;
    forget_in_im = 16'sd0;
    for (int k = 0; k < 4; k++) begin
      if (diag_forget[k]) begin
        forget_load = 1'b1;
        forget_amount = row_forget[k];
        forget_in_re = diag_store[k];
      end
      for (int i = 0; i < 3; i++) begin
        if (cross_forget[i][k]) begin
          forget_load = 1'b1;
          forget_amount = row_forget[k];
          forget_in_re = cross_store_re[cross_base(k) + 3'(i)];
          forget_in_im = cross_store_im[cross_base(k) + 3'(i)];
        end
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (forget_load) begin
      forget_value_re <= forget_in_re;
      forget_value_im <= forget_in_im;
      forget_shifted_re <= forget_step(forget_in_re, forget_amount);
      forget_shifted_im <= forget_step(forget_in_im, forget_amount);
    end
  end

  always_ff @(posedge datapath_clk) begin
    forget_out_re <= forget_value_re - forget_shifted_re;
    forget_out_im <= forget_value_im - forget_shifted_im;
  end

  // diagonal result, floored at delta
  always_comb begin
    diag_pick = 4'd0;
    done_row = 2'd0;
    done_slot = 2'd0;
    diag_floor = 16'sd0;
    for (int k = 0; k < 4; k++) begin
      if (diag_done[k]) begin
        diag_pick[k] = 1'b1;
        done_row = 2'(k);
        done_slot = row_slot[k];
        diag_floor = {1'b0, row_delta[k]};
      end
    end
  end

  assign diag_result = (vector_out < diag_floor) ? diag_floor : vector_out;

  always_comb begin
    cross_pick = 6'd0;
    done_index = 3'd0;
    cross_done_slot = 2'd0;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 3; i++) begin
        if (cross_done[i][k]) begin
          cross_pick[cross_base(k) + 3'(i)] = 1'b1;
          done_index = cross_base(k) + 3'(i);
          cross_done_slot = row_slot[k];
        end
      end
    end
  end

  // R store
  assign store_enable = clear | (|diag_pick) | (|cross_pick);

  clk_gate u_store_gate (
    .clk         (clk),
    .enable      (store_enable),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (store_clk)
  );

  for (genvar k = 0; k < 4; k++) begin : g_diag
    // reset value of DELTA at reset, the register's value at a clear
    always_ff @(posedge store_clk) begin
      if (rst) begin
        diag_store[k] <= 16'sd64;
      end else if (clear) begin
        diag_store[k] <= {1'b0, delta};
      end else if (diag_pick[k]) begin
        diag_store[k] <= diag_result;
      end
    end
  end

  for (genvar e = 0; e < 6; e++) begin : g_cross_store
    always_ff @(posedge store_clk) begin
      if (rst || clear) begin
        cross_store_re[e] <= 16'sd0;
        cross_store_im[e] <= 16'sd0;
      end else if (cross_pick[e]) begin
        cross_store_re[e] <= first_out_x;
        cross_store_im[e] <= second_out_x;
      end
    end
  end

  // completed entries, one cycle after the store is written
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      diag_write <= 1'b0;
      cross_write <= 1'b0;
    end else begin
      diag_write <= |diag_pick;
      cross_write <= |cross_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (|diag_pick) begin
      diag_row <= done_row;
      diag_slot <= done_slot;
      diag_value <= diag_result;
    end
    if (|cross_pick) begin
      cross_index <= done_index;
      cross_slot <= cross_done_slot;
      cross_value <= {first_out_x, second_out_x};
    end
  end

endmodule
