// Range line input, line flow control and window writes to the engines.
module azc_line_dist
  import azc_top_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  line_valid,
  input  logic [31:0]           line_data,
  input  logic                  line_last,
  output logic                  line_ready,

  input  logic                  tile_start,
  input  logic                  tile_busy,
  input  logic [8:0]            next_width,
  input  logic [4:0]            next_overlap,
  input  logic [15:0]           next_lines,
  input  logic                  output_line_start,
  output logic                  line_complete,
  output logic                  line_error,

  output logic [ENGINES-1:0]    win_write,
  output logic [SLOT_WIDTH-1:0] win_slot [ENGINES],
  output logic [6:0]            win_bin [ENGINES],
  output logic [31:0]           win_data [ENGINES]
);

  // LINE FLOW
  // The credit counts the lines that may still begin. It starts at 30 for a
  // tile and gains one for every output line started, so line m >= 30 enters
  // after output line m - 1 has started. At zero, every line up to the next
  // output line is complete.
  logic        accept;
  logic        accept_last;
  logic [4:0]  line_credit;
  logic [4:0]  credit_next;
  logic [15:0] lines_left;
  logic [15:0] lines_left_next;

  assign accept = line_valid & line_ready;
  assign accept_last = accept & line_last;
  assign credit_next = line_credit + 5'(output_line_start) - 5'(accept_last);
  assign lines_left_next = lines_left - 16'(accept_last);
  assign line_complete = (line_credit == 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_credit <= '0;
      lines_left <= '0;
      line_ready <= 1'b0;
    end else if (tile_start) begin
      line_credit <= 5'(WINDOW_TAPS);
      lines_left <= next_lines;
      line_ready <= 1'b0;
    end else begin
      line_credit <= credit_next;
      lines_left <= lines_left_next;
      line_ready <= tile_busy & (credit_next != 5'd0) & (lines_left_next != 16'd0);
    end
  end

  // PORT REGISTERS
  logic        sample_valid;
  logic [31:0] sample_data;
  logic        sample_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    sample_data <= line_data;
    sample_last <= line_last;
  end

  // SAMPLE POSITION
  // Segment g and bin b give sample 112 g + b, counted without a divider.
  logic [2:0]            segment;
  logic [6:0]            bin;
  logic [8:0]            samples_left;   // samples still expected after this one
  logic                  beyond;         // the line has passed B + V samples
  logic [SLOT_WIDTH-1:0] slot;
  logic [8:0]            line_length;    // B + V - 1
  logic [4:0]            overlap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment <= '0;
      bin <= '0;
      samples_left <= '0;
      beyond <= 1'b0;
      slot <= '0;
      line_length <= '0;
      overlap <= '0;
      line_error <= 1'b0;
    end else begin
      line_error <= sample_valid & sample_last & (beyond | (samples_left != 9'd0));

      if (tile_start) begin
        segment <= '0;
        bin <= '0;
        samples_left <= 9'(next_width + 9'(next_overlap) - 9'd1);
        beyond <= 1'b0;
        slot <= '0;
        line_length <= 9'(next_width + 9'(next_overlap) - 9'd1);
        overlap <= next_overlap;
      end else if (sample_valid && sample_last) begin
        segment <= '0;
        bin <= '0;
        samples_left <= line_length;
        beyond <= 1'b0;
        slot <= slot + 5'd1;
      end else if (sample_valid && !beyond) begin
        if (samples_left == 9'd0) begin
          beyond <= 1'b1;
        end else begin
          samples_left <= samples_left - 9'd1;
        end
        if (bin == 7'(SLICE_WIDTH - 1)) begin
          bin <= '0;
          segment <= segment + 3'd1;
        end else begin
          bin <= bin + 7'd1;
        end
      end
    end
  end

  // WINDOW WRITE REGISTERS
  // A sample goes to engine g as bin b, and while b < V also to engine g - 1
  // as bin 112 + b. Samples from 448 on are segment 4 and reach engine 3 only
  // through the second rule.
  logic in_overlap;

  assign in_overlap = (bin < 7'(overlap));

  for (genvar e = 0; e < ENGINES; e++) begin : gen_write
    logic                  primary;
    logic                  write;
    logic                  write_clk;
    logic [SLOT_WIDTH-1:0] slot_held;
    logic [6:0]            bin_held;
    logic [31:0]           data_held;

    assign primary = (segment == 3'(e));
    assign write = sample_valid & !beyond & (primary | ((segment == 3'(e + 1)) & in_overlap));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        win_write[e] <= 1'b0;
      end else begin
        win_write[e] <= write;
      end
    end

    azc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (test_mode),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      slot_held <= slot;
      bin_held <= primary ? bin : {3'b111, bin[3:0]};
      data_held <= sample_data;
    end

    assign win_slot[e] = slot_held;
    assign win_bin[e] = bin_held;
    assign win_data[e] = data_held;
  end

endmodule
