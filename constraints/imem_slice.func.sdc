# Instruction slice, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Functional mode holds scan and test off
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Derates: 5% on every cell and net, 10% on the SRAM, which has a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# Broadcast from u_adu (E2 and E4 registers) and the top's write port: the
# slice keeps 200 ps to its input registers and 300 ps for the field, whose
# registers sit in the south band
set registered_inputs [get_ports {bc_valid[*] bc_iaddr[*] iw_valid iw_cmd[*] iw_bank[*]
  iw_word[*] iw_lane[*] iw_addr[*] iw_wdata[*] st_clear[*] rst_n scan_in[*]}]
set_input_delay {*}$outside -max 661 $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs
set_input_delay {*}$outside -max 561 [get_ports {bc_field[*]}]
set_input_delay {*}$outside -min 0 [get_ports {bc_field[*]}]

# ALU controls: 315 ps outside the top and 50 ps to its port buffers
set_output_delay {*}$outside -max 365 [get_ports {alu_ctl[*]}]
set_output_delay {*}$outside -min 0 [get_ports {alu_ctl[*]}]

# Status, write done and scan out to the top's middle column: 200 ps in the slice
set status_outputs [get_ports {iw_done st_flags[*] st_perr[*] scan_out[*]}]
set_output_delay {*}$outside -max 661 $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs
