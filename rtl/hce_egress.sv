// One egress port: row reads, FIFO behind the read chain, output registers.
// The port issues one row read a cycle for its current A-MSDU while it holds
// a credit, from the cycle in which an idle port takes the A-MSDU. Length and
// context are copied at that moment, so the port never reads the context again. Every read returns from the chain a fixed time later into the
// FIFO, and the credits equal the FIFO depth, which covers the loop from a
// pop through the next read to its data, so the port streams without gaps.
// The output stage is a skid stage. The tready pin drives only the output
// registers' load and their choice between the skid register and the FIFO
// head. The FIFO pops whenever the skid register is free, so pop, count and
// credits follow registers alone, and a beat popped under a stalled output
// waits in the skid register.
module hce_egress #(
  parameter int NUM_CONTEXTS = 8
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             port_reset,
  input  logic                             scan_en,

  input  logic                             start,
  input  logic [hce_pkg::CONTEXT_BITS-1:0] start_context,
  input  logic [11:0]                      start_length,
  input  logic                             start_late,
  output logic                             idle_next,
  output logic                             busy,
  output logic                             first_due,

  output logic                             issue_valid,
  output logic [hce_pkg::CONTEXT_BITS-1:0] issue_context,
  output logic [7:0]                       issue_row,
  output logic                             issue_last,

  input  logic                             chain_valid,
  input  logic [127:0]                     chain_data,

  output logic [127:0]                     tdata,
  output logic [15:0]                      tkeep,
  output logic                             tlast,
  output logic                             tvalid,
  input  logic                             tready,

  output logic                             last_accepted
);

  // Issue register to FIFO write is PAIRS + 5 cycles. A pop returns its
  // credit at once, the next read leaves one cycle later and its row can be
  // popped PAIRS + 6 cycles after that.
  localparam int PAIRS = (NUM_CONTEXTS + 1) / 2;
  localparam int DEPTH = PAIRS + 7;
  localparam int CB = hce_pkg::CONTEXT_BITS;
  localparam logic [3:0] LAST_ENTRY = 4'(DEPTH - 1);
  localparam logic [3:0] FULL_CREDITS = 4'(DEPTH);

  // current A-MSDU
  logic          active;
  logic [CB-1:0] context_q;
  logic [7:0]    row;
  logic [7:0]    last_row;
  logic [3:0]    last_bytes;
  logic [3:0]    credits;
  logic          issue;
  logic          issue_current;
  logic          issue_new;
  logic          issue_final;
  logic          current_final;
  logic [7:0]    start_last_row;

  assign issue_current = active && credits != 4'd0;
  assign issue_new = start && !active && !start_late && credits != 4'd0;
  assign issue = issue_current || issue_new;
  assign current_final = issue_current && row == last_row;
  assign issue_final = current_final || (issue_new && start_last_row == 8'd0);
  assign idle_next = !active || current_final;
  assign busy = active;
  assign first_due = active && row == 8'd0;
  assign start_last_row = start_length[11:4] - 8'(start_length[3:0] == 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (start) begin
      active <= !(issue_new && start_last_row == 8'd0);
    end else if (current_final) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      context_q <= start_context;
      row <= issue_new ? 8'd1 : 8'd0;
      last_row <= start_last_row;
      last_bytes <= start_length[3:0];
    end else if (issue) begin
      row <= row + 8'd1;
    end
  end

  // issue register
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      issue_last <= 1'b0;
    end else begin
      issue_valid <= issue;
      issue_last <= issue_final;
    end
  end

  always_ff @(posedge clk) begin
    issue_context <= issue_new ? start_context : context_q;
    issue_row <= issue_new ? 8'd0 : row;
  end

  // credits and pointers
  logic [3:0] issue_pointer;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] count;
  logic       pop;
  logic       skid_valid;
  logic       ready_q;
  logic       valid_last_q;

  assign pop = count != 4'd0 && !skid_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= FULL_CREDITS;
      issue_pointer <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      credits <= credits - 4'(issue) + 4'(pop);
      count <= count + 4'(chain_valid) - 4'(pop);
      if (issue) begin
        issue_pointer <= issue_pointer == LAST_ENTRY ? '0 : issue_pointer + 4'd1;
      end
      if (chain_valid) begin
        write_pointer <= write_pointer == LAST_ENTRY ? '0 : write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer == LAST_ENTRY ? '0 : read_pointer + 4'd1;
      end
    end
  end

  // FIFO entries
  logic [DEPTH-1:0][127:0] entry_data;
  logic [DEPTH-1:0]        entry_last;
  logic [DEPTH-1:0][3:0]   entry_bytes;

  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic entry_clk;

    hce_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (chain_valid && write_pointer == 4'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [127:0] data;

    always_ff @(posedge entry_clk) begin
      data <= chain_data;
    end

    assign entry_data[e] = data;

    // Last flag and byte count are known at the read, so they wait here
    // from the issue on rather than travel with the row.
    always_ff @(posedge clk) begin
      if (issue && issue_pointer == 4'(e)) begin
        entry_last[e] <= issue_final;
        entry_bytes[e] <= issue_new ? start_length[3:0] : last_bytes;
      end
    end
  end

  // FIFO head
  logic [127:0] head_data;
  logic         head_last;
  logic [3:0]   head_bytes;
  logic [15:0]  head_keep;

  always_comb begin
    head_data = '0;
    head_last = 1'b0;
    head_bytes = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_pointer == 4'(e)) begin
        head_data = entry_data[e];
        head_last = entry_last[e];
        head_bytes = entry_bytes[e];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      head_keep[b] = !head_last || head_bytes == 4'd0 || 4'(b) < head_bytes;
    end
  end

  // skid register: takes every popped beat, which counts as held while the
  // output registers are full and stalled
  logic [127:0] skid_data;
  logic [15:0]  skid_keep;
  logic         skid_last;
  logic         skid_clk;
  logic         output_free;

  assign output_free = !tvalid || tready;

  hce_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= head_data;
    skid_keep <= head_keep;
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      skid_last <= head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= (skid_valid || pop) && !output_free;
    end
  end

  // output registers: the gate opens on a beat to offer, the pin picks load or hold
  logic         offer;
  logic [127:0] offer_data;
  logic [15:0]  offer_keep;
  logic         offer_last;
  logic         output_clk;

  assign offer = skid_valid || pop;
  assign offer_data = skid_valid ? skid_data : head_data;
  assign offer_keep = skid_valid ? skid_keep : head_keep;
  assign offer_last = skid_valid ? skid_last : head_last;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      tvalid <= 1'b0;
    end else if (output_free) begin
      tvalid <= offer;
    end
  end

  hce_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (offer),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (output_free) begin
      tdata <= offer_data;
      tkeep <= offer_keep;
    end
  end

  // tlast is a control output, so it is reset and sits on the free clock
  always_ff @(posedge clk) begin
    if (reset) begin
      tlast <= 1'b0;
    end else if (output_free && offer) begin
      tlast <= offer_last;
    end
  end

  // end of A-MSDU at the port, from registered copies of the handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      valid_last_q <= 1'b0;
    end else begin
      ready_q <= tready;
      valid_last_q <= tvalid && tlast;
    end
  end

  assign last_accepted = ready_q && valid_last_q;

  // credits bound the FIFO
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(chain_valid && count == FULL_CREDITS && !pop));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(start && !idle_next));

endmodule
