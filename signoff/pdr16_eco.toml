# release 2.1: eligible line markers (design review rows DR-23 to DR-27) as a
# functional ECO on release 2.0's routed layout
include = ["signoff/pdr16.limits.toml", "signoff/pdr.common.toml"]
name = "pdr16-eco"
design = "eco/design.json"

# a copy of a layout can be judged with -D layout=FOLDER
[vars]
layout = "build/pnr/results/ihp-sg13g2/pdr/eco"

[files]
synth = "build/eco/synth/pdr.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"
