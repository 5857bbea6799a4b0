`timescale 1ns/1ps

module rsync_tb;

  import rsync_model::*;
  import rsync_tb_frames::*;

  // REGISTER MAP
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_TIMEOUT = 12'h00C;
  localparam bit [11:0] REG_RET_LIFE = 12'h010;
  localparam bit [11:0] REG_CLEAR = 12'h014;
  localparam bit [11:0] REG_HASH_MASK = 12'h020;
  localparam bit [11:0] REG_RX_FRAMES = 12'h040;
  localparam bit [11:0] REG_RX_BAD = 12'h044;
  localparam bit [11:0] REG_TX_FRAMES = 12'h048;
  localparam bit [11:0] REG_TX_DROPPED = 12'h04C;
  localparam bit [11:0] REG_RELEASED = 12'h080;
  localparam bit [11:0] REG_TIMEOUTS = 12'h084;
  localparam bit [11:0] REG_RET_DROPPED = 12'h088;
  localparam bit [11:0] REG_OVF_STALLS = 12'h08C;
  localparam bit [11:0] REG_DROPPED = 12'h090;
  localparam bit [31:0] ID_VALUE = 32'h5253594E;

  // TRANSMIT READY POLICIES
  localparam int READY_ALWAYS = 0;
  localparam int READY_LINE = 1;     // wire of the MAC at line rate
  localparam int READY_RANDOM = 2;

  localparam real MAC100_PERIOD = 1.28;
  localparam real MAC50_PERIOD = 2.56;
  localparam real HCLK_PERIOD = 4.0;
  localparam real RESET_NS = 128.0;  // 32 hclk cycles, the specification's minimum

  // RUN SETTINGS
  string      test_name = "";
  real        core_period = 0.833333;
  real        watchdog_ns = 100000.0;
  bit         monitors_on = 0;

  // CLOCKS
  logic       clk_core = 0;
  logic       hclk = 0;
  logic       scan_clk = 0;
  logic [3:0] clk_mac100 = 0;
  logic [3:0] clk_mac50 = 0;
  real        core_stretch = 0;
  real        mac100_stretch [4] = '{default: 0.0};
  real        mac50_stretch [4] = '{default: 0.0};
  bit  [3:0]  mac_clock_stop = 0;
  bit         hclk_stop = 0;
  realtime    core_rise = 0;
  longint     core_edges = 0;
  realtime    core_fall = 0;
  realtime    core_root_rise = 0;
  realtime    mac100_rise [4] = '{default: 0.0};
  realtime    mac50_rise [4] = '{default: 0.0};

  // RESETS AND TEST CONTROLS
  logic       rst_core_n = 0;
  logic [3:0] rst_mac_n = 0;
  logic       rst_hclk_n = 0;
  logic       test_mode = 0;
  logic       scan_en = 0;
  logic [51:0] scan_in = 0;
  wire  [51:0] scan_out;

  // SOURCE
  logic         src_tvalid = 0;
  wire          src_tready;
  logic [511:0] src_tdata = 0;
  logic [63:0]  src_tkeep = 0;
  logic         src_tlast = 0;
  logic [64:0]  src_tuser = 0;
  wire          src_phase;

  // AHB-LITE
  logic         ahb_hsel = 0;
  logic [11:0]  ahb_haddr = 0;
  logic [1:0]   ahb_htrans = 0;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = 0;
  logic [31:0]  ahb_hwdata = 0;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;

  // MACS
  logic [3:0]        mac_rx_tvalid = 0;
  wire  [3:0]        mac_rx_tready;
  logic [3:0][127:0] mac_rx_tdata = 0;
  logic [3:0][15:0]  mac_rx_tkeep = 0;
  logic [3:0]        mac_rx_tlast = 0;
  logic [3:0]        mac_rx_tuser = 0;
  wire  [3:0]        mac_tx_tvalid;
  logic [3:0]        mac_tx_tready = 0;
  wire  [3:0][127:0] mac_tx_tdata;
  wire  [3:0][15:0]  mac_tx_tkeep;
  wire  [3:0]        mac_tx_tlast;
  wire  [3:0]        mac_tx_tuser;

  assign ahb_hready = ahb_hreadyout;

  // DESIGN UNDER TEST
  rsync dut (
    .clk_core        (clk_core),
    .clk_mac100_0    (clk_mac100[0]),
    .clk_mac100_1    (clk_mac100[1]),
    .clk_mac100_2    (clk_mac100[2]),
    .clk_mac100_3    (clk_mac100[3]),
    .clk_mac50_0     (clk_mac50[0]),
    .clk_mac50_1     (clk_mac50[1]),
    .clk_mac50_2     (clk_mac50[2]),
    .clk_mac50_3     (clk_mac50[3]),
    .hclk            (hclk),
    .scan_clk        (scan_clk),
    .rst_core_n      (rst_core_n),
    .rst_mac0_n      (rst_mac_n[0]),
    .rst_mac1_n      (rst_mac_n[1]),
    .rst_mac2_n      (rst_mac_n[2]),
    .rst_mac3_n      (rst_mac_n[3]),
    .rst_hclk_n      (rst_hclk_n),
    .src_tvalid      (src_tvalid),
    .src_tready      (src_tready),
    .src_tdata       (src_tdata),
    .src_tkeep       (src_tkeep),
    .src_tlast       (src_tlast),
    .src_tuser       (src_tuser),
    .src_phase       (src_phase),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .mac0_rx_tvalid  (mac_rx_tvalid[0]),
    .mac0_rx_tready  (mac_rx_tready[0]),
    .mac0_rx_tdata   (mac_rx_tdata[0]),
    .mac0_rx_tkeep   (mac_rx_tkeep[0]),
    .mac0_rx_tlast   (mac_rx_tlast[0]),
    .mac0_rx_tuser   (mac_rx_tuser[0]),
    .mac0_tx_tvalid  (mac_tx_tvalid[0]),
    .mac0_tx_tready  (mac_tx_tready[0]),
    .mac0_tx_tdata   (mac_tx_tdata[0]),
    .mac0_tx_tkeep   (mac_tx_tkeep[0]),
    .mac0_tx_tlast   (mac_tx_tlast[0]),
    .mac0_tx_tuser   (mac_tx_tuser[0]),
    .mac1_rx_tvalid  (mac_rx_tvalid[1]),
    .mac1_rx_tready  (mac_rx_tready[1]),
    .mac1_rx_tdata   (mac_rx_tdata[1]),
    .mac1_rx_tkeep   (mac_rx_tkeep[1]),
    .mac1_rx_tlast   (mac_rx_tlast[1]),
    .mac1_rx_tuser   (mac_rx_tuser[1]),
    .mac1_tx_tvalid  (mac_tx_tvalid[1]),
    .mac1_tx_tready  (mac_tx_tready[1]),
    .mac1_tx_tdata   (mac_tx_tdata[1]),
    .mac1_tx_tkeep   (mac_tx_tkeep[1]),
    .mac1_tx_tlast   (mac_tx_tlast[1]),
    .mac1_tx_tuser   (mac_tx_tuser[1]),
    .mac2_rx_tvalid  (mac_rx_tvalid[2]),
    .mac2_rx_tready  (mac_rx_tready[2]),
    .mac2_rx_tdata   (mac_rx_tdata[2]),
    .mac2_rx_tkeep   (mac_rx_tkeep[2]),
    .mac2_rx_tlast   (mac_rx_tlast[2]),
    .mac2_rx_tuser   (mac_rx_tuser[2]),
    .mac2_tx_tvalid  (mac_tx_tvalid[2]),
    .mac2_tx_tready  (mac_tx_tready[2]),
    .mac2_tx_tdata   (mac_tx_tdata[2]),
    .mac2_tx_tkeep   (mac_tx_tkeep[2]),
    .mac2_tx_tlast   (mac_tx_tlast[2]),
    .mac2_tx_tuser   (mac_tx_tuser[2]),
    .mac3_rx_tvalid  (mac_rx_tvalid[3]),
    .mac3_rx_tready  (mac_rx_tready[3]),
    .mac3_rx_tdata   (mac_rx_tdata[3]),
    .mac3_rx_tkeep   (mac_rx_tkeep[3]),
    .mac3_rx_tlast   (mac_rx_tlast[3]),
    .mac3_rx_tuser   (mac_rx_tuser[3]),
    .mac3_tx_tvalid  (mac_tx_tvalid[3]),
    .mac3_tx_tready  (mac_tx_tready[3]),
    .mac3_tx_tdata   (mac_tx_tdata[3]),
    .mac3_tx_tkeep   (mac_tx_tkeep[3]),
    .mac3_tx_tlast   (mac_tx_tlast[3]),
    .mac3_tx_tuser   (mac_tx_tuser[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CLOCK GENERATORS
  // Each edge is rounded to the picosecond from its ideal time, so that the
  // period averages out exactly (833.333 ps is not a whole number of ps)
  initial begin : core_clock
    real next_edge;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.833333;
    #(real'($urandom_range(1, 800)) / 1000.0);
    next_edge = $realtime;
    forever begin
      clk_core = 1;
      next_edge = next_edge + core_period / 2.0;
      #($floor(next_edge * 1000.0 + 0.5) / 1000.0 - $realtime);
      clk_core = 0;
      next_edge = next_edge + core_period / 2.0;
      #($floor(next_edge * 1000.0 + 0.5) / 1000.0 - $realtime);
      if (core_stretch > 0.0) begin
        #(core_stretch);
        next_edge = next_edge + core_stretch;
        core_stretch = 0.0;
      end
    end
  end

  bit         scan_clock_on = 0;

  initial begin : scan_clock
    forever begin
      if (!scan_clock_on) wait (scan_clock_on);
      scan_clk = 1;
      #(5.0);
      scan_clk = 0;
      #(5.0);
    end
  end

  initial begin : fabric_clock
    #(real'($urandom_range(1, 3999)) / 1000.0);
    forever begin
      if (hclk_stop) wait (!hclk_stop);
      hclk = 1;
      #(HCLK_PERIOD / 2.0);
      hclk = 0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  for (genvar port = 0; port < 4; port++) begin : mac_clock
    initial begin
      #(real'($urandom_range(1, 1279)) / 1000.0);
      forever begin
        if (mac_clock_stop[port]) wait (!mac_clock_stop[port]);
        clk_mac100[port] = 1;
        #(MAC100_PERIOD / 2.0);
        clk_mac100[port] = 0;
        #(MAC100_PERIOD / 2.0);
        if (mac100_stretch[port] > 0.0) begin
          #(mac100_stretch[port]);
          mac100_stretch[port] = 0.0;
        end
      end
    end

    initial begin
      #(real'($urandom_range(1, 2559)) / 1000.0);
      forever begin
        if (mac_clock_stop[port]) wait (!mac_clock_stop[port]);
        clk_mac50[port] = 1;
        #(MAC50_PERIOD / 2.0);
        clk_mac50[port] = 0;
        #(MAC50_PERIOD / 2.0);
        if (mac50_stretch[port] > 0.0) begin
          #(mac50_stretch[port]);
          mac50_stretch[port] = 0.0;
        end
      end
    end

    always @(posedge clk_mac100[port]) mac100_rise[port] = $realtime;
    always @(posedge clk_mac50[port]) mac50_rise[port] = $realtime;
  end

  // SHARED BENCH STATE
  bit          rate50 = 0;                  // rate in force at the MAC agents
  bit          switching = 0;               // a rate switch is settling
  bit  [3:0]   bench_mask [4] = '{default: 4'h0};
  bit  [31:0]  ctrl_shadow = 0;
  int          rewrite_mode [4] = '{default: REWRITE_TTL};
  bit          used_keys [bit [33:0]];
  bit          avoid_sets [int];              // sets that unrelated traffic must not reach
  int          tag_count = 0;
  source_item  item_of [int];
  realtime     core_reset_start = -1.0e9;
  realtime     core_reset_end = -1.0e9;
  bit          core_reset_active = 0;
  bit  [3:0]   mac_reset_active = 0;
  bit          hclk_reset_active = 0;
  realtime     reset_change_time = 0;

  // SOURCE AGENT
  source_item  source_queue [$];
  source_item  source_current = null;
  int          source_beat = 0;
  bit          source_ready_seen = 0;
  bit          source_root_next = 0;
  int          source_gap_percent = 0;
  int          source_taken = 0;
  bit          source_phase_seen = 0;
  int          core_reset_cycles = 0;

  function automatic bit [511:0] random_wide();
    bit [511:0] value;
    for (int index = 0; index < 16; index++) value[32 * index +: 32] = $urandom();
    return value;
  endfunction

  function automatic void source_drive();
    source_item item;
    int length;
    int remaining;
    if (src_tvalid) return;
    if (source_current == null && source_queue.size() > 0) begin
      if ($realtime >= source_queue[0].not_before) begin
        source_current = source_queue.pop_front();
        source_beat = 0;
      end
    end
    item = source_current;
    if (item == null || (source_gap_percent > 0 && $urandom_range(0, 99) < source_gap_percent)) begin
      src_tdata = random_wide();
      src_tuser = {$urandom(), $urandom(), $urandom()};
      src_tlast = $urandom_range(0, 1);
      src_tkeep = {$urandom(), $urandom()};
      return;
    end
    length = item.packet.data.size();
    remaining = length - 64 * source_beat;
    src_tdata = random_wide();
    for (int index = 0; index < 64 && index < remaining; index++) begin
      src_tdata[8 * index +: 8] = item.packet.data[64 * source_beat + index];
    end
    src_tkeep = (remaining >= 64) ? {64{1'b1}} : ((64'd1 << remaining) - 64'd1);
    src_tlast = (remaining <= 64);
    src_tuser = src_tlast ? item.tuser : {$urandom(), $urandom(), $urandom()};
    src_tvalid = 1;
  endfunction

  function automatic void source_accept();
    source_item item;
    item = source_current;
    src_tvalid = 0;
    if (item == null) return;
    if (source_beat == 0) scoreboard.source_first_beat(item.packet, core_rise);
    if (!rst_core_n) item.cut = 1;
    item.beats_taken++;
    if (src_tlast) begin
      if (item.cut) begin
        scoreboard.source_discard(item.packet, core_rise);
      end else begin
        scoreboard.intake(item.packet, core_rise);
      end
      source_current = null;
      source_taken++;
    end else begin
      source_beat++;
    end
  endfunction

  // Runs between root edges: src_phase high now means the next clk_core edge is a root edge
  always @(negedge clk_core) begin
    core_fall = $realtime;
    if (source_root_next) begin
      if (src_tvalid && source_ready_seen) source_accept();
      source_drive();
    end
    if (monitors_on && !switching && !core_reset_active && $realtime > core_reset_end + 40.0) begin
      if (!rate50 && !src_phase) scoreboard.fail("src_phase low in rate100");
      if (rate50 && src_phase == source_phase_seen) scoreboard.fail("src_phase does not alternate in rate50");
    end
    if (!rst_core_n) begin
      core_reset_cycles++;
      if (monitors_on && core_reset_cycles > 12 && src_tready) scoreboard.fail("src_tready high during rst_core_n");
    end else begin
      core_reset_cycles = 0;
    end
    source_phase_seen = src_phase;
    source_ready_seen = src_tready;
    source_root_next = src_phase;
  end

  always @(posedge clk_core) begin
    core_rise = $realtime;
    core_edges++;
    if (source_root_next) core_root_rise = $realtime;
  end

  // src_tready may only move on a root edge
  always @(src_tready) begin
    if (monitors_on && !switching && $realtime != core_root_rise && $realtime != reset_change_time &&
        $realtime != core_fall) begin
      scoreboard.fail($sformatf("src_tready changed at %.3f, off the core root edge (%.3f)", $realtime, core_root_rise));
    end
  end

  // MAC AGENTS
  rx_item      rx_queue [4][$];
  rx_item      rx_current [4];
  int          rx_word [4] = '{default: 0};
  bit          rx_ready_seen [4] = '{default: 0};
  int          rx_gap_percent [4] = '{default: 0};

  bit          tx_valid_seen [4] = '{default: 0};
  bit [127:0]  tx_data_seen [4];
  bit [15:0]   tx_keep_seen [4];
  bit          tx_last_seen [4] = '{default: 0};
  bit          tx_user_seen [4] = '{default: 0};
  bit          tx_in_frame [4] = '{default: 0};
  byte_queue_t tx_bytes [4];
  realtime     tx_first [4] = '{default: 0.0};
  int          tx_policy [4] = '{default: READY_ALWAYS};
  int          tx_ready_percent [4] = '{default: 100};
  realtime     wire_free [4] = '{default: 0.0};
  int          mac_reset_cycles [4] = '{default: 0};
  realtime     bench_drive [4] = '{default: 0.0};
  realtime     last_change [4] = '{default: 0.0};
  realtime     last_aligned [4] = '{default: -10.0};
  bit          loopback [4] = '{default: 0};
  real         loop_delay = 120.0;
  int          tx_frames_seen [4] = '{default: 0};
  bit          trace_words = 0;
  int          tx_aborts_seen [4] = '{default: 0};
  bit          tx_hold [4] = '{default: 0};             // tready held low by a test
  bit          held_through_reset [4] = '{default: 0};  // a word presented across a core reset
  bit          abort_next [4] = '{default: 0};          // the word after the held one must abort
  int          abort_checked [4] = '{default: 0};
  realtime     delivered_at [int];

  // line-rate measurement, frame counts since rate_base
  int          rate_base [4] = '{default: 0};
  int          rate_begin = 0;
  int          rate_end = 0;
  realtime     rate_start [4] = '{default: 0.0};
  realtime     rate_stop [4] = '{default: 0.0};
  real         rate_wire [4] = '{default: 0.0};
  bit          rate_done [4] = '{default: 0};

  function automatic real byte_time();
    return rate50 ? 0.16 : 0.08;
  endfunction

  function automatic real wire_ns(int length);
    return real'(((length < 60) ? 60 : length) + 24) * byte_time();
  endfunction

  function automatic void rx_accept(int port, realtime rise);
    rx_item item;
    int word;
    bit last;
    item = rx_current[port];
    mac_rx_tvalid[port] = 0;
    if (item == null) return;
    word = rx_word[port];
    // a word taken while the reset is asserted belongs to a cut frame
    if (!rst_mac_n[port]) item.cut = 1;
    if (word == item.header_word && !item.cut) begin
      bit [31:0] sig;
      sig = signature(item.data, bench_mask[port]);
      item.header_taken = 1;
      item.t_header = rise;
      scoreboard.return_frame(sig, port, rise);
    end
    last = 16 * (word + 1) >= item.data.size();
    if (last) begin
      item.t_end = rise;
      item.done = 1;
      scoreboard.rx_frame_end(port, item.bad, !item.cut);
      rx_current[port] = null;
    end else begin
      rx_word[port]++;
    end
  endfunction

  function automatic void rx_drive(int port);
    rx_item item;
    int remaining;
    if (mac_rx_tvalid[port]) return;
    if (rx_current[port] == null && rx_queue[port].size() > 0) begin
      if ($realtime >= rx_queue[port][0].not_before) begin
        rx_current[port] = rx_queue[port].pop_front();
        rx_word[port] = 0;
      end
    end
    item = rx_current[port];
    if (item == null || (rx_gap_percent[port] > 0 && $urandom_range(0, 99) < rx_gap_percent[port])) begin
      mac_rx_tdata[port] = {$urandom(), $urandom(), $urandom(), $urandom()};
      mac_rx_tkeep[port] = 16'($urandom());
      mac_rx_tlast[port] = $urandom_range(0, 1);
      mac_rx_tuser[port] = $urandom_range(0, 1);
      return;
    end
    remaining = item.data.size() - 16 * rx_word[port];
    mac_rx_tdata[port] = {$urandom(), $urandom(), $urandom(), $urandom()};
    for (int index = 0; index < 16 && index < remaining; index++) begin
      mac_rx_tdata[port][8 * index +: 8] = item.data[16 * rx_word[port] + index];
    end
    mac_rx_tkeep[port] = (remaining >= 16) ? 16'hFFFF : 16'((32'd1 << remaining) - 32'd1);
    mac_rx_tlast[port] = (remaining <= 16);
    mac_rx_tuser[port] = (remaining <= 16) ? item.bad : 1'($urandom_range(0, 1));
    mac_rx_tvalid[port] = 1;
  endfunction

  // A frame seen whole at a MAC transmit side
  function automatic void tx_frame_done(int port, realtime last_rise);
    model_packet packet;
    realtime start;
    int length;
    length = tx_bytes[port].size();
    start = (wire_free[port] > tx_first[port]) ? wire_free[port] : tx_first[port];
    wire_free[port] = start + wire_ns(length);
    packet = scoreboard.deliver(port, tx_bytes[port], tx_first[port], last_rise, 0);
    tx_frames_seen[port]++;
    measure_rate(port, start, length);
    if (packet == null) return;
    delivered_at[packet.id] = tx_first[port];
    if (item_of.exists(packet.id)) begin
      source_item item;
      item = item_of[packet.id];
      if (loopback[port] && item.loop_data.size() > 0) begin
        rx_item returned;
        returned = new();
        returned.data = item.loop_data;
        returned.header_word = header_word(returned.data);
        returned.not_before = start + loop_delay;
        rx_queue[port ^ 1].push_back(returned);
      end
      offer_candidate(port ^ 1, packet.flow, item.return_sig);
    end
  endfunction

  function automatic void measure_rate(int port, realtime start, int length);
    int count;
    count = tx_frames_seen[port] - rate_base[port];
    if (rate_end == 0 || rate_done[port]) return;
    if (count == rate_begin) begin
      rate_start[port] = start;
      rate_wire[port] = 0.0;
    end
    if (count >= rate_begin && count < rate_end) rate_wire[port] += wire_ns(length);
    if (count == rate_end) begin
      rate_stop[port] = start;
      rate_done[port] = 1;
    end
  endfunction

  function automatic void tx_word(int port, realtime rise);
    bit [15:0] keep;
    keep = tx_keep_seen[port];
    if (trace_words) begin
      $display("tx %0d %.3f: keep %04h last %0d user %0d data %032h", port, rise, keep, tx_last_seen[port],
               tx_user_seen[port], tx_data_seen[port]);
    end
    if (!tx_in_frame[port]) begin
      tx_in_frame[port] = 1;
      tx_first[port] = rise;
      tx_bytes[port] = {};
    end
    if (tx_user_seen[port] && tx_last_seen[port]) begin
      // an aborted frame: the words before this one are the evidence
      void'(scoreboard.deliver(port, tx_bytes[port], tx_first[port], rise, 1));
      tx_aborts_seen[port]++;
      if ($realtime > core_reset_start + 200.0 && !core_reset_active && !held_through_reset[port]) begin
        scoreboard.fail($sformatf("port %0d: frame aborted with tuser outside a core reset", port));
      end
      tx_in_frame[port] = 0;
      return;
    end
    if (keep == 16'h0 || (keep & (keep + 16'h1)) != 16'h0 || (!tx_last_seen[port] && keep != 16'hFFFF)) begin
      scoreboard.fail($sformatf("port %0d: tkeep %04h on a %s word", port, keep, tx_last_seen[port] ? "last" : "middle"));
    end
    for (int index = 0; index < 16; index++) begin
      if (keep[index]) tx_bytes[port].push_back(tx_data_seen[port][8 * index +: 8]);
    end
    if (tx_last_seen[port]) begin
      tx_in_frame[port] = 0;
      tx_frame_done(port, rise);
    end
  endfunction

  function automatic bit tx_ready_next(int port, real period);
    if (mac_reset_active[port] || tx_hold[port]) return 0;
    case (tx_policy[port])
      READY_LINE: begin
        if (tx_in_frame[port]) return 1;
        return wire_free[port] - ($realtime + period / 2.0) <= period;
      end
      READY_RANDOM: return $urandom_range(0, 99) < tx_ready_percent[port];
      default: return 1;
    endcase
  endfunction

  function automatic void tx_step(int port, realtime rise, real period);
    bit flush_window;
    bit check_abort;
    // A word held across a core reset stays as it was, and the frame ends
    // with the abort word in the cycle after the MAC takes it.
    flush_window = (core_reset_active || ($realtime < core_reset_start + 400.0)) && !held_through_reset[port];
    check_abort = 0;
    if (monitors_on && !mac_reset_active[port]) begin
      if (tx_valid_seen[port] && mac_tx_tready[port]) begin
        check_abort = abort_next[port] && !tx_user_seen[port];
        tx_word(port, rise);
      end else if (tx_valid_seen[port]) begin
        if (!flush_window && (!mac_tx_tvalid[port] || mac_tx_tdata[port] != tx_data_seen[port] ||
            mac_tx_tkeep[port] != tx_keep_seen[port] || mac_tx_tlast[port] != tx_last_seen[port] ||
            mac_tx_tuser[port] != tx_user_seen[port])) begin
          scoreboard.fail($sformatf("port %0d: transmit word changed while tready was low", port));
        end
      end else begin
        if (tx_in_frame[port] && !flush_window) begin
          scoreboard.fail($sformatf("port %0d: gap inside a transmitted frame", port));
          tx_in_frame[port] = 0;
        end
        if (mac_tx_tready[port] && !tx_in_frame[port]) scoreboard.mac_idle(port, period);
      end
    end
    tx_valid_seen[port] = mac_tx_tvalid[port];
    tx_data_seen[port] = mac_tx_tdata[port];
    tx_keep_seen[port] = mac_tx_tkeep[port];
    tx_last_seen[port] = mac_tx_tlast[port];
    tx_user_seen[port] = mac_tx_tuser[port];
    if (check_abort) begin
      abort_next[port] = 0;
      abort_checked[port]++;
      if (!mac_tx_tvalid[port] || mac_tx_tdata[port] != 0 || mac_tx_tkeep[port] != 16'hFFFF || !mac_tx_tlast[port] ||
          !mac_tx_tuser[port]) begin
        scoreboard.fail($sformatf("port %0d: after the word held across the core reset, valid %0d data %032h keep %04h last %0d user %0d, not the abort word",
                                  port, mac_tx_tvalid[port], mac_tx_tdata[port], mac_tx_tkeep[port],
                                  mac_tx_tlast[port], mac_tx_tuser[port]));
      end
    end
    mac_tx_tready[port] = tx_ready_next(port, period);
  endfunction

  function automatic void mac_step(int port);
    realtime rise;
    real period;
    rise = rate50 ? mac50_rise[port] : mac100_rise[port];
    period = rate50 ? MAC50_PERIOD : MAC100_PERIOD;
    bench_drive[port] = $realtime;
    if (mac_rx_tvalid[port] && rx_ready_seen[port]) rx_accept(port, rise);
    rx_drive(port);
    rx_ready_seen[port] = mac_rx_tready[port];
    tx_step(port, rise, period);
    if (!rst_mac_n[port]) begin
      mac_reset_cycles[port]++;
      if (monitors_on && mac_reset_cycles[port] > 6 && (mac_rx_tready[port] || mac_tx_tvalid[port])) begin
        scoreboard.fail($sformatf("port %0d: rx tready or tx tvalid high during its MAC reset", port));
      end
    end else begin
      mac_reset_cycles[port] = 0;
    end
  endfunction

  // MAC-side outputs move only on an edge of the port's selected clock
  function automatic void output_moved(int port);
    realtime now;
    bit on_100;
    bit on_50;
    now = $realtime;
    if (!monitors_on || now == last_change[port]) return;
    last_change[port] = now;
    if (now == bench_drive[port] || now == reset_change_time) return;
    on_100 = (now == mac100_rise[port]);
    on_50 = (now == mac50_rise[port]);
    if (!on_100 && !on_50) begin
      scoreboard.fail($sformatf("port %0d: MAC output moved at %.3f, on no clock edge", port, now));
      return;
    end
    if (!switching && ((rate50 && !on_50) || (!rate50 && !on_100))) begin
      scoreboard.fail($sformatf("port %0d: MAC output moved on the %s clock", port, rate50 ? "clk_mac100" : "clk_mac50"));
    end
    if (now - last_aligned[port] < MAC100_PERIOD / 2.0 - 0.001) begin
      scoreboard.fail($sformatf("port %0d: MAC root edges %.3f ns apart", port, now - last_aligned[port]));
    end
    last_aligned[port] = now;
  endfunction

  for (genvar port = 0; port < 4; port++) begin : mac_agent
    wire agent_clock = rate50 ? clk_mac50[port] : clk_mac100[port];

    always @(negedge agent_clock) mac_step(port);

    always @(mac_tx_tvalid[port] or mac_tx_tlast[port] or mac_tx_tuser[port] or mac_tx_tdata[port] or
             mac_tx_tkeep[port] or mac_rx_tready[port]) begin
      output_moved(port);
    end
  end

  // AHB-LITE MASTER
  task automatic ahb_address(bit write, bit [11:0] address, bit [2:0] size);
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
  endtask

  task automatic ahb_idle();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'($urandom());
    ahb_hwrite = 1'($urandom());
  endtask

  // Each phase ends at the rising edge that sees hreadyout high
  task automatic ahb_wait_ready(output bit [31:0] data, output bit response);
    bit ready;
    forever begin
      ready = ahb_hreadyout;
      data = ahb_hrdata;
      response = ahb_hresp;
      @(negedge hclk);
      if (ready) break;
    end
  endtask

  // starts at a falling edge of hclk
  task automatic ahb_transfer_now(bit write, bit [11:0] address, bit [2:0] size, bit [31:0] write_data,
                                  output bit [31:0] read_data);
    bit response;
    bit [31:0] ignored;
    ahb_address(write, address, size);
    ahb_wait_ready(ignored, response);
    ahb_idle();
    ahb_hwdata = write_data;
    ahb_wait_ready(read_data, response);
    if (response) scoreboard.fail($sformatf("AHB ERROR response at %03h", address));
  endtask

  task automatic ahb_transfer(bit write, bit [11:0] address, bit [2:0] size, bit [31:0] write_data,
                              output bit [31:0] read_data);
    @(negedge hclk);
    ahb_transfer_now(write, address, size, write_data, read_data);
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] value);
    bit [31:0] ignored;
    ahb_transfer(1, address, 3'd2, value, ignored);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] value);
    ahb_transfer(0, address, 3'd2, 32'($urandom()), value);
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      scoreboard.fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, expected));
    end
  endtask

  task automatic reg_expect_range(bit [11:0] address, longint minimum, longint maximum, string what);
    bit [31:0] value;
    reg_read(address, value);
    if (longint'(value) < minimum || longint'(value) > maximum) begin
      scoreboard.fail($sformatf("%s: register %03h reads %0d, expected %0d to %0d", what, address, value, minimum, maximum));
    end
  endtask

  always @(negedge hclk) begin
    if (monitors_on && !hclk_reset_active && ahb_hresp) scoreboard.fail("ahb_hresp not OKAY");
  end

  // SETTINGS THROUGH THE REGISTERS
  task automatic set_timeout(int microseconds);
    reg_write(REG_TIMEOUT, 32'(microseconds));
    scoreboard.set_timeout_us(microseconds, $realtime);
  endtask

  task automatic set_ret_life(int microseconds);
    reg_write(REG_RET_LIFE, 32'(microseconds));
    scoreboard.set_ret_life_us(microseconds, $realtime);
  endtask

  task automatic set_mask(int port, bit [3:0] mask);
    reg_write(REG_HASH_MASK + 12'(4 * port), 32'(mask));
    bench_mask[port] = mask;
    scoreboard.hash_mask[port] = mask;
  endtask

  task automatic set_pace(bit enable);
    ctrl_shadow[1] = enable;
    reg_write(REG_CTRL, ctrl_shadow);
    scoreboard.set_pace(enable);
  endtask

  // The switch must show in STATUS and reach every root within 2 us. The
  // last switch of a run, with no traffic after it, skips the 2 us settle and
  // leaves switching set, because the MAC roots may still be moving.
  task automatic set_rate(bit to_rate50, bit settle = 1);
    realtime start;
    bit [31:0] status;
    if (rate50 == to_rate50) return;
    phase($sformatf("rate50 %0d", to_rate50));
    switching = 1;
    ctrl_shadow[0] = to_rate50;
    reg_write(REG_CTRL, ctrl_shadow);
    start = $realtime;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[0] == to_rate50) break;
      if ($realtime > start + 2000.0) begin
        scoreboard.fail($sformatf("STATUS.RATE50 still %0d 2 us after the switch", status[0]));
        break;
      end
    end
    if (settle && $realtime < start + 2000.0) #(start + 2000.0 - $realtime);
    rate50 = to_rate50;
    scoreboard.set_rate(to_rate50);
    for (int port = 0; port < 4; port++) wire_free[port] = 0;
    if (!settle) return;
    #(20.0);
    switching = 0;
  endtask

  task automatic clear_tables();
    realtime start;
    bit [31:0] status;
    reg_write(REG_CLEAR, 32'h1);
    start = $realtime;
    forever begin
      reg_read(REG_STATUS, status);
      if (!status[1]) break;
      if ($realtime > start + 20000.0) begin
        scoreboard.fail("CLEAR busy for 20 us");
        break;
      end
    end

    // busy covers at least the flow-word sweep of 256 core cycles
    if ($realtime < start + 256.0 * core_period) begin
      scoreboard.fail($sformatf("STATUS.CLEAR idle %.1f ns after the CLEAR write, within the 256-cycle sweep",
                                $realtime - start));
    end
    scoreboard.clear_tables(start - 10.0, $realtime);
  endtask

  task automatic check_counters(string what);
    range_t expected;
    phase({"counters ", what});
    scoreboard.settle_losses();
    expected = scoreboard.released_range();
    reg_expect_range(REG_RELEASED, expected.minimum, expected.maximum, {what, " RELEASED"});
    expected = scoreboard.timeouts_range();
    reg_expect_range(REG_TIMEOUTS, expected.minimum, expected.maximum, {what, " TIMEOUTS"});
    reg_expect_range(REG_RET_DROPPED, scoreboard.count_ret_dropped_min, scoreboard.count_ret_dropped_max,
                     {what, " RET_DROPPED"});
    reg_expect_range(REG_OVF_STALLS, scoreboard.count_ovf_min, scoreboard.count_ovf_max, {what, " OVF_STALLS"});
    reg_expect_range(REG_DROPPED, scoreboard.count_dropped, scoreboard.count_dropped, {what, " DROPPED"});
    for (int port = 0; port < 4; port++) begin
      bit [11:0] base;
      base = 12'(16 * port);
      reg_expect_range(REG_RX_FRAMES + base, scoreboard.count_rx_min[port], scoreboard.count_rx_max[port],
                       $sformatf("%s RX_FRAMES%0d", what, port));
      reg_expect_range(REG_RX_BAD + base, scoreboard.count_bad_min[port], scoreboard.count_bad_max[port],
                       $sformatf("%s RX_BAD%0d", what, port));
      reg_expect_range(REG_TX_FRAMES + base, scoreboard.count_tx_min[port], scoreboard.count_tx_max[port],
                       $sformatf("%s TX_FRAMES%0d", what, port));
      reg_expect_range(REG_TX_DROPPED + base, scoreboard.count_tx_dropped[port],
                       scoreboard.count_tx_dropped[port] + scoreboard.count_tx_dropped_extra[port],
                       $sformatf("%s TX_DROPPED%0d", what, port));
    end
  endtask

  // RESETS
  task automatic wait_core_fall();
    @(negedge clk_core);
  endtask

  task automatic wait_mac_fall(int port);
    if (rate50) @(negedge clk_mac50[port]);
    else @(negedge clk_mac100[port]);
  endtask

  function automatic void core_reset_assert();
    if (trace_words || $test$plusargs("trace")) $display("reset: rst_core_n asserted at %.3f", $realtime);
    // Nested because a coverage build of Verilator read the handle before
    // testing it for null when both tests stood in one condition.
    if (source_current != null) begin
      if (source_current.beats_taken > 0) source_current.cut = 1;
    end
    rst_core_n = 0;
    core_reset_active = 1;
    core_reset_start = $realtime;
    reset_change_time = $realtime;
    scoreboard.core_reset($realtime);
  endfunction

  function automatic void core_reset_release();
    rst_core_n = 1;
    core_reset_active = 0;
    core_reset_end = $realtime;
    reset_change_time = $realtime;
    scoreboard.core_reset_done($realtime);
  endfunction

  function automatic void mac_reset_assert(int port);
    realtime rise;
    if (trace_words || $test$plusargs("trace")) $display("reset: rst_mac%0d_n asserted at %.3f", port, $realtime);

    // A word taken at a rising edge before the reset is recorded here when the
    // falling edge that would record it has not run yet.
    rise = rate50 ? mac50_rise[port] : mac100_rise[port];
    if (monitors_on && rise > bench_drive[port] && tx_valid_seen[port] && mac_tx_tready[port]) tx_word(port, rise);

    rst_mac_n[port] = 0;
    mac_reset_active[port] = 1;
    reset_change_time = $realtime;
    mac_tx_tready[port] = 0;
    if (tx_in_frame[port]) begin
      scoreboard.mac_cut(port, tx_bytes[port], $realtime);
      tx_in_frame[port] = 0;
    end
    tx_valid_seen[port] = 0;
    if (rx_current[port] != null && rx_word[port] > 0) rx_current[port].cut = 1;
    scoreboard.mac_reset(port, $realtime);
    wire_free[port] = 0;
  endfunction

  function automatic void mac_reset_release(int port);
    real period;
    period = rate50 ? MAC50_PERIOD : MAC100_PERIOD;
    rst_mac_n[port] = 1;
    mac_reset_active[port] = 0;
    reset_change_time = $realtime;
    mac_tx_tready[port] = tx_ready_next(port, period);
  endfunction

  // Releases at a falling edge so that the next rising edge is the first cycle after the reset
  task automatic pulse_core_reset();
    wait_core_fall();
    core_reset_assert();
    #(RESET_NS);
    wait_core_fall();
    core_reset_release();
  endtask

  task automatic pulse_mac_reset(int port);
    wait_mac_fall(port);
    mac_reset_assert(port);
    #(RESET_NS);
    wait_mac_fall(port);
    mac_reset_release(port);
  endtask

  // AHB access in the first hclk cycle after the reset
  task automatic pulse_hclk_reset(bit [11:0] first_address, output bit [31:0] first_value);
    @(negedge hclk);
    rst_hclk_n = 0;
    hclk_reset_active = 1;
    reset_change_time = $realtime;
    ahb_idle();
    #(RESET_NS);
    @(negedge hclk);
    rst_hclk_n = 1;
    reset_change_time = $realtime;
    ahb_transfer_now(0, first_address, 3'd2, 0, first_value);
    hclk_reset_active = 0;
  endtask

  // Every reset together, held for exactly the minimum
  task automatic pulse_all_resets();
    core_reset_assert();
    for (int port = 0; port < 4; port++) mac_reset_assert(port);
    rst_hclk_n = 0;
    hclk_reset_active = 1;
    ahb_idle();
    #(RESET_NS);
    core_reset_release();
    for (int port = 0; port < 4; port++) mac_reset_release(port);
    rst_hclk_n = 1;
    hclk_reset_active = 0;
    reset_change_time = $realtime;
    ctrl_shadow = 0;
    for (int port = 0; port < 4; port++) begin
      bench_mask[port] = 0;
      scoreboard.hash_mask[port] = 0;
    end
    scoreboard.set_timeout_us(100);
    scoreboard.set_ret_life_us(100);
    scoreboard.set_pace(0);
  endtask

  // PACKET AND FRAME MAKERS
  function automatic bit [64:0] make_tuser(int egress, int flow, bit pred_valid, bit [31:0] pred_sig, int pred_port,
                                           bit [17:0] capture);
    return {capture, 2'(pred_port), pred_sig, pred_valid, 10'(flow), 2'(egress)};
  endfunction

  // The return key of a source packet is unique in the run
  function automatic source_item make_item(int egress, int length, bit pred_valid, bit [31:0] pred_sig, int pred_port,
                                           int flow, bit [17:0] capture, frame_spec spec = null);
    source_item item;
    byte_queue_t data;
    item = new();
    if (spec == null) begin
      spec = new();
      spec.randomize_tuple();
    end
    spec.length = length;
    spec.tag = 32'(tag_count++);
    item.spec = spec;
    item.return_port = egress ^ 1;
    forever begin
      data = spec.build();
      item.loop_data = rewrite(data, spec, rewrite_mode[egress], $urandom());
      item.return_sig = signature(item.loop_data, bench_mask[egress ^ 1]);
      if (!used_keys.exists({2'(egress ^ 1), item.return_sig}) && !avoid_sets.exists(int'(item.return_sig[8:0]))) break;
      spec.tcp_sequence = $urandom();
      spec.ip_id = 16'($urandom());
      spec.source_mac = {16'h0200, 32'($urandom())};
    end
    used_keys[{2'(egress ^ 1), item.return_sig}] = 1;
    item.tuser = make_tuser(egress, flow, pred_valid, pred_sig, pred_port, capture);
    item.packet = scoreboard.add_packet(data, item.tuser);
    item_of[item.packet.id] = item;
    return item;
  endfunction

  // A frame to return at a MAC, with a signature not used before (or in the given set)
  function automatic rx_item make_return(int port, int set_bits = -1, frame_spec spec = null);
    rx_item item;
    bit [31:0] sig;
    item = new();
    if (spec == null) begin
      spec = new();
      spec.randomize_tuple();
      spec.length = 60 + 4 * $urandom_range(0, 8);
    end
    spec.tag = 32'(tag_count++);
    forever begin
      item.data = spec.build();
      sig = signature(item.data, bench_mask[port]);
      if (!used_keys.exists({2'(port), sig}) && (set_bits < 0 || sig[8:0] == 9'(set_bits))) break;
      spec.tcp_sequence = $urandom();
      spec.ip_id = 16'($urandom());
      spec.source_port = 16'($urandom());
      spec.source_mac = {16'h0200, 32'($urandom())};
    end
    used_keys[{2'(port), sig}] = 1;
    item.header_word = header_word(item.data);
    return item;
  endfunction

  function automatic bit [31:0] key_of(int port, rx_item item);
    return signature(item.data, bench_mask[port]);
  endfunction

  task automatic send(source_item item);
    source_queue.push_back(item);
  endtask

  task automatic send_rx(int port, rx_item item);
    rx_queue[port].push_back(item);
  endtask

  task automatic wait_taken(source_item item, real limit = 20000.0);
    realtime start;
    start = $realtime;
    while (item.packet.state == PK_NEW) begin
      #(2.0);
      if ($realtime > start + limit) begin
        scoreboard.fail($sformatf("%s not taken by the source interface", item.packet.describe()));
        return;
      end
    end
  endtask

  task automatic wait_rx_done(rx_item item, real limit = 20000.0);
    realtime start;
    start = $realtime;
    while (!item.done) begin
      #(2.0);
      if ($realtime > start + limit) begin
        scoreboard.fail("MAC receive frame not taken");
        return;
      end
    end
  endtask

  task automatic wait_delivered(source_item item, real limit = 20000.0);
    realtime start;
    start = $realtime;
    while (item.packet.state != PK_DELIVERED) begin
      #(2.0);
      if ($realtime > start + limit) begin
        scoreboard.fail($sformatf("%s not delivered within %.0f ns", item.packet.describe(), limit));
        return;
      end
    end
  endtask

  function automatic bit interfaces_idle();
    if (source_queue.size() > 0 || source_current != null) return 0;
    for (int port = 0; port < 4; port++) begin
      if (rx_queue[port].size() > 0 || rx_current[port] != null || tx_in_frame[port]) return 0;
    end
    return 1;
  endfunction

  // Until every taken packet has left (waiting ones included)
  task automatic wait_quiet(real limit = 40000.0);
    realtime start;
    start = $realtime;
    while (!interfaces_idle() || scoreboard.outstanding()) begin
      #(10.0);
      if ($realtime > start + limit) begin
        scoreboard.fail($sformatf("traffic did not drain within %.0f ns", limit));
        return;
      end
    end
    #(20.0);
  endtask

  // Until the interfaces are idle and nothing released is still queued
  task automatic wait_released_out(real limit = 40000.0);
    realtime start;
    bit busy;
    start = $realtime;
    forever begin
      busy = !interfaces_idle();
      for (int port = 0; port < 4; port++) begin
        foreach (scoreboard.pending[port][index]) begin
          if (scoreboard.pending[port][index].state == PK_RELEASED && !scoreboard.pending[port][index].droppable) busy = 1;
        end
      end
      if (!busy) break;
      #(10.0);
      if ($realtime > start + limit) begin
        scoreboard.fail($sformatf("released packets did not leave within %.0f ns", limit));
        return;
      end
    end
    #(20.0);
  endtask

  // TRAFFIC GENERATOR
  // Successors name a packet just sent, so they normally wait for its return
  typedef struct {
    int        flow;
    bit [31:0] sig;
    realtime   sent;
  } candidate_t;

  bit          generator_on = 0;
  bit [3:0]    generator_ports = 4'hF;
  real         generator_load = 1.05;
  int          generator_size = 60;
  bit          generator_mixed = 0;
  bit          generator_free = 0;          // +free_only: no packet names a predecessor
  real         candidate_window = 60.0;
  realtime     offer_time [4] = '{default: 0.0};
  candidate_t  candidates [4][$];
  int          next_flow [2] = '{0, 0};
  int          generated [4] = '{default: 0};
  int          successors = 0;

  function automatic void offer_candidate(int port, int flow, bit [31:0] sig);
    candidate_t entry;
    if (!generator_on || !generator_ports[port]) return;
    entry.flow = flow;
    entry.sig = sig;
    entry.sent = $realtime;
    candidates[port].push_back(entry);
    while (candidates[port].size() > 32) void'(candidates[port].pop_front());
  endfunction

  function automatic int mixed_size();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 35) return $urandom_range(60, 127);
    if (pick < 70) return $urandom_range(128, 511);
    if (pick < 90) return $urandom_range(512, 1023);
    return $urandom_range(1024, 1518);
  endfunction

  function automatic source_item generate_one(int egress);
    source_item item;
    frame_spec spec;
    int length;
    int flow;
    bit pred_valid;
    bit [31:0] pred_sig;
    int pair;
    length = generator_mixed ? mixed_size() : generator_size;
    spec = new();
    spec.randomize_tuple();
    if (generator_mixed) begin
      int kind;
      kind = $urandom_range(0, 19);
      if (kind < 3 && length >= 82) begin
        spec.randomize_ipv6();
      end else if (kind < 6 && length >= 70) begin
        spec.vlan_tags = $urandom_range(1, 2);
      end else if (kind == 6) begin
        spec.kind = KIND_OTHER;
        spec.destination_mac = {16'h0200, 32'($urandom())};
      end
    end
    pair = egress / 2;
    pred_valid = 0;
    pred_sig = 0;
    flow = 0;
    while (candidates[egress].size() > 0 && !generator_free) begin
      candidate_t entry;
      entry = candidates[egress].pop_back();
      if (entry.sent >= $realtime - candidate_window) begin
        pred_valid = 1;
        pred_sig = entry.sig;
        flow = entry.flow;
        candidates[egress] = {};
        successors++;
      end
    end
    if (!pred_valid) begin
      flow = 512 * pair + next_flow[pair];
      next_flow[pair] = (next_flow[pair] + 1) % 512;
    end
    item = make_item(egress, length, pred_valid, pred_sig, egress, flow, 18'($urandom()), spec);
    return item;
  endfunction

  task automatic generator_run();
    while (generator_on) begin
      int egress;
      realtime earliest;
      if (source_queue.size() >= 2) begin
        @(negedge clk_core);
        continue;
      end
      egress = -1;
      for (int port = 0; port < 4; port++) begin
        if (generator_ports[port] && (egress < 0 || offer_time[port] < offer_time[egress])) egress = port;
      end
      earliest = offer_time[egress];
      if (earliest > $realtime) #(earliest - $realtime);
      if (!generator_on) break;
      begin
        source_item item;
        item = generate_one(egress);
        item.not_before = earliest;
        offer_time[egress] = earliest + wire_ns(item.packet.data.size()) / generator_load;
        generated[egress]++;
        send(item);
      end
    end
  endtask

  task automatic start_generator(bit [3:0] ports, real load, int size, bit mixed);
    generator_ports = ports;
    generator_load = load;
    generator_size = size;
    generator_mixed = mixed;
    for (int port = 0; port < 4; port++) begin
      offer_time[port] = $realtime + 5.0;
      candidates[port] = {};
      generated[port] = 0;
    end
    generator_on = 1;
    fork
      generator_run();
    join_none
  endtask

  task automatic stop_generator();
    generator_on = 0;
    #(10.0);
  endtask

  // Line rate from the wire model: back-to-back frames read exactly 100.0
  task automatic measure_window(int begin_frame, int end_frame, real limit, output real lowest, input bit [3:0] ports);
    realtime start;
    for (int port = 0; port < 4; port++) begin
      rate_base[port] = tx_frames_seen[port];
      rate_done[port] = 0;
      rate_wire[port] = 0.0;
    end
    rate_begin = begin_frame;
    rate_end = end_frame;
    start = $realtime;
    forever begin
      bit all_done;
      all_done = 1;
      for (int port = 0; port < 4; port++) begin
        if (ports[port] && !rate_done[port]) all_done = 0;
      end
      if (all_done || $realtime > start + limit) break;
      #(20.0);
    end
    lowest = 1000.0;
    for (int port = 0; port < 4; port++) begin
      real percent;
      if (!ports[port]) continue;
      if (!rate_done[port]) begin
        percent = 0.0;
      end else begin
        percent = 100.0 * rate_wire[port] / (rate_stop[port] - rate_start[port]);
      end
      $display("port %0d: %0d frames, line rate %.3f %%", port, end_frame - begin_frame, percent);
      if (percent < lowest) lowest = percent;
    end
    rate_end = 0;
  endtask

  // A rounded figure of 100.0 only when no wire time was lost
  function automatic real one_decimal(real percent);
    return $floor(percent * 10.0 + 1.0e-6) / 10.0;
  endfunction

  // PHASE MARKS (+phases)
  function automatic void phase(string name);
    if ($test$plusargs("phases")) $display("phase %s at %.1f ns", name, $realtime);
  endfunction

  // MODEL TICK
  initial begin : model_clock
    forever begin
      #(20.0);
      if (monitors_on && scoreboard != null) scoreboard.tick($realtime);
    end
  end

  // STATUS TRACE FOR DEBUGGING (+trace)
  int      ready_low_cycles = 0;
  int      valid_cycles = 0;

  always @(posedge clk_core) begin
    if (src_tvalid && source_root_next) begin
      valid_cycles++;
      if (!src_tready) ready_low_cycles++;
    end
  end

  initial begin : status_trace
    if ($test$plusargs("trace")) begin
      forever begin
        #(250.0);
        $display("trace %8.1f: taken %0d, src stalled %0d of %0d, sent %0d %0d %0d %0d, waiting %0d, queued %0d %0d %0d %0d",
                 $realtime, source_taken, ready_low_cycles, valid_cycles, tx_frames_seen[0], tx_frames_seen[1],
                 tx_frames_seen[2], tx_frames_seen[3], scoreboard.waiting_list.size(), scoreboard.pending[0].size(),
                 scoreboard.pending[1].size(), scoreboard.pending[2].size(), scoreboard.pending[3].size());
        ready_low_cycles = 0;
        valid_cycles = 0;
      end
    end
  end

  // WATCHDOG
  initial begin : watchdog
    #(1.0);
    while ($realtime < watchdog_ns) #(1000.0);
    scoreboard.fail($sformatf("watchdog: run still going at %.0f ns", $realtime));
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // START AND END OF A RUN
  task automatic initial_reset();
    rst_core_n = 0;
    rst_mac_n = 0;
    rst_hclk_n = 0;
    ahb_idle();
    #(RESET_NS + 8.0);
    @(negedge hclk);
    rst_core_n = 1;
    rst_mac_n = 4'hF;
    rst_hclk_n = 1;
    reset_change_time = $realtime;
    core_reset_end = $realtime;
    #(40.0);
    monitors_on = 1;
  endtask

  task automatic finish_run();
    realtime now;
    now = $realtime;
    scoreboard.final_check(now);
    $display("run %s: %0d packets, %0d frames sent, %0.1f us simulated", test_name, scoreboard.packets.size(),
             tx_frames_seen[0] + tx_frames_seen[1] + tx_frames_seen[2] + tx_frames_seen[3], now / 1000.0);
    if (scoreboard.errors > 0) begin
      $display("BENCH FAIL (%0d errors)", scoreboard.errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // A bench self-check that must fail on a bad input
  task automatic self_check();
    byte_queue_t text;
    text = {8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    if (crc32c(text) != 32'hE3069283) scoreboard.fail("CRC-32C of \"123456789\" is wrong");
    text[0] = 8'h30;
    if (crc32c(text) == 32'hE3069283) scoreboard.fail("CRC-32C does not see a changed byte");
  endtask

  // TESTS

  task automatic all_ports_ready(int policy);
    for (int port = 0; port < 4; port++) tx_policy[port] = policy;
  endtask

  task automatic all_loopback(bit enable);
    for (int port = 0; port < 4; port++) loopback[port] = enable;
  endtask

  // A successor of an injected frame, waiting in the table
  function automatic source_item successor(int egress, rx_item predecessor, int port, int flow, int length = 60);
    return make_item(egress, length, 1, key_of(port, predecessor), port, flow, 18'($urandom()));
  endfunction

  function automatic source_item free_packet(int egress, int length = 60, bit [17:0] capture = 0);
    return make_item(egress, length, 0, 0, 0, $urandom_range(0, 1023), capture);
  endfunction

  // LINE-RATE WORKLOAD
  task automatic test_workload();
    int frames;
    real lowest;
    watchdog_ns = 60000.0;
    if (!$value$plusargs("frames=%d", frames)) frames = 480;
    generator_free = $test$plusargs("free_only");
    rewrite_mode = '{REWRITE_TTL, REWRITE_TTL, REWRITE_NAT_SOURCE, REWRITE_NAT_DESTINATION};
    set_mask(2, 4'b1010);
    set_mask(3, 4'b0101);
    set_timeout(20);
    all_loopback(1);
    all_ports_ready(READY_LINE);
    start_generator(4'hF, 1.05, 60, 0);
    measure_window(120, frames, 40000.0, lowest, 4'hF);
    stop_generator();
    $display("workload: %0d successors named a predecessor", successors);
    if (successors < frames && !generator_free) scoreboard.fail("workload: too few packets waited for a predecessor");
    wait_quiet();
    check_counters("workload");
    $display("FIGURE line_rate_pct %.1f", one_decimal(lowest));
  endtask

  // 65-BYTE AND MIXED SIZES AT LINE RATE
  task automatic test_sizes();
    real lowest;
    watchdog_ns = 80000.0;
    set_timeout(20);
    all_loopback(1);
    all_ports_ready(READY_LINE);

    // packets without predecessors, so that only the data path limits the rate
    generator_free = 1;
    start_generator(4'hF, 1.05, 65, 0);
    measure_window(80, 300, 40000.0, lowest, 4'hF);
    stop_generator();
    $display("sizes: 65-byte frames at %.1f %% of line rate", one_decimal(lowest));
    if (one_decimal(lowest) < 100.0) scoreboard.fail($sformatf("65-byte frames held only %.3f %% of line rate", lowest));
    wait_quiet();
    start_generator(4'hF, 1.08, 0, 1);
    measure_window(30, 110, 40000.0, lowest, 4'hF);
    stop_generator();
    $display("sizes: mixed frames at %.1f %% of line rate", one_decimal(lowest));
    if (one_decimal(lowest) < 100.0) scoreboard.fail($sformatf("mixed frames held only %.3f %% of line rate", lowest));
    generator_free = 0;
    wait_quiet();

    // lone frames of five words, one per port at a time, which start the
    // frame at every slot of the transmit FIFO within twelve rounds
    for (int round = 0; round < 12; round++) begin
      source_item lone [4];
      for (int port = 0; port < 4; port++) begin
        lone[port] = free_packet(port, $urandom_range(65, 80));
        send(lone[port]);
      end
      for (int port = 0; port < 4; port++) wait_delivered(lone[port], 2000.0);
    end
    wait_quiet();
    check_counters("sizes");
  endtask

  // The first packets after a reset may wait for the design to finish initialising
  task automatic settle_after_reset();
    source_item probe;
    realtime start;
    start = $realtime;
    probe = free_packet(0);
    send(probe);
    wait_delivered(probe, 2000.0);
    $display("first packet after reset delivered %.3f ns after the reset ended", $realtime - core_reset_end);
    if ($realtime < start + 1000.0) #(start + 1000.0 - $realtime);
  endtask

  // LATENCY, ONE PAIR AT A TIME
  real latency_short [2];
  real latency_long [2];

  task automatic latency_trials(int pair, int trials);
    for (int trial = 0; trial < trials; trial++) begin
      int port_a;
      int port_b;
      int long_length;
      frame_spec spec;
      rx_item predecessor;
      source_item waiter;
      real latency;
      real period;
      port_a = 2 * pair + (trial % 2);
      port_b = ((trial / 2) % 2) ? port_a : port_a ^ 1;
      long_length = (trial % 8 == 7) ? ((trial % 16 == 7) ? 1514 : 700) : 0;
      period = rate50 ? MAC50_PERIOD : MAC100_PERIOD;

      // random phases of both MAC clocks
      mac100_stretch[port_a] = real'($urandom_range(1, 1279)) / 1000.0;
      mac50_stretch[port_a] = real'($urandom_range(1, 2559)) / 1000.0;
      mac100_stretch[port_b] = real'($urandom_range(1, 1279)) / 1000.0;
      mac50_stretch[port_b] = real'($urandom_range(1, 2559)) / 1000.0;

      spec = new();
      spec.randomize_tuple();
      spec.length = long_length > 0 ? long_length : 60 + 4 * $urandom_range(0, 10);
      if (trial % 5 == 3) spec.protocol = 17;
      predecessor = make_return(port_a, -1, spec);
      waiter = successor(port_b, predecessor, port_a, 960 + 16 * pair + trial % 16);
      send(waiter);
      wait_taken(waiter);
      #(60.0 + real'($urandom_range(0, 5000)) / 1000.0);
      send_rx(port_a, predecessor);
      wait_delivered(waiter, 3000.0);
      if (waiter.packet.state != PK_DELIVERED || !predecessor.header_taken) continue;
      latency = delivered_at[waiter.packet.id] - predecessor.t_header;
      if ($test$plusargs("trace")) begin
        $display("trial %0d pair %0d: %0d -> %0d, %0d bytes, header %.3f, first word %.3f, %.3f ns", trial, pair,
                 port_a, port_b, predecessor.data.size(), predecessor.t_header, delivered_at[waiter.packet.id], latency);
      end
      if (long_length > 0) begin
        if (latency > latency_long[pair]) latency_long[pair] = latency;
      end else begin
        if (latency > latency_short[pair]) latency_short[pair] = latency;
      end
      #(10.0 + 2.0 * period);
    end
  endtask

  task automatic latency_mode(string figure);
    real worst_short;
    real worst_long;
    real worst;
    latency_short = '{0.0, 0.0};
    latency_long = '{0.0, 0.0};
    fork
      latency_trials(0, 32);
      begin
        #(45.0);
        latency_trials(1, 32);
      end
    join
    wait_quiet();
    worst_short = (latency_short[0] > latency_short[1]) ? latency_short[0] : latency_short[1];
    worst_long = (latency_long[0] > latency_long[1]) ? latency_long[0] : latency_long[1];
    worst = (worst_short > worst_long) ? worst_short : worst_long;
    $display("%s: worst %.3f ns over 64 trials, short predecessors %.3f ns, long %.3f ns", figure, worst, worst_short, worst_long);
    if (worst_long > worst_short + (rate50 ? 20.0 : 10.0)) begin
      scoreboard.fail($sformatf("%s: a long predecessor adds %.3f ns, so the descriptor waits for its tail", figure,
                                worst_long - worst_short));
    end
    $display("FIGURE %s %.1f", figure, $ceil(worst * 10.0 - 1.0e-6) / 10.0);
  endtask

  task automatic test_latency();
    watchdog_ns = 80000.0;
    set_timeout(20);
    all_loopback(0);
    all_ports_ready(READY_ALWAYS);
    settle_after_reset();
    latency_mode("latency_100g_ns");
    set_rate(1);
    latency_mode("latency_50g_ns");
    set_rate(0, 0);
    check_counters("latency");
  endtask

  // RATE SWITCH BETWEEN BURSTS
  task automatic burst(real duration);
    start_generator(4'hF, 0.6, 60, 0);
    #(duration);
    stop_generator();
    wait_released_out();
  endtask

  task automatic hold_packets(int count, ref rx_item predecessors[$]);
    predecessors = {};
    for (int index = 0; index < count; index++) begin
      rx_item predecessor;
      int port;
      port = index % 4;
      predecessor = make_return(port);
      predecessors.push_back(predecessor);
      send(successor(port ^ (index / 4 % 2), predecessor, port, 800 + index));
    end
  endtask

  task automatic return_all(ref rx_item predecessors[$]);
    foreach (predecessors[index]) send_rx(index % 4, predecessors[index]);
  endtask

  task automatic test_rate_switch();
    rx_item held [$];
    watchdog_ns = 80000.0;
    set_timeout(40);
    all_loopback(1);
    all_ports_ready(READY_LINE);
    burst(300.0);
    hold_packets(8, held);
    wait_released_out();
    set_rate(1);
    return_all(held);
    burst(400.0);
    hold_packets(8, held);
    wait_released_out();
    set_rate(0);
    return_all(held);
    burst(300.0);
    hold_packets(8, held);
    wait_released_out();
    set_rate(1);
    return_all(held);
    burst(400.0);
    wait_quiet();
    set_rate(0);
    burst(200.0);
    wait_quiet();
    check_counters("rate switch");
  endtask

  // RESETS OF ONE DOMAIN
  task automatic check_config(string what);
    reg_expect(REG_CTRL, ctrl_shadow, what);
    reg_expect(REG_TIMEOUT, 32'(int'(scoreboard.timeout_ns / 1000.0)), what);
    reg_expect(REG_RET_LIFE, 32'(int'(scoreboard.ret_life_ns / 1000.0)), what);
    for (int port = 0; port < 4; port++) reg_expect(REG_HASH_MASK + 12'(4 * port), 32'(bench_mask[port]), what);
  endtask

  task automatic hclk_reset_in_traffic(string what);
    bit [31:0] first;
    bit [31:0] status;
    start_generator(4'hF, 0.5, 60, 0);
    #(200.0);
    pulse_hclk_reset(REG_CTRL, first);
    if (first !== ctrl_shadow) begin
      scoreboard.fail($sformatf("%s: first read after rst_hclk_n gives CTRL %08h, expected %08h", what, first, ctrl_shadow));
    end
    reg_read(REG_STATUS, status);
    if (status[0] != rate50) scoreboard.fail($sformatf("%s: rate switched by rst_hclk_n", what));
    check_config(what);
    #(200.0);
    stop_generator();
    wait_quiet();
    check_counters(what);
  endtask

  // The MAC reset cuts a frame of ten words after a given word
  task automatic mac_cut_transmit(int port, int word);
    source_item long_frame;
    source_item after [$];
    realtime start;
    long_frame = free_packet(port, 160);
    send(long_frame);
    after = {};
    for (int index = 0; index < 2; index++) begin
      after.push_back(free_packet(port, 60 + 4 * index));
      send(after[index]);
    end
    start = $realtime;
    while (!(tx_in_frame[port] && tx_bytes[port].size() >= 16 * word) && long_frame.packet.state != PK_DELIVERED) begin
      @(negedge clk_core);
      if ($realtime > start + 2000.0) break;
    end
    pulse_mac_reset(port);
    wait_released_out();
  endtask

  // Successors that wait for the signature of the frame's tail from each word on
  task automatic send_traps(rx_item frame, int port, ref source_item traps [$]);
    for (int word = 1; word < 12; word++) begin
      byte_queue_t tail;
      bit [31:0] sig;
      tail = {};
      for (int index = 16 * word; index < frame.data.size(); index++) tail.push_back(frame.data[index]);
      sig = signature(tail, bench_mask[port]);
      if (used_keys.exists({2'(port), sig})) continue;
      used_keys[{2'(port), sig}] = 1;
      traps.push_back(make_item(port ^ 1, 60, 1, sig, port, 610 + word, 0));
      send(traps[traps.size() - 1]);
    end
  endtask

  function automatic frame_spec long_header_spec();
    frame_spec spec;
    spec = new();
    spec.randomize_tuple();
    spec.randomize_ipv6();
    spec.vlan_tags = 2;
    spec.length = 256;
    return spec;
  endfunction

  // A receive frame cut before its header word: its tail must not be parsed as a header
  task automatic mac_cut_receive(int port);
    rx_item frame;
    rx_item after;
    source_item waiter;
    source_item traps [$];
    realtime start;
    frame = make_return(port, -1, long_header_spec());
    waiter = successor(port ^ 1, frame, port, 600);
    send(waiter);
    send_traps(frame, port, traps);
    wait_taken(traps[traps.size() - 1]);
    #(100.0);
    send_rx(port, frame);
    after = make_return(port);
    send(successor(port, after, port, 620));
    send_rx(port, after);
    start = $realtime;
    while (!(rx_current[port] == frame && rx_word[port] >= 1) && $realtime < start + 2000.0) @(negedge clk_core);
    pulse_mac_reset(port);
  endtask

  // A core reset and then a MAC reset while a received frame stands after its
  // first word. The frame is held between the two, so that no word of it is
  // taken after the core reset, and its tail must still be dropped.
  task automatic core_mac_cut_receive(int port);
    rx_item frame;
    source_item traps [$];
    realtime start;
    frame = make_return(port, -1, long_header_spec());
    send_rx(port, frame);
    start = $realtime;
    while (!(rx_current[port] == frame && rx_word[port] >= 1) && $realtime < start + 2000.0) @(negedge clk_core);
    rx_gap_percent[port] = 100;
    while (mac_rx_tvalid[port] && $realtime < start + 2000.0) @(negedge clk_core);
    pulse_core_reset();
    #(300.0);
    send_traps(frame, port, traps);
    wait_taken(traps[traps.size() - 1]);
    #(100.0);
    pulse_mac_reset(port);
    rx_gap_percent[port] = 0;
    wait_rx_done(frame);
  endtask

  // Returns taken before a MAC reset, forgotten by CLEAR.TABLES, must not
  // release their successors when the reset comes. The reset before them
  // starts the port's descriptor path from its first entry.
  task automatic mac_reset_replay(int port);
    rx_item frames [$];
    source_item waiters [$];
    pulse_mac_reset(port);
    wait_quiet();
    for (int index = 0; index < 3; index++) begin
      frames.push_back(make_return(port));
      send_rx(port, frames[index]);
    end
    wait_rx_done(frames[2]);
    #(200.0);
    clear_tables();
    foreach (frames[index]) begin
      waiters.push_back(successor(port ^ 1, frames[index], port, 630 + index));
      send(waiters[index]);
    end
    wait_taken(waiters[2]);
    #(100.0);
    pulse_mac_reset(port);
  endtask

  // A core reset while a frame leaves a MAC and a source packet is half taken
  task automatic core_cut(int port, int word);
    source_item leaving;
    source_item cut_packet;
    realtime start;
    leaving = free_packet(port, 400);
    send(leaving);
    wait_taken(leaving);
    source_gap_percent = 85;
    cut_packet = free_packet((port + 1) % 4, 1400);
    send(cut_packet);
    start = $realtime;
    while (!(tx_in_frame[port] && tx_bytes[port].size() >= 16 * word) && leaving.packet.state != PK_DELIVERED) begin
      @(negedge clk_core);
      if ($realtime > start + 2000.0) break;
    end
    pulse_core_reset();
    source_gap_percent = 0;
    if (!cut_packet.cut) $display("core reset %0d: source packet not cut (%0d beats taken)", word, cut_packet.beats_taken);
    send(free_packet(port, 60));
    wait_released_out();
  endtask

  // The MAC holds tready low with a word of a long frame presented, through a
  // whole core reset, and raises it ready_delay after the reset ends (a
  // negative delay raises it inside the reset). The next packet of the port
  // is released while tready is still low and must leave as its own frame.
  task automatic core_reset_held(int port, real ready_delay);
    source_item long_frame;
    source_item next;
    realtime start;
    int aborts;
    int checked;
    long_frame = free_packet(port, 1500);
    send(long_frame);
    start = $realtime;
    while (!(tx_in_frame[port] && tx_bytes[port].size() >= 160) && $realtime < start + 4000.0) wait_mac_fall(port);
    tx_hold[port] = 1;
    repeat (2) wait_mac_fall(port);
    if (!mac_tx_tvalid[port] || !tx_in_frame[port]) begin
      scoreboard.fail($sformatf("port %0d: no word presented when tready fell", port));
    end
    held_through_reset[port] = 1;
    abort_next[port] = 1;
    aborts = tx_aborts_seen[port];
    checked = abort_checked[port];
    #(30.0);
    if (ready_delay < 0.0) begin
      fork
        pulse_core_reset();
        begin
          #(RESET_NS + ready_delay);
          tx_hold[port] = 0;
        end
      join
    end else begin
      pulse_core_reset();
    end
    next = free_packet(port, 200);
    send(next);
    if (ready_delay >= 0.0) begin
      #(ready_delay);
      tx_hold[port] = 0;
    end
    wait_delivered(next, 2000.0);
    held_through_reset[port] = 0;
    if (abort_checked[port] != checked + 1 || tx_aborts_seen[port] != aborts + 1 || !long_frame.packet.aborted) begin
      scoreboard.fail($sformatf("port %0d: frame held across the core reset not ended by one abort word (%0d checked, %0d aborted)",
                                port, abort_checked[port] - checked, tx_aborts_seen[port] - aborts));
    end
    abort_next[port] = 0;
    wait_released_out();
  endtask

  task automatic test_reset_alone();
    bit [31:0] ignored;
    watchdog_ns = 150000.0;
    set_timeout(1);
    set_ret_life(3);
    set_mask(1, 4'b0001);
    all_loopback(1);
    all_ports_ready(READY_ALWAYS);
    hclk_reset_in_traffic("rst_hclk_n in rate100");

    // each MAC reset alone in mid-traffic
    start_generator(4'hF, 0.6, 60, 0);
    for (int port = 0; port < 4; port++) begin
      #(150.0 + real'($urandom_range(0, 200)));
      pulse_mac_reset(port);
    end
    #(300.0);
    stop_generator();
    wait_quiet();
    check_counters("MAC resets in traffic");

    // MAC reset at each word of a transmit frame, and across a receive frame
    all_loopback(0);
    for (int word = 0; word < 10; word++) mac_cut_transmit(word % 4, word);
    mac_cut_receive(1);
    mac_cut_receive(2);
    wait_quiet();
    check_counters("MAC resets across frames");

    // core reset at words of a transmit frame, with a source packet cut
    for (int word = 0; word < 6; word++) core_cut(word % 4, word);
    wait_quiet();
    check_config("after rst_core_n");
    check_counters("core resets");

    // core reset while the MAC holds tready low, raised after it and inside it
    core_reset_held(2, 100.0);
    core_reset_held(1, -64.0);
    wait_quiet();
    check_counters("core resets under a held tready");

    // a core reset then a MAC reset in a received frame, and a MAC reset after
    // cleared returns, on port 0, whose tails give signatures not yet used
    core_mac_cut_receive(0);
    mac_reset_replay(0);
    wait_quiet();
    check_counters("core and MAC resets after returns");

    // core reset in mid-traffic
    all_loopback(1);
    start_generator(4'hF, 0.6, 60, 0);
    #(300.0);
    pulse_core_reset();
    #(300.0);
    stop_generator();
    wait_quiet();
    check_config("after rst_core_n in traffic");
    check_counters("core reset in traffic");

    // the same in rate50
    set_rate(1);
    hclk_reset_in_traffic("rst_hclk_n in rate50");
    start_generator(4'hF, 0.6, 60, 0);
    #(300.0);
    pulse_mac_reset(2);
    #(200.0);
    pulse_core_reset();
    #(300.0);
    stop_generator();
    wait_quiet();
    reg_read(REG_STATUS, ignored);
    if (!ignored[0]) scoreboard.fail("rate50 lost across a core reset");
    check_counters("resets in rate50");
    set_rate(0, 0);
  endtask

  // ALL RESETS TOGETHER
  task automatic check_reset_values(string what, bit counters_zero = 1);
    bit [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      reg_read(REG_STATUS, status);
      if (!status[1] || $realtime > start + 5000.0) break;
    end
    reg_expect(REG_ID, ID_VALUE, what);
    reg_expect(REG_CTRL, 0, what);
    reg_expect(REG_STATUS, 0, what);
    reg_expect(REG_TIMEOUT, 100, what);
    reg_expect(REG_RET_LIFE, 100, what);
    for (int port = 0; port < 4; port++) reg_expect(REG_HASH_MASK + 12'(4 * port), 0, what);
    if (!counters_zero) begin
      check_counters(what);
      return;
    end
    for (int port = 0; port < 4; port++) begin
      reg_expect(REG_RX_FRAMES + 12'(16 * port), 0, what);
      reg_expect(REG_RX_BAD + 12'(16 * port), 0, what);
      reg_expect(REG_TX_FRAMES + 12'(16 * port), 0, what);
      reg_expect(REG_TX_DROPPED + 12'(16 * port), 0, what);
    end
    for (int offset = 0; offset < 5; offset++) reg_expect(REG_RELEASED + 12'(4 * offset), 0, what);
  endtask

  task automatic quick_exchange(int port);
    rx_item predecessor;
    source_item waiter;
    source_item free;
    predecessor = make_return(port);
    waiter = successor(port ^ 1, predecessor, port, 400 + port);
    free = free_packet(port);
    send(waiter);
    send(free);
    wait_taken(free);
    send_rx(port, predecessor);
    wait_delivered(waiter, 4000.0);
    wait_delivered(free, 4000.0);
  endtask

  task automatic test_reset_all();
    watchdog_ns = 100000.0;
    scan_clock_on = 1;

    // leave rate50 and other settings behind
    set_timeout(5);
    set_ret_life(7);
    set_mask(0, 4'b0011);
    set_rate(1);
    all_loopback(1);
    all_ports_ready(READY_ALWAYS);
    start_generator(4'hF, 0.6, 60, 0);
    #(400.0);
    stop_generator();
    pulse_all_resets();
    generator_on = 0;
    switching = 1;
    rate50 = 0;
    scoreboard.set_rate(0);
    #(2000.0);
    switching = 0;
    all_loopback(0);
    wait_released_out();
    check_reset_values("all resets from rate50", 0);
    quick_exchange(0);

    // at each core cycle of a descriptor and a word crossing between clocks
    for (int offset = 0; offset < 12; offset++) begin
      rx_item predecessor;
      source_item leaving;
      int port;
      port = offset % 4;
      predecessor = make_return(port);
      send(successor(port ^ 1, predecessor, port, 420 + offset));
      leaving = free_packet(port, 200);
      send(leaving);
      wait_taken(leaving);
      send_rx(port, predecessor);
      while (!predecessor.header_taken) @(negedge clk_core);
      repeat (offset) @(negedge clk_core);
      pulse_all_resets();
      wait_released_out();
      if (offset % 5 == 0 || offset == 11) begin
        check_reset_values($sformatf("all resets %0d core cycles after a header word", offset), 0);
      end else begin
        reg_expect(REG_CTRL, 0, $sformatf("all resets %0d core cycles after a header word", offset));
        reg_expect(REG_TIMEOUT, 100, $sformatf("all resets %0d core cycles after a header word", offset));
      end
      quick_exchange(port);
      wait_quiet();
    end
    check_counters("reset all");
  endtask

  // HOLD AND RELEASE RULES
  task automatic test_hold();
    rx_item predecessor;
    rx_item other;
    source_item waiter;
    source_item race_items [$];
    rx_item race_frames [$];
    rx_item holder;
    bit [8:0] holder_set;
    source_item last_held;
    realtime base;
    int close;
    watchdog_ns = 120000.0;
    set_timeout(2);
    set_ret_life(2);
    all_loopback(0);
    all_ports_ready(READY_ALWAYS);

    // timeouts: predecessors that never return
    for (int index = 0; index < 8; index++) begin
      predecessor = make_return(index % 4);
      send(successor(index % 4, predecessor, index % 4, 100 + index));
    end

    // hit ordering: one return releases its successors in intake order
    predecessor = make_return(1);
    for (int index = 0; index < 8; index++) begin
      send(successor(index % 2, predecessor, 1, 120 + index, 60 + 8 * index));
      send(free_packet(index % 2));
    end
    #(300.0);
    send_rx(1, predecessor);
    wait_released_out();

    // return against intake, across the window where both reach the bank together
    base = $realtime + 50.0;
    for (int trial = 0; trial < 160; trial++) begin
      int port;
      real offset;
      source_item item;
      rx_item frame;
      port = trial % 4;
      offset = -24.0 + 0.3 * trial;
      frame = make_return(port);
      frame.not_before = base + 28.0 * trial;
      item = successor(port ^ 1, frame, port, 200 + trial % 100);
      item.not_before = base + 28.0 * trial + 24.0 + offset;
      race_items.push_back(item);
      race_frames.push_back(frame);
      send_rx(port, frame);
      send(item);
    end
    wait_released_out();
    close = 0;
    foreach (race_items[index]) begin
      real skew;
      skew = race_items[index].packet.t_intake - race_frames[index].t_header;
      if (skew > -1.0 && skew < 1.0) close++;
    end
    $display("race: %0d of 160 trials took the intake within 1 ns of the header word", close);
    if (close < 3) scoreboard.fail("race trials missed the same-cycle window");

    // the same window for an intake that goes to an overflow entry, behind
    // four waiting entries of its key
    // Nineteen successors of one predecessor hold four ways and 15 overflow
    // entries for the whole sweep, so that every fifth takes the last entry.
    // Every intake writes its key into the lowest free overflow entry, so an
    // intake of another key, released later by a return of its own, is taken
    // between the fourth and the fifth. The fifth then lands in an entry that
    // held another key. A return reaches the bank several ns after an intake
    // taken with its header word, so the sweep takes the fifth in 0.2 ns steps
    // from about 3 ns before to 21 ns after the header word.
    set_timeout(8);
    holder = make_return(2);
    holder_set = key_of(2, holder) & 32'h1FF;
    for (int index = 0; index < 19; index++) begin
      last_held = successor(3, holder, 2, 300 + index);
      send(last_held);
    end
    wait_taken(last_held);
    race_items = {};
    race_frames = {};
    base = $realtime + 50.0;
    for (int trial = 0; trial < 120; trial++) begin
      int port;
      real offset;
      rx_item frame;
      rx_item spacer;
      port = trial % 4;
      offset = -24.0 + 0.2 * trial;
      do frame = make_return(port); while ((key_of(port, frame) & 32'h1FF) == holder_set);
      frame.not_before = base + 40.0 * trial;
      do spacer = make_return(port ^ 2); while ((key_of(port ^ 2, spacer) & 32'h1FF) == holder_set);
      spacer.not_before = base + 40.0 * trial + 30.0;
      for (int index = 0; index < 5; index++) begin
        source_item item;
        if (index == 4) send(successor(port ^ 3, spacer, port ^ 2, 800 + trial));
        item = successor(port ^ 1, frame, port, 400 + (5 * trial + index) % 280);
        if (index == 4) begin
          item.not_before = base + 40.0 * trial + 24.0 + offset;
          race_items.push_back(item);
        end
        send(item);
      end
      race_frames.push_back(frame);
      send_rx(port, frame);
      send_rx(port ^ 2, spacer);
    end
    wait_released_out();
    close = 0;
    foreach (race_items[index]) begin
      real skew;
      skew = race_items[index].packet.t_intake - race_frames[index].t_header;
      if (skew > -1.0 && skew < 1.0) close++;
    end
    $display("overflow race: %0d of 120 trials took the intake within 1 ns of the header word", close);
    if (close < 2) scoreboard.fail("overflow race trials missed the same-cycle window");
    send_rx(2, holder);
    wait_quiet();

    // a record lives for RET_LIFE
    set_timeout(1);
    predecessor = make_return(0);
    other = make_return(2);
    send_rx(0, predecessor);
    send_rx(2, other);
    wait_rx_done(other);
    #(1400.0);
    send(successor(1, predecessor, 0, 250));
    #(3200.0);
    send(successor(3, other, 2, 251));
    wait_quiet();

    // a return as a chain of overflow entries times out
    expiry_sweep();

    // chains that fill the overflow and time out with no return
    chain_rounds();

    // a second hit in a flow keeps the first return's record
    begin
      rx_item first;
      rx_item second;
      first = make_return(1);
      second = make_return(1);
      send(successor(0, first, 1, 700));
      send(successor(0, second, 1, 700));
      #(200.0);
      send_rx(1, first);
      wait_rx_done(first);
      #(150.0);
      send_rx(1, second);
      wait_rx_done(second);
      #(150.0);
      send(successor(0, first, 1, 700));
      send(successor(1, first, 1, 701));
      send(successor(0, second, 1, 702));
    end
    wait_quiet();

    // timeouts while the fast scrubber sweeps most sets of bank 0
    long_sweeps();

    // a new TIMEOUT, shorter and then longer, reaches packets already waiting
    timeout_change(10, 2);
    timeout_change(2, 5);
    set_timeout(2);
    check_counters("hold");
  endtask

  // TIMEOUT WRITTEN WHILE PACKETS WAIT
  // Six packets wait for predecessors that never return when TIMEOUT changes
  // 500 ns after their intake. Each must leave between the new TIMEOUT and the
  // new TIMEOUT + 2 us after its intake, counted in TIMEOUTS.
  task automatic timeout_change(int before_us, int after_us);
    source_item waiting [$];
    bit [31:0] timeouts_before;
    bit [31:0] timeouts_after;
    real held;
    set_timeout(before_us);
    reg_read(REG_TIMEOUTS, timeouts_before);
    for (int index = 0; index < 6; index++) begin
      waiting.push_back(successor(index % 4, make_return(index % 4), index % 4, 200 + index));
      send(waiting[index]);
    end
    wait_taken(waiting[5]);
    if ($realtime < waiting[5].packet.t_intake + 500.0) #(waiting[5].packet.t_intake + 500.0 - $realtime);
    set_timeout(after_us);
    foreach (waiting[index]) begin
      wait_delivered(waiting[index], 1000.0 * after_us + 3000.0);
      if (!delivered_at.exists(waiting[index].packet.id)) continue;
      held = delivered_at[waiting[index].packet.id] - waiting[index].packet.t_intake;
      if (held < 1000.0 * after_us || held > 1000.0 * after_us + 2000.0 + 100.0) begin
        scoreboard.fail($sformatf("TIMEOUT %0d to %0d us: %s left %.1f ns after its intake", before_us, after_us,
                                  waiting[index].packet.describe(), held));
      end
    end
    wait_quiet();
    reg_read(REG_TIMEOUTS, timeouts_after);
    if (timeouts_after - timeouts_before != 6) begin
      scoreboard.fail($sformatf("TIMEOUT %0d to %0d us: TIMEOUTS rose by %0d, expected 6", before_us, after_us,
                                timeouts_after - timeouts_before));
    end
  endtask

  // TIMEOUTS ACROSS LONG SCRUB SWEEPS
  // In rate50, 100 packets a microsecond wait in bank 0 for returns that never
  // come, so that about 400 entries in some 200 of its sets wait at once and a
  // sweep of the fast scrubber takes about a microsecond. Their inserts and a
  // few unrelated returns keep the bank busy in about two cycles of three, so
  // that busy and idle cycles meet the scrubber in every order. Every packet
  // must still leave by TIMEOUT + 2 us.
  function automatic rx_item bank0_return(int port);
    rx_item frame;
    bit [31:0] key;
    do begin
      frame = make_return(port);
      key = key_of(port, frame);
    end while (key[0]);
    return frame;
  endfunction

  task automatic long_sweeps();
    realtime start;
    set_rate(1);
    set_timeout(3);
    start = $realtime;
    while ($realtime < start + 15000.0) begin
      for (int step = 0; step < 4; step++) begin
        for (int port = 0; port < 4; port++) begin
          send(successor(port ^ 1, bank0_return(port), port, $urandom_range(0, 1023)));
        end
        send_rx(step, bank0_return(step));
        #(40.0);
      end
    end
    wait_quiet();
    set_timeout(2);
    set_rate(0);
  endtask

  // RETURNS AS OVERFLOW ENTRIES TIME OUT
  // Five overflow entries of one key time out in one tick and leave one at a
  // time over about 30 cycles. Each trial sends their return at another
  // offset across those cycles, and one more successor behind it. Trials
  // start 15 ticks apart, so that each meets the time base in the same phase.
  int          expiry_done = 0;

  task automatic expiry_trial(rx_item frame, int port, realtime start, real offset);
    source_item chain [$];
    realtime arrival;
    #(start - $realtime);
    for (int index = 0; index < 4; index++) send(successor(port ^ 1, frame, port, 520 + 4 * port + index));
    #(200.0);
    for (int index = 0; index < 5; index++) begin
      chain.push_back(successor(port ^ 2, frame, port, 540 + 8 * port + index));
      send(chain[index]);
    end
    wait_taken(chain[0]);
    arrival = chain[0].packet.t_intake + scoreboard.timeout_ns + 250.0 + offset;
    if (arrival > $realtime) #(arrival - $realtime);
    send_rx(port, frame);
    #(12.0);
    send(successor(port ^ 2, frame, port, 545 + 8 * port));
    expiry_done++;
  endtask

  task automatic expiry_sweep();
    localparam int TRIALS = 18;
    rx_item frames [$];
    realtime base;
    bit [8:0] set_bits;
    set_bits = 9'($urandom());
    for (int trial = 0; trial < TRIALS; trial++) begin
      frames.push_back(make_return(trial % 4, set_bits));
      set_bits = set_bits + 9'd37;
    end
    expiry_done = 0;
    base = $realtime + 50.0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      fork
        automatic int index = trial;
        expiry_trial(frames[index], index % 4, base + 625.0 * index, -38.0 + 1.5 * index);
      join_none
    end
    wait (expiry_done == TRIALS);
    wait_quiet();
  endtask

  // OVERFLOW CHAINS THAT TIME OUT WITH NO RETURN
  // Each round fills the four ways of one set for each of its keys, then all
  // 16 overflow entries with one chain of each key, sent back to back so that
  // the chains time out within a tick or two. No return comes, so every packet
  // leaves by its timeout, and each key's packets leave in intake order
  // (rule 5). Entries are taken lowest free first, so chains of five or more
  // start at eleven different entries over the six rounds.
  task automatic chain_round(int lengths[$], ref bit [8:0] set_bits);
    rx_item frames [$];
    source_item last;
    foreach (lengths[key]) begin
      frames.push_back(make_return(key % 4, set_bits));
      set_bits = set_bits + 9'd53;
      for (int index = 0; index < 4; index++) begin
        send(successor((key % 4) ^ 2, frames[key], key % 4, 600 + 32 * key + index));
      end
    end
    foreach (lengths[key]) begin
      for (int index = 0; index < lengths[key]; index++) begin
        last = successor((key % 4) ^ 2, frames[key], key % 4, 604 + 32 * key + index);
        send(last);
      end
    end
    wait_taken(last);
    wait_quiet();
  endtask

  task automatic chain_rounds();
    bit [8:0] set_bits;
    set_bits = 9'($urandom());
    chain_round('{5, 5, 6}, set_bits);
    chain_round('{2, 5, 5, 4}, set_bits);
    chain_round('{3, 6, 7}, set_bits);
    chain_round('{1, 7, 8}, set_bits);
    chain_round('{4, 5, 7}, set_bits);
    chain_round('{6, 10}, set_bits);
  endtask

  // FULL SETS, OVERFLOW AND STALLS
  task automatic test_sets();
    rx_item fillers [$];
    rx_item dropped;
    rx_item records [$];
    rx_item later;
    rx_item first;
    rx_item never;
    bit [8:0] set_bits;
    real lowest;
    int taken;
    watchdog_ns = 100000.0;
    all_loopback(0);
    all_ports_ready(READY_ALWAYS);

    // a key's fifth insert takes the way that its first left at a timeout,
    // with rank 4, and still leaves after the three older entries
    set_timeout(3);
    set_bits = 9'($urandom()) & 9'h1FE;
    first = make_return(1, set_bits);
    begin
      source_item ranked [$];
      for (int index = 0; index < 5; index++) ranked.push_back(successor(0, first, 1, 300 + index));
      send(ranked[0]);
      wait_taken(ranked[0]);
      #(2800.0);
      for (int index = 1; index < 4; index++) send(ranked[index]);
      wait_delivered(ranked[0], 3000.0);
      send(ranked[4]);
      wait_taken(ranked[4]);
      #(100.0);
      send_rx(1, first);
      wait_quiet();
    end
    set_timeout(2);

    // a returned record for a set of four waiting entries is dropped
    set_bits = 9'($urandom());
    for (int index = 0; index < 4; index++) begin
      fillers.push_back(make_return(1, set_bits));
      send(successor(0, fillers[index], 1, 10 + index));
    end
    dropped = make_return(1, set_bits);
    #(200.0);
    send_rx(1, dropped);
    wait_rx_done(dropped);
    #(200.0);
    send(successor(0, dropped, 1, 15));
    #(300.0);
    foreach (fillers[index]) send_rx(1, fillers[index]);
    wait_quiet();

    // a waiting insert into a full set pushes out its oldest returned record
    set_bits = set_bits + 9'd77;
    records = {};
    for (int index = 0; index < 4; index++) begin
      records.push_back(make_return(3, set_bits));
      send_rx(3, records[index]);
      wait_rx_done(records[index]);
      #(100.0);
    end
    later = make_return(3, set_bits);
    send(successor(2, records[1], 3, 32));
    #(100.0);
    send(successor(2, later, 3, 30));
    #(200.0);
    send(successor(2, records[0], 3, 31));
    #(300.0);
    send_rx(3, later);
    wait_quiet();

    // twenty successors of one predecessor while the other pair runs at line rate
    first = make_return(1);
    never = make_return(0);
    for (int index = 0; index < 20; index++) begin
      send(successor(index % 2, first, 1, 40 + index, 60 + 4 * (index % 3)));
      if (index % 5 == 0) send(successor(1 - index % 2, never, 0, 70 + index));
    end
    avoid_sets[int'(key_of(1, first) & 32'h1FF)] = 1;
    avoid_sets[int'(key_of(0, never) & 32'h1FF)] = 1;
    loopback[2] = 1;
    loopback[3] = 1;
    tx_policy[2] = READY_LINE;
    tx_policy[3] = READY_LINE;
    generator_free = 1;
    start_generator(4'b1100, 1.05, 60, 0);
    measure_window(60, 240, 20000.0, lowest, 4'b1100);
    stop_generator();
    generator_free = 0;
    $display("sets: other pair at %.1f %% of line rate with the overflow in use", one_decimal(lowest));
    if (one_decimal(lowest) < 100.0) scoreboard.fail($sformatf("other pair fell to %.3f %% of line rate", lowest));
    send_rx(1, first);
    wait_quiet();
    avoid_sets.delete();
    loopback[2] = 0;
    loopback[3] = 0;

    // more than the set and the overflow hold: intake stalls until the return
    first = make_return(0);
    taken = 0;
    for (int index = 0; index < 60; index++) send(successor(index % 2, first, 0, 80 + index));
    #(700.0);
    taken = source_taken;
    if (source_queue.size() == 0 && source_current == null) scoreboard.fail("source not stalled with every overflow entry in use");
    #(300.0);
    if (source_taken != taken) scoreboard.fail("source kept moving with every overflow entry in use");
    send_rx(0, first);
    wait_quiet();

    // a return that lands as its successors time out still leaves its record
    late_return(6);
    late_return(60);

    // an intake that stalls as the release of its overflow entry leaves
    stall_sweep();

    // a flow word releases its intake at once with every overflow entry in use
    set_ret_life(5);
    flow_word_full_overflow(900, 0);
    flow_word_full_overflow(930, 1);
    check_counters("sets");
  endtask

  // FLOW WORD WITH THE OVERFLOW FULL
  // The return of S releases the first packet of the flow and writes S into
  // its flow word. Four waiting entries then push the record of S out of its
  // set and sixteen more take every overflow entry, one of them an older
  // packet of another flow naming S when older_waiting is set. A packet of
  // the flow naming S, 1.4 us after the word was written, must leave at once
  // behind that older packet, with no overflow stall.
  task automatic flow_word_full_overflow(int flow, bit older_waiting);
    rx_item named;
    rx_item fillers [$];
    source_item first;
    source_item waiting [$];
    source_item older;
    source_item next;
    bit [8:0] set_bits;
    bit [31:0] stalls_before;
    bit [31:0] stalls_after;
    bit [31:0] released_before;
    bit [31:0] released_after;
    set_bits = 9'($urandom());
    named = make_return(1, set_bits);
    first = successor(0, named, 1, flow);
    send(first);
    wait_taken(first);
    #(100.0);
    send_rx(1, named);
    wait_delivered(first, 2000.0);

    older = null;
    for (int index = 0; index < 20; index++) begin
      if (older_waiting && index == 10) begin
        older = successor(0, named, 1, flow + 1);
        send(older);
      end else begin
        fillers.push_back(make_return(1, set_bits));
        waiting.push_back(successor(0, fillers[fillers.size() - 1], 1, flow + 2 + index));
        send(waiting[waiting.size() - 1]);
      end
    end
    wait_taken(waiting[waiting.size() - 1]);
    #(100.0);
    reg_read(REG_OVF_STALLS, stalls_before);
    reg_read(REG_RELEASED, released_before);

    if ($realtime < named.t_header + 1400.0) #(named.t_header + 1400.0 - $realtime);
    next = successor(0, named, 1, flow);
    send(next);
    wait_delivered(next, 1000.0);
    #(100.0);
    reg_read(REG_OVF_STALLS, stalls_after);
    reg_read(REG_RELEASED, released_after);
    if (stalls_after != stalls_before) begin
      scoreboard.fail($sformatf("flow %0d: intake with a live flow word stalled for an overflow entry (OVF_STALLS %0d to %0d)",
                                flow, stalls_before, stalls_after));
    end
    if (released_after - released_before != (older_waiting ? 2 : 1)) begin
      scoreboard.fail($sformatf("flow %0d: RELEASED rose by %0d, expected %0d", flow, released_after - released_before,
                                older_waiting ? 2 : 1));
    end
    if (older != null) begin
      if (older.packet.state != PK_DELIVERED || !delivered_at.exists(older.packet.id) ||
          !delivered_at.exists(next.packet.id) || delivered_at[older.packet.id] > delivered_at[next.packet.id]) begin
        scoreboard.fail($sformatf("flow %0d: older packet waiting on the same predecessor not sent first", flow));
      end
    end
    foreach (fillers[index]) send_rx(1, fillers[index]);
    wait_quiet();
  endtask

  // STALL AGAINST THE RELEASE THAT FREES ITS ENTRY
  // The stalled intake names a key of a full set that has not returned, so it
  // has no evidence and must wait for an overflow entry. A packet of flow 640,
  // which its flow word releases at once, follows it and is held behind it.
  // The follower must start within 16 core cycles and two MAC cycles of the
  // packet whose release freed the entry, or of its own latency when nothing
  // stalled, which the first four trials measure. In the last four trials the
  // stalled intake arrives 300 ns before the return, so each must count
  // exactly one overflow stall.
  task automatic stall_sweep();
    localparam int TRIALS = 30;
    localparam int SURE = 4;
    rx_item holder;
    rx_item partner;
    rx_item named;
    source_item last_held;
    source_item seed;
    bit [8:0] set_low;
    bit [8:0] set_high;
    bit [31:0] stalls_before;
    bit [31:0] stalls_after;
    real unstalled;
    real allowed;
    int late;
    int sweep_stalls;
    set_timeout(60);
    set_low = 9'($urandom()) & 9'h1FE;
    set_high = (set_low ^ 9'h0A4) | 9'h001;
    holder = make_return(0, set_low);
    partner = make_return(1, set_high);
    for (int index = 0; index < 19; index++) begin
      last_held = successor(1, holder, 0, 600 + index);
      send(last_held);
    end
    for (int index = 0; index < 4; index++) send(successor(0, partner, 1, 620 + index));
    wait_taken(last_held);

    // the flow word of flow 640 names a key of the full set, whose record is dropped
    named = make_return(2, set_low);
    seed = successor(3, named, 2, 640);
    send(seed);
    wait_taken(seed);
    #(150.0);
    send_rx(2, named);
    wait_delivered(seed, 2000.0);
    #(100.0);

    unstalled = 0.0;
    allowed = 16.0 * core_period + 2.0 * MAC100_PERIOD;
    late = 0;
    sweep_stalls = 0;
    for (int trial = 0; trial < 4 + TRIALS + SURE; trial++) begin
      rx_item frame;
      rx_item blocker;
      source_item freed;
      source_item stalled;
      source_item follower;
      realtime base;
      real latency;
      realtime bound;
      bit sure;
      sure = (trial >= 4 + TRIALS);
      frame = make_return(3, set_high);
      blocker = make_return(3, set_high);
      freed = successor(2, frame, 3, 650 + trial % 100);
      send(freed);
      wait_taken(freed);
      #(100.0);
      reg_read(REG_OVF_STALLS, stalls_before);
      base = $realtime + (sure ? 400.0 : 30.0);
      frame.not_before = base;
      stalled = successor(2, blocker, 3, 760 + trial % 100);
      follower = successor(3, named, 2, 640);
      if (trial < 4) stalled.not_before = base + 200.0;
      else if (sure) stalled.not_before = base - 300.0;
      else stalled.not_before = base - 3.0 + 0.6 * (trial - 4);
      follower.not_before = stalled.not_before;
      send_rx(3, frame);
      send(stalled);
      send(follower);
      wait_delivered(freed, 2000.0);
      wait_delivered(follower, 2000.0);
      #(100.0);
      send_rx(3, blocker);
      wait_delivered(stalled, 2000.0);
      reg_read(REG_OVF_STALLS, stalls_after);
      if (!delivered_at.exists(freed.packet.id) || !delivered_at.exists(follower.packet.id)) continue;
      if (sure) begin
        if (stalls_after - stalls_before != 1) begin
          scoreboard.fail($sformatf("intake 300 ns ahead of the free raised OVF_STALLS by %0d, expected 1",
                                    stalls_after - stalls_before));
        end
        if (delivered_at[follower.packet.id] < frame.t_header) begin
          scoreboard.fail($sformatf("%s passed the stalled intake before the return that frees the entry",
                                    follower.packet.describe()));
        end
      end else if (trial >= 4) begin
        sweep_stalls += int'(stalls_after - stalls_before);
      end
      latency = delivered_at[follower.packet.id] - follower.packet.t_intake;
      if (trial < 4) begin
        if (stalls_after != stalls_before) scoreboard.fail("intake 200 ns after the free stalled");
        if (latency > unstalled) unstalled = latency;
        continue;
      end
      bound = delivered_at[freed.packet.id];
      if (follower.packet.t_intake + unstalled > bound) bound = follower.packet.t_intake + unstalled;
      bound = bound + allowed;
      if (delivered_at[follower.packet.id] > bound) begin
        late++;
        scoreboard.fail($sformatf("%s behind a stalled intake started %.1f ns after the entry's packet, %.1f ns late",
                                  follower.packet.describe(),
                                  delivered_at[follower.packet.id] - delivered_at[freed.packet.id],
                                  delivered_at[follower.packet.id] - bound));
      end
    end
    $display("stall: %0d of %0d sweep trials stalled, %0d resumed late (unstalled latency %.1f ns)",
             sweep_stalls, TRIALS, late, unstalled);
    send_rx(0, holder);
    send_rx(1, partner);
    wait_quiet();
  endtask

  task automatic late_return(int count);
    rx_item predecessor;
    source_item first_successor;
    predecessor = make_return(0);
    for (int index = 0; index < count; index++) begin
      source_item item;
      item = successor(index % 2, predecessor, 0, 150 + index);
      if (index == 0) first_successor = item;
      send(item);
    end
    wait_taken(first_successor);
    #(first_successor.packet.t_intake + scoreboard.timeout_ns - $realtime);
    send_rx(0, predecessor);
    wait_rx_done(predecessor);
    #(300.0);
    for (int index = 0; index < 4; index++) send(successor(index % 2, predecessor, 0, 220 + index));
    wait_quiet();
  endtask

  // FLOW-STATE WORDS ACROSS A REPLAYED CAPTURE
  function automatic source_item replay_item(source_item original, bit pred_valid, bit [31:0] pred_sig, int pred_port);
    source_item item;
    frame_spec spec;
    spec = original.spec.copy();
    spec.tag = 32'(tag_count++);
    item = new();
    item.spec = spec;
    item.return_port = original.return_port;
    item.loop_data = rewrite(spec.build(), spec, rewrite_mode[original.packet.egress], $urandom());
    item.return_sig = signature(item.loop_data, bench_mask[item.return_port]);
    item.tuser = make_tuser(original.packet.egress, original.packet.flow, pred_valid, pred_sig, pred_port,
                            original.packet.capture);
    item.packet = scoreboard.add_packet(spec.build(), item.tuser);
    item_of[item.packet.id] = item;
    return item;
  endfunction

  task automatic replay_pair(source_item request, source_item response, output source_item new_response);
    source_item new_request;
    new_request = replay_item(request, 0, 0, 0);
    new_response = replay_item(response, 1, request.return_sig, request.return_port);
    send(new_request);
    send(new_response);
    wait_quiet();
  endtask

  // A capture replayed 16 times within RET_LIFE, after four waiting fillers
  // have pushed the request's record out, so that only the flow-state word can
  // release each response at once. The replays step through the four core
  // clock phases, so that the response meets each phase in each of four
  // consecutive queue slots.
  task automatic replay_within_life(int bank, int flow, output source_item request, output source_item response);
    rx_item fillers [$];
    for (int set_index = 0; set_index < 512; set_index++) begin
      if (set_index % 2 != bank) avoid_sets[set_index] = 1;
    end
    request = free_packet(0);
    avoid_sets.delete();
    response = make_item(1, 60, 1, request.return_sig, 1, flow, 0);
    send(request);
    send(response);
    wait_quiet();

    for (int index = 0; index < 4; index++) begin
      fillers.push_back(make_return(1, request.return_sig[8:0]));
      send(successor(0, fillers[index], 1, flow + 10 + index));
    end
    wait_taken(item_of[scoreboard.packets[scoreboard.packets.size() - 1].id]);
    #(100.0);

    loopback[0] = 0;
    for (int index = 0; index < 16; index++) begin
      source_item replayed;
      realtime start;
      while (core_edges % 4 != index / 4) @(negedge clk_core);
      send(replay_item(request, 0, 0, 0));
      replayed = replay_item(response, 1, request.return_sig, request.return_port);
      send(replayed);
      start = $realtime;
      while (replayed.packet.state != PK_DELIVERED && $realtime < start + 5000.0) #(10.0);
    end
    wait_quiet();
    loopback[0] = 1;
    foreach (fillers[index]) send_rx(1, fillers[index]);
    wait_quiet();
  endtask

  // RET_LIFE WRITTEN WHILE RECORDS LIVE
  task automatic expect_rise(bit [11:0] address, bit [31:0] earlier, int rise, string what);
    bit [31:0] after;
    reg_read(address, after);
    if (after - earlier != 32'(rise)) begin
      scoreboard.fail($sformatf("%s rose by %0d, expected %0d", what, after - earlier, rise));
    end
  endtask

  task automatic check_held(source_item item, real minimum, real maximum, string what);
    real held;
    if (!delivered_at.exists(item.packet.id)) return;
    held = delivered_at[item.packet.id] - item.packet.t_intake;
    if (held < minimum || held > maximum) begin
      scoreboard.fail($sformatf("%s: %s left %.1f ns after its intake", what, item.packet.describe(), held));
    end
  endtask

  // A returned record and a flow word written under 20 us die 1 us after a
  // write of RET_LIFE = 1, so a packet naming the record waits for its
  // timeout and the replayed response for the replayed request. A record and
  // a flow word written under 2 us live on after a write of 20 us, so both
  // release at once 5.5 us later. Four waiting fillers push the request's
  // record out first, so that only the flow word can release the response.
  task automatic life_change();
    rx_item lone;
    rx_item fillers [$];
    source_item request;
    source_item response;
    source_item replayed;
    source_item waiter;
    bit [31:0] released_before;
    bit [31:0] timeouts_before;
    realtime written;

    // shortened
    set_ret_life(20);
    lone = make_return(1);
    send_rx(1, lone);
    request = free_packet(0);
    response = make_item(1, 60, 1, request.return_sig, 1, 850, 0);
    send(request);
    send(response);
    wait_quiet();
    set_ret_life(1);
    #(3500.0);
    reg_read(REG_RELEASED, released_before);
    reg_read(REG_TIMEOUTS, timeouts_before);
    waiter = successor(0, lone, 1, 851);
    send(waiter);
    replay_pair(request, response, replayed);
    check_held(waiter, 1000.0, 3100.0, "record after RET_LIFE shortened");
    expect_rise(REG_RELEASED, released_before, 2, "RET_LIFE shortened: RELEASED");
    expect_rise(REG_TIMEOUTS, timeouts_before, 1, "RET_LIFE shortened: TIMEOUTS");

    // lengthened
    set_ret_life(2);
    request = free_packet(0);
    response = make_item(1, 60, 1, request.return_sig, 1, 852, 0);
    send(request);
    send(response);
    wait_quiet();
    lone = make_return(1);
    send_rx(1, lone);
    wait_rx_done(lone);
    // the record is stamped well before the new value reaches the core
    #(200.0);
    set_ret_life(20);
    written = $realtime;
    for (int index = 0; index < 4; index++) begin
      fillers.push_back(make_return(1, request.return_sig[8:0]));
      send(successor(0, fillers[index], 1, 853 + index));
    end
    wait_quiet();
    if ($realtime < written + 5500.0) #(written + 5500.0 - $realtime);
    reg_read(REG_RELEASED, released_before);
    reg_read(REG_TIMEOUTS, timeouts_before);
    waiter = successor(0, lone, 1, 857);
    replayed = replay_item(response, 1, request.return_sig, request.return_port);
    send(waiter);
    send(replayed);
    wait_quiet();
    check_held(waiter, 0.0, 500.0, "record after RET_LIFE lengthened");
    check_held(replayed, 0.0, 500.0, "flow word after RET_LIFE lengthened");
    expect_rise(REG_RELEASED, released_before, 2, "RET_LIFE lengthened: RELEASED");
    expect_rise(REG_TIMEOUTS, timeouts_before, 0, "RET_LIFE lengthened: TIMEOUTS");
  endtask

  task automatic test_flows();
    source_item request;
    source_item response;
    source_item replayed;
    rx_item lone;
    watchdog_ns = 80000.0;
    set_timeout(1);
    all_ports_ready(READY_ALWAYS);
    loopback[0] = 1;
    loopback[1] = 0;
    loop_delay = 400.0;

    // replayed within RET_LIFE in each bank. A RET_LIFE of 20 us keeps these
    // replays within RET_LIFE + 2 us of the core reset, where no word has yet
    // been old enough to expire.
    set_ret_life(20);
    replay_within_life(1, 340, request, response);
    replay_within_life(0, 300, request, response);

    // after CLEAR.TABLES the response waits for the replayed request again
    clear_tables();
    set_ret_life(2);
    replay_pair(request, response, replayed);

    // after RET_LIFE and its resolution the response waits again, and the
    // word it writes then releases the next replay at once
    #(4500.0);
    replay_pair(request, response, replayed);
    #(1000.0);
    replay_pair(request, response, replayed);

    // CLEAR.TABLES also forgets a returned record
    lone = make_return(1);
    send_rx(1, lone);
    wait_rx_done(lone);
    #(100.0);
    clear_tables();
    send(successor(0, lone, 1, 320));
    wait_quiet();

    // RET_LIFE shortened and lengthened under live records and flow words
    life_change();

    // Flow words and records that have died and been cleared by their
    // scrubbers stay gone when RET_LIFE is raised after them, in every flow bank
    begin
      source_item requests [4];
      source_item responses [4];
      for (int bank = 0; bank < 4; bank++) begin
        requests[bank] = free_packet(0);
        responses[bank] = make_item(1, 60, 1, requests[bank].return_sig, requests[bank].return_port, 776 + bank, 0);
        send(requests[bank]);
        send(responses[bank]);
      end
      wait_quiet();
      #(20000.0);
      set_ret_life(1023);
      for (int bank = 0; bank < 4; bank++) begin
        send(replay_item(responses[bank], 1, requests[bank].return_sig, requests[bank].return_port));
      end
      wait_quiet();
    end
    loop_delay = 120.0;
    check_counters("flows");
  endtask

  // PACING
  task automatic test_pacing();
    bit [17:0] capture;
    rx_item predecessor;
    watchdog_ns = 1200000.0;
    set_timeout(3);
    all_loopback(0);
    all_ports_ready(READY_ALWAYS);
    set_pace(1);

    // frames leave at their capture times
    capture = 18'($urandom());
    for (int index = 0; index < 10; index++) begin
      send(free_packet(0, 60 + 4 * $urandom_range(0, 20), capture));
      capture = capture + 18'($urandom_range(0, 25));
    end

    // released out of capture order: a waiting frame between two free ones
    capture = 18'($urandom());
    predecessor = make_return(0);
    send(free_packet(1, 60, capture));
    send(make_item(1, 60, 1, key_of(0, predecessor), 0, 500, capture + 18'd100));
    send(free_packet(1, 64, capture + 18'd110));
    send(free_packet(1, 68, capture + 18'd115));
    send(free_packet(1, 72, capture + 18'd140));
    #(1260.0);
    send_rx(0, predecessor);
    wait_quiet();

    // a MAC reset reloads the replay clock
    capture = 18'($urandom());
    send(free_packet(2, 60, capture));
    send(free_packet(2, 60, capture + 18'd50));
    wait_quiet();
    pulse_mac_reset(2);
    send(free_packet(2, 60, capture + 18'd131079));
    send(free_packet(2, 60, capture + 18'd131099));
    wait_quiet();

    // pacing off: frames leave at once whatever their capture time
    set_pace(0);
    for (int index = 0; index < 6; index++) send(free_packet(index % 4, 60, 18'($urandom())));
    wait_quiet();

    // The late flag needs a hold of about 673.5 us, which takes about 16 s to
    // simulate and would put the runs over their time, so it runs only with
    // +late_hold.
    if ($test$plusargs("late_hold")) late_hold();
    set_timeout(3);
    set_pace(0);
    set_rate(0);
    check_counters("pacing");
  endtask

  // Four packets of port 3 wait for returns that come 673.5 us after their
  // intakes, so each is late when released, with a capture time that is due
  // only 8 us later. The intakes are 64 time-base ticks apart, so that at least
  // one release falls inside each half of the 256-tick cycle of bit 7 of the
  // late limit, at least 32 ticks from its ends.
  task automatic late_hold();
    real hold_ns = 673500.0;
    real spacing_ns = 64.0 * 1000.0 / 24.0;
    rx_item never [4];
    source_item late [4];
    source_item loader;
    bit [17:0] loader_capture;
    realtime intake [4];
    realtime loader_start;
    set_rate(1);
    set_timeout(1023);
    loader_capture = 18'($urandom());
    loader_start = $realtime + hold_ns - 1500.0;
    for (int index = 0; index < 4; index++) begin
      realtime release_at;
      bit [17:0] capture;
      if (index > 0) #(intake[0] + index * spacing_ns - $realtime);
      release_at = $realtime + hold_ns;
      capture = loader_capture + 18'(int'((release_at - loader_start + 8000.0) / 10.24));
      never[index] = make_return(2);
      late[index] = make_item(3, 60, 1, key_of(2, never[index]), 2, 510 + index, capture);
      send(late[index]);
      wait_taken(late[index]);
      intake[index] = $realtime;
    end
    #(100.0);

    // Every MAC clock and hclk stop during the hold to save simulation time.
    // Pacing is off, so no replay clock is loaded until they run again.
    mac_clock_stop = 4'b1111;
    hclk_stop = 1;
    #(loader_start - 1000.0 - $realtime);
    mac_clock_stop = 0;
    hclk_stop = 0;
    set_pace(1);
    #(loader_start - $realtime);
    loader = free_packet(3, 60, loader_capture);
    send(loader);
    wait_delivered(loader);

    for (int index = 0; index < 4; index++) begin
      #(intake[index] + hold_ns - $realtime);
      send_rx(2, never[index]);
    end
    for (int index = 0; index < 4; index++) wait_delivered(late[index], 20000.0);
    wait_quiet();
  endtask

  // REGISTERS
  task automatic ahb_back_to_back(bit [11:0] write_address, bit [31:0] value, bit [11:0] read_address,
                                  output bit [31:0] read_value);
    bit [31:0] ignored;
    bit response;
    @(negedge hclk);
    ahb_address(1, write_address, 3'd2);
    ahb_wait_ready(ignored, response);
    ahb_hwdata = value;
    ahb_address(0, read_address, 3'd2);
    ahb_wait_ready(ignored, response);
    ahb_idle();
    ahb_hwdata = 32'($urandom());
    ahb_wait_ready(read_value, response);
  endtask

  task automatic check_writable(string what);
    reg_expect(REG_TIMEOUT, 32'(int'(scoreboard.timeout_ns / 1000.0)), what);
    reg_expect(REG_RET_LIFE, 32'(int'(scoreboard.ret_life_ns / 1000.0)), what);
    reg_expect(REG_CTRL, ctrl_shadow, what);
    for (int port = 0; port < 4; port++) reg_expect(REG_HASH_MASK + 12'(4 * port), 32'(bench_mask[port]), what);
  endtask

  task automatic test_registers();
    bit [11:0] unmapped [$];
    bit [11:0] counters [$];
    bit [31:0] value;
    watchdog_ns = 60000.0;
    scan_clock_on = 1;
    all_ports_ready(READY_ALWAYS);
    all_loopback(0);

    // reset values
    check_reset_values("reset value");

    // read and write fields; bits outside a field read zero
    set_timeout(1);
    reg_expect(REG_TIMEOUT, 1, "TIMEOUT");
    reg_write(REG_TIMEOUT, 32'hFFFFFEAA);
    scoreboard.set_timeout_us(10'h2AA, $realtime);
    reg_expect(REG_TIMEOUT, 32'h2AA, "TIMEOUT field");
    set_timeout(1023);
    reg_expect(REG_TIMEOUT, 1023, "TIMEOUT");
    reg_write(REG_RET_LIFE, 32'hABCDE555);
    scoreboard.set_ret_life_us(10'h155, $realtime);
    reg_expect(REG_RET_LIFE, 32'h155, "RET_LIFE field");
    for (int port = 0; port < 4; port++) begin
      reg_write(REG_HASH_MASK + 12'(4 * port), 32'hFFFFFFF0 | 32'(port + 9));
      bench_mask[port] = 4'(port + 9);
      scoreboard.hash_mask[port] = bench_mask[port];
    end
    reg_write(REG_CTRL, 32'hFFFFFFFE);
    ctrl_shadow = 32'h2;
    scoreboard.set_pace(1);
    check_writable("fields");
    set_pace(0);

    // read-only registers ignore writes
    counters = {REG_RELEASED, REG_TIMEOUTS, REG_RET_DROPPED, REG_OVF_STALLS, REG_DROPPED};
    for (int port = 0; port < 4; port++) begin
      counters.push_back(REG_RX_FRAMES + 12'(16 * port));
      counters.push_back(REG_RX_BAD + 12'(16 * port));
      counters.push_back(REG_TX_FRAMES + 12'(16 * port));
      counters.push_back(REG_TX_DROPPED + 12'(16 * port));
    end
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFFFFFF);
    foreach (counters[index]) reg_write(counters[index], 32'hFFFFFFFF);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_STATUS, 0, "STATUS after a write");
    foreach (counters[index]) reg_expect(counters[index], 0, "counter after a write");

    // unlisted addresses read zero and ignore writes
    unmapped = {12'h018, 12'h01C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h094, 12'h098, 12'h0FC, 12'h100,
                12'h200, 12'h7FC, 12'h800, 12'hFFC};
    foreach (unmapped[index]) reg_write(unmapped[index], 32'hFFFFFFFF);
    foreach (unmapped[index]) reg_expect(unmapped[index], 0, "unlisted address");
    check_writable("after writes to unlisted addresses");

    // byte and halfword writes are ignored, reads give the whole word
    for (int size = 0; size < 2; size++) begin
      for (int offset = 0; offset < 4; offset += size + 1) begin
        bit [31:0] ignored;
        ahb_transfer(1, REG_TIMEOUT + 12'(offset), 3'(size), 32'h00000000, ignored);
        ahb_transfer(1, REG_RET_LIFE + 12'(offset), 3'(size), 32'hFFFFFFFF, ignored);
        ahb_transfer(1, REG_HASH_MASK + 12'(offset), 3'(size), 32'h00000000, ignored);
        ahb_transfer(1, REG_CTRL + 12'(offset), 3'(size), 32'hFFFFFFFF, ignored);
        ahb_transfer(1, REG_CLEAR + 12'(offset), 3'(size), 32'hFFFFFFFF, ignored);
        ahb_transfer(0, REG_ID, 3'(size), 0, value);
        if (value != ID_VALUE) scoreboard.fail($sformatf("narrow read of ID gives %08h", value));
      end
    end
    check_writable("after narrow writes");
    reg_expect(REG_STATUS, 0, "STATUS after a narrow write to CLEAR");

    // a transfer without hsel, and an idle one, change nothing
    @(negedge hclk);
    ahb_hsel = 0;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1;
    ahb_hsize = 3'd2;
    ahb_haddr = REG_TIMEOUT;
    @(negedge hclk);
    ahb_hwdata = 32'd5;
    ahb_htrans = 2'b00;
    ahb_hsel = 1;
    ahb_haddr = REG_RET_LIFE;
    @(negedge hclk);
    ahb_hwdata = 32'd6;
    ahb_idle();
    check_writable("after unselected and idle transfers");

    // a write followed at once by a read
    ahb_back_to_back(REG_TIMEOUT, 32'd37, REG_TIMEOUT, value);
    scoreboard.set_timeout_us(37, $realtime);
    if (value != 37) scoreboard.fail($sformatf("read right after a write gives %0d", value));
    ahb_back_to_back(REG_HASH_MASK + 12'd12, 32'd6, REG_ID, value);
    bench_mask[3] = 4'd6;
    scoreboard.hash_mask[3] = 4'd6;
    if (value != ID_VALUE) scoreboard.fail("read of ID right after a write");
    check_writable("back-to-back");

    // CLEAR reports busy from the next transfer on, and a CLEAR written while
    // one is busy is kept until busy falls
    ahb_back_to_back(REG_CLEAR, 32'h1, REG_STATUS, value);
    if (!value[1]) scoreboard.fail("STATUS.CLEAR not busy in the transfer after a CLEAR write");
    reg_write(REG_CLEAR, 32'h1);
    clear_tables();
    for (int port = 0; port < 4; port++) set_mask(port, 0);
    set_timeout(1);
    set_ret_life(3);

    // counters from traffic: errored frames, timeouts, too-long packets
    begin
      rx_item frames [$];
      for (int index = 0; index < 8; index++) begin
        frames.push_back(make_return(index % 4));
        frames[index].bad = (index % 3 == 0);
        send(successor(index % 4 ^ 1, frames[index], index % 4, 20 + index));
      end
      for (int index = 0; index < 3; index++) begin
        rx_item missing;
        missing = make_return(index);
        send(successor(index, missing, index, 30 + index));
      end
      send(free_packet(0, 1536));
      send(free_packet(1, 1537));
      send(free_packet(2, 1600));
      send(free_packet(3, 1518));
      #(400.0);
      foreach (frames[index]) send_rx(index % 4, frames[index]);
      wait_quiet();
    end
    check_counters("register counters");
  endtask

  // BACKPRESSURE, ERRORED FRAMES AND SIGNATURE FIELDS
  rx_item pending_frames [4][$];

  task automatic signature_case(int port, frame_spec spec, bit bad = 0);
    rx_item frame;
    frame = make_return(port, -1, spec);
    frame.bad = bad;
    send(successor((port + 1) % 4, frame, port, 200 + spec.kind * 10 + spec.vlan_tags));
    pending_frames[port].push_back(frame);
  endtask

  task automatic flush_cases();
    #(300.0);
    for (int port = 0; port < 4; port++) begin
      foreach (pending_frames[port][index]) send_rx(port, pending_frames[port][index]);
      pending_frames[port] = {};
    end
  endtask

  task automatic test_traffic();
    frame_spec spec;
    watchdog_ns = 80000.0;
    set_timeout(3);

    // random backpressure everywhere, mixed sizes
    all_loopback(1);
    all_ports_ready(READY_RANDOM);
    for (int port = 0; port < 4; port++) begin
      tx_ready_percent[port] = 40 + 15 * port;
      rx_gap_percent[port] = 25;
    end
    source_gap_percent = 30;
    start_generator(4'hF, 0.5, 0, 1);
    #(1500.0);
    stop_generator();
    wait_quiet();
    source_gap_percent = 0;
    for (int port = 0; port < 4; port++) rx_gap_percent[port] = 0;
    all_ports_ready(READY_ALWAYS);
    all_loopback(0);

    // signature fields under each port's masks
    set_mask(1, 4'b0001);
    set_mask(2, 4'b0110);
    set_mask(3, 4'b1111);
    #(100.0);
    for (int port = 0; port < 4; port++) begin
      for (int variant = 0; variant < 13; variant++) begin
        spec = new();
        spec.randomize_tuple();
        spec.length = 60 + 4 * $urandom_range(0, 6);
        case (variant)
          0: spec.protocol = 6;
          1: spec.protocol = 17;
          2: spec.protocol = 1;
          3: begin spec.ihl = 7; spec.length = 80; end
          4: spec.more_fragments = 1;
          5: spec.fragment_offset = 13'($urandom_range(1, 100));
          6: begin spec.randomize_ipv6(); spec.length = 90; end
          7: begin spec.randomize_ipv6(); spec.protocol = 17; spec.length = 80; end
          8: begin spec.randomize_ipv6(); spec.protocol = 58; spec.length = 80; end
          9: begin spec.vlan_tags = 1; spec.length = 70; end
          10: begin spec.vlan_tags = 2; spec.length = 74; end
          11: begin spec.randomize_ipv6(); spec.vlan_tags = 2; spec.length = 100; end
          default: begin spec.randomize_ipv6(); spec.length = 60; end
        endcase
        signature_case(port, spec, variant % 4 == 1);
      end
    end
    flush_cases();

    // frames that differ only in masked or rewritten fields return the same signature
    for (int port = 1; port < 4; port++) begin
      rx_item original;
      rx_item changed;
      original = make_return(port);
      send(successor(port ^ 1, original, port, 260 + port));
      changed = new();
      changed.data = original.data;
      changed.data[22] = changed.data[22] - 8'd1;
      changed.data[24] = changed.data[24] ^ 8'h5A;
      if (bench_mask[port][0]) changed.data[26] = changed.data[26] ^ 8'hFF;
      if (bench_mask[port][2]) changed.data[34] = changed.data[34] ^ 8'h11;
      changed.header_word = header_word(changed.data);
      if (key_of(port, changed) != key_of(port, original)) scoreboard.fail("bench: masked change moved the signature");
      #(200.0);
      send_rx(port, changed);
    end

    // frames other than IP carry only their addresses and EtherType
    for (int index = 0; index < 4; index++) begin
      spec = new();
      spec.kind = KIND_OTHER;
      spec.vlan_tags = index % 3;
      spec.destination_mac = {16'h0200, 32'($urandom())};
      spec.length = 60;
      signature_case(0, spec);
    end
    flush_cases();
    wait_quiet();
    check_counters("traffic");
  endtask

  // One process for each test keeps each process small enough to compile
  bit test_go = 0;
  bit test_done = 0;

  initial begin : workload_run
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin : sizes_run
    wait (test_go);
    if (test_name == "sizes") begin
      test_sizes();
      test_done = 1;
    end
  end

  initial begin : latency_run
    wait (test_go);
    if (test_name == "latency") begin
      test_latency();
      test_done = 1;
    end
  end

  initial begin : rate_switch_run
    wait (test_go);
    if (test_name == "rate_switch") begin
      test_rate_switch();
      test_done = 1;
    end
  end

  initial begin : reset_alone_run
    wait (test_go);
    if (test_name == "reset_alone") begin
      test_reset_alone();
      test_done = 1;
    end
  end

  initial begin : reset_all_run
    wait (test_go);
    if (test_name == "reset_all") begin
      test_reset_all();
      test_done = 1;
    end
  end

  initial begin : hold_run
    wait (test_go);
    if (test_name == "hold") begin
      test_hold();
      test_done = 1;
    end
  end

  initial begin : sets_run
    wait (test_go);
    if (test_name == "sets") begin
      test_sets();
      test_done = 1;
    end
  end

  initial begin : flows_run
    wait (test_go);
    if (test_name == "flows") begin
      test_flows();
      test_done = 1;
    end
  end

  initial begin : pacing_run
    wait (test_go);
    if (test_name == "pacing") begin
      test_pacing();
      test_done = 1;
    end
  end

  initial begin : registers_run
    wait (test_go);
    if (test_name == "registers") begin
      test_registers();
      test_done = 1;
    end
  end

  initial begin : traffic_run
    wait (test_go);
    if (test_name == "traffic") begin
      test_traffic();
      test_done = 1;
    end
  end

  initial begin : main
    int seed;
    scoreboard = new();
    for (int port = 0; port < 4; port++) begin
      rx_queue[port] = {};
      rx_current[port] = null;
      candidates[port] = {};
      tx_bytes[port] = {};
      tx_data_seen[port] = 0;
      tx_keep_seen[port] = 0;
    end
    source_queue = {};
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace_words = $test$plusargs("trace_words");
    scoreboard.verbose = $test$plusargs("verbose");
    self_check();
    case (test_name)
      "workload", "sizes", "latency", "rate_switch", "reset_alone", "reset_all", "hold", "sets", "flows",
      "pacing", "registers", "traffic": begin
        initial_reset();
        test_go = 1;
        wait (test_done);
      end
      default: scoreboard.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
