// Resets of the partition, alone and together, at minimum length in mid-traffic.
module port_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import port_bench_pkg::*;

  localparam realtime RESET_NS = 128.0;

  // CLOCKS
  realtime core_half = 0.41667;
  realtime mac100_half = 0.64;
  realtime mac50_half = 1.28;
  logic clk_core = 1'b0;
  logic clk_mac100 = 1'b0;
  logic clk_mac50 = 1'b0;
  logic scan_clk = 1'b0;

  initial forever #(core_half) clk_core = ~clk_core;
  initial forever #(mac100_half) clk_mac100 = ~clk_mac100;
  initial forever #(mac50_half) clk_mac50 = ~clk_mac50;
  initial forever #5.0 scan_clk = ~scan_clk;

  logic rst_core_n = 1'b0;
  logic rst_mac_n = 1'b0;
  logic cfg_rate50 = 1'b0;

  logic mac_rx_tvalid = 1'b0;
  logic mac_rx_tready;
  logic [127:0] mac_rx_tdata = '0;
  logic [15:0] mac_rx_tkeep = '0;
  logic mac_rx_tlast = 1'b0;
  logic mac_rx_tuser = 1'b0;
  logic mac_tx_tvalid;
  logic mac_tx_tready = 1'b1;
  logic [127:0] mac_tx_tdata;
  logic [15:0] mac_tx_tkeep;
  logic mac_tx_tlast;
  logic mac_tx_tuser;
  logic desc_valid;
  logic desc_ready = 1'b1;
  logic desc_status;
  logic [31:0] desc_data;
  logic txq_valid = 1'b0;
  logic txq_ready;
  logic [127:0] txq_data = '0;
  logic [15:0] txq_keep = '0;
  logic txq_last = 1'b0;
  logic txq_drop;
  logic txq_sent;
  logic txq_cut;
  logic [7:0] scan_out;

  rsync_port dut (
    .clk_core      (clk_core),
    .clk_mac100    (clk_mac100),
    .clk_mac50     (clk_mac50),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .rst_mac_n     (rst_mac_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .mac_rx_tvalid (mac_rx_tvalid),
    .mac_rx_tready (mac_rx_tready),
    .mac_rx_tdata  (mac_rx_tdata),
    .mac_rx_tkeep  (mac_rx_tkeep),
    .mac_rx_tlast  (mac_rx_tlast),
    .mac_rx_tuser  (mac_rx_tuser),
    .mac_tx_tvalid (mac_tx_tvalid),
    .mac_tx_tready (mac_tx_tready),
    .mac_tx_tdata  (mac_tx_tdata),
    .mac_tx_tkeep  (mac_tx_tkeep),
    .mac_tx_tlast  (mac_tx_tlast),
    .mac_tx_tuser  (mac_tx_tuser),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_status   (desc_status),
    .desc_data     (desc_data),
    .txq_valid     (txq_valid),
    .txq_ready     (txq_ready),
    .txq_data      (txq_data),
    .txq_keep      (txq_keep),
    .txq_last      (txq_last),
    .txq_time      (18'd0),
    .txq_late      (1'b0),
    .txq_drop      (txq_drop),
    .txq_sent      (txq_sent),
    .txq_cut       (txq_cut),
    .cfg_rate50    (cfg_rate50),
    .cfg_pace_en   (1'b0),
    .cfg_hash_mask (4'd0)
  );

  wire mac_clk = dut.mac_clk;

  int errors = 0;
  int checks = 0;

  // RESET WINDOWS
  // Traffic that meets a reset, or ends shortly before it, may be lost.
  // Anything that starts after a reset has settled must come through.
  realtime quiet_from = 0.0;     // traffic started before this is at risk
  realtime settle_until = 0.0;   // traffic started before this is at risk
  bit core_reset_window = 1'b0;

  // After every reset together the rest of a cut frame is parsed as a frame
  int spurious_allowed = 0;

  function automatic bit at_risk(input realtime started);
    return started < settle_until;
  endfunction

  // RECEIVE SCOREBOARD
  typedef struct {
    bit status;
    bit [31:0] data;
    realtime started;
    realtime ended;
  } rx_entry_t;

  rx_entry_t rx_expected[$];
  int rx_required = 0;

  task automatic send_rx_frame(input byte_queue_t frame, input bit bad);
    int words;
    int first;
    rx_entry_t entry;
    words = (frame.size() + 15) / 16;
    first = rx_expected.size();
    entry.status = 1'b0;
    entry.data = signature(frame, 4'd0);
    entry.started = $realtime;
    entry.ended = 1.0e12;
    rx_expected.push_back(entry);
    entry.status = 1'b1;
    entry.data = {31'd0, bad};
    rx_expected.push_back(entry);
    @(negedge mac_clk);
    for (int w = 0; w < words; w++) begin
      while ($urandom % 100 < 15) begin
        mac_rx_tvalid <= 1'b0;
        @(negedge mac_clk);
      end
      mac_rx_tvalid <= 1'b1;
      for (int b = 0; b < 16; b++) begin
        mac_rx_tdata[8*b +: 8] <= (16 * w + b < frame.size()) ? frame[16 * w + b] : 8'($urandom);
        mac_rx_tkeep[b] <= 16 * w + b < frame.size();
      end
      mac_rx_tlast <= w == words - 1;
      mac_rx_tuser <= (w == words - 1) ? bad : 1'b0;
      forever begin
        bit taken;
        taken = mac_rx_tready;
        @(negedge mac_clk);
        if (taken) break;
      end
    end
    mac_rx_tvalid <= 1'b0;
    for (int k = first; k < rx_expected.size(); k++) begin
      if (rx_expected[k].started == entry.started) rx_expected[k].ended = $realtime;
    end
  endtask

  // An entry may be missing only if its frame met a reset
  always @(posedge clk_core) begin
    if (desc_valid && desc_ready) begin
      int match;
      match = -1;
      checks++;
      for (int k = 0; k < rx_expected.size(); k++) begin
        if (rx_expected[k].status == desc_status && rx_expected[k].data == desc_data) begin
          match = k;
          break;
        end
        if (!at_risk(rx_expected[k].started)) break;
      end
      if (match < 0 && spurious_allowed > 0) begin
        spurious_allowed--;
      end
      else if (match < 0) begin
        errors++;
        $display("ERROR %0t: unexpected receive entry status %b data %h", $realtime, desc_status, desc_data);
      end
      else begin
        repeat (match + 1) void'(rx_expected.pop_front());
      end
    end
    if (rx_expected.size() != 0 && !at_risk(rx_expected[0].started) && rx_expected[0].ended < $realtime - 300.0) begin
      errors++;
      $display("ERROR %0t: receive entry status %b data %h missing, frame started %0t",
               $realtime, rx_expected[0].status, rx_expected[0].data, rx_expected[0].started);
      void'(rx_expected.pop_front());
    end
  end

  // TRANSMIT SCOREBOARD
  typedef struct {
    int id;
    int bytes;
    realtime started;
  } tx_frame_t;

  tx_frame_t tx_sent[$];
  int tx_next_id = 1;
  bit short_frames = 1'b0;
  int tx_whole = 0;
  int tx_aborted = 0;

  function automatic logic [127:0] tx_word(input int id, input int index);
    return {32'(id), 32'(index), 32'(id * 7919 + index), 32'hA5A5_0000 | 32'(index)};
  endfunction

  function automatic logic [15:0] tx_keep(input int bytes, input int index);
    int left;
    left = bytes - 16 * index;
    return left >= 16 ? 16'hFFFF : 16'((1 << left) - 1);
  endfunction

  // The release side drops the rest of a frame while txq_drop is high and
  // starts again at a frame boundary, as does a core reset.
  initial begin
    forever begin
      @(negedge clk_core);
      if (rst_core_n && !txq_drop) begin
        tx_frame_t frame;
        int words;
        bit dropped;
        frame.id = tx_next_id++;
        frame.bytes = short_frames ? 1 + $urandom % 16 : 1 + $urandom % 400;
        frame.started = $realtime;
        words = (frame.bytes + 15) / 16;
        dropped = 1'b0;
        tx_sent.push_back(frame);
        for (int w = 0; w < words && !dropped; w++) begin
          txq_valid <= 1'b1;
          txq_data <= tx_word(frame.id, w);
          txq_keep <= tx_keep(frame.bytes, w);
          txq_last <= w == words - 1;
          forever begin
            bit taken;
            taken = txq_ready && txq_valid;
            @(negedge clk_core);
            if (taken) break;
            if (txq_drop || !rst_core_n) begin
              dropped = 1'b1;
              break;
            end
          end
          if (txq_drop || !rst_core_n) dropped = 1'b1;
        end
        txq_valid <= 1'b0;
        // Idle now and then, so that some resets find txq_ready high
        if (!short_frames && $urandom % 4 == 0) repeat ($urandom % 40) @(negedge clk_core);
      end
    end
  end

  // MAC monitor: a frame is whole, or cut by a core reset with tuser, or lost
  bit tx_in_frame = 1'b0;
  int tx_id = 0;
  int tx_index = 0;
  int tx_bytes = 0;

  always @(posedge mac_clk) begin
    if (!dut.mac_reset_n) begin
      tx_in_frame = 1'b0;
    end
    else begin
      if (tx_in_frame && !mac_tx_tvalid) begin
        errors++;
        $display("ERROR %0t: gap inside transmit frame %0d", $realtime, tx_id);
      end
      if (mac_tx_tvalid && mac_tx_tready) begin
        checks++;
        if (!tx_in_frame) begin
          bit found;
          tx_id = int'(mac_tx_tdata[127:96]);
          tx_index = 0;
          found = 1'b0;
          while (tx_sent.size() != 0 && !found) begin
            tx_frame_t frame;
            frame = tx_sent.pop_front();
            if (frame.id == tx_id) begin
              found = 1'b1;
              tx_bytes = frame.bytes;
            end
            else if (!at_risk(frame.started)) begin
              errors++;
              $display("ERROR %0t: transmit frame %0d missing", $realtime, frame.id);
            end
          end
          if (!found) begin
            errors++;
            $display("ERROR %0t: transmit word of unknown frame %0d", $realtime, tx_id);
          end
          tx_in_frame = 1'b1;
        end
        if (mac_tx_tuser) begin
          if (!mac_tx_tlast || !core_reset_window) begin
            errors++;
            $display("ERROR %0t: tuser outside a core reset", $realtime);
          end
          tx_aborted++;
          tx_in_frame = 1'b0;
        end
        else begin
          if (mac_tx_tdata !== tx_word(tx_id, tx_index) || mac_tx_tkeep !== tx_keep(tx_bytes, tx_index)
              || mac_tx_tlast !== (tx_index == (tx_bytes + 15) / 16 - 1)) begin
            errors++;
            $display("ERROR %0t: transmit frame %0d word %0d wrong", $realtime, tx_id, tx_index);
          end
          tx_index++;
          if (mac_tx_tlast) begin
            tx_in_frame = 1'b0;
            tx_whole++;
          end
        end
      end
    end
  end

  // MAC backpressure, so that resets also find a last word waiting in the output register
  initial begin
    forever begin
      @(negedge mac_clk);
      mac_tx_tready <= $urandom % 100 >= 20;
    end
  end

  // A cut frame ends at once: tlast and tuser within a few cycles of the core reset
  realtime core_reset_start = 0.0;
  bit cut_pending = 1'b0;
  int cut_id = 0;

  always @(posedge mac_clk) begin
    if (cut_pending && (!tx_in_frame || tx_id != cut_id)) begin
      cut_pending = 1'b0;
    end
    if (cut_pending && $realtime - core_reset_start > 40.0) begin
      errors++;
      $display("ERROR %0t: frame %0d not ended after the core reset", $realtime, tx_id);
      cut_pending = 1'b0;
    end
  end

  // FRAME EVENTS
  // A frame whose last word the partition took gives exactly one txq_sent
  // pulse when it leaves whole, or one txq_cut pulse when a MAC reset alone
  // flushes it. Around a core reset pulses may be missing, as the counters
  // are cleared then.
  typedef struct {
    int id;
    realtime taken;
  } held_t;

  typedef struct {
    realtime ended;
    bit core_window;
  } whole_t;

  held_t held[$];
  whole_t whole_pending[$];
  bit mac_alone_window = 1'b0;
  int cuts_seen = 0;
  int sent_total = 0;
  int cut_total = 0;
  bit mac_down_before = 1'b0;
  int edge_frames = 0;   // last words taken in the first cycle of a MAC flush

  always @(posedge clk_core) begin
    if (mac_alone_window && dut.core_mac_down && !mac_down_before && txq_valid && txq_ready && txq_last) begin
      edge_frames++;
    end
    mac_down_before <= dut.core_mac_down;
  end

  always @(posedge clk_core) begin
    if (rst_core_n && txq_valid && txq_ready && txq_last) begin
      held_t entry;
      entry.id = int'(txq_data[127:96]);
      entry.taken = $realtime;
      held.push_back(entry);
    end
    if (txq_sent) begin
      sent_total++;
      if (whole_pending.size() != 0) begin
        void'(whole_pending.pop_front());
      end
      else if (!core_reset_window) begin
        errors++;
        $display("ERROR %0t: txq_sent without a frame sent whole", $realtime);
      end
    end
    if (txq_cut) begin
      cut_total++;
      cuts_seen++;
      if (!mac_alone_window) begin
        errors++;
        $display("ERROR %0t: txq_cut outside a MAC reset", $realtime);
      end
    end
    if (whole_pending.size() != 0 && whole_pending[0].ended < $realtime - 30.0) begin
      if (!whole_pending[0].core_window && !core_reset_window) begin
        errors++;
        $display("ERROR %0t: no txq_sent for the frame sent whole at %0t", $realtime, whole_pending[0].ended);
      end
      void'(whole_pending.pop_front());
    end
  end

  always @(posedge mac_clk) begin
    if (dut.mac_reset_n && mac_tx_tvalid && mac_tx_tready && mac_tx_tlast && !mac_tx_tuser) begin
      whole_t entry;
      int id;
      id = int'(mac_tx_tdata[127:96]);
      checks++;
      entry.ended = $realtime;
      entry.core_window = core_reset_window;
      whole_pending.push_back(entry);
      for (int k = 0; k < held.size(); k++) begin
        if (held[k].id == id) begin
          held.delete(k);
          break;
        end
      end
    end
  end

  // PORTS CLOSED IN RESET
  // A synchronous reset acts at the edge after it is seen, so the checks
  // start one cycle into each reset.
  logic mac_reset_seen_n = 1'b1;
  logic core_reset_seen_n = 1'b1;

  always @(posedge mac_clk) begin
    if (!dut.mac_reset_n && mac_rx_tvalid && mac_rx_tready) begin
      errors++;
      $display("ERROR %0t: receive word taken in MAC reset", $realtime);
    end
    if (!mac_reset_seen_n && !dut.mac_reset_n && mac_tx_tvalid) begin
      errors++;
      $display("ERROR %0t: transmit word valid in MAC reset", $realtime);
    end
    mac_reset_seen_n <= dut.mac_reset_n;
  end

  always @(posedge clk_core) begin
    if (((!core_reset_seen_n && !rst_core_n) || txq_drop) && txq_ready) begin
      errors++;
      $display("ERROR %0t: txq_ready high in reset or drop", $realtime);
    end
    if (!core_reset_seen_n && !rst_core_n && desc_valid) begin
      errors++;
      $display("ERROR %0t: desc_valid high in core reset", $realtime);
    end
    core_reset_seen_n <= rst_core_n;
  end

  // RESET SEQUENCES
  // The flush handshake must finish while the reset is still held.
  task automatic apply_reset(input bit core, input bit mac);
    realtime offset;
    realtime released;
    offset = 0.001 * real'($urandom % 3000);
    #(offset);
    $display("%0t: reset core %b MAC %b", $realtime, core, mac);
    quiet_from = $realtime;
    settle_until = $realtime + RESET_NS + 400.0;
    if (core) begin
      @(posedge clk_core);
      rst_core_n <= 1'b0;
      core_reset_window = 1'b1;
      core_reset_start = $realtime;
      cut_pending = tx_in_frame && !mac;
      cut_id = tx_id;
    end
    if (core) held.delete();
    if (mac && !core) begin
      mac_alone_window = 1'b1;
      cuts_seen = 0;
    end
    if (mac) rst_mac_n = 1'b0;
    if (mac && core) spurious_allowed = 2;
    #(RESET_NS);
    checks++;
    if (mac && !txq_drop && !core) begin
      errors++;
      $display("ERROR %0t: txq_drop not raised within the MAC reset", $realtime);
    end
    if (mac && !dut.u_clkmux.core_ack_seen) begin
      errors++;
      $display("ERROR %0t: MAC flush handshake not done within the reset", $realtime);
    end
    if (core && !dut.u_clkmux.mac_ack_seen) begin
      errors++;
      $display("ERROR %0t: core flush handshake not done within the reset", $realtime);
    end
    if (core) begin
      @(posedge clk_core);
      rst_core_n <= 1'b1;
    end
    if (mac) rst_mac_n = 1'b1;
    released = $realtime;

    // Back within a few cycles of the slowest clock
    #60.0;
    if (mac && !core) begin
      int expected;
      expected = 0;
      for (int k = held.size() - 1; k >= 0; k--) begin
        if (held[k].taken < released) begin
          expected++;
          held.delete(k);
        end
      end
      checks++;
      if (cuts_seen != expected) begin
        errors++;
        $display("ERROR %0t: %0d frames held at the MAC reset, %0d txq_cut pulses", $realtime, expected, cuts_seen);
      end
      mac_alone_window = 1'b0;
    end
    checks++;
    if (txq_drop || dut.core_flush || dut.mac_flush) begin
      errors++;
      $display("ERROR %0t: partition not back 60 ns after the reset", $realtime);
    end
    #200.0;
    core_reset_window = 1'b0;
    spurious_allowed = 0;
  endtask

  initial begin
    int unsigned seed;
    bit rate50;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("rate50=%d", rate50)) rate50 = 0;
    void'($urandom(seed));
    cfg_rate50 = rate50;
    if (rate50) core_half = 0.83333;
    core_half = core_half * (0.95 + 0.001 * real'($urandom % 100));
    mac100_half = mac100_half * (0.98 + 0.001 * real'($urandom % 40));
    mac50_half = mac50_half * (0.98 + 0.001 * real'($urandom % 40));

    // Every domain together from the start, at minimum length
    #(RESET_NS);
    settle_until = $realtime + 400.0;
    rst_core_n <= 1'b1;
    rst_mac_n = 1'b1;
    #300;

    fork
      begin
        forever begin
          byte_queue_t frame;
          frame = random_frame(10);
          send_rx_frame(frame, 1'($urandom % 4 == 0));
        end
      end
      begin
        for (int n = 0; n < 24; n++) begin
          #(200.0 + 0.01 * real'($urandom % 60000));
          case (n % 3)
            0: apply_reset(1'b0, 1'b1);
            1: apply_reset(1'b1, 1'b0);
            default: apply_reset(1'b1, 1'b1);
          endcase
        end

        // MAC resets alone over one-word frames, so that last words are
        // taken in the cycles around the start of each flush
        short_frames = 1'b1;
        for (int n = 0; n < 16; n++) begin
          #(100.0 + 0.01 * real'($urandom % 20000));
          apply_reset(1'b0, 1'b1);
        end
        short_frames = 1'b0;
        #2000;
      end
    join_any
    disable fork;

    $display("transmit frames whole %0d, ended by a core reset %0d", tx_whole, tx_aborted);
    $display("frame events sent %0d, cut %0d", sent_total, cut_total);
    $display("last words taken in the first cycle of a MAC flush %0d", edge_frames);
    if (tx_aborted == 0 || tx_whole < 100 || cut_total == 0 || edge_frames == 0) begin
      errors++;
      $display("ERROR reset cases not exercised");
    end
    if (checks < 1000) begin
      errors++;
      $display("ERROR only %0d checks", checks);
    end
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
