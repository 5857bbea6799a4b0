// Unit bench of the expected table and flow state against a transaction-level model of the hold-and-release rules.

module match_tb;

  // EXPECTED OUTCOMES
  localparam int EXPECT_AUTO = 0;
  localparam int EXPECT_ONCE = 1;
  localparam int EXPECT_WAIT = 2;
  localparam int EXPECT_EITHER = 3;
  localparam int EXPECT_TIMEOUT = 4;   // waits, and nothing may release it before its timeout

  // LATENCY LIMITS IN CORE CYCLES
  localparam longint ONCE_MAX = 64;
  localparam longint HIT_MAX = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  logic        intake_valid = 1'b0;
  logic        intake_ready;
  logic [31:0] intake_sig = '0;
  logic [1:0]  intake_port = '0;
  logic [9:0]  intake_flow = '0;
  logic [1:0]  intake_egress = '0;
  logic [8:0]  intake_head = '0;
  logic [3:0]       return_valid = '0;
  logic [3:0]       return_ready;
  logic [3:0][31:0] return_sig = '0;
  logic        release_valid;
  logic        release_ready = 1'b1;
  logic [8:0]  release_head;
  logic [1:0]  release_egress;
  logic        release_timeout;
  logic        release_late;

  logic        flow_read_valid;
  logic [9:0]  flow_read_flow;
  logic [31:0] flow_read_sig;
  logic [1:0]  flow_read_port;
  logic        flow_result_valid;
  logic        flow_result_match;
  logic [14:0] flow_result_stamp;
  logic        flow_notice_valid;
  logic [9:0]  flow_notice_flow;
  logic [31:0] flow_notice_sig;
  logic [1:0]  flow_notice_port;
  logic [14:0] flow_notice_stamp;
  logic        flow_write_valid;
  logic        flow_write_ready;
  logic [9:0]  flow_write_flow;
  logic [31:0] flow_write_sig;
  logic [1:0]  flow_write_port;
  logic        flow_hold;
  logic        flow_clear;
  logic        flow_busy;
  logic [14:0] flow_time_now;
  logic [14:0] flow_time_low;
  logic [14:0] flow_dead_high;
  logic        flow_dead_wrap;

  logic [9:0]  cfg_timeout_us = 10'd2;
  logic [9:0]  cfg_ret_life_us = 10'd3;
  logic        cfg_rate50 = 1'b0;
  logic        clear_tables = 1'b0;
  logic        clear_busy;
  logic        event_ret_dropped;
  logic        event_overflow_stall;

  initial forever #0.4165ns clk = ~clk;

  rsync_match u_match (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .intake_valid         (intake_valid),
    .intake_ready         (intake_ready),
    .intake_sig           (intake_sig),
    .intake_port          (intake_port),
    .intake_flow          (intake_flow),
    .intake_egress        (intake_egress),
    .intake_head          (intake_head),
    .return_valid         (return_valid),
    .return_ready         (return_ready),
    .return_sig           (return_sig),
    .release_valid        (release_valid),
    .release_ready        (release_ready),
    .release_head         (release_head),
    .release_egress       (release_egress),
    .release_timeout      (release_timeout),
    .release_late         (release_late),
    .flow_read_valid      (flow_read_valid),
    .flow_read_flow       (flow_read_flow),
    .flow_read_sig        (flow_read_sig),
    .flow_read_port       (flow_read_port),
    .flow_result_valid    (flow_result_valid),
    .flow_result_match    (flow_result_match),
    .flow_result_stamp    (flow_result_stamp),
    .flow_notice_valid    (flow_notice_valid),
    .flow_notice_flow     (flow_notice_flow),
    .flow_notice_sig      (flow_notice_sig),
    .flow_notice_port     (flow_notice_port),
    .flow_notice_stamp    (flow_notice_stamp),
    .flow_write_valid     (flow_write_valid),
    .flow_write_ready     (flow_write_ready),
    .flow_write_flow      (flow_write_flow),
    .flow_write_sig       (flow_write_sig),
    .flow_write_port      (flow_write_port),
    .flow_hold            (flow_hold),
    .flow_clear           (flow_clear),
    .flow_busy            (flow_busy),
    .flow_time_now        (flow_time_now),
    .flow_time_low        (flow_time_low),
    .flow_dead_high       (flow_dead_high),
    .flow_dead_wrap       (flow_dead_wrap),
    .cfg_timeout_us       (cfg_timeout_us),
    .cfg_ret_life_us      (cfg_ret_life_us),
    .cfg_rate50           (cfg_rate50),
    .clear_tables         (clear_tables),
    .clear_busy           (clear_busy),
    .event_ret_dropped    (event_ret_dropped),
    .event_overflow_stall (event_overflow_stall)
  );

  rsync_flow u_flow (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .time_now     (flow_time_now),
    .time_low     (flow_time_low),
    .dead_high    (flow_dead_high),
    .dead_wrap    (flow_dead_wrap),
    .read_valid   (flow_read_valid),
    .read_flow    (flow_read_flow),
    .read_sig     (flow_read_sig),
    .read_port    (flow_read_port),
    .result_valid (flow_result_valid),
    .result_match (flow_result_match),
    .result_stamp (flow_result_stamp),
    .notice_valid (flow_notice_valid),
    .notice_flow  (flow_notice_flow),
    .notice_sig   (flow_notice_sig),
    .notice_port  (flow_notice_port),
    .notice_stamp (flow_notice_stamp),
    .write_valid  (flow_write_valid),
    .write_ready  (flow_write_ready),
    .write_flow   (flow_write_flow),
    .write_sig    (flow_write_sig),
    .write_port   (flow_write_port),
    .hold         (flow_hold),
    .clear_start  (flow_clear),
    .busy         (flow_busy)
  );

  // BENCH STATE
  typedef struct {
    logic [31:0] sig;
    logic [1:0]  port;
    logic [9:0]  flow;
    logic [1:0]  egress;
    logic [8:0]  head;
    int          expect_kind;
  } intake_item;

  intake_item  intake_queue[$];
  logic [31:0] return_queue[4][$];

  longint cycle = 0;
  int     errors = 0;
  int     checks = 0;
  int     released_count = 0;
  int     timeout_count = 0;
  int     late_count = 0;
  int     dropped_events = 0;
  int     stall_events = 0;
  int     ready_percent = 100;
  longint window = 0;                // cycles either side of an event in which the model accepts both outcomes
  longint last_release_cycle = 0;
  int     last_release_head = 0;

  // packets by head cell
  logic        held [512];
  logic [33:0] held_key [512];
  logic [9:0]  held_flow [512];
  logic [1:0]  held_egress [512];
  longint      held_accept [512];
  longint      held_seq [512];
  int          held_expect [512];
  longint      held_deadline [512];
  longint      intake_seq = 0;

  // model: returns by key, flow words
  longint      key_return [logic [33:0]];
  longint      key_evidence [logic [33:0]];   // last intake of the key expected to find its predecessor back
  logic        flow_named [1024];
  logic        flow_sure [1024];
  logic [33:0] flow_key [1024];
  longint      flow_time [1024];

  function automatic longint us_cycles(input longint us);
    return us * (cfg_rate50 ? 600 : 1200);
  endfunction

  function automatic logic [31:0] make_sig(input int bank, input int set, input int tag);
    return {23'(tag), 8'(set), 1'(bank)};
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // MODEL OF THE RULES
  // Returns 1 for evidence, 0 for none and 2 where the outcome is open.
  function automatic int age_class(input longint age);
    longint life;
    life = us_cycles(longint'(cfg_ret_life_us));
    if (age <= window) begin
      return 2;
    end
    if (age < life - window) begin
      return 1;
    end
    if (age > life + us_cycles(2) + window) begin
      return 0;
    end
    return 2;
  endfunction

  function automatic int predict(input logic [33:0] key, input logic [9:0] flow);
    int record_class;
    int flow_class;
    record_class = key_return.exists(key) ? age_class(cycle - key_return[key]) : 0;
    flow_class = 0;
    if (flow_named[flow] && flow_key[flow] == key) begin
      flow_class = age_class(cycle - flow_time[flow]);
      if (!flow_sure[flow] && flow_class == 1) begin
        flow_class = 2;
      end
    end else if (flow_named[flow] && (cycle - flow_time[flow]) <= window) begin
      flow_class = 2;
    end
    if (record_class == 1 || flow_class == 1) begin
      return EXPECT_ONCE;
    end
    if (record_class == 2 || flow_class == 2) begin
      return EXPECT_EITHER;
    end
    return EXPECT_WAIT;
  endfunction

  task automatic model_intake(input intake_item item);
    logic [33:0] key;
    key = {item.sig, item.port};
    if (held[item.head]) begin
      fail($sformatf("bench reused head %0d", item.head));
    end
    held[item.head] = 1'b1;
    held_key[item.head] = key;
    held_flow[item.head] = item.flow;
    held_egress[item.head] = item.egress;
    held_accept[item.head] = cycle;
    held_seq[item.head] = intake_seq++;
    held_expect[item.head] = (item.expect_kind == EXPECT_AUTO) ? predict(key, item.flow) : item.expect_kind;
    case (held_expect[item.head])
      EXPECT_ONCE: held_deadline[item.head] = cycle + ONCE_MAX;
      default: held_deadline[item.head] = cycle + us_cycles(longint'(cfg_timeout_us) + 2);
    endcase
    if (held_expect[item.head] == EXPECT_ONCE || held_expect[item.head] == EXPECT_EITHER) begin
      key_evidence[key] = cycle;
    end
  endtask

  task automatic model_return(input logic [33:0] key);
    longint timeout;
    timeout = us_cycles(longint'(cfg_timeout_us));
    key_return[key] = cycle;
    for (int head = 0; head < 512; head++) begin
      if (held[head] && held_key[head] == key) begin
        if (cycle - held_accept[head] > window && cycle - held_accept[head] < timeout - window) begin
          if (held_expect[head] != EXPECT_ONCE && held_expect[head] != EXPECT_TIMEOUT) begin
            held_expect[head] = EXPECT_WAIT;
            held_deadline[head] = cycle + HIT_MAX;
          end
          flow_named[held_flow[head]] = 1'b1;
          flow_sure[held_flow[head]] = 1'b1;
          flow_key[held_flow[head]] = key;
          flow_time[held_flow[head]] = cycle;
        end else if (cycle - held_accept[head] <= window) begin
          flow_named[held_flow[head]] = 1'b1;
          flow_sure[held_flow[head]] = 1'b0;
          flow_key[held_flow[head]] = key;
          flow_time[held_flow[head]] = cycle;
        end
      end
    end
  endtask

  task automatic model_clear();
    key_return.delete();
    for (int flow = 0; flow < 1024; flow++) begin
      flow_named[flow] = 1'b0;
    end
  endtask

  // RELEASE CHECK
  task automatic check_release(input int head, input logic [1:0] egress, input logic timed_out,
                               input logic late);
    longint age;
    logic [33:0] key;
    real us;
    checks++;
    if (!held[head]) begin
      fail($sformatf("release of head %0d that is not held", head));
      return;
    end
    key = held_key[head];
    age = cycle - held_accept[head];
    if (egress != held_egress[head]) begin
      fail($sformatf("head %0d released to egress %0d, expected %0d", head, egress, held_egress[head]));
    end
    for (int other = 0; other < 512; other++) begin
      if (other != head && held[other] && held_key[other] == key && held_seq[other] < held_seq[head]) begin
        fail($sformatf("head %0d (intake %0d, expect %0d, timeout %0d) released ahead of older head %0d (intake %0d, expect %0d)",
                       head, held_accept[head], held_expect[head], timed_out, other, held_accept[other], held_expect[other]));
      end
    end
    // Late only after a hold of 2^16 ticks of 10.24 ns (671.089 us), and always
    // from 671.167 us; a quarter of a microsecond covers the intake and
    // release stages around the table.
    us = real'(age) / real'(us_cycles(1));
    if (late) begin
      late_count++;
      if (us < 671.089) begin
        fail($sformatf("head %0d late after %0.3f us", head, us));
      end
    end else if (us > 671.167 + 0.25) begin
      fail($sformatf("head %0d not late after %0.3f us", head, us));
    end
    if (timed_out) begin
      timeout_count++;
      if (held_expect[head] == EXPECT_ONCE) begin
        fail($sformatf("head %0d timed out but had its predecessor back", head));
      end
      if (age < us_cycles(longint'(cfg_timeout_us))) begin
        fail($sformatf("head %0d timed out after %0d cycles, before TIMEOUT", head, age));
      end
      // a core clock 200 ppm fast must not release it early either
      if (age * 4999 < us_cycles(longint'(cfg_timeout_us)) * 5000) begin
        fail($sformatf("head %0d timed out after %0d cycles, before TIMEOUT with the clock 200 ppm fast", head, age));
      end
      if (age > us_cycles(longint'(cfg_timeout_us) + 2)) begin
        fail($sformatf("head %0d timed out after %0d cycles, later than TIMEOUT + 2 us", head, age));
      end
    end else begin
      if (held_expect[head] == EXPECT_TIMEOUT) begin
        fail($sformatf("head %0d released before its timeout", head));
      end
      if (held_expect[head] == EXPECT_WAIT) begin
        if (!((key_return.exists(key) && key_return[key] >= held_accept[head] - window)
              || (key_evidence.exists(key) && key_evidence[key] > held_accept[head]))) begin
          fail($sformatf("head %0d released with no return or later evidence", head));
        end
      end
    end
    held[head] = 1'b0;
    released_count++;
    last_release_cycle = cycle;
    last_release_head = head;
  endtask

  // DRIVERS AND MONITORS
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (intake_valid && intake_ready) begin
        model_intake(intake_queue[0]);
        void'(intake_queue.pop_front());
      end
      for (int port = 0; port < 4; port++) begin
        if (return_valid[port] && return_ready[port]) begin
          model_return({return_sig[port], 2'(port)});
          void'(return_queue[port].pop_front());
        end
      end
      if (release_valid && release_ready) begin
        check_release(int'(release_head), release_egress, release_timeout, release_late);
      end
      if (event_ret_dropped) begin
        dropped_events++;
      end
      if (event_overflow_stall) begin
        stall_events++;
      end
      // occupancy registers of the release batches against their contents
      for (int bank = 0; bank < 2; bank++) begin
        if (u_match.u_batch.held_any[bank] != (u_match.u_batch.count[bank] != 5'd0)
            || u_match.u_batch.held_one[bank] != (u_match.u_batch.count[bank] == 5'd1)
            || (u_match.u_batch.held_one[bank] && u_match.u_batch.one_writes[bank] != u_match.u_batch.needs_write[bank])) begin
          fail($sformatf("batch %0d occupancy registers disagree with its %0d releases", bank, u_match.u_batch.count[bank]));
        end
      end
      for (int head = 0; head < 512; head++) begin
        if (held[head] && cycle > held_deadline[head]) begin
          fail($sformatf("head %0d not released by cycle %0d (expect %0d, intake at %0d)",
                         head, held_deadline[head], held_expect[head], held_accept[head]));
          held_deadline[head] = 64'h7fff_ffff_ffff_ffff;
        end
      end
    end
    if (intake_queue.size() > 0) begin
      intake_valid <= 1'b1;
      intake_sig <= intake_queue[0].sig;
      intake_port <= intake_queue[0].port;
      intake_flow <= intake_queue[0].flow;
      intake_egress <= intake_queue[0].egress;
      intake_head <= intake_queue[0].head;
    end else begin
      intake_valid <= 1'b0;
    end
    for (int port = 0; port < 4; port++) begin
      return_valid[port] <= (return_queue[port].size() > 0);
      if (return_queue[port].size() > 0) begin
        return_sig[port] <= return_queue[port][0];
      end
    end
    release_ready <= ($urandom_range(99) < 32'(ready_percent));
  end

  // TEST STEPS
  task automatic step(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic send_intake(input logic [31:0] sig, input int port, input int flow, input int head,
                             input int expect_kind);
    intake_item item;
    item.sig = sig;
    item.port = 2'(port);
    item.flow = 10'(flow);
    item.egress = 2'(head);
    item.head = 9'(head);
    item.expect_kind = expect_kind;
    intake_queue.push_back(item);
  endtask

  task automatic send_return(input int port, input logic [31:0] sig);
    return_queue[port].push_back(sig);
  endtask

  task automatic drain(input longint limit);
    longint start;
    int count;
    start = cycle;
    do begin
      step(16);
      count = 0;
      for (int head = 0; head < 512; head++) begin
        count += int'(held[head]);
      end
    end while ((count != 0 || intake_queue.size() != 0) && cycle - start < limit);
    if (count != 0) begin
      fail($sformatf("%0d packets still held after %0d cycles", count, limit));
    end
  endtask

  task automatic reset_dut();
    rst_n = 1'b0;
    step(4);
    rst_n = 1'b1;
    for (int head = 0; head < 512; head++) begin
      held[head] = 1'b0;
    end
    key_evidence.delete();
    model_clear();
    step(2);
    while (flow_busy) begin
      step(1);
    end
  endtask

  task automatic expect_count(input string name, input int seen, input int wanted);
    checks++;
    if (seen != wanted) begin
      fail($sformatf("%s: %0d, expected %0d", name, seen, wanted));
    end
  endtask

  // DIRECTED: HITS IN INTAKE ORDER
  // Six packets on one key fill the set and two overflow entries; one return
  // releases all six in intake order.
  task automatic test_order();
    logic [31:0] key;
    int first;
    key = make_sig(1, 17, 5);
    for (int index = 0; index < 6; index++) begin
      send_intake(key, 2, 10 + index, 20 + index, EXPECT_WAIT);
    end
    step(40);
    first = released_count;
    send_return(2, key);
    step(60);
    expect_count("order: released by one return", released_count - first, 6);
    expect_count("order: timeouts", timeout_count, 0);
  endtask

  // DIRECTED: RETURN AND INTAKE A FEW CYCLES APART
  // Return first at delay 0 to 6 (0 is the same cycle, rule 7), then intake
  // first at delay 1 to 6. Every packet leaves once, never by its timeout.
  task automatic test_race();
    for (int delay = 0; delay <= 6; delay++) begin
      logic [31:0] key;
      key = make_sig(delay % 2, 40 + delay, 100 + delay);
      send_return(delay % 4, key);
      step(delay);
      send_intake(key, delay % 4, 200 + delay, 60 + delay, EXPECT_ONCE);
      step(30);
    end
    for (int delay = 1; delay <= 6; delay++) begin
      logic [31:0] key;
      key = make_sig(delay % 2, 60 + delay, 300 + delay);
      send_intake(key, (delay + 1) % 4, 220 + delay, 80 + delay, EXPECT_WAIT);
      step(delay);
      send_return((delay + 1) % 4, key);
      step(30);
    end
    step(40);
    expect_count("race: released", released_count, 13);
    expect_count("race: timeouts", timeout_count, 0);
  endtask

  // DIRECTED: RETURN AND INTAKE IN ONE CYCLE ON A FULL SET
  // The return goes first (rule 7). Its set holds four waiting packets of
  // other keys, so it releases nothing, its record is dropped, and the packet
  // that arrived with it finds no evidence and waits for its timeout.
  task automatic test_race_full();
    logic [31:0] key;
    key = make_sig(1, 150, 3);
    for (int index = 0; index < 4; index++) begin
      send_intake(make_sig(1, 150, 10 + index), 2, 60 + index, 130 + index, EXPECT_WAIT);
    end
    step(30);
    send_return(2, key);
    send_intake(key, 2, 64, 134, EXPECT_TIMEOUT);
    step(30);
    expect_count("race on a full set: dropped records", dropped_events, 1);
    for (int index = 0; index < 4; index++) begin
      send_return(2, make_sig(1, 150, 10 + index));
    end
    drain(us_cycles(longint'(cfg_timeout_us) + 4));
    expect_count("race on a full set: timeouts", timeout_count, 1);
  endtask

  // DIRECTED: FULL SET, OVERFLOW, STALL AND DROPPED RECORD
  task automatic test_full();
    logic [31:0] keys [28];
    int stalled_cycles;
    for (int index = 0; index < 28; index++) begin
      keys[index] = make_sig(0, 99, 1000 + index);
    end
    keys[21] = make_sig(1, 98, 1021);
    keys[23] = make_sig(1, 98, 1023);
    keys[24] = make_sig(1, 98, 1024);
    keys[26] = make_sig(1, 98, 1026);
    keys[27] = make_sig(1, 98, 1027);
    // four ways, then sixteen overflow entries
    for (int index = 0; index < 20; index++) begin
      send_intake(keys[index], 1, 400 + index, 100 + index, EXPECT_WAIT);
    end
    step(80);
    expect_count("full: nothing released", released_count, 0);
    // the 21st stalls until a return frees an overflow entry, and holds the
    // younger intakes of the other bank until the fifth of them finds every
    // slot of its bank taken
    for (int index = 20; index < 28; index++) begin
      if (index != 25) begin
        send_intake(keys[index], 1, 400 + index, 100 + index, EXPECT_WAIT);
      end
    end
    stalled_cycles = 0;
    for (int count = 0; count < 60; count++) begin
      step(1);
      if (intake_valid && !intake_ready) begin
        stalled_cycles++;
      end
    end
    expect_count("full: overflow stall events", stall_events, 1);
    checks++;
    if (stalled_cycles < 40) begin
      fail($sformatf("full: intake stalled only %0d of 60 cycles", stalled_cycles));
    end
    // a return of a key with no waiting packet finds four waiting entries
    send_return(1, keys[25]);
    step(20);
    expect_count("full: dropped records", dropped_events, 1);
    // free three overflow entries and let the stalled intakes in
    send_return(1, keys[10]);
    send_return(1, keys[11]);
    send_return(1, keys[12]);
    step(80);
    expect_count("full: released by three returns", released_count, 3);
    checks++;
    if (intake_queue.size() != 0) begin
      fail("full: stalled intakes did not resume");
    end
    // release the way entries and the rest of the overflow entries
    for (int index = 0; index < 28; index++) begin
      if ((index < 10 || index > 12) && index != 25) begin
        send_return(1, keys[index]);
      end
    end
    step(400);
    expect_count("full: all released", released_count, 27);
    expect_count("full: timeouts", timeout_count, 0);
  endtask

  // DIRECTED: TIMEOUTS IN THE WAYS AND IN THE OVERFLOW ENTRIES
  task automatic test_timeout();
    for (int index = 0; index < 6; index++) begin
      send_intake(make_sig(1, 5, 700 + index), 3, 500 + index, 150 + index, EXPECT_WAIT);
    end
    send_intake(make_sig(0, 6, 800), 0, 520, 160, EXPECT_WAIT);
    drain(us_cycles(longint'(cfg_timeout_us) + 4));
    expect_count("timeout: timeouts", timeout_count, 7);
  endtask

  // DIRECTED: THE LONGEST TIMEOUT
  // At 1,023 us a clock 200 ppm fast is five ticks short, which the expiry
  // margin must cover.
  task automatic test_long_timeout();
    cfg_timeout_us = 10'd1023;
    reset_dut();
    send_intake(make_sig(1, 9, 900), 2, 530, 140, EXPECT_WAIT);
    send_intake(make_sig(0, 9, 901), 3, 531, 141, EXPECT_WAIT);
    drain(us_cycles(longint'(cfg_timeout_us) + 4));
    expect_count("long timeout: timeouts", timeout_count, 2);
    cfg_timeout_us = 10'd2;
  endtask

  // DIRECTED: LATE FLAG
  // Packets in the ways and in the overflow entries, returned after 672 us or
  // timed out at 700 us, are late; one returned after 670.5 us is not.
  task automatic test_late();
    cfg_timeout_us = 10'd700;
    reset_dut();
    for (int index = 0; index < 5; index++) begin
      send_intake(make_sig(1, 30, 10 + index), 0, 610 + index, 200 + index, EXPECT_WAIT);
    end
    for (int index = 0; index < 5; index++) begin
      send_intake(make_sig(0, 31, 20 + index), 1, 620 + index, 210 + index, EXPECT_WAIT);
    end
    send_intake(make_sig(0, 32, 30), 2, 630, 220, EXPECT_WAIT);
    step(int'(us_cycles(670) + us_cycles(1) / 2));
    send_return(2, make_sig(0, 32, 30));
    step(int'(us_cycles(1) + us_cycles(1) / 2));
    for (int index = 0; index < 5; index++) begin
      send_return(0, make_sig(1, 30, 10 + index));
    end
    drain(us_cycles(longint'(cfg_timeout_us) + 4));
    expect_count("late: released", released_count, 11);
    expect_count("late: timeouts", timeout_count, 5);
    expect_count("late: late releases", late_count, 10);
    cfg_timeout_us = 10'd2;
  endtask

  // DIRECTED: AN OVERFLOW ENTRY ALONE TIMES OUT
  // Its set holds only records once the four way packets are back, so the
  // fast scrubber skips the set and the scan must ask for a scrub of it.
  task automatic test_overflow_alone();
    for (int index = 0; index < 4; index++) begin
      send_intake(make_sig(0, 7, 30 + index), 1, 530 + index, 180 + index, EXPECT_WAIT);
    end
    send_intake(make_sig(0, 7, 40), 1, 540, 190, EXPECT_WAIT);
    step(30);
    for (int index = 0; index < 4; index++) begin
      send_return(1, make_sig(0, 7, 30 + index));
    end
    drain(us_cycles(longint'(cfg_timeout_us) + 4));
    expect_count("overflow alone: timeouts", timeout_count, 1);
    expect_count("overflow alone: released", released_count, 5);
  endtask

  // DIRECTED: TIMEOUT UNDER A FULL BANK
  // All four ports return keys of bank 0 that nobody waits for, so every
  // lookup reads and writes and the bank has no idle cycle. The fast scrubber
  // must still reach the waiting packet in time.
  task automatic test_load();
    longint stop;
    int tag;
    tag = 0;
    send_intake(make_sig(0, 77, 1), 0, 5, 400, EXPECT_WAIT);
    step(us_cycles(longint'(cfg_timeout_us)) - us_cycles(1) / 2);
    stop = cycle + us_cycles(longint'(cfg_timeout_us) + 2);
    while (cycle < stop) begin
      for (int port = 0; port < 4; port++) begin
        if (return_queue[port].size() < 2) begin
          send_return(port, make_sig(0, 100 + (tag % 100), 5000 + tag));
          tag++;
        end
      end
      step(1);
    end
    drain(us_cycles(2));
    expect_count("load: timeouts", timeout_count, 1);
    checks++;
    // a missing return takes a read and a write, so 0.5 a cycle fills the bank
    if (tag < int'(us_cycles(longint'(cfg_timeout_us) + 2)) * 45 / 100) begin
      fail($sformatf("load: only %0d returns taken, the bank was not full", tag));
    end
  endtask

  // DIRECTED: LIFE OF A RETURNED RECORD
  // Records from a miss, from a hit after a short wait (kept without a write)
  // and from a hit after a wait of 3 us (written with the return time).
  task automatic test_life();
    longint life;
    int quarter;
    logic [31:0] miss;
    logic [31:0] short_wait;
    logic [31:0] long_wait;
    cfg_timeout_us = 10'd5;
    reset_dut();
    life = us_cycles(longint'(cfg_ret_life_us));
    quarter = int'(us_cycles(1)) / 4;
    miss = make_sig(0, 70, 1);
    short_wait = make_sig(1, 71, 2);
    long_wait = make_sig(0, 72, 3);
    send_intake(short_wait, 0, 600, 170, EXPECT_WAIT);
    send_intake(long_wait, 0, 601, 171, EXPECT_WAIT);
    step(us_cycles(1));
    send_return(0, short_wait);
    send_return(0, miss);
    step(us_cycles(2));
    send_return(0, long_wait);
    // a quarter of a microsecond inside RET_LIFE of each return
    step(int'(life - us_cycles(2)) - quarter);
    send_intake(miss, 0, 602, 172, EXPECT_ONCE);
    send_intake(short_wait, 0, 603, 173, EXPECT_ONCE);
    step(us_cycles(2));
    send_intake(long_wait, 0, 604, 174, EXPECT_ONCE);
    // a quarter of a microsecond past RET_LIFE + 2 us of each return
    step(2 * quarter);
    send_intake(miss, 0, 605, 175, EXPECT_WAIT);
    send_intake(short_wait, 0, 606, 176, EXPECT_WAIT);
    step(us_cycles(2));
    send_intake(long_wait, 0, 607, 177, EXPECT_WAIT);
    drain(us_cycles(longint'(cfg_timeout_us) + 4));
    expect_count("life: timeouts", timeout_count, 3);
    cfg_timeout_us = 10'd2;
  endtask

  // DIRECTED: FLOW WORD AS THE ONLY EVIDENCE, ITS EXPIRY AND CLEAR
  // The set holds four waiting packets of other keys, so the return hits only
  // an overflow entry and its record is dropped.
  task automatic test_flow();
    logic [31:0] key;
    longint returned;
    cfg_timeout_us = 10'd6;
    reset_dut();
    key = make_sig(1, 88, 42);
    for (int index = 0; index < 4; index++) begin
      send_intake(make_sig(1, 88, 50 + index), 2, 700 + index, 180 + index, EXPECT_WAIT);
    end
    send_intake(key, 2, 777, 190, EXPECT_WAIT);
    step(30);
    send_return(2, key);
    step(30);
    returned = cycle;
    expect_count("flow: dropped record", dropped_events, 1);
    send_intake(key, 2, 777, 191, EXPECT_ONCE);
    send_intake(key, 2, 778, 192, EXPECT_WAIT);
    step(int'(us_cycles(longint'(cfg_ret_life_us)) - (cycle - returned)) - 300);
    send_intake(key, 2, 777, 193, EXPECT_ONCE);
    step(us_cycles(2) + 600);
    send_intake(key, 2, 777, 194, EXPECT_WAIT);
    step(40);
    // release the waiting packets, then clear the flow word that this writes
    for (int index = 0; index < 4; index++) begin
      send_return(2, make_sig(1, 88, 50 + index));
    end
    send_return(2, key);
    step(40);
    send_intake(key, 2, 777, 195, EXPECT_ONCE);
    step(20);
    clear_tables = 1'b1;
    step(1);
    clear_tables = 1'b0;
    model_clear();
    checks++;
    if (!clear_busy) begin
      fail("flow: clear_busy low after CLEAR");
    end
    while (clear_busy) begin
      step(1);
    end
    send_intake(key, 2, 777, 196, EXPECT_WAIT);
    send_intake(key, 2, 779, 197, EXPECT_WAIT);
    drain(us_cycles(longint'(cfg_timeout_us) + 4));
    cfg_timeout_us = 10'd2;
  endtask

  // DIRECTED: FLOW WORD WRITTEN A FEW CYCLES BEFORE THE INTAKE READS IT
  // Four packets of other keys fill the set, so the packets of the key (one
  // or three) wait in overflow entries, and their return drops its record.
  // The packet that follows the return by 0 to 6 cycles names the flow of the
  // last of them, and finds its predecessor back only through that flow word,
  // which may still wait in the batch or the write queue.
  task automatic test_flow_race(input int waiting);
    for (int delay = 0; delay <= 6; delay++) begin
      logic [31:0] key;
      int set;
      set = 130 + delay;
      key = make_sig(delay % 2, set, 9);
      for (int index = 0; index < 4; index++) begin
        send_intake(make_sig(delay % 2, set, 20 + index), 0, 30 + index, 10 * delay + index, EXPECT_WAIT);
      end
      for (int index = 0; index < waiting; index++) begin
        send_intake(key, 0, 40 + 3 * delay + index, 10 * delay + 4 + index, EXPECT_WAIT);
      end
      step(30);
      send_return(0, key);
      step(delay);
      send_intake(key, 0, 39 + 3 * delay + waiting, 10 * delay + 7, EXPECT_ONCE);
      step(40);
      for (int index = 0; index < 4; index++) begin
        send_return(0, make_sig(delay % 2, set, 20 + index));
      end
      step(40);
    end
    expect_count("flow race: dropped records", dropped_events, 7);
    expect_count("flow race: released", released_count, 7 * (waiting + 5));
    expect_count("flow race: timeouts", timeout_count, 0);
  endtask

  // DIRECTED: A WAITING PACKET REPLACES THE OLDEST RECORD
  // Four misses fill a set with records 80 cycles apart. A packet of a fifth
  // key takes the oldest one's way; the other three stay live.
  task automatic test_replace();
    for (int index = 0; index < 4; index++) begin
      send_return(1, make_sig(0, 210, 60 + index));
      step(80);
    end
    send_intake(make_sig(0, 210, 70), 1, 80, 300, EXPECT_WAIT);
    step(30);
    for (int index = 1; index < 4; index++) begin
      send_intake(make_sig(0, 210, 60 + index), 1, 81 + index, 301 + index, EXPECT_ONCE);
    end
    step(40);
    send_intake(make_sig(0, 210, 60), 1, 85, 305, EXPECT_WAIT);
    step(40);
    expect_count("replace: released at once", released_count, 3);
    send_return(1, make_sig(0, 210, 70));
    send_return(1, make_sig(0, 210, 60));
    step(40);
    expect_count("replace: released", released_count, 5);
  endtask

  // DIRECTED: WAY ENTRIES OF A KEY STAY OLDER THAN ITS OVERFLOW ENTRIES
  // With a key already in an overflow entry, a later packet of the key goes to
  // overflow even when a way has come free.
  task automatic test_ways_first();
    logic [31:0] key;
    key = make_sig(1, 200, 1);
    send_intake(key, 3, 50, 250, EXPECT_WAIT);
    for (int index = 0; index < 3; index++) begin
      send_intake(make_sig(1, 200, 10 + index), 3, 51 + index, 251 + index, EXPECT_WAIT);
    end
    send_intake(key, 3, 54, 254, EXPECT_WAIT);
    step(30);
    send_return(3, make_sig(1, 200, 10));
    step(30);
    send_intake(key, 3, 55, 255, EXPECT_WAIT);
    step(30);
    send_return(3, key);
    step(40);
    send_return(3, make_sig(1, 200, 11));
    send_return(3, make_sig(1, 200, 12));
    step(40);
    expect_count("ways first: released", released_count, 6);
    expect_count("ways first: timeouts", timeout_count, 0);
  endtask

  // DIRECTED: A SECOND HIT IN A FLOW KEEPS THE RECORD OF THE FIRST
  task automatic test_second_hit();
    logic [31:0] first_key;
    logic [31:0] second_key;
    first_key = make_sig(0, 120, 7);
    second_key = make_sig(1, 121, 8);
    send_intake(first_key, 1, 900, 200, EXPECT_WAIT);
    step(20);
    send_return(1, first_key);
    step(30);
    send_intake(second_key, 1, 900, 201, EXPECT_WAIT);
    step(20);
    send_return(1, second_key);
    step(30);
    send_intake(first_key, 1, 900, 202, EXPECT_ONCE);
    step(60);
    expect_count("second hit: released", released_count, 3);
    expect_count("second hit: timeouts", timeout_count, 0);
  endtask

  // DIRECTED: INTAKES BEHIND A CANCELLED ONE
  // Two releases at once fill the release register and the batch while
  // release_ready is low, so every intake of the bank behind them is
  // cancelled or squashed in turn. Once the batch empties, the held intakes
  // must commit within a few cycles, not after the next forced scrub.
  task automatic test_squash();
    logic [31:0] key;
    int waited;
    key = make_sig(0, 150, 3);
    send_return(2, key);
    step(20);
    ready_percent = 0;
    step(2);
    send_intake(key, 2, 600, 300, EXPECT_ONCE);
    send_intake(key, 2, 601, 301, EXPECT_ONCE);
    for (int index = 0; index < 6; index++) begin
      send_intake(make_sig(0, 160 + index, 40 + index), 2, 602 + index, 302 + index, EXPECT_WAIT);
    end
    step(30);
    checks++;
    if (intake_queue.size() == 0) begin
      fail("squash: intakes not held back by the busy batch");
    end
    ready_percent = 100;
    waited = 0;
    while (intake_queue.size() > 0 && waited < 200) begin
      step(1);
      waited++;
    end
    checks++;
    if (waited > 16) begin
      fail($sformatf("squash: held intakes took %0d cycles after the batch emptied", waited));
    end
    for (int index = 0; index < 6; index++) begin
      send_return(2, make_sig(0, 160 + index, 40 + index));
    end
    step(80);
    expect_count("squash: released", released_count, 8);
    expect_count("squash: timeouts", timeout_count, 0);
  endtask

  // RANDOM TRAFFIC
  // Sixteen keys in their own sets, at most four packets a key held at once,
  // random gaps and release backpressure.
  task automatic test_random(input int operations);
    logic [31:0] keys [16];
    int next_head;
    next_head = 0;
    window = 16;
    ready_percent = 70;
    for (int index = 0; index < 16; index++) begin
      keys[index] = make_sig(index % 2, 3 + 11 * index, $urandom_range(8388607));
    end
    for (int count = 0; count < operations; count++) begin
      int pick;
      int outstanding;
      pick = $urandom_range(15);
      outstanding = 0;
      for (int head = 0; head < 512; head++) begin
        if (held[head] && held_key[head][33:2] == keys[pick]) begin
          outstanding++;
        end
      end
      foreach (intake_queue[index]) begin
        if (intake_queue[index].sig == keys[pick]) begin
          outstanding++;
        end
      end
      if ($urandom_range(99) < 55) begin
        if (outstanding < 4) begin
          while (held[next_head]) begin
            next_head = (next_head + 1) % 512;
          end
          send_intake(keys[pick], pick % 4, $urandom_range(31), next_head, EXPECT_AUTO);
          next_head = (next_head + 1) % 512;
        end
      end else if ($urandom_range(99) < 85) begin
        send_return(pick % 4, keys[pick]);
      end
      step($urandom_range(1, 40) == 1 ? $urandom_range(400, 3000) : $urandom_range(0, 6));
    end
    drain(us_cycles(longint'(cfg_timeout_us) + 4));
    checks++;
    if (released_count < operations / 4) begin
      fail($sformatf("random: only %0d releases", released_count));
    end
  endtask

  // SEQUENCE
  initial begin
    string name;
    int seed;
    if (!$value$plusargs("test=%s", name)) begin
      name = "directed";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if ($test$plusargs("rate50")) begin
      cfg_rate50 = 1'b1;
    end
    reset_dut();

    if (name == "directed") begin
      test_order();
      reset_dut();
      released_count = 0;
      timeout_count = 0;
      test_race();
      reset_dut();
      released_count = 0;
      timeout_count = 0;
      dropped_events = 0;
      test_race_full();
      reset_dut();
      dropped_events = 0;
      released_count = 0;
      timeout_count = 0;
      test_full();
      reset_dut();
      released_count = 0;
      timeout_count = 0;
      test_timeout();
      reset_dut();
      released_count = 0;
      timeout_count = 0;
      test_long_timeout();
      reset_dut();
      released_count = 0;
      timeout_count = 0;
      late_count = 0;
      test_late();
      reset_dut();
      released_count = 0;
      timeout_count = 0;
      test_overflow_alone();
      reset_dut();
      released_count = 0;
      timeout_count = 0;
      test_load();
      reset_dut();
      released_count = 0;
      timeout_count = 0;
      test_life();
      reset_dut();
      released_count = 0;
      timeout_count = 0;
      dropped_events = 0;
      test_flow();
      reset_dut();
      released_count = 0;
      timeout_count = 0;
      test_second_hit();
      reset_dut();
      released_count = 0;
      timeout_count = 0;
      test_squash();
      reset_dut();
      released_count = 0;
      timeout_count = 0;
      dropped_events = 0;
      test_flow_race(1);
      reset_dut();
      released_count = 0;
      timeout_count = 0;
      dropped_events = 0;
      test_flow_race(3);
      reset_dut();
      released_count = 0;
      timeout_count = 0;
      dropped_events = 0;
      ready_percent = 50;
      test_flow_race(3);
      ready_percent = 100;
      reset_dut();
      released_count = 0;
      timeout_count = 0;
      test_ways_first();
      reset_dut();
      released_count = 0;
      timeout_count = 0;
      test_replace();
    end else if (name == "random") begin
      test_random(3000);
    end else begin
      fail($sformatf("unknown test %s", name));
    end

    $display("%s: %0d checks, %0d releases, %0d timeouts, %0d errors", name, checks, released_count,
             timeout_count, errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20ms;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
