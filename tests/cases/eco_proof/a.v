module top (a, b, c, y, z);
  input a, b, c;
  output y, z;
  wire n1;
  AND2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  OR2x2_ASAP7_75t_R g2 (.A(n1), .B(c), .Y(y));
  AND2x2_ASAP7_75t_R g3 (.A(a), .B(c), .Y(z));
endmodule
