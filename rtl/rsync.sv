// Replay synchronizer top level: core pipeline, buffers, registers, clocks and four port partitions.
module rsync
  import rsync_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                   clk_core,
  input  logic                   clk_mac100_0,
  input  logic                   clk_mac100_1,
  input  logic                   clk_mac100_2,
  input  logic                   clk_mac100_3,
  input  logic                   clk_mac50_0,
  input  logic                   clk_mac50_1,
  input  logic                   clk_mac50_2,
  input  logic                   clk_mac50_3,
  input  logic                   hclk,
  input  logic                   scan_clk,
  input  logic                   rst_core_n,
  input  logic                   rst_mac0_n,
  input  logic                   rst_mac1_n,
  input  logic                   rst_mac2_n,
  input  logic                   rst_mac3_n,
  input  logic                   rst_hclk_n,

  // TEST
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // REPLAY SOURCE
  input  logic                   src_tvalid,
  output logic                   src_tready,
  input  logic [511:0]           src_tdata,
  input  logic [63:0]            src_tkeep,
  input  logic                   src_tlast,
  input  logic [SRC_TUSER_W-1:0] src_tuser,
  output logic                   src_phase,

  // AHB-LITE
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp,

  // MAC 0
  input  logic                   mac0_rx_tvalid,
  output logic                   mac0_rx_tready,
  input  logic [127:0]           mac0_rx_tdata,
  input  logic [15:0]            mac0_rx_tkeep,
  input  logic                   mac0_rx_tlast,
  input  logic                   mac0_rx_tuser,
  output logic                   mac0_tx_tvalid,
  input  logic                   mac0_tx_tready,
  output logic [127:0]           mac0_tx_tdata,
  output logic [15:0]            mac0_tx_tkeep,
  output logic                   mac0_tx_tlast,
  output logic                   mac0_tx_tuser,

  // MAC 1
  input  logic                   mac1_rx_tvalid,
  output logic                   mac1_rx_tready,
  input  logic [127:0]           mac1_rx_tdata,
  input  logic [15:0]            mac1_rx_tkeep,
  input  logic                   mac1_rx_tlast,
  input  logic                   mac1_rx_tuser,
  output logic                   mac1_tx_tvalid,
  input  logic                   mac1_tx_tready,
  output logic [127:0]           mac1_tx_tdata,
  output logic [15:0]            mac1_tx_tkeep,
  output logic                   mac1_tx_tlast,
  output logic                   mac1_tx_tuser,

  // MAC 2
  input  logic                   mac2_rx_tvalid,
  output logic                   mac2_rx_tready,
  input  logic [127:0]           mac2_rx_tdata,
  input  logic [15:0]            mac2_rx_tkeep,
  input  logic                   mac2_rx_tlast,
  input  logic                   mac2_rx_tuser,
  output logic                   mac2_tx_tvalid,
  input  logic                   mac2_tx_tready,
  output logic [127:0]           mac2_tx_tdata,
  output logic [15:0]            mac2_tx_tkeep,
  output logic                   mac2_tx_tlast,
  output logic                   mac2_tx_tuser,

  // MAC 3
  input  logic                   mac3_rx_tvalid,
  output logic                   mac3_rx_tready,
  input  logic [127:0]           mac3_rx_tdata,
  input  logic [15:0]            mac3_rx_tkeep,
  input  logic                   mac3_rx_tlast,
  input  logic                   mac3_rx_tuser,
  output logic                   mac3_tx_tvalid,
  input  logic                   mac3_tx_tready,
  output logic [127:0]           mac3_tx_tdata,
  output logic [15:0]            mac3_tx_tkeep,
  output logic                   mac3_tx_tlast,
  output logic                   mac3_tx_tuser
);

  // CLOCKS AND RESETS
  logic       clk;
  logic       clk_fabric;
  logic       core_reset_n;
  logic       rst_n;
  logic       hclk_rst_n;
  logic       core_rst_hclk_n;
  logic [4:0] other_resets_n;
  logic       system_rst_n;

  // CONFIGURATION
  logic            cfg_rate50;
  logic [3:0]      cfg_port_rate50;
  logic [3:0]      cfg_port_pace_en;
  logic [3:0][3:0] cfg_port_hash_mask;
  logic            rate50_core;
  logic [9:0]      timeout_us_core;
  logic [9:0]      ret_life_us_core;
  logic            clear_tables;
  logic            clear_busy;

  // INTAKE TO BUFFER
  logic                 write_valid;
  logic                 write_group;
  logic [7:0]           write_row;
  logic [3:0]           write_lanes;
  logic [3:0][127:0]    write_data;
  logic [7:0][1:0]      write_count;
  logic [1:0]           link_write_valid;
  logic [1:0][8:0]      link_write_cell;
  logic [1:0][33:0]     link_write_data;
  logic [1:0][2:0]      link_write_count;
  logic [1:0]           free_valid;
  logic [1:0][7:0]      free_row;

  // RELEASE TO BUFFER
  logic [3:0]           read_valid;
  logic [3:0][2:0]      read_bank;
  logic [3:0][7:0]      read_row;
  logic [3:0]           read_grant;
  logic [3:0][127:0]    read_data;
  logic [3:0]           link_read_valid;
  logic [3:0][8:0]      link_read_cell;
  logic [3:0]           link_read_grant;
  logic [3:0][33:0]     link_read_data;

  // DECISIONS AND RELEASES
  logic        intake_valid;
  logic        intake_ready;
  logic [31:0] intake_sig;
  logic [1:0]  intake_port;
  logic [9:0]  intake_flow;
  logic [1:0]  intake_egress;
  logic [8:0]  intake_head;
  logic        direct_valid;
  logic        direct_ready;
  logic [8:0]  direct_head;
  logic [1:0]  direct_egress;
  logic        direct_discard;
  logic        release_valid;
  logic        release_ready;
  logic [8:0]  release_head;
  logic [1:0]  release_egress;
  logic        release_timeout;
  logic        release_late;

  // FLOW STATE
  logic        flow_read_valid;
  logic [9:0]  flow_read_flow;
  logic [31:0] flow_read_sig;
  logic [1:0]  flow_read_port;
  logic        flow_result_valid;
  logic        flow_result_match;
  logic [14:0] flow_result_stamp;
  logic        flow_write_valid;
  logic        flow_write_ready;
  logic [9:0]  flow_write_flow;
  logic [31:0] flow_write_sig;
  logic [1:0]  flow_write_port;
  logic        flow_notice_valid;
  logic [9:0]  flow_notice_flow;
  logic [31:0] flow_notice_sig;
  logic [1:0]  flow_notice_port;
  logic [14:0] flow_notice_stamp;
  logic        flow_hold;
  logic        flow_clear;
  logic        flow_busy;
  logic [14:0] flow_time_now;
  logic [14:0] flow_time_low;
  logic [14:0] flow_dead_high;
  logic        flow_dead_wrap;

  // PARTITION STREAMS
  logic [3:0]           desc_valid;
  logic [3:0]           desc_ready;
  logic [3:0]           desc_status;
  logic [3:0][31:0]     desc_data;
  logic [3:0]           return_valid;
  logic [3:0]           return_ready;
  logic [3:0][31:0]     return_sig;
  logic [3:0]           txq_valid;
  logic [3:0]           txq_ready;
  logic [3:0][127:0]    txq_data;
  logic [3:0][15:0]     txq_keep;
  logic [3:0]           txq_last;
  logic [3:0][17:0]     txq_time;
  logic [3:0]           txq_late;
  logic [3:0]           txq_drop;
  logic [3:0]           txq_sent;
  logic [3:0]           txq_cut;

  // COUNTER EVENTS
  logic [3:0] event_rx_frame;
  logic [3:0] event_rx_bad;
  logic [3:0] event_tx_dropped;
  logic [1:0] event_released;
  logic       event_timeout;
  logic       event_ret_dropped;
  logic       event_overflow_stall;
  logic       event_dropped;

  // MAC PORTS AS ARRAYS
  logic [3:0]        clk_mac100;
  logic [3:0]        clk_mac50;
  logic [3:0]        rst_mac_n;
  logic [3:0]        rx_tvalid;
  logic [3:0]        rx_tready;
  logic [3:0][127:0] rx_tdata;
  logic [3:0][15:0]  rx_tkeep;
  logic [3:0]        rx_tlast;
  logic [3:0]        rx_tuser;
  logic [3:0]        tx_tvalid;
  logic [3:0]        tx_tready;
  logic [3:0][127:0] tx_tdata;
  logic [3:0][15:0]  tx_tkeep;
  logic [3:0]        tx_tlast;
  logic [3:0]        tx_tuser;

  // CLOCK GENERATOR
  rsync_clkgen u_clkgen (
    .clk_core     (clk_core),
    .hclk         (hclk),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .rst_core_n   (rst_core_n),
    .cfg_rate50   (cfg_rate50),
    .clk          (clk),
    .clk_fabric   (clk_fabric),
    .core_reset_n (core_reset_n),
    .src_phase    (src_phase)
  );

  // RESET SYNCHRONIZERS
  rsync_sync #(.WIDTH(1), .STAGES(2)) u_core_reset_sync (
    .clk (clk),
    .d   (core_reset_n),
    .q   (rst_n)
  );

  rsync_sync #(.WIDTH(1), .STAGES(2)) u_hclk_reset_sync (
    .clk (clk_fabric),
    .d   (rst_hclk_n),
    .q   (hclk_rst_n)
  );

  rsync_sync #(.WIDTH(1), .STAGES(2)) u_core_reset_hclk_sync (
    .clk (clk_fabric),
    .d   (rst_core_n),
    .q   (core_rst_hclk_n)
  );

  // The in-packet flag of the source is cleared only when every reset is
  // asserted together, so the core samples the other resets as well.
  rsync_sync #(.WIDTH(5), .STAGES(2)) u_other_reset_sync (
    .clk (clk),
    .d   ({rst_hclk_n, rst_mac3_n, rst_mac2_n, rst_mac1_n, rst_mac0_n}),
    .q   (other_resets_n)
  );

  assign system_rst_n = rst_n || (other_resets_n != 5'd0);

  // INTAKE
  rsync_ingress u_ingress (
    .clk              (clk),
    .rst_n            (rst_n),
    .system_rst_n     (system_rst_n),
    .match_busy       (clear_busy),
    .src_tvalid       (src_tvalid),
    .src_tready       (src_tready),
    .src_tdata        (src_tdata),
    .src_tkeep        (src_tkeep),
    .src_tlast        (src_tlast),
    .src_tuser        (src_tuser),
    .write_valid      (write_valid),
    .write_group      (write_group),
    .write_row        (write_row),
    .write_lanes      (write_lanes),
    .write_data       (write_data),
    .write_count      (write_count),
    .link_write_valid (link_write_valid),
    .link_write_cell  (link_write_cell),
    .link_write_data  (link_write_data),
    .link_write_count (link_write_count),
    .free_valid       (free_valid),
    .free_row         (free_row),
    .intake_valid     (intake_valid),
    .intake_ready     (intake_ready),
    .intake_sig       (intake_sig),
    .intake_port      (intake_port),
    .intake_flow      (intake_flow),
    .intake_egress    (intake_egress),
    .intake_head      (intake_head),
    .direct_valid     (direct_valid),
    .direct_ready     (direct_ready),
    .direct_head      (direct_head),
    .direct_egress    (direct_egress),
    .direct_discard   (direct_discard),
    .event_dropped    (event_dropped)
  );

  // HOLD BUFFER AND LINKS
  rsync_buffer u_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .write_valid      (write_valid),
    .write_group      (write_group),
    .write_row        (write_row),
    .write_lanes      (write_lanes),
    .write_data       (write_data),
    .write_count      (write_count),
    .link_write_valid (link_write_valid),
    .link_write_cell  (link_write_cell),
    .link_write_data  (link_write_data),
    .link_write_count (link_write_count),
    .read_valid       (read_valid),
    .read_bank        (read_bank),
    .read_row         (read_row),
    .read_grant       (read_grant),
    .read_data        (read_data),
    .link_read_valid  (link_read_valid),
    .link_read_cell   (link_read_cell),
    .link_read_grant  (link_read_grant),
    .link_read_data   (link_read_data)
  );

  // MATCH
  rsync_match u_match (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .intake_valid         (intake_valid),
    .intake_ready         (intake_ready),
    .intake_sig           (intake_sig),
    .intake_port          (intake_port),
    .intake_flow          (intake_flow),
    .intake_egress        (intake_egress),
    .intake_head          (intake_head),
    .return_valid         (return_valid),
    .return_ready         (return_ready),
    .return_sig           (return_sig),
    .release_valid        (release_valid),
    .release_ready        (release_ready),
    .release_head         (release_head),
    .release_egress       (release_egress),
    .release_timeout      (release_timeout),
    .release_late         (release_late),
    .flow_read_valid      (flow_read_valid),
    .flow_read_flow       (flow_read_flow),
    .flow_read_sig        (flow_read_sig),
    .flow_read_port       (flow_read_port),
    .flow_result_valid    (flow_result_valid),
    .flow_result_match    (flow_result_match),
    .flow_result_stamp    (flow_result_stamp),
    .flow_write_valid     (flow_write_valid),
    .flow_write_ready     (flow_write_ready),
    .flow_write_flow      (flow_write_flow),
    .flow_write_sig       (flow_write_sig),
    .flow_write_port      (flow_write_port),
    .flow_notice_valid    (flow_notice_valid),
    .flow_notice_flow     (flow_notice_flow),
    .flow_notice_sig      (flow_notice_sig),
    .flow_notice_port     (flow_notice_port),
    .flow_notice_stamp    (flow_notice_stamp),
    .flow_hold            (flow_hold),
    .flow_clear           (flow_clear),
    .flow_busy            (flow_busy),
    .flow_time_now        (flow_time_now),
    .flow_time_low        (flow_time_low),
    .flow_dead_high       (flow_dead_high),
    .flow_dead_wrap       (flow_dead_wrap),
    .cfg_timeout_us       (timeout_us_core),
    .cfg_ret_life_us      (ret_life_us_core),
    .cfg_rate50           (rate50_core),
    .clear_tables         (clear_tables),
    .clear_busy           (clear_busy),
    .event_ret_dropped    (event_ret_dropped),
    .event_overflow_stall (event_overflow_stall)
  );

  rsync_flow u_flow (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .time_now     (flow_time_now),
    .time_low     (flow_time_low),
    .dead_high    (flow_dead_high),
    .dead_wrap    (flow_dead_wrap),
    .read_valid   (flow_read_valid),
    .read_flow    (flow_read_flow),
    .read_sig     (flow_read_sig),
    .read_port    (flow_read_port),
    .result_valid (flow_result_valid),
    .result_match (flow_result_match),
    .result_stamp (flow_result_stamp),
    .write_valid  (flow_write_valid),
    .write_ready  (flow_write_ready),
    .write_flow   (flow_write_flow),
    .write_sig    (flow_write_sig),
    .write_port   (flow_write_port),
    .notice_valid (flow_notice_valid),
    .notice_flow  (flow_notice_flow),
    .notice_sig   (flow_notice_sig),
    .notice_port  (flow_notice_port),
    .notice_stamp (flow_notice_stamp),
    .hold         (flow_hold),
    .clear_start  (flow_clear),
    .busy         (flow_busy)
  );

  // RELEASE
  rsync_release u_release (
    .clk              (clk),
    .rst_n            (rst_n),
    .release_valid    (release_valid),
    .release_ready    (release_ready),
    .release_head     (release_head),
    .release_egress   (release_egress),
    .release_timeout  (release_timeout),
    .release_late     (release_late),
    .direct_valid     (direct_valid),
    .direct_ready     (direct_ready),
    .direct_head      (direct_head),
    .direct_egress    (direct_egress),
    .direct_discard   (direct_discard),
    .read_valid       (read_valid),
    .read_bank        (read_bank),
    .read_row         (read_row),
    .read_grant       (read_grant),
    .read_data        (read_data),
    .link_read_valid  (link_read_valid),
    .link_read_cell   (link_read_cell),
    .link_read_grant  (link_read_grant),
    .link_read_data   (link_read_data),
    .free_valid       (free_valid),
    .free_row         (free_row),
    .txq_valid        (txq_valid),
    .txq_ready        (txq_ready),
    .txq_data         (txq_data),
    .txq_keep         (txq_keep),
    .txq_last         (txq_last),
    .txq_time         (txq_time),
    .txq_late         (txq_late),
    .txq_drop         (txq_drop),
    .event_released   (event_released),
    .event_timeout    (event_timeout),
    .event_tx_frame   (),
    .event_tx_dropped (event_tx_dropped)
  );

  // REGISTERS
  rsync_regs u_regs (
    .hclk                 (clk_fabric),
    .hclk_rst_n           (hclk_rst_n),
    .core_rst_hclk_n      (core_rst_hclk_n),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hresp            (ahb_hresp),
    .cfg_rate50           (cfg_rate50),
    .cfg_port_rate50      (cfg_port_rate50),
    .cfg_port_pace_en     (cfg_port_pace_en),
    .cfg_port_hash_mask   (cfg_port_hash_mask),
    .clk                  (clk),
    .rst_n                (rst_n),
    .rate50_core          (rate50_core),
    .timeout_us_core      (timeout_us_core),
    .ret_life_us_core     (ret_life_us_core),
    .clear_tables         (clear_tables),
    .clear_busy           (clear_busy),
    .event_rx_frame       (event_rx_frame),
    .event_rx_bad         (event_rx_bad),
    .event_tx_frame       (txq_sent),
    .event_tx_dropped     (event_tx_dropped),
    .event_tx_cut         (txq_cut),
    .event_released       (event_released),
    .event_timeout        (event_timeout),
    .event_ret_dropped    (event_ret_dropped),
    .event_overflow_stall (event_overflow_stall),
    .event_dropped        (event_dropped)
  );

  // DESCRIPTOR SPLIT
  // Status entries go to the counters, which always take them; match
  // descriptors become returns.
  assign return_valid = desc_valid & ~desc_status;
  assign return_sig = desc_data;
  assign desc_ready = desc_status | return_ready;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      event_rx_frame[port] = desc_valid[port] && desc_status[port];
      event_rx_bad[port] = desc_valid[port] && desc_status[port] && desc_data[port][0];
    end
  end

  // PARTITIONS
  assign clk_mac100 = {clk_mac100_3, clk_mac100_2, clk_mac100_1, clk_mac100_0};
  assign clk_mac50 = {clk_mac50_3, clk_mac50_2, clk_mac50_1, clk_mac50_0};
  assign rst_mac_n = {rst_mac3_n, rst_mac2_n, rst_mac1_n, rst_mac0_n};

  assign rx_tvalid = {mac3_rx_tvalid, mac2_rx_tvalid, mac1_rx_tvalid, mac0_rx_tvalid};
  assign rx_tdata = {mac3_rx_tdata, mac2_rx_tdata, mac1_rx_tdata, mac0_rx_tdata};
  assign rx_tkeep = {mac3_rx_tkeep, mac2_rx_tkeep, mac1_rx_tkeep, mac0_rx_tkeep};
  assign rx_tlast = {mac3_rx_tlast, mac2_rx_tlast, mac1_rx_tlast, mac0_rx_tlast};
  assign rx_tuser = {mac3_rx_tuser, mac2_rx_tuser, mac1_rx_tuser, mac0_rx_tuser};
  assign tx_tready = {mac3_tx_tready, mac2_tx_tready, mac1_tx_tready, mac0_tx_tready};
  assign {mac3_rx_tready, mac2_rx_tready, mac1_rx_tready, mac0_rx_tready} = rx_tready;
  assign {mac3_tx_tvalid, mac2_tx_tvalid, mac1_tx_tvalid, mac0_tx_tvalid} = tx_tvalid;
  assign {mac3_tx_tdata, mac2_tx_tdata, mac1_tx_tdata, mac0_tx_tdata} = tx_tdata;
  assign {mac3_tx_tkeep, mac2_tx_tkeep, mac1_tx_tkeep, mac0_tx_tkeep} = tx_tkeep;
  assign {mac3_tx_tlast, mac2_tx_tlast, mac1_tx_tlast, mac0_tx_tlast} = tx_tlast;
  assign {mac3_tx_tuser, mac2_tx_tuser, mac1_tx_tuser, mac0_tx_tuser} = tx_tuser;

  rsync_port u_port0 (
    .clk_core      (clk),
    .clk_mac100    (clk_mac100[0]),
    .clk_mac50     (clk_mac50[0]),
    .scan_clk      (scan_clk),
    .rst_core_n    (core_reset_n),
    .rst_mac_n     (rst_mac_n[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN_CHAINS + 0 * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS + 0 * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .mac_rx_tvalid (rx_tvalid[0]),
    .mac_rx_tready (rx_tready[0]),
    .mac_rx_tdata  (rx_tdata[0]),
    .mac_rx_tkeep  (rx_tkeep[0]),
    .mac_rx_tlast  (rx_tlast[0]),
    .mac_rx_tuser  (rx_tuser[0]),
    .mac_tx_tvalid (tx_tvalid[0]),
    .mac_tx_tready (tx_tready[0]),
    .mac_tx_tdata  (tx_tdata[0]),
    .mac_tx_tkeep  (tx_tkeep[0]),
    .mac_tx_tlast  (tx_tlast[0]),
    .mac_tx_tuser  (tx_tuser[0]),
    .desc_valid    (desc_valid[0]),
    .desc_ready    (desc_ready[0]),
    .desc_status   (desc_status[0]),
    .desc_data     (desc_data[0]),
    .txq_valid     (txq_valid[0]),
    .txq_ready     (txq_ready[0]),
    .txq_data      (txq_data[0]),
    .txq_keep      (txq_keep[0]),
    .txq_last      (txq_last[0]),
    .txq_time      (txq_time[0]),
    .txq_late      (txq_late[0]),
    .txq_drop      (txq_drop[0]),
    .txq_sent      (txq_sent[0]),
    .txq_cut       (txq_cut[0]),
    .cfg_rate50    (cfg_port_rate50[0]),
    .cfg_pace_en   (cfg_port_pace_en[0]),
    .cfg_hash_mask (cfg_port_hash_mask[0])
  );

  rsync_port u_port1 (
    .clk_core      (clk),
    .clk_mac100    (clk_mac100[1]),
    .clk_mac50     (clk_mac50[1]),
    .scan_clk      (scan_clk),
    .rst_core_n    (core_reset_n),
    .rst_mac_n     (rst_mac_n[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN_CHAINS + 1 * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS + 1 * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .mac_rx_tvalid (rx_tvalid[1]),
    .mac_rx_tready (rx_tready[1]),
    .mac_rx_tdata  (rx_tdata[1]),
    .mac_rx_tkeep  (rx_tkeep[1]),
    .mac_rx_tlast  (rx_tlast[1]),
    .mac_rx_tuser  (rx_tuser[1]),
    .mac_tx_tvalid (tx_tvalid[1]),
    .mac_tx_tready (tx_tready[1]),
    .mac_tx_tdata  (tx_tdata[1]),
    .mac_tx_tkeep  (tx_tkeep[1]),
    .mac_tx_tlast  (tx_tlast[1]),
    .mac_tx_tuser  (tx_tuser[1]),
    .desc_valid    (desc_valid[1]),
    .desc_ready    (desc_ready[1]),
    .desc_status   (desc_status[1]),
    .desc_data     (desc_data[1]),
    .txq_valid     (txq_valid[1]),
    .txq_ready     (txq_ready[1]),
    .txq_data      (txq_data[1]),
    .txq_keep      (txq_keep[1]),
    .txq_last      (txq_last[1]),
    .txq_time      (txq_time[1]),
    .txq_late      (txq_late[1]),
    .txq_drop      (txq_drop[1]),
    .txq_sent      (txq_sent[1]),
    .txq_cut       (txq_cut[1]),
    .cfg_rate50    (cfg_port_rate50[1]),
    .cfg_pace_en   (cfg_port_pace_en[1]),
    .cfg_hash_mask (cfg_port_hash_mask[1])
  );

  rsync_port u_port2 (
    .clk_core      (clk),
    .clk_mac100    (clk_mac100[2]),
    .clk_mac50     (clk_mac50[2]),
    .scan_clk      (scan_clk),
    .rst_core_n    (core_reset_n),
    .rst_mac_n     (rst_mac_n[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN_CHAINS + 2 * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS + 2 * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .mac_rx_tvalid (rx_tvalid[2]),
    .mac_rx_tready (rx_tready[2]),
    .mac_rx_tdata  (rx_tdata[2]),
    .mac_rx_tkeep  (rx_tkeep[2]),
    .mac_rx_tlast  (rx_tlast[2]),
    .mac_rx_tuser  (rx_tuser[2]),
    .mac_tx_tvalid (tx_tvalid[2]),
    .mac_tx_tready (tx_tready[2]),
    .mac_tx_tdata  (tx_tdata[2]),
    .mac_tx_tkeep  (tx_tkeep[2]),
    .mac_tx_tlast  (tx_tlast[2]),
    .mac_tx_tuser  (tx_tuser[2]),
    .desc_valid    (desc_valid[2]),
    .desc_ready    (desc_ready[2]),
    .desc_status   (desc_status[2]),
    .desc_data     (desc_data[2]),
    .txq_valid     (txq_valid[2]),
    .txq_ready     (txq_ready[2]),
    .txq_data      (txq_data[2]),
    .txq_keep      (txq_keep[2]),
    .txq_last      (txq_last[2]),
    .txq_time      (txq_time[2]),
    .txq_late      (txq_late[2]),
    .txq_drop      (txq_drop[2]),
    .txq_sent      (txq_sent[2]),
    .txq_cut       (txq_cut[2]),
    .cfg_rate50    (cfg_port_rate50[2]),
    .cfg_pace_en   (cfg_port_pace_en[2]),
    .cfg_hash_mask (cfg_port_hash_mask[2])
  );

  rsync_port u_port3 (
    .clk_core      (clk),
    .clk_mac100    (clk_mac100[3]),
    .clk_mac50     (clk_mac50[3]),
    .scan_clk      (scan_clk),
    .rst_core_n    (core_reset_n),
    .rst_mac_n     (rst_mac_n[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN_CHAINS + 3 * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS + 3 * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .mac_rx_tvalid (rx_tvalid[3]),
    .mac_rx_tready (rx_tready[3]),
    .mac_rx_tdata  (rx_tdata[3]),
    .mac_rx_tkeep  (rx_tkeep[3]),
    .mac_rx_tlast  (rx_tlast[3]),
    .mac_rx_tuser  (rx_tuser[3]),
    .mac_tx_tvalid (tx_tvalid[3]),
    .mac_tx_tready (tx_tready[3]),
    .mac_tx_tdata  (tx_tdata[3]),
    .mac_tx_tkeep  (tx_tkeep[3]),
    .mac_tx_tlast  (tx_tlast[3]),
    .mac_tx_tuser  (tx_tuser[3]),
    .desc_valid    (desc_valid[3]),
    .desc_ready    (desc_ready[3]),
    .desc_status   (desc_status[3]),
    .desc_data     (desc_data[3]),
    .txq_valid     (txq_valid[3]),
    .txq_ready     (txq_ready[3]),
    .txq_data      (txq_data[3]),
    .txq_keep      (txq_keep[3]),
    .txq_last      (txq_last[3]),
    .txq_time      (txq_time[3]),
    .txq_late      (txq_late[3]),
    .txq_drop      (txq_drop[3]),
    .txq_sent      (txq_sent[3]),
    .txq_cut       (txq_cut[3]),
    .cfg_rate50    (cfg_port_rate50[3]),
    .cfg_pace_en   (cfg_port_pace_en[3]),
    .cfg_hash_mask (cfg_port_hash_mask[3])
  );

  // TOP SCAN CHAINS
  // Stitched at scan insertion
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

endmodule
