module toy_quad (din, dout);
  input din;
  output dout;
  wire d0;
  wire m;
  wire q;
  BUFx2_ASAP7_75t_R u_drive (.A(din), .Y(d0));
  toy_slice u_slice0 (.a(d0), .y(m));
  toy_slice u_slice1 (.a(m), .y(q));
  BUFx2_ASAP7_75t_R u_receive (.A(q), .Y(dout));
endmodule
