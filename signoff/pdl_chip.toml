include = ["signoff/pdl_chip.limits.toml", "signoff/pdl_chip.common.toml"]
design = "design.json"

[files]
synth = "build/pdl_chip/1_synth.v"
# written by OpenROAD from the final DEF, so that the pads and bond pads come with their views
odb = "build/pdl_chip/6_final.odb"
gds = "build/pdl_chip/6_final.gds"

# release 4.3: release 4.2's 12-lane grade at 125 MHz with MIN_LAG taken once for each search, at
# 45,000 searches per second or more, laid out once more
[[goal]]
figure = "lanes_built"
value = "bench_lanes"
min = 12
max = 12

[[goal]]
figure = "search_rate"
value = "125000000 / bench_search_cycles"
min = 45000

# energy per search at the workload, typical corner, at most 1.010 uJ (core power of 45.80 mW at 2,756.6
# cycles; release 4.0: 1.023 uJ and 46.389 mW); core power is the total less the pads
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"

[[goal]]
figure = "energy_per_search_uj"
value = "(power_mw - pad_power_mw) * bench_search_cycles / 125000"
max = 1.010

# routed standard-cell area, reported against release 4.2's 935,508 um2; release 4.1's bound (below
# release 4.0's 932,830 um2) was that layout's aim of taking back area, and the mends' layouts were not
# worked for area
[[goal]]
figure = "cell_area_um2"
