include = ["signoff/pdl_chip.limits.toml", "signoff/pdl_chip.common.toml"]
design = "design.json"

[files]
synth = "build/pdl_chip/1_synth.v"
# written by OpenROAD from the final DEF, so that the pads and bond pads come with their views
odb = "build/pdl_chip/6_final.odb"
gds = "build/pdl_chip/6_final.gds"

# core power at the workload (all but the pads) at least 15% below release 1.2's 56.785 mW, which
# run 15 measured with this configuration and bench at the typical corner
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 48.267
