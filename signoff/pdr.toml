include = ["signoff/pdr.limits.toml", "signoff/pdr.common.toml"]
design = "design.json"

[files]
synth = "build/synth/pdr.v"
def = "build/pnr/results/ihp-sg13g2/pdr/base/6_final.def"
gds = "build/pnr/results/ihp-sg13g2/pdr/base/6_final.gds"

