// AHB-Lite master for single register accesses on the fabric clock.
module aswan_ahb_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;   // the fabric reset ended the access
  localparam int RESP_TIMEOUT = 3;

  int errors = 0;
  int timeout_cycles = 4000;
  bit busy = 0;
  int accesses = 0;
  bit in_data_phase = 0;            // the address phase of the current access was accepted

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL ahb: %s at %0t", message, $realtime);
  endfunction

  // REQUEST SLOT
  // Callers post an access here and one process performs it, so the bus sequence is
  // elaborated once instead of at every call site.
  bit pending = 0;
  bit request_write;
  logic [11:0] request_addr;
  logic [2:0] request_size;
  logic [31:0] request_wdata;
  bit request_immediate;
  logic [31:0] result_rdata;
  int result_resp;

  // Callers in separate processes take the slot in turn, each until it has read its own result.
  semaphore slot = new(1);

  task automatic access(input bit write, input logic [11:0] addr, input logic [2:0] size,
                        input logic [31:0] wdata, output logic [31:0] rdata, output int resp,
                        input bit immediate = 0);
    if (busy || !slot.try_get(1)) begin
      immediate = 0;
      slot.get(1);
    end
    while (busy) begin
      @(posedge clk);
    end
    busy = 1;
    request_write = write;
    request_addr = addr;
    request_size = size;
    request_wdata = wdata;
    request_immediate = immediate;
    pending = 1;
    wait (!pending);
    rdata = result_rdata;
    resp = result_resp;
    slot.put(1);
  endtask

  initial begin
    forever begin
      wait (pending);
      perform(request_write, request_addr, request_size, request_wdata, request_immediate, result_rdata,
              result_resp);
      busy = 0;
      pending = 0;
    end
  end

  // Drives and samples at the falling edge. The slave changes its outputs only at rising
  // edges, so a value seen there is the one the next rising edge acts on.
  task automatic perform(input bit write, input logic [11:0] addr, input logic [2:0] size, input logic [31:0] wdata,
                         input bit immediate, output logic [31:0] rdata, output int resp);
    int cycles = 0;
    bit error_seen = 0;
    bit ready_now;
    rdata = '0;
    resp = RESP_TIMEOUT;
    if (!immediate) begin
      @(negedge clk);
    end
    if (!rst_n) begin
      resp = RESP_ABORTED;
      return;
    end
    hsel = 1'b1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    hburst = 3'd0;
    hprot = 4'b0011;

    // ADDRESS PHASE
    forever begin
      ready_now = hready;
      @(posedge clk);
      if (!rst_n) begin
        hsel = 1'b0;
        htrans = 2'b00;
        resp = RESP_ABORTED;
        return;
      end
      if (ready_now) begin
        break;
      end
      cycles++;
      if (cycles > timeout_cycles) begin
        fail($sformatf("address phase of %h never accepted", addr));
        hsel = 1'b0;
        htrans = 2'b00;
        return;
      end
      @(negedge clk);
    end
    in_data_phase = 1;
    @(negedge clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;

    // DATA PHASE
    forever begin
      if (!rst_n) begin
        resp = RESP_ABORTED;
        in_data_phase = 0;
        return;
      end
      if (hready) begin
        rdata = hrdata;
        resp = hresp ? RESP_ERROR : RESP_OKAY;
        if (hresp && !error_seen) begin
          fail($sformatf("one-cycle ERROR response at %h", addr));
        end
        break;
      end
      if (hresp) begin
        error_seen = 1;
      end else if (error_seen) begin
        fail($sformatf("ERROR response at %h withdrawn", addr));
      end
      cycles++;
      if (cycles > timeout_cycles) begin
        fail($sformatf("data phase of %h never completed", addr));
        in_data_phase = 0;
        return;
      end
      @(negedge clk);
    end
    @(posedge clk);
    in_data_phase = 0;
    accesses++;
  endtask

  // Two transfers back to back: the second address phase is driven during the first data phase.
  task automatic pair(input bit write0, input logic [11:0] addr0, input logic [31:0] wdata0,
                      input bit write1, input logic [11:0] addr1, input logic [31:0] wdata1,
                      output logic [31:0] rdata0, output int resp0, output logic [31:0] rdata1, output int resp1);
    int cycles = 0;
    bit ready_now;
    while (busy) begin
      @(posedge clk);
    end
    busy = 1;
    resp0 = RESP_TIMEOUT;
    resp1 = RESP_TIMEOUT;
    rdata0 = '0;
    rdata1 = '0;
    @(negedge clk);
    hsel = 1'b1;
    haddr = addr0;
    htrans = 2'b10;
    hwrite = write0;
    hsize = 3'd2;
    forever begin
      ready_now = hready;
      @(posedge clk);
      if (ready_now || cycles > timeout_cycles) begin
        break;
      end
      cycles++;
      @(negedge clk);
    end
    @(negedge clk);
    haddr = addr1;
    hwrite = write1;
    hwdata = wdata0;
    forever begin
      if (hready) begin
        rdata0 = hrdata;
        resp0 = hresp ? RESP_ERROR : RESP_OKAY;
        break;
      end
      cycles++;
      if (cycles > timeout_cycles) begin
        fail($sformatf("first of two back-to-back transfers at %h never completed", addr0));
        break;
      end
      @(negedge clk);
    end
    @(posedge clk);
    @(negedge clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata1;
    forever begin
      if (hready) begin
        rdata1 = hrdata;
        resp1 = hresp ? RESP_ERROR : RESP_OKAY;
        break;
      end
      cycles++;
      if (cycles > timeout_cycles) begin
        fail($sformatf("second of two back-to-back transfers at %h never completed", addr1));
        break;
      end
      @(negedge clk);
    end
    @(posedge clk);
    accesses += 2;
    busy = 0;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] rdata, output int resp,
                      input bit immediate = 0);
    access(1'b0, addr, 3'd2, '0, rdata, resp, immediate);
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata, output int resp,
                       input bit immediate = 0);
    logic [31:0] unused;
    access(1'b1, addr, 3'd2, wdata, unused, resp, immediate);
  endtask

endmodule
