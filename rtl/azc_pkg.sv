// Sizes shared by the engines and the top level.
package azc_pkg;

  localparam int TAPS_PER_CYCLE = 2;  // 1 or 2

  // PIXEL
  localparam int TAPS_PER_PIXEL = 30;
  localparam int ISSUES_PER_PIXEL = TAPS_PER_PIXEL / TAPS_PER_CYCLE;
  localparam int ENGINES = 4;
  localparam int SLICE_WIDTH = 112;

  // WINDOW AND TABLE
  localparam int WINDOW_LINES = 32;
  localparam int WINDOW_BINS = 128;
  localparam int ZONE_WIDTH = 16;
  localparam int ZONES = SLICE_WIDTH / ZONE_WIDTH;
  localparam int PAIRS = TAPS_PER_PIXEL / 2;

  // DATA WIDTHS
  localparam int SAMPLE_WIDTH = 16;
  localparam int ACC_WIDTH = 24;
  localparam int SINE_AMPLITUDE = 2047;
  localparam int SINE_WIDTH = 12;
  localparam int ROTATE_SHIFT = 11;  // divide by 2048

endpackage
