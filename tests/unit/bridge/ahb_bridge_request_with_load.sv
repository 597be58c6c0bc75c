module ahb_bridge (
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         access_start,
  output logic         access_write,
  output logic [11:2]  access_addr,
  output logic [31:0]  access_wdata,
  input  logic         access_done,
  input  logic [31:0]  access_rdata
);

  logic        fabric_reset;
  logic        address_phase;
  logic        legal;
  logic        pending;
  logic        read_done;
  logic        req;
  logic        hold_load;
  logic        phase_clk;
  logic        hold_clk;
  logic [11:2] phase_addr;
  logic        phase_write;
  logic [11:2] hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        ack_seen;
  logic        core_active_seen;

  logic        req_seen;
  logic        core_active;
  logic        busy;
  logic        closing;
  logic        ack;
  logic        rdata_load;
  logic        rdata_clk;
  logic [31:0] rdata_hold;

  // fabric side

  // HRESETn is released synchronously, so it is used as a plain synchronous reset
  assign fabric_reset = ~fabric_rst_n;

  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready & ahb_hreadyout;
  assign legal = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);

  sync_2ff u_ack_sync (
    .clk     (fabric_clk),
    .clear_n (1'b1),
    .d       (ack),
    .q       (ack_seen)
  );

  sync_2ff u_core_active_sync (
    .clk     (fabric_clk),
    .clear_n (1'b1),
    .d       (core_active),
    .q       (core_active_seen)
  );

  // response and handshake
  // an acknowledge seen together with the core reset still ends the transfer with OKAY,
  // because the read data behind it is held through the core reset
  always_ff @(posedge fabric_clk) begin
    if (fabric_reset) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      pending <= 1'b0;
      read_done <= 1'b0;
      req <= 1'b0;
    end else if (pending) begin
      if (req & ack_seen) begin
        ahb_hreadyout <= 1'b1;
        pending <= 1'b0;
        read_done <= ~phase_write;
        req <= 1'b0;
      end else if (~core_active_seen) begin
        ahb_hresp <= 1'b1;
        pending <= 1'b0;
        req <= 1'b0;
      end else if (~req & ~ack_seen) begin
        req <= 1'b1;
      end
    end else if (ahb_hresp & ~ahb_hreadyout) begin
      ahb_hreadyout <= 1'b1;
    end else begin
      ahb_hresp <= 1'b0;
      read_done <= 1'b0;
      if (address_phase) begin
        ahb_hreadyout <= 1'b0;
        if (legal & core_active_seen) begin
          pending <= 1'b1;
        end else begin
          ahb_hresp <= 1'b1;
        end
      end
    end
  end

  // address phase
  clk_gate u_phase_gate (
    .clk         (fabric_clk),
    .enable      (address_phase),
    .reset       (fabric_reset),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase_addr <= ahb_haddr[11:2];
    phase_write <= ahb_hwrite;
  end

  // held request words
  // these are never reset and load only while the handshake is idle, so the core reads
  // a whole request even if the fabric is reset during the crossing
  assign hold_load = pending & ~req & ~ack_seen & core_active_seen & ~fabric_reset;

  clk_gate u_hold_gate (
    .clk         (fabric_clk),
    .enable      (hold_load),
    .reset       (fabric_reset),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (hold_load) begin
      hold_addr <= phase_addr;
      hold_write <= phase_write;
      hold_wdata <= ahb_hwdata;
    end
  end

  assign access_addr = hold_addr;
  assign access_write = hold_write;
  assign access_wdata = hold_wdata;

  assign ahb_hrdata = read_done ? rdata_hold : 32'd0;

  // core side

  sync_2ff u_req_sync (
    .clk     (core_clk),
    .clear_n (1'b1),
    .d       (req),
    .q       (req_seen)
  );

  // the core shows itself active only once it has seen req low after reset, so a request
  // left over from before the reset is refused at the bus and never executed
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_active <= 1'b0;
    end else if (~req_seen) begin
      core_active <= 1'b1;
    end
  end

  // after an access, and after reset, a new one needs req seen low first
  assign access_start = req_seen & ~busy & ~closing & ~core_reset;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      busy <= 1'b0;
      closing <= 1'b1;
      ack <= 1'b0;
    end else if (access_done) begin
      busy <= 1'b0;
      closing <= 1'b1;
      ack <= 1'b1;
    end else if (access_start) begin
      busy <= 1'b1;
    end else if (closing & ~req_seen) begin
      closing <= 1'b0;
      ack <= 1'b0;
    end
  end

  // read data
  // not reset, so a read acknowledged before a core reset still returns its word
  assign rdata_load = access_done & ~core_reset;

  clk_gate u_rdata_gate (
    .clk         (core_clk),
    .enable      (rdata_load),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rdata_load) begin
      rdata_hold <= access_rdata;
    end
  end

endmodule
