// Rate probe: streams of equal frames, back to back on both ingress pipes from the same cycle, and
// the cycles that each pipe takes for them, against what the rules of the interface
// specification's Throughput section give. A second mode sends a dropped frame and then a frame of
// another station after a chosen gap, and prints the context that the second frame's A-MSDU
// gets. The probe measures; it judges nothing, and scripts/rate_sweep.py reads its lines.
module hce_rate_tb;
  // verilator lint_off IMPURE
  timeunit 1ns;
  timeprecision 1ps;

  import hce_model_pkg::*;

`ifdef HCE_C8
  localparam int NUM_CONTEXTS = 8;
  localparam string PRODUCT = "hce_c8";
`elsif HCE_1G2
  localparam int NUM_CONTEXTS = 6;
  localparam string PRODUCT = "hce_1g2";
`else
  localparam int NUM_CONTEXTS = 6;
  localparam string PRODUCT = "hce";
`endif

  localparam int MAX_CYCLES = 400000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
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
  logic         desc_ready = 1'b1;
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
    .scan_en    (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  always #0.5 clk = ~clk;

  // ---------------------------------------------------------------- settings

  string mode;
  int    frame_bytes;
  int    subframes;
  int    streams;
  int    frames;
  int    timeout;
  int    amsdu_limit;
  int    max_msdu;
  int    gap;
  int    drop_bytes;
  int    drop_pipe;
  int    drop_kind;
  int    length_field;
  int    seed;
  int    with_vlan;
  int    skew;
  int    next_bytes;

  initial begin
    if (!$value$plusargs("mode=%s", mode)) mode = "rate";
    if (!$value$plusargs("bytes=%d", frame_bytes)) frame_bytes = 32;
    if (!$value$plusargs("subframes=%d", subframes)) subframes = 4;
    if (!$value$plusargs("streams=%d", streams)) streams = 1;
    if (!$value$plusargs("frames=%d", frames)) frames = 240;
    if (!$value$plusargs("timeout=%d", timeout)) timeout = 4096;
    if (!$value$plusargs("limit=%d", amsdu_limit)) amsdu_limit = 3839;
    if (!$value$plusargs("max_msdu=%d", max_msdu)) max_msdu = 2304;
    if (!$value$plusargs("gap=%d", gap)) gap = 4;
    if (!$value$plusargs("drop_bytes=%d", drop_bytes)) drop_bytes = 100;
    if (!$value$plusargs("drop_pipe=%d", drop_pipe)) drop_pipe = 0;
    // 0: tuser[1] on the last beat, 1: MSDU above MAX_MSDU, 2: length field above the frame,
    // 3: none of these (a tagged frame of 17 bytes is dropped as too short)
    if (!$value$plusargs("drop_kind=%d", drop_kind)) drop_kind = 0;
    if (!$value$plusargs("length_field=%d", length_field)) length_field = 1500;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    // 1: the dropped frame carries a VLAN tag of priority 0
    if (!$value$plusargs("tagged=%d", with_vlan)) with_vlan = 0;
    // cycles by which ingress 1's first frame follows ingress 0's in the rate mode; below zero,
    // ingress 0's first frame follows ingress 1's by -skew cycles
    if (!$value$plusargs("skew=%d", skew)) skew = 0;
    // size of the frame that follows the dropped one
    if (!$value$plusargs("next_bytes=%d", next_bytes)) next_bytes = 40;
  end

  // ---------------------------------------------------------------- frames

  typedef struct {
    byte_queue_t data;
    bit          config_packet;
    bit          user_drop;
    int          start;  // earliest cycle of the header beat, 0 for back to back
  } frame_t;

  frame_t queue [2][$];
  rng_c   rng;

  function automatic frame_t make_frame(logic [47:0] da, int length, logic [15:0] type_length, bit with_tag = 0); /*verilator no_inline_task*/
    frame_t f;
    f.config_packet = 0;
    f.user_drop = 0;
    f.start = 0;
    f.data = mac_bytes(da);
    for (int i = 0; i < 6; i++) f.data.push_back(8'(rng.next()));
    f.data[6] = {f.data[6][7:2], 2'b10};
    if (with_tag) begin
      f.data.push_back(8'h81);
      f.data.push_back(8'h00);
      f.data.push_back(8'h00);
      f.data.push_back(8'(rng.next()));
    end
    f.data.push_back(type_length[15:8]);
    f.data.push_back(type_length[7:0]);
    while (f.data.size() < length) f.data.push_back(8'(rng.next()));
    while (f.data.size() > length) void'(f.data.pop_back());
    // an untagged IPv4 frame of DSCP 0, which the reset maps send as TID 0
    if (type_length == 16'h0800 && length >= 16) begin
      f.data[14] = 8'h45;
      f.data[15] = 8'h00;
    end
    return f;
  endfunction

  logic [47:0] station_mac [$];
  bit          used_address [int];

  // table entries for count stations, each at its A address, and the registers
  function automatic frame_t setup_packet(int count); /*verilator no_inline_task*/
    frame_t f;
    f.config_packet = 1;
    f.user_drop = 0;
    f.start = 0;
    add_register_write(f.data, 8'h00, 64'(amsdu_limit));
    add_register_write(f.data, 8'h01, 64'(max_msdu));
    add_register_write(f.data, 8'h02, 64'(subframes));
    add_register_write(f.data, 8'h03, 64'(timeout));
    while (station_mac.size() < count) begin
      logic [47:0] mac;
      mac = 48'(rng.wide());
      mac[40] = 1'b0;
      if (used_address.exists(address_a(mac))) continue;
      used_address[address_a(mac)] = 1;
      add_table_write(f.data, address_a(mac), make_entry(mac, 16 + station_mac.size(), station_mac.size() % 16));
      station_mac.push_back(mac);
    end
    return f;
  endfunction

  // ---------------------------------------------------------------- ports

  frame_t drive [2];
  bit     driving [2];
  int     beat [2];
  longint cycle = 0;
  longint first_header [2];
  longint last_beat [2];
  longint header_cycle [2][$];
  int     frames_taken [2];
  bit     measuring = 0;

  function automatic void present(int p); /*verilator no_inline_task*/
    int first;
    int count;
    first = 16 * beat[p];
    count = drive[p].data.size() - first;
    if (count > 16) count = 16;
    for (int i = 0; i < 16; i++) ig_tdata[p][8*i +: 8] <= (i < count) ? drive[p].data[first + i] : 8'h00;
    ig_tkeep[p] <= 16'((32'd1 << count) - 1);
    ig_tlast[p] <= (first + count >= drive[p].data.size());
    ig_tuser[p] <= {(first + count >= drive[p].data.size()) && drive[p].user_drop, beat[p] == 0 && drive[p].config_packet};
    ig_tvalid[p] <= 1'b1;
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (driving[p] && ig_tvalid[p] === 1'b1 && ig_tready[p] === 1'b1) begin
        if (beat[p] == 0 && !drive[p].config_packet) begin
          if (frames_taken[p] == 0) first_header[p] = cycle;
          header_cycle[p].push_back(cycle);
        end
        beat[p]++;
        if (16 * beat[p] >= drive[p].data.size()) begin
          if (!drive[p].config_packet) begin
            frames_taken[p]++;
            last_beat[p] = cycle;
          end
          driving[p] = 0;
        end
      end
      if (!driving[p] && queue[p].size() > 0 && cycle >= queue[p][0].start && rst_n) begin
        drive[p] = queue[p].pop_front();
        driving[p] = 1;
        beat[p] = 0;
      end
      if (driving[p]) present(p);
      else ig_tvalid[p] <= 1'b0;
      eg_tready[p] <= 1'b1;
    end
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------- descriptors

  descriptor_t descriptors [$];
  longint      descriptor_cycle [$];
  int          subframes_out = 0;

  always @(posedge clk) begin
    if (rst_n && desc_valid === 1'b1 && desc_ready) begin
      descriptor_t d;
      d = desc_data;
      descriptors.push_back(d);
      descriptor_cycle.push_back(cycle);
      subframes_out += int'(d.count);
      if (mode != "rate")
        $display("DESCRIPTOR cycle=%0d station=%0d context=%0d count=%0d length=%0d port=%0d",
                 cycle, d.station, d.context_index, d.count, d.length, d.port);
    end
  end

  // the cycles in which the converters take a header beat, for the drop mode
`ifdef HCE_C8
  `define HCE_SCOPE dut.u_hce
`elsif HCE_1G2
  `define HCE_SCOPE dut.u_hce
`else
  `define HCE_SCOPE dut
`endif
  always @(posedge clk) begin
    if (rst_n && mode != "rate") begin
      if (`HCE_SCOPE.u_aggregate.g_pipe[0].u_converter.take_first) $display("TAKE pipe=0 cycle=%0d", cycle);
      if (`HCE_SCOPE.u_aggregate.g_pipe[1].u_converter.take_first) $display("TAKE pipe=1 cycle=%0d", cycle);
    end
  end

  // Context states cycle by cycle, with +trace=1: a line whenever a vector changes. Letters a
  // (active), c (closing) and q (queued) by context from 0, '.' for free; then each pipe's take of
  // a header beat (t), waiting request (r) and grant (g), each port's start (s), whether the flush
  // may start an A-MSDU on it (p) and its tvalid (v), and the ingress ports' tready (R).
  int trace;
  string trace_before = "";
  initial if (!$value$plusargs("trace=%d", trace)) trace = 0;
  always @(posedge clk) begin
    if (rst_n && trace != 0) begin
      string line;
      line = "";
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        if (`HCE_SCOPE.u_aggregate.u_contexts.queued[c]) line = {line, "q"};
        else if (`HCE_SCOPE.u_aggregate.u_contexts.closing[c]) line = {line, "c"};
        else if (`HCE_SCOPE.u_aggregate.u_contexts.active[c]) line = {line, "a"};
        else line = {line, "."};
      end
      line = {line, " ",
              `HCE_SCOPE.u_aggregate.g_pipe[0].u_converter.take_first ? "t" : "-",
              `HCE_SCOPE.u_aggregate.u_contexts.ready[0] ? "r" : "-",
              `HCE_SCOPE.u_aggregate.u_contexts.grant_valid[0] ? "g" : "-", " ",
              `HCE_SCOPE.u_aggregate.g_pipe[1].u_converter.take_first ? "t" : "-",
              `HCE_SCOPE.u_aggregate.u_contexts.ready[1] ? "r" : "-",
              `HCE_SCOPE.u_aggregate.u_contexts.grant_valid[1] ? "g" : "-", " ",
              `HCE_SCOPE.u_drain.u_flush.start[0] ? "s" : "-",
              `HCE_SCOPE.u_drain.u_flush.start[1] ? "s" : "-", " ",
              `HCE_SCOPE.u_drain.u_flush.port_ready[0] ? "p" : "-",
              `HCE_SCOPE.u_drain.u_flush.port_ready[1] ? "p" : "-", " ",
              eg_tvalid[0] === 1'b1 ? "v" : "-", eg_tvalid[1] === 1'b1 ? "v" : "-", " ",
              ig_tready[0] === 1'b1 ? "R" : "-", ig_tready[1] === 1'b1 ? "R" : "-"};
      if (line != trace_before) $display("TRACE %0d %s", cycle, line);
      trace_before = line;
    end
  end

  // ---------------------------------------------------------------- runs

  task automatic wait_cycles(int n); /*verilator no_inline_task*/
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_idle(); /*verilator no_inline_task*/
    while (queue[0].size() > 0 || queue[1].size() > 0 || driving[0] || driving[1]) wait_cycles(1);
  endtask

  // beats and the ingress cycles C of one frame by the first rule
  function automatic int frame_cycles(int length); /*verilator no_inline_task*/
    int beats;
    int chunks;
    int c;
    beats = (length + 15) / 16;
    chunks = (length - 14 + 8 + 14 + 15) / 16;
    c = beats + (chunks > beats);
    return (c < 3) ? 3 : c;
  endfunction

  task automatic run_rate(); /*verilator no_inline_task*/
    int count;
    int c;
    int early;
    int early_first;
    int closed_in_time;
    int counts [int];
    int ports [2];
    string histogram;
    longint end_cycle;
    count = 2 * streams;
    queue[0].push_back(setup_packet(count));
    wait_idle();
    wait_cycles(300);
    // both pipes start in the same cycle, or ingress 1 skew cycles later (ingress 0 -skew cycles
    // later where skew is below zero)
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < frames; i++) begin
        frame_t f;
        f = make_frame(station_mac[p * streams + i % streams], frame_bytes, 16'h0800);
        f.start = cycle + 2 + ((p == 1 && skew > 0) ? skew : (p == 0 && skew < 0) ? -skew : 0);
        queue[p].push_back(f);
      end
    end
    wait_idle();
    end_cycle = (last_beat[0] > last_beat[1]) ? last_beat[0] : last_beat[1];
    // the last partial A-MSDUs leave at the timeout
    while (subframes_out < 2 * frames && cycle < end_cycle + timeout + 2000) wait_cycles(1);
    c = frame_cycles(frame_bytes);
    early = 0;
    early_first = 0;
    closed_in_time = 0;
    foreach (descriptors[i]) begin
      int n;
      n = int'(descriptors[i].count);
      counts[n] = counts.exists(n) ? counts[n] + 1 : 1;
      if (descriptor_cycle[i] <= end_cycle) begin
        closed_in_time++;
        if (n < subframes) begin
          early++;
          if (i < 19) early_first++;
        end
      end
    end
    ports[0] = 0;
    ports[1] = 0;
    foreach (descriptors[i]) ports[descriptors[i].port]++;
    histogram = "";
    foreach (counts[n]) histogram = {histogram, $sformatf(" %0dx%0d", counts[n], n)};
    for (int p = 0; p < 2; p++)
      $display("RATE product=%s bytes=%0d subframes=%0d streams=%0d pipe=%0d frames=%0d cycles=%0d rule=%0d skew=%0d",
               PRODUCT, frame_bytes, subframes, streams, p, frames_taken[p], last_beat[p] - first_header[p] + 1,
               frames * c, skew);
    $display("AMSDUS product=%s bytes=%0d subframes=%0d streams=%0d total=%0d before_end=%0d early=%0d early_first19=%0d out=%0d of %0d port0=%0d port1=%0d counts:%s",
             PRODUCT, frame_bytes, subframes, streams, descriptors.size(), closed_in_time, early, early_first,
             subframes_out, 2 * frames, ports[0], ports[1], histogram);
  endtask

  // a dropped frame of station 0, then after gap cycles a frame of station 1, on one pipe
  task automatic run_drop(); /*verilator no_inline_task*/
    frame_t dropped;
    frame_t next;
    int p;
    p = drop_pipe;
    queue[0].push_back(setup_packet(2));
    wait_idle();
    wait_cycles(300);
    case (drop_kind)
      1: dropped = make_frame(station_mac[0], drop_bytes, 16'h88B5, with_vlan != 0);
      2: dropped = make_frame(station_mac[0], drop_bytes, 16'(length_field), with_vlan != 0);
      3: dropped = make_frame(station_mac[0], drop_bytes, 16'h88B5, with_vlan != 0);
      default: begin
        dropped = make_frame(station_mac[0], drop_bytes, 16'h88B5, with_vlan != 0);
        dropped.user_drop = 1;
      end
    endcase
    queue[p].push_back(dropped);
    wait_idle();
    next = make_frame(station_mac[1], next_bytes, 16'h88B5);
    // the header beat is accepted gap cycles after the edge that accepted the last beat
    next.start = last_beat[p] + gap - 1;
    $display("DROP product=%s pipe=%0d kind=%0d bytes=%0d tagged=%0d last_beat=%0d gap=%0d", PRODUCT, p, drop_kind,
             drop_bytes, with_vlan, last_beat[p], gap);
    queue[p].push_back(next);
    wait_idle();
    $display("NEXT header=%0d", header_cycle[p][header_cycle[p].size() - 1]);
    wait_cycles(timeout + 400);
  endtask

  initial begin
    rng = new(longint'(seed));
    for (int p = 0; p < 2; p++) begin
      ig_tvalid[p] = 1'b0;
      ig_tdata[p] = '0;
      ig_tkeep[p] = '0;
      ig_tuser[p] = '0;
      ig_tlast[p] = 1'b0;
      eg_tready[p] = 1'b1;
      driving[p] = 0;
      frames_taken[p] = 0;
    end
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    while (ig_tready[0] !== 1'b1) begin
      @(negedge clk);
      if (cycle > 2000) $fatal(1, "tready does not rise after reset");
    end
    if (mode == "rate") run_rate();
    else run_drop();
    $display("RATE PROBE END");
    $finish;
  end

  always @(posedge clk) if (cycle > MAX_CYCLES) $fatal(1, "probe ran past %0d cycles", MAX_CYCLES);
endmodule
