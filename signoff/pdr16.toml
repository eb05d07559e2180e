# release 2.0: the block at EB_DEPTH 16, laid out in its own outline. Release
# 1.x's cell-area goal (design review row DR-18) stays with releases 1.0 to 1.3,
# whose configurations are on their tags.
include = ["signoff/pdr16.limits.toml", "signoff/pdr.common.toml"]
design = "design.json"

# a copy of a layout can be judged with -D layout=FOLDER
[vars]
layout = "build/pnr/results/ihp-sg13g2/pdr/base"

[files]
synth = "build/synth/pdr.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"
