// Register map, core side

module imem_regmap
  import imem_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_core_n,
  input  logic                      rst_ahead_n,
  input  logic                      rst_access_n,
  input  logic                      scan_en,

  input  logic                      request,
  input  logic                      request_write,
  input  logic [15:2]               request_addr,
  input  logic [31:0]               request_wdata,
  output logic                      acknowledge,
  output logic [31:0]               response_data,

  output logic                      dt_we,
  output logic [TABLE_W-1:0]        dt_index,
  output logic [DT_W-1:0]           dt_wdata,
  input  logic [DT_W-1:0]           dt_rdata,

  input  logic [2*NLANE-1:0]        ecc_corr,
  input  logic [2*NLANE-1:0]        ecc_uncorr,

  output logic [NSLICE-1:0]         iw_valid,
  output logic [1:0]                iw_cmd,
  output logic [1:0]                iw_bank,
  output logic [2:0]                iw_word,
  output logic [1:0]                iw_lane,
  output logic [ADDR_W-1:0]         iw_addr,
  output logic [31:0]               iw_wdata,
  input  logic [NSLICE-1:0]         iw_done,

  output logic [NSLICE*8-1:0]       st_clear,
  input  logic [NSLICE*8-1:0]       st_flags,
  input  logic [NSLICE*NLANE-1:0]   st_perr
);

  localparam int COUNT_W = 16;

  // register addresses
  localparam logic [15:0] ADDR_INFO = 16'h0000;
  localparam logic [15:0] ADDR_IW_COMMIT = 16'h0010;
  localparam logic [15:0] ADDR_IW_CANCEL = 16'h0014;
  localparam logic [15:0] ADDR_IW_STATUS = 16'h0018;
  localparam logic [15:0] ADDR_DT_STAGE0 = 16'h0040;
  localparam logic [15:0] ADDR_DT_STAGE1 = 16'h0044;
  localparam logic [15:0] ADDR_DT_STAGE2 = 16'h0048;
  localparam logic [15:0] ADDR_DT_COMMIT = 16'h004C;
  localparam logic [15:0] ADDR_ECC_FLAGS = 16'h0080;
  localparam logic [15:0] ADDR_ECC_CORR_CNT = 16'h0084;
  localparam logic [15:0] ADDR_ECC_UNCORR_CNT = 16'h0088;

  // access states
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] DECODE = 3'd1;
  localparam logic [2:0] WAIT_INDEX = 3'd2;
  localparam logic [2:0] WAIT_ENTRY = 3'd3;
  localparam logic [2:0] READ_ENTRY = 3'd4;
  localparam logic [2:0] RESPOND = 3'd5;
  localparam logic [2:0] PERFORM = 3'd6;

  // add reports to a counter that stops at all ones
  function automatic logic [COUNT_W-1:0] saturating_add(input logic [COUNT_W-1:0] count, input logic [2*NLANE-1:0] reports);
    logic [3:0]       increment;
    logic [COUNT_W:0] sum;
    increment = '0;
    for (int r = 0; r < 2*NLANE; r++) begin
      increment = increment + 4'(reports[r]);
    end
    sum = {1'b0, count} + (COUNT_W + 1)'(increment);
    return sum[COUNT_W] ? '1 : sum[COUNT_W-1:0];
  endfunction

  // request synchronizer
  logic request_sync;

  imem_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_access_n),
    .d     (request),
    .q     (request_sync)
  );

  // access sequencing
  logic [2:0] state;
  logic       intact;
  logic       start;
  logic       perform;
  logic       write_access;
  logic       table_read;
  logic       respond_load;

  // An access is made in PERFORM only when the core reset can reach no
  // register on its path before the access has taken effect. The top's
  // registers take rst_core_n on the edge that ends PERFORM, and the
  // partitions' first registers (the slices' command_valid, the unit's
  // dt_we_q) take their own copy of rst_ahead_n one edge later, which is
  // rst_core_n one cycle ahead. Every register after those that an access
  // needs has no reset. An access that meets the reset in PERFORM makes
  // nothing, goes back to IDLE without an acknowledge, and starts again
  // from its held request after the release.
  assign intact = rst_core_n && rst_ahead_n;
  assign start = state == IDLE && request_sync && intact;
  assign perform = state == PERFORM && intact;
  assign respond_load = (perform && !table_read) || state == READ_ENTRY;

  always_ff @(posedge clk) begin
    if (!rst_access_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= PERFORM;
        end
        PERFORM: begin
          if (!intact) begin
            state <= IDLE;
          end else if (table_read) begin
            state <= WAIT_INDEX;
          end else begin
            state <= RESPOND;
            acknowledge <= 1'b1;
          end
        end
        WAIT_INDEX: begin
          state <= WAIT_ENTRY;
        end
        WAIT_ENTRY: begin
          state <= READ_ENTRY;
        end
        READ_ENTRY: begin
          state <= RESPOND;
          acknowledge <= 1'b1;
        end
        RESPOND: begin
          if (!request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          acknowledge <= 1'b0;
        end
      endcase
    end
  end

  // Fields cross from cfg_clk registers that hold still while the request is high.
  logic        access_clk;
  logic        access_write;
  logic [15:2] access_addr;
  logic [31:0] access_wdata;
  logic [15:0] address;

  imem_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= request_write;
    access_addr <= request_addr;
    access_wdata <= request_wdata;
  end

  assign address = {access_addr, 2'b00};

  // Decode the address into registers in the DECODE cycle, so the read multiplexer starts from flops.
  logic              is_info;
  logic              is_iw_commit;
  logic              is_iw_cancel;
  logic              is_iw_status;
  logic              is_iw_buffer;
  logic              is_dt_stage0;
  logic              is_dt_stage1;
  logic              is_dt_stage2;
  logic              is_dt_commit;
  logic              is_table_entry;
  logic              is_ecc_flags;
  logic              is_ecc_corr_count;
  logic              is_ecc_uncorr_count;
  logic [NSLICE-1:0] is_slice_flags;
  logic [NSLICE-1:0] is_perr_count;
  logic [2:0]        entry_word;

  always_ff @(posedge clk) begin
    is_info <= address == ADDR_INFO;
    is_iw_commit <= address == ADDR_IW_COMMIT;
    is_iw_cancel <= address == ADDR_IW_CANCEL;
    is_iw_status <= address == ADDR_IW_STATUS;
    is_iw_buffer <= address[15:10] == 6'b000100 && !address[7] && address[6:5] != 2'd3;
    is_dt_stage0 <= address == ADDR_DT_STAGE0;
    is_dt_stage1 <= address == ADDR_DT_STAGE1;
    is_dt_stage2 <= address == ADDR_DT_STAGE2;
    is_dt_commit <= address == ADDR_DT_COMMIT;
    is_table_entry <= address[15:8] == 8'h08 && address[3:2] != 2'd3;
    is_ecc_flags <= address == ADDR_ECC_FLAGS;
    is_ecc_corr_count <= address == ADDR_ECC_CORR_CNT;
    is_ecc_uncorr_count <= address == ADDR_ECC_UNCORR_CNT;
    for (int s = 0; s < NSLICE; s++) begin
      is_slice_flags[s] <= address[15:4] == 12'h00C && address[3:2] == 2'(s);
      is_perr_count[s] <= address[15:4] == 12'h00D && address[3:2] == 2'(s);
    end
    for (int w = 0; w < 3; w++) begin
      entry_word[w] <= address[3:2] == 2'(w);
    end
  end

  assign write_access = perform && access_write;
  assign table_read = perform && !access_write && is_table_entry;

  // arrival registers
  logic [2*NLANE-1:0]        corr_q;
  logic [2*NLANE-1:0]        uncorr_q;
  logic [NSLICE*NLANE-1:0]   perr_q;
  logic [NSLICE-1:0]         done_q;
  logic [NSLICE*8-1:0]       flags_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      corr_q <= '0;
      uncorr_q <= '0;
      perr_q <= '0;
      done_q <= '0;
    end else begin
      corr_q <= ecc_corr;
      uncorr_q <= ecc_uncorr;
      perr_q <= st_perr;
      done_q <= iw_done;
    end
  end

  always_ff @(posedge clk) flags_q <= st_flags;

  // write sequencer
  logic [1:0]        command_slice;
  logic [NSLICE-1:0] slice_select;
  logic              blocked;
  logic              buffer_write;
  logic              commit_write;
  logic              cancel_write;
  logic              send;
  logic [NSLICE-1:0] pending;
  logic [NSLICE-1:0] overrun;

  assign command_slice = is_iw_buffer ? address[9:8] : access_wdata[1:0];
  assign slice_select = NSLICE'(1) << command_slice;
  assign blocked = pending[command_slice];

  // A commit naming bank 3 addresses no memory, so it is dropped like an unlisted access.
  assign buffer_write = write_access && is_iw_buffer;
  assign commit_write = write_access && is_iw_commit && access_wdata[5:4] != 2'd3;
  assign cancel_write = write_access && is_iw_cancel;
  assign send = ((buffer_write || commit_write) && !blocked) || cancel_write;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      iw_valid <= '0;
      pending <= '0;
      overrun <= '0;
    end else begin
      iw_valid <= send ? slice_select : '0;
      pending <= (pending & ~done_q & ~(cancel_write ? slice_select : '0)) | (commit_write && !blocked ? slice_select : '0);
      overrun <= (overrun & ~(write_access && is_iw_status ? access_wdata[8 +: NSLICE] : '0)) | ((buffer_write || commit_write) && blocked ? slice_select : '0);
    end
  end

  // write-port command, shared by the slices
  logic command_clk;

  imem_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    iw_cmd <= buffer_write ? IW_WRITE : (commit_write ? IW_COMMIT : IW_CANCEL);
    iw_bank <= is_iw_buffer ? address[6:5] : access_wdata[5:4];
    iw_word <= address[4:2];
    iw_wdata <= access_wdata;
  end

  // A commit carries lane and address in its data word.
  assign iw_lane = iw_wdata[3:2];
  assign iw_addr = iw_wdata[11:6];

  // slice flag clears
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      st_clear <= '0;
    end else begin
      for (int s = 0; s < NSLICE; s++) begin
        st_clear[8*s +: 8] <= write_access && is_slice_flags[s] ? access_wdata[7:0] : 8'h00;
      end
    end
  end

  // default-table staging
  logic [31:0]       stage_low;
  logic [31:0]       stage_high;
  logic [ADDR_W-1:0] stage_address;
  logic              stage_low_clk;
  logic              stage_high_clk;
  logic              stage_address_clk;

  imem_clock_gate u_stage_low_gate (
    .clk         (clk),
    .enable      (write_access && is_dt_stage0),
    .test_enable (scan_en),
    .gated_clk   (stage_low_clk)
  );

  imem_clock_gate u_stage_high_gate (
    .clk         (clk),
    .enable      (write_access && is_dt_stage1),
    .test_enable (scan_en),
    .gated_clk   (stage_high_clk)
  );

  imem_clock_gate u_stage_address_gate (
    .clk         (clk),
    .enable      (write_access && is_dt_stage2),
    .test_enable (scan_en),
    .gated_clk   (stage_address_clk)
  );

  always_ff @(posedge stage_low_clk) stage_low <= access_wdata;

  always_ff @(posedge stage_high_clk) stage_high <= access_wdata;

  always_ff @(posedge stage_address_clk) stage_address <= access_wdata[ADDR_W-1:0];

  assign dt_wdata = {stage_address, stage_high, stage_low};

  // default-table commit and read index
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      dt_we <= 1'b0;
    end else begin
      dt_we <= write_access && is_dt_commit;
    end
  end

  always_ff @(posedge clk) begin
    if ((write_access && is_dt_commit) || table_read) begin
      dt_index <= access_write ? access_wdata[TABLE_W-1:0] : address[7:4];
    end
  end

  // ECC flags, set wins over clear
  logic [4*NLANE-1:0] ecc_flags;
  logic [4*NLANE-1:0] ecc_flags_clear;
  logic               ecc_flags_clk;

  assign ecc_flags_clear = write_access && is_ecc_flags ? access_wdata[4*NLANE-1:0] : '0;

  imem_clock_gate u_ecc_flags_gate (
    .clk         (clk),
    .enable      (!rst_core_n || |{corr_q, uncorr_q} || |ecc_flags_clear),
    .test_enable (scan_en),
    .gated_clk   (ecc_flags_clk)
  );

  always_ff @(posedge ecc_flags_clk) ecc_flags <= rst_core_n ? (ecc_flags & ~ecc_flags_clear) | {uncorr_q, corr_q} : '0;

  // ECC counters
  logic               corr_count_clear;
  logic               uncorr_count_clear;
  logic [COUNT_W-1:0] corr_count;
  logic [COUNT_W-1:0] uncorr_count;
  logic               corr_count_clk;
  logic               uncorr_count_clk;

  assign corr_count_clear = !rst_core_n || (write_access && is_ecc_corr_count);
  assign uncorr_count_clear = !rst_core_n || (write_access && is_ecc_uncorr_count);

  imem_clock_gate u_corr_count_gate (
    .clk         (clk),
    .enable      (corr_count_clear || |corr_q),
    .test_enable (scan_en),
    .gated_clk   (corr_count_clk)
  );

  imem_clock_gate u_uncorr_count_gate (
    .clk         (clk),
    .enable      (uncorr_count_clear || |uncorr_q),
    .test_enable (scan_en),
    .gated_clk   (uncorr_count_clk)
  );

  always_ff @(posedge corr_count_clk) corr_count <= corr_count_clear ? '0 : saturating_add(corr_count, corr_q);

  always_ff @(posedge uncorr_count_clk) uncorr_count <= uncorr_count_clear ? '0 : saturating_add(uncorr_count, uncorr_q);

  // parity counters, one a slice
  logic [NSLICE*COUNT_W-1:0] perr_count;

  for (genvar s = 0; s < NSLICE; s++) begin : g_perr
    logic               count_clear;
    logic               count_clk;
    logic [COUNT_W-1:0] count;

    assign count_clear = !rst_core_n || (write_access && is_perr_count[s]);

    imem_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_clear || |perr_q[NLANE*s +: NLANE]),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) count <= count_clear ? '0 : saturating_add(count, {{NLANE{1'b0}}, perr_q[NLANE*s +: NLANE]});

    assign perr_count[COUNT_W*s +: COUNT_W] = count;
  end

  // read data
  logic [31:0] read_data;
  logic [31:0] entry_data;

  always_comb begin
    read_data = '0;
    if (is_info) begin
      read_data = {16'h0000, 4'(NLANE), 4'(NSLICE), 8'(NSLOT)};
    end
    if (is_iw_status) begin
      read_data[NSLICE-1:0] = pending;
      read_data[8 +: NSLICE] = overrun;
    end
    if (is_dt_stage0) begin
      read_data = stage_low;
    end
    if (is_dt_stage1) begin
      read_data = stage_high;
    end
    if (is_dt_stage2) begin
      read_data[ADDR_W-1:0] = stage_address;
    end
    if (is_ecc_flags) begin
      read_data[4*NLANE-1:0] = ecc_flags;
    end
    if (is_ecc_corr_count) begin
      read_data[COUNT_W-1:0] = corr_count;
    end
    if (is_ecc_uncorr_count) begin
      read_data[COUNT_W-1:0] = uncorr_count;
    end
    for (int s = 0; s < NSLICE; s++) begin
      if (is_slice_flags[s]) begin
        read_data[7:0] = flags_q[8*s +: 8];
      end
      if (is_perr_count[s]) begin
        read_data[COUNT_W-1:0] = perr_count[COUNT_W*s +: COUNT_W];
      end
    end
    if (access_write) begin
      read_data = '0;
    end
  end

  // pick the word of a default-table entry
  logic [31:0] entry_field_low;
  logic [31:0] entry_field_high;
  logic [31:0] entry_address;

  assign entry_field_low = dt_rdata[31:0];
  assign entry_field_high = dt_rdata[FIELD_W-1:32];
  assign entry_address = {{(32 - ADDR_W){1'b0}}, dt_rdata[DT_W-1:FIELD_W]};

  always_comb begin
    entry_data = '0;
    if (entry_word[0]) begin
      entry_data = entry_field_low;
    end
    if (entry_word[1]) begin
      entry_data = entry_field_high;
    end
    if (entry_word[2]) begin
      entry_data = entry_address;
    end
  end

  // hold the response while the acknowledge is high
  logic response_clk;

  imem_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) response_data <= state == READ_ENTRY ? entry_data : read_data;

endmodule
