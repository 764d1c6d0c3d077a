// RoHC header decompressor top: units, memories, resets and test wiring.
module aswan_rohcd
  import aswan_pkg::*;
#(
  parameter int MISS_ENTRIES = 16
) (
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        por_rst_n,          // power-on reset, asserted with the memory system's reset
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  // INPUT STREAM
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic [24:0] s_axis_tuser,       // length [24:14], context ID [13:0]
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // OUTPUT STREAM
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic [14:0] m_axis_tuser,       // length error [14], context ID [13:0]
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // FEEDBACK RECORDS
  output logic [31:0] fb_data,
  output logic        fb_valid,
  input  logic        fb_ready,

  // CONTEXT MEMORY
  output logic [5:0]  m_axi_awid,
  output logic [31:0] m_axi_awaddr,
  output logic [7:0]  m_axi_awlen,
  output logic [2:0]  m_axi_awsize,
  output logic [1:0]  m_axi_awburst,
  output logic        m_axi_awvalid,
  input  logic        m_axi_awready,
  output logic [63:0] m_axi_wdata,
  output logic [7:0]  m_axi_wstrb,
  output logic        m_axi_wlast,
  output logic        m_axi_wvalid,
  input  logic        m_axi_wready,
  input  logic [5:0]  m_axi_bid,
  input  logic [1:0]  m_axi_bresp,
  input  logic        m_axi_bvalid,
  output logic        m_axi_bready,
  output logic [5:0]  m_axi_arid,
  output logic [31:0] m_axi_araddr,
  output logic [7:0]  m_axi_arlen,
  output logic [2:0]  m_axi_arsize,
  output logic [1:0]  m_axi_arburst,
  output logic        m_axi_arvalid,
  input  logic        m_axi_arready,
  input  logic [5:0]  m_axi_rid,
  input  logic [63:0] m_axi_rdata,
  input  logic [1:0]  m_axi_rresp,
  input  logic        m_axi_rlast,
  input  logic        m_axi_rvalid,
  output logic        m_axi_rready,

  // CONFIGURATION
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  // RESETS
  logic por_sync_n;
  logic core_req_n;
  logic core_run_n;
  logic fabric_sync_n;
  logic axi_idle;

  aswan_reset_ctrl u_reset_ctrl (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .por_rst_n     (por_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .test_mode     (test_mode),
    .axi_idle      (axi_idle),
    .por_sync_n    (por_sync_n),
    .core_req_n    (core_req_n),
    .core_run_n    (core_run_n),
    .fabric_sync_n (fabric_sync_n)
  );

  // MEMORY PORTS
  // Index: 0-3 context data, 4 tags, 5-8 pending packets, 9 descriptors, 10 feedback queue.
  localparam int MACROS = 11;

  logic [MACROS-1:0]       mem_men;
  logic [MACROS-1:0]       mem_wen;
  logic [MACROS-1:0]       mem_ren;
  logic [MACROS-1:0][8:0]  mem_addr;
  logic [MACROS-1:0][63:0] mem_din;
  logic [MACROS-1:0][63:0] mem_bm;
  logic [MACROS-1:0][63:0] mem_dout;

  logic [MACROS-1:0]       bist_en;
  logic [MACROS-1:0]       bist_men;
  logic [MACROS-1:0]       bist_wen;
  logic [MACROS-1:0]       bist_ren;
  logic [MACROS-1:0][8:0]  bist_addr;
  logic [MACROS-1:0][63:0] bist_din;
  logic [MACROS-1:0][63:0] bist_bm;

  for (genvar index = 0; index < 4; index++) begin : g_context_data
    aswan_sram_512x64 u_sram (
      .clk       (core_clk),
      .scan_en   (scan_en),
      .men       (mem_men[index]),
      .wen       (mem_wen[index]),
      .ren       (mem_ren[index]),
      .addr      (mem_addr[index]),
      .din       (mem_din[index]),
      .bm        (mem_bm[index]),
      .dout      (mem_dout[index]),
      .bist_en   (bist_en[index]),
      .bist_men  (bist_men[index]),
      .bist_wen  (bist_wen[index]),
      .bist_ren  (bist_ren[index]),
      .bist_addr (bist_addr[index]),
      .bist_din  (bist_din[index]),
      .bist_bm   (bist_bm[index])
    );
  end

  aswan_sram_256x16 u_tag_sram (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .men       (mem_men[4]),
    .wen       (mem_wen[4]),
    .ren       (mem_ren[4]),
    .addr      (mem_addr[4][7:0]),
    .din       (mem_din[4][15:0]),
    .bm        (mem_bm[4][15:0]),
    .dout      (mem_dout[4][15:0]),
    .bist_en   (bist_en[4]),
    .bist_men  (bist_men[4]),
    .bist_wen  (bist_wen[4]),
    .bist_ren  (bist_ren[4]),
    .bist_addr (bist_addr[4][7:0]),
    .bist_din  (bist_din[4][15:0]),
    .bist_bm   (bist_bm[4][15:0])
  );
  assign mem_dout[4][63:16] = '0;

  for (genvar index = 5; index < 9; index++) begin : g_packet_data
    aswan_sram_512x64 u_sram (
      .clk       (core_clk),
      .scan_en   (scan_en),
      .men       (mem_men[index]),
      .wen       (mem_wen[index]),
      .ren       (mem_ren[index]),
      .addr      (mem_addr[index]),
      .din       (mem_din[index]),
      .bm        (mem_bm[index]),
      .dout      (mem_dout[index]),
      .bist_en   (bist_en[index]),
      .bist_men  (bist_men[index]),
      .bist_wen  (bist_wen[index]),
      .bist_ren  (bist_ren[index]),
      .bist_addr (bist_addr[index]),
      .bist_din  (bist_din[index]),
      .bist_bm   (bist_bm[index])
    );
  end

  aswan_sram_256x48 u_desc_sram (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .men       (mem_men[9]),
    .wen       (mem_wen[9]),
    .ren       (mem_ren[9]),
    .addr      (mem_addr[9][7:0]),
    .din       (mem_din[9][47:0]),
    .bm        (mem_bm[9][47:0]),
    .dout      (mem_dout[9][47:0]),
    .bist_en   (bist_en[9]),
    .bist_men  (bist_men[9]),
    .bist_wen  (bist_wen[9]),
    .bist_ren  (bist_ren[9]),
    .bist_addr (bist_addr[9][7:0]),
    .bist_din  (bist_din[9][47:0]),
    .bist_bm   (bist_bm[9][47:0])
  );
  assign mem_dout[9][63:48] = '0;

  aswan_sram_256x32 u_feedback_sram (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .men       (mem_men[10]),
    .wen       (mem_wen[10]),
    .ren       (mem_ren[10]),
    .addr      (mem_addr[10][7:0]),
    .din       (mem_din[10][31:0]),
    .bm        (mem_bm[10][31:0]),
    .dout      (mem_dout[10][31:0]),
    .bist_en   (bist_en[10]),
    .bist_men  (bist_men[10]),
    .bist_wen  (bist_wen[10]),
    .bist_ren  (bist_ren[10]),
    .bist_addr (bist_addr[10][7:0]),
    .bist_din  (bist_din[10][31:0]),
    .bist_bm   (bist_bm[10][31:0])
  );
  assign mem_dout[10][63:32] = '0;

  // CONFIGURATION AND STATUS
  logic [31:0]         cfg_context_base;
  logic                cfg_omode;          // new contexts start in O-mode
  logic                cfg_ingress_close;
  logic                cache_flush;        // pulse
  logic                cache_flush_busy;
  logic                cache_dirty;
  logic                cache_idle;
  logic                cache_ready;        // tag words cleared
  logic                tags_ready;         // cleared and not under test
  logic                ingress_idle;
  logic                decoder_idle;
  logic                release_idle;
  logic                feedback_idle;
  logic                bist_start;         // pulse, idle already checked
  logic                bist_busy;
  logic                bist_done;          // pulse at the end of a test
  logic [MACROS-1:0]   bist_fail;
  logic [MACROS-1:0][8:0] bist_fail_addr;
  logic [EV_COUNT-1:0] event_ingress;
  logic [EV_COUNT-1:0] event_cache;
  logic [EV_COUNT-1:0] event_decoder;
  logic [EV_COUNT-1:0] event_release;
  logic [EV_COUNT-1:0] event_feedback;
  logic                cache_axi_error_pair;

  // BRIDGE BETWEEN CLOCK DOMAINS
  logic        bridge_req_toggle;
  logic        bridge_write;
  logic [11:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_ack_toggle;
  logic [31:0] bridge_rdata;
  logic        bridge_error;

  aswan_regbank_fabric u_regbank_fabric (
    .clk               (fabric_clk),
    .rst_n             (fabric_sync_n),
    .core_run_n        (core_run_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .bridge_req_toggle (bridge_req_toggle),
    .bridge_write      (bridge_write),
    .bridge_addr       (bridge_addr),
    .bridge_wdata      (bridge_wdata),
    .bridge_ack_toggle (bridge_ack_toggle),
    .bridge_rdata      (bridge_rdata),
    .bridge_error      (bridge_error)
  );

  aswan_regbank_core #(
    .MACROS (MACROS)
  ) u_regbank_core (
    .clk               (core_clk),
    .rst_n             (core_run_n),
    .por_n             (por_sync_n),
    .fabric_sync_n     (fabric_sync_n),
    .test_mode         (test_mode),
    .bridge_req_toggle (bridge_req_toggle),
    .bridge_write      (bridge_write),
    .bridge_addr       (bridge_addr),
    .bridge_wdata      (bridge_wdata),
    .bridge_ack_toggle (bridge_ack_toggle),
    .bridge_rdata      (bridge_rdata),
    .bridge_error      (bridge_error),
    .cfg_context_base  (cfg_context_base),
    .cfg_omode         (cfg_omode),
    .cfg_ingress_close (cfg_ingress_close),
    .cache_flush       (cache_flush),
    .cache_flush_busy  (cache_flush_busy),
    .cache_dirty       (cache_dirty),
    .cache_idle        (cache_idle),
    .cache_ready       (tags_ready),
    .ingress_idle      (ingress_idle),
    .decoder_idle      (decoder_idle),
    .release_idle      (release_idle),
    .feedback_idle     (feedback_idle),
    .bist_start        (bist_start),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_fail_addr    (bist_fail_addr),
    .events            (event_ingress | event_cache | event_decoder | event_release | event_feedback),
    .axi_error_pair    (cache_axi_error_pair)
  );

  // MEMORY BIST
  aswan_mbist #(
    .MACROS (MACROS)
  ) u_mbist (
    .clk            (core_clk),
    .rst_n          (core_run_n),
    .scan_en        (scan_en),
    .start          (bist_start),
    .busy           (bist_busy),
    .done           (bist_done),
    .fail           (bist_fail),
    .fail_addr      (bist_fail_addr),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_bm        (bist_bm),
    .mem_dout       (mem_dout)
  );

  // The test leaves background in every macro. The cache starts clearing the
  // tags at the edge where busy falls, so the ingress stays closed until the
  // clear ends.
  assign tags_ready = cache_ready && !bist_busy;

  // INGRESS
  logic                 lookup_valid;
  logic                 lookup_ready;
  lookup_t              lookup;
  logic                 desc_free_valid;
  logic [DESC_BITS-1:0] desc_free_index;
  logic                 desc_alloc;
  logic                 desc_write;
  logic [DESC_BITS-1:0] desc_write_index;
  desc_t                desc_write_data;
  logic                 desc_done;
  logic [DESC_BITS-1:0] desc_done_index;
  logic                 desc_done_length_error;
  logic                 cell_alloc;
  logic [CELL_BITS-1:0] cell_alloc_index;
  logic                 cell_used;
  logic                 pb_write;
  logic [CELL_BITS-1:0] pb_write_cell;
  logic [3:0]           pb_write_lanes;
  logic [255:0]         pb_write_data;
  logic                 rx_active;
  logic [DESC_BITS-1:0] rx_desc;
  logic [6:0]           rx_cells;          // cells of rx_desc already written

  aswan_ingress u_ingress (
    .clk                    (core_clk),
    .rst_n                  (core_run_n),
    .por_n                  (por_sync_n),
    .s_axis_tdata           (s_axis_tdata),
    .s_axis_tkeep           (s_axis_tkeep),
    .s_axis_tlast           (s_axis_tlast),
    .s_axis_tuser           (s_axis_tuser),
    .s_axis_tvalid          (s_axis_tvalid),
    .s_axis_tready          (s_axis_tready),
    .cfg_close              (cfg_ingress_close),
    .cache_ready            (tags_ready),
    .lookup_valid           (lookup_valid),
    .lookup_ready           (lookup_ready),
    .lookup                 (lookup),
    .desc_free_valid        (desc_free_valid),
    .desc_free_index        (desc_free_index),
    .desc_alloc             (desc_alloc),
    .desc_write             (desc_write),
    .desc_write_index       (desc_write_index),
    .desc_write_data        (desc_write_data),
    .desc_done              (desc_done),
    .desc_done_index        (desc_done_index),
    .desc_done_length_error (desc_done_length_error),
    .cell_used              (cell_used),
    .cell_alloc             (cell_alloc),
    .cell_alloc_index       (cell_alloc_index),
    .pb_write               (pb_write),
    .pb_write_cell          (pb_write_cell),
    .pb_write_lanes         (pb_write_lanes),
    .pb_write_data          (pb_write_data),
    .rx_active              (rx_active),
    .rx_desc                (rx_desc),
    .rx_cells               (rx_cells),
    .idle                   (ingress_idle),
    .events                 (event_ingress)
  );

  // PACKET BUFFER
  // Read ports: 0 cache replays, 1 decoder IR headers, 2 release.
  logic [2:0]                pb_read;
  logic [2:0]                pb_read_grant;
  logic [2:0][CELL_BITS-1:0] pb_read_cell;
  logic [2:0]                pb_read_valid;     // data two cycles after the grant
  logic [255:0]              pb_read_data;
  logic [DESC_BITS-1:0]      desc_read_index;   // replay head, also for the cell hold
  logic                      cell_free;
  logic [CELL_BITS-1:0]      cell_free_index;

  aswan_packet_buffer u_packet_buffer (
    .clk              (core_clk),
    .rst_n            (core_run_n),
    .write            (pb_write),
    .write_cell       (pb_write_cell),
    .write_lanes      (pb_write_lanes),
    .write_data       (pb_write_data),
    .read             (pb_read),
    .read_grant       (pb_read_grant),
    .read_cell        (pb_read_cell),
    .read_valid       (pb_read_valid),
    .read_data        (pb_read_data),
    .rx_active        (rx_active),
    .rx_desc          (rx_desc),
    .rx_cells         (rx_cells),
    .replay_desc      (desc_read_index),
    .alloc            (cell_alloc),
    .alloc_index      (cell_alloc_index),
    .alloc_used       (cell_used),
    .free             (cell_free),
    .free_index       (cell_free_index),
    .mem_men          (mem_men[8:5]),
    .mem_wen          (mem_wen[8:5]),
    .mem_ren          (mem_ren[8:5]),
    .mem_addr         (mem_addr[8:5]),
    .mem_din          (mem_din[8:5]),
    .mem_bm           (mem_bm[8:5]),
    .mem_dout         (mem_dout[8:5])
  );

  // DESCRIPTOR STORE
  logic                 desc_link;
  logic [DESC_BITS-1:0] desc_link_index;
  logic [DESC_BITS-1:0] desc_successor;
  logic                 desc_read;
  logic                 desc_read_grant;
  logic                 desc_read_valid;      // two cycles after the grant
  desc_t                desc_read_data;
  logic [DESC_BITS-1:0] desc_query_index;
  logic                 desc_query_done;
  logic                 desc_query_length_error;
  logic                 desc_release;
  logic [DESC_BITS-1:0] desc_release_index;

  aswan_desc_store u_desc_store (
    .clk                (core_clk),
    .rst_n              (core_run_n),
    .free_valid         (desc_free_valid),
    .free_index         (desc_free_index),
    .alloc              (desc_alloc),
    .write              (desc_write),
    .write_index        (desc_write_index),
    .write_data         (desc_write_data),
    .done               (desc_done),
    .done_index         (desc_done_index),
    .done_length_error  (desc_done_length_error),
    .link               (desc_link),
    .link_index         (desc_link_index),
    .link_successor     (desc_successor),
    .read               (desc_read),
    .read_grant         (desc_read_grant),
    .read_index         (desc_read_index),
    .read_valid         (desc_read_valid),
    .read_data          (desc_read_data),
    .query_index        (desc_query_index),
    .query_done         (desc_query_done),
    .query_length_error (desc_query_length_error),
    .release_desc       (desc_release),
    .release_index      (desc_release_index),
    .mem_men            (mem_men[9]),
    .mem_wen            (mem_wen[9]),
    .mem_ren            (mem_ren[9]),
    .mem_addr           (mem_addr[9][7:0]),
    .mem_din            (mem_din[9][47:0]),
    .mem_bm             (mem_bm[9][47:0]),
    .mem_dout           (mem_dout[9][47:0])
  );
  assign mem_addr[9][8] = 1'b0;
  assign mem_din[9][63:48] = '0;
  assign mem_bm[9][63:48] = '0;

  // CONTEXT CACHE, MISS TABLE AND MEMORY INTERFACE
  logic    job_valid;
  job_t    job;
  logic    decoder_hold;
  logic [1:0] lookups_open;
  logic    update_valid;
  update_t update;

  aswan_context_cache #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_context_cache (
    .clk               (core_clk),
    .rst_n             (core_run_n),
    .por_n             (por_sync_n),
    .core_req_n        (core_req_n),
    .axi_idle          (axi_idle),
    .cfg_context_base  (cfg_context_base),
    .flush             (cache_flush),
    .flush_busy        (cache_flush_busy),
    .dirty             (cache_dirty),
    .idle              (cache_idle),
    .ready             (cache_ready),
    .bist_done         (bist_done),
    .lookup_valid      (lookup_valid),
    .lookup_ready      (lookup_ready),
    .lookup            (lookup),
    .desc_link         (desc_link),
    .desc_link_index   (desc_link_index),
    .desc_successor    (desc_successor),
    .desc_read         (desc_read),
    .desc_read_grant   (desc_read_grant),
    .desc_read_index   (desc_read_index),
    .desc_read_valid   (desc_read_valid),
    .desc_read_data    (desc_read_data),
    .pb_read           (pb_read[0]),
    .pb_read_grant     (pb_read_grant[0]),
    .pb_read_cell      (pb_read_cell[0]),
    .pb_read_valid     (pb_read_valid[0]),
    .pb_read_data      (pb_read_data),
    .job_valid         (job_valid),
    .job               (job),
    .decoder_hold      (decoder_hold),
    .lookups_open      (lookups_open),
    .update_valid      (update_valid),
    .update            (update),
    .tag_men           (mem_men[4]),
    .tag_wen           (mem_wen[4]),
    .tag_ren           (mem_ren[4]),
    .tag_addr          (mem_addr[4][7:0]),
    .tag_din           (mem_din[4][15:0]),
    .tag_bm            (mem_bm[4][15:0]),
    .tag_dout          (mem_dout[4][15:0]),
    .data_men          (mem_men[3:0]),
    .data_wen          (mem_wen[3:0]),
    .data_ren          (mem_ren[3:0]),
    .data_addr         (mem_addr[3:0]),
    .data_din          (mem_din[3:0]),
    .data_bm           (mem_bm[3:0]),
    .data_dout         (mem_dout[3:0]),
    .m_axi_awid        (m_axi_awid),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_awsize      (m_axi_awsize),
    .m_axi_awburst     (m_axi_awburst),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_bid         (m_axi_bid),
    .m_axi_bresp       (m_axi_bresp),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (m_axi_bready),
    .m_axi_arid        (m_axi_arid),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .events            (event_cache),
    .axi_error_pair    (cache_axi_error_pair)
  );
  assign mem_addr[4][8] = 1'b0;
  assign mem_din[4][63:16] = '0;
  assign mem_bm[4][63:16] = '0;

  // DECODER
  logic           release_push;
  release_t       release_entry;
  logic [3:0]     release_space;
  logic           feedback_push;
  feedback_t      feedback_record;

  aswan_decoder u_decoder (
    .clk             (core_clk),
    .rst_n           (core_run_n),
    .cfg_omode       (cfg_omode),
    .job_valid       (job_valid),
    .job             (job),
    .hold            (decoder_hold),
    .lookups_open    (lookups_open),
    .pb_read         (pb_read[1]),
    .pb_read_grant   (pb_read_grant[1]),
    .pb_read_cell    (pb_read_cell[1]),
    .pb_read_valid   (pb_read_valid[1]),
    .pb_read_data    (pb_read_data),
    .update_valid    (update_valid),
    .update          (update),
    .release_push    (release_push),
    .release_entry   (release_entry),
    .release_space   (release_space),
    .feedback_push   (feedback_push),
    .feedback_record (feedback_record),
    .idle            (decoder_idle),
    .events          (event_decoder)
  );

  // RELEASE
  aswan_release u_release (
    .clk                (core_clk),
    .rst_n              (core_run_n),
    .por_n              (por_sync_n),
    .push               (release_push),
    .entry              (release_entry),
    .space              (release_space),
    .pb_read            (pb_read[2]),
    .pb_read_grant      (pb_read_grant[2]),
    .pb_read_cell       (pb_read_cell[2]),
    .pb_read_valid      (pb_read_valid[2]),
    .pb_read_data       (pb_read_data),
    .rx_active          (rx_active),
    .rx_desc            (rx_desc),
    .rx_cells           (rx_cells),
    .query_index        (desc_query_index),
    .query_done         (desc_query_done),
    .query_length_error (desc_query_length_error),
    .cell_free          (cell_free),
    .cell_free_index    (cell_free_index),
    .desc_release       (desc_release),
    .desc_release_index (desc_release_index),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tkeep       (m_axis_tkeep),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tuser       (m_axis_tuser),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .idle               (release_idle),
    .events             (event_release)
  );

  // FEEDBACK
  aswan_feedback u_feedback (
    .clk        (core_clk),
    .rst_n      (core_run_n),
    .push       (feedback_push),
    .record_in  (feedback_record),
    .fb_data    (fb_data),
    .fb_valid   (fb_valid),
    .fb_ready   (fb_ready),
    .mem_men    (mem_men[10]),
    .mem_wen    (mem_wen[10]),
    .mem_ren    (mem_ren[10]),
    .mem_addr   (mem_addr[10][7:0]),
    .mem_din    (mem_din[10][31:0]),
    .mem_bm     (mem_bm[10][31:0]),
    .mem_dout   (mem_dout[10][31:0]),
    .idle       (feedback_idle),
    .events     (event_feedback)
  );
  assign mem_addr[10][8] = 1'b0;
  assign mem_din[10][63:32] = '0;
  assign mem_bm[10][63:32] = '0;

  // SCAN
  // The chains are stitched after placement, which rewires these outputs.
  assign scan_out = '0;

endmodule
