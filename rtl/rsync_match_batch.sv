// Release batches of the two table banks, emitted one release a cycle in batch order.
module rsync_match_batch (
  input  logic                 clk,
  input  logic                 rst_n,

  // loads from the compare stages
  input  logic [1:0]           load,
  input  logic [1:0][3:0]      load_way,
  input  logic [1:0][3:0]      load_way_timeout,
  input  logic [1:0][3:0]      load_way_late,
  input  logic [1:0][3:0][2:0] load_way_rank,
  input  logic [1:0][3:0][3:0] load_way_after,
  input  logic [1:0][3:0][8:0] load_way_head,
  input  logic [1:0][3:0][1:0] load_way_egress,
  input  logic [1:0][3:0][9:0] load_way_flow,
  input  logic [1:0][15:0]     load_overflow,
  input  logic [1:0]           load_once,
  input  logic [1:0][8:0]      load_once_head,
  input  logic [1:0][1:0]      load_once_egress,
  input  logic [1:0]           load_flow_write,
  input  logic [1:0]           load_overflow_timeout,
  input  logic [1:0][31:0]     load_sig,
  input  logic [1:0][1:0]      load_port,

  output logic [1:0]           batch_free,
  output logic [1:0]           batch_quiet,
  output logic [1:0]           batch_flow_pending,
  output logic [1:0][7:0]      batch_set,

  // overflow entries
  output logic [1:0][15:0]     overflow_mask,
  input  logic [1:0][15:0]     overflow_oldest,
  output logic [15:0]          read_select,
  input  logic [8:0]           read_head,
  input  logic [1:0]           read_egress,
  input  logic [9:0]           read_flow,
  input  logic                 read_late,
  output logic                 free_valid,
  output logic [15:0]          free_select,

  // release port
  output logic                 release_valid,
  input  logic                 release_ready,
  output logic [8:0]           release_head,
  output logic [1:0]           release_egress,
  output logic                 release_timeout,
  output logic                 release_late,

  // flow-state writes of hit releases
  output logic                 flow_write_valid,
  input  logic                 flow_write_ready,
  output logic [9:0]           flow_write_flow,
  output logic [31:0]          flow_write_sig,
  output logic [1:0]           flow_write_port
);

  localparam logic [1:0] SOURCE_WAY = 2'd0;
  localparam logic [1:0] SOURCE_OVERFLOW = 2'd1;
  localparam logic [1:0] SOURCE_ONCE = 2'd2;

  // BATCH REGISTERS
  logic [1:0][3:0]      way;
  logic [1:0][3:0]      way_timeout;
  logic [1:0][3:0]      way_late;
  logic [1:0][3:0][2:0] way_rank;
  logic [1:0][3:0][3:0] way_after;
  logic [1:0][3:0][8:0] way_head;
  logic [1:0][3:0][1:0] way_egress;
  logic [1:0][3:0][9:0] way_flow;
  logic [1:0]           once;
  logic [1:0][8:0]      once_head;
  logic [1:0][1:0]      once_egress;
  logic [1:0]           flow_write;
  logic [1:0]           overflow_timeout;
  logic [1:0][31:0]     key_sig;
  logic [1:0][1:0]      key_port;
  logic                 first_bank;      // bank whose batch is older when both hold releases

  // OCCUPANCY
  logic [1:0]           held_any;        // at least one release
  logic [1:0]           held_one;        // exactly one release
  logic [1:0]           one_writes;      // that one release writes its flow word
  logic [1:0]           emit_last;
  logic [1:0]           load_one;
  logic [1:0]           load_one_writes;
  logic [1:0]           rest_writes;

  // NEXT RELEASE OF EACH BANK
  logic [1:0][4:0]      count;
  logic [1:0][1:0]      source;
  logic [1:0][1:0]      pick_way;
  logic [1:0]           pick_timeout;
  logic [1:0]           needs_write;
  logic [1:0][8:0]      way_pick_head;
  logic [1:0][1:0]      way_pick_egress;
  logic [1:0][9:0]      way_pick_flow;
  logic [1:0]           way_pick_late;

  // EMISSION
  logic                 out_free;
  logic                 bank;
  logic                 emit_bank;
  logic [1:0]           emit;
  logic [8:0]           emit_head;
  logic [1:0]           emit_egress;
  logic [9:0]           emit_flow;
  logic                 emit_timeout;
  logic                 emit_late;
  logic [1:0]           remains;

  // NEXT RELEASE OF EACH BANK
  // Timeouts go first, each after the timeouts of its key with an earlier
  // rank, then way hits by rank, then overflow entries by age, then the intake
  // released at once.
  for (genvar index = 0; index < 2; index++) begin : g_next
    always_comb begin
      logic [3:0] timeouts;
      logic [3:0] hits;
      logic [3:0] oldest_hit;
      logic [3:0][2:0] rank;
      logic [3:0][3:0] after;
      timeouts = way[index] & way_timeout[index];
      hits = way[index] & ~way_timeout[index];
      rank = way_rank[index];
      after = way_after[index];
      for (int a = 0; a < 4; a++) begin
        oldest_hit[a] = hits[a];
        for (int b = 0; b < 4; b++) begin
          if (b != a && hits[b] && (3'(rank[a] - rank[b]) != 3'd0) && (3'(rank[a] - rank[b]) < 3'd4)) begin
            oldest_hit[a] = 1'b0;
          end
        end
      end

      count[index] = 5'($countones(way[index])) + 5'($countones(overflow_mask[index])) + 5'(once[index]);

      pick_way[index] = 2'd0;
      pick_timeout[index] = 1'b0;
      if (timeouts != 4'b0000) begin
        source[index] = SOURCE_WAY;
        pick_timeout[index] = 1'b1;
        for (int a = 3; a >= 0; a--) begin
          if (timeouts[a] && (after[a] & timeouts) == 4'b0000) begin
            pick_way[index] = 2'(a);
          end
        end
      end else if (hits != 4'b0000) begin
        source[index] = SOURCE_WAY;
        for (int a = 3; a >= 0; a--) begin
          if (oldest_hit[a]) begin
            pick_way[index] = 2'(a);
          end
        end
      end else if (overflow_mask[index] != 16'd0) begin
        source[index] = SOURCE_OVERFLOW;
      end else begin
        source[index] = SOURCE_ONCE;
      end
      needs_write[index] = flow_write[index] && (source[index] != SOURCE_ONCE) && !pick_timeout[index];
      batch_flow_pending[index] = flow_write[index] && ((hits != 4'b0000) || (overflow_mask[index] != 16'd0));
    end

    assign way_pick_head[index] = way_head[index][pick_way[index]];
    assign way_pick_egress[index] = way_egress[index][pick_way[index]];
    assign way_pick_flow[index] = way_flow[index][pick_way[index]];
    assign way_pick_late[index] = way_late[index][pick_way[index]];
  end

  // ARBITRATION
  // Batches leave in the order they were loaded, so a packet released at once
  // never overtakes the releases of an earlier return.
  assign out_free = !release_valid || release_ready;
  assign bank = (held_any[0] && held_any[1]) ? first_bank : !held_any[0];
  assign emit_bank = held_any[bank] && out_free && (!needs_write[bank] || flow_write_ready);
  assign emit[0] = emit_bank && !bank;
  assign emit[1] = emit_bank && bank;

  assign read_select = overflow_oldest[bank];
  assign free_valid = emit_bank && (source[bank] == SOURCE_OVERFLOW);
  assign free_select = read_select;

  always_comb begin
    emit_timeout = overflow_timeout[bank];
    emit_head = read_head;
    emit_egress = read_egress;
    emit_flow = read_flow;
    emit_late = read_late;
    if (source[bank] == SOURCE_WAY) begin
      emit_head = way_pick_head[bank];
      emit_egress = way_pick_egress[bank];
      emit_flow = way_pick_flow[bank];
      emit_timeout = pick_timeout[bank];
      emit_late = way_pick_late[bank];
    end else if (source[bank] == SOURCE_ONCE) begin
      emit_head = once_head[bank];
      emit_egress = once_egress[bank];
      emit_timeout = 1'b0;
      emit_late = 1'b0;
    end
  end

  assign flow_write_valid = emit_bank && needs_write[bank];
  assign flow_write_flow = emit_flow;
  assign flow_write_sig = key_sig[bank];
  assign flow_write_port = key_port[bank];

  // BATCH FREE
  // Decided from the occupancy registers, so that the decide stage's commit
  // does not wait for a population count of the batch. With one release
  // held, its own flow-write need stands in for the picked one's.
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      emit_last[index] = held_one[index] && (bank == 1'(index)) && out_free
                       && (!one_writes[index] || flow_write_ready);
      batch_free[index] = !held_any[index] || emit_last[index];
    end
  end

  assign remains = load | (held_any & ~emit_last);

  // OCCUPANCY
  // A load holds at least one release. An emit from a batch that stays busy
  // leaves one release when two were held, and the flow-write need of that
  // one follows from what the emit takes.
  for (genvar index = 0; index < 2; index++) begin : g_occupancy
    always_comb begin
      logic [3:0] rest_way;
      logic [15:0] rest_overflow;
      load_one[index] = (5'($countones(load_way[index])) + 5'($countones(load_overflow[index]))
                         + 5'(load_once[index])) == 5'd1;
      load_one_writes[index] = load_flow_write[index]
                             && ((|(load_way[index] & ~load_way_timeout[index])) || (|load_overflow[index]));
      rest_way = way[index];
      rest_overflow = overflow_mask[index];
      if (source[index] == SOURCE_WAY) begin
        rest_way = rest_way & ~(4'd1 << pick_way[index]);
      end else if (source[index] == SOURCE_OVERFLOW) begin
        rest_overflow = rest_overflow & ~overflow_oldest[index];
      end
      rest_writes[index] = flow_write[index] && ((|(rest_way & ~way_timeout[index])) || (|rest_overflow));
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_any[index] <= 1'b0;
        held_one[index] <= 1'b0;
        one_writes[index] <= 1'b0;
      end else if (batch_free[index]) begin
        held_any[index] <= load[index];
        held_one[index] <= load[index] && load_one[index];
        one_writes[index] <= load_one_writes[index];
      end else if (emit[index]) begin
        held_any[index] <= 1'b1;
        held_one[index] <= (count[index] == 5'd2);
        one_writes[index] <= rest_writes[index];
      end
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_set
    assign batch_set[index] = key_sig[index][8:1];
  end

  // QUIET FLAGS
  // Issue reads a registered copy. A flag one cycle old can only let an
  // operation issue that the decide stage then cancels.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_quiet <= 2'b11;
    end else begin
      for (int index = 0; index < 2; index++) begin
        batch_quiet[index] <= (count[index] <= 5'd1);
      end
    end
  end

  // RELEASE PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_head <= '0;
      release_egress <= '0;
      release_timeout <= 1'b0;
      release_late <= 1'b0;
    end else if (emit_bank) begin
      release_valid <= 1'b1;
      release_head <= emit_head;
      release_egress <= emit_egress;
      release_timeout <= emit_timeout;
      release_late <= emit_late;
    end else if (release_ready) begin
      release_valid <= 1'b0;
    end
  end

  // BATCH ORDER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_bank <= 1'b0;
    end else if (remains == 2'b11) begin
      if (load[0] && !load[1]) begin
        first_bank <= 1'b1;
      end else if (load[1] && !load[0]) begin
        first_bank <= 1'b0;
      end else if (load == 2'b11) begin
        first_bank <= 1'b0;
      end
    end
  end

  // BATCH REGISTERS
  // A free batch register takes the compare stage's outputs in every cycle.
  // Only the release flags depend on the late load decision.
  for (genvar index = 0; index < 2; index++) begin : g_batch
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        way[index] <= '0;
        overflow_mask[index] <= '0;
        once[index] <= 1'b0;
        flow_write[index] <= 1'b0;
        overflow_timeout[index] <= 1'b0;
      end else if (batch_free[index]) begin
        way[index] <= load[index] ? load_way[index] : 4'b0000;
        overflow_mask[index] <= load[index] ? load_overflow[index] : 16'd0;
        once[index] <= load[index] && load_once[index];
        flow_write[index] <= load_flow_write[index];
        overflow_timeout[index] <= load_overflow_timeout[index];
      end else if (emit[index]) begin
        if (source[index] == SOURCE_WAY) begin
          way[index][pick_way[index]] <= 1'b0;
        end else if (source[index] == SOURCE_OVERFLOW) begin
          overflow_mask[index] <= overflow_mask[index] & ~overflow_oldest[index];
        end else begin
          once[index] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (batch_free[index]) begin
        way_timeout[index] <= load_way_timeout[index];
        way_late[index] <= load_way_late[index];
        way_rank[index] <= load_way_rank[index];
        way_after[index] <= load_way_after[index];
        way_head[index] <= load_way_head[index];
        way_egress[index] <= load_way_egress[index];
        way_flow[index] <= load_way_flow[index];
        once_head[index] <= load_once_head[index];
        once_egress[index] <= load_once_egress[index];
        key_sig[index] <= load_sig[index];
        key_port[index] <= load_port[index];
      end
    end
  end

endmodule
