module top (a, b, c, y, z);
  input a, b, c;
  output y, z;
  wire n1, n2;
  NAND2x1_ASAP7_75t_R h1 (.A(b), .B(a), .Y(n1));
  INVx1_ASAP7_75t_R h2 (.A(c), .Y(n2));
  NAND2x1_ASAP7_75t_R h3 (.A(n1), .B(n2), .Y(y));
  OR2x2_ASAP7_75t_R h4 (.A(a), .B(c), .Y(z));
endmodule
