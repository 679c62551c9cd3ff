// ============================================================================
// scan_shift_tb.sv
// Shift-mode flush through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // CHAIN_COUNT and CHAIN_LENGTH, written from the chain list
  `include "scan_chains.svh"

  localparam int COMPARED_BITS = 256;
  localparam int REPORTED_ERRORS = 8;

  // ---------------------------------------------------------------- stimulus
  logic                   scan_clk = 1'b0;
  logic [CHAIN_COUNT-1:0] scan_in  = '0;
  wire  [CHAIN_COUNT-1:0] scan_out;

  always #5 scan_clk = ~scan_clk;

  // Functional clocks and resets are left open: in shift every clock root
  // selects scan_clk and every reset synchronizer is held released.
  `DUT dut (
    .scan_clk  (scan_clk),
    .scan_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------- flush and compare
  // Each SDFH stores its scan input inverted, so a chain of L flops returns
  // the pattern L cycles later, inverted when L is odd.
  bit sent [CHAIN_COUNT][$];
  int compared [CHAIN_COUNT];
  int errors [CHAIN_COUNT];

  initial begin
    int longest;
    int total_errors;
    bit expected;
    bit next_bit;

    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
    end

    for (int cycle = 0; cycle < longest + COMPARED_BITS; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          expected = sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_LENGTH[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < REPORTED_ERRORS) begin
              $display("chain %0d: cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        next_bit = 1'($urandom);
        sent[chain].push_back(next_bit);
        scan_in[chain] = next_bit;
      end
    end

    total_errors = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches",
               chain, CHAIN_LENGTH[chain], compared[chain], errors[chain]);
      total_errors += errors[chain];
    end
    if (total_errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "%0d mismatches", total_errors);
    end
    $finish;
  end

endmodule
