// Window bank, a two-port 1024x32 macro read on port A and written on port B.
module azc_bank_2p (
  input  logic        clk,
  input  logic        rst_n,        // qualifies the assertion only
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data
);

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (read_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (10'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // The macro has no collision logic, so a read and a write of one word in
  // one cycle would return undefined data. The check starts with the reset
  // released, as the enables' registers hold their power-up state before.
  always_ff @(posedge clk) begin
    if (rst_n && read_enable && write_enable) begin
      assert (read_address != write_address)
        else $error("azc_bank_2p: read and write of word %0d in one cycle", read_address);
    end
  end

endmodule
