// Small engine of the flat timing case: one register on each side of an inverter and a buffer, and a clock load with an open output.
module flat_case_engine (clk, rst_n, scan_en, d_in, q_out);
  input clk;
  input rst_n;
  input scan_en;
  input d_in;
  output q_out;

  wire clk_local;
  wire in_q;
  wire in_n;
  wire out_d;
  wire scan_tie;

  sg13g2_buf_2 clock_buffer (.A(clk), .X(clk_local));
  sg13g2_inv_1 clock_load (.A(clk_local));
  sg13g2_tielo scan_tie_cell (.L_LO(scan_tie));
  sg13g2_sdfrbpq_1 in_reg (.CLK(clk_local), .D(d_in), .SCD(scan_tie), .SCE(scan_en), .RESET_B(rst_n), .Q(in_q));
  sg13g2_inv_1 invert (.A(in_q), .Y(in_n));
  sg13g2_buf_1 drive (.A(in_n), .X(out_d));
  sg13g2_sdfrbpq_1 out_reg (.CLK(clk_local), .D(out_d), .SCD(in_q), .SCE(scan_en), .RESET_B(rst_n), .Q(q_out));
endmodule
