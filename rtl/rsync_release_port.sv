// Release queue and cell reader of one egress port.
module rsync_release_port (
  input  logic         clk,
  input  logic         rst_n,

  // RELEASES, ALREADY ACCEPTED FOR THIS PORT
  input  logic         match_valid,
  input  logic [8:0]   match_head,
  input  logic         match_late,
  input  logic         direct_valid,
  input  logic [8:0]   direct_head,
  input  logic         direct_discard,
  output logic [3:0]   queue_level,     // after this cycle

  // BUFFER READS
  output logic         read_valid,
  output logic [2:0]   read_bank,
  output logic [7:0]   read_row,
  input  logic         read_grant,
  input  logic [127:0] read_data,
  output logic         link_read_valid,
  output logic [8:0]   link_read_cell,
  input  logic         link_read_grant,
  input  logic [33:0]  link_read_data,

  // FREED CELLS, ONE SLOT A GROUP
  output logic [1:0]   free_valid,
  output logic [1:0][7:0] free_row,
  input  logic [1:0]   free_grant,

  // TRANSMIT QUEUE
  output logic         txq_valid,
  input  logic         txq_ready,
  output logic [127:0] txq_data,
  output logic [15:0]  txq_keep,
  output logic         txq_last,
  output logic [17:0]  txq_time,
  output logic         txq_late,
  input  logic         txq_drop,

  output logic         event_tx_frame,
  output logic         event_tx_dropped
);

  localparam int QUEUE_DEPTH = 8;
  localparam int FIFO_DEPTH = 4;

  // RELEASE QUEUE
  logic [QUEUE_DEPTH-1:0][10:0] queue;  // late, discard, head
  logic [3:0]  queue_count;
  logic [3:0]  queue_kept;
  logic [3:0]  queue_added;
  logic        queue_pop;
  logic [8:0]  queue_head;
  logic        queue_discard;
  logic        queue_late;

  // READER STATE
  logic        busy;
  logic        dropping;
  logic        parity;
  logic [8:0]  reader_cell;
  logic        at_head;
  logic [2:0]  word;
  logic        info_valid;
  logic        cell_last;
  logic [3:0]  tail_bytes;       // bytes in the last word, 16 as 0
  logic [1:0]  last_word;
  logic        link_needed;
  logic        link_pending;
  logic        next_valid;
  logic [8:0]  next_cell;
  logic        next_last;
  logic [5:0]  next_bytes;
  logic        unsent_first;
  logic [17:0] time_value;
  logic        time_valid;
  logic        late;

  logic        start;
  logic        active;
  logic [8:0]  current_cell;
  logic [2:0]  current_word;
  logic        current_head;
  logic        current_parity;
  logic        current_dropping;
  logic        word_allowed;
  logic        read_want;
  logic        read_issue;
  logic        link_want;
  logic        link_issue;
  logic        cell_read;
  logic        leave;
  logic [1:0]  free_slot;          // a left cell waits in the group's free slot
  logic        request_behind;     // the waiting request reads a cell already left
  logic        word_is_last;
  logic [3:0]  word_bytes;       // bytes in the word, 16 as 0
  logic        self_link;
  logic [1:0]  link_last_word;
  logic [1:0]  next_last_word;

  // REQUESTS WAITING FOR A GRANT
  logic [3:0]  request_bytes;
  logic        request_last;
  logic        request_first;
  logic        request_parity;

  // WORDS IN FLIGHT AND PREFETCH
  logic        flight_valid;
  logic [3:0]  flight_bytes;
  logic        flight_last;
  logic        flight_first;
  logic        flight_parity;
  logic [FIFO_DEPTH-1:0][127:0] fifo_data;
  logic [FIFO_DEPTH-1:0][3:0]   fifo_bytes;
  logic [FIFO_DEPTH-1:0]        fifo_last;
  logic [FIFO_DEPTH-1:0]        fifo_first;
  logic [FIFO_DEPTH-1:0]        fifo_parity;
  logic [1:0]  fifo_read;
  logic [1:0]  fifo_write;
  logic [2:0]  fifo_count;
  logic        fifo_pop;
  logic        sent;

  // TRANSMIT STATE
  logic        sending;
  logic        sending_parity;
  logic        purge;
  logic        purge_pop;
  logic        purge_done;

  // QUEUE
  // A release from the match goes ahead of a direct release in the same cycle
  // Entries shift towards the head, so the reader starts from flip-flops
  assign queue_head = queue[0][8:0];
  assign queue_discard = queue[0][9];
  assign queue_late = queue[0][10];
  assign queue_added = 4'(match_valid) + 4'(direct_valid);
  assign queue_kept = queue_count - 4'(queue_pop);
  assign queue_level = queue_kept + queue_added;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 4'd0;
    end else begin
      queue_count <= queue_level;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (queue_pop && entry < QUEUE_DEPTH - 1) begin
        queue[entry] <= queue[entry+1];
      end
      if (match_valid && queue_kept == 4'(entry)) begin
        queue[entry] <= {match_late, 1'b0, match_head};
      end
      if (direct_valid && queue_kept + 4'(match_valid) == 4'(entry)) begin
        queue[entry] <= {1'b0, direct_discard, direct_head};
      end
    end
  end

  // START OF A PACKET
  // A new packet waits until the previous first word has left, because the
  // capture time and late flag registers hold one packet's values. Its first
  // word and head link entry are requested in the cycle it leaves the queue.
  assign start = !busy && queue_count != 4'd0 && !unsent_first;
  assign queue_pop = start;

  assign active = busy || start;
  assign current_cell = busy ? reader_cell : queue_head;
  assign current_word = busy ? word : 3'd0;
  assign current_head = !busy || at_head;
  assign current_parity = busy ? parity : !parity;
  assign current_dropping = busy ? dropping : queue_discard;

  // WORD READS
  // The head cell always holds at least four words, as shorter frames are
  // discarded at intake, so words 0 to 2 are read before its link entry is back.
  // Every word taken from a cell's reader counts against the prefetch FIFO
  // from the cycle it is requested, so that the request, the word in flight
  // and the FIFO together never hold more than FIFO_DEPTH words.
  assign word_allowed = (busy && info_valid) ? current_word <= {1'b0, last_word} : current_word < 3'd3;
  assign cell_read = info_valid && word > {1'b0, last_word};
  assign read_want = active && !current_dropping && word_allowed
                     && (32'(fifo_count) + 32'(flight_valid) + 32'(read_valid) < FIFO_DEPTH);
  assign read_issue = read_want && (!read_valid || read_grant);

  assign word_is_last = busy && info_valid && cell_last && word[1:0] == last_word;

  assign word_bytes = word_is_last ? tail_bytes : 4'd0;

  // READ REQUEST
  // The request to the banks comes straight from flops and is held until it
  // is granted, which keeps the reader's decisions out of the bank arbitration.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (read_issue) begin
      read_valid <= 1'b1;
    end else if (read_grant) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_bank <= {current_cell[8], current_word[1:0] + current_cell[1:0]};
      read_row <= current_cell[7:0];
      request_bytes <= word_bytes;
      request_last <= word_is_last;
      request_first <= current_head && current_word == 3'd0;
      request_parity <= current_parity;
    end
  end

  // LINK READS
  assign link_want = start || (busy && link_needed);
  assign link_issue = link_want && (!link_read_valid || link_read_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_read_valid <= 1'b0;
    end else if (link_issue) begin
      link_read_valid <= 1'b1;
    end else if (link_read_grant) begin
      link_read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (link_issue) begin
      link_read_cell <= current_cell;
    end
  end
  assign self_link = link_read_data[8:0] == reader_cell;
  assign link_last_word = link_read_data[15:10] == 6'd0 ? 2'd3 : 2'(6'(link_read_data[15:10] - 6'd1) >> 4);
  assign next_last_word = next_bytes == 6'd0 ? 2'd3 : 2'(6'(next_bytes - 6'd1) >> 4);

  // LEAVING A CELL
  // The reader leaves a cell once its words are issued (or skipped when
  // dropping) and its link entry is back, and puts the cell in the free slot
  // of its group. The slot is offered only after the cell's last word request
  // is granted, so that a freed cell is never rewritten ahead of its read.
  assign leave = busy && info_valid && (cell_read || dropping) && (cell_last || next_valid)
                 && (!free_slot[reader_cell[8]] || free_grant[reader_cell[8]]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_behind <= 1'b0;
    end else if (leave) begin
      request_behind <= read_valid && !read_grant;
    end else if (read_grant) begin
      request_behind <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < 2; group++) begin
      if (!rst_n) begin
        free_slot[group] <= 1'b0;
      end else if (leave && reader_cell[8] == 1'(group)) begin
        free_slot[group] <= 1'b1;
      end else if (free_grant[group]) begin
        free_slot[group] <= 1'b0;
      end
    end
  end

  assign free_valid = request_behind ? 2'b00 : free_slot;

  always_ff @(posedge clk) begin
    if (leave) begin
      free_row[reader_cell[8]] <= reader_cell[7:0];
    end
  end

  // READER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      dropping <= 1'b0;
      parity <= 1'b0;
      link_needed <= 1'b0;
      link_pending <= 1'b0;
      next_valid <= 1'b0;
      info_valid <= 1'b0;
      unsent_first <= 1'b0;
      time_valid <= 1'b0;
    end else begin
      link_pending <= link_read_valid && link_read_grant;

      if (start) begin
        busy <= 1'b1;
        dropping <= queue_discard;
        parity <= !parity;
        link_needed <= 1'b0;
        next_valid <= 1'b0;
        info_valid <= 1'b0;
        unsent_first <= !queue_discard;
        time_valid <= 1'b0;
      end else begin
        if (link_issue) begin
          link_needed <= 1'b0;
        end
        if (link_pending) begin
          if (at_head) begin
            time_valid <= 1'b1;
          end
          if (at_head && self_link) begin
            info_valid <= 1'b1;
          end else begin
            info_valid <= 1'b1;
            next_valid <= 1'b1;
          end
        end
        if (leave) begin
          if (cell_last) begin
            busy <= 1'b0;
            dropping <= 1'b0;
          end else begin
            link_needed <= !next_last;
            next_valid <= 1'b0;
          end
        end
        if (purge && busy && parity == sending_parity) begin
          dropping <= 1'b1;
        end
        if (sent && fifo_first[fifo_read]) begin
          unsent_first <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      reader_cell <= queue_head;
      at_head <= 1'b1;
      word <= 3'(read_issue);
      cell_last <= 1'b0;
      last_word <= 2'd3;
      late <= queue_late;
    end else begin
      if (read_issue) begin
        word <= word + 3'd1;
      end
      if (link_pending) begin
        if (at_head) begin
          time_value <= link_read_data[33:16];
        end
        if (at_head && self_link) begin
          cell_last <= 1'b1;
          tail_bytes <= link_read_data[13:10];
          last_word <= link_last_word;
        end else begin
          next_cell <= link_read_data[8:0];
          next_last <= link_read_data[9];
          next_bytes <= link_read_data[15:10];
        end
      end
      if (leave && !cell_last) begin
        reader_cell <= next_cell;
        at_head <= 1'b0;
        word <= 3'd0;
        cell_last <= next_last;
        tail_bytes <= next_bytes[3:0];
        last_word <= next_last ? next_last_word : 2'd3;
      end
    end
  end

  // WORD IN FLIGHT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= read_valid && read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && read_grant) begin
      flight_bytes <= request_bytes;
      flight_last <= request_last;
      flight_first <= request_first;
      flight_parity <= request_parity;
    end
  end

  // PREFETCH FIFO
  assign sent = txq_valid && txq_ready;
  assign fifo_pop = sent || purge_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_read <= 2'd0;
      fifo_write <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      fifo_read <= fifo_read + 2'(fifo_pop);
      fifo_write <= fifo_write + 2'(flight_valid);
      fifo_count <= fifo_count + 3'(flight_valid) - 3'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (flight_valid) begin
      fifo_data[fifo_write] <= read_data;
      fifo_bytes[fifo_write] <= flight_bytes;
      fifo_last[fifo_write] <= flight_last;
      fifo_first[fifo_write] <= flight_first;
      fifo_parity[fifo_write] <= flight_parity;
    end
  end

  // TRANSMIT
  assign txq_valid = fifo_count != 3'd0 && !txq_drop && !purge && (!fifo_first[fifo_read] || time_valid);
  assign txq_data = fifo_data[fifo_read];
  // Keep is stored as a byte count and decoded at the output
  assign txq_keep = 16'hFFFF >> (5'(16) - (fifo_bytes[fifo_read] == 4'd0 ? 5'd16 : 5'(fifo_bytes[fifo_read])));
  assign txq_last = fifo_last[fifo_read];
  assign txq_time = time_value;
  assign txq_late = late;

  // MAC RESET
  // A packet whose first word has gone out is dropped whole: its words are
  // purged from the FIFO and the reader skips to the end of its chain.
  assign purge_pop = purge && fifo_count != 3'd0 && fifo_parity[fifo_read] == sending_parity;
  assign purge_done = purge && !purge_pop
                      && !(flight_valid && flight_parity == sending_parity)
                      && !(read_valid && request_parity == sending_parity)
                      && !(busy && parity == sending_parity);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      purge <= 1'b0;
    end else begin
      if (sent && fifo_first[fifo_read]) begin
        sending <= !fifo_last[fifo_read];
        sending_parity <= fifo_parity[fifo_read];
      end else if (sent && fifo_last[fifo_read]) begin
        sending <= 1'b0;
      end
      if (txq_drop && sending && !purge) begin
        purge <= 1'b1;
      end
      if (purge_done) begin
        purge <= 1'b0;
        sending <= 1'b0;
      end
    end
  end

  assign event_tx_frame = sent && fifo_last[fifo_read];
  assign event_tx_dropped = purge_done;

endmodule
