// Front group: two ingress parsers, the station lookup and the configuration unit
module hce_front (
  input  logic              clk,
  input  logic              reset,
  input  logic              port_reset,
  input  logic              scan_en,

  input  logic [127:0]      ig0_tdata,
  input  logic [15:0]       ig0_tkeep,
  input  logic [1:0]        ig0_tuser,
  input  logic              ig0_tlast,
  input  logic              ig0_tvalid,
  output logic              ig0_tready,

  input  logic [127:0]      ig1_tdata,
  input  logic [15:0]       ig1_tkeep,
  input  logic [1:0]        ig1_tuser,
  input  logic              ig1_tlast,
  input  logic              ig1_tvalid,
  output logic              ig1_tready,

  output logic [1:0]        beat_valid,
  input  logic [1:0]        beat_ready,
  output logic [1:0][127:0] beat_data,
  output logic [1:0][4:0]   beat_count,
  output logic [1:0]        beat_first,
  output logic [1:0]        beat_last,
  output logic [1:0]        beat_drop,
  output logic [1:0][3:0]   beat_tid,
  output logic [1:0]        beat_tagged,
  output logic [1:0]        beat_length_coded,
  output logic [1:0][15:0]  beat_type_length,

  output logic [1:0]        result_valid,
  input  logic [1:0]        result_ready,
  output logic [1:0]        result_hit,
  output logic [1:0][10:0]  result_station,
  output logic [1:0][3:0]   result_key,

  output logic [11:0]       amsdu_limit,
  output logic [11:0]       max_msdu,
  output logic [5:0]        max_subframes,
  output logic [15:0]       timeout,
  output logic [3:0][47:0]  bssid
);

  // between the units
  logic [1:0]        lookup_valid;
  logic [1:0][47:0]  lookup_address;
  logic [1:0]        result_taken;
  logic              clear_busy;

  logic              command_valid;
  logic              command_ready;
  logic [127:0]      command_data;
  logic              command_full;
  logic              command_last;
  logic              command_drop;
  logic              config_idle;

  logic              table_write;
  logic [10:0]       table_address;
  logic [63:0]       table_entry;
  logic              table_done;

  logic [31:0]       pcp_map;
  logic [3:0][63:0]  dscp_map;

  assign result_taken = result_valid & result_ready;

  // ingress 0, which also carries configuration packets
  hce_parser #(
    .PIPE (0)
  ) u_parser0 (
    .clk               (clk),
    .reset             (reset),
    .port_reset        (port_reset),
    .scan_en           (scan_en),
    .in_tdata          (ig0_tdata),
    .in_tkeep          (ig0_tkeep),
    .in_tuser          (ig0_tuser),
    .in_tlast          (ig0_tlast),
    .in_tvalid         (ig0_tvalid),
    .in_tready         (ig0_tready),
    .lookup_valid      (lookup_valid[0]),
    .lookup_address    (lookup_address[0]),
    .result_taken      (result_taken[0]),
    .clear_busy        (clear_busy),
    .beat_valid        (beat_valid[0]),
    .beat_ready        (beat_ready[0]),
    .beat_data         (beat_data[0]),
    .beat_count        (beat_count[0]),
    .beat_first        (beat_first[0]),
    .beat_last         (beat_last[0]),
    .beat_drop         (beat_drop[0]),
    .beat_tid          (beat_tid[0]),
    .beat_tagged       (beat_tagged[0]),
    .beat_length_coded (beat_length_coded[0]),
    .beat_type_length  (beat_type_length[0]),
    .config_valid      (command_valid),
    .config_ready      (command_ready),
    .config_data       (command_data),
    .config_full       (command_full),
    .config_last       (command_last),
    .config_drop       (command_drop),
    .config_idle       (config_idle),
    .pcp_map           (pcp_map),
    .dscp_map          (dscp_map)
  );

  // ingress 1
  logic              unused_config_valid;
  logic [127:0]      unused_config_data;
  logic              unused_config_full;
  logic              unused_config_last;
  logic              unused_config_drop;

  hce_parser #(
    .PIPE (1)
  ) u_parser1 (
    .clk               (clk),
    .reset             (reset),
    .port_reset        (port_reset),
    .scan_en           (scan_en),
    .in_tdata          (ig1_tdata),
    .in_tkeep          (ig1_tkeep),
    .in_tuser          (ig1_tuser),
    .in_tlast          (ig1_tlast),
    .in_tvalid         (ig1_tvalid),
    .in_tready         (ig1_tready),
    .lookup_valid      (lookup_valid[1]),
    .lookup_address    (lookup_address[1]),
    .result_taken      (result_taken[1]),
    .clear_busy        (clear_busy),
    .beat_valid        (beat_valid[1]),
    .beat_ready        (beat_ready[1]),
    .beat_data         (beat_data[1]),
    .beat_count        (beat_count[1]),
    .beat_first        (beat_first[1]),
    .beat_last         (beat_last[1]),
    .beat_drop         (beat_drop[1]),
    .beat_tid          (beat_tid[1]),
    .beat_tagged       (beat_tagged[1]),
    .beat_length_coded (beat_length_coded[1]),
    .beat_type_length  (beat_type_length[1]),
    .config_valid      (unused_config_valid),
    .config_ready      (1'b0),
    .config_data       (unused_config_data),
    .config_full       (unused_config_full),
    .config_last       (unused_config_last),
    .config_drop       (unused_config_drop),
    .config_idle       (1'b1),
    .pcp_map           (pcp_map),
    .dscp_map          (dscp_map)
  );

  // station lookup
  hce_lookup u_lookup (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .request_valid   (lookup_valid),
    .request_address (lookup_address),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_hit      (result_hit),
    .result_station  (result_station),
    .result_key      (result_key),
    .table_write     (table_write),
    .table_address   (table_address),
    .table_entry     (table_entry),
    .table_done      (table_done),
    .clear_busy      (clear_busy)
  );

  // configuration packets and registers
  hce_config u_config (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .command_valid (command_valid),
    .command_ready (command_ready),
    .command_data  (command_data),
    .command_full  (command_full),
    .command_last  (command_last),
    .command_drop  (command_drop),
    .idle          (config_idle),
    .table_write   (table_write),
    .table_address (table_address),
    .table_entry   (table_entry),
    .table_done    (table_done),
    .amsdu_limit   (amsdu_limit),
    .max_msdu      (max_msdu),
    .max_subframes (max_subframes),
    .timeout       (timeout),
    .pcp_map       (pcp_map),
    .dscp_map      (dscp_map),
    .bssid         (bssid)
  );

endmodule
