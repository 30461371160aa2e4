// Tile and output line control with the tap issue stream in engine-0 time.
module azc_sequencer
  import azc_top_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   pending,
  input  logic                   page,
  input  logic [8:0]             next_width,
  input  logic [15:0]            next_lines,
  output logic                   tile_start,
  output logic                   tile_busy,
  output logic                   tile_done,
  output logic [2:0]             full_slices,    // engines with 112 pixels
  output logic [6:0]             partial_pixels, // pixels of the next engine
  output logic [6:0]             last_column,

  input  logic                   line_complete,
  output logic                   output_line_start,
  input  logic [ENGINES-1:0]     credit_return,
  input  logic                   line_finished,

  input  logic                   table_request,
  input  logic [1:0]             table_engine,

  output logic [ENGINES-1:0]     command_issue,
  output logic [ENGINES-1:0]     command_table,
  output logic [INDEX_WIDTH-1:0] command_index,
  output logic [PIXEL_WIDTH-1:0] command_pixel,
  output logic [SLOT_WIDTH-1:0]  command_base,
  output logic                   command_page
);

  localparam int CREDIT_WIDTH = $clog2(MERGE_DEPTH + 1);

  // TILE START AND END
  logic [15:0] starts_left;
  logic [15:0] finishes_left;
  logic [2:0]  width_slices;
  logic [6:0]  width_rest;

  assign tile_start = !tile_busy & pending;
  assign tile_done = tile_busy & line_finished & (finishes_left == 16'd1);

  always_comb begin
    if (next_width >= 9'd448) begin
      width_slices = 3'd4;
      width_rest = 7'(next_width - 9'd448);
    end else if (next_width >= 9'd336) begin
      width_slices = 3'd3;
      width_rest = 7'(next_width - 9'd336);
    end else if (next_width >= 9'd224) begin
      width_slices = 3'd2;
      width_rest = 7'(next_width - 9'd224);
    end else if (next_width >= 9'd112) begin
      width_slices = 3'd1;
      width_rest = 7'(next_width - 9'd112);
    end else begin
      width_slices = 3'd0;
      width_rest = next_width[6:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_busy <= 1'b0;
      full_slices <= '0;
      partial_pixels <= '0;
      last_column <= '0;
    end else if (tile_start) begin
      tile_busy <= 1'b1;
      full_slices <= width_slices;
      partial_pixels <= width_rest;
      last_column <= (width_slices != 3'd0) ? 7'(SLICE_WIDTH - 1) : width_rest - 7'd1;
    end else if (tile_done) begin
      tile_busy <= 1'b0;
    end
  end

  // ISSUE STATE
  logic                    line_active;
  logic [PIXEL_WIDTH-1:0]  column;
  logic [INDEX_WIDTH-1:0]  index;
  logic [SLOT_WIDTH-1:0]   base;
  logic [CREDIT_WIDTH-1:0] credit [ENGINES];
  logic [ENGINES-1:0]      column_mask;
  logic [ENGINES-1:0]      credit_take;
  logic                    credits_ok;
  logic                    issue_now;
  logic                    column_start;
  logic                    column_end;
  logic                    line_end;
  logic                    line_start;

  always_comb begin
    credits_ok = 1'b1;
    for (int e = 0; e < ENGINES; e++) begin
      column_mask[e] = (3'(e) < full_slices) | ((3'(e) == full_slices) & (column < partial_pixels));
      if (column_mask[e] && credit[e] == CREDIT_WIDTH'(MERGE_DEPTH)) begin
        credits_ok = 1'b0;
      end
    end
  end

  // A table write takes the issue slot of its cycle, which holds every engine
  // for one cycle in its own stagger slot.
  assign column_start = (index == '0);
  assign issue_now = line_active & !table_request & (!column_start | credits_ok);
  assign column_end = issue_now & (index == INDEX_WIDTH'(ISSUES - 1));
  assign line_end = column_end & (column == last_column);
  assign credit_take = (issue_now & column_start) ? column_mask : '0;
  assign line_start = tile_busy & (starts_left != '0) & line_complete & (!line_active | line_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_active <= 1'b0;
      column <= '0;
      index <= '0;
      base <= '0;
      starts_left <= '0;
      finishes_left <= '0;
      output_line_start <= 1'b0;
    end else begin
      output_line_start <= line_start;

      if (line_start) begin
        line_active <= 1'b1;
        column <= '0;
        index <= '0;
      end else if (line_end) begin
        line_active <= 1'b0;
      end else if (column_end) begin
        column <= column + 7'd1;
        index <= '0;
      end else if (issue_now) begin
        index <= index + 5'd1;
      end

      if (tile_start) begin
        base <= '0;
      end else if (line_end) begin
        base <= base + 5'd1;
      end

      if (tile_start) begin
        starts_left <= next_lines - 16'(FIRST_OUTPUT_LINE);
      end else if (line_start) begin
        starts_left <= starts_left - 16'd1;
      end

      if (tile_start) begin
        finishes_left <= next_lines - 16'(FIRST_OUTPUT_LINE);
      end else if (line_finished) begin
        finishes_left <= finishes_left - 16'd1;
      end
    end
  end

  // MERGE CREDITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < ENGINES; e++) begin
        credit[e] <= '0;
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        credit[e] <= credit[e] + CREDIT_WIDTH'(credit_take[e]) - CREDIT_WIDTH'(credit_return[e]);
      end
    end
  end

  // COMMAND REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_issue <= '0;
    end else begin
      command_issue <= issue_now ? column_mask : '0;
    end
  end

  // No reset on the table write flags, which lead to the engines' table
  // macros. The request is low while the core is in reset.
  always_ff @(posedge clk) begin
    command_table <= table_request ? ENGINES'(1) << table_engine : '0;
    command_index <= index;
    command_pixel <= column;
    command_base <= base;
    command_page <= page;
  end

endmodule
