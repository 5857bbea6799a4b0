// Core resets of the partition against a MAC that holds tready low, and frames offered as txq_ready opens.
module port_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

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

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endfunction

  // FRAME WORDS
  function automatic logic [127:0] frame_word(input int id, input int index);
    return {32'(id), 32'(index), 32'(id * 7919 + index), 32'hA5A5_0000 | 32'(index)};
  endfunction

  function automatic logic [15:0] frame_keep(input int bytes, input int index);
    int left;
    left = bytes - 16 * index;
    return left >= 16 ? 16'hFFFF : 16'((1 << left) - 1);
  endfunction

  // CORE SIDE
  // The release side stops a frame when the core reset comes and offers
  // nothing while it lasts.
  task automatic send_frame(input int id, input int bytes);
    int words;
    words = (bytes + 15) / 16;
    @(negedge clk_core);
    for (int w = 0; w < words; w++) begin
      bit taken;
      txq_valid <= 1'b1;
      txq_data <= frame_word(id, w);
      txq_keep <= frame_keep(bytes, w);
      txq_last <= w == words - 1;
      do begin
        taken = txq_ready && rst_core_n;
        @(negedge clk_core);
      end while (!taken && rst_core_n);
      if (!taken) break;
    end
    txq_valid <= 1'b0;
    txq_last <= 1'b0;
  endtask

  int sent_pulses = 0;

  always @(negedge clk_core) begin
    if (txq_sent) sent_pulses++;
    if (txq_cut) fail("txq_cut without a MAC reset");
  end

  // MAC SIDE
  typedef struct {
    logic [127:0] data;
    logic [15:0] keep;
    logic last;
    logic user;
    longint cycle;
  } word_t;

  word_t taken_words[$];
  longint mac_cycle = 0;
  word_t presented;
  bit holding = 1'b0;

  // The MAC root is derived inside the partition, so the bus is sampled
  // shortly after each falling edge, once the bench's own tready has moved.
  word_t bus;
  logic bus_valid = 1'b0;
  logic bus_ready = 1'b0;

  always @(negedge mac_clk) begin
    #0.1;
    bus.data = mac_tx_tdata;
    bus.keep = mac_tx_tkeep;
    bus.last = mac_tx_tlast;
    bus.user = mac_tx_tuser;
    bus_valid = mac_tx_tvalid;
    bus_ready = mac_tx_tready;
  end

  always @(posedge mac_clk) begin
    mac_cycle++;
    if (bus_valid && bus_ready) begin
      word_t word;
      word = bus;
      word.cycle = mac_cycle;
      taken_words.push_back(word);
    end
    if (holding && (!bus_valid || bus.data !== presented.data || bus.keep !== presented.keep
                    || bus.last !== presented.last || bus.user !== presented.user)) begin
      fail("presented word changed while tready was low");
      holding = 1'b0;
    end
  end

  function automatic string describe(input word_t word);
    return $sformatf("data %h keep %h last %b user %b", word.data, word.keep, word.last, word.user);
  endfunction

  function automatic bit same_word(input word_t word, input logic [127:0] data, input logic [15:0] keep,
                                   input logic last, input logic user);
    return word.data === data && word.keep === keep && word.last === last && word.user === user;
  endfunction

  task automatic pulse_core_reset();
    @(negedge clk_core);
    rst_core_n <= 1'b0;
    #(RESET_NS);
    @(negedge clk_core);
    rst_core_n <= 1'b1;
  endtask

  task automatic wait_idle();
    repeat (20) @(negedge mac_clk);
    while (mac_tx_tvalid) @(negedge mac_clk);
    repeat (20) @(negedge clk_core);
  endtask

  // A frame that the core reset cuts must end with the abort word as soon
  // as the MAC takes the word presented to it, and the next frame must start
  // a frame of its own.
  int abort_trials = 0;
  int abort_failures = 0;

  task automatic abort_trial(input int id, input int words_in, input bit ready_in_reset);
    int failures;
    int first;
    int presented_index;
    int next_bytes;
    longint presented_cycle;
    failures = errors;
    taken_words = {};
    sent_pulses = 0;
    next_bytes = 200;

    // MAC takes words_in words, then holds tready low with a word presented
    fork
      send_frame(id, 600);
    join_none
    while (taken_words.size() < words_in) @(negedge mac_clk);
    @(negedge mac_clk);
    checks++;
    if (!mac_tx_tvalid) begin
      fail($sformatf("abort trial %0d: no word presented after %0d words", id, taken_words.size()));
    end
    mac_tx_tready <= 1'b0;
    presented.data = mac_tx_tdata;
    presented.keep = mac_tx_tkeep;
    presented.last = mac_tx_tlast;
    presented.user = mac_tx_tuser;
    presented_index = taken_words.size();
    holding = 1'b1;

    // Core reset 30 ns later, tready raised 100 ns after it ends or inside it
    #30.0;
    if (ready_in_reset) begin
      fork
        pulse_core_reset();
        begin
          #(RESET_NS / 2);
          @(negedge mac_clk);
          holding = 1'b0;
          mac_tx_tready <= 1'b1;
        end
      join
    end
    else begin
      pulse_core_reset();
      #100.0;
      @(negedge mac_clk);
      holding = 1'b0;
      mac_tx_tready <= 1'b1;
    end
    repeat (40) @(negedge mac_clk);

    // The next packet, released after the reset
    send_frame(id + 1, next_bytes);
    wait_idle();

    // Words of the cut frame, then the abort word in the next cycle
    checks++;
    if (taken_words.size() < presented_index + 1) begin
      fail($sformatf("abort trial %0d: presented word never taken", id));
    end
    else begin
      for (int w = 0; w <= presented_index; w++) begin
        if (!same_word(taken_words[w], frame_word(id, w), 16'hFFFF, 1'b0, 1'b0)) begin
          fail($sformatf("abort trial %0d: word %0d of the cut frame is %s", id, w, describe(taken_words[w])));
        end
      end
      presented_cycle = taken_words[presented_index].cycle;
    end
    checks++;
    if (taken_words.size() < presented_index + 2) begin
      fail($sformatf("abort trial %0d: no word after the presented one", id));
    end
    else begin
      word_t after;
      after = taken_words[presented_index + 1];
      if (!same_word(after, 128'd0, 16'hFFFF, 1'b1, 1'b1)) begin
        fail($sformatf("abort trial %0d: word after the presented one is %s, not the abort word", id, describe(after)));
      end
      else if (after.cycle != presented_cycle + 1) begin
        fail($sformatf("abort trial %0d: abort word %0d cycles after the presented word", id, after.cycle - presented_cycle));
      end
    end

    // The next packet whole, as its own frame
    first = presented_index + 2;
    checks++;
    if (taken_words.size() != first + (next_bytes + 15) / 16) begin
      fail($sformatf("abort trial %0d: %0d words taken in all, expected %0d", id, taken_words.size(),
                     first + (next_bytes + 15) / 16));
    end
    for (int w = 0; w < (next_bytes + 15) / 16 && first + w < taken_words.size(); w++) begin
      if (!same_word(taken_words[first + w], frame_word(id + 1, w), frame_keep(next_bytes, w),
                     w == (next_bytes + 15) / 16 - 1, 1'b0)) begin
        fail($sformatf("abort trial %0d: word %0d of the next frame is %s", id, w, describe(taken_words[first + w])));
      end
    end

    // One txq_sent, for the next frame only
    checks++;
    if (sent_pulses != 1) begin
      fail($sformatf("abort trial %0d: %0d txq_sent pulses, expected 1 for the next frame", id, sent_pulses));
    end

    abort_trials++;
    if (errors != failures) abort_failures++;
  endtask

  // A one-word frame offered from the first cycle that txq_ready is high
  // after a core reset must leave whole and give one txq_sent.
  int reopen_trials = 0;
  int reopen_unreported = 0;
  int reopen_failures = 0;

  task automatic reopen_trial(input int id);
    int failures;
    int bytes;
    failures = errors;
    bytes = 1 + $urandom % 16;
    #(0.001 * real'($urandom % 3000));
    pulse_core_reset();
    taken_words = {};
    sent_pulses = 0;
    while (!txq_ready) @(negedge clk_core);
    send_frame(id, bytes);
    wait_idle();
    #60.0;

    checks++;
    if (taken_words.size() != 1 || !same_word(taken_words[0], frame_word(id, 0), frame_keep(bytes, 0), 1'b1, 1'b0)) begin
      fail($sformatf("reopen trial %0d: %0d words left, first %s", id, taken_words.size(),
                     taken_words.size() != 0 ? describe(taken_words[0]) : "none"));
    end
    checks++;
    if (sent_pulses != 1) begin
      fail($sformatf("reopen trial %0d: %0d txq_sent pulses for a frame that left whole", id, sent_pulses));
      if (sent_pulses == 0) reopen_unreported++;
    end
    reopen_trials++;
    if (errors != failures) reopen_failures++;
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

    #(RESET_NS);
    rst_core_n <= 1'b1;
    rst_mac_n = 1'b1;
    #300;

    // CUT FRAME HELD THROUGH A CORE RESET
    for (int trial = 0; trial < 10; trial++) begin
      abort_trial(100 + 10 * trial, 1 + trial % 5, trial >= 8);
    end
    $display("abort trials %0d, failed %0d", abort_trials, abort_failures);

    // FRAMES OFFERED AS TXQ_READY OPENS
    for (int trial = 0; trial < 40; trial++) begin
      reopen_trial(1000 + trial);
    end
    $display("reopen trials %0d, failed %0d, frames with no txq_sent %0d", reopen_trials, reopen_failures,
             reopen_unreported);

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
    #200us;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
