// Decode jobs waiting behind an IR, with their lines kept up to date by every update of their context.
module aswan_job_queue
  import aswan_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                push,
  input  context_t            push_line,
  input  lookup_t             push_req,
  input  logic [SET_BITS-1:0] push_set,
  input  logic                push_way,
  input  logic                pop,
  input  logic                patch,          // an update that writes its line
  input  logic [CTX_BITS-1:0] patch_ctx,      // held with patch_line until the next issue
  input  context_t            patch_line,
  output logic                patch_pending,  // the head line is not final yet
  output logic                empty,
  output logic [1:0]          count,
  output context_t            head_line,
  output lookup_t             head_req,
  output logic [SET_BITS-1:0] head_set,
  output logic                head_way
);

  localparam int DEPTH = 3;

  context_t [DEPTH-1:0]            line;
  lookup_t [DEPTH-1:0]             req;
  logic [DEPTH-1:0][SET_BITS-1:0]  set;
  logic [DEPTH-1:0]                way;
  logic [DEPTH-1:0]                valid;
  logic [1:0]                      head;
  logic [1:0]                      tail;

  function automatic logic [1:0] next_index(input logic [1:0] index);
    return (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      head <= 2'd0;
      tail <= 2'd0;
    end else begin
      if (pop) begin
        valid[head] <= 1'b0;
        head <= next_index(head);
      end
      if (push) begin
        valid[tail] <= 1'b1;
        tail <= next_index(tail);
      end
    end
  end

  // The decoder holds lookups while a job waits, so at most two more can come.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && valid == '1)) else $error("job queue pushed while full");
    end
  end

  // ENTRIES
  // A job that waits here was read before the updates still in flight, so
  // every update that writes a line replaces the line of each waiting job of
  // the same context ID. A push takes the single write port first and the
  // replacement follows a cycle later, while the update is still held. That
  // also covers a job pushed in the cycle of its own context's update, which
  // the cache could not yet forward.
  logic                   patch_deferred;
  logic                   patch_apply;
  logic [DEPTH-1:0]       patch_hit;
  logic [DEPTH-1:0]       line_write;
  context_t               line_data;

  assign patch_apply = (patch || patch_deferred) && !push;
  assign patch_pending = patch || patch_deferred;
  assign line_data = push ? push_line : patch_line;

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      patch_hit[index] = valid[index] && (req[index].ctx == patch_ctx);
      line_write[index] = (push && tail == 2'(index)) || (patch_apply && patch_hit[index]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      patch_deferred <= 1'b0;
    end else begin
      patch_deferred <= (patch || patch_deferred) && push;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (line_write[index]) begin
        line[index] <= line_data;
      end
      if (push && tail == 2'(index)) begin
        req[index] <= push_req;
        set[index] <= push_set;
        way[index] <= push_way;
      end
    end
  end

  // HEAD
  assign empty = (valid == '0);
  assign count = 2'(valid[0]) + 2'(valid[1]) + 2'(valid[2]);
  assign head_line = line[head];
  assign head_req = req[head];
  assign head_set = set[head];
  assign head_way = way[head];

endmodule
