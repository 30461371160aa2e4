// Trajectory table, a single-port 256x64 macro written in 32-bit halves.
module azc_table_1p (
  input  logic        clk,
  input  logic        rst_n,        // qualifies the assertion only
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic        write_half,   // 1 writes bits [63:32]
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] write_mask;

  assign write_mask = write_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable | write_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       ({write_data, write_data}),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // The top holds a tap issue for the cycle in which a table write takes
  // the port, so the two never arrive together. Before the first clock edge
  // in reset the enables' registers hold their power-up state, so the check
  // starts with the reset released.
  always_ff @(posedge clk) begin
    if (rst_n && read_enable) begin
      assert (!write_enable)
        else $error("azc_table_1p: read and write requested in one cycle");
    end
  end

endmodule
