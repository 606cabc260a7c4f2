// Read chain from the buffers to the two egress ports.
// Read commands run west to east with one register per buffer pair, and
// the read data of each pair joins an AND-OR chain that also has one
// register per pair. A command reaches pair p after p + 1 stages and its
// data then passes the remaining stages, so every row leaves the chain the
// same number of cycles after its port issued it.
module hce_read_chain #(
  parameter int NUM_CONTEXTS = 8
) (
  input  logic                                                 clk,
  input  logic                                                 reset,
  input  logic                                                 scan_en,

  input  logic [1:0]                                           issue_valid,
  input  logic [1:0][hce_pkg::CONTEXT_BITS-1:0]                issue_context,
  input  logic [1:0][7:0]                                      issue_row,
  input  logic [1:0]                                           issue_last,

  output logic [(NUM_CONTEXTS+1)/2-1:0][1:0]                   pair_valid,
  output logic [(NUM_CONTEXTS+1)/2-1:0][1:0][hce_pkg::CONTEXT_BITS-1:0] pair_context,
  output logic [(NUM_CONTEXTS+1)/2-1:0][1:0][7:0]              pair_row,
  output logic [(NUM_CONTEXTS+1)/2-1:0][1:0]                   pair_last,

  input  logic [NUM_CONTEXTS-1:0][127:0]                       buffer_data,
  input  logic [NUM_CONTEXTS-1:0][1:0]                         buffer_port,

  output logic [1:0]                                           chain_valid,
  output logic [1:0][127:0]                                    chain_data
);

  localparam int PAIRS = (NUM_CONTEXTS + 1) / 2;
  localparam int CB = hce_pkg::CONTEXT_BITS;

  // buffer slots padded to whole pairs
  logic [2*PAIRS-1:0][127:0] slot_data;
  logic [2*PAIRS-1:0][1:0]   slot_port;

  always_comb begin
    slot_data = '0;
    slot_port = '0;
    slot_data[NUM_CONTEXTS-1:0] = buffer_data;
    slot_port[NUM_CONTEXTS-1:0] = buffer_port;
  end

  // stage registers
  logic [PAIRS-1:0][1:0]          command_valid;
  logic [PAIRS-1:0][1:0][CB-1:0]  command_context;
  logic [PAIRS-1:0][1:0][7:0]     command_row;
  logic [PAIRS-1:0][1:0]          command_last;
  logic [PAIRS-1:0][1:0]          stage_valid;
  logic [PAIRS-1:0][1:0][127:0]   stage_data;

  for (genvar s = 0; s < PAIRS; s++) begin : gen_stage

    // command stage
    logic [1:0]         command_valid_in;
    logic [1:0][CB-1:0] command_context_in;
    logic [1:0][7:0]    command_row_in;
    logic [1:0]         command_last_in;
    logic               command_clk;

    if (s == 0) begin : gen_first
      assign command_valid_in = issue_valid;
      assign command_context_in = issue_context;
      assign command_row_in = issue_row;
      assign command_last_in = issue_last;
    end else begin : gen_next
      assign command_valid_in = command_valid[s-1];
      assign command_context_in = command_context[s-1];
      assign command_row_in = command_row[s-1];
      assign command_last_in = command_last[s-1];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        command_valid[s] <= '0;
      end else begin
        command_valid[s] <= command_valid_in;
      end
    end

    hce_clock_gate u_command_gate (
      .clk         (clk),
      .enable      (command_valid_in[0] | command_valid_in[1]),
      .test_enable (scan_en),
      .gated_clk   (command_clk)
    );

    logic [1:0][CB-1:0] context_q;
    logic [1:0][7:0]    row_q;
    logic [1:0]         last_q;

    always_ff @(posedge command_clk) begin
      context_q <= command_context_in;
      row_q <= command_row_in;
      last_q <= command_last_in;
    end

    assign command_context[s] = context_q;
    assign command_row[s] = row_q;
    assign command_last[s] = last_q;

    // data stage, one per port
    for (genvar p = 0; p < 2; p++) begin : gen_port
      logic         previous_valid;
      logic [127:0] previous_data;
      logic         valid_in;
      logic [127:0] data_in;
      logic         data_clk;

      if (s == 0) begin : gen_first
        assign previous_valid = 1'b0;
        assign previous_data = '0;
      end else begin : gen_next
        assign previous_valid = stage_valid[s-1][p];
        assign previous_data = stage_data[s-1][p];
      end

      assign valid_in = previous_valid | slot_port[2*s][p] | slot_port[2*s+1][p];

      assign data_in = ({128{previous_valid}} & previous_data)
                     | ({128{slot_port[2*s][p]}} & slot_data[2*s])
                     | ({128{slot_port[2*s+1][p]}} & slot_data[2*s+1]);

      always_ff @(posedge clk) begin
        if (reset) begin
          stage_valid[s][p] <= 1'b0;
        end else begin
          stage_valid[s][p] <= valid_in;
        end
      end

      hce_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (valid_in),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      logic [127:0] data_q;

      always_ff @(posedge data_clk) begin
        data_q <= data_in;
      end

      assign stage_data[s][p] = data_q;

      // rows never meet in a stage
      assert property (@(posedge clk) disable iff (reset !== 1'b0)
        !(previous_valid && (slot_port[2*s][p] || slot_port[2*s+1][p])));
      assert property (@(posedge clk) disable iff (reset !== 1'b0)
        !(slot_port[2*s][p] && slot_port[2*s+1][p]));
    end

  end

  assign pair_valid = command_valid;
  assign pair_context = command_context;
  assign pair_row = command_row;
  assign pair_last = command_last;

  assign chain_valid = stage_valid[PAIRS-1];
  assign chain_data = stage_data[PAIRS-1];

endmodule
