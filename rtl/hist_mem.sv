module hist_mem (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         basis_valid,
  input  logic [127:0] basis_data,
  input  logic         read,
  input  logic [7:0]   read_offset,
  input  logic [8:0]   delay,
  output logic [8:0]   fill,
  output logic [127:0] read_word
);

  logic         basis_valid_q;
  logic [127:0] basis_data_q;
  logic         word_clk;
  logic [127:0] write_word;
  logic         write_pending;
  logic         write;
  logic [7:0]   wptr;
  logic [7:0]   address;
  logic         unwritten;
  logic [63:0]  low_rdata;
  logic [63:0]  high_rdata;

  // basis input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      basis_valid_q <= 1'b0;
    end else begin
      basis_valid_q <= basis_valid;
    end
  end

  always_ff @(posedge clk) begin
    basis_data_q <= basis_data;
  end

  // write word, held until the write has been done
  clk_gate u_word_gate (
    .clk         (clk),
    .enable      (basis_valid_q),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    write_word <= basis_data_q;
  end

  // the read keeps its cycle and a colliding write moves one cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= basis_valid_q | (write_pending & read);
    end
  end

  assign write = write_pending & ~read;

  // write pointer and fill count
  always_ff @(posedge clk) begin
    if (rst) begin
      wptr <= 8'd0;
      fill <= 9'd0;
    end else if (write) begin
      wptr <= wptr + 8'd1;
      if (fill != 9'd511) begin
        fill <= fill + 9'd1;
      end
    end
  end

  // read at wptr + 3 - D, write at wptr
  assign address = read ? (wptr + read_offset) : wptr;

  // words never written since reset read as zero
  always_ff @(posedge clk) begin
    if (rst) begin
      unwritten <= 1'b1;
    end else if (read) begin
      unwritten <= ({1'b0, fill} + 10'd3 < {1'b0, delay});
    end
  end

  // terms 0 and 1
  sram_256x64 u_low (
    .clk         (clk),
    .reset       (rst),
    .test_enable (scan_en),
    .read        (read),
    .write       (write),
    .addr        (address),
    .wdata       (write_word[63:0]),
    .rdata       (low_rdata)
  );

  // terms 2 and 3
  sram_256x64 u_high (
    .clk         (clk),
    .reset       (rst),
    .test_enable (scan_en),
    .read        (read),
    .write       (write),
    .addr        (address),
    .wdata       (write_word[127:64]),
    .rdata       (high_rdata)
  );

  assign read_word = unwritten ? 128'd0 : {high_rdata, low_rdata};

endmodule
