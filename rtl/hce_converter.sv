// Frame to subframe converter of one pipe.
// Beats wait in a delay line until the frame's lookup result is there, then the header stage rewrites
// DA, SA and type into the subframe header and shifts the body into 16-byte chunks of the subframe.
// Each chunk is rotated to the subframe's offset in the context and merged into buffer rows, which go
// out on the pipe's write bus. The row that holds the Length field waits in a small hold queue until
// the last beat gives the length.
module hce_converter #(
  parameter int NUM_CONTEXTS = 8
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  input  logic                             beat_valid,
  output logic                             beat_ready,
  input  logic [127:0]                     beat_data,
  input  logic [4:0]                       beat_count,
  input  logic                             beat_first,
  input  logic                             beat_last,
  input  logic                             beat_drop,
  input  logic [3:0]                       beat_tid,
  input  logic                             beat_tagged,
  input  logic                             beat_length_coded,
  input  logic [15:0]                      beat_type_length,

  input  logic                             result_valid,
  output logic                             result_ready,
  input  logic                             result_hit,
  input  logic [10:0]                      result_station,
  input  logic [3:0]                       result_key,

  input  logic [11:0]                      amsdu_limit,
  input  logic [11:0]                      max_msdu,
  input  logic [5:0]                       max_subframes,
  input  logic [3:0][47:0]                 bssid,

  output logic                             request_valid,
  output logic                             request_fresh,
  output logic [10:0]                      request_station,
  output logic [3:0]                       request_key,
  output logic [3:0]                       request_tid,
  output logic [47:0]                      request_address,
  output logic [11:0]                      request_threshold,

  input  logic                             grant_valid,
  input  logic [1:0]                       grant_kind,
  input  logic [hce_pkg::CONTEXT_BITS-1:0] grant_context,
  input  logic [11:0]                      grant_start,
  input  logic [11:0]                      grant_length,
  input  logic [5:0]                       grant_count,
  input  logic [127:0]                     grant_tail,
  output logic                             grant_taken,

  output logic                             forward_valid,
  output logic [hce_pkg::CONTEXT_BITS-1:0] forward_context,
  output logic                             forward_fit,
  output logic                             forward_close,
  output logic                             forward_empty,

  output logic                             commit_valid,
  output logic [hce_pkg::CONTEXT_BITS-1:0] commit_context,
  output logic                             commit_drop,
  output logic [11:0]                      commit_length,
  output logic [11:0]                      commit_next_start,
  output logic [5:0]                       commit_count,
  output logic [11:0]                      commit_threshold,
  output logic [5:0]                       commit_max_subframes,
  output logic [127:0]                     commit_tail,

  output logic [1:0]                       hold_valid,
  output logic [1:0][hce_pkg::CONTEXT_BITS-1:0] hold_context,
  output logic [1:0][7:0]                  hold_row,
  output logic [1:0][127:0]                hold_data,
  input  logic [1:0]                       hold_take,
  input  logic [NUM_CONTEXTS-1:0]          closing,

  output logic                             write_valid,
  output logic [hce_pkg::CONTEXT_BITS-1:0] write_context,
  output logic [7:0]                       write_row,
  output logic [127:0]                     write_data
);

  localparam int CB = hce_pkg::CONTEXT_BITS;
  localparam logic [1:0] KIND_OPEN = 2'd0;
  localparam logic [1:0] KIND_CONTINUE = 2'd2;

  // byte helpers
  function automatic logic [127:0] keep_below(input logic [3:0] bound);
    for (int i = 0; i < 16; i++) begin
      keep_below[8*i +: 8] = (i < int'(bound)) ? 8'hff : 8'h00;
    end
  endfunction

  function automatic logic [127:0] keep_count(input logic [4:0] count);
    for (int i = 0; i < 16; i++) begin
      keep_count[8*i +: 8] = (i < int'(count)) ? 8'hff : 8'h00;
    end
  endfunction

  function automatic logic [127:0] patch_length(input logic [127:0] row, input logic [3:0] position,
                                                input logic [11:0] length);
    patch_length = row;
    for (int i = 0; i < 16; i += 2) begin
      if (position == 4'(i)) begin
        patch_length[8*i +: 8]     = {4'h0, length[11:8]};
        patch_length[8*i + 8 +: 8] = length[7:0];
      end
    end
  endfunction

  // effective maximum, three register stages behind the registers
  logic [11:0] limit_room;
  logic [11:0] msdu_limit_reg;
  logic [11:0] effective_max;
  logic [11:0] spare_room;
  logic [11:0] threshold_reg;
  logic [5:0]  max_subframes_reg;

  always_ff @(posedge clk) begin
    limit_room        <= amsdu_limit - 12'd14;
    msdu_limit_reg    <= max_msdu;
    effective_max     <= (msdu_limit_reg < limit_room) ? msdu_limit_reg : limit_room;
    spare_room        <= limit_room - ((msdu_limit_reg < limit_room) ? msdu_limit_reg : limit_room);
    threshold_reg     <= (spare_room & 12'hffc) + 12'd26;
    max_subframes_reg <= max_subframes;
  end

  // delay line
  localparam int BEAT_BITS = 128 + 5 + 1 + 1 + 1 + 4 + 1 + 1 + 16;

  logic                 fifo_pop;
  logic                 head_valid;
  logic [BEAT_BITS-1:0] head_bits;
  logic [127:0]         head_data;
  logic [4:0]           head_count;
  logic                 head_first;
  logic                 head_last;
  logic                 head_drop;
  logic [3:0]           head_tid;
  logic                 head_tagged;
  logic                 head_length_coded;
  logic [15:0]          head_type_length;

  hce_converter_fifo #(
    .WIDTH (BEAT_BITS),
    .DEPTH (10)
  ) u_delay (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (beat_valid && beat_ready),
    .push_data  ({beat_data, beat_count, beat_first, beat_last, beat_drop, beat_tid, beat_tagged,
                  beat_length_coded, beat_type_length}),
    .space      (beat_ready),
    .pop        (fifo_pop),
    .head_valid (head_valid),
    .head_data  (head_bits)
  );

  assign {head_data, head_count, head_first, head_last, head_drop, head_tid, head_tagged,
          head_length_coded, head_type_length} = head_bits;

  // pipeline handshakes
  logic a_valid;
  logic a2_valid;
  logic a3_valid;
  logic r_valid;
  logic a_free;
  logic a2_free;
  logic a3_free;
  logic r_free;
  logic a_advance;
  logic a2_advance;
  logic rotate_advance;
  logic merge_advance;
  logic a3_first;
  logic a3_header_drop;

  assign a_advance  = a_valid && a2_free;
  assign a2_advance = a2_valid && a3_free;
  assign a_free     = !a_valid || a_advance;
  assign a2_free    = !a2_valid || a2_advance;
  assign a3_free    = !a3_valid || rotate_advance;
  assign r_free     = !r_valid || merge_advance;

  assign rotate_advance = a3_valid && r_free && (!a3_first || a3_header_drop || grant_valid);
  assign grant_taken    = rotate_advance && a3_first && !a3_header_drop;

  // header request
  logic        hr_valid;
  logic        hr_fresh;
  logic [10:0] hr_station;
  logic [3:0]  hr_key;
  logic [3:0]  hr_tid;
  logic [47:0] hr_address;
  logic [11:0] hr_threshold;
  logic [5:0]  hr_max_subframes;

  logic flushing;
  logic can_first;
  logic take_first;
  logic header_drop;

  // The next header may enter in the cycle in which the current one's grant arrives and is taken,
  // so a frame header loops through the contexts unit in three cycles.
  assign can_first  = result_valid && (!hr_valid || grant_valid) && (!grant_valid || grant_taken);
  assign fifo_pop   = !flushing && a_free && head_valid && (!head_first || can_first);
  assign take_first = fifo_pop && head_first;
  assign result_ready = take_first;

  assign header_drop = !result_hit || (head_length_coded && head_type_length > 16'(effective_max));

  always_ff @(posedge clk) begin
    if (reset) begin
      hr_valid <= 1'b0;
      hr_fresh <= 1'b0;
    end else begin
      hr_fresh <= take_first && !header_drop;
      if (take_first && !header_drop) begin
        hr_valid <= 1'b1;
      end else if (grant_valid && hr_valid) begin
        hr_valid <= 1'b0;
      end
    end
  end

  logic request_gated_clk;

  hce_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (take_first),
    .test_enable (scan_en),
    .gated_clk   (request_gated_clk)
  );

  always_ff @(posedge request_gated_clk) begin
    hr_station       <= result_station;
    hr_key           <= result_key;
    hr_tid           <= head_tid;
    hr_address       <= head_data[47:0];
    hr_threshold     <= threshold_reg;
    hr_max_subframes <= max_subframes_reg;
  end

  assign request_valid     = hr_valid && !grant_valid;
  assign request_fresh     = hr_fresh;
  assign request_station   = hr_station;
  assign request_key       = hr_key;
  assign request_tid       = hr_tid;
  assign request_address   = hr_address;
  assign request_threshold = hr_threshold;

  // header stage: frame state
  logic         sa_tagged;
  logic         sa_length_coded;
  logic         sa_header_drop;
  logic         sa_oversize;
  logic [7:0]   sa_beat;
  logic [127:0] sa_previous;
  logic [12:0]  sa_bytes;
  logic [12:0]  sa_limit;
  logic [12:0]  sa_need;
  logic [11:0]  sa_remaining;
  logic [11:0]  sa_length;
  logic [1:0]   sa_index;
  logic [4:0]   flush_count;
  logic [11:0]  flush_msdu;
  logic         flush_drop;

  logic         cur_tagged;
  logic         cur_length_coded;
  logic         cur_header_drop;
  logic         cur_oversize;
  logic [7:0]   cur_beat;
  logic [12:0]  cur_bytes;
  logic [12:0]  cur_limit;
  logic [12:0]  cur_need;
  logic [11:0]  cur_remaining;
  logic [11:0]  cur_length;
  logic [1:0]   cur_index;
  logic         lag;
  logic         emit;
  logic [1:0]   shift_select;
  logic [255:32] window;
  logic [127:0] body;
  logic [127:0] chunk;
  logic [4:0]   chunk_count;
  logic         chunk_last;
  logic         chunk_flush;
  logic [4:0]   tail_bytes;
  logic [13:0]  bytes_sum;
  logic [12:0]  bytes_next;
  logic         final_drop;
  logic [11:0]  msdu;
  logic [11:0]  remaining_next;

  // frame fields from the first beat or the frame state
  logic start_frame;

  assign start_frame = head_first && !flushing;

  assign cur_tagged       = start_frame ? head_tagged : sa_tagged;
  assign cur_length_coded = start_frame ? head_length_coded : sa_length_coded;
  assign cur_header_drop  = start_frame ? header_drop : sa_header_drop;
  assign cur_oversize     = start_frame ? 1'b0 : sa_oversize;
  assign cur_beat         = start_frame ? 8'd0 : sa_beat;
  assign cur_bytes        = start_frame ? 13'd0 : sa_bytes;
  assign cur_limit        = start_frame ? (13'(effective_max) + (head_tagged ? 13'd10 : 13'd6)) : sa_limit;
  assign cur_need         = start_frame ? (13'(head_type_length[11:0]) + (head_tagged ? 13'd18 : 13'd14))
                                       : sa_need;
  assign cur_remaining    = start_frame ? (head_type_length[11:0] + 12'd14) : sa_remaining;
  assign cur_length       = start_frame ? head_type_length[11:0] : sa_length;
  assign cur_index        = start_frame ? 2'd0 : sa_index;

  // tagged length-coded frames lag one beat, because chunk 0 needs bytes of beat 1
  assign lag = cur_tagged && cur_length_coded;

  always_comb begin
    case ({cur_length_coded, cur_tagged})
      2'b00:   shift_select = 2'd1;
      2'b01:   shift_select = 2'd2;
      2'b10:   shift_select = 2'd3;
      default: shift_select = 2'd0;
    endcase
  end

  assign window = flushing ? {sa_previous, sa_previous[127:32]} : {head_data, sa_previous[127:32]};

  always_comb begin
    case (shift_select)
      2'd0:    body = window[32 +: 128];
      2'd1:    body = window[64 +: 128];
      2'd2:    body = window[96 +: 128];
      default: body = window[128 +: 128];
    endcase
  end

  // subframe header over chunks 0 and 1
  always_comb begin
    chunk = body;
    if (!flushing && cur_index == 2'd0) begin
      chunk[95:0]    = lag ? sa_previous[95:0] : head_data[95:0];
      chunk[111:96]  = 16'h0000;
      if (!cur_length_coded) begin
        chunk[127:112] = 16'haaaa;
      end
    end
    if (!flushing && cur_index == 2'd1 && !cur_length_coded) begin
      chunk[31:0] = 32'h0000_0003;
    end
  end

  assign bytes_sum  = {1'b0, cur_bytes} + 14'(head_count);
  assign bytes_next = bytes_sum[13] ? 13'h1fff : bytes_sum[12:0];
  assign tail_bytes = head_count + (cur_tagged ? 5'd4 : 5'd8);
  assign final_drop = head_drop || cur_header_drop || (cur_tagged && bytes_next < 13'd18) ||
                      (cur_length_coded ? bytes_next < cur_need : bytes_next > cur_limit);
  assign msdu       = cur_length_coded ? cur_length : (bytes_next[11:0] - (cur_tagged ? 12'd10 : 12'd6));

  // chunk of this beat
  always_comb begin
    emit           = 1'b0;
    chunk_count    = 5'd16;
    chunk_last     = 1'b0;
    chunk_flush    = 1'b0;
    remaining_next = cur_remaining;
    if (cur_length_coded) begin
      emit           = (!lag || cur_beat != 8'd0) && cur_remaining != 12'd0;
      chunk_count    = emit ? ((cur_remaining >= 12'd16) ? 5'd16 : cur_remaining[4:0]) : 5'd0;
      remaining_next = cur_remaining - 12'(chunk_count);
      if (head_last) begin
        chunk_flush = lag && remaining_next != 12'd0;
        chunk_last  = !chunk_flush;
        emit        = emit || chunk_last;
      end
    end else begin
      emit = 1'b1;
      if (head_last) begin
        chunk_flush = tail_bytes > 5'd16;
        chunk_last  = !chunk_flush;
        chunk_count = chunk_flush ? 5'd16 : tail_bytes;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flushing <= 1'b0;
    end else if (fifo_pop && head_last && chunk_flush) begin
      flushing <= 1'b1;
    end else if (flushing && a_free) begin
      flushing <= 1'b0;
    end
  end

  logic frame_state_gated_clk;

  hce_clock_gate u_gate_frame_state (
    .clk         (clk),
    .enable      (fifo_pop),
    .test_enable (scan_en),
    .gated_clk   (frame_state_gated_clk)
  );

  always_ff @(posedge frame_state_gated_clk) begin
    sa_tagged       <= cur_tagged;
    sa_length_coded <= cur_length_coded;
    sa_header_drop  <= cur_header_drop;
    sa_oversize     <= cur_oversize || (!cur_length_coded && bytes_next > cur_limit);
    sa_beat         <= (cur_beat == 8'hff) ? cur_beat : cur_beat + 8'd1;
    sa_previous     <= head_data;
    sa_bytes        <= bytes_next;
    sa_limit        <= cur_limit;
    sa_need         <= cur_need;
    sa_remaining    <= remaining_next;
    sa_length       <= cur_length;
    sa_index        <= (emit && cur_index != 2'd3) ? cur_index + 2'd1 : cur_index;
    flush_count     <= cur_length_coded ? ((remaining_next >= 12'd16) ? 5'd16 : remaining_next[4:0])
                                        : tail_bytes - 5'd16;
    flush_msdu      <= msdu;
    flush_drop      <= final_drop;
  end

  // header stage output register
  logic [1:0]   a_index;
  logic         a_last;
  logic         a_nowrite;
  logic         a_header_drop;
  logic         a_drop;
  logic [4:0]   a_count;
  logic [127:0] a_data;
  logic [11:0]  a_msdu;
  logic         a_load;
  logic         a_gated_clk;

  assign a_load = (fifo_pop && emit) || (flushing && a_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
    end else if (a_free) begin
      a_valid <= a_load;
    end
  end

  hce_clock_gate u_gate_a (
    .clk         (clk),
    .enable      (a_load && a_free),
    .test_enable (scan_en),
    .gated_clk   (a_gated_clk)
  );

  always_ff @(posedge a_gated_clk) begin
    if (flushing) begin
      a_index       <= sa_index;
      a_last        <= 1'b1;
      a_nowrite     <= sa_header_drop || sa_oversize;
      a_header_drop <= sa_header_drop;
      a_drop        <= flush_drop;
      a_count       <= flush_count;
      a_data        <= body & keep_count(flush_count);
      a_msdu        <= flush_msdu;
    end else begin
      a_index       <= cur_index;
      a_last        <= chunk_last;
      a_nowrite     <= cur_header_drop || cur_oversize || (!cur_length_coded && bytes_next > cur_limit);
      a_header_drop <= cur_header_drop;
      a_drop        <= final_drop;
      a_count       <= chunk_count;
      a_data        <= chunk & keep_count(chunk_count);
      a_msdu        <= msdu;
    end
  end


  // two delay stages cover the context decision
  logic [1:0]   a2_index;
  logic         a2_last;
  logic         a2_nowrite;
  logic         a2_header_drop;
  logic         a2_drop;
  logic [4:0]   a2_count;
  logic [127:0] a2_data;
  logic [11:0]  a2_msdu;
  logic         a2_gated_clk;
  logic [1:0]   a3_index;
  logic         a3_last;
  logic         a3_nowrite;
  logic         a3_drop;
  logic [4:0]   a3_count;
  logic [127:0] a3_data;
  logic [11:0]  a3_msdu;
  logic [11:0]  a3_size;
  logic         a3_gated_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      a2_valid <= 1'b0;
      a3_valid <= 1'b0;
    end else begin
      if (a2_free) begin
        a2_valid <= a_valid;
      end
      if (a3_free) begin
        a3_valid <= a2_valid;
      end
    end
  end

  hce_clock_gate u_gate_a2 (
    .clk         (clk),
    .enable      (a_advance),
    .test_enable (scan_en),
    .gated_clk   (a2_gated_clk)
  );

  always_ff @(posedge a2_gated_clk) begin
    a2_index       <= a_index;
    a2_last        <= a_last;
    a2_nowrite     <= a_nowrite;
    a2_header_drop <= a_header_drop;
    a2_drop        <= a_drop;
    a2_count       <= a_count;
    a2_data        <= a_data;
    a2_msdu        <= a_msdu;
  end


  hce_clock_gate u_gate_a3 (
    .clk         (clk),
    .enable      (a2_advance),
    .test_enable (scan_en),
    .gated_clk   (a3_gated_clk)
  );

  always_ff @(posedge a3_gated_clk) begin
    a3_index       <= a2_index;
    a3_last        <= a2_last;
    a3_nowrite     <= a2_nowrite;
    a3_header_drop <= a2_header_drop;
    a3_drop        <= a2_drop;
    a3_count       <= a2_count;
    a3_data        <= a2_data;
    a3_msdu        <= a2_msdu;
    a3_size        <= a2_msdu + 12'd14;
  end

  assign a3_first = a3_index == 2'd0;

  // last-beat figures of the newest frame
  logic        e1_pending;
  logic [11:0] e1_size;
  logic [11:0] e1_size_rounded;
  logic        e1_drop;
  logic        a_size_event;
  logic [11:0] a_size;

  assign a_size_event = a_advance && a_last && !a_header_drop;
  assign a_size       = a_msdu + 12'd14;

  // forward state of the newest granted frame
  logic        fwd_has_context;
  logic        fwd_ready;
  logic [CB-1:0] fwd_context;
  logic [11:0] fwd_start;
  logic [11:0] fwd_length_before;
  logic [5:0]  fwd_count_before;
  logic [11:0] fwd_threshold;
  logic [5:0]  fwd_max_subframes;
  logic [11:0] fwd_end;
  logic [11:0] fwd_next_start;
  logic [5:0]  fwd_count;
  logic        fwd_update;

  // frame figures at the grant
  logic [11:0] frame_start;
  logic [11:0] frame_length_before;
  logic [5:0]  frame_count_before;
  logic [127:0] frame_tail;
  logic [127:0] open_tail;
  logic [47:0] radio_bssid;

  assign radio_bssid = bssid[hr_station[10:9]];

  always_comb begin
    open_tail = '0;
    for (int i = 0; i < 6; i++) begin
      open_tail[8*i +: 8] = radio_bssid[47 - 8*i -: 8];
    end
    open_tail[71:64] = {4'h8, hr_tid};
  end

  always_comb begin
    case (grant_kind)
      KIND_OPEN: begin
        frame_start         = 12'd26;
        frame_length_before = 12'd26;
        frame_count_before  = 6'd0;
        frame_tail          = open_tail;
      end
      KIND_CONTINUE: begin
        frame_start         = fwd_next_start;
        frame_length_before = fwd_end;
        frame_count_before  = fwd_count;
        frame_tail          = '0;
      end
      default: begin
        frame_start         = grant_start;
        frame_length_before = grant_length;
        frame_count_before  = grant_count;
        frame_tail          = grant_tail;
      end
    endcase
  end

  assign fwd_update = fwd_has_context && !fwd_ready && e1_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      e1_pending      <= 1'b0;
      fwd_has_context <= 1'b0;
      fwd_ready       <= 1'b0;
    end else begin
      if (a_size_event) begin
        e1_pending <= 1'b1;
      end else if (fwd_update) begin
        e1_pending <= 1'b0;
      end
      if (grant_taken) begin
        fwd_has_context <= 1'b1;
        fwd_ready       <= 1'b0;
      end else if (fwd_update) begin
        fwd_ready <= 1'b1;
      end
    end
  end

  logic size_gated_clk;
  logic forward_gated_clk;
  logic update_gated_clk;

  hce_clock_gate u_gate_size (
    .clk         (clk),
    .enable      (a_size_event),
    .test_enable (scan_en),
    .gated_clk   (size_gated_clk)
  );

  always_ff @(posedge size_gated_clk) begin
    e1_size         <= a_size;
    e1_size_rounded <= {a_size[11:2] + {9'd0, a_size[1:0] != 2'd0}, 2'b00};
    e1_drop         <= a_drop;
  end

  hce_clock_gate u_gate_forward (
    .clk         (clk),
    .enable      (grant_taken),
    .test_enable (scan_en),
    .gated_clk   (forward_gated_clk)
  );

  always_ff @(posedge forward_gated_clk) begin
    fwd_context       <= grant_context;
    fwd_start         <= frame_start;
    fwd_length_before <= frame_length_before;
    fwd_count_before  <= frame_count_before;
    fwd_threshold     <= hr_threshold;
    fwd_max_subframes <= hr_max_subframes;
  end

  hce_clock_gate u_gate_update (
    .clk         (clk),
    .enable      (fwd_update),
    .test_enable (scan_en),
    .gated_clk   (update_gated_clk)
  );

  always_ff @(posedge update_gated_clk) begin
    fwd_end        <= e1_drop ? fwd_length_before : fwd_start + e1_size;
    fwd_next_start <= e1_drop ? fwd_start : fwd_start + e1_size_rounded;
    fwd_count      <= e1_drop ? fwd_count_before : fwd_count_before + 6'd1;
  end

  assign forward_valid   = fwd_has_context && fwd_ready;
  assign forward_context = fwd_context;
  assign forward_fit     = fwd_end <= hr_threshold;
  assign forward_close   = fwd_count >= fwd_max_subframes || fwd_end > fwd_threshold;
  assign forward_empty   = fwd_count == 6'd0;

  // rotator
  logic [3:0]   rotate_offset;
  logic [3:0]   frame_offset;
  logic [127:0] rotated;

  assign rotate_offset = a3_first ? frame_start[3:0] : frame_offset;

  always_comb begin
    logic [127:0] stage;
    stage = a3_data;
    if (rotate_offset[0]) stage = {stage[119:0], stage[127:120]};
    if (rotate_offset[1]) stage = {stage[111:0], stage[127:112]};
    if (rotate_offset[2]) stage = {stage[95:0], stage[127:96]};
    if (rotate_offset[3]) stage = {stage[63:0], stage[127:64]};
    rotated = stage;
  end

  // rotator output register
  logic [1:0]   r_index;
  logic         r_first;
  logic         r_last;
  logic         r_nowrite;
  logic         r_header_drop;
  logic         r_drop;
  logic [4:0]   r_count;
  logic [127:0] r_data;
  logic [11:0]  r_msdu;
  logic [11:0]  r_size;
  logic [11:0]  r_size_rounded;
  logic         r_continue;
  logic [CB-1:0] r_context;
  logic [11:0]  r_start;
  logic [3:0]   r_tail_fill;
  logic [5:0]   r_count_before;
  logic [127:0] r_tail;
  logic [11:0]  r_threshold;
  logic [5:0]   r_max_subframes;
  logic         r_gated_clk;
  logic         frame_gated_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid <= 1'b0;
    end else if (r_free) begin
      r_valid <= rotate_advance;
    end
  end

  hce_clock_gate u_gate_r (
    .clk         (clk),
    .enable      (rotate_advance),
    .test_enable (scan_en),
    .gated_clk   (r_gated_clk)
  );

  always_ff @(posedge r_gated_clk) begin
    r_index        <= a3_index;
    r_last         <= a3_last;
    r_nowrite      <= a3_nowrite;
    r_header_drop  <= a3_header_drop;
    r_drop         <= a3_drop;
    r_count        <= a3_count;
    r_data         <= rotated;
    r_msdu         <= a3_msdu;
    r_size         <= a3_size;
    r_size_rounded <= {a3_size[11:2] + {9'd0, a3_size[1:0] != 2'd0}, 2'b00};
  end

  hce_clock_gate u_gate_frame (
    .clk         (clk),
    .enable      (grant_taken),
    .test_enable (scan_en),
    .gated_clk   (frame_gated_clk)
  );

  always_ff @(posedge frame_gated_clk) begin
    frame_offset    <= frame_start[3:0];
    r_continue      <= grant_kind == KIND_CONTINUE;
    r_context       <= grant_context;
    r_start         <= frame_start;
    r_tail_fill     <= frame_length_before[3:0];
    r_count_before  <= frame_count_before;
    r_tail          <= frame_tail;
    r_threshold     <= hr_threshold;
    r_max_subframes <= hr_max_subframes;
  end

  assign r_first = r_index == 2'd0;

  // hold queue
  logic [1:0]          hold_valid_raw;
  logic [1:0]          hold_ready;
  logic [1:0]          hold_drain;
  logic [1:0]          hold_load;
  logic [1:0]          hold_patch;
  logic                hold_any_drain;
  logic [1:0]          hold_closing;
  logic [1:0]          hold_gated_clk;
  logic                bus_free;

  // merge state
  logic [3:0]   m_offset;
  logic [7:0]   m_row;
  logic [CB-1:0] m_context;
  logic [11:0]  m_start;
  logic [5:0]   m_count_before;
  logic [11:0]  m_threshold;
  logic [5:0]   m_max_subframes;
  logic         m_length_done;
  logic [127:0] carry;
  logic [127:0] saved_tail;
  logic         previous_drop;

  logic         merge_frame;
  logic [3:0]   offset;
  logic [3:0]   length_position;
  logic [3:0]   tail_fill;
  logic [127:0] source_tail;
  logic [127:0] kept_tail;
  logic         pad_row;
  logic [127:0] base;
  logic [7:0]   row_address;
  logic [127:0] merged;
  logic [127:0] low_part;
  logic         complete;
  logic         length_row_now;
  logic         hold_push;
  logic         hold_full;
  logic         hold_blocked;
  logic         row_out_valid;
  logic [7:0]   row_out_address;
  logic [127:0] row_out_data;
  logic [127:0] carry_next;
  logic         length_done_next;

  // at a frame's first chunk the tail comes from the grant or from this pipe's previous frame
  assign merge_frame     = r_valid && !r_header_drop;
  assign offset          = r_first ? r_start[3:0] : m_offset;
  assign length_position = offset + 4'd12;
  assign tail_fill       = r_tail_fill;
  assign source_tail     = r_continue ? (previous_drop ? saved_tail : carry) : r_tail;
  assign kept_tail       = source_tail & keep_below(tail_fill);
  assign pad_row         = r_first && tail_fill == 4'd15;
  assign base            = r_first ? (pad_row ? '0 : kept_tail) : carry;
  assign row_address     = r_first ? r_start[11:4] : m_row;
  assign merged          = base | (r_data & ~keep_below(offset));
  assign low_part        = r_data & keep_below(offset);
  assign complete        = 5'(offset) + r_count >= 5'd16;
  assign length_row_now  = complete && ((r_index == 2'd0 && offset == 4'd2) ||
                                        (r_index == 2'd1 && offset != 4'd2));
  assign hold_push       = merge_frame && length_row_now && !r_nowrite && !(r_last && r_drop);
  assign hold_full       = hold_valid_raw[0] && hold_valid_raw[1];
  assign hold_blocked    = hold_push && hold_full;
  assign merge_advance   = r_valid && (!hold_blocked || (!row_out_valid && hold_any_drain));

  always_comb begin
    row_out_valid   = 1'b0;
    row_out_address = row_address;
    row_out_data    = merged;
    if (merge_frame && !r_nowrite) begin
      if (pad_row) begin
        row_out_valid   = 1'b1;
        row_out_address = row_address - 8'd1;
        row_out_data    = kept_tail;
      end else if (complete && !length_row_now) begin
        row_out_valid = 1'b1;
      end
    end
  end

  assign length_done_next = r_first ? length_row_now : (m_length_done || length_row_now);

  always_comb begin
    carry_next = complete ? low_part : merged;
    if (r_last && !length_done_next) begin
      carry_next = patch_length(carry_next, length_position, r_msdu);
    end
  end

  logic merge_gated_clk;

  hce_clock_gate u_gate_merge (
    .clk         (clk),
    .enable      (merge_frame && merge_advance),
    .test_enable (scan_en),
    .gated_clk   (merge_gated_clk)
  );

  always_ff @(posedge merge_gated_clk) begin
    carry         <= carry_next;
    m_row         <= complete ? row_address + 8'd1 : row_address;
    m_length_done <= length_done_next;
    if (r_first) begin
      m_offset        <= r_start[3:0];
      m_context       <= r_context;
      m_start         <= r_start;
      m_count_before  <= r_count_before;
      m_threshold     <= r_threshold;
      m_max_subframes <= r_max_subframes;
      saved_tail      <= source_tail;
    end
    if (r_last) begin
      previous_drop <= r_drop;
    end
  end

  // commit at the frame's last chunk
  logic [11:0] frame_base;
  logic        commit_gated_clk;

  assign frame_base         = r_first ? r_start : m_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= merge_frame && merge_advance && r_last;
    end
  end

  hce_clock_gate u_gate_commit (
    .clk         (clk),
    .enable      (merge_frame && merge_advance && r_last),
    .test_enable (scan_en),
    .gated_clk   (commit_gated_clk)
  );

  always_ff @(posedge commit_gated_clk) begin
    commit_context       <= r_first ? r_context : m_context;
    commit_drop          <= r_drop;
    commit_length        <= frame_base + r_size;
    commit_next_start    <= frame_base + r_size_rounded;
    commit_count         <= (r_first ? r_count_before : m_count_before) + 6'd1;
    commit_threshold     <= r_first ? r_threshold : m_threshold;
    commit_max_subframes <= r_first ? r_max_subframes : m_max_subframes;
  end

  assign commit_tail = carry;

  // hold queue of Length rows

  // a full queue drains in the cycle it takes the next entry, so a Length row costs no stall
  assign bus_free = !row_out_valid || hold_blocked;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      hold_closing[i] = 1'b0;
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        if (hold_context[i] == CB'(c) && closing[c]) begin
          hold_closing[i] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    hold_drain = 2'b00;
    if (bus_free) begin
      if (hold_valid_raw[0] && hold_ready[0] && !hold_closing[0] && !hold_take[0]) begin
        hold_drain[0] = 1'b1;
      end else if (hold_valid_raw[1] && hold_ready[1] && !hold_closing[1] && !hold_take[1]) begin
        hold_drain[1] = 1'b1;
      end
    end
  end

  assign hold_any_drain = |hold_drain;

  always_comb begin
    hold_load = 2'b00;
    if (hold_push && merge_advance) begin
      if (!hold_valid_raw[0] || (hold_valid_raw[1] && hold_drain[0])) begin
        hold_load[0] = 1'b1;
      end else begin
        hold_load[1] = 1'b1;
      end
    end
  end

  // the waiting entry takes the length at the frame's last chunk
  for (genvar i = 0; i < 2; i++) begin : g_hold
    assign hold_patch[i] = merge_frame && merge_advance && r_last && hold_valid_raw[i] && !hold_ready[i];

    always_ff @(posedge clk) begin
      if (reset) begin
        hold_valid_raw[i] <= 1'b0;
        hold_ready[i]     <= 1'b0;
      end else if (hold_load[i]) begin
        hold_valid_raw[i] <= 1'b1;
        hold_ready[i]     <= r_last;
      end else if (hold_patch[i]) begin
        hold_valid_raw[i] <= !r_drop;
        hold_ready[i]     <= 1'b1;
      end else if (hold_drain[i] || hold_take[i]) begin
        hold_valid_raw[i] <= 1'b0;
        hold_ready[i]     <= 1'b0;
      end
    end

    hce_clock_gate u_gate_hold (
      .clk         (clk),
      .enable      (hold_load[i] || hold_patch[i]),
      .test_enable (scan_en),
      .gated_clk   (hold_gated_clk[i])
    );

    logic [CB-1:0] entry_context;
    logic [7:0]    entry_row;
    logic [127:0]  entry_data;
    logic [3:0]    entry_position;

    always_ff @(posedge hold_gated_clk[i]) begin
      if (hold_load[i]) begin
        entry_context  <= r_first ? r_context : m_context;
        entry_row      <= row_address;
        entry_data     <= r_last ? patch_length(merged, length_position, r_msdu) : merged;
        entry_position <= length_position;
      end else begin
        entry_data <= patch_length(entry_data, entry_position, r_msdu);
      end
    end

    assign hold_context[i] = entry_context;
    assign hold_row[i]     = entry_row;
    assign hold_data[i]    = entry_data;

    assign hold_valid[i] = hold_valid_raw[i] && hold_ready[i];
  end

  // row write register
  logic        write_gated_clk;
  logic        write_load;
  logic [CB-1:0] write_context_next;
  logic [7:0]  write_row_next;
  logic [127:0] write_data_next;

  assign write_load = (merge_advance && row_out_valid) || hold_any_drain;

  always_comb begin
    if (merge_advance && row_out_valid) begin
      write_context_next = r_first ? r_context : m_context;
      write_row_next     = row_out_address;
      write_data_next    = row_out_data;
    end else if (hold_drain[0]) begin
      write_context_next = hold_context[0];
      write_row_next     = hold_row[0];
      write_data_next    = hold_data[0];
    end else begin
      write_context_next = hold_context[1];
      write_row_next     = hold_row[1];
      write_data_next    = hold_data[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_load;
    end
  end

  hce_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_gated_clk)
  );

  always_ff @(posedge write_gated_clk) begin
    write_context <= write_context_next;
    write_row     <= write_row_next;
    write_data    <= write_data_next;
  end

  // checks
  always_ff @(posedge clk) begin
    if (reset === 1'b0) begin
      assert (!(hold_push && merge_advance && hold_full && !hold_any_drain));
    end
  end

endmodule
