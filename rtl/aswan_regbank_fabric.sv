// AHB-Lite slave that forwards each register access over the bridge to the core.
module aswan_regbank_fabric (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_run_n,

  // AHB-LITE SLAVE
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

  // BRIDGE
  output logic        bridge_req_toggle,
  output logic        bridge_write,
  output logic [11:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack_toggle,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_error
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;
  state_t state_next;

  // Bursts are taken as single transfers and protection is not checked.
  logic unused_inputs;

  assign unused_inputs = ^{ahb_hburst, ahb_hprot, ahb_htrans[0]};

  // CROSSINGS
  // The core run state is resampled continuously, also during a fabric
  // reset, so the first access after the reset already sees it.
  logic core_running;
  logic ack_sync;

  aswan_sync #(
    .WIDTH (1)
  ) u_core_run_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_run_n),
    .q     (core_running)
  );

  aswan_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bridge_ack_toggle),
    .q     (ack_sync)
  );

  // ADDRESS PHASE
  logic accept;
  logic access_ok;
  logic acked;

  assign accept = ahb_hsel & ahb_htrans[1] & ahb_hready & (state == IDLE || state == ERROR_SECOND);
  assign access_ok = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00) & core_running;
  assign acked = (ack_sync == bridge_req_toggle);

  // NEXT STATE
  always_comb begin
    state_next = state;
    case (state)
      IDLE,
      ERROR_SECOND: begin
        if (accept && access_ok) begin
          state_next = REQUEST;
        end else if (accept) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = IDLE;
        end
      end
      REQUEST: begin
        state_next = WAIT;
      end
      WAIT: begin
        if (acked && bridge_error) begin
          state_next = ERROR_FIRST;
        end else if (acked) begin
          state_next = IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // STATE AND AHB OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      state <= state_next;
      ahb_hreadyout <= (state_next == IDLE) || (state_next == ERROR_SECOND);
      ahb_hresp <= (state_next == ERROR_FIRST) || (state_next == ERROR_SECOND);
    end
  end

  // BRIDGE REQUEST
  // Address, direction and data stay unchanged from the toggle until the
  // acknowledge, which lets the core capture them as qualified data. The
  // fabric reset leaves them as they are, because the core may still be
  // capturing them in the cycles before it sees that reset.
  always_ff @(posedge clk) begin
    if (accept && access_ok) begin
      bridge_write <= ahb_hwrite;
      bridge_addr <= ahb_haddr;
    end
    if (state == REQUEST) begin
      bridge_wdata <= ahb_hwdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_req_toggle <= 1'b0;
    end else if (state == REQUEST) begin
      bridge_req_toggle <= ~bridge_req_toggle;
    end
  end

  // READ DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if (state == WAIT && acked) begin
      ahb_hrdata <= bridge_rdata;
    end
  end

endmodule
