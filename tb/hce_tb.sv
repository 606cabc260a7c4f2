// Self-checking top-level testbench of the engine
module hce_tb;
  // verilator lint_off IMPURE
  timeunit 1ns;
  timeprecision 1ps;

  import hce_model_pkg::*;

  // contexts of the design under test
`ifdef HCE_C8
  localparam int NUM_CONTEXTS = 8;
`else
  localparam int NUM_CONTEXTS = 6;
`endif

  // The read chain has one stage per buffer pair, so each pair beyond the three of six contexts
  // adds a cycle to every egress latency.
  localparam int READ_PAIRS = (NUM_CONTEXTS + 1) / 2;

  // Edges from the header beat's handshake to the first egress beat of a two-beat frame on an
  // idle engine with one subframe per A-MSDU, of which the lookup takes 8 up to the converter.
  // The specification gives 27 with six contexts and 28 with eight.
  localparam int LOOKUP_REFERENCE_CYCLES = 27 + READ_PAIRS - 3;
  localparam int LOOKUP_CYCLES = 8;
  localparam int LOOKUP_FRAME_BYTES = 30;

  localparam longint WATCHDOG_CYCLES = 120000;

  // egress and descriptor handshake models
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_AFTER_DESCRIPTOR = 2;
  localparam int DESCRIPTOR_AFTER_DATA = 3;

  // Windows around a write in which an ingress 1 frame may see either state. A write that no
  // ingress 0 header beat has followed yet counts as pending for WINDOW_BEFORE cycles.
  localparam int WINDOW_BEFORE = 64;
  localparam int WINDOW_AFTER = 32;

  // cycles from one A-MSDU's last beat to the next one's first beat on a port that always takes
  localparam int BACK_TO_BACK_GAP = 1;

  // A pipe's k-th close after an A-MSDU of R rows comes no sooner than k (R - 1 + I) cycles after
  // it, with k its open streams and I the idle cycles of a port, none while egress always takes.
  localparam int PORT_IDLE_CYCLES = 0;

  // Streams that each pipe keeps open at once in the workload. Full rate holds for one on each
  // pipe with six contexts, and four open streams need eight.
  localparam int OPEN_PER_PIPE = (NUM_CONTEXTS >= 8) ? 2 : 1;

  // edges from the first one that samples rst_n low to the first one that samples tready, tvalid
  // and desc_valid low
  localparam int RESET_OUTPUTS_LOW_CYCLES = 4;

  // cycles by which the order at the converters may differ from the port order
  localparam int ORDER_SLACK = 8;

  // delay from pairing to checking, so that every ingress 1 frame is judged first
  localparam int CHECK_DELAY = WINDOW_AFTER + 8;

  // run
  string     test_name;
  int        seed;
  real       period_ns;
  rng_c      rng;
  model_c    model;

  // ports
  logic         clk = 1'b0;
  logic         rst_n;
  logic [127:0] ig_tdata [2];
  logic [15:0]  ig_tkeep [2];
  logic [1:0]   ig_tuser [2];
  logic         ig_tlast [2];
  logic         ig_tvalid [2];
  wire          ig_tready [2];
  wire  [127:0] eg_tdata [2];
  wire  [15:0]  eg_tkeep [2];
  wire          eg_tlast [2];
  wire          eg_tvalid [2];
  logic         eg_tready [2];
  wire  [63:0]  desc_data;
  wire          desc_valid;
  logic         desc_ready;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

`ifdef HCE_C8
  hce_c8 dut (
`elsif HCE_1G2
  hce_1g2 dut (
`else
  hce dut (
`endif
    .clk        (clk),
    .rst_n      (rst_n),
    .ig0_tdata  (ig_tdata[0]),
    .ig0_tkeep  (ig_tkeep[0]),
    .ig0_tuser  (ig_tuser[0]),
    .ig0_tlast  (ig_tlast[0]),
    .ig0_tvalid (ig_tvalid[0]),
    .ig0_tready (ig_tready[0]),
    .ig1_tdata  (ig_tdata[1]),
    .ig1_tkeep  (ig_tkeep[1]),
    .ig1_tuser  (ig_tuser[1]),
    .ig1_tlast  (ig_tlast[1]),
    .ig1_tvalid (ig_tvalid[1]),
    .ig1_tready (ig_tready[1]),
    .eg0_tdata  (eg_tdata[0]),
    .eg0_tkeep  (eg_tkeep[0]),
    .eg0_tlast  (eg_tlast[0]),
    .eg0_tvalid (eg_tvalid[0]),
    .eg0_tready (eg_tready[0]),
    .eg1_tdata  (eg_tdata[1]),
    .eg1_tkeep  (eg_tkeep[1]),
    .eg1_tlast  (eg_tlast[1]),
    .eg1_tvalid (eg_tvalid[1]),
    .eg1_tready (eg_tready[1]),
    .desc_data  (desc_data),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // results
  longint cycle = 0;
  int     errors = 0;
  int     amsdus_checked = 0;
  int     subframes_checked = 0;
  int     frames_sent = 0;
  int     frames_dropped = 0;
  int     frames_expected = 0;
  int     amsdus_cut = 0;
  int     pairs_reversed = 0;

  function automatic void fail(string message); /*verilator no_inline_task*/
    errors++;
    if (errors <= 30) $display("ERROR %0d @%0d: %s", errors, cycle, message);
  endfunction

  // ---------------------------------------------------------------- state

  bit     judging = 0;
  bit     in_reset = 0;
  longint reset_low_cycle = 0;
  longint reset_high_cycle = 0;
  longint ready_cycle = 0;
  int     outputs_low_delay = 0;
  bit     outputs_low_seen = 0;
  int     tready_delay [$];

  // drivers
  frame_c send_queue0 [$];
  frame_c send_queue1 [$];
  frame_c drive_frame [2];
  int     drive_beat [2];
  int     drive_wait [2];
  int     bubble_percent [2];
  int     next_id = 0;

  // ingress monitors
  byte_queue_t monitor_bytes [2];
  longint      monitor_header [2];
  bit          monitor_config [2];
  int          monitor_id [2];
  int          monitor_after [2];
  int          monitor_beats [2];
  longint      header_cycle_of [int];
  longint      last_cycle_of [int];

  // stall counting, with the excess of each phase summed so that one phase's spare cycles
  // never hide another phase's stalls
  bit     count_stalls = 0;
  longint stall_cycles [2];
  longint stall_frames [2];
  longint phase_cycles [2];
  longint phase_frames [2];
  longint stall_excess = 0;

  // expected frames
  expect_c expected0 [$];
  expect_c expected1 [$];
  expect_c to_evaluate [$];
  bit      consumed [int];
  bit      dropped [int];
  result_c result_of [int];

  // egress monitors
  int          egress_mode = READY_ALWAYS;
  int          egress_percent [2];
  int          descriptor_percent = 100;
  bit          egress_hold [2];
  bit          descriptor_hold = 0;
  bit          egress_busy [2];
  bit          egress_stalled [2];
  logic [144:0] egress_held [2];
  longint      egress_start [2];
  int          egress_rank [2];
  byte_queue_t egress_bytes [2];
  int          amsdus_started [2];
  int          amsdus_done [2];
  int          descriptors_accepted [2];
  int          start_rank = 0;
  int          descriptor_order = 0;
  bit          descriptor_stalled = 0;
  logic [63:0] descriptor_held;
  bit          descriptor_taken = 0;
  amsdu_c      egress_done0 [$];
  amsdu_c      egress_done1 [$];
  descriptor_c descriptor_queue0 [$];
  descriptor_c descriptor_queue1 [$];
  amsdu_c      check_queue [$];
  amsdu_c      history [$];
  bit          strict_start_order = 0;
  int          next_amsdu = 0;
  int          amsdus_outside_condition = 0;
  longint      last_egress_cycle = 0;
  int          stream_trace [string][$];

  function automatic int ones(logic [15:0] keep); /*verilator no_inline_task*/
    int n = 0;
    for (int i = 0; i < 16; i++) n += keep[i];
    return n;
  endfunction

  function automatic bit contiguous(logic [15:0] keep); /*verilator no_inline_task*/
    int n;
    n = ones(keep);
    return n > 0 && keep == 16'((32'd1 << n) - 1);
  endfunction

  function automatic string stream_name(int station, int tid); /*verilator no_inline_task*/
    return $sformatf("%0d/%0d", station, tid);
  endfunction

  // ---------------------------------------------------------------- ingress

  function automatic void drive_present(int p); /*verilator no_inline_task*/
    frame_c f;
    int first;
    int count;
    f = drive_frame[p];
    first = 16 * drive_beat[p];
    count = f.data.size() - first;
    if (count > 16) count = 16;
    for (int i = 0; i < 16; i++) ig_tdata[p][8*i +: 8] <= (i < count) ? f.data[first + i] : 8'h00;
    ig_tkeep[p] <= 16'((32'd1 << count) - 1);
    ig_tlast[p] <= (first + count >= f.data.size());
    ig_tuser[p] <= {(first + count >= f.data.size()) && f.user_drop, drive_beat[p] == 0 && f.config_packet};
    ig_tvalid[p] <= 1'b1;
  endfunction

  function automatic void drive_load(int p); /*verilator no_inline_task*/
    if (p == 0) drive_frame[0] = send_queue0.pop_front();
    else drive_frame[1] = send_queue1.pop_front();
    drive_beat[p] = 0;
    drive_wait[p] = 0;
    drive_present(p);
  endfunction

  function automatic frame_c queue_head(int p); /*verilator no_inline_task*/
    if (p == 0) return (send_queue0.size() > 0) ? send_queue0[0] : null;
    return (send_queue1.size() > 0) ? send_queue1[0] : null;
  endfunction

  function automatic void create_expect(int p, bit user_drop); /*verilator no_inline_task*/
    expect_c e;
    e = new();
    e.id = monitor_id[p];
    e.pipe = p;
    e.header_cycle = monitor_header[p];
    e.last_cycle = cycle;
    e.beats = monitor_beats[p];
    e.frame = monitor_bytes[p];
    e.user_drop = user_drop;
    e.after_id = monitor_after[p];
    e.evaluated = 0;
    e.done = 0;
    e.evaluate_cycle = (p == 0) ? cycle : monitor_header[p] + WINDOW_AFTER + 1;
    frames_sent++;
    if (p == 0) expected0.push_back(e);
    else expected1.push_back(e);
    if (p == 0) evaluate(e);
    else to_evaluate.push_back(e);
  endfunction

  function automatic void evaluate(expect_c e); /*verilator no_inline_task*/
    int drops;
    if (e.evaluated) return;
    if (e.pipe == 0) model.outcomes(e.frame, e.user_drop, e.header_cycle, 0, 0, e.outcome);
    else model.outcomes(e.frame, e.user_drop, e.header_cycle, WINDOW_BEFORE, WINDOW_AFTER, e.outcome);
    e.evaluated = 1;
    drops = 0;
    foreach (e.outcome[i]) drops += e.outcome[i].drop;
    e.certain = (e.outcome.size() == 1 && drops == 0);
    if (drops == e.outcome.size()) begin
      e.done = 1;
      dropped[e.id] = 1;
      frames_dropped++;
    end else begin
      frames_expected++;
    end
  endfunction

  function automatic void ingress_beat(int p); /*verilator no_inline_task*/
    byte_queue_t beat;
    int n;
    if (drive_beat[p] == 0) begin
      monitor_bytes[p].delete();
      monitor_header[p] = cycle;
      monitor_config[p] = ig_tuser[p][0];
      monitor_id[p] = drive_frame[p].id;
      monitor_after[p] = drive_frame[p].after_id;
      monitor_beats[p] = 0;
      header_cycle_of[monitor_id[p]] = cycle;
      if (count_stalls) stall_frames[p]++;
      if (p == 0 && !ig_tlast[0]) model.settle(cycle);
    end
    monitor_beats[p]++;
    n = ones(ig_tkeep[p]);
    for (int i = 0; i < n; i++) monitor_bytes[p].push_back(ig_tdata[p][8*i +: 8]);

    // configuration commands act beat by beat
    if (p == 0 && monitor_config[0] && ig_tkeep[0] == 16'hFFFF && !(ig_tlast[0] && ig_tuser[0][1])
        && !(ig_tlast[0] && monitor_beats[0] == 1)) begin
      for (int i = 0; i < 16; i++) beat.push_back(ig_tdata[0][8*i +: 8]);
      model.command(cycle, beat);
    end

    if (ig_tlast[p]) last_cycle_of[monitor_id[p]] = cycle;
    if (ig_tlast[p] && !monitor_config[p]) create_expect(p, ig_tuser[p][1]);
  endfunction

  // ---------------------------------------------------------------- egress

  function automatic void pair(int p); /*verilator no_inline_task*/
    amsdu_c a;
    descriptor_c d;
    forever begin
      if (p == 0 && (egress_done0.size() == 0 || descriptor_queue0.size() == 0)) break;
      if (p == 1 && (egress_done1.size() == 0 || descriptor_queue1.size() == 0)) break;
      a = (p == 0) ? egress_done0.pop_front() : egress_done1.pop_front();
      d = (p == 0) ? descriptor_queue0.pop_front() : descriptor_queue1.pop_front();
      a.descriptor = d.value;
      a.descriptor_cycle = d.cycle;
      a.descriptor_order = d.order;
      a.ready_cycle = cycle + CHECK_DELAY;
      check_queue.push_back(a);
    end
  endfunction

  // the next A-MSDU to check is the one whose last beat left first
  function automatic void check_ready(); /*verilator no_inline_task*/
    int best;
    longint first_unpaired;
    forever begin
      best = -1;
      foreach (check_queue[i]) begin
        if (check_queue[i].ready_cycle > cycle) continue;
        if (best < 0 || check_queue[i].end_cycle < check_queue[best].end_cycle) best = i;
      end
      if (best < 0) break;
      first_unpaired = 64'h7FFF_FFFF_FFFF_FFFF;
      if (egress_done0.size() > 0 && egress_done0[0].end_cycle < first_unpaired) first_unpaired = egress_done0[0].end_cycle;
      if (egress_done1.size() > 0 && egress_done1[0].end_cycle < first_unpaired) first_unpaired = egress_done1[0].end_cycle;
      if (first_unpaired < check_queue[best].end_cycle) break;
      check_amsdu(check_queue[best]);
      check_queue.delete(best);
    end
  endfunction

  function automatic void evaluate_due(); /*verilator no_inline_task*/
    while (to_evaluate.size() > 0 && to_evaluate[0].evaluate_cycle <= cycle) begin
      evaluate(to_evaluate.pop_front());
    end
  endfunction

  function automatic void evaluate_all(); /*verilator no_inline_task*/
    while (to_evaluate.size() > 0) evaluate(to_evaluate.pop_front());
  endfunction

  // first pending frame of either pipe that may carry this subframe
  function automatic expect_c match(int station, int tid, byte_queue_t subframe, output outcome_c found); /*verilator no_inline_task*/
    expect_c best;
    outcome_c best_outcome;
    int best_index;
    int best_pipe;
    best = null;
    best_index = -1;
    best_pipe = -1;
    found = null;
    for (int p = 0; p < 2; p++) begin
      int size;
      size = (p == 0) ? expected0.size() : expected1.size();
      for (int i = 0; i < size; i++) begin
        expect_c e;
        outcome_c hit;
        e = (p == 0) ? expected0[i] : expected1[i];
        if (e.done) continue;
        if (!e.evaluated) evaluate(e);
        if (e.done || !e.may_be_in(station, tid)) continue;
        hit = null;
        foreach (e.outcome[k]) begin
          if (!e.outcome[k].drop && e.outcome[k].station == station && e.outcome[k].tid == tid
              && bytes_equal(e.outcome[k].subframe, subframe)) hit = e.outcome[k];
        end
        if (hit != null) begin
          if (best == null || e.header_cycle < best.header_cycle) begin
            best = e;
            best_outcome = hit;
            best_index = i;
            best_pipe = p;
          end
          break;
        end
        if (e.certain) break;
      end
    end
    if (best == null) return null;

    // frames of this stream that were skipped can no longer come
    for (int i = 0; i < best_index; i++) begin
      expect_c e;
      e = (best_pipe == 0) ? expected0[i] : expected1[i];
      if (!e.done && e.may_be_in(station, tid)) e.done = 1;
    end
    found = best_outcome;
    return best;
  endfunction

  function automatic void trim_expected(); /*verilator no_inline_task*/
    while (expected0.size() > 0 && expected0[0].done) void'(expected0.pop_front());
    while (expected1.size() > 0 && expected1[0].done) void'(expected1.pop_front());
  endfunction

  function automatic void check_amsdu(amsdu_c a); /*verilator no_inline_task*/
    descriptor_t d;
    int length;
    int offset;
    int count;
    int radio;
    int prior;
    int ingress_cycles;
    logic [47:0] address1;
    logic [47:0] address2;
    logic [47:0] address3;
    byte_queue_t subframe;
    string where;
    result_c positions [$];

    d = a.descriptor;
    length = a.bytes.size();
    where = $sformatf("A-MSDU %0d (egress %0d, station %0d, TID %0d, context %0d, %0d bytes)",
                      a.id, a.port, d.station, d.tid, d.context_index, length);
    amsdus_checked++;

    // descriptor
    if (d.zero != 0) fail($sformatf("%s: descriptor bits 63:42 not zero", where));
    if (d.port != a.port) fail($sformatf("%s: descriptor names egress %0d", where, d.port));
    if (d.context_index >= NUM_CONTEXTS) fail($sformatf("%s: no such context", where));
    if (int'(d.length) != length) fail($sformatf("%s: descriptor length %0d", where, d.length));
    if (d.count == 0) fail($sformatf("%s: descriptor count 0", where));
    if (a.last_keep != ((length % 16 == 0) ? 16 : length % 16))
      fail($sformatf("%s: last tkeep has %0d bytes", where, a.last_keep));
    if (length > HEADER_BYTES + model.max_limit_seen) fail($sformatf("%s: above the length limit", where));
    if (int'(d.count) > model.max_subframes_seen) fail($sformatf("%s: %0d subframes", where, d.count));
    if (strict_start_order && a.descriptor_order != a.start_rank)
      fail($sformatf("%s: descriptor %0d but start %0d in order", where, a.descriptor_order, a.start_rank));
    if (length < HEADER_BYTES + 14) begin
      fail($sformatf("%s: too short", where));
      return;
    end

    // header
    address1 = {a.bytes[4], a.bytes[5], a.bytes[6], a.bytes[7], a.bytes[8], a.bytes[9]};
    address2 = {a.bytes[10], a.bytes[11], a.bytes[12], a.bytes[13], a.bytes[14], a.bytes[15]};
    address3 = {a.bytes[16], a.bytes[17], a.bytes[18], a.bytes[19], a.bytes[20], a.bytes[21]};
    radio = int'(d.station[10:9]);
    if (a.bytes[0] != 8'h88 || a.bytes[1] != 8'h02 || a.bytes[2] != 0 || a.bytes[3] != 0)
      fail($sformatf("%s: frame control or duration %02x %02x %02x %02x", where, a.bytes[0], a.bytes[1], a.bytes[2], a.bytes[3]));
    if (address2 != model.regs.bssid[radio]) fail($sformatf("%s: address 2 %012x, BSSID %012x", where, address2, model.regs.bssid[radio]));
    if (address3 != model.regs.bssid[radio]) fail($sformatf("%s: address 3 %012x, BSSID %012x", where, address3, model.regs.bssid[radio]));
    if (a.bytes[22] != 0 || a.bytes[23] != 0) fail($sformatf("%s: sequence control not zero", where));
    if (a.bytes[24] != (8'h80 | 8'(d.tid)) || a.bytes[25] != 0)
      fail($sformatf("%s: QoS control %02x %02x", where, a.bytes[24], a.bytes[25]));

    // subframes
    offset = HEADER_BYTES;
    count = 0;
    prior = 0;
    ingress_cycles = 0;
    while (offset < length) begin
      int size;
      expect_c e;
      outcome_c o;
      result_c r;
      if (offset + 14 > length) begin
        fail($sformatf("%s: subframe %0d cut at byte %0d", where, count, offset));
        break;
      end
      size = 14 + int'({a.bytes[offset + 12], a.bytes[offset + 13]});
      if (offset + size > length) begin
        fail($sformatf("%s: subframe %0d of %0d bytes runs past the end", where, count, size));
        break;
      end
      subframe.delete();
      for (int i = 0; i < size; i++) subframe.push_back(a.bytes[offset + i]);
      e = match(int'(d.station), int'(d.tid), subframe, o);
      if (e == null) begin
        fail($sformatf("%s: subframe %0d (DA %02x%02x%02x%02x%02x%02x, Length %0d) is no pending frame of this station and TID",
                       where, count, subframe[0], subframe[1], subframe[2], subframe[3], subframe[4], subframe[5], size - 14));
      end else begin
        e.done = 1;
        consumed[e.id] = 1;
        subframes_checked++;
        ingress_cycles += e.beats + 1;
        if (o.mac != address1) fail($sformatf("%s: address 1 %012x, frame %0d found %012x", where, address1, e.id, o.mac));
        if (o.key != int'(d.key)) fail($sformatf("%s: key %0d, frame %0d found %0d", where, d.key, e.id, o.key));
        if (count > 0 && prior + pad_of(prior) + 14 + o.effective_max > o.limit)
          fail($sformatf("%s: frame %0d joined %0d bytes, above the limit %0d for an MSDU of %0d", where, e.id, prior, o.limit, o.effective_max));
        // The pipes meet at the converters, not at the ports, so a pair may leave in either
        // order unless the header beats were more than a few cycles apart.
        if (e.after_id >= 0 && header_cycle_of.exists(e.after_id) && !consumed.exists(e.after_id)
            && !dropped.exists(e.after_id)) begin
          pairs_reversed++;
          if (header_cycle_of[e.after_id] + ORDER_SLACK < e.header_cycle)
            fail($sformatf("%s: frame %0d left before frame %0d, whose header beat was %0d cycles earlier",
                           where, e.id, e.after_id, e.header_cycle - header_cycle_of[e.after_id]));
        end
        r = new();
        r.amsdu = a.id;
        r.port = a.port;
        r.position = count;
        r.context_index = int'(d.context_index);
        r.start_cycle = a.start_cycle;
        r.end_cycle = a.end_cycle;
        result_of[e.id] = r;
        positions.push_back(r);
      end
      count++;
      offset += size;
      prior = offset - HEADER_BYTES;
      if (offset < length) begin
        for (int i = 0; i < pad_of(prior) && offset + i < length; i++) begin
          if (a.bytes[offset + i] != 8'h00) fail($sformatf("%s: pad byte %0d after subframe %0d is %02x", where, i, count - 1, a.bytes[offset + i]));
        end
        offset += pad_of(prior);
      end
    end
    if (count != int'(d.count)) fail($sformatf("%s: %0d subframes, descriptor count %0d", where, count, d.count));
    if ((length + 15) / 16 + PORT_IDLE_CYCLES > ingress_cycles) amsdus_outside_condition++;
    foreach (positions[i]) begin
      positions[i].length = length;
      positions[i].count = count;
    end
    trim_expected();

    // A-MSDUs of one station and TID never overlap on the two ports
    foreach (history[i]) begin
      amsdu_c h;
      h = history[i];
      if (h.port != a.port && h.descriptor.station == d.station && h.descriptor.tid == d.tid
          && !(a.start_cycle > h.end_cycle || h.start_cycle > a.end_cycle))
        fail($sformatf("%s: overlaps A-MSDU %0d of the same station and TID on egress %0d (%0d..%0d against %0d..%0d)",
                       where, h.id, h.port, a.start_cycle, a.end_cycle, h.start_cycle, h.end_cycle));
    end
    history.push_back(a);
    if (history.size() > 64) void'(history.pop_front());
    stream_trace[stream_name(int'(d.station), int'(d.tid))].push_back(count);
  endfunction

  // ---------------------------------------------------------------- reset

  function automatic void reset_scoreboard(); /*verilator no_inline_task*/
    evaluate_all();
    for (int p = 0; p < 2; p++) pair(p);
    foreach (check_queue[i]) check_queue[i].ready_cycle = 0;
    while (check_queue.size() > 0) begin
      int waiting;
      waiting = check_queue.size();
      check_ready();
      if (check_queue.size() == waiting) begin
        // an unpaired earlier A-MSDU blocks the rest: it was cut off
        amsdus_cut += egress_done0.size() + egress_done1.size();
        egress_done0.delete();
        egress_done1.delete();
      end
    end
    amsdus_cut += egress_done0.size() + egress_done1.size();
    foreach (expected0[i]) expected0[i].done = 1;
    foreach (expected1[i]) expected1[i].done = 1;
    expected0.delete();
    expected1.delete();
    egress_done0.delete();
    egress_done1.delete();
    descriptor_queue0.delete();
    descriptor_queue1.delete();
    history.delete();
    for (int p = 0; p < 2; p++) begin
      egress_busy[p] = 0;
      egress_stalled[p] = 0;
      amsdus_started[p] = 0;
      amsdus_done[p] = 0;
      descriptors_accepted[p] = 0;
    end
    descriptor_stalled = 0;
    start_rank = 0;
    descriptor_order = 0;
    model.reset();
  endfunction

  // ---------------------------------------------------------------- every edge

  always @(posedge clk) begin
    bit handshake [2];
    bit sync_ready [2];
    frame_c head;

    // reset and its timing
    if (rst_n === 1'b0 && !in_reset) begin
      in_reset = 1;
      judging = 0;
      reset_low_cycle = cycle;
      outputs_low_seen = 0;
      reset_scoreboard();
      for (int p = 0; p < 2; p++) begin
        drive_frame[p] = null;
        ig_tvalid[p] <= 1'b0;
      end
    end
    if (rst_n === 1'b1 && in_reset && reset_high_cycle <= reset_low_cycle) reset_high_cycle = cycle;
    if (in_reset) begin
      bit low;
      low = ig_tready[0] === 1'b0 && ig_tready[1] === 1'b0 && eg_tvalid[0] === 1'b0 && eg_tvalid[1] === 1'b0
            && desc_valid === 1'b0;
      if (low && !outputs_low_seen) begin
        outputs_low_seen = 1;
        outputs_low_delay = int'(cycle - reset_low_cycle);
        if (outputs_low_delay > RESET_OUTPUTS_LOW_CYCLES) fail($sformatf("outputs low %0d cycles after rst_n fell", outputs_low_delay));
      end
      if (cycle - reset_low_cycle >= RESET_OUTPUTS_LOW_CYCLES && !low && !(outputs_low_seen && reset_high_cycle > reset_low_cycle && (ig_tready[0] === 1'b1 || ig_tready[1] === 1'b1)))
        fail("a port is active or unknown during reset");
      if (outputs_low_seen && reset_high_cycle > reset_low_cycle && (ig_tready[0] === 1'b1 || ig_tready[1] === 1'b1)) begin
        in_reset = 0;
        judging = 1;
        ready_cycle = cycle;
        tready_delay.push_back(int'(cycle - reset_high_cycle));
        if (ig_tready[0] !== ig_tready[1]) fail("the two ingress ports leave reset in different cycles");
        if (eg_tvalid[0] !== 1'b0 || eg_tvalid[1] !== 1'b0 || desc_valid !== 1'b0) fail("egress active as tready rises");
      end
    end

    // ingress handshakes
    for (int p = 0; p < 2; p++) begin
      handshake[p] = judging && ig_tvalid[p] === 1'b1 && ig_tready[p] === 1'b1 && drive_frame[p] != null;
      if (judging && count_stalls && ig_tvalid[p] === 1'b1 && ig_tready[p] !== 1'b1) stall_cycles[p]++;
      if (handshake[p]) begin
        ingress_beat(p);
        drive_beat[p]++;
        if (16 * drive_beat[p] >= drive_frame[p].data.size()) drive_frame[p] = null;
      end
    end

    // ingress drivers
    for (int p = 0; p < 2; p++) begin
      sync_ready[p] = 0;
      if (drive_frame[p] != null) begin
        if (handshake[p]) begin
          if (rng.chance(bubble_percent[p])) ig_tvalid[p] <= 1'b0;
          else drive_present(p);
        end else if (ig_tvalid[p] !== 1'b1) begin
          drive_present(p);
        end
      end else begin
        ig_tvalid[p] <= 1'b0;
        head = queue_head(p);
        if (head != null && !(in_reset && cycle - reset_low_cycle < 7)) begin
          if (drive_wait[p] < head.gap) drive_wait[p]++;
          else if (head.sync == 0) drive_load(p);
          else sync_ready[p] = 1;
        end
      end
    end
    if (sync_ready[0] && sync_ready[1] && queue_head(0).sync == queue_head(1).sync) begin
      drive_load(0);
      drive_load(1);
    end

    // egress monitors
    for (int p = 0; p < 2; p++) begin
      if (!judging) begin
        egress_busy[p] = 0;
        egress_stalled[p] = 0;
      end else if (eg_tvalid[p] === 1'b1) begin
        last_egress_cycle = cycle;
        if (!egress_busy[p]) begin
          egress_busy[p] = 1;
          egress_start[p] = cycle;
          egress_rank[p] = start_rank++;
          egress_bytes[p].delete();
          amsdus_started[p]++;
          if (amsdus_started[p] > descriptors_accepted[p] + 1 + (desc_valid === 1'b1 && desc_ready && desc_data[37] == p))
            fail($sformatf("egress %0d starts an A-MSDU before the previous descriptor was taken", p));
        end
        if (egress_stalled[p] && {eg_tdata[p], eg_tkeep[p], eg_tlast[p]} !== egress_held[p])
          fail($sformatf("egress %0d changed a beat that was not taken", p));
        if (eg_tready[p]) begin
          int n;
          n = ones(eg_tkeep[p]);
          if (!eg_tlast[p] && eg_tkeep[p] != 16'hFFFF) fail($sformatf("egress %0d: tkeep %04x before the last beat", p, eg_tkeep[p]));
          if (eg_tlast[p] && !contiguous(eg_tkeep[p])) fail($sformatf("egress %0d: last tkeep %04x", p, eg_tkeep[p]));
          if ($isunknown({eg_tdata[p], eg_tkeep[p], eg_tlast[p]})) fail($sformatf("egress %0d: unknown bits in a beat", p));
          for (int i = 0; i < n; i++) egress_bytes[p].push_back(eg_tdata[p][8*i +: 8]);
          egress_stalled[p] = 0;
          if (eg_tlast[p]) begin
            amsdu_c a;
            a = new();
            a.id = next_amsdu++;
            a.port = p;
            a.bytes = egress_bytes[p];
            a.last_keep = n;
            a.start_cycle = egress_start[p];
            a.end_cycle = cycle;
            a.start_rank = egress_rank[p];
            egress_busy[p] = 0;
            amsdus_done[p]++;
            if (p == 0) egress_done0.push_back(a);
            else egress_done1.push_back(a);
          end
        end else begin
          egress_stalled[p] = 1;
          egress_held[p] = {eg_tdata[p], eg_tkeep[p], eg_tlast[p]};
        end
      end else if (eg_tvalid[p] !== 1'b0) begin
        fail($sformatf("egress %0d tvalid unknown", p));
      end else if (egress_stalled[p]) begin
        fail($sformatf("egress %0d dropped tvalid before its beat was taken", p));
        egress_stalled[p] = 0;
      end
    end

    // Control outputs must be known once the engine is out of reset. Verilator never shows
    // unknown values, so this matters in a four-state simulator only.
    if (judging) begin
      if ($isunknown({ig_tready[0], ig_tready[1], eg_tvalid[0], eg_tvalid[1], desc_valid}))
        fail($sformatf("control output unknown: ig_tready %b %b, eg_tvalid %b %b, desc_valid %b",
                       ig_tready[0], ig_tready[1], eg_tvalid[0], eg_tvalid[1], desc_valid));
      for (int p = 0; p < 2; p++) begin
        if (eg_tvalid[p] === 1'b1 && $isunknown(eg_tlast[p])) fail($sformatf("egress %0d: tlast unknown", p));
      end
    end

    // descriptor monitor
    descriptor_taken = 0;
    if (!judging) begin
      descriptor_stalled = 0;
    end else if (desc_valid === 1'b1) begin
      if (descriptor_stalled && desc_data !== descriptor_held) fail("descriptor changed before it was taken");
      if (desc_ready) begin
        descriptor_c d;
        d = new();
        d.value = desc_data;
        d.cycle = cycle;
        d.order = descriptor_order++;
        descriptor_taken = 1;
        descriptors_accepted[desc_data[37]]++;
        if (desc_data[37] == 0) descriptor_queue0.push_back(d);
        else descriptor_queue1.push_back(d);
        descriptor_stalled = 0;
      end else begin
        descriptor_stalled = 1;
        descriptor_held = desc_data;
      end
    end else if (desc_valid !== 1'b0) begin
      fail("desc_valid unknown");
    end else if (descriptor_stalled) begin
      fail("desc_valid fell before the descriptor was taken");
      descriptor_stalled = 0;
    end

    // scoreboard
    if (judging) begin
      evaluate_due();
      pair(0);
      pair(1);
      check_ready();
    end

    // radio MAC models
    for (int p = 0; p < 2; p++) begin
      bit ready;
      case (egress_mode)
        READY_RANDOM, DESCRIPTOR_AFTER_DATA: ready = rng.chance(egress_percent[p]);
        READY_AFTER_DESCRIPTOR: ready = descriptors_accepted[p] > amsdus_done[p] && rng.chance(egress_percent[p]);
        default: ready = 1;
      endcase
      eg_tready[p] <= ready && !egress_hold[p];
    end
    begin
      bit ready;
      case (egress_mode)
        READY_RANDOM, READY_AFTER_DESCRIPTOR: ready = rng.chance(descriptor_percent);
        DESCRIPTOR_AFTER_DATA: ready = !descriptor_taken && desc_valid === 1'b1
                                       && amsdus_started[desc_data[37]] > descriptors_accepted[desc_data[37]];
        default: ready = 1;
      endcase
      desc_ready <= ready && !descriptor_hold;
    end

    if (cycle >= WATCHDOG_CYCLES) begin
      fail("watchdog");
      finish_run();
    end
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------- test helpers

  task automatic tick(int n = 1); /*verilator no_inline_task*/
    repeat (n) @(negedge clk);
  endtask

  function automatic int send(int p, frame_c f); /*verilator no_inline_task*/
    f.id = next_id++;
    if (p == 0) send_queue0.push_back(f);
    else send_queue1.push_back(f);
    return f.id;
  endfunction

  function automatic bit ingress_idle(); /*verilator no_inline_task*/
    return send_queue0.size() == 0 && send_queue1.size() == 0 && drive_frame[0] == null && drive_frame[1] == null;
  endfunction

  task automatic wait_sent(int limit = 20000); /*verilator no_inline_task*/
    int n = 0;
    while (!ingress_idle()) begin
      tick();
      if (++n > limit) begin
        fail("ingress does not take the frames");
        finish_run();
      end
    end
  endtask

  function automatic int pending_certain(); /*verilator no_inline_task*/
    int n = 0;
    foreach (expected0[i]) n += !expected0[i].done && expected0[i].certain;
    foreach (expected1[i]) n += !expected1[i].done && expected1[i].certain;
    return n;
  endfunction

  function automatic int pending_any(); /*verilator no_inline_task*/
    int n = 0;
    foreach (expected0[i]) n += !expected0[i].done;
    foreach (expected1[i]) n += !expected1[i].done;
    return n;
  endfunction

  function automatic bit egress_idle(); /*verilator no_inline_task*/
    return !egress_busy[0] && !egress_busy[1] && egress_done0.size() == 0 && egress_done1.size() == 0
        && descriptor_queue0.size() == 0 && descriptor_queue1.size() == 0 && check_queue.size() == 0
        && to_evaluate.size() == 0 && desc_valid !== 1'b1;
  endfunction

  // until every frame that must leave has left and been checked
  task automatic wait_drain(int limit = 12000); /*verilator no_inline_task*/
    int n = 0;
    wait_sent();
    while (pending_certain() > 0 || !egress_idle()) begin
      tick();
      if (++n > limit) begin
        fail($sformatf("%0d frames did not leave within %0d cycles", pending_certain(), limit));
        report_pending();
        finish_run();
      end
    end
    // frames that may or may not leave get a full timeout
    if (pending_any() > 0) begin
      n = 0;
      while (n < timeout_of(model.regs) + 400 || !egress_idle()) begin
        tick();
        if (++n > limit + timeout_of(model.regs)) break;
      end
    end
    tick(4);
  endtask

  function automatic void report_pending(); /*verilator no_inline_task*/
    int shown = 0;
    for (int p = 0; p < 2; p++) begin
      int size;
      size = (p == 0) ? expected0.size() : expected1.size();
      for (int i = 0; i < size; i++) begin
        expect_c e;
        e = (p == 0) ? expected0[i] : expected1[i];
        if (e.done || !e.certain || shown >= 12) continue;
        shown++;
        $display("  pending frame %0d on ingress %0d, station %0d TID %0d, %0d bytes, header beat at %0d",
                 e.id, p, e.outcome[0].station, e.outcome[0].tid, e.frame.size(), e.header_cycle);
      end
    end
  endfunction

  // until one frame has left and been checked
  task automatic wait_frame(int id, int limit = 12000); /*verilator no_inline_task*/
    int n = 0;
    while (!result_of.exists(id) && !dropped.exists(id)) begin
      tick();
      if (++n > limit) begin
        fail($sformatf("frame %0d did not leave within %0d cycles", id, limit));
        finish_run();
      end
    end
  endtask

  task automatic apply_reset(int low_cycles); /*verilator no_inline_task*/
    @(negedge clk);
    rst_n = 0;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1;
  endtask

  task automatic wait_ready(int limit = 2000); /*verilator no_inline_task*/
    int n = 0;
    while (!judging) begin
      tick();
      if (++n > limit) begin
        fail("tready does not rise after reset");
        finish_run();
      end
    end
  endtask

  // ---------------------------------------------------------------- stations and frames

  logic [63:0] shadow [int];
  bit          used_mac [logic [47:0]];
  station_c    stations [$];
  int          next_serial = 1;

  function automatic logic [47:0] random_mac(); /*verilator no_inline_task*/
    logic [47:0] mac;
    do begin
      mac = 48'(rng.wide());
      mac[40] = 1'b0;
    end while (used_mac.exists(mac));
    return mac;
  endfunction

  // a station whose chosen candidate lies in bank (any bank when negative)
  function automatic station_c new_station(int station, int key, int place_b = -1, int bank = -1); /*verilator no_inline_task*/
    station_c s;
    s = new();
    for (int tries = 0; tries < 100000; tries++) begin
      logic [47:0] mac;
      int address;
      bit at_b;
      mac = random_mac();
      at_b = (place_b < 0) ? rng.chance(50) : place_b[0];
      address = at_b ? address_b(mac) : address_a(mac);
      if (bank >= 0 && (address >> 8) != bank) continue;
      if (shadow.exists(address) && shadow[address][63]) begin
        if (place_b >= 0) continue;
        at_b = !at_b;
        address = at_b ? address_b(mac) : address_a(mac);
        if (shadow.exists(address) && shadow[address][63]) continue;
      end
      s.mac = mac;
      s.station = station;
      s.key = key;
      s.address = address;
      s.at_b = at_b;
      used_mac[mac] = 1;
      shadow[address] = make_entry(mac, station, key);
      return s;
    end
    $fatal(1, "no free table row");
    return null;
  endfunction

  // entries in the rows that a clear with a faulty row counter would skip, in every bank
  function automatic void add_stale_entries(ref byte_queue_t commands, ref logic [47:0] macs[$]); /*verilator no_inline_task*/
    int rows[8] = '{0, 1, 2, 3, 4, 6, 128, 255};
    bit wanted [int];
    foreach (rows[i]) for (int b = 0; b < 8; b++) wanted[(b << 8) | rows[i]] = 1;
    while (wanted.size() > 0) begin
      logic [47:0] mac;
      int address;
      mac = random_mac();
      address = address_a(mac);
      if (!wanted.exists(address)) address = address_b(mac);
      if (!wanted.exists(address)) continue;
      wanted.delete(address);
      used_mac[mac] = 1;
      add_table_write(commands, address, make_entry(mac, station_index(macs.size() % 4, 400 + macs.size()), macs.size() % 16));
      macs.push_back(mac);
    end
  endfunction

  function automatic frame_c config_frame(byte_queue_t commands); /*verilator no_inline_task*/
    frame_c f;
    f = new();
    f.config_packet = 1;
    f.data = commands;
    if (f.data.size() < 32) add_no_operation(f.data, 8'h00);
    return f;
  endfunction

  function automatic void add_station_write(ref byte_queue_t packet, input station_c s); /*verilator no_inline_task*/
    add_table_write(packet, s.address, make_entry(s.mac, s.station, s.key));
  endfunction

  // frame of length bytes in all: DA, SA, optional tag, type or length, body
  function automatic frame_c make_frame(logic [47:0] da, int length, logic [15:0] type_length,
                                        bit with_tag = 0, logic [2:0] pcp = 0, int dscp = -1); /*verilator no_inline_task*/
    frame_c f;
    int start;
    f = new();
    f.data = mac_bytes(da);
    for (int i = 0; i < 6; i++) f.data.push_back(8'(rng.next()));
    f.data[6] = {f.data[6][7:2], 2'b10};
    if (with_tag) begin
      f.data.push_back(8'h81);
      f.data.push_back(8'h00);
      f.data.push_back({pcp, 5'(rng.next())});
      f.data.push_back(8'(rng.next()));
    end
    f.data.push_back(type_length[15:8]);
    f.data.push_back(type_length[7:0]);
    start = f.data.size();
    while (f.data.size() < length) f.data.push_back(8'(rng.next()));
    while (f.data.size() > length) void'(f.data.pop_back());
    if (dscp >= 0 && !with_tag && type_length == 16'h0800 && length >= 16) begin
      f.data[14] = 8'h45;
      f.data[15] = {6'(dscp), 2'(rng.next())};
    end
    if (dscp >= 0 && !with_tag && type_length == 16'h86DD && length >= 16) begin
      f.data[14] = {4'h6, 4'(dscp >> 2)};
      f.data[15] = {2'(dscp), 6'(rng.next())};
    end
    // serial number, so that no two frames look alike
    if (length >= start + 8) begin
      for (int i = 0; i < 4; i++) f.data[start + 4 + i] = 8'(next_serial >> (8 * i));
      next_serial++;
    end
    return f;
  endfunction

  // a frame of the given TID under the model's current maps
  function automatic frame_c frame_for(station_c s, int tid, int length, int kind = -1); /*verilator no_inline_task*/
    int choice;
    choice = (kind >= 0) ? kind : rng.range(0, 2);
    if (choice == 0) begin
      for (int pcp = 0; pcp < 8; pcp++) begin
        if (int'(model.regs.pcp_map[4*pcp +: 4]) == tid) return make_frame(s.mac, length, 16'h0800, 1, 3'(pcp), rng.range(0, 63));
      end
    end
    for (int tries = 0; tries < 64; tries++) begin
      int dscp;
      dscp = (tries + rng.range(0, 63)) % 64;
      if (int'(model.regs.dscp_map[dscp >> 4][4*(dscp % 16) +: 4]) == tid)
        return make_frame(s.mac, length, (choice == 2) ? 16'h86DD : 16'h0800, 0, 0, dscp);
    end
    if (tid == 0) return make_frame(s.mac, length, 16'h88B5);
    $fatal(1, "no frame kind gives TID %0d", tid);
    return null;
  endfunction

  function automatic frame_c length_frame(logic [47:0] da, int msdu, int length, bit with_tag = 0, logic [2:0] pcp = 0); /*verilator no_inline_task*/
    return make_frame(da, length, 16'(msdu), with_tag, pcp);
  endfunction

  task automatic configure(byte_queue_t commands); /*verilator no_inline_task*/
    void'(send(0, config_frame(commands)));
  endtask

  task automatic write_register(int address, logic [63:0] value); /*verilator no_inline_task*/
    byte_queue_t commands;
    add_register_write(commands, address, value);
    configure(commands);
  endtask

  // a later part of a run starts after a reset, on an empty station table
  task automatic restart(); /*verilator no_inline_task*/
    wait_drain();
    apply_reset(8);
    shadow.delete();
    stations.delete();
    wait_ready();
  endtask

  task automatic start_run(int reset_cycles = 8);
    rst_n = 0;
    for (int p = 0; p < 2; p++) begin
      ig_tvalid[p] = 0;
      ig_tdata[p] = '0;
      ig_tkeep[p] = '0;
      ig_tuser[p] = '0;
      ig_tlast[p] = 0;
      eg_tready[p] = 1;
      egress_percent[p] = 100;
      egress_hold[p] = 0;
      bubble_percent[p] = 0;
      drive_frame[p] = null;
      drive_beat[p] = 0;
      drive_wait[p] = 0;
      stall_cycles[p] = 0;
      stall_frames[p] = 0;
      phase_cycles[p] = 0;
      phase_frames[p] = 0;
      egress_busy[p] = 0;
      egress_stalled[p] = 0;
      amsdus_started[p] = 0;
      amsdus_done[p] = 0;
      descriptors_accepted[p] = 0;
    end
    desc_ready = 1;
    scan_en = 0;
    scan_in = '0;
    repeat (reset_cycles) @(negedge clk);
    rst_n = 1;
    wait_ready();
  endtask

  // ---------------------------------------------------------------- end of run

  function automatic void finish_run(); /*verilator no_inline_task*/
    if (pending_certain() > 0) begin
      fail($sformatf("%0d accepted frames never left", pending_certain()));
      report_pending();
    end
    if (amsdus_checked == 0) fail("no A-MSDU was checked");
    $display("SUMMARY test=%s seed=%0d cycles=%0d frames=%0d expected=%0d dropped=%0d amsdus=%0d subframes=%0d cut=%0d outside_condition=%0d",
             test_name, seed, cycle, frames_sent, frames_expected, frames_dropped, amsdus_checked, subframes_checked,
             amsdus_cut, amsdus_outside_condition);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  // ---------------------------------------------------------------- main

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = new(longint'(seed));
    model = new();
    rst_n = 0;
    check_hashes();
    start_run();
    case (test_name)
      "workload":     test_workload();
      "lookup":       test_lookup();
      "vlan":         test_vlan();
      "dscp":         test_dscp();
      "limits":       test_limits();
      "contention": begin
        test_contention();
        restart();
        test_spread();
      end
      "backpressure": test_backpressure();
      "config": begin
        test_config();
        restart();
        test_ahead();
        restart();
        test_closes();
      end
      "reset": begin
        test_reset();
        restart();
        test_reset_edge();
      end
      "review": begin
        // The rows of release 1.1 run after a reset, on an empty station table.
        test_review();
        restart();
        test_return();
        restart();
        test_eviction();
        restart();
        test_dropped();
      end
      "order": begin
        test_order();
        restart();
        test_turns();
        restart();
        test_picks();
        restart();
        test_slots();
        restart();
        test_orders();
      end
      "mixed":        test_mixed();
      "eviction":     test_eviction();
      "turns":        test_turns();
      "dropped":      test_dropped();
      "ahead":        test_ahead();
      "reset_edge":   test_reset_edge();
      "closes":       test_closes();
      "picks":        test_picks();
      "slots":        test_slots();
      "orders":       test_orders();
      "spread":       test_spread();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drain();
    finish_run();
  end


  // ---------------------------------------------------------------- tests

  task automatic set_registers(int limit, int max_msdu, int subframes, int timeout); /*verilator no_inline_task*/
    byte_queue_t commands;
    add_register_write(commands, 8'h00, limit);
    add_register_write(commands, 8'h01, max_msdu);
    add_register_write(commands, 8'h02, subframes);
    add_register_write(commands, 8'h03, timeout);
    configure(commands);
    wait_sent();
  endtask

  // station index with the radio in bits 10:9
  function automatic int station_index(int radio, int number); /*verilator no_inline_task*/
    return (radio << 9) | number;
  endfunction

  task automatic add_radio_stations(int count); /*verilator no_inline_task*/
    byte_queue_t commands;
    for (int i = 0; i < count; i++) begin
      station_c s;
      s = new_station(station_index(i % 4, 16 + i), i % 16);
      stations.push_back(s);
      add_station_write(commands, s);
    end
    configure(commands);
    wait_sent();
  endtask

  task automatic program_bssids(); /*verilator no_inline_task*/
    byte_queue_t commands;
    for (int r = 0; r < 4; r++) add_register_write(commands, 8'h10 + r, {16'h0, 8'h02, 8'(r), 32'(rng.next())});
    configure(commands);
    wait_sent();
  endtask

  function automatic void show_stalls(string name); /*verilator no_inline_task*/
    for (int p = 0; p < 2; p++) begin
      longint frames;
      longint cycles;
      frames = stall_frames[p] - phase_frames[p];
      cycles = stall_cycles[p] - phase_cycles[p];
      $display("%s: ingress %0d, %0d frames, %0d stalled cycles, %0d above one a frame", name, p, frames, cycles,
               (cycles > frames) ? cycles - frames : 0);
      if (cycles > frames) stall_excess += cycles - frames;
      phase_frames[p] = stall_frames[p];
      phase_cycles[p] = stall_cycles[p];
    end
  endfunction

  function automatic int print_stalls(string name); /*verilator no_inline_task*/
    longint excess;
    for (int p = 0; p < 2; p++) begin
      if (stall_cycles[p] - phase_cycles[p] > stall_frames[p] - phase_frames[p]) begin
        stall_excess += (stall_cycles[p] - phase_cycles[p]) - (stall_frames[p] - phase_frames[p]);
      end
      $display("ingress %0d: %0d frames, %0d stalled cycles", p, stall_frames[p], stall_cycles[p]);
      stall_cycles[p] = 0;
      stall_frames[p] = 0;
      phase_cycles[p] = 0;
      phase_frames[p] = 0;
    end
    excess = stall_excess;
    stall_excess = 0;
    $display("FIGURE %s %0d", name, excess);
    return int'(excess);
  endfunction

  // trace of a stream from a given point, compared with the plan
  task automatic check_composition(string name, station_c s, int tid, int first, outcome_c plan[$], int max_subframes); /*verilator no_inline_task*/
    int counts[$];
    int seen[$];
    string key;
    plan_stream(plan, max_subframes, counts);
    key = stream_name(s.station, tid);
    if (stream_trace.exists(key)) for (int i = first; i < stream_trace[key].size(); i++) seen.push_back(stream_trace[key][i]);
    if (seen.size() != counts.size()) begin
      fail($sformatf("%s: %0d A-MSDUs, %0d planned", name, seen.size(), counts.size()));
    end else begin
      foreach (counts[i]) if (counts[i] != seen[i]) fail($sformatf("%s: A-MSDU %0d has %0d subframes, %0d planned", name, i, seen[i], counts[i]));
    end
    if (seen != counts) $display("%s: subframes %p, planned %p", name, seen, counts);
  endtask

  function automatic int trace_size(station_c s, int tid); /*verilator no_inline_task*/
    string key;
    key = stream_name(s.station, tid);
    return stream_trace.exists(key) ? stream_trace[key].size() : 0;
  endfunction

  // send frames to one stream on one ingress and check the planned composition
  task automatic stream_case(string name, station_c s, int tid, int lengths[$], int max_subframes, int kind = -1,
                             int pipe = 0); /*verilator no_inline_task*/
    outcome_c plan[$];
    int first;
    first = trace_size(s, tid);
    foreach (lengths[i]) begin
      frame_c f;
      f = frame_for(s, tid, lengths[i], kind);
      plan.push_back(model.evaluate_at(f.data, 0, cycle));
      void'(send(pipe, f));
    end
    wait_drain();
    check_composition(name, s, tid, first, plan, max_subframes);
  endtask

  // realistic frame sizes
  function automatic int workload_length(); /*verilator no_inline_task*/
    int size;
    size = rng.range(0, 99);
    if (size < 40) return rng.range(64, 127);
    if (size < 60) return rng.range(128, 599);
    return rng.range(1000, 1518);
  endfunction

  // the same sizes with a share of two-beat frames
  function automatic int stream_length(int short_percent); /*verilator no_inline_task*/
    if (short_percent == 0) return workload_length();
    if (short_percent < 100 && !rng.chance(short_percent)) return workload_length();
    return rng.range(18, 32);
  endfunction

  // Frames of one stream by the close rules: every A-MSDU meets the egress condition and closes
  // on its count or length, so that none waits for the timeout.
  function automatic void workload_stream(station_c s, int tid, int frames, ref frame_c list[$], ref int groups[$],
                                          ref int ingress_cycles[$], ref int egress_beats[$],
                                          input int short_percent = 0); /*verilator no_inline_task*/
    int count;
    int bytes;
    int cycles;
    list.delete();
    groups.delete();
    ingress_cycles.delete();
    egress_beats.delete();
    count = 0;
    bytes = 0;
    cycles = 0;
    for (int i = 0; i < frames || count > 0; i++) begin
      frame_c f;
      outcome_c o;
      int joined;
      int beats;
      bit closes;
      for (int tries = 0; tries < 200; tries++) begin
        f = frame_for(s, tid, stream_length(short_percent));
        o = model.evaluate_at(f.data, 0, cycle);
        beats = (f.data.size() + 15) / 16;
        joined = (count == 0) ? o.subframe.size() : bytes + pad_of(bytes) + o.subframe.size();
        closes = count + 1 >= subframes_of(model.regs) || joined + pad_of(joined) + 14 + o.effective_max > o.limit;
        if (!closes || (HEADER_BYTES + joined + 15) / 16 + PORT_IDLE_CYCLES <= cycles + beats + 1) break;
      end
      list.push_back(f);
      if (closes) begin
        groups.push_back(count + 1);
        ingress_cycles.push_back(cycles + beats + 1);
        egress_beats.push_back((HEADER_BYTES + joined + 15) / 16);
        count = 0;
        bytes = 0;
        cycles = 0;
      end else begin
        count++;
        bytes = joined;
        cycles += beats + 1;
      end
    end
  endfunction

  // Gaps of the interleaved workload are added up here. Verilator returned a local sum of the
  // function as zero after its loop, so the total is kept outside it.
  int workload_spacing = 0;

  // One pipe's two streams alternated frame by frame. The frame that closes an A-MSDU waits until
  // the same stream's previous close lies 2 (R - 1 + I) cycles back, R being that A-MSDU's rows.
  function automatic void interleave(int p, ref frame_c frames0[$], ref frame_c frames1[$], ref int groups0[$],
                                    ref int groups1[$], ref int beats0[$], ref int beats1[$]); /*verilator no_inline_task*/
    int left [2];
    int beats [2];
    int since [2];
    int previous [2];
    frame_c f;
    int turn;
    int cycles;
    int need;
    left = '{0, 0};
    beats = '{0, 0};
    since = '{0, 0};
    previous = '{0, 0};
    turn = 1;
    while (frames0.size() > 0 || frames1.size() > 0) begin
      turn = 1 - turn;
      f = null;
      if (turn == 0 && frames0.size() > 0) begin
        if (left[0] == 0) begin
          left[0] = groups0.pop_front();
          beats[0] = beats0.pop_front();
        end
        f = frames0.pop_front();
      end
      if (turn == 1 && frames1.size() > 0) begin
        if (left[1] == 0) begin
          left[1] = groups1.pop_front();
          beats[1] = beats1.pop_front();
        end
        f = frames1.pop_front();
      end
      if (f != null) begin
        cycles = (f.data.size() + 15) / 16 + 1;
        left[turn]--;
        if (left[turn] == 0) begin
          need = (previous[turn] > 0) ? 2 * (previous[turn] - 1 + PORT_IDLE_CYCLES) : 0;
          if (need > since[turn] + cycles) begin
            f.gap = need - since[turn] - cycles;
            workload_spacing += f.gap;
            since[1 - turn] += f.gap;
          end
          previous[turn] = beats[turn];
          since[turn] = 0;
          since[1 - turn] += cycles;
        end else begin
          since[0] += cycles;
          since[1] += cycles;
        end
        void'(send(p, f));
      end
    end
  endfunction

  // workload: both pipes, two streams each, within the egress condition
  task automatic test_workload(); /*verilator no_inline_task*/
    int tids[4] = '{5, 0, 6, 3};
    frame_c streams [4][$];
    int groups [4][$];
    int ingress_cycles [4][$];
    int egress_beats [4][$];
    frame_c short_streams [4][$];
    int short_groups [4][$];
    int short_cycles [4][$];
    int short_beats [4][$];
    int spacing;
    outcome_c plan [4][$];
    int first [4];
    int excess;
    program_bssids();
    set_registers(3839, 1600, 4, 65535);
    add_radio_stations(4);
    tick(WINDOW_AFTER + 8);
    for (int k = 0; k < 4; k++) begin
      if (OPEN_PER_PIPE == 1) begin
        workload_stream(stations[k], tids[k], 36, streams[k], groups[k], ingress_cycles[k], egress_beats[k]);
      end else begin
        workload_stream(stations[k], tids[k], 28, streams[k], groups[k], ingress_cycles[k], egress_beats[k], 25);
        workload_stream(stations[k], tids[k], 64, short_streams[k], short_groups[k], short_cycles[k], short_beats[k], 100);
      end
      for (int i = 0; i < streams[k].size(); i++) plan[k].push_back(model.evaluate_at(streams[k][i].data, 0, cycle));
      for (int i = 0; i < short_streams[k].size(); i++) plan[k].push_back(model.evaluate_at(short_streams[k][i].data, 0, cycle));
      first[k] = trace_size(stations[k], tids[k]);
    end

    // two-beat frames of streams 0 and 2, drawn last so that the frames above stay the same
    if (OPEN_PER_PIPE == 1) begin
      for (int k = 0; k < 4; k += 2) begin
        workload_stream(stations[k], tids[k], 128, short_streams[k], short_groups[k], short_cycles[k], short_beats[k], 100);
        for (int i = 0; i < short_streams[k].size(); i++) plan[k].push_back(model.evaluate_at(short_streams[k][i].data, 0, cycle));
      end
    end

    count_stalls = 1;
    strict_start_order = 1;
    amsdus_outside_condition = 0;
    spacing = 0;
    if (OPEN_PER_PIPE == 1) begin
      // Each pipe sends its two streams in turn, one A-MSDU at a time. The pipe's next close comes
      // no sooner than R - 1 + I cycles after an A-MSDU of R rows, so a short A-MSDU after a long
      // one waits until the long one has been read.
      for (int p = 0; p < 2; p++) begin
        int stream;
        int previous;
        stream = 2 * p;
        previous = 0;
        while (groups[2 * p].size() > 0 || groups[2 * p + 1].size() > 0) begin
          if (groups[stream].size() > 0) begin
            int gap;
            gap = (previous > 0) ? previous - 1 + PORT_IDLE_CYCLES - ingress_cycles[stream][0] : 0;
            if (gap > 0) begin
              streams[stream][0].gap = gap;
              spacing += gap;
            end
            previous = egress_beats[stream].pop_front();
            void'(ingress_cycles[stream].pop_front());
            repeat (groups[stream].pop_front()) void'(send(p, streams[stream].pop_front()));
          end
          stream = 4 * p + 1 - stream;
        end
      end
      wait_sent();
      show_stalls("workload frames of 64 to 1518 bytes");
      wait_drain();

      // Then one stream of two-beat frames on each pipe, on an idle engine, by the same rule, which
      // spaces none of them. Both pipes offer their first frames in the same cycle, so that their
      // A-MSDUs close together. Three cycles a frame must hold.
      for (int p = 0; p < 2; p++) begin
        int previous;
        previous = 0;
        short_streams[2 * p][0].sync = 1;
        while (short_groups[2 * p].size() > 0) begin
          int gap;
          gap = (previous > 0) ? previous - 1 + PORT_IDLE_CYCLES - short_cycles[2 * p][0] : 0;
          if (gap > 0) begin
            short_streams[2 * p][0].gap = gap;
            spacing += gap;
          end
          previous = short_beats[2 * p].pop_front();
          void'(short_cycles[2 * p].pop_front());
          repeat (short_groups[2 * p].pop_front()) void'(send(p, short_streams[2 * p].pop_front()));
        end
      end
      wait_sent();
      show_stalls("workload two-beat frames");
    end else begin
      // Four A-MSDUs are open at once, two on each pipe, first with frames of all sizes, then with
      // two-beat frames on an idle engine. Both follow the rule of interleave, which spaces none of
      // the two-beat A-MSDUs, since they are alike and each meets the egress condition.
      for (int p = 0; p < 2; p++) begin
        interleave(p, streams[2 * p], streams[2 * p + 1], groups[2 * p], groups[2 * p + 1],
                   egress_beats[2 * p], egress_beats[2 * p + 1]);
      end
      wait_sent();
      show_stalls("workload frames of all sizes");
      wait_drain();
      for (int p = 0; p < 2; p++) begin
        interleave(p, short_streams[2 * p], short_streams[2 * p + 1], short_groups[2 * p], short_groups[2 * p + 1],
                   short_beats[2 * p], short_beats[2 * p + 1]);
      end
      spacing = workload_spacing;
      wait_sent();
      show_stalls("workload two-beat frames");
    end
    wait_sent();
    count_stalls = 0;
    excess = print_stalls("ingress_stall_excess");
    if (excess > 0) fail($sformatf("ingress stalled %0d cycles more than one a frame within the egress condition", excess));

    // A context closed early for want of a free one leaves the rest of its stream open, so a
    // short timeout lets those frames out and the composition check names the A-MSDU.
    if (OPEN_PER_PIPE > 1) write_register(8'h03, 400);
    wait_drain();
    for (int k = 0; k < 4; k++) check_composition($sformatf("workload stream %0d", k), stations[k], tids[k], first[k], plan[k], 4);
    $display("workload: %0d cycles of spacing, %0d A-MSDUs outside the egress condition", spacing, amsdus_outside_condition);
    if (amsdus_outside_condition > 0) fail("the workload left the egress condition");
  endtask

  // context that a frame opened on an idle engine
  function automatic void check_context(int id, int p); /*verilator no_inline_task*/
    int expected;
    expected = (p == 0) ? 0 : NUM_CONTEXTS - 1;
    if (result_of[id].context_index != expected)
      fail($sformatf("frame %0d from ingress %0d opened context %0d on an idle engine, not %0d",
                     id, p, result_of[id].context_index, expected));
  endfunction

  // lookup: every bank through candidate A and B, one frame at a time
  task automatic test_lookup(); /*verilator no_inline_task*/
    station_c probe [2][8];
    byte_queue_t commands;
    int measured [2][2][8];
    int worst;
    int best;
    set_registers(3839, 2304, 1, 4000);
    strict_start_order = 1;
    for (int b = 0; b < 8; b++) begin
      for (int c = 0; c < 2; c++) begin
        probe[c][b] = new_station(station_index(b % 4, 32 * c + b), b, c, b);
        add_station_write(commands, probe[c][b]);
      end
      // candidate A of the B probe holds another MAC
      if (!shadow.exists(address_a(probe[1][b].mac))) begin
        logic [63:0] decoy;
        decoy = make_entry(random_mac(), 100 + b, 1);
        shadow[address_a(probe[1][b].mac)] = decoy;
        add_table_write(commands, address_a(probe[1][b].mac), decoy);
      end
    end
    configure(commands);
    wait_sent();
    tick(20);
    worst = 0;
    best = 1 << 30;
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 2; c++) begin
        for (int b = 0; b < 8; b++) begin
          int id;
          id = send(p, make_frame(probe[c][b].mac, LOOKUP_FRAME_BYTES, 16'h88B5));
          wait_drain();
          if (!result_of.exists(id)) begin
            fail($sformatf("lookup frame of bank %0d candidate %s did not leave", b, c ? "B" : "A"));
            measured[p][c][b] = 0;
          end else begin
            measured[p][c][b] = int'(result_of[id].start_cycle - header_cycle_of[id]);
            check_context(id, p);
          end
          if (measured[p][c][b] > worst) worst = measured[p][c][b];
          if (measured[p][c][b] < best) best = measured[p][c][b];
          tick(10);
        end
      end
    end
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 2; c++) begin
        $display("lookup ingress %0d candidate %s, banks 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d cycles to egress", p, c ? "B" : "A",
                 measured[p][c][0], measured[p][c][1], measured[p][c][2], measured[p][c][3],
                 measured[p][c][4], measured[p][c][5], measured[p][c][6], measured[p][c][7]);
      end
    end
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 2; c++) begin
        int figure [8];
        foreach (figure[b]) figure[b] = LOOKUP_CYCLES + measured[p][c][b] - LOOKUP_REFERENCE_CYCLES;
        $display("lookup_cycles ingress %0d candidate %s, banks 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d", p, c ? "B" : "A",
                 figure[0], figure[1], figure[2], figure[3], figure[4], figure[5], figure[6], figure[7]);
      end
    end
    if (worst != best) fail($sformatf("lookup latency differs between banks: %0d to %0d cycles", best, worst));
    $display("FIGURE lookup_cycles %0d", LOOKUP_CYCLES + worst - LOOKUP_REFERENCE_CYCLES);
  endtask

  // VLAN: every PCP through a programmed map, tagged length-coded frames
  task automatic test_vlan(); /*verilator no_inline_task*/
    logic [15:0] types[6] = '{16'h0800, 16'h86DD, 16'h88B5, 16'h0806, 16'h8100, 16'h88A8};
    byte_queue_t commands;
    set_registers(3839, 2304, 4, 500);
    add_radio_stations(4);
    for (int phase = 0; phase < 2; phase++) begin
      commands.delete();
      add_register_write(commands, 8'h04, {rng.next()});
      configure(commands);
      wait_sent();
      for (int i = 0; i < 96; i++) begin
        int p;
        station_c s;
        logic [2:0] pcp;
        int kind;
        int type_index;
        int length;
        frame_c f;
        p = rng.range(0, 1);
        s = stations[rng.range(0, 3)];
        pcp = 3'(i % 8);
        kind = rng.range(0, 9);
        if (kind < 5) begin
          length = (i % 16 == 3) ? 18 : rng.range(18, 300);
          type_index = rng.range(0, 5);
          f = make_frame(s.mac, length, types[type_index], 1, pcp, rng.range(0, 63));
        end else if (kind < 8) begin
          int msdu;
          msdu = (i % 16 == 5) ? 0 : rng.range(1, 200);
          length = 18 + msdu + ((rng.chance(50)) ? 0 : rng.range(1, 40));
          if (length < 64 && rng.chance(50)) length = 64;
          f = length_frame(s.mac, msdu, length, 1, pcp);
        end else if (kind < 9) begin
          // S-tag only: untagged, TID 0
          f = make_frame(s.mac, rng.range(20, 200), 16'h88A8);
        end else begin
          length = rng.range(18, 200);
          f = make_frame(s.mac, length, 16'h0800, 1, pcp, rng.range(0, 63));
        end
        f.gap = rng.range(0, 3);
        void'(send(p, f));
      end
      wait_drain();
    end
  endtask

  // DSCP over IPv4 and IPv6 with programmed maps, other types to TID 0
  task automatic test_dscp(); /*verilator no_inline_task*/
    logic [15:0] others[6] = '{16'h0806, 16'h88CC, 16'h8847, 16'h0801, 16'h86DC, 16'h88B5};
    byte_queue_t commands;
    set_registers(3839, 2304, 3, 400);
    add_radio_stations(3);
    for (int k = 0; k < 4; k++) add_register_write(commands, 8'h08 + k, rng.wide());
    configure(commands);
    wait_sent();
    for (int dscp = 0; dscp < 64; dscp++) begin
      station_c s;
      frame_c f;
      int length;
      s = stations[dscp % 3];
      f = make_frame(s.mac, rng.range(17, 200), 16'h0800, 0, 0, dscp);
      void'(send(dscp % 2, f));
      f = make_frame(s.mac, rng.range(17, 200), 16'h86DD, 0, 0, dscp);
      void'(send(1 - dscp % 2, f));
      if (dscp % 4 == 0) begin
        length = rng.range(17, 200);
        f = make_frame(s.mac, length, others[rng.range(0, 5)]);
        f.data[15] = 8'hFC;
        void'(send(rng.range(0, 1), f));
        f = length_frame(s.mac, rng.range(3, 40), 60);
        f.data[14] = 8'h45;
        void'(send(rng.range(0, 1), f));
      end
    end
    wait_drain();
  endtask

  // limits: count, length, timeout, oversize, runts, drops, misses, length-coded frames
  task automatic test_limits(); /*verilator no_inline_task*/
    station_c s;
    station_c ghost;
    int lengths[$];
    byte_queue_t commands;
    int id;
    int first_id;
    frame_c f;
    strict_start_order = 1;
    add_radio_stations(2);
    s = stations[0];

    // subframe count
    set_registers(3839, 2304, 3, 2000);
    lengths.delete();
    for (int i = 0; i < 10; i++) lengths.push_back(rng.range(60, 200));
    stream_case("count limit 3", s, 0, lengths, 3);

    // length limit
    set_registers(500, 2304, 16, 2000);
    lengths.delete();
    for (int i = 0; i < 12; i++) lengths.push_back(rng.range(40, 300));
    stream_case("length limit 500", s, 0, lengths, 16);

    // AMSDU_LIMIT written above 3839 takes 3839: 3840, the top of its 12 bits, and all 64 bits set.
    // With MAX_MSDU at 2302, three subframes of 508 bytes (500-byte untagged IPv4 frames) leave exactly 3839 - 1524
    // bytes, one short of the 14 + 2302 that another frame may need, so the context must close after
    // three. Any limit from 3840 up would let a fourth frame join.
    for (int k = 0; k < 3; k++) begin
      int limit_value;
      string name;
      limit_value = (k == 0) ? 3840 : (k == 1) ? 4095 : -1;
      name = $sformatf("length limit written as %0d", limit_value);
      set_registers(limit_value, 2302, 16, 2000);
      lengths.delete();
      for (int i = 0; i < 12; i++) lengths.push_back(500);
      stream_case(name, s, 0, lengths, 16, 1);
    end

    // back-to-back frames on ingress 1 join before the frame ahead is written,
    // with A-MSDU lengths across 256-byte steps
    for (int k = 0; k < 3; k++) begin
      int limit_value;
      limit_value = (k == 0) ? 1000 : (k == 1) ? 1300 : 2400;
      set_registers(limit_value, 200 + 40 * k, 16, 2000);
      lengths.delete();
      for (int i = 0; i < 30; i++) lengths.push_back(rng.range(40, 200));
      stream_case($sformatf("length limit %0d on ingress 1", limit_value), s, 0, lengths, 16, -1, 1);
    end

    // timeout
    set_registers(3839, 2304, 16, 150);
    first_id = send(0, frame_for(s, 0, 100));
    void'(send(0, frame_for(s, 0, 80)));
    wait_drain();
    if (result_of.exists(first_id)) begin
      longint waited;
      waited = result_of[first_id].start_cycle - header_cycle_of[first_id];
      $display("timeout 150: first egress beat %0d cycles after the header beat", waited);
      if (waited < 150 || waited > 150 + 80) fail($sformatf("timeout 150 closed after %0d cycles", waited));
      if (result_of[first_id].count != 2) fail("timeout: both frames belong to one A-MSDU");
    end

    // effective maximum MSDU, with EtherType and length-coded frames
    for (int k = 0; k < 5; k++) begin
      int limit_value;
      int msdu_value;
      int m;
      limit_value = (k == 1) ? 500 : (k == 2) ? 1600 : (k == 3) ? 4000 : (k == 4) ? 10 : 3839;
      msdu_value = (k == 0) ? 600 : (k == 3) ? 3000 : 2304;
      set_registers(limit_value, msdu_value, 16, 300);
      m = effective_max_of(model.regs);
      $display("limits: AMSDU_LIMIT %0d, MAX_MSDU %0d, effective maximum %0d", limit_value, msdu_value, m);
      if (m >= 8) void'(send(0, make_frame(s.mac, 14 + m - 8, 16'h88B5)));
      void'(send(0, make_frame(s.mac, 14 + m - 7, 16'h88B5)));
      if (m <= 1500) begin
        void'(send(1, length_frame(s.mac, m, 14 + m + rng.range(0, 20))));
        if (m + 1 <= 1500) void'(send(1, length_frame(s.mac, m + 1, 14 + m + 1)));
      end
      void'(send(0, make_frame(s.mac, 17, 16'h88B5)));
      wait_drain();
    end

    // A larger MAX_MSDU is written while the second of three back-to-back frames of one stream
    // passes on ingress 1. The third no longer fits, so the context must close once the second
    // is written. Held one-subframe A-MSDUs keep the upper contexts, so that the stream lands in
    // each context from the last one down to 1. A missing frame on ingress 0 puts the write in
    // effect.
    for (int fillers = 0; fillers < NUM_CONTEXTS - 1; fillers++) begin
      int second;
      int next;
      set_registers(3839, 1500, 1, 600);
      egress_hold[0] = 1;
      egress_hold[1] = 1;
      for (int i = 0; i < fillers; i++) void'(send(1, make_frame(stations[1].mac, 600, 16'h88B5)));
      wait_sent();
      tick(WINDOW_AFTER + 8);
      write_register(8'h02, 16);
      wait_sent();
      tick(WINDOW_BEFORE + 8);
      void'(send(1, make_frame(s.mac, 400, 16'h88B5)));
      second = send(1, make_frame(s.mac, 1500, 16'h88B5));
      next = send(1, make_frame(s.mac, 100, 16'h88B5));
      while (!header_cycle_of.exists(second)) tick();
      tick(WINDOW_AFTER + 4);
      write_register(8'h01, 2304);
      void'(send(0, make_frame(random_mac(), 64, 16'h88B5)));
      wait_sent();
      tick(40);
      egress_hold[0] = 0;
      egress_hold[1] = 0;
      wait_drain();
      if (!result_of.exists(second) || !result_of.exists(next)) begin
        fail("limits: frames missing");
      end else begin
        // a context left open would leave only at its timeout
        if (result_of[second].context_index != NUM_CONTEXTS - 1 - fillers)
          fail($sformatf("limits: the stream opened context %0d behind %0d held A-MSDUs", result_of[second].context_index, fillers));
        if (result_of[second].amsdu == result_of[next].amsdu || result_of[second].start_cycle > header_cycle_of[next] + 300)
          fail($sformatf("limits: the context of frame %0d did not close when frame %0d no longer fitted", second, next));
      end
    end

    set_registers(3839, 2304, 0, 0);
    lengths = '{100, 120, 140};
    stream_case("subframes 0 read as 1", s, 0, lengths, 1);

    // runts, drops by tuser, misses
    set_registers(3839, 2304, 4, 300);
    for (int n = 1; n <= 16; n++) void'(send(n % 2, make_frame(s.mac, n, 16'h88B5)));
    for (int i = 0; i < 6; i++) begin
      f = frame_for(s, 0, rng.range(17, 400));
      f.user_drop = 1;
      void'(send(i % 2, f));
      void'(send(i % 2, frame_for(s, 0, rng.range(17, 100))));
    end
    ghost = new_station(99, 1);
    commands.delete();
    add_table_write(commands, ghost.address, make_entry(ghost.mac, ghost.station, ghost.key) & ~(64'd1 << 63));
    add_table_write(commands, ghost.address ^ 1, make_entry(random_mac(), 98, 2));
    configure(commands);
    void'(send(0, make_frame(ghost.mac, 64, 16'h88B5)));
    void'(send(1, make_frame(random_mac(), 64, 16'h88B5)));
    void'(send(0, make_frame(random_mac(), 200, 16'h0800)));
    wait_drain();

    // configuration packets on ingress 1 are dropped
    begin
      station_c hidden;
      hidden = new_station(77, 7);
      commands.delete();
      add_station_write(commands, hidden);
      add_register_write(commands, 8'h02, 1);
      add_register_write(commands, 8'h04, 32'hFFFF_FFFF);
      f = config_frame(commands);
      void'(send(1, f));
      wait_sent();
      tick(40);
      void'(send(1, make_frame(hidden.mac, 80, 16'h88B5)));
      void'(send(0, make_frame(hidden.mac, 80, 16'h88B5)));
      wait_drain();
      lengths = '{64, 70, 80, 90, 100, 64, 64, 64, 64};
      stream_case("ingress 1 configuration ignored", s, 0, lengths, 4, 1);
    end

    // one-beat configuration packets are runts
    begin
      station_c hidden;
      hidden = new_station(78, 8);
      commands.delete();
      add_station_write(commands, hidden);
      f = new();
      f.config_packet = 1;
      f.data = commands;
      void'(send(0, f));
      commands.delete();
      add_register_write(commands, 8'h02, 1);
      f = new();
      f.config_packet = 1;
      f.data = commands;
      void'(send(0, f));
      void'(send(0, make_frame(hidden.mac, 80, 16'h88B5)));
      void'(send(1, make_frame(hidden.mac, 80, 16'h88B5)));
      wait_drain();
      lengths = '{64, 70, 80, 90, 100, 64, 64, 64, 64};
      stream_case("one-beat configuration ignored", s, 0, lengths, 4, 1);
    end

    // length-coded frames with padding and too short
    id = send(0, length_frame(s.mac, 38, 60));
    void'(send(0, length_frame(s.mac, 30, 40)));
    void'(send(1, length_frame(s.mac, 46, 60)));
    void'(send(1, length_frame(s.mac, 47, 60)));
    void'(send(0, length_frame(s.mac, 1500, 1514)));
    void'(send(0, make_frame(s.mac, 100, 16'h05DD)));
    void'(send(0, make_frame(s.mac, 17, 16'h8100)));
    void'(send(1, length_frame(s.mac, 0, 18, 1, 3)));
    void'(send(1, length_frame(s.mac, 3, 20, 1, 3)));
    void'(send(1, length_frame(s.mac, 4, 20, 1, 3)));
    wait_drain();
    if (!result_of.exists(id)) fail("the 60-byte frame of length 38 did not leave");
  endtask

  // station with its candidate A (which 0) or B (which 1) in a bank, placed in either
  function automatic station_c station_in_bank(int station, int which, int bank); /*verilator no_inline_task*/
    station_c s;
    s = new();
    for (int tries = 0; tries < 100000; tries++) begin
      logic [47:0] mac;
      int a;
      int b;
      mac = random_mac();
      a = address_a(mac);
      b = address_b(mac);
      if ((((which == 0) ? a : b) >> 8) != bank) continue;
      s.at_b = rng.chance(50);
      s.address = s.at_b ? b : a;
      if (shadow.exists(s.address) && shadow[s.address][63]) continue;
      s.mac = mac;
      s.station = station;
      s.key = station % 16;
      used_mac[mac] = 1;
      shadow[s.address] = make_entry(mac, station, s.key);
      return s;
    end
    $fatal(1, "no station for bank %0d", bank);
    return null;
  endfunction

  // Streams of one pipe whose first subframe leaves 15 bytes in its last row. The second frame of
  // each stream starts two bytes into the next row, so it writes that last row, pad byte included,
  // in the cycle of its own Length row, and it ends on a row boundary. The pipe's write bus then
  // has no free cycle, the held Length rows stay in the pipe's queue, and from the third stream
  // on a Length row finds the queue full and stops the merge stage for a cycle while the next
  // beat waits behind it.
  task automatic pad_row_burst(int pipe, station_c streams[$]); /*verilator no_inline_task*/
    int ids[$];
    foreach (streams[k]) void'(send(pipe, make_frame(streams[k].mac, 45, 16'h88B5)));
    foreach (streams[k]) ids.push_back(send(pipe, make_frame(streams[k].mac, 54, 16'h88B5)));
    wait_drain();
    foreach (ids[k]) begin
      if (!result_of.exists(ids[k])) fail($sformatf("pad rows: frame %0d missing", ids[k]));
      else if (result_of[ids[k]].count != 2 || result_of[ids[k]].length != 144)
        fail($sformatf("pad rows: frame %0d left in an A-MSDU of %0d subframes and %0d bytes, not 2 and 144", ids[k],
                       result_of[ids[k]].count, result_of[ids[k]].length));
    end
  endtask

  // A stream alternates between the pipes. Its frame on the holding pipe leaves its Length row
  // in that pipe's queue, because a frame of another stream follows at once and keeps the write
  // bus busy from its first row on, as in pad_row_burst. The stream's next frame, on the joining
  // pipe, is decided meanwhile. It must wait until the held row is written, since otherwise both
  // pipes write the stream's buffer and may do so in one cycle. One-frame streams below the
  // stream (from ingress 0) or above it (from ingress 1) place it in the given context. With
  // behind set, the holding pipe first sends a frame of a third stream, so that the stream's row
  // waits behind that one's.
  task automatic held_row_round(int join_pipe, int place, bit behind, station_c fillers[$], station_c s,
                                station_c t, station_c u); /*verilator no_inline_task*/
    int hold_pipe;
    int open_pipe;
    int opener;
    int held;
    int joining;
    int lead;
    frame_c f;
    hold_pipe = 1 - join_pipe;
    open_pipe = (place <= NUM_CONTEXTS - 3) ? 0 : 1;

    // the stream's context and the holding pipe's streams
    if (open_pipe == 0) begin
      for (int c = 0; c < place; c++) void'(send(0, make_frame(fillers[c].mac, 64, 16'h88B5)));
    end else begin
      for (int c = NUM_CONTEXTS - 1; c > place; c--) void'(send(1, make_frame(fillers[NUM_CONTEXTS - 1 - c].mac, 64, 16'h88B5)));
    end
    opener = send(open_pipe, make_frame(s.mac, 64, 16'h88B5));
    void'(send(hold_pipe, make_frame(t.mac, 45, 16'h88B5)));
    if (behind) void'(send(hold_pipe, make_frame(u.mac, 45, 16'h88B5)));
    wait_sent();
    tick(60);

    // A frame that misses the table puts the joining frame's header beat two cycles behind the
    // held frame's, so that the held frame is decided first.
    lead = 0;
    if (behind) begin
      f = make_frame(u.mac, 54, 16'h88B5);
      f.sync = 300 + 4 * place + 2 * join_pipe + behind;
      void'(send(hold_pipe, f));
      lead = 4;
    end
    f = make_frame(s.mac, 40, 16'h88B5);
    if (!behind) f.sync = 300 + 4 * place + 2 * join_pipe;
    held = send(hold_pipe, f);
    void'(send(hold_pipe, make_frame(t.mac, 374, 16'h88B5)));
    f = make_frame(random_mac(), 16 * (lead + 2), 16'h88B5);
    f.sync = 300 + 4 * place + 2 * join_pipe + behind;
    void'(send(join_pipe, f));
    joining = send(join_pipe, make_frame(s.mac, 600, 16'h88B5));
    wait_drain();

    if (!result_of.exists(opener) || !result_of.exists(held) || !result_of.exists(joining)) begin
      fail("held rows: frames missing");
    end else begin
      if (result_of[opener].context_index != place)
        fail($sformatf("held rows: the stream opened context %0d, not %0d", result_of[opener].context_index, place));
      if (result_of[held].amsdu != result_of[opener].amsdu || result_of[joining].amsdu != result_of[opener].amsdu)
        fail($sformatf("held rows: the frames of ingress %0d and %0d did not join context %0d", hold_pipe, join_pipe, place));
    end
  endtask

  // contention on banks and contexts
  task automatic test_contention(); /*verilator no_inline_task*/
    station_c left [32];
    station_c right [32];
    station_c pool [$];
    station_c late;
    byte_queue_t commands;
    int ids [32][2];
    int together;
    int bank;
    set_registers(3839, 2304, 1, 300);

    // both pipes on one bank in one cycle, every bank and every pair of candidates
    for (int i = 0; i < 32; i++) begin
      left[i] = station_in_bank(i, (i >> 3) & 1, i % 8);
      right[i] = station_in_bank(64 + i, (i >> 4) & 1, i % 8);
      add_station_write(commands, left[i]);
      add_station_write(commands, right[i]);
    end
    configure(commands);
    wait_sent();
    for (int i = 0; i < 32; i++) begin
      frame_c f0;
      frame_c f1;
      f0 = make_frame(left[i].mac, rng.range(17, 32), 16'h88B5);
      f1 = make_frame(right[i].mac, rng.range(17, 32), 16'h88B5);
      f0.sync = i + 1;
      f1.sync = i + 1;
      f0.gap = 12;
      f1.gap = 12;
      ids[i][0] = send(0, f0);
      ids[i][1] = send(1, f1);
    end
    wait_drain();
    together = 0;
    for (int i = 0; i < 32; i++) begin
      if (header_cycle_of.exists(ids[i][0]) && header_cycle_of.exists(ids[i][1])
          && header_cycle_of[ids[i][0]] == header_cycle_of[ids[i][1]]) together++;
    end
    $display("contention: %0d of 32 bank pairs met in one cycle", together);
    if (together < 24) fail($sformatf("only %0d of 32 same-bank pairs met in one cycle", together));

    // back-to-back minimum frames on both pipes
    for (int i = 0; i < 16; i++) pool.push_back(i < 8 ? left[i] : right[i]);
    for (int i = 0; i < 120; i++) begin
      station_c s;
      s = pool[rng.range(0, 15)];
      void'(send(i % 2, make_frame(s.mac, rng.range(17, 32), 16'h88B5)));
    end
    wait_drain();

    // a table write into a bank that ingress 1 keeps busy, then a frame to the new station
    bank = rng.range(0, 7);
    pool.delete();
    for (int i = 0; i < 4; i++) pool.push_back(left[bank + 8 * i]);
    for (int i = 0; i < 60; i++) void'(send(1, make_frame(pool[i % 4].mac, 17 + i % 16, 16'h88B5)));
    tick(12);
    late = station_in_bank(200, 0, bank);
    commands.delete();
    add_station_write(commands, late);
    configure(commands);
    void'(send(0, make_frame(late.mac, 17, 16'h88B5)));
    for (int i = 0; i < 10; i++) void'(send(0, make_frame(pool[i % 4].mac, 17, 16'h88B5)));
    wait_drain();

    // One-subframe A-MSDUs of three- and four-beat frames on both pipes, one pipe a cycle behind
    // the other, so that the closes of both pipes overlap
    for (int burst = 0; burst < 10; burst++) begin
      for (int i = 0; i < 24; i++) begin
        frame_c f;
        f = make_frame(left[(i + burst) % 12].mac, rng.range(45, 56), 16'h88B5);
        if (i < 2 && i % 2 == burst % 2) f.gap = 1;
        void'(send(i % 2, f));
      end
      wait_drain();
    end

    // one context from both pipes at once, either order
    set_registers(3839, 2304, 4, 300);
    pairs_reversed = 0;
    for (int i = 0; i < 10; i++) begin
      frame_c f0;
      frame_c f1;
      station_c s;
      s = left[i];
      f0 = make_frame(s.mac, rng.range(17, 120), 16'h88B5);
      f1 = make_frame(s.mac, rng.range(17, 120), 16'h88B5);
      f0.user_drop = (i == 7);
      f0.sync = 100 + i;
      f1.sync = 100 + i;
      void'(send(0, f0));
      f1.after_id = f0.id;
      void'(send(1, f1));
    end
    wait_drain();
    $display("contention: ingress 1 went first in %0d of 10 pairs on one context", pairs_reversed);

    // Length rows held behind pad rows until a full queue stops the merge stage, on each pipe
    set_registers(3839, 2304, 2, 300);
    for (int p = 0; p < 2; p++) begin
      for (int n = 2; n <= 4; n++) begin
        station_c streams[$];
        streams.delete();
        for (int k = 0; k < n; k++) streams.push_back(right[16 + k]);
        pad_row_burst(p, streams);
      end
    end

    // a stream whose frames alternate between the pipes while the first pipe holds its Length row,
    // in every context from either pipe
    set_registers(3839, 2304, 3, 300);
    begin
      station_c fillers[$];
      for (int k = 0; k < NUM_CONTEXTS - 3; k++) fillers.push_back(right[k]);
      for (int p = 0; p < 2; p++) begin
        for (int c = 0; c < NUM_CONTEXTS; c++) begin
          for (int behind = 0; behind < 2; behind++) held_row_round(p, c, 1'(behind), fillers, right[8], right[9], right[10]);
        end
      end
    end
  endtask

  // a frame of any kind to a station; TIDs follow the maps in force
  function automatic frame_c random_frame(station_c s, int length); /*verilator no_inline_task*/
    int kind;
    int dscp;
    int msdu;
    logic [2:0] pcp;
    kind = rng.range(0, 9);
    pcp = rng.chance(70) ? 3'(s.station) : 3'(rng.range(0, 7));
    dscp = rng.chance(70) ? (5 * s.station) % 64 : rng.range(0, 63);
    if (kind < 3) return make_frame(s.mac, length, rng.chance(50) ? 16'h0800 : 16'h88B5, 1, pcp, dscp);
    if (kind < 6) return make_frame(s.mac, length, 16'h0800, 0, 0, dscp);
    if (kind < 8) return make_frame(s.mac, length, 16'h86DD, 0, 0, dscp);
    if (kind < 9) return make_frame(s.mac, length, 16'h88B5);
    msdu = rng.range(0, length - 14);
    return length_frame(s.mac, msdu, length, rng.chance(30), pcp);
  endfunction

  // IPv4 frame, tagged or not, of any DSCP and PCP
  function automatic frame_c ipv4_frame(station_c s, int shortest, int longest); /*verilator no_inline_task*/
    int length;
    bit with_tag;
    logic [2:0] pcp;
    length = rng.range(shortest, longest);
    with_tag = rng.chance(30);
    pcp = 3'(rng.range(0, 7));
    return make_frame(s.mac, length, 16'h0800, with_tag, pcp, rng.range(0, 63));
  endfunction

  // random traffic of a few streams shared by both pipes
  task automatic random_traffic(int frames, int max_length, int drop_percent); /*verilator no_inline_task*/
    for (int i = 0; i < frames; i++) begin
      frame_c f;
      station_c s;
      s = stations[rng.range(0, stations.size() - 1)];
      f = random_frame(s, rng.range(17, max_length));
      f.user_drop = rng.chance(drop_percent);
      f.gap = rng.chance(20) ? rng.range(1, 30) : 0;
      void'(send(rng.range(0, 1), f));
    end
  endtask

  // random ready on egress and descriptor, and the two radio MAC models
  task automatic test_backpressure(); /*verilator no_inline_task*/
    set_registers(2000, 1600, 5, 500);
    add_radio_stations(6);
    bubble_percent[0] = 20;
    bubble_percent[1] = 20;
    egress_mode = READY_RANDOM;
    egress_percent[0] = rng.range(30, 90);
    egress_percent[1] = rng.range(30, 90);
    descriptor_percent = 50;
    random_traffic(120, 600, 5);
    wait_drain(30000);
    egress_mode = READY_AFTER_DESCRIPTOR;
    egress_percent[0] = 80;
    egress_percent[1] = 60;
    descriptor_percent = 40;
    random_traffic(100, 400, 5);
    wait_drain(30000);
    egress_mode = DESCRIPTOR_AFTER_DATA;
    random_traffic(100, 400, 5);
    wait_drain(30000);

    // one-subframe A-MSDUs on both ports while the descriptor port is held for long stretches
    set_registers(2000, 1600, 1, 500);
    egress_mode = READY_ALWAYS;
    bubble_percent[0] = 0;
    bubble_percent[1] = 0;
    random_traffic(80, 200, 0);
    while (!ingress_idle()) begin
      descriptor_hold = 1;
      tick(rng.range(100, 300));
      descriptor_hold = 0;
      tick(rng.range(1, 6));
    end
    wait_drain(30000);
  endtask

  // configuration in mid-traffic, station entries replaced, BSSID per radio
  task automatic test_config(); /*verilator no_inline_task*/
    byte_queue_t commands;
    station_c old_entry;
    station_c new_entry;
    int old_id;
    int new_id;
    program_bssids();
    set_registers(3839, 1000, 4, 400);
    add_radio_stations(8);

    // register writes between ingress 0 frames while ingress 1 streams
    for (int i = 0; i < 120; i++) begin
      station_c s;
      s = stations[4 + i % 4];
      void'(send(1, ipv4_frame(s, 200, 700)));
    end
    for (int i = 0; i < 14; i++) begin
      commands.delete();
      case (i % 7)
        0: add_register_write(commands, 8'h01, rng.range(300, 900));
        1: add_register_write(commands, 8'h02, rng.range(1, 6));
        2: add_register_write(commands, 8'h03, rng.range(100, 600));
        3: add_register_write(commands, 8'h00, rng.range(1000, 3839));
        4: add_register_write(commands, 8'h04, {rng.next()});
        5: begin
          int address;
          address = 8'h08 + rng.range(0, 3);
          add_register_write(commands, address, rng.wide());
        end
        default: add_no_operation(commands, 8'h7F);
      endcase
      configure(commands);
      for (int k = 0; k < 6; k++) begin
        station_c s;
        s = stations[k % 4];
        void'(send(0, ipv4_frame(s, 60, 700)));
      end
    end
    wait_drain(40000);

    // a station entry replaced while its context is open
    set_registers(3839, 2304, 16, 3000);
    for (int variant = 0; variant < 2; variant++) begin
      old_entry = new_station(station_index(variant + 1, 300 + variant), 3);
      commands.delete();
      add_station_write(commands, old_entry);
      configure(commands);
      old_id = send(0, make_frame(old_entry.mac, 120, 16'h88B5));
      void'(send(0, make_frame(old_entry.mac, 90, 16'h88B5)));
      wait_sent();
      tick(30);
      commands.delete();
      if (variant == 0) begin
        // new MAC and key under the same station index
        shadow.delete(old_entry.address);
        add_table_write(commands, old_entry.address, 64'd0);
        new_entry = new_station(old_entry.station, 9);
      end else begin
        // same MAC, new key
        new_entry = old_entry;
        new_entry = new();
        new_entry.mac = old_entry.mac;
        new_entry.station = old_entry.station;
        new_entry.key = 12;
        new_entry.address = old_entry.address;
        shadow[old_entry.address] = make_entry(new_entry.mac, new_entry.station, new_entry.key);
      end
      add_station_write(commands, new_entry);
      configure(commands);
      new_id = send(0, make_frame(new_entry.mac, 70, 16'h88B5));
      void'(send(0, make_frame(new_entry.mac, 75, 16'h88B5)));
      wait_drain();
      if (result_of.exists(old_id) && result_of.exists(new_id)) begin
        if (result_of[old_id].amsdu == result_of[new_id].amsdu) fail("a frame joined the A-MSDU of a replaced entry");
        if (result_of[old_id].start_cycle > header_cycle_of[new_id] + 200)
          fail("the A-MSDU of a replaced entry did not close at the next frame");
      end else begin
        fail("station replacement: frames missing");
      end
    end

    // a BSSID changed while its radio is idle
    commands.delete();
    add_register_write(commands, 8'h12, 48'h0A0B_0C0D_0E0F);
    configure(commands);
    wait_sent();
    random_traffic(40, 300, 0);
    wait_drain();
  endtask

  // reset: minimum length, mid-traffic, from a random state, first access
  task automatic test_reset(); /*verilator no_inline_task*/
    station_c early;
    int id0;
    int id1;
    byte_queue_t commands;
    logic [47:0] stale [$];

    set_registers(3839, 2304, 4, 300);
    add_radio_stations(4);
    random_traffic(30, 300, 0);
    wait_drain();

    // reset of the minimum length in mid-traffic, egress held
    for (int round = 0; round < 3; round++) begin
      egress_hold[0] = (round == 1);
      random_traffic(60, 500, 0);
      tick(rng.range(150, 400));
      apply_reset(round == 0 ? 4 : rng.range(4, 12));
      egress_hold[0] = 0;
      send_queue0.delete();
      send_queue1.delete();
      shadow.delete();
      stations.delete();
      wait_ready();
      set_registers(3839, 2304, 4, 300);
      add_radio_stations(4);
      random_traffic(20, 300, 0);
      wait_drain();
    end

    // First access after reset: a stale entry misses. Entries are also written in the rows
    // that a faulty clear would skip, the last command of the packet being one of them.
    early = stations[0];
    add_stale_entries(commands, stale);
    configure(commands);
    wait_sent();
    tick(40);
    apply_reset(4);
    shadow.delete();
    stations.delete();
    tick(8);
    id0 = send(0, make_frame(early.mac, 64, 16'h88B5));
    id1 = send(1, make_frame(early.mac, 48, 16'h88B5));
    wait_ready();
    tick(2);
    if (!header_cycle_of.exists(id0) || header_cycle_of[id0] != ready_cycle || !header_cycle_of.exists(id1)
        || header_cycle_of[id1] != ready_cycle)
      fail("the first beat after reset was not taken in the first cycle of tready");
    wait_drain();
    // a wrong hit would leave only at the default timeout
    foreach (stale[i]) void'(send(i % 2, make_frame(stale[i], LOOKUP_FRAME_BYTES, 16'h88B5)));
    wait_sent();
    tick(timeout_of(model.regs) + 200);
    wait_drain();

    // first access after reset: a configuration packet, then its station hits
    apply_reset(4);
    tick(8);
    commands.delete();
    add_register_write(commands, 8'h02, 2);
    early = new_station(station_index(3, 5), 5);
    stations.push_back(early);
    add_station_write(commands, early);
    configure(commands);
    for (int i = 0; i < 4; i++) void'(send(0, make_frame(early.mac, 64 + i, 16'h88B5)));
    wait_ready();
    wait_drain();

    foreach (tready_delay[i]) begin
      $display("reset %0d: tready high %0d cycles after rst_n rose", i, tready_delay[i]);
      if (tready_delay[i] != 261) fail($sformatf("tready rose %0d cycles after rst_n, not 261", tready_delay[i]));
    end
    $display("outputs low %0d cycles after rst_n fell", outputs_low_delay);
  endtask

  // A frame that finds every context busy must close the oldest open one, and only that one.
  // The oldest stream is opened in the context that the pipe takes as its oldest-th and the next
  // one as its second-th, with fillers before them that close before the other contexts fill up.
  // Ingress 1 takes contexts from the top.
  task automatic eviction_round(int oldest, int second, int pipe = 0); /*verilator no_inline_task*/
    int filler_ids [int];
    int first_ids [$];
    int oldest_id;
    int second_id;
    int newcomer;
    int oldest_context;
    int second_context;
    oldest_context = pipe ? NUM_CONTEXTS - 1 - oldest : oldest;
    second_context = pipe ? NUM_CONTEXTS - 1 - second : second;
    for (int c = 0; c < oldest; c++) filler_ids[c] = send(pipe, make_frame(stations[3 + c].mac, 64, 16'h88B5));
    oldest_id = send(pipe, make_frame(stations[0].mac, 64, 16'h88B5));
    if (second > oldest) begin
      for (int c = oldest + 1; c < second; c++) filler_ids[c] = send(pipe, make_frame(stations[3 + c].mac, 64, 16'h88B5));
    end else begin
      wait_frame(send(pipe, make_frame(stations[3 + second].mac, 64, 16'h88B5)));
      filler_ids.delete(second);
      tick(20);
    end
    second_id = send(pipe, make_frame(stations[1].mac, 64, 16'h88B5));
    foreach (filler_ids[c]) wait_frame(send(pipe, make_frame(stations[3 + c].mac, 64, 16'h88B5)));
    tick(20);

    for (int i = 0; i < NUM_CONTEXTS - 2; i++) first_ids.push_back(send(pipe, make_frame(stations[3 + i].mac, 64, 16'h88B5)));
    newcomer = send(pipe, make_frame(stations[2].mac, 64, 16'h88B5));
    void'(send(pipe, make_frame(stations[1].mac, 64, 16'h88B5)));
    for (int i = 0; i < NUM_CONTEXTS - 2; i++) void'(send(pipe, make_frame(stations[3 + i].mac, 64, 16'h88B5)));
    void'(send(pipe, make_frame(stations[2].mac, 64, 16'h88B5)));
    wait_drain();

    first_ids.push_back(second_id);
    first_ids.push_back(newcomer);
    if (!result_of.exists(oldest_id) || !result_of.exists(newcomer)) begin
      fail("eviction: frames missing");
    end else begin
      if (result_of[oldest_id].context_index != oldest_context || result_of[oldest_id].count != 1)
        fail($sformatf("eviction: the oldest stream left context %0d with %0d subframes, not context %0d with 1",
                       result_of[oldest_id].context_index, result_of[oldest_id].count, oldest_context));
      if (result_of[oldest_id].start_cycle > header_cycle_of[newcomer] + 200)
        fail($sformatf("eviction: context %0d left %0d cycles after the frame that found no free one", oldest_context,
                       result_of[oldest_id].start_cycle - header_cycle_of[newcomer]));
    end
    if (result_of.exists(second_id) && result_of[second_id].context_index != second_context)
      fail($sformatf("eviction: the second oldest stream opened context %0d, not %0d", result_of[second_id].context_index,
                     second_context));
    foreach (first_ids[i]) begin
      if (result_of.exists(first_ids[i]) && result_of[first_ids[i]].count != 2)
        fail($sformatf("eviction of context %0d: another stream left context %0d with %0d subframes", oldest_context,
                       result_of[first_ids[i]].context_index, result_of[first_ids[i]].count));
    end
  endtask

  // A frame dropped at its last beat after it opened a context must leave that context free. Open
  // streams hold the contexts that the pipe takes before the place-th one, so the dropped frame
  // opens that one and the next new stream of the pipe must open it again. The next frame waits
  // until the drop has reached the contexts unit, since its header beat is otherwise decided while
  // the context is still taken.
  task automatic dropped_open_round(int place, int pipe); /*verilator no_inline_task*/
    int place_context;
    int probe;
    frame_c f;
    place_context = pipe ? NUM_CONTEXTS - 1 - place : place;
    for (int k = 0; k < place; k++) void'(send(pipe, make_frame(stations[3 + k].mac, 64, 16'h88B5)));
    f = make_frame(stations[1].mac, 200, 16'h88B5);
    f.user_drop = 1;
    void'(send(pipe, f));
    wait_sent();
    tick(40);
    probe = send(pipe, make_frame(stations[2].mac, 64, 16'h88B5));
    wait_drain();
    if (!result_of.exists(probe))
      fail("R6: frame after a dropped open missing");
    else if (result_of[probe].context_index != place_context)
      fail($sformatf("R6: ingress %0d opened context %0d after a frame dropped in context %0d", pipe,
                     result_of[probe].context_index, place_context));
  endtask

  // design review findings not covered elsewhere
  task automatic test_review(); /*verilator no_inline_task*/
    station_c c;
    station_c big [2];
    int lengths[$];
    int id;
    int excess;
    int amsdus_before;
    add_radio_stations(12);
    c = stations[0];
    big[0] = stations[1];
    big[1] = stations[2];

    // R3: count limits 1 and 2 and short timeouts while both pipes stream large frames
    for (int step = 0; step < 10; step++) begin
      int subframes;
      int timeout;
      subframes = (step == 0) ? 1 : (step == 1) ? 2 : 16;
      timeout = (step < 2) ? 4000 : step + 1;
      set_registers(3839, 2304, subframes, timeout);
      for (int k = 0; k < ((step == 1) ? 2 : 1); k++) void'(send(0, make_frame(c.mac, 64, 16'h88B5)));
      for (int k = 0; k < 2; k++) void'(send(0, make_frame(big[0].mac, (step < 2) ? 1500 : 600, 16'h88B5)));
      for (int k = 0; k < 3; k++) void'(send(1, make_frame(big[1].mac, (step < 2) ? 1500 : 600, 16'h88B5)));
      wait_drain();
    end

    // R4: every frame opens a context, 64- and 128-byte frames on one pipe
    set_registers(3839, 2304, 1, 4000);
    count_stalls = 1;
    for (int i = 0; i < 100; i++) void'(send(0, make_frame(stations[3 + i % 4].mac, rng.chance(50) ? 64 : 128, 16'h88B5)));
    wait_sent();
    count_stalls = 0;
    excess = print_stalls("ingress_stall_open");
    if (excess > 0) fail($sformatf("ingress stalled %0d cycles more than one a frame while opening contexts", excess));
    wait_drain();

    // R5: outside the egress condition, two full 1,504-byte frames per A-MSDU
    set_registers(3839, 2304, 2, 4000);
    count_stalls = 1;
    for (int i = 0; i < 12; i++) begin
      void'(send(0, make_frame(stations[3 + i % 2].mac, 1504, 16'h88B5)));
      void'(send(1, make_frame(stations[5 + i % 2].mac, 1504, 16'h88B5)));
    end
    wait_sent();
    count_stalls = 0;
    void'(print_stalls("ingress_stall_outside"));
    wait_drain();

    // R6: dropped frames into new contexts, with free and with all busy contexts
    set_registers(3839, 1000, 16, 300);
    amsdus_before = next_amsdu;
    begin
      frame_c f;
      f = make_frame(stations[7].mac, 200, 16'h88B5);
      f.user_drop = 1;
      void'(send(0, f));
      void'(send(1, make_frame(stations[8].mac, 1100, 16'h88B5)));
      wait_sent();
      tick(700);
      if (next_amsdu != amsdus_before || desc_valid === 1'b1) fail("a dropped frame into a new context left an A-MSDU");
      for (int i = 0; i < NUM_CONTEXTS; i++) void'(send(i % 2, make_frame(stations[3 + i].mac, 100, 16'h88B5)));
      wait_sent();
      f = make_frame(stations[11].mac, 200, 16'h88B5);
      f.user_drop = 1;
      void'(send(0, f));
      void'(send(1, make_frame(stations[11].mac, 1100, 16'h88B5)));
      wait_drain();
      if (next_amsdu - amsdus_before != NUM_CONTEXTS) fail($sformatf("%0d A-MSDUs after dropped frames, %0d expected", next_amsdu - amsdus_before, NUM_CONTEXTS));
    end

    // R6 in every place: each context freed by a dropped opening frame, from each ingress
    set_registers(3839, 2304, 16, 300);
    for (int pipe = 0; pipe < 2; pipe++) begin
      for (int k = 0; k < NUM_CONTEXTS; k++) dropped_open_round(k, pipe);
    end

    // Evictions with the oldest open context in each place and another as the second oldest, from
    // each ingress
    set_registers(3839, 2304, 2, 4000);
    for (int pipe = 0; pipe < 2; pipe++) begin
      for (int k = 0; k < NUM_CONTEXTS; k++) eviction_round(k, (k + NUM_CONTEXTS / 2) % NUM_CONTEXTS, pipe);
    end

    // R7: register writes while ingress 1 streams into a nearly full context
    set_registers(3839, 1518, 16, 4000);
    void'(send(1, make_frame(stations[9].mac, 1500, 16'h88B5)));
    void'(send(1, make_frame(stations[9].mac, 790, 16'h88B5)));
    id = send(1, make_frame(stations[9].mac, 2000, 16'h88B5));
    void'(send(1, make_frame(stations[9].mac, 2000, 16'h88B5)));
    while (!header_cycle_of.exists(id)) tick();
    tick(WINDOW_AFTER + 20);
    begin
      byte_queue_t commands;
      add_register_write(commands, 8'h01, 2304);
      add_register_write(commands, 8'h00, 3839);
      configure(commands);
    end
    wait_drain();
    if (result_of.exists(id)) fail("R7: a frame above the maximum at its header beat was taken");

    // R11: last MSDU length 0 to 3 mod 4
    for (int subframes = 1; subframes <= 2; subframes++) begin
      set_registers(3839, 2304, subframes, 4000);
      for (int r = 0; r < 4; r++) begin
        int first;
        int second;
        first = send(0, make_frame(c.mac, 64 + r, 16'h88B5));
        second = first;
        if (subframes == 2) second = send(0, make_frame(c.mac, 61 + 2 * r, 16'h88B5));
        wait_drain();
        if (result_of.exists(second)) begin
          int expected_length;
          expected_length = (subframes == 1) ? 26 + 64 + r + 8 : 26 + 72 + r + pad_of(72 + r) + 61 + 2 * r + 8;
          if (result_of[second].length != expected_length)
            fail($sformatf("R11: A-MSDU of %0d bytes, %0d expected", result_of[second].length, expected_length));
        end
      end
    end
  endtask

  // Three closed A-MSDUs wait while both ports are held: x in context 2, then p in context 0
  // and q in the last context, so that p must not be mixed up with q. Egress 0 and egress 1 free
  // in one cycle, or egress 1 a row earlier when ahead is set. The port that frees first takes
  // x, and the other one takes p through the scheduler's second pick.
  task automatic queued_round(bit ahead); /*verilator no_inline_task*/
    int accepted [2];
    int held [2];
    int x_id;
    int p_id;
    int q_id;
    int late;
    set_registers(3839, 2304, 2, 6000);
    accepted = descriptors_accepted;
    egress_hold[0] = 1;
    egress_hold[1] = 1;
    p_id = send(0, make_frame(stations[2].mac, 100, 16'h88B5));
    q_id = send(1, make_frame(stations[3].mac, 100, 16'h88B5));
    wait_sent();
    held[0] = send(0, make_frame(stations[4].mac, 600, 16'h88B5));
    void'(send(0, make_frame(stations[4].mac, 600, 16'h88B5)));
    while (descriptors_accepted[0] == accepted[0]) tick();
    held[1] = send(1, make_frame(stations[5].mac, 600, 16'h88B5));
    void'(send(1, make_frame(stations[5].mac, ahead ? 584 : 600, 16'h88B5)));
    while (descriptors_accepted[1] == accepted[1]) tick();
    x_id = send(0, make_frame(stations[7].mac, 100, 16'h88B5));
    void'(send(0, make_frame(stations[7].mac, 100, 16'h88B5)));
    void'(send(0, make_frame(stations[2].mac, 100, 16'h88B5)));
    wait_sent();
    tick(10);
    void'(send(1, make_frame(stations[3].mac, 100, 16'h88B5)));
    wait_sent();
    tick(40);
    egress_hold[0] = 0;
    egress_hold[1] = 0;
    wait_drain();
    if (!result_of.exists(x_id) || !result_of.exists(p_id) || !result_of.exists(q_id)
        || !result_of.exists(held[0]) || !result_of.exists(held[1])) begin
      fail("order: queued frames missing");
      return;
    end
    $display("order: queued contexts %0d, %0d and %0d started at %0d, %0d and %0d on egress %0d, %0d and %0d",
             result_of[x_id].context_index, result_of[p_id].context_index, result_of[q_id].context_index,
             result_of[x_id].start_cycle, result_of[p_id].start_cycle, result_of[q_id].start_cycle,
             result_of[x_id].port, result_of[p_id].port, result_of[q_id].port);
    late = ahead ? 0 : 1;
    if (result_of[x_id].port != 1 - late || result_of[p_id].port != late)
      fail($sformatf("order: the two oldest queued A-MSDUs left on egress %0d and %0d, not %0d and %0d",
                     result_of[x_id].port, result_of[p_id].port, 1 - late, late));
    for (int q = 0; q < 2; q++) begin
      int next;
      next = (result_of[x_id].port == q) ? x_id : p_id;
      if (result_of[next].start_cycle - result_of[held[q]].end_cycle > BACK_TO_BACK_GAP)
        fail($sformatf("order: egress %0d waited %0d cycles for its next A-MSDU", q,
                       result_of[next].start_cycle - result_of[held[q]].end_cycle));
    end
  endtask

  // Both ports are held inside long A-MSDUs from contexts 0 and 1. The first A-MSDU of a stream
  // closes from first_pipe and waits in the queue, then its second one closes from second_pipe
  // while the first still waits. The ports free in one cycle. Egress 0 takes the older one, and
  // egress 1 must not start the second one before the first has ended.
  task automatic queued_pair_round(int first_pipe, int second_pipe); /*verilator no_inline_task*/
    int accepted [2];
    int held [2];
    int first;
    int second;
    int first_context;
    int second_context;
    set_registers(3839, 2304, 2, 6000);
    first_context = (first_pipe == 0) ? 2 : NUM_CONTEXTS - 1;
    second_context = (second_pipe == 0) ? 2 : (first_pipe == 1) ? NUM_CONTEXTS - 2 : NUM_CONTEXTS - 1;
    accepted = descriptors_accepted;
    egress_hold[0] = 1;
    egress_hold[1] = 1;
    for (int p = 0; p < 2; p++) begin
      held[p] = send(0, make_frame(stations[4 + p].mac, 600, 16'h88B5));
      void'(send(0, make_frame(stations[4 + p].mac, 600, 16'h88B5)));
      while (descriptors_accepted[p] == accepted[p]) tick();
    end
    first = send(first_pipe, make_frame(stations[2].mac, 100, 16'h88B5));
    void'(send(first_pipe, make_frame(stations[2].mac, 100, 16'h88B5)));
    wait_sent();
    tick(20);
    second = send(second_pipe, make_frame(stations[2].mac, 100, 16'h88B5));
    void'(send(second_pipe, make_frame(stations[2].mac, 100, 16'h88B5)));
    wait_sent();
    tick(40);
    egress_hold[0] = 0;
    egress_hold[1] = 0;
    wait_drain();

    if (!result_of.exists(held[0]) || !result_of.exists(held[1]) || !result_of.exists(first) || !result_of.exists(second)) begin
      fail("order: queued pair missing");
      return;
    end
    $display("order: queued A-MSDUs of one stream in contexts %0d and %0d, %0d..%0d on egress %0d and %0d..%0d on egress %0d",
             result_of[first].context_index, result_of[second].context_index, result_of[first].start_cycle,
             result_of[first].end_cycle, result_of[first].port, result_of[second].start_cycle, result_of[second].end_cycle,
             result_of[second].port);
    if (result_of[held[0]].end_cycle != result_of[held[1]].end_cycle) fail("order: the held A-MSDUs did not end in one cycle");
    if (result_of[first].context_index != first_context || result_of[second].context_index != second_context)
      fail($sformatf("order: the stream closed contexts %0d and %0d, not %0d and %0d", result_of[first].context_index,
                     result_of[second].context_index, first_context, second_context));
    if (result_of[first].port != 0) fail($sformatf("order: the older queued A-MSDU left on egress %0d", result_of[first].port));
    if (result_of[second].start_cycle <= result_of[first].end_cycle)
      fail($sformatf("order: the second A-MSDU of a stream started at %0d, before the first one ended at %0d",
                     result_of[second].start_cycle, result_of[first].end_cycle));
  endtask

  // close buffers 0 and last back to back on one egress port, and the order rule
  task automatic test_order(); /*verilator no_inline_task*/
    station_c x;
    station_c blocker;
    int x_id;
    int blocker_id;
    add_radio_stations(8);
    set_registers(3839, 2304, 1, 6000);
    x = stations[0];
    blocker = stations[1];

    // Egress 1 is held inside a long A-MSDU from context 1 and egress 0 is free. The first
    // A-MSDU is longer than a port's read FIFO, so egress 0 stays busy until it is released.
    egress_hold[0] = 1;
    egress_hold[1] = 1;
    x_id = send(0, make_frame(x.mac, 600, 16'h88B5));
    while (descriptors_accepted[0] == 0) tick();
    blocker_id = send(0, make_frame(blocker.mac, 1500, 16'h88B5));
    while (descriptors_accepted[1] == 0) tick();
    egress_hold[0] = 0;
    wait_frame(x_id);
    if (result_of.exists(x_id) && result_of[x_id].context_index != 0)
      fail($sformatf("order: first frame on an idle engine opened context %0d", result_of[x_id].context_index));

    // Ingress 0 opens context 0 and ingress 1 the last one. The long A-MSDU closes first and the
    // short one closes while it is still leaving, so egress 0 reads both buffers back to back.
    for (int round = 0; round < 2; round++) begin
      int long_pipe;
      int long_id;
      int short_id;
      result_c r0;
      result_c r1;
      long_pipe = round;
      long_id = send(long_pipe, make_frame(stations[2 + 2 * round].mac, 600, 16'h88B5));
      wait_sent();
      short_id = send(1 - long_pipe, make_frame(stations[3 + 2 * round].mac, 100, 16'h88B5));
      wait_frame(long_id);
      wait_frame(short_id);
      if (!result_of.exists(long_id) || !result_of.exists(short_id)) begin
        fail("order: frames missing");
        continue;
      end
      r0 = result_of[long_id];
      r1 = result_of[short_id];
      $display("order: contexts %0d then %0d on egress %0d and %0d, %0d cycles from last beat to first beat",
               r0.context_index, r1.context_index, r0.port, r1.port, r1.start_cycle - r0.end_cycle);
      if (r0.context_index != ((long_pipe == 0) ? 0 : NUM_CONTEXTS - 1) || r1.context_index != ((long_pipe == 0) ? NUM_CONTEXTS - 1 : 0))
        fail($sformatf("order: ingress %0d opened context %0d and ingress %0d context %0d", long_pipe, r0.context_index,
                       1 - long_pipe, r1.context_index));
      if (r0.port != 0 || r1.port != 0) fail("order: an A-MSDU left on the held egress port");
      if (r1.start_cycle - r0.end_cycle > BACK_TO_BACK_GAP)
        fail($sformatf("order: contexts %0d and %0d were not sent back to back", r0.context_index, r1.context_index));
    end
    egress_hold[1] = 0;
    wait_frame(blocker_id);
    if (result_of.exists(blocker_id) && result_of[blocker_id].context_index != 1)
      fail($sformatf("order: second frame opened context %0d while context 0 was leaving", result_of[blocker_id].context_index));
    wait_drain();

    // a later A-MSDU of one station and TID never overtakes, others pass it
    set_registers(3839, 2304, 2, 6000);
    begin
      int long_id;
      int short_id;
      int other_id;
      egress_mode = READY_RANDOM;
      egress_percent[0] = 25;
      egress_percent[1] = 100;
      descriptor_percent = 100;
      long_id = send(0, make_frame(x.mac, 1500, 16'h88B5));
      void'(send(0, make_frame(x.mac, 1500, 16'h88B5)));
      short_id = send(0, make_frame(x.mac, 64, 16'h88B5));
      void'(send(0, make_frame(x.mac, 64, 16'h88B5)));
      wait_sent();
      tick(30);
      other_id = send(1, make_frame(blocker.mac, 64, 16'h88B5));
      void'(send(1, make_frame(blocker.mac, 64, 16'h88B5)));
      wait_drain();
      if (result_of.exists(long_id) && result_of.exists(short_id) && result_of.exists(other_id)) begin
        if (result_of[short_id].start_cycle <= result_of[long_id].end_cycle) fail("a later A-MSDU of one station and TID started before the earlier one ended");
        if (result_of[other_id].start_cycle >= result_of[short_id].start_cycle) fail("an A-MSDU of another station did not pass a waiting one");
        $display("order: long %0d..%0d on egress %0d, short from %0d on egress %0d, other from %0d on egress %0d",
                 result_of[long_id].start_cycle, result_of[long_id].end_cycle, result_of[long_id].port,
                 result_of[short_id].start_cycle, result_of[short_id].port,
                 result_of[other_id].start_cycle, result_of[other_id].port);
      end else begin
        fail("order: frames missing");
      end
      egress_mode = READY_ALWAYS;
    end

    // Both ports finish reading in one cycle and free two contexts at once, the last one from
    // egress 0 and context 0 from egress 1. Each must be free again for the next frame.
    set_registers(3839, 2304, 1, 6000);
    begin
      int accepted [2];
      int ids [2];
      int probe;
      accepted = descriptors_accepted;
      egress_hold[0] = 1;
      egress_hold[1] = 1;
      ids[0] = send(1, make_frame(stations[4].mac, 1200, 16'h88B5));
      while (descriptors_accepted[0] == accepted[0]) tick();
      ids[1] = send(0, make_frame(stations[5].mac, 1200, 16'h88B5));
      while (descriptors_accepted[1] == accepted[1]) tick();
      tick(40);
      egress_hold[0] = 0;
      egress_hold[1] = 0;
      wait_drain();
      for (int p = 0; p < 2; p++) begin
        if (!result_of.exists(ids[p])) begin
          fail("order: frames missing");
        end else if (result_of[ids[p]].port != p || result_of[ids[p]].context_index != ((p == 0) ? NUM_CONTEXTS - 1 : 0)) begin
          fail($sformatf("order: context %0d on egress %0d, not context %0d on egress %0d", result_of[ids[p]].context_index,
                         result_of[ids[p]].port, (p == 0) ? NUM_CONTEXTS - 1 : 0, p));
        end
      end
      if (result_of.exists(ids[0]) && result_of.exists(ids[1]))
        $display("order: A-MSDUs on both ports ended at %0d and %0d", result_of[ids[0]].end_cycle, result_of[ids[1]].end_cycle);
      for (int p = 0; p < 2; p++) begin
        probe = send(p, make_frame(stations[6].mac, LOOKUP_FRAME_BYTES, 16'h88B5));
        wait_drain();
        if (result_of.exists(probe)) check_context(probe, p);
        else fail("order: probe frame missing");
      end
    end

    // Both ports free with three closed A-MSDUs waiting, in one cycle and then egress 1 a cycle
    // ahead of egress 0
    queued_round(0);
    queued_round(1);
    set_registers(3839, 2304, 1, 6000);

    // Egress 1 sends slowly and takes an A-MSDU of x and one of the blocker while egress 0 is
    // held. The second A-MSDU of the blocker waits for the last beat of the first, so it may not
    // start on egress 0 once that port is free again. Three A-MSDUs a round on egress 1 over
    // eight rounds put the two streams on every pair of neighbouring entries of the list that
    // egress 1 keeps of its A-MSDUs in flight.
    egress_mode = READY_RANDOM;
    egress_percent[0] = 100;
    egress_percent[1] = 25;
    descriptor_percent = 100;
    for (int round = 0; round < 8; round++) begin
      int accepted [2];
      accepted = descriptors_accepted;
      egress_hold[0] = 1;
      void'(send(1, make_frame(stations[6].mac, 600, 16'h88B5)));
      while (descriptors_accepted[0] == accepted[0]) tick();
      void'(send(0, make_frame(x.mac, 300, 16'h88B5)));
      void'(send(0, make_frame(blocker.mac, 300, 16'h88B5)));
      void'(send(0, make_frame(blocker.mac, 300, 16'h88B5)));
      while (descriptors_accepted[1] < accepted[1] + 2) tick();
      egress_hold[0] = 0;
      wait_drain();
    end
    egress_mode = READY_ALWAYS;

    // two queued A-MSDUs of one stream, from the last context and context 2 in either order
    queued_pair_round(1, 0);
    queued_pair_round(1, 1);
    queued_pair_round(0, 1);
  endtask

  // E1: two-beat frames of one stream on each pipe, four to an A-MSDU, so that both A-MSDUs close
  // in one cycle in the neighbouring contexts low and low + 1. Streams of one frame hold every
  // other context open until they time out after the pair has left. The pipes may take their
  // headers a cycle apart, so the last frames start together once both pipes are idle.
  task automatic return_pairs(); /*verilator no_inline_task*/
    bit used [int];
    int together;
    set_registers(3839, 2304, 4, 60);
    together = 0;
    for (int low = 0; low < NUM_CONTEXTS - 1; low++) begin
      int ids [2][$];
      int expected [2];
      expected = '{low, low + 1};
      for (int c = 0; c < low; c++) void'(send(0, make_frame(stations[4 + c].mac, 30, 16'h88B5)));
      for (int c = NUM_CONTEXTS - 1; c > low + 1; c--) void'(send(1, make_frame(stations[4 + c].mac, 30, 16'h88B5)));
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < 4; i++) begin
          frame_c f;
          f = make_frame(stations[p].mac, rng.range(18, 32), 16'h88B5);
          if (i == 0 || i == 3) f.sync = 200 + 4 * low + i;
          if (i == 3) f.gap = 8;
          ids[p].push_back(send(p, f));
        end
      end
      wait_drain();

      for (int p = 0; p < 2; p++) begin
        if (!result_of.exists(ids[p][0]) || !result_of.exists(ids[p][3])) begin
          fail($sformatf("E1: frames of ingress %0d missing", p));
          continue;
        end
        used[result_of[ids[p][0]].context_index] = 1;
        if (result_of[ids[p][0]].context_index != expected[p] || result_of[ids[p][0]].count != 4
            || result_of[ids[p][3]].amsdu != result_of[ids[p][0]].amsdu)
          fail($sformatf("E1: ingress %0d left context %0d with %0d subframes, not context %0d with 4", p,
                         result_of[ids[p][0]].context_index, result_of[ids[p][0]].count, expected[p]));
      end
      if (header_cycle_of.exists(ids[0][3]) && header_cycle_of.exists(ids[1][3])
          && header_cycle_of[ids[0][3]] == header_cycle_of[ids[1][3]]) together++;
    end
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (!used.exists(c)) fail($sformatf("E1: no pair closed in context %0d", c));
    end
    $display("return E1: pairs of A-MSDUs in contexts 0 and 1 up to %0d and %0d, last frames of both pipes taken in one cycle in %0d of %0d",
             NUM_CONTEXTS - 2, NUM_CONTEXTS - 1, together, NUM_CONTEXTS - 1);
    if (together != NUM_CONTEXTS - 1) fail("E1: the pipes' last frames were not taken in one cycle, so their closes did not meet");
  endtask

  // E2: the first A-MSDU of a stream is held on egress stalled for 300 cycles while the second one
  // closes. The other port must not take the second one before the first has left, and must take
  // a later A-MSDU of another station meanwhile. With late_descriptor the first one's descriptor
  // is taken only after its last beat, so the stalled port cannot take the second one when it
  // frees and only the other port can. Its last beats then leave slowly, to keep them apart from
  // its last row read.
  task automatic return_held(int stalled, bit late_descriptor); /*verilator no_inline_task*/
    station_c s;
    int other;
    int accepted [2];
    int done;
    int first_ids [$];
    int second_ids [$];
    int passing_id;
    longint held_from;
    longint released;
    string taken;
    other = 1 - stalled;
    s = stations[2];
    accepted = descriptors_accepted;
    egress_hold[0] = 1;
    egress_hold[1] = 1;

    // egress 0 takes the oldest, so a long A-MSDU keeps it busy when egress 1 is to be stalled
    if (stalled == 1) begin
      void'(send(0, make_frame(stations[3].mac, 600, 16'h88B5)));
      void'(send(0, make_frame(stations[3].mac, 600, 16'h88B5)));
      while (descriptors_accepted[0] == accepted[0]) tick();
    end
    descriptor_hold = late_descriptor;
    first_ids.push_back(send(0, make_frame(s.mac, 300, 16'h88B5)));
    first_ids.push_back(send(0, make_frame(s.mac, 300, 16'h88B5)));
    while (!(desc_valid === 1'b1 && desc_data[37] == 1'(stalled))) tick();
    held_from = cycle;
    egress_hold[other] = 0;

    second_ids.push_back(send(0, make_frame(s.mac, 100, 16'h88B5)));
    second_ids.push_back(send(0, make_frame(s.mac, 100, 16'h88B5)));
    wait_sent();
    passing_id = -1;
    if (!late_descriptor) begin
      passing_id = send(1, make_frame(stations[12].mac, 100, 16'h88B5));
      void'(send(1, make_frame(stations[12].mac, 100, 16'h88B5)));
      wait_sent();
    end
    while (cycle < held_from + 300) tick();
    released = cycle;
    done = amsdus_done[stalled];
    egress_hold[stalled] = 0;
    if (late_descriptor) begin
      egress_mode = READY_RANDOM;
      egress_percent[stalled] = 25;
      egress_percent[other] = 100;
      descriptor_percent = 100;
      while (amsdus_done[stalled] == done) tick();
      tick(8);
      descriptor_hold = 0;
      egress_mode = READY_ALWAYS;
    end
    wait_drain();

    if (!result_of.exists(first_ids[0]) || !result_of.exists(second_ids[0]) || (!late_descriptor && !result_of.exists(passing_id))) begin
      fail("E2: frames missing");
      return;
    end
    taken = late_descriptor ? "after it" : "at once";
    $display("return E2: egress %0d held %0d cycles with the first A-MSDU of station %0d (%0d..%0d, descriptor %s), second one's frames in by %0d, sent %0d..%0d on egress %0d",
             stalled, released - held_from, s.station, result_of[first_ids[0]].start_cycle, result_of[first_ids[0]].end_cycle,
             taken, header_cycle_of[second_ids[1]], result_of[second_ids[0]].start_cycle,
             result_of[second_ids[0]].end_cycle, result_of[second_ids[0]].port);
    if (result_of[first_ids[0]].port != stalled || result_of[first_ids[0]].start_cycle >= released
        || result_of[first_ids[0]].end_cycle < released)
      fail($sformatf("E2: the first A-MSDU was not held on egress %0d", stalled));
    if (header_cycle_of[second_ids[1]] + 100 > released) fail("E2: the second A-MSDU did not close while the first was held");
    if (result_of[second_ids[0]].start_cycle <= result_of[first_ids[0]].end_cycle)
      fail($sformatf("E2: the second A-MSDU of station %0d started at %0d on egress %0d, before the first one ended at %0d",
                     s.station, result_of[second_ids[0]].start_cycle, result_of[second_ids[0]].port, result_of[first_ids[0]].end_cycle));
    if (late_descriptor && result_of[second_ids[0]].port != other)
      fail($sformatf("E2: the second A-MSDU left on egress %0d, whose descriptor was still waiting", stalled));
    if (!late_descriptor) begin
      $display("return E2: another station's A-MSDU passed it from %0d on egress %0d", result_of[passing_id].start_cycle,
               result_of[passing_id].port);
      if (result_of[passing_id].port != other || result_of[passing_id].start_cycle >= released)
        fail($sformatf("E2: an A-MSDU of another station waited behind the held stream, egress %0d from %0d",
                       result_of[passing_id].port, result_of[passing_id].start_cycle));
    end
  endtask

  // E2: both ports free in one cycle with three A-MSDUs queued. Egress 0 takes the oldest and its
  // descriptor leaves first.
  task automatic return_both_free(); /*verilator no_inline_task*/
    int accepted [2];
    int held [2];
    int queued [3];
    int first_port;
    accepted = descriptors_accepted;
    egress_hold[0] = 1;
    egress_hold[1] = 1;
    for (int p = 0; p < 2; p++) begin
      held[p] = send(0, make_frame(stations[13 + p].mac, 600, 16'h88B5));
      void'(send(0, make_frame(stations[13 + p].mac, 600, 16'h88B5)));
      while (descriptors_accepted[p] == accepted[p]) tick();
    end
    for (int i = 0; i < 3; i++) begin
      queued[i] = send(0, make_frame(stations[15 + i].mac, 100, 16'h88B5));
      void'(send(0, make_frame(stations[15 + i].mac, 100, 16'h88B5)));
    end
    wait_sent();
    tick(40);

    accepted = descriptors_accepted;
    egress_hold[0] = 0;
    egress_hold[1] = 0;
    first_port = -1;
    while (descriptors_accepted[0] == accepted[0] || descriptors_accepted[1] == accepted[1]) begin
      tick();
      if (first_port < 0 && descriptors_accepted[0] != accepted[0]) first_port = 0;
      if (first_port < 0 && descriptors_accepted[1] != accepted[1]) first_port = 1;
    end
    wait_drain();

    if (!result_of.exists(held[0]) || !result_of.exists(held[1]) || !result_of.exists(queued[0]) || !result_of.exists(queued[1])) begin
      fail("E2: queued frames missing");
      return;
    end
    $display("return E2: both ports free at %0d and %0d, oldest queued A-MSDU on egress %0d, next on egress %0d, first descriptor for egress %0d",
             result_of[held[0]].end_cycle, result_of[held[1]].end_cycle, result_of[queued[0]].port, result_of[queued[1]].port, first_port);
    if (result_of[held[0]].end_cycle != result_of[held[1]].end_cycle) fail("E2: the held A-MSDUs did not end in one cycle");
    if (result_of[queued[0]].port != 0 || result_of[queued[1]].port != 1)
      fail($sformatf("E2: the two oldest queued A-MSDUs left on egress %0d and %0d, not 0 and 1", result_of[queued[0]].port,
                     result_of[queued[1]].port));
    if (first_port != 0) fail($sformatf("E2: the first descriptor after both ports freed was for egress %0d", first_port));
  endtask

  // E3: every context holds a closed A-MSDU and a frame waits for one. Egress 0 sends the A-MSDU of
  // the context that the frame then takes, whose last row holds 1 to 16 bytes.
  task automatic return_reuse(); /*verilator no_inline_task*/
    set_registers(3839, 2304, 1, 4000);
    for (int tail = 1; tail <= 16; tail++) begin
      int pipe;
      int accepted [2];
      int freed_id;
      int waiting_id;
      int expected;
      int done;
      pipe = tail % 2;
      expected = (pipe == 0) ? 0 : NUM_CONTEXTS - 1;
      accepted = descriptors_accepted;
      egress_hold[0] = 1;
      egress_hold[1] = 1;

      // A-MSDU of 210 + (tail + 14) % 16 bytes, longer than the egress FIFO, so that it keeps its
      // context while egress 0 is held
      freed_id = send(pipe, make_frame(stations[4].mac, 176 + (tail + 14) % 16, 16'h88B5));
      void'(send(pipe, make_frame(stations[5].mac, 240, 16'h88B5)));
      for (int c = 2; c < NUM_CONTEXTS; c++) void'(send(pipe, make_frame(stations[4 + c].mac, 40, 16'h88B5)));

      // the waiting frame's A-MSDU ends 8 bytes off the other's in its last row
      waiting_id = send(pipe, make_frame(stations[20].mac, 48 + (tail + 22) % 16, 16'h88B5));
      while (descriptors_accepted[0] == accepted[0] || descriptors_accepted[1] == accepted[1]) tick();
      tick(20);
      if (tail % 2 == 0) begin
        egress_mode = READY_RANDOM;
        egress_percent[0] = 30;
        egress_percent[1] = 100;
        descriptor_percent = 100;
      end
      done = amsdus_done[0];
      egress_hold[0] = 0;
      while (amsdus_done[0] == done) tick();
      egress_hold[1] = 0;
      egress_mode = READY_ALWAYS;
      wait_drain();

      if (!result_of.exists(freed_id) || !result_of.exists(waiting_id)) begin
        fail("E3: frames missing");
        continue;
      end
      if (result_of[freed_id].context_index != expected || result_of[waiting_id].context_index != expected)
        fail($sformatf("E3: the A-MSDU of %0d bytes left context %0d and the waiting frame took context %0d, not %0d",
                       result_of[freed_id].length, result_of[freed_id].context_index, result_of[waiting_id].context_index, expected));
    end
    $display("return E3: 16 contexts freed under a waiting frame, last rows of 1 to 16 bytes, in contexts 0 and %0d",
             NUM_CONTEXTS - 1);
  endtask

  // where the Length field of a last subframe lies: 0 in the partial tail row, 1 in a full row
  // before it, 2 in the last row with no tail row, 3 before the last row with no tail row
  function automatic int length_row_case(int offset, int size); /*verilator no_inline_task*/
    int length;
    length = offset + size;
    return 2 * (length % 16 == 0) + ((offset + 12) / 16 < (length - 1) / 16);
  endfunction

  // E4: last subframes of 14 to 77 bytes, alone or after one of 24, 28, 32 or 36 bytes, from
  // EtherType frames where they fit and from length-coded frames. Ingress 0 takes the first two
  // leading sizes and ingress 1 the other two. From about 46 bytes on, the next frame often keeps
  // the pipe's write bus busy, so that the close rather than the pipe writes the held Length row.
  task automatic return_length_rows(); /*verilator no_inline_task*/
    int cases [4];
    cases = '{0, 0, 0, 0};
    for (int subframes = 1; subframes <= 2; subframes++) begin
      set_registers(3839, 2304, subframes, 4000);
      for (int lead = 0; lead < 2; lead++) begin
        for (int size = 77; size >= 14; size--) begin
          for (int p = 0; p < 2; p++) begin
            logic [47:0] mac;
            int offset;
            bit ethertype;
            mac = stations[p].mac;
            offset = HEADER_BYTES;
            if (subframes == 2) begin
              void'(send(p, length_frame(mac, 10 + 8 * p + 4 * lead, 24 + 8 * p + 4 * lead)));
              offset += 24 + 8 * p + 4 * lead;
              ethertype = size >= 25 && size % 2 == 1;
            end else begin
              ethertype = size >= 25 && p == lead;
            end
            if (ethertype) void'(send(p, make_frame(mac, size - 8, 16'h88B5)));
            else void'(send(p, length_frame(mac, size - 14, (size < 17) ? 17 : size)));
            cases[length_row_case(offset, size)]++;
          end
        end
      end
      wait_drain();
    end
    $display("return E4: last Length field in the tail row %0d times, before it %0d times, in a full last row %0d times, before a full last row %0d times",
             cases[0], cases[1], cases[2], cases[3]);
    foreach (cases[i]) if (cases[i] == 0) fail($sformatf("E4: no A-MSDU of case %0d", i));
  endtask

  // return of closed contexts: closes in one cycle, held egress, reuse and the last rows
  task automatic test_return(); /*verilator no_inline_task*/
    add_radio_stations(24);
    strict_start_order = 1;
    return_pairs();
    set_registers(3839, 2304, 2, 4000);
    return_held(1, 0);
    return_held(0, 0);
    return_held(1, 1);
    return_both_free();
    return_reuse();
    return_length_rows();
  endtask

  // everything at once, at random
  task automatic test_mixed(); /*verilator no_inline_task*/
    program_bssids();
    add_radio_stations(10);
    for (int phase = 0; phase < 4; phase++) begin
      int limit;
      int max_msdu;
      int subframes;
      limit = rng.range(800, 3839);
      max_msdu = rng.range(400, 2304);
      subframes = rng.range(1, 8);
      set_registers(limit, max_msdu, subframes, rng.range(100, 800));
      egress_mode = (phase == 0) ? READY_ALWAYS : READY_RANDOM;
      egress_percent[0] = rng.range(40, 100);
      egress_percent[1] = rng.range(40, 100);
      descriptor_percent = rng.range(50, 100);
      bubble_percent[0] = rng.range(0, 30);
      bubble_percent[1] = rng.range(0, 30);
      random_traffic(90, 1000, 5);
      wait_drain(30000);
    end
  endtask

  // cycles from a frame's header beat to the first beat of its A-MSDU, -1 when it did not leave
  function automatic longint leave_delay(int id); /*verilator no_inline_task*/
    if (!result_of.exists(id) || !header_cycle_of.exists(id)) return -1;
    return result_of[id].start_cycle - header_cycle_of[id];
  endfunction

  // ---------------------------------------------------------------- eviction

  localparam int EVICTION_TIMEOUT = 2000;
  localparam int EVICTION_BOUND = 200;

  // An A-MSDU of a newcomer leaves one timeout after the frame got its context, so a leave delay
  // above the timeout is the time that the frame waited for a context.
  function automatic void check_newcomer(string name, int id, int p); /*verilator no_inline_task*/
    longint delay;
    delay = leave_delay(id);
    if (delay < 0) fail($sformatf("%s: the frame of ingress %0d that found no free context is missing", name, p));
    else if (delay > EVICTION_TIMEOUT + EVICTION_BOUND)
      fail($sformatf("%s: the frame of ingress %0d that found no free context left %0d cycles after its header beat, so it waited about %0d cycles for a context",
                     name, p, delay, delay - EVICTION_TIMEOUT));
  endfunction

  // Every context holds a one-frame stream of ingress 0, opened 20 cycles apart. A new stream then
  // comes on each pipe, in one cycle or with ingress 1 lead cycles ahead. Each newcomer must close
  // one A-MSDU, so the two oldest close and both newcomers find a context a few tens of cycles later.
  task automatic eviction_pair_round(int lead); /*verilator no_inline_task*/
    string name;
    int open_ids [$];
    int newcomer [2];
    longint latest;
    name = $sformatf("eviction with ingress 1 %0d cycles ahead", lead);
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      open_ids.push_back(send(0, make_frame(stations[i].mac, 40, 16'h88B5)));
      tick(20);
    end
    tick(80);
    if (lead == 0) begin
      frame_c f [2];
      for (int p = 0; p < 2; p++) begin
        f[p] = make_frame(stations[NUM_CONTEXTS + p].mac, 40, 16'h88B5);
        f[p].sync = 400;
        newcomer[p] = send(p, f[p]);
      end
    end else begin
      newcomer[1] = send(1, make_frame(stations[NUM_CONTEXTS + 1].mac, 40, 16'h88B5));
      tick(lead);
      newcomer[0] = send(0, make_frame(stations[NUM_CONTEXTS].mac, 40, 16'h88B5));
    end
    wait_drain();

    if (!header_cycle_of.exists(newcomer[0]) || !header_cycle_of.exists(newcomer[1])) begin
      fail($sformatf("%s: header beats missing", name));
      return;
    end
    if (header_cycle_of[newcomer[0]] - header_cycle_of[newcomer[1]] != lead)
      fail($sformatf("%s: header beats %0d cycles apart", name, header_cycle_of[newcomer[0]] - header_cycle_of[newcomer[1]]));
    latest = header_cycle_of[newcomer[0]];
    foreach (open_ids[i]) begin
      if (!result_of.exists(open_ids[i])) begin
        fail($sformatf("%s: the stream opened %0d-th is missing", name, i));
      end else if (i < 2) begin
        if (result_of[open_ids[i]].start_cycle > latest + EVICTION_BOUND)
          fail($sformatf("%s: the %s oldest A-MSDU (context %0d) left %0d cycles after the newcomers", name,
                         (i == 0) ? "first" : "second", result_of[open_ids[i]].context_index,
                         result_of[open_ids[i]].start_cycle - latest));
      end else if (leave_delay(open_ids[i]) < EVICTION_TIMEOUT) begin
        fail($sformatf("%s: the A-MSDU opened %0d-th (context %0d) closed before its timeout", name, i,
                       result_of[open_ids[i]].context_index));
      end
    end
    for (int p = 0; p < 2; p++) check_newcomer(name, newcomer[p], p);
    $display("eviction: ingress 1 %0d cycles ahead, newcomers left %0d and %0d cycles after their header beats",
             lead, leave_delay(newcomer[0]), leave_delay(newcomer[1]));
  endtask

  // The oldest stream comes from one pipe, which then stays idle, and the other pipe opens every
  // other context and then brings a new stream. The idle pipe writes nothing, so the oldest one must
  // close, and no other. With never_used the idle pipe carries no frame at all, so that its
  // converter has held no request since reset.
  task automatic eviction_idle_round(int idle_pipe, bit never_used = 0); /*verilator no_inline_task*/
    string name;
    int busy_pipe;
    int oldest;
    int others [$];
    int newcomer;
    busy_pipe = 1 - idle_pipe;
    name = $sformatf("eviction with ingress %0d idle%s", idle_pipe, never_used ? " since reset" : "");
    oldest = send(never_used ? busy_pipe : idle_pipe, make_frame(stations[0].mac, 40, 16'h88B5));
    tick(20);
    for (int i = 1; i < NUM_CONTEXTS; i++) begin
      others.push_back(send(busy_pipe, make_frame(stations[i].mac, 40, 16'h88B5)));
      tick(20);
    end
    newcomer = send(busy_pipe, make_frame(stations[NUM_CONTEXTS].mac, 40, 16'h88B5));
    wait_drain();

    if (!result_of.exists(oldest) || !header_cycle_of.exists(newcomer)) begin
      fail($sformatf("%s: frames missing", name));
      return;
    end
    if (result_of[oldest].start_cycle > header_cycle_of[newcomer] + EVICTION_BOUND)
      fail($sformatf("%s: the oldest A-MSDU (context %0d) left %0d cycles after the frame that found no free context",
                     name, result_of[oldest].context_index, result_of[oldest].start_cycle - header_cycle_of[newcomer]));
    foreach (others[i]) begin
      if (result_of.exists(others[i]) && leave_delay(others[i]) < EVICTION_TIMEOUT)
        fail($sformatf("%s: the A-MSDU in context %0d closed in place of the oldest", name, result_of[others[i]].context_index));
    end
    check_newcomer(name, newcomer, busy_pipe);
    $display("%s: oldest A-MSDU left %0d cycles after the newcomer's header beat", name,
             result_of[oldest].start_cycle - header_cycle_of[newcomer]);
  endtask

  // Ingress 0 opens a new stream with every frame, and one new stream comes on ingress 1. Each frame
  // of ingress 0 closes the oldest context, so ingress 1 may wait for a few of them but not for the
  // whole stream.
  task automatic eviction_stream_round(); /*verilator no_inline_task*/
    int late;
    longint delay;
    for (int i = 0; i < 300; i++) void'(send(0, make_frame(stations[i % (2 * NUM_CONTEXTS)].mac, 40, 16'h88B5)));
    tick(300);
    late = send(1, make_frame(stations[2 * NUM_CONTEXTS].mac, 40, 16'h88B5));
    wait_drain(20000);
    delay = leave_delay(late);
    $display("eviction: ingress 1 among new streams of ingress 0 left %0d cycles after its header beat", delay);
    if (delay < 0) fail("eviction: the ingress 1 frame among new streams of ingress 0 is missing");
    else if (delay > 1000)
      fail($sformatf("eviction: the ingress 1 frame among new streams of ingress 0 left %0d cycles after its header beat", delay));
  endtask

  task automatic test_eviction(); /*verilator no_inline_task*/
    add_radio_stations(2 * NUM_CONTEXTS + 1);
    set_registers(3839, 2304, 63, EVICTION_TIMEOUT);
    eviction_idle_round(1, 1);
    for (int idle_pipe = 0; idle_pipe < 2; idle_pipe++) eviction_idle_round(idle_pipe);
    eviction_pair_round(0);
    eviction_pair_round(10);
    eviction_stream_round();
  endtask

  // ---------------------------------------------------------------- turns at one context

  // One pipe streams 64-byte frames of station s, and one frame of s comes on the other pipe,
  // followed by a frame of station t. The single frame must take its turn among the stream by its
  // header beat, within TURN_SLACK, and must not hold the frame behind it. The turn is taken at the
  // converters: a 64-byte frame needs five converter cycles for its four beats, so the stream's
  // headers reach their converter 17 cycles after the port, against 8 on an idle pipe, and 27
  // while the single frame holds the context.
  localparam int TURN_SLACK = 20;

  task automatic turns_round(int stream_pipe); /*verilator no_inline_task*/
    station_c s;
    station_c t;
    int other;
    int stream_ids [$];
    int single;
    int passer;
    int later_ahead;
    int earlier_behind;
    longint single_key;
    longint delay;
    s = stations[0];
    t = stations[1];
    other = 1 - stream_pipe;
    for (int i = 0; i < 400; i++) stream_ids.push_back(send(stream_pipe, make_frame(s.mac, 64, 16'h88B5)));
    tick(100);
    single = send(other, make_frame(s.mac, 40, 16'h88B5));
    passer = send(other, make_frame(t.mac, 40, 16'h88B5));
    wait_drain(20000);

    if (!result_of.exists(single) || !result_of.exists(passer)) begin
      fail($sformatf("turns: frames of ingress %0d missing", other));
      return;
    end
    delay = leave_delay(single);
    $display("turns: the ingress %0d frame left %0d cycles after its header beat, in subframe %0d", other, delay,
             result_of[single].position);
    if (delay > 300) fail($sformatf("turns: the ingress %0d frame of a stream on ingress %0d left %0d cycles after its header beat",
                                   other, stream_pipe, delay));

    // A-MSDUs of one stream leave in order, so start cycle and position give the order
    single_key = 64 * result_of[single].start_cycle + result_of[single].position;
    later_ahead = 0;
    earlier_behind = 0;
    foreach (stream_ids[i]) begin
      longint key;
      if (!result_of.exists(stream_ids[i])) continue;
      key = 64 * result_of[stream_ids[i]].start_cycle + result_of[stream_ids[i]].position;
      if (header_cycle_of[stream_ids[i]] > header_cycle_of[single] + TURN_SLACK && key < single_key) later_ahead++;
      if (header_cycle_of[stream_ids[i]] + TURN_SLACK < header_cycle_of[single] && key > single_key) begin
        earlier_behind++;
        $display("turns: frame %0d with its header beat %0d cycles earlier left in subframe %0d at %0d, the single frame in subframe %0d at %0d",
                 stream_ids[i], header_cycle_of[single] - header_cycle_of[stream_ids[i]], result_of[stream_ids[i]].position,
                 result_of[stream_ids[i]].start_cycle, result_of[single].position, result_of[single].start_cycle);
      end
    end
    if (later_ahead > 0)
      fail($sformatf("turns: the ingress %0d frame left behind %0d frames of ingress %0d whose header beats came more than %0d cycles after its own",
                     other, later_ahead, stream_pipe, TURN_SLACK));
    if (earlier_behind > 0)
      fail($sformatf("turns: the ingress %0d frame left ahead of %0d frames of ingress %0d whose header beats came more than %0d cycles before its own",
                     other, earlier_behind, stream_pipe, TURN_SLACK));
    if (result_of[passer].start_cycle - header_cycle_of[single] > timeout_of(model.regs) + 300)
      fail($sformatf("turns: a frame of another station behind it on ingress %0d left %0d cycles after its header beat",
                     other, result_of[passer].start_cycle - header_cycle_of[single]));
  endtask

  task automatic test_turns(); /*verilator no_inline_task*/
    add_radio_stations(2);
    set_registers(3839, 2304, 4, 100);
    turns_round(0);
    turns_round(1);
  endtask

  // ---------------------------------------------------------------- frames behind a drop

  localparam int DROP_TIMEOUT = 400;

  function automatic frame_c drop_frame(station_c s, int cause); /*verilator no_inline_task*/
    frame_c f;
    case (cause)
      0: begin
        f = make_frame(s.mac, 2000, 16'h88B5);
        f.user_drop = 1;
      end
      1: f = make_frame(s.mac, 2400, 16'h88B5);
      default: f = length_frame(s.mac, 1500, 1200);
    endcase
    return f;
  endfunction

  // A 34-byte frame right behind a dropped frame of its own stream opens a context of its own, so
  // it must leave as late as the same frame alone.
  task automatic test_dropped(); /*verilator no_inline_task*/
    string causes [3] = '{"tuser[1]", "an MSDU above the maximum", "a length field beyond the frame"};
    station_c s;
    add_radio_stations(1);
    s = stations[0];
    set_registers(3839, 2304, 16, DROP_TIMEOUT);
    for (int pipe = 0; pipe < 2; pipe++) begin
      int lone_id;
      longint lone;
      lone_id = send(pipe, length_frame(s.mac, 20, 34));
      wait_drain();
      lone = leave_delay(lone_id);
      $display("dropped: a lone frame on ingress %0d left %0d cycles after its header beat", pipe, lone);
      if (lone < DROP_TIMEOUT) fail($sformatf("dropped: a lone frame on ingress %0d left %0d cycles after its header beat", pipe, lone));
      for (int cause = 0; cause < 3; cause++) begin
        for (int gap = 0; gap <= 5; gap++) begin
          frame_c f;
          int id;
          longint delay;
          void'(send(pipe, drop_frame(s, cause)));
          f = length_frame(s.mac, 20, 34);
          f.gap = gap;
          id = send(pipe, f);
          wait_drain();
          delay = leave_delay(id);
          if (delay < 0)
            fail($sformatf("dropped: the frame %0d cycles behind a drop for %s on ingress %0d is missing", gap, causes[cause], pipe));
          else if (delay < lone - 2 || delay > lone + 2)
            fail($sformatf("dropped: on ingress %0d a frame %0d cycles behind a drop for %s left %0d cycles after its header beat, a lone one %0d",
                           pipe, gap, causes[cause], delay, lone));
        end
      end
    end
  endtask

  // ---------------------------------------------------------------- a frame ahead of a packet

  // A two-beat frame of station s on ingress 0 with a configuration packet right behind it, then
  // frames behind the packet. With MAX_SUBFRAMES the packet writes 2 over 1, so the frame ahead
  // must close after its own subframe and the two frames behind must share an A-MSDU. With
  // MAX_MSDU it writes a value below the frame's MSDU, so the frame ahead must be taken and the
  // same frame behind dropped.
  task automatic ahead_round(bit max_msdu, int length); /*verilator no_inline_task*/
    string name;
    station_c s;
    byte_queue_t commands;
    int ahead;
    int packet;
    int behind [2];
    int small_max;
    s = stations[0];
    small_max = length - 14 + 8 - 4;
    name = $sformatf("ahead of a packet that writes %s, %0d-byte frame", max_msdu ? "MAX_MSDU" : "MAX_SUBFRAMES", length);
    set_registers(3839, 2304, 1, 2000);
    tick(20);
    ahead = send(0, make_frame(s.mac, length, 16'h88B5));
    if (max_msdu) add_register_write(commands, 8'h01, small_max);
    else add_register_write(commands, 8'h02, 2);
    packet = send(0, config_frame(commands));
    if (max_msdu) begin
      behind[0] = send(0, make_frame(s.mac, length, 16'h88B5));
      behind[1] = send(0, length_frame(s.mac, length - 16, length));
    end else begin
      behind[0] = send(0, make_frame(s.mac, 40, 16'h88B5));
      behind[1] = send(0, make_frame(s.mac, 40, 16'h88B5));
    end
    wait_drain();

    if (header_cycle_of.exists(packet) && header_cycle_of.exists(ahead))
      $display("%s: packet %0d cycles after the frame's header beat", name, header_cycle_of[packet] - header_cycle_of[ahead]);
    if (!result_of.exists(ahead)) begin
      fail($sformatf("%s: the frame ahead did not leave", name));
    end else if (!max_msdu) begin
      if (result_of[ahead].count != 1 || leave_delay(ahead) > EVICTION_BOUND)
        fail($sformatf("%s: the frame ahead left in an A-MSDU of %0d subframes, %0d cycles after its header beat", name,
                       result_of[ahead].count, leave_delay(ahead)));
    end
    if (max_msdu) begin
      if (result_of.exists(behind[0])) fail($sformatf("%s: the same frame behind the packet was taken", name));
      if (!result_of.exists(behind[1])) fail($sformatf("%s: a frame within the new maximum behind the packet is missing", name));
    end else if (!result_of.exists(behind[0]) || !result_of.exists(behind[1])) begin
      fail($sformatf("%s: frames behind the packet missing", name));
    end else if (result_of[behind[0]].amsdu != result_of[behind[1]].amsdu || result_of[behind[0]].count != 2) begin
      fail($sformatf("%s: the two frames behind the packet left in A-MSDUs of %0d and %0d subframes", name,
                     result_of[behind[0]].count, result_of[behind[1]].count));
    end
  endtask

  task automatic test_ahead(); /*verilator no_inline_task*/
    add_radio_stations(1);
    for (int kind = 0; kind < 2; kind++) begin
      ahead_round(kind[0], 20);
      ahead_round(kind[0], 32);
    end
  endtask

  // ---------------------------------------------------------------- reset at a busy edge

  // Both pipes offer long frames, both egress ports send, and with descriptor_waiting a descriptor
  // is held. rst_n falls before edge E1, and the pipes keep offering beats through the reset. From
  // edge E5 on no port may complete a transfer. The descriptor is released for edge E5.
  task automatic reset_edge_round(bit descriptor_waiting); /*verilator no_inline_task*/
    int n;
    set_registers(3839, 2304, 1, 4000);
    add_radio_stations(4);
    for (int i = 0; i < 12; i++) begin
      for (int p = 0; p < 2; p++) void'(send(p, make_frame(stations[(2 * i + p) % 4].mac, 1500, 16'h88B5)));
    end
    n = 0;
    while (!(eg_tvalid[0] === 1'b1 && eg_tvalid[1] === 1'b1) && n < 1000) begin
      tick();
      n++;
    end
    if (descriptor_waiting) begin
      descriptor_hold = 1;
      n = 0;
      while (desc_valid !== 1'b1 && n < 400) begin
        tick();
        n++;
      end
    end
    n = 0;
    while (!(ig_tvalid[0] === 1'b1 && ig_tready[0] === 1'b1 && ig_tvalid[1] === 1'b1 && ig_tready[1] === 1'b1
             && eg_tvalid[0] === 1'b1 && (!descriptor_waiting || (eg_tvalid[1] === 1'b1 && desc_valid === 1'b1))) && n < 400) begin
      tick();
      n++;
    end
    if (n >= 400) begin
      fail($sformatf("reset_edge: no cycle with both pipes and the egress side busy (descriptor waiting %0d)", descriptor_waiting));
      descriptor_hold = 0;
      return;
    end

    rst_n = 0;
    send_queue0.delete();
    send_queue1.delete();
    for (int step = 1; step <= 8; step++) begin
      // values that edge E<step> samples
      if (step == 5)
        $display("reset_edge: before E5, ig_tready %b %b, eg_tvalid %b %b, desc_valid %b (descriptor waiting %0d)",
                 ig_tready[0], ig_tready[1], eg_tvalid[0], eg_tvalid[1], desc_valid, descriptor_waiting);
      if (step >= 5) begin
        for (int p = 0; p < 2; p++) begin
          if (ig_tvalid[p] === 1'b1 && ig_tready[p] !== 1'b0)
            fail($sformatf("reset_edge: ingress %0d takes a beat at edge E%0d after rst_n fell", p, step));
          if (eg_tvalid[p] !== 1'b0 && eg_tready[p] === 1'b1)
            fail($sformatf("reset_edge: egress %0d sends a beat at edge E%0d after rst_n fell", p, step));
        end
        if (desc_valid !== 1'b0 && desc_ready === 1'b1)
          fail($sformatf("reset_edge: a descriptor is taken at edge E%0d after rst_n fell", step));
      end
      @(negedge clk);
      // The bench drops tvalid once it sees the reset, so the beats are offered here.
      for (int p = 0; p < 2; p++) ig_tvalid[p] = 1'b1;
      if (step == 3) descriptor_hold = 0;
    end
    for (int p = 0; p < 2; p++) ig_tvalid[p] = 1'b0;
    rst_n = 1;
    shadow.delete();
    stations.delete();
    wait_ready();
  endtask

  task automatic test_reset_edge(); /*verilator no_inline_task*/
    reset_edge_round(0);
    reset_edge_round(1);
    set_registers(3839, 2304, 4, 300);
    add_radio_stations(4);
    random_traffic(20, 300, 0);
  endtask

  // ---------------------------------------------------------------- closes at the header step

  // cycles from the header beat of a frame that closes a context at its header step to the first
  // egress beat of the closed A-MSDU, on idle egress
  localparam int STEP_CLOSE_BOUND = 60;
  localparam int STEP_CLOSE_WAIT = 400;

  int     step_station = 0;
  longint step_close_delay [$];

  // The stream of a new station opens context place from pipe, behind one-frame fillers in the
  // contexts that the pipe takes first, which stay open on a long TIMEOUT. Then a frame of the
  // stream meets the open context after the station's entry was rewritten (step 1, a new key or a
  // new MAC) or after MAX_MSDU was raised from 500, so that it no longer fits (step 2). The context
  // must close at that frame's header step and send exactly the frames before it at once.
  task automatic step_close_round(int pipe, int place, bit by_entry, bit new_mac); /*verilator no_inline_task*/
    station_c s;
    station_c renewed;
    byte_queue_t commands;
    int earlier [$];
    int closer;
    int fillers;
    int n;
    longint waited;
    string step;
    string name;
    step = "step 2";
    if (by_entry) step = new_mac ? "step 1 (new MAC)" : "step 1 (new key)";
    name = $sformatf("closes: %s on ingress %0d in context %0d", step, pipe, place);
    set_registers(3839, by_entry ? 2304 : 500, 16, 3000);
    s = new_station(station_index(step_station % 4, 300 + step_station), step_station % 16);
    step_station++;
    add_station_write(commands, s);
    configure(commands);
    wait_sent();
    if (pipe == 1) tick(WINDOW_BEFORE + 8);

    // fillers, then the stream
    fillers = (pipe == 0) ? place : NUM_CONTEXTS - 1 - place;
    for (int i = 0; i < fillers; i++) void'(send(pipe, make_frame(stations[i].mac, 64, 16'h88B5)));
    for (int i = 0; i < (by_entry ? 2 : 4); i++) begin
      int length;
      length = by_entry ? rng.range(60, 200) : rng.range(400, 460);
      earlier.push_back(send(pipe, make_frame(s.mac, length, 16'h88B5)));
    end
    wait_sent();
    tick(30);

    // rewrite the entry or raise MAX_MSDU
    commands.delete();
    renewed = s;
    if (by_entry) begin
      renewed = new();
      renewed.station = s.station;
      renewed.key = (s.key + 5) % 16;
      if (new_mac) begin
        shadow.delete(s.address);
        add_table_write(commands, s.address, 64'd0);
        renewed = new_station(s.station, renewed.key);
      end else begin
        renewed.mac = s.mac;
        renewed.address = s.address;
        renewed.at_b = s.at_b;
        shadow[s.address] = make_entry(renewed.mac, renewed.station, renewed.key);
      end
      add_station_write(commands, renewed);
    end else begin
      add_register_write(commands, 8'h01, 2304);
    end
    configure(commands);
    wait_sent();
    if (pipe == 1) tick(WINDOW_BEFORE + 8);

    closer = send(pipe, make_frame(renewed.mac, 100, 16'h88B5));
    n = 0;
    while (!result_of.exists(earlier[0]) && n < STEP_CLOSE_WAIT) begin
      tick();
      n++;
    end

    // TIMEOUT at 1 closes the fillers and the closer's context
    write_register(8'h03, 1);
    wait_drain();
    foreach (earlier[i]) begin
      if (!result_of.exists(earlier[i])) begin
        fail($sformatf("%s: frame %0d of the stream is missing", name, i));
        return;
      end
    end
    if (!result_of.exists(closer)) begin
      fail($sformatf("%s: the closing frame is missing", name));
      return;
    end
    waited = result_of[earlier[0]].start_cycle - header_cycle_of[closer];
    if (result_of[earlier[0]].context_index != place)
      fail($sformatf("%s: the stream opened context %0d", name, result_of[earlier[0]].context_index));
    if (result_of[earlier[0]].count != earlier.size() || result_of[earlier[earlier.size() - 1]].amsdu != result_of[earlier[0]].amsdu)
      fail($sformatf("%s: the closed A-MSDU holds %0d subframes, not the %0d frames before the closing one", name,
                     result_of[earlier[0]].count, earlier.size()));
    if (result_of[closer].amsdu == result_of[earlier[0]].amsdu)
      fail($sformatf("%s: the closing frame joined the A-MSDU it closes", name));
    if (waited < 0 || waited > STEP_CLOSE_BOUND)
      fail($sformatf("%s: the closed A-MSDU started %0d cycles after the closing frame's header beat, not within %0d",
                     name, waited, STEP_CLOSE_BOUND));
    step_close_delay.push_back(waited);
  endtask

  task automatic test_closes(); /*verilator no_inline_task*/
    longint worst;
    add_radio_stations(NUM_CONTEXTS);
    for (int pipe = 0; pipe < 2; pipe++) begin
      for (int place = 0; place < NUM_CONTEXTS; place++) begin
        step_close_round(pipe, place, 0, 0);
        step_close_round(pipe, place, 1, place % 2 == 1);
      end
    end
    worst = 0;
    foreach (step_close_delay[i]) if (step_close_delay[i] > worst) worst = step_close_delay[i];
    $display("closes: %0d contexts closed at a header step, first egress beat at most %0d cycles after that header beat",
             step_close_delay.size(), worst);
  endtask

  // ---------------------------------------------------------------- the scheduler's second pick

  // order holds a frame of each A-MSDU, in close order. Egress 0 must take the first A-MSDU and
  // egress 1 the second once desc_ready rises. The rest must start in close order,
  // egress 0 first in one cycle, and each without a gap after the last beat before it on its port.
  function automatic bit check_queue_starts(string name, int order[$]); /*verilator no_inline_task*/
    foreach (order[i]) begin
      if (!result_of.exists(order[i])) begin
        fail($sformatf("%s: frame %0d missing", name, i));
        return 0;
      end
    end
    if (result_of[order[0]].port != 0 || result_of[order[1]].port != 1)
      fail($sformatf("%s: the long A-MSDUs left on egress %0d and %0d, not 0 and 1", name, result_of[order[0]].port,
                     result_of[order[1]].port));
    for (int i = 1; i < order.size(); i++) begin
      result_c older;
      result_c newer;
      older = result_of[order[i - 1]];
      newer = result_of[order[i]];
      if (newer.start_cycle < older.start_cycle || (newer.start_cycle == older.start_cycle && older.port != 0))
        fail($sformatf("%s: queued A-MSDU %0d started at %0d on egress %0d, the older %0d at %0d on egress %0d", name, i,
                       newer.start_cycle, newer.port, i - 1, older.start_cycle, older.port));
    end
    for (int i = 2; i < order.size(); i++) begin
      result_c r;
      longint previous_end;
      r = result_of[order[i]];
      previous_end = -1;
      for (int k = 0; k < order.size(); k++) begin
        result_c o;
        o = result_of[order[k]];
        if (k != i && o.port == r.port && o.end_cycle < r.start_cycle && o.end_cycle > previous_end) previous_end = o.end_cycle;
      end
      if (previous_end < 0) fail($sformatf("%s: queued A-MSDU %0d has no predecessor on egress %0d", name, i, r.port));
      else if (r.start_cycle - previous_end > BACK_TO_BACK_GAP)
        fail($sformatf("%s: egress %0d waited %0d cycles for queued A-MSDU %0d (context %0d)", name, r.port,
                       r.start_cycle - previous_end, i, r.context_index));
    end
    return 1;
  endfunction

  // Each port sends a short A-MSDU while desc_ready is low, so that neither is free until its
  // descriptor is taken. Two long A-MSDUs, the second shift rows longer, and NUM_CONTEXTS - 2
  // short ones of other stations close behind them. Once desc_ready rises, egress 0 takes the
  // first long one and egress 1 the second. The ports then free in one cycle or within a few
  // cycles of each other in either order, with tready high, so that their read FIFOs are nearly
  // empty and a port that takes its next A-MSDU late shows a gap. A port freed from a hold still
  // has a full read FIFO, which hides a late take. The queued ones must start in close order,
  // egress 0 first in one cycle, and each without a gap after the port's previous one.
  task automatic pick_round(int shift, int pattern); /*verilator no_inline_task*/
    int done;
    int order [$];
    int base;
    string name;
    name = $sformatf("picks: rows %0d apart, pattern %0d", shift, pattern);
    descriptor_hold = 1;
    for (int p = 0; p < 2; p++) begin
      done = amsdus_done[0] + amsdus_done[1];
      void'(send(0, make_frame(stations[p].mac, 64, 16'h88B5)));
      while (amsdus_done[0] + amsdus_done[1] == done) tick();
    end

    // long ones, then the queue, in close order
    base = rng.range(280, 320);
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      int length;
      int pipe;
      length = (i == 0) ? base : (i == 1) ? base + 16 * shift : 100;
      pipe = (pattern == 0) ? 0 : (pattern == 1) ? i % 2 : (i + 1) % 2;
      order.push_back(send(pipe, make_frame(stations[2 + i].mac, length, 16'h88B5)));
      wait_sent();
      tick(16);
    end
    tick(20);
    descriptor_hold = 0;
    wait_drain();

    if (!check_queue_starts(name, order)) return;
    $display("%s: long A-MSDUs ended at %0d and %0d, queued ones started at %0d on egress %0d and %0d on egress %0d", name,
             result_of[order[0]].end_cycle, result_of[order[1]].end_cycle, result_of[order[2]].start_cycle,
             result_of[order[2]].port, result_of[order[3]].start_cycle, result_of[order[3]].port);
  endtask

  task automatic test_picks(); /*verilator no_inline_task*/
    add_radio_stations(NUM_CONTEXTS + 2);
    set_registers(3839, 2304, 1, 6000);
    for (int pattern = 0; pattern < 3; pattern++) begin
      for (int shift = -3; shift <= 2; shift++) pick_round(shift, pattern);
    end
  endtask

  // ---------------------------------------------------------------- blocks of every slot

  // The first A-MSDU of a stream is held on egress port in entry slot of the port's list of
  // A-MSDUs in flight, which the port fills in the order in which it takes A-MSDUs, from entry 0
  // after a reset. The other port is idle when the second A-MSDU of the stream closes, and may not
  // start it before the first one's last beat. For egress 1, egress 0 is kept busy with a long
  // A-MSDU of another station while egress 1 takes its fillers and the first A-MSDU.
  task automatic slot_round(int port, int slot, station_c s); /*verilator no_inline_task*/
    int accepted [2];
    int tries;
    int first;
    int second;
    string name;
    name = $sformatf("slots: egress %0d, slot %0d", port, slot);
    if (port == 1) begin
      accepted = descriptors_accepted;
      egress_hold[0] = 1;
      void'(send(0, make_frame(stations[0].mac, 1500, 16'h88B5)));
      while (descriptors_accepted[0] == accepted[0]) tick();
    end

    // fillers up to the slot
    tries = 0;
    while (descriptors_accepted[port] % 8 != slot) begin
      accepted = descriptors_accepted;
      void'(send(0, make_frame(stations[1].mac, 64, 16'h88B5)));
      while (descriptors_accepted[0] + descriptors_accepted[1] == accepted[0] + accepted[1]) tick();
      tick(30);
      if (++tries > 16) begin
        fail($sformatf("%s: the fillers do not reach the slot", name));
        break;
      end
    end

    // the first A-MSDU, held
    accepted = descriptors_accepted;
    egress_hold[port] = 1;
    first = send(slot % 2, make_frame(s.mac, 600, 16'h88B5));
    while (descriptors_accepted[0] + descriptors_accepted[1] == accepted[0] + accepted[1]) tick();
    if (descriptors_accepted[port] == accepted[port]) fail($sformatf("%s: the first A-MSDU went to the other port", name));
    if (port == 1) begin
      int done;
      done = amsdus_done[0];
      egress_hold[0] = 0;
      while (amsdus_done[0] == done) tick();
      tick(4);
    end

    // the second one closes while the other port is idle
    second = send((slot + port) % 2, make_frame(s.mac, 100, 16'h88B5));
    wait_sent();
    tick(100);
    egress_hold[port] = 0;
    wait_drain();

    if (!result_of.exists(first) || !result_of.exists(second)) begin
      fail($sformatf("%s: frames missing", name));
      return;
    end
    if (result_of[first].port != port) fail($sformatf("%s: the first A-MSDU left on egress %0d", name, result_of[first].port));
    if (result_of[second].start_cycle <= result_of[first].end_cycle)
      fail($sformatf("%s: the second A-MSDU of station %0d started at %0d on egress %0d, before the first one ended at %0d",
                     name, s.station, result_of[second].start_cycle, result_of[second].port, result_of[first].end_cycle));
  endtask

  task automatic test_slots(); /*verilator no_inline_task*/
    int targets [8] = '{0, 2, 4, 6, 1, 3, 5, 7};
    add_radio_stations(6);
    set_registers(3839, 2304, 1, 6000);
    for (int port = 1; port >= 0; port--) begin
      foreach (targets[i]) slot_round(port, targets[i], stations[2 + i % 4]);
    end
    $display("slots: a held A-MSDU in every slot of both ports, its stream's next one closed behind it");
  endtask

  // ---------------------------------------------------------------- queue orders of contexts

  // With MAX_SUBFRAMES at 2, a stream of its own opens every context from ingress 0, so the stream
  // of context c is known, and its second frame closes the context. The second frames then come
  // in the order of contexts given. As in picks, the first two are long and take both ports once
  // desc_ready rises, and the ports free for the queue close together. The queue starts with
  // contexts oldest, older and newer, so the pick that follows the oldest one meets that pair.
  task automatic queue_order_round(int contexts[$], int shift, ref int ends[int]); /*verilator no_inline_task*/
    int done;
    int streams [$];
    int order [$];
    int base;
    string name;
    name = $sformatf("orders: contexts %0d, %0d, then %0d, %0d, %0d, rows %0d apart", contexts[0], contexts[1],
                     contexts[2], contexts[3], contexts[4], shift);
    descriptor_hold = 1;
    for (int p = 0; p < 2; p++) begin
      done = amsdus_done[0] + amsdus_done[1];
      void'(send(0, make_frame(stations[p].mac, 64, 16'h88B5)));
      void'(send(0, make_frame(stations[p].mac, 64, 16'h88B5)));
      while (amsdus_done[0] + amsdus_done[1] == done) tick();
    end

    // one open stream in every context
    for (int c = 0; c < NUM_CONTEXTS; c++) streams.push_back(send(0, make_frame(stations[2 + c].mac, 64, 16'h88B5)));
    wait_sent();

    // closes in the given order
    base = rng.range(280, 320);
    foreach (contexts[i]) begin
      int length;
      length = (i == 0) ? base : (i == 1) ? base + 16 * shift : 64;
      void'(send(0, make_frame(stations[2 + contexts[i]].mac, length, 16'h88B5)));
      order.push_back(streams[contexts[i]]);
      wait_sent();
      tick(16);
    end
    tick(20);
    descriptor_hold = 0;
    wait_drain();

    foreach (streams[c]) begin
      if (result_of.exists(streams[c]) && result_of[streams[c]].context_index != c)
        fail($sformatf("%s: the stream meant for context %0d opened context %0d", name, c,
                       result_of[streams[c]].context_index));
    end
    if (!check_queue_starts(name, order)) return;
    ends[int'(result_of[order[1]].end_cycle - result_of[order[0]].end_cycle)]++;
  endtask

  // Every ordered pair of contexts, older and newer, follows the oldest queued A-MSDU. The
  // contexts around them rotate from round to round. Rows -2, -1 and 0 free egress 1 a cycle
  // ahead, both ports in one cycle and egress 0 a cycle ahead, so that either port, or egress 1
  // beside egress 0, takes the second pick.
  task automatic test_orders(); /*verilator no_inline_task*/
    int rounds;
    int ends [int];
    string spread;
    add_radio_stations(NUM_CONTEXTS + 2);
    set_registers(3839, 2304, 2, 6000);
    rounds = 0;
    for (int older = 0; older < NUM_CONTEXTS; older++) begin
      for (int newer = 0; newer < NUM_CONTEXTS; newer++) begin
        int others [$];
        if (newer == older) continue;
        for (int c = 0; c < NUM_CONTEXTS; c++) begin
          if (c != older && c != newer) others.push_back(c);
        end
        for (int shift = -2; shift <= 0; shift++) begin
          int contexts [$];
          foreach (others[i]) contexts.push_back(others[(i + rounds) % others.size()]);
          contexts.insert(3, older);
          contexts.insert(4, newer);
          queue_order_round(contexts, shift, ends);
          rounds++;
        end
      end
    end
    spread = "";
    foreach (ends[d]) spread = {spread, $sformatf(" %0d:%0d", d, ends[d])};
    $display("orders: %0d rounds, every ordered pair of contexts behind the oldest, long A-MSDUs ended apart (cycles:rounds)%s",
             rounds, spread);
  endtask

  // ---------------------------------------------------------------- pipes out of step

  localparam int SPREAD_FRAMES = 120;

  // ingress cycles C of a frame by the egress condition
  function automatic int frame_cycles(frame_c f); /*verilator no_inline_task*/
    outcome_c o;
    int beats;
    int chunks;
    int cycles;
    o = model.evaluate_at(f.data, 0, cycle);
    beats = (f.data.size() + 15) / 16;
    chunks = (o.subframe.size() + 15) / 16;
    cycles = beats + (chunks > beats);
    return (cycles < 3) ? 3 : cycles;
  endfunction

  // One stream on each pipe, the late pipe's first header beat taken lag cycles after the other's
  task automatic spread_round(int bytes, int late, int lag); /*verilator no_inline_task*/
    int ids [2][$];
    int bound [2];
    int amsdus [2];
    int offset;
    string name;
    name = $sformatf("spread: %0d-byte frames, ingress %0d late by %0d", bytes, late, lag);
    for (int p = 0; p < 2; p++) begin
      bound[p] = 0;
      amsdus[p] = amsdus_done[p];
    end
    for (int i = 0; i < SPREAD_FRAMES; i++) begin
      for (int p = 0; p < 2; p++) begin
        frame_c f;
        f = make_frame(stations[p].mac, bytes, 16'h0800, 0, 0, 0);
        if (i == 0 && p == late) f.gap = lag;
        bound[p] += frame_cycles(f);
        ids[p].push_back(send(p, f));
      end
    end
    wait_sent();

    offset = int'(header_cycle_of[ids[late][0]] - header_cycle_of[ids[1 - late][0]]);
    if (offset != lag) fail($sformatf("%s: the first header beats were taken %0d cycles apart", name, offset));
    for (int p = 0; p < 2; p++) begin
      int cycles;
      cycles = int'(last_cycle_of[ids[p][SPREAD_FRAMES - 1]] - header_cycle_of[ids[p][0]]) + 1;
      $display("%s: ingress %0d took %0d cycles for %0d frames, bound %0d", name, p, cycles, SPREAD_FRAMES, bound[p]);
      if (cycles > bound[p])
        fail($sformatf("%s: ingress %0d took %0d cycles for %0d frames, bound %0d", name, p, cycles, SPREAD_FRAMES, bound[p]));
    end
    wait_drain();
    $display("%s: %0d A-MSDUs on egress 0, %0d on egress 1", name, amsdus_done[0] - amsdus[0], amsdus_done[1] - amsdus[1]);
  endtask

  // Both sizes meet the three rules of Throughput, with nothing to spare in hce. A-MSDUs of 9 and
  // 12 rows hold a context for H = 29 and 33 cycles and each pipe opens one every 12, so six are
  // held at once, and the 32-byte frames take exactly as many cycles as their 12 rows.
  task automatic test_spread(); /*verilator no_inline_task*/
    set_registers(3839, 2304, 4, 4096);
    add_radio_stations(2);

    // Start on an idle engine so that both first header beats are taken in the planned cycles.
    // Right after the configuration packet, ingress 0 took its next header beat 11 cycles late.
    tick(WINDOW_BEFORE);
    spread_round(17, 1, 8);
    spread_round(17, 0, 8);
    spread_round(32, 0, 12);
    spread_round(32, 1, 12);
  endtask

  // check values of both hashes over "123456789"
  function automatic void check_hashes(); /*verilator no_inline_task*/
    byte_queue_t text;
    for (int i = 1; i <= 9; i++) text.push_back(8'h30 + 8'(i));
    if (crc16(16'h1021, text) != 16'h31C3) fail($sformatf("hash A check value %04x", crc16(16'h1021, text)));
    if (crc16(16'h8005, text) != 16'hFEE8) fail($sformatf("hash B check value %04x", crc16(16'h8005, text)));
  endfunction

endmodule
