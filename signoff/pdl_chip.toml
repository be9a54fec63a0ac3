include = ["signoff/pdl_chip.limits.toml", "signoff/pdl_chip.common.toml"]
design = "design.json"

[files]
synth = "build/pdl_chip/1_synth.v"
# written by OpenROAD from the final DEF, so that the pads and bond pads come with their views
odb = "build/pdl_chip/6_final.odb"
gds = "build/pdl_chip/6_final.gds"
