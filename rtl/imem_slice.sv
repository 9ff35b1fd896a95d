// Instruction slice

module imem_slice
  import imem_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [SLICE_CHAINS-1:0]   scan_in,
  output logic [SLICE_CHAINS-1:0]   scan_out,

  input  logic [NLANE-1:0]          bc_valid,
  input  logic [NLANE*ADDR_W-1:0]   bc_iaddr,
  input  logic [NLANE*FIELD_W-1:0]  bc_field,

  input  logic                      iw_valid,
  input  logic [1:0]                iw_cmd,
  input  logic [1:0]                iw_bank,
  input  logic [2:0]                iw_word,
  input  logic [1:0]                iw_lane,
  input  logic [ADDR_W-1:0]         iw_addr,
  input  logic [31:0]               iw_wdata,
  output logic                      iw_done,

  input  logic [7:0]                st_clear,
  output logic [7:0]                st_flags,
  output logic [NLANE-1:0]          st_perr,

  output logic [NSLOT*CTL_W-1:0]    alu_ctl
);

  localparam int STORED_W = SLOT_W - 1;
  localparam int LANE_W = NSLOT * STORED_W;

  // Tie scan_out low, since the flow stitches the chains.
  assign scan_out = '0;

  // register the reset
  logic rst_local_n;

  always_ff @(posedge clk) rst_local_n <= rst_n;

  // S0 lane valid and address
  logic [NLANE-1:0]        valid_s0;
  logic [NLANE*ADDR_W-1:0] address_s0;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      valid_s0 <= '0;
    end else begin
      valid_s0 <= bc_valid;
    end
  end

  always_ff @(posedge clk) address_s0 <= bc_iaddr;

  // write port and arbitration
  logic [NLANE*NBANK-1:0]    write_enable;
  logic [2*NBANK*ADDR_W-1:0] write_address;
  logic [2*NBANK*WORD_W-1:0] write_data;

  imem_slice_write u_write (
    .clk           (clk),
    .rst_local_n   (rst_local_n),
    .scan_en       (scan_en),
    .iw_valid      (iw_valid),
    .iw_cmd        (iw_cmd),
    .iw_bank       (iw_bank),
    .iw_word       (iw_word),
    .iw_lane       (iw_lane),
    .iw_addr       (iw_addr),
    .iw_wdata      (iw_wdata),
    .iw_done       (iw_done),
    .valid_s0      (valid_s0),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // E4 read valid
  logic [NLANE-1:0] read_valid;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= valid_s0;
    end
  end

  // memories, parity and S1 read data
  logic [NLANE-1:0]        lane_parity_error;
  logic [NLANE*LANE_W-1:0] read_data_e5;

  // Slots at NSLOT and above are stored in bank 2 but neither checked nor kept.
  function automatic logic bank_parity_error(input logic [WORD_W-1:0] word, input int bank);
    logic error;
    error = 1'b0;
    for (int m = 0; m < BANK_SLOTS; m++) begin
      if (BANK_SLOTS*bank + m < NSLOT) begin
        error = error | ^word[SLOT_W*m +: SLOT_W];
      end
    end
    return error;
  endfunction

  for (genvar l = 0; l < NLANE; l++) begin : g_lane
    logic [NBANK-1:0] bank_error;
    logic [LANE_W-1:0] read_stripped;
    logic [LANE_W-1:0] read_s1;
    logic read_clk;

    for (genvar b = 0; b < NBANK; b++) begin : g_bank
      logic              write_here;
      logic [WORD_W-1:0] read_word;

      assign write_here = write_enable[NBANK*l + b];

      imem_sram u_sram (
        .clk          (clk),
        .chip_enable  (valid_s0[l] || write_here),
        .write_enable (write_here),
        .address      (write_here ? write_address[ADDR_W*(2*b + l % 2) +: ADDR_W] : address_s0[ADDR_W*l +: ADDR_W]),
        .write_data   (write_data[WORD_W*(2*b + l % 2) +: WORD_W]),
        .read_data    (read_word)
      );

      assign bank_error[b] = bank_parity_error(read_word, b);

      // drop the parity bits
      for (genvar m = 0; m < BANK_SLOTS; m++) begin : g_slot
        if (BANK_SLOTS*b + m < NSLOT) begin : g_kept
          assign read_stripped[STORED_W*(BANK_SLOTS*b + m) +: STORED_W] = read_word[SLOT_W*m +: STORED_W];
        end
      end
    end

    assign lane_parity_error[l] = |bank_error;

    imem_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_valid[l]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) read_s1 <= read_stripped;

    assign read_data_e5[LANE_W*l +: LANE_W] = read_s1;
  end

  // E5 lane valid and parity error
  logic [NLANE-1:0] lane_valid_rd;
  logic [NLANE-1:0] valid_e5;
  logic [NLANE-1:0] perr_e5;

  assign lane_valid_rd = read_valid;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      valid_e5 <= '0;
      perr_e5 <= '0;
    end else begin
      valid_e5 <= lane_valid_rd;
      perr_e5 <= read_valid & lane_parity_error;
    end
  end

  // E5 lane fields
  logic [NLANE*FIELD_W-1:0] field_e5;

  always_ff @(posedge clk) field_e5 <= bc_field;

  // S2 merge and decode
  imem_slice_merge u_merge (
    .clk          (clk),
    .valid_e5     (valid_e5),
    .read_data_e5 (read_data_e5),
    .field_e5     (field_e5),
    .alu_ctl      (alu_ctl)
  );

  // status
  logic [7:0] clear_q;
  logic [3:0] parity_flags;
  logic [3:0] squash_flags;
  logic [3:0] lane_squash;

  // The base revision never squashes a lane, so its squash flags only clear.
  assign lane_squash = '0;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      clear_q <= '0;
      parity_flags <= '0;
      squash_flags <= '0;
    end else begin
      clear_q <= st_clear;
      parity_flags <= (parity_flags & ~clear_q[3:0]) | perr_e5;
      squash_flags <= (squash_flags & ~clear_q[7:4]) | lane_squash;
    end
  end

  assign st_flags = {squash_flags, parity_flags};
  assign st_perr = perr_e5;

endmodule
