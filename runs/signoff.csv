name,figure,value
pka,bench_bit_cycles,9649
pka,cell_area_um2,557743
pka,core_area_um2,1.98704e+06
pka,die_area_um2,2.0303e+06
pka,excepted_endpoints,320
pka,exceptions,16
pka,hold_slack_ns,0.059304
pka,max_delays_ns,27.3
pka,period_ns,7.3
pka,power_mw,46.6758
pka,setup_slack_ns,1.37224
pka,synth_cells,24749
pka,timed_endpoints,18606
pka,wire_length_um,2.09177e+06
