// Netlist for the leakage report's failing run: INVx7 is no cell of the kit
module eja_bad (a, y);
  input a;
  output y;
  wire n;
  INVx1_ASAP7_75t_R u_first (.A(a), .Y(n));
  INVx7_ASAP7_75t_R u_second (.A(n), .Y(y));
endmodule
