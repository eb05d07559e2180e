# The drc check with the kit's extra rules, which a release run leaves out at
# this size: signoff run signoff/pdr16_latchup.toml --only drc --out FOLDER.
# The latch-up part (rules LU.c and LU.c1) runs flat on one core for hours, so
# every time-out is doubled (360 minutes a deck on a die over 1 mm2).
include = ["signoff/pdr16.toml"]
patience = 2
