// ============================================================================
// scan_shift_tb.sv  Shift test of every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real SCAN_PERIOD  = 40.0;
  localparam real CORE_PERIOD  = 8.928;
  localparam real AXI_PERIOD   = 17.856;
  localparam int  TAIL         = 64;
  localparam int  ORDER_CHECKS = 16;

  int seed = 1;

  `include "scan_chains.svh"

  // --------------------------------------------------------------------------
  // Clocks and static inputs
  // --------------------------------------------------------------------------

  initial begin
    test_mode   = 1'b1;
    scan_en     = 1'b1;
    scan_pulses = 1'b0;
    rst_core_n  = 1'b1;
    rst_pb_n    = 1'b1;
    rst_axi_n   = 1'b1;
  end

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(CORE_PERIOD / 2.0) clk_pb   = ~clk_pb;
  always #(AXI_PERIOD / 2.0)  clk_axi  = ~clk_axi;

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Each chain gets 0011 repeated over its length, then random bits
  function automatic logic pattern_bit(int chain, int shift);
    if (shift < chain_length[chain])
      return (shift % 4) >= 2;
    return 1'($urandom);
  endfunction

  initial begin
    int   longest;
    int   shifts;
    int   errors;
    int   chain_errors [CHAIN_COUNT];
    logic history [CHAIN_COUNT][$];
    logic value;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    longest = 0;
    foreach (chain_length[chain])
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    shifts = 2 * longest + TAIL;
    errors = 0;
    chain_errors = '{default: 0};

    // Functional clocks settle the clock controllers first
    scan_clk = 1'b0;
    #(10 * SCAN_PERIOD);

    // Sample and drive in the low phase, shift on the rising edge
    for (int shift = 0; shift < shifts; shift++) begin
      #(SCAN_PERIOD / 4.0);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (shift >= chain_length[chain]) begin
          value = scan_out_of(chain);
          if (value !== history[chain][shift - chain_length[chain]]) begin
            chain_errors[chain]++;
            if (chain_errors[chain] <= 5)
              $error("%s: shift %0d, scan_out %b, expected %b", chain_label[chain], shift,
                     value, history[chain][shift - chain_length[chain]]);
          end
        end
        value = pattern_bit(chain, shift);
        history[chain].push_back(value);
        drive_scan_in(chain, value);
      end
      #(SCAN_PERIOD / 4.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;

      // Flop k of the list holds the bit driven k shifts before the last.
      // Random bits over several shifts catch a swap of two list entries.
      if (shift >= shifts - ORDER_CHECKS) begin
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
          for (int position = 0; position < chain_length[chain]; position++) begin
            value = flop_state(chain, position);
            if (value !== history[chain][shift - position]) begin
              chain_errors[chain]++;
              if (chain_errors[chain] <= 5)
                $error("%s: shift %0d, flop %0d holds %b, expected %b", chain_label[chain],
                       shift, position, value, history[chain][shift - position]);
            end
          end
        end
      end
    end

    foreach (chain_errors[chain]) begin
      $display("scan shift: %s, length %0d, %0d errors", chain_label[chain],
               chain_length[chain], chain_errors[chain]);
      errors += chain_errors[chain];
    end

    if (errors > 0)
      $fatal(1, "scan shift: FAIL, %0d errors", errors);
    $display("scan shift: PASS, %0d chains, %0d flops, %0d shifts", CHAIN_COUNT, FLOP_COUNT,
             shifts);
    $finish;
  end

endmodule
