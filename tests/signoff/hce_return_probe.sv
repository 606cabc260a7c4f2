// Header loop of each converter and the parts of each context's return, cycle by cycle

`define RETURN_BENCH hce_return_probe_top.bench

module hce_return_probe #(
  parameter int    CONTEXTS = 8,
  parameter string PRODUCT = "hce"
) (
  input logic                                        clk,
  input logic                                        reset,

  input logic [1:0]                                  take,
  input logic [1:0]                                  header_waiting,
  input logic [1:0]                                  header_held,

  input logic [1:0]                                  commit_valid,
  input logic [1:0][hce_pkg::CONTEXT_BITS-1:0]       commit_context,

  input logic [CONTEXTS-1:0]                         commit_close,
  input logic [CONTEXTS-1:0]                         closing,
  input logic [CONTEXTS-1:0]                         local_write,
  input logic [CONTEXTS-1:0]                         queued,
  input logic [CONTEXTS-1:0]                         free,
  input logic [CONTEXTS-1:0][1:0]                    read,
  input logic [CONTEXTS-1:0][1:0]                    may_start,

  input logic [1:0]                                  port_free,
  input logic [1:0]                                  start,
  input logic [1:0][hce_pkg::CONTEXT_BITS-1:0]       start_context,
  input logic [1:0]                                  issue,
  input logic [1:0]                                  issue_last,
  input logic [1:0][hce_pkg::CONTEXT_BITS-1:0]       issue_context
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef enum {OPEN, CLOSING, QUEUED, STARTED, ISSUED, READ} stage_t;

  typedef struct {
    stage_t stage;
    longint commit;
    int     pipe;
    bit     by_commit;
    longint closing;
    longint written;
    longint queued;
    longint start;
    int     port;
    int     idle;
    int     waited;
    int     issues;
    int     reads;
    longint last_issue;
    longint last_read;
  } episode_t;

  episode_t episode [CONTEXTS];
  logic [CONTEXTS-1:0] closing_before;
  logic [CONTEXTS-1:0] queued_before;
  logic [CONTEXTS-1:0] free_before;

  longint cycle = 0;
  bit     was_reset = 1'b0;
  string  unknown_seen [string];
  int     returns = 0;
  int     headers = 0;
  int     anomalies = 0;

  // per pair and per pipe figures for the summary
  int     totals [int][$];
  int     loops [2][$];
  int     held_loops [2][$];

  longint last_take [2] = '{-1, -1};
  int     held [2];
  bit     waiting_before [2];

  function automatic void clear(int c);
    episode[c] = '{stage: OPEN, commit: -1, pipe: -1, by_commit: 1'b0, closing: -1, written: -1, queued: -1,
                   start: -1, port: -1, idle: 0, waited: 0, issues: 0, reads: 0, last_issue: -1, last_read: -1};
  endfunction

  function automatic void anomaly(int c, string text);
    anomalies++;
    $display("RETURN ANOMALY context=%0d cycle=%0d %s", c, cycle, text);
  endfunction

  function automatic void known(string name, logic value);
    if ($isunknown(value) && !unknown_seen.exists(name)) begin
      unknown_seen[name] = "";
      $display("RETURN PROBE UNKNOWN tap=%s cycle=%0d", name, cycle);
    end
  endfunction

  function automatic void report(int c, longint freed);
    episode_t e;
    int total;
    e = episode[c];
    total = int'(freed - e.commit);
    $display("RETURN context=%0d pair=%0d pipe=%0d cause=%s commit=%0d closing=%0d written=%0d queued=%0d %s",
             c, c / 2, e.pipe, e.by_commit ? "commit" : "other", e.commit, e.closing, e.written, e.queued,
             $sformatf("start=%0d port=%0d idle=%0d wait=%0d rows=%0d last_issue=%0d last_read=%0d free=%0d total=%0d",
                       e.start, e.port, e.idle, e.waited, e.issues, e.last_issue, e.last_read, freed, total));
    totals[c / 2].push_back(total);
    returns++;
  endfunction

  function automatic string spread(int values [$]);
    int sum;
    int least;
    int most;
    if (values.size() == 0) return "count=0";
    sum = 0;
    least = values[0];
    most = values[0];
    foreach (values[i]) begin
      sum += values[i];
      if (values[i] < least) least = values[i];
      if (values[i] > most) most = values[i];
    end
    return $sformatf("count=%0d min=%0d max=%0d mean=%.2f", values.size(), least, most, real'(sum) / values.size());
  endfunction

  initial begin
    for (int c = 0; c < CONTEXTS; c++) clear(c);
  end

  // Sample in mid-cycle, clear of the edge on which the bench drives. A cycle's sample stands for
  // the rising edge that ends it.
  always @(negedge clk) begin
    cycle++;

    if (reset !== 1'b0) begin
      int cut;
      if (reset === 1'b1) was_reset = 1'b1;
      cut = 0;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (episode[c].stage != OPEN) cut++;
        clear(c);
      end
      if (cut > 0) $display("RETURN PROBE RESET cycle=%0d cut=%0d", cycle, cut);
      last_take = '{-1, -1};
      waiting_before = '{1'b0, 1'b0};
      closing_before = '0;
      queued_before = '0;
      free_before = '1;
    end else if (was_reset) begin
      for (int p = 0; p < 2; p++) begin
        known($sformatf("take[%0d]", p), take[p]);
        known($sformatf("header_waiting[%0d]", p), header_waiting[p]);
        known($sformatf("header_held[%0d]", p), header_held[p]);
        known($sformatf("commit_valid[%0d]", p), commit_valid[p]);
        if (commit_valid[p] === 1'b1) known($sformatf("commit_context[%0d]", p), ^commit_context[p]);
        known($sformatf("port_free[%0d]", p), port_free[p]);
        known($sformatf("start[%0d]", p), start[p]);
        if (start[p] === 1'b1) known($sformatf("start_context[%0d]", p), ^start_context[p]);
        known($sformatf("issue[%0d]", p), issue[p]);
        known($sformatf("issue_last[%0d]", p), issue_last[p]);
        if (issue[p] === 1'b1) known($sformatf("issue_context[%0d]", p), ^issue_context[p]);
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        known($sformatf("commit_close[%0d]", c), commit_close[c]);
        known($sformatf("closing[%0d]", c), closing[c]);
        known($sformatf("local_write[%0d]", c), local_write[c]);
        known($sformatf("queued[%0d]", c), queued[c]);
        known($sformatf("free[%0d]", c), free[c]);
        known($sformatf("read[%0d]", c), ^read[c]);
        known($sformatf("may_start[%0d]", c), ^may_start[c]);
      end

      // Header loop: consecutive takes of one converter count only when, in the cycle before the
      // second take, that frame's first beat and lookup result were waiting at the head of the
      // delay line with the header stage free. Nothing but the pending header request held it
      // then, so the gap is the loop and not an idle gap. Cycles in which the contexts unit put
      // off a ready request or the grant met a stalled rotate stage are counted as held, and
      // such a loop is reported apart from the others.
      for (int p = 0; p < 2; p++) begin
        if (take[p] === 1'b1) begin
          if (last_take[p] >= 0 && waiting_before[p]) begin
            $display("HEADER pipe=%0d take=%0d next=%0d loop=%0d held=%0d", p, last_take[p], cycle,
                     cycle - last_take[p], held[p]);
            if (held[p] == 0) loops[p].push_back(int'(cycle - last_take[p]));
            else held_loops[p].push_back(int'(cycle - last_take[p]));
            headers++;
          end
          last_take[p] = cycle;
          held[p] = 0;
        end else if (header_held[p] === 1'b1) begin
          held[p]++;
        end
        waiting_before[p] = header_waiting[p] === 1'b1 && take[p] !== 1'b1;
      end

      for (int c = 0; c < CONTEXTS; c++) begin
        // commits
        for (int p = 0; p < 2; p++) begin
          if (commit_valid[p] === 1'b1 && commit_context[p] == c) begin
            if (episode[c].stage != OPEN) begin
              anomaly(c, $sformatf("commit from pipe %0d after the close at %0d", p, episode[c].closing));
            end else begin
              episode[c].commit = cycle;
              episode[c].pipe = p;
              episode[c].by_commit = commit_close[c] === 1'b1;
            end
          end
        end

        // close engine
        if (closing[c] === 1'b1 && !closing_before[c]) begin
          if (episode[c].stage != OPEN || episode[c].commit < 0) begin
            anomaly(c, "closing without a commit since it was last free");
          end
          episode[c].stage = CLOSING;
          episode[c].closing = cycle;
        end
        // A local write of a closing context is one of its closing writes, which may go on after
        // the flush has queued it. One of an open context writes row 0 of its header.
        if (local_write[c] === 1'b1) begin
          if (closing_before[c]) begin
            episode[c].written = cycle;
          end else if (episode[c].stage != OPEN) begin
            anomaly(c, "local write outside the close");
          end
        end
        if (queued[c] === 1'b1 && !queued_before[c]) begin
          if (episode[c].stage != CLOSING) anomaly(c, "queued without a close");
          episode[c].stage = QUEUED;
          episode[c].queued = cycle;
        end

        // Pick: every cycle from queued to the start either had a port that was free, took
        // nothing and could have taken this A-MSDU (idle), or had none (wait).
        if (episode[c].stage == QUEUED) begin
          int taken;
          bit idle;
          taken = -1;
          idle = 1'b0;
          for (int q = 0; q < 2; q++) begin
            if (start[q] === 1'b1 && start_context[q] == c) taken = q;
            if (port_free[q] === 1'b1 && start[q] !== 1'b1 && may_start[c][q] === 1'b1) idle = 1'b1;
          end
          if (taken >= 0) begin
            episode[c].stage = STARTED;
            episode[c].start = cycle;
            episode[c].port = taken;
          end else if (idle) begin
            episode[c].idle++;
          end else begin
            episode[c].waited++;
          end
        end else begin
          for (int q = 0; q < 2; q++) begin
            if (start[q] === 1'b1 && start_context[q] == c) anomaly(c, $sformatf("port %0d started it while not queued", q));
          end
        end

        // reads
        for (int q = 0; q < 2; q++) begin
          if (issue[q] === 1'b1 && issue_context[q] == c) begin
            if (episode[c].stage != STARTED || episode[c].port != q) begin
              anomaly(c, $sformatf("row read issued on port %0d outside its A-MSDU", q));
            end else begin
              episode[c].issues++;
              if (issue_last[q] === 1'b1) begin
                episode[c].stage = ISSUED;
                episode[c].last_issue = cycle;
              end
            end
          end
          if (read[c][q] === 1'b1) begin
            if ((episode[c].stage != STARTED && episode[c].stage != ISSUED) || episode[c].port != q) begin
              anomaly(c, $sformatf("buffer read for port %0d outside its A-MSDU", q));
            end else begin
              episode[c].reads++;
              if (episode[c].stage == ISSUED && episode[c].reads == episode[c].issues) begin
                episode[c].stage = READ;
                episode[c].last_read = cycle;
              end
            end
          end
        end

        // free again
        if (free[c] === 1'b1 && !free_before[c]) begin
          if (episode[c].stage == READ) begin
            report(c, cycle);
            clear(c);
          end else if (episode[c].stage == OPEN) begin
            // a provisional context whose first frame was dropped
            clear(c);
          end else begin
            anomaly(c, $sformatf("free after the close at %0d before its last row was read", episode[c].closing));
            clear(c);
          end
        end

        closing_before[c] = closing[c] === 1'b1;
        queued_before[c] = queued[c] === 1'b1;
        free_before[c] = free[c] === 1'b1;
      end
    end
  end

  initial begin
    @(negedge clk);
    if (`RETURN_BENCH.NUM_CONTEXTS != CONTEXTS) begin
      $display("RETURN PROBE CONTEXTS probe=%0d bench=%0d", CONTEXTS, `RETURN_BENCH.NUM_CONTEXTS);
    end
  end

  final begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (episode[c].stage != OPEN) anomaly(c, $sformatf("closed at %0d and never free", episode[c].closing));
    end
    for (int p = 0; p < 2; p++) begin
      $display("HEADER SUMMARY product=%s pipe=%0d %s held=%0d", PRODUCT, p, spread(loops[p]), held_loops[p].size());
    end
    for (int pair = 0; pair < (CONTEXTS + 1) / 2; pair++) begin
      $display("RETURN SUMMARY product=%s pair=%0d %s", PRODUCT, pair, totals.exists(pair) ? spread(totals[pair]) : "count=0");
    end
    $display("RETURN PROBE END product=%s contexts=%0d returns=%0d headers=%0d anomalies=%0d cycles=%0d",
             PRODUCT, CONTEXTS, returns, headers, anomalies, cycle);
  end

endmodule

`undef RETURN_BENCH
