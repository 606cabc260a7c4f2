// Station bank wrapper: input registers, arbitration slot, clear counter and read registers beside the macro.
// A lone request waits one cycle in the slot and reads in its second cycle here. When both pipes arrive
// together, pipe 0 reads at once and its data is held a cycle, and pipe 1 takes the slot, so both words
// are in registers in the same cycle. Table writes and the clear after reset use cycles without a read.
module hce_bank (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic [1:0]       request_valid,
  input  logic [1:0][7:0]  request_row,

  input  logic             write_start,
  input  logic [7:0]       write_row,
  input  logic [63:0]      write_entry,
  output logic             write_done,

  output logic             clear_busy,
  output logic [1:0][63:0] read_data
);

  // input registers
  logic [1:0]      input_valid;
  logic [1:0][7:0] input_row;
  logic            input_clk;

  hce_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (|request_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= '0;
    end else begin
      input_valid <= request_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    input_row <= request_row;
  end

  // arbitration slot
  logic       pair;
  logic       slot_valid;
  logic [7:0] slot_row;
  logic       slot_clk;

  assign pair = input_valid[0] & input_valid[1];

  hce_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (|input_valid),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= |input_valid;
    end
  end

  always_ff @(posedge slot_clk) begin
    if (input_valid[1]) begin
      slot_row <= input_row[1];
    end else begin
      slot_row <= input_row[0];
    end
  end

  // clear after reset
  logic       clear_active;
  logic [7:0] clear_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_active <= 1'b1;
      clear_row <= '0;
    end else if (clear_active) begin
      clear_active <= clear_row != 8'(hce_pkg::BANK_ROWS - 1);
      clear_row <= clear_row + 8'd1;
    end
  end

  assign clear_busy = clear_active;

  // table write
  logic        write_pending;
  logic [7:0]  write_row_held;
  logic [63:0] write_entry_held;
  logic        write_clk;
  logic        write_now;

  hce_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_start),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row_held <= write_row;
    write_entry_held <= write_entry;
  end

  assign write_now = write_pending & ~slot_valid & ~pair & ~clear_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
      write_done <= 1'b0;
    end else begin
      write_pending <= write_start | (write_pending & ~write_now);
      write_done <= write_now;
    end
  end

  // macro port
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;

  assign macro_enable = slot_valid | pair | clear_active | write_now;
  assign macro_write = clear_active | write_now;
  assign macro_write_data = clear_active ? '0 : write_entry_held;

  always_comb begin
    if (slot_valid) begin
      macro_address = slot_row;
    end else if (pair) begin
      macro_address = input_row[0];
    end else if (clear_active) begin
      macro_address = clear_row;
    end else begin
      macro_address = write_row_held;
    end
  end

  hce_sram_256x64 u_sram (
    .clk          (clk),
    .chip_enable  (macro_enable),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (macro_write_data),
    .read_data    (macro_read_data)
  );

  // read registers
  logic        early_read;
  logic        late_read;
  logic        pair_held;
  logic        pair_late;
  logic [63:0] early_data;
  logic [63:0] late_data;
  logic        early_clk;
  logic        late_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      early_read <= 1'b0;
      late_read <= 1'b0;
      pair_held <= 1'b0;
      pair_late <= 1'b0;
    end else begin
      early_read <= pair;
      late_read <= slot_valid;
      pair_held <= early_read;
      pair_late <= pair_held;
    end
  end

  hce_clock_gate u_early_gate (
    .clk         (clk),
    .enable      (early_read),
    .test_enable (scan_en),
    .gated_clk   (early_clk)
  );

  hce_clock_gate u_late_gate (
    .clk         (clk),
    .enable      (late_read),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  always_ff @(posedge early_clk) begin
    early_data <= macro_read_data;
  end

  always_ff @(posedge late_clk) begin
    late_data <= macro_read_data;
  end

  // pipe 1 always reads late, pipe 0 early when it shared the bank
  assign read_data[0] = pair_late ? early_data : late_data;
  assign read_data[1] = late_data;

  // two requests in any two cycles
  logic [1:0] previous_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      previous_count <= '0;
    end else begin
      previous_count <= {1'b0, input_valid[0]} + {1'b0, input_valid[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset === 1'b0) begin
      assert ({1'b0, previous_count} + {2'b0, input_valid[0]} + {2'b0, input_valid[1]} <= 3'd2);
      assert (!(slot_valid && pair));
      assert (!(write_start && write_pending));
    end
  end

endmodule
