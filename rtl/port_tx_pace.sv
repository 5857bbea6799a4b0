// Transmit pacing on the replay clock and the MAC transmit output register.
module port_tx_pace (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mac_flush,
  input  logic         core_down,
  input  logic         test_mode,
  input  logic         cfg_rate50,
  input  logic         cfg_pace_en,
  input  logic         head_valid,
  input  logic         start_ready,
  input  logic [127:0] head_data,
  input  logic [15:0]  head_keep,
  input  logic         head_last,
  input  logic [17:0]  head_time,
  input  logic         head_late,
  output logic         pop,
  output logic         frame_sent,
  output logic         mac_tx_tvalid,
  input  logic         mac_tx_tready,
  output logic [127:0] mac_tx_tdata,
  output logic [15:0]  mac_tx_tkeep,
  output logic         mac_tx_tlast,
  output logic         mac_tx_tuser
);

  logic rate50;
  logic pace_en;
  logic [2:0] prescale;
  logic [17:0] replay_time;
  logic replay_loaded;
  logic behind;
  logic due;

  logic sending;
  logic output_free;
  logic abort_held;
  logic abort;
  logic start;
  logic load;
  logic data_clock;

  // CONFIGURATION
  rsync_sync #(.WIDTH(2), .STAGES(2)) u_config_sync (
    .clk (clk),
    .d   ({cfg_rate50, cfg_pace_en}),
    .q   ({rate50, pace_en})
  );

  // REPLAY CLOCK
  // A tick is 10.24 ns, 8 cycles of clk_mac100 or 4 of clk_mac50. The clock
  // takes the capture time of the first frame after pacing is enabled or
  // after a MAC reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !pace_en) begin
      replay_loaded <= 1'b0;
      prescale <= 3'd0;
    end
    else if (start && !replay_loaded) begin
      replay_loaded <= 1'b1;
      replay_time <= head_time;
      prescale <= 3'd0;
    end
    else if (prescale == (rate50 ? 3'd3 : 3'd7)) begin
      prescale <= 3'd0;
      replay_time <= replay_time + 18'd1;
    end
    else begin
      prescale <= prescale + 3'd1;
    end
  end

  // Due while (replay - capture) mod 2^18 is below 2^17
  assign behind = 1'((replay_time - head_time) >> 17);
  assign due = !pace_en || head_late || !replay_loaded || !behind;

  // FRAME START AND WORDS
  // A frame starts only with its last word readable or enough words to
  // cover the credit loop, so tvalid stays high to tlast.
  // A core reset asks for the abort word only while its flush lasts, and the
  // MAC can hold tready low through all of it, so the request is held until
  // the output register takes the abort word.
  assign output_free = !mac_tx_tvalid || mac_tx_tready;
  assign abort = sending && (core_down || abort_held);
  assign start = !sending && !mac_flush && head_valid && start_ready && due;
  assign pop = output_free && !abort && !mac_flush && head_valid && (sending || start);
  assign load = output_free && (abort || pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_held <= 1'b0;
    end
    else begin
      abort_held <= abort && !output_free;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      mac_tx_tvalid <= 1'b0;
      mac_tx_tlast <= 1'b0;
      mac_tx_tuser <= 1'b0;
      mac_tx_tkeep <= 16'd0;
    end
    else if (output_free) begin
      mac_tx_tvalid <= abort || pop;
      if (abort) begin
        sending <= 1'b0;
        mac_tx_tlast <= 1'b1;
        mac_tx_tuser <= 1'b1;
        mac_tx_tkeep <= 16'hFFFF;
      end
      else if (pop) begin
        sending <= !head_last;
        mac_tx_tlast <= head_last;
        mac_tx_tuser <= 1'b0;
        mac_tx_tkeep <= head_keep;
      end
      else begin
        mac_tx_tkeep <= 16'd0;
      end
    end
  end

  // A frame counts as sent when its last word leaves without the abort flag,
  // at an edge outside the MAC reset
  assign frame_sent = rst_n && mac_tx_tvalid && mac_tx_tready && mac_tx_tlast && !mac_tx_tuser;

  // A core reset ends a started frame with an empty word flagged in tuser
  rsync_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gclk        (data_clock)
  );

  always_ff @(posedge data_clock) begin
    mac_tx_tdata <= abort ? 128'd0 : head_data;
  end

endmodule
