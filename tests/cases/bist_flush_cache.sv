// Context cache whose dirty-line count is not cleared at the end of a memory test.
module aswan_context_cache
  import aswan_pkg::*;
#(
  parameter int MISS_ENTRIES = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 por_n,
  input  logic                 core_req_n,
  output logic                 axi_idle,
  input  logic [31:0]          cfg_context_base,

  // CONTROL AND STATUS
  input  logic                 flush,
  output logic                 flush_busy,
  output logic                 dirty,
  output logic                 idle,
  output logic                 ready,
  input  logic                 bist_done,

  // LOOKUPS
  input  logic                 lookup_valid,
  output logic                 lookup_ready,
  input  lookup_t              lookup,

  // DESCRIPTOR LINKS AND READS, PACKET BUFFER READS
  output logic                 desc_link,
  output logic [DESC_BITS-1:0] desc_link_index,
  output logic [DESC_BITS-1:0] desc_successor,
  output logic                 desc_read,
  input  logic                 desc_read_grant,
  output logic [DESC_BITS-1:0] desc_read_index,
  input  logic                 desc_read_valid,
  input  desc_t                desc_read_data,
  output logic                 pb_read,
  input  logic                 pb_read_grant,
  output logic [CELL_BITS-1:0] pb_read_cell,
  input  logic                 pb_read_valid,
  input  logic [255:0]         pb_read_data,

  // DECODER
  output logic                 job_valid,
  output job_t                 job,
  input  logic                 decoder_hold,
  output logic [1:0]           lookups_open,
  input  logic                 update_valid,
  input  update_t              update,

  // TAG MACRO
  output logic                 tag_men,
  output logic                 tag_wen,
  output logic                 tag_ren,
  output logic [7:0]           tag_addr,
  output logic [15:0]          tag_din,
  output logic [15:0]          tag_bm,
  input  logic [15:0]          tag_dout,

  // DATA MACROS
  output logic [3:0]           data_men,
  output logic [3:0]           data_wen,
  output logic [3:0]           data_ren,
  output logic [3:0][8:0]      data_addr,
  output logic [3:0][63:0]     data_din,
  output logic [3:0][63:0]     data_bm,
  input  logic [3:0][63:0]     data_dout,

  // CONTEXT MEMORY
  output logic [5:0]           m_axi_awid,
  output logic [31:0]          m_axi_awaddr,
  output logic [7:0]           m_axi_awlen,
  output logic [2:0]           m_axi_awsize,
  output logic [1:0]           m_axi_awburst,
  output logic                 m_axi_awvalid,
  input  logic                 m_axi_awready,
  output logic [63:0]          m_axi_wdata,
  output logic [7:0]           m_axi_wstrb,
  output logic                 m_axi_wlast,
  output logic                 m_axi_wvalid,
  input  logic                 m_axi_wready,
  input  logic [5:0]           m_axi_bid,
  input  logic [1:0]           m_axi_bresp,
  input  logic                 m_axi_bvalid,
  output logic                 m_axi_bready,
  output logic [5:0]           m_axi_arid,
  output logic [31:0]          m_axi_araddr,
  output logic [7:0]           m_axi_arlen,
  output logic [2:0]           m_axi_arsize,
  output logic [1:0]           m_axi_arburst,
  output logic                 m_axi_arvalid,
  input  logic                 m_axi_arready,
  input  logic [5:0]           m_axi_rid,
  input  logic [63:0]          m_axi_rdata,
  input  logic [1:0]           m_axi_rresp,
  input  logic                 m_axi_rlast,
  input  logic                 m_axi_rvalid,
  output logic                 m_axi_rready,

  // EVENTS
  output logic [EV_COUNT-1:0]  events,
  output logic                 axi_error_pair    // with event 7, a second burst ended with an error
);

  localparam int SETS = 1 << SET_BITS;
  localparam int TRACK = 4;                  // jobs between the decoder and their update
  localparam logic [5:0] FLUSH_ID = 6'd63;   // AXI write ID of flush write-backs

  localparam logic [1:0] D_PENDING = 2'd0;
  localparam logic [1:0] D_READING = 2'd1;
  localparam logic [1:0] D_WAITING = 2'd2;

  localparam logic [1:0] F_IDLE = 2'd0;
  localparam logic [1:0] F_DRAIN = 2'd1;
  localparam logic [1:0] F_WALK = 2'd2;
  localparam logic [1:0] F_RESPONSE = 2'd3;

  localparam logic [3:0] E_IDLE = 4'd0;
  localparam logic [3:0] E_WAIT = 4'd1;
  localparam logic [3:0] E_TAG = 4'd2;
  localparam logic [3:0] E_TAG_WAIT = 4'd3;
  localparam logic [3:0] E_CHECK = 4'd4;
  localparam logic [3:0] E_READ = 4'd5;
  localparam logic [3:0] E_READING = 4'd6;
  localparam logic [3:0] E_LOAD = 4'd7;
  localparam logic [3:0] E_CLEAN = 4'd8;
  localparam logic [3:0] E_NEXT = 4'd9;

  // MISS TABLE SIGNALS
  logic                 match_any;
  logic [5:0]           match_entry;
  logic                 table_full;
  logic                 table_empty;
  logic                 join_valid;
  logic                 alloc_valid;
  logic                 replay_valid;
  lookup_t              replay_lookup;
  logic                 replay_way;
  logic                 replay_lost;
  logic                 replay_take;
  logic                 replay_busy;
  logic                 victim_ask;
  logic                 victim_valid;
  logic [5:0]           victim_entry;
  logic                 victim_way;
  logic                 victim_has;
  logic [CTX_BITS-1:0]  victim_id;
  logic                 victim_done;
  logic                 victim_written;
  logic                 fill_valid;
  logic [5:0]           fill_entry;
  logic [CTX_BITS-1:0]  fill_ctx;
  logic                 fill_ask;
  logic [SET_BITS-1:0]  beat_set;
  logic                 beat_way;
  logic [TAG_BITS-1:0]  beat_tag;
  logic                 fill_done;
  logic                 retire_valid;
  logic [SET_BITS-1:0]  retire_set;
  logic                 retire_way;
  logic                 retire_go;

  // MEMORY INTERFACE SIGNALS
  logic                 beat_valid;
  logic [5:0]           beat_entry;
  logic [1:0]           beat_index;
  logic [63:0]          beat_data;
  logic                 beat_last;
  logic                 beat_error;
  logic                 beat_grant;
  logic                 wb_free;
  logic                 wb_load;
  logic [5:0]           wb_id;
  logic [CTX_BITS-1:0]  wb_ctx;
  logic                 b_done;
  logic [5:0]           b_id;
  logic                 b_error;

  // TAG CLEAR
  // The tag words are random after power-up and hold the test background
  // after BIST, so all 256 are written to zero before any lookup.
  logic                clear_active;
  logic [SET_BITS-1:0] clear_set;
  logic                out_of_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_of_reset <= 1'b0;
    end else begin
      out_of_reset <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_set <= '0;
    end else if (out_of_reset) begin
      if (bist_done) begin
        clear_active <= 1'b1;
        clear_set <= '0;
      end else if (clear_active) begin
        clear_set <= clear_set + 8'd1;
        if (clear_set == 8'hFF) begin
          clear_active <= 1'b0;
        end
      end
    end
  end

  assign ready = !clear_active;

  // PIPELINE STATE
  // One lookup at a time in the tag stages (t1 after edge 1, t2 after edge 2)
  // and one job at a time in the data stage, so a decision never races another.
  logic                t1_valid;
  logic                t2_valid;
  lookup_t             t_lookup;
  logic                t_replay;
  logic                t_way;                 // way of a replay
  logic                t_lost;
  logic [15:0]         t_word;
  logic                t_patch_valid;         // tag write on the edge that captured t_word
  logic [15:0]         t_patch_din;
  logic [15:0]         t_patch_bm;
  logic [1:0]          t_busy;
  logic                t_lru;
  logic [1:0]          start_gap;
  logic [SET_BITS-1:0] t_set;
  logic [TAG_BITS-1:0] t_tag;

  assign t_set = t_lookup.ctx[SET_BITS-1:0];
  assign t_tag = t_lookup.ctx[CTX_BITS-1:SET_BITS];

  logic                d_valid;
  logic [1:0]          d_phase;
  lookup_t             d_lookup;
  logic [SET_BITS-1:0] d_set;
  logic                d_way;
  logic                d_replay;
  logic                d_lost;
  logic                d_dirty;
  logic [255:0]        read_data;             // registered beside the data macros

  logic                track_valid [TRACK];
  logic [SET_BITS-1:0] track_set [TRACK];
  logic                track_way [TRACK];
  logic                track_dirty [TRACK];
  logic [1:0]          track_head;
  logic [1:0]          track_tail;
  logic [2:0]          track_count;

  logic                tag_update_pending;    // dirty bit write of the last update
  logic [SET_BITS-1:0] tag_update_set;
  logic                tag_update_way;

  logic                fill_tag_pending;
  logic [5:0]          fill_tag_entry;
  logic [SET_BITS-1:0] fill_tag_set;
  logic                fill_tag_way;
  logic [TAG_BITS-1:0] fill_tag_tag;
  logic                fill_tag_error;

  logic [1:0]          busy [SETS];
  logic                lru [SETS];            // way to evict next

  logic [3:0]          engine_state;
  logic                engine_flush;
  logic [5:0]          engine_entry;
  logic [SET_BITS-1:0] engine_set;
  logic                engine_way;
  logic                engine_has;
  logic [CTX_BITS-1:0] engine_id;
  logic [15:0]         engine_word;

  logic [1:0]          flush_state;
  logic                flush_pending;
  logic [8:0]          flush_open;         // flush write-backs awaiting B

  // UPDATE ARRIVAL
  logic                update_write;
  logic                update_head_dirty;
  logic [255:0]        update_line;

  assign update_write = update_valid && update.write;
  assign update_head_dirty = track_dirty[track_head];
  assign update_line = update.line;

  // TAG WRITE SEEN BY LOOKUPS
  // Every tag write is merged into the word of a lookup of the same set that
  // read the macro before it. This source ignores lookup starts, which can only
  // happen with the tag stages empty.
  logic                patch_valid;
  logic [SET_BITS-1:0] patch_set;
  logic [15:0]         patch_din;
  logic [15:0]         patch_bm;
  logic                flush_clean;
  logic                engine_tag_read;
  logic [7:0]          engine_byte;

  assign flush_clean = engine_state == E_CLEAN;

  always_comb begin
    patch_valid = 1'b0;
    patch_set = tag_update_set;
    patch_din = 16'h4040;
    patch_bm = tag_update_way ? 16'h4000 : 16'h0040;
    if (tag_update_pending) begin
      patch_valid = 1'b1;
    end else if (fill_tag_pending) begin
      patch_valid = 1'b1;
      patch_set = fill_tag_set;
      patch_din = {2'b10, fill_tag_tag, 2'b10, fill_tag_tag};
      patch_bm = fill_tag_way ? 16'hFF00 : 16'h00FF;
    end else if (flush_clean) begin
      patch_valid = 1'b1;
      patch_set = engine_set;
      patch_din = 16'h0000;
      patch_bm = engine_way ? 16'h4000 : 16'h0040;
    end
  end

  function automatic logic [15:0] patched(input logic [15:0] word, input logic [SET_BITS-1:0] set,
                                          input logic valid, input logic [SET_BITS-1:0] write_set,
                                          input logic [15:0] din, input logic [15:0] bm);
    if (valid && set == write_set) begin
      return (word & ~bm) | (din & bm);
    end
    return word;
  endfunction

  // ARRIVAL HOLD
  // lookup_ready is a flop that only says the hold register is empty, so the
  // ingress never waits on the start logic below within a cycle. A lookup
  // that cannot start in the cycle it is taken waits in the register, and
  // lookup_ready stays low until it has started.
  logic    taken;
  logic    hold_valid;
  lookup_t hold_lookup;
  logic    arrival_valid;
  lookup_t arrival;

  assign taken = lookup_valid && lookup_ready;
  assign arrival_valid = hold_valid || taken;
  assign arrival = hold_valid ? hold_lookup : lookup;

  // START
  // A lookup or replay starts at most every four cycles, never while the
  // decoder holds, and only in a cycle that no other user wants the tag
  // macro. Replays go ahead of arrivals.
  logic                tag_other;
  logic                tag_read_try;
  logic                start_common;
  logic                replay_start;
  logic                arrival_ok;
  logic                arrival_start;
  logic                start;
  logic [SET_BITS-1:0] start_set;
  logic [1:0]          start_busy;
  logic                start_lru;
  logic                flush_walk;

  assign start_busy = busy[start_set];
  assign start_lru = lru[start_set];

  // A way that frees on the start edge is seen free by that lookup.
  logic [1:0] start_retire;

  assign start_retire[0] = retire_go && retire_set == start_set && !retire_way;
  assign start_retire[1] = retire_go && retire_set == start_set && retire_way;
  assign tag_other = clear_active || tag_update_pending || fill_tag_pending || flush_clean || engine_tag_read;
  assign start_common = !tag_other && !t1_valid && !t2_valid && start_gap == 2'd0 && !decoder_hold
                        && (track_count + {2'd0, d_valid}) < 3'(TRACK);
  assign tag_read_try = start_common && (replay_valid || arrival_valid);
  assign replay_start = start_common && replay_valid;
  assign arrival_ok = start_common && !replay_busy && !flush_walk && !table_full && start_busy != 2'b11;
  assign arrival_start = arrival_ok && arrival_valid;
  assign start = replay_start || arrival_start;
  assign start_set = replay_valid ? replay_lookup.ctx[SET_BITS-1:0] : arrival.ctx[SET_BITS-1:0];
  assign replay_take = replay_start;

  // A flush closes the handshake from the cycle after its pulse. An arrival
  // already held still starts while the flush drains the table.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_lookup <= '0;
      lookup_ready <= 1'b0;
    end else begin
      hold_valid <= arrival_valid && !arrival_start;
      if (taken) begin
        hold_lookup <= lookup;
      end
      lookup_ready <= !(arrival_valid && !arrival_start) && ready && !flush && !flush_pending;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_gap <= '0;
    end else if (start) begin
      start_gap <= 2'd3;
    end else if (start_gap != 2'd0) begin
      start_gap <= start_gap - 2'd1;
    end
  end

  // LOOKUPS STILL OPEN
  // Counts every lookup that can still bring the decoder a job: one in the
  // tag stages, one in the data stage, and one start that the gap allows
  // in this cycle or the next. The decoder's hold is a register, so a hold
  // computed now stops starts only from the next cycle on.
  logic start_window;

  assign start_window = !t1_valid && start_gap <= 2'd1;
  assign lookups_open = 2'(t1_valid || t2_valid) + 2'(d_valid) + 2'(start_window);

  // DECISION AT EDGE 3
  logic [15:0] word_now;
  logic        valid0;
  logic        valid1;
  logic        hit0;
  logic        hit1;
  logic        victim_choice;
  logic        is_job;
  logic        job_way;
  logic        job_dirty;
  logic        is_join;
  logic        is_alloc;
  logic        d_leave;
  logic        d_accept;
  logic        decide;

  logic [15:0] word_base;

  assign word_base = t_patch_valid ? (t_word & ~t_patch_bm) | (t_patch_din & t_patch_bm) : t_word;
  assign word_now = patched(word_base, t_set, patch_valid, patch_set, patch_din, patch_bm);
  assign valid0 = word_now[7];
  assign valid1 = word_now[15];
  assign hit0 = valid0 && word_now[5:0] == t_tag && !t_busy[0];
  assign hit1 = valid1 && word_now[13:8] == t_tag && !t_busy[1];
  assign victim_choice = t_busy[t_lru] ? !t_lru : t_lru;
  assign is_job = t_replay || (!match_any && (hit0 || hit1));
  assign job_way = t_replay ? t_way : hit1;
  assign is_join = !t_replay && match_any;
  assign is_alloc = !t_replay && !match_any && !hit0 && !hit1;
  assign d_accept = !d_valid || d_leave;
  assign decide = t2_valid && (!is_job || d_accept);
  assign join_valid = decide && is_join;
  assign alloc_valid = decide && is_alloc;

  always_comb begin
    job_dirty = job_way ? word_now[14] : word_now[6];
    if (update_write && update.set == t_set && update.way == job_way) begin
      job_dirty = 1'b1;
    end
  end

  // TAG STAGES
  // The tag word is captured straight from the macro. A write on that same
  // edge is kept beside it and merged in the next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
      t_replay <= 1'b0;
      t_way <= 1'b0;
      t_lost <= 1'b0;
      t_word <= '0;
      t_patch_valid <= 1'b0;
      t_patch_din <= '0;
      t_patch_bm <= '0;
      t_busy <= '0;
      t_lru <= 1'b0;
      t_lookup <= '0;
    end else begin
      if (start) begin
        t1_valid <= 1'b1;
        t_lookup <= replay_start ? replay_lookup : arrival;
        t_replay <= replay_start;
        t_way <= replay_way;
        t_lost <= replay_start && replay_lost;
        t_busy <= start_busy & ~start_retire;
        t_lru <= start_lru;
      end else if (t1_valid) begin
        t1_valid <= 1'b0;
        t2_valid <= 1'b1;
        t_word <= tag_dout;
        t_patch_valid <= patch_valid && patch_set == t_set;
        t_patch_din <= patch_din;
        t_patch_bm <= patch_bm;
      end else if (t2_valid) begin
        t_word <= word_now;
        t_patch_valid <= 1'b0;
        if (decide) begin
          t2_valid <= 1'b0;
        end
      end
    end
  end

  // BUSY AND LRU BITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int set = 0; set < SETS; set++) begin
        busy[set] <= '0;
        lru[set] <= 1'b0;
      end
    end else begin
      for (int set = 0; set < SETS; set++) begin
        if (decide && t_set == SET_BITS'(set)) begin
          if (is_alloc) begin
            busy[set][victim_choice] <= 1'b1;
            lru[set] <= !victim_choice;
          end else if (is_job) begin
            lru[set] <= !job_way;
          end
        end
        if (retire_go && retire_set == SET_BITS'(set)) begin
          busy[set][retire_way] <= 1'b0;
        end
      end
    end
  end

  // JOB TRACKER
  // Jobs issued and not yet updated, in order. The dirty flag follows the line
  // so that exactly the first write to a clean line sets its tag bit.
  logic       older_pending;
  logic [2:0] track_count_next;

  always_comb begin
    older_pending = 1'b0;
    for (int slot = 0; slot < TRACK; slot++) begin
      if (track_valid[slot] && track_set[slot] == d_set && track_way[slot] == d_way
          && !(update_valid && track_head == 2'(slot))) begin
        older_pending = 1'b1;
      end
    end
  end

  always_comb begin
    track_count_next = track_count;
    if (d_leave && !update_valid) begin
      track_count_next = track_count + 3'd1;
    end else if (!d_leave && update_valid) begin
      track_count_next = track_count - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < TRACK; slot++) begin
        track_valid[slot] <= 1'b0;
        track_set[slot] <= '0;
        track_way[slot] <= 1'b0;
        track_dirty[slot] <= 1'b0;
      end
      track_head <= '0;
      track_tail <= '0;
      track_count <= '0;
    end else begin
      for (int slot = 0; slot < TRACK; slot++) begin
        if (update_write && track_set[slot] == update.set && track_way[slot] == update.way) begin
          track_dirty[slot] <= 1'b1;
        end
        if (update_valid && track_head == 2'(slot)) begin
          track_valid[slot] <= 1'b0;
        end
        if (d_leave && track_tail == 2'(slot)) begin
          track_valid[slot] <= 1'b1;
          track_set[slot] <= d_set;
          track_way[slot] <= d_way;
          track_dirty[slot] <= d_dirty || (update_write && update.set == d_set && update.way == d_way);
        end
      end
      if (update_valid) begin
        track_head <= track_head + 2'd1;
      end
      if (d_leave) begin
        track_tail <= track_tail + 2'd1;
      end
      track_count <= track_count_next;
    end
  end

  // DIRTY-BIT WRITE
  // The write goes to the tag macro on the edge after the update and owns it,
  // so no lookup starts in that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_update_pending <= 1'b0;
      tag_update_set <= '0;
      tag_update_way <= 1'b0;
    end else begin
      tag_update_pending <= update_write && !update_head_dirty;
      if (update_write) begin
        tag_update_set <= update.set;
        tag_update_way <= update.way;
      end
    end
  end

  // DATA MACRO ARBITRATION
  // The decoder's update owns the macros (R3), then the job read, then fill
  // beats, then victim and flush reads.
  logic d_read_grant;
  logic engine_read_grant;
  logic beat_all;

  assign d_read_grant = d_valid && d_phase == D_PENDING && !update_write;
  assign beat_grant = beat_valid && !clear_active && !update_write && !d_read_grant && !(beat_last && fill_tag_pending);
  assign engine_read_grant = engine_state == E_READ && !update_write && !d_valid && !beat_grant;
  assign beat_all = beat_last && beat_error;

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      data_men[macro] = 1'b0;
      data_wen[macro] = 1'b0;
      data_ren[macro] = 1'b0;
      data_addr[macro] = {d_set, d_way};
      data_din[macro] = update_line[64*macro +: 64];
      data_bm[macro] = '1;
      if (update_write) begin
        data_men[macro] = 1'b1;
        data_wen[macro] = 1'b1;
        data_addr[macro] = {update.set, update.way};
      end else if (d_read_grant) begin
        data_men[macro] = 1'b1;
        data_ren[macro] = 1'b1;
      end else if (beat_grant) begin
        data_men[macro] = beat_all || beat_index == 2'(macro);
        data_wen[macro] = beat_all || beat_index == 2'(macro);
        data_addr[macro] = {beat_set, beat_way};
        data_din[macro] = beat_error ? 64'd0 : beat_data;
      end else if (engine_read_grant) begin
        data_men[macro] = 1'b1;
        data_ren[macro] = 1'b1;
        data_addr[macro] = {engine_set, engine_way};
      end
    end
  end

  // DATA STAGE
  // A job leaves only when no earlier job of its line still owes an update.
  // The update that clears the wait arrives in the leaving cycle and goes
  // straight into the job. One that lands while the macro read is in flight
  // makes the job read again, so the macro output is never patched.
  logic d_line_update;

  assign d_line_update = update_write && update.set == d_set && update.way == d_way;
  assign d_leave = d_valid && d_phase == D_WAITING && !older_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_phase <= D_PENDING;
      d_lookup <= '0;
      d_set <= '0;
      d_way <= 1'b0;
      d_replay <= 1'b0;
      d_lost <= 1'b0;
      d_dirty <= 1'b0;
    end else begin
      if (decide && is_job) begin
        d_valid <= 1'b1;
        d_phase <= D_PENDING;
        d_lookup <= t_lookup;
        d_set <= t_set;
        d_way <= job_way;
        d_replay <= t_replay;
        d_lost <= t_lost;
        d_dirty <= job_dirty;
      end else begin
        if (d_leave) begin
          d_valid <= 1'b0;
        end
        if (d_read_grant) begin
          d_phase <= D_READING;
        end else if (d_valid && d_phase == D_READING) begin
          d_phase <= d_line_update ? D_PENDING : D_WAITING;
        end else if (d_valid && d_phase == D_WAITING && d_line_update && !d_leave) begin
          d_phase <= D_PENDING;
        end
        if (d_line_update) begin
          d_dirty <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((d_valid && d_phase == D_READING) || engine_state == E_READING) begin
      read_data <= data_dout;
    end
  end

  // JOB REGISTER
  logic job_valid_q;
  job_t job_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid_q <= 1'b0;
    end else begin
      job_valid_q <= d_leave;
    end
  end

  always_ff @(posedge clk) begin
    if (d_leave) begin
      job_q.line <= d_line_update ? update.line : context_t'(read_data);
      job_q.line_lost <= d_lost;
      job_q.replay <= d_replay;
      job_q.set <= d_set;
      job_q.way <= d_way;
      job_q.req <= d_lookup;
    end
  end

  assign job_valid = job_valid_q;
  assign job = job_q;

  // FILL BEATS
  // Each beat is written straight into its own data macro. A fill that saw an
  // error writes zeros over the whole line with its last beat.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_tag_pending <= 1'b0;
      fill_tag_entry <= '0;
      fill_tag_set <= '0;
      fill_tag_way <= 1'b0;
      fill_tag_tag <= '0;
      fill_tag_error <= 1'b0;
    end else begin
      if (beat_grant && beat_last) begin
        fill_tag_pending <= 1'b1;
        fill_tag_entry <= beat_entry;
        fill_tag_set <= beat_set;
        fill_tag_way <= beat_way;
        fill_tag_tag <= beat_tag;
        fill_tag_error <= beat_error;
      end else if (fill_done) begin
        fill_tag_pending <= 1'b0;
      end
    end
  end

  // TAG MACRO ARBITRATION
  // The lookup read is the lowest priority. It is issued whenever a start is
  // possible, so the enable does not wait for the acceptance checks.
  logic engine_tag_grant;
  logic write_free;

  assign engine_tag_read = engine_state == E_TAG;
  assign write_free = !clear_active && !tag_update_pending;
  assign fill_done = write_free && fill_tag_pending;
  assign engine_tag_grant = write_free && !fill_tag_pending && engine_tag_read;

  always_comb begin
    tag_men = 1'b0;
    tag_wen = 1'b0;
    tag_ren = 1'b0;
    tag_addr = patch_set;
    tag_din = patch_din;
    tag_bm = patch_bm;
    if (clear_active) begin
      tag_men = out_of_reset;
      tag_wen = 1'b1;
      tag_addr = clear_set;
      tag_din = '0;
      tag_bm = '1;
    end else if (patch_valid) begin
      tag_men = 1'b1;
      tag_wen = 1'b1;
    end else if (engine_tag_read) begin
      tag_men = 1'b1;
      tag_ren = 1'b1;
      tag_addr = engine_set;
    end else begin
      tag_men = tag_read_try;
      tag_ren = 1'b1;
      tag_addr = start_set;
    end
  end

  // IN-FLIGHT CHECK
  // A line may be read out, or its entry retired, only once every job that
  // targets it has had its update written, tag bit included.
  logic engine_line_busy;
  logic retire_line_busy;

  always_comb begin
    engine_line_busy = (d_valid && d_set == engine_set && d_way == engine_way)
                       || (tag_update_pending && tag_update_set == engine_set && tag_update_way == engine_way)
                       || ((t1_valid || t2_valid) && t_replay && t_set == engine_set && t_way == engine_way);
    retire_line_busy = (d_valid && d_set == retire_set && d_way == retire_way)
                       || (tag_update_pending && tag_update_set == retire_set && tag_update_way == retire_way);
    for (int slot = 0; slot < TRACK; slot++) begin
      if (track_valid[slot] && track_set[slot] == engine_set && track_way[slot] == engine_way) begin
        engine_line_busy = 1'b1;
      end
      if (track_valid[slot] && track_set[slot] == retire_set && track_way[slot] == retire_way) begin
        retire_line_busy = 1'b1;
      end
    end
  end

  // RETIRE
  // An entry frees with no lookup in edges 1 to 3, so none that compared
  // against it can still join its list (R4).
  assign retire_go = retire_valid && !t1_valid && !t2_valid && !retire_line_busy;

  // LINE ENGINE
  // Victim write-backs and the flush walk share the tag read, the line read
  // and the write-back buffer. The flush walk runs only with the table empty,
  // and its write-backs go one at a time because they share one AXI ID.
  logic       engine_dirty;
  logic       flush_start;

  assign engine_byte = engine_way ? engine_word[15:8] : engine_word[7:0];
  assign engine_dirty = engine_byte[7] && engine_byte[6];
  assign flush_pending = flush_state != F_IDLE;
  assign flush_walk = flush_state == F_WALK || flush_state == F_RESPONSE;
  assign flush_start = flush_state == F_DRAIN && engine_state == E_IDLE && table_empty && !hold_valid
                       && !t1_valid && !t2_valid && !d_valid && track_count == 3'd0
                       && !tag_update_pending && !fill_tag_pending && !replay_busy && !victim_valid;

  assign victim_done = !engine_flush
                       && ((engine_state == E_WAIT && !engine_has)
                           || (engine_state == E_CHECK && !engine_dirty)
                           || engine_state == E_LOAD);
  assign victim_written = engine_state == E_LOAD;
  assign victim_ask = engine_state == E_IDLE;
  assign wb_load = engine_state == E_LOAD;
  assign wb_id = engine_flush ? FLUSH_ID : engine_entry;
  assign wb_ctx = engine_flush ? {engine_byte[5:0], engine_set} : engine_id;

  logic flush_walk_done;

  assign flush_walk_done = engine_flush && engine_state == E_NEXT && engine_way && engine_set == 8'hFF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= E_IDLE;
      engine_flush <= 1'b0;
      engine_entry <= '0;
      engine_set <= '0;
      engine_way <= 1'b0;
      engine_has <= 1'b0;
      engine_id <= '0;
      engine_word <= '0;
    end else begin
      case (engine_state)
        E_IDLE: begin
          if (victim_valid) begin
            engine_state <= E_WAIT;
            engine_flush <= 1'b0;
            engine_entry <= victim_entry;
            engine_set <= victim_id[SET_BITS-1:0];
            engine_way <= victim_way;
            engine_has <= victim_has;
            engine_id <= victim_id;
          end else if (flush_start) begin
            engine_state <= E_TAG;
            engine_flush <= 1'b1;
            engine_set <= '0;
            engine_way <= 1'b0;
          end
        end
        E_WAIT: begin
          if (!engine_has) begin
            engine_state <= E_IDLE;
          end else if (!engine_line_busy) begin
            engine_state <= E_TAG;
          end
        end
        E_TAG: begin
          if (engine_tag_grant) begin
            engine_state <= E_TAG_WAIT;
          end
        end
        E_TAG_WAIT: begin
          engine_word <= tag_dout;
          engine_state <= E_CHECK;
        end
        E_CHECK: begin
          if (!engine_dirty) begin
            engine_state <= engine_flush ? E_NEXT : E_IDLE;
          end else if (wb_free && !(engine_flush && flush_open != 9'd0)) begin
            engine_state <= E_READ;
          end
        end
        E_READ: begin
          if (engine_read_grant) begin
            engine_state <= E_READING;
          end
        end
        E_READING: begin
          engine_state <= E_LOAD;
        end
        E_LOAD: begin
          engine_state <= engine_flush ? E_CLEAN : E_IDLE;
        end
        E_CLEAN: begin
          if (write_free && !fill_tag_pending) begin
            engine_state <= E_NEXT;
          end
        end
        E_NEXT: begin
          if (!engine_way) begin
            engine_way <= 1'b1;
            engine_state <= E_CHECK;
          end else if (engine_set == 8'hFF) begin
            engine_state <= E_IDLE;
          end else begin
            engine_set <= engine_set + 8'd1;
            engine_way <= 1'b0;
            engine_state <= E_TAG;
          end
        end
        default: begin
          engine_state <= E_IDLE;
        end
      endcase
    end
  end

  // FLUSH
  // Arrivals stop, the table drains through its replays, every dirty line is
  // written back and marked clean, and the flush ends with the last B response.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_state <= F_IDLE;
      flush_open <= '0;
    end else begin
      case (flush_state)
        F_IDLE: begin
          if (flush) begin
            flush_state <= F_DRAIN;
          end
        end
        F_DRAIN: begin
          if (flush_start) begin
            flush_state <= F_WALK;
          end
        end
        F_WALK: begin
          if (flush_walk_done) begin
            flush_state <= F_RESPONSE;
          end
        end
        default: begin
          if (flush_open == 9'd0) begin
            flush_state <= F_IDLE;
          end
        end
      endcase

      if (wb_load && engine_flush && !(b_done && b_id == FLUSH_ID)) begin
        flush_open <= flush_open + 9'd1;
      end else if (!(wb_load && engine_flush) && b_done && b_id == FLUSH_ID) begin
        flush_open <= flush_open - 9'd1;
      end
    end
  end

  assign flush_busy = flush_pending;

  // DIRTY LINE COUNT
  logic [9:0] dirty_count;
  logic       dirty_up;
  logic       dirty_down;

  assign dirty_up = update_write && !update_head_dirty;
  assign dirty_down = wb_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty_count <= '0;
    end else begin
      if (dirty_up && !dirty_down) begin
        dirty_count <= dirty_count + 10'd1;
      end else if (dirty_down && !dirty_up) begin
        dirty_count <= dirty_count - 10'd1;
      end
    end
  end

  assign dirty = dirty_count != 10'd0;

  // IDLE
  assign idle = !hold_valid && !t1_valid && !t2_valid && !d_valid && track_count == 3'd0 && !job_valid_q
                && !tag_update_pending && !fill_tag_pending && table_empty && !replay_busy
                && engine_state == E_IDLE && !flush_pending && !clear_active && axi_idle;

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
      axi_error_pair <= 1'b0;
    end else begin
      events <= '0;
      events[EV_HIT] <= decide && is_job && !t_replay;
      events[EV_MISS] <= decide && !is_job;
      events[EV_FILL] <= fill_done;
      events[EV_WRITE_BACK] <= wb_load;
      events[EV_AXI_ERROR] <= (fill_done && fill_tag_error) || (b_done && b_error);
      axi_error_pair <= fill_done && fill_tag_error && b_done && b_error;
    end
  end

  // MISS TABLE
  aswan_miss_table #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_miss_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .match_ctx         (t_lookup.ctx),
    .match_any         (match_any),
    .match_entry       (match_entry),
    .full              (table_full),
    .empty             (table_empty),
    .join_valid        (join_valid),
    .join_entry        (match_entry),
    .join_desc         (t_lookup.desc),
    .alloc_valid       (alloc_valid),
    .alloc_ctx         (t_lookup.ctx),
    .alloc_way         (victim_choice),
    .alloc_has_victim  (victim_choice ? valid1 : valid0),
    .alloc_victim_tag  (victim_choice ? word_now[13:8] : word_now[5:0]),
    .alloc_desc        (t_lookup.desc),
    .replay_valid      (replay_valid),
    .replay_lookup     (replay_lookup),
    .replay_way        (replay_way),
    .replay_lost       (replay_lost),
    .replay_take       (replay_take),
    .replay_busy       (replay_busy),
    .link              (desc_link),
    .link_index        (desc_link_index),
    .link_successor    (desc_successor),
    .desc_read         (desc_read),
    .desc_read_grant   (desc_read_grant),
    .desc_read_index   (desc_read_index),
    .desc_read_valid   (desc_read_valid),
    .desc_read_data    (desc_read_data),
    .pb_read           (pb_read),
    .pb_read_grant     (pb_read_grant),
    .pb_read_cell      (pb_read_cell),
    .pb_read_valid     (pb_read_valid),
    .pb_read_lane      (pb_read_data[63:0]),
    .victim_ask        (victim_ask),
    .victim_valid      (victim_valid),
    .victim_entry      (victim_entry),
    .victim_way        (victim_way),
    .victim_has        (victim_has),
    .victim_id         (victim_id),
    .victim_done       (victim_done),
    .victim_done_entry (engine_entry),
    .victim_written    (victim_written),
    .fill_ask          (fill_ask),
    .fill_valid        (fill_valid),
    .fill_entry        (fill_entry),
    .fill_ctx          (fill_ctx),
    .beat_entry        (beat_entry),
    .beat_set          (beat_set),
    .beat_way          (beat_way),
    .beat_tag          (beat_tag),
    .fill_done         (fill_done),
    .fill_done_entry   (fill_tag_entry),
    .fill_done_error   (fill_tag_error),
    .b_done            (b_done),
    .b_id              (b_id),
    .retire_valid      (retire_valid),
    .retire_set        (retire_set),
    .retire_way        (retire_way),
    .retire_go         (retire_go)
  );

  // MEMORY INTERFACE
  aswan_mem_if #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_mem_if (
    .clk           (clk),
    .por_n         (por_n),
    .run_n         (rst_n),
    .core_req_n    (core_req_n),
    .axi_idle      (axi_idle),
    .context_base  (cfg_context_base),
    .ar_request    (fill_valid),
    .ar_entry      (fill_entry),
    .ar_ctx        (fill_ctx),
    .ar_free       (fill_ask),
    .beat_valid    (beat_valid),
    .beat_entry    (beat_entry),
    .beat_index    (beat_index),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_error    (beat_error),
    .beat_ready    (beat_grant),
    .wb_free       (wb_free),
    .wb_load       (wb_load),
    .wb_id         (wb_id),
    .wb_ctx        (wb_ctx),
    .wb_data       (read_data),
    .b_done        (b_done),
    .b_id          (b_id),
    .b_error       (b_error),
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
    .m_axi_rready  (m_axi_rready)
  );

  // UNUSED INPUTS
  // Replays need only the first lane. The update's ID and descriptor are
  // implied by the job order.
  logic unused_inputs;

  assign unused_inputs = ^{pb_read_data[255:64], update.ctx, update.desc};

endmodule
