`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_parameters.svh"

  localparam int HEADER_BITS = 24;

  // SHIFT MODE
  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  // The ring clock runs at the same rate, 3 ns apart, since the two are asynchronous
  initial begin
    #3;
    forever #5 ring_clk = ~ring_clk;
  end

  `include "scan_dut.svh"

  // PATTERN
  // A walking one whose place depends on the chain, so that a chain's pattern cannot be taken for another's,
  // then alternating bits to the end.
  function automatic bit pattern_bit(int chain, int index);
    if (index < HEADER_BITS) return index == 4 + chain;
    return index[0];
  endfunction

  logic captured [CHAINS][SHIFT_CYCLES];

  // SHIFT
  // Each chain takes a bit and gives one at the falling edge of its own clock.
  task automatic shift(bit ring);
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      if (ring) @(negedge ring_clk);
      else @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (RING_CHAIN[chain] == ring) begin
          captured[chain][cycle] = scan_out[chain];
          scan_in[chain] = cycle < PATTERN_BITS ? pattern_bit(chain, cycle) : 1'b0;
        end
      end
    end
  endtask

  // The first shift count at which a chain's pattern leaves an output whole, or -1
  function automatic int emerges(int output_chain, int pattern_chain, bit inverted);
    for (int start = 0; start + PATTERN_BITS <= SHIFT_CYCLES; start++) begin
      int index;
      for (index = 0; index < PATTERN_BITS; index++) begin
        if (captured[output_chain][start + index] !== (pattern_bit(pattern_chain, index) ^ inverted)) break;
      end
      if (index == PATTERN_BITS) return start;
    end
    return -1;
  endfunction

  function automatic string traced(int chain);
    return TRACED_LENGTH[chain] < 0 ? "-" : $sformatf("%0d", TRACED_LENGTH[chain]);
  endfunction

  // CHECK
  initial begin
    int passed;
    int length;
    bit inverted;
    string clock;

    fork
      shift(1'b0);
      shift(1'b1);
    join

    passed = 0;
    $display("chain  clock     traced  measured  inversion  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      clock = RING_CHAIN[chain] ? "ring_clk" : "clk";
      inverted = 1'b0;
      length = emerges(chain, chain, 1'b0);
      if (length < 0) begin
        inverted = 1'b1;
        length = emerges(chain, chain, 1'b1);
      end

      if (length < 0) begin
        $display("%5d  %8s  %6s  %8s  %9s  FAIL: its pattern never leaves scan_out[%0d] whole",
                 chain, clock, traced(chain), "-", "-", chain);
        for (int other = 0; other < CHAINS; other++) begin
          for (int polarity = 0; polarity < 2; polarity++) begin
            int found;
            found = other == chain ? -1 : emerges(chain, other, polarity[0]);
            if (found >= 0)
              $display("       scan_out[%0d] carries the pattern of scan_in[%0d] after %0d shifts", chain, other, found);
          end
        end
      end else if (length != TRACED_LENGTH[chain] || inverted != TRACED_INVERSION[chain]) begin
        $display("%5d  %8s  %6s  %8d  %9s  FAIL: the netlist gives %s flops, %s",
                 chain, clock, traced(chain), length, inverted ? "inverting" : "true",
                 traced(chain), TRACED_INVERSION[chain] ? "inverting" : "true");
      end else begin
        $display("%5d  %8s  %6d  %8d  %9s  pass", chain, clock, TRACED_LENGTH[chain], length,
                 inverted ? "inverting" : "true");
        passed++;
      end
    end

    $display("scan shift: %0d of %0d chains passed, %0d bits a chain over %0d shifts", passed, CHAINS,
             PATTERN_BITS, SHIFT_CYCLES);
    if (passed != CHAINS) $error("scan shift failed");
    $finish;
  end

endmodule
