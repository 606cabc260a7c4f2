// Configuration packets and registers. Each full beat of a packet is one command: a register write is done
// in the cycle after it is taken, and a table write is sent to the lookup and holds the next command back
// until the bank reports it written. Register values are clamped as they are written.
module hce_config (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             command_valid,
  output logic             command_ready,
  input  logic [127:0]     command_data,
  input  logic             command_full,
  input  logic             command_last,
  input  logic             command_drop,
  output logic             idle,

  output logic             table_write,
  output logic [10:0]      table_address,
  output logic [63:0]      table_entry,
  input  logic             table_done,

  output logic [11:0]      amsdu_limit,
  output logic [11:0]      max_msdu,
  output logic [5:0]       max_subframes,
  output logic [15:0]      timeout,
  output logic [31:0]      pcp_map,
  output logic [3:0][63:0] dscp_map,
  output logic [3:0][47:0] bssid
);

  localparam logic [7:0] REGISTER_WRITE = 8'h01;
  localparam logic [7:0] TABLE_WRITE = 8'h02;

  // command register
  logic        pending;
  logic        pending_table;
  logic [7:0]  pending_register;
  logic [10:0] pending_address;
  logic [63:0] pending_value;
  logic        table_busy;
  logic        take;
  logic        execute;
  logic        command_clk;

  logic [36:0] unused_command_data;

  assign unused_command_data = command_data[63:27];
  // a register write finishes in its own cycle, so the next command can follow at once
  assign command_ready = ~pending | ~pending_table;
  assign take = command_valid & command_ready & command_full & ~(command_last & command_drop) &
                (command_data[7:0] == REGISTER_WRITE || command_data[7:0] == TABLE_WRITE);

  hce_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    pending_table <= command_data[7:0] == TABLE_WRITE;
    pending_register <= command_data[15:8];
    pending_address <= command_data[26:16];
    pending_value <= command_data[127:64];
  end

  assign execute = pending & (~pending_table | table_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      table_busy <= 1'b0;
      table_write <= 1'b0;
    end else begin
      pending <= take | (pending & ~execute);
      table_write <= pending & pending_table & ~table_busy;
      table_busy <= (table_busy | (pending & pending_table)) & ~table_done;
    end
  end

  assign idle = ~pending;
  assign table_address = pending_address;
  assign table_entry = pending_value;

  // register writes
  logic register_write;
  logic [11:0] amsdu_limit_value;
  logic [11:0] max_msdu_value;
  logic [5:0]  max_subframes_value;
  logic [15:0] timeout_value;

  assign register_write = pending & ~pending_table;

  always_comb begin
    if (pending_value[11:0] > 12'd3839) begin
      amsdu_limit_value = 12'd3839;
    end else if (pending_value[11:0] < 12'd64) begin
      amsdu_limit_value = 12'd64;
    end else begin
      amsdu_limit_value = pending_value[11:0];
    end
  end

  assign max_msdu_value = (pending_value[11:0] > 12'd2304) ? 12'd2304 : pending_value[11:0];
  assign max_subframes_value = (pending_value[5:0] == '0) ? 6'd1 : pending_value[5:0];
  assign timeout_value = (pending_value[15:0] == '0) ? 16'd1 : pending_value[15:0];

  // each register has its own gate, held open in reset for the reset value
  logic amsdu_limit_clk;
  logic max_msdu_clk;
  logic max_subframes_clk;
  logic timeout_clk;
  logic pcp_map_clk;

  hce_clock_gate u_amsdu_limit_gate (
    .clk         (clk),
    .enable      (reset | (register_write && pending_register == 8'h00)),
    .test_enable (scan_en),
    .gated_clk   (amsdu_limit_clk)
  );

  hce_clock_gate u_max_msdu_gate (
    .clk         (clk),
    .enable      (reset | (register_write && pending_register == 8'h01)),
    .test_enable (scan_en),
    .gated_clk   (max_msdu_clk)
  );

  hce_clock_gate u_max_subframes_gate (
    .clk         (clk),
    .enable      (reset | (register_write && pending_register == 8'h02)),
    .test_enable (scan_en),
    .gated_clk   (max_subframes_clk)
  );

  hce_clock_gate u_timeout_gate (
    .clk         (clk),
    .enable      (reset | (register_write && pending_register == 8'h03)),
    .test_enable (scan_en),
    .gated_clk   (timeout_clk)
  );

  hce_clock_gate u_pcp_map_gate (
    .clk         (clk),
    .enable      (reset | (register_write && pending_register == 8'h04)),
    .test_enable (scan_en),
    .gated_clk   (pcp_map_clk)
  );

  always_ff @(posedge amsdu_limit_clk) begin
    if (reset) begin
      amsdu_limit <= 12'd3839;
    end else begin
      amsdu_limit <= amsdu_limit_value;
    end
  end

  always_ff @(posedge max_msdu_clk) begin
    if (reset) begin
      max_msdu <= 12'd2304;
    end else begin
      max_msdu <= max_msdu_value;
    end
  end

  always_ff @(posedge max_subframes_clk) begin
    if (reset) begin
      max_subframes <= 6'd16;
    end else begin
      max_subframes <= max_subframes_value;
    end
  end

  always_ff @(posedge timeout_clk) begin
    if (reset) begin
      timeout <= 16'd4096;
    end else begin
      timeout <= timeout_value;
    end
  end

  always_ff @(posedge pcp_map_clk) begin
    if (reset) begin
      pcp_map <= 32'h7654_3210;
    end else begin
      pcp_map <= pending_value[31:0];
    end
  end

  // DSCP maps reset to DSCP / 8, BSSIDs to 0
  for (genvar k = 0; k < 4; k++) begin : g_map
    localparam logic [3:0] LOW_TID = 4'(2 * k);
    localparam logic [3:0] HIGH_TID = 4'(2 * k + 1);

    logic dscp_map_clk;
    logic bssid_clk;

    hce_clock_gate u_dscp_map_gate (
      .clk         (clk),
      .enable      (reset | (register_write && pending_register == 8'(8'h08 + k))),
      .test_enable (scan_en),
      .gated_clk   (dscp_map_clk)
    );

    hce_clock_gate u_bssid_gate (
      .clk         (clk),
      .enable      (reset | (register_write && pending_register == 8'(8'h10 + k))),
      .test_enable (scan_en),
      .gated_clk   (bssid_clk)
    );

    logic [63:0] dscp_map_word;
    logic [47:0] bssid_word;

    always_ff @(posedge dscp_map_clk) begin
      if (reset) begin
        dscp_map_word <= {{8{HIGH_TID}}, {8{LOW_TID}}};
      end else begin
        dscp_map_word <= pending_value;
      end
    end

    always_ff @(posedge bssid_clk) begin
      if (reset) begin
        bssid_word <= '0;
      end else begin
        bssid_word <= pending_value[47:0];
      end
    end

    assign dscp_map[k] = dscp_map_word;
    assign bssid[k] = bssid_word;
  end

endmodule
