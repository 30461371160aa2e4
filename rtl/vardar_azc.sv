// Top level of the azimuth correlator: four engines, their spine and the register slave.
module vardar_azc
  import azc_top_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        line_valid,
  input  logic [31:0] line_data,
  input  logic        line_last,
  output logic        line_ready,

  output logic        pixel_valid,
  output logic [31:0] pixel_data,
  output logic        pixel_last,
  output logic [3:0]  pixel_exponent,
  input  logic        pixel_ready,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] haddr,            // the fabric decodes the upper bits into hsel
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0] scan_in,          // chains 8 to 10 are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [10:0] scan_out
);

  // RESETS
  logic core_rst_n;
  logic bus_rst_n;

  azc_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  azc_reset_sync u_bus_reset_sync (
    .clk        (hclk),
    .rst_n      (hresetn),
    .test_mode  (test_mode),
    .rst_n_sync (bus_rst_n)
  );

  // REGISTER CROSSING
  logic                  request_level;
  logic [WORD_WIDTH-1:0] request_word;
  logic                  request_write;
  logic [31:0]           request_data;
  logic                  acknowledge_level;
  logic [31:0]           response_data;
  logic                  response_error;
  logic                  core_ready;
  logic                  core_irq;

  azc_ahb_slave u_ahb_slave (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .bus_rst_n         (bus_rst_n),
    .test_mode         (test_mode),
    .hsel              (hsel),
    .haddr             (haddr[ADDRESS_WIDTH-1:0]),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .irq               (irq),
    .request_level     (request_level),
    .request_word      (request_word),
    .request_write     (request_write),
    .request_data      (request_data),
    .acknowledge_level (acknowledge_level),
    .response_data     (response_data),
    .response_error    (response_error),
    .core_ready        (core_ready),
    .core_irq          (core_irq)
  );

  // CORE REGISTERS
  logic [8:0]  next_width;
  logic [4:0]  next_overlap;
  logic [15:0] next_lines;
  logic [3:0]  next_exponent;
  logic        pending;
  logic        page;
  logic        tile_start;
  logic        tile_busy;
  logic        tile_done;
  logic        line_error;
  logic        line_finished;
  logic        table_request;
  logic [1:0]  table_engine;
  logic [7:0]  table_address;
  logic        table_half;
  logic [31:0] table_data;

  azc_core_regs u_core_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .request_level     (request_level),
    .request_word      (request_word),
    .request_write     (request_write),
    .request_data      (request_data),
    .acknowledge_level (acknowledge_level),
    .response_data     (response_data),
    .response_error    (response_error),
    .core_ready        (core_ready),
    .core_irq          (core_irq),
    .next_width        (next_width),
    .next_overlap      (next_overlap),
    .next_lines        (next_lines),
    .next_exponent     (next_exponent),
    .pending           (pending),
    .page              (page),
    .tile_start        (tile_start),
    .tile_busy         (tile_busy),
    .tile_done         (tile_done),
    .line_error        (line_error),
    .line_finished     (line_finished),
    .table_request     (table_request),
    .table_engine      (table_engine),
    .table_address     (table_address),
    .table_half        (table_half),
    .table_data        (table_data)
  );

  // SEQUENCER
  logic [2:0]             full_slices;
  logic [6:0]             partial_pixels;
  logic [6:0]             last_column;
  logic                   line_complete;
  logic                   output_line_start;
  logic [ENGINES-1:0]     credit_return;
  logic [ENGINES-1:0]     command_issue;
  logic [ENGINES-1:0]     command_table;
  logic [INDEX_WIDTH-1:0] command_index;
  logic [PIXEL_WIDTH-1:0] command_pixel;
  logic [SLOT_WIDTH-1:0]  command_base;
  logic                   command_page;

  azc_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .pending           (pending),
    .page              (page),
    .next_width        (next_width),
    .next_lines        (next_lines),
    .tile_start        (tile_start),
    .tile_busy         (tile_busy),
    .tile_done         (tile_done),
    .full_slices       (full_slices),
    .partial_pixels    (partial_pixels),
    .last_column       (last_column),
    .line_complete     (line_complete),
    .output_line_start (output_line_start),
    .credit_return     (credit_return),
    .line_finished     (line_finished),
    .table_request     (table_request),
    .table_engine      (table_engine),
    .command_issue     (command_issue),
    .command_table     (command_table),
    .command_index     (command_index),
    .command_pixel     (command_pixel),
    .command_base      (command_base),
    .command_page      (command_page)
  );

  // COMMAND SPINE
  // Stage 0 is the spine register of engine 0, and engine e takes its commands
  // e stages later, so its pixels reach the merge e cycles after engine 0.
  logic [3:0]             stage_issue0;
  logic [3:0]             stage_table0;
  logic [2:0]             stage_issue1;
  logic [2:0]             stage_table1;
  logic [1:0]             stage_issue2;
  logic [1:0]             stage_table2;
  logic [0:0]             stage_issue3;
  logic [0:0]             stage_table3;
  logic [INDEX_WIDTH-1:0] stage_index [ENGINES];
  logic [PIXEL_WIDTH-1:0] stage_pixel [ENGINES];
  logic [SLOT_WIDTH-1:0]  stage_base [ENGINES];
  logic                   stage_page [ENGINES];

  azc_command_stage #(.LANES(4)) u_command_stage0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .issue_in  (command_issue),
    .table_in  (command_table),
    .index_in  (command_index),
    .pixel_in  (command_pixel),
    .base_in   (command_base),
    .page_in   (command_page),
    .issue_out (stage_issue0),
    .table_out (stage_table0),
    .index_out (stage_index[0]),
    .pixel_out (stage_pixel[0]),
    .base_out  (stage_base[0]),
    .page_out  (stage_page[0])
  );

  azc_command_stage #(.LANES(3)) u_command_stage1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .issue_in  (stage_issue0[3:1]),
    .table_in  (stage_table0[3:1]),
    .index_in  (stage_index[0]),
    .pixel_in  (stage_pixel[0]),
    .base_in   (stage_base[0]),
    .page_in   (stage_page[0]),
    .issue_out (stage_issue1),
    .table_out (stage_table1),
    .index_out (stage_index[1]),
    .pixel_out (stage_pixel[1]),
    .base_out  (stage_base[1]),
    .page_out  (stage_page[1])
  );

  azc_command_stage #(.LANES(2)) u_command_stage2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .issue_in  (stage_issue1[2:1]),
    .table_in  (stage_table1[2:1]),
    .index_in  (stage_index[1]),
    .pixel_in  (stage_pixel[1]),
    .base_in   (stage_base[1]),
    .page_in   (stage_page[1]),
    .issue_out (stage_issue2),
    .table_out (stage_table2),
    .index_out (stage_index[2]),
    .pixel_out (stage_pixel[2]),
    .base_out  (stage_base[2]),
    .page_out  (stage_page[2])
  );

  azc_command_stage #(.LANES(1)) u_command_stage3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .issue_in  (stage_issue2[1:1]),
    .table_in  (stage_table2[1:1]),
    .index_in  (stage_index[2]),
    .pixel_in  (stage_pixel[2]),
    .base_in   (stage_base[2]),
    .page_in   (stage_page[2]),
    .issue_out (stage_issue3),
    .table_out (stage_table3),
    .index_out (stage_index[3]),
    .pixel_out (stage_pixel[3]),
    .base_out  (stage_base[3]),
    .page_out  (stage_page[3])
  );

  // LINE DISTRIBUTOR
  logic [ENGINES-1:0]    win_write;
  logic [SLOT_WIDTH-1:0] win_slot [ENGINES];
  logic [6:0]            win_bin [ENGINES];
  logic [31:0]           win_data [ENGINES];

  azc_line_dist u_line_dist (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .line_valid        (line_valid),
    .line_data         (line_data),
    .line_last         (line_last),
    .line_ready        (line_ready),
    .tile_start        (tile_start),
    .tile_busy         (tile_busy),
    .next_width        (next_width),
    .next_overlap      (next_overlap),
    .next_lines        (next_lines),
    .output_line_start (output_line_start),
    .line_complete     (line_complete),
    .line_error        (line_error),
    .win_write         (win_write),
    .win_slot          (win_slot),
    .win_bin           (win_bin),
    .win_data          (win_data)
  );

  // ENGINES
  // The table payload comes straight from the capture registers of the core,
  // which hold it until the next request, so it has no spine stage.
  logic [ENGINES-1:0]   acc_valid;
  logic [ACC_WIDTH-1:0] acc_i [ENGINES];
  logic [ACC_WIDTH-1:0] acc_q [ENGINES];

  azc_engine u_engine0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0]),
    .win_write   (win_write[0]),
    .win_slot    (win_slot[0]),
    .win_bin     (win_bin[0]),
    .win_data    (win_data[0]),
    .tap_issue   (stage_issue0[0]),
    .tap_index   (stage_index[0]),
    .tap_pixel   (stage_pixel[0]),
    .tap_base    (stage_base[0]),
    .tap_page    (stage_page[0]),
    .table_write (stage_table0[0]),
    .table_addr  (table_address),
    .table_half  (table_half),
    .table_data  (table_data),
    .acc_valid   (acc_valid[0]),
    .acc_i       (acc_i[0]),
    .acc_q       (acc_q[0])
  );

  azc_engine u_engine1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2]),
    .win_write   (win_write[1]),
    .win_slot    (win_slot[1]),
    .win_bin     (win_bin[1]),
    .win_data    (win_data[1]),
    .tap_issue   (stage_issue1[0]),
    .tap_index   (stage_index[1]),
    .tap_pixel   (stage_pixel[1]),
    .tap_base    (stage_base[1]),
    .tap_page    (stage_page[1]),
    .table_write (stage_table1[0]),
    .table_addr  (table_address),
    .table_half  (table_half),
    .table_data  (table_data),
    .acc_valid   (acc_valid[1]),
    .acc_i       (acc_i[1]),
    .acc_q       (acc_q[1])
  );

  azc_engine u_engine2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4]),
    .win_write   (win_write[2]),
    .win_slot    (win_slot[2]),
    .win_bin     (win_bin[2]),
    .win_data    (win_data[2]),
    .tap_issue   (stage_issue2[0]),
    .tap_index   (stage_index[2]),
    .tap_pixel   (stage_pixel[2]),
    .tap_base    (stage_base[2]),
    .tap_page    (stage_page[2]),
    .table_write (stage_table2[0]),
    .table_addr  (table_address),
    .table_half  (table_half),
    .table_data  (table_data),
    .acc_valid   (acc_valid[2]),
    .acc_i       (acc_i[2]),
    .acc_q       (acc_q[2])
  );

  azc_engine u_engine3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6]),
    .win_write   (win_write[3]),
    .win_slot    (win_slot[3]),
    .win_bin     (win_bin[3]),
    .win_data    (win_data[3]),
    .tap_issue   (stage_issue3[0]),
    .tap_index   (stage_index[3]),
    .tap_pixel   (stage_pixel[3]),
    .tap_base    (stage_base[3]),
    .tap_page    (stage_page[3]),
    .table_write (stage_table3[0]),
    .table_addr  (table_address),
    .table_half  (table_half),
    .table_data  (table_data),
    .acc_valid   (acc_valid[3]),
    .acc_i       (acc_i[3]),
    .acc_q       (acc_q[3])
  );

  assign scan_out[10:8] = 3'b000;

  // PIXEL MERGE
  azc_pixel_merge u_pixel_merge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .acc_valid      (acc_valid),
    .acc_i          (acc_i),
    .acc_q          (acc_q),
    .tile_start     (tile_start),
    .first_exponent (next_exponent),
    .full_slices    (full_slices),
    .partial_pixels (partial_pixels),
    .last_column    (last_column),
    .credit_return  (credit_return),
    .line_finished  (line_finished),
    .pixel_valid    (pixel_valid),
    .pixel_data     (pixel_data),
    .pixel_last     (pixel_last),
    .pixel_exponent (pixel_exponent),
    .pixel_ready    (pixel_ready)
  );

endmodule
