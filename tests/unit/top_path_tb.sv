// Unit testbench of the path from intake through the buffer to the release queues.
`timescale 1ns/1ps

// Stand-in for the match: takes intake operations and releases them in
// order after a random delay, some flagged as timeouts, and flags as late
// those held 16,108 match ticks (805,400 cycles at 1.2 GHz) or more.
module top_path_match (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        intake_valid,
  output logic        intake_ready,
  input  logic [8:0]  intake_head,
  input  logic [1:0]  intake_egress,
  output logic        release_valid,
  input  logic        release_ready,
  output logic [8:0]  release_head,
  output logic [1:0]  release_egress,
  output logic        release_timeout,
  output logic        release_late,
  input  int          max_delay,
  input  int          fixed_delay        // used when not negative, halved for odd egress ports
);

  typedef struct {
    logic [8:0] head;
    logic [1:0] egress;
    longint     taken;
    longint     due;
  } held_t;

  held_t  held[$];
  longint now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held.delete();
      now <= 0;
      intake_ready <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      now <= now + 1;
      if (intake_valid && intake_ready) begin
        held.push_back('{intake_head, intake_egress, now,
                         now + (fixed_delay < 0 ? longint'($urandom_range(max_delay)) :
                                intake_egress[0] ? longint'(fixed_delay / 2) : longint'(fixed_delay)) + 2});
      end
      intake_ready <= ($urandom_range(9) != 0) && held.size() < 24;
      if (release_valid && release_ready) begin
        release_valid <= 1'b0;
        void'(held.pop_front());
      end
      // The accepted release has already left the queue here
      if ((!release_valid || release_ready) && held.size() != 0) begin
        if (held[0].due <= now) begin
          release_valid <= 1'b1;
          release_head <= held[0].head;
          release_egress <= held[0].egress;
          release_timeout <= $urandom_range(7) == 0;
          release_late <= now - held[0].taken >= 805400;
        end
      end
    end
  end

endmodule

module top_path_tb;

  import rsync_pkg::*;

  localparam real PERIOD_NS = 0.833333;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic system_rst_n = 1'b0;
  logic test_mode = 1'b0;

  logic                   src_tvalid;
  logic                   src_tready;
  logic [511:0]           src_tdata;
  logic [63:0]            src_tkeep;
  logic                   src_tlast;
  logic [SRC_TUSER_W-1:0] src_tuser;

  logic                 write_valid;
  logic                 write_group;
  logic [7:0]           write_row;
  logic [3:0]           write_lanes;
  logic [3:0][127:0]    write_data;
  logic [7:0][1:0]      write_count;
  logic [1:0]           link_write_valid;
  logic [1:0][8:0]      link_write_cell;
  logic [1:0][33:0]     link_write_data;
  logic [1:0][2:0]      link_write_count;
  logic [1:0]           free_valid;
  logic [1:0][7:0]      free_row;
  logic [3:0]           read_valid;
  logic [3:0][2:0]      read_bank;
  logic [3:0][7:0]      read_row;
  logic [3:0]           read_grant;
  logic [3:0][127:0]    read_data;
  logic [3:0]           link_read_valid;
  logic [3:0][8:0]      link_read_cell;
  logic [3:0]           link_read_grant;
  logic [3:0][33:0]     link_read_data;

  logic        intake_valid;
  logic        intake_ready;
  logic [31:0] intake_sig;
  logic [1:0]  intake_port;
  logic [9:0]  intake_flow;
  logic [1:0]  intake_egress;
  logic [8:0]  intake_head;
  logic        direct_valid;
  logic        direct_ready;
  logic [8:0]  direct_head;
  logic [1:0]  direct_egress;
  logic        direct_discard;
  logic        release_valid;
  logic        release_ready;
  logic [8:0]  release_head;
  logic [1:0]  release_egress;
  logic        release_timeout;
  logic        release_late;

  logic [3:0]        txq_valid;
  logic [3:0]        txq_ready;
  logic [3:0][127:0] txq_data;
  logic [3:0][15:0]  txq_keep;
  logic [3:0]        txq_last;
  logic [3:0][17:0]  txq_time;
  logic [3:0]        txq_late;
  logic [3:0]        txq_drop;

  logic [1:0] event_released;
  logic       event_timeout;
  logic [3:0] event_tx_frame;
  logic [3:0] event_tx_dropped;
  logic       event_dropped;

  int max_delay = 40;
  int fixed_delay = -1;

  // Stand-in for the match's table initialisation after reset
  logic match_busy;
  int   busy_left;

  always @(posedge clk) begin
    if (!rst_n) begin
      match_busy <= 1'b1;
      busy_left = 30;
    end else if (busy_left > 0) begin
      busy_left--;
      match_busy <= busy_left != 0;
    end
  end

  always #(PERIOD_NS / 2.0) clk = !clk;

  // DEVICES UNDER TEST
  rsync_ingress u_ingress (
    .clk (clk), .rst_n (rst_n), .system_rst_n (system_rst_n), .match_busy (match_busy),
    .src_tvalid (src_tvalid), .src_tready (src_tready), .src_tdata (src_tdata),
    .src_tkeep (src_tkeep), .src_tlast (src_tlast), .src_tuser (src_tuser),
    .write_valid (write_valid), .write_group (write_group), .write_row (write_row),
    .write_lanes (write_lanes), .write_data (write_data), .write_count (write_count),
    .link_write_valid (link_write_valid), .link_write_cell (link_write_cell),
    .link_write_data (link_write_data), .link_write_count (link_write_count),
    .free_valid (free_valid), .free_row (free_row),
    .intake_valid (intake_valid), .intake_ready (intake_ready), .intake_sig (intake_sig),
    .intake_port (intake_port), .intake_flow (intake_flow), .intake_egress (intake_egress),
    .intake_head (intake_head),
    .direct_valid (direct_valid), .direct_ready (direct_ready), .direct_head (direct_head),
    .direct_egress (direct_egress), .direct_discard (direct_discard),
    .event_dropped (event_dropped)
  );

  rsync_buffer u_buffer (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode),
    .write_valid (write_valid), .write_group (write_group), .write_row (write_row),
    .write_lanes (write_lanes), .write_data (write_data), .write_count (write_count),
    .link_write_valid (link_write_valid), .link_write_cell (link_write_cell),
    .link_write_data (link_write_data), .link_write_count (link_write_count),
    .read_valid (read_valid), .read_bank (read_bank), .read_row (read_row),
    .read_grant (read_grant), .read_data (read_data),
    .link_read_valid (link_read_valid), .link_read_cell (link_read_cell),
    .link_read_grant (link_read_grant), .link_read_data (link_read_data)
  );

  rsync_release u_release (
    .clk (clk), .rst_n (rst_n),
    .release_valid (release_valid), .release_ready (release_ready), .release_head (release_head),
    .release_egress (release_egress), .release_timeout (release_timeout), .release_late (release_late),
    .direct_valid (direct_valid), .direct_ready (direct_ready), .direct_head (direct_head),
    .direct_egress (direct_egress), .direct_discard (direct_discard),
    .read_valid (read_valid), .read_bank (read_bank), .read_row (read_row),
    .read_grant (read_grant), .read_data (read_data),
    .link_read_valid (link_read_valid), .link_read_cell (link_read_cell),
    .link_read_grant (link_read_grant), .link_read_data (link_read_data),
    .free_valid (free_valid), .free_row (free_row),
    .txq_valid (txq_valid), .txq_ready (txq_ready), .txq_data (txq_data), .txq_keep (txq_keep),
    .txq_last (txq_last), .txq_time (txq_time), .txq_late (txq_late), .txq_drop (txq_drop),
    .event_released (event_released), .event_timeout (event_timeout),
    .event_tx_frame (event_tx_frame), .event_tx_dropped (event_tx_dropped)
  );

  top_path_match u_stand_in (
    .clk (clk), .rst_n (rst_n),
    .intake_valid (intake_valid), .intake_ready (intake_ready), .intake_head (intake_head),
    .intake_egress (intake_egress),
    .release_valid (release_valid), .release_ready (release_ready), .release_head (release_head),
    .release_egress (release_egress), .release_timeout (release_timeout), .release_late (release_late),
    .max_delay (max_delay), .fixed_delay (fixed_delay)
  );

  // SCOREBOARD
  typedef struct {
    int         id;
    int         length;
    logic [1:0] egress;
    logic       pred_valid;
    logic [17:0] capture_time;
    longint     released_at;
    longint     decided_at;
    bit         by_match;
  } packet_t;

  packet_t stored[$];              // to be decided through the match, in source order
  packet_t stored_direct[$];       // to be released directly, in source order
  packet_t by_head[512];
  packet_t expected[4][$];         // released, in release order
  int      errors = 0;
  longint  cycle = 0;
  int      sent_frames = 0;
  int      dropped_frames = 0;
  int      expected_dropped = 0;
  int      seen_dropped = 0;
  int      seen_tx_dropped = 0;
  int      expected_tx_dropped = 0;
  int      released_events = 0;
  int      timeout_events = 0;
  int      decisions = 0;
  int      late_frames = 0;
  logic    stop_traffic = 1'b0;

  function automatic logic [7:0] payload(int id, int index);
    return 8'((id * 7) ^ (index * 13) ^ (index >> 8));
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Decisions leave the intake in source order
  always @(posedge clk) begin
    if (rst_n) begin
      if (intake_valid && intake_ready) begin
        if (stored.size() == 0) begin
          fail("intake operation with no stored packet");
        end else begin
          packet_t packet;
          packet = stored.pop_front();
          decisions++;
          packet.decided_at = cycle;
          if (!packet.pred_valid || intake_egress != packet.egress) begin
            fail($sformatf("intake of packet %0d does not match", packet.id));
          end
          by_head[intake_head] = packet;
        end
      end
      if (direct_valid && direct_ready && !direct_discard) begin
        if (stored_direct.size() == 0) begin
          fail("direct release with no stored packet");
        end else begin
          packet_t packet;
          packet = stored_direct.pop_front();
          decisions++;
          packet.decided_at = cycle;
          if (packet.pred_valid || direct_egress != packet.egress) begin
            fail($sformatf("direct release of packet %0d does not match", packet.id));
          end
          by_head[direct_head] = packet;
        end
      end
    end
  end

  // Release order: the match's release goes ahead of a direct one in a cycle
  bit verbose = 1'b0;

  always @(posedge clk) begin
    if (rst_n && verbose) begin
      if (release_valid && release_ready) $display("%0d release head %0d egress %0d id %0d", cycle, release_head, release_egress, by_head[release_head].id);
      if (direct_valid && direct_ready) $display("%0d direct head %0d egress %0d discard %0d id %0d", cycle, direct_head, direct_egress, direct_discard, by_head[direct_head].id);
      if (intake_valid && intake_ready) $display("%0d intake head %0d", cycle, intake_head);
      if (u_ingress.decision_push) $display("%0d push head %0d egress %0d pred %0d time %h", cycle, u_ingress.packet_head, u_ingress.capture_user[1:0], u_ingress.capture_user[12], u_ingress.capture_user[64:47]);
      if (src_tvalid && src_tready) $display("%0d source beat last %0d time %h keep %h", cycle, src_tlast, src_tuser[64:47], src_tkeep);
      if (write_valid) $display("%0d write cell %0d lanes %b", cycle, {write_group, write_row}, write_lanes);
      for (int slot = 0; slot < 2; slot++) if (link_write_valid[slot]) $display("%0d link write cell %0d data %h", cycle, link_write_cell[slot], link_write_data[slot]);
      for (int port = 0; port < 4; port++) begin
        if (read_valid[port] && read_grant[port]) $display("%0d port %0d read bank %0d row %0d", cycle, port, read_bank[port], read_row[port]);
        if (link_read_valid[port] && link_read_grant[port]) $display("%0d port %0d link read cell %0d", cycle, port, link_read_cell[port]);
        if (txq_valid[port] && txq_ready[port]) $display("%0d port %0d txq last %0d time %h", cycle, port, txq_last[port], txq_time[port]);
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (release_valid && release_ready) begin
        packet_t packet;
        packet = by_head[release_head];
        packet.released_at = cycle;
        packet.by_match = 1'b1;
        expected[release_egress].push_back(packet);
      end
      if (direct_valid && direct_ready && !direct_discard) begin
        packet_t packet;
        packet = by_head[direct_head];
        packet.released_at = cycle;
        packet.by_match = 1'b0;
        expected[direct_egress].push_back(packet);
      end
      released_events += int'(event_released[0]) + int'(event_released[1]);
      timeout_events += int'(event_timeout);
      seen_dropped += int'(event_dropped);
      for (int port = 0; port < 4; port++) begin
        seen_tx_dropped += int'(event_tx_dropped[port]);
      end
    end
    if (src_tready && (!rst_n || match_busy)) begin
      fail("src_tready high in reset or while the match initialises");
    end
  end

  // TRANSMIT SINKS
  int     word_index[4];
  logic   in_frame[4];
  packet_t current[4];
  int     ready_percent = 80;
  real    line_words = 0.0;        // words a cycle a port, 0 for random ready
  real    credit[4];
  longint window_start = 0;
  longint window_words[4];
  longint latency_min = 1000;      // releases by the match
  longint latency_max = 0;
  longint direct_latency_max = 0;

  always @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (line_words > 0.0) begin
        real left;
        left = credit[port] - ((txq_valid[port] && txq_ready[port]) ? 1.0 : 0.0) + line_words;
        credit[port] = left > 2.0 ? 2.0 : left;
        txq_ready[port] <= credit[port] >= 1.0;
      end else begin
        txq_ready[port] <= $urandom_range(99) < ready_percent;
      end
      if (txq_valid[port] && txq_ready[port] && window_start != 0) begin
        window_words[port]++;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int port = 0; port < 4; port++) begin
        in_frame[port] = 1'b0;
        word_index[port] = 0;
      end
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (txq_drop[port] && in_frame[port]) begin
          in_frame[port] = 1'b0;
          expected_tx_dropped++;
          dropped_frames++;
        end
        if (txq_valid[port] && txq_drop[port]) begin
          fail($sformatf("port %0d sends while its MAC side is in reset", port));
        end
        if (txq_valid[port] && txq_ready[port]) begin
          if (!in_frame[port]) begin
            if (expected[port].size() == 0) begin
              fail($sformatf("port %0d sends a frame nobody released", port));
            end else begin
              current[port] = expected[port].pop_front();
              in_frame[port] = 1'b1;
              if (current[port].by_match) begin
                if (cycle - current[port].released_at < latency_min) latency_min = cycle - current[port].released_at;
                if (cycle - current[port].released_at > latency_max) latency_max = cycle - current[port].released_at;
              end else if (cycle - current[port].released_at > direct_latency_max) begin
                direct_latency_max = cycle - current[port].released_at;
              end
              if (verbose) $display("%0d port %0d first word of packet %0d, %0d cycles after its release", cycle, port, current[port].id, cycle - current[port].released_at);
              word_index[port] = 0;
              if (txq_time[port] != current[port].capture_time) begin
                fail($sformatf("port %0d packet %0d capture time %0h", port, current[port].id, txq_time[port]));
              end
              // Late when held over 2^16 capture ticks (805,306 cycles), and only then
              if (cycle - current[port].decided_at > 805310 && !txq_late[port]) begin
                fail($sformatf("port %0d packet %0d held %0d cycles and not late", port, current[port].id, cycle - current[port].decided_at));
              end
              if (cycle - current[port].decided_at < 805306 && txq_late[port]) begin
                fail($sformatf("port %0d packet %0d held %0d cycles and late", port, current[port].id, cycle - current[port].decided_at));
              end
              if (txq_late[port]) late_frames++;
            end
          end
          if (in_frame[port]) begin
            int remaining;
            int bytes;
            remaining = current[port].length - 16 * word_index[port];
            bytes = remaining > 16 ? 16 : remaining;
            if (txq_keep[port] != 16'((32'h1 << bytes) - 1) || txq_last[port] != (remaining <= 16)) begin
              fail($sformatf("port %0d packet %0d word %0d keep %h last %b", port, current[port].id,
                             word_index[port], txq_keep[port], txq_last[port]));
            end
            for (int index = 0; index < bytes; index++) begin
              if (txq_data[port][8 * index +: 8] != payload(current[port].id, 16 * word_index[port] + index)) begin
                fail($sformatf("port %0d packet %0d byte %0d", port, current[port].id, 16 * word_index[port] + index));
                break;
              end
            end
            word_index[port]++;
            if (txq_last[port] || remaining <= 16) begin
              in_frame[port] = 1'b0;
              sent_frames++;
            end
          end
        end
      end
    end
  end

  // SOURCE
  int next_id = 0;
  int short_percent = 10;
  int long_percent = 2;
  int odd_percent = 0;
  int gap_percent = 10;
  int fixed_length = 0;
  logic [1:0] next_egress = 2'd0;

  function automatic int pick_length();
    int choice;
    if (fixed_length != 0) begin
      return fixed_length;
    end
    choice = $urandom_range(99);
    if (choice < odd_percent) begin
      return $urandom_range(1) ? $urandom_range(59, 1) : $urandom_range(1700, 1537);
    end else if (choice < odd_percent + short_percent) begin
      return 65;
    end else if (choice < odd_percent + short_percent + long_percent) begin
      return $urandom_range(1518, 1400);
    end else if (choice < 60) begin
      return $urandom_range(64, 60);
    end else begin
      return $urandom_range(300, 60);
    end
  endfunction

  typedef struct {
    logic [511:0]           data;
    logic [63:0]            keep;
    logic                   last;
    logic [SRC_TUSER_W-1:0] user;
  } beat_t;

  beat_t  beat_queue[$];
  longint beats_pushed = 0;
  longint beats_taken = 0;
  logic   presented = 1'b0;
  logic   taking = 1'b0;

  // Beats are driven at the falling edge, where src_tready already shows
  // whether the next rising edge takes the beat.
  always @(negedge clk) begin
    if (taking) begin
      void'(beat_queue.pop_front());
      beats_taken++;
      presented = 1'b0;
    end
    if (!presented && beat_queue.size() != 0 && $urandom_range(99) >= gap_percent) begin
      presented = 1'b1;
      src_tdata = beat_queue[0].data;
      src_tkeep = beat_queue[0].keep;
      src_tlast = beat_queue[0].last;
      src_tuser = beat_queue[0].user;
    end
    src_tvalid = presented;
    taking = presented && src_tready;
  end

  task automatic send_packet(int length, logic pred_valid, logic [1:0] egress, bit expect_kept);
    int beats;
    packet_t packet;
    packet.id = next_id;
    packet.length = length;
    packet.egress = egress;
    packet.pred_valid = pred_valid;
    packet.capture_time = 18'(next_id * 3 + 5);
    next_id++;
    beats = (length + 63) / 64;
    if (verbose) $display("%0d source packet %0d length %0d egress %0d pred %0d", cycle, packet.id, length, egress, pred_valid);
    if (expect_kept && pred_valid) begin
      stored.push_back(packet);
    end else if (expect_kept) begin
      stored_direct.push_back(packet);
    end else begin
      expected_dropped++;
    end
    for (int beat = 0; beat < beats; beat++) begin
      beat_t next;
      int bytes;
      bytes = length - 64 * beat > 64 ? 64 : length - 64 * beat;
      for (int index = 0; index < 64; index++) begin
        next.data[8 * index +: 8] = index < bytes ? payload(packet.id, 64 * beat + index) : 8'hEE;
      end
      next.keep = 64'((65'h1 << bytes) - 1);
      next.last = beat == beats - 1;
      next.user = '0;
      if (beat == beats - 1) begin
        next.user[TU_EGRESS_LSB +: 2] = egress;
        next.user[TU_FLOW_LSB +: 10] = 10'(packet.id);
        next.user[TU_PRED_VALID] = pred_valid;
        next.user[TU_PRED_SIG_LSB +: 32] = 32'(packet.id * 17);
        next.user[TU_PRED_PORT_LSB +: 2] = 2'(egress ^ 2'd1);
        next.user[TU_TIME_LSB +: TIME_W] = packet.capture_time;
      end
      beat_queue.push_back(next);
      beats_pushed++;
    end
    while (beat_queue.size() > 2) begin
      @(negedge clk);
    end
  endtask

  task automatic random_traffic(int packets);
    for (int count = 0; count < packets; count++) begin
      int length;
      length = pick_length();
      send_packet(length, $urandom_range(1) == 1, 2'($urandom_range(3)), length >= 60 && length <= MAX_FRAME_BYTES);
    end
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (waited < limit && (beat_queue.size() != 0 || stored.size() != 0 || stored_direct.size() != 0 || u_stand_in.held.size() != 0 || expected[0].size() != 0 || expected[1].size() != 0
                              || expected[2].size() != 0 || expected[3].size() != 0)) begin
      @(posedge clk);
      waited++;
    end
    repeat (200) @(posedge clk);
  endtask

  function automatic int free_cells();
    int count;
    count = 0;
    for (int word = 0; word < 16; word++) begin
      count += $countones(u_ingress.g_alloc[0].u_alloc.free_map[word]);
      count += $countones(u_ingress.g_alloc[1].u_alloc.free_map[word]);
    end
    count += int'(u_ingress.g_alloc[0].u_alloc.ready_count) + int'(u_ingress.g_alloc[1].u_alloc.ready_count);
    return count;
  endfunction

  // WATCHDOG
  initial begin
    #(PERIOD_NS * 3000000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // RUNS
  initial begin
    string test;
    int    seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "traffic";
    end
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    txq_drop = 4'b0000;
    repeat (20) @(posedge clk);
    system_rst_n <= 1'b1;
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);

    case (test)
      "traffic": begin
        random_traffic(3000);
        drain(200000);
      end
      "full": begin
        // Source at full rate with slow ports: the buffer fills and intake throttles
        ready_percent = 25;
        max_delay = 300;
        random_traffic(2500);
        ready_percent = 90;
        drain(400000);
      end
      "odd": begin
        // Runts and overlong packets are discarded and counted
        odd_percent = 20;
        random_traffic(1500);
        drain(200000);
      end
      "macreset": begin
        fork
          random_traffic(2500);
          begin
            repeat (60) begin
              repeat ($urandom_range(3000, 500)) @(posedge clk);
              txq_drop[$urandom_range(3)] <= 1'b1;
              repeat ($urandom_range(80, 1)) @(posedge clk);
              txq_drop <= 4'b0000;
            end
          end
        join
        drain(200000);
      end
      "latency": begin
        // Uncontended: release to the first word offered on txq
        ready_percent = 100;
        max_delay = 0;
        for (int count = 0; count < 200; count++) begin
          send_packet($urandom_range(200, 60), $urandom_range(1) == 1, 2'($urandom_range(3)), 1'b1);
          repeat (60) @(posedge clk);
        end
        drain(20000);
        // A direct release can find its head link entry still queued behind
        // the intake's writes, which costs it a cycle.
        $display("latency from release to first txq word: %0d to %0d cycles by the match, at most %0d direct",
                 latency_min, latency_max, direct_latency_max);
        if (latency_max != 4 || latency_min != 4) fail("release to txq latency is not 4 cycles");
        if (direct_latency_max > 4) fail("direct release to txq latency above 4 cycles");
      end
      "rate": begin
        // Source at full rate, ports taking words at line rate: every port
        // must be fed at its line rate while intake keeps up.
        int length;
        int through_match;
        real period;
        real need;
        if (!$value$plusargs("length=%d", length)) length = 65;
        if (!$value$plusargs("pred=%d", through_match)) through_match = 0;
        fixed_length = length;
        gap_percent = 0;
        max_delay = 0;
        period = 1.2e9 / (100.0e9 / 8.0 / real'(length + 24));
        line_words = real'((length + 15) / 16) / period;
        for (int port = 0; port < 4; port++) credit[port] = 0.0;
        fork
          begin
            for (int count = 0; count < int'(4.0 * 11000.0 / period); count++) begin
              send_packet(length, through_match != 0, next_egress, 1'b1);
              next_egress = next_egress + 2'd1;
            end
          end
          begin
            longint beats_before;
            repeat (1000) @(posedge clk);
            window_start = cycle;
            beats_before = beats_taken;
            repeat (8000) @(posedge clk);
            need = 8000.0 * line_words;
            $display("rate %0d bytes: source beats a cycle %0.3f", length, real'(beats_taken - beats_before) / 8000.0);
            $display("rate %0d bytes: words a port %0d %0d %0d %0d in 8000 cycles, line rate %0.1f",
                     length, window_words[0], window_words[1], window_words[2], window_words[3], need);
            for (int port = 0; port < 4; port++) begin
              if (real'(window_words[port]) < 0.99 * need) fail($sformatf("port %0d below line rate", port));
            end
            window_start = 0;
          end
        join
        drain(200000);
      end
      "late": begin
        // Held for 672 us by the stand-in on even ports, whose delay is not
        // halved, among direct releases that must not be late
        ready_percent = 100;
        fixed_delay = 806400;
        for (int count = 0; count < 3; count++) begin
          send_packet(60, 1'b1, 2'(2 * count), 1'b1);
          send_packet(60, 1'b0, 2'(count + 1), 1'b1);
          repeat ($urandom_range(200000, 1)) @(posedge clk);
          send_packet(60, 1'b0, 2'(count), 1'b1);
        end
        drain(1000000);
        $display("late frames %0d", late_frames);
        if (late_frames != 3) fail("held packets not flagged late");
      end
      "corereset": begin
        // A core reset in the middle of a source packet: the rest is discarded
        longint first_beat;
        random_traffic(400);
        first_beat = beats_pushed + 1;
        fork
          send_packet(1000, 1'b0, 2'd1, 1'b0);
          begin
            wait (beats_taken >= first_beat);
            repeat (4) @(posedge clk);
            rst_n <= 1'b0;
            repeat (40) @(posedge clk);
            stored.delete();
            stored_direct.delete();
            for (int port = 0; port < 4; port++) begin
              expected[port].delete();
            end
            rst_n <= 1'b1;
          end
        join
        expected_dropped = 1;
        seen_dropped = 0;
        random_traffic(400);
        drain(200000);
      end
      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase

    if (stored.size() + stored_direct.size() != 0) fail($sformatf("%0d packets never decided", stored.size() + stored_direct.size()));
    for (int port = 0; port < 4; port++) begin
      if (expected[port].size() != 0) fail($sformatf("port %0d: %0d packets never sent", port, expected[port].size()));
    end
    if (verbose) begin
      for (int port = 0; port < 4; port++) begin
        $display("port %0d in_frame %0d word %0d id %0d length %0d queue %0d", port, in_frame[port], word_index[port], current[port].id, current[port].length,
                 u_release.queue_level[port]);
      end
    end
    if (u_stand_in.held.size() != 0) fail($sformatf("%0d packets held in the stand-in match", u_stand_in.held.size()));
    if (free_cells() != 512) fail($sformatf("%0d cells free after draining", free_cells()));
    if (seen_dropped != expected_dropped) fail($sformatf("DROPPED events %0d, expected %0d", seen_dropped, expected_dropped));
    if (seen_tx_dropped != expected_tx_dropped) fail($sformatf("TX_DROPPED events %0d, expected %0d", seen_tx_dropped, expected_tx_dropped));
    $display("FIGURE cycles %0d", cycle);
    $display("frames sent %0d, dropped at MAC reset %0d, decisions %0d, released %0d, timeouts %0d, source drops %0d",
             sent_frames, dropped_frames, decisions, released_events, timeout_events, seen_dropped);
    if (sent_frames == 0) fail("no frame sent");
    if (test != "corereset" && released_events + timeout_events != decisions) fail("released and timeout events do not add up to the decisions");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
