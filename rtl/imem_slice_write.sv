// Slice write port

module imem_slice_write
  import imem_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_local_n,
  input  logic                      scan_en,

  input  logic                      iw_valid,
  input  logic [1:0]                iw_cmd,
  input  logic [1:0]                iw_bank,
  input  logic [2:0]                iw_word,
  input  logic [1:0]                iw_lane,
  input  logic [ADDR_W-1:0]         iw_addr,
  input  logic [31:0]               iw_wdata,
  output logic                      iw_done,

  input  logic [NLANE-1:0]          valid_s0,
  output logic [NLANE*NBANK-1:0]    write_enable,
  output logic [2*NBANK*ADDR_W-1:0] write_address,
  output logic [2*NBANK*WORD_W-1:0] write_data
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

  logic [1:0] commit_lane;
  logic       pending;
  logic       write_strobe;

  // record the committed lane
  always_ff @(posedge clk) begin
    if (commit) begin
      commit_lane <= command_lane;
    end
  end

  // write when the lane is idle at S0
  assign write_strobe = pending && !valid_s0[commit_lane];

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

  // write registers of each bank and macro row
  // Row r writes lanes r and r + 2, and its copy is placed beside those
  // macros' write pins. The copies carry keep, because synthesis would
  // otherwise merge their equal registers into one.
  for (genvar b = 0; b < NBANK; b++) begin : g_wbank
    localparam int KEPT_SLOTS = NSLOT - BANK_SLOTS*b;
    localparam int WORDS = KEPT_SLOTS <= 0 ? 0 : KEPT_SLOTS >= BANK_SLOTS ? BUFFER_WORDS : (KEPT_SLOTS + 1) / 2;

    logic [WORDS-1:0] load;

    // decode the word loads
    for (genvar w = 0; w < WORDS; w++) begin : g_load
      assign load[w] = word_write && command_bank == 2'(b) && command_word == 3'(w);
    end

    for (genvar r = 0; r < 2; r++) begin : g_wrow
      logic [ADDR_W-1:0] address_q;
      logic [1:0]        select_q;

      // copy the buffer words
      for (genvar w = 0; w < WORDS; w++) begin : g_word
        logic        gated_clk;
        logic [31:0] data_q;

        imem_clock_gate u_gate (
          .clk         (clk),
          .enable      (load[w]),
          .test_enable (scan_en),
          .gated_clk   (gated_clk)
        );

        (* keep *) always_ff @(posedge gated_clk) data_q <= command_data;

        assign write_data[WORD_W*(2*b + r) + 32*w +: 32] = data_q;
      end

      // Words that hold only slots at NSLOT and above have no buffer, and write zeros.
      for (genvar w = WORDS; w < BUFFER_WORDS; w++) begin : g_spare
        assign write_data[WORD_W*(2*b + r) + 32*w +: 32] = '0;
      end

      // record the commit
      (* keep *) always_ff @(posedge clk) begin
        if (commit) begin
          address_q <= command_address;
          select_q[0] <= command_bank == 2'(b) && command_lane == 2'(r);
          select_q[1] <= command_bank == 2'(b) && command_lane == 2'(r + 2);
        end
      end

      assign write_address[ADDR_W*(2*b + r) +: ADDR_W] = address_q;

      // qualify with the lane idle at S0
      assign write_enable[NBANK*r + b] = pending && select_q[0] && !valid_s0[r];
      assign write_enable[NBANK*(r + 2) + b] = pending && select_q[1] && !valid_s0[r + 2];
    end
  end

endmodule
