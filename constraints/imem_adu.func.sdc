# Action-data unit, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Functional mode holds scan and test off
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Derates: 5% on every cell and net
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# Table results: 355 ps outside the top plus 60 ps through its port buffers
set_input_delay {*}$outside -max 415 [get_ports {tr_*}]
set_input_delay {*}$outside -min 0 [get_ports {tr_*}]

# Broadcast to the slices: 180 ps in this unit, the rest for the top's
# repeaters and the slices' input registers
set_output_delay {*}$outside -max 681 [get_ports {bcw_* bce_*}]
set_output_delay {*}$outside -min 0 [get_ports {bcw_* bce_*}]

# Default table and error reports with the top's register block below:
# half the period on each side
set_input_delay {*}$outside -max 444 [get_ports {dt_we dt_index[*] dt_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {dt_we dt_index[*] dt_wdata[*]}]
set_output_delay {*}$outside -max 444 [get_ports {dt_rdata[*] ecc_corr[*] ecc_uncorr[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dt_rdata[*] ecc_corr[*] ecc_uncorr[*]}]

# Reset and scan ports with the top's middle column: 200 ps in this unit
set_input_delay {*}$outside -max 661 [get_ports {rst_n scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_in[*]}]
set_output_delay {*}$outside -max 661 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
