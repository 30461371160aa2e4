// Sizes, register map and constants of the top level.
package azc_top_pkg;

  // ENGINE ARRAY
  localparam int ENGINES = azc_pkg::ENGINES;
  localparam int SLICE_WIDTH = azc_pkg::SLICE_WIDTH;
  localparam int ISSUES = azc_pkg::ISSUES_PER_PIXEL;
  localparam int INDEX_WIDTH = 5;
  localparam int PIXEL_WIDTH = 7;
  localparam int SLOT_WIDTH = 5;
  localparam int ACC_WIDTH = azc_pkg::ACC_WIDTH;

  // A pixel of engine e holds its merge credit for 29 + e cycles, from its
  // first issue to the credit return. Engines 1 to 3 therefore need three
  // entries to start one column every 15 cycles.
  localparam int MERGE_DEPTH = 3;

  // TILE SETTINGS
  localparam int MAX_WIDTH = 448;
  localparam int MAX_OVERLAP = 16;
  localparam int WINDOW_TAPS = 30;
  localparam int FIRST_OUTPUT_LINE = WINDOW_TAPS - 1;

  // REGISTER MAP
  // The table of four engines takes 0x1000 to 0x2FFF, so the decode takes
  // haddr[13:0].
  localparam int ADDRESS_WIDTH = 14;
  localparam int WORD_WIDTH = ADDRESS_WIDTH - 2;

  localparam logic [WORD_WIDTH-1:0] WORD_ID = 12'h000;
  localparam logic [WORD_WIDTH-1:0] WORD_CONTROL = 12'h001;
  localparam logic [WORD_WIDTH-1:0] WORD_STATUS = 12'h002;
  localparam logic [WORD_WIDTH-1:0] WORD_IRQ_STATUS = 12'h003;
  localparam logic [WORD_WIDTH-1:0] WORD_IRQ_ENABLE = 12'h004;
  localparam logic [WORD_WIDTH-1:0] WORD_NEXT_WIDTH = 12'h008;
  localparam logic [WORD_WIDTH-1:0] WORD_NEXT_OVERLAP = 12'h009;
  localparam logic [WORD_WIDTH-1:0] WORD_NEXT_LINES = 12'h00A;
  localparam logic [WORD_WIDTH-1:0] WORD_NEXT_EXPONENT = 12'h00B;

  localparam logic [31:0] ID_VALUE = 32'h415A4301;

  // RESET VALUES
  localparam logic [8:0] RESET_WIDTH = 9'd448;
  localparam logic [4:0] RESET_OVERLAP = 5'd16;
  localparam logic [15:0] RESET_LINES = 16'd30;

endpackage
