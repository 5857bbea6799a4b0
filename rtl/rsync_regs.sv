// AHB-Lite register block with configuration outputs and core-domain counters.
module rsync_regs (
  // FABRIC DOMAIN
  input  logic            hclk,
  input  logic            hclk_rst_n,       // synchronized rst_hclk_n
  input  logic            core_rst_hclk_n,  // rst_core_n synchronized on hclk

  input  logic            ahb_hsel,
  input  logic [11:0]     ahb_haddr,
  input  logic [1:0]      ahb_htrans,
  input  logic            ahb_hwrite,
  input  logic [2:0]      ahb_hsize,
  input  logic [31:0]     ahb_hwdata,
  input  logic            ahb_hready,
  output logic            ahb_hreadyout,
  output logic [31:0]     ahb_hrdata,
  output logic            ahb_hresp,

  // CONFIGURATION, QUASI-STATIC
  output logic            cfg_rate50,
  output logic [3:0]      cfg_port_rate50,      // one copy a partition
  output logic [3:0]      cfg_port_pace_en,     // one copy a partition
  output logic [3:0][3:0] cfg_port_hash_mask,

  // CORE DOMAIN
  input  logic            clk,
  input  logic            rst_n,
  output logic            rate50_core,
  output logic [9:0]      timeout_us_core,
  output logic [9:0]      ret_life_us_core,
  output logic            clear_tables,
  input  logic            clear_busy,
  input  logic [3:0]      event_rx_frame,
  input  logic [3:0]      event_rx_bad,
  input  logic [3:0]      event_tx_frame,
  input  logic [3:0]      event_tx_dropped,
  input  logic [3:0]      event_tx_cut,
  input  logic [1:0]      event_released,
  input  logic            event_timeout,
  input  logic            event_ret_dropped,
  input  logic            event_overflow_stall,
  input  logic            event_dropped
);

  localparam logic [31:0] BLOCK_ID = 32'h5253594E;

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_TIMEOUT = 10'h003;
  localparam logic [9:0] ADDRESS_RET_LIFE = 10'h004;
  localparam logic [9:0] ADDRESS_CLEAR = 10'h005;

  logic        config_reset;
  logic        rate50_written;
  logic [9:0]  cfg_timeout_us;
  logic [9:0]  cfg_ret_life_us;
  logic [3:0]  rate_hold;
  logic        pace_en;
  logic [3:0][3:0] hash_mask;
  logic        transfer;
  logic        phase_valid;
  logic        phase_write;
  logic        phase_word;
  logic [9:0]  phase_address;    // word address
  logic        phase_counter;
  logic        address_counter;
  logic [4:0]  address_index;
  logic        counter_wait;
  logic [4:0]  read_index;
  logic        read_request;
  logic        read_acknowledge;
  logic        read_done;
  logic [31:0] read_value;
  logic [31:0] counter_value;
  logic        write_enable;
  logic        clear_request;
  logic        clear_again;
  logic        clear_acknowledge;
  logic        clear_done;
  logic        rate50_status;
  logic        limit_request;
  logic        limit_acknowledge;
  logic [9:0]  limit_timeout_us;    // held while limit_request is high
  logic [9:0]  limit_ret_life_us;
  logic [31:0] register_value;
  logic        core_read_acknowledge;
  logic        core_clear_acknowledge;
  logic        core_limit_acknowledge;

  // Configuration survives a reset of either domain alone
  assign config_reset = !hclk_rst_n && !core_rst_hclk_n;

  // ADDRESS PHASE
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];

  // Counters: 0x040 + 16n + 4k gives index 4n + k, 0x080 to 0x090 give 16 to 20
  always_comb begin
    address_counter = 1'b0;
    address_index = 5'd0;
    if (ahb_haddr[11:6] == 6'h01) begin
      address_counter = 1'b1;
      address_index = {1'b0, ahb_haddr[5:2]};
    end else if (ahb_haddr[11:5] == 7'h04 && ahb_haddr[4:2] <= 3'd4) begin
      address_counter = 1'b1;
      address_index = {2'b10, ahb_haddr[4:2]};
    end
  end

  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      phase_valid <= 1'b0;
      phase_write <= 1'b0;
      phase_counter <= 1'b0;
    end else if (ahb_hready) begin
      phase_valid <= transfer;
      phase_write <= transfer && ahb_hwrite;
      phase_counter <= transfer && !ahb_hwrite && address_counter;
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      phase_word <= ahb_hsize == 3'b010;
      phase_address <= ahb_haddr[11:2];
      if (!ahb_hwrite && address_counter) begin
        read_index <= address_index;
      end
    end
  end

  // COUNTER READ
  // Four-phase handshake: the request is raised only once the previous
  // acknowledge has fallen, so a reset of either side alone leaves it clean.
  assign read_done = counter_wait && read_request && read_acknowledge;

  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      counter_wait <= 1'b0;
      read_request <= 1'b0;
      ahb_hreadyout <= 1'b0;
    end else begin
      if (transfer && !ahb_hwrite && address_counter) begin
        counter_wait <= 1'b1;
        ahb_hreadyout <= 1'b0;
      end else if (read_done) begin
        counter_wait <= 1'b0;
        ahb_hreadyout <= 1'b1;
      end else if (!counter_wait) begin
        ahb_hreadyout <= 1'b1;
      end
      if (counter_wait && !read_request && !read_acknowledge) begin
        read_request <= 1'b1;
      end else if (read_done) begin
        read_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (read_done) begin
      counter_value <= read_value;
    end
  end

  rsync_sync #(.WIDTH(1), .STAGES(2)) u_read_sync (
    .clk (hclk),
    .d   (core_read_acknowledge),
    .q   (read_acknowledge)
  );

  // REGISTER WRITES
  assign write_enable = phase_valid && phase_write && phase_word;

  always_ff @(posedge hclk) begin
    if (config_reset) begin
      rate50_written <= 1'b0;
      pace_en <= 1'b0;
      cfg_timeout_us <= 10'd100;
      cfg_ret_life_us <= 10'd100;
      hash_mask <= '0;
    end else if (write_enable) begin
      if (phase_address == ADDRESS_CTRL) begin
        rate50_written <= ahb_hwdata[0];
        pace_en <= ahb_hwdata[1];
      end
      if (phase_address == ADDRESS_TIMEOUT) begin
        cfg_timeout_us <= ahb_hwdata[9:0];
      end
      if (phase_address == ADDRESS_RET_LIFE) begin
        cfg_ret_life_us <= ahb_hwdata[9:0];
      end
      for (int port = 0; port < 4; port++) begin
        if (phase_address == 10'h008 + 10'(port)) begin
          hash_mask[port] <= ahb_hwdata[3:0];
        end
      end
    end
  end

  // RATE SELECT
  // The clock muxes need their select held for eight cycles of the slower
  // input (20.5 ns at clk_mac50), so a change of the rate bit reaches them
  // only once the previous change is 16 hclk cycles (64 ns) old.
  always_ff @(posedge hclk) begin
    if (config_reset) begin
      cfg_rate50 <= 1'b0;
      rate_hold <= 4'd0;
    end else if (rate_hold != 4'd0) begin
      rate_hold <= rate_hold - 4'd1;
    end else if (rate50_written != cfg_rate50) begin
      cfg_rate50 <= rate50_written;
      rate_hold <= 4'd15;
    end
  end

  // PARTITION COPIES
  // Each partition takes its configuration from a register of its own, so
  // that the register can sit beside it. The copies follow the registers
  // that read back one hclk cycle later, and the rate and pacing copies pass
  // along the partition row from port 0 to port 3. Being later, no copy is
  // a duplicate that synthesis could merge with another.
  always_ff @(posedge hclk) begin
    if (config_reset) begin
      cfg_port_rate50 <= '0;
      cfg_port_pace_en <= '0;
      cfg_port_hash_mask <= '0;
    end else begin
      cfg_port_rate50 <= {cfg_port_rate50[2:0], cfg_rate50};
      cfg_port_pace_en <= {cfg_port_pace_en[2:0], pace_en};
      cfg_port_hash_mask <= hash_mask;
    end
  end

  // TIMEOUT AND RET_LIFE TO THE CORE
  // The core takes both words whole through a four-phase handshake that
  // runs without pause, so a write reaches the core within two rounds and
  // a reset of either side alone is followed by a fresh copy. The held
  // words load only while request and acknowledge are both low, and not
  // during a reset of hclk, which can cut a request short while the core
  // is still taking the words.
  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      limit_request <= 1'b0;
    end else if (!limit_request && !limit_acknowledge) begin
      limit_request <= 1'b1;
    end else if (limit_request && limit_acknowledge) begin
      limit_request <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (hclk_rst_n && !limit_request && !limit_acknowledge) begin
      limit_timeout_us <= cfg_timeout_us;
      limit_ret_life_us <= cfg_ret_life_us;
    end
  end

  rsync_sync #(.WIDTH(1), .STAGES(2)) u_limit_sync (
    .clk (hclk),
    .d   (core_limit_acknowledge),
    .q   (limit_acknowledge)
  );

  // TABLE CLEAR
  // A write while a clear runs starts one more clear after it.
  assign clear_done = clear_request && clear_acknowledge;

  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      clear_request <= 1'b0;
      clear_again <= 1'b0;
    end else begin
      if (write_enable && phase_address == ADDRESS_CLEAR && ahb_hwdata[0]) begin
        if (clear_request || clear_acknowledge) begin
          clear_again <= 1'b1;
        end else begin
          clear_request <= 1'b1;
        end
      end else if (clear_again && !clear_request && !clear_acknowledge) begin
        clear_again <= 1'b0;
        clear_request <= 1'b1;
      end
      if (clear_done) begin
        clear_request <= 1'b0;
      end
    end
  end

  rsync_sync #(.WIDTH(2), .STAGES(2)) u_status_sync (
    .clk (hclk),
    .d   ({core_clear_acknowledge, rate50_core}),
    .q   ({clear_acknowledge, rate50_status})
  );

  // READ DATA
  always_comb begin
    register_value = 32'd0;
    case (phase_address)
      ADDRESS_ID:       register_value = BLOCK_ID;
      ADDRESS_CTRL:     register_value = {30'd0, pace_en, rate50_written};
      ADDRESS_STATUS:   register_value = {30'd0, clear_request || clear_again || clear_acknowledge, rate50_status};
      ADDRESS_TIMEOUT:  register_value = {22'd0, cfg_timeout_us};
      ADDRESS_RET_LIFE: register_value = {22'd0, cfg_ret_life_us};
      10'h008:          register_value = {28'd0, hash_mask[0]};
      10'h009:          register_value = {28'd0, hash_mask[1]};
      10'h00A:          register_value = {28'd0, hash_mask[2]};
      10'h00B:          register_value = {28'd0, hash_mask[3]};
      default:          register_value = 32'd0;
    endcase
  end

  assign ahb_hrdata = (!phase_valid || phase_write) ? 32'd0 :
                      phase_counter ? counter_value : register_value;
  assign ahb_hresp = 1'b0;

  // CORE SIDE
  rsync_regs_core u_core (
    .clk                  (clk),
    .rst_n                (rst_n),
    .event_rx_frame       (event_rx_frame),
    .event_rx_bad         (event_rx_bad),
    .event_tx_frame       (event_tx_frame),
    .event_tx_dropped     (event_tx_dropped),
    .event_tx_cut         (event_tx_cut),
    .event_released       (event_released),
    .event_timeout        (event_timeout),
    .event_ret_dropped    (event_ret_dropped),
    .event_overflow_stall (event_overflow_stall),
    .event_dropped        (event_dropped),
    .read_request         (read_request),
    .read_index           (read_index),
    .read_acknowledge     (core_read_acknowledge),
    .read_value           (read_value),
    .clear_request        (clear_request),
    .clear_acknowledge    (core_clear_acknowledge),
    .limit_request        (limit_request),
    .limit_timeout_us     (limit_timeout_us),
    .limit_ret_life_us    (limit_ret_life_us),
    .limit_acknowledge    (core_limit_acknowledge),
    .timeout_us           (timeout_us_core),
    .ret_life_us          (ret_life_us_core),
    .clear_tables         (clear_tables),
    .clear_busy           (clear_busy),
    .cfg_rate50           (cfg_rate50),
    .rate50               (rate50_core)
  );

endmodule
