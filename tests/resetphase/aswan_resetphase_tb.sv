// Core and fabric resets asserted at random phases of core_clk in mid-traffic.
`timescale 1ns / 1ps

module aswan_resetphase_tb;

  // RUN LENGTH
  localparam int CORE_EVENTS = 250;
  localparam int FABRIC_EVENTS = 120;
  localparam int MIN_HITS = 10;             // events of each targeted kind that must land on their edge
  localparam int MIN_PACKETS = 1000;
  localparam int LOSS_CYCLES = 800;         // a packet taken this long before a core reset must have left
  localparam int FAILURES_SHOWN = 4;

  // TIMING
  localparam real CORE_PERIOD = 8.333;
  localparam real FABRIC_PERIOD = 16.667;
  localparam real SAMPLE_DELAY = 0.001;     // after a rising edge, once every flop has settled
  localparam int CORE_RESET_CYCLES = 8;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int PORT_SEES_RESET = 3;       // core_clk cycles from the fall of core_rst_n

  // REGISTERS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_BASE = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h524F4843;
  localparam int RESP_OKAY = 0;

  // Line engine states of aswan_context_cache, used to aim a reset at a write-back load.
  localparam logic [3:0] E_READ = 4'd5;
  localparam logic [3:0] E_READING = 4'd6;
  localparam logic [3:0] E_LOAD = 4'd7;

  // FLOWS
  // Four tags on each of six sets, so most packets miss and evict a dirty line.
  localparam int FLOW_SETS = 6;
  localparam int FLOW_TAGS = 4;
  localparam logic [7:0] SET_LIST [FLOW_SETS] = '{8'h21, 8'h4C, 8'h93, 8'hE6, 8'h07, 8'hB5};

  // KINDS OF CORE EVENT (any other is a random drop)
  localparam int AIM_WRITE_BACK = 1;
  localparam int AIM_FILL = 2;
  localparam int AIM_OUTPUT = 3;
  localparam int AIM_INPUT = 4;
  localparam int AIM_KINDS = 5;

  // CLOCKS
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  int core_edge = 0;
  realtime core_rise = 0.0;

  // The edge count and time are set before the edge so that every process woken by it sees them.
  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      core_edge = core_edge + 1;
      core_rise = $realtime;
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #(FABRIC_PERIOD * 0.31);
    forever begin
      #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
    end
  end

  logic core_rst_n = 1'b0;
  logic por_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  // DUT PORTS
  logic [63:0] s_axis_tdata = '0;
  logic [7:0]  s_axis_tkeep = '0;
  logic        s_axis_tlast = 1'b0;
  logic [24:0] s_axis_tuser = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic [14:0] m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic [31:0] fb_data;
  logic        fb_valid;
  logic        fb_ready = 1'b0;
  logic [5:0]  m_axi_awid;
  logic [31:0] m_axi_awaddr;
  logic [7:0]  m_axi_awlen;
  logic [2:0]  m_axi_awsize;
  logic [1:0]  m_axi_awburst;
  logic        m_axi_awvalid;
  logic        m_axi_awready;
  logic [63:0] m_axi_wdata;
  logic [7:0]  m_axi_wstrb;
  logic        m_axi_wlast;
  logic        m_axi_wvalid;
  logic        m_axi_wready;
  logic [5:0]  m_axi_bid;
  logic [1:0]  m_axi_bresp;
  logic        m_axi_bvalid;
  logic        m_axi_bready;
  logic [5:0]  m_axi_arid;
  logic [31:0] m_axi_araddr;
  logic [7:0]  m_axi_arlen;
  logic [2:0]  m_axi_arsize;
  logic [1:0]  m_axi_arburst;
  logic        m_axi_arvalid;
  logic        m_axi_arready;
  logic [5:0]  m_axi_rid;
  logic [63:0] m_axi_rdata;
  logic [1:0]  m_axi_rresp;
  logic        m_axi_rlast;
  logic        m_axi_rvalid;
  logic        m_axi_rready;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic [31:0] scan_out;

  aswan_rohcd dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .por_rst_n     (por_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .fb_data       (fb_data),
    .fb_valid      (fb_valid),
    .fb_ready      (fb_ready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (32'h0),
    .scan_out      (scan_out)
  );

  aswan_axi_dram u_dram (
    .clk     (core_clk),
    .rst_n   (por_rst_n),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  aswan_ahb_master u_ahb (
    .clk    (fabric_clk),
    .rst_n  (fabric_rst_n),
    .hsel   (ahb_hsel),
    .haddr  (ahb_haddr),
    .htrans (ahb_htrans),
    .hwrite (ahb_hwrite),
    .hsize  (ahb_hsize),
    .hburst (ahb_hburst),
    .hprot  (ahb_hprot),
    .hwdata (ahb_hwdata),
    .hready (ahb_hreadyout),
    .hrdata (ahb_hrdata),
    .hresp  (ahb_hresp)
  );

  // FAILURES
  int errors = 0;
  int failures [string];

  // The first few failures of each kind are printed, and every kind is counted at the end.
  function automatic void fail(string kind, string message);
    errors++;
    failures[kind] = failures.exists(kind) ? failures[kind] + 1 : 1;
    if (failures[kind] <= FAILURES_SHOWN) begin
      $display("RESETPHASE FAIL %s: %s at %0.3f ns", kind, message, $realtime);
    end
  endfunction

  // IR PACKETS
  // An IR of profile 0x0001 with the dynamic chain decodes whatever the line held, so every
  // packet taken whole after a reset must leave the block.
  typedef logic [7:0] octets_t [$];

  function automatic logic [7:0] crc8(octets_t data);
    logic [7:0] crc = 8'hFF;
    foreach (data[index]) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        logic feedback = crc[0] ^ data[index][bit_index];
        crc = crc >> 1;
        if (feedback) begin
          crc = crc ^ 8'hE0;
        end
      end
    end
    return crc;
  endfunction

  function automatic octets_t ir_header();
    octets_t octets;
    octets = {8'hFD, 8'h01, 8'h00, 8'h40, 8'd17};
    for (int index = 0; index < 16; index++) begin         // addresses, ports, SSRC
      octets.push_back(8'($urandom));
    end
    octets.push_back(8'($urandom));                        // TOS
    octets.push_back(8'($urandom_range(255, 1)));          // TTL
    octets.push_back(8'($urandom));                        // IP-ID
    octets.push_back(8'($urandom));
    octets.push_back({1'($urandom), 1'b0, 1'b1, 5'd0});   // DF, RND 0, NBO
    octets.push_back(8'h00);
    octets.push_back(8'h00);                               // UDP checksum off
    octets.push_back(8'h00);
    octets.push_back(8'h80);                               // RTP version 2
    octets.push_back({1'($urandom), 7'($urandom)});        // M, PT
    for (int index = 0; index < 6; index++) begin          // SN and TS
      octets.push_back(8'($urandom));
    end
    octets.push_back(8'h00);
    octets[2] = crc8(octets);
    return octets;
  endfunction

  // INPUT SOURCE
  // Beats change only at rising edges. A beat once offered stays until it is taken, also
  // through a reset, because the source is not reset.
  typedef struct {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic [24:0] user;
    bit          first;
    int          ctx;
    int          out_length;
  } beat_t;

  beat_t source_queue[$];
  beat_t source_beat;
  bit source_pause = 0;
  bit source_hold_new = 0;        // finish the packet on the bus, then start no other
  int source_idle_percent = 10;
  int packets_made = 0;

  function automatic void make_packet();
    octets_t octets = ir_header();
    int payload = $urandom_range(60, 0);
    int set_index = $urandom_range(FLOW_SETS - 1, 0);
    int tag = $urandom_range(FLOW_TAGS, 1);
    int ctx = (tag << 8) | int'(SET_LIST[set_index]);
    int length;
    int beats;
    for (int index = 0; index < payload; index++) begin
      octets.push_back(8'($urandom));
    end
    length = octets.size();
    beats = (length + 7) / 8;
    for (int beat = 0; beat < beats; beat++) begin
      beat_t next;
      next.data = '0;
      next.keep = '0;
      for (int lane = 0; lane < 8; lane++) begin
        if (8 * beat + lane < length) begin
          next.data[8 * lane +: 8] = octets[8 * beat + lane];
          next.keep[lane] = 1'b1;
        end
      end
      next.last = beat == beats - 1;
      next.first = beat == 0;
      next.user = beat == 0 ? {11'(length), 14'(ctx)} : 25'($urandom);
      next.ctx = ctx;
      next.out_length = 40 + payload;
      source_queue.push_back(next);
    end
    packets_made++;
  endfunction

  always @(posedge core_clk) begin
    while (source_queue.size() < 16) begin
      make_packet();
    end
    if (!s_axis_tvalid || s_axis_tready) begin
      if (!source_pause && !(source_hold_new && source_queue[0].first)
          && $urandom_range(99, 0) >= source_idle_percent) begin
        source_beat <= source_queue[0];
        s_axis_tdata <= source_queue[0].data;
        s_axis_tkeep <= source_queue[0].keep;
        s_axis_tlast <= source_queue[0].last;
        s_axis_tuser <= source_queue[0].user;
        s_axis_tvalid <= 1'b1;
        void'(source_queue.pop_front());
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // OUTPUT AND FEEDBACK READY
  bit m_hold = 0;
  int m_ready_percent = 70;

  always @(posedge core_clk) begin
    m_axis_tready <= !m_hold && $urandom_range(99, 0) < m_ready_percent;
    fb_ready <= $urandom_range(99, 0) < 80;
  end

  // SCOREBOARD
  // Each flow keeps the output lengths of its packets in arrival order. A core reset loses
  // every packet taken before the run reset fell.
  typedef struct {
    int out_length;
    int last_edge;      // edge at which its last input beat was taken, -1 until then
  } expect_t;

  expect_t expected [int][$];
  int input_ctx = -1;             // packet whose beats are being taken, -1 between packets
  bit input_cut = 0;              // its first beat was taken before a core reset
  int packets_checked = 0;
  int packets_discarded = 0;
  int output_latency_max = 0;

  bit out_open = 0;
  int out_ctx = 0;
  int out_bytes = 0;
  int out_expected = 0;
  bit expect_close = 0;
  int close_ctx = 0;
  int closes_seen = 0;
  bit after_core_reset = 0;       // no beat has left m_axis since the core left reset

  function automatic void take_input_beat(beat_t beat);
    if (beat.first) begin
      if (input_ctx >= 0) begin
        fail("input", "first input beat while the source is inside a packet");
      end
      input_ctx = beat.ctx;
      input_cut = 0;
      expected[beat.ctx].push_back('{out_length: beat.out_length, last_edge: -1});
    end else if (input_ctx < 0) begin
      fail("input", "input beat outside a packet");
    end
    if (beat.last) begin
      if (!input_cut) begin
        expected[input_ctx][expected[input_ctx].size() - 1].last_edge = core_edge;
      end else begin
        packets_discarded++;
      end
      input_ctx = -1;
      input_cut = 0;
    end
  endfunction

  function automatic void take_output_beat();
    int valid_octets = $countones(m_axis_tkeep);
    bit close_format = m_axis_tlast && m_axis_tuser[14] && m_axis_tkeep == 8'h00;
    if (after_core_reset) begin
      after_core_reset = 0;
      if (expect_close) begin
        expect_close = 0;
        if (!close_format || m_axis_tdata != '0 || int'(m_axis_tuser[13:0]) != close_ctx) begin
          fail("close", $sformatf("first beat after the core reset is not the close of the cut packet of ID %0d: tlast %0b tuser %h tkeep %h",
                         close_ctx, m_axis_tlast, m_axis_tuser, m_axis_tkeep));
        end else begin
          closes_seen++;
        end
        out_open = 0;
        return;
      end
    end
    if (close_format && !out_open) begin
      fail("close", $sformatf("close beat of ID %0d with no output packet cut", m_axis_tuser[13:0]));
      return;
    end
    if (!out_open) begin
      out_ctx = int'(m_axis_tuser[13:0]);
      out_bytes = 0;
      if (!expected.exists(out_ctx) || expected[out_ctx].size() == 0) begin
        fail("output", $sformatf("output packet of ID %0d that no input packet taken since the last core reset explains", out_ctx));
        out_expected = -1;
      end else begin
        expect_t head = expected[out_ctx].pop_front();
        out_expected = head.out_length;
        if (head.last_edge >= 0 && core_edge - head.last_edge > output_latency_max) begin
          output_latency_max = core_edge - head.last_edge;
        end
      end
      out_open = 1;
    end else if (int'(m_axis_tuser[13:0]) != out_ctx) begin
      fail("output", $sformatf("output beat of ID %0d inside the packet of ID %0d", m_axis_tuser[13:0], out_ctx));
    end
    out_bytes += valid_octets;
    if (m_axis_tlast) begin
      if (out_expected >= 0 && (out_bytes != out_expected || m_axis_tuser[14])) begin
        fail("output", $sformatf("output packet of ID %0d has %0d octets and length flag %0b, expected %0d", out_ctx, out_bytes,
                       m_axis_tuser[14], out_expected));
      end
      packets_checked++;
      out_open = 0;
    end
  endfunction

  // Packets taken long before the run reset fell and never sent count as lost.
  function automatic void lose_pipeline();
    foreach (expected[ctx]) begin
      foreach (expected[ctx][index]) begin
        if (expected[ctx][index].last_edge >= 0 && core_edge - expected[ctx][index].last_edge > LOSS_CYCLES) begin
          fail("lost", $sformatf("packet of ID %0d taken %0d cycles before the core reset never left m_axis", ctx,
                         core_edge - expected[ctx][index].last_edge));
        end
      end
    end
    expected.delete();
    if (input_ctx >= 0) begin
      input_cut = 1;
    end
  endfunction

  // EVENT BOOKKEEPING
  bit fabric_phase = 0;
  bit fabric_window = 0;          // from the fall of fabric_rst_n until bridge_rst_n rises
  int fabric_in_traffic = 0;
  bit armed = 0;
  int core_drop_edge = -1;
  int fabric_drop_edge = -1;
  bit core_window = 0;            // from the fall of core_rst_n until core_run_n rises
  bit run_down = 0;
  int core_latency = 1;           // learned: edges from the fall of core_rst_n to that of core_run_n
  int bridge_latency = 1;
  int run_falls = 0;
  int run_falls_at_edge = 0;
  int bridge_falls = 0;
  int bridge_falls_at_edge = 0;
  int latency_low = 1000;
  int latency_high = -1;
  real phase_low = 1.0;
  real phase_high = 0.0;

  // Loads due at the next edge, from the state after the last one.
  bit due_write_back = 0;
  bit due_fill = 0;
  bit due_output = 0;
  bit due_input = 0;
  bit due_base = 0;
  int hits_write_back = 0;
  int hits_fill = 0;
  int hits_output = 0;
  int hits_input = 0;
  int hits_base = 0;
  int cuts_output = 0;
  int cuts_input = 0;
  int write_backs = 0;
  int fills = 0;
  int base_taken = 0;
  int base_kept = 0;

  event sampled;

  // CHECK 1: the run reset and the bridge reset change only at a rising edge of core_clk
  function automatic bit at_core_edge();
    return core_clk === 1'b1 && $realtime == core_rise;
  endfunction

  always @(dut.u_reset_ctrl.core_run_n) begin
    if (armed) begin
      if (!at_core_edge()) begin
        fail("run reset phase", $sformatf("u_reset_ctrl.core_run_n went to %b %0.3f ns after the core_clk rising edge at %0.3f ns, not at an edge",
                       dut.u_reset_ctrl.core_run_n, $realtime - core_rise, core_rise));
      end
      if (dut.u_reset_ctrl.core_run_n === 1'b0) begin
        int latency;
        latency = core_edge - core_drop_edge;
        run_falls++;
        if (at_core_edge()) begin
          run_falls_at_edge++;
          core_latency = latency > 0 ? latency : 1;
        end
        if (!core_window) begin
          fail("run reset", "u_reset_ctrl.core_run_n fell with core_rst_n high");
        end
        latency_low = latency < latency_low ? latency : latency_low;
        latency_high = latency > latency_high ? latency : latency_high;
        run_down = 1;
        hits_write_back += due_write_back;
        hits_fill += due_fill;
        hits_output += due_output;
        hits_input += due_input;
        cuts_output += out_open;
        cuts_input += input_ctx >= 0;
        expect_close = out_open;
        close_ctx = out_ctx;
        lose_pipeline();
      end else if (dut.u_reset_ctrl.core_run_n === 1'b1) begin
        if (run_down) begin
          run_down = 0;
          core_window = 0;
          after_core_reset = 1;
        end
      end else begin
        fail("run reset", "u_reset_ctrl.core_run_n is unknown");
      end
    end
  end

  always @(dut.u_regbank_core.bridge_rst_n) begin
    if (armed) begin
      if (!at_core_edge()) begin
        fail("bridge reset phase", $sformatf("u_regbank_core.bridge_rst_n went to %b %0.3f ns after the core_clk rising edge at %0.3f ns, not at an edge",
                       dut.u_regbank_core.bridge_rst_n, $realtime - core_rise, core_rise));
      end
      if (!fabric_window) begin
        fail("bridge reset", "u_regbank_core.bridge_rst_n changed outside a fabric reset");
      end
      if (dut.u_regbank_core.bridge_rst_n === 1'b1) begin
        fabric_window = 0;
      end else if (dut.u_regbank_core.bridge_rst_n === 1'b0) begin
        bridge_falls++;
        if (at_core_edge()) begin
          bridge_falls_at_edge++;
          bridge_latency = core_edge - fabric_drop_edge > 0 ? core_edge - fabric_drop_edge : 1;
        end
        hits_base += due_base;
      end
    end
  end

  // CHECKS AT EVERY RISING EDGE
  // Values before the edge are read as the edge wakes this process, values after it once the
  // flops have settled.
  logic [31:0] base_now;
  logic [31:0] base_old;
  logic [31:0] base_new;
  bit base_frozen = 0;            // the fabric reset has ended, so CONTEXT_BASE must hold

  always @(posedge core_clk) begin
    logic pre_awvalid;
    logic pre_awready;
    logic pre_arvalid;
    logic pre_arready;
    logic pre_wvalid;
    logic pre_wready;
    logic aw_load;
    logic ar_load;
    logic w_new;
    int since_drop;
    pre_awvalid = m_axi_awvalid;
    pre_awready = m_axi_awready;
    pre_arvalid = m_axi_arvalid;
    pre_arready = m_axi_arready;
    pre_wvalid = m_axi_wvalid;
    pre_wready = m_axi_wready;
    if (armed && s_axis_tvalid && s_axis_tready) begin
      take_input_beat(source_beat);
    end
    if (armed && m_axis_tvalid && m_axis_tready) begin
      take_output_beat();
    end

    #(SAMPLE_DELAY);
    if (armed) begin
      since_drop = core_edge - core_drop_edge;

      // CHECK 2: no address loaded on the edge where the run reset falls, nor after it
      aw_load = m_axi_awvalid && (!pre_awvalid || pre_awready);
      ar_load = m_axi_arvalid && (!pre_arvalid || pre_arready);
      w_new = m_axi_wvalid && (!pre_wvalid || pre_wready);
      write_backs += aw_load;
      fills += ar_load;
      if (dut.u_reset_ctrl.core_run_n !== 1'b1 && aw_load) begin
        fail("AXI load", $sformatf("AWVALID loaded at a core_clk edge with core_run_n low, %0d edges after core_rst_n fell", since_drop));
      end
      if (dut.u_reset_ctrl.core_run_n !== 1'b1 && ar_load) begin
        fail("AXI load", $sformatf("ARVALID loaded at a core_clk edge with core_run_n low, %0d edges after core_rst_n fell", since_drop));
      end
      if (core_window && since_drop > PORT_SEES_RESET && (aw_load || ar_load)) begin
        fail("AXI load", $sformatf("new burst (AW %0b, AR %0b) %0d edges after core_rst_n fell", aw_load, ar_load, since_drop));
      end
      if (core_window && since_drop > PORT_SEES_RESET && w_new && m_axi_wstrb != 8'h00) begin
        fail("AXI strobe", $sformatf("W beat with WSTRB %h presented %0d edges after core_rst_n fell", m_axi_wstrb, since_drop));
      end

      // CHECK 3: no port offers or accepts a transfer while the run reset is low
      if (dut.u_reset_ctrl.core_run_n !== 1'b1 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || fb_valid !== 1'b0)) begin
        fail("port in reset", $sformatf("with core_run_n low: s_axis_tready %b m_axis_tvalid %b fb_valid %b", s_axis_tready,
                       m_axis_tvalid, fb_valid));
      end
      if (fabric_window && !core_window && dut.u_reset_ctrl.core_run_n !== 1'b1) begin
        fail("fabric reset", "core_run_n low during a fabric reset");
      end

      // CHECK 4: CONTEXT_BASE is the old value or the new one whole, is not written on the edge where the
      // bridge reset falls or later, and never changes after the fabric reset
      if (fabric_phase && dut.u_regbank_core.cfg_context_base !== base_now) begin
        if (dut.u_regbank_core.bridge_rst_n !== 1'b1) begin
          fail("CONTEXT_BASE", $sformatf("CONTEXT_BASE written with %h at a core_clk edge with bridge_rst_n low, %0d edges after fabric_rst_n fell",
                                         dut.u_regbank_core.cfg_context_base, core_edge - fabric_drop_edge));
        end
        if (base_frozen) begin
          fail("CONTEXT_BASE", $sformatf("CONTEXT_BASE changed from %h to %h after the fabric reset ended", base_now,
                         dut.u_regbank_core.cfg_context_base));
        end else if (dut.u_regbank_core.cfg_context_base !== base_new) begin
          fail("CONTEXT_BASE", $sformatf("CONTEXT_BASE is %h, neither the old value %h nor the new one %h",
                         dut.u_regbank_core.cfg_context_base, base_old, base_new));
        end
        base_now = dut.u_regbank_core.cfg_context_base;
      end

      // LOADS DUE AT THE NEXT EDGE
      due_write_back = dut.u_context_cache.engine_state == E_LOAD;
      due_fill = dut.u_context_cache.u_mem_if.ar_pending && (!m_axi_arvalid || m_axi_arready);
      due_output = m_axis_tvalid && m_axis_tready;
      due_input = s_axis_tvalid && s_axis_tready;
      due_base = dut.u_regbank_core.command_valid && dut.u_regbank_core.command_write
                 && dut.u_regbank_core.command_addr == REG_BASE;
    end
    ->sampled;
  end

  // AIMING
  // Every aim is called just after the checks of an edge. It drops core_rst_n at a random point of a
  // later cycle so that a run reset core_latency edges behind it falls on edge `due`.
  task automatic wait_sampled(input int count);
    repeat (count) @(sampled);
  endtask

  task automatic random_phase();
    real fraction = $urandom_range(97, 2) / 100.0 + $urandom_range(999, 0) / 100000.0;
    phase_low = fraction < phase_low ? fraction : phase_low;
    phase_high = fraction > phase_high ? fraction : phase_high;
    #(fraction * CORE_PERIOD - SAMPLE_DELAY);
  endtask

  task automatic drop_core(input int due);
    int launch = due - core_latency;
    if (launch > core_edge) begin
      wait_sampled(launch - core_edge);
    end
    random_phase();
    core_drop_edge = core_edge;
    core_window = 1;
    core_rst_n = 1'b0;
  endtask

  task automatic aim_write_back();
    int start = core_edge;
    forever begin
      int ahead = 0;
      @(sampled);
      if (dut.u_context_cache.engine_state == E_LOAD) begin
        ahead = 1;
      end else if (dut.u_context_cache.engine_state == E_READING) begin
        ahead = 2;
      end else if (dut.u_context_cache.engine_state == E_READ && dut.u_context_cache.engine_read_grant) begin
        ahead = 3;
      end
      if (ahead >= core_latency || core_edge - start > 4000) begin
        drop_core(core_edge + (ahead >= core_latency ? ahead : core_latency));
        return;
      end
    end
  endtask

  // ARREADY is held low until a fill waits behind the one on the bus, then raised so that the
  // handshake and the next load fall on the edge of the run reset.
  task automatic aim_fill();
    int start = core_edge;
    int due;
    u_dram.ready_percent = 100;
    u_dram.force_arready_low = 1;
    forever begin
      @(sampled);
      if ((m_axi_arvalid && !m_axi_arready && dut.u_context_cache.u_mem_if.ar_pending) || core_edge - start > 400) begin
        break;
      end
    end
    due = core_edge + (core_latency > 2 ? core_latency : 2);
    fork
      begin
        wait_sampled(due - 2 - core_edge);
        u_dram.force_arready_low = 0;
      end
    join_none
    drop_core(due);
    wait_sampled(3);
    u_dram.force_arready_low = 0;
    u_dram.ready_percent = 70;
  endtask

  // m_axis_tready is held low inside an output packet, then raised for the edge of the run reset.
  task automatic aim_output();
    int start = core_edge;
    int due;
    m_ready_percent = 100;
    m_hold = 1;
    wait_sampled(2);
    forever begin
      @(sampled);
      if ((m_axis_tvalid && out_open && !m_axis_tlast) || core_edge - start > 4000) begin
        break;
      end
      m_hold = 0;
      wait_sampled($urandom_range(3, 1));
      m_hold = 1;
      wait_sampled(2);
    end
    due = core_edge + (core_latency > 2 ? core_latency : 2);
    fork
      begin
        wait_sampled(due - 2 - core_edge);
        m_hold = 0;
      end
    join_none
    drop_core(due);
    wait_sampled(3);
    m_hold = 0;
    m_ready_percent = 70;
  endtask

  // The source pauses between beats, mostly inside a packet, and offers the next beat for the
  // edge of the run reset.
  task automatic aim_input();
    int start = core_edge;
    int due;
    bit mid_packet = $urandom_range(3, 0) != 0;
    source_idle_percent = 0;
    source_pause = 1;
    forever begin
      @(sampled);
      if ((!s_axis_tvalid && s_axis_tready && (input_ctx >= 0) == mid_packet) || core_edge - start > 4000) begin
        break;
      end
      if (s_axis_tvalid || (input_ctx >= 0) != mid_packet) begin
        source_pause = 0;
        @(sampled);
        source_pause = 1;
      end
    end
    due = core_edge + (core_latency > 2 ? core_latency : 2);
    fork
      begin
        wait_sampled(due - 2 - core_edge);
        source_pause = 0;
      end
    join_none
    drop_core(due);
    wait_sampled(3);
    source_pause = 0;
    source_idle_percent = 10;
  endtask

  // SOFTWARE
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] value);
    int resp;
    u_ahb.write(addr, value, resp);
    if (resp != RESP_OKAY) begin
      fail("register", $sformatf("write of register %h ended with response %0d", addr, resp));
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    int resp;
    u_ahb.read(addr, value, resp);
    if (resp != RESP_OKAY) begin
      fail("register", $sformatf("read of register %h ended with response %0d", addr, resp));
    end
  endtask

  // After a core reset the registers answer again once the core runs, and CTRL and
  // CONTEXT_BASE are written again.
  task automatic restore_registers();
    logic [31:0] value;
    int resp;
    int start = core_edge;
    forever begin
      u_ahb.read(REG_ID, value, resp);
      if (resp == RESP_OKAY && value == ID_VALUE) begin
        break;
      end
      if (core_edge - start > 20000) begin
        fail("register", "registers never answered after the core reset");
        break;
      end
    end
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_BASE, 32'h0);
  endtask

  // A fabric reset alone in mid-traffic, with a register read in flight, disturbs neither the
  // core nor the streams.
  task automatic fabric_reset_in_traffic();
    logic [31:0] value;
    int resp;
    fork
      begin
        logic [31:0] cut_value;
        int cut_resp;
        u_ahb.read(REG_ID, cut_value, cut_resp);
      end
    join_none
    wait_sampled($urandom_range(20, 1));
    random_phase();
    fabric_drop_edge = core_edge;
    fabric_window = 1;
    fabric_rst_n = 1'b0;
    fabric_in_traffic++;
    #((FABRIC_RESET_CYCLES + $urandom_range(3, 0)) * FABRIC_PERIOD + $urandom_range(95, 5) * FABRIC_PERIOD / 100.0);
    fabric_rst_n = 1'b1;
    wait (!u_ahb.busy);
    repeat (4) @(posedge fabric_clk);
    reg_read(REG_ID, value);
    if (value !== ID_VALUE) begin
      fail("register", $sformatf("ID reads %h after a fabric reset in traffic", value));
    end
  endtask

  task automatic core_event(input int kind, input bit with_fabric);
    int start;
    case (kind)
      AIM_WRITE_BACK: aim_write_back();
      AIM_FILL: aim_fill();
      AIM_OUTPUT: aim_output();
      AIM_INPUT: aim_input();
      default: begin
        wait_sampled($urandom_range(60, 1));
        drop_core(core_edge + core_latency);
      end
    endcase
    repeat (CORE_RESET_CYCLES + $urandom_range(6, 0)) @(posedge core_clk);
    random_phase();
    core_rst_n = 1'b1;
    start = core_edge;
    while (core_window) begin
      @(sampled);
      if (core_edge - start > 20000) begin
        fail("run reset", "core_run_n never rose after the core reset");
        break;
      end
    end
    restore_registers();
    wait_sampled($urandom_range(600, 400));
    if (with_fabric) begin
      fabric_reset_in_traffic();
    end
    wait_sampled($urandom_range(600, 400));
  endtask

  // A write of CONTEXT_BASE is sent, and the fabric reset is aimed at the edge on which the core
  // takes it (events of odd number) or dropped at a random time near it.
  task automatic fabric_event(input int number);
    logic [31:0] value;
    int resp;
    int start = core_edge;
    int due = -1;
    base_new = {$urandom, 5'b00000} ^ {27'h5A5A5A5, 5'b00000};
    base_old = base_now;
    base_frozen = 0;
    fork
      begin
        u_ahb.write(REG_BASE, base_new, resp);
      end
    join_none
    if (number % 2 == 1) begin
      forever begin
        @(sampled);
        if (dut.u_regbank_core.u_req_sync.stage1 != dut.u_regbank_core.u_req_sync.stage2) begin
          due = core_edge + 3;
        end else if (dut.u_regbank_core.request) begin
          due = core_edge + 2;
        end
        if ((due >= 0 && due - core_edge >= bridge_latency) || core_edge - start > 2000) begin
          break;
        end
        due = -1;
      end
      if (due < 0) begin
        due = core_edge + bridge_latency;
      end
    end else begin
      wait_sampled($urandom_range(24, 1));
      due = core_edge + bridge_latency;
    end
    if (due - bridge_latency > core_edge) begin
      wait_sampled(due - bridge_latency - core_edge);
    end
    random_phase();
    fabric_drop_edge = core_edge;
    fabric_window = 1;
    fabric_rst_n = 1'b0;
    #((FABRIC_RESET_CYCLES + $urandom_range(3, 0)) * FABRIC_PERIOD + $urandom_range(95, 5) * FABRIC_PERIOD / 100.0);
    fabric_rst_n = 1'b1;
    @(sampled);
    base_frozen = 1;
    if (base_now == base_new) begin
      base_taken++;
    end else begin
      base_kept++;
    end
    wait (!u_ahb.busy);
    repeat (4) @(posedge fabric_clk);
    reg_read(REG_BASE, value);
    if (value !== base_now) begin
      fail("CONTEXT_BASE", $sformatf("CONTEXT_BASE reads %h after the fabric reset, the register holds %h", value, base_now));
    end
    wait_sampled(40);
    reg_read(REG_CTRL, value);
    if (value !== 32'h0) begin
      fail("register", $sformatf("CTRL reads %h after a fabric reset, expected 0", value));
    end
    reg_read(REG_BASE, value);
    if (value !== base_now) begin
      fail("CONTEXT_BASE", $sformatf("CONTEXT_BASE reads %h later after the fabric reset, expected %h", value, base_now));
    end
  endtask

  // MAIN
  initial begin
    logic [31:0] value;
    int start;
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    u_dram.latency_min = 4;
    u_dram.latency_max = 30;

    // Power-on: every reset together, then the core waits for the tag clear.
    repeat (CORE_RESET_CYCLES + 2) @(posedge core_clk);
    #(CORE_PERIOD * 0.37);
    fabric_rst_n = 1'b1;
    #(CORE_PERIOD * 0.21);
    por_rst_n = 1'b1;
    core_rst_n = 1'b1;
    start = core_edge;
    while (dut.u_reset_ctrl.core_run_n !== 1'b1 && core_edge - start < 2000) begin
      @(posedge core_clk);
    end
    repeat (8) @(posedge fabric_clk);
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_BASE, 32'h0);
    reg_read(REG_BASE, base_now);
    armed = 1;

    // Core resets in mid-traffic
    wait_sampled(300);
    for (int number = 0; number < CORE_EVENTS; number++) begin
      core_event(number % AIM_KINDS, number % 3 == 1);
    end

    // Every packet taken since the last reset leaves the block.
    source_hold_new = 1;
    start = core_edge;
    forever begin
      int waiting;
      waiting = 0;
      @(sampled);
      foreach (expected[ctx]) begin
        waiting += expected[ctx].size();
      end
      if (waiting == 0 && !out_open && input_ctx < 0) begin
        break;
      end
      if (core_edge - start > 40000) begin
        fail("lost", $sformatf("%0d packets taken after the last core reset never left m_axis", waiting));
        break;
      end
    end
    while (!u_dram.idle() && core_edge - start < 40000) begin
      @(sampled);
    end

    // Fabric resets with the core running and the streams quiet
    reg_read(REG_BASE, base_now);
    fabric_phase = 1;
    for (int number = 0; number < FABRIC_EVENTS; number++) begin
      fabric_event(number);
    end
    wait_sampled(20);
    fabric_phase = 0;

    // SUMMARY
    errors += u_dram.errors + u_ahb.errors;
    $display("RESETPHASE core resets: run reset fell %0d times, %0d at a core_clk edge, %0d to %0d edges after core_rst_n",
             run_falls, run_falls_at_edge, latency_low, latency_high);
    $display("RESETPHASE reset edges placed from %0.3f to %0.3f of the core_clk period", phase_low, phase_high);
    $display("RESETPHASE at the edge of the run reset: write-back load due %0d, fill load due %0d, output beat %0d, input beat %0d",
             hits_write_back, hits_fill, hits_output, hits_input);
    $display("RESETPHASE cut packets: output %0d (closed %0d), input %0d (discarded %0d)", cuts_output, closes_seen,
             cuts_input, packets_discarded);
    $display("RESETPHASE traffic: %0d packets checked, %0d write-backs, %0d fills, longest output wait %0d cycles",
             packets_checked, write_backs, fills, output_latency_max);
    $display("RESETPHASE fabric resets: bridge reset fell %0d times, %0d at a core_clk edge, %0d of them in traffic",
             bridge_falls, bridge_falls_at_edge, fabric_in_traffic);
    $display("RESETPHASE CONTEXT_BASE writes: %0d due at the edge of the bridge reset, %0d taken, %0d kept",
             hits_base, base_taken, base_kept);

    // COVERAGE
    if (run_falls != CORE_EVENTS) begin
      fail("coverage", $sformatf("%0d run reset falls seen for %0d core resets", run_falls, CORE_EVENTS));
    end
    if (bridge_falls != FABRIC_EVENTS + fabric_in_traffic || fabric_in_traffic < CORE_EVENTS / 3) begin
      fail("coverage", $sformatf("%0d bridge reset falls seen for %0d fabric resets", bridge_falls,
                                 FABRIC_EVENTS + fabric_in_traffic));
    end
    if (hits_write_back < MIN_HITS || hits_fill < MIN_HITS || hits_output < MIN_HITS || hits_input < MIN_HITS
        || hits_base < MIN_HITS) begin
      fail("coverage", $sformatf("fewer than %0d aimed events landed on the edge of their reset", MIN_HITS));
    end
    if (cuts_output < MIN_HITS || cuts_input < MIN_HITS || closes_seen < MIN_HITS) begin
      fail("coverage", $sformatf("fewer than %0d packets were cut by a reset or closed", MIN_HITS));
    end
    if (packets_checked < MIN_PACKETS) begin
      fail("coverage", $sformatf("only %0d output packets were checked", packets_checked));
    end
    if (base_taken == 0 || base_kept == 0) begin
      fail("coverage", "the fabric resets never both kept and took a CONTEXT_BASE write");
    end

    foreach (failures[kind]) begin
      $display("RESETPHASE FAIL %s: %0d times", kind, failures[kind]);
    end
    if (errors == 0) begin
      $display("RESETPHASE PASS");
    end else begin
      $display("RESETPHASE FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(50.0e6);
    $display("RESETPHASE FAIL run time limit");
    $finish;
  end

endmodule
