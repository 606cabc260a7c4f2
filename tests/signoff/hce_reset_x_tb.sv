// Control outputs of hce, hce_c8 and hce_1g2 are known once the shortest reset has acted
`timescale 1ns / 1ps

module hce_reset_x_tb;

  localparam real PERIOD_NS = 1.0;

  // rst_n low for the least time the interface allows, and the edge after
  // rst_n fell by which tready, tvalid and desc_valid must be low
  localparam int RESET_CYCLES = 4;
  localparam int OUTPUTS_LOW_CYCLES = 5;

  // beyond the 261 cycles of the table clear
  localparam int CHECK_CYCLES = 600;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  wire          ig0_tready;
  wire          ig1_tready;
  wire          eg0_tvalid;
  wire          eg1_tvalid;
  wire          eg0_tlast;
  wire          eg1_tlast;
  wire          desc_valid;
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
    .ig0_tready (ig0_tready),
    .ig1_tdata  ('0),
    .ig1_tkeep  ('0),
    .ig1_tuser  ('0),
    .ig1_tlast  (1'b0),
    .ig1_tvalid (1'b0),
    .ig1_tready (ig1_tready),
    .eg0_tdata  (),
    .eg0_tkeep  (),
    .eg0_tlast  (eg0_tlast),
    .eg0_tvalid (eg0_tvalid),
    .eg0_tready (1'b1),
    .eg1_tdata  (),
    .eg1_tkeep  (),
    .eg1_tlast  (eg1_tlast),
    .eg1_tvalid (eg1_tvalid),
    .eg1_tready (1'b1),
    .desc_data  (),
    .desc_valid (desc_valid),
    .desc_ready (1'b1),
    .scan_en    (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // scan_out shows the last flip-flop of each chain once stitched, and has no meaning in operation
  localparam int OUTPUTS = 7;
  localparam string NAMES [OUTPUTS] = '{"ig0_tready", "ig1_tready", "eg0_tvalid", "eg1_tvalid",
                                        "eg0_tlast", "eg1_tlast", "desc_valid"};

  int unknown_cycles [OUTPUTS];
  int first_unknown [OUTPUTS];
  int ready_cycle = -1;
  int failures = 0;

  function automatic bit is_known(int index);
    case (index)
      0: return !$isunknown(ig0_tready);
      1: return !$isunknown(ig1_tready);
      2: return !$isunknown(eg0_tvalid);
      3: return !$isunknown(eg1_tvalid);
      4: return !$isunknown(eg0_tlast);
      5: return !$isunknown(eg1_tlast);
      default: return !$isunknown(desc_valid);
    endcase
  endfunction

  // Cycle n is sampled after the nth rising edge since rst_n fell at time 0.
  initial begin
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(posedge clk);
      if (cycle == RESET_CYCLES) rst_n <= 1'b1;
      @(negedge clk);
      if (cycle < OUTPUTS_LOW_CYCLES) continue;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (!is_known(index)) begin
          if (unknown_cycles[index] == 0) first_unknown[index] = cycle;
          unknown_cycles[index]++;
        end
      end
      if (ready_cycle < 0 && ig0_tready === 1'b1 && ig1_tready === 1'b1) ready_cycle = cycle;
    end

    // results
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] > 0) begin
        failures++;
        $display("MISS: %s unknown in %0d of cycles %0d to %0d, first in cycle %0d", NAMES[index],
                 unknown_cycles[index], OUTPUTS_LOW_CYCLES, CHECK_CYCLES, first_unknown[index]);
      end
    end
    $display("reset: rst_n low for %0d cycles, tready high on both ingress ports from cycle %0d", RESET_CYCLES,
             ready_cycle);
    if (failures == 0) begin
      $display("RESET X PASS: %0d control outputs known in cycles %0d to %0d", OUTPUTS, OUTPUTS_LOW_CYCLES,
               CHECK_CYCLES);
    end else begin
      $display("RESET X FAIL: %0d of %0d control outputs unknown after reset", failures, OUTPUTS);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
