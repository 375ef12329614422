// Scan shift (flush) test of a stitched gate netlist of fse_table_stage.
//
// Shift mode as the integration notes give it: scan_en and test_mode held high, both clocks
// at 100 MHz, every functional input tied to 0. Every chain receives a pseudo-random sequence
// and then a 0011 pattern, both longer than the longest chain, and scan_out[i] must give the
// input of chain i delayed by its length in cycles, inverted when the trace says the chain
// inverts. The comparison starts when the first bit arrives and runs for at least the chain's
// length plus 200 cycles, so that every flop of the chain carries a known load of each pattern
// past the output. An unknown value or a mismatch at any compare fails.
//
// The chain figures come from chains.svh, written by checks/trace_chains.py from the same netlist.
`timescale 1ns/1ps

module scan_flush_tb;

  `include "chains.svh"

  localparam real HALF_PERIOD = 5.0;                 // 100 MHz on both clocks
  localparam int  RANDOM_BITS = LONGEST + 300;       // pseudo-random part of every input sequence
  localparam int  CYCLES      = 3 * LONGEST + 600;   // then the 0011 pattern up to the end
  localparam int  MARGIN      = 200;                 // compares beyond the chain length

  reg          core_clk = 1'b0;
  reg          ring_clk = 1'b0;
  reg  [15:0]  scan_in = 16'd0;
  wire [15:0]  scan_out;

  wire         seq_ready;
  wire         desc_valid;
  wire [63:0]  desc_data;
  wire         tbl_valid;
  wire         tbl_last;
  wire [127:0] tbl_data;
  wire         ring_out_valid;
  wire [15:0]  ring_out_data;

  fse_table_stage dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b0),
    .seq_valid      (1'b0),
    .seq_ready      (seq_ready),
    .seq_data       (24'd0),
    .desc_valid     (desc_valid),
    .desc_ready     (1'b0),
    .desc_data      (desc_data),
    .tbl_valid      (tbl_valid),
    .tbl_ready      (1'b0),
    .tbl_last       (tbl_last),
    .tbl_data       (tbl_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .engine_id      (2'd0),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(HALF_PERIOD) core_clk = !core_clk;
  always #(HALF_PERIOD) ring_clk = !ring_clk;

  // SEQUENCES
  bit          sent [CHAINS][CYCLES];
  int unsigned state [CHAINS];
  int          seed = 1;

  function automatic bit next_random(int chain);
    // xorshift32, one generator per chain
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // RESULTS
  int compared   [CHAINS];
  int mismatches [CHAINS];
  int unknown    [CHAINS];
  int first_bad  [CHAINS];

  initial begin : run
    int cycle;
    int chain;
    int failed;
    bit expected;
    string failing;

    void'($value$plusargs("seed=%d", seed));
    for (chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E3779B9 ^ (seed * 32'h01000193) ^ (chain * 32'h85EBCA6B);
      if (state[chain] == 0)
        state[chain] = 1;
      for (cycle = 0; cycle < CYCLES; cycle++)
        sent[chain][cycle] = (cycle < RANDOM_BITS) ? next_random(chain) : (((cycle + chain) >> 1) & 1);
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_bad[chain] = -1;
    end

    // One cycle: compare at the falling edge what the last rising edge shifted out, then drive the next bit.
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      for (chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          expected = sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknown[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
          end
        end
        scan_in[chain] = sent[chain][cycle];
      end
    end

    failed = 0;
    failing = "";
    for (chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d length %4d polarity %s compared %5d mismatches %5d unknown %5d%s",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTED[chain] ? "inverted" : "same", compared[chain],
               mismatches[chain], unknown[chain],
               (first_bad[chain] >= 0) ? $sformatf(" first at cycle %0d (bit %0d of the chain's input)", first_bad[chain],
                                                   first_bad[chain] - CHAIN_LENGTH[chain]) : "");
      if (mismatches[chain] != 0 || unknown[chain] != 0 || compared[chain] < CHAIN_LENGTH[chain] + MARGIN) begin
        failed++;
        failing = {failing, $sformatf(" %0d", chain)};
      end
    end
    if (failed == 0) begin
      $display("CHECK scan_flush PASS %0d chains, %0d cycles", CHAINS, CYCLES);
    end else begin
      $display("CHECK scan_flush FAIL %0d of %0d chains: chain%s", failed, CHAINS, failing);
      $error("scan flush failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
