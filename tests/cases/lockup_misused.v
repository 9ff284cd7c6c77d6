// One scan chain across two clocks, whose lockup latch also drives a functional output
module lockup_misused(ck_a, ck_b, scan_en, scan_in, scan_out, data, flag);
  input ck_a;
  input ck_b;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input data;
  output flag;
  wire a0;
  wire b0;
  wire lockup_q;
  wire lockup_buffered;
  SDFHx1_ASAP7_75t_R u_a0 (.CLK(ck_a), .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  DLLx1_ASAP7_75t_R scan_lockup_0_0 (.CLK(ck_a), .D(a0), .Q(lockup_q));
  BUFx2_ASAP7_75t_R u_lockup_buffer (.A(lockup_q), .Y(lockup_buffered));
  SDFHx1_ASAP7_75t_R u_b0 (.CLK(ck_b), .D(a0), .SE(scan_en), .SI(lockup_buffered), .QN(b0));
  AND2x2_ASAP7_75t_R u_flag (.A(lockup_buffered), .B(data), .Y(flag));
  BUFx2_ASAP7_75t_R u_out0 (.A(b0), .Y(scan_out[0]));
endmodule
