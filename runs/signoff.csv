name,figure,value
tridacna_dsk,bench_point_bound,15591
tridacna_dsk,bench_point_cycles,15565
tridacna_dsk,cell_area_um2,965901
tridacna_dsk,core_area_um2,2.5603e+06
tridacna_dsk,die_area_um2,2.73375e+06
tridacna_dsk,excepted_endpoints,3988
tridacna_dsk,exceptions,10
tridacna_dsk,hold_slack_ns,0.024746
tridacna_dsk,max_delays_ns,7
tridacna_dsk,period_ns,7.143
tridacna_dsk,power_mw,32.5896
tridacna_dsk,setup_slack_ns,0.065142
tridacna_dsk,synth_cells,44267
tridacna_dsk,throughput_ratio,0.998332
tridacna_dsk,timed_endpoints,31856
tridacna_dsk,wire_length_um,3.2279e+06
tridacna_dsk_eco2,bench_point_bound,15591
tridacna_dsk_eco2,bench_point_cycles,15565
tridacna_dsk_eco2,cell_area_um2,967881
tridacna_dsk_eco2,core_area_um2,2.5603e+06
tridacna_dsk_eco2,die_area_um2,2.73375e+06
tridacna_dsk_eco2,excepted_endpoints,3988
tridacna_dsk_eco2,exceptions,10
tridacna_dsk_eco2,hold_slack_ns,0.018398
tridacna_dsk_eco2,max_delays_ns,7
tridacna_dsk_eco2,period_ns,7.143
tridacna_dsk_eco2,power_mw,32.6068
tridacna_dsk_eco2,setup_slack_ns,0.045951
tridacna_dsk_eco2,synth_cells,44482
tridacna_dsk_eco2,throughput_ratio,0.998332
tridacna_dsk_eco2,timed_endpoints,31856
tridacna_dsk_eco2,wire_length_um,3.25181e+06
