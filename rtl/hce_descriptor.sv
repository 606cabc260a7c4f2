// Descriptor queue of two entries, the head of which drives the port.
// Both ports can be assigned in one cycle, port 0's descriptor going first.
// A port has at most one descriptor waiting, so two entries always suffice.
// desc_ready drives only the head register's load, the valid flags and the
// waiting flags; the clock gates open on registered state and pushes alone.
module hce_descriptor (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   port_reset,
  input  logic                                   scan_en,

  input  logic [1:0]                             push,
  input  logic [1:0][hce_pkg::CONTEXT_BITS-1:0]  push_context,
  input  logic [1:0][10:0]                       push_station,
  input  logic [1:0][3:0]                        push_key,
  input  logic [1:0][3:0]                        push_tid,
  input  logic [1:0][11:0]                       push_length,
  input  logic [1:0][5:0]                        push_count,
  output logic [1:0]                             pending,

  output logic [63:0]                            desc_data,
  output logic                                   desc_valid,
  input  logic                                   desc_ready
);

  // descriptor words
  logic [1:0][63:0] word;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      word[p] = '0;
      word[p][10:0] = push_station[p];
      word[p][14:11] = push_key[p];
      word[p][18:15] = push_tid[p];
      word[p][30:19] = push_length[p];
      word[p][36:31] = push_count[p];
      word[p][37] = 1'(p);
      word[p][41:38] = push_context[p];
    end
  end

  // queue order
  logic        pop;
  logic        head_free;
  logic        keep_head;
  logic        any_push;
  logic        offer;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic [63:0] head_next;
  logic [63:0] spare_next;
  logic        spare_valid_next;
  logic [63:0] first_push;

  assign pop = desc_valid && desc_ready;
  assign head_free = !desc_valid || desc_ready;
  assign keep_head = !head_free;
  assign any_push = push[0] || push[1];
  assign first_push = push[0] ? word[0] : word[1];

  // The head takes the spare entry first, else the first push.
  assign offer = spare_valid || any_push;
  assign head_next = spare_valid ? spare_data : first_push;

  // The spare entry takes the second of two pushes into an empty queue, else
  // the first push. Under a kept head at most one push comes, so the choice
  // needs no desc_ready.
  assign spare_next = !spare_valid && push[0] && push[1] ? word[1] : first_push;

  always_comb begin
    if (head_free) begin
      spare_valid_next = spare_valid ? any_push : push[0] && push[1];
    end else begin
      spare_valid_next = spare_valid || any_push;
    end
  end

  // registers
  logic head_clk;
  logic spare_clk;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= keep_head || offer;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
    end
  end

  hce_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (offer),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_free) begin
      desc_data <= head_next;
    end
  end

  hce_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (any_push),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= spare_next;
  end

  // descriptor waiting, per port
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        pending[p] <= push[p] || (pending[p] && !(pop && desc_data[37] == 1'(p)));
      end
    end
  end

  // two entries at most
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(keep_head && spare_valid && (push[0] || push[1])));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(keep_head && push[0] && push[1]));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(spare_valid && push[0] && push[1]));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(push[0] && pending[0]) && !(push[1] && pending[1]));

endmodule
