// Aggregate group: the two pipes' converters, the contexts unit and the write crossbar
module hce_aggregate #(
  parameter int NUM_CONTEXTS = 8
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  input  logic [1:0]                            beat_valid,
  output logic [1:0]                            beat_ready,
  input  logic [1:0][127:0]                     beat_data,
  input  logic [1:0][4:0]                       beat_count,
  input  logic [1:0]                            beat_first,
  input  logic [1:0]                            beat_last,
  input  logic [1:0]                            beat_drop,
  input  logic [1:0][3:0]                       beat_tid,
  input  logic [1:0]                            beat_tagged,
  input  logic [1:0]                            beat_length_coded,
  input  logic [1:0][15:0]                      beat_type_length,

  input  logic [1:0]                            result_valid,
  output logic [1:0]                            result_ready,
  input  logic [1:0]                            result_hit,
  input  logic [1:0][10:0]                      result_station,
  input  logic [1:0][3:0]                       result_key,

  input  logic [11:0]                           amsdu_limit,
  input  logic [11:0]                           max_msdu,
  input  logic [5:0]                            max_subframes,
  input  logic [15:0]                           timeout,
  input  logic [3:0][47:0]                      bssid,

  output logic [1:0]                            write_valid,
  output logic [1:0][hce_pkg::CONTEXT_BITS-1:0] write_context,
  output logic [1:0][7:0]                       write_row,
  output logic [1:0][127:0]                     write_data,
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

  localparam int CB = hce_pkg::CONTEXT_BITS;

  logic [1:0]            request_valid;
  logic [1:0]            request_fresh;
  logic [1:0][10:0]      request_station;
  logic [1:0][3:0]       request_key;
  logic [1:0][3:0]       request_tid;
  logic [1:0][47:0]      request_address;
  logic [1:0][11:0]      request_threshold;
  logic [1:0]            grant_valid;
  logic [1:0][1:0]       grant_kind;
  logic [1:0][CB-1:0]    grant_context;
  logic [1:0][11:0]      grant_start;
  logic [1:0][11:0]      grant_length;
  logic [1:0][5:0]       grant_count;
  logic [1:0][127:0]     grant_tail;
  logic [1:0]            grant_taken;
  logic [1:0]            forward_valid;
  logic [1:0][CB-1:0]    forward_context;
  logic [1:0]            forward_fit;
  logic [1:0]            forward_close;
  logic [1:0]            forward_empty;
  logic [1:0]            commit_valid;
  logic [1:0][CB-1:0]    commit_context;
  logic [1:0]            commit_drop;
  logic [1:0][11:0]      commit_length;
  logic [1:0][11:0]      commit_next_start;
  logic [1:0][5:0]       commit_count;
  logic [1:0][11:0]      commit_threshold;
  logic [1:0][5:0]       commit_max_subframes;
  logic [1:0][127:0]     commit_tail;
  logic [1:0][1:0]       hold_valid;
  logic [1:0][1:0][CB-1:0] hold_context;
  logic [1:0][1:0][7:0]  hold_row;
  logic [1:0][1:0][127:0] hold_data;
  logic [1:0][1:0]       hold_take;
  logic [NUM_CONTEXTS-1:0] closing;
  logic [1:0]            row_valid;
  logic [1:0][CB-1:0]    row_context;
  logic [1:0][7:0]       row_address;
  logic [1:0][127:0]     row_data;

  // converters
  for (genvar p = 0; p < 2; p++) begin : g_pipe
    hce_converter #(
      .NUM_CONTEXTS (NUM_CONTEXTS)
    ) u_converter (
      .clk                  (clk),
      .reset                (reset),
      .scan_en              (scan_en),
      .beat_valid           (beat_valid[p]),
      .beat_ready           (beat_ready[p]),
      .beat_data            (beat_data[p]),
      .beat_count           (beat_count[p]),
      .beat_first           (beat_first[p]),
      .beat_last            (beat_last[p]),
      .beat_drop            (beat_drop[p]),
      .beat_tid             (beat_tid[p]),
      .beat_tagged          (beat_tagged[p]),
      .beat_length_coded    (beat_length_coded[p]),
      .beat_type_length     (beat_type_length[p]),
      .result_valid         (result_valid[p]),
      .result_ready         (result_ready[p]),
      .result_hit           (result_hit[p]),
      .result_station       (result_station[p]),
      .result_key           (result_key[p]),
      .amsdu_limit          (amsdu_limit),
      .max_msdu             (max_msdu),
      .max_subframes        (max_subframes),
      .bssid                (bssid),
      .request_valid        (request_valid[p]),
      .request_fresh        (request_fresh[p]),
      .request_station      (request_station[p]),
      .request_key          (request_key[p]),
      .request_tid          (request_tid[p]),
      .request_address      (request_address[p]),
      .request_threshold    (request_threshold[p]),
      .grant_valid          (grant_valid[p]),
      .grant_kind           (grant_kind[p]),
      .grant_context        (grant_context[p]),
      .grant_start          (grant_start[p]),
      .grant_length         (grant_length[p]),
      .grant_count          (grant_count[p]),
      .grant_tail           (grant_tail[p]),
      .grant_taken          (grant_taken[p]),
      .forward_valid        (forward_valid[p]),
      .forward_context      (forward_context[p]),
      .forward_fit          (forward_fit[p]),
      .forward_close        (forward_close[p]),
      .forward_empty        (forward_empty[p]),
      .commit_valid         (commit_valid[p]),
      .commit_context       (commit_context[p]),
      .commit_drop          (commit_drop[p]),
      .commit_length        (commit_length[p]),
      .commit_next_start    (commit_next_start[p]),
      .commit_count         (commit_count[p]),
      .commit_threshold     (commit_threshold[p]),
      .commit_max_subframes (commit_max_subframes[p]),
      .commit_tail          (commit_tail[p]),
      .hold_valid           (hold_valid[p]),
      .hold_context         (hold_context[p]),
      .hold_row             (hold_row[p]),
      .hold_data            (hold_data[p]),
      .hold_take            (hold_take[p]),
      .closing              (closing),
      .write_valid          (row_valid[p]),
      .write_context        (row_context[p]),
      .write_row            (row_address[p]),
      .write_data           (row_data[p])
    );
  end

  // contexts
  hce_contexts #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_contexts (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .request_valid        (request_valid),
    .request_fresh        (request_fresh),
    .request_station      (request_station),
    .request_key          (request_key),
    .request_tid          (request_tid),
    .request_address      (request_address),
    .request_threshold    (request_threshold),
    .grant_valid          (grant_valid),
    .grant_kind           (grant_kind),
    .grant_context        (grant_context),
    .grant_start          (grant_start),
    .grant_length         (grant_length),
    .grant_count          (grant_count),
    .grant_tail           (grant_tail),
    .grant_taken          (grant_taken),
    .forward_valid        (forward_valid),
    .forward_context      (forward_context),
    .forward_fit          (forward_fit),
    .forward_close        (forward_close),
    .forward_empty        (forward_empty),
    .commit_valid         (commit_valid),
    .commit_context       (commit_context),
    .commit_drop          (commit_drop),
    .commit_length        (commit_length),
    .commit_next_start    (commit_next_start),
    .commit_count         (commit_count),
    .commit_threshold     (commit_threshold),
    .commit_max_subframes (commit_max_subframes),
    .commit_tail          (commit_tail),
    .hold_valid           (hold_valid),
    .hold_context         (hold_context),
    .hold_row             (hold_row),
    .hold_data            (hold_data),
    .hold_take            (hold_take),
    .closing              (closing),
    .timeout              (timeout),
    .bssid                (bssid),
    .row_valid            (row_valid),
    .row_context          (row_context),
    .local_valid          (local_valid),
    .local_row            (local_row),
    .local_data           (local_data),
    .close_enter          (close_enter),
    .close_slow           (close_slow),
    .context_held         (context_held),
    .context_station      (context_station),
    .context_key          (context_key),
    .context_tid          (context_tid),
    .context_length       (context_length),
    .context_count        (context_count),
    .released             (released)
  );

  // write crossbar
  hce_write_xbar u_write_xbar (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .row_valid     (row_valid),
    .row_context   (row_context),
    .row_address   (row_address),
    .row_data      (row_data),
    .write_valid   (write_valid),
    .write_context (write_context),
    .write_row     (write_row),
    .write_data    (write_data)
  );

endmodule
