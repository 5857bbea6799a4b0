// Core-domain side of the register block: counters, counter reads and table clear.
module rsync_regs_core (
  input  logic        clk,
  input  logic        rst_n,

  // COUNTER EVENTS
  input  logic [3:0]  event_rx_frame,
  input  logic [3:0]  event_rx_bad,
  input  logic [3:0]  event_tx_frame,
  input  logic [3:0]  event_tx_dropped,
  input  logic [3:0]  event_tx_cut,
  input  logic [1:0]  event_released,
  input  logic        event_timeout,
  input  logic        event_ret_dropped,
  input  logic        event_overflow_stall,
  input  logic        event_dropped,

  // COUNTER READ, FOUR-PHASE HANDSHAKE FROM HCLK
  input  logic        read_request,      // asynchronous
  input  logic [4:0]  read_index,        // stable while read_request is high
  output logic        read_acknowledge,
  output logic [31:0] read_value,        // stable while read_acknowledge is high

  // TABLE CLEAR, FOUR-PHASE HANDSHAKE FROM HCLK
  input  logic        clear_request,     // asynchronous
  output logic        clear_acknowledge,
  output logic        clear_tables,
  input  logic        clear_busy,

  // TIMEOUT AND RET_LIFE, FOUR-PHASE HANDSHAKE FROM HCLK
  input  logic        limit_request,     // asynchronous
  input  logic [9:0]  limit_timeout_us,  // stable while limit_request is high
  input  logic [9:0]  limit_ret_life_us,
  output logic        limit_acknowledge,
  output logic [9:0]  timeout_us,
  output logic [9:0]  ret_life_us,

  // RATE AS SEEN AT THE CORE ROOT
  input  logic        cfg_rate50,        // asynchronous
  output logic        rate50
);

  localparam int COUNTERS = 21;

  // Index: 4n + {RX_FRAMES, RX_BAD, TX_FRAMES, TX_DROPPED} of port n, then
  // RELEASED, TIMEOUTS, RET_DROPPED, OVF_STALLS, DROPPED
  logic [COUNTERS-1:0][1:0]  increment;
  logic [COUNTERS-1:0][31:0] counter;
  logic        read_seen;
  logic        clear_seen;
  logic        limit_seen;
  logic [1:0]  clear_state;

  localparam logic [1:0] CLEAR_IDLE = 2'd0;
  localparam logic [1:0] CLEAR_PULSE = 2'd1;
  localparam logic [1:0] CLEAR_WAIT = 2'd2;
  localparam logic [1:0] CLEAR_DONE = 2'd3;

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        increment[4 * port + 0] <= 2'(event_rx_frame[port]);
        increment[4 * port + 1] <= 2'(event_rx_bad[port]);
        increment[4 * port + 2] <= 2'(event_tx_frame[port]);
        increment[4 * port + 3] <= 2'(event_tx_dropped[port]) + 2'(event_tx_cut[port]);
      end
      increment[16] <= 2'(event_released[0]) + 2'(event_released[1]);
      increment[17] <= 2'(event_timeout);
      increment[18] <= 2'(event_ret_dropped);
      increment[19] <= 2'(event_overflow_stall);
      increment[20] <= 2'(event_dropped);
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!rst_n) begin
        counter[index] <= 32'd0;
      end else begin
        counter[index] <= counter[index] + 32'(increment[index]);
      end
    end
  end

  // COUNTER READ
  rsync_sync #(.WIDTH(1), .STAGES(2)) u_read_sync (
    .clk (clk),
    .d   (read_request),
    .q   (read_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_acknowledge <= 1'b0;
    end else begin
      read_acknowledge <= read_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (read_seen && !read_acknowledge) begin
      read_value <= 32'(read_index) < COUNTERS ? counter[read_index] : 32'd0;
    end
  end

  // TABLE CLEAR
  // The match raises clear_busy in the cycle after clear_tables, so the
  // acknowledge waits from then on for it to fall.
  rsync_sync #(.WIDTH(1), .STAGES(2)) u_clear_sync (
    .clk (clk),
    .d   (clear_request),
    .q   (clear_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_state <= CLEAR_IDLE;
      clear_tables <= 1'b0;
      clear_acknowledge <= 1'b0;
    end else begin
      clear_tables <= 1'b0;
      case (clear_state)
        CLEAR_IDLE: begin
          if (clear_seen) begin
            clear_tables <= 1'b1;
            clear_state <= CLEAR_PULSE;
          end
        end
        CLEAR_PULSE: begin
          clear_state <= CLEAR_WAIT;
        end
        CLEAR_WAIT: begin
          if (!clear_busy) begin
            clear_acknowledge <= 1'b1;
            clear_state <= CLEAR_DONE;
          end
        end
        default: begin
          if (!clear_seen) begin
            clear_acknowledge <= 1'b0;
            clear_state <= CLEAR_IDLE;
          end
        end
      endcase
    end
  end

  // TIMEOUT AND RET_LIFE
  // A core reset alone returns both to their register reset values until
  // the next round of the handshake, while the tables are empty.
  rsync_sync #(.WIDTH(1), .STAGES(2)) u_limit_sync (
    .clk (clk),
    .d   (limit_request),
    .q   (limit_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_acknowledge <= 1'b0;
      timeout_us <= 10'd100;
      ret_life_us <= 10'd100;
    end else begin
      limit_acknowledge <= limit_seen;
      if (limit_seen && !limit_acknowledge) begin
        timeout_us <= limit_timeout_us;
        ret_life_us <= limit_ret_life_us;
      end
    end
  end

  // RATE
  rsync_sync #(.WIDTH(1), .STAGES(2)) u_rate_sync (
    .clk (clk),
    .d   (cfg_rate50),
    .q   (rate50)
  );

endmodule
