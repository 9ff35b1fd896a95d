// Zeolite-IMEM reference model

module imem_model
  import imem_pkg::*;
  import imem_tb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [NLANE-1:0]          tr_valid,
  input  logic [NLANE-1:0]          tr_hit,
  input  logic [NLANE*TABLE_W-1:0]  tr_table,
  input  logic [NLANE*ADDR_W-1:0]   tr_iaddr,
  input  logic [NLANE*ADATA_W-1:0]  tr_adata,
  input  logic [NLANE*OFFSET_W-1:0] tr_offset,
  input  logic [BYP_W-1:0]          byp_in,
  output logic [ALU_W-1:0]          alu_expect,
  output logic [ALU_W-1:0]          alu_other,
  output logic                      alu_other_valid,
  output logic                      alu_known,
  output logic [BYP_W-1:0]          byp_expect,
  output logic                      byp_known
);

  // A result sampled at E1 reaches alu_ctl five edges later, at E6.
  localparam int DEPTH = 5;
  localparam int NWORD = NSLICE * NLANE * NBANK * 64;

  int errors = 0;

  // instruction memories and write buffers
  logic [WORD_W-1:0] memory [NWORD];
  logic memory_known [NWORD];
  logic [WORD_W-1:0] write_buffer [NSLICE*NBANK];
  logic [7:0] buffer_known [NSLICE*NBANK];

  // default table and staging
  logic [ADDR_W-1:0] dt_address [16];
  logic [FIELD_W-1:0] dt_field [16];
  logic dt_known [16];
  logic [FIELD_W-1:0] stage_field;
  logic [ADDR_W-1:0] stage_address;
  logic [2:0] stage_known;

  // write sequencer and status
  logic [NSLICE-1:0] pending;
  logic [NSLICE-1:0] overrun;
  logic core_reset_seen;
  logic [1:0] commit_lane [NSLICE];
  logic [1:0] commit_bank [NSLICE];
  logic [ADDR_W-1:0] commit_address [NSLICE];
  logic [15:0] ecc_flags;
  logic [15:0] ecc_corr_count;
  logic [15:0] ecc_uncorr_count;
  logic [NLANE-1:0] slice_flags [NSLICE];
  logic [15:0] perr_count [NSLICE];

  // entry under update, seen by misses until the commit is acknowledged
  logic other_active;
  logic [3:0] other_entry;
  logic [ADDR_W-1:0] other_address;
  logic [FIELD_W-1:0] other_field;

  // pipeline
  logic [ALU_W-1:0] pipe_main [DEPTH];
  logic [ALU_W-1:0] pipe_other [DEPTH];
  logic pipe_other_valid [DEPTH];
  logic [BYP_W-1:0] byp_stage;
  int byp_edges;
  int low_edges;
  int high_edges;

  // lane view after qualification and lookup
  logic [NLANE-1:0] lane_valid;
  logic [ADDR_W-1:0] lane_address [NLANE];
  logic [FIELD_W-1:0] lane_field [NLANE];
  logic [NLANE-1:0] lane_parity [NSLICE];

  // immediate bits seen at 1 and at 0, for each ALU and select
  logic [15:0] immediate_ones [NSLICE*NSLOT*16];
  logic [15:0] immediate_zeros [NSLICE*NSLOT*16];

  initial begin
    for (int i = 0; i < NWORD; i++) begin
      memory_known[i] = 1'b0;
    end
    for (int e = 0; e < 16; e++) begin
      dt_known[e] = 1'b0;
    end
    for (int i = 0; i < NSLICE * NBANK; i++) begin
      buffer_known[i] = '0;
    end
    for (int i = 0; i < NSLICE * NSLOT * 16; i++) begin
      immediate_ones[i] = '0;
      immediate_zeros[i] = '0;
    end
    stage_known = '0;
    core_reset_seen = 1'b0;
    other_active = 1'b0;
    byp_edges = 0;
    low_edges = 0;
    high_edges = 0;
    alu_known = 1'b0;
    byp_known = 1'b0;
    alu_other_valid = 1'b0;
    clear_status();
    for (int i = 0; i < DEPTH; i++) begin
      pipe_main[i] = '0;
      pipe_other[i] = '0;
      pipe_other_valid[i] = 1'b0;
    end
    alu_expect = '0;
    alu_other = '0;
  end

  function automatic int word_index(int slice, int lane, int bank, int address);
    return ((slice * NLANE + lane) * NBANK + bank) * 64 + address;
  endfunction

  // print the first few, since a bad stimulus repeats every cycle
  function automatic void fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR: %t model: %s", $time, message);
    end
  endfunction

  function automatic void clear_status();
    pending = '0;
    overrun = '0;
    ecc_flags = '0;
    ecc_corr_count = '0;
    ecc_uncorr_count = '0;
    for (int s = 0; s < NSLICE; s++) begin
      slice_flags[s] = '0;
      perr_count[s] = '0;
      commit_lane[s] = '0;
      commit_bank[s] = '0;
      commit_address[s] = '0;
    end
  endfunction

  function automatic logic [15:0] saturating_add(logic [15:0] count, int amount);
    int sum;
    sum = int'(count) + amount;
    return (sum > 16'hFFFF) ? 16'hFFFF : sum[15:0];
  endfunction

  // qualify lanes, correct and align hits, look up misses
  function automatic void lane_lookup(logic taken);
    logic [65:0] decoded [2];
    logic [127:0] word;
    int entry;
    int offset;
    int corrected;
    int uncorrectable;
    corrected = 0;
    uncorrectable = 0;
    for (int l = 0; l < NLANE; l++) begin
      lane_valid[l] = taken && tr_valid[l];
      lane_address[l] = '0;
      lane_field[l] = '0;
      if (lane_valid[l] && tr_hit[l]) begin
        for (int h = 0; h < 2; h++) begin
          decoded[h] = ecc_decode(tr_adata[ADATA_W*l + HALF_W*h +: HALF_W]);
          if (decoded[h][65]) begin
            ecc_flags[2*l + h] = 1'b1;
            corrected++;
          end
          if (decoded[h][64]) begin
            ecc_flags[8 + 2*l + h] = 1'b1;
            uncorrectable++;
          end
        end
        word = {decoded[1][63:0], decoded[0][63:0]};
        offset = int'(tr_offset[OFFSET_W*l +: OFFSET_W]);
        for (int k = 0; k < 4; k++) begin
          lane_field[l][16*k +: 16] = word[16*((offset + k) % 8) +: 16];
        end
        lane_address[l] = tr_iaddr[ADDR_W*l +: ADDR_W];
      end else if (lane_valid[l]) begin
        entry = int'(tr_table[TABLE_W*l +: TABLE_W]);
        if (!dt_known[entry]) begin
          fail($sformatf("lane %0d misses on table %0d, whose default entry was never written", l, entry));
        end
        lane_address[l] = dt_address[entry];
        lane_field[l] = dt_field[entry];
      end
    end
    ecc_corr_count = saturating_add(ecc_corr_count, corrected);
    ecc_uncorr_count = saturating_add(ecc_uncorr_count, uncorrectable);
  endfunction

  // used slots of each bank
  function automatic logic [BANK_SLOTS-1:0] used_slots(int bank);
    logic [BANK_SLOTS-1:0] used;
    for (int m = 0; m < BANK_SLOTS; m++) begin
      used[m] = (BANK_SLOTS*bank + m < NSLOT);
    end
    return used;
  endfunction

  // read, merge and decode every slice for the current lane view
  function automatic logic [ALU_W-1:0] slice_outputs(logic record);
    logic [ALU_W-1:0] result;
    logic [WORD_W-1:0] data [NLANE];
    logic [WORD_W-1:0] folded;
    logic [SLOT_W-1:0] slot;
    logic [SLOT_W-1:0] winning_slot;
    logic [15:0] immediate;
    logic [BANK_SLOTS-1:0] used;
    int index;
    int winner;
    int select;
    result = '0;
    for (int s = 0; s < NSLICE; s++) begin
      lane_parity[s] = '0;
    end
    if (lane_valid == '0) begin
      return result;
    end
    for (int s = 0; s < NSLICE; s++) begin
      for (int b = 0; b < NBANK; b++) begin
        used = used_slots(b);

        // fetch each valid lane's word and fold it to one parity bit a slot
        for (int l = 0; l < NLANE; l++) begin
          data[l] = '0;
          if (lane_valid[l]) begin
            index = word_index(s, l, b, int'(lane_address[l]));
            if (!memory_known[index]) begin
              fail($sformatf("slice %0d lane %0d bank %0d reads address %0d, which was never written",
                             s, l, b, lane_address[l]));
            end
            data[l] = memory[index];
            folded = data[l] ^ (data[l] >> 8);
            folded = folded ^ (folded >> 4);
            folded = folded ^ (folded >> 2);
            folded = folded ^ (folded >> 1);
            for (int m = 0; m < BANK_SLOTS; m++) begin
              if (folded[SLOT_W*m] && used[m]) begin
                lane_parity[s][l] = 1'b1;
              end
            end
          end
        end

        // highest valid lane with a write mask wins the slot
        for (int m = 0; m < BANK_SLOTS; m++) begin
          if (used[m]) begin
            winner = -1;
            winning_slot = '0;
            for (int l = 0; l < NLANE; l++) begin
              slot = data[l][SLOT_W*m +: SLOT_W];
              if (lane_valid[l] && slot[14:11] != 4'd0) begin
                winner = l;
                winning_slot = slot;
              end
            end
            if (winner >= 0) begin
              select = int'(winning_slot[6:3]);
              immediate = lane_field[select / 4][16*(select % 4) +: 16];
              result[CTL_W*(NSLOT*s + BANK_SLOTS*b + m) +: CTL_W] = alu_word(winning_slot, immediate);
              if (record) begin
                index = (NSLOT*s + BANK_SLOTS*b + m) * 16 + select;
                immediate_ones[index] = immediate_ones[index] | immediate;
                immediate_zeros[index] = immediate_zeros[index] | ~immediate;
              end
            end
          end
        end
      end
    end
    return result;
  endfunction

  function automatic int immediate_coverage();
    int count;
    count = 0;
    for (int i = 0; i < NSLICE * NSLOT * 16; i++) begin
      count += $countones(immediate_ones[i] & immediate_zeros[i]);
    end
    return count;
  endfunction

  // A buffer word whose two slots are both unused does not exist, and commits write zeros there.
  function automatic logic word_exists(int bank, int word);
    return BANK_SLOTS*bank + 2*word < NSLOT;
  endfunction

  // apply a committed buffer once its lane is idle at the sampling edge
  function automatic void run_commits(logic taken);
    int index;
    for (int s = 0; s < NSLICE; s++) begin
      if (pending[s] && rst_n && !(taken && tr_valid[commit_lane[s]])) begin
        index = word_index(s, int'(commit_lane[s]), int'(commit_bank[s]), int'(commit_address[s]));
        memory[index] = write_buffer[NBANK*s + int'(commit_bank[s])];
        memory_known[index] = 1'b1;
        for (int w = 0; w < 8; w++) begin
          if (!word_exists(int'(commit_bank[s]), w)) begin
            memory[index][32*w +: 32] = '0;
          end else if (!buffer_known[NBANK*s + int'(commit_bank[s])][w]) begin
            memory_known[index] = 1'b0;
          end
        end
        pending[s] = 1'b0;
      end
    end
  endfunction

  always @(posedge clk) begin : step
    logic taken;
    logic [ALU_W-1:0] result_main;
    logic [ALU_W-1:0] result_other;
    logic use_other;
    logic [ADDR_W-1:0] saved_address [NLANE];
    logic [FIELD_W-1:0] saved_field [NLANE];
    logic [NLANE-1:0] saved_parity [NSLICE];

    // track the core reset
    if (!rst_n) begin
      high_edges = 0;
      if (low_edges < 1000) begin
        low_edges++;
      end
    end else begin
      low_edges = 0;
      if (high_edges < 1000) begin
        high_edges++;
      end
    end
    taken = rst_n && (high_edges >= 5);

    // bypass stages
    byp_expect = byp_stage;
    byp_stage = byp_in;
    if (byp_edges < 2) begin
      byp_edges++;
    end
    byp_known = (byp_edges >= 2);

    // output stage and shift
    alu_expect = pipe_main[DEPTH-1];
    alu_other = pipe_other[DEPTH-1];
    alu_other_valid = pipe_other_valid[DEPTH-1];
    for (int i = DEPTH - 1; i > 0; i--) begin
      pipe_main[i] = pipe_main[i-1];
      pipe_other[i] = pipe_other[i-1];
      pipe_other_valid[i] = pipe_other_valid[i-1];
    end

    // new result set
    run_commits(taken);
    lane_lookup(taken);
    result_main = slice_outputs(1'b1);
    for (int s = 0; s < NSLICE; s++) begin
      for (int l = 0; l < NLANE; l++) begin
        if (lane_parity[s][l]) begin
          slice_flags[s][l] = 1'b1;
        end
      end
      perr_count[s] = saturating_add(perr_count[s], $countones(lane_parity[s]));
    end

    // same result set with the entry under update
    use_other = 1'b0;
    result_other = result_main;
    if (other_active) begin
      for (int l = 0; l < NLANE; l++) begin
        saved_address[l] = lane_address[l];
        saved_field[l] = lane_field[l];
        if (lane_valid[l] && !tr_hit[l] && tr_table[TABLE_W*l +: TABLE_W] == other_entry) begin
          use_other = 1'b1;
          lane_address[l] = other_address;
          lane_field[l] = other_field;
        end
      end
      if (use_other) begin
        for (int s = 0; s < NSLICE; s++) begin
          saved_parity[s] = lane_parity[s];
        end
        result_other = slice_outputs(1'b0);
        for (int s = 0; s < NSLICE; s++) begin
          if (lane_parity[s] != saved_parity[s]) begin
            fail("the entry under update changes parity reports, which the bench cannot judge");
          end
        end
      end
      for (int l = 0; l < NLANE; l++) begin
        lane_address[l] = saved_address[l];
        lane_field[l] = saved_field[l];
      end
    end
    pipe_main[0] = result_main;
    pipe_other[0] = result_other;
    pipe_other_valid[0] = use_other;

    // core reset clears status and raises the flag, and clears alu_ctl from the fourth edge
    if (!rst_n) begin
      clear_status();
      core_reset_seen = 1'b1;
    end
    if (low_edges >= 4) begin
      for (int i = 0; i < DEPTH; i++) begin
        pipe_main[i] = '0;
        pipe_other[i] = '0;
        pipe_other_valid[i] = 1'b0;
      end
      alu_expect = '0;
      alu_other = '0;
      alu_other_valid = 1'b0;
    end
    alu_known = !(low_edges >= 1 && low_edges <= 3) && !(low_edges == 0 && high_edges == 0);
  end

  // register port, applied when the bench sees reg_ack
  function automatic void access_begin(logic write, logic [15:0] address, logic [31:0] wdata);
    if (write && {address[15:2], 2'b00} == A_DT_COMMIT) begin
      if (stage_known != 3'b111) begin
        fail("default-table commit with staging registers never written");
      end
      other_active = 1'b1;
      other_entry = wdata[3:0];
      other_address = stage_address;
      other_field = stage_field;
    end
  endfunction

  // read value with its known bit on top
  function automatic logic [32:0] read_value(logic [15:0] address);
    logic [15:0] a;
    int entry;
    a = {address[15:2], 2'b00};
    if (a == A_INFO) begin
      return {1'b1, INFO_VALUE};
    end
    if (a == A_IW_STATUS) begin
      return {1'b1, {15'h0, core_reset_seen, 4'h0, overrun, 4'h0, pending}};
    end
    if (a == A_DT_STAGE0) begin
      return {stage_known[0], stage_field[31:0]};
    end
    if (a == A_DT_STAGE1) begin
      return {stage_known[1], stage_field[63:32]};
    end
    if (a == A_DT_STAGE2) begin
      return {stage_known[2], 26'h0, stage_address};
    end
    if (a == A_ECC_FLAGS) begin
      return {1'b1, {16'h0, ecc_flags}};
    end
    if (a == A_ECC_CORR_CNT) begin
      return {1'b1, {16'h0, ecc_corr_count}};
    end
    if (a == A_ECC_UNCORR_CNT) begin
      return {1'b1, {16'h0, ecc_uncorr_count}};
    end
    if (a >= A_SLICE_FLAGS && a < A_SLICE_FLAGS + 16'h10) begin
      return {1'b1, {28'h0, slice_flags[a[3:2]]}};
    end
    if (a >= A_PERR_CNT && a < A_PERR_CNT + 16'h10) begin
      return {1'b1, {16'h0, perr_count[a[3:2]]}};
    end
    if (a >= A_DT_ENTRY && a < A_DT_ENTRY + 16'h100) begin
      entry = int'(a[7:4]);
      case (a[3:2])
        2'd0: return {dt_known[entry], dt_field[entry][31:0]};
        2'd1: return {dt_known[entry], dt_field[entry][63:32]};
        2'd2: return {dt_known[entry], 26'h0, dt_address[entry]};
        default: return {1'b1, 32'h0};
      endcase
    end
    return {1'b1, 32'h0};
  endfunction

  function automatic void write_value(logic [15:0] address, logic [31:0] wdata);
    logic [15:0] a;
    int slice;
    int bank;
    a = {address[15:2], 2'b00};
    if (a == A_IW_COMMIT) begin
      slice = int'(wdata[1:0]);
      if (wdata[5:4] == 2'd3) begin
        fail("commit names bank 3, which the bench must not do");
      end
      if (pending[slice]) begin
        overrun[slice] = 1'b1;
      end else begin
        pending[slice] = 1'b1;
        commit_lane[slice] = wdata[3:2];
        commit_bank[slice] = wdata[5:4];
        commit_address[slice] = wdata[11:6];
      end
    end else if (a == A_IW_CANCEL) begin
      pending[wdata[1:0]] = 1'b0;
    end else if (a == A_IW_STATUS) begin
      overrun = overrun & ~wdata[11:8];
      if (wdata[16]) begin
        core_reset_seen = 1'b0;
      end
    end else if (a >= A_IW_BUF && a < A_IW_BUF + 16'h400 && a[7:0] < 8'h60) begin
      slice = int'(a[9:8]);
      bank = int'(a[6:5]);
      if (pending[slice]) begin
        overrun[slice] = 1'b1;
      end else if (word_exists(bank, int'(a[4:2]))) begin
        write_buffer[NBANK*slice + bank][32*a[4:2] +: 32] = wdata;
        buffer_known[NBANK*slice + bank][a[4:2]] = 1'b1;
      end
    end else if (a == A_DT_STAGE0) begin
      stage_field[31:0] = wdata;
      stage_known[0] = 1'b1;
    end else if (a == A_DT_STAGE1) begin
      stage_field[63:32] = wdata;
      stage_known[1] = 1'b1;
    end else if (a == A_DT_STAGE2) begin
      stage_address = wdata[5:0];
      stage_known[2] = 1'b1;
    end else if (a == A_DT_COMMIT) begin
      dt_address[wdata[3:0]] = stage_address;
      dt_field[wdata[3:0]] = stage_field;
      dt_known[wdata[3:0]] = 1'b1;
      other_active = 1'b0;
    end else if (a == A_ECC_FLAGS) begin
      ecc_flags = ecc_flags & ~wdata[15:0];
    end else if (a == A_ECC_CORR_CNT) begin
      ecc_corr_count = '0;
    end else if (a == A_ECC_UNCORR_CNT) begin
      ecc_uncorr_count = '0;
    end else if (a >= A_SLICE_FLAGS && a < A_SLICE_FLAGS + 16'h10) begin
      slice_flags[a[3:2]] = slice_flags[a[3:2]] & ~wdata[3:0];
    end else if (a >= A_PERR_CNT && a < A_PERR_CNT + 16'h10) begin
      perr_count[a[3:2]] = '0;
    end
  endfunction

endmodule
