name,figure,value
pka,bench_bit_cycles,9649
pka,cell_area_um2,558008
pka,core_area_um2,1.98704e+06
pka,die_area_um2,2.0303e+06
pka,excepted_endpoints,320
pka,exceptions,16
pka,hold_slack_ns,0.072989
pka,max_delays_ns,27.3
pka,period_ns,7.3
pka,power_mw,63.3302
pka,setup_slack_ns,0.580529
pka,synth_cells,28534
pka,timed_endpoints,18502
pka,wire_length_um,2.19311e+06
