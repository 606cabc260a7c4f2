// Lookup latency from the header beat at ingress to the station and key registered at the converter

// The bench's own variables are read in the process, because Verilator missed some of their
// updates through port connections.
`define LOOKUP_BENCH hce_lookup_probe_top.bench

module hce_lookup_probe (
  input logic             clk,
  input logic [1:0]       load,
  input logic [1:0][10:0] station,
  input logic [1:0][3:0]  key
);

  timeunit 1ns;
  timeprecision 1ps;

  import hce_model_pkg::*;

  typedef struct {
    logic [47:0] da;
    longint      header;
    bit          busy;
  } header_t;

  header_t pending [2][$];
  bit      in_frame [2];
  bit      read_next [2];
  header_t loading [2];
  longint  load_cycle [2];
  longint  cycle = 0;
  int      headers = 0;
  int      reached = 0;

  // the bench's copy of the station table tells which candidate holds a DA
  function automatic void report(int p, header_t h, longint registered);
    int a;
    int b;
    string candidate;
    string bank;
    int expect_station;
    int expect_key;
    logic [63:0] entry;
    a = address_a(h.da);
    b = address_b(h.da);
    candidate = "-";
    bank = "-";
    expect_station = -1;
    expect_key = -1;
    if (`LOOKUP_BENCH.shadow.exists(a) && `LOOKUP_BENCH.shadow[a][63]
        && `LOOKUP_BENCH.shadow[a][47:0] == h.da) begin
      entry = `LOOKUP_BENCH.shadow[a];
      candidate = "A";
      bank = $sformatf("%0d", a >> 8);
    end else if (`LOOKUP_BENCH.shadow.exists(b) && `LOOKUP_BENCH.shadow[b][63]
                 && `LOOKUP_BENCH.shadow[b][47:0] == h.da) begin
      entry = `LOOKUP_BENCH.shadow[b];
      candidate = "B";
      bank = $sformatf("%0d", b >> 8);
    end
    if (candidate != "-") begin
      expect_station = int'(entry[58:48]);
      expect_key = int'(entry[62:59]);
    end
    $display("LOOKUP pipe=%0d candidate=%s bank=%s da=%012h header=%0d converter=%0d cycles=%0d station=%0s/%0d key=%0s/%0d busy=%0d",
             p, candidate, bank, h.da, h.header, registered, registered - h.header,
             $isunknown(station[p]) ? "x" : $sformatf("%0d", station[p]), expect_station,
             $isunknown(key[p]) ? "x" : $sformatf("%0d", key[p]), expect_key, h.busy);
  endfunction

  // Sample in mid-cycle, clear of the edge on which the bench drives and the netlist's zero-delay
  // clock tree settles. A cycle's sample stands for the rising edge that ends it.
  always @(negedge clk) begin
    cycle++;
    for (int p = 0; p < 2; p++) begin
      if (read_next[p]) begin
        report(p, loading[p], load_cycle[p]);
        read_next[p] = 1'b0;
      end

      if (load[p] === 1'b1 || `LOOKUP_BENCH.scan_en === 1'b1) begin
        if (pending[p].size() == 0) begin
          if (headers > 0 && `LOOKUP_BENCH.scan_en !== 1'b1) $display("LOOKUP pipe=%0d load without a frame at cycle %0d", p, cycle);
        end else begin
          loading[p] = pending[p].pop_front();
          load_cycle[p] = cycle;
          read_next[p] = 1'b1;
          reached++;
        end
      end else if (load[p] !== 1'b0 && pending[p].size() > 0) begin
        $display("LOOKUP pipe=%0d load enable unknown at cycle %0d", p, cycle);
      end

      if (`LOOKUP_BENCH.ig_tvalid[p] === 1'b1 && `LOOKUP_BENCH.ig_tready[p] === 1'b1) begin
        if (!in_frame[p] && `LOOKUP_BENCH.ig_tuser[p][0] !== 1'b1) begin
          header_t h;
          logic [127:0] beat;
          beat = `LOOKUP_BENCH.ig_tdata[p];
          h.da = {beat[7:0], beat[15:8], beat[23:16], beat[31:24], beat[39:32], beat[47:40]};
          h.header = cycle;
          h.busy = pending[0].size() + pending[1].size() > 0;
          pending[p].push_back(h);
          headers++;
        end
        in_frame[p] = `LOOKUP_BENCH.ig_tlast[p] !== 1'b1;
      end
    end
  end

  final begin
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < pending[p].size(); i++) begin
        $display("LOOKUP pipe=%0d da=%012h header=%0d never reached the converter", p, pending[p][i].da, pending[p][i].header);
      end
    end
    $display("LOOKUP PROBE END headers=%0d reached=%0d cycles=%0d", headers, reached, cycle);
  end

endmodule

`undef LOOKUP_BENCH
