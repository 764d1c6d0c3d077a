// AXI4 slave model of the context table in DRAM, with random latency and reordering across IDs.
module aswan_axi_dram (
  input  logic        clk,
  input  logic        rst_n,          // memory-system reset, asserted with por_rst_n
  input  logic [5:0]  awid,
  input  logic [31:0] awaddr,
  input  logic [7:0]  awlen,
  input  logic [2:0]  awsize,
  input  logic [1:0]  awburst,
  input  logic        awvalid,
  output logic        awready,
  input  logic [63:0] wdata,
  input  logic [7:0]  wstrb,
  input  logic        wlast,
  input  logic        wvalid,
  output logic        wready,
  output logic [5:0]  bid,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,
  input  logic [5:0]  arid,
  input  logic [31:0] araddr,
  input  logic [7:0]  arlen,
  input  logic [2:0]  arsize,
  input  logic [1:0]  arburst,
  input  logic        arvalid,
  output logic        arready,
  output logic [5:0]  rid,
  output logic [63:0] rdata,
  output logic [1:0]  rresp,
  output logic        rlast,
  output logic        rvalid,
  input  logic        rready
);

  localparam int LINES = 16384;

  typedef struct {
    logic [5:0]   id;
    logic [31:0]  addr;
    logic [255:0] data;
    int           ready_at;
    int           ctx;
    int           error_beat;
    bit           error_every;
    logic [1:0]   error_resp;
    int           beat;
    bit           frozen;
  } read_t;

  typedef struct {
    logic [5:0]  id;
    logic [31:0] addr;
    int          ctx;
  } write_t;

  typedef struct {
    logic [63:0] data;
    logic [7:0]  strb;
    logic        last;
  } wbeat_t;

  typedef struct {
    int         ready_at;
    int         ctx;
    logic [1:0] resp;
    bit         frozen;
  } bresp_t;

  // SETTINGS
  logic [31:0] base = '0;
  int latency_min = 4;
  int latency_max = 30;
  int ready_percent = 70;
  int gap_percent = 15;
  bit interleave = 0;
  bit steady = 0;          // every ready high, no gaps, B a fixed time after the last W beat
  int b_latency = 0;

  // STATE
  logic [63:0] mem [int unsigned];
  int read_error [int];    // 1 SLVERR on one beat, 3 SLVERR on every beat, 4 DECERR on one beat
  bit write_error [int];
  bit hold_ctx [int];
  read_t rq [64][$];
  bresp_t bq [64][$];
  write_t aw_q[$];
  wbeat_t w_q[$];
  logic [63:0] defer_data [int unsigned];
  bit defer_armed = 0;
  bit quiet = 0;
  int cycle = 0;
  int errors = 0;
  int reads = 0;
  int writes = 0;
  int read_errors = 0;
  int write_errors_sent = 0;
  int error_bursts = 0;    // bursts answered with SLVERR or DECERR
  int r_active = -1;
  int line_busy [int];     // bursts in flight for each line
  int write_id_busy [64];  // write bursts in flight for each AWID
  int read_count = 0;      // read requests not yet completed
  int b_count = 0;         // write responses not yet sent
  int w_count = 0;

  // TRIGGERS for resets at a point of a fill or a write-back
  int arm_kind = 0;          // 0 none, 1 fill, 2 write-back
  int arm_point = 0;
  bit triggered = 0;
  bit force_arready_low = 0;
  bit force_awready_low = 0;
  bit force_wready_low = 0;
  bit freeze_b = 0;

  // PREVIOUS CYCLE, for the stability checks
  logic        ar_wait = 0;
  logic [50:0] ar_last = '0;
  logic        aw_wait = 0;
  logic [50:0] aw_last = '0;
  logic        w_wait = 0;
  logic [72:0] w_last = '0;

  function automatic void line_start(int line, string what);
    if (line < 0) begin
      return;
    end
    if (line_busy.exists(line) && line_busy[line] > 0) begin
      fail($sformatf("%s of line %0d while another burst to it is in flight", what, line));
      line_busy[line]++;
    end else begin
      line_busy[line] = 1;
    end
  endfunction

  function automatic void line_end(int line);
    if (line >= 0 && line_busy.exists(line)) begin
      line_busy[line]--;
    end
  endfunction

  initial begin
    for (int id = 0; id < 64; id++) begin
      write_id_busy[id] = 0;
    end
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    bvalid = 1'b0;
    bid = '0;
    bresp = '0;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL axi: %s at %0t", message, $realtime);
  endfunction

  // ACCESS FROM THE TESTBENCH
  function automatic logic [63:0] read_word(logic [31:0] addr);
    if (mem.exists(addr >> 3)) begin
      return mem[addr >> 3];
    end
    return '0;
  endfunction

  function automatic void write_word(logic [31:0] addr, logic [63:0] data);
    mem[addr >> 3] = data;
  endfunction

  function automatic void defer_word(logic [31:0] addr, logic [63:0] data);
    defer_data[addr >> 3] = data;
  endfunction

  function automatic void arm_deferred();
    defer_armed = 1;
  endfunction

  function automatic void arm(int kind, int point);
    arm_kind = kind;
    arm_point = point;
    triggered = 0;
    force_arready_low = kind == 1 && point == 0;
    force_awready_low = kind == 2 && point == 0;
  endfunction

  function automatic void release_freeze();
    arm_kind = 0;
    force_arready_low = 0;
    force_awready_low = 0;
    force_wready_low = 0;
    freeze_b = 0;
    for (int id = 0; id < 64; id++) begin
      foreach (rq[id][index]) begin
        rq[id][index].frozen = 0;
      end
      foreach (bq[id][index]) begin
        bq[id][index].frozen = 0;
      end
    end
  endfunction

  function automatic int outstanding();
    return aw_q.size() + w_q.size() + read_count + b_count;
  endfunction

  function automatic bit idle();
    return outstanding() == 0 && !rvalid && !bvalid && !arvalid && !awvalid && !wvalid;
  endfunction

  function automatic int line_of(logic [31:0] addr);
    logic [31:0] offset = addr - base;
    if (offset[4:0] != 0 || offset >= 32'(LINES * 32)) begin
      return -1;
    end
    return int'(offset >> 5);
  endfunction

  function automatic int latency();
    return latency_min + $urandom_range(latency_max - latency_min, 0);
  endfunction

  function automatic bit read_eligible(int id);
    if (rq[id].size() == 0) begin
      return 0;
    end
    if (rq[id][0].frozen || rq[id][0].ready_at > cycle) begin
      return 0;
    end
    return !hold_ctx.exists(rq[id][0].ctx) || rq[id][0].beat > 0;
  endfunction

  function automatic void clear_all();
    for (int id = 0; id < 64; id++) begin
      rq[id].delete();
      bq[id].delete();
    end
    aw_q.delete();
    w_q.delete();
    read_count = 0;
    b_count = 0;
    r_active = -1;
    line_busy.delete();
    for (int id = 0; id < 64; id++) begin
      write_id_busy[id] = 0;
    end
    w_count = 0;
    ar_wait = 0;
    aw_wait = 0;
    w_wait = 0;
  endfunction

  // WRITE BURSTS, applied once the address and all four beats are in
  function automatic void apply_writes();
    while (aw_q.size() > 0) begin
      int beats = 0;
      int found = -1;
      write_t aw;
      bresp_t response;
      for (int index = 0; index < w_q.size(); index++) begin
        if (w_q[index].last) begin
          found = index;
          break;
        end
      end
      if (found < 0) begin
        break;
      end
      aw = aw_q.pop_front();
      beats = found + 1;
      if (beats != 4) begin
        fail($sformatf("write burst to %h has %0d beats", aw.addr, beats));
      end
      for (int beat = 0; beat < beats; beat++) begin
        wbeat_t w = w_q.pop_front();
        logic [63:0] word = read_word(aw.addr + 32'(8 * beat));
        for (int lane = 0; lane < 8; lane++) begin
          if (w.strb[lane]) begin
            word[8 * lane +: 8] = w.data[8 * lane +: 8];
          end
        end
        if (beat < 4) begin
          write_word(aw.addr + 32'(8 * beat), word);
        end
      end
      writes++;
      response.ready_at = cycle + (steady ? b_latency : latency());
      response.ctx = aw.ctx;
      response.resp = write_error.exists(aw.ctx) ? 2'b10 : 2'b00;
      response.frozen = arm_kind == 2 && arm_point == 6;
      if (response.frozen) begin
        triggered = 1;
      end
      if (response.resp != 0) begin
        write_errors_sent++;
        error_bursts++;
      end
      bq[aw.id].push_back(response);
      b_count++;
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_all();
      arready <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      rvalid <= 1'b0;
      bvalid <= 1'b0;
    end else begin
      cycle = cycle + 1;

      // STABILITY of requests not yet accepted
      if (ar_wait && (!arvalid || {arid, araddr, arlen, arsize, arburst} != ar_last)) begin
        fail($sformatf("AR request changed or withdrawn before ARREADY: valid %0d, %h then %h", arvalid, ar_last,
                       {arid, araddr, arlen, arsize, arburst}));
      end
      if (aw_wait && (!awvalid || {awid, awaddr, awlen, awsize, awburst} != aw_last)) begin
        fail($sformatf("AW request changed or withdrawn before AWREADY: valid %0d, %h then %h", awvalid, aw_last,
                       {awid, awaddr, awlen, awsize, awburst}));
      end
      if (w_wait && (!wvalid || {wdata, wstrb, wlast} != w_last)) begin
        fail("W beat changed or withdrawn before WREADY");
      end
      ar_wait = arvalid && !arready;
      ar_last = {arid, araddr, arlen, arsize, arburst};
      aw_wait = awvalid && !awready;
      aw_last = {awid, awaddr, awlen, awsize, awburst};
      w_wait = wvalid && !wready;
      w_last = {wdata, wstrb, wlast};

      // READ ADDRESS
      if (force_arready_low && arvalid && arm_kind == 1) begin
        triggered = 1;
      end
      if (arvalid && arready) begin
        automatic read_t request;
        automatic int line = line_of(araddr);
        if (arlen != 8'd3 || arsize != 3'd3 || arburst != 2'b01) begin
          fail($sformatf("read burst len %0d size %0d burst %0d", arlen, arsize, arburst));
        end
        if (line < 0) begin
          fail($sformatf("read address %h outside the context table at %h", araddr, base));
        end
        if (quiet) begin
          fail($sformatf("read of %h after the reset drain and before any packet", araddr));
        end
        if (rq[arid].size() > 0) begin
          fail($sformatf("read burst with ARID %0d while another one is in flight", arid));
        end
        line_start(line, "read");
        request.id = arid;
        request.addr = araddr;
        for (int beat = 0; beat < 4; beat++) begin
          request.data[64 * beat +: 64] = read_word(araddr + 32'(8 * beat));
        end
        request.ready_at = cycle + latency();
        request.ctx = line;
        request.error_beat = read_error.exists(line) ? $urandom_range(3, 0) : -1;
        request.error_every = read_error.exists(line) && read_error[line] == 3;
        request.error_resp = read_error.exists(line) && read_error[line] == 4 ? 2'b11 : 2'b10;
        if (read_error.exists(line)) begin
          error_bursts++;
        end
        request.beat = 0;
        request.frozen = arm_kind == 1 && arm_point == 1;
        if (request.frozen) begin
          triggered = 1;
        end
        rq[arid].push_back(request);
        read_count++;
        reads++;
      end

      // READ DATA
      if (rvalid && rready) begin
        automatic int id = int'(rid);
        if (rq[id].size() == 0) begin
          fail("read data without a request");
        end else begin
          automatic int beat = rq[id][0].beat;
          if (arm_kind == 1 && arm_point >= 2 && beat == arm_point - 2 && !triggered) begin
            triggered = 1;
            if (!rlast) begin
              rq[id][0].frozen = 1;
            end
          end
          rq[id][0].beat = beat + 1;
          if (rlast) begin
            line_end(rq[id][0].ctx);
            void'(rq[id].pop_front());
            read_count--;
            r_active = -1;
          end
        end
      end
      if (!rvalid || rready) begin
        automatic int pick = -1;
        if (!interleave && r_active >= 0) begin
          if (read_eligible(r_active)) begin
            pick = r_active;
          end
        end else if (read_count > 0 && (steady || $urandom_range(99, 0) >= gap_percent)) begin
          automatic int start = $urandom_range(63, 0);
          for (int step = 0; step < 64; step++) begin
            automatic int id = (start + step) % 64;
            if (read_eligible(id)) begin
              pick = id;
              break;
            end
          end
        end
        if (pick >= 0) begin
          automatic int beat = rq[pick][0].beat;
          rvalid <= 1'b1;
          rid <= 6'(pick);
          rdata <= rq[pick][0].data[64 * beat +: 64];
          rresp <= rq[pick][0].error_beat == beat || rq[pick][0].error_every ? rq[pick][0].error_resp : 2'b00;
          rlast <= beat == 3;
          if (rq[pick][0].error_beat == beat || rq[pick][0].error_every) begin
            read_errors++;
          end
          r_active = pick;
        end else begin
          rvalid <= 1'b0;
        end
      end

      // WRITE ADDRESS AND DATA
      if (force_awready_low && awvalid && arm_kind == 2) begin
        triggered = 1;
      end
      if (awvalid && awready) begin
        automatic write_t request;
        automatic int line = line_of(awaddr);
        if (awlen != 8'd3 || awsize != 3'd3 || awburst != 2'b01) begin
          fail($sformatf("write burst len %0d size %0d burst %0d", awlen, awsize, awburst));
        end
        if (line < 0) begin
          fail($sformatf("write address %h outside the context table at %h", awaddr, base));
        end
        if (quiet) begin
          fail($sformatf("write of %h after the reset drain and before any packet", awaddr));
        end
        if (write_id_busy[awid] > 0) begin
          fail($sformatf("write burst with AWID %0d while another one is in flight", awid));
        end
        write_id_busy[awid]++;
        line_start(line, "write");
        request.id = awid;
        request.addr = awaddr;
        request.ctx = line;
        aw_q.push_back(request);
        if (arm_kind == 2 && arm_point == 1) begin
          triggered = 1;
          force_wready_low = 1;
        end
      end
      if (wvalid && wready) begin
        automatic wbeat_t beat;
        beat.data = wdata;
        beat.strb = wstrb;
        beat.last = wlast;
        w_q.push_back(beat);
        if (arm_kind == 2 && arm_point >= 2 && arm_point <= 5 && w_count == arm_point - 2 && !triggered) begin
          triggered = 1;
          force_wready_low = 1;
        end
        w_count = wlast ? 0 : w_count + 1;
        if (!wlast && w_count >= 4) begin
          fail("write burst longer than four beats");
        end
      end
      apply_writes();

      // WRITE RESPONSE
      if (bvalid && bready) begin
        automatic int id = int'(bid);
        line_end(bq[id][0].ctx);
        write_id_busy[id]--;
        void'(bq[id].pop_front());
        b_count--;
      end
      if ((!bvalid || bready) && b_count == 0) begin
        bvalid <= 1'b0;
      end else if (!bvalid || bready) begin
        automatic int pick = -1;
        automatic int start = $urandom_range(63, 0);
        for (int step = 0; step < 64; step++) begin
          automatic int id = (start + step) % 64;
          if (bq[id].size() > 0 && !bq[id][0].frozen && bq[id][0].ready_at <= cycle) begin
            pick = id;
            break;
          end
        end
        if (pick >= 0 && (steady || $urandom_range(99, 0) >= gap_percent)) begin
          bvalid <= 1'b1;
          bid <= 6'(pick);
          bresp <= bq[pick][0].resp;
        end else begin
          bvalid <= 1'b0;
        end
      end

      // READY
      arready <= !force_arready_low && (steady || $urandom_range(99, 0) < ready_percent);
      awready <= !force_awready_low && (steady || $urandom_range(99, 0) < ready_percent);
      wready <= !force_wready_low && (steady || $urandom_range(99, 0) < ready_percent);

      // CONTEXTS LOADED ONCE A RESET HAS DRAINED THE PORT
      if (defer_armed && idle()) begin
        foreach (defer_data[word]) begin
          mem[word] = defer_data[word];
        end
        defer_data.delete();
        defer_armed = 0;
        quiet = 1;
      end
    end
  end

endmodule
