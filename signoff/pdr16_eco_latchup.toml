# The drc check with the kit's extra rules on the ECO's layout, which a release
# run leaves out at this size: signoff run signoff/pdr16_eco_latchup.toml
# --only drc --out FOLDER. The latch-up part (rules LU.c and LU.c1) runs flat
# on one core for hours, so every time-out is doubled.
include = ["signoff/pdr16_eco.toml"]
patience = 2
