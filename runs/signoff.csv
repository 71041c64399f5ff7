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
pka_167,bench_bit_cycles,9648
pka_167,cell_area_um2,569324
pka_167,core_area_um2,1.98704e+06
pka_167,die_area_um2,2.0303e+06
pka_167,excepted_endpoints,320
pka_167,exceptions,16
pka_167,hold_slack_ns,0.057964
pka_167,max_delays_ns,33.3
pka_167,period_ns,6
pka_167,power_mw,53.1295
pka_167,setup_slack_ns,0.466206
pka_167,synth_cells,25442
pka_167,timed_endpoints,18611
pka_167,wire_length_um,2.08808e+06
pka_167_done,bench_bit_cycles,9648
pka_167_done,cell_area_um2,569324
pka_167_done,core_area_um2,1.98704e+06
pka_167_done,die_area_um2,2.0303e+06
pka_167_done,excepted_endpoints,320
pka_167_done,exceptions,16
pka_167_done,hold_slack_ns,0.058143
pka_167_done,max_delays_ns,33.3
pka_167_done,period_ns,6
pka_167_done,power_mw,53.1313
pka_167_done,setup_slack_ns,0.466971
pka_167_done,synth_cells,24824
pka_167_done,timed_endpoints,18611
pka_167_done,wire_length_um,2.08849e+06
pka_compact,bench_bit_cycles,9648
pka_compact,cell_area_um2,571202
pka_compact,core_area_um2,1.71385e+06
pka_compact,die_area_um2,1.75403e+06
pka_compact,excepted_endpoints,320
pka_compact,exceptions,16
pka_compact,hold_slack_ns,0.065511
pka_compact,max_delays_ns,27.3
pka_compact,period_ns,7.3
pka_compact,power_mw,44.2342
pka_compact,setup_slack_ns,1.33144
pka_compact,synth_cells,24710
pka_compact,timed_endpoints,18555
pka_compact,wire_length_um,2.06667e+06
pka_compact_done,bench_bit_cycles,9648
pka_compact_done,cell_area_um2,571202
pka_compact_done,core_area_um2,1.71385e+06
pka_compact_done,die_area_um2,1.75403e+06
pka_compact_done,excepted_endpoints,320
pka_compact_done,exceptions,16
pka_compact_done,hold_slack_ns,0.065511
pka_compact_done,max_delays_ns,27.3
pka_compact_done,period_ns,7.3
pka_compact_done,power_mw,44.2346
pka_compact_done,setup_slack_ns,1.33141
pka_compact_done,synth_cells,24722
pka_compact_done,timed_endpoints,18555
pka_compact_done,wire_length_um,2.06724e+06
pka_done,bench_bit_cycles,9648
pka_done,cell_area_um2,574702
pka_done,core_area_um2,1.98704e+06
pka_done,die_area_um2,2.0303e+06
pka_done,excepted_endpoints,320
pka_done,exceptions,16
pka_done,hold_slack_ns,0.059298
pka_done,max_delays_ns,27.3
pka_done,period_ns,7.3
pka_done,power_mw,45.3084
pka_done,setup_slack_ns,0.531825
pka_done,synth_cells,24747
pka_done,timed_endpoints,18611
pka_done,wire_length_um,2.18086e+06
pka_eco,bench_bit_cycles,9648
pka_eco,cell_area_um2,562537
pka_eco,core_area_um2,1.98704e+06
pka_eco,die_area_um2,2.0303e+06
pka_eco,excepted_endpoints,320
pka_eco,exceptions,16
pka_eco,hold_slack_ns,0.059305
pka_eco,max_delays_ns,27.3
pka_eco,period_ns,7.3
pka_eco,power_mw,46.6
pka_eco,setup_slack_ns,0.543889
pka_eco,synth_cells,24768
pka_eco,timed_endpoints,18606
pka_eco,wire_length_um,2.17154e+06
pka_metal,bench_bit_cycles,9648
pka_metal,cell_area_um2,574702
pka_metal,core_area_um2,1.98704e+06
pka_metal,die_area_um2,2.0303e+06
pka_metal,excepted_endpoints,320
pka_metal,exceptions,16
pka_metal,hold_slack_ns,0.059298
pka_metal,max_delays_ns,27.3
pka_metal,period_ns,7.3
pka_metal,power_mw,45.308
pka_metal,setup_slack_ns,0.536817
pka_metal,synth_cells,24734
pka_metal,timed_endpoints,18611
pka_metal,wire_length_um,2.18019e+06
pka_spare,bench_bit_cycles,9648
pka_spare,cell_area_um2,574702
pka_spare,core_area_um2,1.98704e+06
pka_spare,die_area_um2,2.0303e+06
pka_spare,excepted_endpoints,320
pka_spare,exceptions,16
pka_spare,hold_slack_ns,0.059305
pka_spare,max_delays_ns,27.3
pka_spare,period_ns,7.3
pka_spare,power_mw,46.6042
pka_spare,setup_slack_ns,0.536854
pka_spare,synth_cells,24768
pka_spare,timed_endpoints,18606
pka_spare,wire_length_um,2.17938e+06
