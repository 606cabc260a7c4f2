// One barred fractional size among cells that the flow places on purpose
module barred (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire gclk;
  BUFx2_ASAP7_75t_R u_buffer (.A(a), .Y(n1));
  INVxp33_ASAP7_75t_R u_barred (.A(n1), .Y(n2));
  HB1xp67_ASAP7_75t_R hold1 (.A(n2), .Y(n3));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(a), .SE(1'b0), .GCLK(gclk));
  SDFHx1_ASAP7_75t_R u_flop (.CLK(gclk), .D(n3), .SI(1'b0), .SE(1'b0), .QN(y));
  TAPCELL_ASAP7_75t_R tap1 ();
endmodule
