// Drain group: buffers, flush scheduler, read chain, egress ports, descriptors
module hce_drain #(
  parameter int NUM_CONTEXTS = 8
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,

  input  logic [1:0]                             write_valid,
  input  logic [1:0][hce_pkg::CONTEXT_BITS-1:0]  write_context,
  input  logic [1:0][7:0]                        write_row,
  input  logic [1:0][127:0]                      write_data,
  input  logic [NUM_CONTEXTS-1:0]                local_valid,
  input  logic [7:0]                             local_row,
  input  logic [127:0]                           local_data,

  input  logic                                   close_valid,
  input  logic [hce_pkg::CONTEXT_BITS-1:0]       close_context,
  input  logic [10:0]                            close_station,
  input  logic [3:0]                             close_key,
  input  logic [3:0]                             close_tid,
  input  logic [11:0]                            close_length,
  input  logic [5:0]                             close_count,
  output logic                                   free_valid,
  output logic [hce_pkg::CONTEXT_BITS-1:0]       free_context,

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
      .local_row     (local_row),
      .local_data    (local_data),
      .read_valid    (pair_valid[i/2]),
      .read_context  (pair_context[i/2]),
      .read_row      (pair_row[i/2]),
      .read_data     (buffer_data[i]),
      .read_port     (buffer_port[i])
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
    .pair_valid    (pair_valid),
    .pair_context  (pair_context),
    .pair_row      (pair_row),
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
    .close_valid    (close_valid),
    .close_context  (close_context),
    .close_station  (close_station),
    .close_key      (close_key),
    .close_tid      (close_tid),
    .close_length   (close_length),
    .close_count    (close_count),
    .port_idle_next (port_idle_next),
    .port_pending   (port_pending),
    .port_accepted  (port_accepted),
    .issue_valid    (issue_valid),
    .issue_last     (issue_last),
    .issue_context  (issue_context),
    .start          (start),
    .start_context  (start_context),
    .start_station  (start_station),
    .start_key      (start_key),
    .start_tid      (start_tid),
    .start_length   (start_length),
    .start_count    (start_count),
    .free_valid     (free_valid),
    .free_context   (free_context)
  );

  // egress ports
  logic [1:0][127:0] tdata;
  logic [1:0][15:0]  tkeep;
  logic [1:0]        tlast;
  logic [1:0]        tvalid;
  logic [1:0]        tready;

  for (genvar p = 0; p < 2; p++) begin : gen_egress
    hce_egress #(
      .NUM_CONTEXTS (NUM_CONTEXTS)
    ) u_egress (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .start         (start[p]),
      .start_context (start_context[p]),
      .start_length  (start_length[p]),
      .idle_next     (port_idle_next[p]),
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
