// Transmit path of the partition: crossing, gap-free frames, line rate and pacing.
module port_tx_tb #(
  parameter int TX_FIFO_DEPTH = 12
);

  timeunit 1ns;
  timeprecision 1ps;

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
  logic cfg_pace_en = 1'b0;

  logic mac_rx_tready;
  logic mac_tx_tvalid;
  logic mac_tx_tready = 1'b1;
  logic [127:0] mac_tx_tdata;
  logic [15:0] mac_tx_tkeep;
  logic mac_tx_tlast;
  logic mac_tx_tuser;
  logic desc_valid;
  logic desc_status;
  logic [31:0] desc_data;
  logic txq_valid = 1'b0;
  logic txq_ready;
  logic [127:0] txq_data = '0;
  logic [15:0] txq_keep = '0;
  logic txq_last = 1'b0;
  logic [17:0] txq_time = '0;
  logic txq_late = 1'b0;
  logic txq_drop;
  logic txq_sent;
  logic txq_cut;
  logic [7:0] scan_out;

  rsync_port #(.TX_FIFO_DEPTH(TX_FIFO_DEPTH)) dut (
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
    .mac_rx_tvalid (1'b0),
    .mac_rx_tready (mac_rx_tready),
    .mac_rx_tdata  (128'd0),
    .mac_rx_tkeep  (16'd0),
    .mac_rx_tlast  (1'b0),
    .mac_rx_tuser  (1'b0),
    .mac_tx_tvalid (mac_tx_tvalid),
    .mac_tx_tready (mac_tx_tready),
    .mac_tx_tdata  (mac_tx_tdata),
    .mac_tx_tkeep  (mac_tx_tkeep),
    .mac_tx_tlast  (mac_tx_tlast),
    .mac_tx_tuser  (mac_tx_tuser),
    .desc_valid    (desc_valid),
    .desc_ready    (1'b1),
    .desc_status   (desc_status),
    .desc_data     (desc_data),
    .txq_valid     (txq_valid),
    .txq_ready     (txq_ready),
    .txq_data      (txq_data),
    .txq_keep      (txq_keep),
    .txq_last      (txq_last),
    .txq_time      (txq_time),
    .txq_late      (txq_late),
    .txq_drop      (txq_drop),
    .txq_sent      (txq_sent),
    .txq_cut       (txq_cut),
    .cfg_rate50    (cfg_rate50),
    .cfg_pace_en   (cfg_pace_en),
    .cfg_hash_mask (4'd0)
  );

  wire mac_clk = dut.mac_clk;

  // FRAMES
  typedef struct {
    int bytes;
    bit empty_tail;   // one more last word with no byte
    bit [17:0] capture;
    bit late;
    int seed;
  } frame_t;

  frame_t to_send[$];
  frame_t to_check[$];
  int errors = 0;
  int checks = 0;
  int supply_percent = 100;
  bit supply_line_rate = 1'b0;   // at least 2 words in every 3 core cycles
  bit check_gaps = 1'b1;
  int first_word_pause = 0;       // core cycles after each frame's first word
  int skipped = 3;
  int ready_percent = 100;
  longint mac_cycle = 0;

  function automatic logic [127:0] word_data(input frame_t frame, input int index);
    logic [127:0] data;
    int unsigned state;
    state = frame.seed * 7919 + index * 104729 + 17;
    for (int k = 0; k < 4; k++) begin
      state = state * 1103515245 + 12345;
      data[32*k +: 32] = state;
    end
    return data;
  endfunction

  function automatic logic [15:0] word_keep(input frame_t frame, input int index);
    int left;
    left = frame.bytes - 16 * index;
    if (left <= 0) return 16'd0;
    return left >= 16 ? 16'hFFFF : 16'((1 << left) - 1);
  endfunction

  function automatic int frame_words(input frame_t frame);
    return (frame.bytes + 15) / 16 + int'(frame.empty_tail);
  endfunction

  // CORE SIDE DRIVER
  // Words go out at the falling edge and are taken at the next rising edge
  // while txq_ready is high, one a core cycle when supply_percent is 100.
  initial begin
    forever begin
      @(negedge clk_core);
      if (to_send.size() != 0 && rst_core_n) begin
        frame_t frame;
        int words;
        frame = to_send.pop_front();
        to_check.push_back(frame);
        words = frame_words(frame);
        for (int w = 0; w < words; w++) begin
          // A core cycle is skipped at most once in three when the supply
          // has to keep up with the line
          while ($urandom % 100 >= supply_percent && (!supply_line_rate || skipped >= 2)) begin
            txq_valid <= 1'b0;
            skipped = 0;
            @(negedge clk_core);
          end
          skipped++;
          txq_valid <= 1'b1;
          txq_data <= word_data(frame, w);
          txq_keep <= word_keep(frame, w);
          txq_last <= w == words - 1;
          txq_time <= (w == 0) ? frame.capture : 18'($urandom);
          txq_late <= (w == 0) ? frame.late : 1'($urandom);
          forever begin
            bit taken;
            taken = txq_ready;
            @(negedge clk_core);
            if (taken) break;
          end
          if (w == 0 && first_word_pause != 0) begin
            txq_valid <= 1'b0;
            repeat (first_word_pause) @(negedge clk_core);
          end
        end
        txq_valid <= 1'b0;
      end
    end
  end

  // MAC SIDE
  bit in_frame = 1'b0;
  int word_index = 0;
  frame_t current;
  longint start_cycle[$];
  longint end_cycle[$];
  bit start_seen = 1'b0;
  longint busy_cycles = 0;
  longint window_cycles = 0;
  bit measuring = 1'b0;

  // FRAME EVENTS
  // Every frame that leaves whole gives one txq_sent pulse and none is cut.
  // Keep is all zeros while tvalid is low.
  int frames_whole = 0;
  int sent_events = 0;
  int empty_words = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && txq_sent) sent_events++;
    if (rst_core_n && txq_cut) begin
      errors++;
      $display("ERROR txq_cut without a MAC reset");
    end
  end

  always @(posedge mac_clk) begin
    if (rst_mac_n && !mac_tx_tvalid) begin
      checks++;
      if (mac_tx_tkeep !== 16'd0) begin
        errors++;
        $display("ERROR keep %h on an idle cycle", mac_tx_tkeep);
      end
    end
    if (mac_tx_tvalid && mac_tx_tready && mac_tx_tlast) frames_whole++;
    if (mac_tx_tvalid && mac_tx_tready && mac_tx_tkeep == 16'd0) empty_words++;
  end

  task automatic check_sent_events();
    checks++;
    if (sent_events != frames_whole) begin
      errors++;
      $display("ERROR %0d frames sent whole, %0d txq_sent pulses", frames_whole, sent_events);
    end
  endtask

  always @(posedge mac_clk) begin
    mac_cycle++;
    if (measuring) begin
      window_cycles++;
      if (mac_tx_tvalid && mac_tx_tready) busy_cycles++;
    end
    // First cycle in which each frame's first word is valid
    if (mac_tx_tvalid && !in_frame && !start_seen) begin
      start_cycle.push_back(mac_cycle);
      start_seen = 1'b1;
    end
    if (in_frame && !mac_tx_tvalid && check_gaps) begin
      errors++;
      $display("ERROR gap inside a frame at word %0d", word_index);
    end
    if (mac_tx_tvalid && mac_tx_tready) begin
      if (!in_frame) begin
        if (to_check.size() == 0) begin
          errors++;
          $display("ERROR word with no frame sent");
        end
        else begin
          current = to_check.pop_front();
        end
        word_index = 0;
        in_frame = 1'b1;
      end
      checks++;
      if (mac_tx_tdata !== word_data(current, word_index)
          || mac_tx_tkeep !== word_keep(current, word_index)
          || mac_tx_tlast !== (word_index == frame_words(current) - 1)
          || mac_tx_tuser !== 1'b0) begin
        errors++;
        $display("ERROR frame of %0d bytes word %0d: data %h keep %h last %b user %b", current.bytes, word_index,
                 mac_tx_tdata, mac_tx_tkeep, mac_tx_tlast, mac_tx_tuser);
      end
      word_index++;
      if (mac_tx_tlast) begin
        in_frame = 1'b0;
        start_seen = 1'b0;
        end_cycle.push_back(mac_cycle);
      end
    end
  end

  initial begin
    forever begin
      @(negedge mac_clk);
      mac_tx_tready <= ($urandom % 100) < ready_percent;
    end
  end

  task automatic wait_sent();
    int timeout;
    timeout = 0;
    while ((to_send.size() != 0 || to_check.size() != 0 || in_frame) && timeout < 400000) begin
      @(posedge mac_clk);
      timeout++;
    end
    if (timeout >= 400000) begin
      errors++;
      $display("ERROR frames not sent: %0d queued, %0d in flight", to_send.size(), to_check.size());
    end
    repeat (20) @(posedge mac_clk);
    check_sent_events();
  endtask

  // FIRST WORD LATENCY
  // From the core edge that takes a frame's first word into an idle
  // partition to the MAC edge that raises tvalid. The word that completes the
  // start level is taken DEPTH - 7 core cycles after the first and written a
  // cycle later, then the write pointer takes up to three MAC edges to start
  // the frame (phase, second synchronizer stage, output register).
  bit core_in_frame = 1'b0;
  realtime first_taken = 0.0;

  always @(posedge clk_core) begin
    if (txq_valid && txq_ready) begin
      if (!core_in_frame) first_taken = $realtime;
      core_in_frame = !txq_last;
    end
  end

  task automatic first_word_latency(input int frames, input realtime mac_period);
    realtime worst;
    realtime bound;
    worst = 0.0;
    bound = real'(TX_FIFO_DEPTH - 6) * 2.0 * core_half + 3.0 * mac_period;
    supply_percent = 100;
    ready_percent = 100;
    for (int n = 0; n < frames; n++) begin
      realtime latency;
      #(0.001 * real'($urandom % 3000));
      to_send.push_back(make_frame(200, 600));
      @(posedge mac_tx_tvalid);
      latency = $realtime - first_taken;
      if (latency > worst) worst = latency;
      wait_sent();
    end
    $display("worst first word latency %0.2f ns, bound %0.2f ns", worst, bound);
    checks++;
    if (worst > bound + 0.01 || worst == 0.0) begin
      errors++;
      $display("ERROR first word latency above the bound");
    end
  endtask

  function automatic frame_t make_frame(input int low, input int high);
    frame_t frame;
    frame.bytes = low + $urandom % (high - low + 1);
    frame.empty_tail = 1'b0;
    frame.capture = 18'($urandom);
    frame.late = 1'b0;
    frame.seed = $urandom;
    return frame;
  endfunction

  // LINE RATE
  // Continuous supply and tready: every MAC cycle must carry a word.
  task automatic line_rate(input int frames, input int low, input int high);
    real share;
    supply_percent = 100;
    ready_percent = 100;
    for (int n = 0; n < frames; n++) to_send.push_back(make_frame(low, high));
    repeat (60) @(posedge mac_clk);
    busy_cycles = 0;
    window_cycles = 0;
    measuring = 1'b1;
    while (to_send.size() > 4) @(posedge mac_clk);
    measuring = 1'b0;
    wait_sent();
    share = 100.0 * real'(busy_cycles) / real'(window_cycles);
    $display("line rate %0d to %0d bytes: %0.2f%% of MAC cycles carry a word", low, high, share);
    checks++;
    if (share < 99.9) begin
      errors++;
      $display("ERROR line rate not held");
    end
  endtask

  // PACING
  // The bench keeps its own replay clock, loaded at the first frame's start.
  task automatic paced(input int frames, input bit rate50);
    frame_t sent[$];
    longint load_cycle;
    bit [17:0] load_time;
    bit [17:0] capture;
    int tick;
    tick = rate50 ? 4 : 8;
    supply_percent = 100;
    ready_percent = 100;
    start_cycle = {};
    end_cycle = {};
    cfg_pace_en = 1'b1;
    repeat (20) @(posedge mac_clk);
    capture = 18'($urandom);
    for (int n = 0; n < frames; n++) begin
      frame_t frame;
      frame = make_frame(60, 400);
      case ($urandom % 6)
        0: capture = capture;
        1: capture = capture - 18'($urandom % 20);
        2: capture = capture + 18'($urandom % 200);
        default: capture = capture + 18'($urandom % 12);
      endcase
      frame.capture = capture;
      frame.late = ($urandom % 10) == 0;
      to_send.push_back(frame);
      sent.push_back(frame);
    end
    wait_sent();
    cfg_pace_en = 1'b0;
    repeat (20) @(posedge mac_clk);
    if (start_cycle.size() != frames) begin
      errors++;
      $display("ERROR %0d frame starts seen for %0d frames", start_cycle.size(), frames);
      return;
    end
    load_cycle = start_cycle[0];
    load_time = sent[0].capture;
    for (int n = 1; n < frames; n++) begin
      bit [17:0] replay;
      bit [17:0] distance;
      bit [17:0] delta;
      longint due_cycle;
      longint latest;
      // The word is seen one edge after the start, decided on the replay
      // clock of the edge before
      replay = load_time + 18'((start_cycle[n] - 1 - load_cycle) / tick);
      distance = replay - sent[n].capture;
      checks++;
      if (!sent[n].late && distance[17]) begin
        errors++;
        $display("ERROR frame %0d started early: replay %0d capture %0d", n, replay, sent[n].capture);
      end
      delta = sent[n].capture - load_time;
      due_cycle = (sent[n].late || delta[17]) ? 0 : load_cycle + 1 + longint'(delta) * tick;
      latest = (due_cycle > end_cycle[n-1]) ? due_cycle : end_cycle[n-1];
      checks++;
      if (start_cycle[n] > latest + 6) begin
        errors++;
        $display("ERROR frame %0d started at %0d, due at %0d, previous end %0d", n, start_cycle[n], due_cycle,
                 end_cycle[n-1]);
      end
    end
  endtask

  initial begin
    int unsigned seed;
    bit rate50;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("rate50=%d", rate50)) rate50 = 0;
    void'($urandom(seed));

    cfg_rate50 = rate50;
    if (rate50) core_half = 0.83333;
    core_half = core_half * (0.97 + 0.001 * real'($urandom % 60));
    rst_core_n = 1'b0;
    rst_mac_n = 1'b0;
    #200;
    rst_core_n = 1'b1;
    rst_mac_n = 1'b1;
    repeat (20) @(posedge mac_clk);

    // RANDOM SUPPLY AND BACKPRESSURE
    // A supply below the line rate may leave gaps, so only the words are
    // checked. Some frames end with an empty word, which must keep all its
    // keep bits low, bit 0 among them.
    check_gaps = 1'b0;
    for (int phase = 0; phase < 4; phase++) begin
      supply_percent = 20 + $urandom % 81;
      ready_percent = 30 + $urandom % 71;
      for (int n = 0; n < 60; n++) begin
        frame_t frame;
        frame = make_frame(1, 300);
        frame.empty_tail = $urandom % 8 == 0;
        to_send.push_back(frame);
      end
      wait_sent();
    end
    check_gaps = 1'b1;
    checks++;
    if (empty_words == 0) begin
      errors++;
      $display("ERROR no empty last word sent");
    end

    // SUPPLY AT THE LINE RATE, RANDOM BACKPRESSURE
    supply_line_rate = 1'b1;
    for (int phase = 0; phase < 4; phase++) begin
      supply_percent = 50;
      ready_percent = (phase == 0) ? 100 : 50 + $urandom % 51;
      for (int n = 0; n < 40; n++) to_send.push_back(make_frame(1, 1518));
      wait_sent();
    end
    supply_line_rate = 1'b0;

    // SUPPLY PAUSED AFTER EACH FIRST WORD
    // The frame must wait for the rest instead of starting on its first word.
    supply_percent = 100;
    ready_percent = 100;
    first_word_pause = 6;
    for (int n = 0; n < 40; n++) begin
      to_send.push_back(make_frame(200, 600));
      wait_sent();
    end
    first_word_pause = 0;

    // LINE RATE
    line_rate(40, 1400, 1518);
    line_rate(200, 60, 200);
    line_rate(300, 60, 70);

    // PACING
    paced(120, rate50);
    paced(60, rate50);

    // LATENCY
    first_word_latency(40, rate50 ? 2.0 * mac50_half : 2.0 * mac100_half);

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
    #20ms;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
