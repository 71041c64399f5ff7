name,figure,value
pka,bench_bit_cycles,9649
pka,cell_area_um2,556580
pka,core_area_um2,1.98704e+06
pka,die_area_um2,2.0303e+06
pka,excepted_endpoints,320
pka,exceptions,16
pka,hold_slack_ns,0.102255
pka,max_delays_ns,27.3
pka,period_ns,7.3
pka,power_mw,62.8135
pka,setup_slack_ns,0.965226
pka,synth_cells,28738
pka,timed_endpoints,18502
pka,wire_length_um,2.23148e+06
