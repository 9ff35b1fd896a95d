// Zeolite-IMEM top-level testbench

module zeolite_imem_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import imem_pkg::*;
  import imem_tb_pkg::*;

  localparam int NGOOD = 4;
  localparam int ACK_LIMIT = 24;
  localparam int ERROR_LIMIT = 20;

  // run options
  string test_name = "workload";
  int seed = 1;
  logic x_idle = 1'b0;
  real clk_period_ns = 0.888;
  int watchdog_cycles = 200000;

  // clocks and resets
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  // dut ports
  logic [NLANE-1:0] tr_valid = '0;
  logic [NLANE-1:0] tr_hit = '0;
  logic [NLANE*TABLE_W-1:0] tr_table = '0;
  logic [NLANE*ADDR_W-1:0] tr_iaddr = '0;
  logic [NLANE*ADATA_W-1:0] tr_adata = '0;
  logic [NLANE*OFFSET_W-1:0] tr_offset = '0;
  logic [ALU_W-1:0] alu_ctl;
  logic [BYP_W-1:0] byp_in = '0;
  logic [BYP_W-1:0] byp_out;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  // model outputs
  logic [ALU_W-1:0] alu_expect;
  logic [ALU_W-1:0] alu_other;
  logic alu_other_valid;
  logic alu_known;
  logic [BYP_W-1:0] byp_expect;
  logic byp_known;

  zeolite_imem dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   ({SCAN_CHAINS{1'b0}}),
    .scan_out  (scan_out),
    .tr_valid  (tr_valid),
    .tr_hit    (tr_hit),
    .tr_table  (tr_table),
    .tr_iaddr  (tr_iaddr),
    .tr_adata  (tr_adata),
    .tr_offset (tr_offset),
    .alu_ctl   (alu_ctl),
    .byp_in    (byp_in),
    .byp_out   (byp_out),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  imem_model model (
    .clk             (clk),
    .rst_n           (rst_n),
    .tr_valid        (tr_valid),
    .tr_hit          (tr_hit),
    .tr_table        (tr_table),
    .tr_iaddr        (tr_iaddr),
    .tr_adata        (tr_adata),
    .tr_offset       (tr_offset),
    .byp_in          (byp_in),
    .alu_expect      (alu_expect),
    .alu_other       (alu_other),
    .alu_other_valid (alu_other_valid),
    .alu_known       (alu_known),
    .byp_expect      (byp_expect),
    .byp_known       (byp_known)
  );

  // error count and verdict
  int errors = 0;
  int clk_count = 0;
  int transfers = 0;
  int ack_edges_min = 1000;
  int ack_edges_max = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR: %t %s", $time, message);
    if (errors + model.errors >= ERROR_LIMIT) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void expect_value(string name, logic [31:0] got, logic [31:0] expected);
    if (got !== expected) begin
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", name, got, expected));
    end
  endfunction

  task automatic finish_run();
    repeat (20) @(posedge clk);
    $display("%0d register transfers, reg_ack %0d to %0d cfg_clk edges after reg_req outside resets", transfers,
             ack_edges_min, ack_edges_max);
    $display("%t run %0s: %0d bench errors, %0d model errors, %0d core cycles", $time, test_name, errors,
             model.errors, clk_count);
    if (errors == 0 && model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // random sources for traffic and for the test sequence
  logic [63:0] traffic_state = 64'h0;
  logic [63:0] test_state = 64'h0;

  function automatic logic [31:0] traffic_random();
    traffic_state = traffic_state ^ (traffic_state << 13);
    traffic_state = traffic_state ^ (traffic_state >> 7);
    traffic_state = traffic_state ^ (traffic_state << 17);
    return traffic_state[63:32];
  endfunction

  function automatic logic [31:0] test_random();
    test_state = test_state ^ (test_state << 13);
    test_state = test_state ^ (test_state >> 7);
    test_state = test_state ^ (test_state << 17);
    return test_state[63:32];
  endfunction

  function automatic int test_range(int count);
    return int'(test_random() % count);
  endfunction

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
      $display("clk period %0.3f ns", clk_period_ns);
    end
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Start cfg_clk off a clk edge, so the two domains drift through every phase.
  initial begin
    #1.313;
    forever begin
      #2.5;
      cfg_clk = ~cfg_clk;
    end
  end

  // core cycle count and watchdog
  always @(posedge clk) begin
    clk_count++;
    if (clk_count > watchdog_cycles) begin
      $display("ERROR: watchdog expired after %0d core cycles in run %0s", clk_count, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Table results

  logic traffic_on = 1'b0;
  int valid_percent = 50;
  int hit_percent = 50;
  logic [NLANE-1:0] busy_lanes = '0;
  logic [NLANE-1:0] idle_lanes = '0;
  logic [NLANE-1:0] skip_lanes = '0;
  int single_percent = 0;
  int double_percent = 0;
  logic split_errors = 1'b0;
  int hit_pool [16];
  int hit_pool_size = 1;
  int table_pool [16];
  int table_pool_size = 1;
  int force_address [NLANE];
  logic [ADDR_W-1:0] good_address [NGOOD];
  logic [ADDR_W-1:0] spare_address = 6'd50;
  logic [ADDR_W-1:0] spare2_address = 6'd51;
  logic [ADDR_W-1:0] bad_address = 6'd60;
  logic [ADDR_W-1:0] lost_address = 6'd9;

  // Address 0 and its six one-bit neighbours are all written, so a stuck address bit aliases two of them.
  localparam int NSWEEP = 16;
  int sweep_address [NSWEEP] = '{0, 1, 2, 4, 8, 16, 32, 5, 6, 7, 9, 10, 12, 20, 24, 36};

  // one result set driven by the test sequence
  logic manual_armed = 1'b0;
  logic [NLANE-1:0] manual_valid = '0;
  logic [NLANE-1:0] manual_hit = '0;
  logic [NLANE*TABLE_W-1:0] manual_table = '0;
  logic [NLANE*ADDR_W-1:0] manual_iaddr = '0;
  logic [NLANE*ADATA_W-1:0] manual_adata = '0;
  logic [NLANE*OFFSET_W-1:0] manual_offset = '0;

  // bypass words: random, or zero with one marked word
  logic byp_quiet = 1'b0;
  logic byp_marker_armed = 1'b0;

  initial begin
    good_address[0] = 6'd3;
    good_address[1] = 6'd17;
    good_address[2] = 6'd42;
    good_address[3] = 6'd58;
    for (int l = 0; l < NLANE; l++) begin
      force_address[l] = -1;
    end
    use_good_pool();
    use_all_tables();
  end

  function automatic void use_good_pool();
    for (int i = 0; i < NGOOD; i++) begin
      hit_pool[i] = int'(good_address[i]);
    end
    hit_pool_size = NGOOD;
  endfunction

  function automatic void use_all_tables();
    for (int e = 0; e < 16; e++) begin
      table_pool[e] = e;
    end
    table_pool_size = 16;
  endfunction

  // flip one or two distinct bits of a code word
  function automatic logic [HALF_W-1:0] inject(logic [HALF_W-1:0] half, int flips);
    int first;
    int second;
    first = int'(traffic_random() % HALF_W);
    second = (first + 1 + int'(traffic_random() % (HALF_W - 1))) % HALF_W;
    if (flips >= 1) begin
      half[first] = ~half[first];
    end
    if (flips >= 2) begin
      half[second] = ~half[second];
    end
    return half;
  endfunction

  always @(posedge clk) begin : traffic
    logic [NLANE-1:0] valid;
    logic [NLANE-1:0] hit;
    logic [NLANE*TABLE_W-1:0] table_id;
    logic [NLANE*ADDR_W-1:0] iaddr;
    logic [NLANE*ADATA_W-1:0] adata;
    logic [NLANE*OFFSET_W-1:0] offset;
    logic [HALF_W-1:0] half;
    int roll;
    for (int l = 0; l < NLANE; l++) begin
      valid[l] = traffic_on && !idle_lanes[l] && !skip_lanes[l] &&
                 (busy_lanes[l] || (traffic_random() % 100 < valid_percent));
      hit[l] = traffic_random() % 100 < hit_percent;
      if (force_address[l] >= 0) begin
        hit[l] = 1'b1;
      end
      table_id[TABLE_W*l +: TABLE_W] = traffic_random();
      iaddr[ADDR_W*l +: ADDR_W] = traffic_random();
      offset[OFFSET_W*l +: OFFSET_W] = traffic_random();
      for (int h = 0; h < 2; h++) begin
        adata[ADATA_W*l + HALF_W*h +: HALF_W] = {traffic_random(), traffic_random(), traffic_random()};
      end
      if (valid[l] && hit[l]) begin
        iaddr[ADDR_W*l +: ADDR_W] = (force_address[l] >= 0) ? force_address[l] :
                                    hit_pool[traffic_random() % hit_pool_size];
        for (int h = 0; h < 2; h++) begin
          half = ecc_encode({traffic_random(), traffic_random()});
          roll = int'(traffic_random() % 100);
          if (split_errors) begin
            half = inject(half, h + 1);
          end else if (roll < double_percent) begin
            half = inject(half, 2);
          end else if (roll < double_percent + single_percent) begin
            half = inject(half, 1);
          end
          adata[ADATA_W*l + HALF_W*h +: HALF_W] = half;
        end
      end else if (valid[l]) begin
        table_id[TABLE_W*l +: TABLE_W] = table_pool[traffic_random() % table_pool_size];
      end
      if (x_idle && !valid[l]) begin
        hit[l] = 1'bx;
        table_id[TABLE_W*l +: TABLE_W] = 'x;
      end
      if (x_idle && !(valid[l] && hit[l])) begin
        iaddr[ADDR_W*l +: ADDR_W] = 'x;
        adata[ADATA_W*l +: ADATA_W] = 'x;
        offset[OFFSET_W*l +: OFFSET_W] = 'x;
      end
    end
    skip_lanes = '0;
    if (manual_armed) begin
      valid = manual_valid;
      hit = manual_hit;
      table_id = manual_table;
      iaddr = manual_iaddr;
      adata = manual_adata;
      offset = manual_offset;
      manual_armed = 1'b0;
    end
    tr_valid <= valid;
    tr_hit <= hit;
    tr_table <= table_id;
    tr_iaddr <= iaddr;
    tr_adata <= adata;
    tr_offset <= offset;

    if (byp_marker_armed) begin
      byp_in <= {BYP_W/32{32'hA5C3_0F96}};
      byp_marker_armed = 1'b0;
    end else if (byp_quiet) begin
      byp_in <= '0;
    end else begin
      for (int i = 0; i < BYP_W / 32; i++) begin
        byp_in[32*i +: 32] <= traffic_random();
      end
    end
  end

  // build the manual result set, lane by lane
  function automatic void manual_clear();
    manual_valid = '0;
    manual_hit = '0;
    for (int l = 0; l < NLANE; l++) begin
      manual_table[TABLE_W*l +: TABLE_W] = test_random();
      manual_iaddr[ADDR_W*l +: ADDR_W] = test_random();
      manual_offset[OFFSET_W*l +: OFFSET_W] = test_random();
      manual_adata[ADATA_W*l +: ADATA_W] = {test_random(), test_random(), test_random(), test_random(),
                                            test_random()};
    end
  endfunction

  function automatic void manual_hit_lane(int lane, int address, logic [HALF_W-1:0] flips0,
                                          logic [HALF_W-1:0] flips1);
    manual_valid[lane] = 1'b1;
    manual_hit[lane] = 1'b1;
    manual_iaddr[ADDR_W*lane +: ADDR_W] = address;
    manual_adata[ADATA_W*lane +: HALF_W] = ecc_encode({test_random(), test_random()}) ^ flips0;
    manual_adata[ADATA_W*lane + HALF_W +: HALF_W] = ecc_encode({test_random(), test_random()}) ^ flips1;
  endfunction

  function automatic void manual_miss_lane(int lane, int entry);
    manual_valid[lane] = 1'b1;
    manual_hit[lane] = 1'b0;
    manual_table[TABLE_W*lane +: TABLE_W] = entry;
  endfunction

  // Drive the manual set in the next cycle, and return only once the driver has taken it,
  // because the caller may start the next set in the same time step.
  task automatic send_manual();
    @(negedge clk);
    manual_armed = 1'b1;
    wait (manual_armed === 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Datapath checker

  logic dt_new_seen = 1'b0;
  int dt_new_sets = 0;
  int dt_old_sets = 0;
  logic measure_on = 1'b0;
  longint measured_ops = 0;
  int measured_cycles = 0;

  function automatic int issue_count(logic [ALU_W-1:0] controls);
    int count;
    count = 0;
    for (int i = 0; i < NALU; i++) begin
      if (controls[CTL_W*i + 15] === 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void report_alu_mismatch();
    int shown;
    shown = 0;
    for (int i = 0; i < NALU && shown < 4; i++) begin
      if (alu_ctl[CTL_W*i +: CTL_W] !== alu_expect[CTL_W*i +: CTL_W]) begin
        $display("  slice %0d ALU %0d: alu_ctl 0x%08h, expected 0x%08h", i / NSLOT, i % NSLOT,
                 alu_ctl[CTL_W*i +: CTL_W], alu_expect[CTL_W*i +: CTL_W]);
        shown++;
      end
    end
  endfunction

  always @(negedge clk) begin
    if (alu_known) begin
      if (alu_ctl !== alu_expect) begin
        if (alu_other_valid && alu_ctl === alu_other) begin
          dt_new_seen = 1'b1;
          dt_new_sets++;
        end else begin
          fail($sformatf("alu_ctl differs from the model in core cycle %0d", clk_count));
          report_alu_mismatch();
        end
      end else if (alu_other_valid && alu_ctl !== alu_other) begin
        dt_old_sets++;
        if (dt_new_seen) begin
          fail($sformatf("alu_ctl shows the old default entry after the new one in core cycle %0d", clk_count));
        end
      end
    end
    if (byp_known && byp_out !== byp_expect) begin
      fail($sformatf("byp_out differs from byp_in two cycles earlier in core cycle %0d", clk_count));
    end
    if (measure_on) begin
      measured_ops += issue_count(alu_ctl);
      measured_cycles++;
    end
  end

  // ---------------------------------------------------------------------------
  // Register port

  logic monitor_on = 1'b0;
  logic ack_expected = 1'b0;
  logic transfer_write = 1'b0;
  int cfg_low_edges = 0;
  int core_low_edges = 0;
  logic last_ack = 1'b0;
  logic [31:0] last_rdata = '0;
  int ack_rises = 0;

  // count cfg_clk edges spent in each reset
  always @(posedge cfg_clk) begin
    cfg_low_edges = cfg_rst_n ? 0 : cfg_low_edges + 1;
    core_low_edges = rst_n ? 0 : core_low_edges + 1;
  end

  // check the handshake outputs in the middle of every cfg_clk cycle
  always @(negedge cfg_clk) begin
    if (monitor_on) begin
      if (cfg_low_edges >= 2 && (reg_ack !== 1'b0 || reg_rdata !== 32'h0)) begin
        fail("reg_ack or reg_rdata is not 0 during the register-port reset");
      end
      if (core_low_edges >= 3 && reg_ack !== 1'b0) begin
        fail("reg_ack is not 0 during the core reset");
      end
      if (cfg_rst_n) begin
        if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
          fail("reg_ack is unknown");
        end
        if (reg_ack === 1'b1 && !ack_expected) begin
          fail("reg_ack is high with no request");
        end
        if (reg_ack !== 1'b1 && reg_rdata !== 32'h0) begin
          fail($sformatf("reg_rdata is 0x%08h while reg_ack is low", reg_rdata));
        end
        if (reg_ack === 1'b1 && transfer_write && reg_rdata !== 32'h0) begin
          fail($sformatf("reg_rdata is 0x%08h after a write", reg_rdata));
        end
        if (reg_ack === 1'b1 && last_ack && reg_rdata !== last_rdata) begin
          fail("reg_rdata changed while reg_ack was high");
        end

        // one acknowledge for each request
        if (reg_ack === 1'b1 && !last_ack) begin
          ack_rises++;
          if (reg_req !== 1'b1) begin
            fail("reg_ack rose while reg_req was low");
          end else if (ack_rises > 1) begin
            fail("reg_ack rose again while reg_req was held after its acknowledge");
          end
        end
      end
    end
    if (reg_req !== 1'b1) begin
      ack_rises = 0;
    end
    last_ack = (reg_ack === 1'b1);
    last_rdata = reg_rdata;
  end

  // Every transfer runs through this one process, so the handshake code exists once.
  logic port_go = 1'b0;
  int port_hold = 0;
  logic port_write = 1'b0;
  logic [15:0] port_address = '0;
  logic [31:0] port_wdata = '0;
  logic [31:0] port_rdata = '0;
  logic [32:0] port_expected = '0;

  // A reset pulse can fall between two cfg_clk edges, so watch both resets for the timing figures.
  logic reset_in_transfer = 1'b0;

  always @(negedge rst_n or negedge cfg_rst_n) reset_in_transfer = 1'b1;

  initial begin : port_driver
    int waited;
    int edges;
    forever begin
      wait (port_go === 1'b1);
      @(posedge cfg_clk);
      reg_req <= 1'b1;
      reg_write <= port_write;
      reg_addr <= port_address;
      reg_wdata <= port_write ? port_wdata : test_random();
      ack_expected = 1'b1;
      transfer_write = port_write;
      model.access_begin(port_write, port_address, port_wdata);
      if (port_write && {port_address[15:2], 2'b00} == A_DT_COMMIT) begin
        dt_new_seen = 1'b0;
      end

      // wait for the acknowledge, which cannot come from this request within two edges
      reset_in_transfer = 1'b0;
      waited = 0;
      edges = 0;
      do begin
        @(negedge cfg_clk);
        edges++;
        if (rst_n && cfg_rst_n) begin
          waited++;
        end
        if (reg_ack === 1'b1 && edges <= 2) begin
          fail($sformatf("reg_ack for address 0x%04h came %0d cfg_clk edges after reg_req", port_address, edges));
        end
        if (waited > ACK_LIMIT) begin
          fail($sformatf("no reg_ack within %0d cfg_clk cycles for address 0x%04h", ACK_LIMIT, port_address));
          $display("BENCH FAIL");
          $finish;
        end
      end while (reg_ack !== 1'b1);
      port_rdata = reg_rdata;
      transfers++;
      if (waited == edges && !reset_in_transfer) begin
        ack_edges_min = (edges < ack_edges_min) ? edges : ack_edges_min;
        ack_edges_max = (edges > ack_edges_max) ? edges : ack_edges_max;
      end
      if (port_write) begin
        model.write_value(port_address, port_wdata);
        port_expected = {1'b1, 32'h0};
      end else begin
        port_expected = model.read_value(port_address);
      end

      // release, after port_hold more cycles, and wait for the acknowledge to fall
      repeat (port_hold + 1) @(posedge cfg_clk);
      reg_req <= 1'b0;
      waited = 0;
      do begin
        @(negedge cfg_clk);
        if (rst_n && cfg_rst_n) begin
          waited++;
        end
        if (waited > ACK_LIMIT) begin
          fail($sformatf("reg_ack stays high for address 0x%04h", port_address));
          $display("BENCH FAIL");
          $finish;
        end
      end while (reg_ack !== 1'b0);
      ack_expected = 1'b0;
      port_go = 1'b0;
    end
  end

  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic [32:0] expected);
    port_write = write;
    port_address = address;
    port_wdata = wdata;
    port_go = 1'b1;
    wait (port_go === 1'b0);
    rdata = port_rdata;
    expected = port_expected;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic [32:0] expected;
    transfer(1'b1, address, wdata, rdata, expected);
  endtask

  // read and compare with the model
  task automatic read_register(input logic [15:0] address, output logic [31:0] rdata);
    logic [32:0] expected;
    transfer(1'b0, address, 32'h0, rdata, expected);
    if (expected[32] && rdata !== expected[31:0]) begin
      fail($sformatf("read of 0x%04h returned 0x%08h, model 0x%08h", address, rdata, expected[31:0]));
    end
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    read_register(address, rdata);
    expect_value($sformatf("register 0x%04h", address), rdata, value);
  endtask

  // compare every status register with the model
  task automatic check_status();
    logic [31:0] rdata;
    read_register(A_IW_STATUS, rdata);
    read_register(A_ECC_FLAGS, rdata);
    read_register(A_ECC_CORR_CNT, rdata);
    read_register(A_ECC_UNCORR_CNT, rdata);
    for (int s = 0; s < NSLICE; s++) begin
      read_register(A_SLICE_FLAGS + 16'(4*s), rdata);
      read_register(A_PERR_CNT + 16'(4*s), rdata);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Instruction and default-table loading

  function automatic logic [SLOT_W-1:0] random_slot(logic allow_idle);
    logic [31:0] roll;
    logic [3:0] mask;
    roll = test_random();
    mask = roll[3:0];
    if (allow_idle && roll[31:24] < 8'd110) begin
      mask = 4'd0;
    end else if (mask == 4'd0) begin
      mask = 4'd15;
    end
    return slot_with_parity({mask, roll[7:4], roll[11:8], roll[14:12]});
  endfunction

  function automatic logic [31:0] random_buffer_word(logic allow_idle);
    return {random_slot(allow_idle), random_slot(allow_idle)};
  endfunction

  task automatic buffer_word(input int slice, input int bank, input int word, input logic [31:0] value);
    write_register(iw_buf_address(slice, bank, word), value);
  endtask

  task automatic commit(input int slice, input int lane, input int bank, input int address);
    write_register(A_IW_COMMIT, iw_commit_value(slice, lane, bank, address));
  endtask

  task automatic fill_buffers();
    for (int s = 0; s < NSLICE; s++) begin
      for (int b = 0; b < NBANK; b++) begin
        for (int w = 0; w < 8; w++) begin
          buffer_word(s, b, w, random_buffer_word(1'b0));
        end
      end
    end
  endtask

  // Lane 0 is loaded first from buffers with every mask set, so that every slot issues
  // whenever lane 0 is valid. The other lanes drift from there with idle slots mixed in.
  task automatic load_instructions();
    $display("%t loading instructions", $time);
    fill_buffers();
    for (int i = 0; i < NGOOD; i++) begin
      for (int s = 0; s < NSLICE; s++) begin
        for (int b = 0; b < NBANK; b++) begin
          buffer_word(s, b, test_range(8), random_buffer_word(1'b0));
          commit(s, 0, b, good_address[i]);
        end
      end
    end
    for (int l = 1; l < NLANE; l++) begin
      for (int i = 0; i < NGOOD; i++) begin
        for (int s = 0; s < NSLICE; s++) begin
          for (int b = 0; b < NBANK; b++) begin
            buffer_word(s, b, test_range(8), random_buffer_word(1'b1));
            buffer_word(s, b, test_range(8), random_buffer_word(1'b1));
            commit(s, l, b, good_address[i]);
          end
        end
      end
    end
    wait_commits();
  endtask

  // one address of one lane in every slice and bank
  task automatic load_address(input int lane, input int address);
    for (int s = 0; s < NSLICE; s++) begin
      for (int b = 0; b < NBANK; b++) begin
        buffer_word(s, b, test_range(8), random_buffer_word(lane != 0));
        commit(s, lane, b, address);
      end
    end
    wait_commits();
  endtask

  task automatic write_entry(input int entry, input logic [5:0] address, input logic [63:0] field);
    write_register(A_DT_STAGE0, field[31:0]);
    write_register(A_DT_STAGE1, field[63:32]);
    write_register(A_DT_STAGE2, {26'h0, address});
    write_register(A_DT_COMMIT, entry);
  endtask

  task automatic load_default_table();
    $display("%t loading the default table", $time);
    for (int e = 0; e < 16; e++) begin
      write_entry(e, good_address[e % NGOOD], {test_random(), test_random()});
    end
  endtask

  // wait until the model and the block have no commit pending
  task automatic wait_commits();
    logic [31:0] rdata;
    int tries;
    tries = 0;
    repeat (8) @(posedge clk);
    while (model.pending != '0 && tries < 50) begin
      repeat (16) @(posedge clk);
      tries++;
    end
    read_register(A_IW_STATUS, rdata);
  endtask

  // driven slot with a chosen immediate select
  function automatic logic [SLOT_W-1:0] select_slot(int select);
    logic [31:0] roll;
    logic [3:0] mask;
    roll = test_random();
    mask = (roll[3:0] == 4'd0) ? 4'd15 : roll[3:0];
    return slot_with_parity({mask, roll[7:4], 4'(select), roll[10:8]});
  endfunction

  // fill one bank buffer so that slot i selects halfword (i + rotation) mod 16
  task automatic select_buffer(input int slice, input int bank, input int rotation);
    int slot;
    for (int w = 0; w < 8; w++) begin
      slot = BANK_SLOTS*bank + 2*w;
      if (slot < NSLOT) begin
        buffer_word(slice, bank, w, {select_slot(slot + 1 + rotation), select_slot(slot + rotation)});
      end
    end
  endtask

  // Lane l writes sweep address (x + 4l) mod 16 in round x, so no two lanes hold the same word. The bank
  // committed last rotates, so that a commit that also wrote another bank leaves a stale word there.
  task automatic load_sweep();
    int bank;
    $display("%t loading %0d sweep addresses in every lane", $time, NSWEEP);
    for (int x = 0; x < NSWEEP; x++) begin
      for (int s = 0; s < NSLICE; s++) begin
        for (int k = 1; k <= NBANK; k++) begin
          bank = (x + k) % NBANK;
          select_buffer(s, bank, x);
          for (int l = 0; l < NLANE; l++) begin
            commit(s, l, bank, sweep_address[(x + 4*l) % NSWEEP]);
          end
        end
      end
    end
    wait_commits();
  endtask

  // ---------------------------------------------------------------------------
  // Common steps

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // let the last result sets reach the status registers
  task automatic settle();
    wait_cycles(24);
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    busy_lanes = '0;
    idle_lanes = '0;
    single_percent = 0;
    double_percent = 0;
    split_errors = 1'b0;
    for (int l = 0; l < NLANE; l++) begin
      force_address[l] = -1;
    end
    use_good_pool();
    use_all_tables();
    settle();
  endtask

  // Both resets fall just after time 0, so the synchronizers see an edge in four-state simulation.
  task automatic start_up();
    $display("%t power-up reset", $time);
    #0.2;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (6) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge cfg_clk);
    monitor_on = 1'b1;
    repeat (3) @(posedge cfg_clk);

    // the power-up core reset leaves the flag set until it is cleared
    check_register(A_IW_STATUS, 32'h0001_0000);
    check_register(A_INFO, INFO_VALUE);
    write_register(A_IW_STATUS, 32'h0001_0000);
    check_register(A_IW_STATUS, 32'h0);
  endtask

  // core reset asserted and released at a falling clk edge
  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    int start;
    int latency;
    load_instructions();
    load_default_table();

    // latency of one isolated result
    byp_quiet = 1'b1;
    wait_cycles(16);
    manual_clear();
    manual_hit_lane(0, good_address[1], '0, '0);
    @(negedge clk);
    start = clk_count + 1;
    manual_armed = 1'b1;
    latency = -1;
    while (latency < 0 && clk_count < start + 20) begin
      @(negedge clk);
      if (issue_count(alu_ctl) != 0) begin
        latency = clk_count - start;
      end
    end
    $display("FIGURE latency_cycles %0d", latency);
    if (latency != 6) begin
      fail($sformatf("latency is %0d cycles, not 6", latency));
    end

    // latency of one bypass word
    @(negedge clk);
    start = clk_count + 1;
    byp_marker_armed = 1'b1;
    latency = -1;
    while (latency < 0 && clk_count < start + 20) begin
      @(negedge clk);
      if (byp_out !== '0) begin
        latency = clk_count - start;
      end
    end
    $display("FIGURE bypass_cycles %0d", latency);
    if (latency != 2) begin
      fail($sformatf("bypass latency is %0d cycles, not 2", latency));
    end
    byp_quiet = 1'b0;

    // sustained traffic on all four lanes
    $display("%t sustained workload", $time);
    busy_lanes = 4'hF;
    hit_percent = 60;
    traffic_on = 1'b1;
    wait_cycles(32);
    @(negedge clk);
    measure_on = 1'b1;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    wait_cycles(4000);
    @(negedge clk);
    measure_on = 1'b0;
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    stop_traffic();
    $display("FIGURE alu_ops_per_cycle %0.2f", real'(measured_ops) / real'(measured_cycles));
    $display("FIGURE alu_slots %0d", NALU);
    $display("FIGURE cycles %0d", measured_cycles);
    if (measured_ops != longint'(NALU) * measured_cycles) begin
      fail("not every ALU issued in every measured cycle");
    end
    check_status();

    // every slot takes every halfword, and every lane reads every sweep address
    load_sweep();
    $display("%t traffic on the sweep addresses", $time);
    for (int i = 0; i < NSWEEP; i++) begin
      hit_pool[i] = sweep_address[i];
    end
    hit_pool_size = NSWEEP;
    valid_percent = 60;
    hit_percent = 85;
    traffic_on = 1'b1;
    wait_cycles(1000);

    // each lane the highest valid lane in turn
    for (int l = 0; l < NLANE - 1; l++) begin
      $display("%t lane %0d on top", $time, l);
      idle_lanes = 4'hF << (l + 1);
      busy_lanes = 4'h1 << l;
      wait_cycles(200);
    end
    stop_traffic();
    $display("%t immediate bits seen at 0 and at 1: %0d of %0d (slot, select and bit)", $time,
             model.immediate_coverage(), NALU * 16 * 16);
    check_status();
  endtask

  task automatic run_idle();
    load_instructions();
    load_default_table();
    $display("%t idle lanes driven with %s values", $time, x_idle ? "unknown" : "random");
    valid_percent = 45;
    hit_percent = 50;
    traffic_on = 1'b1;
    wait_cycles(2000);

    // lane 2 alone, with lane 0 idle
    busy_lanes = 4'b0100;
    idle_lanes = 4'b1011;
    wait_cycles(300);

    // lane 0 idle under busy lanes
    busy_lanes = 4'b1110;
    idle_lanes = 4'b0001;
    wait_cycles(300);
    stop_traffic();

    // no report may come from an idle lane or a miss
    check_register(A_ECC_FLAGS, 32'h0);
    check_register(A_ECC_CORR_CNT, 32'h0);
    check_register(A_ECC_UNCORR_CNT, 32'h0);
    for (int s = 0; s < NSLICE; s++) begin
      check_register(A_SLICE_FLAGS + 16'(4*s), 32'h0);
      check_register(A_PERR_CNT + 16'(4*s), 32'h0);
    end
  endtask

  // Bad parity at bad_address: slice 1 lanes 1 and 2, slice 2 lane 3, slice 3 every lane.
  function automatic logic bad_lane(int slice, int lane);
    return (slice == 1 && (lane == 1 || lane == 2)) || (slice == 2 && lane == 3) || slice == 3;
  endfunction

  task automatic load_bad_parity();
    logic [31:0] word;
    $display("%t loading instructions with bad parity", $time);
    for (int l = 0; l < NLANE; l++) begin
      for (int s = 0; s < NSLICE; s++) begin
        for (int b = 0; b < NBANK; b++) begin
          word = random_buffer_word(l != 0);
          if (bad_lane(s, l) && b == (s + l) % NBANK) begin
            word[16*(l % 2) + 15] = ~word[16*(l % 2) + 15];
          end
          buffer_word(s, b, 3, word);
          commit(s, l, b, bad_address);
        end
      end
    end
    for (int s = 0; s < NSLICE; s++) begin
      for (int b = 0; b < NBANK; b++) begin
        buffer_word(s, b, 3, random_buffer_word(1'b0));
      end
    end
    wait_commits();
  endtask

  // Address 61 + b has one bad slot, in bank b only, for every lane of every slice.
  task automatic load_bank_parity();
    int word;
    logic [31:0] value;
    $display("%t loading one bad bank at each of addresses 61 to 63", $time);
    for (int b = 0; b < NBANK; b++) begin
      for (int s = 0; s < NSLICE; s++) begin
        for (int l = 0; l < NLANE; l++) begin
          word = (s + l) % ((NSLOT - BANK_SLOTS*b >= 16) ? 8 : (NSLOT - BANK_SLOTS*b) / 2);
          value = random_buffer_word(l != 0);
          value[16*(l % 2) + 15] = ~value[16*(l % 2) + 15];
          buffer_word(s, b, word, value);
          for (int k = 0; k < NBANK; k++) begin
            commit(s, l, k, 61 + b);
          end
          buffer_word(s, b, word, random_buffer_word(l != 0));
        end
      end
    end
    wait_commits();
  endtask

  task automatic clear_parity_status();
    for (int s = 0; s < NSLICE; s++) begin
      write_register(A_SLICE_FLAGS + 16'(4*s), 32'hF);
      write_register(A_PERR_CNT + 16'(4*s), 32'h0);
    end
  endtask

  task automatic run_parity();
    logic [31:0] flags;
    logic [31:0] rdata;
    load_instructions();
    load_default_table();
    load_bad_parity();
    check_status();

    // two errors without a clear count two
    $display("%t two parity errors on lane 1", $time);
    for (int i = 0; i < 2; i++) begin
      manual_clear();
      manual_hit_lane(1, bad_address, '0, '0);
      send_manual();
      wait_cycles(5);
    end
    settle();
    check_register(A_PERR_CNT + 16'h4, 32'd2);
    check_register(A_PERR_CNT + 16'hC, 32'd2);
    check_register(A_PERR_CNT + 16'h0, 32'd0);
    check_register(A_SLICE_FLAGS + 16'h4, 32'h2);
    check_register(A_SLICE_FLAGS + 16'hC, 32'h2);

    // an error between the read and the clear is kept
    $display("%t error between status read and clear", $time);
    read_register(A_SLICE_FLAGS + 16'h4, flags);
    manual_clear();
    manual_hit_lane(2, bad_address, '0, '0);
    send_manual();
    settle();
    write_register(A_SLICE_FLAGS + 16'h4, flags);
    check_register(A_SLICE_FLAGS + 16'h4, 32'h4);

    // four lanes in error in one cycle
    manual_clear();
    for (int l = 0; l < NLANE; l++) begin
      manual_hit_lane(l, bad_address, '0, '0);
    end
    send_manual();
    settle();
    check_register(A_PERR_CNT + 16'hC, 32'd7);
    check_status();

    // errors every cycle while the flag is cleared
    $display("%t clears under continuous errors", $time);
    write_register(A_SLICE_FLAGS + 16'h4, 32'hF);
    check_register(A_SLICE_FLAGS + 16'h4, 32'h0);
    busy_lanes = 4'b0100;
    idle_lanes = 4'b1011;
    force_address[2] = bad_address;
    traffic_on = 1'b1;
    wait_cycles(20);
    for (int i = 0; i < 4; i++) begin
      write_register(A_SLICE_FLAGS + 16'h4, 32'h4);
      read_register(A_SLICE_FLAGS + 16'h4, rdata);
      if (rdata[2] !== 1'b1) begin
        fail("a parity flag cleared under continuous errors reads 0");
      end
    end
    stop_traffic();
    check_register(A_SLICE_FLAGS + 16'h4, 32'h4);
    write_register(A_SLICE_FLAGS + 16'h4, 32'h4);
    check_register(A_SLICE_FLAGS + 16'h4, 32'h0);
    check_status();

    // counters clear on any write, flags on ones only
    for (int s = 0; s < NSLICE; s++) begin
      write_register(A_PERR_CNT + 16'(4*s), 32'h0);
      check_register(A_PERR_CNT + 16'(4*s), 32'h0);
      write_register(A_SLICE_FLAGS + 16'(4*s), 32'h0);
      read_register(A_SLICE_FLAGS + 16'(4*s), rdata);
      write_register(A_SLICE_FLAGS + 16'(4*s), 32'hFFFF_FFFF);
      check_register(A_SLICE_FLAGS + 16'(4*s), 32'h0);
    end

    // mixed traffic with a share of bad instructions
    $display("%t mixed traffic with parity errors", $time);
    hit_pool[NGOOD] = int'(bad_address);
    hit_pool_size = NGOOD + 1;
    valid_percent = 60;
    hit_percent = 70;
    traffic_on = 1'b1;
    wait_cycles(2000);
    stop_traffic();
    check_status();

    // each lane alone on the three bad banks, in every slice
    load_bank_parity();
    clear_parity_status();
    for (int l = 0; l < NLANE; l++) begin
      $display("%t lane %0d reads a bad word in each bank", $time, l);
      for (int b = 0; b < NBANK; b++) begin
        manual_clear();
        manual_hit_lane(l, 61 + b, '0, '0);
        send_manual();
      end
      settle();
      for (int s = 0; s < NSLICE; s++) begin
        check_register(A_SLICE_FLAGS + 16'(4*s), 32'h1 << l);
        check_register(A_PERR_CNT + 16'(4*s), 32'd3);
      end
      clear_parity_status();
    end

    // all four lanes on different bad banks in one cycle
    manual_clear();
    for (int l = 0; l < NLANE; l++) begin
      manual_hit_lane(l, 61 + (l + 1) % NBANK, '0, '0);
    end
    send_manual();
    settle();
    for (int s = 0; s < NSLICE; s++) begin
      check_register(A_SLICE_FLAGS + 16'(4*s), 32'hF);
      check_register(A_PERR_CNT + 16'(4*s), 32'd4);
    end
    check_status();
  endtask

  task automatic run_ecc();
    logic [31:0] rdata;
    logic [HALF_W-1:0] flips [2];
    int doubles;
    int first;
    int second;
    int saturate_cycles;
    load_instructions();
    load_default_table();

    // In slice 0, lane 3 drives every slot and its selects reach all 16 halfwords, so every field bit shows.
    for (int b = 0; b < NBANK; b++) begin
      select_buffer(0, b, 0);
      for (int i = 0; i < NGOOD; i++) begin
        commit(0, 3, b, good_address[i]);
      end
    end
    wait_commits();

    // every bit position of every half, one error each, with the offset showing the flipped bit of one half
    $display("%t single-bit errors at every position", $time);
    for (int pass = 0; pass < 2; pass++) begin
      for (int position = 0; position < HALF_W; position++) begin
        manual_clear();
        for (int l = 0; l < NLANE; l++) begin
          for (int h = 0; h < 2; h++) begin
            flips[h] = '0;
            flips[h][(position + 9 * (2*l + h)) % HALF_W] = 1'b1;
          end
          manual_hit_lane(l, good_address[test_range(NGOOD)], flips[0], flips[1]);
          first = (position + 9 * (2*l + pass)) % HALF_W;
          manual_offset[OFFSET_W*l +: OFFSET_W] = (first < 64) ? 4*pass + first / 16 : test_random();
        end
        send_manual();
      end
    end
    settle();
    check_register(A_ECC_FLAGS, 32'h0000_00FF);
    check_register(A_ECC_CORR_CNT, 32'd1152);
    check_register(A_ECC_UNCORR_CNT, 32'd0);

    // flags clear bit by bit
    write_register(A_ECC_FLAGS, 32'h0000_0F0F);
    check_register(A_ECC_FLAGS, 32'h0000_00F0);
    write_register(A_ECC_FLAGS, 32'h0000_0000);
    check_register(A_ECC_FLAGS, 32'h0000_00F0);
    write_register(A_ECC_FLAGS, 32'hFFFF_FFFF);
    check_register(A_ECC_FLAGS, 32'h0);

    // double-bit errors on random halves
    $display("%t double-bit errors", $time);
    doubles = 0;
    for (int i = 0; i < 40; i++) begin
      manual_clear();
      for (int l = 0; l < NLANE; l++) begin
        for (int h = 0; h < 2; h++) begin
          flips[h] = '0;
          if (test_range(2) == 1) begin
            first = test_range(HALF_W);
            second = (first + 1 + test_range(HALF_W - 1)) % HALF_W;
            flips[h][first] = 1'b1;
            flips[h][second] = 1'b1;
            doubles++;
          end
        end
        if (test_range(4) != 0) begin
          manual_hit_lane(l, good_address[test_range(NGOOD)], flips[0], flips[1]);
        end else begin
          doubles -= (flips[0] != '0) + (flips[1] != '0);
        end
      end
      send_manual();
    end
    settle();
    check_register(A_ECC_UNCORR_CNT, doubles);
    check_register(A_ECC_CORR_CNT, 32'd1152);
    read_register(A_ECC_FLAGS, rdata);
    write_register(A_ECC_CORR_CNT, 32'h0);
    check_register(A_ECC_CORR_CNT, 32'h0);
    write_register(A_ECC_UNCORR_CNT, 32'h0000_1234);
    check_register(A_ECC_UNCORR_CNT, 32'h0);
    write_register(A_ECC_FLAGS, 32'h0000_FFFF);

    // random traffic with errors
    $display("%t random traffic with errors", $time);
    valid_percent = 70;
    hit_percent = 70;
    single_percent = 8;
    double_percent = 4;
    traffic_on = 1'b1;
    wait_cycles(3000);
    stop_traffic();
    check_status();

    // both counters stop at 0xFFFF, each taking four halves a cycle
    if (!$value$plusargs("saturate=%d", saturate_cycles)) begin
      saturate_cycles = 16400;
    end
    $display("%t counters to saturation over %0d cycles", $time, saturate_cycles);
    write_register(A_ECC_CORR_CNT, 32'h0);
    write_register(A_ECC_UNCORR_CNT, 32'h0);
    busy_lanes = 4'hF;
    hit_percent = 100;
    split_errors = 1'b1;
    traffic_on = 1'b1;
    wait_cycles(saturate_cycles);
    stop_traffic();
    check_status();
    if (saturate_cycles >= 16400) begin
      check_register(A_ECC_CORR_CNT, 32'h0000_FFFF);
      check_register(A_ECC_UNCORR_CNT, 32'h0000_FFFF);
    end
  endtask

  task automatic run_commit();
    logic [31:0] rdata;
    load_instructions();
    load_default_table();
    load_address(1, spare_address);
    load_address(1, spare2_address);

    // lane 1 busy in every cycle, table 15 left out of the misses
    $display("%t commit on a busy lane", $time);
    busy_lanes = 4'b0010;
    valid_percent = 50;
    table_pool_size = 15;
    traffic_on = 1'b1;
    wait_cycles(20);
    buffer_word(2, 1, 0, random_buffer_word(1'b1));
    buffer_word(2, 1, 5, random_buffer_word(1'b1));
    commit(2, 1, 1, spare_address);
    wait_cycles(100);
    check_register(A_IW_STATUS, 32'h0000_0004);
    wait_cycles(300);
    check_register(A_IW_STATUS, 32'h0000_0004);

    // the register port keeps serving
    write_entry(15, good_address[2], {test_random(), test_random()});
    read_register(dt_entry_address(15, 0), rdata);
    read_register(dt_entry_address(15, 1), rdata);
    read_register(dt_entry_address(15, 2), rdata);
    read_register(A_ECC_FLAGS, rdata);

    // overrun from a buffer write and from a commit
    buffer_word(2, 0, 3, random_buffer_word(1'b1));
    check_register(A_IW_STATUS, 32'h0000_0404);
    write_register(A_IW_STATUS, 32'h0000_0400);
    check_register(A_IW_STATUS, 32'h0000_0004);
    commit(2, 1, 0, spare2_address);
    check_register(A_IW_STATUS, 32'h0000_0404);
    write_register(A_IW_STATUS, 32'hFFFF_FFFF);
    check_register(A_IW_STATUS, 32'h0000_0004);
    buffer_word(0, 0, 2, random_buffer_word(1'b0));
    check_register(A_IW_STATUS, 32'h0000_0004);

    // one idle cycle lets the write through
    $display("%t one idle cycle on lane 1", $time);
    @(negedge clk);
    skip_lanes = 4'b0010;
    wait_cycles(100);
    check_register(A_IW_STATUS, 32'h0);
    force_address[1] = spare_address;
    wait_cycles(500);
    force_address[1] = -1;

    // cancel drops the commit
    $display("%t cancel", $time);
    buffer_word(0, 2, 6, random_buffer_word(1'b1));
    buffer_word(0, 2, 1, random_buffer_word(1'b0));
    buffer_word(0, 1, 5, random_buffer_word(1'b0));
    commit(0, 1, 2, spare2_address);
    check_register(A_IW_STATUS, 32'h0000_0001);
    write_register(A_IW_CANCEL, 32'h0000_0010);
    check_register(A_IW_STATUS, 32'h0);
    @(negedge clk);
    skip_lanes = 4'b0010;
    wait_cycles(50);
    write_register(A_IW_CANCEL, 32'h0000_0003);

    // Word 1 of the bank 2 buffer is new, so a cancelled commit that landed would show.
    force_address[1] = spare2_address;
    wait_cycles(300);
    force_address[1] = -1;

    // the cancel left the buffers as they were
    commit(0, 1, 1, spare2_address);
    @(negedge clk);
    skip_lanes = 4'b0010;
    wait_cycles(100);
    check_register(A_IW_STATUS, 32'h0);
    force_address[1] = spare2_address;
    wait_cycles(300);
    force_address[1] = -1;

    // the buffer word dropped by the overrun must not reach the memory
    commit(2, 1, 0, spare_address);
    @(negedge clk);
    skip_lanes = 4'b0010;
    wait_cycles(100);
    check_register(A_IW_STATUS, 32'h0);
    force_address[1] = spare_address;
    wait_cycles(300);
    force_address[1] = -1;

    // every slice pending at once on busy lane 3
    $display("%t commits pending in every slice", $time);
    busy_lanes = 4'b1010;
    wait_cycles(10);
    for (int s = 0; s < NSLICE; s++) begin
      commit(s, 3, 0, spare_address);
    end
    check_register(A_IW_STATUS, 32'h0000_000F);
    for (int s = 0; s < NSLICE; s++) begin
      buffer_word(s, 1, 7, random_buffer_word(1'b1));
    end
    check_register(A_IW_STATUS, 32'h0000_0F0F);
    for (int s = 0; s < NSLICE; s++) begin
      write_register(A_IW_STATUS, 32'h100 << s);
      read_register(A_IW_STATUS, rdata);
    end
    write_register(A_IW_CANCEL, 32'h1);
    write_register(A_IW_CANCEL, 32'h3);
    check_register(A_IW_STATUS, 32'h0000_0005);
    @(negedge clk);
    skip_lanes = 4'b1000;
    wait_cycles(100);
    check_register(A_IW_STATUS, 32'h0);
    stop_traffic();
    check_status();
  endtask

  task automatic run_core_reset();
    logic [31:0] rdata;
    int start;
    load_instructions();
    load_default_table();
    load_address(1, spare_address);

    // status to clear: errors, a pending commit and an overrun
    valid_percent = 70;
    busy_lanes = 4'b0010;
    single_percent = 5;
    traffic_on = 1'b1;
    wait_cycles(300);
    single_percent = 0;
    settle();
    check_status();
    buffer_word(3, 0, 1, random_buffer_word(1'b1));
    commit(3, 1, 0, spare_address);
    buffer_word(3, 0, 2, random_buffer_word(1'b1));
    check_register(A_IW_STATUS, 32'h0000_0808);

    // reset in mid-traffic, then an access in the first cfg_clk cycle after it
    $display("%t core reset under traffic", $time);
    core_reset(10);
    check_register(A_IW_STATUS, 32'h0001_0000);
    check_status();
    force_address[1] = spare_address;
    wait_cycles(200);
    force_address[1] = -1;

    // reset at four points of a transfer in flight, reads and writes in turn
    for (int delay = 0; delay < 4; delay++) begin
      $display("%t core reset %0d cfg_clk cycles into a %s", $time, delay, delay % 2 ? "write" : "read");
      fork
        if (delay % 2 == 0) begin
          read_register(dt_entry_address(7 + delay, delay), rdata);
        end else begin
          write_register(A_DT_STAGE1, 32'h5A5A_0FF0 + delay);
        end
        begin
          @(posedge reg_req);
          repeat (delay) @(posedge cfg_clk);
          #0.7;
          core_reset(40);
        end
      join
      if (delay % 2 == 1) begin
        check_register(A_DT_STAGE1, 32'h5A5A_0FF0 + delay);
      end
    end

    // a request raised during the reset waits for the release
    $display("%t request during core reset", $time);
    fork
      core_reset(60);
      begin
        repeat (2) @(posedge cfg_clk);
        read_register(dt_entry_address(9, 1), rdata);
        if (rst_n !== 1'b1) begin
          fail("a read completed during the core reset");
        end
      end
    join

    // the first result taken after a reset is the one sampled on the fifth edge
    $display("%t first result after the core reset", $time);
    stop_traffic();
    core_reset(8);
    start = clk_count;
    manual_clear();
    manual_hit_lane(0, good_address[0], '0, '0);
    repeat (2) @(negedge clk);
    manual_armed = 1'b1;
    @(negedge clk);
    manual_clear();
    manual_hit_lane(0, good_address[2], '0, '0);
    manual_armed = 1'b1;
    while (clk_count < start + 9) begin
      @(negedge clk);
    end
    if (alu_ctl !== '0) begin
      fail("a result sampled on the fourth edge after the reset reached alu_ctl");
    end
    @(negedge clk);
    if (issue_count(alu_ctl) == 0) begin
      fail("the result sampled on the fifth edge after the reset did not reach alu_ctl");
    end
    settle();
    check_status();
    run_lost_commit();
    run_held_request();
    run_held_clear();
    run_waiting_commit();
    run_dt_commit_reset();
    run_buffer_write_reset();
  endtask

  // A core reset drops the commit that busy lane 2 holds pending, and IW_STATUS must say so.
  task automatic run_lost_commit();
    logic [31:0] rdata;
    $display("%t core reset with a commit pending on busy lane 2", $time);
    load_address(2, lost_address);
    write_register(A_IW_STATUS, 32'h0001_0000);
    busy_lanes = 4'b0100;
    valid_percent = 50;
    traffic_on = 1'b1;
    wait_cycles(20);
    for (int w = 0; w < 8; w++) begin
      buffer_word(1, 1, w, random_buffer_word(1'b1));
    end
    commit(1, 2, 1, lost_address);
    wait_cycles(50);
    check_register(A_IW_STATUS, 32'h0000_0002);
    core_reset(10);
    check_register(A_IW_STATUS, 32'h0001_0000);

    // the flag stays until a one is written to it
    read_register(A_INFO, rdata);
    write_register(A_IW_STATUS, 32'hFFFE_FFFF);
    write_register(A_DT_STAGE0, 32'h0001_0000);
    check_register(A_IW_STATUS, 32'h0001_0000);
    check_register(A_DT_STAGE0, 32'h0001_0000);

    // the old word still runs at the address
    force_address[2] = lost_address;
    wait_cycles(200);
    force_address[2] = -1;

    // clear the flag and commit again from the buffer, which the reset kept
    write_register(A_IW_STATUS, 32'h0001_0000);
    check_register(A_IW_STATUS, 32'h0);
    commit(1, 2, 1, lost_address);
    check_register(A_IW_STATUS, 32'h0000_0002);
    @(negedge clk);
    skip_lanes = 4'b0100;
    wait_cycles(100);
    check_register(A_IW_STATUS, 32'h0);
    force_address[2] = lost_address;
    wait_cycles(200);
    stop_traffic();
    check_status();
  endtask

  // pulse rst_n from delay cfg_clk cycles after the next acknowledge
  task automatic reset_after_ack(input int delay, input int cycles);
    @(posedge reg_ack);
    repeat (delay) @(posedge cfg_clk);
    core_reset(cycles);
  endtask

  // hold reg_req for 60 cycles after the acknowledge of a write, while rst_n pulses
  task automatic write_across_reset(input logic [15:0] address, input logic [31:0] wdata, input int delay,
                                    input int cycles);
    port_hold = 59;
    fork
      write_register(address, wdata);
      reset_after_ack(delay, cycles);
    join
    port_hold = 0;
  endtask

  // The host keeps reg_req high for 2 to 17 cycles after the acknowledge of a write to DT_STAGE0 while rst_n
  // pulses from the next cycle, and raises the next transfer as soon as it sees reg_ack low. That transfer must
  // be answered by its own access, and the held write must not be made again.
  task automatic run_held_request();
    logic [31:0] first;
    logic [32:0] staged;
    logic next_read;
    int cycles;
    $display("%t requests held across a core reset, each followed at once by the next", $time);
    for (int pass = 0; pass < 3; pass++) begin
      next_read = (pass == 2);
      for (int hold = 2; hold <= 17; hold++) begin
        cycles = 8 + (hold + 3*pass) % 8;
        staged = model.read_value(A_DT_STAGE0);
        first = test_random();
        if (first == staged[31:0]) begin
          first = ~first;
        end
        port_hold = hold - 1;
        fork
          begin
            write_register(A_DT_STAGE0, first);
            port_hold = 0;
            if (next_read) begin
              check_register(A_DT_STAGE0, first);
            end else begin
              write_register(A_DT_STAGE0, ~first);
            end
          end
          reset_after_ack(1, cycles);
        join
        if (!next_read) begin
          check_register(A_DT_STAGE0, ~first);
        end
      end
    end
    check_status();
  endtask

  // A write that clears IW_STATUS.core_reset while a commit waits on busy lane 2, and then a commit, are each
  // held for 60 cycles after their acknowledge while rst_n pulses for 40 to 60 clk cycles. The reset must drop
  // the commit and set the flag, and neither write may be made again after the release.
  task automatic run_held_clear();
    $display("%t writes held for 60 cycles across a long core reset", $time);
    busy_lanes = 4'b0100;
    valid_percent = 50;
    traffic_on = 1'b1;
    wait_cycles(20);
    for (int delay = 1; delay <= 4; delay++) begin
      for (int cycles = 40; cycles <= 60; cycles += 10) begin
        write_register(A_IW_STATUS, 32'h0001_0000);
        commit(1, 2, 1, lost_address);
        check_register(A_IW_STATUS, 32'h0000_0002);
        write_across_reset(A_IW_STATUS, 32'h0001_0000, delay, cycles);
        check_register(A_IW_STATUS, 32'h0001_0000);
        write_across_reset(A_IW_COMMIT, iw_commit_value(1, 2, 1, lost_address), delay, cycles);
        check_register(A_IW_STATUS, 32'h0001_0000);
      end
    end
    stop_traffic();
    check_status();
  endtask

  // A commit waits for its acknowledge while rst_n is low for 4 or 7 clk cycles, falling 0 to 15 clk cycles
  // after reg_req rises. It must be made once, either before the reset, which drops it, or after the release,
  // where it waits on busy lane 3. IW_STATUS must never show an overrun, and a commit whose reg_req was first
  // sampled in the reset must be made after the release.
  task automatic run_waiting_commit();
    logic [31:0] rdata;
    logic [32:0] expected;
    logic [31:0] waiting;
    logic sampled_in_reset;
    int slice;
    int made_after;
    int sampled;
    int dropped;
    $display("%t commits waiting across a short core reset", $time);
    busy_lanes = 4'b1000;
    valid_percent = 50;
    traffic_on = 1'b1;
    wait_cycles(20);
    made_after = 0;
    sampled = 0;
    dropped = 0;
    for (int cycles = 4; cycles <= 7; cycles += 3) begin
      for (int delay = 0; delay < 16; delay++) begin
        slice = delay % NSLICE;
        waiting = 32'h0001_0000 | (32'h1 << slice);
        fork
          commit(slice, 3, 0, spare2_address);
          begin
            @(posedge reg_req);
            repeat (delay) @(posedge clk);
            core_reset(cycles);
          end
          begin
            @(posedge reg_req);
            @(posedge cfg_clk);
            sampled_in_reset = !rst_n;
          end
        join

        // read the status without the model, which cannot tell the two outcomes apart
        transfer(1'b0, A_IW_STATUS, 32'h0, rdata, expected);
        sampled += sampled_in_reset;
        if (rdata === waiting) begin
          made_after++;
        end else if (rdata === 32'h0001_0000 && sampled_in_reset) begin
          fail($sformatf("a commit to slice %0d that was first sampled in the core reset was dropped", slice));
        end else if (rdata === 32'h0001_0000) begin
          dropped++;
        end else begin
          fail($sformatf("IW_STATUS reads 0x%08h after a commit to slice %0d, rst_n low for %0d cycles from %0d",
                         rdata, slice, cycles, delay));
        end

        // cancel in the block and the model alike, and clear the flag
        write_register(A_IW_CANCEL, 32'(slice));
        write_register(A_IW_STATUS, 32'h0001_0F00);
        check_register(A_IW_STATUS, 32'h0);
      end
    end
    $display("%t commit made after the release %0d times (%0d sampled in the reset), dropped by it %0d times",
             $time, made_after, sampled, dropped);
    if (made_after == 0 || dropped == 0 || sampled == 0) begin
      fail("the resets did not fall on both sides of the commit");
    end
    stop_traffic();
    check_status();
  endtask

  // Sweeps of a core reset across one write. In each reset length, rst_n falls at each of the 16 clk cycles
  // from the rise of reg_req and once just after reg_ack.
  localparam int RESET_DELAYS = 16;
  localparam int RESET_ROUNDS = 2 * (RESET_DELAYS + 1);

  realtime reset_fall_time = 0.0;
  int fell_before_take = 0;
  int fell_before_ack = 0;
  int fell_after_ack = 0;

  always @(negedge rst_n) reset_fall_time = $realtime;

  function automatic int round_delay(int round);
    return round % (RESET_DELAYS + 1);
  endfunction

  function automatic int round_cycles(int round);
    return (round <= RESET_DELAYS) ? 8 : 15;
  endfunction

  function automatic string round_name(int round);
    if (round_delay(round) == RESET_DELAYS) begin
      return $sformatf("round %0d (rst_n low %0d clk cycles from just after reg_ack)", round,
                       round_cycles(round));
    end
    return $sformatf("round %0d (rst_n low %0d clk cycles from %0d clk cycles after reg_req)", round,
                     round_cycles(round), round_delay(round));
  endfunction

  // Pulse rst_n for one round, and note whether it fell before the port took the request, before reg_ack
  // or after it.
  task automatic reset_round(input int round);
    realtime take_time;
    realtime ack_time;
    fork
      begin
        if (round_delay(round) == RESET_DELAYS) begin
          reset_after_ack(0, round_cycles(round));
        end else begin
          @(posedge reg_req);
          repeat (round_delay(round)) @(posedge clk);
          core_reset(round_cycles(round));
        end
      end
      begin
        @(posedge reg_req);
        @(posedge cfg_clk);
        take_time = $realtime;
        @(posedge reg_ack);
        ack_time = $realtime;
      end
    join
    if (reset_fall_time < take_time) begin
      fell_before_take++;
    end else if (reset_fall_time < ack_time) begin
      fell_before_ack++;
    end else begin
      fell_after_ack++;
    end
  endtask

  task automatic report_rounds(input string sweep);
    $display("%t %0s: rst_n fell before reg_req was taken in %0d rounds, before reg_ack in %0d, after it in %0d",
             $time, sweep, fell_before_take, fell_before_ack, fell_after_ack);
    if (fell_before_take == 0 || fell_before_ack == 0 || fell_after_ack == 0) begin
      fail($sformatf("%0s: the resets did not fall on every side of the transfer", sweep));
    end
    fell_before_take = 0;
    fell_before_ack = 0;
    fell_after_ack = 0;
  endtask

  // A DT_COMMIT meets the swept core reset, with the three staging registers written beforehand to values that
  // differ from the entry. Staging registers and table keep their contents through the reset, so the entry
  // must read back as staged in every round.
  task automatic run_dt_commit_reset();
    int entry;
    logic missed;
    logic [32:0] expected;
    logic [31:0] old_words [3];
    logic [31:0] new_words [3];
    logic [31:0] read_words [3];
    logic [5:0] address;
    $display("%t core resets across a default-table commit", $time);
    for (int round = 0; round < RESET_ROUNDS; round++) begin
      entry = round % 16;
      for (int k = 0; k < 3; k++) begin
        expected = model.read_value(dt_entry_address(entry, k));
        old_words[k] = expected[31:0];
      end
      address = good_address[round % NGOOD];
      if (address == old_words[2][5:0]) begin
        address = good_address[(round + 1) % NGOOD];
      end
      new_words[0] = ~old_words[0];
      new_words[1] = ~old_words[1];
      new_words[2] = {26'h0, address};
      write_register(A_DT_STAGE0, new_words[0]);
      write_register(A_DT_STAGE1, new_words[1]);
      write_register(A_DT_STAGE2, new_words[2]);
      fork
        write_register(A_DT_COMMIT, entry);
        reset_round(round);
      join

      // read the entry back
      missed = 1'b0;
      for (int k = 0; k < 3; k++) begin
        transfer(1'b0, dt_entry_address(entry, k), 32'h0, read_words[k], expected);
        missed = missed || read_words[k] !== new_words[k];
      end
      if (missed) begin
        fail($sformatf("DT_COMMIT %0s: entry %0d reads %h %h %h, staged %h %h %h", round_name(round), entry,
                       read_words[2], read_words[1], read_words[0], new_words[2], new_words[1], new_words[0]));

        // commit again outside the reset, so that later rounds start from the model's entry
        write_register(A_DT_COMMIT, entry);
      end
    end
    report_rounds("default-table commit");
    check_register(A_IW_STATUS, 32'h0001_0000);
    write_register(A_IW_STATUS, 32'h0001_0000);
  endtask

  // controls of a slot, which do not depend on the immediate
  function automatic logic [15:0] slot_controls(logic [SLOT_W-1:0] slot);
    logic [CTL_W-1:0] word;
    word = alu_word(slot, 16'h0);
    return word[15:0];
  endfunction

  // One IW_BUF word write to a slice with nothing pending meets the swept core reset. After the release the
  // buffer is committed to the spare address of idle lane 1, and a result of lane 1 at that address must issue
  // the new word's two slots, whose controls differ from the old word's.
  task automatic run_buffer_write_reset();
    int slice;
    int bank;
    int word;
    int alu;
    int start;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] issued;
    logic [31:0] written;
    logic [31:0] rdata;
    logic [32:0] expected;
    logic [WORD_W-1:0] buffer;
    $display("%t core resets across a buffer word write", $time);
    for (int round = 0; round < RESET_ROUNDS; round++) begin
      slice = round % NSLICE;
      bank = (round / NSLICE) % NBANK;
      word = (round / 2) % bank_words(bank);
      buffer = model.write_buffer[NBANK*slice + bank];
      old_word = buffer[32*word +: 32];
      do begin
        new_word = random_buffer_word(1'b0);
      end while (slot_controls(new_word[15:0]) == slot_controls(old_word[15:0]) ||
                 slot_controls(new_word[31:16]) == slot_controls(old_word[31:16]));
      fork
        buffer_word(slice, bank, word, new_word);
        reset_round(round);
      join

      // clear the flag and commit
      write_register(A_IW_STATUS, 32'h0001_0000);
      commit(slice, 1, bank, spare_address);
      transfer(1'b0, A_IW_STATUS, 32'h0, rdata, expected);
      if (rdata !== 32'h0) begin
        fail($sformatf("IW_BUF %0s: IW_STATUS reads 0x%08h after the commit to slice %0d", round_name(round),
                       rdata, slice));
      end

      // send one result of lane 1 to the spare address, and take alu_ctl six cycles later
      manual_clear();
      manual_hit_lane(1, spare_address, '0, '0);
      @(negedge clk);
      start = clk_count + 1;
      manual_armed = 1'b1;
      while (clk_count < start + 6) begin
        @(negedge clk);
      end
      alu = NSLOT*slice + BANK_SLOTS*bank + 2*word;
      issued = {alu_ctl[CTL_W*(alu + 1) +: 16], alu_ctl[CTL_W*alu +: 16]};
      written = {slot_controls(new_word[31:16]), slot_controls(new_word[15:0])};
      if (issued !== written) begin
        fail($sformatf("IW_BUF %0s: slice %0d bank %0d word %0d issues controls %h, written %h",
                       round_name(round), slice, bank, word, issued, written));

        // write the word and commit again outside the reset, so that later rounds start from the model's memory
        buffer_word(slice, bank, word, new_word);
        commit(slice, 1, bank, spare_address);
        wait_cycles(8);
      end
    end
    report_rounds("buffer word write");
    check_register(A_IW_STATUS, 32'h0);
    check_status();
  endtask

  task automatic run_cfg_reset();
    logic [31:0] entry3;
    logic [31:0] entry5;
    logic [32:0] value;
    load_instructions();
    load_default_table();
    load_address(1, spare_address);
    value = model.read_value(dt_entry_address(3, 0));
    entry3 = value[31:0];
    value = model.read_value(dt_entry_address(5, 0));
    entry5 = value[31:0];

    // traffic, errors and a pending commit on busy lane 1
    valid_percent = 70;
    busy_lanes = 4'b0010;
    single_percent = 5;
    double_percent = 2;
    traffic_on = 1'b1;
    wait_cycles(300);
    single_percent = 0;
    double_percent = 0;
    settle();
    check_status();
    buffer_word(2, 0, 4, random_buffer_word(1'b1));
    commit(2, 1, 0, spare_address);
    check_register(A_IW_STATUS, 32'h0000_0004);

    // reset in the middle of a read
    $display("%t register-port reset during a read", $time);
    @(posedge cfg_clk);
    reg_req <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= dt_entry_address(3, 0);
    ack_expected = 1'b1;
    transfer_write = 1'b0;
    repeat (2) @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    @(posedge cfg_clk);
    reg_req <= 1'b0;
    repeat (2) @(negedge cfg_clk);
    ack_expected = 1'b0;
    repeat (3) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    check_register(dt_entry_address(5, 0), entry5);

    // reset while the acknowledge is high
    $display("%t register-port reset with reg_ack high", $time);
    @(posedge cfg_clk);
    reg_req <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= dt_entry_address(3, 0);
    ack_expected = 1'b1;
    transfer_write = 1'b0;
    do begin
      @(negedge cfg_clk);
    end while (reg_ack !== 1'b1);
    expect_value("read before the register-port reset", reg_rdata, entry3);
    cfg_rst_n = 1'b0;
    @(posedge cfg_clk);
    reg_req <= 1'b0;
    repeat (2) @(negedge cfg_clk);
    ack_expected = 1'b0;
    repeat (2) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    check_register(dt_entry_address(5, 0), entry5);
    check_register(A_INFO, INFO_VALUE);

    // reset in the middle of a write, which may or may not land
    @(posedge cfg_clk);
    reg_req <= 1'b1;
    reg_write <= 1'b1;
    reg_addr <= A_DT_STAGE0;
    reg_wdata <= 32'hDEAD_0001;
    ack_expected = 1'b1;
    transfer_write = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    @(posedge cfg_clk);
    reg_req <= 1'b0;
    repeat (2) @(negedge cfg_clk);
    ack_expected = 1'b0;
    repeat (4) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    write_register(A_DT_STAGE0, 32'h0BAD_F00D);
    check_register(A_DT_STAGE0, 32'h0BAD_F00D);

    // the core kept its status and its pending commit
    check_register(A_IW_STATUS, 32'h0000_0004);
    check_status();
    @(negedge clk);
    skip_lanes = 4'b0010;
    wait_cycles(100);
    check_register(A_IW_STATUS, 32'h0);
    force_address[1] = spare_address;
    wait_cycles(300);
    force_address[1] = -1;

    // reset with no transfer under way
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (4) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    check_register(A_INFO, INFO_VALUE);
    run_dt_commit_cut();
    stop_traffic();
    check_status();
  endtask

  // Drop cfg_rst_n 20 ps before each of the first twelve clk edges of a DT_COMMIT transfer, under misses on the
  // entry. Each time the entry must read back, and reach alu_ctl, as the whole old or the whole new entry.
  task automatic run_dt_commit_cut();
    int entry;
    int landed;
    logic [31:0] rdata;
    logic [32:0] expected;
    logic [31:0] old_words [3];
    logic [31:0] new_words [3];
    logic [31:0] read_words [3];
    logic is_old;
    logic is_new;
    logic [63:0] field;
    logic [5:0] address;
    entry = 11;
    landed = 0;
    $display("%t register-port reset before a clk edge during a default-table commit", $time);
    table_pool[0] = entry;
    table_pool_size = 1;
    hit_percent = 30;
    for (int edges = 0; edges < 12; edges++) begin
      for (int k = 0; k < 3; k++) begin
        expected = model.read_value(dt_entry_address(entry, k));
        old_words[k] = expected[31:0];
      end
      address = good_address[(edges + 1) % NGOOD];
      if (address == old_words[2][5:0]) begin
        address = good_address[(edges + 2) % NGOOD];
      end
      field = {~old_words[1], ~old_words[0]};
      new_words[0] = field[31:0];
      new_words[1] = field[63:32];
      new_words[2] = {26'h0, address};
      write_register(A_DT_STAGE0, field[31:0]);
      write_register(A_DT_STAGE1, field[63:32]);
      write_register(A_DT_STAGE2, {26'h0, address});

      // raise the commit by hand, and cut it with the reset
      @(posedge cfg_clk);
      reg_req <= 1'b1;
      reg_write <= 1'b1;
      reg_addr <= A_DT_COMMIT;
      reg_wdata <= entry;
      ack_expected = 1'b1;
      transfer_write = 1'b1;
      model.access_begin(1'b1, A_DT_COMMIT, entry);
      dt_new_seen = 1'b0;
      @(posedge cfg_clk);
      repeat (edges) @(posedge clk);
      #(clk_period_ns - 0.02);
      cfg_rst_n = 1'b0;
      @(posedge cfg_clk);
      reg_req <= 1'b0;
      repeat (2) @(negedge cfg_clk);
      ack_expected = 1'b0;
      repeat (3) @(negedge cfg_clk);
      cfg_rst_n = 1'b1;

      // read the entry back without the model, which does not know the outcome yet
      is_old = 1'b1;
      is_new = 1'b1;
      for (int k = 0; k < 3; k++) begin
        transfer(1'b0, dt_entry_address(entry, k), 32'h0, read_words[k], expected);
        is_old = is_old && read_words[k] === old_words[k];
        is_new = is_new && read_words[k] === new_words[k];
      end
      if (is_new) begin
        model.write_value(A_DT_COMMIT, entry);
        landed++;
      end else if (is_old) begin
        model.other_active = 1'b0;
      end else begin
        fail($sformatf("entry %0d reads %h %h %h, neither the old nor the new entry", entry, read_words[2],
                       read_words[1], read_words[0]));
        model.write_value(A_DT_COMMIT, entry);
      end
    end
    $display("%t the commit landed %0d times of 12 and was abandoned %0d times", $time, landed, 12 - landed);
    if (landed == 0 || landed == 12) begin
      fail("the resets did not fall on both sides of the commit's decode");
    end
    use_all_tables();
    check_register(A_IW_STATUS, 32'h0);
  endtask

  task automatic run_dt_update();
    int entry;
    int updates;
    logic [31:0] rdata;
    load_instructions();
    load_default_table();
    entry = 6;

    // continuous misses on one table on every lane
    $display("%t default-table updates under misses on table %0d", $time, entry);
    busy_lanes = 4'hF;
    hit_percent = 0;
    table_pool[0] = entry;
    table_pool_size = 1;
    traffic_on = 1'b1;
    updates = 0;
    for (int i = 0; i < 12; i++) begin
      if (i == 8) begin
        hit_percent = 50;
      end
      wait_cycles(20 + test_range(80));
      write_entry(entry, good_address[(i + 1) % NGOOD], {test_random(), test_random()});
      updates++;
    end
    wait_cycles(50);
    stop_traffic();
    $display("%t %0d updates, %0d result sets saw the new entry and %0d the old one before reg_ack",
             $time, updates, dt_new_sets, dt_old_sets);
    for (int k = 0; k < 3; k++) begin
      read_register(dt_entry_address(entry, k), rdata);
    end
    check_status();
  endtask

  task automatic run_regmap();
    logic [31:0] rdata;
    logic [31:0] value;
    logic [15:0] unmapped [20];

    // reset values
    $display("%t reset values", $time);
    for (int k = 0; k < 4; k++) begin
      check_register(A_INFO + 16'(k), INFO_VALUE);
    end
    check_register(A_IW_STATUS, 32'h0);
    check_register(A_ECC_FLAGS, 32'h0);
    check_register(A_ECC_CORR_CNT, 32'h0);
    check_register(A_ECC_UNCORR_CNT, 32'h0);
    for (int s = 0; s < NSLICE; s++) begin
      check_register(A_SLICE_FLAGS + 16'(4*s), 32'h0);
      check_register(A_PERR_CNT + 16'(4*s), 32'h0);
    end

    // write-only and unlisted addresses read 0
    $display("%t write-only and unlisted addresses", $time);
    unmapped[0] = 16'h0004;
    unmapped[1] = 16'h0008;
    unmapped[2] = 16'h000C;
    unmapped[3] = 16'h001C;
    unmapped[4] = 16'h0020;
    unmapped[5] = 16'h003C;
    unmapped[6] = 16'h0050;
    unmapped[7] = 16'h007C;
    unmapped[8] = 16'h008C;
    unmapped[9] = 16'h00BC;
    unmapped[10] = 16'h00E0;
    unmapped[11] = 16'h00FC;
    unmapped[12] = 16'h0400;
    unmapped[13] = 16'h080C;
    unmapped[14] = 16'h08FC;
    unmapped[15] = 16'h0900;
    unmapped[16] = 16'h0FFC;
    unmapped[17] = 16'h2000;
    unmapped[18] = 16'h8000;
    unmapped[19] = 16'hFFFC;
    for (int i = 0; i < 20; i++) begin
      check_register(unmapped[i], 32'h0);
    end
    check_register(A_IW_COMMIT, 32'h0);
    check_register(A_IW_CANCEL, 32'h0);
    check_register(A_DT_COMMIT, 32'h0);
    check_register(iw_buf_address(0, 0, 0), 32'h0);
    check_register(iw_buf_address(3, 2, 7), 32'h0);
    check_register(16'h1060, 32'h0);
    check_register(16'h1400, 32'h0);

    // staging registers
    $display("%t staging registers", $time);
    value = test_random();
    write_register(A_DT_STAGE0, value);
    check_register(A_DT_STAGE0, value);
    value = test_random();
    write_register(A_DT_STAGE1, value);
    check_register(A_DT_STAGE1, value);
    write_register(A_DT_STAGE2, 32'hFFFF_FFFF);
    check_register(A_DT_STAGE2, 32'h0000_003F);
    write_register(A_DT_STAGE2, 32'h0000_0015);
    check_register(A_DT_STAGE2, 32'h0000_0015);
    value = test_random();
    write_register(A_DT_STAGE0 + 16'd3, value);
    check_register(A_DT_STAGE0 + 16'd1, value);

    // every default-table entry reads back
    $display("%t default-table entries", $time);
    load_default_table();
    for (int e = 0; e < 16; e++) begin
      for (int k = 0; k < 4; k++) begin
        read_register(dt_entry_address(e, k), rdata);
      end
    end

    // every entry bit at both values, then the loaded table again
    $display("%t default-table entries complemented", $time);
    for (int e = 0; e < 16; e++) begin
      value = model.read_value(dt_entry_address(e, 2));
      write_entry(e, ~value[5:0], ~{model.dt_field[e]});
      for (int k = 0; k < 3; k++) begin
        read_register(dt_entry_address(e, k), rdata);
      end
    end
    load_default_table();

    // read-only registers and unlisted addresses ignore writes
    $display("%t writes that must have no effect", $time);
    write_register(A_INFO, 32'hFFFF_FFFF);
    write_register(dt_entry_address(2, 0), 32'h1234_5678);
    write_register(dt_entry_address(2, 1), 32'h1234_5678);
    write_register(dt_entry_address(2, 2), 32'h1234_5678);
    write_register(A_IW_STATUS, 32'h0000_000F);
    for (int i = 0; i < 20; i++) begin
      write_register(unmapped[i], test_random());
    end
    check_register(A_INFO, INFO_VALUE);
    for (int e = 0; e < 16; e++) begin
      for (int k = 0; k < 3; k++) begin
        read_register(dt_entry_address(e, k), rdata);
      end
    end
    read_register(A_DT_STAGE0, rdata);
    read_register(A_DT_STAGE1, rdata);
    read_register(A_DT_STAGE2, rdata);
    check_status();

    // a commit to an idle lane completes at once
    $display("%t instruction writes and one corrected half", $time);
    fill_buffers();
    for (int l = 0; l < NLANE; l++) begin
      load_address(l, good_address[0]);
    end
    check_register(A_IW_STATUS, 32'h0);
    manual_clear();
    manual_hit_lane(2, good_address[0], 72'h1 << 40, '0);
    manual_hit_lane(0, good_address[0], '0, '0);
    manual_miss_lane(1, 4);
    send_manual();
    settle();
    check_register(A_ECC_FLAGS, 32'h0000_0010);
    check_register(A_ECC_CORR_CNT, 32'h1);
    write_register(A_ECC_FLAGS, 32'h0000_0000);
    check_register(A_ECC_FLAGS, 32'h0000_0010);
    write_register(A_ECC_CORR_CNT, 32'h0);
    check_register(A_ECC_CORR_CNT, 32'h0);
    write_register(A_ECC_FLAGS, 32'h0000_0010);
    check_status();
  endtask

  // ---------------------------------------------------------------------------
  // Held writes

  logic [ADDR_W-1:0] held_address = 6'd44;
  logic [ADDR_W-1:0] decoy_address = 6'd19;

  // buffer words of a bank that have a register
  function automatic int bank_words(int bank);
    return (NSLOT - BANK_SLOTS*bank >= BANK_SLOTS) ? 8 : (NSLOT - BANK_SLOTS*bank + 1) / 2;
  endfunction

  // Put the lane and address into a buffer word where IW_COMMIT holds them, so that the shared port changes
  // them whichever way the top packs a word write.
  function automatic logic [31:0] port_word(int lane, int address);
    logic [31:0] word;
    word = random_buffer_word(1'b1);
    word[3:2] = 2'(lane);
    word[11:6] = 6'(address);

    // restore the parity of slot 0
    word[15] = ^word[14:0];
    return word;
  endfunction

  // Fail a case whose buffer equals a word at either address, since a lost or misplaced write would not show.
  function automatic void check_buffer_differs(int slice, int lane, int bank);
    logic [WORD_W-1:0] buffer;
    logic [WORD_W-1:0] held_word;
    logic [WORD_W-1:0] decoy_word;
    logic held_same;
    logic decoy_same;
    buffer = model.write_buffer[NBANK*slice + bank];
    held_word = model.memory[model.word_index(slice, lane, bank, int'(held_address))];
    decoy_word = model.memory[model.word_index(slice, lane, bank, int'(decoy_address))];
    held_same = 1'b1;
    decoy_same = 1'b1;
    for (int w = 0; w < bank_words(bank); w++) begin
      held_same = held_same && buffer[32*w +: 32] === held_word[32*w +: 32];
      decoy_same = decoy_same && buffer[32*w +: 32] === decoy_word[32*w +: 32];
    end
    if (held_same || decoy_same) begin
      fail($sformatf("slice %0d lane %0d bank %0d: the buffer already equals a stored word", slice, lane, bank));
    end
  endfunction

  // load both addresses everywhere, with one buffer word changed between them
  task automatic load_held_addresses();
    $display("%t loading addresses %0d and %0d in every lane", $time, held_address, decoy_address);
    fill_buffers();
    for (int s = 0; s < NSLICE; s++) begin
      for (int b = 0; b < NBANK; b++) begin
        for (int l = 0; l < NLANE; l++) begin
          commit(s, l, b, held_address);
        end
        buffer_word(s, b, test_range(bank_words(b)), random_buffer_word(1'b1));
        for (int l = 0; l < NLANE; l++) begin
          commit(s, l, b, decoy_address);
        end
      end
    end
    wait_commits();
  endtask

  // Commit to the busy lane, change every field of the shared write port with commands to other slices, then
  // free the lane for one cycle. Rotation picks which of the three commands goes last.
  task automatic held_write(input int slice, input int lane, input int bank, input int rotation);
    int other;
    int other_lane;
    int other_bank;
    int cancelled;
    other = (slice + 1 + test_range(NSLICE - 1)) % NSLICE;
    cancelled = (slice + 1 + test_range(NSLICE - 1)) % NSLICE;
    other_lane = (lane + 1 + test_range(NLANE - 1)) % NLANE;
    other_bank = test_range(NBANK);

    // hold the commit
    buffer_word(slice, bank, test_range(bank_words(bank)), random_buffer_word(1'b0));
    check_buffer_differs(slice, lane, bank);
    commit(slice, lane, bank, held_address);
    check_register(A_IW_STATUS, 32'h1 << slice);

    // send the other commands
    for (int step = 1; step <= 3; step++) begin
      case ((rotation + step) % 3)
        0: buffer_word(other, other_bank, test_range(bank_words(other_bank)),
                       port_word(other_lane, decoy_address));
        1: commit(other, other_lane, other_bank, decoy_address);
        default: write_register(A_IW_CANCEL, iw_commit_value(cancelled, other_lane, other_bank, decoy_address));
      endcase
    end
    check_register(A_IW_STATUS, 32'h1 << slice);

    // let the write through
    @(negedge clk);
    skip_lanes = 4'h1 << lane;
    wait_cycles(20);
    check_register(A_IW_STATUS, 32'h0);

    // read both addresses in each lane alone
    for (int l = 0; l < NLANE; l++) begin
      manual_clear();
      manual_hit_lane(l, held_address, '0, '0);
      send_manual();
      manual_clear();
      manual_hit_lane(l, decoy_address, '0, '0);
      send_manual();
    end
  endtask

  task automatic run_held_write();
    load_held_addresses();
    for (int l = 0; l < NLANE; l++) begin
      $display("%t lane %0d busy, a commit held in each slice and bank", $time, l);
      busy_lanes = 4'h1 << l;
      idle_lanes = ~(4'h1 << l);
      force_address[l] = decoy_address;
      traffic_on = 1'b1;
      wait_cycles(10);
      for (int s = 0; s < NSLICE; s++) begin
        for (int b = 0; b < NBANK; b++) begin
          held_write(s, l, b, (l + s + b) % 3);
        end
      end
      stop_traffic();
    end
    check_status();
  endtask

  // ---------------------------------------------------------------------------
  // Sequence

  initial begin
    logic [63:0] mixed;
    $timeformat(-9, 1, " ns", 12);
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    x_idle = $test$plusargs("xidle");
    mixed = 64'h9E37_79B9_7F4A_7C15 * (64'(seed) + 1);
    traffic_state = mixed ^ 64'h0123_4567_89AB_CDEF;
    test_state = mixed ^ 64'hFEDC_BA98_7654_3210;
    if (test_name == "ecc") begin
      watchdog_cycles = 400000;
    end
    $display("run %0s, seed %0d%0s", test_name, seed, x_idle ? ", unknown idle inputs" : "");

    start_up();
    if (test_name == "workload") begin
      run_workload();
    end else if (test_name == "idle") begin
      run_idle();
    end else if (test_name == "parity") begin
      run_parity();
    end else if (test_name == "ecc") begin
      run_ecc();
    end else if (test_name == "commit") begin
      run_commit();
    end else if (test_name == "core_reset") begin
      run_core_reset();
    end else if (test_name == "cfg_reset") begin
      run_cfg_reset();
    end else if (test_name == "dt_update") begin
      run_dt_update();
    end else if (test_name == "regmap") begin
      run_regmap();
    end else if (test_name == "held_write") begin
      run_held_write();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    finish_run();
  end

endmodule
