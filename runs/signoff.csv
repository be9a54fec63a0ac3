name,figure,value
pdl_chip,bench_lanes,12
pdl_chip,bench_pairs_per_second,41403
pdl_chip,bench_search_cycles,2756.6
pdl_chip,cell_area_um2,932830
pdl_chip,core_area_um2,4.99053e+06
pdl_chip,core_power_mw,46.389
pdl_chip,die_area_um2,8.44716e+06
pdl_chip,energy_per_search_uj,1.02301
pdl_chip,excepted_endpoints,686
pdl_chip,exceptions,18
pdl_chip,hold_slack_ns,0.113989
pdl_chip,lanes_built,12
pdl_chip,max_delays_ns,8
pdl_chip,period_ns,8
pdl_chip,power_mw,56.5879
pdl_chip,search_overhead_cycles,25.9333
pdl_chip,search_rate,45345.7
pdl_chip,searches_per_second,45345.7
pdl_chip,setup_slack_ns,0.176112
pdl_chip,synth_cells,40924
pdl_chip,timed_endpoints,34792
pdl_chip,wire_length_um,3.38771e+06
pdl_chip_eco,bench_lanes,8
pdl_chip_eco,bench_pairs_per_second,24249
pdl_chip_eco,bench_search_cycles,4096
pdl_chip_eco,cell_area_um2,863507
pdl_chip_eco,core_area_um2,4.99053e+06
pdl_chip_eco,die_area_um2,8.44716e+06
pdl_chip_eco,excepted_endpoints,752
pdl_chip_eco,exceptions,18
pdl_chip_eco,hold_slack_ns,0.054053
pdl_chip_eco,max_delays_ns,8.695
pdl_chip_eco,period_ns,8.695
pdl_chip_eco,power_mw,66.174
pdl_chip_eco,search_overhead_cycles,0
pdl_chip_eco,searches_per_second,28076.2
pdl_chip_eco,setup_slack_ns,0.731077
pdl_chip_eco,synth_cells,37824
pdl_chip_eco,timed_endpoints,33568
pdl_chip_eco,wire_length_um,3.39291e+06
