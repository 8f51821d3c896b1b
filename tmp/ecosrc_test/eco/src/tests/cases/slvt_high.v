// SLVT-heavy netlist
module slvt_high (clk, a, b, y, z);
  input clk;
  input a;
  input b;
  output y;
  output z;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;

  TAPCELL_ASAP7_75t_L tap_0 ();
  TAPCELL_ASAP7_75t_L tap_1 ();
  FILLER_ASAP7_75t_R fill_0 ();
  DECAPx2_ASAP7_75t_R decap_0 ();
  BUFx2_ASAP7_75t_SL \path.buffer_0  (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL \path.nand_0  (.A(n1), .B(b), .Y(n2));
  INVx1_ASAP7_75t_SL \path.inverter_0  (.A(n2), .Y(n3));
  AND2x2_ASAP7_75t_SL \path.and_0  (.A(n3), .B(n1), .Y(n4));
  DFFHQNx1_ASAP7_75t_L \path.register_0  (.CLK(clk), .D(n4), .QN(n5));
  INVx1_ASAP7_75t_L output_inverter (.A(n5), .Y(y));
  BUFx2_ASAP7_75t_R buffer_1 (.A(b), .Y(n6));
  INVx1_ASAP7_75t_R inverter_1 (.A(n6), .Y(n7));
  NOR2xp33_ASAP7_75t_R nor_1 (.A(n7), .B(a), .Y(n8));
  BUFx2_ASAP7_75t_R output_buffer (.A(n8), .Y(z));
endmodule
