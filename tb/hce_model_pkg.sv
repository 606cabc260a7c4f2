// Reference model of the header conversion and aggregation engine
package hce_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef byte unsigned byte_queue_t[$];

  localparam int HEADER_BYTES = 26;
  localparam int AMSDU_LIMIT_TOP = 3839;
  localparam int AMSDU_LIMIT_BOTTOM = 64;
  localparam int MAX_MSDU_TOP = 2304;

  // pseudo-random numbers (xorshift64*), the same in every simulator
  class rng_c;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      longint unsigned product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function longint unsigned wide();
      longint unsigned high;
      high = next();
      return (high << 32) | next();
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  function automatic bit bytes_equal(byte_queue_t a, byte_queue_t b); /*verilator no_inline_task*/
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] != b[i]) return 0;
    return 1;
  endfunction

  // hashes
  function automatic logic [15:0] crc16(logic [15:0] polynomial, byte_queue_t data); /*verilator no_inline_task*/
    logic [15:0] crc;
    crc = '0;
    foreach (data[i]) begin
      crc ^= {data[i], 8'h00};
      for (int b = 0; b < 8; b++) begin
        crc = crc[15] ? ((crc << 1) ^ polynomial) : (crc << 1);
      end
    end
    return crc;
  endfunction

  function automatic byte_queue_t mac_bytes(logic [47:0] mac); /*verilator no_inline_task*/
    byte_queue_t bytes;
    for (int i = 5; i >= 0; i--) bytes.push_back(mac[8*i +: 8]);
    return bytes;
  endfunction

  function automatic logic [15:0] hash_a(logic [47:0] mac); /*verilator no_inline_task*/
    return crc16(16'h1021, mac_bytes(mac));
  endfunction

  function automatic logic [15:0] hash_b(logic [47:0] mac); /*verilator no_inline_task*/
    return crc16(16'h8005, mac_bytes(mac));
  endfunction

  // table address: bank in bits 10:8, row in bits 7:0
  function automatic int address_a(logic [47:0] mac); /*verilator no_inline_task*/
    logic [15:0] a;
    a = hash_a(mac);
    return int'({a[10:8], a[7:0]});
  endfunction

  function automatic int address_b(logic [47:0] mac); /*verilator no_inline_task*/
    logic [15:0] a;
    logic [15:0] b;
    logic [2:0] bank;
    a = hash_a(mac);
    b = hash_b(mac);
    bank = a[10:8] ^ {b[10:9], 1'b1};
    return int'({bank, b[7:0]});
  endfunction

  function automatic logic [63:0] make_entry(logic [47:0] mac, int station, int key); /*verilator no_inline_task*/
    logic [10:0] station_bits;
    logic [3:0] key_bits;
    station_bits = station[10:0];
    key_bits = key[3:0];
    return {1'b1, key_bits, station_bits, mac};
  endfunction

  // registers as written, clamped on use
  typedef struct packed {
    logic [11:0]      amsdu_limit;
    logic [11:0]      max_msdu;
    logic [5:0]       max_subframes;
    logic [15:0]      timeout;
    logic [31:0]      pcp_map;
    logic [3:0][63:0] dscp_map;
    logic [3:0][47:0] bssid;
  } regs_t;

  function automatic regs_t reset_regs(); /*verilator no_inline_task*/
    regs_t r;
    r.amsdu_limit = 12'd3839;
    r.max_msdu = 12'd2304;
    r.max_subframes = 6'd16;
    r.timeout = 16'd4096;
    r.pcp_map = 32'h7654_3210;
    for (int k = 0; k < 4; k++) begin
      r.dscp_map[k] = {{8{4'(2 * k + 1)}}, {8{4'(2 * k)}}};
    end
    r.bssid = '0;
    return r;
  endfunction

  function automatic int limit_of(regs_t r); /*verilator no_inline_task*/
    if (r.amsdu_limit > AMSDU_LIMIT_TOP) return AMSDU_LIMIT_TOP;
    if (r.amsdu_limit < AMSDU_LIMIT_BOTTOM) return AMSDU_LIMIT_BOTTOM;
    return int'(r.amsdu_limit);
  endfunction

  function automatic int max_msdu_of(regs_t r); /*verilator no_inline_task*/
    return (r.max_msdu > MAX_MSDU_TOP) ? MAX_MSDU_TOP : int'(r.max_msdu);
  endfunction

  function automatic int effective_max_of(regs_t r); /*verilator no_inline_task*/
    int m;
    m = max_msdu_of(r);
    return (limit_of(r) - 14 < m) ? limit_of(r) - 14 : m;
  endfunction

  function automatic int subframes_of(regs_t r); /*verilator no_inline_task*/
    return (r.max_subframes == 0) ? 1 : int'(r.max_subframes);
  endfunction

  function automatic int timeout_of(regs_t r); /*verilator no_inline_task*/
    return (r.timeout == 0) ? 1 : int'(r.timeout);
  endfunction

  function automatic int pad_of(int length); /*verilator no_inline_task*/
    return (4 - length % 4) % 4;
  endfunction

  function automatic regs_t write_register(regs_t r, int address, logic [63:0] value); /*verilator no_inline_task*/
    case (address)
      8'h00: r.amsdu_limit = value[11:0];
      8'h01: r.max_msdu = value[11:0];
      8'h02: r.max_subframes = value[5:0];
      8'h03: r.timeout = value[15:0];
      8'h04: r.pcp_map = value[31:0];
      8'h08, 8'h09, 8'h0A, 8'h0B: r.dscp_map[address - 8'h08] = value;
      8'h10, 8'h11, 8'h12, 8'h13: r.bssid[address - 8'h10] = value[47:0];
      default: ;
    endcase
    return r;
  endfunction

  // configuration commands, one 16-byte beat each
  function automatic void add_register_write(ref byte_queue_t packet, input int address, input logic [63:0] value); /*verilator no_inline_task*/
    packet.push_back(8'h01);
    packet.push_back(8'(address));
    for (int i = 2; i < 8; i++) packet.push_back(8'h00);
    for (int i = 0; i < 8; i++) packet.push_back(value[8*i +: 8]);
  endfunction

  function automatic void add_table_write(ref byte_queue_t packet, input int address, input logic [63:0] entry); /*verilator no_inline_task*/
    packet.push_back(8'h02);
    packet.push_back(8'h00);
    packet.push_back(8'(address));
    packet.push_back(8'(address >> 8));
    for (int i = 4; i < 8; i++) packet.push_back(8'h00);
    for (int i = 0; i < 8; i++) packet.push_back(entry[8*i +: 8]);
  endfunction

  function automatic void add_no_operation(ref byte_queue_t packet, input byte unsigned code); /*verilator no_inline_task*/
    packet.push_back(code);
    for (int i = 1; i < 16; i++) packet.push_back(8'(i * 37));
  endfunction

  // what one frame becomes
  class outcome_c;
    bit          drop;
    string       reason;
    int          station;
    int          key;
    logic [47:0] mac;
    int          tid;
    int          msdu_length;
    int          effective_max;
    int          limit;
    byte_queue_t subframe;

    function bit same(outcome_c other);
      if (drop != other.drop) return 0;
      if (drop) return 1;
      return station == other.station && key == other.key && mac == other.mac && tid == other.tid
          && effective_max == other.effective_max && limit == other.limit && bytes_equal(subframe, other.subframe);
    endfunction
  endclass

  // tagged, type or length, TID
  function automatic bit is_tagged(byte_queue_t frame); /*verilator no_inline_task*/
    return frame.size() >= 14 && frame[12] == 8'h81 && frame[13] == 8'h00;
  endfunction

  function automatic int tid_of(byte_queue_t frame, regs_t r); /*verilator no_inline_task*/
    logic [15:0] type_length;
    logic [5:0] dscp;
    logic [2:0] pcp;
    if (is_tagged(frame)) begin
      pcp = frame[14][7:5];
      return int'(r.pcp_map[4*pcp +: 4]);
    end
    type_length = {frame[12], frame[13]};
    if (type_length == 16'h0800) begin
      dscp = frame[15][7:2];
    end else if (type_length == 16'h86DD) begin
      dscp = {frame[14][3:0], frame[15][7:6]};
    end else begin
      return 0;
    end
    return int'(r.dscp_map[dscp[5:4]][4*dscp[3:0] +: 4]);
  endfunction

  // conversion of one frame under one register and table state
  function automatic outcome_c evaluate(byte_queue_t frame, bit user_drop, regs_t r,
                                        logic [63:0] entry_a, logic [63:0] entry_b);
    outcome_c o;
    logic [47:0] da;
    int start;
    int length_field;
    int following;
    int msdu;

    o = new();
    o.drop = 1;
    if (frame.size() <= 16) begin
      o.reason = "runt";
      return o;
    end

    da = {frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]};
    if (entry_a[63] && entry_a[47:0] == da) begin
      o.station = int'(entry_a[58:48]);
      o.key = int'(entry_a[62:59]);
    end else if (entry_b[63] && entry_b[47:0] == da) begin
      o.station = int'(entry_b[58:48]);
      o.key = int'(entry_b[62:59]);
    end else begin
      o.reason = "miss";
      return o;
    end
    o.mac = da;

    if (is_tagged(frame) && frame.size() < 18) begin
      o.reason = "short tag";
      return o;
    end
    start = is_tagged(frame) ? 16 : 12;
    length_field = int'({frame[start], frame[start + 1]});
    following = frame.size() - start - 2;
    o.tid = tid_of(frame, r);
    o.effective_max = effective_max_of(r);
    o.limit = limit_of(r);

    for (int i = 0; i < 12; i++) o.subframe.push_back(frame[i]);
    if (length_field <= 1500) begin
      if (length_field > following) begin
        o.reason = "short length";
        return o;
      end
      msdu = length_field;
      o.subframe.push_back(8'(msdu >> 8));
      o.subframe.push_back(8'(msdu));
      for (int i = 0; i < msdu; i++) o.subframe.push_back(frame[start + 2 + i]);
    end else begin
      msdu = following + 8;
      o.subframe.push_back(8'(msdu >> 8));
      o.subframe.push_back(8'(msdu));
      o.subframe.push_back(8'hAA);
      o.subframe.push_back(8'hAA);
      o.subframe.push_back(8'h03);
      o.subframe.push_back(8'h00);
      o.subframe.push_back(8'h00);
      o.subframe.push_back(8'h00);
      for (int i = start; i < frame.size(); i++) o.subframe.push_back(frame[i]);
    end
    o.msdu_length = msdu;

    if (msdu > o.effective_max) begin
      o.reason = "oversize";
      return o;
    end
    if (user_drop) begin
      o.reason = "tuser";
      return o;
    end
    o.drop = 0;
    o.reason = "";
    return o;
  endfunction

  // 26-byte QoS Data header
  function automatic byte_queue_t qos_header(logic [47:0] mac, logic [47:0] address2,
                                             logic [47:0] address3, int tid);
    byte_queue_t h;
    byte_queue_t address;
    h.push_back(8'h88);
    h.push_back(8'h02);
    h.push_back(8'h00);
    h.push_back(8'h00);
    address = mac_bytes(mac);
    foreach (address[i]) h.push_back(address[i]);
    address = mac_bytes(address2);
    foreach (address[i]) h.push_back(address[i]);
    address = mac_bytes(address3);
    foreach (address[i]) h.push_back(address[i]);
    h.push_back(8'h00);
    h.push_back(8'h00);
    h.push_back(8'(8'h80 | tid));
    h.push_back(8'h00);
    return h;
  endfunction

  // descriptor fields
  typedef struct packed {
    logic [21:0] zero;
    logic [3:0]  context_index;
    logic        port;
    logic [5:0]  count;
    logic [11:0] length;
    logic [3:0]  tid;
    logic [3:0]  key;
    logic [10:0] station;
  } descriptor_t;

  // composition of one stream sent frame after frame, count and length rules only
  function automatic void plan_stream(outcome_c frames[$], int max_subframes, ref int counts[$]); /*verilator no_inline_task*/
    int length;
    int count;
    counts.delete();
    count = 0;
    length = 0;
    foreach (frames[i]) begin
      if (frames[i].drop) continue;
      if (count > 0 && length + pad_of(length) + 14 + frames[i].effective_max > frames[i].limit) begin
        counts.push_back(count);
        count = 0;
        length = 0;
      end
      length = (count == 0) ? frames[i].subframe.size() : length + pad_of(length) + frames[i].subframe.size();
      count++;
      if (count >= max_subframes || length + pad_of(length) + 14 + frames[i].effective_max > frames[i].limit) begin
        counts.push_back(count);
        count = 0;
        length = 0;
      end
    end
    if (count > 0) counts.push_back(count);
  endfunction

  // register and table state with a log of writes, so that a frame can be judged
  // against every state that a window of cycles around its header beat saw
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  typedef struct {
    longint      cycle;
    longint      settle;
    bit          table_write;
    int          address;
    logic [63:0] old_entry;
    regs_t       old_regs;
  } write_record_t;

  class model_c;
    regs_t         regs;
    logic [63:0]   entries [int];
    write_record_t log [$];
    int            max_limit_seen;
    int            max_subframes_seen;

    function new();
      reset();
    endfunction

    function void reset();
      regs = reset_regs();
      entries.delete();
      log.delete();
      max_limit_seen = limit_of(regs);
      max_subframes_seen = subframes_of(regs);
    endfunction

    function logic [63:0] entry(int address);
      return entries.exists(address) ? entries[address] : 64'd0;
    endfunction

    // one command beat of a configuration packet
    function void command(longint cycle, byte_queue_t beat);
      write_record_t w;
      logic [63:0] value;
      for (int i = 0; i < 8; i++) value[8*i +: 8] = beat[8 + i];
      w.cycle = cycle;
      w.settle = NEVER;
      if (beat[0] == 8'h01) begin
        w.table_write = 0;
        w.old_regs = regs;
        regs = write_register(regs, int'(beat[1]), value);
        if (limit_of(regs) > max_limit_seen) max_limit_seen = limit_of(regs);
        if (subframes_of(regs) > max_subframes_seen) max_subframes_seen = subframes_of(regs);
        log.push_back(w);
      end else if (beat[0] == 8'h02) begin
        w.table_write = 1;
        w.address = int'({beat[3][2:0], beat[2]});
        w.old_entry = entry(w.address);
        entries[w.address] = value;
        log.push_back(w);
      end
    endfunction

    function regs_t regs_at(longint cycle);
      regs_t r;
      r = regs;
      for (int i = log.size() - 1; i >= 0; i--) begin
        if (log[i].cycle <= cycle) break;
        if (!log[i].table_write) r = log[i].old_regs;
      end
      return r;
    endfunction

    function logic [63:0] entry_at(int address, longint cycle);
      logic [63:0] e;
      e = entry(address);
      for (int i = log.size() - 1; i >= 0; i--) begin
        if (log[i].cycle <= cycle) break;
        if (log[i].table_write && log[i].address == address) e = log[i].old_entry;
      end
      return e;
    endfunction

    function outcome_c evaluate_at(byte_queue_t frame, bit user_drop, longint cycle);
      logic [47:0] da;
      if (frame.size() < 6) return evaluate(frame, user_drop, regs_at(cycle), 0, 0);
      da = {frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]};
      return evaluate(frame, user_drop, regs_at(cycle),
                      entry_at(address_a(da), cycle), entry_at(address_b(da), cycle));
    endfunction

    // the next ingress 0 header beat waits until every earlier write has taken effect
    function void settle(longint cycle);
      for (int i = log.size() - 1; i >= 0 && log[i].settle > cycle; i--) log[i].settle = cycle;
    endfunction

    // Every outcome that the writes may give which were not surely in effect at the cycle, up to
    // cycle + lag. A write is in effect once an ingress 0 header beat has followed it, or lead
    // cycles after its beat.
    function void outcomes(byte_queue_t frame, bit user_drop, longint cycle, int lead, int lag,
                           ref outcome_c list[$]);
      longint times[$];
      outcome_c o;
      bit known;
      int first;
      list.delete();
      first = log.size();
      for (int i = log.size() - 1; i >= 0; i--) begin
        if (log[i].settle <= cycle || log[i].cycle < cycle - lead) break;
        first = i;
      end
      times.push_back((first < log.size()) ? log[first].cycle - 1 : cycle);
      for (int i = first; i < log.size(); i++) begin
        if (log[i].cycle <= cycle + lag) times.push_back(log[i].cycle);
      end
      foreach (times[t]) begin
        o = evaluate_at(frame, user_drop, times[t]);
        known = 0;
        foreach (list[k]) if (list[k].same(o)) known = 1;
        if (!known) list.push_back(o);
      end
    endfunction
  endclass

  // a frame as the bench sends it
  class frame_c;
    int          id;
    byte_queue_t data;
    bit          config_packet;
    bit          user_drop;
    int          gap;
    int          sync;
    int          after_id;

    function new();
      id = -1;
      config_packet = 0;
      user_drop = 0;
      gap = 0;
      sync = 0;
      after_id = -1;
    endfunction
  endclass

  // a frame seen at ingress, waiting for its subframe on egress
  class expect_c;
    int          id;
    int          pipe;
    longint      header_cycle;
    longint      last_cycle;
    longint      evaluate_cycle;
    int          beats;
    byte_queue_t frame;
    bit          user_drop;
    bit          evaluated;
    outcome_c    outcome [$];
    bit          certain;
    bit          done;
    int          after_id;

    function bit may_be_in(int station, int tid);
      foreach (outcome[i]) begin
        if (!outcome[i].drop && outcome[i].station == station && outcome[i].tid == tid) return 1;
      end
      return 0;
    endfunction
  endclass

  // where an accepted frame went
  class result_c;
    int     amsdu;
    int     port;
    int     position;
    int     context_index;
    int     length;
    int     count;
    longint start_cycle;
    longint end_cycle;
  endclass

  // an A-MSDU as it left on egress
  class amsdu_c;
    int          id;
    int          port;
    byte_queue_t bytes;
    int          last_keep;
    longint      start_cycle;
    longint      end_cycle;
    descriptor_t descriptor;
    longint      descriptor_cycle;
    int          descriptor_order;
    int          start_rank;
    longint      ready_cycle;
  endclass

  class descriptor_c;
    descriptor_t value;
    longint      cycle;
    int          order;
  endclass

  // a station entry as the bench placed it
  class station_c;
    logic [47:0] mac;
    int          station;
    int          key;
    int          address;
    bit          at_b;
  endclass

endpackage
