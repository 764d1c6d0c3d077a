// Core reset control whose run reset is cleared asynchronously through the core reset synchronizer.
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

  // CORE RESET REQUEST
  logic core_raw_n;

  assign core_raw_n = core_rst_n & por_rst_n;

  aswan_reset_sync u_core_sync (
    .clk        (core_clk),
    .rst_n      (core_raw_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_req_n)
  );

  // CORE RUN RESET
  // The rest of the core leaves reset only once the AXI port has drained.
  logic core_run_q;

  always_ff @(posedge core_clk or negedge core_req_n) begin
    if (!core_req_n) begin
      core_run_q <= 1'b0;
    end else if (axi_idle) begin
      core_run_q <= 1'b1;
    end
  end

  assign core_run_n = test_mode ? core_req_n : core_run_q;

  // FABRIC RESET
  aswan_reset_sync u_fabric_sync (
    .clk        (fabric_clk),
    .rst_n      (fabric_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (fabric_sync_n)
  );

endmodule
