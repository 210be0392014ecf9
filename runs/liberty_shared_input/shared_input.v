module shared_input (a, b, c, d, y);
  input a;
  input b;
  input c;
  input d;
  output y;

  AO32x1_ASAP7_75t_L cell (.A1(a), .A2(b), .A3(b), .B1(c), .B2(d), .Y(y));
endmodule
