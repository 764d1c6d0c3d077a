// IR and IR-DYN header check: cell reads, CRC-8 and the replacement context line.
module aswan_ir_parser
  import aswan_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cfg_omode,
  input  logic                 start,
  input  logic [15:0]          type_profile,    // first two header octets of the job
  input  logic [CELL_BITS-1:0] first_cell,
  input  logic [LEN_BITS-1:0]  length,
  input  context_t             line,            // final once the decode pipeline is empty
  input  logic                 pipe_free,
  input  logic                 issue,
  output logic                 pb_read,
  input  logic                 pb_read_grant,
  output logic [CELL_BITS-1:0] pb_read_cell,
  input  logic                 pb_read_valid,
  input  logic [255:0]         pb_read_data,
  output logic                 busy,
  output logic                 ready,           // result held until issue
  output logic                 pass,
  output logic                 drop,
  output logic                 changed,
  output context_t             line_out,        // replacement line when passed, else the job's line
  output logic [5:0]           header_length,
  output logic [15:0]          udp_checksum
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    CHECK,
    RESOLVE,
    HOLD
  } state_t;

  state_t       state;
  logic         second_cell;
  logic         need_second;
  logic [1:0]   received;
  logic [2:0]   chunk;
  logic [7:0]   crc;
  logic [303:0] octets;       // header octets 0 to 37

  // CONTROL
  logic all_received;

  assign all_received = (received == (need_second ? 2'd2 : 2'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      second_cell <= 1'b0;
      need_second <= 1'b0;
      chunk <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= READ;
            second_cell <= 1'b0;
            need_second <= (type_profile == 16'h01FD);
          end
        end
        READ: begin
          if (pb_read_grant) begin
            second_cell <= 1'b1;
            if (second_cell || !need_second) begin
              state <= WAIT;
            end
          end
        end
        WAIT: begin
          if (all_received) begin
            state <= CHECK;
            chunk <= 3'd0;
          end
        end
        CHECK: begin
          chunk <= chunk + 3'd1;
          if (chunk == 3'd4) begin
            state <= RESOLVE;
          end
        end
        RESOLVE: begin
          if (pipe_free) begin
            state <= HOLD;
          end
        end
        default: begin
          if (issue) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign busy = (state != IDLE);
  assign ready = (state == HOLD);
  assign pb_read = (state == READ);
  assign pb_read_cell = first_cell + CELL_BITS'(second_cell);

  // CELL DATA
  // The second cell is read only for an RTP IR with the dynamic chain, the one
  // header longer than a cell.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received <= 2'd0;
    end else if (start) begin
      received <= 2'd0;
    end else if (pb_read_valid) begin
      received <= received + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pb_read_valid) begin
      if (received == 2'd0) begin
        octets[255:0] <= pb_read_data;
      end else begin
        octets[303:256] <= pb_read_data[47:0];
      end
    end
  end

  // HEADER FORMAT
  logic [7:0] type_octet;
  logic [7:0] profile;
  logic [7:0] crc_field;
  logic       dynamic_only;     // IR-DYN
  logic       dynamic;          // dynamic chain present
  logic       rtp;
  logic       profile_ok;

  assign type_octet = octets[7:0];
  assign profile = octets[15:8];
  assign crc_field = octets[23:16];
  assign dynamic_only = (type_octet == 8'hF8);
  assign dynamic = dynamic_only || (type_octet == 8'hFD);
  assign rtp = (profile == 8'h01);
  assign profile_ok = rtp || (profile == 8'h02);

  always_comb begin
    case ({dynamic_only, dynamic, rtp})
      3'b011:  header_length = 6'd38;
      3'b010:  header_length = 6'd27;
      3'b001:  header_length = 6'd21;
      3'b000:  header_length = 6'd17;
      3'b111:  header_length = 6'd20;
      default: header_length = 6'd13;
    endcase
  end

  // CRC-8
  // Octets from the header length on are taken as zero, so the register
  // always runs over 40 octets. The received CRC is moved forward over the
  // same zero octets for the compare.
  logic [63:0] chunk_data;
  logic [63:0] chunk_masked;
  logic [7:0]  crc_next;

  always_comb begin
    case (chunk)
      3'd0:    chunk_data = octets[63:0];
      3'd1:    chunk_data = octets[127:64];
      3'd2:    chunk_data = octets[191:128];
      3'd3:    chunk_data = octets[255:192];
      default: chunk_data = {16'h0000, octets[303:256]};
    endcase
  end

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      chunk_masked[8*index +: 8] = chunk_data[8*index +: 8];
      if ({chunk, 3'(index)} >= header_length) begin
        chunk_masked[8*index +: 8] = 8'h00;
      end
    end
    if (chunk == 3'd0) begin
      chunk_masked[23:16] = 8'h00;
    end
  end

  aswan_crc_parallel #(
    .WIDTH     (8),
    .POLY      (8'hE0),
    .DATA_BITS (64)
  ) u_crc_step (
    .crc_in  (crc),
    .data    (chunk_masked),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk) begin
    if (state == WAIT) begin
      crc <= 8'hFF;
    end else if (state == CHECK) begin
      crc <= crc_next;
    end
  end

  localparam int PAD_COUNT = 6;
  localparam logic [8*PAD_COUNT-1:0] PAD_OCTETS = {8'd27, 8'd20, 8'd23, 8'd19, 8'd13, 8'd2};   // entry 0 in the low byte

  logic [PAD_COUNT-1:0][7:0] padded_field;
  logic [7:0]                crc_expected;

  for (genvar index = 0; index < PAD_COUNT; index++) begin : g_pad
    aswan_crc_zero #(
      .WIDTH     (8),
      .POLY      (8'hE0),
      .ZERO_BITS (8 * PAD_OCTETS[8*index +: 8])
    ) u_pad (
      .crc_in  (crc_field),
      .crc_out (padded_field[index])
    );
  end

  always_comb begin
    case ({dynamic_only, dynamic, rtp})
      3'b011:  crc_expected = padded_field[0];
      3'b010:  crc_expected = padded_field[1];
      3'b001:  crc_expected = padded_field[2];
      3'b000:  crc_expected = padded_field[3];
      3'b111:  crc_expected = padded_field[4];
      default: crc_expected = padded_field[5];
    endcase
  end

  // CHAINS
  // The dynamic chain starts at octet 3 of an IR-DYN, after the static chain
  // (octet 21 or 17) of an IR.
  logic [20:3][7:0] octet;     // static chain of an IR
  logic [16:0][7:0] chain;
  logic [15:0]      chain_checksum;
  logic             static_bad;
  logic             dynamic_bad;

  assign octet = octets[167:24];

  always_comb begin
    if (dynamic_only) begin
      chain = octets[159:24];
    end else if (rtp) begin
      chain = octets[303:168];
    end else begin
      chain = octets[271:136];
    end
  end

  assign chain_checksum = {chain[6], chain[7]};
  assign static_bad = !dynamic_only && ((octet[3][7:4] != 4'd4) || (octet[4] != 8'd17));
  assign dynamic_bad = dynamic && (!chain[4][5] || (chain[5] != 8'h00) || (rtp && ((chain[8] != 8'h80 && chain[8] != 8'hA0) || chain[16] != 8'h00)));
  assign udp_checksum = dynamic ? chain_checksum : 16'h0000;

  // REPLACEMENT LINE
  logic     line_nc;
  context_t line_new;

  assign line_nc = (line.state != ST_SC) && (line.state != ST_FC);

  always_comb begin
    line_new = line;
    if (dynamic) begin
      line_new.state = ST_FC;
    end else if (line_nc) begin
      line_new.state = ST_SC;
    end
    if (!dynamic_only) begin
      line_new.rtp = rtp;
      line_new.ip_src = {octet[5], octet[6], octet[7], octet[8]};
      line_new.ip_dst = {octet[9], octet[10], octet[11], octet[12]};
      line_new.udp_src = {octet[13], octet[14]};
      line_new.udp_dst = {octet[15], octet[16]};
      line_new.rtp_ssrc = rtp ? {octet[17], octet[18], octet[19], octet[20]} : 32'd0;
      if (!rtp) begin
        line_new.rtp_pad = 1'b0;
        line_new.rtp_ext = 1'b0;
        line_new.rtp_marker = 1'b0;
        line_new.rtp_pt = 7'd0;
        line_new.ts = 32'd0;
      end
    end
    if (dynamic && !dynamic_only) begin
      line_new.omode = cfg_omode;
    end
    if (dynamic) begin
      line_new.ip_tos = chain[0];
      line_new.ip_ttl = chain[1];
      line_new.ip_id = {chain[2], chain[3]};
      line_new.ip_df = chain[4][7];
      line_new.ip_rnd = chain[4][6];
      line_new.ip_nbo = chain[4][5];
      line_new.udp_csum_on = (chain_checksum != 16'h0000);
      line_new.rtp_pad = rtp && chain[8][5];
      line_new.rtp_ext = 1'b0;
      line_new.rtp_marker = rtp && chain[9][7];
      line_new.rtp_pt = rtp ? chain[9][6:0] : 7'd0;
      line_new.sn = rtp ? {chain[10], chain[11]} : {chain[8], chain[9]};
      line_new.ts = rtp ? {chain[12], chain[13], chain[14], chain[15]} : 32'd0;
    end
  end

  // RESULT
  logic crc_ok;
  logic early_drop;
  logic late_drop;

  assign crc_ok = (crc == crc_expected);
  assign early_drop = !profile_ok || (dynamic_only && line_nc) || (length < LEN_BITS'(header_length));
  assign late_drop = crc_ok && (static_bad || dynamic_bad || (dynamic_only && rtp != line.rtp));

  always_ff @(posedge clk) begin
    if (state == RESOLVE) begin
      drop <= early_drop || late_drop;
      pass <= !early_drop && !late_drop && crc_ok;
      changed <= (line_new != line);
    end
  end

  assign line_out = pass ? line_new : line;

endmodule
