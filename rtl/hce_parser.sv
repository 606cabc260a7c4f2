// Ingress parser: port register, frame classification, TID and a skid FIFO in front of the aggregate side.
// Runts (one-beat configuration packets too) and, on ingress 1, configuration packets are dropped at the
// port register, where every header beat also starts its lookup. Because tready is a register, it is
// predicted from the FIFO's room and from the lookups in flight. On ingress 0 configuration beats pass the
// same FIFO to the configuration unit, and no header is taken after a packet until its writes have taken effect.
module hce_parser #(
  parameter int PIPE = 0,
  parameter int SKID_DEPTH = 6
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             port_reset,
  input  logic             scan_en,

  input  logic [127:0]     in_tdata,
  input  logic [15:0]      in_tkeep,
  input  logic [1:0]       in_tuser,
  input  logic             in_tlast,
  input  logic             in_tvalid,
  output logic             in_tready,

  output logic             lookup_valid,
  output logic [47:0]      lookup_address,
  input  logic             result_taken,
  input  logic             clear_busy,

  output logic             beat_valid,
  input  logic             beat_ready,
  output logic [127:0]     beat_data,
  output logic [4:0]       beat_count,
  output logic             beat_first,
  output logic             beat_last,
  output logic             beat_drop,
  output logic [3:0]       beat_tid,
  output logic             beat_tagged,
  output logic             beat_length_coded,
  output logic [15:0]      beat_type_length,

  output logic             config_valid,
  input  logic             config_ready,
  output logic [127:0]     config_data,
  output logic             config_full,
  output logic             config_last,
  output logic             config_drop,
  input  logic             config_idle,

  input  logic [31:0]      pcp_map,
  input  logic [3:0][63:0] dscp_map
);

  localparam int POINTER_BITS = $clog2(SKID_DEPTH);
  localparam int COUNT_BITS = $clog2(SKID_DEPTH + 1);
  localparam int RESULT_SLOTS = 4;

  typedef enum logic [1:0] {
    KIND_FRAME,
    KIND_DROP,
    KIND_CONFIG
  } kind_t;

  // port register
  logic         port_valid;
  logic [127:0] port_data;
  logic [15:0]  port_keep;
  logic [1:0]   port_user;
  logic         port_last;
  logic         port_clk;

  hce_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (in_tready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_tvalid & in_tready;
    end
  end

  always_ff @(posedge port_clk) begin
    port_data <= in_tdata;
    port_keep <= in_tkeep;
    port_user <= in_tuser;
    port_last <= in_tlast;
  end

  // frame position and kind
  logic  after_last;
  logic  port_first;
  logic  expect_first;
  kind_t first_kind;
  kind_t frame_kind;
  kind_t port_kind;
  kind_t current_kind;

  assign port_first = after_last;
  assign expect_first = port_valid ? port_last : after_last;

  always_comb begin
    if (port_last) begin
      first_kind = KIND_DROP;
    end else if (port_user[0]) begin
      first_kind = (PIPE == 0) ? KIND_CONFIG : KIND_DROP;
    end else begin
      first_kind = KIND_FRAME;
    end
  end

  assign port_kind = port_first ? first_kind : frame_kind;
  assign current_kind = port_valid ? port_kind : frame_kind;

  always_ff @(posedge clk) begin
    if (reset) begin
      after_last <= 1'b1;
      frame_kind <= KIND_DROP;
    end else begin
      after_last <= expect_first;
      frame_kind <= current_kind;
    end
  end

  assign lookup_valid = port_valid & port_first & (first_kind == KIND_FRAME);
  assign lookup_address = port_data[47:0];

  // header fields, big-endian on the wire
  logic [15:0] port_type;
  logic        port_tagged;
  logic        port_ipv4;
  logic        port_ipv6;
  logic [4:0]  port_count;

  assign port_type = {port_data[103:96], port_data[111:104]};
  assign port_tagged = port_type == 16'h8100;
  assign port_ipv4 = port_type == 16'h0800;
  assign port_ipv6 = port_type == 16'h86DD;

  // tkeep is contiguous from byte 0
  always_comb begin
    port_count = '0;
    for (int k = 1; k <= 16; k++) begin
      if (port_keep[k-1] && (k == 16 || !port_keep[k % 16])) begin
        port_count = port_count | 5'(k);
      end
    end
  end

  // stage register
  logic         stage_valid;
  logic         stage_load;
  logic         stage_hold;
  logic         stage_push;
  logic [127:0] stage_data;
  logic [4:0]   stage_count;
  logic         stage_full;
  logic         stage_first;
  logic         stage_last;
  logic         stage_drop;
  logic         stage_config;
  logic         stage_tagged;
  logic         stage_dscp;
  logic [5:0]   stage_dscp_index;
  logic [2:0]   stage_pcp;
  logic [15:0]  stage_type;
  logic         stage_clk;

  assign stage_load = port_valid & (port_kind != KIND_DROP);

  // a frame's first beat waits for its second, which holds the type field after a tag
  assign stage_hold = stage_valid & stage_first & ~stage_config & ~port_valid;
  assign stage_push = stage_valid & ~stage_hold;

  hce_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= stage_load | stage_hold;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_data <= port_data;
    stage_count <= port_count;
    stage_full <= &port_keep;
    stage_first <= port_first;
    stage_last <= port_last;
    stage_drop <= port_last & port_user[1];
    stage_config <= port_kind == KIND_CONFIG;
    stage_tagged <= port_tagged;
    stage_dscp <= port_ipv4 | port_ipv6;
    stage_pcp <= port_data[119:117];
    stage_type <= port_type;
    if (port_ipv6) begin
      stage_dscp_index <= {port_data[115:112], port_data[127:126]};
    end else begin
      stage_dscp_index <= port_data[127:122];
    end
  end

  // TID and type field of the first beat
  logic [3:0]  stage_tid;
  logic [15:0] stage_type_length;
  logic        stage_length_coded;

  always_comb begin
    if (stage_tagged) begin
      stage_tid = pcp_map[4*stage_pcp +: 4];
    end else if (stage_dscp) begin
      stage_tid = dscp_map[stage_dscp_index[5:4]][4*stage_dscp_index[3:0] +: 4];
    end else begin
      stage_tid = '0;
    end
  end

  assign stage_type_length = stage_tagged ? {port_data[7:0], port_data[15:8]} : stage_type;
  assign stage_length_coded = stage_type_length <= 16'd1500;

  // skid FIFO
  typedef struct packed {
    logic [127:0] data;
    logic [4:0]   count;
    logic         full;
    logic         first;
    logic         last;
    logic         drop;
    logic         config_beat;
    logic [3:0]   tid;
    logic         has_tag;
    logic         length_coded;
    logic [15:0]  type_length;
  } entry_t;

  // lookups in flight and results not yet taken
  logic [2:0] outstanding;
  logic [2:0] outstanding_next;
  logic       earlier_taken;

  assign earlier_taken = outstanding == '0;

  entry_t                    stage_entry;
  entry_t [SKID_DEPTH-1:0]   fifo_entry;
  entry_t                    head;
  logic [POINTER_BITS-1:0]   write_pointer;
  logic [POINTER_BITS-1:0]   read_pointer;
  logic [COUNT_BITS-1:0]     occupancy;
  logic                      head_valid;
  logic                      pop;

  assign stage_entry = '{
    data:         stage_data,
    count:        stage_count,
    full:         stage_full,
    first:        stage_first,
    last:         stage_last,
    drop:         stage_drop,
    config_beat:  stage_config,
    tid:          stage_tid,
    has_tag:      stage_tagged,
    length_coded: stage_length_coded,
    type_length:  stage_type_length
  };

  for (genvar e = 0; e < SKID_DEPTH; e++) begin : g_entry
    entry_t entry;
    logic   entry_clk;

    hce_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (stage_push && write_pointer == POINTER_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= stage_entry;
    end

    assign fifo_entry[e] = entry;
  end

  // read mux over the entries alone, so that no pointer value reads past them
  always_comb begin
    head = fifo_entry[0];
    for (int e = 1; e < SKID_DEPTH; e++) begin
      if (read_pointer == POINTER_BITS'(e)) begin
        head = fifo_entry[e];
      end
    end
  end
  assign head_valid = occupancy != '0;

  // A command is offered only once every earlier frame has taken its registers at the converter,
  // so that configuration acts only on the frames behind its packet.
  assign pop = head_valid & (head.config_beat ? config_ready & earlier_taken : beat_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
    end else begin
      if (stage_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(SKID_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(SKID_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      occupancy <= occupancy + COUNT_BITS'(stage_push) - COUNT_BITS'(pop);
    end
  end

  assign beat_valid = head_valid & ~head.config_beat;
  assign beat_data = head.data;
  assign beat_count = head.count;
  assign beat_first = head.first;
  assign beat_last = head.last;
  assign beat_drop = head.drop;
  assign beat_tid = head.tid;
  assign beat_tagged = head.has_tag;
  assign beat_length_coded = head.length_coded;
  assign beat_type_length = head.type_length;

  assign config_valid = head_valid & head.config_beat & earlier_taken;
  assign config_data = head.data;
  assign config_full = head.full;
  assign config_last = head.last;
  assign config_drop = head.drop;


  assign outstanding_next = outstanding + 3'(lookup_valid) - 3'(result_taken);

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // configuration barrier
  logic barrier_next;
  logic config_risk;

  if (PIPE == 0) begin : g_barrier
    logic barrier;
    logic drained;

    assign drained = ~port_valid & ~stage_valid & ~head_valid & config_idle;
    assign barrier_next = (port_valid & (port_kind == KIND_CONFIG) & port_last) | (barrier & ~drained);

    // A later beat of a configuration packet taken now may be its last, which we only see in the
    // port register a cycle later, so no beat is taken in the next cycle. A first beat never ends
    // one, because a one-beat packet is a runt.
    assign config_risk = in_tready & ~expect_first & (current_kind == KIND_CONFIG);

    always_ff @(posedge clk) begin
      if (reset) begin
        barrier <= 1'b0;
      end else begin
        barrier <= barrier_next;
      end
    end
  end else begin : g_no_barrier
    logic unused_config_idle;

    assign unused_config_idle = config_idle;
    assign barrier_next = 1'b0;
    assign config_risk = 1'b0;
  end

  // ready one cycle ahead
  logic [COUNT_BITS+1:0] beats_bound;
  logic [3:0]            results_bound;
  logic                  ready_next;

  assign beats_bound = (COUNT_BITS+2)'(occupancy) - (COUNT_BITS+2)'(pop) + (COUNT_BITS+2)'(stage_valid) +
                       (COUNT_BITS+2)'(port_valid) + (COUNT_BITS+2)'(in_tready) + 1'b1;
  // A frame that takes a lookup has two beats at least, so of the beat taken now and the one
  // taken next at most one starts a lookup. One slot covers both.
  assign results_bound = 4'(outstanding_next) + 1'b1;
  assign ready_next = ~clear_busy & ~barrier_next & ~config_risk &
                      (beats_bound <= (COUNT_BITS+2)'(SKID_DEPTH)) & (results_bound <= 4'(RESULT_SLOTS));

  always_ff @(posedge clk) begin
    if (port_reset) begin
      in_tready <= 1'b0;
    end else begin
      in_tready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset === 1'b0) begin
      assert (!(stage_push && !pop && occupancy == COUNT_BITS'(SKID_DEPTH)));
      assert (outstanding <= 3'(RESULT_SLOTS));
    end
  end

endmodule
