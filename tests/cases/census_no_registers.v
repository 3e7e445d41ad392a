// A netlist with logic and no register: the census must fail on it, not count zero.
module bdet (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  sg13g2_nand2_1 \u_logic.g1  (.Y(n1), .A(a), .B(b));
  sg13g2_inv_1 \u_logic.g2  (.Y(y), .A(n1));
endmodule
