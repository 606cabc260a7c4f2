// Reset synchronizer and distribution stages
module hce_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset,
  output logic port_reset
);

  logic [1:0] sync;
  logic [1:0] stage;

  // rst_n is asynchronous at the pin, so it enters through two flops.
  // No ASAP7 scan flop has an asynchronous reset, so the first stage samples it.
  always_ff @(posedge clk) begin
    sync[0] <= ~rst_n;
    sync[1] <= sync[0];
  end

  // distribution
  always_ff @(posedge clk) begin
    stage[0] <= sync[1];
    stage[1] <= stage[0];
  end

  assign reset = stage[1];

  // The port handshakes fall a cycle ahead of the logic behind them, so that no transfer completes
  // at the first edge of reset, and rise with it.
  assign port_reset = stage[0] | stage[1];

endmodule
