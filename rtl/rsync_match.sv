// Expected-packet table: return and intake queues, the two bank pipelines, overflow entries and the release port.
module rsync_match (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // intake operations
  input  logic             intake_valid,
  output logic             intake_ready,
  input  logic [31:0]      intake_sig,
  input  logic [1:0]       intake_port,
  input  logic [9:0]       intake_flow,
  input  logic [1:0]       intake_egress,
  input  logic [8:0]       intake_head,

  // returns, index = return port
  input  logic [3:0]       return_valid,
  output logic [3:0]       return_ready,
  input  logic [3:0][31:0] return_sig,

  // releases
  output logic             release_valid,
  input  logic             release_ready,
  output logic [8:0]       release_head,
  output logic [1:0]       release_egress,
  output logic             release_timeout,
  output logic             release_late,      // held long enough for the late flag

  // flow-state unit
  output logic             flow_read_valid,
  output logic [9:0]       flow_read_flow,
  output logic [31:0]      flow_read_sig,
  output logic [1:0]       flow_read_port,
  input  logic             flow_result_valid,
  input  logic             flow_result_match,
  input  logic [14:0]      flow_result_stamp,
  output logic             flow_write_valid,
  input  logic             flow_write_ready,
  output logic [9:0]       flow_write_flow,
  output logic [31:0]      flow_write_sig,
  output logic [1:0]       flow_write_port,
  input  logic             flow_notice_valid,
  input  logic [9:0]       flow_notice_flow,
  input  logic [31:0]      flow_notice_sig,
  input  logic [1:0]       flow_notice_port,
  input  logic [14:0]      flow_notice_stamp,
  input  logic             flow_hold,
  output logic             flow_clear,
  input  logic             flow_busy,
  output logic [14:0]      flow_time_now,
  output logic [14:0]      flow_time_low,
  output logic [14:0]      flow_dead_high,
  output logic             flow_dead_wrap,

  // configuration
  input  logic [9:0]       cfg_timeout_us,
  input  logic [9:0]       cfg_ret_life_us,
  input  logic             cfg_rate50,
  input  logic             clear_tables,
  output logic             clear_busy,

  // counter events
  output logic             event_ret_dropped,
  output logic             event_overflow_stall
);

  // TIME BASE
  logic [14:0] time_now;
  logic [14:0] time_low;
  logic [14:0] timeout_high;
  logic        timeout_wrap;
  logic [14:0] dead_high;
  logic        dead_wrap;
  logic [14:0] keep_high;
  logic        keep_wrap;
  logic [14:0] late_high;
  logic        late_wrap;

  // RETURN REGISTERS
  logic [3:0]       return_held;
  logic [3:0]       return_flight;
  logic [3:0][31:0] return_stored;
  logic [3:0]       return_request [2];
  logic [3:0][31:1] return_upper;

  // INTAKE QUEUES, ONE A BANK
  logic [3:0]       arrival;            // order stamp of the next intake
  logic             intake_accept;
  logic [1:0]       queue_full;
  logic [1:0]       queue_blocking;     // head stalled for an overflow entry, holding younger intakes
  logic [1:0][3:0]  queue_blocked_order;
  logic [1:0][1:0]  queue_tail;
  logic [1:0]       queue_stall_event;
  logic [1:0]       raw_request;
  logic [1:0][3:0]  candidate_order;
  logic [1:0]       candidate_valid;
  logic [1:0][31:0] candidate_sig;
  logic [1:0][1:0]  candidate_port;
  logic [1:0][9:0]  candidate_flow;
  logic [1:0][1:0]  candidate_egress;
  logic [1:0][8:0]  candidate_head;
  logic [1:0]       candidate_flow_match;
  logic [1:0][14:0] candidate_flow_stamp;
  logic [1:0]       squash;
  logic             pick_upper;
  logic [1:0]       intake_request;

  // FLOW-STATE READS IN FLIGHT
  logic [2:0]       read_tag [3];       // bank and slot of each read, by cycles since the accept

  // CLEAR
  logic clear_pending;
  logic clear_pending_next;
  logic clear_apply;

  // BANK SIGNALS
  logic [1:0][3:0]      return_issue;
  logic [1:0]           intake_issue;
  logic [1:0]           intake_closed;
  logic [1:0]           done_valid;
  logic [1:0]           done_commit;
  logic [1:0]           done_intake;
  logic [1:0]           done_stall;
  logic [1:0][1:0]      done_port;
  logic [1:0][7:0]      done_set;
  logic [1:0]           key_valid;
  logic [1:0][31:0]     key_sig;
  logic [1:0][1:0]      key_port;
  logic [1:0][31:0]     next_key_sig;
  logic [1:0][1:0]      next_key_port;
  logic [1:0]           key_repeat;
  logic [1:0][15:0]     overflow_match;
  logic                 overflow_room;
  logic [1:0]           overflow_insert;
  logic [1:0]           overflow_take;
  logic [1:0][8:0]      compare_head;
  logic [1:0][9:0]      compare_flow;
  logic [1:0][1:0]      compare_egress;
  logic [1:0]           batch_free;
  logic [1:0]           batch_quiet;
  logic [1:0]           batch_flow_pending;
  logic [1:0][7:0]      batch_set;
  logic [1:0]           batch_load;
  logic [1:0][3:0]      batch_way;
  logic [1:0][3:0]      batch_way_timeout;
  logic [1:0][3:0]      batch_way_late;
  logic [1:0][3:0][2:0] batch_way_rank;
  logic [1:0][3:0][3:0] batch_way_after;
  logic [1:0][3:0][8:0] batch_way_head;
  logic [1:0][3:0][1:0] batch_way_egress;
  logic [1:0][3:0][9:0] batch_way_flow;
  logic [1:0][15:0]     batch_overflow;
  logic [1:0]           batch_once;
  logic [1:0]           batch_flow_write;
  logic [1:0]           pipe_idle;
  logic [1:0]           ret_dropped;

  // OVERFLOW AND BATCH SIGNALS
  logic [1:0][15:0] pending_overflow;
  logic [1:0][15:0] overflow_oldest;
  logic [15:0]      read_select;
  logic [8:0]       read_head;
  logic [1:0]       read_egress;
  logic [9:0]       read_flow;
  logic             read_late;
  logic             free_valid;
  logic [15:0]      free_select;
  logic             expire_valid;
  logic [15:0]      expire_mask;
  logic [8:0]       expire_place;
  logic [1:0]       batch_overflow_timeout;
  logic             overflow_freed;

  // EVENTS
  logic [3:0] dropped_pending;
  logic [1:0] dropped_seen;

  rsync_match_time u_time (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_rate50      (cfg_rate50),
    .cfg_timeout_us  (cfg_timeout_us),
    .cfg_ret_life_us (cfg_ret_life_us),
    .time_now        (time_now),
    .time_low        (time_low),
    .timeout_high    (timeout_high),
    .timeout_wrap    (timeout_wrap),
    .dead_high       (dead_high),
    .dead_wrap       (dead_wrap),
    .keep_high       (keep_high),
    .keep_wrap       (keep_wrap),
    .late_high       (late_high),
    .late_wrap       (late_wrap)
  );

  assign flow_time_now = time_now;
  assign flow_time_low = time_low;
  assign flow_dead_high = dead_high;
  assign flow_dead_wrap = dead_wrap;

  function automatic logic dead_word(input logic [14:0] stamp);
    logic above_low;
    logic below_high;
    above_low = (stamp >= time_low);
    below_high = (stamp <= dead_high);
    return dead_wrap ? (above_low || below_high) : (above_low && below_high);
  endfunction

  // RETURN REGISTERS
  // The bank requests are registered from the next state, so that the
  // round-robin pick in each bank starts from flip-flops.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      logic [31:0] stored;
      stored = return_stored[port];
      return_ready[port] = !return_held[port] && !clear_busy;
      return_upper[port] = stored[31:1];
    end
  end

  always_ff @(posedge clk) begin
    logic [3:0] held;
    logic [3:0] flight;
    logic [3:0] bank_bit;
    logic [31:0] stored;
    logic [31:0] incoming;
    if (!rst_n) begin
      return_held <= '0;
      return_flight <= '0;
      return_request[0] <= '0;
      return_request[1] <= '0;
    end else begin
      held = return_held;
      flight = return_flight;
      for (int port = 0; port < 4; port++) begin
        stored = return_stored[port];
        incoming = return_sig[port];
        bank_bit[port] = stored[0];
        if (return_issue[0][port] || return_issue[1][port]) begin
          flight[port] = 1'b1;
        end
        for (int bank = 0; bank < 2; bank++) begin
          if (done_valid[bank] && !done_intake[bank] && key_valid[bank] && done_port[bank] == 2'(port)) begin
            flight[port] = 1'b0;
            if (done_commit[bank]) begin
              held[port] = 1'b0;
            end
          end
        end
        if (return_valid[port] && return_ready[port]) begin
          held[port] = 1'b1;
          bank_bit[port] = incoming[0];
        end
      end
      return_held <= held;
      return_flight <= flight;
      for (int bank = 0; bank < 2; bank++) begin
        return_request[bank] <= held & ~flight & ~{4{clear_pending_next}} & (bank[0] ? bank_bit : ~bank_bit);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (return_valid[port] && return_ready[port]) begin
        return_stored[port] <= return_sig[port];
      end
    end
  end

  // INTAKE QUEUES
  // Each bank takes its intakes from its own ring of four slots, so an intake
  // that finds its bank busy does not hold back one for the other bank. Per
  // bank the intakes issue in slot order from issue_slot and only the one in
  // head_slot may commit, so an intake that reaches decide from any other
  // slot is squashed. A head cancelled for its own reason winds issue_slot
  // back to it. A squash winds nothing back, so it never squashes the intake
  // behind it. The candidate fields are registers that always hold slot
  // issue_slot, which keeps the slot multiplexer off the issue path.
  //
  // The source is stalled while every overflow entry is in use, so a head
  // cancelled for want of one also holds every younger intake of the other
  // bank until it commits, and squashes one already issued. The arrival stamp
  // orders the two queues, at most eight intakes apart.
  //
  // Each slot also keeps what the flow state says about its intake: whether
  // the word of its flow names its key, and the stamp of that word. The word
  // is read once, three cycles after the accept, and every later write of a
  // hit release is applied to the slots as a notice, so a slot always holds
  // what a read of the word would return. An intake issues only once its
  // slot knows its word.
  assign intake_ready = !queue_full[0] && !queue_full[1] && !clear_busy && !flow_hold;
  assign intake_accept = intake_valid && intake_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival <= '0;
    end else if (intake_accept) begin
      arrival <= arrival + 4'd1;
    end
  end

  // FLOW-STATE READ OF EACH ACCEPTED INTAKE
  assign flow_read_valid = intake_accept;
  assign flow_read_flow = intake_flow;
  assign flow_read_sig = intake_sig;
  assign flow_read_port = intake_port;

  always_ff @(posedge clk) begin
    read_tag[0] <= {intake_sig[0], queue_tail[intake_sig[0]]};
    read_tag[1] <= read_tag[0];
    read_tag[2] <= read_tag[1];
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_queue
    localparam int OTHER = 1 - bank;

    logic [31:0] slot_sig [4];
    logic [1:0]  slot_port [4];
    logic [9:0]  slot_flow [4];
    logic [1:0]  slot_egress [4];
    logic [8:0]  slot_head [4];
    logic [3:0]  slot_order [4];
    logic [3:0]  slot_known;              // the flow word of the slot's intake has been read
    logic [3:0]  slot_flow_match;         // that word names the intake's key
    logic [3:0][14:0] slot_flow_stamp;
    logic [3:0]  known_next;
    logic [3:0]  match_next;
    logic [3:0][14:0] stamp_next;
    logic [1:0]  recheck;                 // slot whose word age is checked in this cycle
    logic [2:0]  head_slot;               // oldest intake, the only one that may commit
    logic [2:0]  issue_slot;              // next intake to issue
    logic [2:0]  tail_slot;               // next free slot
    logic [2:0]  issue_next;
    logic        slots_full;
    logic        head_stalled;
    logic        head_blocking;
    logic        head_counted;
    logic        stall_event;
    logic [7:0]  stalled_set;             // set of the head waiting for an overflow entry
    logic [3:0]  blocked_order;           // arrival stamp of that head
    logic        pending;
    logic        at_head;
    logic        known;
    logic [31:0] sig;
    logic [1:0]  port;
    logic [9:0]  flow;
    logic [1:0]  egress;
    logic [8:0]  head;
    logic [3:0]  order;
    logic        compare_issued;
    logic [2:0]  compare_slot;
    logic [3:0]  compare_order;
    logic        decide_issued;
    logic [2:0]  decide_slot;
    logic [3:0]  decide_order;
    logic [3:0]  candidate_distance;
    logic [3:0]  decide_distance;
    logic        cross_block;
    logic        cross_squash;
    logic        local_squash;
    logic        accepted;
    logic        committed;
    logic        stalled;
    logic        rewind;

    assign accepted = intake_accept && (intake_sig[0] == 1'(bank));
    assign committed = done_intake[bank] && done_commit[bank];
    assign stalled = done_intake[bank] && done_stall[bank];

    // younger than the other bank's blocking head
    assign candidate_distance = order - queue_blocked_order[OTHER];
    assign decide_distance = decide_order - queue_blocked_order[OTHER];
    assign cross_squash = decide_issued && queue_blocking[OTHER] && (decide_distance != 4'd0) && !decide_distance[3];

    assign local_squash = decide_issued && (decide_slot != head_slot);
    assign rewind = decide_issued && !local_squash && !committed;
    assign issue_next = rewind ? head_slot : issue_slot + 3'(intake_issue[bank]);

    assign squash[bank] = local_squash || cross_squash;
    assign candidate_valid[bank] = pending && known && !(head_stalled && at_head) && !cross_block;
    assign raw_request[bank] = candidate_valid[bank] && !intake_closed[bank] && !clear_pending;
    assign queue_full[bank] = slots_full;
    assign queue_blocking[bank] = head_blocking;
    assign queue_blocked_order[bank] = blocked_order;
    assign queue_tail[bank] = tail_slot[1:0];
    assign queue_stall_event[bank] = stall_event;
    assign candidate_sig[bank] = sig;
    assign candidate_port[bank] = port;
    assign candidate_flow[bank] = flow;
    assign candidate_egress[bank] = egress;
    assign candidate_head[bank] = head;
    assign candidate_order[bank] = order;
    assign candidate_flow_match[bank] = match_next[issue_slot[1:0]];
    assign candidate_flow_stamp[bank] = stamp_next[issue_slot[1:0]];

    always_ff @(posedge clk) begin
      logic [2:0] head_next;
      logic [2:0] tail_next;
      if (!rst_n) begin
        head_slot <= '0;
        issue_slot <= '0;
        tail_slot <= '0;
        slots_full <= 1'b0;
        pending <= 1'b0;
        at_head <= 1'b1;
        compare_issued <= 1'b0;
        decide_issued <= 1'b0;
        head_stalled <= 1'b0;
        head_blocking <= 1'b0;
        head_counted <= 1'b0;
        stall_event <= 1'b0;
        cross_block <= 1'b0;
      end else begin
        head_next = head_slot + 3'(committed);
        tail_next = tail_slot + 3'(accepted);
        head_slot <= head_next;
        tail_slot <= tail_next;
        issue_slot <= issue_next;
        slots_full <= (3'(tail_next - head_next) == 3'd4);
        pending <= (issue_next != tail_next);
        at_head <= (issue_next == head_next);

        compare_issued <= intake_issue[bank];
        compare_slot <= issue_slot;
        decide_issued <= compare_issued;
        decide_slot <= compare_slot;

        // One cycle late: an intake issued in the first cycle of a block is
        // squashed in decide.
        cross_block <= queue_blocking[OTHER] && (candidate_distance != 4'd0) && !candidate_distance[3];

        stall_event <= 1'b0;
        if (committed) begin
          head_stalled <= 1'b0;
          head_blocking <= 1'b0;
          head_counted <= 1'b0;
        end else if (stalled) begin
          // An entry freed in the cycle of the stall is free at the next
          // issue, and no later pulse would wake the head.
          head_stalled <= !overflow_freed;
          head_blocking <= 1'b1;
          if (!head_counted) begin
            head_counted <= 1'b1;
            stall_event <= 1'b1;
          end
        end else if (overflow_freed || (done_commit[bank] && done_set[bank] == stalled_set)) begin
          head_stalled <= 1'b0;
        end
      end
    end

    // Only the head stalls, so the stalled intake in decide gives its order
    // and set.
    always_ff @(posedge clk) begin
      if (stalled) begin
        blocked_order <= decide_order;
        stalled_set <= done_set[bank];
      end
    end

    // FLOW WORD OF EACH SLOT
    // A notice of a write to the slot's flow replaces what the slot knows, a
    // read result arrives for the slot that its tag names, and CLEAR.TABLES
    // leaves no word that names a key. One slot a cycle is checked for a
    // dead word, so that no stamp kept through a long stall can age past
    // the wrap of the time base.
    always_comb begin
      for (int slot = 0; slot < 4; slot++) begin
        logic notice_hit;
        logic notice_same;
        logic result_here;
        logic aged;
        notice_hit = flow_notice_valid && (flow_notice_flow == slot_flow[slot]);
        notice_same = (flow_notice_sig == slot_sig[slot]) && (flow_notice_port == slot_port[slot]);
        result_here = flow_result_valid && (read_tag[2] == {1'(bank), 2'(slot)});
        aged = (recheck == 2'(slot)) && dead_word(slot_flow_stamp[slot]);
        known_next[slot] = (slot_known[slot] || result_here) && !(accepted && tail_slot[1:0] == 2'(slot));
        if (notice_hit) begin
          match_next[slot] = notice_same;
          stamp_next[slot] = flow_notice_stamp;
        end else if (result_here) begin
          match_next[slot] = flow_result_match;
          stamp_next[slot] = flow_result_stamp;
        end else begin
          match_next[slot] = slot_flow_match[slot] && !aged;
          stamp_next[slot] = slot_flow_stamp[slot];
        end
        if (clear_apply) begin
          match_next[slot] = 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_known <= '0;
        known <= 1'b0;
        recheck <= '0;
      end else begin
        slot_known <= known_next;
        known <= known_next[issue_next[1:0]];
        recheck <= recheck + 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      slot_flow_match <= match_next;
      slot_flow_stamp <= stamp_next;
    end

    // SLOT AND CANDIDATE FIELDS
    always_ff @(posedge clk) begin
      logic [2:0] step_slot;
      step_slot = issue_slot + 3'd1;

      compare_order <= order;
      decide_order <= compare_order;

      if (accepted) begin
        slot_sig[tail_slot[1:0]] <= intake_sig;
        slot_port[tail_slot[1:0]] <= intake_port;
        slot_flow[tail_slot[1:0]] <= intake_flow;
        slot_egress[tail_slot[1:0]] <= intake_egress;
        slot_head[tail_slot[1:0]] <= intake_head;
        slot_order[tail_slot[1:0]] <= arrival;
      end

      if (rewind) begin
        sig <= slot_sig[head_slot[1:0]];
        port <= slot_port[head_slot[1:0]];
        flow <= slot_flow[head_slot[1:0]];
        egress <= slot_egress[head_slot[1:0]];
        head <= slot_head[head_slot[1:0]];
        order <= slot_order[head_slot[1:0]];
      end else if (intake_issue[bank]) begin
        if (step_slot == tail_slot) begin
          sig <= intake_sig;
          port <= intake_port;
          flow <= intake_flow;
          egress <= intake_egress;
          head <= intake_head;
          order <= arrival;
        end else begin
          sig <= slot_sig[step_slot[1:0]];
          port <= slot_port[step_slot[1:0]];
          flow <= slot_flow[step_slot[1:0]];
          egress <= slot_egress[step_slot[1:0]];
          head <= slot_head[step_slot[1:0]];
          order <= slot_order[step_slot[1:0]];
        end
      end else if (issue_slot == tail_slot) begin
        sig <= intake_sig;
        port <= intake_port;
        flow <= intake_flow;
        egress <= intake_egress;
        head <= intake_head;
        order <= arrival;
      end
    end
  end

  // INTAKE PICK
  // One intake issues a cycle, the older candidate when both banks are open,
  // because the overflow entries take at most one intake a cycle.
  always_comb begin
    logic [3:0] distance;
    distance = candidate_order[0] - candidate_order[1];
    pick_upper = raw_request[1] && (!raw_request[0] || ((distance != 4'd0) && !distance[3]));
  end

  assign intake_request[0] = raw_request[0] && !pick_upper;
  assign intake_request[1] = pick_upper;

  assign event_overflow_stall = |queue_stall_event;

  // CLEAR
  // CLEAR.TABLES waits for both bank pipelines to empty, then clears the
  // returned flags and starts the flow-state sweep.
  assign clear_apply = clear_pending && pipe_idle[0] && pipe_idle[1];
  assign flow_clear = clear_apply;
  assign clear_busy = clear_pending || flow_busy;

  assign clear_pending_next = clear_tables || (clear_pending && !clear_apply);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= clear_pending_next;
    end
  end

  // BANKS
  rsync_match_bank #(.BANK(1'b0)) u_bank0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .time_now           (time_now),
    .time_low           (time_low),
    .timeout_high       (timeout_high),
    .timeout_wrap       (timeout_wrap),
    .dead_high          (dead_high),
    .dead_wrap          (dead_wrap),
    .keep_high          (keep_high),
    .keep_wrap          (keep_wrap),
    .late_high          (late_high),
    .late_wrap          (late_wrap),
    .issue_hold         (clear_pending),
    .return_request     (return_request[0]),
    .return_sig         (return_upper),
    .return_issue       (return_issue[0]),
    .intake_request     (intake_request[0]),
    .intake_sig         (candidate_sig[0][31:1]),
    .intake_port        (candidate_port[0]),
    .intake_flow        (candidate_flow[0]),
    .intake_egress      (candidate_egress[0]),
    .intake_head        (candidate_head[0]),
    .intake_flow_match  (candidate_flow_match[0]),
    .intake_flow_stamp  (candidate_flow_stamp[0]),
    .intake_issue       (intake_issue[0]),
    .intake_closed      (intake_closed[0]),
    .intake_squash      (squash[0]),
    .done_valid         (done_valid[0]),
    .done_commit        (done_commit[0]),
    .done_intake        (done_intake[0]),
    .done_stall         (done_stall[0]),
    .done_port          (done_port[0]),
    .done_set           (done_set[0]),
    .notice_valid       (flow_notice_valid),
    .notice_flow        (flow_notice_flow),
    .notice_sig         (flow_notice_sig),
    .notice_port        (flow_notice_port),
    .key_valid          (key_valid[0]),
    .key_sig            (key_sig[0]),
    .key_port           (key_port[0]),
    .next_key_sig       (next_key_sig[0]),
    .next_key_port      (next_key_port[0]),
    .key_repeat         (key_repeat[0]),
    .overflow_match     (overflow_match[0]),
    .overflow_room      (overflow_room),
    .overflow_insert    (overflow_insert[0]),
    .overflow_take      (overflow_take[0]),
    .expire_valid       (expire_valid && expire_place[0] == 1'b0),
    .expire_mask        (expire_mask),
    .expire_set         (expire_place[8:1]),
    .compare_head       (compare_head[0]),
    .compare_flow       (compare_flow[0]),
    .compare_egress     (compare_egress[0]),
    .batch_free         (batch_free[0]),
    .batch_quiet        (batch_quiet[0]),
    .batch_flow_pending (batch_flow_pending[0]),
    .batch_set          (batch_set[0]),
    .batch_load         (batch_load[0]),
    .batch_way          (batch_way[0]),
    .batch_way_timeout  (batch_way_timeout[0]),
    .batch_way_late     (batch_way_late[0]),
    .batch_way_rank     (batch_way_rank[0]),
    .batch_way_after    (batch_way_after[0]),
    .batch_way_head     (batch_way_head[0]),
    .batch_way_egress   (batch_way_egress[0]),
    .batch_way_flow     (batch_way_flow[0]),
    .batch_overflow     (batch_overflow[0]),
    .batch_once         (batch_once[0]),
    .batch_flow_write   (batch_flow_write[0]),
    .batch_overflow_timeout (batch_overflow_timeout[0]),
    .clear_apply        (clear_apply),
    .pipe_idle          (pipe_idle[0]),
    .ret_dropped        (ret_dropped[0])
  );

  rsync_match_bank #(.BANK(1'b1)) u_bank1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .time_now           (time_now),
    .time_low           (time_low),
    .timeout_high       (timeout_high),
    .timeout_wrap       (timeout_wrap),
    .dead_high          (dead_high),
    .dead_wrap          (dead_wrap),
    .keep_high          (keep_high),
    .keep_wrap          (keep_wrap),
    .late_high          (late_high),
    .late_wrap          (late_wrap),
    .issue_hold         (clear_pending),
    .return_request     (return_request[1]),
    .return_sig         (return_upper),
    .return_issue       (return_issue[1]),
    .intake_request     (intake_request[1]),
    .intake_sig         (candidate_sig[1][31:1]),
    .intake_port        (candidate_port[1]),
    .intake_flow        (candidate_flow[1]),
    .intake_egress      (candidate_egress[1]),
    .intake_head        (candidate_head[1]),
    .intake_flow_match  (candidate_flow_match[1]),
    .intake_flow_stamp  (candidate_flow_stamp[1]),
    .intake_issue       (intake_issue[1]),
    .intake_closed      (intake_closed[1]),
    .intake_squash      (squash[1]),
    .done_valid         (done_valid[1]),
    .done_commit        (done_commit[1]),
    .done_intake        (done_intake[1]),
    .done_stall         (done_stall[1]),
    .done_port          (done_port[1]),
    .done_set           (done_set[1]),
    .notice_valid       (flow_notice_valid),
    .notice_flow        (flow_notice_flow),
    .notice_sig         (flow_notice_sig),
    .notice_port        (flow_notice_port),
    .key_valid          (key_valid[1]),
    .key_sig            (key_sig[1]),
    .key_port           (key_port[1]),
    .next_key_sig       (next_key_sig[1]),
    .next_key_port      (next_key_port[1]),
    .key_repeat         (key_repeat[1]),
    .overflow_match     (overflow_match[1]),
    .overflow_room      (overflow_room),
    .overflow_insert    (overflow_insert[1]),
    .overflow_take      (overflow_take[1]),
    .expire_valid       (expire_valid && expire_place[0] == 1'b1),
    .expire_mask        (expire_mask),
    .expire_set         (expire_place[8:1]),
    .compare_head       (compare_head[1]),
    .compare_flow       (compare_flow[1]),
    .compare_egress     (compare_egress[1]),
    .batch_free         (batch_free[1]),
    .batch_quiet        (batch_quiet[1]),
    .batch_flow_pending (batch_flow_pending[1]),
    .batch_set          (batch_set[1]),
    .batch_load         (batch_load[1]),
    .batch_way          (batch_way[1]),
    .batch_way_timeout  (batch_way_timeout[1]),
    .batch_way_late     (batch_way_late[1]),
    .batch_way_rank     (batch_way_rank[1]),
    .batch_way_after    (batch_way_after[1]),
    .batch_way_head     (batch_way_head[1]),
    .batch_way_egress   (batch_way_egress[1]),
    .batch_way_flow     (batch_way_flow[1]),
    .batch_overflow     (batch_overflow[1]),
    .batch_once         (batch_once[1]),
    .batch_flow_write   (batch_flow_write[1]),
    .batch_overflow_timeout (batch_overflow_timeout[1]),
    .clear_apply        (clear_apply),
    .pipe_idle          (pipe_idle[1]),
    .ret_dropped        (ret_dropped[1])
  );

  // OVERFLOW ENTRIES
  rsync_match_overflow u_overflow (
    .clk           (clk),
    .rst_n         (rst_n),
    .time_now      (time_now),
    .time_low      (time_low),
    .timeout_high  (timeout_high),
    .timeout_wrap  (timeout_wrap),
    .late_high     (late_high),
    .key_valid     (key_valid),
    .intake_compare (done_intake),
    .key_sig       (key_sig),
    .key_port      (key_port),
    .next_key_sig  (next_key_sig),
    .next_key_port (next_key_port),
    .key_repeat    (key_repeat),
    .match         (overflow_match),
    .room          (overflow_room),
    .insert        (overflow_insert),
    .insert_head   (compare_head),
    .insert_flow   (compare_flow),
    .insert_egress (compare_egress),
    .take          (overflow_take),
    .take_mask     (batch_overflow),
    .batch_mask    (pending_overflow),
    .oldest        (overflow_oldest),
    .read_select   (read_select),
    .read_head     (read_head),
    .read_egress   (read_egress),
    .read_flow     (read_flow),
    .read_late     (read_late),
    .free_valid    (free_valid),
    .free_select   (free_select),
    .expire_valid  (expire_valid),
    .expire_mask   (expire_mask),
    .expire_place  (expire_place),
    .freed         (overflow_freed)
  );

  // RELEASE BATCHES
  rsync_match_batch u_batch (
    .clk                (clk),
    .rst_n              (rst_n),
    .load               (batch_load),
    .load_way           (batch_way),
    .load_way_timeout   (batch_way_timeout),
    .load_way_late      (batch_way_late),
    .load_way_rank      (batch_way_rank),
    .load_way_after     (batch_way_after),
    .load_way_head      (batch_way_head),
    .load_way_egress    (batch_way_egress),
    .load_way_flow      (batch_way_flow),
    .load_overflow      (batch_overflow),
    .load_once          (batch_once),
    .load_once_head     (compare_head),
    .load_once_egress   (compare_egress),
    .load_flow_write    (batch_flow_write),
    .load_overflow_timeout (batch_overflow_timeout),
    .load_sig           (key_sig),
    .load_port          (key_port),
    .batch_free         (batch_free),
    .batch_quiet        (batch_quiet),
    .batch_flow_pending (batch_flow_pending),
    .batch_set          (batch_set),
    .overflow_mask      (pending_overflow),
    .overflow_oldest    (overflow_oldest),
    .read_select        (read_select),
    .read_head          (read_head),
    .read_egress        (read_egress),
    .read_flow          (read_flow),
    .read_late          (read_late),
    .free_valid         (free_valid),
    .free_select        (free_select),
    .release_valid      (release_valid),
    .release_ready      (release_ready),
    .release_head       (release_head),
    .release_egress     (release_egress),
    .release_timeout    (release_timeout),
    .release_late       (release_late),
    .flow_write_valid   (flow_write_valid),
    .flow_write_ready   (flow_write_ready),
    .flow_write_flow    (flow_write_flow),
    .flow_write_sig     (flow_write_sig),
    .flow_write_port    (flow_write_port)
  );

  // EVENTS
  // Both banks can drop a record in one cycle, so a second pulse waits in a
  // small count. The count saturates at 15 pulses behind. The drops are
  // registered first to keep the count off the compare stage's commit path.
  always_ff @(posedge clk) begin
    logic [4:0] total;
    if (!rst_n) begin
      dropped_seen <= '0;
      dropped_pending <= '0;
      event_ret_dropped <= 1'b0;
    end else begin
      dropped_seen <= ret_dropped;
      total = 5'(dropped_pending) + 5'(dropped_seen[0]) + 5'(dropped_seen[1]);
      event_ret_dropped <= (total != 5'd0);
      if (total == 5'd0) begin
        dropped_pending <= 4'd0;
      end else if (total > 5'd16) begin
        dropped_pending <= 4'd15;
      end else begin
        dropped_pending <= 4'(total - 5'd1);
      end
    end
  end

endmodule
