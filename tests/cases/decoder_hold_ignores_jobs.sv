// Decoder whose hold lets lookups start while jobs wait in its job queue.
module aswan_decoder
  import aswan_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cfg_omode,
  input  logic                 job_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  job_t                 job,              // replay is not used
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 hold,
  input  logic [1:0]           lookups_open,     // started and possible lookups not yet jobs
  output logic                 pb_read,
  input  logic                 pb_read_grant,
  output logic [CELL_BITS-1:0] pb_read_cell,
  input  logic                 pb_read_valid,
  input  logic [255:0]         pb_read_data,
  output logic                 update_valid,
  output update_t              update,
  output logic                 release_push,
  output release_t             release_entry,
  input  logic [3:0]           release_space,
  output logic                 feedback_push,
  output feedback_t            feedback_record,
  output logic                 idle,
  output logic [EV_COUNT-1:0]  events
);

  typedef enum logic [1:0] {
    KIND_CHECK,     // UO packet, CRC-3 or CRC-7 decides
    KIND_PASS,      // IR passed its CRC-8
    KIND_FAIL,      // IR failed its CRC-8
    KIND_DROP
  } kind_t;

  // One job at a time runs through the three decode cycles, so the registers
  // loaded at issue stay valid until its update, and the update line doubles
  // as the job's line register.
  logic                 s1_valid;
  logic                 s2_valid;
  context_t             line_q;
  logic                 write_q;
  logic [CTX_BITS-1:0]  ctx_q;
  logic [DESC_BITS-1:0] desc_q;
  logic [SET_BITS-1:0]  set_q;
  logic                 way_q;
  logic [LEN_BITS-1:0]  length_q;
  logic [CELL_BITS-1:0] first_cell_q;
  logic [5:0]           comp_len_q;
  logic                 drop_q;

  // JOB INPUT
  context_t job_line;
  logic     job_ir;

  assign job_line = job.line_lost ? '0 : job.line;

  assign job_ir = (job.req.ptype == PT_IR) || (job.req.ptype == PT_IRDYN);

  // WAITING JOBS
  logic                queue_push;
  logic                queue_pop;
  logic                queue_empty;
  logic [1:0]          queue_count;
  logic                queue_patching;
  context_t            head_line;
  lookup_t             head_req;
  logic [SET_BITS-1:0] head_set;
  logic                head_way;
  logic                head_ir;

  aswan_job_queue u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (queue_push),
    .push_line     (job_line),
    .push_req      (job.req),
    .push_set      (job.set),
    .push_way      (job.way),
    .pop           (queue_pop),
    .patch         (update_valid && write_q),
    .patch_ctx     (ctx_q),
    .patch_line    (update.line),
    .patch_pending (queue_patching),
    .empty         (queue_empty),
    .count         (queue_count),
    .head_line     (head_line),
    .head_req      (head_req),
    .head_set      (head_set),
    .head_way      (head_way)
  );

  assign head_ir = (head_req.ptype == PT_IR) || (head_req.ptype == PT_IRDYN);

  // IR HEADERS
  logic        pipe_free;
  logic        ir_start;
  logic        ir_issue;
  logic        ir_busy;
  logic        ir_ready;
  logic        ir_pass;
  logic        ir_drop;
  logic        ir_changed;
  context_t    ir_line;
  logic [5:0]  ir_header_length;
  logic [15:0] ir_udp_checksum;

  assign pipe_free = !s1_valid && !s2_valid && !update_valid && !queue_patching;
  assign ir_start = !queue_empty && head_ir && !ir_busy;

  aswan_ir_parser u_ir_parser (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_omode     (cfg_omode),
    .start         (ir_start),
    .type_profile  (head_req.hdr[15:0]),
    .first_cell    (head_req.first_cell),
    .length        (head_req.length),
    .line          (head_line),
    .pipe_free     (pipe_free),
    .issue         (ir_issue),
    .pb_read       (pb_read),
    .pb_read_grant (pb_read_grant),
    .pb_read_cell  (pb_read_cell),
    .pb_read_valid (pb_read_valid),
    .pb_read_data  (pb_read_data),
    .busy          (ir_busy),
    .ready         (ir_ready),
    .pass          (ir_pass),
    .drop          (ir_drop),
    .changed       (ir_changed),
    .line_out      (ir_line),
    .header_length (ir_header_length),
    .udp_checksum  (ir_udp_checksum)
  );

  // ISSUE
  // A UO job goes straight into the decode cycles when nothing waits and the
  // pipeline is empty. Every other job waits in the queue, so jobs leave in
  // arrival order, and the head leaves only a cycle after the last update,
  // once that update has reached the queued lines.
  logic issue_direct;
  logic issue_head;
  logic issue;

  assign issue_direct = job_valid && queue_empty && pipe_free && !job_ir;
  assign issue_head = !queue_empty && pipe_free && (!head_ir || ir_ready);
  assign issue = issue_direct || issue_head;
  assign ir_issue = issue_head && head_ir;
  assign queue_push = job_valid && !issue_direct;
  assign queue_pop = issue_head;

  context_t            in_line;
  lookup_t             in_req;
  logic [SET_BITS-1:0] in_set;
  logic                in_way;
  logic                in_ir;

  assign in_line = queue_empty ? job_line : (head_ir ? ir_line : head_line);
  assign in_req = queue_empty ? job.req : head_req;
  assign in_set = queue_empty ? job.set : head_set;
  assign in_way = queue_empty ? job.way : head_way;
  assign in_ir = !queue_empty && head_ir;

  // FIELDS
  logic [5:0]  sn_bits;
  logic [2:0]  sn_width;
  logic [5:0]  ts_bits;
  logic [2:0]  ts_width;
  logic [5:0]  ipid_bits;
  logic [2:0]  ipid_width;
  logic        uo_marker;
  logic        uo_crc7;
  logic [6:0]  uo_crc_field;
  logic [15:0] uo_ipid_field;
  logic [15:0] uo_udp_checksum;
  logic [2:0]  uo_header_length;
  logic        uo_outside;

  aswan_uo_parser u_uo_parser (
    .hdr           (in_req.hdr[55:0]),
    .rtp           (in_line.rtp),
    .rnd           (in_line.ip_rnd),
    .udp_csum_on   (in_line.udp_csum_on),
    .sn_bits       (sn_bits),
    .sn_width      (sn_width),
    .ts_bits       (ts_bits),
    .ts_width      (ts_width),
    .ipid_bits     (ipid_bits),
    .ipid_width    (ipid_width),
    .marker        (uo_marker),
    .crc7          (uo_crc7),
    .crc_field     (uo_crc_field),
    .ipid_field    (uo_ipid_field),
    .udp_checksum  (uo_udp_checksum),
    .header_length (uo_header_length),
    .outside       (uo_outside)
  );

  // W-LSB OFFSETS
  // TS and the IP-ID offset are their interval base plus the offset. The
  // bases are the context TS - p and the IP-ID offset (context IP-ID -
  // context SN), so the decoded IP-ID is the decoded SN plus the decoded
  // offset. The SN step is the received bits minus the context SN, modulo
  // 2^k, except for the one value that wraps to the other end of the
  // interval: with p = -1 (profile 0x0002) a step of 0 is 2^k, and with
  // p = 1 (profile 0x0001, 4 and 6 SN bits) a step of 2^k - 1 is -1. This
  // keeps the profile out of the adders on the SN and IP-ID paths.
  logic [5:0] sn_mask;
  logic [5:0] ts_shift;
  logic [5:0] ts_base;
  logic [5:0] ipid_base;
  logic [5:0] sn_offset;
  logic [5:0] ts_offset;
  logic [5:0] ipid_offset;
  logic       sn_wraps;
  logic [7:0] sn_wrapped;   // step of the wrapping value

  assign sn_mask = ~(6'h3F << sn_width);
  assign ts_shift = (ts_width == 3'd6) ? 6'd15 : ((ts_width == 3'd5) ? 6'd7 : 6'd0);
  assign ts_base = in_line.ts[5:0] - ts_shift;
  assign ipid_base = in_line.ip_id[5:0] - in_line.sn[5:0];

  aswan_wlsb u_wlsb_sn (
    .bits   (sn_bits),
    .width  (sn_width),
    .base   (in_line.sn[5:0]),
    .offset (sn_offset)
  );

  aswan_wlsb u_wlsb_ts (
    .bits   (ts_bits),
    .width  (ts_width),
    .base   (ts_base),
    .offset (ts_offset)
  );

  aswan_wlsb u_wlsb_ipid (
    .bits   (ipid_bits),
    .width  (ipid_width),
    .base   (ipid_base),
    .offset (ipid_offset)
  );

  assign sn_wraps = (sn_offset == (in_line.rtp ? sn_mask : 6'd0));
  assign sn_wrapped = in_line.rtp ? 8'hFF : (8'd1 << sn_width);

  // The SN and IP-ID steps are signed, -1 to 95.
  logic [7:0]  sn_step;
  logic [6:0]  ts_step;
  logic [7:0]  ipid_step;
  logic        ip_direct;
  logic [15:0] ip_operand;

  assign sn_step = in_ir ? 8'd0 : (sn_wraps ? sn_wrapped : {2'b00, sn_offset});
  assign ts_step = in_ir ? 7'd0 : {1'b0, ts_offset} - {1'b0, ts_shift};
  assign ipid_step = sn_wraps ? (sn_wrapped + {2'b00, ipid_offset}) : ({2'b00, sn_offset} + {2'b00, ipid_offset});
  assign ip_direct = in_ir || in_line.ip_rnd;

  always_comb begin
    ip_operand = {{8{ipid_step[7]}}, ipid_step};
    if (in_line.ip_rnd) begin
      ip_operand = uo_ipid_field;
    end
    if (in_ir) begin
      ip_operand = in_line.ip_id;
    end
  end

  // LENGTHS
  logic [5:0]  comp_len;
  logic [5:0]  length_offset;
  logic [11:0] total_length;
  logic        too_short;

  assign comp_len = in_ir ? ir_header_length : {3'd0, uo_header_length};
  assign length_offset = (in_line.rtp ? 6'd40 : 6'd28) - comp_len;
  assign total_length = {1'b0, in_req.length} + {6'd0, length_offset};
  assign too_short = (in_req.length < {5'd0, comp_len});

  // CLASS AND OUTCOMES
  logic       in_nc;
  logic       in_sc;
  logic       in_fc;
  logic       mode_o;
  logic       bad_type;
  logic       uo_drop;
  kind_t      kind;
  logic       write_if_ok;
  logic       write_if_bad;
  logic [1:0] state_if_ok;
  logic [1:0] state_if_bad;
  logic       ack;
  logic       nack_valid;
  logic       nack_static;

  assign in_sc = (in_line.state == ST_SC);
  assign in_fc = (in_line.state == ST_FC);
  assign in_nc = !in_sc && !in_fc;
  assign mode_o = in_line.omode;
  assign bad_type = !((in_req.ptype == PT_UO0) || (in_req.ptype == PT_UO1) || (in_req.ptype == PT_UOR2));

  assign uo_drop = bad_type
                   || in_nc
                   || (in_sc && (in_req.ptype != PT_UOR2))
                   || uo_outside
                   || too_short;

  always_comb begin
    if (in_ir) begin
      if (ir_drop) begin
        kind = KIND_DROP;
      end else if (ir_pass) begin
        kind = KIND_PASS;
      end else begin
        kind = KIND_FAIL;
      end
    end else if (uo_drop) begin
      kind = KIND_DROP;
    end else begin
      kind = KIND_CHECK;
    end
  end

  assign write_if_ok = in_ir ? ir_changed : 1'b1;
  assign write_if_bad = (kind == KIND_CHECK) && in_fc;
  assign state_if_ok = in_ir ? in_line.state : ST_FC;
  assign state_if_bad = (kind == KIND_CHECK) ? ST_SC : in_line.state;
  assign ack = mode_o && (in_ir || ((in_req.ptype == PT_UOR2) && in_sc));
  assign nack_static = (kind != KIND_CHECK);
  // A bad type makes no record.
  assign nack_valid = mode_o && ((kind == KIND_DROP) ? (!in_fc && (in_ir || !bad_type)) : ((kind == KIND_FAIL) || in_fc));

  // EXPECTED CRC
  // A profile 0x0002 header is 28 octets. Its received CRC is moved forward
  // over 56 zero bits, the RTP dynamic octets that end the 40-octet frame, so
  // that its dynamic octets line up with those of profile 0x0001. The CRC-3
  // taken from the CRC-7 below then differs in bit 0, because the all-ones
  // start leaves a term that depends on the frame length.
  logic [6:0] crc7_moved;
  logic [2:0] crc3_moved;
  logic [6:0] crc_expected;

  aswan_crc_zero #(
    .WIDTH     (7),
    .POLY      (7'h79),
    .ZERO_BITS (56)
  ) u_crc7_move (
    .crc_in  (uo_crc_field),
    .crc_out (crc7_moved)
  );

  aswan_crc_zero #(
    .WIDTH     (3),
    .POLY      (3'h6),
    .ZERO_BITS (56)
  ) u_crc3_move (
    .crc_in  (uo_crc_field[2:0]),
    .crc_out (crc3_moved)
  );

  always_comb begin
    if (uo_crc7) begin
      crc_expected = in_line.rtp ? uo_crc_field : crc7_moved;
    end else begin
      crc_expected = {4'd0, in_line.rtp ? uo_crc_field[2:0] : (crc3_moved ^ 3'b001)};
    end
  end

  // ISSUE REGISTERS
  logic        s1_ir;
  kind_t       kind_q;
  logic        write_if_ok_q;
  logic        write_if_bad_q;
  logic [1:0]  state_if_ok_q;
  logic [1:0]  state_if_bad_q;
  logic        ack_q;
  logic        nack_valid_q;
  logic        nack_static_q;
  logic        crc7_q;
  logic [6:0]  crc_expected_q;
  logic [7:0]  sn_step_q;
  logic [6:0]  ts_step_q;
  logic        ip_direct_q;
  logic [15:0] ip_operand_q;
  logic        marker_q;
  logic [15:0] udp_checksum_q;
  logic [11:0] total_length_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_ir <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
      s1_ir <= issue && in_ir;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      kind_q <= kind;
      write_if_ok_q <= write_if_ok;
      write_if_bad_q <= write_if_bad;
      state_if_ok_q <= state_if_ok;
      state_if_bad_q <= state_if_bad;
      ack_q <= ack;
      nack_valid_q <= nack_valid;
      nack_static_q <= nack_static;
      crc7_q <= uo_crc7;
      crc_expected_q <= crc_expected;
      sn_step_q <= sn_step;
      ts_step_q <= ts_step;
      ip_direct_q <= ip_direct;
      ip_operand_q <= ip_operand;
      marker_q <= in_ir ? in_line.rtp_marker : uo_marker;
      udp_checksum_q <= in_ir ? ir_udp_checksum : (in_line.udp_csum_on ? uo_udp_checksum : 16'h0000);
      total_length_q <= total_length;
      comp_len_q <= comp_len;
      ctx_q <= in_req.ctx;
      desc_q <= in_req.desc;
      set_q <= in_set;
      way_q <= in_way;
      length_q <= in_req.length;
      first_cell_q <= in_req.first_cell;
    end
  end

  // DECODED VALUES
  logic [15:0] ip_addend;
  logic [16:0] ip_sum;
  logic [19:0] word_sum;
  logic [15:0] sn_new_q;
  logic [31:0] ts_new_q;
  logic [15:0] ip_new_q;
  logic [11:0] udp_length_q;
  logic [19:0] word_sum_q;
  logic        word_carry_q;

  assign ip_addend = ip_direct_q ? 16'h0000 : line_q.ip_id;
  assign ip_sum = {1'b0, ip_addend} + {1'b0, ip_operand_q};

  // IPv4 words as integers. The IP-ID wraps modulo 2^16 but the checksum adds
  // modulo 2^16 - 1, so a carry out of the IP-ID sum is taken back out. The -1
  // rides in the constant and the inverted carry enters the fold a cycle
  // later, which keeps the carry chain out of this sum.
  assign word_sum = 20'h04510
                  + {4'd0, line_q.ip_ttl, line_q.ip_tos}
                  + {5'd0, line_q.ip_df, 2'b00, total_length_q}
                  + {4'd0, line_q.ip_src[31:16]}
                  + {4'd0, line_q.ip_src[15:0]}
                  + {4'd0, line_q.ip_dst[31:16]}
                  + {4'd0, line_q.ip_dst[15:0]}
                  + {4'd0, ip_addend}
                  + {4'd0, ip_operand_q};

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      sn_new_q <= line_q.sn + {{8{sn_step_q[7]}}, sn_step_q};
      ts_new_q <= line_q.ts + {{25{ts_step_q[6]}}, ts_step_q};
      ip_new_q <= ip_sum[15:0];
      udp_length_q <= total_length_q - 12'd20;
      word_sum_q <= word_sum;
      word_carry_q <= !ip_sum[16];
    end
  end

  // HEADER AND CHECKSUM
  logic [15:0]  checksum;
  logic [15:0]  checksum_q;
  logic [319:0] header;

  aswan_ip_checksum u_ip_checksum (
    .sum      (word_sum_q),
    .carry_in (word_carry_q),
    .checksum (checksum)
  );

  aswan_header_build u_header_build (
    .rtp          (line_q.rtp),
    .tos          (line_q.ip_tos),
    .total_length ({4'd0, total_length_q}),
    .ip_id        (ip_new_q),
    .df           (line_q.ip_df),
    .ttl          (line_q.ip_ttl),
    .checksum     (checksum_q),
    .ip_src       (line_q.ip_src),
    .ip_dst       (line_q.ip_dst),
    .udp_src      (line_q.udp_src),
    .udp_dst      (line_q.udp_dst),
    .udp_length   ({4'd0, udp_length_q}),
    .udp_checksum (udp_checksum_q),
    .pad          (line_q.rtp_pad),
    .marker       (marker_q),
    .pt           (line_q.rtp_pt),
    .sn           (sn_new_q),
    .ts           (ts_new_q),
    .ssrc         (line_q.rtp_ssrc),
    .header       (header)
  );

  // HEADER CRC
  // The CRC runs over the CRC-STATIC octets of the rebuilt header and then
  // its CRC-DYNAMIC octets (RFC 3095, section 5.9.2). It is linear, so it is
  // split by when each part is ready: the octets loaded at issue during the
  // second cycle, the decoded octets and the checksum in the third. The RTP
  // octets are zero for profile 0x0002, whose IPv4 and UDP static octets
  // lack the 40 bits of RTP static octets behind them. Their part is formed
  // for profile 0x0002 and moved forward over those 40 bits for profile
  // 0x0001. The CRC-3 polynomial divides the CRC-7 one, so the CRC-3 of the
  // frame is a fixed linear function of its CRC-7.
  logic [143:0] crc_static;     // IPv4 0-1, 6-9, 12-19, UDP 0-3
  logic [175:0] crc_rest;       // RTP 0, 8-11, then IPv4 2-5, 10-11, UDP 4-7, RTP 1-7

  assign crc_static = {header[191:160], header[159:96], header[79:48], header[15:0]};
  assign crc_rest = {header[287:232], header[223:192], header[95:80], header[47:16], header[319:288], header[231:224]};

  // decoded octets of crc_rest: IP-ID 7-8, UDP length 11-12, SN and TS 16-21
  localparam logic [175:0] OCTETS_DECODED = {48'hFFFF_FFFF_FFFF, 24'd0, 16'hFFFF, 16'd0, 16'hFFFF, 56'd0};
  localparam logic [175:0] OCTETS_CHECKSUM = {88'd0, 16'hFFFF, 72'd0};
  localparam logic [175:0] OCTETS_AT_ISSUE = ~(OCTETS_DECODED | OCTETS_CHECKSUM);

  logic [6:0] crc7_static;
  logic [6:0] crc7_static_moved;
  logic [6:0] crc7_issue;
  logic [6:0] crc7_issue_q;
  logic [6:0] crc7_decoded;
  logic [6:0] crc7_checksum;
  logic [6:0] crc7;
  logic [2:0] crc3;
  logic       crc_match;
  logic       ok;

  aswan_crc_parallel #(
    .WIDTH     (7),
    .POLY      (7'h79),
    .DATA_BITS (144),
    .ZERO_BITS (136)
  ) u_crc7_static (
    .crc_in  (7'h7F),
    .data    (crc_static),
    .crc_out (crc7_static)
  );

  aswan_crc_zero #(
    .WIDTH     (7),
    .POLY      (7'h79),
    .ZERO_BITS (40)
  ) u_crc7_static_move (
    .crc_in  (crc7_static),
    .crc_out (crc7_static_moved)
  );

  aswan_crc_parallel #(
    .WIDTH     (7),
    .POLY      (7'h79),
    .DATA_BITS (176),
    .USED_BITS (OCTETS_AT_ISSUE)
  ) u_crc7_issue (
    .crc_in  (7'h00),
    .data    (crc_rest),
    .crc_out (crc7_issue)
  );

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      crc7_issue_q <= (line_q.rtp ? crc7_static_moved : crc7_static) ^ crc7_issue;
    end
  end

  aswan_crc_parallel #(
    .WIDTH     (7),
    .POLY      (7'h79),
    .DATA_BITS (176),
    .USED_BITS (OCTETS_DECODED)
  ) u_crc7_decoded (
    .crc_in  (7'h00),
    .data    (crc_rest),
    .crc_out (crc7_decoded)
  );

  aswan_crc_parallel #(
    .WIDTH     (7),
    .POLY      (7'h79),
    .DATA_BITS (16),
    .ZERO_BITS (88)
  ) u_crc7_checksum (
    .crc_in  (7'h00),
    .data    ({checksum[7:0], checksum[15:8]}),
    .crc_out (crc7_checksum)
  );

  assign crc7 = crc7_issue_q ^ crc7_decoded ^ crc7_checksum;
  assign crc3[0] = ^(crc7 & 7'h39);
  assign crc3[1] = ^(crc7 & 7'h72) ^ 1'b1;
  assign crc3[2] = ^(crc7 & 7'h5C) ^ 1'b1;
  assign crc_match = crc7_q ? (crc7 == crc_expected_q) : (crc3 == crc_expected_q[2:0]);
  assign ok = (kind_q == KIND_PASS) || ((kind_q == KIND_CHECK) && crc_match);

  // UPDATE, RELEASE AND FEEDBACK
  // line_q is loaded at issue and only its changing fields are written here.
  logic                feedback_ack_q;
  logic                feedback_static_q;
  logic [11:0]         feedback_sn_q;
  logic [EV_COUNT-1:0] events_q;

  always_ff @(posedge clk) begin
    if (issue) begin
      line_q <= in_line;
    end else if (s2_valid) begin
      if (ok) begin
        line_q.sn <= sn_new_q;
        line_q.ip_id <= ip_new_q;
        line_q.state <= state_if_ok_q;
        if (line_q.rtp) begin
          line_q.ts <= ts_new_q;
          line_q.rtp_marker <= marker_q;
        end
      end else begin
        line_q.state <= state_if_bad_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      write_q <= ok ? write_if_ok_q : write_if_bad_q;
      drop_q <= !ok;
      checksum_q <= checksum;
      feedback_ack_q <= ok;
      feedback_static_q <= nack_static_q;
      feedback_sn_q <= ok ? sn_new_q[11:0] : line_q.sn[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      release_push <= 1'b0;
      feedback_push <= 1'b0;
      events_q <= '0;
    end else begin
      update_valid <= s2_valid;
      release_push <= s2_valid;
      feedback_push <= s2_valid && (ok ? ack_q : nack_valid_q);
      events_q <= '0;
      events_q[EV_DECODED] <= s2_valid && ok;
      events_q[EV_CRC_FAIL] <= s2_valid && !ok && (kind_q != KIND_DROP);
      events_q[EV_DROPPED] <= s2_valid && !ok && (kind_q == KIND_DROP);
    end
  end

  assign events = events_q;

  always_comb begin
    update.line = line_q;
    update.write = write_q;
    update.set = set_q;
    update.way = way_q;
    update.ctx = ctx_q;
    update.desc = desc_q;
  end

  assign release_entry.header = header;
  assign release_entry.rtp = line_q.rtp;
  assign release_entry.drop = drop_q;
  assign release_entry.comp_len = comp_len_q;
  assign release_entry.length = length_q;
  assign release_entry.first_cell = first_cell_q;
  assign release_entry.ctx = ctx_q;
  assign release_entry.desc = desc_q;

  always_comb begin
    feedback_record.acktype = FB_ACK;
    if (!feedback_ack_q) begin
      feedback_record.acktype = feedback_static_q ? FB_STATIC_NACK : FB_NACK;
    end
    feedback_record.mode = 2'd2;
    feedback_record.sn = feedback_sn_q;
    feedback_record.reserved = 2'b00;
    feedback_record.ctx = ctx_q;
  end

  // HOLD AND IDLE
  // Every job inside, the push not yet counted by the release and every
  // lookup that the cache still has open need an entry.
  logic [3:0] entries_needed;
  logic [1:0] queue_count_next;
  logic       hold_next;

  assign entries_needed = {2'd0, queue_count} + 4'(s1_valid) + 4'(s2_valid) + 4'(release_push) + 4'(job_valid)
                        + 4'(lookups_open);
  assign queue_count_next = queue_count + 2'(queue_push) - 2'(queue_pop);
  assign hold_next = (release_space < entries_needed)
                   || (issue && in_ir)
                   || s1_ir;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b1;
      idle <= 1'b0;
    end else begin
      hold <= hold_next;
      idle <= !job_valid && queue_empty && !s1_valid && !s2_valid && !update_valid && !release_push && !feedback_push;
    end
  end

endmodule
