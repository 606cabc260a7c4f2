// Flush scheduler: queue of closed contexts and their assignment to ports.
// Closed contexts wait in one slot each, with an age matrix for close order
// and a matrix of older queued A-MSDUs of the same station and TID. Each
// port keeps a list of its A-MSDUs in flight until their last beat is
// accepted, which blocks the same station and TID on the other port. The
// oldest A-MSDU that may start is found over two cycles, and a port takes it
// in the cycle in which it issues its last row read.
module hce_flush #(
  parameter int NUM_CONTEXTS = 8
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,

  input  logic                                   close_valid,
  input  logic [hce_pkg::CONTEXT_BITS-1:0]       close_context,
  input  logic [10:0]                            close_station,
  input  logic [3:0]                             close_key,
  input  logic [3:0]                             close_tid,
  input  logic [11:0]                            close_length,
  input  logic [5:0]                             close_count,

  input  logic [1:0]                             port_idle_next,
  input  logic [1:0]                             port_pending,
  input  logic [1:0]                             port_accepted,
  input  logic [1:0]                             issue_valid,
  input  logic [1:0]                             issue_last,
  input  logic [1:0][hce_pkg::CONTEXT_BITS-1:0]  issue_context,

  output logic [1:0]                             start,
  output logic [1:0][hce_pkg::CONTEXT_BITS-1:0]  start_context,
  output logic [1:0][10:0]                       start_station,
  output logic [1:0][3:0]                        start_key,
  output logic [1:0][3:0]                        start_tid,
  output logic [1:0][11:0]                       start_length,
  output logic [1:0][5:0]                        start_count,

  output logic                                   free_valid,
  output logic [hce_pkg::CONTEXT_BITS-1:0]       free_context
);

  localparam int N = NUM_CONTEXTS;
  localparam int CB = hce_pkg::CONTEXT_BITS;
  localparam int PAIRS = (NUM_CONTEXTS + 1) / 2;
  localparam int SLOTS = 8;

  // close register
  logic          insert;
  logic [CB-1:0] insert_context;
  logic [10:0]   insert_station;
  logic [3:0]    insert_key;
  logic [3:0]    insert_tid;
  logic [11:0]   insert_length;
  logic [5:0]    insert_count;
  logic          close_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      insert <= 1'b0;
    end else begin
      insert <= close_valid;
    end
  end

  hce_clock_gate u_close_gate (
    .clk         (clk),
    .enable      (close_valid),
    .test_enable (scan_en),
    .gated_clk   (close_clk)
  );

  always_ff @(posedge close_clk) begin
    insert_context <= close_context;
    insert_station <= close_station;
    insert_key <= close_key;
    insert_tid <= close_tid;
    insert_length <= close_length;
    insert_count <= close_count;
  end

  // queue state
  logic [N-1:0]         queued;
  logic [N-1:0][10:0]   entry_station;
  logic [N-1:0][3:0]    entry_key;
  logic [N-1:0][3:0]    entry_tid;
  logic [N-1:0][11:0]   entry_length;
  logic [N-1:0][5:0]    entry_count;
  logic [N-1:0][N-1:0]  older;
  logic [N-1:0][N-1:0]  predecessor;
  logic [N-1:0]         insert_onehot;
  logic [N-1:0]         insert_match;

  // older[j][c]: j closed before c. predecessor[j][c]: also of the same station and TID.
  always_comb begin
    for (int c = 0; c < N; c++) begin
      insert_onehot[c] = insert && insert_context == CB'(c);
      insert_match[c] = queued[c] && entry_station[c] == insert_station && entry_tid[c] == insert_tid;
    end
  end

  for (genvar c = 0; c < N; c++) begin : gen_entry
    logic entry_clk;

    hce_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (insert_onehot[c]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [10:0] station;
    logic [3:0]  key;
    logic [3:0]  tid;
    logic [11:0] length;
    logic [5:0]  count;

    always_ff @(posedge entry_clk) begin
      station <= insert_station;
      key <= insert_key;
      tid <= insert_tid;
      length <= insert_length;
      count <= insert_count;
    end

    assign entry_station[c] = station;
    assign entry_key[c] = key;
    assign entry_tid[c] = tid;
    assign entry_length[c] = length;
    assign entry_count[c] = count;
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

  // The picks are two cycles old. An entry taken since then falls back to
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
          start_station[q] = start_station[q] | entry_station[c];
          start_key[q] = start_key[q] | entry_key[c];
          start_tid[q] = start_tid[q] | entry_tid[c];
          start_length[q] = start_length[q] | entry_length[c];
          start_count[q] = start_count[q] | entry_count[c];
        end
      end
    end
  end

  // queue update
  always_ff @(posedge clk) begin
    if (reset) begin
      queued <= '0;
      older <= '0;
      predecessor <= '0;
    end else begin
      for (int c = 0; c < N; c++) begin
        if (insert_onehot[c]) begin
          queued[c] <= 1'b1;
        end else if (assign_onehot[0][c] || assign_onehot[1][c]) begin
          queued[c] <= 1'b0;
        end
        for (int j = 0; j < N; j++) begin
          if (insert_onehot[c]) begin
            older[j][c] <= queued[j] && j != c;
            predecessor[j][c] <= insert_match[j] && j != c;
            older[c][j] <= 1'b0;
            predecessor[c][j] <= 1'b0;
          end
        end
      end
    end
  end

  // in-flight update
  logic [1:0][SLOTS-1:0] slot_push;
  logic [1:0][SLOTS-1:0] slot_pop;
  logic [1:0][SLOTS-1:0] slot_match;
  logic [1:0][N-1:0]     assign_predecessor;
  logic [1:0]            assign_match;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_push[q][s] = start[q] && slot_tail[q] == 3'(s);
        slot_pop[q][s] = port_accepted[q] && slot_head[q] == 3'(s);
        slot_match[q][s] = slot_valid[q][s] && !slot_pop[q][s]
                           && slot_station[q][s] == insert_station && slot_tid[q][s] == insert_tid;
      end
      for (int c = 0; c < N; c++) begin
        assign_predecessor[q][c] = 1'b0;
        for (int j = 0; j < N; j++) begin
          assign_predecessor[q][c] = assign_predecessor[q][c] | (assign_onehot[q][j] & predecessor[j][c]);
        end
      end
      assign_match[q] = (insert_match & assign_onehot[q]) != '0;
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
            if (insert_onehot[c]) begin
              blocked[q][c][s] <= slot_match[q][s] || (slot_push[q][s] && assign_match[q]);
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

  // eligible entries, first cycle
  logic [N-1:0]      waiting;
  logic [1:0][N-1:0] eligible;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      waiting[c] = 1'b0;
      for (int j = 0; j < N; j++) begin
        waiting[c] = waiting[c] | (queued[j] & predecessor[j][c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      eligible <= '0;
    end else begin
      for (int c = 0; c < N; c++) begin
        eligible[0][c] <= queued[c] && !waiting[c] && blocked[1][c] == '0;
        eligible[1][c] <= queued[c] && !waiting[c] && blocked[0][c] == '0;
      end
    end
  end

  // oldest eligible, second cycle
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

  // A free waits until the last row read of a context has passed the
  // macro of the farthest pair, PAIRS + 2 cycles after the issue register.
  logic [PAIRS-1:0][1:0]         release_valid;
  logic [PAIRS-1:0][1:0][CB-1:0] release_context;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= '0;
    end else begin
      release_valid[0] <= issue_valid & issue_last;
      for (int d = 1; d < PAIRS; d++) begin
        release_valid[d] <= release_valid[d-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    release_context[0] <= issue_context;
    for (int d = 1; d < PAIRS; d++) begin
      release_context[d] <= release_context[d-1];
    end
  end

  // free queue
  logic [1:0]          free_count;
  logic [1:0][CB-1:0]  free_entry;
  logic [1:0]          free_in;
  logic [1:0][CB-1:0]  free_in_context;
  logic [1:0]          free_rest;

  assign free_in = release_valid[PAIRS-1];
  assign free_in_context = release_context[PAIRS-1];
  assign free_rest = free_count - 2'(free_count != 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b0;
      free_count <= '0;
    end else begin
      free_valid <= free_count != 2'd0;
      free_count <= free_rest + 2'(free_in[0]) + 2'(free_in[1]);
    end
  end

  always_ff @(posedge clk) begin
    free_context <= free_entry[0];
    if (free_count == 2'd2) begin
      free_entry[0] <= free_entry[1];
    end
    if (free_rest == 2'd0) begin
      if (free_in[0]) begin
        free_entry[0] <= free_in_context[0];
        free_entry[1] <= free_in_context[1];
      end else begin
        free_entry[0] <= free_in_context[1];
      end
    end else if (free_in[0]) begin
      free_entry[1] <= free_in_context[0];
    end else begin
      free_entry[1] <= free_in_context[1];
    end
  end

  // capacity
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(insert && (queued & insert_onehot) != '0));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) free_rest + 2'(free_in[0]) + 2'(free_in[1]) <= 2'd2);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(free_rest == 2'd1 && free_in[0] && free_in[1]));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(start[0] && start[1] && assign_onehot[0] == assign_onehot[1]));

endmodule
