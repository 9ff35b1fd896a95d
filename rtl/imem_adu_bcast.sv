// Broadcast register copy

module imem_adu_bcast
  import imem_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [NLANE-1:0]         valid_next,
  input  logic [NLANE*ADDR_W-1:0]  address_next,
  input  logic [NLANE*FIELD_W-1:0] field_next,
  output logic [NLANE-1:0]         valid,
  output logic [NLANE*ADDR_W-1:0]  address,
  output logic [NLANE*FIELD_W-1:0] field
);

  // E2: lane valid and address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  always_ff @(posedge clk) address <= address_next;

  // E4: field
  always_ff @(posedge clk) field <= field_next;

endmodule
