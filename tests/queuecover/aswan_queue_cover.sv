// Counts the cycles in which a queue of the decoder or the release stage is full, and those in which a third open lookup alone raises hold.
module aswan_queue_cover #(
  parameter string NAME = "",
  parameter bit    LIST = 1'b0
) (
  input logic clk,
  input logic rst_n,
  input logic hit
);

  longint clock_cycles = 0;
  longint cycles = 0;
  longint times = 0;
  real first_ns = -1.0;
  logic was_hit = 1'b0;

  // The clock count starts at time zero, as the bench's own, so a listed
  // cycle can be placed among the sections that the bench prints.
  always @(posedge clk) begin
    clock_cycles++;
    if (rst_n && hit) begin
      cycles++;
      if (!was_hit) begin
        times++;
        if (LIST) begin
          $display("COVER %s at cycle %0d", NAME, clock_cycles);
        end
      end
      if (first_ns < 0.0) begin
        first_ns = $realtime;
      end
    end
    was_hit <= rst_n && hit;
  end

  final begin
    $display("COVER %s %0d times, %0d cycles, first at %0.1f ns", NAME, times, cycles, first_ns);
  end

endmodule

bind aswan_job_queue aswan_queue_cover #(.NAME("job queue full")) u_queue_cover (
  .clk   (clk),
  .rst_n (rst_n),
  .hit   (&valid)
);

bind aswan_release aswan_queue_cover #(.NAME("release queue full")) u_queue_cover (
  .clk   (clk),
  .rst_n (rst_n),
  .hit   (count == 4'(ENTRIES))
);

// The cycles in which hold rises only because a third lookup is open, so
// that a count of two open lookups would let one more lookup start.
bind aswan_decoder aswan_queue_cover #(.NAME("hold for a third lookup"), .LIST(1'b1)) u_hold_cover (
  .clk   (clk),
  .rst_n (rst_n),
  .hit   (lookups_open == 2'd3 && release_space == entries_needed - 4'd1
          && queue_count_next == 2'd0 && !(issue && in_ir) && !s1_ir)
);
