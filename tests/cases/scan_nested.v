// A two-chain partition under a top that leads into it through a flop, buffers and an inverter
module scan_nested_part(ck_core, scan_en, scan_in, scan_out, data);
  input ck_core;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data;
  wire a0;
  wire a1;
  wire b0;
  wire b1;
  SDFHx1_ASAP7_75t_R u_a0 (.CLK(ck_core), .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_R u_a1 (.CLK(ck_core), .D(a0), .SE(scan_en), .SI(a0), .QN(a1));
  SDFHx1_ASAP7_75t_R u_b0 (.CLK(ck_core), .D(data), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_R u_b1 (.CLK(ck_core), .D(b0), .SE(scan_en), .SI(b0), .QN(b1));
  BUFx2_ASAP7_75t_R u_out0 (.A(a1), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_R u_out1 (.A(b1), .Y(scan_out[1]));
endmodule

module scan_nested(ck_core, test_mode, scan_en, scan_in, scan_out, data);
  input ck_core;
  input test_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data;
  wire lead;
  wire in1;
  wire [1:0] inner_out;
  SDFHx1_ASAP7_75t_R u_lead (.CLK(ck_core), .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(lead));
  BUFx2_ASAP7_75t_R u_in1 (.A(scan_in[1]), .Y(in1));
  scan_nested_part u_part (.ck_core(ck_core), .scan_en(scan_en), .scan_in({in1, lead}), .scan_out(inner_out),
    .data(data));
  BUFx2_ASAP7_75t_R u_out0 (.A(inner_out[0]), .Y(scan_out[0]));
  INVx1_ASAP7_75t_R u_out1 (.A(inner_out[1]), .Y(scan_out[1]));
endmodule
