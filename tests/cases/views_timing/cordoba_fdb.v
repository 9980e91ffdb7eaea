// Two flops and an inverter chain, standing in for the views' netlist
module cordoba_fdb (core_clk, req_valid, res_valid);
  input core_clk;
  input req_valid;
  output res_valid;
  wire n1, n2, n3;
  DFFHQNx1_ASAP7_75t_R launch (.CLK(core_clk), .D(req_valid), .QN(n1));
  INVx1_ASAP7_75t_R inv1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R inv2 (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(core_clk), .D(n3), .QN(res_valid));
endmodule
