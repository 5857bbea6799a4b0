// Source intake: capture, cell allocation, buffer and link writes, packet decision.
module rsync_ingress
  import rsync_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   system_rst_n,   // low only while every reset is asserted
  input  logic                   match_busy,     // the match initialises its tables after reset

  // SOURCE STREAM
  input  logic                   src_tvalid,
  output logic                   src_tready,
  input  logic [511:0]           src_tdata,
  input  logic [63:0]            src_tkeep,
  input  logic                   src_tlast,
  input  logic [SRC_TUSER_W-1:0] src_tuser,

  // BUFFER WRITES
  output logic                   write_valid,
  output logic                   write_group,
  output logic [7:0]             write_row,
  output logic [3:0]             write_lanes,
  output logic [3:0][127:0]      write_data,
  input  logic [7:0][1:0]        write_count,
  output logic [1:0]             link_write_valid,
  output logic [1:0][8:0]        link_write_cell,
  output logic [1:0][33:0]       link_write_data,
  input  logic [1:0][2:0]        link_write_count,

  // FREED CELLS, ONE A GROUP A CYCLE
  input  logic [1:0]             free_valid,
  input  logic [1:0][7:0]        free_row,

  // INTAKE OPERATIONS TO THE MATCH
  output logic                   intake_valid,
  input  logic                   intake_ready,
  output logic [31:0]            intake_sig,
  output logic [1:0]             intake_port,
  output logic [9:0]             intake_flow,
  output logic [1:0]             intake_egress,
  output logic [8:0]             intake_head,

  // DIRECT RELEASES AND DISCARDS
  output logic                   direct_valid,
  input  logic                   direct_ready,
  output logic [8:0]             direct_head,
  output logic [1:0]             direct_egress,
  output logic                   direct_discard,

  // PACKET STORED

  output logic                   event_dropped
);

  localparam int LAST_CELL = MAX_FRAME_BYTES / SRC_BYTES - 1;  // beat 23
  localparam int OVERLONG = LAST_CELL + 1;
  localparam int DECISION_DEPTH = 4;

  // Intake entry: pred_port, pred_sig, flow, egress, head
  localparam int INTAKE_W = 2 + SIG_W + FLOW_W + 2 + CELL_W;

  // Direct entry: discard, egress, head
  localparam int DIRECT_W = 1 + 2 + CELL_W;

  logic              accepted;
  logic              in_packet;

  logic              capture_valid;
  logic [511:0]      capture_data;
  logic [63:0]       capture_keep;
  logic              capture_last;
  logic [SRC_TUSER_W-1:0] capture_user;

  logic              runt;
  logic              drop_beat;
  logic              allocate;
  logic              group;
  logic [4:0]        beat_index;
  logic              head_group;
  logic              cut;
  logic [1:0]        take;
  logic [1:0][7:0]   ready_row;
  logic [1:0][2:0]   ready_count;
  logic [8:0]        beat_cell;

  logic [5:0]        bytes_field;       // bytes in the cell, 64 as 0
  logic [8:0]        head_cell;
  logic [8:0]        head_next;
  logic [8:0]        previous_cell;
  logic              chain_end;
  logic [8:0]        packet_head;
  logic              decision_push;
  logic              overlong_end;
  logic              intake_push;
  logic              direct_push;
  logic [INTAKE_W-1:0] intake_entry;
  logic [INTAKE_W-1:0] intake_head_entry;
  logic [DIRECT_W-1:0] direct_head_entry;
  logic [2:0]        intake_count;
  logic [2:0]        direct_count;

  logic [4:0]        next_index;
  logic              next_head_group;
  logic              next_group;
  logic              next_may_link;
  logic              next_may_end;
  logic              beat_possible;
  logic [1:0][3:0][3:0] lane_level;
  logic [1:0]        lanes_free_one;    // every lane of the group has room for one more word
  logic [1:0]        lanes_free_two;
  logic [1:0]        data_room;
  logic [1:0][3:0]   link_level;
  logic [1:0][3:0]   link_after_last;
  logic [1:0][3:0]   link_after_more;
  logic [1:0]        link_room;
  logic [1:0]        cells_ready;
  logic              decision_room;
  logic              ready_next;
  logic              ready_registered;
  logic              initialised;
  logic [3:0][1:0]   lane_word;

  // CAPTURE REGISTER
  // Every source input lands in a flop first. Data fields are loaded in every
  // cycle and only mean something with capture_valid, which saves a load
  // multiplexer on each of the 643 bits.
  assign accepted = src_tvalid && src_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= accepted;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= src_tdata;
    capture_keep <= src_tkeep;
    capture_last <= src_tlast;
    capture_user <= src_tuser;
  end

  // The in-packet flag survives a core reset, so the rest of a packet cut by it
  // is discarded through its tlast; only a reset of every domain clears it.
  always_ff @(posedge clk) begin
    if (!system_rst_n) begin
      in_packet <= 1'b0;
    end else if (accepted) begin
      in_packet <= !src_tlast;
    end
  end

  // ALLOCATE
  assign runt = capture_last && beat_index == 5'd0 && !capture_keep[59];
  assign drop_beat = cut || beat_index == 5'(OVERLONG) || runt;
  assign allocate = capture_valid && !drop_beat;

  // Cells alternate groups within a packet, and heads alternate from packet to
  // packet, so a stream of two-cell frames spreads its full cells over both groups.
  assign group = head_group ^ beat_index[0];
  assign take[0] = allocate && !group;
  assign take[1] = allocate && group;

  for (genvar index = 0; index < 2; index++) begin : g_alloc
    rsync_ingress_alloc u_alloc (
      .clk         (clk),
      .rst_n       (rst_n),
      .free_valid  (free_valid[index]),
      .free_row    (free_row[index]),
      .take        (take[index]),
      .ready_row   (ready_row[index]),
      .ready_count (ready_count[index])
    );
  end

  assign beat_cell = {group, ready_row[group]};

  // PACKET STATE
  assign next_index = !capture_valid ? beat_index :
                      capture_last ? 5'd0 :
                      beat_index == 5'(OVERLONG) ? beat_index : beat_index + 5'd1;
  assign next_head_group = head_group ^ (capture_valid && capture_last);
  assign next_group = next_head_group ^ next_index[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 5'd0;
      head_group <= 1'b0;
    end else begin
      beat_index <= next_index;
      head_group <= next_head_group;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut <= in_packet;
    end else if (capture_valid && capture_last) begin
      cut <= 1'b0;
    end
  end

  // BYTE COUNT
  // tkeep is contiguous from byte 0, so the first clear bit gives the count
  always_comb begin
    bytes_field = 6'd0;
    for (int byte_index = 63; byte_index >= 1; byte_index--) begin
      if (!capture_keep[byte_index]) begin
        bytes_field = 6'(byte_index);
      end
    end
  end

  // DATA WRITE
  // Word w of a cell goes to lane (w + row) mod 4 of the cell's group
  assign write_valid = allocate;
  assign write_group = beat_cell[8];
  assign write_row = beat_cell[7:0];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_word[lane] = 2'(lane) - beat_cell[1:0];
      write_lanes[lane] = capture_keep[16 * lane_word[lane]];
      write_data[lane] = capture_data[128 * lane_word[lane] +: 128];
    end
  end

  // LINK WRITES
  // Entry of a cell: capture time, bytes in the next cell, next is last, next cell.
  // The head entry waits for the capture time on the last beat. A packet that
  // reaches 24 cells without tlast ends its chain there and is discarded.
  assign chain_end = allocate && (capture_last || beat_index == 5'(LAST_CELL));
  assign packet_head = beat_index == 5'd0 ? beat_cell : head_cell;

  always_ff @(posedge clk) begin
    if (allocate) begin
      previous_cell <= beat_cell;
      if (beat_index == 5'd0) begin
        head_cell <= beat_cell;
      end
      if (beat_index == 5'd1) begin
        head_next <= beat_cell;
      end
    end
  end

  assign link_write_valid[0] = allocate && beat_index >= 5'd2;
  assign link_write_cell[0] = previous_cell;
  assign link_write_data[0] = {18'd0, bytes_field, chain_end, beat_cell};

  assign link_write_valid[1] = chain_end;
  assign link_write_cell[1] = packet_head;
  assign link_write_data[1] = beat_index >= 5'd2 ?
                              {capture_user[TU_TIME_LSB +: TIME_W], 6'd0, 1'b0, head_next} :
                              {capture_user[TU_TIME_LSB +: TIME_W], bytes_field, 1'b1, beat_cell};

  // DECISION
  // Packets without a predecessor, and discards, bypass the intake operations
  // queued for the match, so that a stalled intake never holds back a packet
  // that is released at once.
  assign overlong_end = beat_index == 5'(OVERLONG);
  assign decision_push = capture_valid && capture_last && !cut && !runt;
  assign intake_push = decision_push && capture_user[TU_PRED_VALID] && !overlong_end;
  assign direct_push = decision_push && (!capture_user[TU_PRED_VALID] || overlong_end);
  assign intake_entry = {capture_user[TU_PRED_PORT_LSB +: 2],
                         capture_user[TU_PRED_SIG_LSB +: SIG_W],
                         capture_user[TU_FLOW_LSB +: FLOW_W],
                         capture_user[TU_EGRESS_LSB +: 2],
                         packet_head};

  assign event_dropped = capture_valid && capture_last && (cut || runt || overlong_end);

  rsync_ingress_queue #(.WIDTH(INTAKE_W), .DEPTH(DECISION_DEPTH)) u_intake_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (intake_push),
    .push_data (intake_entry),
    .valid     (intake_valid),
    .pop       (intake_valid && intake_ready),
    .head      (intake_head_entry),
    .count     (intake_count)
  );

  assign {intake_port, intake_sig, intake_flow, intake_egress, intake_head} = intake_head_entry;

  rsync_ingress_queue #(.WIDTH(DIRECT_W), .DEPTH(DECISION_DEPTH)) u_direct_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (direct_push),
    .push_data ({overlong_end, capture_user[TU_EGRESS_LSB +: 2], packet_head}),
    .valid     (direct_valid),
    .pop       (direct_valid && direct_ready),
    .head      (direct_head_entry),
    .count     (direct_count)
  );

  assign {direct_discard, direct_egress, direct_head} = direct_head_entry;

  // SOURCE THROTTLE
  // src_tready for the next cycle is decided from flops only. The beat taken
  // next is processed two cycles on, behind the beat in the capture register
  // now and a possible beat taken in this cycle, whose tlast is not yet known.
  // Both outcomes of that beat are covered, with no credit taken for queue
  // drains, which port reads can hold off.
  assign beat_possible = ready_registered;
  assign next_may_link = next_index >= 5'd2;
  assign next_may_end = next_index == 5'(LAST_CELL);

  // Data lanes. The next beat lands in group next_group; the one after it in
  // the other group, unless the next beat ends its packet at an odd index or
  // is not taken at all.
  always_comb begin
    for (int target = 0; target < 2; target++) begin
      lanes_free_one[target] = 1'b1;
      lanes_free_two[target] = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        lane_level[target][lane] = 4'(write_count[4 * target + lane])
                                   + 4'(write_valid && write_group == 1'(target) && write_lanes[lane]);
        lanes_free_one[target] = lanes_free_one[target] && lane_level[target][lane] <= 4'd2;
        lanes_free_two[target] = lanes_free_two[target] && lane_level[target][lane] <= 4'd1;
      end
    end
    data_room[0] = lanes_free_one[next_group] && lanes_free_one[!next_group];
    data_room[1] = !beat_possible || !next_index[0] || lanes_free_two[next_group];
  end

  // Link banks. The next beat writes its predecessor cell's entry into the
  // other group's bank, and its head entry if it ends the packet. The beat
  // after it then writes at most a new packet's head entry, or else its own
  // predecessor's entry and its head entry. Without the next beat, the one
  // after takes its place.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      link_level[bank] = 4'(link_write_count[bank])
                         + 4'(link_write_valid[0] && link_write_cell[0][8] == 1'(bank))
                         + 4'(link_write_valid[1] && link_write_cell[1][8] == 1'(bank));
      link_after_last[bank] = link_level[bank]
                              + 4'(beat_possible && next_may_link && next_group != 1'(bank))
                              + 4'(beat_possible && next_head_group == 1'(bank))
                              + 4'(next_head_group != 1'(bank));
      link_after_more[bank] = link_level[bank]
                              + 4'(next_may_link && next_group != 1'(bank))
                              + 4'(beat_possible && next_may_end && next_head_group == 1'(bank))
                              + 4'(next_group == 1'(bank))
                              + 4'(next_head_group == 1'(bank));
      link_room[bank] = link_after_last[bank] <= 4'd4 && link_after_more[bank] <= 4'd4;
    end
  end

  // Cells. Each group must keep one ready row for the beat after next.
  always_comb begin
    for (int target = 0; target < 2; target++) begin
      cells_ready[target] = 32'(ready_count[target])
                            >= 32'd1 + 32'(take[target]) + 32'(beat_possible && next_group == 1'(target));
    end
  end

  assign decision_room = 32'(intake_count) + 32'(intake_push) <= DECISION_DEPTH - 2
                         && 32'(direct_count) + 32'(direct_push) <= DECISION_DEPTH - 2;

  assign ready_next = (&data_room) && (&link_room) && (&cells_ready) && decision_room;

  // The source waits while the match initialises its tables after a reset.
  // src_tready is gated by the reset itself so that no beat is taken in the
  // first cycle of a reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initialised <= 1'b0;
    end else if (!match_busy) begin
      initialised <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_registered <= 1'b0;
    end else begin
      ready_registered <= ready_next && initialised;
    end
  end

  assign src_tready = ready_registered && rst_n;

endmodule
