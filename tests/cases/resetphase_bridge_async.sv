// Core half of the register bridge, its reset cleared asynchronously by the fabric reset.
module aswan_regbank_core
  import aswan_pkg::*;
#(
  parameter int MACROS = 11
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    por_n,
  input  logic                    fabric_sync_n,
  input  logic                    test_mode,

  // BRIDGE
  input  logic                    bridge_req_toggle,
  input  logic                    bridge_write,
  input  logic [11:0]             bridge_addr,
  input  logic [31:0]             bridge_wdata,
  output logic                    bridge_ack_toggle,
  output logic [31:0]             bridge_rdata,
  output logic                    bridge_error,

  // CONFIGURATION
  output logic [31:0]             cfg_context_base,
  output logic                    cfg_omode,
  output logic                    cfg_ingress_close,

  // CACHE AND UNIT STATUS
  output logic                    cache_flush,
  input  logic                    cache_flush_busy,
  input  logic                    cache_dirty,
  input  logic                    cache_idle,
  input  logic                    cache_ready,
  input  logic                    ingress_idle,
  input  logic                    decoder_idle,
  input  logic                    release_idle,
  input  logic                    feedback_idle,

  // MEMORY BIST
  output logic                    bist_start,
  input  logic                    bist_busy,
  input  logic                    bist_done,
  input  logic [MACROS-1:0]       bist_fail,
  input  logic [MACROS-1:0][8:0]  bist_fail_addr,

  // EVENTS
  input  logic [EV_COUNT-1:0]     events,
  input  logic                    axi_error_pair      // event 7 counts two
);

  localparam logic [31:0] ID_VALUE = 32'h524F4843;

  // BRIDGE RESET
  // The bridge half is cleared by the fabric reset only. A core reset leaves
  // the handshake running and answers every access with an error instead,
  // so neither side can see a stale toggle afterwards.
  logic bridge_rst_n;

  aswan_reset_sync u_bridge_reset_sync (
    .clk        (clk),
    .rst_n      (fabric_sync_n),
    .test_mode  (test_mode),
    .rst_sync_n (bridge_rst_n)
  );

  // CROSSINGS
  // The bridge sees the run state two cycles late, so an access in the first
  // two cycles of a core reset still completes.
  logic core_up;
  logic req_sync;
  logic core_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  aswan_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (bridge_rst_n),
    .d     (bridge_req_toggle),
    .q     (req_sync)
  );

  aswan_sync #(
    .WIDTH (1)
  ) u_run_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_up),
    .q     (core_running)
  );

  // REQUEST CAPTURE
  logic        command_valid;
  logic        command_write;
  logic [11:0] command_addr;
  logic [31:0] command_wdata;
  logic        request;

  assign request = (req_sync != bridge_ack_toggle) & ~command_valid;

  always_ff @(posedge clk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      command_valid <= 1'b0;
      command_write <= 1'b0;
      command_addr <= '0;
      command_wdata <= '0;
    end else begin
      command_valid <= request;
      if (request) begin
        command_write <= bridge_write;
        command_addr <= bridge_addr;
        command_wdata <= bridge_wdata;
      end
    end
  end

  // ADDRESS DECODE
  logic [9:0] word;
  logic [3:0] index;
  logic       select_id;
  logic       select_ctrl;
  logic       select_command;
  logic       select_status;
  logic       select_context_base;
  logic       select_bist_fail;
  logic       select_bist_addr;
  logic       select_count;
  logic       aligned;
  logic       mapped;
  logic       register_write;

  assign aligned = (command_addr[1:0] == 2'b00);
  assign word = command_addr[11:2];
  assign index = word[3:0];
  assign select_id = (word == 10'd0);
  assign select_ctrl = (word == 10'd1);
  assign select_command = (word == 10'd2);
  assign select_status = (word == 10'd3);
  assign select_context_base = (word == 10'd4);
  assign select_bist_fail = (word == 10'd5);
  assign select_bist_addr = (word[9:4] == 6'd1) & (index < 4'(MACROS));
  assign select_count = (word[9:4] == 6'd2) & (index < 4'(EV_COUNT));
  assign mapped = aligned & (select_id | select_ctrl | select_command | select_status | select_context_base | select_bist_fail | select_bist_addr | select_count);
  assign register_write = command_valid & command_write & mapped & core_running;

  // Data bits 4 to 2 are reserved in every register.
  logic unused_wdata;

  assign unused_wdata = ^command_wdata[4:2];

  // CONTROL REGISTERS
  // Only the power-on reset clears them, so the ingress reopens after a core
  // reset with the table and mode that software set.
  logic        ctrl_close;
  logic        ctrl_omode;
  logic [26:0] context_base;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      ctrl_close <= 1'b0;
      ctrl_omode <= 1'b0;
      context_base <= '0;
    end else if (register_write) begin
      if (select_ctrl) begin
        ctrl_close <= command_wdata[0];
        ctrl_omode <= command_wdata[1];
      end
      if (select_context_base) begin
        context_base <= command_wdata[31:5];
      end
    end
  end

  assign cfg_ingress_close = ctrl_close;
  assign cfg_omode = ctrl_omode;
  assign cfg_context_base = {context_base, 5'b00000};

  // COMMANDS AND STATUS
  // BIST is allowed only when nothing is left in any unit, including the
  // feedback queue, because the test overwrites every macro.
  logic status_idle;
  logic start_allowed;
  logic bist_refused;
  logic bist_finished;
  logic bist_passed;
  logic command_flush;
  logic command_bist;
  logic clear_refused;
  logic clear_finished;

  assign status_idle = ingress_idle & cache_idle & decoder_idle & release_idle & feedback_idle & ~cache_dirty & ctrl_close;
  assign start_allowed = status_idle & ~bist_busy;
  assign command_flush = register_write & select_command & command_wdata[0];
  assign command_bist = register_write & select_command & command_wdata[1];
  assign clear_refused = register_write & select_status & command_wdata[5];
  assign clear_finished = register_write & select_status & command_wdata[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cache_flush <= 1'b0;
      bist_start <= 1'b0;
      bist_refused <= 1'b0;
      bist_finished <= 1'b0;
      bist_passed <= 1'b0;
    end else begin
      cache_flush <= command_flush;
      bist_start <= command_bist & start_allowed;

      if (command_bist && !start_allowed) begin
        bist_refused <= 1'b1;
      end else if (clear_refused) begin
        bist_refused <= 1'b0;
      end

      if (bist_done) begin
        bist_finished <= 1'b1;
      end else if (clear_finished || bist_start) begin
        bist_finished <= 1'b0;
      end

      if (bist_done) begin
        bist_passed <= ~|bist_fail;
      end else if (bist_start) begin
        bist_passed <= 1'b0;
      end
    end
  end

  // EVENT COUNTERS
  logic [EV_COUNT-1:0]       events_q;
  logic                      axi_error_pair_q;
  logic [EV_COUNT-1:0][31:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_q <= '0;
      axi_error_pair_q <= 1'b0;
    end else begin
      events_q <= events;
      axi_error_pair_q <= axi_error_pair;
    end
  end

  for (genvar e = 0; e < EV_COUNT; e++) begin : g_count
    logic        clear;
    logic [31:0] step;

    assign clear = register_write & select_count & (index == 4'(e));

    // A step of two stops at all ones.
    assign step = (e == EV_AXI_ERROR && axi_error_pair_q && count[e] != 32'hFFFFFFFE) ? 32'd2 : 32'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[e] <= '0;
      end else if (clear) begin
        count[e] <= '0;
      end else if (events_q[e] && !(&count[e])) begin
        count[e] <= count[e] + step;
      end
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (select_id) begin
      read_value = ID_VALUE;
    end
    if (select_ctrl) begin
      read_value = {30'd0, ctrl_omode, ctrl_close};
    end
    if (select_status) begin
      read_value = {24'd0, bist_passed, bist_finished, bist_refused, bist_busy, cache_ready, cache_dirty, cache_flush_busy, status_idle};
    end
    if (select_context_base) begin
      read_value = cfg_context_base;
    end
    if (select_bist_fail) begin
      read_value = 32'(bist_fail);
    end
    if (select_bist_addr) begin
      read_value = {23'd0, bist_fail_addr[index]};
    end
    if (select_count) begin
      read_value = count[index];
    end
  end

  // RESPONSE
  always_ff @(posedge clk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      bridge_ack_toggle <= 1'b0;
      bridge_rdata <= '0;
      bridge_error <= 1'b0;
    end else if (command_valid) begin
      bridge_ack_toggle <= ~bridge_ack_toggle;
      bridge_error <= ~mapped | ~core_running;
      if (mapped && core_running && !command_write) begin
        bridge_rdata <= read_value;
      end else begin
        bridge_rdata <= '0;
      end
    end
  end

endmodule
