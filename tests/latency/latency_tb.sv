// Pixel latency from the window read of each pixel's last tap to the pixel port.
`timescale 1ns/1ps

module latency_tb;

  localparam int ENGINES = azc_pkg::ENGINES;
  localparam int SLICE = azc_pkg::SLICE_WIDTH;
  localparam int ISSUES = azc_pkg::ISSUES_PER_PIXEL;
  localparam int LATENCY = 10;
  localparam int BOUND = 12;
  localparam int MAX_WORDS = 32768;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam logic [31:0] MAGIC = 32'hA2C00001;

  localparam logic [31:0] ADDR_ID = 32'h000;
  localparam logic [31:0] ADDR_CONTROL = 32'h004;
  localparam logic [31:0] ADDR_NEXT_WIDTH = 32'h020;
  localparam logic [31:0] ADDR_NEXT_OVERLAP = 32'h024;
  localparam logic [31:0] ADDR_NEXT_LINES = 32'h028;
  localparam logic [31:0] ADDR_NEXT_EXPONENT = 32'h02C;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial forever #5.0 clk = ~clk;
  initial forever #6.6665 hclk = ~hclk;

  // DUT
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic line_valid = 1'b0;
  logic line_ready;
  logic [31:0] line_data = '0;
  logic line_last = 1'b0;
  logic pixel_valid;
  logic [31:0] pixel_data;
  logic pixel_last;
  logic [3:0] pixel_exponent;
  logic hsel = 1'b0;
  logic [31:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic irq;
  logic [10:0] scan_out;

  vardar_azc dut (
    .clk(clk), .rst_n(rst_n),
    .line_valid(line_valid), .line_ready(line_ready), .line_data(line_data), .line_last(line_last),
    .pixel_valid(pixel_valid), .pixel_ready(1'b1), .pixel_data(pixel_data), .pixel_last(pixel_last),
    .pixel_exponent(pixel_exponent),
    .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite),
    .hsize(3'b010), .hburst(3'b000), .hprot(4'b0011), .hwdata(hwdata), .hready(hreadyout),
    .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata), .irq(irq),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(11'd0), .scan_out(scan_out)
  );

  // PROBES
  // Bit b of a strobe is the read enable of bank b, which the bank takes at
  // the edge W of an issue.
  logic [3:0] read_strobe [ENGINES];

  assign read_strobe[0] = {dut.u_engine0.g_line[1].g_bin[1].u_bank.read_enable,
                           dut.u_engine0.g_line[1].g_bin[0].u_bank.read_enable,
                           dut.u_engine0.g_line[0].g_bin[1].u_bank.read_enable,
                           dut.u_engine0.g_line[0].g_bin[0].u_bank.read_enable};
  assign read_strobe[1] = {dut.u_engine1.g_line[1].g_bin[1].u_bank.read_enable,
                           dut.u_engine1.g_line[1].g_bin[0].u_bank.read_enable,
                           dut.u_engine1.g_line[0].g_bin[1].u_bank.read_enable,
                           dut.u_engine1.g_line[0].g_bin[0].u_bank.read_enable};
  assign read_strobe[2] = {dut.u_engine2.g_line[1].g_bin[1].u_bank.read_enable,
                           dut.u_engine2.g_line[1].g_bin[0].u_bank.read_enable,
                           dut.u_engine2.g_line[0].g_bin[1].u_bank.read_enable,
                           dut.u_engine2.g_line[0].g_bin[0].u_bank.read_enable};
  assign read_strobe[3] = {dut.u_engine3.g_line[1].g_bin[1].u_bank.read_enable,
                           dut.u_engine3.g_line[1].g_bin[0].u_bank.read_enable,
                           dut.u_engine3.g_line[0].g_bin[1].u_bank.read_enable,
                           dut.u_engine3.g_line[0].g_bin[0].u_bank.read_enable};

  logic table_hold;

  assign table_hold = dut.u_sequencer.line_active & dut.u_sequencer.table_request;

  // ERRORS
  longint edge_count = 0;
  int errors = 0;

  function automatic void fail(input string message);
    if (errors < 20) $display("MISMATCH at clk edge %0d: %s", edge_count, message);
    errors++;
  endfunction

  // TILES
  logic [31:0] tile_mem [0:2*MAX_WORDS-1];
  string tile_name [2];
  int tile_width [2];
  int tile_overlap [2];
  int tile_lines [2];
  int tile_exponent [2];
  int tile_writes [2];
  int tile_pixels [2];
  int write_base [2];
  int length_base [2];
  int sample_base [2];
  int expect_base [2];
  bit committed [2];

  task automatic load_tile(input int slot, input string name);
    int base;
    base = slot * MAX_WORDS;
    tile_mem[base] = '0;
    $readmemh({"tests/cases/", name, ".hex"}, tile_mem, base);
    if (tile_mem[base] !== MAGIC) $fatal(1, "tests/cases/%s.hex is not a case file", name);
    tile_name[slot] = name;
    tile_width[slot] = int'(tile_mem[base + 1]);
    tile_overlap[slot] = int'(tile_mem[base + 2]);
    tile_lines[slot] = int'(tile_mem[base + 3]);
    tile_exponent[slot] = int'(tile_mem[base + 4]);
    tile_writes[slot] = int'(tile_mem[base + 5]);
    tile_pixels[slot] = int'(tile_mem[base + 6]);
    write_base[slot] = base + 16;
    length_base[slot] = write_base[slot] + 2 * tile_writes[slot];
    sample_base[slot] = length_base[slot] + tile_lines[slot];
    expect_base[slot] = sample_base[slot] + int'(tile_mem[base + 9]);
  endtask

  // Engine of each position in the engine-interleaved output order.
  function automatic int engine_at(input int width, input int position);
    int count;
    count = 0;
    for (int k = 0; k < SLICE; k++) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (SLICE * e + k < width) begin
          if (count == position) return e;
          count++;
        end
      end
    end
    return -1;
  endfunction

  // AHB MASTER
  // The bench drives and samples only at falling edges, so the order that the
  // simulator gives the processes of a rising edge cannot matter. The address
  // phase is taken at the rising edge after a falling edge with hreadyout high.
  task automatic ahb(input bit write, input logic [31:0] address, input logic [31:0] data,
                     output bit error, output logic [31:0] rdata);
    int waits;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hwdata = data;
    waits = 0;
    while (hreadyout !== 1'b1 && waits < 400) begin
      @(negedge hclk);
      waits++;
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    while (hreadyout !== 1'b1 && waits < 800) begin
      @(negedge hclk);
      waits++;
    end
    if (waits >= 800) $fatal(1, "AHB transfer to %h never completed", address);
    error = hresp === 1'b1;
    rdata = hrdata;
  endtask

  task automatic write_word(input logic [31:0] address, input logic [31:0] data);
    bit error;
    logic [31:0] rdata;
    ahb(1'b1, address, data, error, rdata);
    if (error) fail($sformatf("write of %h to %h answered with ERROR", data, address));
  endtask

  task automatic wait_core_ready();
    bit error;
    logic [31:0] rdata;
    for (int tries = 0; tries < 50; tries++) begin
      ahb(1'b0, ADDR_ID, '0, error, rdata);
      if (!error) return;
    end
    $fatal(1, "the core never became ready");
  endtask

  // Writes the table of a tile into a page, its settings and the commit.
  task automatic commit_tile(input int slot, input int page);
    for (int w = 0; w < tile_writes[slot]; w++)
      write_word(tile_mem[write_base[slot] + 2 * w] | (page << 10), tile_mem[write_base[slot] + 2 * w + 1]);
    write_word(ADDR_NEXT_WIDTH, tile_width[slot]);
    write_word(ADDR_NEXT_OVERLAP, tile_overlap[slot]);
    write_word(ADDR_NEXT_LINES, tile_lines[slot]);
    write_word(ADDR_NEXT_EXPONENT, tile_exponent[slot]);
    write_word(ADDR_CONTROL, 32'h1);
    committed[slot] = 1'b1;
  endtask

  // LINE SOURCE
  // A sample offered with line_ready high at a falling edge is taken at the
  // next rising edge, and the next one is offered at the falling edge after.
  int source_slot = 0;
  int source_line = 0;
  int source_sample = 0;
  int source_position = 0;
  bit source_taken = 1'b0;

  always @(negedge clk) begin
    if (source_taken) begin
      source_sample++;
      source_position++;
      if (line_last) begin
        source_line++;
        source_sample = 0;
        if (source_line == tile_lines[source_slot]) begin
          source_slot++;
          source_line = 0;
          if (source_slot < 2) source_position = sample_base[source_slot];
        end
      end
    end
    if (!line_valid || source_taken) begin
      if (rst_n && source_slot < 2 && committed[source_slot]) begin
        line_valid = 1'b1;
        line_data = tile_mem[source_position];
        line_last = source_sample == int'(tile_mem[length_base[source_slot] + source_line]) - 1;
      end else begin
        line_valid = 1'b0;
        line_last = 1'b0;
      end
    end
    source_taken = line_valid && line_ready === 1'b1;
  end

  // LATENCY
  // Everything is sampled at the falling edge: a strobe seen there is taken
  // at the next rising edge, and a pixel seen there was loaded at the last one.
  longint last_tap [ENGINES][$];
  int issue_count [ENGINES];
  int histogram [ENGINES][0:BOUND + 1];
  int engine_pixels [ENGINES];
  int expected_pixels [ENGINES];
  int holds = 0;
  int sink_slot = 0;
  int sink_index = 0;
  int pixels_taken = 0;
  bit measuring = 1'b0;

  always @(posedge clk) edge_count++;

  always @(negedge clk) begin
    if (measuring) begin
      if (table_hold) holds++;
      for (int e = 0; e < ENGINES; e++) begin
        if (read_strobe[e] !== 4'b0000 && read_strobe[e] !== 4'b1111 && azc_pkg::TAPS_PER_CYCLE == 2)
          fail($sformatf("engine %0d reads banks %b in one issue", e, read_strobe[e]));
        if (read_strobe[e] !== 4'b0000) begin
          issue_count[e]++;
          if (issue_count[e] % ISSUES == 0) last_tap[e].push_back(edge_count + 1);
        end
      end
      if (pixel_valid === 1'b1) take_pixel();
      else if (pixel_valid !== 1'b0) fail("pixel_valid unknown");
    end
  end

  task automatic take_pixel();
    int engine;
    int latency;
    logic [36:0] want;
    if (sink_slot >= 2) begin
      fail($sformatf("pixel %h after the last tile", pixel_data));
      return;
    end
    engine = engine_at(tile_width[sink_slot], sink_index % tile_width[sink_slot]);
    want = {tile_mem[expect_base[sink_slot] + 2 * sink_index + 1][4:0], tile_mem[expect_base[sink_slot] + 2 * sink_index]};
    if ({pixel_last, pixel_exponent, pixel_data} !== want)
      fail($sformatf("%s pixel %0d: %h last %0d exponent %0d, expected %h last %0d exponent %0d",
                     tile_name[sink_slot], sink_index, pixel_data, pixel_last, pixel_exponent,
                     want[31:0], want[36], want[35:32]));
    if (last_tap[engine].size() == 0) begin
      fail($sformatf("%s pixel %0d of engine %0d has no last tap", tile_name[sink_slot], sink_index, engine));
    end else begin
      latency = int'(edge_count - last_tap[engine].pop_front());
      if (latency != LATENCY)
        fail($sformatf("%s pixel %0d of engine %0d: %0d cycles from its last tap", tile_name[sink_slot],
                       sink_index, engine, latency));
      histogram[engine][latency < 0 ? BOUND + 1 : latency > BOUND ? BOUND + 1 : latency]++;
    end
    engine_pixels[engine]++;
    pixels_taken++;
    sink_index++;
    if (sink_index == tile_pixels[sink_slot]) begin
      sink_slot++;
      sink_index = 0;
    end
  endtask

  // MAIN
  string case_a = "workload_0";
  string case_b = "widths_1";

  initial begin
    int total;
    int engine;
    void'($value$plusargs("case_a=%s", case_a));
    void'($value$plusargs("case_b=%s", case_b));
    load_tile(0, case_a);
    load_tile(1, case_b);
    source_position = sample_base[0];
    for (int e = 0; e < ENGINES; e++) begin
      issue_count[e] = 0;
      engine_pixels[e] = 0;
      expected_pixels[e] = 0;
      for (int b = 0; b <= BOUND + 1; b++) histogram[e][b] = 0;
    end
    for (int slot = 0; slot < 2; slot++) begin
      for (int p = 0; p < tile_width[slot]; p++) begin
        engine = engine_at(tile_width[slot], p);
        expected_pixels[engine] += tile_pixels[slot] / tile_width[slot];
      end
    end

    repeat (10) @(posedge clk);
    @(posedge hclk);
    hresetn <= 1'b1;
    #3.7;
    rst_n = 1'b1;
    measuring = 1'b1;
    wait_core_ready();

    // The second tile's table goes in while the first tile sends pixels, so
    // that table writes hold the issue of every engine.
    commit_tile(0, 0);
    while (pixels_taken == 0 && edge_count < WATCHDOG_CYCLES) @(posedge clk);
    commit_tile(1, 1);
    while (sink_slot < 2 && edge_count < WATCHDOG_CYCLES) @(posedge clk);
    if (sink_slot < 2) fail($sformatf("watchdog: %0d pixels taken", pixels_taken));
    repeat (50) @(posedge clk);

    $display("clk edges from the window read of a pixel's last tap to the pixel port");
    $display("engine  pixels  histogram (cycles:pixels)");
    total = 0;
    for (int e = 0; e < ENGINES; e++) begin
      string counts;
      counts = "";
      for (int b = 0; b <= BOUND + 1; b++)
        if (histogram[e][b] != 0) counts = {counts, $sformatf(" %s%0d:%0d", b > BOUND ? ">" : "", b > BOUND ? BOUND : b, histogram[e][b])};
      $display("%6d  %6d %s", e, engine_pixels[e], counts);
      if (engine_pixels[e] != expected_pixels[e])
        fail($sformatf("engine %0d sent %0d pixels, expected %0d", e, engine_pixels[e], expected_pixels[e]));
      if (last_tap[e].size() != 0)
        fail($sformatf("engine %0d has %0d last taps without a pixel", e, last_tap[e].size()));
      total += engine_pixels[e];
    end
    $display("tiles %s (%0d bins) and %s (%0d bins), %0d table writes held the issue", case_a, tile_width[0],
             case_b, tile_width[1], holds);
    if (holds == 0) fail("no table write met the tap issue");
    if (errors == 0) $display("LATENCY PASS %0d pixels, each %0d cycles from its last tap", total, LATENCY);
    else $display("LATENCY FAIL %0d mismatches", errors);
    $finish;
  end

endmodule
