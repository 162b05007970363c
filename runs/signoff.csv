name,figure,value
array,bench_kernel_end_ns,363.5
array,bench_kernel_start_ns,122.5
array,bench_macs_per_cycle,32
array,bench_pixels_per_cycle,8
array,bench_shift_end_ns,3007.5
array,bench_shift_start_ns,10
array,cell_area_um2,5144.2
array,core_area_um2,86771.8
array,die_area_um2,88049.2
array,excepted_endpoints,76
array,exceptions,6
array,hold_slack_ns,-0.00099
array,period_ns,1
array,power_mw,66.6318
array,setup_slack_ns,-0.015151
array,synth_cells,26292
array,timed_endpoints,29854
array,wire_length_um,414587
tile,bench_kernel_end_ns,363.5
tile,bench_kernel_start_ns,122.5
tile,bench_macs_per_cycle,32
tile,bench_pixels_per_cycle,8
tile,bench_shift_end_ns,3007.5
tile,bench_shift_start_ns,10
tile,cell_area_um2,4070.66
tile,core_area_um2,6701.67
tile,die_area_um2,7059.99
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.008592
tile,period_ns,1
tile,power_mw,6.79766
tile,setup_slack_ns,0.002883
tile,synth_cells,27780
tile,timed_endpoints,15918
tile,wire_length_um,138738
