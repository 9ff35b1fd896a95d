# Zeolite-IMEM top, functional mode

# clocks
create_clock -name clk -period 888 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Functional operation holds scan shift and test mode off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports byp_out*]

# derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM has only a typical view, so its instances get 10%. It is seen only
# when the partitions are read as netlists, hence the test.
set sram_cells [get_lib_cells -quiet */fakeram7_64x256]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# reference arrivals
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_clock [at_mean_arrival cfg_clk]

# table results
set_input_delay {*}$core_clock -max 355 [get_ports tr_*]
set_input_delay {*}$core_clock -min 0 [get_ports tr_*]

# ALU controls
set_output_delay {*}$core_clock -max 315 [get_ports alu_ctl*]
set_output_delay {*}$core_clock -min 0 [get_ports alu_ctl*]

# bypass bus
set_input_delay {*}$core_clock -max 445 [get_ports byp_in*]
set_input_delay {*}$core_clock -min 0 [get_ports byp_in*]
set_output_delay {*}$core_clock -max 445 [get_ports byp_out*]
set_output_delay {*}$core_clock -min 0 [get_ports byp_out*]

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$port_clock -max 2500 $register_inputs
set_input_delay {*}$port_clock -min 0 $register_inputs
set_output_delay {*}$port_clock -max 2500 $register_outputs
set_output_delay {*}$port_clock -min 0 $register_outputs

# scan ports
# The last chain shifts on cfg_clk and every other chain on clk.
set chains [llength [get_ports {scan_in[*]}]]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $chains - 1} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set port_scan_in [get_ports "scan_in\[[expr {$chains - 1}]\]"]
set port_scan_out [get_ports "scan_out\[[expr {$chains - 1}]\]"]
set_input_delay {*}$core_clock -max 444 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 444 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$port_clock -max 2500 $port_scan_in
set_input_delay {*}$port_clock -min 0 $port_scan_in
set_output_delay {*}$port_clock -max 2500 $port_scan_out
set_output_delay {*}$port_clock -min 0 $port_scan_out

# access sequencer
# The sequencer loads access_wdata when it starts an access, and idle under
# the register-port reset, and reads it only in PERFORM, at least two edges
# after the last load, through enables that PERFORM alone opens. Its paths
# therefore get two core cycles, and hold stays on the launch edge.
# scripts/multicycle_check.sh asserts both facts in simulation.
set_multicycle_path 2 -setup -from [get_cells {u_regmap/access_wdata*}]
# Keep the hold check of these paths on the launch edge.
set_multicycle_path 1 -hold -from [get_cells {u_regmap/access_wdata*}]

# resets
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$port_clock 0 [get_ports cfg_rst_n]

# Both resets assert asynchronously at the synchronizers, so their paths are
# bounded to one core period instead of checked against a clock edge.
set_max_delay 888 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# clock crossings
# clk and cfg_clk are asynchronous. Every crossing ends in a synchronizer or
# in a handshake register whose data is held stable, so the data path only
# needs a bound of one core period.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]

# Hold between unrelated clocks has no meaning, so it is removed for the
# crossings while the setup bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
