// Flush scheduler: queue of closed contexts and their assignment to ports.
// A context joins the queue in the cycle its close is decided, while its closing writes are still
// on their way, with an age matrix for close order and a matrix of older queued A-MSDUs of the same
// station and TID. Each port keeps a list of its A-MSDUs in flight until their last beat is
// accepted, which blocks the same station and TID on the other port. While one port is free with
// nothing in flight, the other port takes an A-MSDU only if all that it has in flight is of that
// A-MSDU's station and TID, so that two streams never share one port while the other idles. The
// oldest A-MSDU that may start on each port is picked one cycle ahead, and a port takes it in the
// cycle in which it issues its last row read. The A-MSDU's figures are read from the contexts unit
// at that moment.
module hce_flush #(
  parameter int NUM_CONTEXTS = 8
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,

  input  logic [NUM_CONTEXTS-1:0]                close_enter,
  input  logic [NUM_CONTEXTS-1:0]                close_slow,
  input  logic [NUM_CONTEXTS-1:0]                context_held,
  input  logic [NUM_CONTEXTS-1:0][10:0]          context_station,
  input  logic [NUM_CONTEXTS-1:0][3:0]           context_key,
  input  logic [NUM_CONTEXTS-1:0][3:0]           context_tid,
  input  logic [NUM_CONTEXTS-1:0][11:0]          context_length,
  input  logic [NUM_CONTEXTS-1:0][5:0]           context_count,

  input  logic [1:0]                             port_idle_next,
  input  logic [1:0]                             port_pending,
  input  logic [1:0]                             port_accepted,

  output logic [1:0]                             start,
  output logic [1:0][hce_pkg::CONTEXT_BITS-1:0]  start_context,
  output logic [1:0][10:0]                       start_station,
  output logic [1:0][3:0]                        start_key,
  output logic [1:0][3:0]                        start_tid,
  output logic [1:0][11:0]                       start_length,
  output logic [1:0][5:0]                        start_count
);

  localparam int N = NUM_CONTEXTS;
  localparam int CB = hce_pkg::CONTEXT_BITS;
  localparam int SLOTS = 8;

  // queue state
  logic [N-1:0]         queued;
  logic [N-1:0]         settle;
  logic [N-1:0][N-1:0]  older;
  logic [N-1:0][N-1:0]  predecessor;
  logic [N-1:0][N-1:0]  same_key;

  // older[j][c]: j closed before c. predecessor[j][c]: also of the same station and TID.
  always_comb begin
    for (int j = 0; j < N; j++) begin
      for (int c = 0; c < N; c++) begin
        same_key[j][c] = j != c && context_station[j] == context_station[c] && context_tid[j] == context_tid[c];
      end
    end
  end

  // in-flight lists
  logic [1:0][SLOTS-1:0]        slot_valid;
  logic [1:0][SLOTS-1:0][10:0]  slot_station;
  logic [1:0][SLOTS-1:0][3:0]   slot_tid;
  logic [1:0][2:0]              slot_head;
  logic [1:0][2:0]              slot_tail;
  logic [1:0][N-1:0][SLOTS-1:0] blocked;
  logic [1:0]                   slot_full;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      slot_full[q] = &slot_valid[q];
    end
  end

  // assignment
  logic [1:0][N-1:0] first;
  logic [1:0][N-1:0] second;
  logic [1:0]        port_ready;
  logic [N-1:0]      available1;
  logic [1:0][N-1:0] candidate;
  logic [1:0][N-1:0] assign_onehot;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      port_ready[q] = port_idle_next[q] && !port_pending[q] && !slot_full[q];
    end
  end

  // The picks are a cycle old. An entry taken since then falls back to
  // the second pick, so a port that frees right after the other port's
  // assignment still starts without a gap.
  assign candidate[0] = (first[0] & queued) != '0 ? first[0] : second[0];
  assign start[0] = port_ready[0] && (candidate[0] & queued) != '0;
  assign assign_onehot[0] = start[0] ? candidate[0] : '0;
  assign available1 = queued & ~assign_onehot[0];
  assign candidate[1] = (first[1] & available1) != '0 ? first[1] : second[1];
  assign start[1] = port_ready[1] && (candidate[1] & available1) != '0;
  assign assign_onehot[1] = start[1] ? candidate[1] : '0;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      start_context[q] = '0;
      start_station[q] = '0;
      start_key[q] = '0;
      start_tid[q] = '0;
      start_length[q] = '0;
      start_count[q] = '0;
      for (int c = 0; c < N; c++) begin
        if (assign_onehot[q][c]) begin
          start_context[q] = start_context[q] | CB'(c);
          start_station[q] = start_station[q] | context_station[c];
          start_key[q] = start_key[q] | context_key[c];
          start_tid[q] = start_tid[q] | context_tid[c];
          start_length[q] = start_length[q] | context_length[c];
          start_count[q] = start_count[q] | context_count[c];
        end
      end
    end
  end

  // queue update
  // Closes decided in one cycle are of different stations or TIDs, and the lower context counts as
  // the older one.
  always_ff @(posedge clk) begin
    if (reset) begin
      queued <= '0;
      settle <= '0;
      older <= '0;
      predecessor <= '0;
    end else begin
      settle <= close_enter & close_slow;
      for (int c = 0; c < N; c++) begin
        if (close_enter[c]) begin
          queued[c] <= 1'b1;
        end else if (assign_onehot[0][c] || assign_onehot[1][c]) begin
          queued[c] <= 1'b0;
        end
        for (int j = 0; j < N; j++) begin
          if (close_enter[c]) begin
            older[j][c] <= close_enter[j] ? j < c : queued[j];
            predecessor[j][c] <= (close_enter[j] ? j < c : queued[j]) && same_key[j][c];
          end else if (close_enter[j]) begin
            older[j][c] <= 1'b0;
            predecessor[j][c] <= 1'b0;
          end
        end
      end
    end
  end

  // in-flight update
  logic [1:0][SLOTS-1:0]        slot_push;
  logic [1:0][SLOTS-1:0]        slot_pop;
  logic [1:0][N-1:0][SLOTS-1:0] slot_match;
  logic [1:0][N-1:0]            assign_predecessor;
  logic [1:0][N-1:0]            assign_match;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_push[q][s] = start[q] && slot_tail[q] == 3'(s);
        slot_pop[q][s] = port_accepted[q] && slot_head[q] == 3'(s);
      end
      for (int c = 0; c < N; c++) begin
        for (int s = 0; s < SLOTS; s++) begin
          slot_match[q][c][s] = slot_valid[q][s] && !slot_pop[q][s]
                                && slot_station[q][s] == context_station[c] && slot_tid[q][s] == context_tid[c];
        end
        assign_predecessor[q][c] = 1'b0;
        assign_match[q][c] = 1'b0;
        for (int j = 0; j < N; j++) begin
          assign_predecessor[q][c] = assign_predecessor[q][c] | (assign_onehot[q][j] & predecessor[j][c]);
          assign_match[q][c] = assign_match[q][c] | (assign_onehot[q][j] & same_key[j][c]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      slot_head <= '0;
      slot_tail <= '0;
      blocked <= '0;
    end else begin
      for (int q = 0; q < 2; q++) begin
        if (start[q]) begin
          slot_tail[q] <= slot_tail[q] + 3'd1;
        end
        if (port_accepted[q]) begin
          slot_head[q] <= slot_head[q] + 3'd1;
        end
        for (int s = 0; s < SLOTS; s++) begin
          if (slot_push[q][s]) begin
            slot_valid[q][s] <= 1'b1;
          end else if (slot_pop[q][s]) begin
            slot_valid[q][s] <= 1'b0;
          end
          for (int c = 0; c < N; c++) begin
            // A context closed in the cycle in which an older A-MSDU of its
            // station and TID is assigned sees that one only in the match.
            if (close_enter[c]) begin
              blocked[q][c][s] <= slot_match[q][c][s] || (slot_push[q][s] && assign_match[q][c]);
            end else if (slot_push[q][s]) begin
              blocked[q][c][s] <= assign_predecessor[q][c];
            end else if (slot_pop[q][s]) begin
              blocked[q][c][s] <= 1'b0;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_push[q][s]) begin
          slot_station[q][s] <= start_station[q];
          slot_tid[q][s] <= start_tid[q];
        end
      end
    end
  end

  // oldest entry that may start on each port
  logic [N-1:0]      waiting;
  logic [1:0]        port_vacant;
  logic [1:0][N-1:0] shared;
  logic [1:0][N-1:0] eligible;

  // A port is vacant when it has nothing in flight and no descriptor waiting, so it is free. A port
  // shares when it has in flight an A-MSDU of another station or TID than the queued one, whose own
  // predecessors in flight there are its blocked slots. A port that shares leaves the A-MSDU to a
  // vacant port: a stream whose predecessor is still in flight waits for that one's last beat and
  // can then move, and a stream without one starts on the vacant port at once.
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      port_vacant[q] = slot_valid[q] == '0 && !port_pending[q];
    end
    for (int c = 0; c < N; c++) begin
      waiting[c] = 1'b0;
      for (int j = 0; j < N; j++) begin
        waiting[c] = waiting[c] | (queued[j] & predecessor[j][c]);
      end
      for (int q = 0; q < 2; q++) begin
        shared[q][c] = (slot_valid[q] & ~blocked[q][c]) != '0;
      end
      eligible[0][c] = queued[c] && !settle[c] && !waiting[c] && blocked[1][c] == '0
                       && !(shared[0][c] && port_vacant[1]);
      eligible[1][c] = queued[c] && !settle[c] && !waiting[c] && blocked[0][c] == '0
                       && !(shared[1][c] && port_vacant[0]);
    end
  end

  function automatic logic [N-1:0] oldest(input logic [N-1:0] candidates, input logic [N-1:0][N-1:0] age);
    logic [N-1:0] result;
    for (int c = 0; c < N; c++) begin
      result[c] = candidates[c];
      for (int j = 0; j < N; j++) begin
        result[c] = result[c] & !(candidates[j] & age[j][c]);
      end
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      first <= '0;
      second <= '0;
    end else begin
      for (int q = 0; q < 2; q++) begin
        first[q] <= oldest(eligible[q], older);
        second[q] <= oldest(eligible[q] & ~oldest(eligible[q], older), older);
      end
    end
  end

  // capacity, and the contexts unit keeps a context's figures until its A-MSDU has started
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (close_enter & queued) == '0);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(start[0] && start[1] && assign_onehot[0] == assign_onehot[1]));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) ((assign_onehot[0] | assign_onehot[1]) & ~context_held) == '0);

endmodule
