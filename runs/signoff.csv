name,figure,value
imem_adu,bench_alu_ops_per_cycle,160
imem_adu,bench_alu_slots,160
imem_adu,bench_bypass_cycles,2
imem_adu,bench_cycles,4000
imem_adu,bench_latency_cycles,6
imem_adu,bench_workload_end_ns,34855.8
imem_adu,bench_workload_start_ns,31303.8
imem_adu,cell_area_um2,3431.21
imem_adu,core_area_um2,6034.85
imem_adu,die_area_um2,6110.81
imem_adu,excepted_endpoints,0
imem_adu,exceptions,2
imem_adu,hold_slack_ns,0.002073
imem_adu,period_ns,0.888
imem_adu,power_mw,16.0507
imem_adu,setup_slack_ns,-0.000148
imem_adu,synth_cells,21875
imem_adu,timed_endpoints,15472
imem_adu,wire_length_um,146279
