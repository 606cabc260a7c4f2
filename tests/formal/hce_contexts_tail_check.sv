// A context's tail row is read only after a commit has written it since the context's last open
module hce_contexts_tail_check #(
  parameter int N = 6
) (
  input logic              clk,
  input logic              reset,
  input logic [N-1:0]      open_event,
  input logic [N-1:0]      commit_keep,
  input logic [1:0]        grant_taken,
  input logic [1:0][1:0]   grant_kind,
  input logic [1:0][N-1:0] grant_onehot,
  input logic [N-1:0]      tail_read,
  output logic [N-1:0]     unwritten
);

  localparam logic [1:0] KIND_OPEN = 2'd0;
  localparam logic [1:0] KIND_CONTINUE = 2'd2;

  logic         started = 1'b0;
  logic [N-1:0] grant_read [2];
  logic [N-1:0] close_read;
  logic         stale_read;

  // rows since the last open or reset that no kept commit has written
  always_ff @(posedge clk) begin
    started <= 1'b1;
    for (int c = 0; c < N; c++) begin
      if (reset || open_event[c]) begin
        unwritten[c] <= 1'b1;
      end else if (commit_keep[c]) begin
        unwritten[c] <= 1'b0;
      end
    end
  end

  // A converter takes grant_tail into its frame only for a join, and only in the cycle it takes
  // the grant. A closing context loads its tail row into its local port in one cycle alone.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      grant_read[p] = (grant_taken[p] && grant_kind[p] != KIND_OPEN && grant_kind[p] != KIND_CONTINUE) ?
                      grant_onehot[p] : '0;
    end
    close_read = tail_read;
    stale_read = |((grant_read[0] | grant_read[1] | close_read) & unwritten);
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end else begin
      assert (!stale_read);
    end
  end

endmodule
