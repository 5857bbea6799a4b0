// Unit testbench of the register block: AHB-Lite accesses, counters, table clear and resets.
`timescale 1ns/1ps

module top_regs_tb;

  logic hclk = 1'b0;
  logic clk = 1'b0;
  logic hclk_rst_n = 1'b0;
  logic core_rst_hclk_n = 1'b0;
  logic rst_n = 1'b0;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  logic            cfg_rate50;
  logic [3:0]      cfg_port_rate50;
  logic [3:0]      cfg_port_pace_en;
  logic [3:0][3:0] cfg_port_hash_mask;
  logic            rate50_core;
  logic [9:0]      timeout_us_core;
  logic [9:0]      ret_life_us_core;
  logic            clear_tables;
  logic            clear_busy = 1'b0;

  logic [3:0] event_rx_frame = '0;
  logic [3:0] event_rx_bad = '0;
  logic [3:0] event_tx_frame = '0;
  logic [3:0] event_tx_dropped = '0;
  logic [3:0] event_tx_cut = '0;
  logic [1:0] event_released = '0;
  logic       event_timeout = 1'b0;
  logic       event_ret_dropped = 1'b0;
  logic       event_overflow_stall = 1'b0;
  logic       event_dropped = 1'b0;

  always #2.0 hclk = !hclk;
  always #0.416667 clk = !clk;

  rsync_regs u_regs (
    .hclk (hclk), .hclk_rst_n (hclk_rst_n), .core_rst_hclk_n (core_rst_hclk_n),
    .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr), .ahb_htrans (ahb_htrans), .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (ahb_hsize), .ahb_hwdata (ahb_hwdata), .ahb_hready (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout), .ahb_hrdata (ahb_hrdata), .ahb_hresp (ahb_hresp),
    .cfg_rate50 (cfg_rate50),
    .cfg_port_rate50 (cfg_port_rate50), .cfg_port_pace_en (cfg_port_pace_en),
    .cfg_port_hash_mask (cfg_port_hash_mask),
    .clk (clk), .rst_n (rst_n), .rate50_core (rate50_core),
    .timeout_us_core (timeout_us_core), .ret_life_us_core (ret_life_us_core),
    .clear_tables (clear_tables), .clear_busy (clear_busy),
    .event_rx_frame (event_rx_frame), .event_rx_bad (event_rx_bad), .event_tx_frame (event_tx_frame),
    .event_tx_dropped (event_tx_dropped), .event_tx_cut (event_tx_cut), .event_released (event_released), .event_timeout (event_timeout),
    .event_ret_dropped (event_ret_dropped), .event_overflow_stall (event_overflow_stall),
    .event_dropped (event_dropped)
  );

  int errors = 0;
  int clears = 0;
  int max_wait = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // STAND-IN FOR THE MATCH'S CLEAR
  int clear_left = 0;

  always @(posedge clk) begin
    if (clear_tables) begin
      clears++;
      clear_busy <= 1'b1;
      clear_left = 40;
    end else if (clear_left > 0) begin
      clear_left--;
      if (clear_left == 0) clear_busy <= 1'b0;
    end
  end

  // RATE SELECT HOLD
  // Every rate output, the core root's and each partition's copy, keeps a
  // value for at least 16 hclk cycles once it changes.
  realtime rate_changed [5] = '{default: -1.0e9};
  logic [4:0] rate_seen = '0;
  int rate_changes = 0;

  always @(posedge hclk) begin
    logic [4:0] rate_now;
    rate_now = {cfg_port_rate50, cfg_rate50};
    for (int index = 0; index < 5; index++) begin
      if (rate_now[index] !== rate_seen[index]) begin
        if ($realtime - rate_changed[index] < 63.9) begin
          fail($sformatf("rate output %0d changed %.1f ns after its last change", index, $realtime - rate_changed[index]));
        end
        rate_changed[index] = $realtime;
        rate_changes++;
      end
    end
    rate_seen = rate_now;
  end

  // TIMEOUT AND RET_LIFE CORE COPIES
  // Each copy may show only the value before a change or the value after it,
  // and must show the latter from the change's bound on.
  logic [9:0] limit_before [2] = '{default: 10'd100};
  logic [9:0] limit_after [2] = '{default: 10'd100};
  realtime    limit_since [2] = '{default: 0.0};
  realtime    limit_bound [2] = '{default: 0.0};
  bit         limit_arrived [2] = '{default: 1'b1};
  realtime    limit_worst = 0.0;
  int         limit_changes = 0;
  bit         limit_checking = 1'b0;

  task automatic limit_settle(int index);
    if (!limit_arrived[index] && $realtime < limit_since[index] + limit_bound[index]) begin
      #(limit_since[index] + limit_bound[index] - $realtime);
    end
  endtask

  task automatic limit_change(int index, logic [9:0] value, realtime since, realtime bound);
    limit_settle(index);
    limit_before[index] = limit_after[index];
    limit_after[index] = value;
    limit_since[index] = since;
    limit_bound[index] = bound;
    limit_arrived[index] = (limit_before[index] == value);
  endtask

  always @(negedge clk) begin
    if (limit_checking) begin
      for (int index = 0; index < 2; index++) begin
        logic [9:0] copy;
        string name;
        copy = index ? ret_life_us_core : timeout_us_core;
        name = index ? "RET_LIFE" : "TIMEOUT";
        if (copy === limit_after[index]) begin
          if (!limit_arrived[index]) begin
            limit_arrived[index] = 1'b1;
            limit_changes++;
            if ($realtime - limit_since[index] > limit_worst) limit_worst = $realtime - limit_since[index];
          end
        end else if (limit_arrived[index] || copy !== limit_before[index]) begin
          fail($sformatf("%s core copy shows %0d, expected %0d%s", name, copy, limit_after[index],
                         limit_arrived[index] ? "" : $sformatf(" or %0d", limit_before[index])));
          limit_arrived[index] = 1'b1;
        end else if ($realtime > limit_since[index] + limit_bound[index]) begin
          fail($sformatf("%s core copy still %0d %.1f ns after the change to %0d", name, copy,
                         $realtime - limit_since[index], limit_after[index]));
          limit_arrived[index] = 1'b1;
        end
      end
    end
  end

  // AHB MASTER
  // Signals change at the falling edge; hready is looked at there, before the
  // rising edge that uses it.
  task automatic transfer(logic write, logic [11:0] address, logic [31:0] data, logic [2:0] size, output logic [31:0] read_data);
    int waits;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    while (!ahb_hreadyout) @(negedge hclk);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'hDEAD_BEEF;
    waits = 0;
    while (!ahb_hreadyout) begin
      @(negedge hclk);
      waits++;
      if (waits > 200) begin
        fail("transfer never completes");
        break;
      end
    end
    if (waits > max_wait) max_wait = waits;
    if (ahb_hresp) fail("error response");
    read_data = ahb_hrdata;
  endtask

  // A write takes effect at the rising edge after the transfer returns. A
  // second write to TIMEOUT or RET_LIFE waits until the core copy has taken
  // the first, because the handshake may skip a value held for one round.
  task automatic write_word(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    if (address == 12'h00C) limit_settle(0);
    if (address == 12'h010) limit_settle(1);
    transfer(1'b1, address, data, 3'b010, unused);
    if (address == 12'h00C) limit_change(0, data[9:0], $realtime + 2.0, 80.0);
    if (address == 12'h010) limit_change(1, data[9:0], $realtime + 2.0, 80.0);
  endtask

  task automatic expect_word(logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    transfer(1'b0, address, 32'd0, 3'b010, data);
    if (data !== value) fail($sformatf("read of %h gave %h, expected %h", address, data, value));
  endtask

  // CORE EVENTS
  task automatic pulse_events(int counter, int count);
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      if (counter < 16) begin
        case (counter % 4)
          0: event_rx_frame[counter / 4] = 1'b1;
          1: event_rx_bad[counter / 4] = 1'b1;
          2: event_tx_frame[counter / 4] = 1'b1;
          default: event_tx_dropped[counter / 4] = 1'b1;
        endcase
      end else begin
        case (counter)
          16: event_released = (index % 2 == 0) ? 2'b11 : 2'b01;
          17: event_timeout = 1'b1;
          18: event_ret_dropped = 1'b1;
          19: event_overflow_stall = 1'b1;
          default: event_dropped = 1'b1;
        endcase
      end
      @(negedge clk);
      event_rx_frame = '0;
      event_rx_bad = '0;
      event_tx_frame = '0;
      event_tx_dropped = '0;
      event_released = '0;
      event_timeout = 1'b0;
      event_ret_dropped = 1'b0;
      event_overflow_stall = 1'b0;
      event_dropped = 1'b0;
    end
  endtask

  function automatic logic [11:0] counter_address(int counter);
    return counter < 16 ? 12'(12'h040 + 16 * (counter / 4) + 4 * (counter % 4)) : 12'(12'h080 + 4 * (counter - 16));
  endfunction

  function automatic int released_total(int count);
    return count + (count + 1) / 2;
  endfunction

  // RESETS
  // A core reset returns both core copies to 100 at its first edge, and the
  // written values come back within 80 ns of its end. The configuration
  // returns to 100 only when both resets are asserted together.
  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 1'b0;
    for (int index = 0; index < 2; index++) limit_change(index, 10'd100, $realtime, 1.0);
  endtask

  task automatic core_reset_release(bit configuration_reset);
    logic [9:0] written [2];
    for (int index = 0; index < 2; index++) begin
      written[index] = configuration_reset ? 10'd100 : limit_before[index];
    end
    @(negedge clk);
    rst_n = 1'b1;
    for (int index = 0; index < 2; index++) limit_change(index, written[index], $realtime, 80.0);
  endtask

  // Each reset is held for the specification's minimum of 32 hclk cycles; the
  // synchronized versions change at their own clock edges.
  task automatic reset(bit fabric, bit core);
    @(negedge hclk);
    if (fabric) hclk_rst_n = 1'b0;
    if (core) begin
      core_rst_hclk_n = 1'b0;
      core_reset_assert();
    end
    repeat (32) @(negedge hclk);
    hclk_rst_n = 1'b1;
    core_rst_hclk_n = 1'b1;
    if (core) core_reset_release(fabric);
    else @(negedge clk);
  endtask

  task automatic check_defaults();
    expect_word(12'h000, 32'h5253594E);
    expect_word(12'h004, 32'd0);
    expect_word(12'h00C, 32'd100);
    expect_word(12'h010, 32'd100);
    for (int port = 0; port < 4; port++) expect_word(12'(12'h020 + 4 * port), 32'd0);
  endtask

  task automatic write_config();
    write_word(12'h004, 32'h0000_0002);
    write_word(12'h00C, 32'd517);
    write_word(12'h010, 32'd33);
    for (int port = 0; port < 4; port++) write_word(12'(12'h020 + 4 * port), 32'(port + 9));
  endtask

  task automatic check_config();
    expect_word(12'h004, 32'h0000_0002);
    expect_word(12'h00C, 32'd517);
    expect_word(12'h010, 32'd33);
    for (int port = 0; port < 4; port++) expect_word(12'(12'h020 + 4 * port), 32'(port + 9));
    if (timeout_us_core != 10'd517 || ret_life_us_core != 10'd33 || cfg_port_pace_en != 4'hF) begin
      fail("configuration outputs do not follow the registers");
    end
    for (int port = 0; port < 4; port++) begin
      if (cfg_port_hash_mask[port] != 4'(port + 9)) fail($sformatf("hash mask copy of port %0d does not follow", port));
    end
  endtask

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    string test;
    logic [31:0] data;
    if (!$value$plusargs("test=%s", test)) test = "access";
    repeat (4) @(negedge hclk);
    if (ahb_hreadyout) fail("hreadyout high in reset");
    reset(1'b1, 1'b1);
    limit_checking = 1'b1;

    case (test)
      "access": begin
        // First access right after the reset ends
        check_defaults();
        write_config();
        check_config();
        expect_word(12'h0FC, 32'd0);
        expect_word(12'h094, 32'd0);
        write_word(12'h0FC, 32'hFFFF_FFFF);
        // Byte and halfword writes are ignored
        transfer(1'b1, 12'h00C, 32'd7, 3'b000, data);
        transfer(1'b1, 12'h00C, 32'd7, 3'b001, data);
        expect_word(12'h00C, 32'd517);

        // Rate as seen at the core root
        write_word(12'h004, 32'h0000_0001);
        repeat (10) @(negedge hclk);
        expect_word(12'h008, 32'h0000_0001);
        if (!cfg_rate50 || !rate50_core) fail("rate bit not passed on");
        write_word(12'h004, 32'h0000_0000);
        repeat (10) @(negedge hclk);
        expect_word(12'h008, 32'h0000_0000);

        // Rapid rate writes: CTRL reads each value at once, and the outputs
        // end on the last one written
        for (int index = 0; index < 6; index++) begin
          write_word(12'h004, 32'(index % 2 == 0));
          expect_word(12'h004, 32'(index % 2 == 0));
        end
        write_word(12'h004, 32'h0000_0001);
        repeat (40) @(negedge hclk);
        if (!cfg_rate50 || cfg_port_rate50 != 4'hF) fail("rate outputs do not end on the last write");
        write_word(12'h004, 32'h0000_0000);
        repeat (40) @(negedge hclk);
        if (cfg_rate50 || cfg_port_rate50 != 4'h0) fail("rate outputs do not end on the last write");
        if (rate_changes < 20) fail($sformatf("only %0d rate output changes", rate_changes));

        // Counters, each with its own count
        for (int counter = 0; counter < 21; counter++) pulse_events(counter, counter + 1);
        repeat (4) @(negedge clk);
        for (int counter = 0; counter < 21; counter++) begin
          expect_word(counter_address(counter), 32'(counter == 16 ? released_total(counter + 1) : counter + 1));
        end
        $display("counter reads take at most %0d wait states", max_wait);

        // A partition's cut frame counts in TX_DROPPED, alone or with a release drop
        for (int port = 0; port < 4; port++) begin
          @(negedge clk);
          event_tx_cut[port] = 1'b1;
          event_tx_dropped[port] = 1'b1;
          @(negedge clk);
          event_tx_dropped = '0;
          @(negedge clk);
          event_tx_cut = '0;
        end
        repeat (4) @(negedge clk);
        for (int port = 0; port < 4; port++) begin
          expect_word(counter_address(4 * port + 3), 32'(4 * port + 4 + 3));
        end
        if (max_wait == 0) fail("counter reads take no wait states");

        // Table clear, and a second write while it runs
        write_word(12'h014, 32'd1);
        expect_word(12'h008, 32'h0000_0002);
        write_word(12'h014, 32'd1);
        repeat (200) @(negedge hclk);
        expect_word(12'h008, 32'h0000_0000);
        if (clears != 2) fail($sformatf("%0d table clears, expected 2", clears));
        expect_word(12'h014, 32'd0);
      end
      "resets": begin
        write_config();
        pulse_events(20, 5);

        // hclk reset alone keeps configuration and counters
        reset(1'b1, 1'b0);
        check_config();
        expect_word(12'h090, 32'd5);

        // core reset alone keeps configuration and clears counters
        reset(1'b0, 1'b1);
        check_config();
        expect_word(12'h090, 32'd0);

        // core reset while a counter read waits: the read ends after it
        pulse_events(17, 3);
        fork
          expect_word(12'h084, 32'd0);
          begin
            core_reset_assert();
            repeat (200) @(negedge clk);
            core_reset_release(1'b0);
          end
        join

        // hclk reset in the middle of a counter read
        pulse_events(18, 4);
        fork
          begin
            @(negedge hclk);
            ahb_hsel = 1'b1;
            ahb_htrans = 2'b10;
            ahb_haddr = 12'h088;
            ahb_hwrite = 1'b0;
            @(negedge hclk);
            ahb_hsel = 1'b0;
            ahb_htrans = 2'b00;
          end
          begin
            repeat (2) @(negedge hclk);
            reset(1'b1, 1'b0);
          end
        join
        expect_word(12'h088, 32'd4);
        check_config();

        // Both together reset the configuration
        reset(1'b1, 1'b1);
        check_defaults();
      end
      "limits": begin
        int seed;
        logic [9:0] value;
        if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

        // Writes at random points of the free-running handshake
        for (int trial = 0; trial < 60; trial++) begin
          repeat ($urandom_range(0, 23)) @(negedge hclk);
          value = 10'($urandom_range(1, 1023));
          if (trial % 3 != 1) write_word(12'h00C, {$urandom()} << 10 | 32'(value));
          value = 10'($urandom_range(1, 1023));
          if (trial % 3 != 0) write_word(12'h010, {$urandom()} << 10 | 32'(value));
        end
        #(100.0);
        $display("limits: %0d copy changes, slowest %.1f ns after its write", limit_changes, limit_worst);
        if (limit_changes < 75) fail($sformatf("only %0d of at least 75 copy changes seen", limit_changes));

        // Resets of one side alone at random points of the handshake
        limit_worst = 0.0;
        for (int trial = 0; trial < 12; trial++) begin
          repeat ($urandom_range(0, 23)) @(negedge hclk);
          if (trial % 2 == 0) reset(1'b0, 1'b1);
          else reset(1'b1, 1'b0);
          #(100.0);
          if (timeout_us_core !== limit_after[0] || ret_life_us_core !== limit_after[1]) begin
            fail("core copies do not hold the written values after a reset of one side");
          end
        end
        $display("limits: slowest %.1f ns after the end of a core reset", limit_worst);

        // Both together return the copies to 100
        reset(1'b1, 1'b1);
        #(100.0);
        if (timeout_us_core !== 10'd100 || ret_life_us_core !== 10'd100) fail("core copies not 100 after both resets");
      end
      default: fail($sformatf("unknown test %s", test));
    endcase

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
