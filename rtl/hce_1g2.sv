// Speed grade of the engine at 1.2 GHz (833 ps): hce at six contexts, with the
// same ports, 14 SRAM macros (eight station banks and six aggregation buffers)
// and hce's layout. Only the clock differs, so the module adds no logic.
module hce_1g2 (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] ig0_tdata,
  input  logic [15:0]  ig0_tkeep,
  input  logic [1:0]   ig0_tuser,
  input  logic         ig0_tlast,
  input  logic         ig0_tvalid,
  output logic         ig0_tready,

  input  logic [127:0] ig1_tdata,
  input  logic [15:0]  ig1_tkeep,
  input  logic [1:0]   ig1_tuser,
  input  logic         ig1_tlast,
  input  logic         ig1_tvalid,
  output logic         ig1_tready,

  output logic [127:0] eg0_tdata,
  output logic [15:0]  eg0_tkeep,
  output logic         eg0_tlast,
  output logic         eg0_tvalid,
  input  logic         eg0_tready,

  output logic [127:0] eg1_tdata,
  output logic [15:0]  eg1_tkeep,
  output logic         eg1_tlast,
  output logic         eg1_tvalid,
  input  logic         eg1_tready,

  output logic [63:0]  desc_data,
  output logic         desc_valid,
  input  logic         desc_ready,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  hce #(
    .NUM_CONTEXTS (6)
  ) u_hce (
    .clk        (clk),
    .rst_n      (rst_n),
    .ig0_tdata  (ig0_tdata),
    .ig0_tkeep  (ig0_tkeep),
    .ig0_tuser  (ig0_tuser),
    .ig0_tlast  (ig0_tlast),
    .ig0_tvalid (ig0_tvalid),
    .ig0_tready (ig0_tready),
    .ig1_tdata  (ig1_tdata),
    .ig1_tkeep  (ig1_tkeep),
    .ig1_tuser  (ig1_tuser),
    .ig1_tlast  (ig1_tlast),
    .ig1_tvalid (ig1_tvalid),
    .ig1_tready (ig1_tready),
    .eg0_tdata  (eg0_tdata),
    .eg0_tkeep  (eg0_tkeep),
    .eg0_tlast  (eg0_tlast),
    .eg0_tvalid (eg0_tvalid),
    .eg0_tready (eg0_tready),
    .eg1_tdata  (eg1_tdata),
    .eg1_tkeep  (eg1_tkeep),
    .eg1_tlast  (eg1_tlast),
    .eg1_tvalid (eg1_tvalid),
    .eg1_tready (eg1_tready),
    .desc_data  (desc_data),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
