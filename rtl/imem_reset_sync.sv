// Reset synchronizer

module imem_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic released;

  // assert at once, release on clk
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // Scan drives the reset port directly in test mode.
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
