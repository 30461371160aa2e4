// One spine register of the tap command stream, for one engine and those after it.
module azc_command_stage
  import azc_top_pkg::*;
#(
  parameter int LANES = 4  // this engine and the engines after it
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  input  logic [LANES-1:0]       issue_in,
  input  logic [LANES-1:0]       table_in,
  input  logic [INDEX_WIDTH-1:0] index_in,
  input  logic [PIXEL_WIDTH-1:0] pixel_in,
  input  logic [SLOT_WIDTH-1:0]  base_in,
  input  logic                   page_in,

  output logic [LANES-1:0]       issue_out,
  output logic [LANES-1:0]       table_out,
  output logic [INDEX_WIDTH-1:0] index_out,
  output logic [PIXEL_WIDTH-1:0] pixel_out,
  output logic [SLOT_WIDTH-1:0]  base_out,
  output logic                   page_out
);

  // The clock runs while a command enters or leaves, so the stages of engines
  // that a tile leaves idle stay still.
  logic enable;
  logic stage_clk;

  assign enable = (|issue_in) | (|table_in) | (|issue_out) | (|table_out);

  azc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_out <= '0;
    end else begin
      issue_out <= issue_in;
    end
  end

  // The table write flags have no reset, so that a reset never drops one
  // between clk edges on its way to an engine's table macro.
  always_ff @(posedge stage_clk) begin
    table_out <= table_in;
    index_out <= index_in;
    pixel_out <= pixel_in;
    base_out <= base_in;
    page_out <= page_in;
  end

endmodule
