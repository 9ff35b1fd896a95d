// Four-state reset check

`timescale 1ns/1ps

module reset_xcheck_tb;

  import imem_pkg::*;

  localparam int ALU_W = NSLICE * NSLOT * CTL_W;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [NLANE-1:0] tr_valid = '0;
  logic [NLANE-1:0] tr_hit = 'x;
  logic [NLANE*TABLE_W-1:0] tr_table = 'x;
  logic [NLANE*ADDR_W-1:0] tr_iaddr = 'x;
  logic [NLANE*ADATA_W-1:0] tr_adata = 'x;
  logic [NLANE*OFFSET_W-1:0] tr_offset = 'x;
  logic [BYP_W-1:0] byp_in = 'x;
  logic reg_req = 1'b0;
  logic reg_write = 1'bx;
  logic [15:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic [SCAN_CHAINS-1:0] scan_in = 'x;
  logic [ALU_W-1:0] alu_ctl;
  logic [BYP_W-1:0] byp_out;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;
  int errors = 0;

  zeolite_imem dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .tr_valid  (tr_valid),
    .tr_hit    (tr_hit),
    .tr_table  (tr_table),
    .tr_iaddr  (tr_iaddr),
    .tr_adata  (tr_adata),
    .tr_offset (tr_offset),
    .alu_ctl   (alu_ctl),
    .byp_in    (byp_in),
    .byp_out   (byp_out),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  always #0.444 clk = ~clk;
  always #2.5 cfg_clk = ~cfg_clk;

  // Every synchronous reset and gating term behind the reset synchronizers must
  // change only on its own clock edge, including when a reset asserts.
  realtime clk_edge = -1.0;
  realtime cfg_clk_edge = -1.0;

  always @(posedge clk) clk_edge = $realtime;
  always @(posedge cfg_clk) cfg_clk_edge = $realtime;

  task automatic edge_error(input string name);
    $display("XCHECK error: %s changed at %0.3f ns, off its clock edge", name, $realtime);
    errors++;
  endtask

  always @(dut.rst_dist_n) if ($realtime != clk_edge) edge_error("rst_dist_n");
  always @(dut.rst_core_n) if ($realtime != clk_edge) edge_error("rst_core_n");
  always @(dut.rst_access_n) if ($realtime != clk_edge) edge_error("rst_access_n");
  always @(dut.u_adu.rst_local_n) if ($realtime != clk_edge) edge_error("u_adu.rst_local_n");
  always @(dut.u_slice0.rst_local_n) if ($realtime != clk_edge) edge_error("u_slice0.rst_local_n");
  always @(dut.u_slice1.rst_local_n) if ($realtime != clk_edge) edge_error("u_slice1.rst_local_n");
  always @(dut.u_slice2.rst_local_n) if ($realtime != clk_edge) edge_error("u_slice2.rst_local_n");
  always @(dut.u_slice3.rst_local_n) if ($realtime != clk_edge) edge_error("u_slice3.rst_local_n");
  always @(dut.cfg_rst_port_n) if ($realtime != cfg_clk_edge) edge_error("cfg_rst_port_n");
  always @(dut.core_rst_port_n) if ($realtime != cfg_clk_edge) edge_error("core_rst_port_n");

  // Check the control outputs for unknown bits
  task automatic check(input string when);
    if ($isunknown(alu_ctl)) begin
      $display("XCHECK error: alu_ctl unknown %s (%0d bits)", when, $countbits(alu_ctl, 1'bx, 1'bz));
      errors++;
    end
    if ($isunknown(reg_ack) || $isunknown(reg_rdata)) begin
      $display("XCHECK error: reg_ack or reg_rdata unknown %s", when);
      errors++;
    end
  endtask

  // Read one register through the four-phase handshake
  task automatic read(input logic [15:0] address);
    @(posedge cfg_clk);
    reg_write <= 1'b0;
    reg_addr <= address;
    reg_req <= 1'b1;
    for (int cycle = 0; cycle < 200 && reg_ack !== 1'b1; cycle++) begin
      @(posedge cfg_clk);
    end
    if (reg_ack !== 1'b1) begin
      $display("XCHECK error: no acknowledge for address %h", address);
      errors++;
    end
    #0.1;
    if ($isunknown(reg_rdata)) begin
      $display("XCHECK error: register %h reads unknown bits %b", address, reg_rdata);
      errors++;
    end else begin
      $display("XCHECK register %h reads %h", address, reg_rdata);
    end
    @(posedge cfg_clk);
    reg_req <= 1'b0;
    reg_addr <= 'x;
    reg_write <= 1'bx;
    for (int cycle = 0; cycle < 200 && reg_ack !== 1'b0; cycle++) begin
      @(posedge cfg_clk);
    end
  endtask

  initial begin
    $display("XCHECK start: both resets low from power-up, idle inputs unknown");

    // hold both resets through the power-up window
    repeat (8) @(posedge cfg_clk);
    check("in reset");

    // release both resets away from the clock edges
    #0.2;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (200) begin
      @(negedge clk);
      check("after reset");
    end

    // read every register that reset defines
    read(16'h0000);
    read(16'h0018);
    read(16'h0080);
    read(16'h0084);
    read(16'h0088);
    for (int slice = 0; slice < NSLICE; slice++) begin
      read(16'h00C0 + 16'(4 * slice));
      read(16'h00D0 + 16'(4 * slice));
    end
    repeat (20) begin
      @(negedge clk);
      check("after the reads");
    end

    // assert each reset alone 20 ps before a clk edge and then before a cfg_clk edge
    $display("XCHECK each reset alone, asserted just before a clock edge");
    @(posedge clk);
    #0.868 cfg_rst_n = 1'b0;
    repeat (6) @(posedge cfg_clk);
    #1.0 cfg_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);
    @(posedge cfg_clk);
    #4.98 rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #0.2 rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);
    @(posedge clk);
    #0.868 rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #0.2 rst_n = 1'b1;
    @(posedge cfg_clk);
    #4.98 cfg_rst_n = 1'b0;
    repeat (6) @(posedge cfg_clk);
    #1.0 cfg_rst_n = 1'b1;
    repeat (200) begin
      @(negedge clk);
      check("after the single resets");
    end
    read(16'h0018);

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
