// Registers of one context: its owner's identity and the figures of its A-MSDU so far
module hce_contexts_entry (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         open_event,
  input  logic         commit_keep,
  input  logic [10:0]  open_station,
  input  logic [3:0]   open_key,
  input  logic [3:0]   open_tid,
  input  logic [47:0]  open_address,
  input  logic [11:0]  commit_length,
  input  logic [11:0]  commit_next_start,
  input  logic [5:0]   commit_count,
  input  logic [127:0] commit_tail,
  output logic [10:0]  station,
  output logic [3:0]   key,
  output logic [3:0]   tid,
  output logic [47:0]  address,
  output logic [11:0]  length,
  output logic [11:0]  next_start,
  output logic [5:0]   count,
  output logic [127:0] tail
);

  logic gated_clk;

  hce_clock_gate u_gate (
    .clk         (clk),
    .enable      (open_event || commit_keep),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // the tail row of an opened context comes from its first frame's grant, so it is not loaded here
  always_ff @(posedge gated_clk) begin
    if (open_event) begin
      station    <= open_station;
      key        <= open_key;
      tid        <= open_tid;
      address    <= open_address;
      length     <= 12'd26;
      next_start <= 12'd26;
      count      <= 6'd0;
    end else begin
      length     <= commit_length;
      next_start <= commit_next_start;
      count      <= commit_count;
      tail       <= commit_tail;
    end
  end

endmodule
