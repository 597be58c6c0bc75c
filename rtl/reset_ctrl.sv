module reset_ctrl (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       scan_mode,
  output logic [3:0] branch_rst_n,
  output logic       reset
);

  logic synced_rst_n;
  logic selected_rst_n;
  logic first_rst_n;
  logic spine_rst_n;
  logic local_rst_n;

  sync_2ff u_sync (
    .clk     (clk),
    .clear_n (core_rst_n),
    .d       (1'b1),
    .q       (synced_rst_n)
  );

  // the port drives the reset pipeline directly in scan mode
  assign selected_rst_n = scan_mode ? core_rst_n : synced_rst_n;

  always_ff @(posedge clk) begin
    first_rst_n <= selected_rst_n;
  end

  // second stage, one copy beside each partition's pin window and one for the spine
  // keep stops synthesis from merging the equal copies back into one flop
  for (genvar k = 0; k < 4; k++) begin : g_branch
    (* keep *)
    always_ff @(posedge clk) begin
      branch_rst_n[k] <= first_rst_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    spine_rst_n <= first_rst_n;
  end

  // third stage, matching the register behind each partition's reset port
  always_ff @(posedge clk) begin
    local_rst_n <= spine_rst_n;
  end

  assign reset = ~local_rst_n;

endmodule
