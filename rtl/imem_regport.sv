// Register port, cfg_clk side

module imem_regport (
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  // Address bits 1:0 are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        request_write,
  output logic [15:2] request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        access_rst_n
);

  localparam logic [15:2] STATUS_ADDR = 14'h0006;
  localparam int CORE_RESET_BIT = 16;

  // acknowledge synchronizer
  logic acknowledge_sync;

  imem_sync u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // core side of the handshake, in or out of reset
  logic access_ready_sync;

  imem_sync u_access_sync (
    .clk   (cfg_clk),
    .rst_n (1'b1),
    .d     (access_rst_n),
    .q     (access_ready_sync)
  );

  // After a register-port reset, take nothing until the core side has been
  // reset and released, since at a slow clk it may still finish an abandoned
  // access after this side has left reset.
  logic port_up;
  logic access_cleared;

  always_ff @(posedge cfg_clk) port_up <= rst_n;

  always_ff @(posedge cfg_clk) begin
    if (!access_ready_sync) begin
      access_cleared <= 1'b1;
    end else if (!rst_n && port_up) begin
      access_cleared <= 1'b0;
    end
  end

  // A new request waits until the core has dropped the previous acknowledge.
  // The handshake keeps its state through a core reset, so that a transfer
  // that was answered before it is not taken again while reg_req stays high.
  logic answered;
  logic take;
  logic answer;

  assign take = reg_req && !request && !answered && !acknowledge_sync && access_cleared;
  assign answer = request && acknowledge_sync && !answered && core_rst_n;

  // hold the request for the core
  logic request_clk;

  imem_clock_gate u_request_gate (
    .clk         (cfg_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= reg_write;
    request_addr <= reg_addr[15:2];
    request_wdata <= reg_wdata;
  end

  // capture the core's read data
  logic        response_clk;
  logic [31:0] response_q;

  imem_clock_gate u_response_gate (
    .clk         (cfg_clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  // Keep the core-reset flag on this side, because the core reset clears every core register.
  logic status_access;
  logic core_reset_seen;

  assign status_access = request_addr == STATUS_ADDR;

  always_ff @(posedge cfg_clk) begin
    if (!core_rst_n) begin
      core_reset_seen <= 1'b1;
    end else if (answer && status_access && request_write && request_wdata[CORE_RESET_BIT]) begin
      core_reset_seen <= 1'b0;
    end
  end

  // merge the flag into an IW_STATUS read
  logic [31:0] port_status;

  assign port_status = 32'(status_access && !request_write && core_reset_seen) << CORE_RESET_BIT;

  always_ff @(posedge response_clk) response_q <= response_data | port_status;

  // Close a transfer only once the core has seen the request fall, so a stale acknowledge never answers the next request.
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      answered <= 1'b0;
    end else begin
      if (take) begin
        request <= 1'b1;
      end else if (answered && !reg_req) begin
        request <= 1'b0;
      end
      if (answer) begin
        answered <= 1'b1;
      end else if (!request && !acknowledge_sync) begin
        answered <= 1'b0;
      end
    end
  end

  // A core reset holds the acknowledge low, and one that it took down stays down.
  always_ff @(posedge cfg_clk) begin
    if (!rst_n || !core_rst_n) begin
      reg_ack <= 1'b0;
    end else if (answer) begin
      reg_ack <= 1'b1;
    end else if (!request && !acknowledge_sync) begin
      reg_ack <= 1'b0;
    end
  end

  assign reg_rdata = response_q & {32{reg_ack}};

endmodule
