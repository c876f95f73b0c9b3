module toy_slice (a, y);
  input a;
  output y;
  wire n1;
  BUFx2_ASAP7_75t_R u_in (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_R u_out (.A(n1), .Y(y));
endmodule
