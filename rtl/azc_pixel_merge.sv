// Merge of the engine pixels in output order, with block exponent scaling.
module azc_pixel_merge
  import azc_top_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic [ENGINES-1:0]   acc_valid,
  input  logic [ACC_WIDTH-1:0] acc_i [ENGINES],
  input  logic [ACC_WIDTH-1:0] acc_q [ENGINES],

  input  logic                 tile_start,
  input  logic [3:0]           first_exponent,
  input  logic [2:0]           full_slices,
  input  logic [6:0]           partial_pixels,
  input  logic [6:0]           last_column,
  output logic [ENGINES-1:0]   credit_return,
  output logic                 line_finished,

  output logic                 pixel_valid,
  output logic [31:0]          pixel_data,
  output logic                 pixel_last,
  output logic [3:0]           pixel_exponent,
  input  logic                 pixel_ready
);

  localparam int POINTER_WIDTH = $clog2(MERGE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(MERGE_DEPTH + 1);
  localparam logic signed [ACC_WIDTH:0] HALVED_LARGEST = 65534;
  localparam logic signed [ACC_WIDTH:0] HALVED_SMALLEST = -65537;

  // OUTPUT ORDER
  logic [6:0]         walk_column;
  logic [1:0]         walk_engine;
  logic               next_engine_in;
  logic               walk_last;
  logic               pop;
  logic [ENGINES-1:0] available;
  logic               available_now;
  logic [ENGINES-1:0] pop_engine;

  assign next_engine_in = (walk_engine != 2'(ENGINES - 1))
                        & (({1'b0, walk_engine} + 3'd1 < full_slices)
                           | (({1'b0, walk_engine} + 3'd1 == full_slices) & (walk_column < partial_pixels)));
  assign walk_last = (walk_column == last_column) & !next_engine_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_column <= '0;
      walk_engine <= '0;
    end else if (pop && next_engine_in) begin
      walk_engine <= walk_engine + 2'd1;
    end else if (pop && walk_last) begin
      walk_column <= '0;
      walk_engine <= '0;
    end else if (pop) begin
      walk_column <= walk_column + 7'd1;
      walk_engine <= '0;
    end
  end

  // MERGE FIFOS
  // Each entry is written straight from the engine output register, so an
  // entry is the merge input register of its pixel.
  logic [2*ACC_WIDTH-1:0] head [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : gen_fifo
    logic [2*ACC_WIDTH-1:0] entry [MERGE_DEPTH];
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [COUNT_WIDTH-1:0]   count;

    assign pop_engine[e] = pop & (walk_engine == 2'(e));
    assign available[e] = (count != '0);
    assign head[e] = entry[read_pointer];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end else begin
        if (acc_valid[e]) begin
          write_pointer <= (write_pointer == POINTER_WIDTH'(MERGE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        end
        if (pop_engine[e]) begin
          read_pointer <= (read_pointer == POINTER_WIDTH'(MERGE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
        end
        count <= count + COUNT_WIDTH'(acc_valid[e]) - COUNT_WIDTH'(pop_engine[e]);
      end
    end

    for (genvar j = 0; j < MERGE_DEPTH; j++) begin : gen_entry
      logic                   entry_clk;
      logic [2*ACC_WIDTH-1:0] stored;

      azc_clock_gate u_gate (
        .clk         (clk),
        .enable      (acc_valid[e] & (write_pointer == POINTER_WIDTH'(j))),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= {acc_i[e], acc_q[e]};
      end

      assign entry[j] = stored;
    end

    // Credits keep a free entry for every pixel in flight.
    always @(posedge clk) begin
      overflow : assert (acc_valid[e] !== 1'b1 || count !== COUNT_WIDTH'(MERGE_DEPTH));
    end
  end

  // BLOCK EXPONENT
  // Bit b - 15 of the peak is set once a pixel of the line has a magnitude of
  // at least 2^b. The test works on the inverted value of a negative
  // accumulator, since a negation would put a 24-bit carry chain in front of
  // the exponent register.
  function automatic logic [8:0] reaches(input logic [ACC_WIDTH-1:0] value);
    logic [ACC_WIDTH-2:0] inverted;
    logic [8:0]           result;
    inverted = ~value[ACC_WIDTH-2:0];
    for (int b = 15; b < ACC_WIDTH; b++) begin
      if (value[ACC_WIDTH-1]) begin
        result[b-15] = (|(inverted >> b)) | (&(inverted | ~((ACC_WIDTH-1)'((1 << b) - 1))));
      end else begin
        result[b-15] = |(value[ACC_WIDTH-2:0] >> b);
      end
    end
    return result;
  endfunction

  logic [ACC_WIDTH-1:0] selected_i;
  logic [ACC_WIDTH-1:0] selected_q;
  logic [8:0]           peak;
  logic [8:0]           peak_next;
  logic [3:0]           exponent;
  logic [3:0]           exponent_next;

  assign {selected_i, selected_q} = head[walk_engine];
  assign available_now = available[walk_engine];
  assign peak_next = peak | reaches(selected_i) | reaches(selected_q);

  always_comb begin
    exponent_next = '0;
    for (int b = 0; b < 9; b++) begin
      if (peak_next[b]) begin
        exponent_next = 4'(b + 1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent <= '0;
      peak <= '0;
    end else if (tile_start) begin
      exponent <= first_exponent;
      peak <= '0;
    end else if (pop && walk_last) begin
      exponent <= exponent_next;
      peak <= '0;
    end else if (pop) begin
      peak <= peak_next;
    end
  end

  // NORMALIZE, ROUND AND SATURATE
  // The value is shifted before it is rounded, so that only a 16-bit increment
  // follows the shifter. With h = 2A / 2^E, the result is (h + 1) / 2, and the
  // limits are tested on h.
  function automatic logic [15:0] scale(input logic [ACC_WIDTH-1:0] value, input logic [3:0] shift);
    logic signed [ACC_WIDTH:0] halved;
    logic [15:0]               result;
    halved = $signed({value, 1'b0}) >>> shift;
    if (halved > HALVED_LARGEST) begin
      result = 16'h7FFF;
    end else if (halved < HALVED_SMALLEST) begin
      result = 16'h8000;
    end else begin
      result = halved[16:1] + 16'(halved[0]);
    end
    return result;
  endfunction

  // PIXEL PIPELINE
  // pixel_ready comes 1.4 mm from the west edge with half the cycle left, so
  // it only loads the port and skid registers. The stage and the pop see the
  // skid register instead: a pixel that leaves the stage while the port is
  // stalled waits in the skid register, and the stage holds while it is full.
  logic        port_free;
  logic        stage_ready;
  logic        stage_valid;
  logic        stage_leaves;
  logic [31:0] stage_data;
  logic [3:0]  stage_exponent;
  logic        stage_last;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic [3:0]  skid_exponent;
  logic        skid_last;

  assign port_free = !pixel_valid | pixel_ready;
  assign stage_ready = !stage_valid | !skid_valid;
  assign stage_leaves = stage_valid & !skid_valid;
  assign pop = available_now & stage_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      credit_return <= '0;
      line_finished <= 1'b0;
    end else begin
      if (stage_ready) begin
        stage_valid <= pop;
      end
      credit_return <= pop_engine;
      line_finished <= pixel_valid & pixel_ready & pixel_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      stage_data <= {scale(selected_i, exponent), scale(selected_q, exponent)};
      stage_exponent <= exponent;
      stage_last <= walk_last;
    end
  end

  // SKID REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (port_free) begin
      skid_valid <= 1'b0;
    end else if (stage_leaves) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_free && stage_leaves) begin
      skid_data <= stage_data;
      skid_exponent <= stage_exponent;
      skid_last <= stage_last;
    end
  end

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_data <= '0;
      pixel_exponent <= '0;
      pixel_last <= 1'b0;
    end else if (port_free) begin
      pixel_valid <= skid_valid | stage_leaves;
      if (skid_valid) begin
        pixel_data <= skid_data;
        pixel_exponent <= skid_exponent;
        pixel_last <= skid_last;
      end else if (stage_leaves) begin
        pixel_data <= stage_data;
        pixel_exponent <= stage_exponent;
        pixel_last <= stage_last;
      end
    end
  end

endmodule
