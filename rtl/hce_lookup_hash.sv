// CRC-16 over a byte string in wire order, MSB first, initial value 0
module hce_lookup_hash #(
  parameter logic [15:0] POLYNOMIAL = 16'h1021,
  parameter int          BYTES = 6
) (
  input  logic [8*BYTES-1:0] data,
  output logic [15:0]        crc
);

  logic feedback;

  always_comb begin
    crc = '0;
    feedback = 1'b0;
    for (int k = 0; k < BYTES; k++) begin
      for (int b = 7; b >= 0; b--) begin
        feedback = crc[15] ^ data[8*k+b];
        crc = {crc[14:0], 1'b0} ^ (POLYNOMIAL & {16{feedback}});
      end
    end
  end

endmodule
