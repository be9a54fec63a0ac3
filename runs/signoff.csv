name,figure,value
pdl_chip,bench_lanes,12
pdl_chip,bench_pairs_per_second,41403
pdl_chip,bench_search_cycles,2756.6
pdl_chip,cell_area_um2,931159
pdl_chip,core_area_um2,4.99053e+06
pdl_chip,core_power_mw,44.2441
pdl_chip,die_area_um2,8.44716e+06
pdl_chip,energy_per_search_uj,0.975706
pdl_chip,excepted_endpoints,872
pdl_chip,exceptions,18
pdl_chip,hold_slack_ns,0.107768
pdl_chip,lanes_built,12
pdl_chip,max_delays_ns,8
pdl_chip,period_ns,8
pdl_chip,power_mw,54.4306
pdl_chip,search_overhead_cycles,25.9333
pdl_chip,search_rate,45345.7
pdl_chip,searches_per_second,45345.7
pdl_chip,setup_slack_ns,0.117525
pdl_chip,synth_cells,41050
pdl_chip,timed_endpoints,34851
pdl_chip,wire_length_um,3.59299e+06
