# Instruction slice, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift mode holds scan enable and test mode on
set_case_analysis 1 [get_ports {scan_en test_mode}]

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

# Every port gets half the shift period outside the slice
set inputs [get_ports {bc_valid[*] bc_iaddr[*] bc_field[*] iw_valid iw_cmd[*] iw_bank[*]
  iw_word[*] iw_lane[*] iw_addr[*] iw_wdata[*] st_clear[*] rst_n scan_in[*]}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0 $outputs
