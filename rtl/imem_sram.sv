// Instruction memory macro

module imem_sram
  import imem_pkg::*;
(
  input  logic              clk,
  input  logic              chip_enable,
  input  logic              write_enable,
  input  logic [ADDR_W-1:0] address,
  input  logic [WORD_W-1:0] write_data,
  output logic [WORD_W-1:0] read_data
);

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
