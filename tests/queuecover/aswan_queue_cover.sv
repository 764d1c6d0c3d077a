// Counts the cycles in which a queue of the decoder or the release stage is full.
module aswan_queue_cover #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic rst_n,
  input logic full
);

  longint cycles = 0;
  longint times = 0;
  real first_ns = -1.0;
  logic was_full = 1'b0;

  always @(posedge clk) begin
    if (rst_n && full) begin
      cycles++;
      if (!was_full) begin
        times++;
      end
      if (first_ns < 0.0) begin
        first_ns = $realtime;
      end
    end
    was_full <= rst_n && full;
  end

  final begin
    $display("COVER %s full %0d times, %0d cycles, first at %0.1f ns", NAME, times, cycles, first_ns);
  end

endmodule

bind aswan_job_queue aswan_queue_cover #(.NAME("job queue")) u_queue_cover (
  .clk   (clk),
  .rst_n (rst_n),
  .full  (&valid)
);

bind aswan_release aswan_queue_cover #(.NAME("release queue")) u_queue_cover (
  .clk   (clk),
  .rst_n (rst_n),
  .full  (count == 4'(ENTRIES))
);
