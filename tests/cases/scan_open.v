// Scan case of two chains, chain 0 stitched through a clock gate and chain 1 left open.
module scan_open (clk, rst_n, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire low;
 wire gated_clk;
 wire chain_head;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;

 sg13g2_tielo tie (.L_LO(low));
 sg13g2_slgcp_1 gate (.GCLK(gated_clk), .GATE(low), .CLK(clk), .SCE(test_mode));

 // Chain 0
 sg13g2_buf_1 in_buffer (.A(scan_in[0]), .X(chain_head));
 sg13g2_sdfrbpq_1 flop0 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(chain_head), .SCE(scan_en), .Q(q0));
 sg13g2_sdfrbpq_1 flop1 (.CLK(gated_clk), .D(low), .RESET_B(rst_n), .SCD(q0), .SCE(scan_en), .Q(q1));
 sg13g2_sdfrbpq_1 flop2 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(q1), .SCE(scan_en), .Q(q2));
 sg13g2_buf_1 out_buffer (.A(q2), .X(scan_out[0]));

 // Chain 1, whose last flop does not reach scan_out[1]
 sg13g2_sdfrbpq_1 flop3 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(q3));
 sg13g2_sdfrbpq_1 flop4 (.CLK(gated_clk), .D(low), .RESET_B(rst_n), .SCD(q3), .SCE(scan_en), .Q(q4));
 sg13g2_tielo open_tie (.L_LO(scan_out[1]));
endmodule
