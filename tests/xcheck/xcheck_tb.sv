// Four-state check that no control output of vardar_azc is unknown from reset on.
`timescale 1ns/1ps

module xcheck_tb;

  localparam int MAX_WORDS = 4096;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam logic [31:0] MAGIC = 32'hA2C00001;

  localparam logic [31:0] ADDR_ID = 32'h000;
  localparam logic [31:0] ADDR_CONTROL = 32'h004;
  localparam logic [31:0] ADDR_IRQ_STATUS = 32'h00C;
  localparam logic [31:0] ADDR_IRQ_ENABLE = 32'h010;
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
  // Every input but the resets is known from time 0. The resets start high,
  // so the flops are unknown until both are asserted.
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic line_valid = 1'b0;
  logic line_ready;
  logic [31:0] line_data = '0;
  logic line_last = 1'b0;
  logic pixel_valid;
  logic pixel_ready = 1'b1;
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
    .pixel_valid(pixel_valid), .pixel_ready(pixel_ready), .pixel_data(pixel_data), .pixel_last(pixel_last),
    .pixel_exponent(pixel_exponent),
    .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite),
    .hsize(3'b010), .hburst(3'b000), .hprot(4'b0011), .hwdata(hwdata), .hready(hreadyout),
    .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata), .irq(irq),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(11'd0), .scan_out(scan_out)
  );

  // ERRORS
  int errors = 0;
  int unknowns = 0;
  int samples = 0;

  function automatic void fail(input string message);
    if (errors < 20) $display("MISMATCH at %0.3f ns: %s", $realtime, message);
    errors++;
  endfunction

  // UNKNOWN CHECK
  bit armed = 1'b0;

  task automatic check_known(input string edge_name);
    logic [16:0] controls;
    controls = {line_ready, pixel_valid, pixel_last, hreadyout, hresp, irq, scan_out};
    samples++;
    if ($isunknown(controls)) begin
      if (unknowns < 20)
        $display("UNKNOWN at %0.3f ns (%s): line_ready %b pixel_valid %b pixel_last %b hreadyout %b hresp %b irq %b scan_out %b",
                 $realtime, edge_name, line_ready, pixel_valid, pixel_last, hreadyout, hresp, irq, scan_out);
      unknowns++;
    end
  endtask

  always @(posedge clk) if (armed) check_known("clk rise");
  always @(negedge clk) if (armed) check_known("clk fall");
  always @(posedge hclk) if (armed) check_known("hclk rise");
  always @(negedge hclk) if (armed) check_known("hclk fall");

  // TILE
  logic [31:0] tile_mem [0:MAX_WORDS-1];
  int tile_width;
  int tile_lines;
  int tile_writes;
  int tile_pixels;
  int write_base;
  int length_base;
  int sample_base;
  int expect_base;
  bit committed = 1'b0;

  task automatic load_tile(input string name);
    tile_mem[0] = '0;
    $readmemh({"tests/cases/", name, ".hex"}, tile_mem);
    if (tile_mem[0] !== MAGIC) $fatal(1, "tests/cases/%s.hex is not a case file", name);
    tile_width = int'(tile_mem[1]);
    tile_lines = int'(tile_mem[3]);
    tile_writes = int'(tile_mem[5]);
    tile_pixels = int'(tile_mem[6]);
    write_base = 16;
    length_base = write_base + 2 * tile_writes;
    sample_base = length_base + tile_lines;
    expect_base = sample_base + int'(tile_mem[9]);
    if (expect_base + 2 * tile_pixels > MAX_WORDS) $fatal(1, "tests/cases/%s.hex is too large", name);
  endtask

  // AHB MASTER
  // The bench drives and samples at falling edges only.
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
    if (waits >= 800) fail($sformatf("AHB transfer to %h never completed", address));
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
    fail("the core never became ready");
  endtask

  // LINE SOURCE AND PIXEL SINK
  // Both act at falling edges: a transfer offered there with the other side
  // ready happens at the next rising edge.
  int source_line = 0;
  int source_sample = 0;
  int source_position = 0;
  bit source_taken = 1'b0;
  int pixels_taken = 0;
  bit pixel_taken = 1'b0;
  logic [36:0] pixel_payload;
  int sink_cycle = 0;

  always @(negedge clk) begin
    if (source_taken) begin
      source_sample++;
      source_position++;
      if (line_last) begin
        source_line++;
        source_sample = 0;
      end
    end
    if (!line_valid || source_taken) begin
      if (committed && source_line < tile_lines) begin
        line_valid = 1'b1;
        line_data = tile_mem[source_position];
        line_last = source_sample == int'(tile_mem[length_base + source_line]) - 1;
      end else begin
        line_valid = 1'b0;
        line_last = 1'b0;
      end
    end
    source_taken = line_valid && line_ready === 1'b1;

    if (pixel_taken) begin
      if (pixel_payload !== {tile_mem[expect_base + 2 * pixels_taken + 1][4:0], tile_mem[expect_base + 2 * pixels_taken]})
        fail($sformatf("pixel %0d: %h, expected %h", pixels_taken, pixel_payload,
                       {tile_mem[expect_base + 2 * pixels_taken + 1][4:0], tile_mem[expect_base + 2 * pixels_taken]}));
      pixels_taken++;
    end
    // The sink refuses one cycle in three.
    sink_cycle++;
    pixel_ready = (sink_cycle % 3) != 0;
    pixel_taken = pixel_valid === 1'b1 && pixel_ready;
    pixel_payload = {pixel_last, pixel_exponent, pixel_data};
  end

  // MAIN
  string case_name = "registers_0";

  initial begin
    bit error;
    logic [31:0] rdata;
    void'($value$plusargs("case=%s", case_name));
    load_tile(case_name);
    source_position = sample_base;

    #2.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    armed = 1'b1;
    repeat (10) @(negedge clk);
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    #4.3;
    rst_n = 1'b1;
    wait_core_ready();

    write_word(ADDR_IRQ_ENABLE, 32'h1);
    for (int w = 0; w < tile_writes; w++)
      write_word(tile_mem[write_base + 2 * w], tile_mem[write_base + 2 * w + 1]);
    write_word(ADDR_NEXT_WIDTH, tile_width);
    write_word(ADDR_NEXT_OVERLAP, int'(tile_mem[2]));
    write_word(ADDR_NEXT_LINES, tile_lines);
    write_word(ADDR_NEXT_EXPONENT, int'(tile_mem[4]));
    write_word(ADDR_CONTROL, 32'h1);
    committed = 1'b1;

    for (int cycle = 0; cycle < WATCHDOG_CYCLES && irq !== 1'b1; cycle++) @(negedge clk);
    if (irq !== 1'b1) fail("irq never rose for TILE_DONE");
    if (pixels_taken != tile_pixels) fail($sformatf("%0d pixels taken, expected %0d", pixels_taken, tile_pixels));
    write_word(ADDR_IRQ_STATUS, 32'h1);
    repeat (8) @(negedge hclk);
    if (irq !== 1'b0) fail("irq still high after TILE_DONE was cleared");
    ahb(1'b0, ADDR_IRQ_STATUS, '0, error, rdata);
    if (error || rdata !== 32'h0) fail($sformatf("IRQ_STATUS reads %h after the clear", rdata));

    $display("%s: %0d pixels of %0d bins taken, %0d edges of clk and hclk checked", case_name, pixels_taken,
             tile_width, samples);
    if (errors == 0 && unknowns == 0)
      $display("XCHECK PASS no control output unknown at %0d edges after reset", samples);
    else if (unknowns != 0)
      $display("XCHECK FAIL a control output is unknown at %0d of %0d edges", unknowns, samples);
    else
      $display("XCHECK FAIL %0d mismatches in the tile", errors);
    $finish;
  end

endmodule
