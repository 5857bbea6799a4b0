// One bank of the expected-packet table: four way SRAMs, entry flags, scrubbers and its read, compare, decide and write-back pipeline.
module rsync_match_bank #(
  parameter logic BANK = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // time base
  input  logic [14:0]      time_now,
  input  logic [14:0]      time_low,
  input  logic [14:0]      timeout_high,
  input  logic             timeout_wrap,
  input  logic [14:0]      dead_high,
  input  logic             dead_wrap,
  input  logic [14:0]      keep_high,
  input  logic             keep_wrap,
  input  logic [14:0]      late_high,
  input  logic             late_wrap,

  // issue
  input  logic             issue_hold,
  input  logic [3:0]       return_request,
  input  logic [3:0][31:1] return_sig,
  output logic [3:0]       return_issue,
  input  logic             intake_request,
  input  logic [31:1]      intake_sig,
  input  logic [1:0]       intake_port,
  input  logic [9:0]       intake_flow,
  input  logic [1:0]       intake_egress,
  input  logic [8:0]       intake_head,
  input  logic             intake_flow_match,  // the flow word names the key, as a read now would find it
  input  logic [14:0]      intake_flow_stamp,
  output logic             intake_issue,
  output logic             intake_closed,     // the bank takes no intake in this cycle, from registers
  input  logic             intake_squash,

  // outcome of the operation in decide
  output logic             done_valid,
  output logic             done_commit,
  output logic             done_intake,
  output logic             done_stall,
  output logic [1:0]       done_port,
  output logic [7:0]       done_set,

  // writes of the flow state accepted one cycle ago
  input  logic             notice_valid,
  input  logic [9:0]       notice_flow,
  input  logic [31:0]      notice_sig,
  input  logic [1:0]       notice_port,

  // overflow entries
  output logic             key_valid,
  output logic [31:0]      key_sig,
  output logic [1:0]       key_port,
  output logic [31:0]      next_key_sig,
  output logic [1:0]       next_key_port,
  output logic             key_repeat,
  input  logic [15:0]      overflow_match,
  input  logic             overflow_room,
  output logic             overflow_insert,
  output logic             overflow_take,
  input  logic             expire_valid,     // an expired overflow entry of this bank waits for its set's scrub
  input  logic [15:0]      expire_mask,      // that entry, unless it has been taken since
  input  logic [7:0]       expire_set,

  // intake fields in decide, for an overflow insert or a release at once
  output logic [8:0]       compare_head,
  output logic [9:0]       compare_flow,
  output logic [1:0]       compare_egress,

  // release batch
  input  logic             batch_free,
  input  logic             batch_quiet,
  input  logic             batch_flow_pending,
  input  logic [7:0]       batch_set,          // set of the key whose releases the batch holds
  output logic             batch_load,
  output logic [3:0]       batch_way,
  output logic [3:0]       batch_way_timeout,
  output logic [3:0]       batch_way_late,     // held long enough for the late flag
  output logic [3:0][2:0]  batch_way_rank,
  output logic [3:0][3:0]  batch_way_after,    // ways of the same key with an earlier rank
  output logic [3:0][8:0]  batch_way_head,
  output logic [3:0][1:0]  batch_way_egress,
  output logic [3:0][9:0]  batch_way_flow,
  output logic [15:0]      batch_overflow,
  output logic             batch_once,
  output logic             batch_flow_write,
  output logic             batch_overflow_timeout,

  input  logic             clear_apply,
  output logic             pipe_idle,
  output logic             ret_dropped
);

  localparam logic [1:0] KIND_LOOKUP = 2'd0;
  localparam logic [1:0] KIND_INTAKE = 2'd1;
  localparam logic [1:0] KIND_FAST = 2'd2;
  localparam logic [1:0] KIND_SLOW = 2'd3;

  // ENTRY FLAGS
  logic [255:0][3:0] entry_valid;
  logic [255:0][3:0] entry_returned;
  logic [255:0]      set_waiting;

  // SCRUBBERS
  logic [7:0] fast_look;       // next set whose summary is sampled
  logic [7:0] fast_set;        // current target
  logic       fast_current;    // current target holds waiting entries
  logic [7:0] fast_next_set;
  logic       fast_next;
  logic       fast_done;
  logic [1:0] fast_gap;
  logic [7:0] slow_set;
  logic [5:0] slow_gap;

  // ISSUE
  logic [1:0]  last_port;
  logic        can_issue;
  logic        fast_request;
  logic        fast_urgent;
  logic        slow_request;
  logic        slow_urgent;
  logic        directed_request;
  logic        lookup_ok;
  logic        intake_ok;
  logic [3:0]  pick_grant;
  logic [1:0]  pick_port;
  logic [31:1] pick_sig;
  logic        urgent;
  logic [7:0]  urgent_set;
  logic [7:0]  idle_set;
  logic        select_urgent;
  logic        select_lookup;
  logic        select_intake;
  logic        select_idle;
  logic        issue;
  logic [1:0]  issue_kind;
  logic [7:0]  issue_set;

  // COMPARE STAGE (C)
  logic        c_valid;
  logic [1:0]  c_kind;
  logic        c_directed;
  logic [7:0]  c_set;
  logic [31:1] c_sig;
  logic [1:0]  c_port;
  logic [8:0]  c_head;
  logic [9:0]  c_flow;
  logic [1:0]  c_egress;
  logic [1:0]  c_return_port;
  logic        c_flow_match;
  logic [14:0] c_flow_stamp;
  logic        c_flow_hit;
  logic        c_same_set_1;   // same set as the operation issued one cycle earlier
  logic        c_same_set_2;   // same set as the one issued two cycles earlier
  logic [63:0] read_data [4];
  logic [3:0]  c_match;
  logic [3:0]  c_previous_lap;
  logic [3:0]  c_expired;
  logic [3:0]  c_dead;
  logic [3:0]  c_stale;
  logic [3:0]  c_late;
  logic [3:0]  c_older [4];
  logic [3:0]  c_after [4];

  // DECIDE STAGE (D)
  logic        d_valid;
  logic [1:0]  d_kind;
  logic        d_directed;
  logic [7:0]  d_set;
  logic [31:1] d_sig;
  logic [1:0]  d_port;
  logic [8:0]  d_head;
  logic [9:0]  d_flow;
  logic [1:0]  d_egress;
  logic [1:0]  d_return_port;
  logic        d_same_set_1;
  logic        d_same_set_2;
  logic        d_same_key_1;
  logic        d_same_key_2;
  logic        d_flow_hit;
  logic [3:0]  d_flag_valid;
  logic [3:0]  d_flag_returned;
  logic [3:0]  d_match;
  logic [3:0]  d_expired;
  logic [3:0]  d_dead;
  logic [3:0]  d_stale;
  logic [3:0]  d_late;
  logic [3:0]  d_older [4];
  logic [3:0]  d_after [4];
  logic [23:0] d_fields [4];   // head, flow, egress, rank of each way

  // WRITE-BACK STAGE (W) AND ITS COPY ONE CYCLE LATER (H)
  logic        w_valid;
  logic [7:0]  w_set;
  logic [3:0]  w_post_valid;
  logic [3:0]  w_post_returned;
  logic        w_write;
  logic [1:0]  w_way;
  logic [63:0] w_data;
  logic        h_valid;
  logic [3:0]  h_post_valid;
  logic [3:0]  h_post_returned;
  logic        h_write;
  logic [1:0]  h_way;
  logic [23:0] h_fields;

  // SRAM PORTS
  logic [3:0]  way_enable;
  logic [7:0]  way_address;

  // VIEW IN DECIDE
  logic        bypass_1;
  logic        bypass_2;
  logic [3:0]  view_valid;
  logic [3:0]  view_returned;
  logic [3:0]  fresh_1;
  logic [3:0]  fresh_2;
  logic [3:0]  fresh;
  logic [3:0]  key_match;
  logic [3:0]  expired;
  logic [3:0]  dead;
  logic [3:0]  stale;
  logic [3:0]  late;
  logic [3:0]  older [4];
  logic [3:0]  after [4];
  logic [23:0] fields [4];
  logic [3:0][2:0] rank;

  // CLASSIFICATION
  logic [3:0] waiting;
  logic [3:0] record;
  logic [3:0] invalid;
  logic [3:0] vacant;
  logic [3:0] timed_out;
  logic [3:0] hit;
  logic [3:0] record_match;
  logic [3:0] record_dead;
  logic [3:0] waiting_match;
  logic [3:0] oldest_record;
  logic [3:0] newest_pick;
  logic [3:0] newest_source;
  logic [1:0] newest_way;
  logic       newest_any;
  logic [2:0] new_rank;

  // DECISIONS
  logic        is_lookup;
  logic        is_intake;
  logic        any_hit;
  logic        evidence;
  logic        release_all;
  logic        to_overflow;
  logic [3:0]  released;
  logic [15:0] overflow_release;
  logic        needs_batch;
  logic        victim_found;
  logic [1:0]  victim_way;
  logic        stall;
  logic        cancel;
  logic        commit;
  logic [3:0]  post_valid;
  logic [3:0]  post_returned;
  logic        write_needed;
  logic [1:0]  write_way;
  logic [63:0] write_data;
  logic        record_dropped;

  // HELPERS
  function automatic logic in_range(input logic [14:0] stamp, input logic above_low,
                                    input logic [14:0] high, input logic wrap);
    logic below_high;
    below_high = (stamp <= high);
    return wrap ? (above_low || below_high) : (above_low && below_high);
  endfunction

  function automatic logic [1:0] first_of(input logic [3:0] bits);
    logic [1:0] index;
    index = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (bits[way]) begin
        index = 2'(way);
      end
    end
    return index;
  endfunction

  function automatic logic rank_before(input logic [2:0] first, input logic [2:0] second);
    return (3'(second - first) != 3'd0) && (3'(second - first) < 3'd4);
  endfunction

  // FAST SCRUBBER TARGETS
  // The fast scrubber visits only sets that hold waiting entries. A set's
  // summary is sampled a cycle ahead into a second target, so the 256-way
  // multiplexer stays off the issue path and empty sets are skipped while the
  // current target waits for its slot.
  always_comb begin
    for (int set = 0; set < 256; set++) begin
      set_waiting[set] = |(entry_valid[set] & ~entry_returned[set]);
    end
  end

  assign fast_done = !fast_current || (commit && d_kind == KIND_FAST && !d_directed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fast_look <= '0;
      fast_set <= '0;
      fast_current <= 1'b0;
      fast_next_set <= '0;
      fast_next <= 1'b0;
    end else if (fast_done) begin
      fast_set <= fast_next_set;
      fast_current <= fast_next;
      fast_next_set <= fast_look;
      fast_next <= set_waiting[fast_look];
      fast_look <= fast_look + 8'd1;
    end else if (!fast_next) begin
      fast_next_set <= fast_look;
      fast_next <= set_waiting[fast_look];
      fast_look <= fast_look + 8'd1;
    end
  end

  // ISSUE
  // A write-back owns the SRAM in its cycle. The fast scrubber goes ahead of
  // returns once two cycles have passed since its last read, which bounds its
  // sweep whatever the load. An intake is not issued behind a lookup of its
  // set still in the pipeline or while the bank's batch holds a flow-writing
  // release of its set, so its flow-state check sees every earlier hit of its
  // key. A hit in another set cannot write a flow word that names the
  // intake's key.
  assign can_issue = !w_write && !issue_hold;
  assign fast_request = fast_current && batch_quiet
                      && !(c_valid && c_kind == KIND_FAST && !c_directed)
                      && !(d_valid && d_kind == KIND_FAST && !d_directed);
  assign fast_urgent = fast_request && fast_gap[1];
  assign slow_request = (slow_gap >= 6'd15) && batch_quiet
                      && !(c_valid && c_kind == KIND_SLOW) && !(d_valid && d_kind == KIND_SLOW);
  assign slow_urgent = slow_request && (slow_gap == 6'd63);
  assign directed_request = expire_valid && batch_quiet && !(c_valid && c_directed) && !(d_valid && d_directed);
  assign lookup_ok = (|return_request) && batch_quiet;
  assign intake_ok = intake_request && batch_quiet && !(batch_flow_pending && batch_set == intake_sig[8:1])
                   && !(c_valid && c_kind == KIND_LOOKUP && c_set == intake_sig[8:1])
                   && !(d_valid && d_kind == KIND_LOOKUP && d_set == intake_sig[8:1]);

  // RETURN PICK
  // Round robin from the port after last_port. Which ports go ahead of a port
  // depends on last_port alone, so the grant is a gate or two on the
  // registered requests, and the key is an AND-OR of the grant.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      logic [3:0] ahead;
      for (int other = 0; other < 4; other++) begin
        ahead[other] = (other != port) && (2'(other - 32'(last_port) - 1) < 2'(port - 32'(last_port) - 1));
      end
      pick_grant[port] = return_request[port] && ((return_request & ahead) == 4'b0000);
    end
  end

  always_comb begin
    pick_sig = '0;
    for (int port = 0; port < 4; port++) begin
      pick_sig = pick_sig | (return_sig[port] & {31{pick_grant[port]}});
    end
  end

  assign pick_port = {pick_grant[2] || pick_grant[3], pick_grant[1] || pick_grant[3]};

  // ISSUE SELECT
  // Scrubs that are due and the scrub of an idle cycle take their sets from
  // registers, so only the return pick and the intake guard reach the address
  // through the final AND-OR.
  assign urgent = directed_request || fast_urgent || slow_urgent;
  assign urgent_set = directed_request ? expire_set : (fast_urgent ? fast_set : slow_set);
  assign idle_set = fast_request ? fast_set : slow_set;
  assign select_urgent = urgent;
  assign select_lookup = !urgent && lookup_ok;
  assign select_intake = !urgent && !lookup_ok && intake_ok;
  assign select_idle = !urgent && !lookup_ok && !intake_ok;
  assign issue = can_issue && (urgent || lookup_ok || intake_ok || fast_request || slow_request);
  assign issue_set = ({8{select_urgent}} & urgent_set) | ({8{select_lookup}} & pick_sig[8:1])
                   | ({8{select_intake}} & intake_sig[8:1]) | ({8{select_idle}} & idle_set);

  always_comb begin
    if (select_urgent) begin
      issue_kind = (directed_request || fast_urgent) ? KIND_FAST : KIND_SLOW;
    end else if (select_lookup) begin
      issue_kind = KIND_LOOKUP;
    end else if (select_intake) begin
      issue_kind = KIND_INTAKE;
    end else begin
      issue_kind = fast_request ? KIND_FAST : KIND_SLOW;
    end
  end

  assign return_issue = (issue && select_lookup) ? pick_grant : 4'b0000;
  assign intake_closed = !can_issue || urgent || lookup_ok;

  assign intake_issue = issue && select_intake;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_port <= 2'd3;
    end else if (issue && select_lookup) begin
      last_port <= pick_port;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_kind <= KIND_LOOKUP;
      c_directed <= 1'b0;
      c_set <= '0;
      c_sig <= '0;
      c_port <= '0;
      c_head <= '0;
      c_flow <= '0;
      c_flow_match <= 1'b0;
      c_flow_stamp <= '0;
      c_egress <= '0;
      c_return_port <= '0;
      c_same_set_1 <= 1'b0;
      c_same_set_2 <= 1'b0;
    end else begin
      c_valid <= issue;
      if (issue) begin
        c_kind <= issue_kind;
        c_directed <= directed_request && (issue_kind == KIND_FAST);
        c_set <= issue_set;
        c_same_set_1 <= (issue_set == c_set);
        c_same_set_2 <= (issue_set == d_set);
        c_return_port <= pick_port;
        if (issue_kind == KIND_INTAKE) begin
          c_sig <= intake_sig;
          c_port <= intake_port;
        end else begin
          c_sig <= pick_sig;
          c_port <= pick_port;
        end
        c_head <= intake_head;
        c_flow <= intake_flow;
        c_egress <= intake_egress;
        c_flow_match <= intake_flow_match;
        c_flow_stamp <= intake_flow_stamp;
      end
    end
  end

  // WAY SRAMS
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_enable[way] = issue || (w_write && w_way == 2'(way));
    end
  end

  assign way_address = w_write ? w_set : issue_set;

  rsync_sram_256x64 u_way0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (way_enable[0]),
    .write      (w_write),
    .address    (way_address),
    .write_data (w_data),
    .read_data  (read_data[0])
  );

  rsync_sram_256x64 u_way1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (way_enable[1]),
    .write      (w_write),
    .address    (way_address),
    .write_data (w_data),
    .read_data  (read_data[1])
  );

  rsync_sram_256x64 u_way2 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (way_enable[2]),
    .write      (w_write),
    .address    (way_address),
    .write_data (w_data),
    .read_data  (read_data[2])
  );

  rsync_sram_256x64 u_way3 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (way_enable[3]),
    .write      (w_write),
    .address    (way_address),
    .write_data (w_data),
    .read_data  (read_data[3])
  );

  // COMPARE
  // Only compares of the raw read data are made after the SRAM, and they are
  // registered: tag and port against the key, the four age ranges, the age
  // order of each pair of ways, and for each pair whether they hold one key
  // with the first ranked earlier.
  always_comb begin
    logic [63:0] entry [4];
    for (int way = 0; way < 4; way++) begin
      entry[way] = read_data[way];
      c_match[way] = (entry[way][63:41] == c_sig[31:9]) && (entry[way][40:39] == c_port);
      c_previous_lap[way] = (entry[way][14:0] >= time_low);
      c_expired[way] = in_range(entry[way][14:0], c_previous_lap[way], timeout_high, timeout_wrap);
      c_dead[way] = in_range(entry[way][14:0], c_previous_lap[way], dead_high, dead_wrap);
      c_stale[way] = in_range(entry[way][14:0], c_previous_lap[way], keep_high, keep_wrap);
      c_late[way] = in_range(entry[way][14:0], c_previous_lap[way], late_high, late_wrap);
    end
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        if (c_previous_lap[a] != c_previous_lap[b]) begin
          c_older[a][b] = c_previous_lap[a];
        end else begin
          c_older[a][b] = (entry[a][14:0] < entry[b][14:0]);
        end
        c_after[a][b] = (a != b)
                      && (entry[a][63:39] == entry[b][63:39])
                      && rank_before(entry[b][17:15], entry[a][17:15]);
      end
    end
  end

  // FLOW-STATE EVIDENCE
  // The intake brings its flow word as of its issue. A write accepted in the
  // issue cycle arrives here as a notice, the last write that the word can
  // have taken before this compare.
  always_comb begin
    logic notice_hit;
    logic notice_same;
    logic stamp_low;
    notice_hit = notice_valid && (notice_flow == c_flow);
    notice_same = (notice_sig == {c_sig, BANK}) && (notice_port == c_port);
    stamp_low = (c_flow_stamp >= time_low);
    c_flow_hit = notice_hit ? notice_same
               : (c_flow_match && !in_range(c_flow_stamp, stamp_low, dead_high, dead_wrap));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    d_kind <= c_kind;
    d_directed <= c_directed;
    d_set <= c_set;
    d_sig <= c_sig;
    d_port <= c_port;
    d_head <= c_head;
    d_flow <= c_flow;
    d_egress <= c_egress;
    d_return_port <= c_return_port;
    d_same_set_1 <= c_same_set_1;
    d_same_set_2 <= c_same_set_2;
    d_same_key_1 <= (c_sig[31:9] == d_sig[31:9]) && (c_port == d_port);
    d_same_key_2 <= (c_sig[31:9] == w_data[63:41]) && (c_port == w_data[40:39]);
    d_flow_hit <= c_flow_hit;
    d_flag_valid <= entry_valid[c_set];
    d_flag_returned <= entry_returned[c_set];
    d_match <= c_match;
    d_expired <= c_expired;
    d_dead <= c_dead;
    d_stale <= c_stale;
    d_late <= c_late;
    for (int way = 0; way < 4; way++) begin
      d_older[way] <= c_older[way];
      d_after[way] <= c_after[way];
      d_fields[way] <= read_data[way][38:15];
    end
  end

  // VIEW IN DECIDE
  // The operations issued one and two cycles earlier are in W and H. Their
  // flags are not yet in the flip-flops read in C, and their writes came after
  // this operation's read, so both come from the W and H registers. A way
  // they wrote holds a fresh entry: it matches when the writer had this key,
  // it has neither timed out nor died, and it is the youngest of the set.
  assign bypass_1 = d_same_set_1 && w_valid;
  assign bypass_2 = d_same_set_2 && h_valid;

  always_comb begin
    view_valid = d_flag_valid;
    view_returned = d_flag_returned;
    if (bypass_2) begin
      view_valid = h_post_valid;
      view_returned = h_post_returned;
    end
    if (bypass_1) begin
      view_valid = w_post_valid;
      view_returned = w_post_returned;
    end
    for (int way = 0; way < 4; way++) begin
      fresh_1[way] = bypass_1 && w_write && (w_way == 2'(way));
      fresh_2[way] = bypass_2 && h_write && (h_way == 2'(way)) && !fresh_1[way];
    end
  end

  assign fresh = fresh_1 | fresh_2;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      key_match[way] = fresh_1[way] ? d_same_key_1 : (fresh_2[way] ? d_same_key_2 : d_match[way]);
      expired[way] = d_expired[way] && !fresh[way];
      dead[way] = d_dead[way] && !fresh[way];
      stale[way] = d_stale[way] && !fresh[way];
      late[way] = d_late[way] && !fresh[way];
      fields[way] = fresh_1[way] ? w_data[38:15] : (fresh_2[way] ? h_fields : d_fields[way]);
      rank[way] = fields[way][2:0];
    end
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        if (fresh[a] || fresh[b]) begin
          older[a][b] = (!fresh[a] && fresh[b]) || (fresh_2[a] && fresh_1[b]);
          after[a][b] = 1'b0;
        end else begin
          older[a][b] = d_older[a][b];
          after[a][b] = d_after[a][b];
        end
      end
    end
  end

  // CLASSIFICATION
  assign is_lookup = d_valid && (d_kind == KIND_LOOKUP);
  assign is_intake = d_valid && (d_kind == KIND_INTAKE);
  assign invalid = ~view_valid;
  assign waiting = view_valid & ~view_returned;
  assign record = view_valid & view_returned;
  assign timed_out = waiting & expired;
  assign waiting_match = (is_lookup || is_intake) ? (waiting & key_match) : 4'b0000;
  assign hit = waiting_match & ~expired;
  assign record_match = (is_lookup || is_intake) ? (record & ~dead & key_match) : 4'b0000;
  assign record_dead = record & dead;

  // OLDEST RECORD
  // Equal stamps go to the lower way.
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      oldest_record[a] = record[a];
      for (int b = 0; b < 4; b++) begin
        if (b < a && record[b] && !older[a][b]) begin
          oldest_record[a] = 1'b0;
        end
        if (b > a && record[b] && older[b][a]) begin
          oldest_record[a] = 1'b0;
        end
      end
    end
  end

  // NEWEST RANK
  // An intake ranks after every waiting entry of its key in the set; a hit
  // keeps its youngest matched entry as the record.
  assign newest_source = is_intake ? waiting_match : hit;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      newest_pick[a] = newest_source[a];
      for (int b = 0; b < 4; b++) begin
        if (b != a && newest_source[b] && rank_before(rank[a], rank[b])) begin
          newest_pick[a] = 1'b0;
        end
      end
    end
  end

  assign newest_any = |newest_source;
  assign newest_way = first_of(newest_pick);
  assign new_rank = newest_any ? rank[newest_way] + 3'd1 : 3'd0;

  // DECISIONS
  assign any_hit = |hit;
  assign evidence = is_intake && ((|record_match) || d_flow_hit);
  assign release_all = is_lookup || evidence;
  assign to_overflow = ((invalid | record) == 4'b0000) || (|overflow_match);
  assign released = timed_out | (release_all ? hit : 4'b0000);
  assign overflow_release = release_all ? overflow_match
                          : ((d_valid && d_directed && expire_valid && expire_set == d_set)
                             ? expire_mask : 16'd0);
  assign needs_batch = (|released) || (|overflow_release) || evidence;

  // A way whose entry times out in this operation is free for the record or
  // the new entry, so a return that meets the timeouts of its set still leaves
  // its record.
  assign vacant = invalid | timed_out;

  always_comb begin
    victim_found = 1'b1;
    if (is_lookup && (|record_match)) begin
      victim_way = first_of(record_match);
    end else if (|vacant) begin
      victim_way = first_of(vacant);
    end else if (|record) begin
      victim_way = first_of(oldest_record);
    end else begin
      victim_way = 2'd0;
      victim_found = 1'b0;
    end
  end

  // COMMIT
  // The commit is kept an early signal: an operation is cancelled when its
  // bank's batch is still busy after this cycle, whether or not it turns out
  // to release. The overflow stall takes the registered flow-state evidence
  // but not a record match, which needs the bypass. A live record of the key
  // never meets a stall, because a set with a record has room and a lookup
  // that leaves the record takes every overflow entry of its key.
  assign stall = is_intake && !d_flow_hit && to_overflow && !overflow_room;
  assign cancel = !batch_free || (is_intake && (intake_squash || stall));
  assign commit = d_valid && !cancel;

  // POST-STATE AND WRITE-BACK
  // Only w_valid and w_write take the commit. The rest of W loads every cycle
  // and is read only under w_valid.
  always_comb begin
    post_valid = view_valid & ~released & ~record_dead;
    post_returned = view_returned & ~released & ~record_dead;
    write_needed = 1'b0;
    write_way = victim_way;
    write_data = {d_sig[31:9], d_port, 21'd0, 3'd0, time_now};
    record_dropped = 1'b0;
    if (is_lookup) begin
      if (any_hit) begin
        write_way = newest_way;
        post_valid[newest_way] = 1'b1;
        post_returned[newest_way] = 1'b1;
        write_needed = stale[newest_way];
      end else if (victim_found) begin
        post_valid[victim_way] = 1'b1;
        post_returned[victim_way] = 1'b1;
        write_needed = 1'b1;
      end else begin
        record_dropped = 1'b1;
      end
    end
    if (is_intake && !evidence && !to_overflow) begin
      post_valid[victim_way] = 1'b1;
      post_returned[victim_way] = 1'b0;
      write_needed = 1'b1;
      write_data = {d_sig[31:9], d_port, d_head, d_flow, d_egress, new_rank, time_now};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_write <= 1'b0;
      h_valid <= 1'b0;
      h_write <= 1'b0;
    end else begin
      w_valid <= commit;
      w_write <= commit && write_needed;
      h_valid <= w_valid;
      h_write <= w_write;
    end
  end

  always_ff @(posedge clk) begin
    w_set <= d_set;
    w_post_valid <= post_valid;
    w_post_returned <= post_returned;
    w_way <= write_way;
    w_data <= write_data;
    h_post_valid <= w_post_valid;
    h_post_returned <= w_post_returned;
    h_way <= w_way;
    h_fields <= w_data[38:15];
  end

  // ENTRY FLAGS
  // CLEAR.TABLES is applied only with every stage empty, so it never meets a
  // post-state write or a bypass. Returned flags are read only under their
  // valid flags, so they take neither reset nor clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (clear_apply) begin
      entry_valid <= entry_valid & ~entry_returned;
    end else if (w_valid) begin
      entry_valid[w_set] <= w_post_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (w_valid) begin
      entry_returned[w_set] <= w_post_returned;
    end
  end

  // SCRUBBER POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fast_gap <= '0;
      slow_set <= '0;
      slow_gap <= '0;
    end else begin
      if (issue && issue_kind == KIND_FAST && !directed_request) begin
        fast_gap <= '0;
      end else if (fast_gap != 2'd3) begin
        fast_gap <= fast_gap + 2'd1;
      end
      if (issue && issue_kind == KIND_SLOW) begin
        slow_gap <= '0;
      end else if (slow_gap != 6'd63) begin
        slow_gap <= slow_gap + 6'd1;
      end
      if (commit && d_kind == KIND_SLOW) begin
        slow_set <= slow_set + 8'd1;
      end
    end
  end

  // OUTPUTS
  assign done_valid = d_valid;
  assign done_commit = commit;
  assign done_intake = is_intake;
  assign done_stall = stall && !intake_squash;
  assign done_port = d_return_port;
  assign done_set = d_set;

  assign key_valid = is_lookup || is_intake;
  assign key_sig = {d_sig, BANK};
  assign key_port = d_port;
  assign next_key_sig = {c_sig, BANK};
  assign next_key_port = c_port;
  assign key_repeat = d_same_set_1 && d_same_key_1;
  assign overflow_insert = commit && is_intake && !evidence && to_overflow;
  assign overflow_take = commit && (|overflow_release);
  assign compare_head = d_head;
  assign compare_flow = d_flow;
  assign compare_egress = d_egress;

  assign batch_load = commit && needs_batch;
  assign batch_way = released;
  assign batch_way_timeout = timed_out;
  assign batch_way_late = late;
  assign batch_overflow = overflow_release;
  assign batch_once = evidence;
  assign batch_flow_write = is_lookup;
  assign batch_overflow_timeout = !release_all;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      batch_way_rank[way] = rank[way];
      batch_way_after[way] = after[way];
      batch_way_head[way] = fields[way][23:15];
      batch_way_flow[way] = fields[way][14:5];
      batch_way_egress[way] = fields[way][4:3];
    end
  end

  assign pipe_idle = !c_valid && !d_valid && !w_valid && !h_valid;
  assign ret_dropped = commit && record_dropped;

endmodule
