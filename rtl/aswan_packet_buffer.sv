// Pending-packet buffer: cell arbiter, used-cell map and read data register.
module aswan_packet_buffer
  import aswan_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      write,
  input  logic [CELL_BITS-1:0]      write_cell,
  input  logic [3:0]                write_lanes,
  input  logic [255:0]              write_data,

  input  logic [2:0]                read,
  output logic [2:0]                read_grant,
  input  logic [2:0][CELL_BITS-1:0] read_cell,
  output logic [2:0]                read_valid,
  output logic [255:0]              read_data,

  input  logic                      rx_active,
  input  logic [DESC_BITS-1:0]      rx_desc,
  input  logic [6:0]                rx_cells,
  input  logic [DESC_BITS-1:0]      replay_desc,    // packet of the port 0 read

  input  logic                      alloc,
  input  logic [CELL_BITS-1:0]      alloc_index,
  output logic                      alloc_used,
  input  logic                      free,
  input  logic [CELL_BITS-1:0]      free_index,

  output logic [3:0]                mem_men,
  output logic [3:0]                mem_wen,
  output logic [3:0]                mem_ren,
  output logic [3:0][8:0]           mem_addr,
  output logic [3:0][63:0]          mem_din,
  output logic [3:0][63:0]          mem_bm,
  input  logic [3:0][63:0]          mem_dout
);

  localparam int CELLS = 1 << CELL_BITS;

  // REPLAY HOLD
  // A UO packet can join a waiting list from its first beat, so its replay can
  // ask for the first cell before the ingress has written it. Port 0 is held
  // while its packet is being received with no cell landed. The flag is
  // registered to keep the compare off the macro address. That costs a cycle at
  // most, because replay_desc is set at least two cycles before the request and
  // rx_cells of a live packet only grows.
  logic replay_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_wait <= 1'b0;
    end else begin
      replay_wait <= rx_active && rx_desc == replay_desc && rx_cells == 7'd0;
    end
  end

  // ARBITER
  // Ingress writes are never held, so a read is granted only in a cycle without one.
  logic                 read_any;
  logic [CELL_BITS-1:0] read_address;

  always_comb begin
    read_grant = '0;
    read_address = read_cell[2];
    if (!write) begin
      if (read[0] && !replay_wait) begin
        read_grant[0] = 1'b1;
        read_address = read_cell[0];
      end else if (read[1]) begin
        read_grant[1] = 1'b1;
        read_address = read_cell[1];
      end else if (read[2]) begin
        read_grant[2] = 1'b1;
      end
    end
  end

  assign read_any = |read_grant;

  // MACRO PORTS
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign mem_men[lane] = write ? write_lanes[lane] : read_any;
    assign mem_wen[lane] = write && write_lanes[lane];
    assign mem_ren[lane] = read_any;
    assign mem_addr[lane] = write ? write_cell : read_address;
    assign mem_din[lane] = write_data[64*lane +: 64];
    assign mem_bm[lane] = '1;
  end

  // READ PIPELINE
  logic [2:0] read_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
      read_valid <= '0;
    end else begin
      read_stage <= read_grant;
      read_valid <= read_stage;
    end
  end

  // The register takes the macro outputs every cycle; they only change after a read.
  always_ff @(posedge clk) begin
    read_data <= {mem_dout[3], mem_dout[2], mem_dout[1], mem_dout[0]};
  end

  // USED-CELL MAP
  logic [CELLS-1:0] used;

  assign alloc_used = used[alloc_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      for (int index = 0; index < CELLS; index++) begin
        if (alloc && alloc_index == CELL_BITS'(index)) begin
          used[index] <= 1'b1;
        end else if (free && free_index == CELL_BITS'(index)) begin
          used[index] <= 1'b0;
        end
      end
    end
  end

endmodule
