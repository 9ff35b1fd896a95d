// Zeolite-IMEM top

module zeolite_imem
  import imem_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            cfg_clk,
  input  logic                            cfg_rst_n,
  input  logic                            scan_en,
  input  logic                            test_mode,
  input  logic [SCAN_CHAINS-1:0]          scan_in,
  output logic [SCAN_CHAINS-1:0]          scan_out,

  input  logic [NLANE-1:0]                tr_valid,
  input  logic [NLANE-1:0]                tr_hit,
  input  logic [NLANE*TABLE_W-1:0]        tr_table,
  input  logic [NLANE*ADDR_W-1:0]         tr_iaddr,
  input  logic [NLANE*ADATA_W-1:0]        tr_adata,
  input  logic [NLANE*OFFSET_W-1:0]       tr_offset,

  output logic [NSLICE*NSLOT*CTL_W-1:0]   alu_ctl,

  input  logic [BYP_W-1:0]                byp_in,
  output logic [BYP_W-1:0]                byp_out,

  input  logic                            reg_req,
  input  logic                            reg_write,
  input  logic [15:0]                     reg_addr,
  input  logic [31:0]                     reg_wdata,
  output logic                            reg_ack,
  output logic [31:0]                     reg_rdata
);

  localparam int ADU_SCAN = NSLICE * SLICE_CHAINS;
  localparam int TOP_SCAN = ADU_SCAN + ADU_CHAINS;
  localparam int SLICE_CTL_W = NSLOT * CTL_W;

  // The top's own chains are stitched by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_CHAINS-1:0] unused_scan;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_scan = scan_in[TOP_SCAN +: TOP_CHAINS];
  assign scan_out[TOP_SCAN +: TOP_CHAINS] = '0;

  // reset synchronizers
  // Each output asserts asynchronously, so exactly one flop on its own clock samples it,
  // and every synchronous reset or gating term behind that flop changes on a clock edge.
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;
  logic core_rst_cfg_n;
  logic cfg_rst_core_n;

  imem_reset_sync u_core_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  imem_reset_sync u_cfg_rst_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_sync_n)
  );

  imem_reset_sync u_core_rst_to_cfg (
    .clk       (cfg_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_cfg_n)
  );

  imem_reset_sync u_cfg_rst_to_core (
    .clk       (clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_core_n)
  );

  // The partitions register the distributed reset once more, so the top's own core logic takes one more stage here.
  logic rst_dist_n;
  logic rst_core_n;
  logic rst_access_n;

  always_ff @(posedge clk) rst_dist_n <= core_rst_sync_n;

  // The handshake's core side takes only the register-port reset, so that both
  // sides agree through a core reset on whether a transfer has been made.
  always_ff @(posedge clk) begin
    rst_core_n <= rst_dist_n;
    rst_access_n <= cfg_rst_core_n;
  end

  // register-port side resets
  logic cfg_rst_port_n;
  logic core_rst_port_n;

  always_ff @(posedge cfg_clk) begin
    cfg_rst_port_n <= cfg_rst_sync_n;
    core_rst_port_n <= core_rst_cfg_n;
  end

  // bypass bus, stages A and B
  logic [BYP_W-1:0] bypass_a;

  imem_bypass_stage u_byp_a (
    .clk (clk),
    .d   (byp_in),
    .q   (bypass_a)
  );

  imem_bypass_stage u_byp_b (
    .clk (clk),
    .d   (bypass_a),
    .q   (byp_out)
  );

  // action-data unit
  logic [NLANE-1:0]         bcw_valid;
  logic [NLANE*ADDR_W-1:0]  bcw_iaddr;
  logic [NLANE*FIELD_W-1:0] bcw_field;
  logic [NLANE-1:0]         bce_valid;
  logic [NLANE*ADDR_W-1:0]  bce_iaddr;
  logic [NLANE*FIELD_W-1:0] bce_field;
  logic                     dt_we;
  logic [TABLE_W-1:0]       dt_index;
  logic [DT_W-1:0]          dt_wdata;
  logic [DT_W-1:0]          dt_rdata;
  logic [2*NLANE-1:0]       ecc_corr;
  logic [2*NLANE-1:0]       ecc_uncorr;

  imem_adu u_adu (
    .clk        (clk),
    .rst_n      (rst_dist_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[ADU_SCAN +: ADU_CHAINS]),
    .scan_out   (scan_out[ADU_SCAN +: ADU_CHAINS]),
    .tr_valid   (tr_valid),
    .tr_hit     (tr_hit),
    .tr_table   (tr_table),
    .tr_iaddr   (tr_iaddr),
    .tr_adata   (tr_adata),
    .tr_offset  (tr_offset),
    .bcw_valid  (bcw_valid),
    .bcw_iaddr  (bcw_iaddr),
    .bcw_field  (bcw_field),
    .bce_valid  (bce_valid),
    .bce_iaddr  (bce_iaddr),
    .bce_field  (bce_field),
    .dt_we      (dt_we),
    .dt_index   (dt_index),
    .dt_wdata   (dt_wdata),
    .dt_rdata   (dt_rdata),
    .ecc_corr   (ecc_corr),
    .ecc_uncorr (ecc_uncorr)
  );

  // instruction slices, west to east
  logic [NSLICE-1:0]        iw_valid;
  logic [1:0]               iw_cmd;
  logic [1:0]               iw_bank;
  logic [2:0]               iw_word;
  logic [1:0]               iw_lane;
  logic [ADDR_W-1:0]        iw_addr;
  logic [31:0]              iw_wdata;
  logic [NSLICE-1:0]        iw_done;
  logic [NSLICE*8-1:0]      st_clear;
  logic [NSLICE*8-1:0]      st_flags;
  logic [NSLICE*NLANE-1:0]  st_perr;

  imem_slice u_slice0 (
    .clk       (clk),
    .rst_n     (rst_dist_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[0 +: SLICE_CHAINS]),
    .scan_out  (scan_out[0 +: SLICE_CHAINS]),
    .bc_valid  (bcw_valid),
    .bc_iaddr  (bcw_iaddr),
    .bc_field  (bcw_field),
    .iw_valid  (iw_valid[0]),
    .iw_cmd    (iw_cmd),
    .iw_bank   (iw_bank),
    .iw_word   (iw_word),
    .iw_lane   (iw_lane),
    .iw_addr   (iw_addr),
    .iw_wdata  (iw_wdata),
    .iw_done   (iw_done[0]),
    .st_clear  (st_clear[0 +: 8]),
    .st_flags  (st_flags[0 +: 8]),
    .st_perr   (st_perr[0 +: NLANE]),
    .alu_ctl   (alu_ctl[0 +: SLICE_CTL_W])
  );

  imem_slice u_slice1 (
    .clk       (clk),
    .rst_n     (rst_dist_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out  (scan_out[SLICE_CHAINS +: SLICE_CHAINS]),
    .bc_valid  (bcw_valid),
    .bc_iaddr  (bcw_iaddr),
    .bc_field  (bcw_field),
    .iw_valid  (iw_valid[1]),
    .iw_cmd    (iw_cmd),
    .iw_bank   (iw_bank),
    .iw_word   (iw_word),
    .iw_lane   (iw_lane),
    .iw_addr   (iw_addr),
    .iw_wdata  (iw_wdata),
    .iw_done   (iw_done[1]),
    .st_clear  (st_clear[8 +: 8]),
    .st_flags  (st_flags[8 +: 8]),
    .st_perr   (st_perr[NLANE +: NLANE]),
    .alu_ctl   (alu_ctl[SLICE_CTL_W +: SLICE_CTL_W])
  );

  imem_slice u_slice2 (
    .clk       (clk),
    .rst_n     (rst_dist_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out  (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .bc_valid  (bce_valid),
    .bc_iaddr  (bce_iaddr),
    .bc_field  (bce_field),
    .iw_valid  (iw_valid[2]),
    .iw_cmd    (iw_cmd),
    .iw_bank   (iw_bank),
    .iw_word   (iw_word),
    .iw_lane   (iw_lane),
    .iw_addr   (iw_addr),
    .iw_wdata  (iw_wdata),
    .iw_done   (iw_done[2]),
    .st_clear  (st_clear[16 +: 8]),
    .st_flags  (st_flags[16 +: 8]),
    .st_perr   (st_perr[2*NLANE +: NLANE]),
    .alu_ctl   (alu_ctl[2*SLICE_CTL_W +: SLICE_CTL_W])
  );

  imem_slice u_slice3 (
    .clk       (clk),
    .rst_n     (rst_dist_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out  (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .bc_valid  (bce_valid),
    .bc_iaddr  (bce_iaddr),
    .bc_field  (bce_field),
    .iw_valid  (iw_valid[3]),
    .iw_cmd    (iw_cmd),
    .iw_bank   (iw_bank),
    .iw_word   (iw_word),
    .iw_lane   (iw_lane),
    .iw_addr   (iw_addr),
    .iw_wdata  (iw_wdata),
    .iw_done   (iw_done[3]),
    .st_clear  (st_clear[24 +: 8]),
    .st_flags  (st_flags[24 +: 8]),
    .st_perr   (st_perr[3*NLANE +: NLANE]),
    .alu_ctl   (alu_ctl[3*SLICE_CTL_W +: SLICE_CTL_W])
  );

  // register port, cfg_clk side
  logic        request;
  logic        request_write;
  logic [15:2] request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_data;

  imem_regport u_regport (
    .cfg_clk       (cfg_clk),
    .rst_n         (cfg_rst_port_n),
    .core_rst_n    (core_rst_port_n),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .acknowledge   (acknowledge),
    .response_data (response_data),
    .access_rst_n  (rst_access_n)
  );

  // register map, write sequencer and status, clk side
  imem_regmap u_regmap (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .rst_ahead_n   (rst_dist_n),
    .rst_access_n  (rst_access_n),
    .scan_en       (scan_en),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .acknowledge   (acknowledge),
    .response_data (response_data),
    .dt_we         (dt_we),
    .dt_index      (dt_index),
    .dt_wdata      (dt_wdata),
    .dt_rdata      (dt_rdata),
    .ecc_corr      (ecc_corr),
    .ecc_uncorr    (ecc_uncorr),
    .iw_valid      (iw_valid),
    .iw_cmd        (iw_cmd),
    .iw_bank       (iw_bank),
    .iw_word       (iw_word),
    .iw_lane       (iw_lane),
    .iw_addr       (iw_addr),
    .iw_wdata      (iw_wdata),
    .iw_done       (iw_done),
    .st_clear      (st_clear),
    .st_flags      (st_flags),
    .st_perr       (st_perr)
  );

endmodule
