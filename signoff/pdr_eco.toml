include = ["signoff/pdr.limits.toml", "signoff/pdr.common.toml"]
name = "pdr-eco"
design = "eco/design.json"

# a copy of a layout can be judged with -D layout=FOLDER
[vars]
layout = "build/pnr/results/ihp-sg13g2/pdr/eco"

[files]
synth = "build/eco/synth/pdr.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# release 1.2's routed layout is the start of the metal-only ECO; the sign-off
# reads the DEF, since its own tools cannot read the layout tool's database
[frozen]
start = "build/pnr/results/ihp-sg13g2/pdr/base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.3 changes the metal layers of release 1.2's layout only, with its spare cells"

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

# the plan's changed nets: the spare cells' inputs and outputs, the nets whose
# loads moved to them and the eleven tie nets that they leave (ECO plan of run
# R1.3, 37 nets)
[[goal]]
figure = "nets_rerouted"
max = 37
