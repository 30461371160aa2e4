// Stub of the small engine with its ports and no cells, as a black-box view would give it.
module flat_case_engine (clk, rst_n, scan_en, d_in, q_out);
  input clk;
  input rst_n;
  input scan_en;
  input d_in;
  output q_out;
endmodule
