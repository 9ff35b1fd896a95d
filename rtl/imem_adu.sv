// Action-data unit

module imem_adu
  import imem_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [ADU_CHAINS-1:0]       scan_in,
  output logic [ADU_CHAINS-1:0]       scan_out,

  input  logic [NLANE-1:0]            tr_valid,
  input  logic [NLANE-1:0]            tr_hit,
  input  logic [NLANE*TABLE_W-1:0]    tr_table,
  input  logic [NLANE*ADDR_W-1:0]     tr_iaddr,
  input  logic [NLANE*ADATA_W-1:0]    tr_adata,
  input  logic [NLANE*OFFSET_W-1:0]   tr_offset,

  output logic [NLANE-1:0]            bcw_valid,
  output logic [NLANE*ADDR_W-1:0]     bcw_iaddr,
  output logic [NLANE*FIELD_W-1:0]    bcw_field,
  output logic [NLANE-1:0]            bce_valid,
  output logic [NLANE*ADDR_W-1:0]     bce_iaddr,
  output logic [NLANE*FIELD_W-1:0]    bce_field,

  input  logic                        dt_we,
  input  logic [TABLE_W-1:0]          dt_index,
  input  logic [DT_W-1:0]             dt_wdata,
  output logic [DT_W-1:0]             dt_rdata,

  output logic [2*NLANE-1:0]          ecc_corr,
  output logic [2*NLANE-1:0]          ecc_uncorr
);

  localparam int ENTRIES = 2 ** TABLE_W;
  localparam int HALFWORD_W = 16;
  localparam int FIELD_HALFWORDS = FIELD_W / HALFWORD_W;

  // Chains are stitched by the flow, and test_mode only matters at the top.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ADU_CHAINS:0] unused_test;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_test = {test_mode, scan_in};
  assign scan_out = '0;

  // register the reset
  logic rst_local_n;

  always_ff @(posedge clk) rst_local_n <= rst_n;

  // E1: table results
  logic [NLANE-1:0]          valid_e1;
  logic [NLANE-1:0]          hit_e1;
  logic [NLANE*TABLE_W-1:0]  table_e1;
  logic [NLANE*ADDR_W-1:0]   address_e1;
  logic [NLANE*ADATA_W-1:0]  adata_e1;
  logic [NLANE*OFFSET_W-1:0] offset_e1;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      valid_e1 <= '0;
    end else begin
      valid_e1 <= tr_valid;
    end
  end

  always_ff @(posedge clk) begin
    hit_e1 <= tr_hit;
    table_e1 <= tr_table;
    address_e1 <= tr_iaddr;
    adata_e1 <= tr_adata;
    offset_e1 <= tr_offset;
  end

  // default-table write port
  logic                 dt_we_q;
  logic [TABLE_W-1:0]   dt_index_q;
  logic [DT_W-1:0]      dt_wdata_q;
  logic [DT_W-1:0]      entry [ENTRIES];

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      dt_we_q <= 1'b0;
    end else begin
      dt_we_q <= dt_we;
    end
  end

  always_ff @(posedge clk) begin
    dt_index_q <= dt_index;
    dt_wdata_q <= dt_wdata;
  end

  // default-table entries, one gate each
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic            entry_clk;
    logic [DT_W-1:0] entry_q;

    imem_clock_gate u_gate (
      .clk         (clk),
      .enable      (dt_we_q && dt_index_q == TABLE_W'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) entry_q <= dt_wdata_q;

    assign entry[e] = entry_q;
  end

  // default-table read port
  always_ff @(posedge clk) dt_rdata <= entry[dt_index_q];

  // E2 and E3 per lane
  logic [NLANE-1:0]              hit_e2;
  logic [NLANE-1:0]              miss_e2;
  logic [NLANE*ADDR_W-1:0]       address_next;
  logic [NLANE*2*FIELD_W-1:0]    word_e2;
  logic [NLANE*OFFSET_W-1:0]     offset_e2;
  logic [NLANE*FIELD_W-1:0]      default_e2;
  logic [2*NLANE-1:0]            corrected;
  logic [2*NLANE-1:0]            uncorrectable;
  logic [NLANE*FIELD_W-1:0]      field_next;
  logic [NLANE-1:0]              valid_hit;
  logic [NLANE-1:0]              valid_miss;
  logic [NLANE*FIELD_W-1:0]      field_e3;

  // qualify the lanes
  assign valid_hit = valid_e1 & hit_e1;
  assign valid_miss = valid_e1 & ~hit_e1;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      hit_e2 <= '0;
      miss_e2 <= '0;
    end else begin
      hit_e2 <= valid_hit;
      miss_e2 <= valid_miss;
    end
  end

  for (genvar l = 0; l < NLANE; l++) begin : g_lane
    logic [2*FIELD_W-1:0] word_next;
    logic [DT_W-1:0]      lookup;
    logic [FIELD_W-1:0]   aligned;

    // correct both halves
    for (genvar h = 0; h < 2; h++) begin : g_half
      imem_secded_dec u_dec (
        .code          (adata_e1[ADATA_W*l + HALF_W*h +: HALF_W]),
        .data          (word_next[FIELD_W*h +: FIELD_W]),
        .corrected     (corrected[2*l + h]),
        .uncorrectable (uncorrectable[2*l + h])
      );
    end

    // look up the default entry, address and field together
    assign lookup = entry[table_e1[TABLE_W*l +: TABLE_W]];

    // Idle and miss inputs may be X, so every term is ANDed with a qualifier rather than muxed.
    assign address_next[ADDR_W*l +: ADDR_W] = (address_e1[ADDR_W*l +: ADDR_W] & {ADDR_W{valid_hit[l]}})
                                            | (lookup[DT_W-1:FIELD_W] & {ADDR_W{valid_miss[l]}});

    always_ff @(posedge clk) begin
      word_e2[2*FIELD_W*l +: 2*FIELD_W] <= word_next;
      offset_e2[OFFSET_W*l +: OFFSET_W] <= offset_e1[OFFSET_W*l +: OFFSET_W];
      default_e2[FIELD_W*l +: FIELD_W] <= lookup[FIELD_W-1:0];
    end

    // align: halfword k of the field is halfword offset+k of the word
    logic [2*FIELD_W-1:0] word_lane;
    logic [OFFSET_W-1:0]  offset_lane;

    assign word_lane = word_e2[2*FIELD_W*l +: 2*FIELD_W];
    assign offset_lane = offset_e2[OFFSET_W*l +: OFFSET_W];

    always_comb begin
      for (int k = 0; k < FIELD_HALFWORDS; k++) begin
        logic [OFFSET_W-1:0] source;
        source = offset_lane + OFFSET_W'(k);
        aligned[HALFWORD_W*k +: HALFWORD_W] = word_lane[HALFWORD_W*source +: HALFWORD_W];
      end
    end

    // select the aligned or default field
    assign field_next[FIELD_W*l +: FIELD_W] = (aligned & {FIELD_W{hit_e2[l]}})
                                            | (default_e2[FIELD_W*l +: FIELD_W] & {FIELD_W{miss_e2[l]}});
  end

  // E2 and E4: west and east copies
  // Each copy is its own instance, so that synthesis keeps both and the flow can place one near each edge.
  imem_adu_bcast u_bcast_west (
    .clk          (clk),
    .rst_n        (rst_local_n),
    .valid_next   (valid_e1),
    .address_next (address_next),
    .field_next   (field_e3),
    .valid        (bcw_valid),
    .address      (bcw_iaddr),
    .field        (bcw_field)
  );

  imem_adu_bcast u_bcast_east (
    .clk          (clk),
    .rst_n        (rst_local_n),
    .valid_next   (valid_e1),
    .address_next (address_next),
    .field_next   (field_e3),
    .valid        (bce_valid),
    .address      (bce_iaddr),
    .field        (bce_field)
  );

  // E2: ECC reports of valid hits
  logic [2*NLANE-1:0] report_enable;

  for (genvar r = 0; r < 2*NLANE; r++) begin : g_report
    assign report_enable[r] = valid_hit[r/2];
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      ecc_corr <= '0;
      ecc_uncorr <= '0;
    end else begin
      ecc_corr <= corrected & report_enable;
      ecc_uncorr <= uncorrectable & report_enable;
    end
  end

  // E3: field
  always_ff @(posedge clk) field_e3 <= field_next;

endmodule
