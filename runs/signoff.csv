name,figure,value
subband,bench_cycles,151988
subband,bench_output_msps,491.52
subband,cell_area_um2,8225.18
subband,core_area_um2,26557.2
subband,die_area_um2,27274.5
subband,excepted_endpoints,8
subband,exceptions,6
subband,hold_slack_ns,0.006309
subband,max_delays_ns,5.15
subband,period_ns,0.678
subband,power_mw,50.2051
subband,setup_slack_ns,0.005318
subband,synth_cells,46003
subband,timed_endpoints,41020
subband,wire_length_um,317581
txdfe,bench_cycles,151988
txdfe,bench_output_msps,491.52
txdfe,cell_area_um2,3187.16
txdfe,core_area_um2,201020
txdfe,die_area_um2,203081
txdfe,excepted_endpoints,342
txdfe,exceptions,19
txdfe,hold_slack_ns,0.008663
txdfe,max_delays_ns,8.206
txdfe,period_ns,0.678
txdfe,power_mw,305.735
txdfe,setup_slack_ns,0.012109
txdfe,synth_cells,15221
txdfe,timed_endpoints,15456
txdfe,wire_length_um,312210
txdfe_eco1,bench_cycles,151976
txdfe_eco1,bench_output_msps,491.52
txdfe_eco1,cell_area_um2,3099.3
txdfe_eco1,core_area_um2,201020
txdfe_eco1,die_area_um2,203081
txdfe_eco1,excepted_endpoints,326
txdfe_eco1,exceptions,19
txdfe_eco1,hold_slack_ns,0.010328
txdfe_eco1,max_delays_ns,8.206
txdfe_eco1,period_ns,0.678
txdfe_eco1,power_mw,367.503
txdfe_eco1,setup_slack_ns,0.011226
txdfe_eco1,synth_cells,14686
txdfe_eco1,timed_endpoints,15054
txdfe_eco1,wire_length_um,317046
txdfe_eco2,bench_cycles,151976
txdfe_eco2,bench_output_msps,491.52
txdfe_eco2,cell_area_um2,3037.99
txdfe_eco2,core_area_um2,201020
txdfe_eco2,die_area_um2,203081
txdfe_eco2,excepted_endpoints,326
txdfe_eco2,exceptions,19
txdfe_eco2,hold_slack_ns,0.008615
txdfe_eco2,max_delays_ns,8.206
txdfe_eco2,period_ns,0.678
txdfe_eco2,power_mw,307.457
txdfe_eco2,setup_slack_ns,0.015726
txdfe_eco2,synth_cells,21836
txdfe_eco2,timed_endpoints,15104
txdfe_eco2,wire_length_um,297740
