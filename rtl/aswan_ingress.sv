// Input stream parser: classifies packets and stores them in packet-buffer cells.
module aswan_ingress
  import aswan_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 por_n,

  input  logic [63:0]          s_axis_tdata,
  input  logic [7:0]           s_axis_tkeep,
  input  logic                 s_axis_tlast,
  input  logic [24:0]          s_axis_tuser,
  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,

  input  logic                 cfg_close,
  input  logic                 cache_ready,

  output logic                 lookup_valid,
  input  logic                 lookup_ready,
  output lookup_t              lookup,

  input  logic                 desc_free_valid,
  input  logic [DESC_BITS-1:0] desc_free_index,
  output logic                 desc_alloc,
  output logic                 desc_write,
  output logic [DESC_BITS-1:0] desc_write_index,
  output desc_t                desc_write_data,
  output logic                 desc_done,
  output logic [DESC_BITS-1:0] desc_done_index,
  output logic                 desc_done_length_error,

  input  logic                 cell_used,
  output logic                 cell_alloc,
  output logic [CELL_BITS-1:0] cell_alloc_index,

  output logic                 pb_write,
  output logic [CELL_BITS-1:0] pb_write_cell,
  output logic [3:0]           pb_write_lanes,
  output logic [255:0]         pb_write_data,

  output logic                 rx_active,
  output logic [DESC_BITS-1:0] rx_desc,
  output logic [6:0]           rx_cells,

  output logic                 idle,
  output logic [EV_COUNT-1:0]  events
);

  localparam logic [6:0] MAX_CELLS = 7'd64;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic [24:0] user;
    logic        first;
  } beat_t;

  function automatic logic [3:0] cell_lanes(logic [6:0] index, logic [6:0] cells, logic [1:0] last_lane);
    logic [3:0] lanes;
    if (index + 7'd1 < cells) begin
      lanes = 4'b1111;
    end else begin
      case (last_lane)
        2'd0: lanes = 4'b0001;
        2'd1: lanes = 4'b0011;
        2'd2: lanes = 4'b0111;
        default: lanes = 4'b1111;
      endcase
    end
    return lanes;
  endfunction

  // Lane of the last declared byte within its cell.
  function automatic logic [1:0] last_lane(logic [4:0] length_low);
    return length_low[2:0] == 3'd0 ? length_low[4:3] - 2'd1 : length_low[4:3];
  endfunction

  // PACKET FRAMING
  // in_open follows the source's framing and only the power-on reset clears it.
  // The run reset asserts at a core_clk edge, so in_open and the source see
  // s_axis_tready fall at the same edge. in_synced is cleared by every reset,
  // so after a core reset in mid-packet the rest of that packet is taken and
  // dropped until its tlast.
  logic accept;
  logic keep_beat;
  logic in_open;
  logic in_synced;
  logic in_open_next;

  assign accept = s_axis_tvalid && s_axis_tready;
  assign keep_beat = accept && (!in_open || in_synced);
  assign in_open_next = accept ? !s_axis_tlast : in_open;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      in_open <= 1'b0;
    end else begin
      in_open <= in_open_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_synced <= 1'b0;
    end else if (accept) begin
      in_synced <= keep_beat && !s_axis_tlast;
    end
  end

  // INPUT BUFFER
  // Two entries, so that tready can come from a flop.
  beat_t incoming;
  beat_t head;
  beat_t skid;
  logic  head_valid;
  logic  skid_valid;
  logic  pop;
  logic  head_load;
  logic  skid_valid_next;

  assign incoming.data = s_axis_tdata;
  assign incoming.keep = s_axis_tkeep;
  assign incoming.last = s_axis_tlast;
  assign incoming.user = s_axis_tuser;
  assign incoming.first = !in_open;

  assign head_load = !head_valid || pop;
  assign skid_valid_next = head_load ? skid_valid && keep_beat : skid_valid || keep_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= skid_valid || keep_beat;
      end
      skid_valid <= skid_valid_next;
      s_axis_tready <= cache_ready && !skid_valid_next && !(cfg_close && !in_open_next);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      skid <= '0;
    end else begin
      if (head_load) begin
        head <= skid_valid ? skid : incoming;
      end
      if (keep_beat && (skid_valid || !head_load)) begin
        skid <= incoming;
      end
    end
  end

  // CLASSIFY
  logic [63:0]          head_data;
  logic [7:0]           first_byte;
  logic [2:0]           head_type;
  logic                 head_uo;
  logic                 head_ir;
  logic                 head_bad;
  logic [LEN_BITS-1:0]  head_length;
  logic [CTX_BITS-1:0]  head_ctx;
  logic [6:0]           head_cells;

  for (genvar lane = 0; lane < 8; lane++) begin : g_keep
    assign head_data[8*lane +: 8] = head.data[8*lane +: 8] & {8{head.keep[lane]}};
  end

  assign first_byte = head_data[7:0];

  always_comb begin
    if (!first_byte[7]) begin
      head_type = PT_UO0;
    end else if (!first_byte[6]) begin
      head_type = PT_UO1;
    end else if (!first_byte[5]) begin
      head_type = PT_UOR2;
    end else if (first_byte == 8'hFC || first_byte == 8'hFD) begin
      head_type = PT_IR;
    end else if (first_byte == 8'hF8) begin
      head_type = PT_IRDYN;
    end else begin
      head_type = PT_BAD;
    end
  end

  assign head_uo = !first_byte[7] || !first_byte[6] || !first_byte[5];
  assign head_ir = head_type == PT_IR || head_type == PT_IRDYN;
  assign head_bad = head_type == PT_BAD;
  assign head_length = head.user[24:14];
  assign head_ctx = head.user[13:0];
  assign head_cells = {1'b0, head_length[10:5]} + {6'd0, head_length[4:0] != 5'd0};

  // CELL RESERVATION
  // Cells are taken ahead in ring order, 64 of them, enough for the longest packet,
  // and a first beat waits until all 64 are held. A packet that has started then
  // never waits for a cell, which the release relies on when it follows the packet.
  logic [CELL_BITS-1:0] alloc_pointer;
  logic [CELL_BITS-1:0] next_first;
  logic [6:0]           reserved;
  logic                 reserve_full;

  assign cell_alloc_index = alloc_pointer;
  assign cell_alloc = !cell_used && !reserve_full;

  // PACKET STATE
  logic [2:0]           cur_type;
  logic [CTX_BITS-1:0]  cur_ctx;
  logic [LEN_BITS-1:0]  cur_length;
  logic [CELL_BITS-1:0] cur_first;
  logic [DESC_BITS-1:0] cur_desc;
  logic [6:0]           cur_cells;
  logic [63:0]          cur_header;
  logic                 cur_error;
  logic                 rx_ended;
  logic                 lookup_pending;
  logic [LEN_BITS-1:0]  remaining;
  logic [1:0]           lane;
  logic [6:0]           cell_count;       // cells handed to the write register
  logic [6:0]           cells_left;       // declared cells not yet handed over
  logic                 desc_write_pending;
  logic                 finish;
  logic                 start_ok;
  logic                 pad;

  assign finish = rx_active && rx_ended && cells_left == 7'd0;
  assign pad = rx_active && rx_ended && cells_left != 7'd0;
  assign start_ok = (!rx_active || finish) && !lookup_pending;

  // LOOKUP
  // UO packets are looked up from the first beat itself. IR and IR-DYN wait until
  // their first two cells are written, because the decoder reads them from the buffer.
  logic [6:0] ir_cells;
  logic       ir_offer;
  logic       uo_offer;
  logic       take_first;
  logic       store_first;
  logic       take_more;

  assign ir_cells = cur_cells < 7'd2 ? cur_cells : 7'd2;
  assign ir_offer = lookup_pending && rx_cells >= ir_cells;
  assign uo_offer = head_valid && head.first && head_uo && start_ok && desc_free_valid && reserve_full;
  assign lookup_valid = ir_offer || uo_offer;

  always_comb begin
    if (lookup_pending) begin
      lookup.hdr = cur_header;
      lookup.ptype = cur_type;
      lookup.length = cur_length;
      lookup.first_cell = cur_first;
      lookup.ctx = cur_ctx;
      lookup.desc = cur_desc;
    end else begin
      lookup.hdr = head_data;
      lookup.ptype = head_type;
      lookup.length = head_length;
      lookup.first_cell = next_first;
      lookup.ctx = head_ctx;
      lookup.desc = desc_free_index;
    end
  end

  // BEAT TAKEN
  // Bad types are taken without a descriptor or cells and dropped here.
  always_comb begin
    take_first = 1'b0;
    if (head_valid && head.first) begin
      if (head_bad) begin
        take_first = 1'b1;
      end else if (head_uo) begin
        take_first = uo_offer && lookup_ready;
      end else begin
        take_first = start_ok && desc_free_valid && reserve_full;
      end
    end
  end

  assign store_first = take_first && !head_bad;
  assign take_more = head_valid && !head.first;
  assign pop = take_first || take_more;

  // LENGTH AND CELL TRACKING
  logic                 store_beat;
  logic                 write_beat;
  logic [LEN_BITS-1:0]  beat_remaining;
  logic [1:0]           beat_lane;
  logic [6:0]           beat_cell;
  logic [CELL_BITS-1:0] beat_first;
  logic [6:0]           beat_cells;
  logic [6:0]           beat_cells_left;
  logic [1:0]           beat_last_lane;
  logic [1:0]           cur_last_lane;
  logic                 in_range;
  logic                 final_beat;
  logic                 cell_end;
  logic [3:0]           beat_bytes;
  logic [7:0]           beat_keep;
  logic                 length_error;

  assign store_beat = store_first || (take_more && rx_active && !rx_ended);
  assign beat_remaining = take_first ? head_length : remaining;
  assign beat_lane = take_first ? 2'd0 : lane;
  assign beat_cell = take_first ? 7'd0 : cell_count;
  assign beat_first = take_first ? next_first : cur_first;
  assign beat_cells = take_first ? head_cells : cur_cells;
  assign beat_cells_left = take_first ? head_cells : cells_left;
  assign cur_last_lane = last_lane(cur_length[4:0]);
  assign beat_last_lane = take_first ? last_lane(head_length[4:0]) : cur_last_lane;

  assign in_range = beat_remaining != '0;
  assign final_beat = beat_remaining <= LEN_BITS'(8);
  assign cell_end = beat_lane == 2'd3 || final_beat || head.last;
  assign write_beat = store_beat && in_range;

  assign beat_keep = head.keep;

  always_comb begin
    beat_bytes = '0;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      beat_bytes = beat_bytes + {3'd0, beat_keep[byte_index]};
    end
  end

  assign length_error = !in_range || LEN_BITS'(beat_bytes) != beat_remaining;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      lane <= '0;
      cell_count <= '0;
      cells_left <= '0;
      rx_active <= 1'b0;
      rx_ended <= 1'b0;
      rx_cells <= '0;
      cur_error <= 1'b0;
      lookup_pending <= 1'b0;
      desc_write_pending <= 1'b0;
      alloc_pointer <= '0;
      next_first <= '0;
      reserved <= '0;
      reserve_full <= 1'b0;
      pb_write <= 1'b0;
      pb_write_cell <= '0;
      pb_write_lanes <= '0;
    end else begin
      if (pop) begin
        if (!in_range || final_beat) begin
          remaining <= '0;
        end else begin
          remaining <= beat_remaining - LEN_BITS'(8);
        end
      end

      if (store_first) begin
        rx_active <= 1'b1;
      end else if (finish) begin
        rx_active <= 1'b0;
      end

      if (store_beat) begin
        rx_ended <= head.last;
      end
      if (store_beat && head.last) begin
        cur_error <= length_error;
      end

      if (store_first) begin
        rx_cells <= '0;
      end else if (pb_write) begin
        rx_cells <= rx_cells + 7'd1;
      end

      if (store_first && head_ir) begin
        lookup_pending <= 1'b1;
      end else if (ir_offer && lookup_ready) begin
        lookup_pending <= 1'b0;
      end

      desc_write_pending <= store_first;

      // write register
      if (write_beat && cell_end) begin
        pb_write <= 1'b1;
        pb_write_cell <= beat_first + CELL_BITS'(beat_cell);
        pb_write_lanes <= cell_lanes(beat_cell, beat_cells, beat_last_lane);
      end else if (pad) begin
        pb_write <= 1'b1;
        pb_write_cell <= cur_first + CELL_BITS'(cell_count);
        pb_write_lanes <= cell_lanes(cell_count, cur_cells, cur_last_lane);
      end else begin
        pb_write <= 1'b0;
      end

      if (store_beat) begin
        if (write_beat && cell_end) begin
          cell_count <= beat_cell + 7'd1;
          cells_left <= beat_cells_left - 7'd1;
          lane <= 2'd0;
        end else if (write_beat) begin
          cell_count <= beat_cell;
          cells_left <= beat_cells_left;
          lane <= beat_lane + 2'd1;
        end else begin
          cell_count <= beat_cell;
          cells_left <= beat_cells_left;
          lane <= beat_lane;
        end
      end else if (pad) begin
        cell_count <= cell_count + 7'd1;
        cells_left <= cells_left - 7'd1;
      end

      // reservation
      if (cell_alloc) begin
        alloc_pointer <= alloc_pointer + CELL_BITS'(1);
      end
      if (store_first) begin
        next_first <= next_first + CELL_BITS'(head_cells);
        reserved <= reserved + {6'd0, cell_alloc} - head_cells;
      end else begin
        reserved <= reserved + {6'd0, cell_alloc};
      end
      if (store_first && head_cells != 7'd0) begin
        reserve_full <= 1'b0;
      end else if (cell_alloc && reserved == MAX_CELLS - 7'd1) begin
        reserve_full <= 1'b1;
      end
    end
  end

  // PACKET FIELDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_type <= '0;
      cur_ctx <= '0;
      cur_length <= '0;
      cur_first <= '0;
      cur_desc <= '0;
      cur_cells <= '0;
      cur_header <= '0;
    end else if (store_first) begin
      cur_type <= head_type;
      cur_ctx <= head_ctx;
      cur_length <= head_length;
      cur_first <= next_first;
      cur_desc <= desc_free_index;
      cur_cells <= head_cells;
      cur_header <= head_data;
    end
  end

  // CELL COLLECTOR
  // A cell is written whole in the cycle after its last beat, with unreceived lanes
  // at zero, so a packet cut short by an early tlast is padded with zeros.
  logic [3:0][63:0] collect;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (write_beat && beat_lane == 2'(index)) begin
        collect[index] <= head_data;
      end else if ((write_beat && beat_lane == 2'd0) || pad) begin
        collect[index] <= '0;
      end
    end
  end

  assign pb_write_data = collect;

  // DESCRIPTOR
  assign desc_alloc = store_first;
  assign desc_write = desc_write_pending;
  assign desc_write_index = cur_desc;
  assign desc_write_data.reserved = '0;
  assign desc_write_data.successor = '0;
  assign desc_write_data.ptype = cur_type;
  assign desc_write_data.ctx = cur_ctx;
  assign desc_write_data.length = cur_length;
  assign desc_write_data.first_cell = cur_first;
  assign desc_done = finish;
  assign desc_done_index = cur_desc;
  assign desc_done_length_error = cur_error;

  assign rx_desc = cur_desc;

  // STATUS
  assign idle = !head_valid && !in_open && !rx_active && !lookup_pending && !desc_write_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= '0;
      events[EV_IN_PACKET] <= take_first;
      events[EV_IN_BAD_TYPE] <= take_first && head_bad;
      events[EV_IN_LENGTH_ERROR] <= pop && head.last && length_error;
    end
  end

endmodule
