include = ["signoff/pdl_chip.limits.toml", "signoff/pdl_chip.common.toml"]
design = "design.json"

[files]
synth = "build/pdl_chip/1_synth.v"
# written by OpenROAD from the final DEF, so that the pads and bond pads come with their views
odb = "build/pdl_chip/6_final.odb"
gds = "build/pdl_chip/6_final.gds"

# release 4.0: the 12-lane grade at 125 MHz, at 45,000 searches per second or more
[[goal]]
figure = "lanes_built"
value = "bench_lanes"
min = 12
max = 12

[[goal]]
figure = "search_rate"
value = "125000000 / bench_search_cycles"
min = 45000

# energy per search at the workload, typical corner, no higher than release 3.0's 1.042 uJ plus 5% for
# the grade's sizing (1.094 uJ); core power is the total less the pads
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"

[[goal]]
figure = "energy_per_search_uj"
value = "(power_mw - pad_power_mw) * bench_search_cycles / 125000"
max = 1.094
