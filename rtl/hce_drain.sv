// Drain group: buffers, flush scheduler, read chain, egress ports, descriptors
module hce_drain #(
  parameter int NUM_CONTEXTS = 8
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   port_reset,
  input  logic                                   scan_en,

  input  logic [1:0]                             write_valid,
  input  logic [1:0][hce_pkg::CONTEXT_BITS-1:0]  write_context,
  input  logic [1:0][7:0]                        write_row,
  input  logic [1:0][127:0]                      write_data,
  input  logic [NUM_CONTEXTS-1:0]                local_valid,
  input  logic [NUM_CONTEXTS-1:0][7:0]           local_row,
  input  logic [NUM_CONTEXTS-1:0][127:0]         local_data,

  input  logic [NUM_CONTEXTS-1:0]                close_enter,
  input  logic [NUM_CONTEXTS-1:0]                close_slow,
  input  logic [NUM_CONTEXTS-1:0]                context_held,
  input  logic [NUM_CONTEXTS-1:0][10:0]          context_station,
  input  logic [NUM_CONTEXTS-1:0][3:0]           context_key,
  input  logic [NUM_CONTEXTS-1:0][3:0]           context_tid,
  input  logic [NUM_CONTEXTS-1:0][11:0]          context_length,
  input  logic [NUM_CONTEXTS-1:0][5:0]           context_count,
  output logic [NUM_CONTEXTS-1:0]                released,

  output logic [127:0]                           eg0_tdata,
  output logic [15:0]                            eg0_tkeep,
  output logic                                   eg0_tlast,
  output logic                                   eg0_tvalid,
  input  logic                                   eg0_tready,

  output logic [127:0]                           eg1_tdata,
  output logic [15:0]                            eg1_tkeep,
  output logic                                   eg1_tlast,
  output logic                                   eg1_tvalid,
  input  logic                                   eg1_tready,

  output logic [63:0]                            desc_data,
  output logic                                   desc_valid,
  input  logic                                   desc_ready
);

  localparam int PAIRS = (NUM_CONTEXTS + 1) / 2;
  localparam int CB = hce_pkg::CONTEXT_BITS;

  // read commands and data
  logic [1:0]                    issue_valid;
  logic [1:0][CB-1:0]            issue_context;
  logic [1:0][7:0]               issue_row;
  logic [1:0]                    issue_last;
  logic [PAIRS-1:0][1:0]         pair_valid;
  logic [PAIRS-1:0][1:0][CB-1:0] pair_context;
  logic [PAIRS-1:0][1:0][7:0]    pair_row;
  logic [PAIRS-1:0][1:0]         pair_last;
  logic [NUM_CONTEXTS-1:0][127:0] buffer_data;
  logic [NUM_CONTEXTS-1:0][1:0]  buffer_port;
  logic [1:0]                    chain_valid;
  logic [1:0][127:0]             chain_data;

  // buffers
  for (genvar i = 0; i < NUM_CONTEXTS; i++) begin : gen_buffer
    hce_buffer #(
      .INDEX (i)
    ) u_buffer (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .write_valid   (write_valid),
      .write_context (write_context),
      .write_row     (write_row),
      .write_data    (write_data),
      .local_valid   (local_valid[i]),
      .local_row     (local_row[i]),
      .local_data    (local_data[i]),
      .read_valid    (pair_valid[i/2]),
      .read_context  (pair_context[i/2]),
      .read_row      (pair_row[i/2]),
      .read_last     (pair_last[i/2]),
      .read_data     (buffer_data[i]),
      .read_port     (buffer_port[i]),
      .released      (released[i])
    );
  end

  // read chain
  hce_read_chain #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_read_chain (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .issue_valid   (issue_valid),
    .issue_context (issue_context),
    .issue_row     (issue_row),
    .issue_last    (issue_last),
    .pair_valid    (pair_valid),
    .pair_context  (pair_context),
    .pair_row      (pair_row),
    .pair_last     (pair_last),
    .buffer_data   (buffer_data),
    .buffer_port   (buffer_port),
    .chain_valid   (chain_valid),
    .chain_data    (chain_data)
  );

  // flush scheduler
  logic [1:0]           start;
  logic [1:0][CB-1:0]   start_context;
  logic [1:0][10:0]     start_station;
  logic [1:0][3:0]      start_key;
  logic [1:0][3:0]      start_tid;
  logic [1:0][11:0]     start_length;
  logic [1:0][5:0]      start_count;
  logic [1:0]           port_idle_next;
  logic [1:0]           port_pending;
  logic [1:0]           port_accepted;

  hce_flush #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_flush (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .close_enter     (close_enter),
    .close_slow      (close_slow),
    .context_held    (context_held),
    .context_station (context_station),
    .context_key     (context_key),
    .context_tid     (context_tid),
    .context_length  (context_length),
    .context_count   (context_count),
    .port_idle_next (port_idle_next),
    .port_pending   (port_pending),
    .port_accepted  (port_accepted),
    .start          (start),
    .start_context  (start_context),
    .start_station  (start_station),
    .start_key      (start_key),
    .start_tid      (start_tid),
    .start_length   (start_length),
    .start_count    (start_count)
  );

  // egress ports
  logic [1:0][127:0] tdata;
  logic [1:0][15:0]  tkeep;
  logic [1:0]        tlast;
  logic [1:0]        tvalid;
  logic [1:0]        tready;
  logic [1:0]        port_busy;
  logic [1:0]        port_first_due;
  logic [1:0]        start_late;

  // An idle port reads its new A-MSDU's first row at once, unless the other port took an A-MSDU
  // earlier, or port 0 in the same cycle, whose first read is still due. It then waits a cycle,
  // so that first beats leave in the order of the descriptors.
  assign start_late = {port_first_due[0] || (start[0] && port_busy[0]), port_first_due[1]};

  for (genvar p = 0; p < 2; p++) begin : gen_egress
    hce_egress #(
      .NUM_CONTEXTS (NUM_CONTEXTS)
    ) u_egress (
      .clk           (clk),
      .reset         (reset),
      .port_reset    (port_reset),
      .scan_en       (scan_en),
      .start         (start[p]),
      .start_context (start_context[p]),
      .start_length  (start_length[p]),
      .start_late    (start_late[p]),
      .idle_next     (port_idle_next[p]),
      .busy          (port_busy[p]),
      .first_due     (port_first_due[p]),
      .issue_valid   (issue_valid[p]),
      .issue_context (issue_context[p]),
      .issue_row     (issue_row[p]),
      .issue_last    (issue_last[p]),
      .chain_valid   (chain_valid[p]),
      .chain_data    (chain_data[p]),
      .tdata         (tdata[p]),
      .tkeep         (tkeep[p]),
      .tlast         (tlast[p]),
      .tvalid        (tvalid[p]),
      .tready        (tready[p]),
      .last_accepted (port_accepted[p])
    );
  end

  assign tready = {eg1_tready, eg0_tready};
  assign eg0_tdata = tdata[0];
  assign eg0_tkeep = tkeep[0];
  assign eg0_tlast = tlast[0];
  assign eg0_tvalid = tvalid[0];
  assign eg1_tdata = tdata[1];
  assign eg1_tkeep = tkeep[1];
  assign eg1_tlast = tlast[1];
  assign eg1_tvalid = tvalid[1];

  // descriptors
  hce_descriptor u_descriptor (
    .clk          (clk),
    .reset        (reset),
    .port_reset   (port_reset),
    .scan_en      (scan_en),
    .push         (start),
    .push_context (start_context),
    .push_station (start_station),
    .push_key     (start_key),
    .push_tid     (start_tid),
    .push_length  (start_length),
    .push_count   (start_count),
    .pending      (port_pending),
    .desc_data    (desc_data),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready)
  );

endmodule
