// Outstanding-miss table with waiting lists, replays and victim conversion.
module aswan_miss_table
  import aswan_pkg::*;
#(
  parameter int MISS_ENTRIES = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // MATCH
  input  logic [CTX_BITS-1:0]  match_ctx,         // registered lookup ID
  output logic                 match_any,
  output logic [5:0]           match_entry,
  output logic                 full,
  output logic                 empty,

  // JOIN AND ALLOCATE
  input  logic                 join_valid,
  input  logic [5:0]           join_entry,
  input  logic [DESC_BITS-1:0] join_desc,
  input  logic                 alloc_valid,
  input  logic [CTX_BITS-1:0]  alloc_ctx,
  input  logic                 alloc_way,
  input  logic                 alloc_has_victim,
  input  logic [TAG_BITS-1:0]  alloc_victim_tag,
  input  logic [DESC_BITS-1:0] alloc_desc,

  // REPLAYS
  output logic                 replay_valid,
  output lookup_t              replay_lookup,
  output logic                 replay_way,
  output logic                 replay_lost,
  input  logic                 replay_take,
  output logic                 replay_busy,

  output logic                 link,
  output logic [DESC_BITS-1:0] link_index,
  output logic [DESC_BITS-1:0] link_successor,

  output logic                 desc_read,
  input  logic                 desc_read_grant,
  output logic [DESC_BITS-1:0] desc_read_index,
  input  logic                 desc_read_valid,
  input  desc_t                desc_read_data,

  output logic                 pb_read,
  input  logic                 pb_read_grant,
  output logic [CELL_BITS-1:0] pb_read_cell,
  input  logic                 pb_read_valid,
  input  logic [63:0]          pb_read_lane,

  // VICTIMS
  input  logic                 victim_ask,        // victim engine idle
  output logic                 victim_valid,
  output logic [5:0]           victim_entry,
  output logic                 victim_way,
  output logic                 victim_has,
  output logic [CTX_BITS-1:0]  victim_id,
  input  logic                 victim_done,
  input  logic [5:0]           victim_done_entry,
  input  logic                 victim_written,

  // FILLS
  input  logic                 fill_ask,          // fill request register free
  output logic                 fill_valid,
  output logic [5:0]           fill_entry,
  output logic [CTX_BITS-1:0]  fill_ctx,
  input  logic [5:0]           beat_entry,
  output logic [SET_BITS-1:0]  beat_set,
  output logic                 beat_way,
  output logic [TAG_BITS-1:0]  beat_tag,
  input  logic                 fill_done,
  input  logic [5:0]           fill_done_entry,
  input  logic                 fill_done_error,

  // WRITE RESPONSES
  input  logic                 b_done,
  input  logic [5:0]           b_id,

  // RETIRE
  output logic                 retire_valid,
  output logic [SET_BITS-1:0]  retire_set,
  output logic                 retire_way,
  input  logic                 retire_go
);

  localparam int ENTRY_BITS = $clog2(MISS_ENTRIES);

  localparam logic [2:0] S_FREE = 3'd0;
  localparam logic [2:0] S_VICTIM = 3'd1;
  localparam logic [2:0] S_FILL_WAIT = 3'd2;
  localparam logic [2:0] S_FILLING = 3'd3;
  localparam logic [2:0] S_REPLAY = 3'd4;

  // ENTRIES
  logic [2:0]           state [MISS_ENTRIES];
  logic [CTX_BITS-1:0]  ctx [MISS_ENTRIES];
  logic                 way [MISS_ENTRIES];
  logic                 has_victim [MISS_ENTRIES];
  logic [TAG_BITS-1:0]  victim_tag [MISS_ENTRIES];
  logic [DESC_BITS-1:0] head [MISS_ENTRIES];
  logic [DESC_BITS-1:0] tail [MISS_ENTRIES];
  logic                 listed [MISS_ENTRIES];      // waiting list not empty
  logic                 wb_open [MISS_ENTRIES];     // write-back with this AXI ID awaits its B
  logic                 lost [MISS_ENTRIES];        // next job gets the line of a failed fill

  // ENCODERS
  // Indexes are built from one-hot vectors by OR masks, so no constant mux
  // tree sits in front of an index register.
  function automatic logic [MISS_ENTRIES-1:0] lowest(input logic [MISS_ENTRIES-1:0] vector);
    logic below;
    below = 1'b0;
    for (int index = 0; index < MISS_ENTRIES; index++) begin
      lowest[index] = vector[index] && !below;
      below = below || vector[index];
    end
  endfunction

  function automatic logic [5:0] encode(input logic [MISS_ENTRIES-1:0] onehot);
    encode = '0;
    for (int index = 0; index < MISS_ENTRIES; index++) begin
      for (int position = 0; position < 6; position++) begin
        if (((index >> position) & 1) == 1) begin
          encode[position] = encode[position] || onehot[index];
        end
      end
    end
  endfunction

  // MATCH
  // One registered ID is compared with every entry, as its own ID or as its
  // victim's. A converted entry swaps the two, so its match set stays the same.
  logic [MISS_ENTRIES-1:0] hit_vector;

  always_comb begin
    for (int index = 0; index < MISS_ENTRIES; index++) begin
      hit_vector[index] = state[index] != S_FREE
                          && ctx[index][SET_BITS-1:0] == match_ctx[SET_BITS-1:0]
                          && (ctx[index][CTX_BITS-1:SET_BITS] == match_ctx[CTX_BITS-1:SET_BITS]
                              || (has_victim[index] && victim_tag[index] == match_ctx[CTX_BITS-1:SET_BITS]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_any <= 1'b0;
      match_entry <= '0;
    end else begin
      match_any <= |hit_vector;
      match_entry <= encode(hit_vector);
    end
  end

  // STATE VECTORS
  logic [MISS_ENTRIES-1:0] is_free;
  logic [MISS_ENTRIES-1:0] ready_replay;
  logic [MISS_ENTRIES-1:0] ready_victim;
  logic [MISS_ENTRIES-1:0] ready_fill;
  logic [MISS_ENTRIES-1:0] ready_retire;

  always_comb begin
    for (int index = 0; index < MISS_ENTRIES; index++) begin
      is_free[index] = state[index] == S_FREE;
      ready_replay[index] = state[index] == S_REPLAY && listed[index];
      ready_victim[index] = state[index] == S_VICTIM && !wb_open[index];
      ready_fill[index] = state[index] == S_FILL_WAIT;
      ready_retire[index] = state[index] == S_REPLAY && !listed[index] && !wb_open[index];
    end
  end

  // FREE ENTRY
  // The lowest free entry is registered. Only a decision allocates, and
  // decisions are four cycles apart, so the register is never stale.
  logic [MISS_ENTRIES-1:0] free_onehot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 1'b0;
      empty <= 1'b1;
      free_onehot_q <= '0;
    end else begin
      full <= !(|is_free) || alloc_valid;
      empty <= &is_free && !alloc_valid;
      free_onehot_q <= lowest(is_free);
    end
  end

  // SHARED ENTRY PORT
  // The replay engine, the victim engine and the fill request take turns on
  // one read of an entry, in that order. Each takes the lowest-numbered entry
  // that is ready for it. The choice is registered and the entry is read in
  // the next cycle, where its user takes it.
  localparam logic [2:0] R_IDLE = 3'd0;
  localparam logic [2:0] R_DESC = 3'd1;
  localparam logic [2:0] R_DESC_WAIT = 3'd2;
  localparam logic [2:0] R_CELL = 3'd3;
  localparam logic [2:0] R_CELL_WAIT = 3'd4;
  localparam logic [2:0] R_READY = 3'd5;
  localparam logic [2:0] R_RETIRE = 3'd6;
  localparam logic [2:0] R_PICK = 3'd7;

  logic [2:0]              replay_state;
  logic                    port_replay;
  logic                    port_victim;
  logic                    port_fill;
  logic [MISS_ENTRIES-1:0] port_select;
  logic [5:0]              port_index;
  logic [CTX_BITS-1:0]     port_ctx;
  logic                    port_way;
  logic                    port_has;
  logic [TAG_BITS-1:0]     port_victim_tag;
  logic [DESC_BITS-1:0]    port_head;
  logic                    port_lost;
  logic                    port_victim_q;
  logic                    port_fill_q;
  logic                    port_retire_q;
  logic [5:0]              port_index_q;

  assign port_replay = replay_state == R_IDLE && (|ready_replay || |ready_retire);
  assign port_victim = !port_replay && victim_ask && !port_victim_q && |ready_victim;
  assign port_fill = !port_replay && !port_victim && fill_ask && !port_fill_q && |ready_fill;

  always_comb begin
    if (port_replay) begin
      port_select = |ready_replay ? lowest(ready_replay) : lowest(ready_retire);
    end else if (port_victim) begin
      port_select = lowest(ready_victim);
    end else begin
      port_select = lowest(ready_fill);
    end
  end

  logic [ENTRY_BITS-1:0] port_address;

  assign port_index = encode(port_select);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_victim_q <= 1'b0;
      port_fill_q <= 1'b0;
      port_retire_q <= 1'b0;
      port_index_q <= '0;
    end else begin
      port_victim_q <= port_victim;
      port_fill_q <= port_fill;
      port_retire_q <= port_replay && !(|ready_replay);
      port_index_q <= port_index;
    end
  end

  assign port_address = port_index_q[ENTRY_BITS-1:0];
  assign port_ctx = ctx[port_address];
  assign port_way = way[port_address];
  assign port_has = has_victim[port_address];
  assign port_victim_tag = victim_tag[port_address];
  assign port_head = head[port_address];
  assign port_lost = lost[port_address];

  assign victim_valid = port_victim_q;
  assign victim_entry = port_index_q;
  assign victim_way = port_way;
  assign victim_has = port_has;
  assign victim_id = {port_victim_tag, port_ctx[SET_BITS-1:0]};
  assign fill_valid = port_fill_q;
  assign fill_entry = port_index_q;
  assign fill_ctx = port_ctx;

  // FILL BEAT PORT
  logic [ENTRY_BITS-1:0] beat_address;
  logic [CTX_BITS-1:0]   beat_ctx;

  assign beat_address = beat_entry[ENTRY_BITS-1:0];
  assign beat_ctx = ctx[beat_address];
  assign beat_set = beat_ctx[SET_BITS-1:0];
  assign beat_way = way[beat_address];
  assign beat_tag = beat_ctx[CTX_BITS-1:SET_BITS];

  // REPLAY ENGINE
  // The head descriptor and the first eight header bytes are read back to
  // rebuild the lookup, and the descriptor word also gives the head's
  // successor for the pop. A head of the victim's ID turns the entry into that
  // ID's own miss on the same way and keeps the list, so a set whose both
  // ways wait on each other's victims cannot hang. An entry with an empty
  // list is retired here once the cache sees no job left on its way.
  logic [5:0]              r_entry;
  logic [MISS_ENTRIES-1:0] r_select;
  logic [DESC_BITS-1:0]    r_desc;
  logic [CTX_BITS-1:0]     r_ctx;
  logic                    r_way;
  logic                    r_lost;
  desc_t                   r_record;
  logic [63:0]             r_header;
  logic                    r_listed;
  logic [DESC_BITS-1:0]    r_tail;
  logic [DESC_BITS-1:0]    r_next;
  logic                    convert;
  logic                    pop;
  logic                    retire;

  // TAIL PORT
  // Joins and pops share one read of the list tail. A join happens only with
  // a lookup in its decision cycle, when the replay engine cannot pop. A join
  // to a list that is not empty links the new descriptor to the old tail in
  // the descriptor macro.
  logic [MISS_ENTRIES-1:0] join_select;
  logic [ENTRY_BITS-1:0]   tail_address;
  logic [DESC_BITS-1:0]    tail_read;
  logic                    listed_read;

  assign tail_address = join_valid ? join_entry[ENTRY_BITS-1:0] : r_entry[ENTRY_BITS-1:0];
  assign tail_read = tail[tail_address];
  assign listed_read = listed[tail_address];
  assign r_tail = tail_read;
  assign r_listed = listed[r_entry[ENTRY_BITS-1:0]];

  always_comb begin
    for (int index = 0; index < MISS_ENTRIES; index++) begin
      r_select[index] = r_entry == 6'(index);
      join_select[index] = join_entry == 6'(index);
    end
  end

  assign convert = replay_state == R_DESC_WAIT && desc_read_valid && desc_read_data.ctx != r_ctx;
  assign pop = replay_state == R_READY && replay_take;
  assign retire = retire_go;

  // LINKS
  // A link is written to the descriptor macro ahead of any replay read, and
  // no join can follow the head's read before its pop. Arrivals start only
  // while replay_busy is low, and a join comes two edges after its start, so
  // it lands by the cycle in R_PICK, before the engine asks for the read.
  assign link = join_valid && listed_read;
  assign link_index = tail_read;
  assign link_successor = join_desc;
  assign r_next = r_record.successor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_state <= R_IDLE;
      r_entry <= '0;
      r_desc <= '0;
      r_ctx <= '0;
      r_way <= 1'b0;
      r_lost <= 1'b0;
    end else begin
      case (replay_state)
        R_IDLE: begin
          if (port_replay) begin
            replay_state <= R_PICK;
          end
        end
        R_PICK: begin
          replay_state <= port_retire_q ? R_RETIRE : R_DESC;
          r_entry <= port_index_q;
          r_desc <= port_head;
          r_ctx <= port_ctx;
          r_way <= port_way;
          r_lost <= port_lost;
        end
        R_DESC: begin
          if (desc_read_grant) begin
            replay_state <= R_DESC_WAIT;
          end
        end
        R_DESC_WAIT: begin
          if (desc_read_valid) begin
            replay_state <= convert ? R_IDLE : R_CELL;
          end
        end
        R_CELL: begin
          if (pb_read_grant) begin
            replay_state <= R_CELL_WAIT;
          end
        end
        R_CELL_WAIT: begin
          if (pb_read_valid) begin
            replay_state <= R_READY;
          end
        end
        R_READY: begin
          if (replay_take) begin
            replay_state <= R_IDLE;
          end
        end
        R_RETIRE: begin
          // a join or another entry's replay takes precedence
          if (retire || r_listed || |ready_replay) begin
            replay_state <= R_IDLE;
          end
        end
        default: begin
          replay_state <= R_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (replay_state == R_DESC_WAIT && desc_read_valid) begin
      r_record <= desc_read_data;
    end
    if (replay_state == R_CELL_WAIT && pb_read_valid) begin
      r_header <= pb_read_lane;
    end
  end

  // The index stays on the port up to the pop, because the packet buffer holds
  // the cell read while that packet's first cell is unwritten.
  assign desc_read = replay_state == R_DESC;
  assign desc_read_index = r_desc;
  assign pb_read = replay_state == R_CELL;
  assign pb_read_cell = r_record.first_cell;

  assign replay_valid = replay_state == R_READY;
  assign replay_way = r_way;
  assign replay_lost = r_lost;
  assign replay_lookup.hdr = r_header;
  assign replay_lookup.ptype = r_record.ptype;
  assign replay_lookup.length = r_record.length;
  assign replay_lookup.first_cell = r_record.first_cell;
  assign replay_lookup.ctx = r_record.ctx;
  assign replay_lookup.desc = r_desc;

  // Arrivals wait for replays, but not for a retirement.
  assign replay_busy = (replay_state != R_IDLE && replay_state != R_RETIRE) || |ready_replay;

  assign retire_valid = replay_state == R_RETIRE && !r_listed && !(|ready_replay);
  assign retire_set = r_ctx[SET_BITS-1:0];
  assign retire_way = r_way;

  logic unused_record;

  assign unused_record = ^{r_record.reserved, beat_entry >> ENTRY_BITS};

  // ENTRY UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < MISS_ENTRIES; index++) begin
        state[index] <= S_FREE;
        ctx[index] <= '0;
        way[index] <= 1'b0;
        has_victim[index] <= 1'b0;
        victim_tag[index] <= '0;
        head[index] <= '0;
        tail[index] <= '0;
        listed[index] <= 1'b0;
        wb_open[index] <= 1'b0;
        lost[index] <= 1'b0;
      end
    end else begin
      for (int index = 0; index < MISS_ENTRIES; index++) begin
        // allocate
        if (alloc_valid && free_onehot_q[index]) begin
          state[index] <= S_VICTIM;
          ctx[index] <= alloc_ctx;
          way[index] <= alloc_way;
          has_victim[index] <= alloc_has_victim;
          victim_tag[index] <= alloc_victim_tag;
          head[index] <= alloc_desc;
          tail[index] <= alloc_desc;
          listed[index] <= 1'b1;
          lost[index] <= 1'b0;
        end

        // join
        if (join_valid && join_select[index]) begin
          tail[index] <= join_desc;
          listed[index] <= 1'b1;
          if (!listed[index]) begin
            head[index] <= join_desc;
          end
        end

        // pop
        if (pop && r_select[index]) begin
          lost[index] <= 1'b0;
          if (r_desc == r_tail) begin
            listed[index] <= 1'b0;
          end else begin
            head[index] <= r_next;
          end
        end

        // convert: the two IDs share the set, so only the tags swap
        if (convert && r_select[index]) begin
          state[index] <= S_VICTIM;
          ctx[index][CTX_BITS-1:SET_BITS] <= victim_tag[index];
          has_victim[index] <= 1'b1;
          victim_tag[index] <= ctx[index][CTX_BITS-1:SET_BITS];
          lost[index] <= 1'b0;
        end

        // victim handled
        if (victim_done && victim_done_entry == 6'(index)) begin
          state[index] <= S_FILL_WAIT;
          if (victim_written) begin
            wb_open[index] <= 1'b1;
          end
        end

        // write response
        if (b_done && b_id == 6'(index)) begin
          wb_open[index] <= 1'b0;
        end

        // fill
        if (port_fill && port_select[index]) begin
          state[index] <= S_FILLING;
        end
        if (fill_done && fill_done_entry == 6'(index)) begin
          state[index] <= S_REPLAY;
          lost[index] <= fill_done_error;
        end

        // retire
        if (retire && r_select[index]) begin
          state[index] <= S_FREE;
          has_victim[index] <= 1'b0;
        end
      end
    end
  end

endmodule
