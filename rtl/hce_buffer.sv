// Aggregation buffer of one context with its input and read registers.
// Writes from both pipe buses and the context's own local port, and reads
// from either egress port, share one input register that sits in the macro's
// channel. Read data is registered under the macro row together with the port
// that asked for it, for the read chain. The cycle after the input register
// holds an A-MSDU's last read, the context is released.
module hce_buffer #(
  parameter int INDEX = 0
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,

  input  logic [1:0]                             write_valid,
  input  logic [1:0][hce_pkg::CONTEXT_BITS-1:0]  write_context,
  input  logic [1:0][7:0]                        write_row,
  input  logic [1:0][127:0]                      write_data,
  input  logic                                   local_valid,
  input  logic [7:0]                             local_row,
  input  logic [127:0]                           local_data,

  input  logic [1:0]                             read_valid,
  input  logic [1:0][hce_pkg::CONTEXT_BITS-1:0]  read_context,
  input  logic [1:0][7:0]                        read_row,
  input  logic [1:0]                             read_last,

  output logic [127:0]                           read_data,
  output logic [1:0]                             read_port,
  output logic                                   released
);

  localparam logic [hce_pkg::CONTEXT_BITS-1:0] OWN = hce_pkg::CONTEXT_BITS'(INDEX);

  // request decode
  logic [1:0]   pipe_hit;
  logic [1:0]   read_hit;
  logic         write;
  logic         read;
  logic         access;
  logic [7:0]   addr_next;
  logic [127:0] data_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pipe_hit[p] = write_valid[p] && write_context[p] == OWN;
      read_hit[p] = read_valid[p] && read_context[p] == OWN;
    end
  end

  assign write = pipe_hit[0] | pipe_hit[1] | local_valid;
  assign read = read_hit[0] | read_hit[1];
  assign access = write | read;

  assign addr_next = ({8{pipe_hit[0]}} & write_row[0])
                   | ({8{pipe_hit[1]}} & write_row[1])
                   | ({8{local_valid}} & local_row)
                   | ({8{read_hit[0]}} & read_row[0])
                   | ({8{read_hit[1]}} & read_row[1]);

  assign data_next = ({128{pipe_hit[0]}} & write_data[0])
                   | ({128{pipe_hit[1]}} & write_data[1])
                   | ({128{local_valid}} & local_data);

  // input register
  logic         ce_q;
  logic         we_q;
  logic [1:0]   port_q;
  logic [7:0]   addr_q;
  logic [127:0] data_q;
  logic         input_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
      port_q <= '0;
      released <= 1'b0;
    end else begin
      ce_q <= access;
      we_q <= write;
      port_q <= read_hit;
      released <= (read_hit & read_last) != '0;
    end
  end

  hce_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    addr_q <= addr_next;
    data_q <= data_next;
  end

  // macro
  logic [127:0] macro_data;

  hce_sram_256x128 u_sram (
    .clk        (clk),
    .ce         (ce_q),
    .we         (we_q),
    .addr       (addr_q),
    .write_data (data_q),
    .read_data  (macro_data)
  );

  // read register
  logic [1:0] macro_port;
  logic       read_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      macro_port <= '0;
      read_port <= '0;
    end else begin
      macro_port <= port_q;
      read_port <= macro_port;
    end
  end

  hce_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (macro_port[0] | macro_port[1]),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

  // one access a cycle
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    32'(pipe_hit[0]) + 32'(pipe_hit[1]) + 32'(local_valid) + 32'(read_hit[0]) + 32'(read_hit[1]) <= 1);

endmodule
