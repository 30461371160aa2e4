// Core half of the register crossing with the configuration and status registers.
module azc_core_regs
  import azc_top_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  request_level,
  input  logic [WORD_WIDTH-1:0] request_word,
  input  logic                  request_write,
  input  logic [31:0]           request_data,
  output logic                  acknowledge_level,
  output logic [31:0]           response_data,
  output logic                  response_error,
  output logic                  core_ready,
  output logic                  core_irq,

  output logic [8:0]            next_width,
  output logic [4:0]            next_overlap,
  output logic [15:0]           next_lines,
  output logic [3:0]            next_exponent,
  output logic                  pending,
  output logic                  page,
  input  logic                  tile_start,
  input  logic                  tile_busy,
  input  logic                  tile_done,
  input  logic                  line_error,
  input  logic                  line_finished,

  output logic                  table_request,
  output logic [1:0]            table_engine,
  output logic [7:0]            table_address,
  output logic                  table_half,
  output logic [31:0]           table_data
);

  logic                  request_seen;
  logic                  capture;
  logic                  execute;
  logic                  capture_clk;
  logic [WORD_WIDTH-1:0] word;
  logic                  write;
  logic [31:0]           data;
  logic                  table_ok;
  logic [2:0]            drain;
  logic                  request_dropped;

  // REQUEST CAPTURE
  azc_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  assign capture = request_seen & !acknowledge_level & !execute & (drain == 3'd0);

  azc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    word <= request_word;
    write <= request_write;
    data <= request_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // DECODE
  logic        in_table;
  logic        hit_id;
  logic        hit_control;
  logic        hit_status;
  logic        hit_irq_status;
  logic        hit_irq_enable;
  logic        hit_width;
  logic        hit_overlap;
  logic        hit_lines;
  logic        hit_exponent;
  logic        hit_next;
  logic        mapped;
  logic        read_only;
  logic        value_bad;
  logic        fault;
  logic        write_ok;

  assign in_table = (word[11:10] == 2'b01) | (word[11:10] == 2'b10);
  assign hit_id = (word == WORD_ID);
  assign hit_control = (word == WORD_CONTROL);
  assign hit_status = (word == WORD_STATUS);
  assign hit_irq_status = (word == WORD_IRQ_STATUS);
  assign hit_irq_enable = (word == WORD_IRQ_ENABLE);
  assign hit_width = (word == WORD_NEXT_WIDTH);
  assign hit_overlap = (word == WORD_NEXT_OVERLAP);
  assign hit_lines = (word == WORD_NEXT_LINES);
  assign hit_exponent = (word == WORD_NEXT_EXPONENT);
  assign hit_next = hit_width | hit_overlap | hit_lines | hit_exponent;
  assign mapped = hit_id | hit_control | hit_status | hit_irq_status | hit_irq_enable | hit_next;
  assign read_only = hit_id | hit_status;

  always_comb begin
    value_bad = 1'b0;
    if (hit_width) begin
      value_bad = (data[8:0] == 9'd0) | (data[8:0] > MAX_WIDTH[8:0]);
    end else if (hit_overlap) begin
      value_bad = (data[4:0] == 5'd0) | (data[4:0] > MAX_OVERLAP[4:0]);
    end else if (hit_lines) begin
      value_bad = (data[15:0] < 16'(WINDOW_TAPS));
    end
  end

  always_comb begin
    if (in_table) begin
      fault = !write | (word[8] == page);
    end else if (!mapped) begin
      fault = 1'b1;
    end else if (write) begin
      fault = read_only | (hit_next & (pending | value_bad));
    end else begin
      fault = 1'b0;
    end
  end

  assign write_ok = execute & write & !fault;

  // ACKNOWLEDGE
  // A table write is acknowledged only after the table macro of its engine
  // has taken it, so that a core reset after the acknowledge cannot lose a
  // write that the bus was told is done. Engine e takes it 3 + e edges after
  // this one: spine stage, e stagger stages, engine input register and macro.
  assign table_ok = execute & write & in_table & !fault;

  // A request that falls before its acknowledge (hresetn) is carried out but
  // never acknowledged, so a request raised after the bus reset is captured
  // afresh once the core is idle and never gets the older response.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      execute <= 1'b0;
      drain <= '0;
      request_dropped <= 1'b0;
      acknowledge_level <= 1'b0;
    end else begin
      execute <= capture;

      if (table_ok) begin
        drain <= 3'd3 + 3'(table_engine);
      end else if (drain != 3'd0) begin
        drain <= drain - 3'd1;
      end

      if (capture) begin
        request_dropped <= 1'b0;
      end else if ((execute || drain != 3'd0) && !request_seen) begin
        request_dropped <= 1'b1;
      end

      if (((execute && !table_ok) || drain == 3'd1) && request_seen && !request_dropped) begin
        acknowledge_level <= 1'b1;
      end else if (!request_seen) begin
        acknowledge_level <= 1'b0;
      end
    end
  end

  // CONFIGURATION BANK
  // Plain enables, not a clock gate: the bank is small, and a gate that is
  // closed during reset would keep its flops from their reset in a simulation
  // whose reset never falls.
  logic       config_write;
  logic [1:0] irq_enable;

  assign config_write = write_ok & !in_table;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_width <= RESET_WIDTH;
      next_overlap <= RESET_OVERLAP;
      next_lines <= RESET_LINES;
      next_exponent <= '0;
      irq_enable <= '0;
    end else if (config_write) begin
      if (hit_width) begin
        next_width <= data[8:0];
      end
      if (hit_overlap) begin
        next_overlap <= data[4:0];
      end
      if (hit_lines) begin
        next_lines <= data[15:0];
      end
      if (hit_exponent) begin
        next_exponent <= data[3:0];
      end
      if (hit_irq_enable) begin
        irq_enable <= data[1:0];
      end
    end
  end

  // TILE STATE
  logic [1:0]  irq_status;
  logic [15:0] output_lines;
  logic        commit;
  logic [1:0]  irq_clear;

  assign commit = write_ok & !in_table & hit_control & data[0];
  assign irq_clear = (write_ok & !in_table & hit_irq_status) ? data[1:0] : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      page <= 1'b1;
      output_lines <= '0;
      irq_status <= '0;
      core_irq <= 1'b0;
    end else begin
      if (tile_start) begin
        pending <= 1'b0;
      end else if (commit) begin
        pending <= 1'b1;
      end

      if (tile_start) begin
        page <= !page;
      end

      if (tile_start) begin
        output_lines <= '0;
      end else if (line_finished) begin
        output_lines <= output_lines + 16'd1;
      end

      // A new event wins over a clear of the same bit.
      irq_status <= (irq_status & ~irq_clear) | {line_error, tile_done};
      core_irq <= |(irq_status & irq_enable);
    end
  end

  // RESPONSE
  logic        response_clk;
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (hit_id) begin
      read_data = ID_VALUE;
    end
    if (hit_control) begin
      read_data[0] = pending;
    end
    if (hit_status) begin
      read_data = {output_lines, 13'd0, page, pending, tile_busy};
    end
    if (hit_irq_status) begin
      read_data[1:0] = irq_status;
    end
    if (hit_irq_enable) begin
      read_data[1:0] = irq_enable;
    end
    if (hit_width) begin
      read_data[8:0] = next_width;
    end
    if (hit_overlap) begin
      read_data[4:0] = next_overlap;
    end
    if (hit_lines) begin
      read_data[15:0] = next_lines;
    end
    if (hit_exponent) begin
      read_data[3:0] = next_exponent;
    end
  end

  azc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (execute),
    .test_enable (test_mode),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= read_data;
    response_error <= fault;
  end

  // TABLE WRITE
  // The sequencer registers the write slot at the end of the execute cycle,
  // and the payload holds in the capture registers until the next request.
  assign table_request = table_ok;

  // A table word is {engine, page, entry, half} from 0x1000, and engines 2 and
  // 3 lie above 0x2000.
  assign table_engine = {word[11], word[9]};
  assign table_address = word[8:1];
  assign table_half = word[0];
  assign table_data = data;

endmodule
