// Reset synchronizers and the core run reset held through the AXI drain.
module aswan_reset_ctrl (
  input  logic core_clk,
  input  logic fabric_clk,
  input  logic core_rst_n,
  input  logic por_rst_n,
  input  logic fabric_rst_n,
  input  logic test_mode,
  input  logic axi_idle,
  output logic por_sync_n,
  output logic core_req_n,
  output logic core_run_n,
  output logic fabric_sync_n
);

  // POWER-ON RESET
  aswan_reset_sync u_por_sync (
    .clk        (core_clk),
    .rst_n      (por_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (por_sync_n)
  );

  // CORE RUN RESET
  // core_rst_n is sampled as data, so the run reset asserts and releases at a
  // core_clk edge, and only por_rst_n clears it asynchronously. core_req_n
  // leads it by one edge, so that the AXI port stops loading at the edge that
  // clears the core. Once asserted, the run reset is held until the AXI port
  // has drained.
  logic core_release_n;
  logic core_sync_n;
  logic core_run_q;

  assign core_release_n = core_rst_n & (core_run_q | axi_idle);

  aswan_sync u_core_sync (
    .clk   (core_clk),
    .rst_n (por_rst_n),
    .d     (core_release_n),
    .q     (core_sync_n)
  );

  always_ff @(posedge core_clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      core_run_q <= 1'b0;
    end else begin
      core_run_q <= core_sync_n;
    end
  end

  assign core_req_n = test_mode ? (core_rst_n & por_rst_n) : core_sync_n;
  assign core_run_n = test_mode ? (core_rst_n & por_rst_n) : core_run_q;

  // FABRIC RESET
  aswan_reset_sync u_fabric_sync (
    .clk        (fabric_clk),
    .rst_n      (fabric_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (fabric_sync_n)
  );

endmodule
