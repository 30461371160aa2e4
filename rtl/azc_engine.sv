// Correlator engine of one slice, with its window, trajectory table and tap datapath.
module azc_engine
  import azc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [1:0]           scan_in,
  output logic [1:0]           scan_out,

  input  logic                 win_write,
  input  logic [4:0]           win_slot,
  input  logic [6:0]           win_bin,
  input  logic [31:0]          win_data,

  input  logic                 tap_issue,
  input  logic [4:0]           tap_index,
  input  logic [6:0]           tap_pixel,
  input  logic [4:0]           tap_base,
  input  logic                 tap_page,

  input  logic                 table_write,
  input  logic [7:0]           table_addr,
  input  logic                 table_half,
  input  logic [31:0]          table_data,

  output logic                 acc_valid,
  output logic [ACC_WIDTH-1:0] acc_i,
  output logic [ACC_WIDTH-1:0] acc_q
);

  localparam int LANES = TAPS_PER_CYCLE;

  // Bit s of the issue flags belongs to the register loaded at W-3+s, where W
  // is the edge at which the banks take the read address.
  localparam int STAGES = 10;
  localparam int WORD_STAGE = 2;        // W-1
  localparam int ROTATE_STAGE = 8;      // W+5
  localparam int ACCUMULATE_STAGE = 9;  // W+6

  // Scan chains are stitched in the layout.
  assign scan_out = 2'b00;

  // INPUT REGISTERS
  logic        window_write;
  logic [4:0]  window_slot;
  logic [6:0]  window_bin;
  logic [31:0] window_data;
  logic [4:0]  command_index;
  logic [6:0]  command_pixel;
  logic [4:0]  command_base;
  logic        command_page;
  logic        table_load;
  logic [7:0]  table_load_address;
  logic        table_load_half;
  logic [31:0] table_load_data;

  logic [STAGES-1:0]             issue_valid;
  logic [ROTATE_STAGE:1]         issue_first;
  logic [ACCUMULATE_STAGE:1]     issue_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_write <= 1'b0;
    end else begin
      window_write <= win_write;
    end
  end

  // table_load drives the table macro's enables and address select, so it has
  // no asynchronous reset: a reset between clk edges must not move them inside
  // the macro's setup and hold window. Its sources in the top have none either,
  // and carry zeros within a few cycles of reset.
  always_ff @(posedge clk) begin
    table_load <= table_write;
  end

  always_ff @(posedge clk) begin
    window_slot <= win_slot;
    window_bin <= win_bin;
    window_data <= win_data;
    command_index <= tap_index;
    command_pixel <= tap_pixel;
    command_base <= tap_base;
    command_page <= tap_page;
    table_load_address <= table_addr;
    table_load_half <= table_half;
    table_load_data <= table_data;
  end

  // ISSUE FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= '0;
      issue_first <= '0;
      issue_last <= '0;
    end else begin
      issue_valid <= {issue_valid[STAGES-2:0], tap_issue};
      issue_first <= {issue_first[ROTATE_STAGE-1:1], command_index == 5'd0};
      issue_last <= {issue_last[ACCUMULATE_STAGE-1:1], command_index == 5'(ISSUES_PER_PIXEL - 1)};
    end
  end

  // DATAPATH CLOCK GATE
  // The gate is open while any stage holds an issue. Each register behind it
  // loads from the stage before, so no valid data is ever missed.
  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = |issue_valid;

  azc_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (test_mode),
    .gated_clk   (datapath_clk)
  );

  // TABLE ADDRESS
  logic [2:0] command_zone;
  logic [3:0] command_pair;
  logic       command_half;  // half read by lane 0
  logic [6:0] command_entry;
  logic [7:0] table_address;
  logic [63:0] table_word;

  assign command_zone = command_pixel[6:4];

  // With two taps a cycle lane 0 takes the tap on even slots, so its half
  // follows the parity of the base slot.
  if (TAPS_PER_CYCLE == 2) begin : g_pair_issue
    assign command_pair = command_index[3:0];
    assign command_half = command_base[0];
  end else begin : g_single_issue
    assign command_pair = command_index[4:1];
    assign command_half = command_index[0];
  end

  assign command_entry = 7'(PAIRS) * 7'(command_zone) + 7'(command_pair);
  assign table_address = table_load ? table_load_address : {command_page, command_entry};

  azc_table_1p u_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (issue_valid[0]),
    .write_enable (table_load),
    .write_half   (table_load_half),
    .address      (table_address),
    .write_data   (table_load_data),
    .read_data    (table_word)
  );

  // TABLE READ STAGE
  logic [6:0] table_pixel;
  logic       table_half_select;
  logic [6:0] word_pixel;

  always_ff @(posedge datapath_clk) begin
    table_pixel <= command_pixel;
    table_half_select <= command_half;
    word_pixel <= table_pixel;
  end

  // TAP ADDRESSES
  logic [4:0]              command_slot [LANES];
  logic [9:0]              lane_address [LANES][2];  // even bank, odd bank
  logic [LANES-1:0]        lane_bin_odd;
  logic [7:0]              word_fraction [LANES];
  logic [9:0]              word_phase [LANES];
  logic [SAMPLE_WIDTH:0]   lane_rotated_i [LANES];
  logic [SAMPLE_WIDTH:0]   lane_rotated_q [LANES];
  logic [2*SAMPLE_WIDTH-1:0] capture_word [2][2];    // line parity, bin parity

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0]  table_row;
    logic        lane_half;
    logic [21:0] lane_field;
    logic [3:0]  word_offset;
    logic [3:0]  word_row;
    logic [5:0]  even_word;
    logic [5:0]  odd_word;
    logic        pixel_odd;
    logic        offset_odd;

    // Tap 2i + h lies on slot base + 2i + h.
    assign command_slot[lane] = command_base + {command_pair, 1'b0} + 5'(command_half ^ lane[0]);

    always_ff @(posedge datapath_clk) begin
      table_row <= command_slot[lane][4:1];
    end

    // Table word capture
    assign lane_half = table_half_select ^ lane[0];
    assign lane_field = lane_half ? table_word[53:32] : table_word[21:0];

    always_ff @(posedge datapath_clk) begin
      word_offset <= lane_field[3:0];
      word_fraction[lane] <= lane_field[11:4];
      word_phase[lane] <= lane_field[21:12];
      word_row <= table_row;
    end

    // Bins k + o and k + o + 1 lie in different banks. The even bank holds
    // word (k + o + 1) / 2 and the odd bank word (k + o) / 2.
    assign pixel_odd = word_pixel[0];
    assign offset_odd = word_offset[0];
    assign even_word = word_pixel[6:1] + 6'(word_offset[3:1]) + 6'(pixel_odd | offset_odd);
    assign odd_word = word_pixel[6:1] + 6'(word_offset[3:1]) + 6'(pixel_odd & offset_odd);
    assign lane_address[lane][0] = {word_row, even_word};
    assign lane_address[lane][1] = {word_row, odd_word};
    assign lane_bin_odd[lane] = pixel_odd ^ offset_odd;
  end

  // BANK READ ENABLES AND LANE WORDS
  logic [1:0]              bank_read;
  logic [2*SAMPLE_WIDTH-1:0] lane_word [LANES][2];

  if (TAPS_PER_CYCLE == 2) begin : g_pair_banks
    assign bank_read = {2{issue_valid[WORD_STAGE]}};

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_word
      assign lane_word[lane][0] = capture_word[lane][0];
      assign lane_word[lane][1] = capture_word[lane][1];
    end
  end else begin : g_single_banks
    logic       table_line;
    logic       word_line;
    logic       read_line;
    logic       capture_line;

    // One tap a cycle reads only the bank pair of its line parity.
    always_ff @(posedge datapath_clk) begin
      table_line <= command_slot[0][0];
      word_line <= table_line;
      read_line <= word_line;
      capture_line <= read_line;
    end

    assign bank_read[0] = issue_valid[WORD_STAGE] & ~word_line;
    assign bank_read[1] = issue_valid[WORD_STAGE] & word_line;
    assign lane_word[0][0] = capture_word[capture_line][0];
    assign lane_word[0][1] = capture_word[capture_line][1];
  end

  // WINDOW BANKS
  logic [9:0] window_address;

  assign window_address = {window_slot[4:1], window_bin[6:1]};

  for (genvar line = 0; line < 2; line++) begin : g_line
    for (genvar bin = 0; bin < 2; bin++) begin : g_bin
      localparam int LANE = line % LANES;
      logic        bank_write;
      logic [31:0] bank_data;

      assign bank_write = window_write & (window_slot[0] == line[0]) & (window_bin[0] == bin[0]);

      azc_bank_2p u_bank (
        .clk           (clk),
        .rst_n         (rst_n),
        .read_enable   (bank_read[line]),
        .read_address  (lane_address[LANE][bin]),
        .read_data     (bank_data),
        .write_enable  (bank_write),
        .write_address (window_address),
        .write_data    (window_data)
      );

      // Read capture at W+1, on the free-running clock with nothing in front.
      always_ff @(posedge clk) begin
        capture_word[line][bin] <= bank_data;
      end
    end
  end

  // TAP LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_datapath
    azc_tap_lane u_lane (
      .clk       (datapath_clk),
      .fraction  (word_fraction[lane]),
      .phase     (word_phase[lane]),
      .bin_odd   (lane_bin_odd[lane]),
      .word_even (lane_word[lane][0]),
      .word_odd  (lane_word[lane][1]),
      .rotated_i (lane_rotated_i[lane]),
      .rotated_q (lane_rotated_q[lane])
    );
  end

  // ACCUMULATE
  logic signed [ACC_WIDTH-1:0] tap_sum_i;
  logic signed [ACC_WIDTH-1:0] tap_sum_q;
  logic signed [ACC_WIDTH-1:0] accumulator_i;
  logic signed [ACC_WIDTH-1:0] accumulator_q;
  logic signed [ACC_WIDTH-1:0] accumulate_base_i;
  logic signed [ACC_WIDTH-1:0] accumulate_base_q;

  always_comb begin
    tap_sum_i = '0;
    tap_sum_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      tap_sum_i = tap_sum_i + ACC_WIDTH'($signed(lane_rotated_i[lane]));
      tap_sum_q = tap_sum_q + ACC_WIDTH'($signed(lane_rotated_q[lane]));
    end
  end

  assign accumulate_base_i = issue_first[ROTATE_STAGE] ? '0 : accumulator_i;
  assign accumulate_base_q = issue_first[ROTATE_STAGE] ? '0 : accumulator_q;

  always_ff @(posedge datapath_clk) begin
    if (issue_valid[ROTATE_STAGE]) begin
      accumulator_i <= accumulate_base_i + tap_sum_i;
      accumulator_q <= accumulate_base_q + tap_sum_q;
    end
  end

  // OUTPUT REGISTER
  logic pixel_done;

  assign pixel_done = issue_valid[ACCUMULATE_STAGE] & issue_last[ACCUMULATE_STAGE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= pixel_done;
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else if (pixel_done) begin
      acc_i <= accumulator_i;
      acc_q <= accumulator_q;
    end
  end

endmodule
