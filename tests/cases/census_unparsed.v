// A held register whose load multiplexer is connected by position, which the census does
// not read: it must fail on the line and not pass the register by.
module bdet (clk, rst_n, load, value, q);
  input clk;
  input rst_n;
  input load;
  input value;
  output q;
  wire d;
  sg13g2_dfrbpq_1 \u_hold.state$_DFFE_PP0P_  (.Q(q), .CLK(clk), .D(d), .RESET_B(rst_n));
  sg13g2_mux2_1 \u_hold.select  (d, q, value, load);
endmodule
