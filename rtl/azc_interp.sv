// Linear interpolation of one tap between two neighbouring bins.
module azc_interp
  import azc_pkg::*;
(
  input  logic                           clk,
  input  logic [2*SAMPLE_WIDTH-1:0]      word_even,
  input  logic [2*SAMPLE_WIDTH-1:0]      word_odd,
  input  logic                           bin_odd,    // x0 is in the odd bank
  input  logic [7:0]                     fraction,
  output logic signed [SAMPLE_WIDTH-1:0] sample_i,
  output logic signed [SAMPLE_WIDTH-1:0] sample_q
);

  localparam int WIDTH = SAMPLE_WIDTH;

  // BIN ORDER
  logic signed [WIDTH-1:0] near_i;
  logic signed [WIDTH-1:0] near_q;
  logic signed [WIDTH-1:0] far_i;
  logic signed [WIDTH-1:0] far_q;

  assign near_i = bin_odd ? word_odd[2*WIDTH-1:WIDTH] : word_even[2*WIDTH-1:WIDTH];
  assign near_q = bin_odd ? word_odd[WIDTH-1:0] : word_even[WIDTH-1:0];
  assign far_i = bin_odd ? word_even[2*WIDTH-1:WIDTH] : word_odd[2*WIDTH-1:WIDTH];
  assign far_q = bin_odd ? word_even[WIDTH-1:0] : word_odd[WIDTH-1:0];

  // DIFFERENCE
  logic signed [WIDTH-1:0] base_i;
  logic signed [WIDTH-1:0] base_q;
  logic signed [WIDTH:0]   step_i;
  logic signed [WIDTH:0]   step_q;
  logic [7:0]              weight;

  always_ff @(posedge clk) begin
    base_i <= near_i;
    base_q <= near_q;
    step_i <= (WIDTH+1)'(far_i) - (WIDTH+1)'(near_i);
    step_q <= (WIDTH+1)'(far_q) - (WIDTH+1)'(near_q);
    weight <= fraction;
  end

  // MULTIPLY AND ADD
  // The base sample enters the product sum at 256 times its value, and the
  // arithmetic shift then gives x0 + floor((x1 - x0) * f / 256) exactly.
  logic signed [WIDTH+9:0] weighted_i;
  logic signed [WIDTH+9:0] weighted_q;
  logic signed [8:0]       weight_signed;

  assign weight_signed = {1'b0, weight};
  assign weighted_i = (WIDTH+10)'(step_i) * (WIDTH+10)'(weight_signed) + (WIDTH+10)'($signed({base_i, 8'd0}));
  assign weighted_q = (WIDTH+10)'(step_q) * (WIDTH+10)'(weight_signed) + (WIDTH+10)'($signed({base_q, 8'd0}));

  always_ff @(posedge clk) begin
    sample_i <= weighted_i[WIDTH+7:8];
    sample_q <= weighted_q[WIDTH+7:8];
  end

endmodule
