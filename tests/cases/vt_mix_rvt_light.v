// Vt-mix check input with 1 RVT cell of 4 (25%), under a 30% floor
module rvt_light (input a, output y);
  wire n1;
  wire n2;
  wire n3;
  INVx1_ASAP7_75t_L u_first (.A(a), .Y(n1));
  INVx1_ASAP7_75t_L u_second (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L u_third (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R u_fourth (.A(n3), .Y(y));
endmodule
