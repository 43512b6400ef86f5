// Scan shift through every chain of a gate-level netlist of the tile or the top.
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef NETSIM_TOP
  localparam int PORTS = 20;
`else
  localparam int PORTS = 2;
`endif
  localparam int MAX_CYCLES = 8192;
  localparam int PATTERN_TAIL = 256;        // pattern bits compared at the longest delay

  logic             shift_clk;
  logic             scan_en;
  logic             test_mode;
  logic [PORTS-1:0] scan_in;
  logic [PORTS-1:0] scan_out;

  // DESIGN
  // Only the clocks, resets and test ports are driven. With scan_en high
  // every scan flop takes SI and every clock gate is open, so the other
  // inputs do not reach a chain.
`ifdef NETSIM_TOP
  duckweed_rs u_dut (
    .core_clk     (shift_clk),
    .core_rst_n   (1'b1),
    .fabric_clk   (shift_clk),
    .fabric_rst_n (1'b1),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  rs_tile u_dut (
    .core_clk   (shift_clk),
    .core_rst_n (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // SHIFT CLOCK
  // 100 MHz, as the shift constraints give for both clocks.
  initial begin
    shift_clk = 1'b0;
    forever #5 shift_clk = ~shift_clk;
  end

  // HISTORY
  // Cycle k drives scan_in[k] after the falling edge and samples scan_out[k]
  // before it, so a chain of n flops gives scan_out[k] = scan_in[k-n] ^ parity.
  bit sent [PORTS][MAX_CYCLES];
  bit seen [PORTS][MAX_CYCLES];
  int flush;                                // cycles of zeros ahead of the pattern
  int cycles;

  // Whether scan_out of chain follows scan_in of source after delay flops,
  // with the parity of the first pattern bit that comes out
  function automatic bit delay_fits(int chain, int source, int delay, output bit parity);
    int compared;
    compared = 0;
    for (int k = flush + delay; k < cycles; k++) begin
      bit difference;
      difference = seen[chain][k] ^ sent[source][k - delay];
      if (compared == 0) parity = difference;
      else if (difference != parity) return 1'b0;
      compared++;
    end
    return compared >= PATTERN_TAIL;
  endfunction

  function automatic int delay_of(int chain, int source, output bit parity);
    for (int delay = 0; delay <= cycles - flush - PATTERN_TAIL; delay++) begin
      if (delay_fits(chain, source, delay, parity)) return delay;
    end
    return -1;
  endfunction

  // RUN
  int          chains;
  int          expected [PORTS];
  int          longest;
  int          failures;
  bit [31:0]   lfsr [PORTS];

  initial begin
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    failures = 0;

    if (!$value$plusargs("chains=%d", chains) || chains != PORTS) begin
      $display("SCAN FAIL: +chains gives %0d chains, the level has %0d scan ports", chains, PORTS);
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < PORTS; chain++) begin
      string name;
      int    length;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length) || length <= 0) begin
        $display("SCAN FAIL: no expected length for chain %0d", chain);
        $finish;
      end
      expected[chain] = length;
      if (length > longest) longest = length;
    end
    flush = longest + 16;
    cycles = flush + 2 * longest + PATTERN_TAIL;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d cycles needed, the bench holds %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // Zeros until every chain holds known values, then a different 32-bit
    // LFSR sequence into each chain, long enough for a path through two chains
    for (int chain = 0; chain < PORTS; chain++) lfsr[chain] = 32'h1 + 32'h9e3779b9 * (chain + 1);
    for (int k = 0; k < cycles; k++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < PORTS; chain++) begin
        seen[chain][k] = scan_out[chain];
        if (k >= flush) begin
          lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h04c11db7 : 32'h0);
          scan_in[chain] = lfsr[chain][0];
        end else begin
          scan_in[chain] = 1'b0;
        end
        sent[chain][k] = scan_in[chain];
      end
    end

    // CHECK EACH CHAIN
    for (int chain = 0; chain < PORTS; chain++) begin
      int  ones;
      int  measured;
      int  crossed;
      bit  stuck;
      bit  parity;

      ones = 0;
      for (int k = flush; k < cycles; k++) ones += int'(seen[chain][k]);
      stuck = ones == 0 || ones == cycles - flush;

      // Own scan_in first, then the others for a crossed chain
      measured = stuck ? -1 : delay_of(chain, chain, parity);
      crossed = -1;
      for (int source = 0; source < PORTS && !stuck && measured < 0; source++) begin
        if (source == chain) continue;
        measured = delay_of(chain, source, parity);
        if (measured >= 0) crossed = source;
      end

      if (stuck) begin
        $display("chain %0d: FAIL, does not shift (scan_out stays %0d while the pattern goes in)",
                 chain, seen[chain][flush]);
        failures++;
      end else if (crossed >= 0) begin
        $display("chain %0d: FAIL, scan_out[%0d] follows scan_in[%0d] after %0d flops, expected scan_in[%0d] after %0d",
                 chain, chain, crossed, measured, chain, expected[chain]);
        failures++;
      end else if (measured < 0) begin
        $display("chain %0d: FAIL, broken (scan_out follows no delay of any scan_in, expected %0d flops)",
                 chain, expected[chain]);
        failures++;
      end else if (measured != expected[chain]) begin
        $display("chain %0d: FAIL, %0d flops, expected %0d", chain, measured, expected[chain]);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, %s, pass", chain, measured,
                 parity ? "inverting" : "non-inverting");
      end
    end

    if (failures == 0) $display("SCAN PASS: %0d chains, %0d shift cycles", PORTS, cycles);
    else $display("SCAN FAIL: %0d of %0d chains", failures, PORTS);
    $finish;
  end

endmodule
