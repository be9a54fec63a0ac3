# release 1.2: the metal-only ECO of release 1.1, signed off against release 1.1's own database
include = ["signoff/pdl_chip.limits.toml", "signoff/pdl_chip.common.toml"]
name = "pdl_chip_eco"
# the revised RTL, bench and model: the frozen sources patched by eco/*.patch (make eco_src)
design = "eco/design.json"

[files]
# the revised RTL synthesized afresh, for the equivalence check only; the layout is not built from it
synth = "build/eco/1_synth.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

[frozen]
# release 1.1's final database, rebuilt from this commit by the stages above
start = "build/pdl_chip/6_final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
# Metal1's mask is unchanged too (the project's layer comparison of the two GDS files), but the new
# Via1 cuts' enclosures count as Metal1 wiring here, so Metal1 is held by that comparison alone
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "a functional change on spare cells, made in the metal and via masks of the signal routing only"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
