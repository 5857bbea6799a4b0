module scan_flush_tb;
  localparam int PERIOD = 40;

  logic scan_clock;

  `include "scan_flush_dut.svh"

  // Each chain gets its own stream, so that two crossed chains differ
  function automatic logic pattern(input int chain, input int cycle);
    logic [31:0] value;
    value = (cycle + 1) * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca6b;
    value = value ^ (value >> 15);
    value = value * 32'h2c1b3c6d;
    value = value ^ (value >> 12);
    return value[9];
  endfunction

  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int failed;
  int source;
  logic expected;

  // SHIFT
  // A cycle starts on the rising edge. scan_out is sampled and scan_in
  // changes a quarter period later, ahead of the falling edge that the
  // negative-edge heads take.
  initial begin
    scan_clock = 1'b0;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    #(PERIOD / 2);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_clock = 1'b1;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        source = cycle - 1 - chain_latency(chain);
        if (source >= 0) begin
          expected = pattern(chain, source) ^ chain_inverts(chain);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      #(PERIOD / 4);
      scan_clock = 1'b0;
      #(PERIOD / 2);
    end

    // REPORT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || checked[chain] == 0) begin
        failed++;
        $display("chain %0d: %0d of %0d bits wrong, first in cycle %0d", chain, mismatches[chain], checked[chain], first_mismatch[chain]);
      end else begin
        $display("chain %0d: %0d bits match", chain, checked[chain]);
      end
    end
    if (failed == 0) begin
      $display("SCAN FLUSH PASS: %0d chains, %0d cycles", CHAINS, CYCLES);
    end else begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end
endmodule
