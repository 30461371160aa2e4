// Tap lane that interpolates one tap, looks up its phase and rotates it.
module azc_tap_lane
  import azc_pkg::*;
(
  input  logic                           clk,
  input  logic [7:0]                     fraction,
  input  logic [9:0]                     phase,
  input  logic                           bin_odd,
  input  logic [2*SAMPLE_WIDTH-1:0]      word_even,
  input  logic [2*SAMPLE_WIDTH-1:0]      word_odd,
  output logic signed [SAMPLE_WIDTH:0]   rotated_i,
  output logic signed [SAMPLE_WIDTH:0]   rotated_q
);

  // FIELDS ALONG THE WINDOW READ
  logic [7:0] read_fraction;
  logic [9:0] read_phase;
  logic       read_bin_odd;
  logic [7:0] capture_fraction;
  logic       capture_bin_odd;

  always_ff @(posedge clk) begin
    read_fraction <= fraction;
    read_phase <= phase;
    read_bin_odd <= bin_odd;
    capture_fraction <= read_fraction;
    capture_bin_odd <= read_bin_odd;
  end

  // INTERPOLATE
  logic signed [SAMPLE_WIDTH-1:0] sample_i;
  logic signed [SAMPLE_WIDTH-1:0] sample_q;

  azc_interp u_interp (
    .clk       (clk),
    .word_even (word_even),
    .word_odd  (word_odd),
    .bin_odd   (capture_bin_odd),
    .fraction  (capture_fraction),
    .sample_i  (sample_i),
    .sample_q  (sample_q)
  );

  // PHASE
  logic signed [SINE_WIDTH-1:0] cosine;
  logic signed [SINE_WIDTH-1:0] sine;

  azc_sincos u_sincos (
    .clk    (clk),
    .phase  (read_phase),
    .cosine (cosine),
    .sine   (sine)
  );

  // ROTATE
  azc_rotate u_rotate (
    .clk       (clk),
    .sample_i  (sample_i),
    .sample_q  (sample_q),
    .cosine    (cosine),
    .sine      (sine),
    .rotated_i (rotated_i),
    .rotated_q (rotated_q)
  );

endmodule
