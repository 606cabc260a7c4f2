// Drain group alone: read latency to the egress FIFO and idle egress cycles against the credit loop
`timescale 1ns / 1ps

module hce_drain_tb #(
`ifdef HCE_C8
  parameter int NUM_CONTEXTS = 8
`else
  parameter int NUM_CONTEXTS = 6
`endif
);

  localparam int PAIRS = (NUM_CONTEXTS + 1) / 2;

  // Issue register, a command stage for each pair up to the buffer's own, the buffer's input
  // register, the macro, its read register and a data stage for each pair from its own to the last.
  localparam int ISSUE_TO_FIFO = PAIRS + 5;

  // An idle output cycle is set against the port's read slot this many cycles before it. A row
  // read in that slot would have reached the FIFO two cycles earlier and been popped in time.
  localparam int SLOT_DISTANCE = ISSUE_TO_FIFO + 2;

  localparam int WARMUP_CYCLES = 200;
  localparam int HISTORY = 64;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #0.5 clk = ~clk;

  // drain group
  logic [NUM_CONTEXTS-1:0]         local_valid = '0;
  logic [NUM_CONTEXTS-1:0][7:0]    local_row = '0;
  logic [NUM_CONTEXTS-1:0][127:0]  local_data = '0;
  logic [NUM_CONTEXTS-1:0]         close_enter = '0;
  logic [NUM_CONTEXTS-1:0]         context_held = '0;
  logic [NUM_CONTEXTS-1:0][10:0]   context_station = '0;
  logic [NUM_CONTEXTS-1:0][3:0]    context_key = '0;
  logic [NUM_CONTEXTS-1:0][3:0]    context_tid = '0;
  logic [NUM_CONTEXTS-1:0][11:0]   context_length = '0;
  logic [NUM_CONTEXTS-1:0][5:0]    context_count = '0;
  logic [NUM_CONTEXTS-1:0]         released;
  logic [127:0]                    eg0_tdata;
  logic [127:0]                    eg1_tdata;
  logic [15:0]                     eg0_tkeep;
  logic [15:0]                     eg1_tkeep;
  logic                            eg0_tlast;
  logic                            eg1_tlast;
  logic                            eg0_tvalid;
  logic                            eg1_tvalid;
  logic                            eg0_tready = 1'b1;
  logic                            eg1_tready = 1'b1;
  logic [63:0]                     desc_data;
  logic                            desc_valid;

  hce_drain #(.NUM_CONTEXTS(NUM_CONTEXTS)) dut (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .write_valid     ('0),
    .write_context   ('0),
    .write_row       ('0),
    .write_data      ('0),
    .local_valid     (local_valid),
    .local_row       (local_row),
    .local_data      (local_data),
    .close_enter     (close_enter),
    .close_slow      ('0),
    .context_held    (context_held),
    .context_station (context_station),
    .context_key     (context_key),
    .context_tid     (context_tid),
    .context_length  (context_length),
    .context_count   (context_count),
    .released        (released),
    .eg0_tdata       (eg0_tdata),
    .eg0_tkeep       (eg0_tkeep),
    .eg0_tlast       (eg0_tlast),
    .eg0_tvalid      (eg0_tvalid),
    .eg0_tready      (eg0_tready),
    .eg1_tdata       (eg1_tdata),
    .eg1_tkeep       (eg1_tkeep),
    .eg1_tlast       (eg1_tlast),
    .eg1_tvalid      (eg1_tvalid),
    .eg1_tready      (eg1_tready),
    .desc_data       (desc_data),
    .desc_valid      (desc_valid),
    .desc_ready      (1'b1)
  );

  // run settings
  string run_name;
  int    run_cycles;
  int    rows_min;
  int    rows_max;
  int    ready_low;
  int    ready_high;
  int    ready_percent;

  initial begin
    if (!$value$plusargs("run=%s", run_name)) run_name = "drain";
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 20000;
    if (!$value$plusargs("rows_min=%d", rows_min)) rows_min = 12;
    if (!$value$plusargs("rows_max=%d", rows_max)) rows_max = rows_min;
    if (!$value$plusargs("ready_low=%d", ready_low)) ready_low = 0;
    if (!$value$plusargs("ready_high=%d", ready_high)) ready_high = 1;
    if (!$value$plusargs("ready_percent=%d", ready_percent)) ready_percent = 0;
  end

  function automatic string ready_pattern();
    if (ready_percent > 0) return $sformatf("tready random %0d%%", ready_percent);
    if (ready_low == 0) return "tready high";
    return $sformatf("tready low %0d high %0d", ready_low, ready_high);
  endfunction

  // Port 1 runs the low and high pattern a third of a period after port 0.
  function automatic logic ready_at(int cycle_number, int port);
    int period;
    if (ready_percent > 0) return ($urandom % 100) < ready_percent;
    if (ready_low == 0) return 1'b1;
    period = ready_low + ready_high;
    return ((cycle_number + port * (period / 3)) % period) >= ready_low;
  endfunction

  int cycle;

  always @(negedge clk) begin
    if (!reset) begin
      eg0_tready <= ready_at(cycle, 0);
      eg1_tready <= ready_at(cycle, 1);
    end
  end

  // context supply
  // Every context is written a row a cycle through its local port, closed
  // with a station of its own, and written again once its buffer releases it.
  typedef enum int {FREE, WRITING, CLOSING, CLOSED} context_state_t;

  context_state_t context_state [NUM_CONTEXTS];
  int             rows_written [NUM_CONTEXTS];
  int             amsdu_rows [NUM_CONTEXTS];
  int             amsdu_number [NUM_CONTEXTS];
  logic           supply_on = 1'b0;

  initial begin
    for (int index = 0; index < NUM_CONTEXTS; index++) begin
      context_state[index] = FREE;
      amsdu_number[index] = 0;
    end
  end

  always @(negedge clk) begin
    local_valid = '0;
    close_enter = '0;
    if (!reset && supply_on) begin
      for (int index = 0; index < NUM_CONTEXTS; index++) begin
        case (context_state[index])
          FREE: begin
            amsdu_rows[index] = rows_min + ($urandom % (rows_max - rows_min + 1));
            rows_written[index] = 0;
            amsdu_number[index]++;
            context_state[index] = WRITING;
          end
          WRITING: begin
            local_valid[index] = 1'b1;
            local_row[index] = 8'(rows_written[index]);
            local_data[index] = {32'(amsdu_number[index]), 32'(rows_written[index]), 32'(index), 32'hA5A5_0000};
            rows_written[index]++;
            if (rows_written[index] == amsdu_rows[index]) context_state[index] = CLOSING;
          end
          CLOSING: begin
            close_enter[index] = 1'b1;
            context_held[index] = 1'b1;
            context_station[index] = 11'((amsdu_number[index] * NUM_CONTEXTS + index) % 2048);
            context_key[index] = 4'(index);
            context_tid[index] = 4'd5;
            context_length[index] = 12'(amsdu_rows[index] * 16 - 3);
            context_count[index] = 6'd1;
            context_state[index] = CLOSED;
          end
          default: ;
        endcase
      end
    end
  end

  always @(posedge clk) begin
    if (!reset) begin
      for (int index = 0; index < NUM_CONTEXTS; index++) begin
        if (released[index]) begin
          context_held[index] <= 1'b0;
          context_state[index] <= FREE;
        end
      end
    end
  end

  // probes
  logic [1:0]      tvalid;
  logic [1:0]      tready;
  logic [1:0]      tlast;
  logic [1:0]      issue;
  logic [1:0]      chain_valid;
  logic [1:0]      pop;
  logic [1:0]      active;
  logic [1:0][3:0] credits;
  logic [1:0]      start;
  logic [1:0]      start_late;
  logic [1:0]      pending;
  logic [1:0][NUM_CONTEXTS-1:0] eligible_before;

  assign tvalid = {eg1_tvalid, eg0_tvalid};
  assign tready = {eg1_tready, eg0_tready};
  assign tlast = {eg1_tlast, eg0_tlast};
  assign issue = {dut.gen_egress[1].u_egress.issue, dut.gen_egress[0].u_egress.issue};
  assign chain_valid = {dut.gen_egress[1].u_egress.chain_valid, dut.gen_egress[0].u_egress.chain_valid};
  assign pop = {dut.gen_egress[1].u_egress.pop, dut.gen_egress[0].u_egress.pop};
  assign active = {dut.gen_egress[1].u_egress.active, dut.gen_egress[0].u_egress.active};
  assign credits = {dut.gen_egress[1].u_egress.credits, dut.gen_egress[0].u_egress.credits};
  assign start = dut.start;
  assign start_late = dut.start_late;
  assign pending = dut.port_pending;

  always @(posedge clk) eligible_before <= dut.u_flush.eligible;

  // what each port did in its read slot
  typedef enum int {
    SLOT_ISSUED, SLOT_CREDIT, SLOT_START_CREDIT, SLOT_START_LATE, SLOT_DESCRIPTOR, SLOT_NOTHING_QUEUED,
    SLOT_NOT_ELIGIBLE, SLOT_NOT_TAKEN, SLOT_UNSEEN
  } slot_t;
  localparam int SLOT_KINDS = 9;
  localparam string SLOT_NAMES [SLOT_KINDS] = '{"issued", "held for a credit", "start held for a credit",
    "start late", "descriptor pending", "nothing queued", "queued, not eligible a cycle earlier",
    "eligible a cycle earlier, not taken", "not seen"};

  slot_t slot_history [2][HISTORY];

  function automatic slot_t read_slot(int port);
    logic [NUM_CONTEXTS-1:0] offered;
    offered = port == 0 ? dut.u_flush.queued : dut.u_flush.available1;
    if (issue[port]) return SLOT_ISSUED;
    if (active[port]) return SLOT_CREDIT;
    if (start[port]) return start_late[port] ? SLOT_START_LATE : SLOT_START_CREDIT;
    if (pending[port]) return SLOT_DESCRIPTOR;
    if (dut.u_flush.queued == '0) return SLOT_NOTHING_QUEUED;
    if ((eligible_before[port] & offered) == '0) return SLOT_NOT_ELIGIBLE;
    return SLOT_NOT_TAKEN;
  endfunction

  initial begin
    for (int port = 0; port < 2; port++) begin
      for (int index = 0; index < HISTORY; index++) slot_history[port][index] = SLOT_UNSEEN;
    end
  end

  // port figures
  int issue_queue [2][$];
  int fifo_queue [2][$];
  int fifo_latency_min [2] = '{1000, 1000};
  int fifo_latency_max [2] = '{0, 0};
  int pop_latency_min [2] = '{1000, 1000};
  int pop_latency_max [2] = '{0, 0};
  int credits_min [2] = '{100, 100};
  int unmatched [2] = '{0, 0};
  int first_beat [2] = '{-1, -1};
  int beats [2] = '{0, 0};
  int amsdus [2] = '{0, 0};
  int ready_cycles [2] = '{0, 0};
  int idle_cycles [2] = '{0, 0};
  int idle_by_slot [2][SLOT_KINDS];
  int started [2][NUM_CONTEXTS];

  always @(posedge clk) begin : port_figures
    int issued;
    if (reset) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
      for (int port = 0; port < 2; port++) begin
        slot_history[port][cycle % HISTORY] = read_slot(port);
        if (start[port]) started[port][dut.start_context[port]]++;

        // rows in order through the chain and the FIFO
        if (issue[port]) issue_queue[port].push_back(cycle);
        if (chain_valid[port]) begin
          if (issue_queue[port].size() == 0) begin
            unmatched[port]++;
          end else begin
            issued = issue_queue[port].pop_front();
            fifo_queue[port].push_back(issued);
            if (cycle - issued < fifo_latency_min[port]) fifo_latency_min[port] = cycle - issued;
            if (cycle - issued > fifo_latency_max[port]) fifo_latency_max[port] = cycle - issued;
          end
        end
        if (pop[port]) begin
          if (fifo_queue[port].size() == 0) begin
            unmatched[port]++;
          end else begin
            issued = fifo_queue[port].pop_front();
            if (cycle - issued < pop_latency_min[port]) pop_latency_min[port] = cycle - issued;
            if (cycle - issued > pop_latency_max[port]) pop_latency_max[port] = cycle - issued;
          end
        end

        // idle output cycles after the port's first beat
        if (cycle > WARMUP_CYCLES) begin
          if (credits[port] < credits_min[port]) credits_min[port] = credits[port];
          if (first_beat[port] >= 0) begin
            ready_cycles[port] += tready[port];
            if (tready[port] && !tvalid[port]) begin
              idle_cycles[port]++;
              idle_by_slot[port][slot_history[port][(cycle - SLOT_DISTANCE) % HISTORY]]++;
            end
          end
          if (tvalid[port] && tready[port]) begin
            if (first_beat[port] < 0) first_beat[port] = cycle;
            beats[port]++;
            if (tlast[port]) amsdus[port]++;
          end
        end
      end
    end
  end

  function automatic string span(int low, int high);
    return low == high ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high);
  endfunction

  // run and results
  int misses = 0;

  initial begin
    string line;
    string label;
    int    held [2];

    repeat (5) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    supply_on = 1'b1;
    repeat (run_cycles) @(posedge clk);
    #0.1;

    for (int port = 0; port < 2; port++) begin
      held[port] = idle_by_slot[port][SLOT_CREDIT] + idle_by_slot[port][SLOT_START_CREDIT];
      $display("port %0d: issue to FIFO %s cycles, issue to pop %s, least credits %0d, %0d beats in %0d ready cycles, %0d A-MSDUs, %0d idle",
               port, span(fifo_latency_min[port], fifo_latency_max[port]), span(pop_latency_min[port], pop_latency_max[port]),
               credits_min[port], beats[port], ready_cycles[port], amsdus[port], idle_cycles[port]);
      line = "";
      for (int kind = 0; kind < SLOT_KINDS; kind++) line = {line, $sformatf(", %s %0d", SLOT_NAMES[kind], idle_by_slot[port][kind])};
      $display("port %0d idle cycles by the read slot %0d cycles earlier:%s", port, SLOT_DISTANCE, line.substr(1, line.len() - 1));
      line = "";
      for (int index = 0; index < NUM_CONTEXTS; index++) line = {line, $sformatf(" %0d", started[port][index])};
      $display("port %0d A-MSDUs started by context:%s", port, line);
    end

    label = $sformatf("%s, %0d contexts", run_name, NUM_CONTEXTS);
    $display("egress %s, %s, rows %s: issue to FIFO %s cycles, beats %0d and %0d, idle %0d and %0d, after a credit hold %0d and %0d",
             label, ready_pattern(), span(rows_min, rows_max),
             span(fifo_latency_min[0] < fifo_latency_min[1] ? fifo_latency_min[0] : fifo_latency_min[1],
                  fifo_latency_max[0] > fifo_latency_max[1] ? fifo_latency_max[0] : fifo_latency_max[1]),
             beats[0], beats[1], idle_cycles[0], idle_cycles[1], held[0], held[1]);

    for (int port = 0; port < 2; port++) begin
      if (beats[port] == 0) begin
        misses++;
        $display("MISS: %s, port %0d: no beat after cycle %0d", label, port, WARMUP_CYCLES);
      end
      if (fifo_latency_max[port] == 0) begin
        misses++;
        $display("MISS: %s, port %0d: no row reached the FIFO", label, port);
      end else if (fifo_latency_min[port] != ISSUE_TO_FIFO || fifo_latency_max[port] != ISSUE_TO_FIFO) begin
        misses++;
        $display("MISS: %s, port %0d: issue to FIFO %s cycles, not %0d", label, port,
                 span(fifo_latency_min[port], fifo_latency_max[port]), ISSUE_TO_FIFO);
      end
      if (unmatched[port] != 0) begin
        misses++;
        $display("MISS: %s, port %0d: %0d rows reached the FIFO or left it with no read before them", label, port,
                 unmatched[port]);
      end
      if (held[port] != 0) begin
        misses++;
        $display("MISS: %s, port %0d: %0d idle cycles after a read held for a credit, one in %0d ready cycles", label, port,
                 held[port], (ready_cycles[port] + held[port] / 2) / held[port]);
      end
    end

    if (misses == 0) begin
      $display("EGRESS CREDIT PASS: %s", label);
    end else begin
      $display("EGRESS CREDIT FAIL: %s, %0d misses", label, misses);
      $error("egress credit check failed");
    end
    $finish;
  end

endmodule
