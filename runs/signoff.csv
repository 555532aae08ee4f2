name,figure,value
mma_partition,bench_macs_per_cycle,32
mma_partition,cell_area_um2,4359.27
mma_partition,core_area_um2,9348.93
mma_partition,die_area_um2,9771.63
mma_partition,excepted_endpoints,0
mma_partition,exceptions,1
mma_partition,hold_slack_ns,0.000826
mma_partition,period_ns,1.25
mma_partition,power_mw,29.1138
mma_partition,setup_slack_ns,0.007135
mma_partition,synth_cells,31887
mma_partition,timed_endpoints,18670
mma_partition,wire_length_um,178831
tubeworm_mma,bench_macs_per_cycle,32
tubeworm_mma,cell_area_um2,3859.43
tubeworm_mma,core_area_um2,65009.3
tubeworm_mma,die_area_um2,67341.3
tubeworm_mma,excepted_endpoints,3094
tubeworm_mma,exceptions,26
tubeworm_mma,hold_slack_ns,0.004003
tubeworm_mma,max_delays_ns,12.25
tubeworm_mma,period_ns,1.25
tubeworm_mma,power_mw,194.141
tubeworm_mma,setup_slack_ns,0.015762
tubeworm_mma,synth_cells,16866
tubeworm_mma,timed_endpoints,25770
tubeworm_mma,wire_length_um,484246
