include = ["signoff/pdr.limits.toml", "signoff/pdr.common.toml"]
name = "pdr-eco"
design = "eco/design.json"

[files]
synth = "build/eco/synth/pdr.v"
def = "build/pnr/results/ihp-sg13g2/pdr/eco/6_final.def"
gds = "build/pnr/results/ihp-sg13g2/pdr/eco/6_final.gds"
