// Egress release queues, cell readers and transmit words of the four ports.
module rsync_release (
  input  logic                 clk,
  input  logic                 rst_n,

  // RELEASES FROM THE MATCH
  input  logic                 release_valid,
  output logic                 release_ready,
  input  logic [8:0]           release_head,
  input  logic [1:0]           release_egress,
  input  logic                 release_timeout,
  input  logic                 release_late,

  // DIRECT RELEASES AND DISCARDS FROM INTAKE
  input  logic                 direct_valid,
  output logic                 direct_ready,
  input  logic [8:0]           direct_head,
  input  logic [1:0]           direct_egress,
  input  logic                 direct_discard,

  // BUFFER READS
  output logic [3:0]           read_valid,
  output logic [3:0][2:0]      read_bank,
  output logic [3:0][7:0]      read_row,
  input  logic [3:0]           read_grant,
  input  logic [3:0][127:0]    read_data,
  output logic [3:0]           link_read_valid,
  output logic [3:0][8:0]      link_read_cell,
  input  logic [3:0]           link_read_grant,
  input  logic [3:0][33:0]     link_read_data,

  // FREED CELLS, ONE A GROUP A CYCLE
  output logic [1:0]           free_valid,
  output logic [1:0][7:0]      free_row,

  // TRANSMIT QUEUES
  output logic [3:0]           txq_valid,
  input  logic [3:0]           txq_ready,
  output logic [3:0][127:0]    txq_data,
  output logic [3:0][15:0]     txq_keep,
  output logic [3:0]           txq_last,
  output logic [3:0][17:0]     txq_time,
  output logic [3:0]           txq_late,
  input  logic [3:0]           txq_drop,

  // COUNTER EVENTS
  output logic [1:0]           event_released,
  output logic                 event_timeout,
  output logic [3:0]           event_tx_frame,
  output logic [3:0]           event_tx_dropped
);

  localparam int QUEUE_DEPTH = 8;

  logic              match_accept;
  logic              direct_accept;
  logic [3:0]        queue_room;
  logic [3:0][3:0]   queue_level;
  logic [3:0][1:0]   port_free_valid;
  logic [3:0][1:0][7:0] port_free_row;
  logic [3:0][1:0]   port_free_grant;
  logic [1:0][1:0]   last_port;
  logic [1:0][1:0]   pick_port;
  logic [1:0]        pick_valid;

  // ACCEPTANCE
  // Both inputs can land in one queue in a cycle, so a queue takes entries
  // while it has room for two. Ready follows the egress port of each input,
  // so that one full queue does not hold back releases to the others.
  assign match_accept = release_valid && release_ready;
  assign direct_accept = direct_valid && direct_ready;

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (!rst_n) begin
        queue_room[port] <= 1'b0;
      end else begin
        queue_room[port] <= 32'(queue_level[port]) <= QUEUE_DEPTH - 2;
      end
    end
  end

  assign release_ready = queue_room[release_egress];
  assign direct_ready = queue_room[direct_egress];

  assign event_released[0] = match_accept && !release_timeout;
  assign event_released[1] = direct_accept && !direct_discard;
  assign event_timeout = match_accept && release_timeout;

  // PORTS
  for (genvar port = 0; port < 4; port++) begin : g_port
    rsync_release_port u_port (
      .clk              (clk),
      .rst_n            (rst_n),
      .match_valid      (match_accept && release_egress == 2'(port)),
      .match_head       (release_head),
      .match_late       (release_late),
      .direct_valid     (direct_accept && direct_egress == 2'(port)),
      .direct_head      (direct_head),
      .direct_discard   (direct_discard),
      .queue_level      (queue_level[port]),
      .read_valid       (read_valid[port]),
      .read_bank        (read_bank[port]),
      .read_row         (read_row[port]),
      .read_grant       (read_grant[port]),
      .read_data        (read_data[port]),
      .link_read_valid  (link_read_valid[port]),
      .link_read_cell   (link_read_cell[port]),
      .link_read_grant  (link_read_grant[port]),
      .link_read_data   (link_read_data[port]),
      .free_valid       (port_free_valid[port]),
      .free_row         (port_free_row[port]),
      .free_grant       (port_free_grant[port]),
      .txq_valid        (txq_valid[port]),
      .txq_ready        (txq_ready[port]),
      .txq_data         (txq_data[port]),
      .txq_keep         (txq_keep[port]),
      .txq_last         (txq_last[port]),
      .txq_time         (txq_time[port]),
      .txq_late         (txq_late[port]),
      .txq_drop         (txq_drop[port]),
      .event_tx_frame   (event_tx_frame[port]),
      .event_tx_dropped (event_tx_dropped[port])
    );
  end

  // FREE ARBITRATION
  // Round robin over the ports' free slots, one cell a group a cycle
  always_comb begin
    for (int group = 0; group < 2; group++) begin
      pick_valid[group] = 1'b0;
      pick_port[group] = last_port[group];
      for (int step = 4; step >= 1; step--) begin
        if (port_free_valid[2'(last_port[group] + 2'(step))][group]) begin
          pick_valid[group] = 1'b1;
          pick_port[group] = 2'(last_port[group] + 2'(step));
        end
      end
      free_valid[group] = pick_valid[group];
      free_row[group] = port_free_row[pick_port[group]][group];
      for (int port = 0; port < 4; port++) begin
        port_free_grant[port][group] = pick_valid[group] && pick_port[group] == 2'(port);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < 2; group++) begin
      if (!rst_n) begin
        last_port[group] <= 2'd3;
      end else if (pick_valid[group]) begin
        last_port[group] <= pick_port[group];
      end
    end
  end

endmodule
