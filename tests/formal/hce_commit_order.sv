// Commits of one converter: each names the oldest frame whose grant it has taken and not yet committed
module hce_commit_order #(
  parameter bit ASSUME = 1'b0
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       grant_valid,
  input  logic       grant_taken,
  input  logic [3:0] grant_context,
  input  logic       commit_valid,
  input  logic [3:0] commit_context,
  output logic [1:0] taken_count,
  output logic [3:0] taken_oldest,
  output logic [3:0] taken_newest
);

  logic       started = 1'b0;
  logic [3:0] taken_context [2];
  logic       order_good;

  assign taken_oldest = taken_context[0];
  assign taken_newest = taken_context[1];

  // frames taken and not yet committed, oldest first
  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (reset) begin
      taken_count <= '0;
    end else begin
      if (commit_valid) begin
        taken_context[0] <= taken_context[1];
      end
      if (grant_taken) begin
        taken_context[taken_count - 2'(commit_valid)] <= grant_context;
      end
      taken_count <= taken_count + 2'(grant_taken) - 2'(commit_valid);
    end
  end

  assign order_good = !(commit_valid && (taken_count == 2'd0 || commit_context != taken_context[0])) &&
                      !(grant_taken && !commit_valid && taken_count == 2'd2) && taken_count != 2'd3;

  // a grant is taken only while it is valid, in reset too
  always_comb begin
    if (started) begin
      if (ASSUME) begin
        assume (!(grant_taken && !grant_valid));
        assume (reset || order_good);
      end else begin
        assert (!(grant_taken && !grant_valid));
        assert (reset || order_good);
      end
    end
  end

endmodule
