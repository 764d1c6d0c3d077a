// AXI4 master for context fills and write-backs whose AR port loads while the run reset is low.
module aswan_mem_if
  import aswan_pkg::*;
#(
  parameter int MISS_ENTRIES = 32
) (
  input  logic                clk,
  input  logic                por_n,
  input  logic                run_n,            // core run reset, also used as data
  input  logic                core_req_n,
  output logic                axi_idle,
  input  logic [31:0]         context_base,

  // FILL REQUESTS
  input  logic                ar_request,
  input  logic [5:0]          ar_entry,
  input  logic [CTX_BITS-1:0] ar_ctx,
  output logic                ar_free,

  // FILL BEATS
  output logic                beat_valid,
  output logic [5:0]          beat_entry,
  output logic [1:0]          beat_index,
  output logic [63:0]         beat_data,
  output logic                beat_last,
  output logic                beat_error,       // this beat or an earlier one of the burst
  input  logic                beat_ready,

  // WRITE-BACKS
  output logic                wb_free,
  input  logic                wb_load,
  input  logic [5:0]          wb_id,
  input  logic [CTX_BITS-1:0] wb_ctx,
  input  logic [255:0]        wb_data,

  // WRITE RESPONSES
  output logic                b_done,
  output logic [5:0]          b_id,
  output logic                b_error,

  // AXI4
  output logic [5:0]          m_axi_awid,
  output logic [31:0]         m_axi_awaddr,
  output logic [7:0]          m_axi_awlen,
  output logic [2:0]          m_axi_awsize,
  output logic [1:0]          m_axi_awburst,
  output logic                m_axi_awvalid,
  input  logic                m_axi_awready,
  output logic [63:0]         m_axi_wdata,
  output logic [7:0]          m_axi_wstrb,
  output logic                m_axi_wlast,
  output logic                m_axi_wvalid,
  input  logic                m_axi_wready,
  input  logic [5:0]          m_axi_bid,
  input  logic [1:0]          m_axi_bresp,
  input  logic                m_axi_bvalid,
  output logic                m_axi_bready,
  output logic [5:0]          m_axi_arid,
  output logic [31:0]         m_axi_araddr,
  output logic [7:0]          m_axi_arlen,
  output logic [2:0]          m_axi_arsize,
  output logic [1:0]          m_axi_arburst,
  output logic                m_axi_arvalid,
  input  logic                m_axi_arready,
  input  logic [5:0]          m_axi_rid,
  input  logic [63:0]         m_axi_rdata,
  input  logic [1:0]          m_axi_rresp,
  input  logic                m_axi_rlast,
  input  logic                m_axi_rvalid,
  output logic                m_axi_rready
);

  localparam int READ_IDS = MISS_ENTRIES;
  localparam int ID_BITS = $clog2(READ_IDS);

  // RUN STATE
  // The run reset asserts at a core_clk edge, so the port registers stop
  // loading from the core at the same edge as the core is cleared. While
  // running is low every response is taken and dropped.
  logic running;

  assign running = run_n & core_req_n;

  // FIXED BURST FIELDS
  assign m_axi_arlen = 8'd3;
  assign m_axi_arsize = 3'd3;
  assign m_axi_arburst = 2'b01;
  assign m_axi_awlen = 8'd3;
  assign m_axi_awsize = 3'd3;
  assign m_axi_awburst = 2'b01;

  // READ ADDRESS
  // A fill request is registered, and its address is added in the next cycle
  // on its way to the port register. ARVALID, once raised, stays high until
  // ARREADY, even through a core reset.
  logic                ar_pending;
  logic [5:0]          ar_pending_id;
  logic [CTX_BITS-1:0] ar_pending_ctx;
  logic                ar_valid_q;
  logic [5:0]          ar_id_q;
  logic [31:0]         ar_addr_q;
  logic                ar_handshake;
  logic                ar_move;

  assign ar_free = !ar_pending && running;
  assign ar_handshake = ar_valid_q && m_axi_arready;
  assign ar_move = ar_pending && (!ar_valid_q || ar_handshake);

  // The request register belongs to the core, so the core reset clears it.
  always_ff @(posedge clk or negedge run_n) begin
    if (!run_n) begin
      ar_pending <= 1'b0;
      ar_pending_id <= '0;
      ar_pending_ctx <= '0;
    end else begin
      if (ar_request && ar_free) begin
        ar_pending <= 1'b1;
        ar_pending_id <= ar_entry;
        ar_pending_ctx <= ar_ctx;
      end else if (ar_move) begin
        ar_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      ar_valid_q <= 1'b0;
      ar_id_q <= '0;
      ar_addr_q <= '0;
    end else begin
      if (ar_move) begin
        ar_valid_q <= 1'b1;
        ar_id_q <= ar_pending_id;
        ar_addr_q <= {context_base[31:5] + {13'd0, ar_pending_ctx}, 5'd0};
      end else if (ar_handshake) begin
        ar_valid_q <= 1'b0;
      end
    end
  end

  assign m_axi_arvalid = ar_valid_q;
  assign m_axi_arid = ar_id_q;
  assign m_axi_araddr = ar_addr_q;

  // READ DATA QUEUE
  // Two entries with a registered RREADY keep the R channel flopped at the port.
  logic [1:0]  r_count;
  logic [1:0]  r_count_next;
  logic        r_ready_q;
  logic        r_push;
  logic        r_pop;
  logic [5:0]  r_id [2];
  logic [63:0] r_data [2];
  logic        r_error [2];
  logic        r_last [2];

  assign r_push = m_axi_rvalid && r_ready_q;
  assign r_pop = r_count != 2'd0 && (!running || beat_ready);

  always_comb begin
    r_count_next = r_count;
    if (r_push && !r_pop) begin
      r_count_next = r_count + 2'd1;
    end else if (r_pop && !r_push) begin
      r_count_next = r_count - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      r_count <= '0;
      r_ready_q <= 1'b0;
    end else begin
      r_count <= r_count_next;
      r_ready_q <= r_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (r_pop) begin
      r_id[0] <= r_id[1];
      r_data[0] <= r_data[1];
      r_error[0] <= r_error[1];
      r_last[0] <= r_last[1];
    end
    if (r_push) begin
      if (r_count_next == 2'd1) begin
        r_id[0] <= m_axi_rid;
        r_data[0] <= m_axi_rdata;
        r_error[0] <= m_axi_rresp[1];
        r_last[0] <= m_axi_rlast;
      end else begin
        r_id[1] <= m_axi_rid;
        r_data[1] <= m_axi_rdata;
        r_error[1] <= m_axi_rresp[1];
        r_last[1] <= m_axi_rlast;
      end
    end
  end

  assign m_axi_rready = r_ready_q;

  // BEAT COUNT PER READ ID
  // Beats of different IDs may interleave, so each ID keeps its own count and
  // error flag. A drained burst still counts, leaving every ID at zero.
  logic [1:0] beat_count [READ_IDS];
  logic       beat_failed [READ_IDS];
  logic [1:0] head_count;
  logic       head_failed;

  logic [ID_BITS-1:0] head_address;

  assign head_address = r_id[0][ID_BITS-1:0];
  assign head_count = beat_count[head_address];
  assign head_failed = beat_failed[head_address];

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      for (int index = 0; index < READ_IDS; index++) begin
        beat_count[index] <= '0;
        beat_failed[index] <= 1'b0;
      end
    end else if (r_pop) begin
      for (int index = 0; index < READ_IDS; index++) begin
        if (r_id[0] == 6'(index)) begin
          if (r_last[0]) begin
            beat_count[index] <= '0;
            beat_failed[index] <= 1'b0;
          end else begin
            beat_count[index] <= beat_count[index] + 2'd1;
            beat_failed[index] <= beat_failed[index] || r_error[0];
          end
        end
      end
    end
  end

  assign beat_valid = r_count != 2'd0 && running;
  assign beat_entry = r_id[0];
  assign beat_index = head_count;
  assign beat_data = r_data[0];
  assign beat_last = r_last[0];
  assign beat_error = head_failed || r_error[0];

  // OUTSTANDING READS
  logic [6:0] reads_open;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      reads_open <= '0;
    end else begin
      if (ar_handshake && !(r_push && m_axi_rlast)) begin
        reads_open <= reads_open + 7'd1;
      end else if (!ar_handshake && r_push && m_axi_rlast) begin
        reads_open <= reads_open - 7'd1;
      end
    end
  end

  // WRITE-BACK BUFFER
  // AW and the first W beat are raised together, because a slave may wait for
  // WVALID before it raises AWREADY. A beat presented after the core reset is
  // sent with WSTRB zero. A beat already presented keeps its strobes.
  logic         aw_valid_q;
  logic [5:0]   aw_id_q;
  logic [31:0]  aw_addr_q;
  logic         w_valid_q;
  logic [255:0] w_buffer;
  logic [1:0]   w_beat;
  logic [7:0]   w_strobe_q;
  logic         aw_handshake;
  logic         w_handshake;

  assign aw_handshake = aw_valid_q && m_axi_awready;
  assign w_handshake = w_valid_q && m_axi_wready;
  assign wb_free = !aw_valid_q && !w_valid_q;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      aw_valid_q <= 1'b0;
      aw_id_q <= '0;
      aw_addr_q <= '0;
      w_valid_q <= 1'b0;
      w_beat <= '0;
      w_strobe_q <= '0;
    end else begin
      if (wb_load && wb_free && running) begin
        aw_valid_q <= 1'b1;
        aw_id_q <= wb_id;
        aw_addr_q <= {context_base[31:5] + {13'd0, wb_ctx}, 5'd0};
        w_valid_q <= 1'b1;
        w_beat <= '0;
        w_strobe_q <= 8'hFF;
      end else begin
        if (aw_handshake) begin
          aw_valid_q <= 1'b0;
        end
        if (w_handshake) begin
          w_beat <= w_beat + 2'd1;
          w_strobe_q <= running ? 8'hFF : 8'h00;
          if (w_beat == 2'd3) begin
            w_valid_q <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wb_load && wb_free && running) begin
      w_buffer <= wb_data;
    end else if (w_handshake) begin
      w_buffer <= {64'd0, w_buffer[255:64]};
    end
  end

  assign m_axi_awvalid = aw_valid_q;
  assign m_axi_awid = aw_id_q;
  assign m_axi_awaddr = aw_addr_q;
  assign m_axi_wvalid = w_valid_q;
  assign m_axi_wdata = w_buffer[63:0];
  assign m_axi_wstrb = w_strobe_q;
  assign m_axi_wlast = w_beat == 2'd3;

  // WRITE RESPONSES
  // Every response is taken at once into a register beside the port.
  logic       b_ready_q;
  logic       b_valid_q;
  logic [5:0] b_id_q;
  logic       b_error_q;
  logic [6:0] writes_open;
  logic       b_handshake;

  assign b_handshake = m_axi_bvalid && b_ready_q;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      b_ready_q <= 1'b0;
      b_valid_q <= 1'b0;
      b_id_q <= '0;
      b_error_q <= 1'b0;
      writes_open <= '0;
    end else begin
      b_ready_q <= 1'b1;
      b_valid_q <= b_handshake;
      if (b_handshake) begin
        b_id_q <= m_axi_bid;
        b_error_q <= m_axi_bresp[1];
      end
      if (aw_handshake && !b_handshake) begin
        writes_open <= writes_open + 7'd1;
      end else if (!aw_handshake && b_handshake) begin
        writes_open <= writes_open - 7'd1;
      end
    end
  end

  assign m_axi_bready = b_ready_q;
  assign b_done = b_valid_q && running;
  assign b_id = b_id_q;
  assign b_error = b_error_q;

  // IDLE
  logic idle_q;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= !ar_pending && !ar_valid_q && !aw_valid_q && !w_valid_q && !b_valid_q
                && r_count == 2'd0 && reads_open == 7'd0 && writes_open == 7'd0;
    end
  end

  assign axi_idle = idle_q;

  // UNUSED INPUTS
  // OKAY and EXOKAY are alike here, as are SLVERR and DECERR. The base is
  // aligned to a line.
  logic unused_inputs;

  assign unused_inputs = ^{m_axi_bresp[0], m_axi_rresp[0], context_base[4:0]};

endmodule
