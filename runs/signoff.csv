name,figure,value
qrr_chan,bench_updates_per_cycle,2.025
qrr_chan,cell_area_um2,2138.08
qrr_chan,core_area_um2,10660
qrr_chan,die_area_um2,10886
qrr_chan,excepted_endpoints,134
qrr_chan,exceptions,10
qrr_chan,hold_slack_ns,0.010073
qrr_chan,max_delays_ns,1
qrr_chan,period_ns,1
qrr_chan,power_mw,38.9856
qrr_chan,setup_slack_ns,0.026957
qrr_chan,synth_cells,9994
qrr_chan,timed_endpoints,13904
qrr_chan,wire_length_um,113076
qrr_top,bench_updates_per_cycle,2.025
qrr_top,cell_area_um2,10004.8
qrr_top,core_area_um2,122181
qrr_top,die_area_um2,123017
qrr_top,excepted_endpoints,40
qrr_top,exceptions,6
qrr_top,hold_slack_ns,0.007598
qrr_top,max_delays_ns,1
qrr_top,period_ns,1
qrr_top,power_mw,210.284
qrr_top,setup_slack_ns,0.005458
qrr_top,synth_cells,48718
qrr_top,timed_endpoints,49324
qrr_top,wire_length_um,889815
