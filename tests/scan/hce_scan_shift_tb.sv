// Scan shift through the 16 stitched chains of a flat hce, hce_c8 or hce_1g2 netlist
`timescale 1ns / 1ps

module hce_scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;

  // walking one, walking zero, then pseudo-random bits
  localparam int WALK_BITS = 32;
  localparam int RANDOM_BITS = 512;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

`ifdef HCE_C8
  hce_c8 dut (
`elsif HCE_1G2
  hce_1g2 dut (
`else
  hce dut (
`endif
    .clk        (clk),
    .rst_n      (rst_n),
    .ig0_tdata  ('0),
    .ig0_tkeep  ('0),
    .ig0_tuser  ('0),
    .ig0_tlast  (1'b0),
    .ig0_tvalid (1'b0),
    .ig0_tready (),
    .ig1_tdata  ('0),
    .ig1_tkeep  ('0),
    .ig1_tuser  ('0),
    .ig1_tlast  (1'b0),
    .ig1_tvalid (1'b0),
    .ig1_tready (),
    .eg0_tdata  (),
    .eg0_tkeep  (),
    .eg0_tlast  (),
    .eg0_tvalid (),
    .eg0_tready (1'b1),
    .eg1_tdata  (),
    .eg1_tkeep  (),
    .eg1_tlast  (),
    .eg1_tvalid (),
    .eg1_tready (1'b1),
    .desc_data  (),
    .desc_valid (),
    .desc_ready (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  int    length [CHAINS];
  bit    inverted [CHAINS];
  logic  pattern [CHAINS][$];
  int    checked [CHAINS];
  int    mismatches [CHAINS];
  int    longest = 0;
  int    failures = 0;

  // Each chain gets its own walking position and random bits, so a chain
  // fed from its neighbour's input does not pass by accident.
  function automatic logic pattern_bit(int chain, int position, ref logic [31:0] lfsr);
    if (position < WALK_BITS) return logic'(position % WALK_BITS == chain);
    if (position < 2 * WALK_BITS) return logic'(position % WALK_BITS != chain);
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr[0];
  endfunction

  initial begin
    int cycles;
    logic [31:0] lfsr [CHAINS];

    for (int chain = 0; chain < CHAINS; chain++) begin
      int inversions;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]))
        $fatal(1, "no length given for chain %0d", chain);
      if (!$value$plusargs($sformatf("chain_inversions_%0d=%%d", chain), inversions))
        inversions = length[chain];
      if (length[chain] < 1) $fatal(1, "MISS: chain %0d has no cells", chain);
      inverted[chain] = inversions % 2;
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    end

    // Every bit of the pattern passes the whole chain, so each cell shifts both values.
    cycles = longest + 2 * WALK_BITS + RANDOM_BITS;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < cycles; position++)
        pattern[chain].push_back(pattern_bit(chain, position, lfsr[chain]));

    // shift
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        position = cycle - length[chain] + 1;
        if (position < 0) continue;
        expected = pattern[chain][position] ^ inverted[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3)
            $display("MISS: chain %0d cycle %0d: scan_out %b, expected %b (bit %0d of the pattern)",
                     chain, cycle, scan_out[chain], expected, position);
        end
      end
    end

    // results
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %5d cells, %4d bits checked, %4d mismatches", chain, length[chain],
               checked[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || checked[chain] == 0) failures++;
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles at %0.1f ns", CHAINS, cycles, PERIOD_NS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
