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

# release 2.0 reads the frame marker of lane 0 alone; release 2.1 reads all
# four (signoff/pdr16_eco.toml)
[[allow]]
what = "unread_input"
names = ["lane1_data[15]", "lane2_data[15]", "lane3_data[15]"]
reason = "a row takes the frame marker of lane 0 alone"

# release 2.0 asserts the pclk copy of the core reset asynchronously; release
# 2.2 synchronizes it (signoff/pdr16_eco.toml). Shift mode holds every reset
# pin inactive by case analysis, so no reset crossing exists there.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane*_rst_n", "presetn", "u_core_reset.stage3"]
modes = ["func"]
reason = "reset pins, and the synchronized core reset that clears the lanes' pointer resets, asserted asynchronously and released through a reset synchronizer in each domain"
