// March C- memory BIST controller driving one collar per SRAM macro.
module aswan_mbist #(
  parameter int MACROS = 11
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    start,
  output logic                    busy,
  output logic                    done,
  output logic [MACROS-1:0]       fail,
  output logic [MACROS-1:0][8:0]  fail_addr,

  // MACRO BIST PORTS
  output logic [MACROS-1:0]       bist_en,
  output logic [MACROS-1:0]       bist_men,
  output logic [MACROS-1:0]       bist_wen,
  output logic [MACROS-1:0]       bist_ren,
  output logic [MACROS-1:0][8:0]  bist_addr,
  output logic [MACROS-1:0][63:0] bist_din,
  output logic [MACROS-1:0][63:0] bist_bm,
  input  logic [MACROS-1:0][63:0] mem_dout
);

  // MACRO SHAPES
  // Index 4 is the tag macro, 9 the descriptors and 10 the feedback queue;
  // the others are 512x64.
  function automatic int macro_addr_bits(input int index);
    if (index == 4 || index == 9 || index == 10) begin
      return 8;
    end
    return 9;
  endfunction

  function automatic int macro_data_bits(input int index);
    if (index == 4) begin
      return 16;
    end
    if (index == 9) begin
      return 48;
    end
    if (index == 10) begin
      return 32;
    end
    return 64;
  endfunction

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    FINISH
  } state_t;

  state_t state;

  // CLOCK GATE
  logic gclk;
  logic clock_enable;

  assign clock_enable = start | (state != IDLE);

  aswan_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // MARCH C- SEQUENCE
  // Elements 0 to 5: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0.
  // The whole sequence runs once with a solid and once with a checkerboard
  // background.
  logic       background;
  logic [2:0] element;
  logic       second_op;
  logic [8:0] addr;
  logic       single_op;
  logic       descending;
  logic       op_write;
  logic       op_value;
  logic       address_done;
  logic       element_done;
  logic       last_op;
  logic       next_descending;

  assign single_op = (element == 3'd0) | (element == 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign op_write = (element == 3'd0) | second_op;
  assign op_value = second_op ? ((element == 3'd1) | (element == 3'd3)) : ((element == 3'd2) | (element == 3'd4));
  assign address_done = single_op | second_op;
  assign element_done = address_done & (descending ? (addr == 9'd0) : (addr == 9'd511));
  assign last_op = element_done & (element == 3'd5) & background;
  assign next_descending = (element == 3'd2) | (element == 3'd3);

  // CONTROLLER
  // bist_en rises one cycle before the first operation and falls one cycle
  // after the last, so the enables are low on both sides of every change.
  logic       cmd_en;
  logic       cmd_valid;
  logic       cmd_write;
  logic [8:0] cmd_addr;
  logic       cmd_value;
  logic       cmd_background;
  logic [2:0] drain_count;
  logic       clear;

  assign clear = start & (state == IDLE);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      background <= 1'b0;
      element <= '0;
      second_op <= 1'b0;
      addr <= '0;
      drain_count <= '0;
      cmd_en <= 1'b0;
      cmd_valid <= 1'b0;
      cmd_write <= 1'b0;
      cmd_addr <= '0;
      cmd_value <= 1'b0;
      cmd_background <= 1'b0;
    end else begin
      cmd_valid <= 1'b0;
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= RUN;
            busy <= 1'b1;
            cmd_en <= 1'b1;
            background <= 1'b0;
            element <= '0;
            second_op <= 1'b0;
            addr <= '0;
          end
        end
        RUN: begin
          cmd_valid <= 1'b1;
          cmd_write <= op_write;
          cmd_addr <= addr;
          cmd_value <= op_value;
          cmd_background <= background;
          if (last_op) begin
            state <= DRAIN;
            drain_count <= '0;
          end else if (element_done) begin
            second_op <= 1'b0;
            addr <= next_descending ? 9'd511 : 9'd0;
            if (element == 3'd5) begin
              element <= '0;
              background <= 1'b1;
            end else begin
              element <= element + 3'd1;
            end
          end else if (address_done) begin
            second_op <= 1'b0;
            addr <= descending ? (addr - 9'd1) : (addr + 9'd1);
          end else begin
            second_op <= 1'b1;
          end
        end
        DRAIN: begin
          // Wait for the last compare in the collars before reporting. done
          // comes a cycle before busy falls, so that STATUS sets the done bit
          // at the edge where it clears the busy bit.
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'd1) begin
            cmd_en <= 1'b0;
          end
          if (drain_count == 3'd3) begin
            done <= 1'b1;
          end
          if (drain_count == 3'd4) begin
            state <= FINISH;
            busy <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // COLLARS
  for (genvar index = 0; index < MACROS; index++) begin : g_collar
    aswan_mbist_collar #(
      .ADDR_BITS (macro_addr_bits(index)),
      .DATA_BITS (macro_data_bits(index))
    ) u_collar (
      .clk            (gclk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .clear          (clear),
      .cmd_en         (cmd_en),
      .cmd_valid      (cmd_valid),
      .cmd_write      (cmd_write),
      .cmd_addr       (cmd_addr),
      .cmd_value      (cmd_value),
      .cmd_background (cmd_background),
      .bist_en        (bist_en[index]),
      .bist_men       (bist_men[index]),
      .bist_wen       (bist_wen[index]),
      .bist_ren       (bist_ren[index]),
      .bist_addr      (bist_addr[index]),
      .bist_din       (bist_din[index]),
      .bist_bm        (bist_bm[index]),
      .mem_dout       (mem_dout[index]),
      .fail           (fail[index]),
      .fail_addr      (fail_addr[index])
    );
  end

endmodule
