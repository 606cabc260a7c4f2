// Beats to a converter in frame order: the first beat after reset and every beat after a last beat start a frame
module hce_beat_framing #(
  parameter bit ASSUME = 1'b0
) (
  input logic clk,
  input logic reset,
  input logic scan_en,
  input logic beat_valid,
  input logic beat_ready,
  input logic beat_first,
  input logic beat_last
);

  logic started = 1'b0;
  logic expect_first;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (reset) begin
      expect_first <= 1'b1;
    end else if (beat_valid && beat_ready) begin
      expect_first <= beat_last;
    end
  end

  // operation only: reset first, scan off
  always_comb begin
    if (!started) begin
      assume (reset);
    end
    assume (!scan_en);
    if (started && !reset) begin
      if (ASSUME) begin
        assume (!(beat_valid && beat_first != expect_first));
      end else begin
        assert (!(beat_valid && beat_first != expect_first));
      end
    end
  end

endmodule
