// AHB-Lite slave on hclk and the bus half of the register crossing.
module azc_ahb_slave
  import azc_top_pkg::*;
(
  input  logic                     hclk,
  input  logic                     hresetn,
  input  logic                     bus_rst_n,      // hresetn through the hclk reset synchronizer
  input  logic                     test_mode,

  input  logic                     hsel,
  input  logic [ADDRESS_WIDTH-1:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]               htrans,         // IDLE and BUSY get the same zero-wait OKAY
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     hwrite,
  input  logic [2:0]               hsize,
  input  logic [31:0]              hwdata,
  input  logic                     hready,
  output logic                     hreadyout,
  output logic                     hresp,
  output logic [31:0]              hrdata,
  output logic                     irq,

  output logic                     request_level,
  output logic [WORD_WIDTH-1:0]    request_word,
  output logic                     request_write,
  output logic [31:0]              request_data,
  input  logic                     acknowledge_level,
  input  logic [31:0]              response_data,
  input  logic                     response_error,
  input  logic                     core_ready,
  input  logic                     core_irq
);

  // The state code carries hreadyout in bit 2 and hresp in bit 1, so both
  // ports are driven straight from flops.
  typedef enum logic [2:0] {
    IDLE        = 3'b100,
    RAISE       = 3'b000,
    WAIT        = 3'b001,
    ERROR_FIRST = 3'b010,
    ERROR_LAST  = 3'b110
  } state_t;

  state_t                state;
  logic [WORD_WIDTH-1:0] address_word;
  logic                  address_write;
  logic                  acknowledge_seen;
  logic                  core_ready_seen;
  logic                  irq_seen;
  logic                  request_clk;

  // SYNCHRONIZERS
  azc_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (bus_rst_n),
    .d     (acknowledge_level),
    .q     (acknowledge_seen)
  );

  azc_sync #(.WIDTH(1)) u_core_ready_sync (
    .clk   (hclk),
    .rst_n (bus_rst_n),
    .d     (core_ready),
    .q     (core_ready_seen)
  );

  azc_sync #(.WIDTH(1)) u_irq_sync (
    .clk   (hclk),
    .rst_n (bus_rst_n),
    .d     (core_irq),
    .q     (irq_seen)
  );

  // ADDRESS PHASE
  logic transfer;
  logic transfer_bad;
  logic accept;
  logic raise;
  logic response;
  logic abandon;

  assign transfer = hsel & hready & htrans[1];
  assign transfer_bad = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | !core_ready_seen;
  assign accept = hreadyout & transfer;
  assign raise = (state == RAISE) & core_ready_seen & !acknowledge_seen;
  assign response = (state == WAIT) & acknowledge_seen;
  assign abandon = (state == WAIT) & !acknowledge_seen & !core_ready_seen;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      address_word <= '0;
      address_write <= 1'b0;
    end else if (accept) begin
      address_word <= haddr[ADDRESS_WIDTH-1:2];
      address_write <= hwrite;
    end
  end

  // TRANSFER STATE
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE,
        ERROR_LAST: begin
          if (accept && transfer_bad) begin
            state <= ERROR_FIRST;
          end else if (accept) begin
            state <= RAISE;
          end else begin
            state <= IDLE;
          end
        end
        RAISE: begin
          if (!core_ready_seen) begin
            state <= ERROR_FIRST;
          end else if (!acknowledge_seen) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (response && response_error) begin
            state <= ERROR_FIRST;
          end else if (response) begin
            state <= IDLE;
          end else if (abandon) begin
            state <= ERROR_FIRST;
          end
        end
        default: begin
          state <= ERROR_LAST;
        end
      endcase
    end
  end

  assign hreadyout = state[2];
  assign hresp = state[1];

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (response) begin
      hrdata <= response_data;
    end
  end

  // REQUEST LEVEL AND PAYLOAD
  // The payload has no reset, so that a reset of either side never changes it
  // while the core may be sampling it.
  always_ff @(posedge hclk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      request_level <= 1'b0;
    end else if (raise) begin
      request_level <= 1'b1;
    end else if (response || abandon) begin
      request_level <= 1'b0;
    end
  end

  azc_clock_gate u_request_gate (
    .clk         (hclk),
    .enable      (raise),
    .test_enable (test_mode),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_word <= address_word;
    request_write <= address_write;
    request_data <= hwdata;
  end

  // INTERRUPT
  always_ff @(posedge hclk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_seen;
    end
  end

endmodule
