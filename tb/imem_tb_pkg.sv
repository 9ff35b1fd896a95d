// Zeolite-IMEM testbench package

package imem_tb_pkg;

  import imem_pkg::*;

  localparam int NALU = NSLICE * NSLOT;
  localparam int ALU_W = NALU * CTL_W;

  // register map
  localparam logic [15:0] A_INFO = 16'h0000;
  localparam logic [15:0] A_IW_COMMIT = 16'h0010;
  localparam logic [15:0] A_IW_CANCEL = 16'h0014;
  localparam logic [15:0] A_IW_STATUS = 16'h0018;
  localparam logic [15:0] A_DT_STAGE0 = 16'h0040;
  localparam logic [15:0] A_DT_STAGE1 = 16'h0044;
  localparam logic [15:0] A_DT_STAGE2 = 16'h0048;
  localparam logic [15:0] A_DT_COMMIT = 16'h004C;
  localparam logic [15:0] A_ECC_FLAGS = 16'h0080;
  localparam logic [15:0] A_ECC_CORR_CNT = 16'h0084;
  localparam logic [15:0] A_ECC_UNCORR_CNT = 16'h0088;
  localparam logic [15:0] A_SLICE_FLAGS = 16'h00C0;
  localparam logic [15:0] A_PERR_CNT = 16'h00D0;
  localparam logic [15:0] A_DT_ENTRY = 16'h0800;
  localparam logic [15:0] A_IW_BUF = 16'h1000;

  localparam logic [31:0] INFO_VALUE = {16'h0000, 4'(NLANE), 4'(NSLICE), 8'(NSLOT)};

  function automatic logic [15:0] iw_buf_address(int slice, int bank, int word);
    return A_IW_BUF + 16'(slice * 'h100 + bank * 'h20 + word * 4);
  endfunction

  function automatic logic [15:0] dt_entry_address(int entry, int item);
    return A_DT_ENTRY + 16'(entry * 'h10 + item * 4);
  endfunction

  function automatic logic [31:0] iw_commit_value(int slice, int lane, int bank, int address);
    return {20'h0, 6'(address), 2'(bank), 2'(lane), 2'(slice)};
  endfunction

  // Hamming position of data bit j, skipping the powers of two
  function automatic int hamming_position(int j);
    int position;
    position = j + 3;
    for (int power = 4; power <= 64; power = power * 2) begin
      if (position >= power) begin
        position = position + 1;
      end
    end
    return position;
  endfunction

  // data bits covered by each check bit
  function automatic logic [7*64-1:0] coverage_masks();
    logic [7*64-1:0] masks;
    int position;
    masks = '0;
    for (int j = 0; j < 64; j++) begin
      position = hamming_position(j);
      for (int i = 0; i < 7; i++) begin
        masks[64*i + j] = ((position >> i) & 1) != 0;
      end
    end
    return masks;
  endfunction

  localparam logic [7*64-1:0] CHECK_MASKS = coverage_masks();

  function automatic logic [6:0] check_bits(logic [63:0] data);
    logic [6:0] check;
    for (int i = 0; i < 7; i++) begin
      check[i] = ^(data & CHECK_MASKS[64*i +: 64]);
    end
    return check;
  endfunction

  function automatic logic [HALF_W-1:0] ecc_encode(logic [63:0] data);
    logic [6:0] check;
    check = check_bits(data);
    return {^{data, check}, check, data};
  endfunction

  // decode one half: {corrected, uncorrectable, data}
  function automatic logic [65:0] ecc_decode(logic [HALF_W-1:0] half);
    logic [63:0] data;
    logic [6:0] syndrome;
    logic overall;
    logic corrected;
    logic uncorrectable;
    int position;
    data = half[63:0];
    syndrome = half[70:64] ^ check_bits(data);
    overall = ^half;
    corrected = 1'b0;
    uncorrectable = 1'b0;
    if (overall) begin
      if (syndrome >= 7'd72) begin
        uncorrectable = 1'b1;
      end else begin
        corrected = 1'b1;
        position = int'(syndrome);
        if (position >= 3 && (position & (position - 1)) != 0) begin
          data[position - $clog2(position + 1) - 1] = ~data[position - $clog2(position + 1) - 1];
        end
      end
    end else if (syndrome != 7'd0) begin
      uncorrectable = 1'b1;
    end
    return {corrected, uncorrectable, data};
  endfunction

  function automatic logic [SLOT_W-1:0] slot_with_parity(logic [14:0] body);
    return {^body, body};
  endfunction

  // opcode to controls 14:7 {compare, saturate, invert, function, unit, immediate}
  function automatic logic [7:0] opcode_controls(logic [3:0] opcode);
    case (opcode)
      4'd0: return {1'b0, 1'b0, 1'b0, 2'd0, 2'd3, 1'b0};
      4'd1: return {1'b0, 1'b0, 1'b0, 2'd1, 2'd3, 1'b1};
      4'd2: return {1'b0, 1'b0, 1'b0, 2'd0, 2'd1, 1'b0};
      4'd3: return {1'b0, 1'b0, 1'b0, 2'd0, 2'd1, 1'b1};
      4'd4: return {1'b0, 1'b0, 1'b1, 2'd0, 2'd1, 1'b0};
      4'd5: return {1'b0, 1'b0, 1'b1, 2'd0, 2'd1, 1'b1};
      4'd6: return {1'b0, 1'b1, 1'b0, 2'd0, 2'd1, 1'b0};
      4'd7: return {1'b0, 1'b1, 1'b1, 2'd0, 2'd1, 1'b0};
      4'd8: return {1'b0, 1'b0, 1'b0, 2'd0, 2'd0, 1'b0};
      4'd9: return {1'b0, 1'b0, 1'b0, 2'd1, 2'd0, 1'b0};
      4'd10: return {1'b0, 1'b0, 1'b0, 2'd2, 2'd0, 1'b0};
      4'd11: return {1'b0, 1'b0, 1'b1, 2'd0, 2'd0, 1'b0};
      4'd12: return {1'b0, 1'b0, 1'b0, 2'd0, 2'd2, 1'b0};
      4'd13: return {1'b0, 1'b0, 1'b0, 2'd1, 2'd2, 1'b0};
      4'd14: return {1'b1, 1'b0, 1'b1, 2'd1, 2'd1, 1'b0};
      default: return {1'b1, 1'b0, 1'b1, 2'd2, 2'd1, 1'b0};
    endcase
  endfunction

  // ALU word of a driven slot
  function automatic logic [CTL_W-1:0] alu_word(logic [SLOT_W-1:0] slot, logic [15:0] immediate);
    return {immediate, 1'b1, opcode_controls(slot[10:7]), slot[2:0], slot[14:11]};
  endfunction

endpackage
