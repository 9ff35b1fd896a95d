// Access sequencer multicycle check

`timescale 1ns/1ps

module multicycle_tb;

  zeolite_imem_tb bench ();

  // state encoding of imem_regmap
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] DECODE = 3'd1;
  localparam logic [2:0] PERFORM = 3'd6;

  int errors = 0;
  int edges = 0;
  int loads = 0;
  int decode_loads = 0;
  int reset_loads = 0;
  int perform_cycles = 0;
  int captures = 0;
  int write_captures = 0;
  int table_captures = 0;
  int send_captures = 0;
  int stage_captures = 0;
  int shortest_gap = 1 << 30;

  // gated clock pulses since the last falling edge of clk
  realtime clk_rise = -1.0;
  int access_pulses = 0;
  int command_pulses = 0;
  int stage_pulses = 0;
  int stray_pulses = 0;

  always @(posedge bench.dut.u_regmap.clk) clk_rise = $realtime;

  task automatic pulse_at(inout int count);
    count++;
    if ($realtime != clk_rise) begin
      stray_pulses++;
    end
  endtask

  always @(posedge bench.dut.u_regmap.access_clk) pulse_at(access_pulses);
  always @(posedge bench.dut.u_regmap.command_clk) pulse_at(command_pulses);
  always @(posedge bench.dut.u_regmap.stage_low_clk) pulse_at(stage_pulses);
  always @(posedge bench.dut.u_regmap.stage_high_clk) pulse_at(stage_pulses);
  always @(posedge bench.dut.u_regmap.stage_address_clk) pulse_at(stage_pulses);

  // error classes
  int load_errors = 0;
  int state_errors = 0;
  int early_errors = 0;
  int value_errors = 0;
  int gate_errors = 0;

  task automatic error(inout int class_errors, input string message);
    errors++;
    class_errors++;
    if (errors <= 20) begin
      $display("MULTICYCLE error: %t edge %0d: %s", $realtime, edges, message);
    end
  endtask

  // Sample at the falling edge of clk. Every term below comes from clk
  // registers, so its value there is the value that the next rising edge
  // sees, and the value after the previous rising edge.
  logic        armed = 1'b0;
  logic        sampled = 1'b0;
  logic [2:0]  state_before;
  logic        start_before;
  logic        access_reset_n_before;
  logic        scan_before;
  logic        write_before;
  logic        table_before;
  logic        send_before;
  logic        enables_before;
  logic [31:0] wdata_before;
  logic [31:0] wdata_loaded;
  int          load_edge = -1;

  always @(negedge bench.dut.u_regmap.clk) begin
    logic [2:0]  state;
    logic [31:0] wdata;
    logic        loaded;
    logic        reader;
    logic        enables;

    state = bench.dut.u_regmap.state;
    wdata = bench.dut.u_regmap.access_wdata;
    enables = bench.dut.u_regmap.write_access || bench.dut.u_regmap.table_read || bench.dut.u_regmap.send ||
              bench.dut.u_regmap.buffer_write || bench.dut.u_regmap.commit_write ||
              bench.dut.u_regmap.cancel_write || (|bench.dut.u_regmap.ecc_flags_clear);
    edges++;

    // Start checking once the access reset has been seen, because the state
    // register powers up random in this simulator.
    if (!bench.dut.u_regmap.rst_access_n && !armed) begin
      armed = 1'b1;
      $display("MULTICYCLE armed at %t by the access reset", $realtime);
    end

    // check the edge just passed against the cycle before it
    if (sampled && !scan_before) begin
      loaded = access_pulses > 0 || wdata != wdata_before;
      reader = write_before || table_before || send_before || enables_before || command_pulses > 0 ||
               stage_pulses > 0;

      if (state_before == PERFORM) begin
        perform_cycles++;
      end

      // readers capture only in PERFORM, two edges or more after the load
      if (reader) begin
        captures++;
        write_captures += int'(write_before);
        table_captures += int'(table_before);
        send_captures += int'(send_before);
        stage_captures += stage_pulses;
        if (state_before != PERFORM) begin
          error(state_errors, $sformatf("access_wdata read in state %0d (write_access %b, table_read %b, send %b)",
                                        state_before, write_before, table_before, send_before));
        end
        if (load_edge < 0) begin
          error(early_errors, "access_wdata read before its first load");
        end else begin
          if (edges - load_edge < shortest_gap) begin
            shortest_gap = edges - load_edge;
          end
          if (edges - load_edge < 2) begin
            error(early_errors, $sformatf("access_wdata read %0d edge after its load at edge %0d", edges - load_edge,
                                          load_edge));
          end
          if (wdata_before != wdata_loaded) begin
            error(value_errors, $sformatf("access_wdata %h read, but %h was loaded at edge %0d", wdata_before,
                                          wdata_loaded, load_edge));
          end
        end
      end

      // loads happen only on the edge that leaves IDLE
      if (loaded) begin
        loads++;
        if (!start_before) begin
          error(load_errors, $sformatf("access_wdata loaded (%0d pulses, %h to %h) without start in state %0d",
                                       access_pulses, wdata_before, wdata, state_before));
        end
        // The access reset holds the state in IDLE but does not close the
        // gate, so start can load access_wdata on an edge that stays in IDLE.
        // Such a value is never read, because PERFORM is reached only through
        // a later load into DECODE.
        if (state == DECODE) begin
          decode_loads++;
        end else if (state == IDLE && !access_reset_n_before) begin
          reset_loads++;
          $display("MULTICYCLE note: %t edge %0d: access_wdata loaded under the access reset, state stays IDLE",
                   $realtime, edges);
        end else begin
          error(load_errors, $sformatf("access_wdata loaded, state %0d after the edge instead of DECODE", state));
        end
        load_edge = edges;
        wdata_loaded = wdata;
      end
      if (start_before && access_pulses == 0) begin
        error(gate_errors, "start was high, but u_access_gate gave no pulse");
      end
      if (access_pulses > 1) begin
        error(gate_errors, $sformatf("u_access_gate gave %0d pulses in one cycle", access_pulses));
      end
      if (stray_pulses > 0) begin
        error(gate_errors, $sformatf("%0d gated clock pulses off the rising edge of clk", stray_pulses));
      end
    end

    sampled = armed;
    state_before = state;
    start_before = bench.dut.u_regmap.start;
    access_reset_n_before = bench.dut.u_regmap.rst_access_n;
    scan_before = bench.dut.u_regmap.scan_en;
    write_before = bench.dut.u_regmap.write_access;
    table_before = bench.dut.u_regmap.table_read;
    send_before = bench.dut.u_regmap.send;
    enables_before = enables;
    wdata_before = wdata;
    access_pulses = 0;
    command_pulses = 0;
    stage_pulses = 0;
    stray_pulses = 0;

    if (edges % 10000 == 0) begin
      $display("MULTICYCLE progress: %0d edges, %0d loads, %0d PERFORM cycles, %0d captures", edges, loads,
               perform_cycles, captures);
    end
  end

  final begin
    $display("MULTICYCLE run %0s: %0d clk edges, %0d loads (%0d into DECODE, %0d under the access reset), %0d PERFORM cycles, %0d captures",
             bench.test_name, edges, loads, decode_loads, reset_loads, perform_cycles, captures);
    $display("MULTICYCLE captures: %0d write_access, %0d table_read, %0d send, %0d staging, shortest load to capture %0d edges",
             write_captures, table_captures, send_captures, stage_captures, captures > 0 ? shortest_gap : 0);
    if (errors == 0 && perform_cycles > 0 && loads > 0) begin
      $display("MULTICYCLE RUN PASS");
    end else begin
      $display("MULTICYCLE RUN FAIL: %0d errors, %0d PERFORM cycles, %0d loads", errors, perform_cycles, loads);
      $display("MULTICYCLE errors: %0d on loads, %0d reads outside PERFORM, %0d early reads, %0d reads of a changed value, %0d on gate pulses",
               load_errors, state_errors, early_errors, value_errors, gate_errors);
    end
  end

endmodule
