// Transmit FIFO from the core clock to the MAC clock with Gray pointers.
module port_tx_fifo #(
  parameter int DEPTH = 12
) (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         core_flush,
  input  logic         core_zero,
  input  logic         core_mac_down,
  input  logic         core_down,
  input  logic         test_mode,
  input  logic         txq_valid,
  output logic         txq_ready,
  output logic         txq_drop,
  output logic         txq_sent,
  output logic         txq_cut,
  input  logic [127:0] txq_data,
  input  logic [15:0]  txq_keep,
  input  logic         txq_last,
  input  logic [17:0]  txq_time,
  input  logic         txq_late,
  input  logic         mac_clk,
  input  logic         mac_zero,
  input  logic         mac_core_down,
  input  logic         pop,
  input  logic         frame_sent,
  output logic         head_valid,
  output logic         start_ready,
  output logic [127:0] head_data,
  output logic [15:0]  head_keep,
  output logic         head_last,
  output logic [17:0]  head_time,
  output logic         head_late
);

  // While the core keeps up, a slot read at one MAC edge is readable again 6
  // edges later, 7 with both first synchronizer stages late. At most 6 slots
  // are then out of sight, and a stream at line rate shows DEPTH - 6 words. A
  // frame starts at that level.
  localparam int OUT_OF_SIGHT = 6;
  localparam int START_LEVEL = DEPTH - OUT_OF_SIGHT;

  // Pointers count over 2 x DEPTH and are sent as the reflected Gray code of
  // pointer + OFFSET, a run that is symmetric about the code's midpoint, so
  // the wrap also changes one bit.
  localparam int POINTER_W = $clog2(2 * DEPTH);
  localparam int OFFSET = 2 ** (POINTER_W - 1) - DEPTH;
  localparam int SLOT_W = $clog2(DEPTH);
  localparam int ENTRY_W = 153;

  // Frames held: every slot, the input and output registers and a few sent
  // frames not yet seen by the core
  localparam int HELD_W = $clog2(DEPTH + 8);

  function automatic logic [POINTER_W-1:0] to_gray(input logic [POINTER_W-1:0] pointer);
    logic [POINTER_W-1:0] code;
    code = pointer + POINTER_W'(OFFSET);
    return code ^ (code >> 1);
  endfunction

  function automatic logic [POINTER_W-1:0] from_gray(input logic [POINTER_W-1:0] gray);
    logic [POINTER_W-1:0] code;
    code[POINTER_W-1] = gray[POINTER_W-1];
    for (int b = POINTER_W - 2; b >= 0; b--) begin
      code[b] = code[b+1] ^ gray[b];
    end
    return code - POINTER_W'(OFFSET);
  endfunction

  // Pointer distance modulo 2 x DEPTH
  function automatic logic [POINTER_W-1:0] distance(input logic [POINTER_W-1:0] ahead,
                                                    input logic [POINTER_W-1:0] behind);
    return (ahead >= behind) ? ahead - behind : ahead + POINTER_W'(2 * DEPTH) - behind;
  endfunction

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    return (pointer == POINTER_W'(2 * DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  function automatic logic [SLOT_W-1:0] advance_slot(input logic [SLOT_W-1:0] slot);
    return (slot == SLOT_W'(DEPTH - 1)) ? '0 : slot + 1'b1;
  endfunction

  logic [DEPTH-1:0][ENTRY_W-1:0] storage;
  logic [DEPTH-1:0] last_flags;

  logic accept;
  logic input_clock;
  logic input_valid;
  logic [127:0] input_data;
  logic [15:0] input_keep;
  logic input_last;
  logic [17:0] input_time;
  logic input_late;
  logic [3:0] keep_code;

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] write_next;
  logic [SLOT_W-1:0] write_slot;
  logic [POINTER_W-1:0] commit_pointer;
  logic [POINTER_W-1:0] write_gray;
  logic [POINTER_W-1:0] read_gray_seen;
  logic [POINTER_W-1:0] read_seen;
  logic space_now;
  logic space_next;

  logic [POINTER_W-1:0] read_pointer;
  logic [SLOT_W-1:0] read_slot;
  logic [POINTER_W-1:0] read_gray;
  logic [POINTER_W-1:0] write_gray_seen;
  logic [POINTER_W-1:0] level;
  logic [DEPTH-1:0] readable;
  logic [ENTRY_W-1:0] head;

  logic [2:0] sent_count;
  logic [2:0] sent_count_next;
  logic [2:0] sent_gray;
  logic [2:0] sent_gray_seen;
  logic [2:0] sent_seen;
  logic [2:0] sent_taken;
  logic [3:0] settle;
  logic [1:0] drain_wait;
  logic sent_event;
  logic cut_event;
  logic frame_taken;
  logic [HELD_W-1:0] frames_held;

  // WRITE SIDE (CORE CLOCK)
  // txq_valid reaches only the input register's valid flag, its clock gate,
  // the frame_taken flag and the choice between two prepared values of
  // txq_ready, each through two gates. txq_ready is low in a flush but for
  // the first cycle of one that the MAC side starts, and core_zero is high
  // in that cycle, so the word taken then is dropped without a flush term
  // here.
  assign accept = txq_valid & txq_ready;

  // Input register
  rsync_clock_gate u_input_gate (
    .clk         (core_clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gclk        (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data <= txq_data;
    input_keep <= txq_keep;
    input_last <= txq_last;
    input_time <= txq_time;
    input_late <= txq_late;
  end

  always_ff @(posedge core_clk) begin
    if (core_zero) begin
      input_valid <= 1'b0;
    end
    else begin
      input_valid <= accept;
    end
  end

  // keep is contiguous from byte 0, so it is stored as bit 0 and its highest
  // byte index
  always_comb begin
    keep_code = 4'd0;
    for (int b = 1; b < 16; b++) begin
      if (input_keep[b]) begin
        keep_code = 4'(b);
      end
    end
  end

  // Slots
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic slot_clock;
    logic [ENTRY_W-1:0] slot_entry;

    rsync_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (input_valid && write_slot == SLOT_W'(slot)),
      .test_enable (test_mode),
      .gclk        (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_entry <= {input_keep[0], input_late, input_time, input_last, keep_code, input_data};
    end

    assign storage[slot] = slot_entry;
    assign last_flags[slot] = slot_entry[132];
  end

  // Pointers
  // The write pointer moves when the word in the input register reaches its
  // slot, and only it crosses. The commit pointer also counts that word, and
  // is derived from registers.
  assign write_next = advance(write_pointer);
  assign commit_pointer = input_valid ? write_next : write_pointer;

  always_ff @(posedge core_clk) begin
    if (core_zero) begin
      write_pointer <= '0;
      write_slot <= '0;
      write_gray <= to_gray('0);
    end
    else if (input_valid) begin
      write_pointer <= write_next;
      write_slot <= advance_slot(write_slot);
      write_gray <= to_gray(write_next);
    end
  end

  rsync_sync #(.WIDTH(POINTER_W), .STAGES(2)) u_read_sync (
    .clk (core_clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  // Ready for a word next cycle if there is a slot for it after the word
  // taken this cycle, if any
  assign read_seen = from_gray(read_gray_seen);
  assign space_now = distance(commit_pointer, read_seen) < POINTER_W'(DEPTH);
  assign space_next = distance(advance(commit_pointer), read_seen) < POINTER_W'(DEPTH);

  // After the port's own flush, txq_ready stays low until settle has reached
  // 15, so that every frame taken is reported by txq_sent.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || core_flush || settle != 4'd15) begin
      txq_ready <= 1'b0;
    end
    else begin
      txq_ready <= accept ? space_next : space_now;
    end
  end

  // txq_drop follows the MAC side's flush request a cycle late, so that it
  // rises and falls at the same edges as txq_ready.
  always_ff @(posedge core_clk) begin
    txq_drop <= core_mac_down;
  end

  // FRAME EVENTS
  // The MAC side counts the frames that leave whole in a Gray code, and the
  // core side counts the frames whose last word it has taken. In a MAC flush
  // the core first takes in every frame sent before the MAC reset, then
  // reports each frame still held as cut, one a cycle. The MAC count is
  // cleared whenever the core side asks for a flush, with or without a MAC
  // reset, so that every reset sequence with a core reset leaves it known.
  // The core follows it without events until 15 cycles after its own flush,
  // so that clear is never taken for sent frames. A MAC reset alone leaves
  // the count running, because the core is then still taking its events.

  // Only the Gray count is a register, because a binary copy beside it has
  // the same next state in its top bit and synthesis merges the two.
  assign sent_count = {sent_gray[2], ^sent_gray[2:1], ^sent_gray};
  assign sent_count_next = sent_count + 3'd1;

  always_ff @(posedge mac_clk) begin
    if (mac_core_down) begin
      sent_gray <= 3'd0;
    end
    else if (frame_sent) begin
      sent_gray <= sent_count_next ^ (sent_count_next >> 1);
    end
  end

  rsync_sync #(.WIDTH(3), .STAGES(2)) u_sent_sync (
    .clk (core_clk),
    .d   (sent_gray),
    .q   (sent_gray_seen)
  );

  assign sent_seen = {sent_gray_seen[2], ^sent_gray_seen[2:1], ^sent_gray_seen};

  always_ff @(posedge core_clk) begin
    if (core_down) begin
      settle <= 4'd0;
    end
    else if (settle != 4'd15) begin
      settle <= settle + 4'd1;
    end
  end

  assign sent_event = settle == 4'd15 && sent_seen != sent_taken;

  always_ff @(posedge core_clk) begin
    if (settle != 4'd15) begin
      sent_taken <= sent_seen;
    end
    else if (sent_event) begin
      sent_taken <= sent_taken + 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_mac_down) begin
      drain_wait <= 2'd0;
    end
    else if (drain_wait != 2'd3) begin
      drain_wait <= drain_wait + 2'd1;
    end
  end

  assign cut_event = core_mac_down && drain_wait == 2'd3 && sent_seen == sent_taken && frames_held != '0;

  // A frame's last word is counted a cycle after it is taken, so that txq_
  // inputs reach only this register. Cuts start three cycles after the
  // acknowledge and no word is taken after its first cycle, so every frame
  // taken is counted before the first cut.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      frame_taken <= 1'b0;
    end
    else begin
      frame_taken <= accept && txq_last;
    end
  end

  // A frame sent from the output register after a core reset is not held
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      frames_held <= '0;
    end
    else begin
      frames_held <= frames_held + HELD_W'(frame_taken)
                     - HELD_W'(sent_event && frames_held != '0) - HELD_W'(cut_event);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      txq_sent <= 1'b0;
      txq_cut <= 1'b0;
    end
    else begin
      txq_sent <= sent_event;
      txq_cut <= cut_event;
    end
  end

  // READ SIDE (MAC CLOCK)
  rsync_sync #(.WIDTH(POINTER_W), .STAGES(2)) u_write_sync (
    .clk (mac_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  assign level = distance(from_gray(write_gray_seen), read_pointer);

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (slot >= int'(read_slot)) begin
        readable[slot] = POINTER_W'(slot - int'(read_slot)) < level;
      end
      else begin
        readable[slot] = POINTER_W'(slot + DEPTH - int'(read_slot)) < level;
      end
    end
  end

  assign head_valid = level != '0;
  assign start_ready = level >= POINTER_W'(START_LEVEL) || |(readable & last_flags);

  assign head = storage[read_slot];
  assign head_data = head[127:0];
  assign head_last = head[132];
  assign head_time = head[150:133];
  assign head_late = head[151];

  always_comb begin
    head_keep[0] = head[152];
    for (int b = 1; b < 16; b++) begin
      head_keep[b] = 4'(b) <= head[131:128];
    end
  end

  always_ff @(posedge mac_clk) begin
    if (mac_zero) begin
      read_pointer <= '0;
      read_slot <= '0;
      read_gray <= to_gray('0);
    end
    else if (pop) begin
      read_pointer <= advance(read_pointer);
      read_slot <= advance_slot(read_slot);
      read_gray <= to_gray(advance(read_pointer));
    end
  end

endmodule
