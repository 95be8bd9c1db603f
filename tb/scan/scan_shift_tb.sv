// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int CYCLES = LONGEST + WINDOW;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic pattern  [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];
  int   failures = 0;

  `DUT dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Count the cycles where the output matches the input delayed by lag
  function automatic int mismatches(int chain, int lag, logic invert);
    int count = 0;
    for (int cycle = lag; cycle < lag + WINDOW; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - lag] ^ invert)) count++;
    end
    return count;
  endfunction

  // Stop a hung simulation
  initial begin
    #(2.0 * CYCLES + 1000.0);
    $display("SCAN FAIL watchdog expired");
    $fatal(1);
  end

  initial begin
    // Fill each chain's pattern from its own xorshift seed
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h85eb_ca6b);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
    end

    // Shift, sampling the outputs just before each rising edge
    $display("shifting %0d cycles into %0d chains", CYCLES, CHAINS);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      #0.9;
      for (int chain = 0; chain < CHAINS; chain++) observed[chain][cycle] = scan_out[chain];
      #0.1 clk = 1'b1;
      #1.0 clk = 1'b0;
    end

    // Compare each output with its input delayed by the chain's length
    for (int chain = 0; chain < CHAINS; chain++) begin
      string polarity;
      polarity = INVERTED[chain] ? ", inverted" : "";
      if (mismatches(chain, LENGTH[chain], INVERTED[chain]) == 0) begin
        $display("chain %0d: flushed after %0d cycles%s", chain, LENGTH[chain], polarity);
      end else begin
        int lag;
        logic invert;
        lag = -1;
        invert = 1'b0;
        for (int candidate = 0; candidate + WINDOW <= CYCLES && lag < 0; candidate++) begin
          if (mismatches(chain, candidate, 1'b0) == 0) lag = candidate;
          else if (mismatches(chain, candidate, 1'b1) == 0) begin
            lag = candidate;
            invert = 1'b1;
          end
        end
        failures++;
        if (lag < 0) begin
          $display("chain %0d: does not flush, scan_out[%0d] never shows its input (expected after %0d cycles%s)",
                   chain, chain, LENGTH[chain], polarity);
        end else begin
          string seen;
          seen = invert ? ", inverted" : "";
          $display("chain %0d: does not flush as traced, scan_out[%0d] shows its input after %0d cycles%s (expected %0d%s)",
                   chain, chain, lag, seen, LENGTH[chain], polarity);
        end
      end
    end

    if (failures == 0) $display("SCAN PASS %0d chains", CHAINS);
    else $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
