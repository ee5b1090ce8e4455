module stage_slack_bad (clk, reg_clk, data_in, reg_in, data_out, reg_out);
  input clk;
  input reg_clk;
  input data_in;
  input reg_in;
  output data_out;
  output reg_out;

  wire data_q;
  wire reg_q;
  wire cross_q;

  DFFHQNx1_ASAP7_75t_R data_flop (.CLK(clk), .D(data_in), .QN(data_q));
  DFFHQNx1_ASAP7_75t_R reg_flop (.CLK(reg_clk), .D(reg_in), .QN(reg_q));
  DFFHQNx1_ASAP7_75t_R cross_flop (.CLK(clk), .D(reg_q), .QN(cross_q));
  BUFx2_ASAP7_75t_R data_buffer (.A(data_q), .Y(data_out));
  BUFx2_ASAP7_75t_R reg_buffer (.A(cross_q), .Y(reg_out));
endmodule
