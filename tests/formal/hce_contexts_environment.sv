// Both converters as the contexts unit sees them, the tail check, and invariants of the contexts unit
module hce_contexts_environment #(
  parameter int N = 6,
  parameter bit INVARIANTS = 1'b1
) (
  input logic              clk,
  input logic              reset,
  input logic              scan_en,
  input logic [1:0]        request_valid,
  input logic [1:0]        request_fresh,
  input logic [1:0][10:0]  request_station,
  input logic [1:0][3:0]   request_key,
  input logic [1:0][3:0]   request_tid,
  input logic [1:0][47:0]  request_address,
  input logic [1:0][11:0]  request_threshold,
  input logic [1:0]        grant_valid,
  input logic [1:0]        grant_taken,
  input logic [1:0][1:0]   grant_kind,
  input logic [1:0][3:0]   grant_context,
  input logic [1:0][N-1:0] grant_onehot,
  input logic [1:0]        commit_valid,
  input logic [1:0][3:0]   commit_context,
  input logic [N-1:0]      open_event,
  input logic [N-1:0]      commit_keep,
  input logic [N-1:0]      tail_read,
  input logic [N-1:0]      active,
  input logic [N-1:0]      provisional,
  input logic [N-1:0]      owned,
  input logic [N-1:0]      owner,
  input logic [N-1:0]      closing,
  input logic [N-1:0]      queued,
  input logic [2:0]        inflight [N],
  input logic [10:0]       station [N],
  input logic [3:0]        tid [N],
  input logic [N-1:0]      close_pending,
  input logic [1:0][N-1:0] match_key,
  input logic [1:0]        crossing
);

  localparam logic [1:0] KIND_JOIN = 2'd1;

  logic            started = 1'b0;
  logic            was_reset;
  logic [1:0]      was_valid;
  logic [1:0][10:0] was_station;
  logic [1:0][3:0] was_tid;
  logic [1:0][1:0] taken_count;
  logic [1:0][3:0] taken_oldest;
  logic [1:0][3:0] taken_newest;
  logic [N-1:0]    unwritten;

  always_ff @(posedge clk) begin
    started     <= 1'b1;
    was_reset   <= reset;
    was_valid   <= request_valid;
    was_station <= request_station;
    was_tid     <= request_tid;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
    assume (!scan_en);
  end

  for (genvar p = 0; p < 2; p++) begin : g_pipe
    hce_request_protocol #(.ASSUME(1'b1)) u_request_protocol (
      .clk               (clk),
      .reset             (reset),
      .request_valid     (request_valid[p]),
      .request_fresh     (request_fresh[p]),
      .request_station   (request_station[p]),
      .request_key       (request_key[p]),
      .request_tid       (request_tid[p]),
      .request_address   (request_address[p]),
      .request_threshold (request_threshold[p]),
      .grant_valid       (grant_valid[p])
    );

    hce_commit_order #(.ASSUME(1'b1)) u_commit_order (
      .clk            (clk),
      .reset          (reset),
      .grant_valid    (grant_valid[p]),
      .grant_taken    (grant_taken[p]),
      .grant_context  (grant_context[p]),
      .commit_valid   (commit_valid[p]),
      .commit_context (commit_context[p]),
      .taken_count    (taken_count[p]),
      .taken_oldest   (taken_oldest[p]),
      .taken_newest   (taken_newest[p])
    );
  end

  hce_contexts_tail_check #(.N(N)) u_tail_check (
    .clk           (clk),
    .reset         (reset),
    .open_event    (open_event),
    .commit_keep   (commit_keep),
    .grant_taken   (grant_taken),
    .grant_kind    (grant_kind),
    .grant_onehot  (grant_onehot),
    .tail_read     (tail_read),
    .unwritten     (unwritten)
  );

  function automatic logic one_hot(input logic [N-1:0] bits);
    return bits != '0 && (bits & (bits - 1'b1)) == '0;
  endfunction

  // invariants
  logic [1:0][N-1:0] pending;
  logic [1:0][N-1:0] taken_once;
  logic [1:0][N-1:0] taken_twice;
  logic [2:0]        frames [N];

  always_comb begin
    for (int c = 0; c < N; c++) begin
      frames[c] = '0;
      for (int p = 0; p < 2; p++) begin
        pending[p][c]     = grant_valid[p] && grant_onehot[p][c];
        taken_once[p][c]  = taken_count[p] != 2'd0 && taken_oldest[p] == 4'(c);
        taken_twice[p][c] = taken_count[p] == 2'd2 && taken_newest[p] == 4'(c);
        frames[c] = frames[c] + 3'(pending[p][c]) + 3'(taken_once[p][c]) + 3'(taken_twice[p][c]);
      end
    end
  end

  // Together with the tail check these are inductive over three cycles, which lets k-induction prove
  // the tail check without a bound. Only a bad-input run leaves them out, so that the tail check
  // alone must catch the stale read.
  always_comb begin
    if (INVARIANTS && started && !reset) begin
      for (int p = 0; p < 2; p++) begin
        assert (taken_count[p] != 2'd3);
        assert (!(taken_count[p] != 2'd0 && taken_oldest[p] >= 4'(N)));
        assert (!(taken_count[p] == 2'd2 && taken_newest[p] >= 4'(N)));
        assert (!(grant_valid[p] && !one_hot(grant_onehot[p])));
        assert (!(grant_valid[p] && grant_kind[p] == 2'd3));
        for (int c = 0; c < N; c++) begin
          assert (!(grant_valid[p] && grant_onehot[p][c] && grant_context[p] != 4'(c)));
          assert (!((pending[p][c] || taken_once[p][c] || taken_twice[p][c]) && owner[c] != 1'(p)));
          assert (!(pending[p][c] && grant_kind[p] == KIND_JOIN && (provisional[c] || unwritten[c])));
        end
      end
      for (int c = 0; c < N; c++) begin
        assert (inflight[c] == frames[c]);
        assert (owned[c] == (inflight[c] != 3'd0));
        assert (!(owned[c] && !active[c]));
        assert (!(provisional[c] && !owned[c]));
        assert (!(unwritten[c] && active[c] && !provisional[c]));
        assert (!(unwritten[c] && (closing[c] || queued[c])));
        assert (!(active[c] && (closing[c] || queued[c])));
      end
      for (int c = 0; c < N; c++) begin
        for (int d = c + 1; d < N; d++) begin
          assert (!(active[c] && active[d] && !close_pending[c] && !close_pending[d] &&
                    station[c] == station[d] && tid[c] == tid[d]));
        end
      end
      if (!was_reset) begin
        for (int p = 0; p < 2; p++) begin
          for (int c = 0; c < N; c++) begin
            assert (!(was_valid[p] && match_key[p][c] && (station[c] != was_station[p] || tid[c] != was_tid[p])));
          end
        end
        assert (!(was_valid[0] && was_valid[1] && was_station[0] == was_station[1] && was_tid[0] == was_tid[1] &&
                  !crossing[0]));
      end
    end
  end

endmodule
