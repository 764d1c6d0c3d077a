// AXI4-Stream source of the input packets, with random idle cycles.
module aswan_axis_source (
  input  logic        clk,
  output logic [63:0] tdata,
  output logic [7:0]  tkeep,
  output logic        tlast,
  output logic [24:0] tuser,
  output logic        tvalid,
  input  logic        tready,
  output int          tag,           // packet of the beat on the bus
  output logic        first          // the beat on the bus opens a packet
);

  typedef struct {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic [24:0] user;
    int          gap;
    int          tag;
    logic        first;
  } beat_t;

  beat_t queue[$];
  int idle_percent = 0;
  int wait_cycles = 0;
  bit gap_served = 0;
  bit hold_new = 0;       // present no new first beat
  bit hold_last = 0;      // present no last beat
  bit junk = 0;           // random values while every reset is asserted
  bit in_packet = 0;      // a first beat went out and its last has not
  bit drop_all = 0;       // the source itself is reset: everything queued goes

  initial begin
    tdata = '0;
    tkeep = '0;
    tlast = 1'b0;
    tuser = '0;
    tvalid = 1'b0;
    tag = -1;
    first = 1'b0;
  end

  function automatic void push(logic [63:0] data, logic [7:0] keep, logic last, logic [24:0] user, int gap,
                               int packet, logic is_first);
    beat_t beat;
    beat.data = data;
    beat.keep = keep;
    beat.last = last;
    beat.user = user;
    beat.gap = gap;
    beat.tag = packet;
    beat.first = is_first;
    queue.push_back(beat);
  endfunction

  function automatic int pending();
    return queue.size() + (tvalid ? 1 : 0);
  endfunction

  // Packets whose last beat has not been taken yet.
  function automatic int packets_unsent();
    int count = (tvalid && tlast) ? 1 : 0;
    foreach (queue[index]) begin
      if (queue[index].last) begin
        count++;
      end
    end
    return count;
  endfunction

  // Keep the rest of the packet on the bus and drop every later one.
  function automatic int abort_after_current();
    int dropped = 0;
    int index = 0;
    while (index < queue.size() && !queue[index].first) begin
      index++;
    end
    while (queue.size() > index) begin
      if (queue[queue.size() - 1].first) begin
        dropped++;
      end
      void'(queue.pop_back());
    end
    return dropped;
  endfunction

  // True when only a held last beat is left to send.
  function automatic bit at_held_last();
    return hold_last && !tvalid && queue.size() == 1 && queue[0].last;
  endfunction

  // True when a reset may be asserted without withdrawing an offered first beat.
  function automatic bit at_safe_point();
    return !(tvalid && first);
  endfunction

  always @(posedge clk) begin
    if (junk && !drop_all) begin
      tvalid <= $urandom_range(1, 0) == 1;
      tdata <= {$urandom, $urandom};
      tkeep <= 8'($urandom);
      tlast <= 1'($urandom);
      tuser <= 25'($urandom);
      first <= 1'b0;
      tag <= -1;
    end else if (drop_all) begin
      queue.delete();
      tvalid <= 1'b0;
      first <= 1'b0;
      tag <= -1;
      in_packet = 0;
      wait_cycles = 0;
      gap_served = 0;
      drop_all = 0;
    end else begin
      if (tvalid && tready) begin
        tvalid <= 1'b0;
        in_packet = !tlast;
      end
      if (!tvalid || tready) begin
        if (wait_cycles > 0) begin
          wait_cycles = wait_cycles - 1;
        end else if (queue.size() > 0 && !(hold_new && queue[0].first) && !(hold_last && queue[0].last)) begin
          if (queue[0].gap > 0 && !gap_served) begin
            wait_cycles = queue[0].gap - 1;
            gap_served = 1'b1;
          end else if (idle_percent > 0 && $urandom_range(99, 0) < idle_percent) begin
            tvalid <= 1'b0;
          end else begin
            tdata <= queue[0].data;
            tkeep <= queue[0].keep;
            tlast <= queue[0].last;
            tuser <= queue[0].first ? queue[0].user : 25'($urandom);
            tag <= queue[0].tag;
            first <= queue[0].first;
            tvalid <= 1'b1;
            gap_served = 1'b0;
            void'(queue.pop_front());
          end
        end
      end
    end
  end

endmodule
