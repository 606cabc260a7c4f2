// Frame header conversion and A-MSDU aggregation engine, top level
module hce #(
  parameter int NUM_CONTEXTS = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] ig0_tdata,
  input  logic [15:0]  ig0_tkeep,
  input  logic [1:0]   ig0_tuser,
  input  logic         ig0_tlast,
  input  logic         ig0_tvalid,
  output logic         ig0_tready,

  input  logic [127:0] ig1_tdata,
  input  logic [15:0]  ig1_tkeep,
  input  logic [1:0]   ig1_tuser,
  input  logic         ig1_tlast,
  input  logic         ig1_tvalid,
  output logic         ig1_tready,

  output logic [127:0] eg0_tdata,
  output logic [15:0]  eg0_tkeep,
  output logic         eg0_tlast,
  output logic         eg0_tvalid,
  input  logic         eg0_tready,

  output logic [127:0] eg1_tdata,
  output logic [15:0]  eg1_tkeep,
  output logic         eg1_tlast,
  output logic         eg1_tvalid,
  input  logic         eg1_tready,

  output logic [63:0]  desc_data,
  output logic         desc_valid,
  input  logic         desc_ready,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // reset
  logic reset;
  logic port_reset;

  hce_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset      (reset),
    .port_reset (port_reset)
  );

  // frames from the parsers, two pipes
  logic [1:0]          beat_valid;
  logic [1:0]          beat_ready;
  logic [1:0][127:0]   beat_data;
  logic [1:0][4:0]     beat_count;
  logic [1:0]          beat_first;
  logic [1:0]          beat_last;
  logic [1:0]          beat_drop;
  logic [1:0][3:0]     beat_tid;
  logic [1:0]          beat_tagged;
  logic [1:0]          beat_length_coded;
  logic [1:0][15:0]    beat_type_length;

  // lookup results
  logic [1:0]          result_valid;
  logic [1:0]          result_ready;
  logic [1:0]          result_hit;
  logic [1:0][10:0]    result_station;
  logic [1:0][3:0]     result_key;

  // registers
  logic [11:0]         amsdu_limit;
  logic [11:0]         max_msdu;
  logic [5:0]          max_subframes;
  logic [15:0]         timeout;
  logic [3:0][47:0]    bssid;

  // buffer writes
  logic [1:0]                       write_valid;
  logic [1:0][hce_pkg::CONTEXT_BITS-1:0] write_context;
  logic [1:0][7:0]                  write_row;
  logic [1:0][127:0]                write_data;
  logic [NUM_CONTEXTS-1:0]          local_valid;
  logic [NUM_CONTEXTS-1:0][7:0]     local_row;
  logic [NUM_CONTEXTS-1:0][127:0]   local_data;

  // closing, queued and released contexts
  logic [NUM_CONTEXTS-1:0]          close_enter;
  logic [NUM_CONTEXTS-1:0]          close_slow;
  logic [NUM_CONTEXTS-1:0]          context_held;
  logic [NUM_CONTEXTS-1:0][10:0]    context_station;
  logic [NUM_CONTEXTS-1:0][3:0]     context_key;
  logic [NUM_CONTEXTS-1:0][3:0]     context_tid;
  logic [NUM_CONTEXTS-1:0][11:0]    context_length;
  logic [NUM_CONTEXTS-1:0][5:0]     context_count;
  logic [NUM_CONTEXTS-1:0]          released;

  // parsers, lookup and configuration
  hce_front u_front (
    .clk               (clk),
    .reset             (reset),
    .port_reset        (port_reset),
    .scan_en           (scan_en),
    .ig0_tdata         (ig0_tdata),
    .ig0_tkeep         (ig0_tkeep),
    .ig0_tuser         (ig0_tuser),
    .ig0_tlast         (ig0_tlast),
    .ig0_tvalid        (ig0_tvalid),
    .ig0_tready        (ig0_tready),
    .ig1_tdata         (ig1_tdata),
    .ig1_tkeep         (ig1_tkeep),
    .ig1_tuser         (ig1_tuser),
    .ig1_tlast         (ig1_tlast),
    .ig1_tvalid        (ig1_tvalid),
    .ig1_tready        (ig1_tready),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_count        (beat_count),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_drop         (beat_drop),
    .beat_tid          (beat_tid),
    .beat_tagged       (beat_tagged),
    .beat_length_coded (beat_length_coded),
    .beat_type_length  (beat_type_length),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_hit        (result_hit),
    .result_station    (result_station),
    .result_key        (result_key),
    .amsdu_limit       (amsdu_limit),
    .max_msdu          (max_msdu),
    .max_subframes     (max_subframes),
    .timeout           (timeout),
    .bssid             (bssid)
  );

  // converters, contexts and write crossbar
  hce_aggregate #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_aggregate (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_count        (beat_count),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_drop         (beat_drop),
    .beat_tid          (beat_tid),
    .beat_tagged       (beat_tagged),
    .beat_length_coded (beat_length_coded),
    .beat_type_length  (beat_type_length),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_hit        (result_hit),
    .result_station    (result_station),
    .result_key        (result_key),
    .amsdu_limit       (amsdu_limit),
    .max_msdu          (max_msdu),
    .max_subframes     (max_subframes),
    .timeout           (timeout),
    .bssid             (bssid),
    .write_valid       (write_valid),
    .write_context     (write_context),
    .write_row         (write_row),
    .write_data        (write_data),
    .local_valid       (local_valid),
    .local_row         (local_row),
    .local_data        (local_data),
    .close_enter       (close_enter),
    .close_slow        (close_slow),
    .context_held      (context_held),
    .context_station   (context_station),
    .context_key       (context_key),
    .context_tid       (context_tid),
    .context_length    (context_length),
    .context_count     (context_count),
    .released          (released)
  );

  // buffers, flush scheduler, read chain, egress and descriptor
  hce_drain #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_drain (
    .clk               (clk),
    .reset             (reset),
    .port_reset        (port_reset),
    .scan_en           (scan_en),
    .write_valid       (write_valid),
    .write_context     (write_context),
    .write_row         (write_row),
    .write_data        (write_data),
    .local_valid       (local_valid),
    .local_row         (local_row),
    .local_data        (local_data),
    .close_enter       (close_enter),
    .close_slow        (close_slow),
    .context_held      (context_held),
    .context_station   (context_station),
    .context_key       (context_key),
    .context_tid       (context_tid),
    .context_length    (context_length),
    .context_count     (context_count),
    .released          (released),
    .eg0_tdata         (eg0_tdata),
    .eg0_tkeep         (eg0_tkeep),
    .eg0_tlast         (eg0_tlast),
    .eg0_tvalid        (eg0_tvalid),
    .eg0_tready        (eg0_tready),
    .eg1_tdata         (eg1_tdata),
    .eg1_tkeep         (eg1_tkeep),
    .eg1_tlast         (eg1_tlast),
    .eg1_tvalid        (eg1_tvalid),
    .eg1_tready        (eg1_tready),
    .desc_data         (desc_data),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready)
  );

  // scan outputs stay low until the chains are stitched
  assign scan_out = '0;

endmodule
