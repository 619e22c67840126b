module liberty_case (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  wire clock_leaf;
  wire data_d;
  wire data_qn;

  BUFx4_ASAP7_75t_R u_clock (.A(clk), .Y(clock_leaf));
  BUFx2_ASAP7_75t_R u_input (.A(data_in), .Y(data_d));
  DFFHQNx1_ASAP7_75t_R u_register (.CLK(clock_leaf), .D(data_d), .QN(data_qn));
  BUFx2_ASAP7_75t_R u_output (.A(data_qn), .Y(data_out));
endmodule
