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

# goals on the frozen figures, set from the ECO plan before the release run:
# 717 new cells (135 of them flip-flops, 3 of them pin buffers) and 340
# release 2.0 gates left without loads; the stage's repair added about 190
# buffers, delay cells and ties on the development layout, where the sign-off
# counted about 2,100 nets rerouted
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"
max = 340

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2400

# release 2.0's routed layout is the start of the ECO; the sign-off reads the
# DEF, since its own tools cannot read the layout tool's database
[frozen]
start = "build/pnr/results/ihp-sg13g2/pdr/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 2.1 adds the eligible line markers beside their logic in release 2.0's layout and moves no release 2.0 cell; the exceptions are the release 2.0 gates that the change leaves without loads, which the ECO removes, and the new flip-flops, which join the lane clock trees"
# exceptions written by scripts/eco_frozen_except.py from the ECO plan
except = [
    "_23582_",
    "_23640_",
    "_23697_",
    "_23750_",
    "_23751_",
    "_23753_",
    "_23755_",
    "_23756_",
    "_23757_",
    "_23758_",
    "_23759_",
    "_23761_",
    "_23762_",
    "_23764_",
    "_23765_",
    "_23766_",
    "_23767_",
    "_23768_",
    "_23769_",
    "_23772_",
    "_23803_",
    "_23804_",
    "_23805_",
    "_23806_",
    "_23808_",
    "_23809_",
    "_23810_",
    "_23811_",
    "_23812_",
    "_23813_",
    "_23815_",
    "_23816_",
    "_23817_",
    "_23818_",
    "_23819_",
    "_23820_",
    "_23821_",
    "_23822_",
    "_23823_",
    "_23824_",
    "_23825_",
    "_23826_",
    "_23827_",
    "_23828_",
    "_23829_",
    "_23830_",
    "_23831_",
    "_27181_",
    "_27182_",
    "_27183_",
    "_27184_",
    "_27190_",
    "_27192_",
    "_27193_",
    "_27195_",
    "_27196_",
    "_27197_",
    "_27199_",
    "_27200_",
    "_27201_",
    "_27202_",
    "_27203_",
    "_27204_",
    "_27205_",
    "_27206_",
    "_27207_",
    "_27209_",
    "_27232_",
    "_27233_",
    "_27235_",
    "_27236_",
    "_27238_",
    "_27239_",
    "_27241_",
    "_27242_",
    "_27932_",
    "_27933_",
    "_27934_",
    "_27935_",
    "_27936_",
    "_27938_",
    "_27939_",
    "_27940_",
    "_27941_",
    "_27942_",
    "_27943_",
    "_27945_",
    "_27946_",
    "_27948_",
    "_27949_",
    "_27952_",
    "_27953_",
    "_29243_",
    "_29245_",
    "_29246_",
    "_29247_",
    "_29249_",
    "_29250_",
    "_29254_",
    "_29255_",
    "_29258_",
    "_29259_",
    "_29260_",
    "_29261_",
    "_29262_",
    "_29263_",
    "_29264_",
    "_29266_",
    "_29269_",
    "_29270_",
    "_29283_",
    "_29284_",
    "_29285_",
    "_29287_",
    "_29288_",
    "_29290_",
    "_29291_",
    "_29292_",
    "_29293_",
    "_29294_",
    "_29295_",
    "_29298_",
    "_29299_",
    "_29300_",
    "_29302_",
    "_29303_",
    "_29305_",
    "_29306_",
    "_29309_",
    "_29310_",
    "_29311_",
    "_29312_",
    "_29313_",
    "_29314_",
    "_29315_",
    "_29316_",
    "_29317_",
    "_29318_",
    "_29319_",
    "_29320_",
    "_29321_",
    "_29322_",
    "_29323_",
    "_29324_",
    "_29639_",
    "_29829_",
    "_29830_",
    "_29831_",
    "_29843_",
    "_29844_",
    "_29845_",
    "_29857_",
    "_29858_",
    "_29869_",
    "_29870_",
    "_29881_",
    "_29882_",
    "_29884_",
    "_29895_",
    "_29896_",
    "_29908_",
    "_29909_",
    "_29920_",
    "_29921_",
    "_29922_",
    "_29933_",
    "_29934_",
    "_29946_",
    "_29947_",
    "_29958_",
    "_29959_",
    "_29980_",
    "_29992_",
    "_30002_",
    "_30003_",
    "_30004_",
    "_30016_",
    "_30017_",
    "_30018_",
    "_30029_",
    "_30030_",
    "_30041_",
    "_30042_",
    "_30043_",
    "_30054_",
    "_30055_",
    "_30066_",
    "_30067_",
    "_30068_",
    "_30079_",
    "_30080_",
    "_30081_",
    "_30083_",
    "_30095_",
    "_30096_",
    "_30097_",
    "_30109_",
    "_30110_",
    "_30121_",
    "_30122_",
    "_30140_",
    "_30142_",
    "_30143_",
    "_30161_",
    "_30162_",
    "_30175_",
    "_30176_",
    "_30192_",
    "_30193_",
    "_30204_",
    "_30205_",
    "_30217_",
    "_30218_",
    "_30229_",
    "_30230_",
    "_30242_",
    "_30243_",
    "_30255_",
    "_30256_",
    "_30268_",
    "_30269_",
    "_30281_",
    "_30282_",
    "_30293_",
    "_30294_",
    "_30310_",
    "_30311_",
    "_30312_",
    "_30332_",
    "_30333_",
    "_30349_",
    "_30350_",
    "_30361_",
    "_30362_",
    "_30373_",
    "_30374_",
    "_30386_",
    "_30387_",
    "_30398_",
    "_30399_",
    "_30400_",
    "_30412_",
    "_30413_",
    "_30414_",
    "_30426_",
    "_30427_",
    "_30438_",
    "_30439_",
    "_30450_",
    "_30451_",
    "_30452_",
    "_30463_",
    "_30464_",
    "_33427_",
    "_33428_",
    "_33429_",
    "_33430_",
    "_42095_",
    "_42097_",
    "_42098_",
    "_42100_",
    "_42101_",
    "_42103_",
    "_42104_",
    "_42105_",
    "_42106_",
    "_42107_",
    "_42109_",
    "_42110_",
    "_42112_",
    "_42113_",
    "_42115_",
    "_42116_",
    "_42117_",
    "_42118_",
    "_42214_",
    "_42215_",
    "_42216_",
    "_42218_",
    "_42219_",
    "_42221_",
    "_42222_",
    "_42224_",
    "_42225_",
    "_42226_",
    "_42227_",
    "_42228_",
    "_42230_",
    "_42231_",
    "_42233_",
    "_42234_",
    "_42236_",
    "_42237_",
    "_42238_",
    "_42262_",
    "_42354_",
    "_42359_",
    "_42360_",
    "_42670_",
    "fanout11503",
    "hold13678",
    "hold13681",
    "hold13682",
    "hold13684",
    "hold13687",
    "hold13688",
    "hold13693",
    "hold13694",
    "hold13699",
    "hold13709",
    "hold13727",
    "hold13730",
    "hold13731",
    "hold13738",
    "hold13741",
    "hold13744",
    "hold13746",
    "hold13757",
    "hold13767",
    "hold13770",
    "hold13775",
    "hold13782",
    "rebuffer10769",
    "rebuffer10770",
    "rebuffer10799",
    "rebuffer11160",
    "rebuffer9537",
    "rebuffer9538",
    "rebuffer9539",
    "rebuffer9540",
    "rebuffer9541",
    "rebuffer9542",
    "rebuffer9543",
    "rebuffer9544",
    "rebuffer9545",
    "rebuffer9546",
    "rebuffer9548",
    "rebuffer9581",
    "rebuffer9585",
    "rebuffer9586",
    "u_lane0.g_word[0].word[16]$_DFF_P_",
    "u_lane0.g_word[10].word[16]$_DFF_P_",
    "u_lane0.g_word[11].word[16]$_DFF_P_",
    "u_lane0.g_word[12].word[16]$_DFF_P_",
    "u_lane0.g_word[13].word[16]$_DFF_P_",
    "u_lane0.g_word[14].word[16]$_DFF_P_",
    "u_lane0.g_word[15].word[16]$_DFF_P_",
    "u_lane0.g_word[1].word[16]$_DFF_P_",
    "u_lane0.g_word[2].word[16]$_DFF_P_",
    "u_lane0.g_word[3].word[16]$_DFF_P_",
    "u_lane0.g_word[4].word[16]$_DFF_P_",
    "u_lane0.g_word[5].word[16]$_DFF_P_",
    "u_lane0.g_word[6].word[16]$_DFF_P_",
    "u_lane0.g_word[7].word[16]$_DFF_P_",
    "u_lane0.g_word[8].word[16]$_DFF_P_",
    "u_lane0.g_word[9].word[16]$_DFF_P_",
    "u_lane0.line_count[0]$_DFFE_PP0P_",
    "u_lane0.line_count[1]$_DFFE_PP0P_",
    "u_lane0.line_count[2]$_DFFE_PP0P_",
    "u_lane0.line_count[3]$_DFFE_PP0P_",
    "u_lane0.line_count[4]$_DFFE_PP0P_",
    "u_lane1.g_word[0].word[15]$_DFF_P_",
    "u_lane1.g_word[0].word[16]$_DFF_P_",
    "u_lane1.g_word[10].word[15]$_DFF_P_",
    "u_lane1.g_word[10].word[16]$_DFF_P_",
    "u_lane1.g_word[11].word[15]$_DFF_P_",
    "u_lane1.g_word[11].word[16]$_DFF_P_",
    "u_lane1.g_word[12].word[15]$_DFF_P_",
    "u_lane1.g_word[12].word[16]$_DFF_P_",
    "u_lane1.g_word[13].word[15]$_DFF_P_",
    "u_lane1.g_word[13].word[16]$_DFF_P_",
    "u_lane1.g_word[14].word[15]$_DFF_P_",
    "u_lane1.g_word[14].word[16]$_DFF_P_",
    "u_lane1.g_word[15].word[15]$_DFF_P_",
    "u_lane1.g_word[15].word[16]$_DFF_P_",
    "u_lane1.g_word[1].word[15]$_DFF_P_",
    "u_lane1.g_word[1].word[16]$_DFF_P_",
    "u_lane1.g_word[2].word[15]$_DFF_P_",
    "u_lane1.g_word[2].word[16]$_DFF_P_",
    "u_lane1.g_word[3].word[15]$_DFF_P_",
    "u_lane1.g_word[3].word[16]$_DFF_P_",
    "u_lane1.g_word[4].word[15]$_DFF_P_",
    "u_lane1.g_word[4].word[16]$_DFF_P_",
    "u_lane1.g_word[5].word[15]$_DFF_P_",
    "u_lane1.g_word[5].word[16]$_DFF_P_",
    "u_lane1.g_word[6].word[15]$_DFF_P_",
    "u_lane1.g_word[6].word[16]$_DFF_P_",
    "u_lane1.g_word[7].word[15]$_DFF_P_",
    "u_lane1.g_word[7].word[16]$_DFF_P_",
    "u_lane1.g_word[8].word[15]$_DFF_P_",
    "u_lane1.g_word[8].word[16]$_DFF_P_",
    "u_lane1.g_word[9].word[15]$_DFF_P_",
    "u_lane1.g_word[9].word[16]$_DFF_P_",
    "u_lane1.input_word[15]$_DFF_PP0_",
    "u_lane1.line_count[0]$_DFFE_PP0P_",
    "u_lane1.line_count[1]$_DFFE_PP0P_",
    "u_lane1.line_count[2]$_DFFE_PP0P_",
    "u_lane1.line_count[3]$_DFFE_PP0P_",
    "u_lane1.line_count[4]$_DFFE_PP0P_",
    "u_lane2.g_word[0].word[15]$_DFF_P_",
    "u_lane2.g_word[0].word[16]$_DFF_P_",
    "u_lane2.g_word[10].word[15]$_DFF_P_",
    "u_lane2.g_word[10].word[16]$_DFF_P_",
    "u_lane2.g_word[11].word[15]$_DFF_P_",
    "u_lane2.g_word[11].word[16]$_DFF_P_",
    "u_lane2.g_word[12].word[15]$_DFF_P_",
    "u_lane2.g_word[12].word[16]$_DFF_P_",
    "u_lane2.g_word[13].word[15]$_DFF_P_",
    "u_lane2.g_word[13].word[16]$_DFF_P_",
    "u_lane2.g_word[14].word[15]$_DFF_P_",
    "u_lane2.g_word[14].word[16]$_DFF_P_",
    "u_lane2.g_word[15].word[15]$_DFF_P_",
    "u_lane2.g_word[15].word[16]$_DFF_P_",
    "u_lane2.g_word[1].word[15]$_DFF_P_",
    "u_lane2.g_word[1].word[16]$_DFF_P_",
    "u_lane2.g_word[2].word[15]$_DFF_P_",
    "u_lane2.g_word[2].word[16]$_DFF_P_",
    "u_lane2.g_word[3].word[15]$_DFF_P_",
    "u_lane2.g_word[3].word[16]$_DFF_P_",
    "u_lane2.g_word[4].word[15]$_DFF_P_",
    "u_lane2.g_word[4].word[16]$_DFF_P_",
    "u_lane2.g_word[5].word[15]$_DFF_P_",
    "u_lane2.g_word[5].word[16]$_DFF_P_",
    "u_lane2.g_word[6].word[15]$_DFF_P_",
    "u_lane2.g_word[6].word[16]$_DFF_P_",
    "u_lane2.g_word[7].word[15]$_DFF_P_",
    "u_lane2.g_word[7].word[16]$_DFF_P_",
    "u_lane2.g_word[8].word[15]$_DFF_P_",
    "u_lane2.g_word[8].word[16]$_DFF_P_",
    "u_lane2.g_word[9].word[15]$_DFF_P_",
    "u_lane2.g_word[9].word[16]$_DFF_P_",
    "u_lane2.input_word[15]$_DFF_PP0_",
    "u_lane2.line_count[0]$_DFFE_PP0P_",
    "u_lane2.line_count[1]$_DFFE_PP0P_",
    "u_lane2.line_count[2]$_DFFE_PP0P_",
    "u_lane2.line_count[3]$_DFFE_PP0P_",
    "u_lane2.line_count[4]$_DFFE_PP0P_",
    "u_lane3.g_word[0].word[15]$_DFF_P_",
    "u_lane3.g_word[0].word[16]$_DFF_P_",
    "u_lane3.g_word[10].word[15]$_DFF_P_",
    "u_lane3.g_word[10].word[16]$_DFF_P_",
    "u_lane3.g_word[11].word[15]$_DFF_P_",
    "u_lane3.g_word[11].word[16]$_DFF_P_",
    "u_lane3.g_word[12].word[15]$_DFF_P_",
    "u_lane3.g_word[12].word[16]$_DFF_P_",
    "u_lane3.g_word[13].word[15]$_DFF_P_",
    "u_lane3.g_word[13].word[16]$_DFF_P_",
    "u_lane3.g_word[14].word[15]$_DFF_P_",
    "u_lane3.g_word[14].word[16]$_DFF_P_",
    "u_lane3.g_word[15].word[15]$_DFF_P_",
    "u_lane3.g_word[15].word[16]$_DFF_P_",
    "u_lane3.g_word[1].word[15]$_DFF_P_",
    "u_lane3.g_word[1].word[16]$_DFF_P_",
    "u_lane3.g_word[2].word[15]$_DFF_P_",
    "u_lane3.g_word[2].word[16]$_DFF_P_",
    "u_lane3.g_word[3].word[15]$_DFF_P_",
    "u_lane3.g_word[3].word[16]$_DFF_P_",
    "u_lane3.g_word[4].word[15]$_DFF_P_",
    "u_lane3.g_word[4].word[16]$_DFF_P_",
    "u_lane3.g_word[5].word[15]$_DFF_P_",
    "u_lane3.g_word[5].word[16]$_DFF_P_",
    "u_lane3.g_word[6].word[15]$_DFF_P_",
    "u_lane3.g_word[6].word[16]$_DFF_P_",
    "u_lane3.g_word[7].word[15]$_DFF_P_",
    "u_lane3.g_word[7].word[16]$_DFF_P_",
    "u_lane3.g_word[8].word[15]$_DFF_P_",
    "u_lane3.g_word[8].word[16]$_DFF_P_",
    "u_lane3.g_word[9].word[15]$_DFF_P_",
    "u_lane3.g_word[9].word[16]$_DFF_P_",
    "u_lane3.input_word[15]$_DFF_PP0_",
    "u_lane3.line_count[0]$_DFFE_PP0P_",
    "u_lane3.line_count[1]$_DFFE_PP0P_",
    "u_lane3.line_count[2]$_DFFE_PP0P_",
    "u_lane3.line_count[3]$_DFFE_PP0P_",
    "u_lane3.line_count[4]$_DFFE_PP0P_",
]
# end of the exceptions
