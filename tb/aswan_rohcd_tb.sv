// Self-checking top-level testbench of the RoHC header decompressor.

module aswan_rohcd_tb;
  import aswan_pkg::*;

  // LIMITS
  localparam int CASE_WORDS = 1 << 17;
  localparam int MAX_PACKETS = 8192;
  localparam int FLOWS = 1 << CTX_BITS;
  localparam int MAX_OUT_BYTES = 4096;
  localparam int SYNC_TIMEOUT = 200000;
  localparam int STALL_LIMIT = 60000;
  localparam real RUN_LIMIT_NS = 40.0e6;

  // MINIMUM RESET LENGTHS
  localparam int CORE_RESET_CYCLES = 8;
  localparam int FABRIC_RESET_CYCLES = 4;

  // REGISTERS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_COMMAND = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_BASE = 12'h010;
  localparam logic [11:0] REG_BIST_FAIL = 12'h014;
  localparam logic [11:0] REG_BIST_ADDR = 12'h040;
  localparam logic [11:0] REG_COUNT = 12'h080;
  localparam int BIST_CYCLES = 10241;
  localparam int BIST_POLL_SLACK = 400;
  localparam logic [31:0] ID_VALUE = 32'h524F4843;

  // RECORDS AND COMMANDS of the case files
  localparam logic [7:0] REC_PACKET = 8'h01;
  localparam logic [7:0] REC_CONTEXT = 8'h02;
  localparam logic [7:0] REC_FINAL = 8'h03;
  localparam logic [7:0] REC_COMMAND = 8'h04;
  localparam logic [7:0] REC_END = 8'hFF;

  localparam int CMD_SYNC = 8'h01;
  localparam int CMD_DELAY = 8'h02;
  localparam int CMD_M_HOLD = 8'h03;
  localparam int CMD_FB_HOLD = 8'h04;
  localparam int CMD_DRAM_HOLD = 8'h05;
  localparam int CMD_DRAM_LATENCY = 8'h06;
  localparam int CMD_DRAM_ERROR = 8'h07;
  localparam int CMD_FLUSH = 8'h08;
  localparam int CMD_CTRL = 8'h09;
  localparam int CMD_SOURCE = 8'h0A;
  localparam int CMD_SINK = 8'h0B;
  localparam int CMD_COUNTERS = 8'h0C;
  localparam int CMD_RESET = 8'h0D;
  localparam int CMD_BASE = 8'h0E;
  localparam int CMD_BIST = 8'h0F;
  localparam int CMD_LOSSY_FEEDBACK = 8'h10;
  localparam int CMD_AXI_ERRORS = 8'h11;
  localparam int CMD_MARK = 8'h12;
  localparam int CMD_INTERLEAVE = 8'h13;
  localparam int CMD_NO_MISSES = 8'h14;
  localparam int CMD_MIN_WAITING = 8'h15;
  localparam int CMD_MAX_PENDING = 8'h16;
  localparam int CMD_MISS_PAIR = 8'h17;
  localparam int CMD_EXACT_LATENCY = 8'h18;
  localparam int CMD_IDLE_PROBE = 8'h19;
  localparam int CMD_DRAM_STEADY = 8'h1A;
  localparam int CMD_REOPEN = 8'h1B;
  localparam int CMD_TEST_MODE = 8'h1C;

  localparam int TRIGGER_CYCLES = 0;
  localparam int TRIGGER_FILL = 1;
  localparam int TRIGGER_WRITE_BACK = 2;
  localparam int TRIGGER_INPUT_BEAT = 3;
  localparam int TRIGGER_OUTPUT_BEAT = 4;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;
  localparam int RESP_TIMEOUT = 3;

  // CLOCKS
  real core_period = 8.333;
  real fabric_period = 16.667;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic por_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  // A stretch lengthens the next low phase of fabric_clk once, which moves its phase
  // against core_clk.
  real fabric_stretch = 0.0;

  initial begin
    #(fabric_period * 0.37);
    forever begin
      #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
      if (!fabric_clk && fabric_stretch > 0.0) begin
        #(fabric_stretch);
        fabric_stretch = 0.0;
      end
    end
  end

  // DUT PORTS
  logic [63:0] s_axis_tdata;
  logic [7:0]  s_axis_tkeep;
  logic        s_axis_tlast;
  logic [24:0] s_axis_tuser;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic [14:0] m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic [31:0] fb_data;
  logic        fb_valid;
  logic        fb_ready;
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
  logic        test_mode = 1'b0;
  int          source_tag;
  logic        source_first;

  aswan_rohcd dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .por_rst_n      (por_rst_n),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .fb_data        (fb_data),
    .fb_valid       (fb_valid),
    .fb_ready       (fb_ready),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (32'h0),
    .scan_out       (scan_out)
  );

  aswan_axis_source u_source (
    .clk    (core_clk),
    .tdata  (s_axis_tdata),
    .tkeep  (s_axis_tkeep),
    .tlast  (s_axis_tlast),
    .tuser  (s_axis_tuser),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready),
    .tag    (source_tag),
    .first  (source_first)
  );

  aswan_ready_gen u_m_ready (
    .clk   (core_clk),
    .ready (m_axis_tready)
  );

  aswan_ready_gen u_fb_ready (
    .clk   (core_clk),
    .ready (fb_ready)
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

  // STATE
  string test_name = "";
  int errors = 0;
  int cycle = 0;
  int last_progress = 0;
  bit checking = 0;
  int reset_cycles = 0;

  logic [63:0] case_mem [0:CASE_WORDS-1];
  int pkt_off [MAX_PACKETS];
  int hdr_beat [MAX_PACKETS];
  int accept_cycle [MAX_PACKETS];
  int in_last_cycle [MAX_PACKETS];
  int out_first_cycle [MAX_PACKETS];
  int out_next [MAX_PACKETS];
  int fb_next [MAX_PACKETS];
  int out_head [FLOWS];
  int out_tail [FLOWS];
  int fb_head [FLOWS];
  int fb_tail [FLOWS];
  int pending_outputs = 0;
  int pending_records = 0;
  int packets_pushed = 0;
  int outputs_seen = 0;
  int records_seen = 0;
  bit lossy = 0;
  int lost_records = 0;

  logic [31:0] ctrl_shadow = '0;
  logic [31:0] base_shadow = '0;
  int dram_error_base = 0;
  bit software_reopen = 0;  // cases: software writes CONTEXT_BASE and CTRL again after a core reset
  int reopen_delay = 0;
  int reset_count = 0;
  longint model_events [EV_COUNT];
  logic [31:0] counter_base [EV_COUNT];

  // output packet being received
  logic [7:0] out_bytes [MAX_OUT_BYTES];
  int out_length = 0;
  bit out_open = 0;
  int out_ctx = 0;
  int out_first_valid = -1;
  int out_start = 0;
  bit expect_close = 0;
  bit m_wait = 0;
  logic [87:0] m_last = '0;
  bit fb_wait = 0;
  logic [31:0] fb_last = '0;

  // input beat count of the packet on the bus
  int in_beat = 0;

  // figures
  int latency_max = -1;
  int latency_min = -1;
  bit verbose = 0;
  int latency_count = 0;
  int exact_latency = -1;   // every measured packet must take exactly this, when set
  int measured = 0;
  int measure_first = -1;
  int measure_end = 0;
  int steady_first = 0;     // first output beat of the second measured packet
  int steady_last = 0;      // first output beat of the last measured packet

  // reset triggers on stream beats
  bit in_trigger_armed = 0;
  int in_trigger_beat = 0;
  bit in_trigger_hit = 0;
  bit out_trigger_armed = 0;
  int out_trigger_beat = 0;
  int out_trigger_count = 0;
  bit out_trigger_hit = 0;

  function automatic void fail(string message);
    if (finishing) begin
      return;
    end
    errors++;
    $display("BENCH FAIL %s at %0t (cycle %0d)", message, $realtime, cycle);
    if (errors > 30) begin
      finish();
    end
  endfunction

  function automatic int total_errors();
    return errors + u_dram.errors + u_ahb.errors;
  endfunction

  // SCOREBOARD
  function automatic void clear_expectations();
    for (int flow = 0; flow < FLOWS; flow++) begin
      out_head[flow] = -1;
      out_tail[flow] = -1;
      fb_head[flow] = -1;
      fb_tail[flow] = -1;
    end
    pending_outputs = 0;
    pending_records = 0;
  endfunction

  function automatic void push_packet(int packet, int offset);
    logic [63:0] w0 = case_mem[offset];
    logic [63:0] w1 = case_mem[offset + 1];
    logic [63:0] w2 = case_mem[offset + 2];
    int flow = int'(w0[13:0]);
    int actual = int'(w1[63:48]);
    int beats = (actual + 7) / 8;
    int comp_length = int'(w2[47:40]);
    pkt_off[packet] = offset;
    hdr_beat[packet] = comp_length > 0 ? (comp_length - 1) / 8 : 0;
    accept_cycle[packet] = -1;
    in_last_cycle[packet] = -1;
    out_first_cycle[packet] = -1;
    out_next[packet] = -1;
    fb_next[packet] = -1;
    for (int beat = 0; beat < beats; beat++) begin
      int left = actual - 8 * beat;
      logic [7:0] keep = left >= 8 ? 8'hFF : 8'((1 << left) - 1);
      u_source.push(case_mem[offset + 3 + beat], keep, beat == beats - 1, w0[24:0],
                    beat == 0 ? int'(w0[47:32]) : int'(w0[31:25]), packet, beat == 0);
    end
    if (w2[63:56] != 0) begin
      if (out_tail[flow] >= 0) begin
        out_next[out_tail[flow]] = packet;
      end else begin
        out_head[flow] = packet;
      end
      out_tail[flow] = packet;
      pending_outputs++;
    end
    if (w2[48]) begin
      if (fb_tail[flow] >= 0) begin
        fb_next[fb_tail[flow]] = packet;
      end else begin
        fb_head[flow] = packet;
      end
      fb_tail[flow] = packet;
      pending_records++;
    end
    for (int event_index = 0; event_index < EV_COUNT; event_index++) begin
      if (w2[16 + event_index]) begin
        model_events[event_index]++;
      end
    end
    packets_pushed++;
  endfunction

  function automatic int pop_output(int flow);
    int packet = out_head[flow];
    if (packet >= 0) begin
      out_head[flow] = out_next[packet];
      if (out_head[flow] < 0) begin
        out_tail[flow] = -1;
      end
      pending_outputs--;
    end
    return packet;
  endfunction

  function automatic logic [7:0] case_byte(int word_offset, int index);
    logic [63:0] word = case_mem[word_offset + index / 8];
    return word[8 * (index % 8) +: 8];
  endfunction

  // Octets past the received length are padded with zeros up to the declared length.
  function automatic logic [7:0] payload_byte(int offset, int actual, int index);
    if (index >= actual) begin
      return 8'h00;
    end
    return case_byte(offset + 3, index);
  endfunction

  function automatic void check_output(logic length_error, int last_cycle);
    int packet = pop_output(out_ctx);
    int offset;
    logic [63:0] w1;
    logic [63:0] w2;
    int actual;
    int expected_length;
    int comp_length;
    int header_length;
    int in_words;
    int outcome;
    int mismatch = -1;
    outputs_seen++;
    if (packet < 0) begin
      fail($sformatf("output packet of %0d octets for ID %0d that no pending input explains", out_length, out_ctx));
      return;
    end
    offset = pkt_off[packet];
    out_first_cycle[packet] = out_start;
    w1 = case_mem[offset + 1];
    w2 = case_mem[offset + 2];
    actual = int'(w1[63:48]);
    expected_length = int'(w1[47:32]);
    outcome = int'(w2[63:56]);
    comp_length = int'(w2[47:40]);
    header_length = int'(w2[39:32]);
    in_words = (actual + 7) / 8;
    if (length_error != (outcome == 2)) begin
      fail($sformatf("packet %0d of ID %0d: length-error flag %0d, expected %0d", packet, out_ctx, length_error,
                     outcome == 2));
    end
    if (out_length != expected_length) begin
      fail($sformatf("packet %0d of ID %0d: %0d output octets, expected %0d", packet, out_ctx, out_length,
                     expected_length));
    end
    for (int index = 0; index < header_length && index < out_length; index++) begin
      if (out_bytes[index] != case_byte(offset + 3 + in_words, index) && mismatch < 0) begin
        mismatch = index;
      end
    end
    for (int index = header_length; index < out_length && index < expected_length; index++) begin
      if (out_bytes[index] != payload_byte(offset, actual, comp_length + index - header_length) && mismatch < 0) begin
        mismatch = index;
      end
    end
    if (mismatch >= 0) begin
      fail($sformatf("packet %0d of ID %0d: octet %0d is %h, expected %h", packet, out_ctx, mismatch,
                     out_bytes[mismatch], mismatch < header_length ? case_byte(offset + 3 + in_words, mismatch) :
                     payload_byte(offset, actual, comp_length + mismatch - header_length)));
    end
    if (in_last_cycle[packet] < 0 || in_last_cycle[packet] >= last_cycle) begin
      fail($sformatf("packet %0d of ID %0d: last output beat before the input packet ended", packet, out_ctx));
    end
    if (case_mem[offset][48]) begin
      int latency = out_start - 1 - accept_cycle[packet];
      if (accept_cycle[packet] < 0) begin
        fail($sformatf("packet %0d has no accepted header beat", packet));
      end else begin
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency_min < 0 || latency < latency_min) begin
          latency_min = latency;
        end
        if (exact_latency >= 0 && latency != exact_latency) begin
          fail($sformatf("packet %0d of ID %0d: first output beat %0d cycles after its header beat, expected %0d",
                         packet, out_ctx, latency, exact_latency));
        end
        if (verbose) begin
          $display("latency %0d: packet %0d of ID %0d, header beat at %0d, first output valid at %0d", latency,
                   packet, out_ctx, accept_cycle[packet], out_start);
        end
      end
      latency_count++;
      if (measure_first < 0) begin
        measure_first = out_start;
      end
      if (measured == 1) begin
        steady_first = out_start;
      end
      steady_last = out_start;
      measure_end = last_cycle;
      measured++;
    end
  endfunction

  function automatic void check_record(logic [31:0] record);
    int flow = int'(record[13:0]);
    int packet = fb_head[flow];
    int skipped = 0;
    records_seen++;
    while (packet >= 0 && lossy && case_mem[pkt_off[packet] + 1][31:0] != record) begin
      packet = fb_next[packet];
      skipped++;
    end
    if (packet < 0) begin
      fail($sformatf("feedback record %h for ID %0d that no pending input explains", record, flow));
      return;
    end
    if (case_mem[pkt_off[packet] + 1][31:0] != record) begin
      fail($sformatf("feedback record %h for ID %0d, expected %h (packet %0d)", record, flow,
                     case_mem[pkt_off[packet] + 1][31:0], packet));
    end
    fb_head[flow] = fb_next[packet];
    if (fb_head[flow] < 0) begin
      fb_tail[flow] = -1;
    end
    pending_records -= skipped + 1;
    lost_records += skipped;
  endfunction

  // MONITORS
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (!core_rst_n || !por_rst_n) begin
      reset_cycles <= reset_cycles + 1;
    end else begin
      reset_cycles <= 0;
    end
  end

  always @(posedge core_clk) begin
    if (checking && reset_cycles >= 3) begin
      if (s_axis_tready) begin
        fail("s_axis_tready high during a core reset");
      end
      if (m_axis_tvalid) begin
        fail("m_axis_tvalid high during a core reset");
      end
      if (fb_valid) begin
        fail("fb_valid high during a core reset");
      end
    end
    if (checking && u_dram.defer_armed && s_axis_tready) begin
      fail("s_axis_tready high before the AXI drain has ended");
    end
  end

  always @(posedge core_clk) begin
    if (checking && s_axis_tvalid && s_axis_tready) begin
      last_progress = cycle;
      u_dram.quiet = 0;
      if (source_first) begin
        in_beat = 0;
      end else begin
        in_beat = in_beat + 1;
      end
      if (source_tag >= 0 && source_tag < MAX_PACKETS && in_beat == hdr_beat[source_tag]) begin
        accept_cycle[source_tag] = cycle;
      end
      if (source_tag >= 0 && source_tag < MAX_PACKETS && s_axis_tlast) begin
        in_last_cycle[source_tag] = cycle;
      end
      if (in_trigger_armed && in_beat == in_trigger_beat) begin
        in_trigger_hit = 1;
        in_trigger_armed = 0;
      end
    end
  end

  always @(posedge core_clk) begin
    if (checking) begin
      if (m_wait && (!m_axis_tvalid || {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser} != m_last) &&
          core_rst_n && por_rst_n) begin
        fail("m_axis beat changed or withdrawn before tready");
      end
      m_wait = m_axis_tvalid && !m_axis_tready;
      m_last = {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser};
      if (fb_wait && (!fb_valid || fb_data != fb_last) && core_rst_n && por_rst_n) begin
        fail("fb record changed or withdrawn before fb_ready");
      end
      fb_wait = fb_valid && !fb_ready;
      fb_last = fb_data;

      if (m_axis_tvalid && !out_open && out_first_valid < 0) begin
        out_first_valid = cycle;
      end
      if (verbose && (measure_first >= 0 || out_open) && !m_axis_tvalid && pending_outputs > 0) begin
        $display("output idle at cycle %0d with %0d outputs pending", cycle, pending_outputs);
      end
      if (m_axis_tvalid && m_axis_tready) begin
        last_progress = cycle;
        if (expect_close) begin
          if (!m_axis_tlast || !m_axis_tuser[14] || m_axis_tkeep != 8'h00 || m_axis_tdata != '0 ||
              int'(m_axis_tuser[13:0]) != out_ctx) begin
            fail($sformatf("first output beat after a core reset does not close the cut packet of ID %0d: tlast %0d tuser %h tkeep %h tdata %h",
                           out_ctx, m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata));
          end
          expect_close = 0;
          out_first_valid = -1;
        end else begin
          if (!out_open) begin
            out_open = 1;
            out_ctx = int'(m_axis_tuser[13:0]);
            out_length = 0;
            out_start = out_first_valid;
            if (out_trigger_armed) begin
              out_trigger_count = 0;
            end
          end
          if (int'(m_axis_tuser[13:0]) != out_ctx) begin
            fail($sformatf("beat of an output packet of ID %0d carries ID %0d", out_ctx, m_axis_tuser[13:0]));
          end
          if (!m_axis_tlast && m_axis_tuser[14]) begin
            fail("length-error flag on a beat before tlast");
          end
          if (!m_axis_tlast && m_axis_tkeep != 8'hFF) begin
            fail($sformatf("tkeep %h on a beat before tlast", m_axis_tkeep));
          end
          if (m_axis_tlast && !(m_axis_tkeep inside {8'h01, 8'h03, 8'h07, 8'h0F, 8'h1F, 8'h3F, 8'h7F, 8'hFF})) begin
            fail($sformatf("tkeep %h on the last beat", m_axis_tkeep));
          end
          for (int lane = 0; lane < 8; lane++) begin
            if (m_axis_tkeep[lane] && out_length < MAX_OUT_BYTES) begin
              out_bytes[out_length] = m_axis_tdata[8 * lane +: 8];
              out_length = out_length + 1;
            end
          end
          if (out_trigger_armed) begin
            if (out_trigger_count == out_trigger_beat) begin
              out_trigger_hit = 1;
              out_trigger_armed = 0;
            end
            out_trigger_count = out_trigger_count + 1;
          end
          if (m_axis_tlast) begin
            check_output(m_axis_tuser[14], cycle);
            out_open = 0;
            out_first_valid = -1;
          end
        end
      end

      if (fb_valid && fb_ready) begin
        last_progress = cycle;
        check_record(fb_data);
      end
    end
  end

  // AXI PORT DURING RESETS
  // From three cycles after a core reset falls, the port issues no new burst, presents new W
  // beats with WSTRB 0 and takes every R and B beat, until the first packet after the reset.
  bit drain_window = 0;
  bit aw_held = 0;
  bit ar_held = 0;
  bit w_held = 0;

  always @(posedge core_clk) begin
    if (checking) begin
      if (!core_rst_n && por_rst_n && reset_cycles == 3) begin
        drain_window = 1;
      end
      if (!por_rst_n) begin
        drain_window = 0;
      end
      if (drain_window && (!core_rst_n || reset_cycles >= 3)) begin
        if (m_axi_awvalid && !aw_held) begin
          fail($sformatf("new AW burst to %h during a core reset", m_axi_awaddr));
        end
        if (m_axi_arvalid && !ar_held) begin
          fail($sformatf("new AR burst to %h during a core reset", m_axi_araddr));
        end
        if (m_axi_wvalid && !w_held && m_axi_wstrb != 8'h00) begin
          fail($sformatf("W beat with WSTRB %h presented during a core reset", m_axi_wstrb));
        end
        if (!core_rst_n && (!m_axi_rready || !m_axi_bready)) begin
          fail("rready or bready low during a core reset");
        end
      end
      if (!por_rst_n && reset_cycles >= 2 && (m_axi_awvalid || m_axi_arvalid || m_axi_wvalid)) begin
        fail("AXI VALID high during a power-on reset");
      end
      if (core_rst_n && por_rst_n && s_axis_tvalid && s_axis_tready) begin
        drain_window = 0;
      end
      aw_held = m_axi_awvalid && !m_axi_awready;
      ar_held = m_axi_arvalid && !m_axi_arready;
      w_held = m_axi_wvalid && !m_axi_wready;
    end
  end

  // AXI BURSTS IN TEST MODE
  int test_mode_fills = 0;
  int test_mode_write_backs = 0;

  always @(posedge core_clk) begin
    if (test_mode && m_axi_arvalid && m_axi_arready) begin
      test_mode_fills++;
    end
    if (test_mode && m_axi_awvalid && m_axi_awready) begin
      test_mode_write_backs++;
    end
  end

  // WATCHDOG
  always @(posedge core_clk) begin
    if (checking && cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no progress for %0d cycles: %0d outputs and %0d records pending, %0d beats unsent (tvalid %0d tready %0d, m_axis valid %0d ready %0d, %0d AXI transfers open)",
                     STALL_LIMIT, pending_outputs, pending_records, u_source.pending(), s_axis_tvalid, s_axis_tready,
                     m_axis_tvalid, m_axis_tready, u_dram.outstanding()));
      report_pending();
      finish();
    end
    if ($realtime > RUN_LIMIT_NS) begin
      fail("run time limit");
      finish();
    end
  end

  // REGISTER ACCESS
  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int resp;
    u_ahb.read(addr, data, resp);
    last_progress = cycle;
    if (resp != RESP_OKAY) begin
      fail($sformatf("read of register %h ended with response %0d", addr, resp));
    end
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    int resp;
    u_ahb.write(addr, data, resp);
    last_progress = cycle;
    if (resp != RESP_OKAY) begin
      fail($sformatf("write of register %h ended with response %0d", addr, resp));
    end
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
    logic [31:0] data;
    int start = cycle;
    forever begin
      reg_read(REG_STATUS, data);
      if ((data & mask) == value) begin
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s: STATUS stays %h", what, data));
        break;
      end
    end
  endtask

  task automatic write_ctrl(input logic [31:0] value);
    ctrl_shadow = value;
    reg_write(REG_CTRL, value);
  endtask

  task automatic write_base(input logic [31:0] value);
    base_shadow = value;
    u_dram.base = value;
    reg_write(REG_BASE, value);
  endtask

  task automatic flush_cache();
    reg_write(REG_COMMAND, 32'h1);
    wait_status(32'h6, 32'h0, 400000, "flush");
    while (u_dram.outstanding() != 0) begin
      @(posedge core_clk);
    end
  endtask

  task automatic read_counters(output logic [31:0] values [EV_COUNT]);
    for (int index = 0; index < EV_COUNT; index++) begin
      reg_read(REG_COUNT + 12'(4 * index), values[index]);
    end
  endtask

  task automatic check_counters(input logic [31:0] mask);
    logic [31:0] values [EV_COUNT];
    string line = "";
    read_counters(values);
    for (int index = 0; index < EV_COUNT; index++) begin
      longint delta = longint'(values[index]) - longint'(counter_base[index]);
      line = {line, $sformatf(" %0d", delta)};
      if (mask[index] && delta != model_events[index]) begin
        fail($sformatf("event counter %0d rose by %0d, the model expects %0d", index, delta, model_events[index]));
      end
      counter_base[index] = values[index];
      model_events[index] = 0;
    end
    dram_error_base = u_dram.error_bursts;
    $display("counters:%s", line);
  endtask

  // SYNCHRONIZATION
  task automatic sync_all();
    int start = cycle;
    while (u_source.pending() != 0 || pending_outputs != 0 || (!lossy && pending_records != 0)) begin
      @(posedge core_clk);
      if (cycle - start > SYNC_TIMEOUT) begin
        fail($sformatf("sync: %0d outputs and %0d records still pending, %0d beats unsent", pending_outputs,
                       pending_records, u_source.pending()));
        report_pending();
        finish();
      end
    end
    if (lossy) begin
      int quiet_since = cycle;
      while (cycle - quiet_since < 400) begin
        @(posedge core_clk);
        if (u_fb_ready.hold_cycles > 0 || fb_valid) begin
          quiet_since = cycle;
        end
      end
    end
    repeat (8) @(posedge core_clk);
  endtask

  function automatic void report_pending();
    int shown = 0;
    for (int flow = 0; flow < FLOWS && shown < 8; flow++) begin
      if (out_head[flow] >= 0) begin
        $display("  ID %0d waits for the output of packet %0d", flow, out_head[flow]);
        shown++;
      end
      if (fb_head[flow] >= 0) begin
        $display("  ID %0d waits for the record of packet %0d", flow, fb_head[flow]);
        shown++;
      end
    end
  endfunction

  // RESETS
  task automatic wait_core_edges(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic void core_reset_asserted();
    int dropped = u_source.abort_after_current();
    reset_count++;
    clear_expectations();
    if (out_open) begin
      expect_close = 1;
    end
    out_open = 0;
    out_first_valid = -1;
    m_wait = 0;
    fb_wait = 0;
    lossy = 0;
    if (dropped > 0) begin
      $display("reset: %0d queued input packets dropped", dropped);
    end
  endfunction

  task automatic recovery_watch(input int limit);
    int start = cycle;
    while (!s_axis_tready) begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("s_axis_tready still low %0d cycles after the core reset", limit));
        break;
      end
    end
  endtask

  // Fabric edges since fabric_rst_n last rose: the slave ignores address phases at the first two.
  int fabric_up_edges = 0;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_up_edges <= 0;
    end else if (fabric_up_edges < 1000) begin
      fabric_up_edges <= fabric_up_edges + 1;
    end
  end

  // READ DATA HOLD
  // ahb_hrdata changes only when an access through the bridge completes, so it holds through
  // every wait state.
  logic [31:0] hrdata_last = '0;

  always @(posedge fabric_clk) begin
    if (fabric_rst_n && checking && !ahb_hreadyout && !ahb_hresp && ahb_hrdata !== hrdata_last) begin
      fail($sformatf("ahb_hrdata changed from %h to %h in a wait state", hrdata_last, ahb_hrdata));
    end
    hrdata_last <= ahb_hrdata;
  end

  // A read of ID at the first rising edge after a reset ends: after a fabric reset it is
  // ignored with OKAY and zero data, after a core reset it ends with ERROR.
  task automatic first_cycle_access(input bit fabric);
    logic [31:0] data;
    int resp;
    bit fabric_settled = fabric_up_edges >= 4;
    bit late = u_ahb.busy;
    u_ahb.read(REG_ID, data, resp, 1);
    if (resp == RESP_ABORTED) begin
      return;
    end
    if (late) begin
      // The bus was busy, so this access is not in the first cycle: any outcome but a wrong read.
      if (resp == RESP_OKAY && data != ID_VALUE && data != 32'h0) begin
        fail($sformatf("read of ID soon after a reset: OKAY with %h", data));
      end
      return;
    end
    if (fabric && (resp != RESP_OKAY || data != 32'h0)) begin
      fail($sformatf("read in the first cycle after a fabric reset: response %0d data %h, expected ignored", resp,
                     data));
    end
    if (!fabric && fabric_settled && resp != RESP_ERROR) begin
      fail($sformatf("read in the first cycle after a core reset: response %0d data %h, expected ERROR", resp,
                     data));
    end
    if (!fabric && !fabric_settled && resp == RESP_OKAY && data != 32'h0) begin
      fail($sformatf("read in the first cycle after both resets: OKAY with %h", data));
    end
  endtask

  // core_rst_n is sampled by a two-flop synchronizer and one more flop, so the core takes the reset
  // at the third rising core_clk edge after the fall and hands over beats until then. por_rst_n acts
  // at once.
  task automatic core_reset_edge();
    repeat (3) @(posedge core_clk);
    @(negedge core_clk);
    if (por_rst_n) begin
      core_reset_asserted();
    end
  endtask

  // Asserts the resets in a random phase of the cycle, each for its minimum length plus extra cycles.
  task automatic pulse_resets(input int resets, input int extra, input int hold = -1);
    real core_length = (CORE_RESET_CYCLES + extra) * core_period + $urandom_range(90, 1) * core_period / 100.0;
    real fabric_length = (FABRIC_RESET_CYCLES + extra) * fabric_period +
                         $urandom_range(90, 1) * fabric_period / 100.0;
    bit core = (resets & 5) != 0;
    bit fabric = (resets & 2) != 0;
    #($urandom_range(45, 1) * core_period / 100.0);
    if (resets & 1) begin
      core_rst_n = 1'b0;
    end
    if (resets & 4) begin
      por_rst_n = 1'b0;
    end
    if (fabric) begin
      fabric_rst_n = 1'b0;
    end
    if (resets & 4) begin
      core_reset_asserted();
    end else if (core) begin
      fork
        core_reset_edge();
      join_none
    end
    if (resets & 4) begin
      // The power-on reset also clears the packet-open flags, so the source is reset with it
      // and a cut output packet is not closed.
      expect_close = 0;
      u_source.drop_all = 1;
    end
    fork
      begin
        wait_core_edges(hold >= 0 ? hold : $urandom_range(14, 0));
        u_dram.release_freeze();
      end
    join_none
    if (core && fabric) begin
      if (core_length < fabric_length) begin
        #(core_length);
        release_core(resets);
        #(fabric_length - core_length);
        release_fabric(resets);
      end else begin
        #(fabric_length);
        release_fabric(resets);
        #(core_length - fabric_length);
        release_core(resets);
      end
    end else if (core) begin
      #(core_length);
      release_core(resets);
    end else begin
      #(fabric_length);
      release_fabric(resets);
    end
  endtask

  task automatic release_core(input int resets);
    core_rst_n = 1'b1;
    por_rst_n = 1'b1;
    if (resets & 4) begin
      ctrl_shadow = '0;
      base_shadow = '0;
      u_dram.base = '0;
    end
    u_dram.arm_deferred();
    for (int index = 0; index < EV_COUNT; index++) begin
      counter_base[index] = '0;
      model_events[index] = 0;
    end
    dram_error_base = u_dram.error_bursts;
    fork
      recovery_watch(4000);
    join_none
    if (fabric_rst_n) begin
      fork
        first_cycle_access(0);
      join_none
    end
    if (software_reopen) begin
      fork
        reopen_after_reset(reset_count, ctrl_shadow, base_shadow);
      join_none
    end
  endtask

  // SOFTWARE AFTER A CORE RESET
  // The context table stays where software set it up. Software polls until the registers
  // answer, waits reopen_delay cycles and writes CONTEXT_BASE and CTRL again, while the
  // forward link goes on offering packets. A later reset takes over.
  task automatic reopen_after_reset(input int which, input logic [31:0] ctrl_value, input logic [31:0] base_value);
    int start;
    repeat (2) @(posedge fabric_clk);
    wait_core_ready("software after a core reset");
    start = cycle;
    wait_core_edges(reopen_delay);
    if (which != reset_count || !core_rst_n || !por_rst_n) begin
      return;
    end
    reg_write(REG_BASE, base_value);
    reg_write(REG_CTRL, ctrl_value);
    if (verbose) begin
      $display("software wrote CONTEXT_BASE %h and CTRL %h again %0d cycles after the registers answered",
               base_value, ctrl_value, cycle - start);
    end
  endtask

  task automatic release_fabric(input int resets);
    fabric_rst_n = 1'b1;
    fork
      first_cycle_access(1);
    join_none
  endtask

  task automatic do_reset(input int resets, input logic [31:0] trigger);
    int kind = int'(trigger[31:24]);
    int point = int'(trigger[7:0]);
    int hold = trigger[15:8] != 0 ? 32 * int'(trigger[15:8]) : -1;
    int extra = int'(trigger[23:16]);
    int start = cycle;
    case (kind)
      TRIGGER_CYCLES: begin
        wait_core_edges(point);
      end
      TRIGGER_FILL, TRIGGER_WRITE_BACK: begin
        u_dram.arm(kind, point);
        while (!u_dram.triggered) begin
          @(posedge core_clk);
          if (cycle - start > 20000) begin
            fail($sformatf("reset trigger %0d point %0d never reached", kind, point));
            break;
          end
        end
      end
      TRIGGER_INPUT_BEAT: begin
        in_trigger_hit = 0;
        in_trigger_beat = point;
        in_trigger_armed = 1;
        while (!in_trigger_hit) begin
          @(posedge core_clk);
        end
      end
      TRIGGER_OUTPUT_BEAT: begin
        out_trigger_hit = 0;
        out_trigger_beat = point;
        out_trigger_armed = 1;
        while (!out_trigger_hit) begin
          @(posedge core_clk);
        end
      end
      default: fail($sformatf("unknown reset trigger %0d", kind));
    endcase

    // Never withdraw an offered first beat: the source is its own domain and is not reset.
    u_source.hold_new = 1;
    @(negedge core_clk);
    while ((resets & 5) == 1 && !u_source.at_safe_point()) begin
      @(negedge core_clk);
    end
    $display("reset %0d (trigger %0d point %0d) at cycle %0d", resets, kind, point, cycle);
    pulse_resets(resets, extra, hold);
    u_source.hold_new = 0;
    if ((resets & 5) == 0) begin
      logic [31:0] value;
      repeat (12) @(posedge fabric_clk);
      expect_reg(REG_CTRL, 32'h3, ctrl_shadow, "CTRL after a fabric reset");
      expect_reg(REG_BASE, 32'hFFFFFFE0, base_shadow, "CONTEXT_BASE after a fabric reset");
    end
  endtask

  task automatic initial_reset();
    core_rst_n = 1'b0;
    por_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    u_source.junk = 1;
    repeat (CORE_RESET_CYCLES - 2) @(posedge core_clk);
    u_source.junk = 0;
    u_source.drop_all = 1;
    repeat (2) @(posedge core_clk);
    checking = 1;
    last_progress = cycle;
    if ($urandom_range(1, 0) == 1) begin
      #($urandom_range(90, 10) * core_period / 100.0);
      fabric_rst_n = 1'b1;
    end
    #($urandom_range(90, 10) * core_period / 100.0);
    core_rst_n = 1'b1;
    por_rst_n = 1'b1;
    #($urandom_range(90, 10) * fabric_period / 100.0);
    fabric_rst_n = 1'b1;
    recovery_watch(4000);
    wait_status(32'h8, 32'h8, 4000, "tag words cleared after reset");
  endtask

  // BIST
  bit bist_watch = 0;

  always @(posedge core_clk) begin
    if (bist_watch && s_axis_tready) begin
      fail("s_axis_tready high during BIST");
      bist_watch = 0;
    end
  end

  task automatic bist_run_and_check();
    logic [31:0] data;
    int start = cycle;
    reg_write(REG_COMMAND, 32'h2);
    bist_watch = 1;
    write_ctrl(ctrl_shadow & ~32'h1);
    forever begin
      reg_read(REG_STATUS, data);
      if (data[6]) begin
        break;
      end
      if (cycle - start > 400000) begin
        fail($sformatf("BIST never done, STATUS %h", data));
        bist_watch = 0;
        return;
      end
    end
    bist_watch = 0;
    // STATUS[4] stays high for exactly BIST_CYCLES, and the poll adds a few bridge accesses.
    if (cycle - start < BIST_CYCLES || cycle - start > BIST_CYCLES + BIST_POLL_SLACK) begin
      fail($sformatf("BIST done %0d cycles after its start, expected %0d plus up to %0d of polling", cycle - start,
                     BIST_CYCLES, BIST_POLL_SLACK));
    end
    $display("bist: done seen %0d cycles after the start", cycle - start);
    if (!data[7] || data[5]) begin
      fail($sformatf("BIST from idle: STATUS %h, expected passed and not refused", data));
    end
    expect_reg(REG_BIST_FAIL, 32'h7FF, 32'h0, "BIST_FAIL after a pass");
    for (int macro = 0; macro < 11; macro++) begin
      expect_reg(REG_BIST_ADDR + 12'(4 * macro), 32'h1FF, 32'h0, "BIST_ADDR after a pass");
    end
    reg_write(REG_STATUS, 32'h60);
    expect_reg(REG_STATUS, 32'h70, 32'h0, "STATUS after clearing BIST done");
    wait_status(32'h8, 32'h8, 4000, "tag words cleared after BIST");
    $display("bist: passed in %0d cycles", cycle - start);
  endtask

  task automatic bist_from_idle();
    write_ctrl(ctrl_shadow | 32'h1);
    flush_cache();
    wait_status(32'h1, 32'h1, 20000, "idle before BIST");
    bist_run_and_check();
  endtask

  task automatic bist_refused_in_traffic();
    logic [31:0] data;
    u_m_ready.hold(100000);
    while (u_source.pending() != 0) begin
      @(posedge core_clk);
    end
    if (pending_outputs == 0) begin
      fail("BIST refusal test found the pipeline already empty");
    end
    write_ctrl(ctrl_shadow | 32'h1);
    reg_write(REG_COMMAND, 32'h2);
    reg_read(REG_STATUS, data);
    if (!data[5] || data[4]) begin
      fail($sformatf("BIST start with %0d outputs pending: STATUS %h, expected refused", pending_outputs, data));
    end
    reg_write(REG_STATUS, 32'h20);
    expect_reg(REG_STATUS, 32'h30, 32'h0, "STATUS after clearing the refusal");
    write_ctrl(ctrl_shadow & ~32'h1);
    u_m_ready.hold(0);
  endtask

  task automatic bist_with_records_queued();
    logic [31:0] data;
    while (u_source.pending() != 0 || pending_outputs != 0) begin
      @(posedge core_clk);
    end
    if (pending_records == 0) begin
      fail("BIST with records queued found no record pending");
    end
    write_ctrl(ctrl_shadow | 32'h1);
    flush_cache();
    repeat (20) @(posedge core_clk);
    reg_write(REG_COMMAND, 32'h2);
    reg_read(REG_STATUS, data);
    if (!data[5] || data[4]) begin
      fail($sformatf("BIST start with %0d records queued: STATUS %h, expected refused", pending_records, data));
    end
    reg_write(REG_STATUS, 32'h20);
    u_fb_ready.hold(0);
    while (pending_records != 0) begin
      @(posedge core_clk);
    end
    wait_status(32'h1, 32'h1, 20000, "idle once the records left");
    bist_run_and_check();
  endtask

  // Moves a later rising edge of fabric_clk to the time given, by stretching one low phase.
  task automatic fabric_edge_at(input realtime when);
    realtime previous;
    realtime period;
    realtime ahead;
    @(posedge fabric_clk);
    previous = $realtime;
    @(posedge fabric_clk);
    period = $realtime - previous;
    ahead = when - $realtime;
    if (ahead < period) begin
      fail($sformatf("fabric_clk edge asked for %0.3f ns ahead, less than a period", ahead));
      return;
    end
    fabric_stretch = ahead - period * $floor(ahead / period);
    while ($realtime < when - 0.0005) begin
      @(posedge fabric_clk);
    end
    if ($realtime > when + 0.0005) begin
      fail($sformatf("fabric_clk edge at %0.3f ns, asked for %0.3f ns", $realtime, when));
    end
  endtask

  // SECOND START AT THE END OF A TEST
  // The second start leaves the master from a fabric_clk edge placed exactly distance core
  // periods after the edge of the first, so the core samples the two starts distance cycles
  // apart whatever the ratio and phase of the two clocks. Every start near the end of the test
  // must be refused: first STATUS[4] is high, then the tag words are cleared with STATUS[0] low.
  task automatic bist_second_start(input int distance);
    logic [31:0] data;
    int start;
    realtime first_edge;
    realtime core_edge;
    realtime core_step;
    write_ctrl(ctrl_shadow | 32'h1);
    flush_cache();
    wait_status(32'h1, 32'h1, 20000, "idle before BIST");
    reg_write(REG_STATUS, 32'h60);
    @(posedge fabric_clk);
    first_edge = $realtime;
    start = cycle;
    bist_watch = 1;
    reg_write(REG_COMMAND, 32'h2);

    @(posedge core_clk);
    core_edge = $realtime;
    @(posedge core_clk);
    core_step = $realtime - core_edge;
    fabric_edge_at(first_edge + distance * core_step);
    reg_write(REG_COMMAND, 32'h2);
    forever begin
      reg_read(REG_STATUS, data);
      if (data[6]) begin
        break;
      end
      if (cycle - start > 2 * BIST_CYCLES + BIST_POLL_SLACK) begin
        fail($sformatf("second BIST start %0d cycles after the first: never done, STATUS %h", distance, data));
        break;
      end
    end
    bist_watch = 0;
    $display("bist: second start %0d cycles after the first, STATUS %h when done, %0d cycles after the start",
             distance, data, cycle - start);
    if (data[4]) begin
      fail($sformatf("second BIST start %0d cycles after the first: STATUS %h shows done while a test runs", distance,
                     data));
    end else if (!data[5] || !data[7]) begin
      fail($sformatf("second BIST start %0d cycles after the first: STATUS %h, expected passed and refused",
                     distance, data));
    end
    if (cycle - start > BIST_CYCLES + BIST_POLL_SLACK) begin
      fail($sformatf("second BIST start %0d cycles after the first: done %0d cycles after the first start", distance,
                     cycle - start));
    end
    wait_status(32'h18, 32'h08, 2 * BIST_CYCLES, "tag words cleared after BIST");
    reg_write(REG_STATUS, 32'h60);
    expect_reg(REG_STATUS, 32'h70, 32'h0, "STATUS after clearing BIST done and the refusal");
    write_ctrl(ctrl_shadow & ~32'h1);
  endtask

  // FLUSH DURING A TEST
  // Software must not write a flush while STATUS[4] is high or in the same write as a start,
  // and the block does not refuse one. Its walk may then write test background into the
  // context table, so only what a block user relies on is checked here: the test ends as
  // usual with its result, the flush ends, the block is idle again, and every burst it wrote
  // lies in the table (the DRAM model flags any other address).
  localparam int FLUSH_END_LIMIT = 100000;

  bit flush_test_watch = 0;
  logic [63:0] flush_test_tags = '0;

  always @(posedge core_clk) begin
    if (flush_test_watch && m_axi_awvalid && m_axi_awready) begin
      flush_test_tags[6'((m_axi_awaddr - base_shadow) >> 13)] = 1'b1;
      if (verbose) begin
        $display("bist: flush write-back of line %0d during the test phase", (m_axi_awaddr - base_shadow) >> 5);
      end
    end
  end

  task automatic bist_with_flush(input bit same_write, input int delay);
    logic [31:0] data;
    int start;
    int done_at;
    int writes_before;
    string what = same_write ? "BIST start and flush in one write" :
                               $sformatf("flush %0d cycles into a test", delay);
    write_ctrl(ctrl_shadow | 32'h1);
    flush_cache();
    wait_status(32'h1, 32'h1, 20000, "idle before BIST");
    reg_write(REG_STATUS, 32'h60);
    writes_before = u_dram.writes;
    flush_test_tags = '0;
    flush_test_watch = 1;
    start = cycle;
    if (same_write) begin
      reg_write(REG_COMMAND, 32'h3);
    end else begin
      reg_write(REG_COMMAND, 32'h2);
      wait_core_edges(delay);
      reg_write(REG_COMMAND, 32'h1);
    end

    // end of the test
    forever begin
      reg_read(REG_STATUS, data);
      if (data[6]) begin
        break;
      end
      if (cycle - start > BIST_CYCLES + BIST_POLL_SLACK) begin
        fail($sformatf("%s: test never done, STATUS %h", what, data));
        break;
      end
    end
    done_at = cycle;
    $display("bist: %s, done seen %0d cycles after the start, STATUS %h", what, done_at - start, data);
    if (data[6]) begin
      if (done_at - start < BIST_CYCLES) begin
        fail($sformatf("%s: test done %0d cycles after its start, expected %0d", what, done_at - start,
                       BIST_CYCLES));
      end
      if (data[4] || data[5] || !data[7]) begin
        fail($sformatf("%s: STATUS %h when done, expected passed, not busy and not refused", what, data));
      end
      expect_reg(REG_BIST_FAIL, 32'h7FF, 32'h0, {what, ": BIST_FAIL"});
    end

    // end of the flush and return to idle
    wait_status(32'h2, 32'h0, FLUSH_END_LIMIT, {what, ": flush end"});
    wait_status(32'h18, 32'h08, 4000, {what, ": tag words cleared after the test"});
    wait_status(32'h1F, 32'h09, FLUSH_END_LIMIT, {what, ": idle after the test and the flush"});
    while (u_dram.outstanding() != 0 && cycle - done_at < FLUSH_END_LIMIT) begin
      @(posedge core_clk);
    end
    if (u_dram.outstanding() != 0) begin
      fail($sformatf("%s: %0d AXI transfers still open", what, u_dram.outstanding()));
    end
    flush_test_watch = 0;
    $display("bist: %s, %0d write bursts with tags %h, idle %0d cycles after the start", what,
             u_dram.writes - writes_before, flush_test_tags, cycle - start);
    reg_write(REG_STATUS, 32'h60);
    expect_reg(REG_STATUS, 32'h70, 32'h0, {what, ": STATUS after clearing BIST done"});
    write_ctrl(ctrl_shadow & ~32'h1);
  endtask

  // The block is idle with the ingress closed while CONTEXT_BASE changes.
  task automatic move_table(input logic [31:0] value);
    logic [31:0] ctrl_value = ctrl_shadow;
    write_ctrl(ctrl_value | 32'h1);
    wait_status(32'h5, 32'h1, 20000, "idle before CONTEXT_BASE moves");
    write_base(value);
    write_ctrl(ctrl_value);
  endtask

  // IDLE WHILE A PACKET ENTERS
  // The packet before this probe is held at its last beat and the ingress is closed behind it.
  // From a rising fabric_clk edge, STATUS is read after PROBE_READ core cycles and the last beat
  // goes out after offset cycles. STATUS[0] must stay low until the packet's output and record
  // have left the block.
  localparam int PROBE_READ = 12;

  task automatic idle_probe(input int offset);
    logic [31:0] data;
    int start = cycle;
    while (!u_source.at_held_last()) begin
      @(posedge core_clk);
      if (cycle - start > 4000) begin
        fail("idle probe: the held packet never reached its last beat");
        u_source.hold_last = 0;
        return;
      end
    end
    write_ctrl(ctrl_shadow | 32'h1);
    @(posedge fabric_clk);
    fork
      begin
        wait_core_edges(PROBE_READ);
        reg_read(REG_STATUS, data);
      end
      begin
        wait_core_edges(offset);
        u_source.hold_last = 0;
      end
    join
    if (verbose) begin
      $display("idle probe %0d: STATUS %h at cycle %0d, %0d outputs pending", offset, data, cycle, pending_outputs);
    end
    if (data[0] && (pending_outputs != 0 || pending_records != 0)) begin
      fail($sformatf("idle probe %0d: STATUS %h reads idle with %0d outputs and %0d records still to come", offset,
                     data, pending_outputs, pending_records));
    end
    sync_all();
    write_ctrl(ctrl_shadow & ~32'h1);
  endtask

  // CASE FILES
  task automatic run_case(input string name);
    string path = {"tests/cases/", name, ".hex"};
    int offset = 0;
    int packet = 0;
    logic [31:0] values [EV_COUNT];
    for (int index = 0; index < CASE_WORDS; index++) begin
      case_mem[index] = {8'hFF, 56'h0};
    end
    $readmemh(path, case_mem);
    if (case_mem[0][63:56] == REC_END) begin
      fail($sformatf("case file %s is missing or empty", path));
      return;
    end
    clear_expectations();
    read_counters(values);
    for (int index = 0; index < EV_COUNT; index++) begin
      counter_base[index] = values[index];
      model_events[index] = 0;
    end
    dram_error_base = u_dram.error_bursts;
    software_reopen = 1;
    $display("case %s", name);
    forever begin
      logic [63:0] word = case_mem[offset];
      case (word[63:56])
        REC_PACKET: begin
          int actual = int'(case_mem[offset + 1][63:48]);
          int header_words = case_mem[offset + 2][63:56] != 0 ? (int'(case_mem[offset + 2][39:32]) + 7) / 8 : 0;
          if (packet >= MAX_PACKETS) begin
            fail("too many packets in one case");
            return;
          end
          push_packet(packet, offset);
          packet++;
          offset += 3 + (actual + 7) / 8 + header_words;
        end
        REC_CONTEXT: begin
          logic [31:0] addr = base_shadow + 32'(32 * int'(word[13:0]));
          for (int index = 0; index < 4; index++) begin
            if (u_dram.defer_armed) begin
              u_dram.defer_word(addr + 32'(8 * index), case_mem[offset + 1 + index]);
            end else begin
              u_dram.write_word(addr + 32'(8 * index), case_mem[offset + 1 + index]);
            end
          end
          offset += 5;
        end
        REC_FINAL: begin
          logic [31:0] addr = base_shadow + 32'(32 * int'(word[13:0]));
          for (int index = 0; index < 4; index++) begin
            logic [63:0] got = u_dram.read_word(addr + 32'(8 * index));
            logic [63:0] expected = case_mem[offset + 1 + index];
            logic [63:0] mask = case_mem[offset + 5 + index];
            if (((got ^ expected) & mask) != 0) begin
              fail($sformatf("context of ID %0d in DRAM, word %0d: %h, expected %h (differing bits %h)",
                             word[13:0], index, got, expected, (got ^ expected) & mask));
            end
          end
          offset += 9;
        end
        REC_COMMAND: begin
          run_command(int'(word[55:48]), int'(word[47:32]), word[31:0]);
          offset += 1;
        end
        REC_END: begin
          break;
        end
        default: begin
          fail($sformatf("bad record %h at word %0d of %s", word, offset, path));
          return;
        end
      endcase
      if (total_errors() > 20) begin
        finish();
      end
    end
    sync_all();
    repeat (200) @(posedge core_clk);
    clear_counters();
  endtask

  // With the block idle, a write clears each counter and no event can raise it again.
  task automatic clear_counters();
    logic [31:0] values [EV_COUNT];
    read_counters(values);
    for (int index = 0; index < EV_COUNT; index++) begin
      reg_write(REG_COUNT + 12'(4 * index), values[index] ^ 32'hFFFFFFFF);
      expect_reg(REG_COUNT + 12'(4 * index), 32'hFFFFFFFF, 32'h0, "COUNT cleared after the traffic");
      counter_base[index] = '0;
    end
  endtask

  task automatic run_command(input int opcode, input int a16, input logic [31:0] a32);
    logic [31:0] values [EV_COUNT];
    case (opcode)
      CMD_SYNC: sync_all();
      CMD_DELAY: wait_core_edges(int'(a32));
      CMD_M_HOLD: u_m_ready.hold(int'(a32));
      CMD_FB_HOLD: u_fb_ready.hold(int'(a32));
      CMD_DRAM_HOLD: begin
        if (a16 != 0) begin
          u_dram.hold_ctx[int'(a32)] = 1;
        end else begin
          u_dram.hold_ctx.delete(int'(a32));
        end
      end
      CMD_DRAM_LATENCY: begin
        u_dram.latency_min = a16;
        u_dram.latency_max = int'(a32);
      end
      CMD_DRAM_ERROR: begin
        u_dram.read_error.delete(int'(a32));
        u_dram.write_error.delete(int'(a32));
        if (a16 == 1 || a16 == 3 || a16 == 4) begin
          u_dram.read_error[int'(a32)] = a16;
        end
        if (a16 == 2) begin
          u_dram.write_error[int'(a32)] = 1;
        end
      end
      CMD_FLUSH: flush_cache();
      CMD_CTRL: write_ctrl(a32);
      CMD_SOURCE: u_source.idle_percent = a16;
      CMD_SINK: begin
        u_m_ready.set_percent(a16);
        u_fb_ready.set_percent(int'(a32));
      end
      CMD_COUNTERS: check_counters(a32);
      CMD_RESET: do_reset(a16, a32);
      CMD_BASE: begin
        if (a16 == 1) begin
          move_table(a32);
        end else begin
          write_base(a32);
        end
      end
      CMD_BIST: begin
        case (a16)
          1: bist_from_idle();
          2: bist_refused_in_traffic();
          3: bist_with_records_queued();
          4: bist_second_start(int'(a32));
          5: bist_with_flush(1, 0);
          6: bist_with_flush(0, int'(a32));
          default: fail($sformatf("unknown BIST command %0d", a16));
        endcase
      end
      CMD_LOSSY_FEEDBACK: begin
        if (a16 != 0) begin
          lossy = 1;
          lost_records = 0;
        end else begin
          logic [31:0] lost_count;
          longint delta;
          lost_records += pending_records;
          for (int flow = 0; flow < FLOWS; flow++) begin
            fb_head[flow] = -1;
            fb_tail[flow] = -1;
          end
          pending_records = 0;
          lossy = 0;
          reg_read(REG_COUNT + 12'(4 * EV_FEEDBACK_LOST), lost_count);
          delta = longint'(lost_count) - longint'(counter_base[EV_FEEDBACK_LOST]);
          $display("feedback: %0d records lost to a full queue, counter rose by %0d", lost_records, delta);
          if (lost_records == 0) begin
            fail("the feedback overflow test lost no record");
          end
          if (delta != lost_records) begin
            fail($sformatf("%0d records missing but the lost-record counter rose by %0d", lost_records, delta));
          end
        end
      end
      CMD_AXI_ERRORS: begin
        logic [31:0] count;
        longint delta;
        int bursts;
        // A dropped packet leaves nothing to wait for, so the port must first stay quiet.
        if (a16 == 1) begin
          int quiet = 0;
          while (quiet < 64) begin
            @(posedge core_clk);
            if (u_dram.outstanding() != 0 || m_axi_arvalid || m_axi_awvalid || m_axi_wvalid || m_axi_rvalid ||
                m_axi_bvalid) begin
              quiet = 0;
            end else begin
              quiet++;
            end
          end
        end
        reg_read(REG_COUNT + 12'(4 * EV_AXI_ERROR), count);
        delta = longint'(count) - longint'(counter_base[EV_AXI_ERROR]);
        bursts = u_dram.error_bursts - dram_error_base;
        if (a16 == 1) begin
          if (verbose) begin
            $display("axi: %0d bursts answered with an error, counter rose by %0d", bursts, delta);
          end
          if (delta != longint'(bursts)) begin
            fail($sformatf("AXI error counter rose by %0d for %0d bursts answered with SLVERR or DECERR", delta,
                           bursts));
          end
          if (bursts < int'(a32)) begin
            fail($sformatf("only %0d bursts were answered with an error, expected at least %0d", bursts, a32));
          end
          counter_base[EV_AXI_ERROR] = count;
          dram_error_base = u_dram.error_bursts;
        end else begin
          $display("axi: %0d error responses sent, counter rose by %0d", u_dram.read_errors + u_dram.write_errors_sent,
                   delta);
          if (delta < longint'(a32)) begin
            fail($sformatf("AXI error counter rose by %0d, expected at least %0d", delta, a32));
          end
        end
      end
      CMD_DRAM_STEADY: begin
        u_dram.steady = a16 != 0;
        u_dram.b_latency = int'(a32);
      end
      CMD_REOPEN: reopen_delay = int'(a32);
      CMD_TEST_MODE: test_mode_step(a16 != 0, int'(a32[15:0]), int'(a32[31:16]));
      CMD_MARK: begin
        if (latency_count > 0) begin
          $display("latency: largest so far %0d cycles over %0d packets", latency_max, latency_count);
        end
        $display("section %0h at cycle %0d", a32, cycle);
      end
      CMD_INTERLEAVE: u_dram.interleave = a16 != 0;
      CMD_NO_MISSES: begin
        logic [31:0] count;
        reg_read(REG_COUNT + 12'(4 * EV_MISS), count);
        if (count != counter_base[EV_MISS]) begin
          fail($sformatf("%0d misses among packets meant to hit", count - counter_base[EV_MISS]));
        end
      end
      CMD_MIN_WAITING: begin
        int waiting = pending_outputs - u_source.packets_unsent();
        $display("%0d packets taken and waiting", waiting);
        if (waiting < int'(a32)) begin
          fail($sformatf("input stalled with %0d packets taken and waiting, expected at least %0d", waiting, a32));
        end
      end
      CMD_MAX_PENDING: begin
        if (pending_outputs > int'(a32)) begin
          fail($sformatf("%0d outputs still expected, at most %0d", pending_outputs, a32));
        end
      end
      CMD_MISS_PAIR: miss_pair(a16, a32);
      CMD_EXACT_LATENCY: exact_latency = a16 != 0 ? int'(a32) : -1;
      CMD_IDLE_PROBE: begin
        if (a16 == 1) begin
          u_source.hold_last = 1;
        end else begin
          idle_probe(int'(a32));
        end
      end
      default: fail($sformatf("unknown command %0d", opcode));
    endcase
  endtask

  // TEST MODE WITH SCAN_EN LOW
  // The capture configuration of scan: the reset ports reach the registers directly and the
  // block runs as usual, so fills and write-backs must still pass the AXI port.
  task automatic test_mode_step(input bit enter, input int min_fills, input int min_write_backs);
    @(negedge core_clk);
    if (enter) begin
      test_mode_fills = 0;
      test_mode_write_backs = 0;
      test_mode = 1'b1;
      return;
    end
    test_mode = 1'b0;
    $display("test mode: %0d fills and %0d write-backs", test_mode_fills, test_mode_write_backs);
    if (test_mode_fills < min_fills || test_mode_write_backs < min_write_backs) begin
      fail($sformatf("test mode: %0d fills and %0d write-backs, expected at least %0d and %0d", test_mode_fills,
                     test_mode_write_backs, min_fills, min_write_backs));
    end
  endtask

  // MISS PAIRS
  // After the last R beat of a fill the entry writes its tag word and reads a descriptor and a
  // cell before its replay starts, and the replayed job owes its update for eight more edges.
  // A second packet of the ID taken less than PAIR_WINDOW cycles after that beat starts its
  // lookup before the replay or at most four cycles behind it, while the entry is still open,
  // so it must join the list and count as a miss, not as a hit.
  localparam int PAIR_WINDOW = 8;
  int fill_line [64];
  int fill_end [int];

  always @(posedge core_clk) begin
    if (checking && m_axi_arvalid && m_axi_arready) begin
      fill_line[m_axi_arid] = int'((m_axi_araddr - base_shadow) >> 5);
    end
    if (checking && m_axi_rvalid && m_axi_rready && m_axi_rlast) begin
      fill_end[fill_line[m_axi_rid]] = cycle;
    end
  end

  logic [31:0] pair_hits = '0;
  logic [31:0] pair_misses = '0;
  int pair_first = 0;

  task automatic miss_pair(input int step, input logic [31:0] first_misses);
    logic [31:0] hits;
    logic [31:0] misses;
    longint hit_delta;
    longint miss_delta;
    int second;
    int flow;
    int filled;
    bit early;
    if (step == 0) begin
      reg_read(REG_COUNT + 12'(4 * EV_HIT), pair_hits);
      reg_read(REG_COUNT + 12'(4 * EV_MISS), pair_misses);
      pair_first = packets_pushed;
      return;
    end
    second = pair_first + 1;
    reg_read(REG_COUNT + 12'(4 * EV_HIT), hits);
    reg_read(REG_COUNT + 12'(4 * EV_MISS), misses);
    hit_delta = longint'(hits) - longint'(pair_hits);
    miss_delta = longint'(misses) - longint'(pair_misses);
    if (packets_pushed != pair_first + 2 || hit_delta + miss_delta != 2) begin
      fail($sformatf("packet pair %0d: %0d hits and %0d misses counted for %0d packets", pair_first, hit_delta,
                     miss_delta, packets_pushed - pair_first));
      return;
    end
    flow = int'(case_mem[pkt_off[pair_first]][13:0]);
    filled = fill_end.exists(flow) ? fill_end[flow] : -1;
    early = accept_cycle[second] >= 0 && filled > accept_cycle[pair_first]
            && accept_cycle[second] < filled + PAIR_WINDOW;
    if (verbose) begin
      $display("pair %0d: second taken at %0d, fill ended at %0d, first output at %0d, %0d misses", pair_first,
               accept_cycle[second], filled, out_first_cycle[pair_first], miss_delta);
    end
    if (first_misses[0] && early && miss_delta != 2) begin
      fail($sformatf("packet %0d of ID %0d taken %0d cycles after the fill for packet %0d, counted as a hit",
                     second, flow, accept_cycle[second] - filled, pair_first));
    end
  endtask

  // REGISTER MAP
  task automatic register_test();
    logic [31:0] data;
    int resp;
    logic [11:0] unmapped [10] = '{12'h018, 12'h01C, 12'h03C, 12'h06C, 12'h070, 12'h07C, 12'h0B8, 12'h0FC,
                                   12'h400, 12'hFFC};
    expect_reg(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID");
    write_ctrl(32'h3);
    expect_reg(REG_CTRL, 32'h3, 32'h3, "CTRL");
    write_ctrl(32'h0);
    expect_reg(REG_CTRL, 32'h3, 32'h0, "CTRL");
    write_base(32'hFFFFFFFF);
    expect_reg(REG_BASE, 32'hFFFFFFFF, 32'hFFFFFFE0, "CONTEXT_BASE");
    write_base(32'h12345678);
    expect_reg(REG_BASE, 32'hFFFFFFFF, 32'h12345660, "CONTEXT_BASE");
    base_shadow = 32'h12345660;
    expect_reg(REG_COMMAND, 32'hFFFFFFFF, 32'h0, "COMMAND");
    expect_reg(REG_STATUS, 32'hF8, 32'h08, "STATUS after reset");
    write_ctrl(32'h1);
    wait_status(32'h1, 32'h1, 4000, "idle with the ingress closed");
    write_ctrl(32'h0);
    expect_reg(REG_STATUS, 32'h1, 32'h0, "STATUS with the ingress open");
    expect_reg(REG_BIST_FAIL, 32'h7FF, 32'h0, "BIST_FAIL after reset");
    for (int macro = 0; macro < 11; macro++) begin
      reg_read(REG_BIST_ADDR + 12'(4 * macro), data);
    end
    for (int index = 0; index < EV_COUNT; index++) begin
      reg_write(REG_COUNT + 12'(4 * index), 32'h5A5A5A5A);
      expect_reg(REG_COUNT + 12'(4 * index), 32'hFFFFFFFF, 32'h0, "COUNT after a write");
    end
    for (int index = 0; index < 10; index++) begin
      u_ahb.read(unmapped[index], data, resp);
      if (resp != RESP_ERROR) begin
        fail($sformatf("read of unmapped %h ended with response %0d", unmapped[index], resp));
      end
      u_ahb.write(unmapped[index], 32'hFFFFFFFF, resp);
      if (resp != RESP_ERROR) begin
        fail($sformatf("write of unmapped %h ended with response %0d", unmapped[index], resp));
      end
    end
    for (int size = 0; size < 2; size++) begin
      logic [31:0] unused;
      u_ahb.access(1'b1, REG_CTRL, 3'(size), 32'h3, unused, resp);
      if (resp != RESP_ERROR) begin
        fail($sformatf("write of CTRL with size %0d ended with response %0d", size, resp));
      end
      u_ahb.access(1'b0, REG_BASE, 3'(size), 32'h0, unused, resp);
      if (resp != RESP_ERROR) begin
        fail($sformatf("read of CONTEXT_BASE with size %0d ended with response %0d", size, resp));
      end
    end
    u_ahb.access(1'b0, REG_CTRL + 12'h2, 3'd2, 32'h0, data, resp);
    if (resp != RESP_ERROR) begin
      fail($sformatf("unaligned word read ended with response %0d", resp));
    end
    u_ahb.write(REG_ID, 32'h0, resp);
    if (resp != RESP_OKAY) begin
      fail($sformatf("write of the read-only ID ended with response %0d", resp));
    end
    expect_reg(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID after a write");
    expect_reg(REG_CTRL, 32'h3, 32'h0, "CTRL after refused accesses");
    back_to_back();
    expect_reg(REG_BASE, 32'hFFFFFFFF, base_shadow, "CONTEXT_BASE after refused accesses");
    reg_write(REG_COMMAND, 32'h2);
    expect_reg(REG_STATUS, 32'h70, 32'h20, "BIST start with the ingress open");
    reg_write(REG_STATUS, 32'h20);
    expect_reg(REG_STATUS, 32'h70, 32'h00, "STATUS after clearing the refusal");

    // TEST MODE
    // With scan_en low, test_mode only bypasses the reset synchronizers, so the core keeps
    // running and its registers answer as before.
    @(negedge core_clk);
    test_mode = 1'b1;
    repeat (4) @(posedge core_clk);
    expect_reg(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID in test mode");
    write_ctrl(32'h3);
    expect_reg(REG_CTRL, 32'h3, 32'h3, "CTRL in test mode");
    write_ctrl(32'h0);
    expect_reg(REG_STATUS, 32'hF8, 32'h08, "STATUS in test mode");
    @(negedge core_clk);
    test_mode = 1'b0;
    repeat (4) @(posedge core_clk);
    expect_reg(REG_CTRL, 32'h3, 32'h0, "CTRL after test mode");

    write_base(32'h0);
    $display("registers: checked");
  endtask

  // Address phases that meet the previous data phase, as an AHB-Lite master may issue them.
  task automatic back_to_back();
    logic [31:0] first;
    logic [31:0] second;
    int first_resp;
    int second_resp;
    u_ahb.pair(1'b0, REG_ID, '0, 1'b0, REG_BASE, '0, first, first_resp, second, second_resp);
    if (first_resp != RESP_OKAY || first != ID_VALUE || second_resp != RESP_OKAY || second != base_shadow) begin
      fail($sformatf("back-to-back reads of ID and CONTEXT_BASE: %0d %h, %0d %h", first_resp, first, second_resp,
                     second));
    end
    u_ahb.pair(1'b1, REG_BASE, 32'h00ABCDE0, 1'b0, REG_BASE, '0, first, first_resp, second, second_resp);
    if (first_resp != RESP_OKAY || second_resp != RESP_OKAY || second != 32'h00ABCDE0) begin
      fail($sformatf("write then read of CONTEXT_BASE back to back: %0d, %0d %h", first_resp, second_resp, second));
    end
    base_shadow = 32'h00ABCDE0;
    u_dram.base = base_shadow;
    u_ahb.pair(1'b0, 12'h01C, '0, 1'b0, REG_ID, '0, first, first_resp, second, second_resp);
    if (first_resp != RESP_ERROR || second_resp != RESP_OKAY || second != ID_VALUE) begin
      fail($sformatf("unmapped read then ID back to back: %0d, %0d %h", first_resp, second_resp, second));
    end
  endtask

  // RESETS ACROSS BRIDGE TRANSFERS
  task automatic wait_core_ready(input string what);
    logic [31:0] data;
    int resp;
    int start = cycle;
    while (fabric_up_edges < 4) begin
      @(posedge fabric_clk);
    end
    forever begin
      u_ahb.read(REG_ID, data, resp);
      if (resp == RESP_OKAY) begin
        if (data != ID_VALUE) begin
          fail($sformatf("%s: ID reads %h", what, data));
        end
        break;
      end
      if (cycle - start > 6000) begin
        fail($sformatf("%s: registers still answer ERROR", what));
        break;
      end
    end
  endtask

  task automatic bridge_test();
    logic [31:0] data;
    int resp;
    int span_core;
    int span_fabric;
    int start;

    // length of one transfer through the bridge
    start = cycle;
    reg_write(REG_BASE, 32'h00ABC000);
    span_core = cycle - start;
    span_fabric = span_core / 2 + 2;
    $display("bridge: a write takes %0d core cycles", span_core);

    // an access entirely inside a long core reset
    core_rst_n = 1'b0;
    core_reset_edge();
    repeat (4) @(posedge core_clk);
    u_ahb.read(REG_ID, data, resp);
    if (resp != RESP_ERROR) begin
      fail($sformatf("read during a core reset ended with response %0d", resp));
    end
    u_ahb.write(REG_CTRL, 32'h2, resp);
    if (resp != RESP_ERROR) begin
      fail($sformatf("write during a core reset ended with response %0d", resp));
    end
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    u_dram.arm_deferred();
    fork
      first_cycle_access(0);
    join_none
    wait_core_ready("after a long core reset");
    expect_reg(REG_CTRL, 32'h3, 32'h0, "CTRL after a write during reset");
    expect_reg(REG_BASE, 32'hFFFFFFFF, 32'h00ABC000, "CONTEXT_BASE after a core reset");

    // a core reset in each cycle of a write and of a read
    base_shadow = 32'h00ABC000;
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset <= span_core + 2; offset++) begin
        logic [31:0] value = {$urandom} & 32'hFFFFFFE0 | 32'h20;
        int write_resp = -1;
        fork
          begin
            if (kind == 0) begin
              u_ahb.write(REG_BASE, value, write_resp);
            end else begin
              u_ahb.read(REG_ID, data, write_resp);
            end
          end
        join_none
        while (!u_ahb.in_data_phase) begin
          @(posedge core_clk);
        end
        wait_core_edges(offset);
        pulse_resets(1, 0);
        while (u_ahb.busy) begin
          @(posedge core_clk);
        end
        wait_core_ready("after a core reset in a bridge transfer");
        if (kind == 0) begin
          reg_read(REG_BASE, data);
          if (data != base_shadow && data != value) begin
            fail($sformatf("core reset %0d cycles into a write of %h: CONTEXT_BASE %h, was %h, response %0d", offset,
                           value, data, base_shadow, write_resp));
          end
        end else if (write_resp == RESP_OKAY && data != ID_VALUE) begin
          fail($sformatf("core reset %0d cycles into a read: OKAY with %h", offset, data));
        end
        expect_reg(REG_CTRL, 32'h3, 32'h0, "CTRL after a core reset in a bridge transfer");
        value = {$urandom} & 32'hFFFFFFE0;
        reg_write(REG_BASE, value);
        base_shadow = value;
        expect_reg(REG_BASE, 32'hFFFFFFFF, value, "CONTEXT_BASE after a core reset in a bridge transfer");
      end
    end

    // a fabric reset in each cycle of a write and of a read
    write_base(32'h00C00000);
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset <= span_fabric + 2; offset++) begin
        logic [31:0] value = {$urandom} & 32'hFFFFFFE0;
        logic [31:0] raced = '0;
        int raced_resp = -1;
        fork
          begin
            if (kind == 0) begin
              u_ahb.write(REG_BASE, value, raced_resp);
            end else begin
              u_ahb.read(REG_ID, raced, raced_resp);
            end
          end
        join_none
        while (!u_ahb.in_data_phase) begin
          @(posedge core_clk);
        end
        repeat (offset) @(posedge fabric_clk);
        pulse_resets(2, 0);
        while (u_ahb.busy) begin
          @(posedge core_clk);
        end
        repeat (4) @(posedge fabric_clk);
        reg_read(REG_BASE, data);
        if (kind == 0 && data != base_shadow && data != value) begin
          fail($sformatf("fabric reset %0d cycles into a write of %h: CONTEXT_BASE %h, was %h", offset, value, data,
                         base_shadow));
        end
        if (kind == 0 && data == value) begin
          base_shadow = value;
        end
        if (kind == 1 && raced_resp == RESP_OKAY && raced != ID_VALUE) begin
          fail($sformatf("fabric reset %0d cycles into a read of ID: OKAY with %h", offset, raced));
        end
        value = {$urandom} & 32'hFFFFFFE0;
        write_base(value);
        repeat (20) @(posedge fabric_clk);
        expect_reg(REG_BASE, 32'hFFFFFFFF, value, "CONTEXT_BASE written after a fabric reset");
        expect_reg(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID after a fabric reset");
      end
    end

    // both resets together at their minimum lengths inside transfers
    for (int offset = 0; offset <= span_core; offset += 3) begin
      logic [31:0] value = {$urandom} & 32'hFFFFFFE0;
      int write_resp = -1;
      fork
        u_ahb.write(REG_BASE, value, write_resp);
      join_none
      while (!u_ahb.in_data_phase) begin
        @(posedge core_clk);
      end
      wait_core_edges(offset);
      pulse_resets(3, 0);
      while (u_ahb.busy) begin
        @(posedge core_clk);
      end
      wait_core_ready("after both resets");
      reg_read(REG_BASE, data);
      if (data != base_shadow && data != value) begin
        fail($sformatf("both resets %0d cycles into a write of %h: CONTEXT_BASE %h, was %h", offset, value, data,
                       base_shadow));
      end
      base_shadow = data;
      wait_status(32'h8, 32'h8, 4000, "tag words cleared after both resets");
    end
    write_base(32'h0);
    $display("bridge: checked");
  endtask

  // RUN
  bit finishing = 0;

  function automatic void finish();
    int total = total_errors();
    if (finishing) begin
      return;
    end
    finishing = 1;
    $display("%0d packets sent, %0d output packets and %0d records checked", packets_pushed, outputs_seen,
             records_seen);
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total);
    end
    $finish;
  endfunction

  initial begin : main
    int seed;
    real start_ns;
    clear_expectations();
    for (int index = 0; index < EV_COUNT; index++) begin
      model_events[index] = 0;
      counter_base[index] = '0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("test %s, core period %0.3f ns", test_name, core_period);
    initial_reset();

    // Each test runs from one call site in a process of its own, so that it is elaborated
    // once and into a function of its own, which keeps the compile short.
    if (test_name == "bridge") begin
      fork
        bridge_test();
      join
    end
    if (test_name == "registers") begin
      fork
        register_test();
      join
    end
    start_ns = $realtime;
    if (test_name != "bridge") begin
      fork
        run_case(test_name == "registers" ? "bist" : test_name);
      join
    end

    case (test_name)
      "throughput": begin
        // Start to start from the second measured packet, so that the pipeline fill behind the
        // first one is left out; the span from first beat to last beat is printed beside it.
        if (measured < 3) begin
          fail("too few measured packets");
        end else begin
          $display("throughput: %0d packets in %0d cycles from first to last beat", measured,
                   measure_end - measure_first + 1);
          $display("FIGURE hit_cycles_per_packet %0.3f", real'(steady_last - steady_first) / real'(measured - 2));
        end
      end
      "latency": begin
        if (latency_count == 0) begin
          fail("no measured packet");
        end else begin
          $display("latency: %0d to %0d cycles over %0d packets", latency_min, latency_max, latency_count);
          $display("FIGURE hit_latency_cycles %0d", latency_max);
        end
      end
      "workload": begin
        $display("FIGURE workload_start_ns %0.1f", start_ns);
        $display("FIGURE workload_end_ns %0.1f", $realtime);
      end
      default: ;
    endcase
    finish();
  end

endmodule
