// Slice write port

module imem_slice_write
  import imem_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_local_n,
  input  logic                    scan_en,

  input  logic                    iw_valid,
  input  logic [1:0]              iw_cmd,
  input  logic [1:0]              iw_bank,
  input  logic [2:0]              iw_word,
  input  logic [1:0]              iw_lane,
  input  logic [ADDR_W-1:0]       iw_addr,
  input  logic [31:0]             iw_wdata,
  output logic                    iw_done,

  input  logic [NLANE-1:0]        valid_s0,
  output logic [NLANE*NBANK-1:0]  write_enable,
  output logic [ADDR_W-1:0]       write_address,
  output logic [NBANK*WORD_W-1:0] write_data
);

  localparam int BUFFER_WORDS = WORD_W / 32;

  logic              command_valid;
  logic [1:0]        command;
  logic [1:0]        command_bank;
  logic [2:0]        command_word;
  logic [1:0]        command_lane;
  logic [ADDR_W-1:0] command_address;
  logic [31:0]       command_data;

  // register the command
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= iw_valid;
    end
  end

  always_ff @(posedge clk) begin
    command <= iw_cmd;
    command_bank <= iw_bank;
    command_word <= iw_word;
    command_lane <= iw_lane;
    command_address <= iw_addr;
    command_data <= iw_wdata;
  end

  logic word_write;
  logic commit;
  logic cancel;

  assign word_write = command_valid && command == IW_WRITE;
  assign commit = command_valid && command == IW_COMMIT;
  assign cancel = command_valid && command == IW_CANCEL;

  // write buffers
  // Words that hold only slots at NSLOT and above have no buffer, and write zeros.
  for (genvar b = 0; b < NBANK; b++) begin : g_buffer
    for (genvar w = 0; w < BUFFER_WORDS; w++) begin : g_word
      if (BANK_SLOTS*b + 2*w < NSLOT) begin : g_used
        logic        load;
        logic        buffer_clk;
        logic [31:0] buffer_word;

        assign load = word_write && command_bank == 2'(b) && command_word == 3'(w);

        imem_clock_gate u_gate (
          .clk         (clk),
          .enable      (load),
          .test_enable (scan_en),
          .gated_clk   (buffer_clk)
        );

        always_ff @(posedge buffer_clk) buffer_word <= command_data;

        assign write_data[WORD_W*b + 32*w +: 32] = buffer_word;
      end else begin : g_unused
        assign write_data[WORD_W*b + 32*w +: 32] = '0;
      end
    end
  end

  logic [1:0] commit_lane;
  logic [1:0] commit_bank;
  logic       pending;
  logic       write_strobe;

  // record the commit
  always_ff @(posedge clk) begin
    if (commit) begin
      commit_lane <= command_lane;
      commit_bank <= command_bank;
      write_address <= command_address;
    end
  end

  // write when the lane is idle at S0
  assign write_strobe = pending && !valid_s0[commit_lane];

  for (genvar l = 0; l < NLANE; l++) begin : g_lane
    for (genvar b = 0; b < NBANK; b++) begin : g_bank
      assign write_enable[NBANK*l + b] = write_strobe && commit_lane == 2'(l) && commit_bank == 2'(b);
    end
  end

  // A cancel in the cycle of the write still lets the write and iw_done through.
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      pending <= 1'b0;
      iw_done <= 1'b0;
    end else begin
      if (commit) begin
        pending <= 1'b1;
      end else if (cancel || write_strobe) begin
        pending <= 1'b0;
      end
      iw_done <= write_strobe;
    end
  end

endmodule
