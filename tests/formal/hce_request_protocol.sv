// Requests of one converter: fresh in their first cycle only, held until granted
module hce_request_protocol #(
  parameter bit ASSUME = 1'b0
) (
  input logic        clk,
  input logic        reset,
  input logic        request_valid,
  input logic        request_fresh,
  input logic [10:0] request_station,
  input logic [3:0]  request_key,
  input logic [3:0]  request_tid,
  input logic [47:0] request_address,
  input logic [11:0] request_threshold,
  input logic        grant_valid
);

  logic        started = 1'b0;
  logic        was_reset;
  logic        was_valid;
  logic [78:0] was_fields;
  logic [78:0] fields;
  logic        protocol_good;

  assign fields = {request_station, request_key, request_tid, request_address, request_threshold};

  always_ff @(posedge clk) begin
    started    <= 1'b1;
    was_reset  <= reset;
    was_valid  <= request_valid;
    was_fields <= fields;
  end

  // none in the cycle after reset
  assign protocol_good = was_reset ? !request_valid && !request_fresh :
                         !(request_fresh && was_valid) &&
                         !(request_valid && !request_fresh && !(was_valid && fields == was_fields)) &&
                         !(was_valid && !request_valid && !grant_valid);

  always_comb begin
    if (started && !reset) begin
      if (ASSUME) begin
        assume (protocol_good);
      end else begin
        assert (protocol_good);
      end
    end
  end

endmodule
