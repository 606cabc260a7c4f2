// Register stage of the two pipes' row write buses toward the buffer row
module hce_write_xbar (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,
  input  logic [1:0]                            row_valid,
  input  logic [1:0][hce_pkg::CONTEXT_BITS-1:0] row_context,
  input  logic [1:0][7:0]                       row_address,
  input  logic [1:0][127:0]                     row_data,
  output logic [1:0]                            write_valid,
  output logic [1:0][hce_pkg::CONTEXT_BITS-1:0] write_context,
  output logic [1:0][7:0]                       write_row,
  output logic [1:0][127:0]                     write_data
);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= '0;
    end else begin
      write_valid <= row_valid;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_pipe
    logic                            gated_clk;
    logic [hce_pkg::CONTEXT_BITS-1:0] context_q;
    logic [7:0]                      row_q;
    logic [127:0]                    data_q;

    hce_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      context_q <= row_context[p];
      row_q     <= row_address[p];
      data_q    <= row_data[p];
    end

    assign write_context[p] = context_q;
    assign write_row[p]     = row_q;
    assign write_data[p]    = data_q;
  end

  // one context is never written by both pipes in a cycle
  always_ff @(posedge clk) begin
    if (reset === 1'b0) begin
      assert (!(write_valid[0] && write_valid[1] && write_context[0] == write_context[1]));
    end
  end

endmodule
