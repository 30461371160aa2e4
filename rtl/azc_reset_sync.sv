// Reset synchronizer with asynchronous assertion and a test-mode bypass.
module azc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan drives the raw reset straight to the flops, so it is controllable
  // from the port.
  assign rst_n_sync = test_mode ? rst_n : second_stage;

endmodule
