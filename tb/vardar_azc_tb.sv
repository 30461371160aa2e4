`timescale 1ns/1ps

module vardar_azc_tb;

  localparam int MAX_WORDS = 32768;
  localparam int MAX_TILES = 1024;
  localparam logic [31:0] MAGIC = 32'hA2C00001;
  localparam logic [31:0] ID_VALUE = 32'h415A4301;
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int LOST = 2;
  localparam int BASE_ONLY = 0;
  localparam int CHANGED_ONLY = 1;
  localparam int EITHER = 2;

  localparam logic [31:0] ADDR_ID = 32'h000;
  localparam logic [31:0] ADDR_CONTROL = 32'h004;
  localparam logic [31:0] ADDR_STATUS = 32'h008;
  localparam logic [31:0] ADDR_IRQ_STATUS = 32'h00C;
  localparam logic [31:0] ADDR_IRQ_ENABLE = 32'h010;
  localparam logic [31:0] ADDR_NEXT_WIDTH = 32'h020;
  localparam logic [31:0] ADDR_NEXT_OVERLAP = 32'h024;
  localparam logic [31:0] ADDR_NEXT_LINES = 32'h028;
  localparam logic [31:0] ADDR_NEXT_EXPONENT = 32'h02C;
  localparam logic [31:0] ADDR_TABLE = 32'h1000;

  localparam logic [2:0] SIZE_BYTE = 3'b000;
  localparam logic [2:0] SIZE_HALF = 3'b001;
  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam logic [2:0] SIZE_DOUBLE = 3'b011;

  // CLOCKS

  real period_ns = 10.0;
  real hperiod_ns = 13.333;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #(hperiod_ns / 2.0) hclk = ~hclk;

  // DUT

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
  logic [2:0] hsize = SIZE_WORD;
  logic [2:0] hburst = 3'b000;
  logic [3:0] hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic irq;
  logic [10:0] scan_out;

  vardar_azc dut (
    .clk(clk),
    .rst_n(rst_n),
    .line_valid(line_valid),
    .line_ready(line_ready),
    .line_data(line_data),
    .line_last(line_last),
    .pixel_valid(pixel_valid),
    .pixel_ready(pixel_ready),
    .pixel_data(pixel_data),
    .pixel_last(pixel_last),
    .pixel_exponent(pixel_exponent),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(11'd0),
    .scan_out(scan_out)
  );

  // ERRORS AND RANDOM NUMBERS

  int errors = 0;
  int shown = 0;
  string first_error = "";
  string test_name = "workload";
  int unsigned seed = 1;

  function automatic void report_error(input string message);
    errors++;
    if (first_error == "") first_error = message;
    if (shown < 40) begin
      $display("%t MISMATCH %s", $realtime, message);
      shown++;
    end
  endfunction

  logic [31:0] random_state = 32'h2545F491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // TILE DATA

  logic [31:0] tile_mem [0:2*MAX_WORDS-1];

  int tile_width [2];
  int tile_overlap [2];
  int tile_lines [2];
  int tile_exponent [2];
  int tile_writes [2];
  int tile_pixels [2];
  logic [31:0] tile_race_address [2];
  logic [31:0] tile_race_data [2];
  int tile_variants [2];
  int tile_write_base [2];
  int tile_length_base [2];
  int tile_sample_base [2];
  int tile_expect_base [2][2];

  string tile_name [MAX_TILES];
  int variant_rule [MAX_TILES];
  bit hold_last [MAX_TILES];
  bit released [MAX_TILES];
  bit done_flag [MAX_TILES];
  int page_of [MAX_TILES];
  int lines_done [MAX_TILES];
  int pixels_done [MAX_TILES];
  longint first_interval [MAX_TILES];
  longint steady_interval [MAX_TILES];
  longint steady_min [MAX_TILES];
  realtime last_handshake_time [MAX_TILES];
  realtime first_sample_time [MAX_TILES];
  int next_seq = 0;

  int source_queue [$];
  int sink_queue [$];

  task automatic load_tile(input string name, output int seq);
    string path;
    int slot;
    int base;
    int offset;
    path = {"tests/cases/", name, ".hex"};
    seq = next_seq;
    next_seq++;
    if (seq >= MAX_TILES) $fatal(1, "too many tiles");
    if (seq >= 2 && !done_flag[seq - 2]) begin
      report_error($sformatf("tile %0d (%s) still open when its slot is reloaded", seq - 2, tile_name[seq - 2]));
      done_flag[seq - 2] = 1'b1;
    end
    slot = seq % 2;
    base = slot * MAX_WORDS;
    tile_mem[base] = '0;
    $readmemh(path, tile_mem, base);
    if (tile_mem[base] !== MAGIC) $fatal(1, "%s is not a case file", path);
    tile_width[slot] = int'(tile_mem[base + 1]);
    tile_overlap[slot] = int'(tile_mem[base + 2]);
    tile_lines[slot] = int'(tile_mem[base + 3]);
    tile_exponent[slot] = int'(tile_mem[base + 4]);
    tile_writes[slot] = int'(tile_mem[base + 5]);
    tile_pixels[slot] = int'(tile_mem[base + 6]);
    tile_race_address[slot] = tile_mem[base + 7];
    tile_race_data[slot] = tile_mem[base + 8];
    tile_variants[slot] = int'(tile_mem[base + 10]);
    offset = base + 16;
    tile_write_base[slot] = offset;
    offset += 2 * tile_writes[slot];
    tile_length_base[slot] = offset;
    offset += tile_lines[slot];
    tile_sample_base[slot] = offset;
    offset += int'(tile_mem[base + 9]);
    tile_expect_base[slot][0] = offset;
    tile_expect_base[slot][1] = offset;
    if (tile_variants[slot] == 2) tile_expect_base[slot][1] = offset + 2 * tile_pixels[slot];
    tile_name[seq] = name;
    variant_rule[seq] = BASE_ONLY;
    hold_last[seq] = 1'b0;
    released[seq] = 1'b0;
    done_flag[seq] = 1'b0;
    lines_done[seq] = 0;
    pixels_done[seq] = 0;
    first_interval[seq] = 0;
    steady_interval[seq] = 0;
    steady_min[seq] = 0;
    last_handshake_time[seq] = 0;
    first_sample_time[seq] = 0;
  endtask

  // CORE CLOCK SIDE

  longint cycle = 0;
  bit checks_armed = 1'b0;
  int ready_mode = 0;                   // 0 high, 1 random stalls with long holds
  bit source_gaps = 1'b0;
  bit source_open = 1'b0;               // tile committed with more lines than are sent

  int source_seq = -1;
  int source_line = 0;
  int source_sample = 0;
  int source_length = 0;
  int source_position = 0;
  bit source_in_line = 1'b0;
  int source_wait_seq = -1;

  int sink_index = 0;
  int tiles_checked = 0;
  int stall_run = 0;
  int stall_longest = 0;
  int stall_cycles = 0;
  int pixels_checked = 0;
  bit sink_wrong [2];
  string sink_wrong_text [2];
  bit sink_line_start = 1'b1;
  longint sink_line_cycle = 0;
  bit stall_pending = 1'b0;
  logic [36:0] stall_payload = '0;
  int long_hold = 0;
  logic [31:0] sink_random = 32'h1F123BB5;

  function automatic logic [31:0] sink_random_word();
    sink_random = sink_random ^ (sink_random << 13);
    sink_random = sink_random ^ (sink_random >> 17);
    sink_random = sink_random ^ (sink_random << 5);
    return sink_random;
  endfunction

  task automatic retire_all();
    while (source_queue.size() > 0) begin
      done_flag[source_queue[0]] = 1'b1;
      void'(source_queue.pop_front());
    end
    while (sink_queue.size() > 0) begin
      done_flag[sink_queue[0]] = 1'b1;
      void'(sink_queue.pop_front());
    end
    if (source_seq >= 0) done_flag[source_seq] = 1'b1;
    source_seq = -1;
    source_in_line = 1'b0;
    source_wait_seq = -1;
    sink_index = 0;
    sink_wrong[0] = 1'b0;
    sink_wrong[1] = 1'b0;
    sink_line_start = 1'b1;
    stall_pending = 1'b0;
    long_hold = 0;
  endtask

  task automatic finish_tile(input int seq);
    int rule;
    rule = variant_rule[seq];
    if (rule == BASE_ONLY && sink_wrong[0])
      report_error($sformatf("tile %0d (%s): %s", seq, tile_name[seq], sink_wrong_text[0]));
    else if (rule == CHANGED_ONLY && sink_wrong[1])
      report_error($sformatf("tile %0d (%s), written table word: %s", seq, tile_name[seq], sink_wrong_text[1]));
    else if (rule == EITHER && sink_wrong[0] && sink_wrong[1])
      report_error($sformatf("tile %0d (%s) matches neither table: %s", seq, tile_name[seq], sink_wrong_text[0]));
    done_flag[seq] = 1'b1;
    tiles_checked++;
    pixels_checked += tile_pixels[seq % 2];
    last_handshake_time[seq] = $realtime;
    sink_index = 0;
    sink_wrong[0] = 1'b0;
    sink_wrong[1] = 1'b0;
    sink_line_start = 1'b1;
  endtask

  task automatic take_pixel();
    int seq;
    int slot;
    int variants;
    logic [36:0] got;
    logic [36:0] want;
    if (sink_queue.size() == 0) begin
      report_error($sformatf("pixel %08h taken with no tile running", pixel_data));
      return;
    end
    seq = sink_queue[0];
    slot = seq % 2;
    got = {pixel_last, pixel_exponent, pixel_data};
    variants = tile_variants[slot];
    for (int v = 0; v < variants; v++) begin
      want = {tile_mem[tile_expect_base[slot][v] + 2 * sink_index + 1][4:0],
              tile_mem[tile_expect_base[slot][v] + 2 * sink_index]};
      if (got !== want && !sink_wrong[v]) begin
        sink_wrong[v] = 1'b1;
        sink_wrong_text[v] = $sformatf("pixel %0d of %0d: data %08h last %0d exponent %0d, expected %08h last %0d exponent %0d",
                                       sink_index, tile_pixels[slot], pixel_data, pixel_last, pixel_exponent,
                                       want[31:0], want[36], want[35:32]);
      end
    end
    if (variants == 1) sink_wrong[1] = 1'b1;

    if (sink_line_start) begin
      if (lines_done[seq] == 1) first_interval[seq] = cycle - sink_line_cycle;
      if (lines_done[seq] >= 2 && cycle - sink_line_cycle > steady_interval[seq])
        steady_interval[seq] = cycle - sink_line_cycle;
      if (lines_done[seq] >= 2 && (steady_min[seq] == 0 || cycle - sink_line_cycle < steady_min[seq]))
        steady_min[seq] = cycle - sink_line_cycle;
      sink_line_cycle = cycle;
    end
    sink_line_start = pixel_last;
    if (pixel_last) lines_done[seq]++;
    pixels_done[seq]++;
    sink_index++;
    if (sink_index == tile_pixels[slot]) begin
      finish_tile(seq);
      void'(sink_queue.pop_front());
    end
  endtask

  function automatic logic next_pixel_ready();
    int seq;
    if (sink_queue.size() > 0) begin
      seq = sink_queue[0];
      if (hold_last[seq] && !released[seq] && sink_index == tile_pixels[seq % 2] - 1) return 1'b0;
    end
    if (ready_mode == 0) return 1'b1;
    if (long_hold > 0) begin
      long_hold--;
      return 1'b0;
    end
    if (sink_random_word() % 400 == 0) begin
      long_hold = 150 + int'(sink_random_word() % 600);
      return 1'b0;
    end
    return sink_random_word() % 4 != 0;
  endfunction

  task automatic source_step();
    int slot;
    if (line_valid && line_ready) begin
      if (source_sample == 0 && source_line == 0) first_sample_time[source_seq] = $realtime;
      source_sample++;
      source_position++;
      if (line_last) begin
        source_in_line = 1'b0;
        source_line++;
        source_sample = 0;
        if (source_line == tile_lines[source_seq % 2]) begin
          source_wait_seq = source_seq;
          source_seq = -1;
        end else begin
          source_length = int'(tile_mem[tile_length_base[source_seq % 2] + source_line]);
        end
      end else begin
        source_in_line = 1'b1;
      end
    end

    if (line_valid && !line_ready) return;

    if (source_seq < 0 && source_queue.size() > 0) begin
      source_seq = source_queue.pop_front();
      slot = source_seq % 2;
      source_line = 0;
      source_sample = 0;
      source_position = tile_sample_base[slot];
      source_length = int'(tile_mem[tile_length_base[slot]]);
    end

    if (source_seq >= 0 && !(source_gaps && random_word() % 5 == 0)) begin
      line_valid <= 1'b1;
      line_data <= tile_mem[source_position];
      line_last <= source_sample == source_length - 1;
    end else begin
      line_valid <= 1'b0;
      line_last <= 1'b0;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      if (checks_armed && (line_ready !== 1'b0 || pixel_valid !== 1'b0))
        report_error($sformatf("line_ready %b pixel_valid %b while rst_n is low", line_ready, pixel_valid));
      retire_all();
      line_valid <= 1'b0;
      line_last <= 1'b0;
      pixel_ready <= 1'b1;
    end else if (checks_armed) begin
      if (source_in_line && line_ready !== 1'b1)
        report_error("line_ready low in the middle of a line");
      if (!source_open && !source_in_line && source_seq < 0 && source_queue.size() == 0 && source_wait_seq < 0 &&
          line_ready !== 1'b0)
        report_error("line_ready high with no tile committed");
      if (source_wait_seq >= 0) begin
        if (!source_open && !done_flag[source_wait_seq] && line_ready !== 1'b0)
          report_error($sformatf("line_ready high after the last line of tile %0d before its last pixel", source_wait_seq));
        if (done_flag[source_wait_seq]) source_wait_seq = -1;
      end

      if (stall_pending && {pixel_valid, pixel_last, pixel_exponent, pixel_data} !== {1'b1, stall_payload})
        report_error("pixel_valid dropped or payload changed while pixel_ready was low");
      stall_pending = pixel_valid === 1'b1 && !pixel_ready;
      stall_run = stall_pending ? stall_run + 1 : 0;
      if (stall_pending) stall_cycles++;
      if (stall_run > stall_longest) stall_longest = stall_run;
      stall_payload = {pixel_last, pixel_exponent, pixel_data};
      if (pixel_valid === 1'b1 && pixel_ready) take_pixel();
      if (pixel_valid !== 1'b0 && pixel_valid !== 1'b1) report_error("pixel_valid unknown");

      source_step();
      pixel_ready <= next_pixel_ready();
    end
  end

  always @(negedge rst_n) begin
    #0.1;
    if (checks_armed && (line_ready !== 1'b0 || pixel_valid !== 1'b0))
      report_error("line_ready or pixel_valid not low at once when rst_n falls");
  end

  // AHB MASTER

  int hreset_count = 0;
  bit bus_busy = 1'b0;
  realtime ahb_address_time = 0;
  realtime ahb_response_time = 0;
  realtime hreset_time = 0;
  realtime core_reset_time = 0;
  realtime core_release_time = 0;
  bit core_in_reset = 1'b0;

  always @(negedge hresetn) begin
    hreset_count++;
    hreset_time = $realtime;
  end

  always @(posedge hclk) begin
    if (checks_armed && !hresetn && $realtime - hreset_time > 1.0) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        report_error($sformatf("hreadyout %b hresp %b during hresetn", hreadyout, hresp));
      if (irq !== 1'b0) report_error("irq high during hresetn");
    end
  end

  bit bus_priority = 1'b0;

  task automatic bus_acquire();
    while (bus_busy || bus_priority) @(posedge hclk);
    bus_busy = 1'b1;
  endtask

  // Takes the bus ahead of the background traffic.
  task automatic bus_acquire_first();
    bus_priority = 1'b1;
    while (bus_busy) @(posedge hclk);
    bus_busy = 1'b1;
    bus_priority = 1'b0;
  endtask

  task automatic bus_release();
    bus_busy = 1'b0;
  endtask

  // One single transfer. With now set, the address phase is driven in the
  // current hclk cycle, which must have just started.
  task automatic ahb_transfer(input bit write, input logic [31:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, input bit now, output int response,
                              output logic [31:0] rdata);
    int resets;
    int waits;
    bit error_seen;
    resets = hreset_count;
    response = LOST;
    rdata = 'x;
    if (!now) @(posedge hclk);
    if (hreset_count != resets) begin
      hsel <= 1'b0;
      htrans <= 2'b00;
      return;
    end
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= address;
    hwrite <= write;
    hsize <= size;
    hburst <= 3'b000;
    hprot <= 4'b0011;

    waits = 0;
    do begin
      @(posedge hclk);
      if (hreset_count != resets || !hresetn) begin
        hsel <= 1'b0;
        htrans <= 2'b00;
        return;
      end
      waits++;
      if (waits > 400) begin
        report_error($sformatf("address phase of %h never accepted", address));
        hsel <= 1'b0;
        htrans <= 2'b00;
        return;
      end
    end while (hreadyout !== 1'b1);
    ahb_address_time = $realtime;
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwdata <= wdata;

    error_seen = 1'b0;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (hreset_count != resets || !hresetn) return;
      if (hreadyout === 1'b1) begin
        if (hresp === 1'b1 && !error_seen)
          report_error($sformatf("ERROR response to %h without its first cycle", address));
        if (hresp !== 1'b1 && error_seen)
          report_error($sformatf("ERROR response to %h ends with OKAY", address));
        response = hresp === 1'b1 ? ERROR : OKAY;
        rdata = hrdata;
        ahb_response_time = $realtime;
        return;
      end
      if (hresp === 1'b1) begin
        if (error_seen) report_error($sformatf("ERROR response to %h has more than one low cycle", address));
        error_seen = 1'b1;
      end else if (error_seen) begin
        report_error($sformatf("hresp dropped inside the ERROR response to %h", address));
      end
      waits++;
      if (waits > 400) begin
        report_error($sformatf("transfer to %h never completed", address));
        return;
      end
    end
  endtask

  task automatic ahb(input bit write, input logic [31:0] address, input logic [31:0] wdata,
                     input logic [2:0] size, output int response, output logic [31:0] rdata);
    bus_acquire();
    ahb_transfer(write, address, wdata, size, 1'b0, response, rdata);
    bus_release();
  endtask

  function automatic string response_name(input int response);
    return response == OKAY ? "OKAY" : response == ERROR ? "ERROR" : "no response";
  endfunction

  task automatic write_expect(input logic [31:0] address, input logic [31:0] data, input int expected,
                              input logic [2:0] size = SIZE_WORD);
    int response;
    logic [31:0] rdata;
    ahb(1'b1, address, data, size, response, rdata);
    if (response != expected)
      report_error($sformatf("write %h to %h: %s, expected %s", data, address, response_name(response),
                             response_name(expected)));
  endtask

  task automatic read_value(input logic [31:0] address, output logic [31:0] data);
    int response;
    ahb(1'b0, address, '0, SIZE_WORD, response, data);
    if (response != OKAY) report_error($sformatf("read of %h: %s", address, response_name(response)));
  endtask

  task automatic read_expect(input logic [31:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    read_value(address, data);
    if ((data & mask) !== (expected & mask))
      report_error($sformatf("read of %h gives %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic read_error(input logic [31:0] address, input logic [2:0] size = SIZE_WORD);
    int response;
    logic [31:0] data;
    ahb(1'b0, address, '0, size, response, data);
    if (response != ERROR) report_error($sformatf("read of %h size %0d: %s, expected ERROR", address, size,
                                                  response_name(response)));
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // TILE SEQUENCE

  int next_page = 0;
  int last_commit = -1;
  int last_commit_previous = -1;

  task automatic wait_done(input int seq, input int limit_cycles = 400000);
    int count;
    count = 0;
    while (!done_flag[seq]) begin
      @(posedge clk);
      count++;
      if (count > limit_cycles) begin
        report_error($sformatf("tile %0d (%s) not finished after %0d cycles (%0d pixels taken)", seq,
                               tile_name[seq], limit_cycles, pixels_done[seq]));
        done_flag[seq] = 1'b1;
      end
    end
  endtask

  // Waits until the last committed tile has left PENDING, so that the other
  // page is free for the next tile.
  task automatic wait_started();
    logic [31:0] status;
    int tries;
    int seq;
    seq = last_commit;
    if (seq < 0) return;
    if (seq >= 1 && last_commit_previous >= 0) wait_done(last_commit_previous);
    tries = 0;
    forever begin
      read_value(ADDR_STATUS, status);
      if (!status[1]) break;
      tries++;
      if (tries > 200) begin
        report_error($sformatf("PENDING never cleared for tile %0d", seq));
        break;
      end
      hclk_cycles(8);
    end
    if (status[2] !== page_of[seq][0])
      report_error($sformatf("STATUS PAGE %0d while tile %0d runs on page %0d", status[2], seq, page_of[seq]));
    if (!status[0] && !done_flag[seq])
      report_error($sformatf("STATUS BUSY low while tile %0d runs", seq));
  endtask

  task automatic write_table(input int seq, input int page);
    int slot;
    slot = seq % 2;
    for (int w = 0; w < tile_writes[slot]; w++)
      write_expect(tile_mem[tile_write_base[slot] + 2 * w] | (page << 10), tile_mem[tile_write_base[slot] + 2 * w + 1], OKAY);
  endtask

  task automatic write_settings(input int seq);
    int slot;
    slot = seq % 2;
    write_expect(ADDR_NEXT_WIDTH, tile_width[slot], OKAY);
    write_expect(ADDR_NEXT_OVERLAP, tile_overlap[slot], OKAY);
    write_expect(ADDR_NEXT_LINES, tile_lines[slot], OKAY);
    write_expect(ADDR_NEXT_EXPONENT, tile_exponent[slot], OKAY);
  endtask

  task automatic commit(input int seq);
    page_of[seq] = next_page;
    next_page = 1 - next_page;
    source_queue.push_back(seq);
    sink_queue.push_back(seq);
    last_commit_previous = last_commit;
    last_commit = seq;
    write_expect(ADDR_CONTROL, 32'h1, OKAY);
  endtask

  // Loads a tile, waits for the page to be free, writes the page and the
  // settings and commits.
  task automatic start_tile(input string name, output int seq);
    wait_started();
    load_tile(name, seq);
    write_table(seq, next_page);
    write_settings(seq);
    commit(seq);
  endtask

  // RESETS

  task automatic forget_tiles();
    next_page = 0;
    last_commit = -1;
    last_commit_previous = -1;
  endtask

  task automatic initial_reset();
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    core_in_reset = 1'b1;
    clk_cycles(4);
    checks_armed = 1'b1;
    clk_cycles(8);
    @(posedge hclk);
    hresetn <= 1'b1;
    #(period_ns * 0.37);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_time = $realtime;
    wait_core_ready();
  endtask

  // Reads ID until the core-ready flag lets a transfer through.
  task automatic wait_core_ready();
    int response;
    logic [31:0] data;
    int tries;
    tries = 0;
    forever begin
      ahb(1'b0, ADDR_ID, '0, SIZE_WORD, response, data);
      if (response == OKAY) begin
        if (data !== ID_VALUE) report_error($sformatf("ID reads %h", data));
        break;
      end
      tries++;
      if (tries > 40) begin
        report_error("core-ready flag never rose after reset");
        break;
      end
    end
  endtask

  task automatic check_reset_settings();
    read_expect(ADDR_CONTROL, 32'h0);
    read_expect(ADDR_STATUS, 32'h00000004);
    read_expect(ADDR_IRQ_STATUS, 32'h0);
    read_expect(ADDR_IRQ_ENABLE, 32'h0);
    read_expect(ADDR_NEXT_WIDTH, 32'd448);
    read_expect(ADDR_NEXT_OVERLAP, 32'd16);
    read_expect(ADDR_NEXT_LINES, 32'd30);
    read_expect(ADDR_NEXT_EXPONENT, 32'd0);
  endtask

  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_time = $realtime;
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_time = $realtime;
  endtask

  // Holds rst_n low for length_ns from its assertion, taking the bus half
  // way so that the first access after release is the bench's own.
  task automatic core_reset_taking_bus(input real length_ns);
    assert_core_reset();
    #(length_ns / 2.0);
    bus_acquire_first();
    if ($realtime - core_reset_time < length_ns) #(length_ns - ($realtime - core_reset_time));
    release_core_reset();
  endtask

  // An access in the first hclk cycle after rst_n is released must be
  // refused or carried out. A write of IRQ_ENABLE tells which on read back,
  // against its reset value. The caller holds the bus.
  task automatic access_after_core_reset(input logic [31:0] value);
    int response;
    logic [31:0] data;
    @(posedge hclk);
    ahb_transfer(1'b1, ADDR_IRQ_ENABLE, value, SIZE_WORD, 1'b1, response, data);
    bus_release();
    wait_core_ready();
    read_value(ADDR_IRQ_ENABLE, data);
    if (response == OKAY && data !== (value & 32'h3))
      report_error($sformatf("write in the first cycle after rst_n got OKAY but IRQ_ENABLE reads %h", data));
    if (response == ERROR && data !== 32'h0)
      report_error($sformatf("write in the first cycle after rst_n got ERROR but IRQ_ENABLE reads %h", data));
    if (response == LOST) report_error("write in the first cycle after rst_n lost");
    write_expect(ADDR_IRQ_ENABLE, 32'h0, OKAY);
  endtask

  // Asserts hresetn off the clock edge for at least the given number of
  // hclk cycles, releases it on an hclk edge and makes an access in the
  // first cycle after. IRQ_ENABLE holds before.
  task automatic bus_reset_with_access(input int cycles, input logic [31:0] previous, input logic [31:0] value);
    hresetn = 1'b0;
    hclk_cycles(cycles);
    bus_acquire_first();
    if (!hresetn) hresetn <= 1'b1;
    else report_error("bench: hresetn released early");
    access_after_bus_reset(previous, value);
  endtask

  // The caller holds the bus and sits on the edge that releases hresetn.
  task automatic access_after_bus_reset(input logic [31:0] previous, input logic [31:0] value);
    int response;
    logic [31:0] data;
    ahb_transfer(1'b1, ADDR_IRQ_ENABLE, value, SIZE_WORD, 1'b1, response, data);
    bus_release();
    wait_core_ready();
    read_value(ADDR_IRQ_ENABLE, data);
    if (response == OKAY && data !== value)
      report_error($sformatf("write in the first cycle after hresetn got OKAY but IRQ_ENABLE reads %h", data));
    if (response == ERROR && data !== previous)
      report_error($sformatf("write in the first cycle after hresetn got ERROR but IRQ_ENABLE reads %h", data));
    if (response == LOST) report_error("write in the first cycle after hresetn lost");
  endtask

  // Both resets together. hresetn is released on an hclk edge after
  // bus_cycles, rst_n after core_ns, and the first access goes in the first
  // hclk cycle after rst_n.
  task automatic both_resets(input int bus_cycles, input real core_ns);
    assert_core_reset();
    hresetn = 1'b0;
    bus_acquire_first();
    hclk_cycles(bus_cycles);
    hresetn <= 1'b1;
    if ($realtime - core_reset_time < core_ns) #(core_ns - ($realtime - core_reset_time));
    release_core_reset();
    access_after_core_reset(32'h1);
  endtask

  task automatic run_short_tile(input string name);
    int seq;
    start_tile(name, seq);
    wait_done(seq);
  endtask

  // Background traffic: reads of ID and the table writes of a tile into a
  // page, round and round until stopped. A write that is refused or lost is
  // issued again.
  bit traffic_stop = 1'b0;
  int traffic_seq = -1;
  int traffic_page = 0;
  bit traffic_window_check = 1'b0;
  int traffic_writes = 0;

  task automatic traffic();
    int response;
    logic [31:0] data;
    int count;
    int slot;
    int w;
    realtime address_time;
    count = 0;
    traffic_writes = 0;
    slot = traffic_seq % 2;
    while (!traffic_stop) begin
      bus_acquire();
      if (traffic_stop) begin
        bus_release();
        break;
      end
      if (count % 3 == 2) begin
        ahb_transfer(1'b0, ADDR_ID, '0, SIZE_WORD, 1'b0, response, data);
        if (response == OKAY && data !== ID_VALUE) report_error($sformatf("ID reads %h in traffic", data));
      end else begin
        w = traffic_writes % tile_writes[slot];
        ahb_transfer(1'b1, tile_mem[tile_write_base[slot] + 2 * w] | (traffic_page << 10),
                     tile_mem[tile_write_base[slot] + 2 * w + 1], SIZE_WORD, 1'b0, response, data);
        if (response == OKAY) traffic_writes++;
      end
      address_time = ahb_address_time;
      bus_release();
      if (traffic_window_check && response == OKAY && core_in_reset &&
          address_time > core_reset_time + 4 * hperiod_ns)
        report_error("transfer started during rst_n answered OKAY");
      count++;
      hclk_cycles(random_range(0, 3));
    end
  endtask

  task automatic traffic_start(input int seq, input int page);
    traffic_seq = seq;
    traffic_page = page;
    traffic_stop = 1'b0;
  endtask

  // TESTS

  // OUTPUT_LINES lies between the lines that the sink had taken when the
  // read was issued and those taken when it returned, plus one finished line
  // still in the merge.
  task automatic check_output_lines(input int seq);
    int low;
    int high;
    logic [31:0] status;
    low = lines_done[seq];
    read_value(ADDR_STATUS, status);
    high = lines_done[seq] + 1;
    if (int'(status[31:16]) < low || int'(status[31:16]) > high)
      report_error($sformatf("STATUS OUTPUT_LINES %0d while the sink has taken %0d to %0d lines of tile %0d",
                             status[31:16], low, high - 1, seq));
    if (!done_flag[seq] && status[0] !== 1'b1) report_error("STATUS BUSY low during a tile");
  endtask

  task automatic test_workload();
    int seq [3];
    longint line_cycles;
    start_tile("workload_0", seq[0]);
    start_tile("workload_1", seq[1]);
    while (!done_flag[seq[0]]) begin
      clk_cycles(700);
      if (!done_flag[seq[0]]) check_output_lines(seq[0]);
    end
    start_tile("workload_2", seq[2]);
    wait_done(seq[2]);
    read_expect(ADDR_STATUS, 32'h00030000 | (page_of[seq[2]] << 2));
    read_expect(ADDR_IRQ_STATUS, 32'h1);
    line_cycles = steady_interval[seq[0]] > steady_interval[seq[1]] ? steady_interval[seq[0]] : steady_interval[seq[1]];
    if (steady_interval[seq[0]] == 0 || steady_interval[seq[2]] == 0) report_error("no steady line interval measured");
    $display("first output line intervals: %0d %0d %0d cycles", first_interval[seq[0]], first_interval[seq[1]],
             first_interval[seq[2]]);
    $display("FIGURE line_cycles %0d", line_cycles);
    $display("FIGURE last_tile_cycles %0d", steady_interval[seq[2]]);
  endtask

  task automatic test_stalls();
    int seq [2];
    ready_mode = 1;
    start_tile("stalls_0", seq[0]);
    wait_done(seq[0]);
    source_gaps = 1'b1;
    start_tile("stalls_1", seq[1]);
    wait_done(seq[1]);
    source_gaps = 1'b0;
    ready_mode = 0;
  endtask

  task automatic test_tableload();
    int seq [2];
    int during;
    start_tile("tableload_0", seq[0]);
    load_tile("tableload_1", seq[1]);
    wait_started();
    while (pixels_done[seq[0]] == 0) @(posedge clk);
    during = 0;
    for (int w = 0; w < tile_writes[seq[1] % 2]; w++) begin
      write_expect(tile_mem[tile_write_base[seq[1] % 2] + 2 * w] | (next_page << 10),
                   tile_mem[tile_write_base[seq[1] % 2] + 2 * w + 1], OKAY);
      if (!done_flag[seq[0]]) during++;
    end
    $display("table writes while tile %s sent pixels: %0d of %0d", tile_name[seq[0]], during, tile_writes[seq[1] % 2]);
    if (during < tile_writes[seq[1] % 2]) report_error("table load did not fit inside the running tile's output lines");
    write_settings(seq[1]);
    commit(seq[1]);
    wait_done(seq[1]);
  endtask

  task automatic test_widths();
    string names [6] = '{"widths_0", "widths_1", "widths_2", "widths_3", "widths_4", "widths_5"};
    int seq [6];
    start_tile(names[0], seq[0]);
    for (int i = 1; i < 6; i++) begin
      wait_started();
      load_tile(names[i], seq[i]);
      write_table(seq[i], next_page);
      if (i <= 4) begin
        while (lines_done[seq[i - 1]] < tile_lines[seq[i - 1] % 2] - 30) @(posedge clk);
        while (pixels_done[seq[i - 1]] == 0) @(posedge clk);
      end
      write_settings(seq[i]);
      commit(seq[i]);
      if (i <= 4 && done_flag[seq[i - 1]])
        report_error($sformatf("commit of %s came after the end of %s", names[i], names[i - 1]));
    end
    wait_done(seq[5]);
    read_expect(ADDR_STATUS, 32'h00010000 | (page_of[seq[5]] << 2));
  endtask

  // A 1-bin tile committed with LINES of 149 to 164 keeps a prefix of its
  // pixels. With pixel_ready high, no source gaps and no table write during
  // the tile, every output line after the first starts 15 cycles after the
  // one before. Then the same lines under LINES of 32,798, whose top bit is
  // set: 135 output lines are checked, the tile must still be busy, and
  // rst_n ends it.
  task automatic test_lines();
    int seq;
    int slot;
    logic [31:0] status;
    for (int lines = 149; lines <= 164; lines++) begin
      wait_started();
      if (last_commit >= 0) wait_done(last_commit);
      load_tile("lines_0", seq);
      slot = seq % 2;
      tile_lines[slot] = lines;
      tile_pixels[slot] = (lines - 29) * tile_width[slot];
      write_table(seq, next_page);
      write_settings(seq);
      commit(seq);
      wait_done(seq, 20000);
      if (steady_min[seq] != 15 || steady_interval[seq] != 15)
        report_error($sformatf("LINES %0d: output lines %0d to %0d cycles apart, expected 15", lines,
                               steady_min[seq], steady_interval[seq]));
    end
    $display("LINES 149 to 164: output lines every %0d cycles", steady_interval[seq]);

    wait_started();
    load_tile("lines_0", seq);
    slot = seq % 2;
    write_table(seq, next_page);
    write_expect(ADDR_NEXT_WIDTH, tile_width[slot], OKAY);
    write_expect(ADDR_NEXT_OVERLAP, tile_overlap[slot], OKAY);
    write_expect(ADDR_NEXT_LINES, 32'd32798, OKAY);
    write_expect(ADDR_NEXT_EXPONENT, tile_exponent[slot], OKAY);
    write_expect(ADDR_IRQ_STATUS, 32'h3, OKAY);
    source_open = 1'b1;
    commit(seq);
    wait_done(seq, 20000);
    clk_cycles(100);
    read_value(ADDR_STATUS, status);
    if (status !== {16'd135, 13'd0, 1'(page_of[seq]), 2'b01})
      report_error($sformatf("STATUS %h after 135 of 32,769 output lines", status));
    read_expect(ADDR_IRQ_STATUS, 32'h0);
    core_reset_taking_bus(period_ns * 12);
    source_open = 1'b0;
    forget_tiles();
    access_after_core_reset(32'h2);
    check_reset_settings();
    run_short_tile("reset_3");
  endtask

  task automatic test_registers();
    int seq;
    int seq_b;
    int response;
    logic [31:0] data;
    logic [31:0] unmapped [10] = '{32'h014, 32'h018, 32'h01C, 32'h030, 32'h03C, 32'h040, 32'h100, 32'h800, 32'hFFC, 32'h3000};

    // Reset values and identification
    read_expect(ADDR_ID, ID_VALUE);
    check_reset_settings();
    read_expect(32'hFFFF_C020, 32'd448);

    // Write then read
    write_expect(ADDR_IRQ_ENABLE, 32'h3, OKAY);
    read_expect(ADDR_IRQ_ENABLE, 32'h3);
    write_expect(ADDR_IRQ_ENABLE, 32'hFFFFFFFC, OKAY);
    read_expect(ADDR_IRQ_ENABLE, 32'h0);
    write_expect(ADDR_IRQ_ENABLE, 32'hFFFFFFFF, OKAY);
    read_expect(ADDR_IRQ_ENABLE, 32'h3);
    write_expect(ADDR_IRQ_ENABLE, 32'h0, OKAY);
    read_expect(ADDR_IRQ_ENABLE, 32'h0);
    write_expect(ADDR_NEXT_WIDTH, 32'd1, OKAY);
    read_expect(ADDR_NEXT_WIDTH, 32'd1);
    write_expect(ADDR_NEXT_WIDTH, 32'd448, OKAY);
    read_expect(ADDR_NEXT_WIDTH, 32'd448);
    write_expect(ADDR_NEXT_WIDTH, 32'd200, OKAY);
    read_expect(ADDR_NEXT_WIDTH, 32'd200);
    write_expect(ADDR_NEXT_OVERLAP, 32'd1, OKAY);
    read_expect(ADDR_NEXT_OVERLAP, 32'd1);
    write_expect(ADDR_NEXT_OVERLAP, 32'd16, OKAY);
    read_expect(ADDR_NEXT_OVERLAP, 32'd16);
    write_expect(ADDR_NEXT_OVERLAP, 32'd7, OKAY);
    read_expect(ADDR_NEXT_OVERLAP, 32'd7);
    write_expect(ADDR_NEXT_LINES, 32'd65535, OKAY);
    read_expect(ADDR_NEXT_LINES, 32'd65535);
    write_expect(ADDR_NEXT_LINES, 32'h0001_0028, OKAY);
    read_expect(ADDR_NEXT_LINES, 32'd40);
    write_expect(ADDR_NEXT_LINES, 32'd30, OKAY);
    read_expect(ADDR_NEXT_LINES, 32'd30);
    write_expect(ADDR_NEXT_EXPONENT, 32'd15, OKAY);
    read_expect(ADDR_NEXT_EXPONENT, 32'd15);
    write_expect(ADDR_NEXT_EXPONENT, 32'hFFFFFFF5, OKAY);
    read_expect(ADDR_NEXT_EXPONENT, 32'd5);
    write_expect(ADDR_CONTROL, 32'hFFFFFFFE, OKAY);
    read_expect(ADDR_CONTROL, 32'h0);
    read_expect(ADDR_STATUS, 32'h00000004);
    write_expect(ADDR_IRQ_STATUS, 32'h3, OKAY);
    read_expect(ADDR_IRQ_STATUS, 32'h0);

    // Refused settings leave the old value
    write_expect(ADDR_NEXT_OVERLAP, 32'd0, ERROR);
    write_expect(ADDR_NEXT_OVERLAP, 32'd17, ERROR);
    write_expect(ADDR_NEXT_OVERLAP, 32'h20, ERROR);
    read_expect(ADDR_NEXT_OVERLAP, 32'd7);
    write_expect(ADDR_NEXT_WIDTH, 32'd0, ERROR);
    write_expect(ADDR_NEXT_WIDTH, 32'd449, ERROR);
    write_expect(ADDR_NEXT_WIDTH, 32'h200, ERROR);
    read_expect(ADDR_NEXT_WIDTH, 32'd200);
    write_expect(ADDR_NEXT_LINES, 32'd29, ERROR);
    write_expect(ADDR_NEXT_LINES, 32'd0, ERROR);
    read_expect(ADDR_NEXT_LINES, 32'd30);

    // Read-only, unmapped, size, alignment
    write_expect(ADDR_ID, 32'h0, ERROR);
    write_expect(ADDR_STATUS, 32'hFFFFFFFF, ERROR);
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_STATUS, 32'h00000004);
    foreach (unmapped[i]) begin
      read_error(unmapped[i]);
      write_expect(unmapped[i], 32'h1, ERROR);
    end
    write_expect(ADDR_NEXT_EXPONENT, 32'd9, ERROR, SIZE_BYTE);
    write_expect(ADDR_NEXT_EXPONENT, 32'd9, ERROR, SIZE_HALF);
    write_expect(ADDR_NEXT_EXPONENT, 32'd9, ERROR, SIZE_DOUBLE);
    write_expect(ADDR_NEXT_EXPONENT + 1, 32'd9, ERROR);
    write_expect(ADDR_NEXT_EXPONENT + 2, 32'd9, ERROR);
    read_expect(ADDR_NEXT_EXPONENT, 32'd5);
    read_error(ADDR_NEXT_WIDTH, SIZE_HALF);
    read_error(ADDR_NEXT_WIDTH, SIZE_BYTE);
    read_error(ADDR_NEXT_WIDTH + 2);
    write_expect(ADDR_TABLE + 2, 32'h0, ERROR);

    // Table: no reads, no writes to the active page (page 1 after reset)
    read_error(ADDR_TABLE);
    read_error(ADDR_TABLE + 32'h0C04);
    write_expect(ADDR_TABLE + 32'h0400, 32'h0, ERROR);
    write_expect(ADDR_TABLE + 32'h0FFC, 32'h0, ERROR);
    write_expect(ADDR_TABLE + 32'h03FC, 32'h0, OKAY);
    write_expect(ADDR_TABLE + 32'h0B48, 32'h0, OKAY);

    // IDLE and BUSY transfers
    idle_transfer(2'b00);
    idle_transfer(2'b01);

    // A tile with the TILE_DONE interrupt
    write_expect(ADDR_IRQ_ENABLE, 32'h1, OKAY);
    start_tile("registers_0", seq);
    write_expect(ADDR_NEXT_WIDTH, 32'd24, OKAY);
    wait_done(seq);
    hclk_cycles(12);
    if (irq !== 1'b1) report_error("irq low after TILE_DONE with its enable set");
    read_expect(ADDR_IRQ_STATUS, 32'h1);
    read_expect(ADDR_STATUS, 32'h00010000);
    write_expect(ADDR_IRQ_ENABLE, 32'h2, OKAY);
    hclk_cycles(4);
    if (irq !== 1'b0) report_error("irq high with TILE_DONE not enabled");
    write_expect(ADDR_IRQ_ENABLE, 32'h1, OKAY);
    hclk_cycles(4);
    if (irq !== 1'b1) report_error("irq low after the TILE_DONE enable is set again");
    write_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
    read_expect(ADDR_IRQ_STATUS, 32'h1);
    write_expect(ADDR_IRQ_STATUS, 32'h1, OKAY);
    hclk_cycles(4);
    if (irq !== 1'b0) report_error("irq high after TILE_DONE is cleared");
    read_expect(ADDR_IRQ_STATUS, 32'h0);

    // PENDING, NEXT_* refused while pending, COMMIT while pending, LINE_ERROR
    write_expect(ADDR_IRQ_ENABLE, 32'h2, OKAY);
    start_tile("registers_1", seq);
    load_tile("registers_0", seq_b);
    wait_started();
    write_table(seq_b, next_page);
    write_settings(seq_b);
    commit(seq_b);
    read_value(ADDR_STATUS, data);
    if (!done_flag[seq] && data[1:0] !== 2'b11)
      report_error($sformatf("STATUS %h while a tile runs and another is committed", data));
    read_expect(ADDR_CONTROL, 32'h1);
    write_expect(ADDR_NEXT_WIDTH, 32'd64, ERROR);
    write_expect(ADDR_NEXT_OVERLAP, 32'd3, ERROR);
    write_expect(ADDR_NEXT_LINES, 32'd31, ERROR);
    write_expect(ADDR_NEXT_EXPONENT, 32'd2, ERROR);
    write_expect(ADDR_CONTROL, 32'h1, OKAY);
    if (done_flag[seq]) report_error("tile registers_1 ended before the PENDING checks");
    read_expect(ADDR_NEXT_WIDTH, 32'd16);
    wait_done(seq);
    hclk_cycles(12);
    if (irq !== 1'b1) report_error("irq low after LINE_ERROR with its enable set");
    read_expect(ADDR_IRQ_STATUS, 32'h3, 32'h2);
    wait_done(seq_b);
    clk_cycles(200);
    read_expect(ADDR_STATUS, 32'h00010000 | (page_of[seq_b] << 2));
    read_expect(ADDR_CONTROL, 32'h0);
    write_expect(ADDR_IRQ_STATUS, 32'h3, OKAY);
    read_expect(ADDR_IRQ_STATUS, 32'h0);
    hclk_cycles(4);
    if (irq !== 1'b0) report_error("irq high after LINE_ERROR is cleared");
    write_expect(ADDR_IRQ_ENABLE, 32'h0, OKAY);

    test_race();
  endtask

  task automatic idle_transfer(input logic [1:0] kind);
    bus_acquire();
    @(posedge hclk);
    hsel <= 1'b1;
    htrans <= kind;
    haddr <= ADDR_NEXT_WIDTH;
    hwrite <= 1'b1;
    hsize <= SIZE_WORD;
    @(posedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwdata <= 32'd5;
    @(posedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      report_error($sformatf("htrans %b answered with hreadyout %b hresp %b", kind, hreadyout, hresp));
    bus_release();
    read_expect(ADDR_NEXT_WIDTH, 32'd200);
  endtask

  // A table write to the page of the pending tile meets the start of that
  // tile. The start is set by the handshake of the running tile's last pixel,
  // which the sink holds back and releases at a swept offset from the address
  // phase of the write.
  task automatic test_race();
    int current;
    int next;
    int response;
    logic [31:0] data;
    logic [31:0] status;
    int outcomes [$];
    realtime address_time;
    realtime response_time;
    int page;
    int slot;
    int offset;

    load_tile("race_0", current);
    hold_last[current] = 1'b1;
    wait_started();
    write_table(current, next_page);
    write_settings(current);
    commit(current);

    for (offset = -4; offset <= 24; offset++) begin
      while (pixels_done[current] < tile_pixels[current % 2] - 1) @(posedge clk);
      load_tile("race_0", next);
      hold_last[next] = 1'b1;
      page = next_page;
      write_table(next, page);
      write_settings(next);
      commit(next);
      clk_cycles(20);
      if (done_flag[current]) report_error("race: running tile ended before its release");

      slot = next % 2;
      bus_acquire();
      if (offset < 0) begin
        released[current] = 1'b1;
        clk_cycles(-offset);
      end
      @(posedge hclk);
      fork
        begin
          ahb_transfer(1'b1, tile_race_address[slot] | (page << 10), tile_race_data[slot], SIZE_WORD, 1'b1,
                       response, data);
          address_time = ahb_address_time;
          response_time = ahb_response_time;
        end
        begin
          if (offset >= 0) begin
            @(posedge clk);
            clk_cycles(offset);
            released[current] = 1'b1;
          end
        end
      join
      bus_release();
      wait_done(current);

      if (response == OKAY) variant_rule[next] = CHANGED_ONLY;
      else variant_rule[next] = BASE_ONLY;
      outcomes.push_back(response);
      while (first_sample_time[next] == 0) @(posedge clk);
      if (response == OKAY && address_time >= first_sample_time[next])
        report_error($sformatf("race offset %0d: table write OKAY after the tile had started", offset));
      if (response == ERROR && response_time <= last_handshake_time[current])
        report_error($sformatf("race offset %0d: table write ERROR before the tile could start", offset));
      if (response == LOST) report_error("race: table write lost");
      read_value(ADDR_STATUS, status);
      if (status[2] !== page[0]) report_error($sformatf("race offset %0d: STATUS PAGE %0d", offset, status[2]));
      current = next;
    end
    released[current] = 1'b1;
    wait_done(current);

    for (int i = 1; i < outcomes.size(); i++)
      if (outcomes[i - 1] == OKAY && outcomes[i] == ERROR)
        report_error("race: outcome went from OKAY back to ERROR as the release moved later");
    if (outcomes[0] != ERROR || outcomes[outcomes.size() - 1] != OKAY)
      report_error("race: the sweep did not cross the tile start");
    begin
      string text;
      text = "";
      foreach (outcomes[i]) text = {text, outcomes[i] == OKAY ? "O" : "E"};
      $display("race outcomes from offset -4 to 24: %s", text);
    end
  endtask

  task automatic test_reset_core();
    int seq;
    int seq_b;

    // rst_n in the middle of a tile and of bus traffic
    start_tile("reset_2", seq);
    load_tile("reset_3", seq_b);
    traffic_start(seq_b, next_page);
    traffic_window_check = 1'b1;
    fork
      traffic();
      begin
        while (pixels_done[seq] < 150) @(posedge clk);
        #(random_range(0, 9999) * 0.001 * period_ns);
        core_reset_taking_bus(period_ns * random_range(8, 30));
        traffic_stop = 1'b1;
        access_after_core_reset(32'h2);
      end
    join
    traffic_window_check = 1'b0;
    forget_tiles();
    done_flag[seq_b] = 1'b1;
    check_reset_settings();
    run_short_tile("reset_3");

    // rst_n at its minimum length in each hclk cycle of a table write
    if (next_page != 0) run_short_tile("reset_1");
    for (int d = 0; d < 12; d++) begin
      int tile_a;
      int tile_b;
      int response;
      logic [31:0] data;
      wait_started();
      load_tile("reset_0", tile_a);
      if (next_page != 0) report_error("bench: reset sweep expects page 0 to be free");
      write_table(tile_a, 0);
      bus_acquire();
      @(posedge hclk);
      fork
        ahb_transfer(1'b1, tile_race_address[tile_a % 2], tile_race_data[tile_a % 2], SIZE_WORD, 1'b1,
                     response, data);
        begin
          hclk_cycles(d);
          #(0.9 + 0.37 * d);
          assert_core_reset();
          #(8 * period_ns);
          release_core_reset();
        end
      join
      if (response == LOST) report_error("rst_n sweep: transfer lost");
      forget_tiles();
      access_after_core_reset(d % 2 ? 32'h1 : 32'h3);
      read_expect(ADDR_STATUS, 32'h00000004);
      read_expect(ADDR_NEXT_WIDTH, 32'd448);

      variant_rule[tile_a] = response == OKAY ? CHANGED_ONLY : EITHER;
      write_settings(tile_a);
      commit(tile_a);
      wait_done(tile_a);

      wait_started();
      load_tile("reset_1", tile_b);
      write_table(tile_b, next_page);
      write_settings(tile_b);
      commit(tile_b);
      wait_done(tile_b);
      $display("rst_n %0d hclk cycles into a table write: %s", d, response_name(response));
    end

    // rst_n held for 40 cycles from each of 10 hclk cycles of a write. A
    // write still waiting in its data phase gets its answer within seven hclk
    // cycles of the assertion: three for the core-ready flag, one for the
    // slave, two for ERROR and one to sample it.
    for (int d = 1; d <= 10; d++) begin
      int response;
      logic [31:0] data;
      realtime asserted;
      bus_acquire();
      @(posedge hclk);
      fork
        ahb_transfer(1'b1, ADDR_NEXT_EXPONENT, 32'd9, SIZE_WORD, 1'b1, response, data);
        begin
          hclk_cycles(d);
          #(0.9 + 0.41 * d);
          assert_core_reset();
          asserted = $realtime;
          #(40 * period_ns);
          release_core_reset();
        end
      join
      if (response == LOST) report_error("long rst_n: write lost");
      else if (ahb_response_time > asserted + 7 * hperiod_ns)
        report_error($sformatf("long rst_n %0d hclk cycles into a write: %s answered %0.1f ns after the assertion",
                               d, response_name(response), ahb_response_time - asserted));
      forget_tiles();
      access_after_core_reset(32'h2);
      read_expect(ADDR_NEXT_EXPONENT, 32'd0);
      $display("long rst_n %0d hclk cycles into a write: %s", d, response_name(response));
    end
    run_short_tile("reset_3");
  endtask

  task automatic test_reset_bus();
    int seq;
    int seq_b;

    // hresetn in the middle of a tile and of bus traffic, with irq high
    write_expect(ADDR_IRQ_ENABLE, 32'h1, OKAY);
    run_short_tile("reset_1");
    hclk_cycles(8);
    if (irq !== 1'b1) report_error("irq low after TILE_DONE");
    start_tile("reset_2", seq);
    load_tile("reset_3", seq_b);
    traffic_start(seq_b, next_page);
    fork
      traffic();
      begin
        while (pixels_done[seq] < 150) @(posedge clk);
        #(random_range(0, 9999) * 0.001 * hperiod_ns);
        bus_reset_with_access(random_range(2, 9), 32'h1, 32'h3);
        hclk_cycles(10);
        if (irq !== 1'b1) report_error("irq did not return after hresetn");
        read_expect(ADDR_IRQ_STATUS, 32'h1);
        read_expect(ADDR_NEXT_WIDTH, 32'd200);
        read_expect(ADDR_NEXT_OVERLAP, 32'd6);
        if (!done_flag[seq]) read_expect(ADDR_STATUS, 32'h00000001, 32'h00000003);
        while (traffic_writes < tile_writes[seq_b % 2]) @(posedge hclk);
        traffic_stop = 1'b1;
      end
    join
    if (done_flag[seq]) report_error("bench: tile reset_2 ended before hresetn");
    wait_started();
    write_settings(seq_b);
    commit(seq_b);
    wait_done(seq_b);
    write_expect(ADDR_IRQ_ENABLE, 32'h0, OKAY);
    write_expect(ADDR_IRQ_STATUS, 32'h1, OKAY);

    // hresetn at its minimum length in each hclk cycle of a table write
    for (int d = 1; d <= 12; d++) begin
      int tile_a;
      int response;
      int page;
      logic [31:0] data;
      logic [31:0] previous;
      wait_started();
      load_tile("reset_0", tile_a);
      page = next_page;
      write_table(tile_a, page);
      read_value(ADDR_IRQ_ENABLE, previous);
      bus_acquire();
      @(posedge hclk);
      fork
        ahb_transfer(1'b1, tile_race_address[tile_a % 2] | (page << 10), tile_race_data[tile_a % 2], SIZE_WORD,
                     1'b1, response, data);
        begin
          hclk_cycles(d);
          #(hperiod_ns - 0.5);
          hresetn = 1'b0;
          hclk_cycles(3);
          hresetn <= 1'b1;
        end
      join
      access_after_bus_reset(previous, previous ^ 32'h2);
      variant_rule[tile_a] = response == OKAY ? CHANGED_ONLY : response == ERROR ? BASE_ONLY : EITHER;
      write_settings(tile_a);
      commit(tile_a);
      wait_done(tile_a);
      $display("hresetn %0d hclk cycles into a table write: %s", d, response_name(response));
    end
  endtask

  task automatic test_reset_both();
    int seq;
    int seq_b;
    for (int round = 0; round < 3; round++) begin
      start_tile("reset_2", seq);
      load_tile("reset_3", seq_b);
      traffic_start(seq_b, next_page);
      fork
        traffic();
        begin
          while (pixels_done[seq] < 40 + 100 * round) @(posedge clk);
          #(random_range(0, 9999) * 0.001 * period_ns);
          traffic_stop = 1'b1;
          if (round == 0) both_resets(2, 8.0 * period_ns);
          else both_resets(random_range(2, 6), period_ns * random_range(8, 24));
        end
      join
      forget_tiles();
      done_flag[seq_b] = 1'b1;
      check_reset_settings();
      run_short_tile("reset_3");
    end
  endtask

  // Random traffic from a random start, then one of the resets at a random
  // moment.
  task automatic test_reset_random();
    int seq;
    int kind;
    logic [31:0] enable;
    for (int round = 0; round < 4; round++) begin
      kind = round < 3 ? (round + int'(seed)) % 3 : random_range(0, 2);
      enable = random_range(0, 3);
      write_expect(ADDR_IRQ_ENABLE, enable, OKAY);
      start_tile(random_range(0, 1) ? "reset_2" : "reset_3", seq);
      traffic_stop = 1'b0;
      fork
        random_traffic();
        begin
          clk_cycles(random_range(100, 6000));
          #(random_range(0, 9999) * 0.001 * period_ns);
          if (kind == 0) begin
            core_reset_taking_bus(period_ns * random_range(8, 40));
            traffic_stop = 1'b1;
            access_after_core_reset(32'h2);
          end else if (kind == 1) begin
            traffic_stop = 1'b1;
            bus_reset_with_access(random_range(2, 12), enable, enable ^ 32'h1);
          end else begin
            traffic_stop = 1'b1;
            both_resets(random_range(2, 12), period_ns * random_range(8, 40));
          end
        end
      join
      $display("round %0d: %s", round, kind == 0 ? "rst_n" : kind == 1 ? "hresetn" : "both resets");
      if (kind != 1) begin
        forget_tiles();
        check_reset_settings();
      end else begin
        wait_done(seq);
      end
      write_expect(ADDR_IRQ_ENABLE, 32'h0, OKAY);
      write_expect(ADDR_IRQ_STATUS, 32'h3, OKAY);
      run_short_tile("reset_3");
    end
  endtask

  // Reads of every register and writes of settings and of table words
  // anywhere. CONTROL, IRQ_STATUS and IRQ_ENABLE are only read, so that no
  // tile starts and the interrupt state stays known.
  task automatic random_traffic();
    int response;
    logic [31:0] data;
    logic [31:0] address;
    logic [31:0] registers [9] = '{ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE,
                                   ADDR_NEXT_WIDTH, ADDR_NEXT_OVERLAP, ADDR_NEXT_LINES, ADDR_NEXT_EXPONENT};
    while (!traffic_stop) begin
      case (random_range(0, 3))
        0: address = registers[random_range(0, 8)];
        1: address = ADDR_TABLE + (random_word() & 32'h0FFC);
        2: address = random_word() & 32'h1FFF;
        default: address = ADDR_NEXT_WIDTH + 4 * random_range(0, 3);
      endcase
      bus_acquire();
      if (traffic_stop) begin
        bus_release();
        break;
      end
      if (address[12:0] == ADDR_CONTROL || address[12:0] == ADDR_IRQ_STATUS || address[12:0] == ADDR_IRQ_ENABLE)
        ahb_transfer(1'b0, address, '0, SIZE_WORD, 1'b0, response, data);
      else
        ahb_transfer(random_word() % 2 == 0, address, random_word() & 32'h1FF,
                     random_range(0, 7) == 0 ? SIZE_HALF : SIZE_WORD, 1'b0, response, data);
      if (response == OKAY && address[12:0] == ADDR_ID && data !== ID_VALUE)
        report_error($sformatf("ID reads %h in traffic", data));
      bus_release();
      hclk_cycles(random_range(0, 4));
    end
  endtask

  // BACK-TO-BACK TRANSFERS
  // ID is read until it answers OKAY, and the given steps follow. Back to
  // back, each address phase is driven while the transfer before it waits,
  // so that the slave takes it at the edge at which that transfer completes.
  // With idle_cycle set, each address phase follows in the cycle after the
  // completion instead. The caller holds the bus and sits on the edge that
  // releases hresetn.
  typedef struct {
    bit write;
    logic [31:0] address;
    logic [31:0] data;                  // write data or expected read data
    int expected;
    bit poll;                           // ID read until the core-ready flag is back
  } bus_step_t;

  localparam int ID_READS_AFTER_RESET = 24;

  function automatic bus_step_t bus_step(input bit write, input logic [31:0] address, input logic [31:0] data,
                                         input int expected, input bit poll = 1'b0);
    bus_step_t step;
    step.write = write;
    step.address = address;
    step.data = data;
    step.expected = expected;
    step.poll = poll;
    return step;
  endfunction

  function automatic string transfer_name(input bit write);
    if (write) return "write to";
    return "read of";
  endfunction

  task automatic drive_step(input bus_step_t step);
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= step.address;
    hwrite <= step.write;
    hsize <= SIZE_WORD;
    hburst <= 3'b000;
    hprot <= 4'b0011;
  endtask

  task automatic transfers_after_bus_reset(input bus_step_t steps [$], input bit idle_cycle, output string trace);
    bus_step_t issued [$];
    bus_step_t step;
    int on_bus;
    int in_data;
    int next_step;
    int id_reads;
    int waits;
    int response;
    bit error_seen;
    bit ready_seen;

    trace = "";
    ready_seen = 1'b0;
    next_step = 0;
    id_reads = 1;
    issued.push_back(bus_step(1'b0, ADDR_ID, ID_VALUE, OKAY, 1'b1));
    #1.0;
    drive_step(issued[0]);
    on_bus = 0;
    in_data = -1;
    error_seen = 1'b0;
    waits = 0;

    forever begin
      @(posedge hclk);
      if (hreadyout !== 1'b1) begin
        if (in_data < 0) begin
          report_error("hreadyout low after hresetn with no transfer in its data phase");
          break;
        end
        if (hresp === 1'b1) begin
          if (error_seen)
            report_error($sformatf("ERROR response to %h has more than one low cycle", issued[in_data].address));
          error_seen = 1'b1;
        end else if (error_seen) begin
          report_error($sformatf("hresp dropped inside the ERROR response to %h", issued[in_data].address));
        end
        waits++;
        if (waits > 400) begin
          report_error($sformatf("transfer to %h never completed after hresetn", issued[in_data].address));
          break;
        end
        continue;
      end

      // Completion
      if (in_data >= 0) begin
        step = issued[in_data];
        if (hresp === 1'b1 && !error_seen)
          report_error($sformatf("ERROR response to %h without its first cycle", step.address));
        if (hresp !== 1'b1 && error_seen)
          report_error($sformatf("ERROR response to %h ends with OKAY", step.address));
        response = hresp === 1'b1 ? ERROR : OKAY;
        if (!step.poll && (in_data == 0 || issued[in_data - 1].poll)) trace = {trace, " "};
        trace = {trace, response == OKAY ? "O" : "E"};
        if (step.poll) begin
          if (response == OKAY) begin
            if (hrdata !== ID_VALUE) report_error($sformatf("ID reads %h after hresetn", hrdata));
            ready_seen = 1'b1;
          end else if (ready_seen) begin
            report_error("ID read after hresetn: ERROR after the core-ready flag was back");
          end
        end else if (response != step.expected) begin
          report_error($sformatf("%s %h after hresetn: %s, expected %s", transfer_name(step.write), step.address,
                                 response_name(response), response_name(step.expected)));
        end else if (!step.write && response == OKAY && hrdata !== step.data) begin
          report_error($sformatf("read of %h after hresetn gives %h, expected %h", step.address, hrdata, step.data));
        end
      end

      // Address phase taken at this edge
      in_data = on_bus;
      on_bus = -1;
      error_seen = 1'b0;
      waits = 0;
      if (in_data >= 0 && issued[in_data].write) hwdata <= issued[in_data].data;

      // Every address goes out 1 ns after the edge. Driven at the edge from
      // a task, Verilator lets the slave's address register take the new
      // haddr at that same edge.
      #1.0;
      if (idle_cycle ? in_data < 0 : in_data >= 0) begin
        if (!ready_seen && id_reads < ID_READS_AFTER_RESET) begin
          issued.push_back(bus_step(1'b0, ADDR_ID, ID_VALUE, OKAY, 1'b1));
          id_reads++;
          on_bus = issued.size() - 1;
        end else if (next_step < steps.size()) begin
          issued.push_back(steps[next_step]);
          next_step++;
          on_bus = issued.size() - 1;
        end
      end
      if (on_bus >= 0) begin
        drive_step(issued[on_bus]);
      end else begin
        hsel <= 1'b0;
        htrans <= 2'b00;
      end
      if (in_data < 0 && on_bus < 0) break;
    end
    hsel <= 1'b0;
    htrans <= 2'b00;
    if (!ready_seen)
      report_error($sformatf("no ID read answered OKAY in %0d reads after hresetn", id_reads));
    if (next_step < steps.size()) report_error("transfers after hresetn cut short");
  endtask

  // CLOCK PHASE
  realtime clk_edge_time = 0;

  always @(posedge clk) clk_edge_time = $realtime;

  // Waits for the hclk edge, among the next three, whose time after the last
  // clk edge lies nearest to the middle of the given third of the clk period.
  task automatic hclk_edge_in_clk_third(input int part);
    real phase;
    real target;
    real distance;
    real best;
    int wait_edges;
    @(posedge hclk);
    phase = $realtime - clk_edge_time;
    target = (part + 0.5) * period_ns / 3.0;
    best = period_ns;
    wait_edges = 0;
    for (int k = 0; k < 3; k++) begin
      distance = phase + k * hperiod_ns - target;
      distance = distance - period_ns * $floor(distance / period_ns + 0.5);
      if (distance < 0) distance = -distance;
      if (distance < best) begin
        best = distance;
        wait_edges = k;
      end
    end
    hclk_cycles(wait_edges);
  endtask

  // A word write to the table of engine 2 or 3 on the inactive page, with
  // hresetn asserted 15 to 40 ns after the edge at which the slave takes its
  // address phase and released on the first hclk edge at least two cycles
  // later. The write's response is lost, and it may land or not. Each
  // offset is run back to back and with an idle cycle between transfers,
  // each from three points of the clk period, because the core takes the
  // write at a clk edge and the slave sees its handshake at an hclk edge.
  task automatic test_reset_table_bus();
    logic [31:0] status;
    int inactive;
    int failing;
    int offsets;
    int failing_runs [2];
    string failed_offsets;

    read_value(ADDR_STATUS, status);
    inactive = status[2] ? 0 : 1;
    failing = 0;
    offsets = 0;
    failing_runs = '{0, 0};
    failed_offsets = "";
    for (int engine = 2; engine <= 3; engine++) begin
      for (int offset = 15; offset <= 40; offset++) begin
        string results;
        bit offset_failed;
        results = "";
        offset_failed = 1'b0;
        for (int idle_cycle = 0; idle_cycle < 2; idle_cycle++) begin
          if (idle_cycle) results = {results, "; with an idle cycle"};
          else results = {results, "back to back"};
          for (int part = 0; part < 3; part++) begin
            int errors_before;
            int response;
            logic [31:0] data;
            logic [31:0] lines;
            logic [31:0] exponent;
            logic [31:0] new_exponent;
            logic [31:0] address;
            realtime asserted;
            bus_step_t steps [$];
            string trace;

            errors_before = errors;
            lines = 32'(random_range(30, 65535));
            exponent = 32'(random_range(0, 15));
            new_exponent = (exponent + 32'(random_range(1, 15))) % 16;
            write_expect(ADDR_NEXT_LINES, lines, OKAY);
            write_expect(ADDR_NEXT_EXPONENT, exponent, OKAY);
            address = ADDR_TABLE + 32'h800 * engine + 32'h400 * inactive + 32'h21C;

            bus_acquire();
            hclk_edge_in_clk_third(part);
            fork
              ahb_transfer(1'b1, address, random_word(), SIZE_WORD, 1'b1, response, data);
              begin
                @(posedge hclk);
                #(offset);
                hresetn = 1'b0;
                asserted = $realtime;
                do @(posedge hclk); while ($realtime - asserted < 2.0 * hperiod_ns);
                hresetn <= 1'b1;
              end
            join

            steps.delete();
            steps.push_back(bus_step(1'b0, ADDR_NEXT_LINES, lines, OKAY));
            steps.push_back(bus_step(1'b1, ADDR_NEXT_EXPONENT, new_exponent, OKAY));
            steps.push_back(bus_step(1'b0, ADDR_NEXT_EXPONENT, new_exponent, OKAY));
            steps.push_back(bus_step(1'b0, ADDR_NEXT_LINES, lines, OKAY));
            steps.push_back(bus_step(1'b0, 32'h030, 32'h0, ERROR));
            steps.push_back(bus_step(1'b0, ADDR_NEXT_LINES, lines, OKAY));
            transfers_after_bus_reset(steps, idle_cycle, trace);
            bus_release();
            if (response != LOST) report_error($sformatf("bench: table write to %h answered before hresetn", address));

            if (errors > errors_before) begin
              offset_failed = 1'b1;
              failing_runs[idle_cycle]++;
              trace = {trace, " FAIL"};
            end
            results = {results, " ", trace};
            if (part < 2) results = {results, ","};
            hclk_cycles(20);
          end
        end
        offsets++;
        if (offset_failed) begin
          failing++;
          failed_offsets = $sformatf("%s %0d:%0d", failed_offsets, engine, offset);
        end
        $display("hresetn %0d ns after a table write of engine %0d: %s", offset, engine, results);
      end
    end
    if (failing > 0) failed_offsets = {" (engine:ns", failed_offsets, ")"};
    $display("hresetn after a table write of engine 2 or 3: %0d of %0d offsets fail%s", failing, offsets,
             failed_offsets);
    $display("failing runs: %0d of %0d back to back, %0d of %0d with an idle cycle", failing_runs[0], 3 * offsets,
             failing_runs[1], 3 * offsets);
  endtask

  // A word of the table of engine e on page 0 that the tile in slot reads
  function automatic int table_word_of(input int slot, input int engine, input int pick);
    int words [$];
    for (int w = 0; w < tile_writes[slot]; w++)
      if (int'((tile_mem[tile_write_base[slot] + 2 * w] - ADDR_TABLE) >> 11) == engine) words.push_back(w);
    if (words.size() == 0) return -1;
    return words[(7 * pick + 3) % words.size()];
  endfunction

  // clk edges from the address phase of an undisturbed table write to its
  // response
  task automatic table_write_edges(input logic [31:0] address, input logic [31:0] value, output int edges);
    int response;
    logic [31:0] data;
    bus_acquire();
    @(posedge hclk);
    ahb_transfer(1'b1, address, value, SIZE_WORD, 1'b1, response, data);
    bus_release();
    if (response != OKAY)
      report_error($sformatf("undisturbed table write to %h: %s", address, response_name(response)));
    edges = int'($ceil((ahb_response_time - ahb_address_time) / period_ns));
  endtask

  // Runs the tile whose table is on page 0, then a short tile on page 1 to
  // free page 0 again.
  task automatic read_back_table(input int tile);
    int flip;
    write_settings(tile);
    commit(tile);
    wait_done(tile);

    wait_started();
    load_tile("reset_1", flip);
    write_table(flip, next_page);
    write_settings(flip);
    commit(flip);
    wait_done(flip);
  endtask

  // rst_n at its minimum length after a table write of each engine, with
  // the write started in each third of the clk period. rst_n falls 0.2,
  // 0.5, 1, 5 and 9.3 ns after each clk edge from the 4th after the address
  // phase to the 2nd after the response of an undisturbed write. The core
  // acknowledges a table write only after the engine's macro has taken it,
  // so all 15 cases of the last edge must get OKAY, and the sweep then has
  // passed the table-load cycle at every phase.
  //
  // Engine 0 takes the race word of reset_0, whose old value is written
  // back before each edge, and a tile after the edge reads it. An OKAY
  // among the edge's cases requires the new word, and ERROR alone allows
  // either. Engines 1 to 3 take words of the next tile's own table with
  // their own values, so a wrong write stays in the table, and one tile at
  // the end of the sweep must match its reference.
  task automatic test_reset_table_core();
    string names [4] = '{"reset_0", "widths_5", "tableload_1", "tableload_1"};
    real offsets [5];
    string loaded;

    offsets = '{0.2, 0.5, 1.0, 5.0, period_ns - 0.7};
    loaded = "";
    for (int engine = 0; engine < 4; engine++) begin
      int tile;
      int slot;
      int w;
      int last_edge;

      load_tile(names[engine], tile);
      slot = tile % 2;
      if (loaded != names[engine]) write_table(tile, 0);
      loaded = names[engine];
      w = table_word_of(slot, engine, 0);
      if (w < 0) $fatal(1, "%s has no table word of engine %0d", names[engine], engine);
      table_write_edges(tile_mem[tile_write_base[slot] + 2 * w], tile_mem[tile_write_base[slot] + 2 * w + 1],
                        last_edge);
      last_edge += 2;
      $display("table write of engine %0d answered %0d clk edges after its address phase", engine, last_edge - 2);

      for (int edge_count = 4; edge_count <= last_edge; edge_count++) begin
        int okay_count;
        string results;

        if (engine == 0 && edge_count > 4) begin
          load_tile(names[engine], tile);
          slot = tile % 2;
          write_table(tile, 0);
        end
        okay_count = 0;
        results = "";
        for (int part = 0; part < 3; part++) begin
          results = {results, part > 0 ? ", " : ""};
          for (int point = 0; point < 5; point++) begin
            int response;
            logic [31:0] data;
            logic [31:0] address;
            logic [31:0] value;
            realtime address_edge;

            if (engine == 0) begin
              address = tile_race_address[slot];
              value = tile_race_data[slot];
            end else begin
              w = table_word_of(slot, engine, 15 * edge_count + 5 * part + point);
              address = tile_mem[tile_write_base[slot] + 2 * w];
              value = tile_mem[tile_write_base[slot] + 2 * w + 1];
            end

            bus_acquire();
            hclk_edge_in_clk_third(part);
            fork
              ahb_transfer(1'b1, address, value, SIZE_WORD, 1'b1, response, data);
              begin
                @(posedge hclk);
                address_edge = $realtime;
                clk_cycles(edge_count);
                #(offsets[point]);
                assert_core_reset();
                #(8 * period_ns);
                release_core_reset();
              end
            join
            if (ahb_address_time != address_edge)
              report_error($sformatf("bench: table write to %h not taken at the first hclk edge", address));
            if (response == LOST) report_error($sformatf("table write to %h lost in rst_n", address));
            forget_tiles();
            access_after_core_reset(point % 2 ? 32'h1 : 32'h3);
            read_expect(ADDR_STATUS, 32'h00000004);
            if (response == OKAY) okay_count++;
            results = {results, response == OKAY ? "O" : response == ERROR ? "E" : "L"};
          end
        end
        if (edge_count == last_edge && okay_count != 15)
          report_error($sformatf("sweep of engine %0d ends before its table write is done: %0d of 15 OKAY at edge %0d",
                                 engine, okay_count, edge_count));

        if (engine == 0) begin
          variant_rule[tile] = okay_count > 0 ? CHANGED_ONLY : EITHER;
          read_back_table(tile);
        end
        $display("rst_n after clk edge %0d of a table write of engine %0d, by third: %s", edge_count, engine,
                 results);
      end
      if (engine > 0) read_back_table(tile);
    end
  endtask

  // MAIN

  real watchdog_ns = 3.0e6;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (seed * 32'h9E3779B9);
    if (random_state == 0) random_state = 32'h1;
    sink_random = sink_random ^ (seed * 32'h85EBCA6B);
    if (sink_random == 0) sink_random = 32'h1;
    for (int i = 0; i < MAX_TILES; i++) done_flag[i] = 1'b1;
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    initial_reset();
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "tableload": test_tableload();
      "registers": test_registers();
      "widths": test_widths();
      "reset_core": begin
        test_reset_core();
        // A short tile on page 1 frees page 0 first, because the
        // table-write sweep writes its tables there.
        if (next_page != 0) run_short_tile("reset_1");
        test_reset_table_core();
      end
      "reset_bus": begin
        test_reset_bus();
        test_reset_table_bus();
      end
      "reset_both": test_reset_both();
      "reset_random": test_reset_random();
      "lines": test_lines();
      default: report_error({"unknown test ", test_name});
    endcase

    clk_cycles(50);
    if (sink_queue.size() != 0 || source_queue.size() != 0 || source_seq >= 0)
      report_error("tiles left unchecked at the end");
    finish();
  end

  initial begin
    #(watchdog_ns);
    report_error("watchdog: the test did not finish in time");
    finish();
  end

  function automatic void finish();
    $display("%0d tiles and %0d pixels checked, %0d clk cycles", tiles_checked, pixels_checked, cycle);
    if (stall_cycles > 0)
      $display("a pixel waited on pixel_ready for %0d cycles, at most %0d in a row", stall_cycles, stall_longest);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endfunction

endmodule
