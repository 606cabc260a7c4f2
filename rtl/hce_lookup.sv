// Station lookup for both pipes: hashes, request crossbar, eight banks, return crossbar, compare and result FIFOs.
// A request enters from the port register and reaches its result FIFO exactly LOOKUP_LATENCY cycles later,
// whatever its banks and whatever the other pipe does. Table writes from the configuration unit are
// broadcast to the banks, one at a time, and each bank fits its write into a cycle without a read.
module hce_lookup (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic [1:0]       request_valid,
  input  logic [1:0][47:0] request_address,

  output logic [1:0]       result_valid,
  input  logic [1:0]       result_ready,
  output logic [1:0]       result_hit,
  output logic [1:0][10:0] result_station,
  output logic [1:0][3:0]  result_key,

  input  logic             table_write,
  input  logic [10:0]      table_address,
  input  logic [63:0]      table_entry,
  output logic             table_done,

  output logic             clear_busy
);

  localparam int BANKS = hce_pkg::BANKS;

  // hash at t+1, bank input at t+2, return at t+6, result at t+7
  localparam int RETURN_STAGE = hce_pkg::LOOKUP_LATENCY - 1;
  localparam int DELAY_STAGES = RETURN_STAGE - 2;

  // hash stage towards the request crossbar
  logic [1:0]      hash_valid;
  logic [1:0][2:0] hash_bank_a;
  logic [1:0][7:0] hash_row_a;
  logic [1:0][2:0] hash_bank_b;
  logic [1:0][7:0] hash_row_b;

  // bank ports
  logic [BANKS-1:0][1:0]       bank_request_valid;
  logic [BANKS-1:0][1:0][7:0]  bank_request_row;
  logic [BANKS-1:0]            bank_write_start;
  logic [BANKS-1:0]            bank_write_done;
  logic [BANKS-1:0]            bank_clear_busy;
  logic [BANKS-1:0][1:0][63:0] bank_read_data;

  for (genvar p = 0; p < 2; p++) begin : g_pipe

    // hashes, t+1
    logic [15:0] hash_a;
    logic [15:0] hash_b;
    logic [47:0] hash_mac;
    logic        hash_clk;

    hce_lookup_hash #(
      .POLYNOMIAL (16'h1021),
      .BYTES      (6)
    ) u_hash_a (
      .data (request_address[p]),
      .crc  (hash_a)
    );

    hce_lookup_hash #(
      .POLYNOMIAL (16'h8005),
      .BYTES      (6)
    ) u_hash_b (
      .data (request_address[p]),
      .crc  (hash_b)
    );

    hce_clock_gate u_hash_gate (
      .clk         (clk),
      .enable      (request_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (hash_clk)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        hash_valid[p] <= 1'b0;
      end else begin
        hash_valid[p] <= request_valid[p];
      end
    end

    logic [2:0] bank_a;
    logic [7:0] row_a;
    logic [2:0] bank_b;
    logic [7:0] row_b;

    // the table holds the first byte on the wire in bits 47:40
    always_ff @(posedge hash_clk) begin
      bank_a <= hash_a[10:8];
      row_a <= hash_a[7:0];
      bank_b <= hash_a[10:8] ^ {hash_b[10:9], 1'b1};
      row_b <= hash_b[7:0];
      hash_mac <= {request_address[p][7:0], request_address[p][15:8], request_address[p][23:16],
                   request_address[p][31:24], request_address[p][39:32], request_address[p][47:40]};
    end

    assign hash_bank_a[p] = bank_a;
    assign hash_row_a[p] = row_a;
    assign hash_bank_b[p] = bank_b;
    assign hash_row_b[p] = row_b;

    logic [4:0] unused_hash_a;
    logic [5:0] unused_hash_b;

    assign unused_hash_a = hash_a[15:11];
    assign unused_hash_b = {hash_b[15:11], hash_b[8]};

    // delay line beside the banks, t+2 to t+5
    logic [DELAY_STAGES:0]       delay_valid;
    logic [DELAY_STAGES:0][2:0]  delay_bank_a;
    logic [DELAY_STAGES:0][2:0]  delay_bank_b;
    logic [DELAY_STAGES:0][47:0] delay_mac;

    assign delay_valid[0] = hash_valid[p];
    assign delay_bank_a[0] = bank_a;
    assign delay_bank_b[0] = bank_b;
    assign delay_mac[0] = hash_mac;

    for (genvar s = 1; s <= DELAY_STAGES; s++) begin : g_delay
      logic        valid;
      logic [2:0]  stage_bank_a;
      logic [2:0]  stage_bank_b;
      logic [47:0] stage_mac;
      logic        delay_clk;

      hce_clock_gate u_delay_gate (
        .clk         (clk),
        .enable      (delay_valid[s-1]),
        .test_enable (scan_en),
        .gated_clk   (delay_clk)
      );

      always_ff @(posedge clk) begin
        if (reset) begin
          valid <= 1'b0;
        end else begin
          valid <= delay_valid[s-1];
        end
      end

      always_ff @(posedge delay_clk) begin
        stage_bank_a <= delay_bank_a[s-1];
        stage_bank_b <= delay_bank_b[s-1];
        stage_mac <= delay_mac[s-1];
      end

      assign delay_valid[s] = valid;
      assign delay_bank_a[s] = stage_bank_a;
      assign delay_bank_b[s] = stage_bank_b;
      assign delay_mac[s] = stage_mac;
    end

    // return crossbar, t+6
    logic        return_valid;
    logic [63:0] return_entry_a;
    logic [63:0] return_entry_b;
    logic [47:0] return_mac;
    logic        return_clk;

    hce_clock_gate u_return_gate (
      .clk         (clk),
      .enable      (delay_valid[DELAY_STAGES]),
      .test_enable (scan_en),
      .gated_clk   (return_clk)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        return_valid <= 1'b0;
      end else begin
        return_valid <= delay_valid[DELAY_STAGES];
      end
    end

    always_ff @(posedge return_clk) begin
      return_entry_a <= bank_read_data[delay_bank_a[DELAY_STAGES]][p];
      return_entry_b <= bank_read_data[delay_bank_b[DELAY_STAGES]][p];
      return_mac <= delay_mac[DELAY_STAGES];
    end

    // compare, t+7
    logic        match_a;
    logic        match_b;
    logic        found_hit;
    logic [10:0] found_station;
    logic [3:0]  found_key;

    assign match_a = return_entry_a[63] & (return_entry_a[47:0] == return_mac);
    assign match_b = return_entry_b[63] & (return_entry_b[47:0] == return_mac);
    assign found_hit = match_a | match_b;
    assign found_station = match_a ? return_entry_a[58:48] : return_entry_b[58:48];
    assign found_key = match_a ? return_entry_a[62:59] : return_entry_b[62:59];

    // result FIFO
    logic [3:0][15:0] fifo_entry;
    logic [15:0]      fifo_head;
    logic [1:0]       fifo_write;
    logic [1:0]       fifo_read;
    logic [2:0]       fifo_count;
    logic             fifo_push;
    logic             fifo_pop;

    assign fifo_push = return_valid;
    assign fifo_pop = result_valid[p] & result_ready[p];

    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic [15:0] entry;
      logic        entry_clk;

      hce_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (fifo_push && fifo_write == 2'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= {found_hit, found_key, found_station};
      end

      assign fifo_entry[e] = entry;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        fifo_write <= '0;
        fifo_read <= '0;
        fifo_count <= '0;
      end else begin
        fifo_write <= fifo_write + 2'(fifo_push);
        fifo_read <= fifo_read + 2'(fifo_pop);
        fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
      end
    end

    assign fifo_head = fifo_entry[fifo_read];
    assign result_valid[p] = fifo_count != '0;
    assign result_hit[p] = fifo_head[15];
    assign result_key[p] = fifo_head[14:11];
    assign result_station[p] = fifo_head[10:0];

    // the parser bounds lookups in flight, so a result always finds room
    always_ff @(posedge clk) begin
      if (reset === 1'b0) begin
        assert (!(fifo_push && !fifo_pop && fifo_count == 3'd4));
      end
    end
  end

  // request crossbar into the bank input registers, t+2
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      for (int p = 0; p < 2; p++) begin
        bank_request_valid[k][p] = hash_valid[p] && (hash_bank_a[p] == 3'(k) || hash_bank_b[p] == 3'(k));
        if (hash_bank_a[p] == 3'(k)) begin
          bank_request_row[k][p] = hash_row_a[p];
        end else begin
          bank_request_row[k][p] = hash_row_b[p];
        end
      end
    end
  end

  // table writes go to one bank
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      bank_write_start[k] = table_write && table_address[10:8] == 3'(k);
    end
  end

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    hce_bank u_bank (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .request_valid (bank_request_valid[k]),
      .request_row   (bank_request_row[k]),
      .write_start   (bank_write_start[k]),
      .write_row     (table_address[7:0]),
      .write_entry   (table_entry),
      .write_done    (bank_write_done[k]),
      .clear_busy    (bank_clear_busy[k]),
      .read_data     (bank_read_data[k])
    );
  end

  assign table_done = |bank_write_done;
  assign clear_busy = |bank_clear_busy;

endmodule
