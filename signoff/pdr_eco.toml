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

# release 1.0's routed database is the start of the ECO
[frozen]
start = "build/pnr/results/ihp-sg13g2/pdr/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is a functional ECO on release 1.0's layout"

# the ECO's own targets, from its edit list: six registers, thirteen gates of
# their logic, nine gates of the changed logic and a clock leaf buffer for the
# new registers; no frozen cell moves, is removed or is resized. Of the nets,
# the ECO stage counted 54 to route again and the sign-off 65 (ECO layout RE2).
[[goal]]
figure = "cells_added"
max = 29

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 70
