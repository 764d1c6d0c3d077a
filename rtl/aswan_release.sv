// Release stage: queues rebuilt headers and streams them with the realigned payload.
module aswan_release
  import aswan_pkg::*;
#(
  parameter int ENTRIES = 4   // power of two, at most 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 por_n,

  input  logic                 push,
  input  release_t             entry,
  output logic [3:0]           space,

  output logic                 pb_read,
  input  logic                 pb_read_grant,
  output logic [CELL_BITS-1:0] pb_read_cell,
  input  logic                 pb_read_valid,
  input  logic [255:0]         pb_read_data,

  input  logic                 rx_active,
  input  logic [DESC_BITS-1:0] rx_desc,
  input  logic [6:0]           rx_cells,

  output logic [DESC_BITS-1:0] query_index,
  input  logic                 query_done,
  input  logic                 query_length_error,

  output logic                 cell_free,
  output logic [CELL_BITS-1:0] cell_free_index,
  output logic                 desc_release,
  output logic [DESC_BITS-1:0] desc_release_index,

  output logic [63:0]          m_axis_tdata,
  output logic [7:0]           m_axis_tkeep,
  output logic                 m_axis_tlast,
  output logic [14:0]          m_axis_tuser,
  output logic                 m_axis_tvalid,
  input  logic                 m_axis_tready,

  output logic                 idle,
  output logic [EV_COUNT-1:0]  events
);

  localparam int SLOT_BITS = $clog2(ENTRIES);

  // RELEASE QUEUE
  // An entry stays in its slot until its last beat has gone, and the header beats
  // are read from the slot. The fetch side runs ahead of the output over the slots.
  logic [ENTRIES-1:0][4:0][63:0]      queue_header;
  logic [ENTRIES-1:0]                 queue_rtp;
  logic [ENTRIES-1:0]                 queue_drop;
  logic [ENTRIES-1:0][5:0]            queue_comp_len;
  logic [ENTRIES-1:0][LEN_BITS-1:0]   queue_length;
  logic [ENTRIES-1:0][CELL_BITS-1:0]  queue_first_cell;
  logic [ENTRIES-1:0][CTX_BITS-1:0]   queue_ctx;
  logic [ENTRIES-1:0][DESC_BITS-1:0]  queue_desc;
  logic [ENTRIES-1:0]                 fetched;         // cells freed, descriptor done
  logic [ENTRIES-1:0]                 fetched_error;   // length error of that descriptor

  logic [SLOT_BITS-1:0] write_pointer;
  logic [SLOT_BITS-1:0] head_pointer;
  logic [SLOT_BITS-1:0] fetch_pointer;
  logic [3:0] count;
  logic [3:0] fetch_left;       // entries not yet taken by the fetch side
  logic       pop;

  assign space = 4'(ENTRIES) - count;

  // The decoder's hold keeps every push within the free entries.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && count == 4'(ENTRIES))) else $error("release queue pushed while full");
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_header[write_pointer] <= entry.header;
      queue_rtp[write_pointer] <= entry.rtp;
      queue_drop[write_pointer] <= entry.drop;
      queue_comp_len[write_pointer] <= entry.comp_len;
      queue_length[write_pointer] <= entry.length;
      queue_first_cell[write_pointer] <= entry.first_cell;
      queue_ctx[write_pointer] <= entry.ctx;
      queue_desc[write_pointer] <= entry.desc;
    end
  end

  // FETCH SIDE
  // Reads the packet's cells from the one holding payload byte comp_len, frees every
  // cell once read (cells ahead of the payload once written), and finishes the entry
  // when its descriptor is done, keeping the length-error bit and freeing it.
  logic                 fetch_active;
  logic [DESC_BITS-1:0] fetch_desc;
  logic [CELL_BITS-1:0] fetch_first;
  logic [6:0]           fetch_cells;
  logic [6:0]           fetch_skip;     // cells below this one are not read
  logic [6:0]           fetch_read;     // next cell to read
  logic [6:0]           fetch_free;     // next cell to free
  logic                 fetch_complete;
  logic                 fetch_load;
  logic                 load_from_queue;
  logic [SLOT_BITS-1:0] load_slot;
  logic [5:0]           load_comp_len;
  logic [LEN_BITS-1:0]  load_length;
  logic                 load_drop;
  logic [6:0]           load_cells;
  logic                 load_payload;
  logic                 rx_match;
  logic                 read_ready;
  logic                 free_ready;

  // two cells of payload
  logic [1:0][3:0][63:0] half_data;
  logic [1:0]           half_full;
  logic [1:0]           half_pending;
  logic                 fill_half;
  logic                 land_half;
  logic [1:0]           half_release;   // freed by the output side

  assign load_from_queue = fetch_left != 4'd0;
  assign load_slot = fetch_active ? fetch_pointer + SLOT_BITS'(1) : fetch_pointer;
  assign fetch_load = (!fetch_active || fetch_complete) && (load_from_queue || push);

  assign load_comp_len = load_from_queue ? queue_comp_len[load_slot] : entry.comp_len;
  assign load_length = load_from_queue ? queue_length[load_slot] : entry.length;
  assign load_drop = load_from_queue ? queue_drop[load_slot] : entry.drop;
  assign load_cells = {1'b0, load_length[10:5]} + {6'd0, load_length[4:0] != 5'd0};
  assign load_payload = load_length > {5'd0, load_comp_len} && !load_drop;

  assign query_index = fetch_desc;
  assign rx_match = rx_active && rx_desc == fetch_desc;
  assign read_ready = query_done || (rx_match && fetch_read < rx_cells);
  assign free_ready = query_done || (rx_match && fetch_free < rx_cells);

  assign pb_read = fetch_active && fetch_read != fetch_cells && read_ready && !half_full[fill_half] && !half_pending[fill_half];
  assign pb_read_cell = fetch_first + CELL_BITS'(fetch_read);

  always_comb begin
    cell_free = 1'b0;
    if (fetch_active && fetch_free != fetch_cells) begin
      if (fetch_free < fetch_skip) begin
        cell_free = free_ready;
      end else begin
        cell_free = fetch_free < fetch_read;
      end
    end
  end

  assign cell_free_index = fetch_first + CELL_BITS'(fetch_free);
  assign fetch_complete = fetch_active && fetch_free == fetch_cells && query_done;
  assign desc_release = fetch_complete;
  assign desc_release_index = fetch_desc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_desc <= '0;
      fetch_first <= '0;
      fetch_cells <= '0;
      fetch_skip <= '0;
      fetch_read <= '0;
      fetch_free <= '0;
      fetch_pointer <= '0;
      fetch_left <= '0;
      fetched <= '0;
      fetched_error <= '0;
    end else begin
      if (fetch_load) begin
        fetch_active <= 1'b1;
        fetch_desc <= load_from_queue ? queue_desc[load_slot] : entry.desc;
        fetch_first <= load_from_queue ? queue_first_cell[load_slot] : entry.first_cell;
        fetch_cells <= load_cells;
        fetch_skip <= load_payload ? {6'd0, load_comp_len[5]} : load_cells;
        fetch_read <= load_payload ? {6'd0, load_comp_len[5]} : load_cells;
        fetch_free <= '0;
      end else begin
        if (fetch_complete) begin
          fetch_active <= 1'b0;
        end
        if (pb_read_grant) begin
          fetch_read <= fetch_read + 7'd1;
        end
        if (cell_free) begin
          fetch_free <= fetch_free + 7'd1;
        end
      end

      if (fetch_complete) begin
        fetch_pointer <= fetch_pointer + SLOT_BITS'(1);
      end

      fetch_left <= fetch_left + {3'd0, push} - {3'd0, fetch_load};

      for (int slot = 0; slot < ENTRIES; slot++) begin
        if (fetch_complete && fetch_pointer == SLOT_BITS'(slot)) begin
          fetched[slot] <= 1'b1;
          fetched_error[slot] <= query_length_error;
        end else if (pop && head_pointer == SLOT_BITS'(slot)) begin
          fetched[slot] <= 1'b0;
        end
      end
    end
  end

  // PAYLOAD HALVES
  // Cells land in the two halves in turn and the output side empties them in the
  // same order, so each side keeps only its own half pointer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_full <= '0;
      half_pending <= '0;
      fill_half <= 1'b0;
      land_half <= 1'b0;
    end else begin
      if (pb_read_grant) begin
        fill_half <= !fill_half;
      end
      if (pb_read_valid) begin
        land_half <= !land_half;
      end
      for (int half = 0; half < 2; half++) begin
        if (pb_read_grant && fill_half == 1'(half)) begin
          half_pending[half] <= 1'b1;
        end else if (pb_read_valid && land_half == 1'(half)) begin
          half_pending[half] <= 1'b0;
        end

        if (pb_read_valid && land_half == 1'(half)) begin
          half_full[half] <= 1'b1;
        end else if (half_release[half]) begin
          half_full[half] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pb_read_valid) begin
      half_data[land_half] <= pb_read_data;
    end
  end

  // OUTPUT SIDE
  // A payload beat is buffer words lo and lo + 1 shifted down by shift bytes, and lo
  // advances by one per beat. With a 28-byte header the first such beat carries
  // header bytes 24 to 27 in its low half.
  logic                 out_active;
  logic [8:0]           out_beat;        // next beat
  logic [8:0]           out_last;        // last beat
  logic [7:0]           out_last_keep;
  logic                 out_rtp;
  logic                 out_payload;
  logic [2:0]           out_shift;
  logic                 out_skip;        // the first payload beat needs no low word
  logic [8:0]           out_high;        // word index of the high word, lo + 1
  logic [7:0]           out_end_word;    // last payload word
  logic [CTX_BITS-1:0]  out_ctx;
  logic                 out_half;        // half holding the oldest payload cell

  logic                 gen_ready;
  logic                 fire_close;
  logic                 fire_start;
  logic                 fire_beat;
  logic                 fire;
  logic                 drop_pop;
  logic [63:0]          gen_data;
  logic [7:0]           gen_keep;
  logic                 gen_last;
  logic [14:0]          gen_user;

  logic                 close_done;
  logic                 out_open;
  logic [CTX_BITS-1:0]  open_ctx;

  logic                 skid_valid;
  logic [63:0]          skid_data;
  logic [7:0]           skid_keep;
  logic                 skid_last;
  logic [14:0]          skid_user;

  // start of an entry
  logic                 head_from_queue;
  logic                 head_exists;
  logic                 head_drop;
  logic                 head_rtp;
  logic [5:0]           head_comp_len;
  logic [LEN_BITS-1:0]  head_length;
  logic [CTX_BITS-1:0]  head_ctx;
  logic [4:0][63:0]     head_header;
  logic [63:0]          head_first_beat;
  logic                 head_payload;
  logic [11:0]          head_payload_bytes;
  logic [11:0]          head_total_end;
  logic [7:0]           head_end_word;

  assign head_from_queue = count != 4'd0;
  assign head_exists = head_from_queue || push;
  assign head_drop = head_from_queue ? queue_drop[head_pointer] : entry.drop;
  assign head_rtp = head_from_queue ? queue_rtp[head_pointer] : entry.rtp;
  assign head_comp_len = head_from_queue ? queue_comp_len[head_pointer] : entry.comp_len;
  assign head_length = head_from_queue ? queue_length[head_pointer] : entry.length;
  assign head_ctx = head_from_queue ? queue_ctx[head_pointer] : entry.ctx;
  assign head_header = queue_header[head_pointer];
  assign head_first_beat = head_from_queue ? head_header[0] : entry.header[63:0];

  assign head_payload = head_length > {5'd0, head_comp_len};
  assign head_payload_bytes = head_payload ? {1'b0, head_length} - {6'd0, head_comp_len} : 12'd0;
  assign head_total_end = head_payload_bytes + (head_rtp ? 12'd39 : 12'd27);
  assign head_end_word = head_length[10:3] - {7'd0, head_length[2:0] == 3'd0};

  // payload beat
  logic                 header_beat;
  logic                 boundary_beat;
  logic                 last_beat;
  logic [1:0]           low_lane;
  logic                 need_low;
  logic                 need_high;
  logic                 low_half;
  logic                 high_half;
  logic                 beat_ok;
  logic [63:0]          header_word;
  logic [3:0][63:0]     low_cell;
  logic [3:0][63:0]     high_cell;
  logic [63:0]          low_word;
  logic [63:0]          high_word;
  logic [63:0]          payload_word;
  logic [1:0]           release_mask;

  assign header_beat = out_beat < (out_rtp ? 9'd5 : 9'd3);
  assign boundary_beat = !out_rtp && out_beat == 9'd3;
  assign last_beat = out_beat == out_last;
  assign low_lane = out_high[1:0] - 2'd1;
  assign need_low = !header_beat && out_payload && !out_skip;
  assign need_high = !header_beat && out_payload && out_shift != 3'd0 && out_high <= {1'b0, out_end_word};
  assign low_half = out_half;
  assign high_half = out_half ^ (need_low && low_lane == 2'd3);

  assign beat_ok = (!need_low || half_full[low_half]) && (!need_high || half_full[high_half]) && (!last_beat || fetched[head_pointer]);

  always_comb begin
    case (out_beat[2:0])
      3'd1: header_word = head_header[1];
      3'd2: header_word = head_header[2];
      3'd3: header_word = head_header[3];
      3'd4: header_word = head_header[4];
      default: header_word = head_header[0];
    endcase
  end
  assign low_cell = half_data[low_half];
  assign high_cell = half_data[high_half];
  assign low_word = low_cell[low_lane];
  assign high_word = high_cell[out_high[1:0]];
  assign payload_word = 64'({high_word, low_word} >> {out_shift, 3'd0});

  always_comb begin
    release_mask = 2'b00;
    if (fire_beat && last_beat) begin
      if (need_low) begin
        release_mask[low_half] = 1'b1;
      end
      if (need_high) begin
        release_mask[high_half] = 1'b1;
      end
    end else if (fire_beat && need_low && low_lane == 2'd3) begin
      release_mask[low_half] = 1'b1;
    end
  end

  assign half_release = release_mask;

  // what goes out
  assign gen_ready = !skid_valid;
  assign fire_close = !close_done && out_open;
  assign fire_start = close_done && !out_active && head_exists && !head_drop && gen_ready;
  assign fire_beat = out_active && beat_ok && gen_ready;
  assign fire = fire_close || fire_start || fire_beat;
  assign drop_pop = close_done && !out_active && head_from_queue && queue_drop[head_pointer] && fetched[head_pointer];
  assign pop = (fire_beat && last_beat) || drop_pop;

  // A reset in mid-packet leaves the receiver inside a packet, which is closed by a
  // beat with no bytes, tlast and the length-error bit before anything else.
  always_comb begin
    if (fire_close) begin
      gen_data = '0;
      gen_keep = '0;
      gen_last = 1'b1;
      gen_user = {1'b1, open_ctx};
    end else if (fire_start) begin
      gen_data = head_first_beat;
      gen_keep = 8'hFF;
      gen_last = 1'b0;
      gen_user = {1'b0, head_ctx};
    end else begin
      if (header_beat) begin
        gen_data = header_word;
      end else if (boundary_beat) begin
        gen_data = {payload_word[63:32], header_word[31:0]};
      end else begin
        gen_data = payload_word;
      end
      gen_keep = last_beat ? out_last_keep : 8'hFF;
      gen_last = last_beat;
      gen_user = {last_beat && fetched_error[head_pointer], out_ctx};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_active <= 1'b0;
      out_beat <= '0;
      out_last <= '0;
      out_last_keep <= '0;
      out_rtp <= 1'b0;
      out_payload <= 1'b0;
      out_shift <= '0;
      out_skip <= 1'b0;
      out_high <= '0;
      out_end_word <= '0;
      out_ctx <= '0;
      out_half <= 1'b0;
      head_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      close_done <= 1'b0;
    end else begin
      close_done <= 1'b1;

      if (fire_start) begin
        out_active <= 1'b1;
        out_beat <= 9'd1;
        out_last <= head_total_end[11:3];
        out_last_keep <= 8'hFF >> (3'd7 - head_total_end[2:0]);
        out_rtp <= head_rtp;
        out_payload <= head_payload;
        out_shift <= head_rtp ? head_comp_len[2:0] : {!head_comp_len[2], head_comp_len[1:0]};
        out_skip <= !head_rtp && !head_comp_len[2];
        out_high <= {6'd0, head_comp_len[5:3]} + {8'd0, head_rtp || head_comp_len[2]};
        out_end_word <= head_end_word;
        out_ctx <= head_ctx;
      end else if (fire_beat) begin
        out_beat <= out_beat + 9'd1;
        if (!header_beat) begin
          out_high <= out_high + 9'd1;
          out_skip <= 1'b0;
        end
        if (last_beat) begin
          out_active <= 1'b0;
        end
      end

      if (release_mask == 2'b01 || release_mask == 2'b10) begin
        out_half <= !out_half;
      end

      if (push) begin
        write_pointer <= write_pointer + SLOT_BITS'(1);
      end
      if (pop) begin
        head_pointer <= head_pointer + SLOT_BITS'(1);
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  // OUTPUT REGISTERS
  // A skid register takes the beat made while the receiver stalls, so that
  // m_axis_tready only steers these registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tkeep <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= '0;
      skid_valid <= 1'b0;
      skid_data <= '0;
      skid_keep <= '0;
      skid_last <= 1'b0;
      skid_user <= '0;
    end else if (!m_axis_tvalid || m_axis_tready) begin
      if (skid_valid) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata <= skid_data;
        m_axis_tkeep <= skid_keep;
        m_axis_tlast <= skid_last;
        m_axis_tuser <= skid_user;
        skid_valid <= 1'b0;
      end else begin
        m_axis_tvalid <= fire;
        if (fire) begin
          m_axis_tdata <= gen_data;
          m_axis_tkeep <= gen_keep;
          m_axis_tlast <= gen_last;
          m_axis_tuser <= gen_user;
        end
      end
    end else if (fire) begin
      skid_valid <= 1'b1;
      skid_data <= gen_data;
      skid_keep <= gen_keep;
      skid_last <= gen_last;
      skid_user <= gen_user;
    end
  end

  // OPEN PACKET ON THE OUTPUT
  // Kept through a core reset and cleared only by the power-on reset. The run
  // reset asserts at a core_clk edge, so this flag and the receiver see the
  // output registers fall at the same edge.
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      out_open <= 1'b0;
      open_ctx <= '0;
    end else if (m_axis_tvalid && m_axis_tready) begin
      out_open <= !m_axis_tlast;
      open_ctx <= m_axis_tuser[CTX_BITS-1:0];
    end
  end

  // STATUS
  assign idle = count == 4'd0 && !out_active && !fetch_active && !m_axis_tvalid && !skid_valid && !fire_close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= '0;
      events[EV_OUT_PACKET] <= fire_beat && last_beat;
    end
  end

endmodule
