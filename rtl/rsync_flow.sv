// Flow-state table: the last (signature, port) that released a packet of each flow, with its write queue and scrubber.
module rsync_flow (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // time base
  input  logic [14:0] time_now,
  input  logic [14:0] time_low,
  input  logic [14:0] dead_high,
  input  logic        dead_wrap,

  // read for an accepted intake, result three cycles after the accept
  input  logic        read_valid,
  input  logic [9:0]  read_flow,
  input  logic [31:0] read_sig,
  input  logic [1:0]  read_port,
  output logic        result_valid,
  output logic        result_match,     // the word names the intake's key
  output logic [14:0] result_stamp,

  // writes of hit releases
  input  logic        write_valid,
  output logic        write_ready,
  input  logic [9:0]  write_flow,
  input  logic [31:0] write_sig,
  input  logic [1:0]  write_port,

  // each accepted write, one cycle later
  output logic        notice_valid,
  output logic [9:0]  notice_flow,
  output logic [31:0] notice_sig,
  output logic [1:0]  notice_port,
  output logic [14:0] notice_stamp,

  output logic        hold,             // a write or a scrub waits for a bank, take no intake
  input  logic        clear_start,
  output logic        busy
);

  localparam logic [1:0] SCRUB_READ = 2'd0;
  localparam logic [1:0] SCRUB_CHECK = 2'd1;
  localparam logic [1:0] SCRUB_JUDGE = 2'd2;
  localparam logic [1:0] SCRUB_WRITE = 2'd3;

  // READ AND CHECK STAGES
  logic        read_held;
  logic [9:0]  read_held_flow;
  logic [31:0] read_held_sig;
  logic [1:0]  read_held_port;
  logic        check_valid;
  logic        check_cleared;
  logic [9:0]  check_flow;
  logic [31:0] check_sig;
  logic [1:0]  check_port;

  // WRITE QUEUE
  logic [1:0]       queue_valid;
  logic [1:0][9:0]  queue_flow;
  logic [1:0][31:0] queue_sig;
  logic [1:0][1:0]  queue_port;
  logic [1:0][14:0] queue_stamp;
  logic [1:0]       queue_go;
  logic             write_taken;

  // SWEEP
  logic       sweep;
  logic [7:0] sweep_row;

  // SCRUBBERS
  logic [3:0][7:0] scrub_row;
  logic [3:0][1:0] scrub_state;
  logic [3:0][5:0] scrub_wait;
  logic [3:0]      scrub_urgent;
  logic [3:0]      scrub_found;
  logic [3:0]      scrub_crossed;    // a queued write reached the row since the read
  logic [3:0]      held_back;
  logic [3:0]      scrub_due;

  // BANK PORTS
  logic [3:0]       lookup_use;
  logic [3:0]       queue_use;
  logic [3:0]       scrub_slot;
  logic [3:0]       queue_hits_row;
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][7:0]  bank_address;
  logic [3:0][63:0] bank_write_data;
  logic [3:0][63:0] bank_read_data;
  logic [3:0]       scrub_dead;

  // CHECKED WORD
  logic [49:0] word;

  function automatic logic word_dead(input logic [14:0] stamp, input logic [14:0] low,
                                     input logic [14:0] high, input logic wrap);
    logic above_low;
    logic below_high;
    above_low = (stamp >= low);
    below_high = (stamp <= high);
    return wrap ? (above_low || below_high) : (above_low && below_high);
  endfunction

  // READ REGISTER
  // The accepted intake is registered here, beside the SRAMs, and reads its
  // word in the next cycle ahead of every queued write and scrub.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_held <= 1'b0;
      check_valid <= 1'b0;
      check_cleared <= 1'b0;
    end else begin
      read_held <= read_valid;
      check_valid <= read_held;
      check_cleared <= clear_start;
    end
  end

  always_ff @(posedge clk) begin
    read_held_flow <= read_flow;
    read_held_sig <= read_sig;
    read_held_port <= read_port;
    check_flow <= read_held_flow;
    check_sig <= read_held_sig;
    check_port <= read_held_port;
  end

  // PORT ARBITRATION
  // The intake read goes first. A queued write that a read held back, or a
  // scrubber that has waited 62 cycles, holds off intake in the next cycle,
  // so that its bank is free of reads one cycle later. Two queued writes to
  // one bank go in order.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      lookup_use[bank] = read_held && (read_held_flow[1:0] == 2'(bank));
    end
    queue_go[0] = queue_valid[0] && !sweep && !lookup_use[queue_flow[0][1:0]]
                && !scrub_urgent[queue_flow[0][1:0]];
    queue_go[1] = queue_valid[1] && !sweep && !lookup_use[queue_flow[1][1:0]]
                && !scrub_urgent[queue_flow[1][1:0]]
                && !(queue_valid[0] && queue_flow[0][1:0] == queue_flow[1][1:0]);
    for (int bank = 0; bank < 4; bank++) begin
      queue_use[bank] = (queue_go[0] && queue_flow[0][1:0] == 2'(bank))
                      || (queue_go[1] && queue_flow[1][1:0] == 2'(bank));
      queue_hits_row[bank] = (queue_go[0] && queue_flow[0] == {scrub_row[bank], 2'(bank)})
                           || (queue_go[1] && queue_flow[1] == {scrub_row[bank], 2'(bank)});
      scrub_slot[bank] = !sweep && !lookup_use[bank] && !queue_use[bank];
    end
  end

  assign write_ready = !queue_valid[1] && !sweep;
  assign write_taken = write_valid && write_ready;
  assign hold = (|held_back) || (|scrub_urgent);

  // SRAM PORTS
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic queue_entry;
      logic [7:0] entry_row;
      queue_entry = !(queue_go[0] && queue_flow[0][1:0] == 2'(bank));
      entry_row = 8'(queue_flow[queue_entry] >> 2);
      bank_enable[bank] = 1'b0;
      bank_write[bank] = 1'b0;
      bank_address[bank] = scrub_row[bank];
      bank_write_data[bank] = '0;
      if (sweep) begin
        bank_enable[bank] = 1'b1;
        bank_write[bank] = 1'b1;
        bank_address[bank] = sweep_row;
      end else if (lookup_use[bank]) begin
        bank_enable[bank] = 1'b1;
        bank_address[bank] = read_held_flow[9:2];
      end else if (queue_use[bank]) begin
        bank_enable[bank] = 1'b1;
        bank_write[bank] = 1'b1;
        bank_address[bank] = entry_row;
        bank_write_data[bank] = {14'd0, 1'b1, queue_sig[queue_entry], queue_port[queue_entry],
                                 queue_stamp[queue_entry]};
      end else if (scrub_due[bank] && scrub_state[bank] == SCRUB_READ) begin
        bank_enable[bank] = 1'b1;
      end else if (scrub_state[bank] == SCRUB_WRITE) begin
        bank_enable[bank] = 1'b1;
        bank_write[bank] = 1'b1;
      end
    end
  end

  rsync_sram_256x64 u_bank0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  rsync_sram_256x64 u_bank1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  rsync_sram_256x64 u_bank2 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  rsync_sram_256x64 u_bank3 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  // CHECK
  // Queued writes are newer than the SRAM word, and the second entry is newer
  // than the first. A read that met CLEAR.TABLES finds nothing, since the
  // sweep invalidates the word.
  always_comb begin
    word = 50'(bank_read_data[check_flow[1:0]]);
    if (queue_valid[1] && queue_flow[1] == check_flow) begin
      word = {1'b1, queue_sig[1], queue_port[1], queue_stamp[1]};
    end else if (queue_valid[0] && queue_flow[0] == check_flow) begin
      word = {1'b1, queue_sig[0], queue_port[0], queue_stamp[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_match <= word[49] && (word[48:17] == check_sig) && (word[16:15] == check_port)
                  && !check_cleared && !clear_start;
    result_stamp <= word[14:0];
  end

  // NOTICES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_valid <= 1'b0;
    end else begin
      notice_valid <= write_taken && !clear_start;
    end
  end

  always_ff @(posedge clk) begin
    notice_flow <= write_flow;
    notice_sig <= write_sig;
    notice_port <= write_port;
    notice_stamp <= time_now;
  end

  // WRITE QUEUE
  // The entry fields load in every cycle from selects that depend on the
  // queue's own registers, so the late write_valid of the batch reaches only
  // the valid flags. Entry 1 is kept when both entries are held back in one
  // cycle.
  always_ff @(posedge clk) begin
    logic [1:0] keep;
    keep = queue_valid & ~queue_go;
    if (!rst_n) begin
      queue_valid <= '0;
    end else if (clear_start) begin
      queue_valid <= '0;
    end else begin
      queue_valid[0] <= keep[0] || keep[1] || write_taken;
      queue_valid[1] <= keep[0] && (keep[1] || write_taken);
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0] keep;
    keep = queue_valid & ~queue_go;
    if (!keep[0]) begin
      queue_flow[0] <= keep[1] ? queue_flow[1] : write_flow;
      queue_sig[0] <= keep[1] ? queue_sig[1] : write_sig;
      queue_port[0] <= keep[1] ? queue_port[1] : write_port;
      queue_stamp[0] <= keep[1] ? queue_stamp[1] : time_now;
    end
    if (!keep[1]) begin
      queue_flow[1] <= write_flow;
      queue_sig[1] <= write_sig;
      queue_port[1] <= write_port;
      queue_stamp[1] <= time_now;
    end
  end

  // SWEEP
  // After reset and on CLEAR.TABLES every word is written invalid, four banks
  // at a time. The SRAMs have no reset, so nothing reads them before this ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep <= 1'b1;
      sweep_row <= '0;
    end else if (clear_start) begin
      sweep <= 1'b1;
      sweep_row <= '0;
    end else if (sweep) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'd255) begin
        sweep <= 1'b0;
      end
    end
  end

  assign busy = sweep;

  // SCRUBBERS
  // Each bank checks one row every 32 cycles at the earliest. The word read
  // is judged from a register in the cycle after its check, and a word found
  // dead is cleared in a later slot, unless a queued write reaches its row
  // first. A scrubber that has waited 62 cycles for a row takes the next slot.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic valid;
      logic [14:0] stamp;
      valid = 1'(bank_read_data[bank] >> 49);
      stamp = 15'(bank_read_data[bank]);
      scrub_dead[bank] = valid && word_dead(stamp, time_low, dead_high, dead_wrap);
      scrub_due[bank] = (scrub_state[bank] == SCRUB_WRITE) || (scrub_wait[bank] >= 6'd32);
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      scrub_found[bank] <= scrub_dead[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_row <= '0;
      scrub_state <= '0;
      scrub_wait <= '0;
      scrub_urgent <= '0;
      scrub_crossed <= '0;
      held_back <= '0;
    end else if (sweep || clear_start) begin
      scrub_row <= '0;
      scrub_state <= '0;
      scrub_wait <= '0;
      scrub_urgent <= '0;
      scrub_crossed <= '0;
      held_back <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        held_back[bank] <= lookup_use[bank] && ((queue_valid[0] && queue_flow[0][1:0] == 2'(bank))
                                             || (queue_valid[1] && queue_flow[1][1:0] == 2'(bank)));
        scrub_urgent[bank] <= 1'b0;
        scrub_crossed[bank] <= queue_hits_row[bank];
        if (scrub_wait[bank] != 6'd63) begin
          scrub_wait[bank] <= scrub_wait[bank] + 6'd1;
        end
        if (scrub_state[bank] == SCRUB_CHECK) begin
          scrub_state[bank] <= SCRUB_JUDGE;
        end else if (scrub_state[bank] == SCRUB_JUDGE) begin
          if (scrub_found[bank] && !scrub_crossed[bank] && !queue_hits_row[bank]) begin
            scrub_state[bank] <= SCRUB_WRITE;
          end else begin
            scrub_state[bank] <= SCRUB_READ;
            scrub_row[bank] <= scrub_row[bank] + 8'd1;
            scrub_wait[bank] <= '0;
          end
        end else if (scrub_state[bank] == SCRUB_WRITE && queue_hits_row[bank]) begin
          scrub_state[bank] <= SCRUB_READ;
          scrub_row[bank] <= scrub_row[bank] + 8'd1;
          scrub_wait[bank] <= '0;
        end else if (scrub_due[bank] && scrub_slot[bank]) begin
          if (scrub_state[bank] == SCRUB_READ) begin
            scrub_state[bank] <= SCRUB_CHECK;
          end else begin
            scrub_state[bank] <= SCRUB_READ;
            scrub_row[bank] <= scrub_row[bank] + 8'd1;
            scrub_wait[bank] <= '0;
          end
        end else if (scrub_due[bank]) begin
          scrub_urgent[bank] <= (scrub_wait[bank] >= 6'd62);
        end
      end
    end
  end

endmodule
