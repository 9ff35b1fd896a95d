// Zeolite-IMEM package

package imem_pkg;

  // slice sizing
  localparam int NSLOT = 40;
  localparam int NLANE = 4;
  localparam int NBANK = 3;
  localparam int NSLICE = 4;
  localparam int BANK_SLOTS = 16;

  // field widths
  localparam int SLOT_W = 16;
  localparam int ADDR_W = 6;
  localparam int TABLE_W = 4;
  localparam int OFFSET_W = 3;
  localparam int FIELD_W = 64;
  localparam int HALF_W = 72;
  localparam int ADATA_W = 2 * HALF_W;
  localparam int WORD_W = BANK_SLOTS * SLOT_W;
  localparam int CTL_W = 32;
  localparam int DT_W = ADDR_W + FIELD_W;
  localparam int BYP_W = 512;

  // scan chains per level
  localparam int SLICE_CHAINS = 8;
  localparam int ADU_CHAINS = 6;
  localparam int TOP_CLK_CHAINS = 3;
  localparam int TOP_CFG_CHAINS = 1;
  localparam int TOP_CHAINS = TOP_CLK_CHAINS + TOP_CFG_CHAINS;
  localparam int SCAN_CHAINS = NSLICE * SLICE_CHAINS + ADU_CHAINS + TOP_CHAINS;

  // instruction write commands
  localparam logic [1:0] IW_WRITE = 2'd0;
  localparam logic [1:0] IW_COMMIT = 2'd1;
  localparam logic [1:0] IW_CANCEL = 2'd2;

endpackage
