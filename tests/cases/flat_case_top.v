// Small top of the flat timing case: one launch register feeds two engine copies, whose outputs meet in one capture register.
module flat_case_top (clk, rst_n, scan_en, scan_in, data_in, data_out);
  input clk;
  input rst_n;
  input scan_en;
  input scan_in;
  input data_in;
  output data_out;

  wire clk_top;
  wire launch_q;
  wire engine0_q;
  wire engine1_q;
  wire capture_d;
  wire scan_tie;

  sg13g2_buf_4 clock_buffer (.A(clk), .X(clk_top));
  sg13g2_tielo scan_tie_cell (.L_LO(scan_tie));
  sg13g2_sdfrbpq_1 launch_reg (.CLK(clk_top), .D(data_in), .SCD(scan_in), .SCE(scan_en), .RESET_B(rst_n), .Q(launch_q));
  flat_case_engine u_engine0 (.clk(clk_top), .rst_n(rst_n), .scan_en(scan_en), .d_in(launch_q), .q_out(engine0_q));
  flat_case_engine u_engine1 (.clk(clk_top), .rst_n(rst_n), .scan_en(scan_en), .d_in(launch_q), .q_out(engine1_q));
  sg13g2_xor2_1 combine (.A(engine0_q), .B(engine1_q), .X(capture_d));
  sg13g2_sdfrbpq_1 capture_reg (.CLK(clk_top), .D(capture_d), .SCD(scan_tie), .SCE(scan_en), .RESET_B(rst_n), .Q(data_out));
endmodule
