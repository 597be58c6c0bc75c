module frame_ctrl #(
  parameter int TAPS = 3
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       rx_valid,
  input  logic       clear,
  input  logic       adapt_en,
  input  logic [8:0] delay,
  input  logic [8:0] fill,
  output logic       frame_start,
  output logic       phase_one,
  output logic       phase_six,
  output logic       snap_take,
  output logic       err_take
);

  logic [3:0] phase;
  logic       phase_two;
  logic [2:0] frame_count;
  logic       snap_frame;
  logic       snap_armed;
  logic       err_wait;
  logic [1:0] err_frames;

  // rx strobe input register, high in phase 0
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= rx_valid;
    end
  end

  // cycles since phase 0, parked at 15 between frames
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 4'd15;
    end else if (frame_start) begin
      phase <= 4'd1;
    end else if (phase != 4'd15) begin
      phase <= phase + 4'd1;
    end
  end

  assign phase_one = (phase == 4'd1);
  assign phase_two = (phase == 4'd2);
  assign phase_six = (phase == 4'd6);

  // frames since reset or clear, modulo 8
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      frame_count <= 3'd0;
    end else if (frame_start) begin
      frame_count <= frame_count + 3'd1;
    end
  end

  // snapshot decision, taken with the fill and delay of the phase 0 read
  assign snap_frame = adapt_en & (frame_count == 3'd7) & ({1'b0, fill} >= {1'b0, delay} + 10'(TAPS));

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      snap_armed <= 1'b0;
    end else if (frame_start) begin
      snap_armed <= snap_frame;
    end else if (phase_two) begin
      snap_armed <= 1'b0;
    end
  end

  assign snap_take = snap_armed & phase_two & ~clear;

  // error capture two frames after the snapshot
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      err_wait <= 1'b0;
      err_frames <= 2'd0;
    end else if (snap_take) begin
      err_wait <= 1'b1;
      err_frames <= 2'd0;
    end else if (err_take) begin
      err_wait <= 1'b0;
    end else if (err_wait & frame_start) begin
      err_frames <= err_frames + 2'd1;
    end
  end

  assign err_take = err_wait & phase_one & (err_frames == 2'd2) & ~clear;

endmodule
