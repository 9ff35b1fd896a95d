// Bypass register stage

module imem_bypass_stage
  import imem_pkg::*;
(
  input  logic             clk,
  input  logic [BYP_W-1:0] d,
  output logic [BYP_W-1:0] q
);

  always_ff @(posedge clk) q <= d;

endmodule
