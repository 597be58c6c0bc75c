module branch_regs #(
  parameter int TAPS = 3
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                cfg_sel,
  input  logic                cfg_write,
  input  logic [5:0]          cfg_addr,
  input  logic [31:0]         cfg_wdata,
  output logic [31:0]         cfg_rdata,
  input  logic [15:0]         updates,
  input  logic [TAPS*144-1:0] weights,
  input  logic                weights_zero,
  output logic                adapt_en,
  output logic [8:0]          delay,
  output logic [7:0]          read_offset,
  output logic [3:0]          forget_shift,
  output logic [3:0]          mu_shift,
  output logic [14:0]         delta,
  output logic                clear
);

  localparam logic [5:0] CTRL = 6'h00;
  localparam logic [5:0] DELAY = 6'h01;
  localparam logic [5:0] ADAPT = 6'h02;
  localparam logic [5:0] DELTA = 6'h03;
  localparam logic [5:0] STATUS = 6'h04;

  logic        sel_q;
  logic        write_q;
  logic [5:0]  address;
  logic [31:0] wdata;
  logic        write_strobe;
  logic        read_strobe;
  logic        read_live;
  logic        bank_clk;
  logic        rdata_clk;
  logic [8:0]  delay_value;
  logic [3:0]  forget_value;
  logic [14:0] delta_value;
  logic [35:0] weight_word [16];
  logic [35:0] weight;
  logic [17:0] weight_half;
  logic [31:0] read_value;

  // access input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      sel_q <= 1'b0;
    end else begin
      sel_q <= cfg_sel;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= cfg_write;
    address <= cfg_addr;
    wdata <= cfg_wdata;
  end

  assign write_strobe = sel_q & write_q;
  assign read_strobe = sel_q & ~write_q;

  // write clamps
  always_comb begin
    delay_value = wdata[8:0];
    if (wdata[8:0] < 9'd4) begin
      delay_value = 9'd4;
    end else if (wdata[8:0] > 9'd256) begin
      delay_value = 9'd256;
    end
  end

  always_comb begin
    forget_value = wdata[3:0];
    if (wdata[3:0] < 4'd2) begin
      forget_value = 4'd2;
    end else if (wdata[3:0] > 4'd8) begin
      forget_value = 4'd8;
    end
  end

  always_comb begin
    delta_value = wdata[14:0];
    if (wdata[14:0] < 15'd16) begin
      delta_value = 15'd16;
    end
    if (wdata[14:0] > 15'd16383) begin
      delta_value = 15'd16383;
    end
  end

  // register bank, clocked on writes only
  clk_gate u_bank_gate (
    .clk         (clk),
    .enable      (write_strobe),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // the read offset (3 - D) mod 256 is kept beside D for the phase 0 address add
  always_ff @(posedge bank_clk) begin
    if (rst) begin
      adapt_en <= 1'b0;
      delay <= 9'd4;
      read_offset <= 8'hff;
      forget_shift <= 4'd6;
      mu_shift <= 4'd4;
      delta <= 15'd64;
    end else begin
      if (address == CTRL) begin
        adapt_en <= wdata[0];
      end
      if (address == DELAY) begin
        delay <= delay_value;
        read_offset <= 8'd3 - delay_value[7:0];
      end
      if (address == ADAPT) begin
        forget_shift <= forget_value;
        mu_shift <= wdata[11:8];
      end
      if (address == DELTA) begin
        delta <= delta_value;
      end
    end
  end

  // self-clearing CLEAR
  always_ff @(posedge clk) begin
    if (rst) begin
      clear <= 1'b0;
    end else begin
      clear <= write_strobe & (address == CTRL) & wdata[1];
    end
  end

  // weight read, words 0x20 + 2(4m + k) for I and 0x21 + 2(4m + k) for Q
  for (genvar word = 0; word < 16; word++) begin : g_word
    if (word < 4 * TAPS) begin : g_used
      assign weight_word[word] = weights[36*word +: 36];
    end else begin : g_unused
      assign weight_word[word] = 36'd0;
    end
  end

  assign weight = weights_zero ? 36'd0 : weight_word[address[4:1]];
  assign weight_half = address[0] ? weight[17:0] : weight[35:18];

  always_comb begin
    read_value = 32'd0;
    if (address[5]) begin
      read_value = {{14{weight_half[17]}}, weight_half};
    end else begin
      case (address)
        CTRL: read_value[0] = adapt_en;
        DELAY: read_value[8:0] = delay;
        ADAPT: read_value[11:0] = {mu_shift, 4'd0, forget_shift};
        DELTA: read_value[14:0] = delta;
        STATUS: read_value[15:0] = updates;
        default: read_value = 32'd0;
      endcase
    end
  end

  // read data output register, cleared in the cycle after a read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_live <= 1'b0;
    end else begin
      read_live <= read_strobe;
    end
  end

  clk_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_strobe | read_live),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst) begin
      cfg_rdata <= 32'd0;
    end else if (read_strobe) begin
      cfg_rdata <= read_value;
    end else begin
      cfg_rdata <= 32'd0;
    end
  end

endmodule
