// Time base of the expected table and flow state, in ticks of 1/24 microsecond.
module rsync_match_time (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rate50,
  input  logic [9:0]  cfg_timeout_us,
  input  logic [9:0]  cfg_ret_life_us,
  output logic [14:0] time_now,
  output logic [14:0] time_low,
  output logic [14:0] timeout_high,
  output logic        timeout_wrap,
  output logic [14:0] dead_high,
  output logic        dead_wrap,
  output logic [14:0] keep_high,
  output logic        keep_wrap,
  output logic [14:0] late_high,
  output logic        late_wrap
);

  // A stamp s is at least K ticks old when s lies in the cyclic range
  // [now + 1, now - K]. Each range is registered with its wrap flag, so the
  // compare after an SRAM read is two magnitude compares and no subtraction.
  localparam logic [14:0] KEEP_TICKS = 15'd47;

  // A packet is late once its stamp is 16,108 ticks old. It has then been held
  // more than 16,107 ticks (671.125 us), which is over 2^16 replay ticks
  // (671.089 us), and every hold of 671.167 us reaches that age.
  localparam logic [14:0] LATE_TICKS = 15'd16108;

  logic [5:0]  prescale;
  logic        tick;
  logic [14:0] count;
  logic [14:0] timeout_ticks;
  logic [14:0] dead_ticks;

  // TICK
  assign tick = (prescale == (cfg_rate50 ? 6'd24 : 6'd49));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale <= '0;
      count <= '0;
    end else begin
      prescale <= tick ? 6'd0 : prescale + 6'd1;
      if (tick) begin
        count <= count + 15'd1;
      end
    end
  end

  // LIMITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_ticks <= '0;
      dead_ticks <= '0;
    end else begin
      // Five ticks beyond the tick in progress, so that a core clock 200 ppm fast
      // still holds a packet for TIMEOUT at 1,023 us.
      timeout_ticks <= {cfg_timeout_us, 4'b0000} + {1'b0, cfg_timeout_us, 3'b000} + 15'd6;
      dead_ticks <= {cfg_ret_life_us, 4'b0000} + {1'b0, cfg_ret_life_us, 3'b000} + 15'd48;
    end
  end

  // RANGES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_now <= '0;
      time_low <= 15'd1;
      timeout_high <= '0;
      timeout_wrap <= 1'b0;
      dead_high <= '0;
      dead_wrap <= 1'b0;
      keep_high <= '0;
      keep_wrap <= 1'b0;
      late_high <= -LATE_TICKS;
      late_wrap <= 1'b0;
    end else begin
      time_now <= count;
      time_low <= count + 15'd1;
      timeout_high <= count - timeout_ticks;
      timeout_wrap <= (count >= timeout_ticks) && (count != 15'h7fff);
      dead_high <= count - dead_ticks;
      dead_wrap <= (count >= dead_ticks) && (count != 15'h7fff);
      keep_high <= count - KEEP_TICKS;
      keep_wrap <= (count >= KEEP_TICKS) && (count != 15'h7fff);
      late_high <= count - LATE_TICKS;
      late_wrap <= (count >= LATE_TICKS) && (count != 15'h7fff);
    end
  end

endmodule
