// Sixteen overflow entries in flip-flops with their age matrix and timeout scan.
module rsync_match_overflow (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [14:0]      time_now,
  input  logic [14:0]      time_low,
  input  logic [14:0]      timeout_high,
  input  logic             timeout_wrap,
  input  logic [14:0]      late_high,

  // compare stages of the two banks
  input  logic [1:0]       key_valid,
  input  logic [1:0]       intake_compare,  // a bank has an intake in compare
  input  logic [1:0][31:0] key_sig,
  input  logic [1:0][1:0]  key_port,
  input  logic [1:0][31:0] next_key_sig,    // key in the compare stage, deciding next cycle
  input  logic [1:0][1:0]  next_key_port,
  input  logic [1:0]       key_repeat,      // key equals the one decided a cycle earlier in its bank
  output logic [1:0][15:0] match,
  output logic             room,
  input  logic [1:0]       insert,
  input  logic [1:0][8:0]  insert_head,
  input  logic [1:0][9:0]  insert_flow,
  input  logic [1:0][1:0]  insert_egress,
  input  logic [1:0]       take,
  input  logic [1:0][15:0] take_mask,

  // release side
  input  logic [1:0][15:0] batch_mask,
  output logic [1:0][15:0] oldest,         // one-hot oldest entry of each batch
  input  logic [15:0]      read_select,
  output logic [8:0]       read_head,
  output logic [1:0]       read_egress,
  output logic [9:0]       read_flow,
  output logic             read_late,
  input  logic             free_valid,
  input  logic [15:0]      free_select,
  output logic             expire_valid,
  output logic [15:0]      expire_mask,      // one-hot expired entry, while it is still expiring
  output logic [8:0]       expire_place,     // bank and set of the expired entry
  output logic             freed
);

  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_WAITING = 2'd1;
  localparam logic [1:0] STATE_BATCHED = 2'd2;
  localparam logic [1:0] STATE_EXPIRING = 2'd3;

  logic [15:0][1:0]  state;
  logic [15:0][31:0] entry_sig;
  logic [15:0][1:0]  entry_port;
  logic [15:0][8:0]  entry_head;
  logic [15:0][9:0]  entry_flow;
  logic [15:0][1:0]  entry_egress;
  logic [15:0][14:0] entry_stamp;
  logic [15:0]       entry_late;
  logic [119:0]      age;        // age[pair(i, j)] for i < j: entry i is older than entry j

  logic [15:0] free_entries;
  logic [3:0]  low_free;
  logic        insert_bank;
  logic [3:0]  scan;
  logic [15:0] oldest_waiting;
  logic [3:0]  oldest_index;
  logic [3:0]  expire_index;
  logic        scan_expired;
  logic        scan_mark;
  logic [119:0] age_next;
  logic [1:0][15:0] key_equal;
  logic [15:0] written;
  logic        written_bank;

  function automatic int pair(input int first, input int second);
    return first * 15 - (first * (first - 1)) / 2 + (second - first - 1);
  endfunction

  function automatic logic older(input logic [119:0] bits, input int first, input int second);
    if (first < second) begin
      return bits[pair(first, second)];
    end
    return !bits[pair(second, first)];
  endfunction

  // KEY COMPARE
  // Keys are compared a cycle early, against the operation in the compare
  // stage, and registered. An entry whose fields were written in that cycle
  // is compared through the bank's own same-key flag instead, since only an
  // intake of the same bank can have written its key.
  for (genvar bank = 0; bank < 2; bank++) begin : g_equal
    always_ff @(posedge clk) begin
      for (int entry = 0; entry < 16; entry++) begin
        key_equal[bank][entry] <= (entry_sig[entry] == next_key_sig[bank]) && (entry_port[entry] == next_key_port[bank]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
      written_bank <= 1'b0;
    end else begin
      for (int entry = 0; entry < 16; entry++) begin
        written[entry] <= (|intake_compare) && free_entries[low_free] && (low_free == 4'(entry));
      end
      written_bank <= insert_bank;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_match
    always_comb begin
      for (int entry = 0; entry < 16; entry++) begin
        logic equal;
        equal = written[entry] ? ((written_bank == 1'(bank)) && key_repeat[bank]) : key_equal[bank][entry];
        match[bank][entry] = key_valid[bank] && (state[entry] == STATE_WAITING || state[entry] == STATE_EXPIRING) && equal;
      end
    end
  end

  // ALLOCATION
  // Intakes are issued one a cycle, so at most one bank has an intake in
  // compare and both banks take the lowest free entry.
  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      free_entries[entry] = (state[entry] == STATE_FREE);
    end
    low_free = 4'd0;
    for (int entry = 15; entry >= 0; entry--) begin
      if (free_entries[entry]) begin
        low_free = 4'(entry);
      end
    end
  end

  assign room = |free_entries;
  assign insert_bank = intake_compare[1];

  // TIMEOUT SCAN
  // The scan looks at the oldest waiting entry, marks it once it has expired
  // and waits until it has left. Entries are stamped in intake order, so no
  // younger entry can expire before it, and timeouts leave in age order
  // (rule 5) also when several expire in one tick.
  // The entry leaves through a scrub of its set, behind the set's own timed-out
  // entries, which are older than it when they wait on the same key. An entry
  // that a compare stage matches in this cycle is left to that operation.
  // A marked entry still matches its key, so that no return or intake of the
  // key can pass it while its scrub waits for a busy batch.
  assign scan_expired = (entry_stamp[scan] >= time_low)
                      ? (timeout_wrap || (entry_stamp[scan] <= timeout_high))
                      : (timeout_wrap && (entry_stamp[scan] <= timeout_high));
  assign scan_mark = (state[scan] == STATE_WAITING) && scan_expired && !match[0][scan] && !match[1][scan];
  // The banks see the marked entry through registers. The copy is one cycle
  // old and a lookup or intake may have taken the entry since, so the mask
  // that the scrub releases also takes the entry's current state. Each bit
  // of the decoded index is gated by its own entry's state, which keeps a
  // state multiplexer off the batch load path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expire_valid <= 1'b0;
      expire_index <= '0;
      expire_place <= '0;
    end else begin
      expire_valid <= (state[scan] == STATE_EXPIRING);
      expire_index <= scan;
      expire_place <= 9'(entry_sig[scan]);
    end
  end

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      expire_mask[entry] = (expire_index == 4'(entry)) && (state[entry] == STATE_EXPIRING);
    end
  end

  // The oldest waiting entry is found from the age matrix and registered.
  // The index is a cycle old when it is used, which is safe: an entry that
  // still waits then is the same one, since an entry waits again only after
  // it has been taken and freed, and a new entry is younger than all others.
  // The index stays on a marked entry until it has left.
  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      oldest_waiting[entry] = (state[entry] == STATE_WAITING);
      for (int other = 0; other < 16; other++) begin
        if (other != entry && state[other] == STATE_WAITING && older(age, other, entry)) begin
          oldest_waiting[entry] = 1'b0;
        end
      end
    end
    oldest_index = '0;
    for (int entry = 0; entry < 16; entry++) begin
      oldest_index = oldest_index | (4'(entry) & {4{oldest_waiting[entry]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan <= '0;
    end else if (state[scan] != STATE_EXPIRING) begin
      scan <= oldest_index;
    end
  end

  // AGE MATRIX
  // A new entry is younger than every other one.
  always_comb begin
    age_next = age;
    for (int first = 0; first < 16; first++) begin
      for (int second = 0; second < 16; second++) begin
        if (second > first && (|insert) && low_free == 4'(second)) begin
          age_next[pair(first, second)] = 1'b1;
        end
        if (second > first && (|insert) && low_free == 4'(first)) begin
          age_next[pair(first, second)] = 1'b0;
        end
      end
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
      age <= '0;
    end else begin
      age <= age_next;
      for (int entry = 0; entry < 16; entry++) begin
        if ((take[0] && take_mask[0][entry]) || (take[1] && take_mask[1][entry])) begin
          state[entry] <= STATE_BATCHED;
        end
      end
      if (scan_mark) begin
        state[scan] <= STATE_EXPIRING;
      end
      for (int entry = 0; entry < 16; entry++) begin
        if (free_valid && free_select[entry]) begin
          state[entry] <= STATE_FREE;
        end
      end
      if (|insert) begin
        state[low_free] <= STATE_WAITING;
      end
    end
  end

  // The fields of the entry that an intake in compare would take are written
  // in every such cycle. The entry is free, and only its state waits for the
  // commit.
  always_ff @(posedge clk) begin
    if ((|intake_compare) && free_entries[low_free]) begin
      entry_sig[low_free] <= key_sig[insert_bank];
      entry_port[low_free] <= key_port[insert_bank];
      entry_head[low_free] <= insert_head[insert_bank];
      entry_flow[low_free] <= insert_flow[insert_bank];
      entry_egress[low_free] <= insert_egress[insert_bank];
      entry_stamp[low_free] <= time_now;
    end
  end

  // LATE FLAGS
  // The upper end of the late range steps one tick at a time, so an entry
  // turns late in the tick in which that end equals its stamp. It stays late
  // until the entry is written again.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      if (entry_stamp[entry] == late_high) begin
        entry_late[entry] <= 1'b1;
      end
    end
    if ((|intake_compare) && free_entries[low_free]) begin
      entry_late[low_free] <= 1'b0;
    end
  end

  // OLDEST OF EACH BATCH
  // The age matrix orders every pair of live entries, so exactly one entry of
  // a non-empty mask is the oldest and the select stays one-hot with no
  // priority encoder behind it.
  for (genvar bank = 0; bank < 2; bank++) begin : g_oldest
    always_comb begin
      for (int entry = 0; entry < 16; entry++) begin
        oldest[bank][entry] = batch_mask[bank][entry];
        for (int other = 0; other < 16; other++) begin
          if (other != entry && batch_mask[bank][other] && older(age, other, entry)) begin
            oldest[bank][entry] = 1'b0;
          end
        end
      end
    end
  end

  // READ PORT
  always_comb begin
    read_head = '0;
    read_egress = '0;
    read_flow = '0;
    read_late = 1'b0;
    for (int entry = 0; entry < 16; entry++) begin
      read_head = read_head | (entry_head[entry] & {9{read_select[entry]}});
      read_egress = read_egress | (entry_egress[entry] & {2{read_select[entry]}});
      read_flow = read_flow | (entry_flow[entry] & {10{read_select[entry]}});
      read_late = read_late | (entry_late[entry] & read_select[entry]);
    end
  end

  assign freed = free_valid;

endmodule
