# The drc check with the kit's extra rules on the ECO's layout, which a release
# run leaves out at this size: signoff run signoff/pdr_eco_latchup.toml --only
# drc --out FOLDER. As for release 1.2, every time-out is doubled.
include = ["signoff/pdr_eco.toml"]
patience = 2
