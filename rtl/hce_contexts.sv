// Aggregation contexts: join, open and close decisions, tail rows and the closing writes.
// A header's request is compared against every context in one cycle and decided in the next, from
// the registered matches and the current state. A commit in the compare cycle enters the length
// match, so a frame may join a context in the cycle after its previous frame committed. Each context has its own local write port into its buffer:
// row 0 of the header goes out when the context opens, and a closing context sends its held Length
// rows and its partial tail row, one row a cycle, so closes in different buffers overlap.
module hce_contexts #(
  parameter int NUM_CONTEXTS = 8
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  input  logic [1:0]                            request_valid,
  input  logic [1:0]                            request_fresh,
  input  logic [1:0][10:0]                      request_station,
  input  logic [1:0][3:0]                       request_key,
  input  logic [1:0][3:0]                       request_tid,
  input  logic [1:0][47:0]                      request_address,
  input  logic [1:0][11:0]                      request_threshold,

  output logic [1:0]                            grant_valid,
  output logic [1:0][1:0]                       grant_kind,
  output logic [1:0][hce_pkg::CONTEXT_BITS-1:0] grant_context,
  output logic [1:0][11:0]                      grant_start,
  output logic [1:0][11:0]                      grant_length,
  output logic [1:0][5:0]                       grant_count,
  output logic [1:0][127:0]                     grant_tail,
  input  logic [1:0]                            grant_taken,

  input  logic [1:0]                            forward_valid,
  input  logic [1:0][hce_pkg::CONTEXT_BITS-1:0] forward_context,
  input  logic [1:0]                            forward_fit,
  input  logic [1:0]                            forward_close,
  input  logic [1:0]                            forward_empty,

  input  logic [1:0]                            commit_valid,
  input  logic [1:0][hce_pkg::CONTEXT_BITS-1:0] commit_context,
  input  logic [1:0]                            commit_drop,
  input  logic [1:0][11:0]                      commit_length,
  input  logic [1:0][11:0]                      commit_next_start,
  input  logic [1:0][5:0]                       commit_count,
  input  logic [1:0][11:0]                      commit_threshold,
  input  logic [1:0][5:0]                       commit_max_subframes,
  input  logic [1:0][127:0]                     commit_tail,

  input  logic [1:0][1:0]                       hold_valid,
  input  logic [1:0][1:0][hce_pkg::CONTEXT_BITS-1:0] hold_context,
  input  logic [1:0][1:0][7:0]                  hold_row,
  input  logic [1:0][1:0][127:0]                hold_data,
  output logic [1:0][1:0]                       hold_take,
  output logic [NUM_CONTEXTS-1:0]               closing,

  input  logic [15:0]                           timeout,
  input  logic [3:0][47:0]                      bssid,

  input  logic [1:0]                            row_valid,
  input  logic [1:0][hce_pkg::CONTEXT_BITS-1:0] row_context,

  output logic [NUM_CONTEXTS-1:0]               local_valid,
  output logic [NUM_CONTEXTS-1:0][7:0]          local_row,
  output logic [NUM_CONTEXTS-1:0][127:0]        local_data,

  output logic [NUM_CONTEXTS-1:0]               close_enter,
  output logic [NUM_CONTEXTS-1:0]               close_slow,
  output logic [NUM_CONTEXTS-1:0]               context_held,
  output logic [NUM_CONTEXTS-1:0][10:0]         context_station,
  output logic [NUM_CONTEXTS-1:0][3:0]          context_key,
  output logic [NUM_CONTEXTS-1:0][3:0]          context_tid,
  output logic [NUM_CONTEXTS-1:0][11:0]         context_length,
  output logic [NUM_CONTEXTS-1:0][5:0]          context_count,
  input  logic [NUM_CONTEXTS-1:0]               released
);

  localparam int N = NUM_CONTEXTS;
  localparam int CB = hce_pkg::CONTEXT_BITS;
  localparam logic [1:0] KIND_OPEN = 2'd0;
  localparam logic [1:0] KIND_JOIN = 2'd1;
  localparam logic [1:0] KIND_CONTINUE = 2'd2;

  // context state
  logic [N-1:0]       active;
  logic [N-1:0]       provisional;
  logic [N-1:0]       queued;
  logic [N-1:0]       owned;
  logic [N-1:0]       owner;
  logic [N-1:0]       close_pending;
  logic [N-1:0]       expired;
  logic [2:0]         inflight [N];
  logic [15:0]        age [N];
  logic [N-1:0]       older [N];

  // context registers, one entry each
  logic [10:0]        station [N];
  logic [3:0]         key [N];
  logic [3:0]         tid [N];
  logic [47:0]        address [N];
  logic [11:0]        length [N];
  logic [11:0]        next_start [N];
  logic [5:0]         count [N];
  logic [127:0]       tail [N];

  logic [N-1:0]       free;
  logic [N-1:0]       closing_enter;

  assign free = ~(active | closing | queued);

  // request compare
  logic [1:0][N-1:0]  match_key;
  logic [1:0][N-1:0]  match_same;
  logic [1:0][N-1:0]  match_fit;
  logic [11:0]        fit_length [N];
  logic [1:0]         crossing;
  logic [1:0]         crossing_now;

  assign crossing_now[0] = request_valid[0] && request_valid[1] && request_station[0] == request_station[1] &&
                        request_tid[0] == request_tid[1];
  assign crossing_now[1] = crossing_now[0];

  logic compare_gated_clk;

  hce_clock_gate u_gate_compare (
    .clk         (clk),
    .enable      (|request_valid),
    .test_enable (scan_en),
    .gated_clk   (compare_gated_clk)
  );

  always_ff @(posedge compare_gated_clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < N; c++) begin
        match_key[p][c]  <= active[c] && station[c] == request_station[p] && tid[c] == request_tid[p];
        match_same[p][c] <= address[c] == request_address[p] && key[c] == request_key[p];
        match_fit[p][c]  <= fit_length[c] <= request_threshold[p];
      end
    end
    crossing <= crossing_now;
  end

  // hold rows of the other pipe by context
  logic [1:0][N-1:0] held_other;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      held_other[p] = '0;
      for (int i = 0; i < 2; i++) begin
        for (int c = 0; c < N; c++) begin
          if (hold_valid[1-p][i] && hold_context[1-p][i] == CB'(c)) begin
            held_other[p][c] = 1'b1;
          end
        end
      end
    end
  end

  // decision
  logic [1:0]         ready;
  logic [1:0]         granted_previous;
  logic [1:0]         evicted;
  logic               pipe1_deferred;
  logic               pipe1_first;
  logic [1:0]         want_open;
  logic [1:0]         open_now;
  logic [1:0]         lost_now;
  logic [1:0]         grant_now;
  logic [1:0][1:0]    grant_kind_now;
  logic [1:0][N-1:0]  grant_onehot_now;
  logic [1:0]         renew_now;
  logic [1:0][N-1:0]  close_step;
  logic [1:0][N-1:0]  close_evict;
  logic [1:0][N-1:0]  close_now;
  logic [1:0][N-1:0]  pend_now;
  logic [1:0]         evict_want;
  logic [1:0]         evict_now;
  logic [N-1:0]       lowest_free;
  logic [N-1:0]       highest_free;
  logic [N-1:0]       forward_onehot [2];
  logic [N-1:0]       candidates;
  logic [N-1:0]       oldest;
  logic [N-1:0]       second_oldest;

  assign ready = request_valid & ~request_fresh;

  always_comb begin
    lowest_free  = '0;
    highest_free = '0;
    for (int c = N - 1; c >= 0; c--) begin
      if (free[c]) begin
        lowest_free = '0;
        lowest_free[c] = 1'b1;
      end
    end
    for (int c = 0; c < N; c++) begin
      if (free[c]) begin
        highest_free = '0;
        highest_free[c] = 1'b1;
      end
    end
  end

  // Requests of one station and TID go in the order in which they reached the converters, pipe 0
  // first in the same cycle. pipe1_first tells which of two waiting requests came first.
  always_ff @(posedge clk) begin
    if (reset) begin
      pipe1_first <= 1'b0;
    end else if (request_fresh[1]) begin
      pipe1_first <= 1'b0;
    end else if (request_fresh[0]) begin
      pipe1_first <= request_valid[1];
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [N-1:0] hit;
      logic         hit_any;
      logic         owner_other;
      logic         owner_self;
      logic         other_first;

      for (int c = 0; c < N; c++) begin
        forward_onehot[p][c] = forward_valid[p] && forward_context[p] == CB'(c);
      end

      hit         = match_key[p] & active & ~close_pending;
      hit_any     = |hit;
      owner_other = |(hit & owned & (p == 0 ? owner : ~owner));
      owner_self  = |(hit & owned & (p == 0 ? ~owner : owner));
      other_first = ready[1-p] && (p == 0 ? pipe1_first : !pipe1_first);

      grant_now[p]        = 1'b0;
      grant_kind_now[p]   = KIND_OPEN;
      grant_onehot_now[p] = '0;
      close_step[p]       = '0;
      pend_now[p]         = '0;
      want_open[p]        = 1'b0;

      if (!ready[p] || grant_valid[p]) begin
        want_open[p] = 1'b0;
      end else if (crossing[p] && (granted_previous[1-p] || other_first)) begin
        want_open[p] = 1'b0;
      end else if (hit_any && owner_other) begin
        want_open[p] = 1'b0;
      end else if (hit_any && |(hit & held_other[p])) begin
        want_open[p] = 1'b0;
      end else if (hit_any && owner_self) begin
        if (!(|(hit & forward_onehot[p]))) begin
          want_open[p] = 1'b0;
        end else if (|(hit & match_same[p]) && forward_fit[p] && !forward_close[p] &&
                     !(|(hit & (expired | close_pending)))) begin
          grant_now[p]        = 1'b1;
          grant_kind_now[p]   = KIND_CONTINUE;
          grant_onehot_now[p] = hit;
        end else begin
          pend_now[p]  = hit;
          want_open[p] = 1'b1;
        end
      end else if (hit_any) begin
        if (|(hit & match_same[p] & match_fit[p] & ~expired)) begin
          grant_now[p]        = 1'b1;
          grant_kind_now[p]   = KIND_JOIN;
          grant_onehot_now[p] = hit;
        end else begin
          close_step[p] = hit;
          want_open[p]  = 1'b1;
        end
      end else begin
        want_open[p] = 1'b1;
      end
    end

    // Pipe 0 opens from the bottom and pipe 1 from the top. Of one free context pipe 0 takes it,
    // unless pipe 1 lost the last one to pipe 0, in which case this one is pipe 1's.
    open_now[0] = want_open[0] && |free && !(pipe1_deferred && want_open[1] && lowest_free == highest_free);
    open_now[1] = want_open[1] && |free && (lowest_free != highest_free || !want_open[0] || pipe1_deferred);
    lost_now    = want_open & ~open_now & {2{|free}};
    if (open_now[0]) begin
      grant_now[0]        = 1'b1;
      grant_onehot_now[0] = lowest_free;
    end
    if (open_now[1]) begin
      grant_now[1]        = 1'b1;
      grant_onehot_now[1] = highest_free;
    end

    // A continue behind frames that were all dropped starts the context afresh.
    for (int p = 0; p < 2; p++) begin
      renew_now[p] = grant_now[p] && grant_kind_now[p] == KIND_CONTINUE && forward_empty[p];
    end

    // With none free, each waiting frame closes the oldest open context that no pipe is writing
    // or is about to join, once. Two frames in one cycle close the two oldest.
    candidates = active & ~provisional & ~owned & ~close_step[0] & ~close_step[1] &
                 ~(match_key[0] & {N{ready[0]}}) & ~(match_key[1] & {N{ready[1]}});
    for (int c = 0; c < N; c++) begin
      oldest[c] = candidates[c] && !(|(older[c] & candidates));
    end
    for (int c = 0; c < N; c++) begin
      second_oldest[c] = candidates[c] && !oldest[c] && !(|(older[c] & candidates & ~oldest));
    end
    evict_want     = want_open & ~evicted & {2{!(|free)}};
    close_evict[0] = evict_want[0] ? oldest : '0;
    close_evict[1] = evict_want[1] ? (evict_want[0] ? second_oldest : oldest) : '0;
    evict_now[0]   = |close_evict[0];
    evict_now[1]   = |close_evict[1];
    close_now      = close_step | close_evict;
  end

  // grant registers
  logic [1:0][N-1:0] grant_onehot;
  logic [N-1:0]      all_opens;

  assign all_opens = (grant_now[0] && (grant_kind_now[0] == KIND_OPEN || renew_now[0]) ? grant_onehot_now[0] : '0) |
                     (grant_now[1] && (grant_kind_now[1] == KIND_OPEN || renew_now[1]) ? grant_onehot_now[1] : '0);

  // A frame that lost a free context to the other pipe keeps its close only when the other pipe's
  // own close is still on its way, which it then inherits. Otherwise it closes again.
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid      <= '0;
      granted_previous <= '0;
      evicted          <= '0;
      pipe1_deferred   <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        granted_previous[p] <= grant_now[p];
        if (grant_now[p]) begin
          grant_valid[p] <= 1'b1;
          evicted[p]     <= 1'b0;
        end else begin
          if (grant_taken[p]) begin
            grant_valid[p] <= 1'b0;
          end
          if (evict_now[p]) begin
            evicted[p] <= 1'b1;
          end else if (lost_now[p]) begin
            evicted[p] <= evicted[p] && evicted[1-p];
          end
        end
      end
      if (grant_now[1]) begin
        pipe1_deferred <= 1'b0;
      end else if (lost_now[1]) begin
        pipe1_deferred <= 1'b1;
      end
    end
  end

  logic grant_gated_clk;

  hce_clock_gate u_gate_grant (
    .clk         (clk),
    .enable      (|grant_now),
    .test_enable (scan_en),
    .gated_clk   (grant_gated_clk)
  );

  always_ff @(posedge grant_gated_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (grant_now[p]) begin
        grant_kind[p]   <= grant_kind_now[p];
        grant_onehot[p] <= grant_onehot_now[p];
        for (int c = 0; c < N; c++) begin
          if (grant_onehot_now[p][c]) begin
            grant_context[p] <= CB'(c);
          end
        end
      end
    end
  end

  // granted context's figures
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      grant_start[p]  = '0;
      grant_length[p] = '0;
      grant_count[p]  = '0;
      grant_tail[p]   = '0;
      for (int c = 0; c < N; c++) begin
        grant_start[p]  = grant_start[p]  | (next_start[c] & {12{grant_onehot[p][c]}});
        grant_length[p] = grant_length[p] | (length[c] & {12{grant_onehot[p][c]}});
        grant_count[p]  = grant_count[p]  | (count[c] & {6{grant_onehot[p][c]}});
        grant_tail[p]   = grant_tail[p]   | (tail[c] & {128{grant_onehot[p][c]}});
      end
    end
  end

  // row 0 of each pipe's request: frame control, duration, address 1 and the radio's BSSID
  logic [1:0][127:0] open_row;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [47:0] radio_bssid;
      radio_bssid = bssid[request_station[p][10:9]];
      open_row[p]         = '0;
      open_row[p][15:0]   = 16'h0288;
      open_row[p][79:32]  = request_address[p];
      for (int i = 0; i < 6; i++) begin
        open_row[p][80 + 8*i +: 8] = radio_bssid[47 - 8*i -: 8];
      end
    end
  end

  // closing writes: held Length rows first, then the tail row
  logic [N-1:0]           pipe_busy;
  logic [N-1:0][1:0][1:0] hold_mine;
  logic [N-1:0][1:0][1:0] hold_pick;
  logic [N-1:0]           load_hold;
  logic [N-1:0]           close_done;
  logic [N-1:0]           load_tail;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      logic found;
      pipe_busy[c] = (row_valid[0] && row_context[0] == CB'(c)) || (row_valid[1] && row_context[1] == CB'(c));
      found = 1'b0;
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < 2; i++) begin
          hold_mine[c][p][i] = hold_valid[p][i] && hold_context[p][i] == CB'(c);
          hold_pick[c][p][i] = hold_mine[c][p][i] && !found;
          found = found || hold_mine[c][p][i];
        end
      end
      // a row that the pipe bus is about to write reaches the buffer in the same cycle as a local one
      load_hold[c]  = closing[c] && !pipe_busy[c] && found;
      close_done[c] = closing[c] && !pipe_busy[c] && !found;
      load_tail[c]  = close_done[c] && length[c][3:0] != 4'd0;
      close_slow[c] = 32'(hold_mine[c][0][0]) + 32'(hold_mine[c][0][1]) + 32'(hold_mine[c][1][0]) +
                      32'(hold_mine[c][1][1]) >= 2;
    end
  end

  always_comb begin
    hold_take = '0;
    for (int c = 0; c < N; c++) begin
      if (load_hold[c]) begin
        hold_take = hold_take | hold_pick[c];
      end
    end
  end

  // figures that the flush reads when a port takes the A-MSDU
  always_comb begin
    for (int c = 0; c < N; c++) begin
      context_station[c] = station[c];
      context_key[c]     = key[c];
      context_tid[c]     = tid[c];
      context_length[c]  = length[c];
      context_count[c]   = count[c];
    end
  end

  assign context_held = closing | queued;
  assign close_enter  = closing_enter;

  // context updates
  for (genvar c = 0; c < N; c++) begin : g_context
    logic       open_event;
    logic       open_pipe;
    logic       join_event;
    logic       join_pipe;
    logic       continue_event;
    logic       renew_event;
    logic       renew_pipe;
    logic       commit_event;
    logic       commit_pipe;
    logic       commit_keep;
    logic [2:0] inflight_next;
    logic       limit_reached;
    logic       release_close;
    logic       release_free;
    logic       close_request;
    logic [N-1:0] other_opens;
    logic         local_load;
    logic [7:0]   local_row_next;
    logic [127:0] local_data_next;
    logic         local_gated_clk;

    always_comb begin
      open_event     = 1'b0;
      open_pipe      = 1'b0;
      join_event     = 1'b0;
      join_pipe      = 1'b0;
      continue_event = 1'b0;
      renew_event    = 1'b0;
      renew_pipe     = 1'b0;
      for (int p = 0; p < 2; p++) begin
        if (grant_now[p] && grant_onehot_now[p][c]) begin
          case (grant_kind_now[p])
            KIND_OPEN: begin
              open_event = 1'b1;
              open_pipe  = p == 1;
            end
            KIND_JOIN: begin
              join_event = 1'b1;
              join_pipe  = p == 1;
            end
            default: begin
              continue_event = 1'b1;
              renew_event    = renew_now[p];
              renew_pipe     = p == 1;
            end
          endcase
        end
      end
      commit_event = 1'b0;
      commit_pipe  = 1'b0;
      for (int p = 0; p < 2; p++) begin
        if (commit_valid[p] && commit_context[p] == CB'(c)) begin
          commit_event = 1'b1;
          commit_pipe  = p == 1;
        end
      end
    end

    assign commit_keep   = commit_event && !commit_drop[commit_pipe];
    assign fit_length[c] = commit_keep ? commit_length[commit_pipe] : length[c];
    assign inflight_next = inflight[c] + 3'(open_event || join_event || continue_event) - 3'(commit_event);
    assign limit_reached = commit_keep && (commit_count[commit_pipe] >= commit_max_subframes[commit_pipe] ||
                                           commit_length[commit_pipe] > commit_threshold[commit_pipe]);
    assign release_free  = commit_event && inflight_next == 3'd0 && provisional[c] && !commit_keep;
    assign release_close = commit_event && inflight_next == 3'd0 && !release_free &&
                           (limit_reached || close_pending[c] || pend_now[0][c] || pend_now[1][c] || expired[c]);
    assign closing_enter[c] = close_request && active[c] && !release_free;
    assign close_request = release_close || close_now[0][c] || close_now[1][c] ||
                           (active[c] && !provisional[c] && !owned[c] && expired[c]);

    // pipe 1 opens after pipe 0 when both open in one cycle
    always_comb begin
      other_opens = '0;
      for (int p = 0; p < 2; p++) begin
        if (grant_now[p] && (grant_kind_now[p] == KIND_OPEN || renew_now[p]) && !grant_onehot_now[p][c]) begin
          other_opens = other_opens | grant_onehot_now[p];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        active[c]        <= 1'b0;
        provisional[c]   <= 1'b0;
        closing[c]       <= 1'b0;
        queued[c]        <= 1'b0;
        owned[c]         <= 1'b0;
        owner[c]         <= 1'b0;
        close_pending[c] <= 1'b0;
        expired[c]       <= 1'b0;
        inflight[c]      <= '0;
        age[c]           <= '0;
        older[c]         <= '0;
      end else begin
        inflight[c] <= inflight_next;
        expired[c]  <= active[c] && age[c] >= timeout;

        if (open_event) begin
          active[c]        <= 1'b1;
          provisional[c]   <= 1'b1;
          owned[c]         <= 1'b1;
          owner[c]         <= open_pipe;
          close_pending[c] <= 1'b0;
          age[c]           <= '0;
          expired[c]       <= 1'b0;
          older[c]         <= ~(N'(1) << c) & ~(open_pipe ? '0 : other_opens);
        end else begin
          if (active[c] && age[c] != 16'hffff) begin
            age[c] <= age[c] + 16'd1;
          end
          older[c] <= older[c] & ~all_opens;
          if (renew_event) begin
            age[c]     <= '0;
            expired[c] <= 1'b0;
            older[c]   <= ~(N'(1) << c) & ~(renew_pipe ? '0 : other_opens);
          end
          if (join_event) begin
            owned[c] <= 1'b1;
            owner[c] <= join_pipe;
          end
          if (pend_now[0][c] || pend_now[1][c]) begin
            close_pending[c] <= 1'b1;
          end
          if (commit_keep) begin
            provisional[c] <= 1'b0;
          end
          if (commit_event && inflight_next == 3'd0) begin
            owned[c] <= 1'b0;
          end
          if (release_free) begin
            active[c]      <= 1'b0;
            provisional[c] <= 1'b0;
          end else if (close_request && active[c]) begin
            active[c]  <= 1'b0;
            closing[c] <= 1'b1;
          end
          if (close_done[c]) begin
            closing[c] <= 1'b0;
            queued[c]  <= 1'b1;
          end
          if (released[c]) begin
            queued[c] <= 1'b0;
          end
        end
      end
    end

    hce_contexts_entry u_entry (
      .clk               (clk),
      .scan_en           (scan_en),
      .open_event        (open_event),
      .commit_keep       (commit_keep),
      .open_station      (request_station[open_pipe]),
      .open_key          (request_key[open_pipe]),
      .open_tid          (request_tid[open_pipe]),
      .open_address      (request_address[open_pipe]),
      .commit_length     (commit_length[commit_pipe]),
      .commit_next_start (commit_next_start[commit_pipe]),
      .commit_count      (commit_count[commit_pipe]),
      .commit_tail       (commit_tail[commit_pipe]),
      .station           (station[c]),
      .key               (key[c]),
      .tid               (tid[c]),
      .address           (address[c]),
      .length            (length[c]),
      .next_start        (next_start[c]),
      .count             (count[c]),
      .tail              (tail[c])
    );

    // local write port
    always_comb begin
      local_load      = open_event || load_hold[c] || load_tail[c];
      local_row_next  = '0;
      local_data_next = '0;
      if (open_event) begin
        local_data_next = open_row[open_pipe];
      end else if (load_hold[c]) begin
        for (int p = 0; p < 2; p++) begin
          for (int i = 0; i < 2; i++) begin
            if (hold_pick[c][p][i]) begin
              local_row_next  = hold_row[p][i];
              local_data_next = hold_data[p][i];
            end
          end
        end
      end else begin
        local_row_next  = length[c][11:4];
        local_data_next = tail[c];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        local_valid[c] <= 1'b0;
      end else begin
        local_valid[c] <= local_load;
      end
    end

    hce_clock_gate u_gate_local (
      .clk         (clk),
      .enable      (local_load),
      .test_enable (scan_en),
      .gated_clk   (local_gated_clk)
    );

    logic [7:0]   local_row_q;
    logic [127:0] local_data_q;

    always_ff @(posedge local_gated_clk) begin
      local_row_q  <= local_row_next;
      local_data_q <= local_data_next;
    end

    assign local_row[c]  = local_row_q;
    assign local_data[c] = local_data_q;

    // checks
    always_ff @(posedge clk) begin
      if (reset === 1'b0) begin
        assert (!(open_event && (closing[c] || queued[c] || pipe_busy[c])));
        assert (!(released[c] && !queued[c]));
        assert (!(closing[c] && (hold_mine[c][0] != '0) && (hold_mine[c][1] != '0)));
        assert (!(active[c] && length[c] > 12'd3865));
        assert (!(commit_event && !owned[c]));
        assert (!(active[c] && close_pending[c] && !owned[c]));
      end
    end
  end

endmodule
