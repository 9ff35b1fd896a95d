// Slot merge and decode

module imem_slice_merge
  import imem_pkg::*;
(
  input  logic                                clk,
  input  logic [NLANE-1:0]                    valid_e5,
  input  logic [NLANE*NSLOT*(SLOT_W-1)-1:0]   read_data_e5,
  input  logic [NLANE*FIELD_W-1:0]            field_e5,
  output logic [NSLOT*CTL_W-1:0]              alu_ctl
);

  localparam int STORED_W = SLOT_W - 1;
  localparam int LANE_W = NSLOT * STORED_W;
  localparam int HALFWORD_W = 16;

  // Columns: compare, saturate, invert B, function, unit, immediate.
  function automatic logic [7:0] decode_opcode(input logic [3:0] opcode);
    case (opcode)
      4'd0:    return {1'b0, 1'b0, 1'b0, 2'd0, 2'd3, 1'b0};
      4'd1:    return {1'b0, 1'b0, 1'b0, 2'd1, 2'd3, 1'b1};
      4'd2:    return {1'b0, 1'b0, 1'b0, 2'd0, 2'd1, 1'b0};
      4'd3:    return {1'b0, 1'b0, 1'b0, 2'd0, 2'd1, 1'b1};
      4'd4:    return {1'b0, 1'b0, 1'b1, 2'd0, 2'd1, 1'b0};
      4'd5:    return {1'b0, 1'b0, 1'b1, 2'd0, 2'd1, 1'b1};
      4'd6:    return {1'b0, 1'b1, 1'b0, 2'd0, 2'd1, 1'b0};
      4'd7:    return {1'b0, 1'b1, 1'b1, 2'd0, 2'd1, 1'b0};
      4'd8:    return {1'b0, 1'b0, 1'b0, 2'd0, 2'd0, 1'b0};
      4'd9:    return {1'b0, 1'b0, 1'b0, 2'd1, 2'd0, 1'b0};
      4'd10:   return {1'b0, 1'b0, 1'b0, 2'd2, 2'd0, 1'b0};
      4'd11:   return {1'b0, 1'b0, 1'b1, 2'd0, 2'd0, 1'b0};
      4'd12:   return {1'b0, 1'b0, 1'b0, 2'd0, 2'd2, 1'b0};
      4'd13:   return {1'b0, 1'b0, 1'b0, 2'd1, 2'd2, 1'b0};
      4'd14:   return {1'b1, 1'b0, 1'b1, 2'd1, 2'd1, 1'b0};
      default: return {1'b1, 1'b0, 1'b1, 2'd2, 2'd1, 1'b0};
    endcase
  endfunction

  logic [NSLOT*CTL_W-1:0] alu_next;

  for (genvar i = 0; i < NSLOT; i++) begin : g_slot
    logic [NLANE-1:0]    drive;
    logic [STORED_W-1:0] winner;
    logic                driven;
    logic [3:0]          select;
    logic [15:0]         select_hot;
    logic [15:0]         immediate;
    logic [15:0]         controls;

    // find the lanes that drive the slot
    for (genvar l = 0; l < NLANE; l++) begin : g_lane
      assign drive[l] = valid_e5[l] && read_data_e5[LANE_W*l + STORED_W*i + 11 +: 4] != 4'd0;
    end

    assign driven = |drive;

    // Select with AND-OR terms rather than a mux chain. An undriven slot then gives a zero winner.
    always_comb begin
      logic claimed;
      claimed = 1'b0;
      winner = '0;
      for (int l = NLANE - 1; l >= 0; l--) begin
        winner = winner | ({STORED_W{drive[l] && !claimed}} & read_data_e5[LANE_W*l + STORED_W*i +: STORED_W]);
        claimed = claimed || drive[l];
      end
    end

    // select the immediate from the four lane fields
    assign select = winner[6:3];

    always_comb begin
      immediate = '0;
      for (int k = 0; k < 16; k++) begin
        select_hot[k] = driven && select == 4'(k);
        immediate = immediate | ({HALFWORD_W{select_hot[k]}} & field_e5[HALFWORD_W*k +: HALFWORD_W]);
      end
    end

    // decode the winning slot
    assign controls = {driven, decode_opcode(winner[10:7]) & {8{driven}}, winner[2:0], winner[14:11]};

    assign alu_next[CTL_W*i +: CTL_W] = {immediate, controls};
  end

  always_ff @(posedge clk) alu_ctl <= alu_next;

endmodule
