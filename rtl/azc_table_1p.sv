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

`ifndef SYNTHESIS
  // MACRO INPUT TIMING
  // The kit's model samples its inputs at the clock edge only, so it hides
  // an input that moves between edges. A_WEN, A_ADDR, A_BM and A_DIN must
  // change only at a rising edge of clk. So must A_MEN and A_REN, except
  // that they may fall with A_WEN low, when a reset abandons a read.
  // Changes before the first edge are power-up values.
  realtime last_edge;
  bit edge_seen = 1'b0;

  always @(posedge clk) begin
    last_edge = $realtime;
    edge_seen = 1'b1;
  end

  always @(u_macro.A_WEN or u_macro.A_ADDR or u_macro.A_BM or u_macro.A_DIN) begin
    if (edge_seen && $realtime != last_edge)
      $error("azc_table_1p: macro input changed between clk edges (A_WEN %b, A_ADDR %h)", u_macro.A_WEN,
             u_macro.A_ADDR);
  end

  // Each enable has its own check, because A_MEN is a gate of the read
  // and write enables and can settle after A_REN in the same time step.
  always @(u_macro.A_MEN) begin
    if (edge_seen && $realtime != last_edge && (u_macro.A_MEN || u_macro.A_WEN))
      $error("azc_table_1p: macro input changed between clk edges (A_MEN %b, A_WEN %b)", u_macro.A_MEN,
             u_macro.A_WEN);
  end

  always @(u_macro.A_REN) begin
    if (edge_seen && $realtime != last_edge && (u_macro.A_REN || u_macro.A_WEN))
      $error("azc_table_1p: macro input changed between clk edges (A_REN %b, A_WEN %b)", u_macro.A_REN,
             u_macro.A_WEN);
  end
`endif

endmodule
