`timescale 1ns/1ps

package rsync_model;

  typedef byte unsigned byte_queue_t[$];

  localparam realtime NEVER = 1.0e15;
  localparam realtime TICK_NS = 10.24;
  localparam int VECTOR_BYTES = 52;

  // PACKET STATES
  localparam int PK_NEW = 0;        // built, not yet taken in
  localparam int PK_WAITING = 1;    // waits for its predecessor or its timeout
  localparam int PK_RELEASED = 2;   // released, not yet seen at its MAC
  localparam int PK_DELIVERED = 3;
  localparam int PK_DISCARDED = 4;  // dropped at intake, never to be seen
  localparam int PK_FLUSHED = 5;    // caught by a core reset
  localparam int PK_LOST = 6;       // cut or dropped by a MAC reset

  // CRC-32C
  bit [31:0] crc_table[256];

  function automatic void init_crc_table();
    for (int value = 0; value < 256; value++) begin
      bit [31:0] crc;
      crc = 32'(value);
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'h82F63B78) : (crc >> 1);
      end
      crc_table[value] = crc;
    end
  endfunction

  function automatic bit [31:0] crc32c(input byte_queue_t data);
    bit [31:0] crc;
    crc = 32'hFFFFFFFF;
    foreach (data[index]) begin
      crc = (crc >> 8) ^ crc_table[(crc[7:0] ^ data[index])];
    end
    return crc ^ 32'hFFFFFFFF;
  endfunction

  // HEADER PARSE
  typedef struct {
    int kind;            // 4, 6 or 0
    int l3;
    int l4;
    bit l4_valid;
    byte unsigned protocol;
    int last_byte;       // frame offset of the last byte the vector reads
  } parse_t;

  function automatic byte unsigned byte_at(input byte_queue_t frame, input int index);
    if (index >= 0 && index < frame.size()) begin
      return frame[index];
    end
    return 8'h00;
  endfunction

  function automatic parse_t parse_headers(input byte_queue_t frame);
    parse_t result;
    bit [15:0] ether_type;
    int type_offset;
    type_offset = 12;
    ether_type = {byte_at(frame, 12), byte_at(frame, 13)};
    for (int tag = 0; tag < 2; tag++) begin
      if (ether_type == 16'h8100 || ether_type == 16'h88A8) begin
        type_offset += 4;
        ether_type = {byte_at(frame, type_offset), byte_at(frame, type_offset + 1)};
      end
    end
    result.l3 = type_offset + 2;
    result.l4 = 0;
    result.l4_valid = 0;
    result.protocol = 0;
    if (ether_type == 16'h0800) begin
      bit [15:0] fragment;
      result.kind = 4;
      result.protocol = byte_at(frame, result.l3 + 9);
      fragment = {byte_at(frame, result.l3 + 6), byte_at(frame, result.l3 + 7)};
      result.l4 = result.l3 + 4 * int'(byte_at(frame, result.l3) & 8'h0F);
      result.l4_valid = (result.protocol == 6 || result.protocol == 17) && !fragment[13] && fragment[12:0] == 0;
      result.last_byte = result.l3 + 19;
    end else if (ether_type == 16'h86DD) begin
      result.kind = 6;
      result.protocol = byte_at(frame, result.l3 + 6);
      result.l4 = result.l3 + 40;
      result.l4_valid = (result.protocol == 6 || result.protocol == 17);
      result.last_byte = result.l3 + 39;
    end else begin
      result.kind = 0;
      result.last_byte = type_offset + 1;
    end
    if (result.l4_valid) begin
      result.last_byte = (result.protocol == 6) ? result.l4 + 13 : result.l4 + 3;
    end
    return result;
  endfunction

  // The 52-byte field vector of a received frame
  function automatic byte_queue_t field_vector(input byte_queue_t frame, input bit [3:0] mask);
    byte_queue_t vector;
    parse_t parsed;
    parsed = parse_headers(frame);
    vector = {};
    for (int index = 0; index < VECTOR_BYTES; index++) begin
      vector.push_back(8'h00);
    end
    if (parsed.kind == 4) begin
      int l3;
      bit [15:0] payload_length;
      l3 = parsed.l3;
      vector[0] = 8'd4;
      vector[1] = parsed.protocol;
      for (int index = 0; index < 4; index++) begin
        vector[14 + index] = byte_at(frame, l3 + 12 + index);
        vector[30 + index] = byte_at(frame, l3 + 16 + index);
      end
      vector[38] = byte_at(frame, l3 + 4);
      vector[39] = byte_at(frame, l3 + 5);
      payload_length = {byte_at(frame, l3 + 2), byte_at(frame, l3 + 3)}
                       - 16'(4 * int'(byte_at(frame, l3) & 8'h0F));
      vector[40] = payload_length[15:8];
      vector[41] = payload_length[7:0];
    end else if (parsed.kind == 6) begin
      int l3;
      l3 = parsed.l3;
      vector[0] = 8'd6;
      vector[1] = parsed.protocol;
      for (int index = 0; index < 16; index++) begin
        vector[2 + index] = byte_at(frame, l3 + 8 + index);
        vector[18 + index] = byte_at(frame, l3 + 24 + index);
      end
      vector[40] = byte_at(frame, l3 + 4);
      vector[41] = byte_at(frame, l3 + 5);
    end else begin
      for (int index = 0; index < 12; index++) begin
        vector[2 + index] = byte_at(frame, index);
      end
      vector[14] = byte_at(frame, parsed.l3 - 2);
      vector[15] = byte_at(frame, parsed.l3 - 1);
    end
    if (parsed.kind != 0 && parsed.l4_valid) begin
      int l4;
      l4 = parsed.l4;
      for (int index = 0; index < 4; index++) begin
        vector[34 + index] = byte_at(frame, l4 + index);
      end
      if (parsed.protocol == 6) begin
        for (int index = 0; index < 8; index++) begin
          vector[42 + index] = byte_at(frame, l4 + 4 + index);
        end
        vector[50] = byte_at(frame, l4 + 13);
      end
    end
    if (mask[0]) begin
      for (int index = 2; index < 18; index++) vector[index] = 8'h00;
    end
    if (mask[1]) begin
      for (int index = 18; index < 34; index++) vector[index] = 8'h00;
    end
    if (mask[2]) begin
      vector[34] = 8'h00;
      vector[35] = 8'h00;
    end
    if (mask[3]) begin
      vector[36] = 8'h00;
      vector[37] = 8'h00;
    end
    return vector;
  endfunction

  function automatic bit [31:0] signature(input byte_queue_t frame, input bit [3:0] mask);
    byte_queue_t vector;
    vector = field_vector(frame, mask);
    return crc32c(vector);
  endfunction

  // Index of the MAC word after which the descriptor may leave
  function automatic int header_word(input byte_queue_t frame);
    parse_t parsed;
    int last;
    parsed = parse_headers(frame);
    last = parsed.last_byte;
    if (last > frame.size() - 1) begin
      last = frame.size() - 1;
    end
    return last / 16;
  endfunction

  function automatic bit [63:0] content_key(input byte_queue_t frame);
    return {crc32c(frame), 32'(frame.size())};
  endfunction

  // PACKET RECORD
  class model_packet;
    int            id;
    byte_queue_t   data;
    int            egress;
    int            flow;
    bit            pred_valid;
    bit [31:0]     pred_sig;
    int            pred_port;
    bit [17:0]     capture;
    bit [33:0]     key;
    int            state;
    int            epoch;
    realtime       t_first_beat;
    realtime       t_intake;
    realtime       t_bank;            // latest time its operation reaches the table
    int            intake_order;
    bit            rule1;
    bit            too_long;
    realtime       release_min;
    realtime       release_max;
    realtime       timeout_min;
    realtime       timeout_max;
    bit            may_once;
    bit            may_hit;
    bit            may_timeout;
    int            group;
    bit            stalled;
    bit            droppable;
    realtime       flush_until;
    bit            idle_marked;
    realtime       idle_mark;
    realtime       delivered_first;
    realtime       delivered_last;
    bit            aborted;
    model_packet   same_content;

    function new(int number);
      id = number;
      data = {};
      egress = 0;
      flow = 0;
      pred_valid = 0;
      pred_sig = 0;
      pred_port = 0;
      capture = 0;
      key = 0;
      state = PK_NEW;
      epoch = 0;
      t_first_beat = 0;
      t_intake = 0;
      t_bank = 0;
      intake_order = -1;
      rule1 = 0;
      too_long = 0;
      release_min = NEVER;
      release_max = NEVER;
      timeout_min = NEVER;
      timeout_max = NEVER;
      may_once = 0;
      may_hit = 0;
      may_timeout = 0;
      group = -1;
      stalled = 0;
      droppable = 0;
      flush_until = 0;
      idle_marked = 0;
      idle_mark = 0;
      delivered_first = 0;
      delivered_last = 0;
      aborted = 0;
      same_content = null;
    endfunction

    function string describe();
      return $sformatf("packet %0d (egress %0d, flow %0d, pred %0d/%08h/port %0d, %0d bytes, intake %.3f)",
                       id, egress, flow, pred_valid, pred_sig, pred_port, data.size(), t_intake);
    endfunction
  endclass

  // LIFE OF A RETURNED RECORD OR FLOW-STATE WORD
  // The design stamps the record or word somewhere in [born_min, born_max] and
  // judges its age against the RET_LIFE in force, so the life bounds move with
  // every RET_LIFE write. Evictions, newer returns and CLEAR.TABLES end it
  // regardless of RET_LIFE, and gone_min and gone_max take the earlier of both.
  class aged_item;
    bit            aged;
    realtime       born_min;
    realtime       born_max;
    realtime       life_min;          // may be judged dead from here
    realtime       life_max;          // judged dead by here
    realtime       cut_min;
    realtime       cut_max;
    realtime       gone_min;
    realtime       gone_max;

    function new();
      aged = 0;
      born_min = 0;
      born_max = 0;
      life_min = NEVER;
      life_max = NEVER;
      cut_min = NEVER;
      cut_max = NEVER;
      gone_min = NEVER;
      gone_max = NEVER;
    endfunction

    function void settle();
      gone_min = (cut_min < life_min) ? cut_min : life_min;
      gone_max = (cut_max < life_max) ? cut_max : life_max;
    endfunction

    function void start_life(realtime first, realtime last, realtime life_ns, realtime resolution_ns);
      aged = 1;
      born_min = first;
      born_max = last;
      life_min = first + life_ns;
      life_max = last + life_ns + resolution_ns;
      settle();
    endfunction

    function void end_from(realtime at);
      if (at < cut_min) cut_min = at;
      settle();
    endfunction

    function void end_by(realtime at);
      if (at < cut_max) cut_max = at;
      settle();
    endfunction

    // A RET_LIFE write reaches the design between now and applied. Either
    // value may judge the item until then, and only the new one after it. An
    // item that may already have died may also have been cleared, and is
    // never sure again. One that surely died more than a scrubber sweep ago
    // has surely been cleared and stays gone. Any other dead item can live
    // again under a longer life until its scrubber reaches it.
    function void relife(realtime life_ns, realtime resolution_ns, realtime now, realtime applied,
                         realtime scrub_ns);
      realtime new_min;
      realtime new_max;
      if (!aged) return;
      new_min = born_min + life_ns;
      if (new_min < now) new_min = now;
      if (life_min < applied && life_min < new_min) new_min = life_min;
      if (life_max + scrub_ns <= now) begin
        new_max = life_max;
      end else begin
        new_max = born_max + life_ns + resolution_ns;
        if (new_max < applied && life_max > new_max) new_max = (life_max < applied) ? life_max : applied;
      end
      life_min = new_min;
      life_max = new_max;
      settle();
    endfunction
  endclass

  // EXPECTED-TABLE ENTRY: WAITING PACKET OR RETURNED RECORD
  class table_entry extends aged_item;
    bit            waiting;
    model_packet   packet;
    bit [33:0]     key;
    realtime       t;
    realtime       live_from_max;
    bit            in_overflow;

    function new();
      super.new();
      waiting = 0;
      packet = null;
      key = 0;
      t = 0;
      live_from_max = 0;
      in_overflow = 0;
    endfunction
  endclass

  // FLOW-STATE WORD
  class flow_word extends aged_item;
    bit [33:0]     key;
    realtime       written_min;
    realtime       written_max;
    bit            sure;

    function new();
      super.new();
      key = 0;
      written_min = 0;
      written_max = 0;
      sure = 0;
    endfunction
  endclass

  class packet_list;
    model_packet items[$];
  endclass

  // A return and what it released, kept until it is surely past a MAC reset
  class return_event;
    realtime       t;
    bit [33:0]     key;
    model_packet   released[$];
    table_entry    record;
  endclass

  class entry_list;
    table_entry items[$];
  endclass

  typedef struct {
    longint minimum;
    longint maximum;
  } range_t;

  // SCOREBOARD
  class rsync_scoreboard;

    // settings in force
    realtime       timeout_ns;
    realtime       ret_life_ns;
    bit            pace_enable;
    bit            rate50;
    bit [3:0]      hash_mask[4];

    // allowances, ns at 100G, doubled at 50G
    realtime       d_intake;          // source last beat to the table bank
    realtime       d_return;          // header word at the MAC to the table bank
    realtime       d_release;         // table decision to the release queue
    realtime       l_out;             // release queue to first word at an idle MAC
    realtime       l_flush;           // core reset seen at every MAC side
    realtime       l_bubble;          // idle allowed between queued frames
    realtime       resolution_ns;     // timeout and lifetime resolution
    realtime       l_scrub;           // dead record or flow word to cleared

    // packets
    model_packet   packets[$];
    packet_list    by_content[bit [63:0]];
    model_packet   pending[4][$];
    model_packet   waiting_list[$];
    model_packet   stalled_list[$];
    int            next_id;
    int            intake_count;
    int            epoch;

    // table
    entry_list     sets[512];
    table_entry    overflow[$];
    realtime       overflow_freed[$];  // when each recent overflow entry left
    entry_list     history[bit [33:0]];
    flow_word      flow_history[1024][$];
    int            group_count;
    return_event   recent[4][$];

    // idle-and-ready MAC time
    realtime       idle_total[4];
    realtime       last_delivery_end[4];
    int            deliveries[4];

    // frames released before this time may be lost to a MAC reset of the port
    realtime       drop_window[4];

    // pacing
    bit            pace_loaded[4];
    realtime       pace_start[4];
    bit [17:0]     pace_capture[4];

    // counters since the last core reset
    longint        count_ret_dropped_min;
    longint        count_ret_dropped_max;
    longint        count_ovf_min;
    longint        count_ovf_max;
    longint        count_dropped;
    longint        count_rx_min[4];
    longint        count_rx_max[4];
    longint        count_bad_min[4];
    longint        count_bad_max[4];
    longint        count_tx_min[4];
    longint        count_tx_max[4];
    longint        count_tx_dropped[4];
    longint        count_tx_dropped_extra[4];
    realtime       counter_fuzzy_until;

    // reporting
    int            errors;
    int            printed;
    bit            verbose;

    function new();
      init_crc_table();
      timeout_ns = 100_000.0;
      ret_life_ns = 100_000.0;
      pace_enable = 0;
      rate50 = 0;
      foreach (hash_mask[port]) hash_mask[port] = 0;
      set_rate(0);
      resolution_ns = 2000.0;
      packets = {};
      next_id = 0;
      intake_count = 0;
      epoch = 0;
      for (int index = 0; index < 512; index++) begin
        sets[index] = new();
      end
      overflow = {};
      overflow_freed = {};
      group_count = 0;
      for (int port = 0; port < 4; port++) begin
        pending[port] = {};
        recent[port] = {};
        idle_total[port] = 0;
        last_delivery_end[port] = 0;
        deliveries[port] = 0;
        pace_loaded[port] = 0;
        drop_window[port] = -1.0;
        pace_start[port] = 0;
        pace_capture[port] = 0;
      end
      for (int flow = 0; flow < 1024; flow++) begin
        flow_history[flow] = {};
      end
      waiting_list = {};
      stalled_list = {};
      clear_counters(0);
      errors = 0;
      printed = 0;
      verbose = 0;
    endfunction

    function void fail(string message);
      errors++;
      if (printed < 40) begin
        $display("BENCH FAIL: %.3f ns: %s", $realtime, message);
        printed++;
      end
    endfunction

    function void note(string message);
      if (verbose) begin
        $display("model %.3f: %s", $realtime, message);
      end
    endfunction

    function void set_rate(bit rate50_in);
      real scale;
      rate50 = rate50_in;
      scale = rate50 ? 2.0 : 1.0;
      d_intake = 100.0 * scale;
      d_return = 60.0 * scale;
      d_release = 20.0 * scale;
      l_out = 60.0 * scale;
      l_flush = 40.0 * scale;
      l_bubble = 12.0 * scale;
      l_scrub = 15200.0 * scale;
    endfunction

    function void clear_counters(realtime now);
      count_ret_dropped_min = 0;
      count_ret_dropped_max = 0;
      count_ovf_min = 0;
      count_ovf_max = 0;
      count_dropped = 0;
      for (int port = 0; port < 4; port++) begin
        count_rx_min[port] = 0;
        count_rx_max[port] = 0;
        count_bad_min[port] = 0;
        count_bad_max[port] = 0;
        count_tx_min[port] = 0;
        count_tx_max[port] = 0;
        count_tx_dropped[port] = 0;
        count_tx_dropped_extra[port] = 0;
      end
      counter_fuzzy_until = now;
    endfunction

    // PACKETS FROM THE SOURCE
    function model_packet add_packet(byte_queue_t data, bit [64:0] tuser);
      model_packet packet;
      bit [63:0] content;
      packet = new(next_id++);
      packet.data = data;
      packet.egress = int'(tuser[1:0]);
      packet.flow = int'(tuser[11:2]);
      packet.pred_valid = tuser[12];
      packet.pred_sig = tuser[44:13];
      packet.pred_port = int'(tuser[46:45]);
      packet.capture = tuser[64:47];
      packet.key = {tuser[46:45], tuser[44:13]};
      packet.too_long = data.size() > 1536;
      packets.push_back(packet);
      content = content_key(data);
      if (!by_content.exists(content)) begin
        by_content[content] = new();
      end
      by_content[content].items.push_back(packet);
      return packet;
    endfunction

    function void source_first_beat(model_packet packet, realtime now);
      packet.t_first_beat = now;
    endfunction

    // A packet cut by a core reset, or too long, never leaves
    function void source_discard(model_packet packet, realtime now);
      packet.state = PK_DISCARDED;
      count_dropped++;
      note($sformatf("discard %s", packet.describe()));
    endfunction

    function int set_of(bit [33:0] key);
      return int'(key[8:0]);
    endfunction

    // RECORD LIVENESS
    function bit record_sure(table_entry record, realtime bank_min, realtime bank_max);
      return record.live_from_max <= bank_min && bank_max < record.gone_min;
    endfunction

    function bit record_maybe(table_entry record, realtime bank_min, realtime bank_max);
      return record.t <= bank_max && bank_min < record.gone_max;
    endfunction

    function bit flow_sure(flow_word word, realtime bank_min, realtime bank_max);
      return word.sure && word.written_max <= bank_min && bank_max < word.gone_min;
    endfunction

    function bit flow_maybe(flow_word word, realtime bank_min, realtime bank_max);
      return word.written_min <= bank_max && bank_min < word.gone_max;
    endfunction

    // INTAKE
    function void intake(model_packet packet, realtime now);
      packet.t_intake = now;
      packet.t_bank = now + d_intake;
      packet.intake_order = intake_count++;
      packet.epoch = epoch;
      if (packet.t_first_beat == 0) begin
        packet.t_first_beat = now;
      end
      if (packet.too_long) begin
        source_discard(packet, now);
        return;
      end
      packet.timeout_min = packet.t_first_beat + timeout_ns;
      packet.timeout_max = packet.t_bank + timeout_ns + resolution_ns;
      pending[packet.egress].push_back(packet);
      if (!packet.pred_valid) begin
        packet.rule1 = 1;
        packet.may_once = 1;
        packet.state = PK_RELEASED;
        packet.release_min = now;
        packet.release_max = now + d_intake + d_release;
        check_droppable(packet);
        note($sformatf("release at once %s", packet.describe()));
        return;
      end
      if (stalled_list.size() > 0) begin
        // operations stay in order behind a stalled one
        packet.stalled = 1;
        packet.state = PK_WAITING;
        stalled_list.push_back(packet);
        count_ovf_max++;
        return;
      end
      table_operation(packet, now);
    endfunction

    function void table_operation(model_packet packet, realtime now, bit from_stall = 0);
      bit sure;
      bit maybe;
      bit held;
      int set_index;
      realtime bank_min;
      realtime bank_max;
      bank_min = packet.t_intake;
      bank_max = (now + d_intake > packet.t_bank) ? now + d_intake : packet.t_bank;
      packet.t_bank = bank_max;
      sure = 0;
      maybe = 0;
      if (history.exists(packet.key)) begin
        foreach (history[packet.key].items[index]) begin
          table_entry record;
          record = history[packet.key].items[index];
          if (record_sure(record, bank_min, bank_max)) sure = 1;
          if (record_maybe(record, bank_min, bank_max)) maybe = 1;
        end
      end
      foreach (flow_history[packet.flow][index]) begin
        flow_word word;
        word = flow_history[packet.flow][index];
        if (word.key == packet.key) begin
          if (flow_sure(word, bank_min, bank_max)) sure = 1;
          if (flow_maybe(word, bank_min, bank_max)) maybe = 1;
        end
      end
      set_index = set_of(packet.key);
      held = !from_stall && needs_overflow(packet, set_index) && overflow_busy(bank_min);
      if (sure || maybe) release_older(packet, bank_min, bank_max, sure);

      // Evidence releases at once and takes no overflow entry, so it never stalls
      if (sure) begin
        packet.may_once = 1;
        packet.state = PK_RELEASED;
        packet.release_min = bank_min;
        packet.release_max = bank_max + d_release;
        check_droppable(packet);
        note($sformatf("release by record %s", packet.describe()));
        return;
      end

      // A return in flight releases it either way, at once or as a hit
      if (history.exists(packet.key)) begin
        foreach (history[packet.key].items[index]) begin
          table_entry record;
          record = history[packet.key].items[index];
          if (!sure && record.t <= bank_max && record.gone_min > bank_max + d_return) begin
            flow_word word;
            sure = 1;
            if (held) count_ovf_max++;
            packet.may_once = 1;
            packet.may_hit = 1;
            packet.state = PK_RELEASED;
            packet.release_min = (record.t < bank_min) ? record.t : bank_min;
            packet.release_max = ((record.live_from_max > bank_max) ? record.live_from_max : bank_max) + d_release;
            word = new();
            word.key = packet.key;
            word.written_min = record.t;
            word.written_max = packet.release_max;
            word.sure = 0;
            word.start_life(record.t, packet.release_max, ret_life_ns, resolution_ns);
            word.end_from(record.t);
            flow_history[packet.flow].push_back(word);
            note($sformatf("release in a race with its return %s", packet.describe()));
          end
        end
      end
      if (sure) return;
      packet.may_once = maybe;
      packet.state = PK_WAITING;
      purge_set(set_index, now);
      if (sets[set_index].items.size() < 4) begin
        insert_waiting(packet, set_index, 0, now);
      end else if (count_records(set_index) > 0) begin
        evict_oldest_record(set_index, now);
        insert_waiting(packet, set_index, 0, now);
      end else if (overflow.size() < 16) begin
        if (held) count_ovf_max++;
        insert_waiting(packet, set_index, 1, now);
      end else begin
        packet.stalled = 1;
        if (from_stall) begin
          stalled_list.push_front(packet);
        end else begin
          stalled_list.push_back(packet);
          if (surely_full(set_index, bank_max)) count_ovf_min++;
          count_ovf_max++;
        end
        note($sformatf("overflow stall %s", packet.describe()));
        return;
      end
      waiting_list.push_back(packet);
      note($sformatf("wait %s%s", packet.describe(), maybe ? " (record may be live)" : ""));
    endfunction

    // Evidence for a key first releases the older packets waiting on it, in
    // intake order. Evidence that may be live lets them leave at once.
    function void release_older(model_packet packet, realtime bank_min, realtime bank_max, bit sure);
      model_packet older[$];
      foreach (waiting_list[index]) begin
        if (waiting_list[index].key == packet.key && waiting_list[index].intake_order < packet.intake_order) begin
          older.push_back(waiting_list[index]);
        end
      end
      foreach (older[index]) begin
        model_packet other;
        other = older[index];
        other.may_once = 1;
        if (!sure) continue;
        remove_waiting(other);
        remove_entry_of(other);
        other.state = PK_RELEASED;
        if (other.timeout_min <= bank_max) other.may_timeout = 1;
        other.release_min = (other.timeout_min < bank_min) ? other.timeout_min : bank_min;
        other.release_max = bank_max + d_release;
        check_droppable(other);
        note($sformatf("release by evidence of a younger packet %s", other.describe()));
      end
    endfunction

    function void insert_waiting(model_packet packet, int set_index, bit to_overflow, realtime now);
      table_entry entry;
      entry = new();
      entry.waiting = 1;
      entry.packet = packet;
      entry.key = packet.key;
      entry.t = now;
      entry.in_overflow = to_overflow;
      if (to_overflow) begin
        overflow.push_back(entry);
      end else begin
        sets[set_index].items.push_back(entry);
      end
    endfunction

    function int count_records(int set_index);
      int count;
      count = 0;
      foreach (sets[set_index].items[index]) begin
        if (!sets[set_index].items[index].waiting) count++;
      end
      return count;
    endfunction

    function int count_waiting(int set_index);
      return sets[set_index].items.size() - count_records(set_index);
    endfunction

    // The table decides the overflow stall before it looks for evidence, so
    // an intake that would take an overflow entry is held while all are in
    // use even when it is then released at once. An entry freed by a return
    // may still look in use to an intake that reaches the bank shortly after.
    function bit needs_overflow(model_packet packet, int set_index);
      if (count_waiting(set_index) >= 4) return 1;
      foreach (overflow[index]) begin
        if (overflow[index].key == packet.key) return 1;
      end
      return 0;
    endfunction

    // The model frees a timed-out entry at the end of its timeout window, and
    // the design may free it from the start, so a stall counts as sure only
    // while no entry of the set or the overflow can have timed out yet.
    function bit surely_full(int set_index, realtime bank_max);
      foreach (sets[set_index].items[index]) begin
        table_entry entry;
        entry = sets[set_index].items[index];
        if (entry.waiting && entry.packet != null) begin
          if (bank_max >= entry.packet.timeout_min) return 0;
        end
      end
      foreach (overflow[index]) begin
        if (overflow[index].packet != null) begin
          if (bank_max >= overflow[index].packet.timeout_min) return 0;
        end
      end
      return 1;
    endfunction

    function bit overflow_busy(realtime bank_min);
      int freed;
      freed = 0;
      foreach (overflow_freed[index]) begin
        if (overflow_freed[index] > bank_min - d_return - d_release) freed++;
      end
      return overflow.size() + freed >= 16;
    endfunction

    function void overflow_left(int index, realtime now);
      overflow.delete(index);
      overflow_freed.push_back(now);
      while (overflow_freed.size() > 16) void'(overflow_freed.pop_front());
    endfunction

    // Records that are surely gone leave the set
    function void purge_set(int set_index, realtime now);
      for (int index = sets[set_index].items.size() - 1; index >= 0; index--) begin
        table_entry entry;
        entry = sets[set_index].items[index];
        if (!entry.waiting && entry.gone_max <= now) begin
          sets[set_index].items.delete(index);
        end
      end
    endfunction

    // A new entry pushes out the oldest returned record of a full set
    function void evict_oldest_record(int set_index, realtime now);
      int victim;
      bit clear_choice;
      victim = -1;
      foreach (sets[set_index].items[index]) begin
        table_entry entry;
        entry = sets[set_index].items[index];
        if (!entry.waiting && (victim < 0 || entry.t < sets[set_index].items[victim].t)) begin
          victim = index;
        end
      end
      if (victim < 0) return;
      clear_choice = 1;
      foreach (sets[set_index].items[index]) begin
        table_entry entry;
        entry = sets[set_index].items[index];
        if (index != victim && !entry.waiting) begin
          if (entry.t < sets[set_index].items[victim].t + d_return + d_intake || entry.gone_min <= now + d_intake) begin
            clear_choice = 0;
            entry.end_from(now);
          end
        end
      end
      begin
        table_entry entry;
        entry = sets[set_index].items[victim];
        entry.end_from(now);
        if (clear_choice) entry.end_by(now + d_intake + d_return);
        note($sformatf("evict record %09h", entry.key));
      end
      sets[set_index].items.delete(victim);
    endfunction

    // RETURN OF A FRAME AT A MAC
    function void return_frame(bit [31:0] sig, int port, realtime now, bit sure = 1);
      bit [33:0] key;
      int set_index;
      int group;
      model_packet released[$];
      bit ways_freed;
      bit overflow_of_set;
      int waiting_left;
      bit ambiguous_drop;
      table_entry record;

      key = {2'(port), sig};
      set_index = set_of(key);
      group = group_count++;
      purge_set(set_index, now);
      released = {};
      ways_freed = 0;
      if (!sure) begin
        uncertain_return(key, now);
        return;
      end

      // every waiting entry of the key, in intake order
      for (int index = 0; index < sets[set_index].items.size(); ) begin
        table_entry entry;
        entry = sets[set_index].items[index];
        if (entry.waiting && entry.key == key) begin
          released.push_back(entry.packet);
          sets[set_index].items.delete(index);
          ways_freed = 1;
        end else begin
          index++;
        end
      end
      for (int index = 0; index < overflow.size(); ) begin
        if (overflow[index].key == key) begin
          released.push_back(overflow[index].packet);
          overflow_left(index, now);
        end else begin
          index++;
        end
      end
      released.sort() with (item.intake_order);
      foreach (released[index]) begin
        release_by_return(released[index], group, now);
      end

      // flow-state words of the released packets
      foreach (released[index]) begin
        model_packet packet;
        flow_word word;
        bit sure_hit;
        packet = released[index];
        sure_hit = !packet.may_once && !(packet.may_timeout);
        foreach (flow_history[packet.flow][old]) begin
          flow_word previous;
          previous = flow_history[packet.flow][old];
          previous.end_from(now);
          if (sure_hit) previous.end_by(now + d_return);
        end
        word = new();
        word.key = key;
        word.written_min = now;
        word.written_max = now + d_return;
        word.sure = sure_hit;
        word.start_life(now, now + d_return, ret_life_ns, resolution_ns);
        flow_history[packet.flow].push_back(word);
        while (flow_history[packet.flow].size() > 8) begin
          void'(flow_history[packet.flow].pop_front());
        end
      end

      // the returned record
      waiting_left = count_waiting(set_index);
      overflow_of_set = 0;
      foreach (overflow[index]) begin
        if (set_of(overflow[index].key) == set_index) overflow_of_set = 1;
      end
      ambiguous_drop = 0;
      foreach (sets[set_index].items[index]) begin
        table_entry entry;
        entry = sets[set_index].items[index];
        if (entry.waiting && (entry.t > now - d_return - d_intake || entry.packet.may_once ||
                              entry.packet.may_timeout)) begin
          ambiguous_drop = 1;
        end
      end
      record = new();
      record.waiting = 0;
      record.key = key;
      record.t = now;
      record.live_from_max = now + d_return;
      record.start_life(now, now + d_return, ret_life_ns, resolution_ns);
      if (!history.exists(key)) begin
        history[key] = new();
      end
      foreach (history[key].items[index]) begin
        history[key].items[index].end_from(now);
      end
      history[key].items.push_back(record);
      while (history[key].items.size() > 4) begin
        void'(history[key].items.pop_front());
      end
      if (waiting_left >= 4) begin
        count_ret_dropped_max++;
        record.end_from(now);
        if (!ambiguous_drop) begin
          count_ret_dropped_min++;
          record.end_by(now + d_return);
        end
        note($sformatf("return %09h dropped, set full of waiting entries", key));
      end else begin
        if ((ways_freed && overflow_of_set) || (ambiguous_drop && waiting_left == 3)) begin
          // an overflow entry may move into the freed way first
          count_ret_dropped_max++;
          record.end_from(now);
        end
        if (sets[set_index].items.size() >= 4) begin
          evict_oldest_record(set_index, now);
        end
        sets[set_index].items.push_back(record);
        note($sformatf("return %09h kept, released %0d", key, released.size()));
      end
      begin
        return_event event_record;
        event_record = new();
        event_record.t = now;
        event_record.key = key;
        event_record.released = released;
        event_record.record = record;
        recent[port].push_back(event_record);
        while (recent[port].size() > 0 && recent[port][0].t < now - 4.0 * d_return) begin
          void'(recent[port].pop_front());
        end
      end
      unstall(now);
    endfunction

    // A return that the design may or may not have seen
    function void uncertain_return(bit [33:0] key, realtime now);
      table_entry record;
      int set_index;
      set_index = set_of(key);
      foreach (waiting_list[index]) begin
        if (waiting_list[index].key == key) waiting_list[index].may_once = 1;
      end
      foreach (stalled_list[index]) begin
        if (stalled_list[index].key == key) stalled_list[index].may_once = 1;
      end
      record = new();
      record.key = key;
      record.t = now;
      record.live_from_max = now + d_return;
      record.start_life(now, now + d_return, ret_life_ns, resolution_ns);
      record.end_from(now);
      if (!history.exists(key)) history[key] = new();
      history[key].items.push_back(record);
      count_ret_dropped_max++;
      note($sformatf("return %09h may be lost", key));
    endfunction

    // Returns that a MAC reset may have flushed become uncertain
    function void downgrade_returns(int port, realtime start);
      foreach (recent[port][index]) begin
        return_event event_record;
        event_record = recent[port][index];
        if (event_record.t <= start - d_return) continue;
        if (event_record.record != null) event_record.record.end_from(event_record.t);
        count_ret_dropped_max++;
        foreach (event_record.released[item]) begin
          model_packet packet;
          packet = event_record.released[item];
          if (packet.state == PK_RELEASED) begin
            packet.state = PK_WAITING;
            packet.may_once = 1;
            packet.group = -1;
            waiting_list.push_back(packet);
          end
        end
      end
      recent[port] = {};
    endfunction

    function void release_by_return(model_packet packet, int group, realtime now);
      if (packet.state != PK_WAITING) return;
      remove_waiting(packet);
      packet.state = PK_RELEASED;
      packet.may_hit = 1;
      if (now <= packet.t_bank) begin
        // the return may reach the bank before the intake operation
        packet.may_once = 1;
      end
      if (!packet.may_once && !packet.may_timeout) begin
        packet.group = group;
      end
      packet.release_min = packet.may_once ? packet.t_intake : ((now > packet.t_intake) ? now : packet.t_intake);
      if (packet.may_timeout && packet.timeout_min < packet.release_min) begin
        packet.release_min = packet.timeout_min;
      end
      packet.release_max = ((now + d_return > packet.t_bank) ? now + d_return : packet.t_bank) + d_release;
      check_droppable(packet);
      note($sformatf("release by return %s", packet.describe()));
    endfunction

    function void remove_waiting(model_packet packet);
      foreach (waiting_list[index]) begin
        if (waiting_list[index] == packet) begin
          waiting_list.delete(index);
          break;
        end
      end
    endfunction

    function void remove_entry_of(model_packet packet);
      int set_index;
      set_index = set_of(packet.key);
      foreach (sets[set_index].items[index]) begin
        if (sets[set_index].items[index].waiting && sets[set_index].items[index].packet == packet) begin
          sets[set_index].items.delete(index);
          return;
        end
      end
      foreach (overflow[index]) begin
        if (overflow[index].packet == packet) begin
          overflow_left(index, $realtime);
          return;
        end
      end
    endfunction

    // Stalled operations repeat once an overflow entry frees
    function bit can_place(model_packet packet, realtime now);
      int set_index;
      set_index = set_of(packet.key);
      purge_set(set_index, now);
      return overflow.size() < 16 || sets[set_index].items.size() < 4 || count_records(set_index) > 0;
    endfunction

    // An operation held behind a stalled one needs no entry when live
    // evidence releases it at once.
    function bit evidence_sure(model_packet packet, realtime now);
      realtime bank_max;
      bank_max = now + d_return + d_intake;
      if (history.exists(packet.key)) begin
        foreach (history[packet.key].items[index]) begin
          if (record_sure(history[packet.key].items[index], now, bank_max)) return 1;
        end
      end
      foreach (flow_history[packet.flow][index]) begin
        flow_word word;
        word = flow_history[packet.flow][index];
        if (word.key == packet.key && flow_sure(word, now, bank_max)) return 1;
      end
      return 0;
    endfunction

    function void unstall(realtime now);
      while (stalled_list.size() > 0 && (can_place(stalled_list[0], now) || evidence_sure(stalled_list[0], now))) begin
        model_packet packet;
        packet = stalled_list.pop_front();
        packet.stalled = 0;
        packet.t_bank = now + d_return + d_intake;
        packet.timeout_max = packet.t_bank + timeout_ns + resolution_ns;
        table_operation(packet, now, 1);
        if (packet.stalled) break;
      end
    endfunction

    // TIME: TIMEOUTS, EXPIRY, OVERDUE FRAMES
    function void tick(realtime now);
      for (int index = 0; index < waiting_list.size(); ) begin
        model_packet packet;
        packet = waiting_list[index];
        if (now >= packet.timeout_min) begin
          packet.may_timeout = 1;
        end
        if (now >= packet.timeout_max) begin
          waiting_list.delete(index);
          remove_entry_of(packet);
          packet.state = PK_RELEASED;
          packet.release_min = packet.may_once ? packet.t_intake : packet.timeout_min;
          packet.release_max = packet.timeout_max + d_release;
          check_droppable(packet);
          note($sformatf("timeout %s", packet.describe()));
          unstall(now);
        end else begin
          index++;
        end
      end
      check_overdue(now);
    endfunction

    function void mac_idle(int port, realtime period);
      idle_total[port] += period;
    endfunction

    function void check_overdue(realtime now);
      if (pace_enable) return;
      for (int port = 0; port < 4; port++) begin
        foreach (pending[port][index]) begin
          model_packet packet;
          packet = pending[port][index];
          if (packet.state != PK_RELEASED || packet.droppable) continue;
          if (!packet.idle_marked && now >= packet.release_max + l_out) begin
            packet.idle_marked = 1;
            packet.idle_mark = idle_total[port];
          end
          if (packet.idle_marked && idle_total[port] - packet.idle_mark > l_out + l_bubble * 4) begin
            fail($sformatf("port %0d idle and ready %.1f ns while %s was due (release by %.3f)",
                           port, idle_total[port] - packet.idle_mark, packet.describe(), packet.release_max));
            packet.idle_mark = idle_total[port] + NEVER;
          end
        end
      end
    endfunction

    // SETTINGS
    // A new TIMEOUT reaches the packets already waiting within 80 ns of its
    // write, and until then either value can release them. A packet whose new
    // deadline has passed by then leaves within the resolution.
    function void set_timeout_us(int value, realtime now = -1.0);
      realtime applied;
      timeout_ns = 1000.0 * value;
      if (now < 0.0) return;
      applied = now + 80.0;
      foreach (waiting_list[index]) retime(waiting_list[index], now, applied);
      foreach (stalled_list[index]) retime(stalled_list[index], now, applied);
    endfunction

    function void retime(model_packet packet, realtime now, realtime applied);
      realtime earliest;
      realtime latest;
      earliest = packet.t_first_beat + timeout_ns;
      if (earliest < now) earliest = now;
      if (packet.timeout_min < applied && packet.timeout_min < earliest) earliest = packet.timeout_min;
      latest = packet.t_bank + timeout_ns + resolution_ns;
      if (latest < applied) latest = applied + resolution_ns;
      packet.timeout_min = earliest;
      packet.timeout_max = latest;
    endfunction

    // A new RET_LIFE reaches the records and flow-state words already
    // written within 80 ns of its write, each timed from its own stamp.
    function void set_ret_life_us(int value, realtime now = -1.0);
      realtime applied;
      ret_life_ns = 1000.0 * value;
      if (now < 0.0) return;
      applied = now + 80.0;
      foreach (history[key]) begin
        foreach (history[key].items[index]) begin
          history[key].items[index].relife(ret_life_ns, resolution_ns, now, applied, l_scrub);
        end
      end
      for (int flow = 0; flow < 1024; flow++) begin
        foreach (flow_history[flow][index]) begin
          flow_history[flow][index].relife(ret_life_ns, resolution_ns, now, applied, l_scrub);
        end
      end
    endfunction

    function void set_pace(bit enable);
      pace_enable = enable;
      for (int port = 0; port < 4; port++) pace_loaded[port] = 0;
    endfunction

    // CLEAR.TABLES between its write and the end of STATUS busy
    function void clear_tables(realtime start, realtime done);
      foreach (history[key]) begin
        foreach (history[key].items[index]) begin
          table_entry record;
          record = history[key].items[index];
          record.end_from(start);
          record.end_by(done);
        end
      end
      for (int flow = 0; flow < 1024; flow++) begin
        foreach (flow_history[flow][index]) begin
          flow_word word;
          word = flow_history[flow][index];
          word.end_from(start);
          word.end_by(done);
        end
      end
      for (int set_index = 0; set_index < 512; set_index++) begin
        for (int index = sets[set_index].items.size() - 1; index >= 0; index--) begin
          if (!sets[set_index].items[index].waiting) sets[set_index].items.delete(index);
        end
      end
    endfunction

    // RESETS
    function void core_reset(realtime start);
      epoch++;
      foreach (packets[index]) begin
        model_packet packet;
        packet = packets[index];
        if (packet.state == PK_WAITING || packet.state == PK_RELEASED || packet.state == PK_NEW) begin
          if (packet.state != PK_NEW) begin
            packet.state = PK_FLUSHED;
            packet.flush_until = start + l_flush;
          end
        end
      end
      for (int port = 0; port < 4; port++) begin
        pending[port] = {};
      end
      waiting_list = {};
      stalled_list = {};
      overflow = {};
      overflow_freed = {};
      for (int set_index = 0; set_index < 512; set_index++) begin
        sets[set_index].items = {};
      end
      history.delete();
      for (int flow = 0; flow < 1024; flow++) begin
        flow_history[flow] = {};
      end
      for (int port = 0; port < 4; port++) begin
        recent[port] = {};
      end
      clear_counters(NEVER);
    endfunction

    function void core_reset_done(realtime done);
      clear_counters(done + l_flush);
    endfunction

    // Frames of the port that were released before the reset may be lost
    function void mac_reset(int port, realtime start);
      downgrade_returns(port, start);
      foreach (pending[port][index]) begin
        model_packet packet;
        packet = pending[port][index];
        if (packet.state == PK_RELEASED && packet.release_min < start + l_flush) begin
          packet.droppable = 1;
        end
      end
      pace_loaded[port] = 0;
      drop_window[port] = start + l_flush;
    endfunction

    function void check_droppable(model_packet packet);
      if (packet.release_min < drop_window[packet.egress]) packet.droppable = 1;
    endfunction

    // The frame that a MAC reset cut at the interface
    function void mac_cut(int port, byte_queue_t prefix, realtime now);
      model_packet packet;
      packet = find_prefix(port, prefix, 0, now);
      if (packet == null) begin
        fail($sformatf("port %0d: frame cut by its MAC reset matches no packet", port));
        return;
      end
      if (packet.state == PK_FLUSHED) begin
        // cut by a core reset at the same time, counted or not
        count_tx_dropped_extra[port]++;
      end else begin
        count_tx_dropped[port]++;
      end
      packet.state = PK_LOST;
      drop_pending(port, packet);
    endfunction

    function void drop_pending(int port, model_packet packet);
      foreach (pending[port][index]) begin
        if (pending[port][index] == packet) begin
          pending[port].delete(index);
          return;
        end
      end
    endfunction

    // Every IPv4 packet of a port has the same first 16 bytes, so a packet
    // flushed by an earlier core reset is taken only if no other packet has
    // the prefix. An aborted frame then fails as outside its reset.
    function model_packet find_prefix(int port, byte_queue_t prefix, bit flushed_only, realtime at);
      for (int pass = 0; pass < 2; pass++) begin
        foreach (packets[index]) begin
          model_packet packet;
          bit same;
          packet = packets[index];
          if (packet.egress != port || packet.data.size() < prefix.size()) continue;
          if (flushed_only && packet.state != PK_FLUSHED) continue;
          if (!flushed_only && packet.state != PK_RELEASED && packet.state != PK_WAITING && packet.state != PK_FLUSHED) continue;
          if (pass == 0 && packet.state == PK_FLUSHED && at > packet.flush_until) continue;
          same = 1;
          foreach (prefix[byte_index]) begin
            if (packet.data[byte_index] != prefix[byte_index]) begin
              same = 0;
              break;
            end
          end
          if (same) return packet;
        end
      end
      return null;
    endfunction

    // COUNTER EVENTS AT THE MACS
    function void rx_frame_end(int port, bit bad, bit sure);
      count_rx_max[port]++;
      if (bad) count_bad_max[port]++;
      if (sure && $realtime > counter_fuzzy_until) begin
        count_rx_min[port]++;
        if (bad) count_bad_min[port]++;
      end
    endfunction

    // FRAME SEEN AT A MAC TRANSMIT SIDE
    function model_packet deliver(int port, byte_queue_t data, realtime first, realtime last, bit abort);
      model_packet packet;
      bit [63:0] content;
      realtime earliest;
      tick(first);
      if (abort) begin
        // data holds the words before the aborting one
        packet = find_prefix(port, data, 1, first);
        if (packet == null) begin
          fail($sformatf("port %0d: aborted frame (%0d bytes) matches no packet", port, data.size()));
          return null;
        end
        if (first > packet.flush_until) begin
          fail($sformatf("port %0d: aborted frame (%0d bytes) outside a core reset", port, data.size()));
          return null;
        end
        packet.aborted = 1;
        packet.state = PK_LOST;
        return null;
      end
      content = content_key(data);
      packet = null;
      if (by_content.exists(content)) begin
        foreach (by_content[content].items[index]) begin
          model_packet candidate;
          candidate = by_content[content].items[index];
          if (candidate.data != data) continue;
          if (candidate.state == PK_DELIVERED || candidate.state == PK_LOST) continue;
          if (packet == null) packet = candidate;
        end
        if (packet == null) begin
          fail($sformatf("port %0d: frame of %0d bytes delivered again (%s)", port, data.size(),
                         by_content[content].items[0].describe()));
          return null;
        end
      end
      if (packet == null) begin
        fail($sformatf("port %0d: frame of %0d bytes matches no source packet (first bytes %02x %02x %02x %02x ... last %02x)",
                       port, data.size(), data[0], data[1], data[2], data[3], data[data.size() - 1]));
        return null;
      end
      if (packet.egress != port) begin
        fail($sformatf("port %0d: %s sent on the wrong port", port, packet.describe()));
      end
      case (packet.state)
        PK_NEW: begin
          fail($sformatf("port %0d: %s sent before its last beat was taken", port, packet.describe()));
          return null;
        end
        PK_DISCARDED: begin
          fail($sformatf("port %0d: discarded %s was sent", port, packet.describe()));
          return null;
        end
        PK_FLUSHED: begin
          if (last > packet.flush_until) begin
            fail($sformatf("port %0d: %s sent after the core reset that cleared it", port, packet.describe()));
          end
          packet.state = PK_DELIVERED;
          return packet;
        end
        default: ;
      endcase
      if (packet.epoch != epoch) begin
        fail($sformatf("port %0d: %s from before a core reset", port, packet.describe()));
      end
      if (packet.state == PK_WAITING) begin
        if (!packet.may_once && !(first >= packet.timeout_min)) begin
          fail($sformatf("port %0d: %s sent while waiting for its predecessor (timeout not before %.3f)",
                         port, packet.describe(), packet.timeout_min));
        end
        remove_waiting(packet);
        remove_entry_of(packet);
        foreach (stalled_list[index]) begin
          if (stalled_list[index] == packet) begin
            fail($sformatf("port %0d: %s sent while its operation is stalled", port, packet.describe()));
            stalled_list.delete(index);
            break;
          end
        end
        packet.release_min = packet.may_once ? packet.t_intake : packet.timeout_min;
        packet.release_max = first;
        if (first < packet.timeout_min && packet.may_once) packet.may_timeout = 0;
        if (!packet.may_once) packet.may_timeout = 1;
        unstall(first);
      end
      if (first < packet.timeout_min && (packet.may_once || packet.may_hit)) begin
        packet.may_timeout = 0;
      end
      earliest = packet.release_min;
      check_order(port, packet, earliest);
      if (pace_enable) begin
        check_pacing(port, packet, first);
      end
      packet.state = PK_DELIVERED;
      packet.delivered_first = first;
      packet.delivered_last = last;
      drop_pending(port, packet);
      if (first > counter_fuzzy_until) count_tx_min[port]++;
      count_tx_max[port]++;
      deliveries[port]++;
      last_delivery_end[port] = last;
      return packet;
    endfunction

    function bit same_predecessor(model_packet first, model_packet second);
      return first.pred_valid && second.pred_valid && first.key == second.key;
    endfunction

    // Release order at one egress port
    function void check_order(int port, model_packet packet, realtime earliest);
      foreach (pending[port][index]) begin
        model_packet other;
        other = pending[port][index];
        if (other == packet || other.droppable) continue;
        if (other.state != PK_RELEASED && other.state != PK_WAITING) continue;
        if (same_predecessor(other, packet) && other.intake_order < packet.intake_order) begin
          fail($sformatf("port %0d: %s sent ahead of %s, an older packet naming the same predecessor",
                         port, packet.describe(), other.describe()));
          continue;
        end
        if (other.state != PK_RELEASED) continue;
        if (other.release_max < earliest) begin
          fail($sformatf("port %0d: %s sent ahead of %s, released by %.3f before it could be (%.3f)",
                         port, packet.describe(), other.describe(), other.release_max, earliest));
        end else if (other.rule1 && packet.rule1 && other.intake_order < packet.intake_order) begin
          fail($sformatf("port %0d: %s sent ahead of %s, both released at intake",
                         port, packet.describe(), other.describe()));
        end else if (other.group >= 0 && other.group == packet.group && other.intake_order < packet.intake_order) begin
          fail($sformatf("port %0d: %s sent ahead of %s, released by the same return",
                         port, packet.describe(), other.describe()));
        end
      end
    endfunction

    // PACING
    function bit is_due(longint clock, bit [17:0] capture);
      bit [17:0] difference;
      difference = 18'(clock) - capture;
      return difference < 18'h20000;
    endfunction

    function void check_pacing(int port, model_packet packet, realtime first);
      longint clock_low;
      longint clock_high;
      bit due_low;
      bit due_high;
      bit late_may;
      bit late_sure;
      realtime held_min;
      realtime held_max;
      realtime due_time;
      realtime ready;
      longint ahead;
      if (!pace_loaded[port]) begin
        pace_loaded[port] = 1;
        pace_start[port] = first;
        pace_capture[port] = packet.capture;
        return;
      end
      clock_low = longint'(pace_capture[port]) + longint'($floor((first - pace_start[port]) / TICK_NS)) - 1;
      clock_high = longint'(pace_capture[port]) + longint'($floor((first - pace_start[port] + l_out) / TICK_NS)) + 1;
      held_min = packet.release_min - packet.t_bank;
      held_max = first - packet.t_first_beat;
      late_may = held_max > 65536.0 * TICK_NS - 1000.0;
      late_sure = held_min > 65536.0 * TICK_NS + 1000.0;
      due_low = is_due(clock_low, packet.capture);
      due_high = is_due(clock_high, packet.capture);
      if (!due_low && !due_high && !late_may) begin
        fail($sformatf("port %0d: %s (capture %0d) sent at replay clock %0d..%0d, before it was due",
                       port, packet.describe(), packet.capture, clock_low, clock_high));
      end

      // latest start: due, released and the port free
      ahead = longint'(18'(packet.capture - pace_capture[port]));
      if (late_sure || ahead >= 131072) begin
        due_time = 0;
      end else begin
        due_time = pace_start[port] + (real'(ahead) + 2.0) * TICK_NS;
      end
      ready = packet.release_max + l_out;
      if (due_time > ready) ready = due_time;
      if (last_delivery_end[port] + l_bubble > ready) ready = last_delivery_end[port] + l_bubble;
      if (first > ready + l_bubble + 2.0 * TICK_NS) begin
        fail($sformatf("port %0d: %s (capture %0d) sent at %.3f, due and ready by %.3f",
                       port, packet.describe(), packet.capture, first, ready));
      end
    endfunction

    // END OF A RUN
    function void final_check(realtime now);
      tick(now);
      foreach (packets[index]) begin
        model_packet packet;
        packet = packets[index];
        if (packet.state == PK_WAITING || packet.state == PK_RELEASED) begin
          if (packet.droppable) begin
            packet.state = PK_LOST;
            count_tx_dropped[packet.egress]++;
          end else begin
            fail($sformatf("%s never sent (state %0d, release by %.3f)", packet.describe(), packet.state,
                           packet.release_max));
          end
        end
      end
    endfunction

    // Settle MAC-reset losses before a counter read
    function void settle_losses();
      for (int port = 0; port < 4; port++) begin
        for (int index = pending[port].size() - 1; index >= 0; index--) begin
          model_packet packet;
          packet = pending[port][index];
          if (packet.droppable && packet.state == PK_RELEASED) begin
            packet.state = PK_LOST;
            count_tx_dropped[port]++;
            pending[port].delete(index);
          end
        end
      end
    endfunction

    function bit outstanding();
      for (int port = 0; port < 4; port++) begin
        foreach (pending[port][index]) begin
          if (!pending[port][index].droppable) return 1;
        end
      end
      return stalled_list.size() > 0;
    endfunction

    // COUNTER EXPECTATIONS
    function range_t released_range();
      range_t result;
      result.minimum = 0;
      result.maximum = 0;
      foreach (packets[index]) begin
        model_packet packet;
        packet = packets[index];
        if (packet.epoch != epoch || packet.intake_order < 0) continue;
        if (packet.state == PK_NEW || packet.state == PK_DISCARDED || packet.state == PK_FLUSHED) continue;
        if (packet.state == PK_WAITING) begin
          if (packet.may_once) result.maximum++;
          continue;
        end
        if (packet.may_once || packet.may_hit) result.maximum++;
        if (!packet.may_timeout) result.minimum++;
      end
      return result;
    endfunction

    function range_t timeouts_range();
      range_t result;
      result.minimum = 0;
      result.maximum = 0;
      foreach (packets[index]) begin
        model_packet packet;
        packet = packets[index];
        if (packet.epoch != epoch || packet.intake_order < 0) continue;
        if (packet.state == PK_NEW || packet.state == PK_DISCARDED || packet.state == PK_FLUSHED) continue;
        if (packet.may_timeout) result.maximum++;
        if (packet.state != PK_WAITING && !packet.may_once && !packet.may_hit && packet.may_timeout) result.minimum++;
      end
      return result;
    endfunction

  endclass

  rsync_scoreboard scoreboard;

endpackage
