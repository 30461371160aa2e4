// Cosine and sine of a tap phase from the quarter-wave table.
module azc_sincos
  import azc_pkg::*;
(
  input  logic                         clk,
  input  logic [9:0]                   phase,
  output logic signed [SINE_WIDTH-1:0] cosine,
  output logic signed [SINE_WIDTH-1:0] sine
);

  // QUADRANT FOLD
  logic [1:0] quadrant;
  logic [8:0] angle;
  logic [8:0] mirror;
  logic [8:0] sine_index;
  logic [8:0] cosine_index;
  logic       sine_negative;
  logic       cosine_negative;

  assign quadrant = phase[9:8];
  assign angle = {1'b0, phase[7:0]};
  assign mirror = 9'd256 - angle;

  // The cosine is the sine one quadrant ahead.
  always_ff @(posedge clk) begin
    sine_index <= quadrant[0] ? mirror : angle;
    cosine_index <= quadrant[0] ? angle : mirror;
    sine_negative <= quadrant[1];
    cosine_negative <= quadrant[1] ^ quadrant[0];
  end

  // TABLE LOOKUP
  logic [SINE_WIDTH-2:0] sine_entry;
  logic [SINE_WIDTH-2:0] cosine_entry;
  logic [SINE_WIDTH-2:0] sine_magnitude;
  logic [SINE_WIDTH-2:0] cosine_magnitude;
  logic                  sine_sign;
  logic                  cosine_sign;

  azc_sine_rom u_sine_rom (
    .index (sine_index),
    .value (sine_entry)
  );

  azc_sine_rom u_cosine_rom (
    .index (cosine_index),
    .value (cosine_entry)
  );

  always_ff @(posedge clk) begin
    sine_magnitude <= sine_entry;
    cosine_magnitude <= cosine_entry;
    sine_sign <= sine_negative;
    cosine_sign <= cosine_negative;
  end

  // SIGN
  logic signed [SINE_WIDTH-1:0] sine_positive;
  logic signed [SINE_WIDTH-1:0] cosine_positive;

  assign sine_positive = {1'b0, sine_magnitude};
  assign cosine_positive = {1'b0, cosine_magnitude};

  always_ff @(posedge clk) begin
    sine <= sine_sign ? -sine_positive : sine_positive;
    cosine <= cosine_sign ? -cosine_positive : cosine_positive;
  end

endmodule
