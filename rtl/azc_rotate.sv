// Rotation of an interpolated tap by its reference phase.
module azc_rotate
  import azc_pkg::*;
(
  input  logic                           clk,
  input  logic signed [SAMPLE_WIDTH-1:0] sample_i,
  input  logic signed [SAMPLE_WIDTH-1:0] sample_q,
  input  logic signed [SINE_WIDTH-1:0]   cosine,
  input  logic signed [SINE_WIDTH-1:0]   sine,
  output logic signed [SAMPLE_WIDTH:0]   rotated_i,
  output logic signed [SAMPLE_WIDTH:0]   rotated_q
);

  // A product of a sample and a table value stays below 2^26 in magnitude,
  // because the table peaks at 2047, so 27 bits hold it.
  localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + SINE_WIDTH - 1;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + 1;

  // PRODUCTS
  logic signed [PRODUCT_WIDTH-1:0] product_ic;
  logic signed [PRODUCT_WIDTH-1:0] product_qs;
  logic signed [PRODUCT_WIDTH-1:0] product_is;
  logic signed [PRODUCT_WIDTH-1:0] product_qc;

  always_ff @(posedge clk) begin
    product_ic <= PRODUCT_WIDTH'(sample_i) * PRODUCT_WIDTH'(cosine);
    product_qs <= PRODUCT_WIDTH'(sample_q) * PRODUCT_WIDTH'(sine);
    product_is <= PRODUCT_WIDTH'(sample_i) * PRODUCT_WIDTH'(sine);
    product_qc <= PRODUCT_WIDTH'(sample_q) * PRODUCT_WIDTH'(cosine);
  end

  // SUMS
  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;

  assign sum_i = SUM_WIDTH'(product_ic) - SUM_WIDTH'(product_qs);
  assign sum_q = SUM_WIDTH'(product_is) + SUM_WIDTH'(product_qc);

  always_ff @(posedge clk) begin
    rotated_i <= sum_i[SUM_WIDTH-1:ROTATE_SHIFT];
    rotated_q <= sum_q[SUM_WIDTH-1:ROTATE_SHIFT];
  end

endmodule
