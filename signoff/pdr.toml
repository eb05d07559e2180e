include = ["signoff/pdr.limits.toml", "signoff/pdr.common.toml"]
design = "design.json"

# a copy of a layout can be judged with -D layout=FOLDER
[vars]
layout = "build/pnr/results/ihp-sg13g2/pdr/base"

[files]
synth = "build/synth/pdr.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"
