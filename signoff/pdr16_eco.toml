# release 2.3: release 2.1's eligible line markers (design review rows DR-23
# to DR-27), release 2.2's mends of DR-28 to DR-30 and the search pop of DR-31,
# as one functional ECO on release 2.0's routed layout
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
# 1,957 new cells (157 of them flip-flops) and 648 release 2.0 cells removed
# (4 of them flip-flops); the stage's repair added about 340 buffers, delay
# cells and ties on the development layout RE23-6, where the sign-off counted
# 2,296 cells added and 4,473 nets rerouted
[[goal]]
figure = "cells_added"
max = 2400

[[goal]]
figure = "cells_removed"
max = 648

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4800

# core_rst_n reaches the core and pclk domains only through three-flop
# synchronizers that it does not clear, whose outputs assert and release at a
# clock edge. Shift mode holds every reset pin inactive by case analysis, so no
# reset crossing exists there.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane*_rst_n", "presetn", "u_core_reset.stage3"]
modes = ["func"]
reason = "lane and APB reset pins, asserted asynchronously and released through a reset synchronizer in their own domain; core_rst_n, sampled as data by the three-flop synchronizers of the core and pclk domains, whose outputs assert and release at an edge of their own clock; and the core's synchronized reset, which asserts the lanes' pointer resets asynchronously and is released through a reset synchronizer in each lane domain"

# release 2.0's routed layout is the start of the ECO; the sign-off reads the
# DEF, since its own tools cannot read the layout tool's database
[frozen]
start = "build/pnr/results/ihp-sg13g2/pdr/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 2.3 adds the eligible line markers and the mends beside their logic in release 2.0's layout and moves no release 2.0 cell; the exceptions are the release 2.0 cells that the change removes (gates left without loads and four flip-flops of the old drain count, whose scan chain is closed over them) and the new flip-flops, which join their clock trees and chains"
# exceptions written by scripts/eco_frozen_except.py from the ECO plan
except = [
    "_21900_",
    "_21902_",
    "_21904_",
    "_22100_",
    "_22103_",
    "_22104_",
    "_22105_",
    "_22107_",
    "_22208_",
    "_22209_",
    "_22226_",
    "_22227_",
    "_22241_",
    "_22242_",
    "_22258_",
    "_22259_",
    "_22275_",
    "_22276_",
    "_22287_",
    "_22288_",
    "_22300_",
    "_22301_",
    "_22302_",
    "_22303_",
    "_22304_",
    "_22305_",
    "_22306_",
    "_22307_",
    "_22308_",
    "_22309_",
    "_22310_",
    "_22311_",
    "_22313_",
    "_22315_",
    "_22316_",
    "_22317_",
    "_22318_",
    "_22319_",
    "_22320_",
    "_22321_",
    "_22322_",
    "_22323_",
    "_22332_",
    "_22333_",
    "_22342_",
    "_22343_",
    "_22344_",
    "_22345_",
    "_22346_",
    "_22347_",
    "_22348_",
    "_22349_",
    "_22350_",
    "_22351_",
    "_22352_",
    "_22359_",
    "_22360_",
    "_22361_",
    "_22362_",
    "_22363_",
    "_22364_",
    "_22365_",
    "_22366_",
    "_22367_",
    "_22368_",
    "_22369_",
    "_22370_",
    "_22371_",
    "_22372_",
    "_22373_",
    "_22374_",
    "_22375_",
    "_22376_",
    "_22377_",
    "_22378_",
    "_22379_",
    "_22380_",
    "_22381_",
    "_22382_",
    "_22383_",
    "_22384_",
    "_22385_",
    "_22386_",
    "_22387_",
    "_22394_",
    "_22395_",
    "_22396_",
    "_22397_",
    "_22398_",
    "_22399_",
    "_22400_",
    "_22401_",
    "_22402_",
    "_22403_",
    "_22404_",
    "_22405_",
    "_22407_",
    "_22408_",
    "_22409_",
    "_22410_",
    "_22411_",
    "_22412_",
    "_22413_",
    "_22414_",
    "_22415_",
    "_22420_",
    "_22421_",
    "_22422_",
    "_22423_",
    "_22424_",
    "_22425_",
    "_22428_",
    "_22429_",
    "_22430_",
    "_22431_",
    "_22432_",
    "_22433_",
    "_22434_",
    "_22435_",
    "_22436_",
    "_22437_",
    "_22438_",
    "_22439_",
    "_22440_",
    "_22441_",
    "_22442_",
    "_22443_",
    "_22444_",
    "_22445_",
    "_22446_",
    "_22447_",
    "_22448_",
    "_22449_",
    "_22450_",
    "_22451_",
    "_22452_",
    "_22453_",
    "_22454_",
    "_22455_",
    "_22458_",
    "_22459_",
    "_22460_",
    "_22461_",
    "_22462_",
    "_22463_",
    "_22464_",
    "_22465_",
    "_22466_",
    "_22467_",
    "_22468_",
    "_22469_",
    "_22470_",
    "_22986_",
    "_22987_",
    "_22988_",
    "_22991_",
    "_22994_",
    "_22997_",
    "_23000_",
    "_23004_",
    "_23007_",
    "_23010_",
    "_23011_",
    "_23012_",
    "_23013_",
    "_23095_",
    "_23096_",
    "_23097_",
    "_23099_",
    "_23100_",
    "_23101_",
    "_23103_",
    "_23104_",
    "_23105_",
    "_23106_",
    "_23107_",
    "_23111_",
    "_23112_",
    "_23113_",
    "_23117_",
    "_23118_",
    "_23120_",
    "_23121_",
    "_23126_",
    "_23127_",
    "_23129_",
    "_23130_",
    "_23131_",
    "_23135_",
    "_23136_",
    "_23138_",
    "_23140_",
    "_23345_",
    "_23346_",
    "_23347_",
    "_23348_",
    "_23351_",
    "_23352_",
    "_23353_",
    "_23354_",
    "_23355_",
    "_23356_",
    "_23528_",
    "_23530_",
    "_23533_",
    "_23534_",
    "_23535_",
    "_23536_",
    "_23537_",
    "_23538_",
    "_23539_",
    "_23540_",
    "_23581_",
    "_23582_",
    "_23585_",
    "_23586_",
    "_23587_",
    "_23588_",
    "_23589_",
    "_23590_",
    "_23591_",
    "_23639_",
    "_23640_",
    "_23643_",
    "_23644_",
    "_23645_",
    "_23646_",
    "_23647_",
    "_23648_",
    "_23649_",
    "_23696_",
    "_23697_",
    "_23698_",
    "_23699_",
    "_23700_",
    "_23701_",
    "_23702_",
    "_23703_",
    "_23704_",
    "_23705_",
    "_23749_",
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
    "_23763_",
    "_23764_",
    "_23765_",
    "_23766_",
    "_23767_",
    "_23768_",
    "_23769_",
    "_23772_",
    "_23775_",
    "_23803_",
    "_23804_",
    "_23805_",
    "_23806_",
    "_23807_",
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
    "_27183_",
    "_27184_",
    "_27193_",
    "_27195_",
    "_27196_",
    "_27197_",
    "_27198_",
    "_27199_",
    "_27200_",
    "_27201_",
    "_27202_",
    "_27203_",
    "_27204_",
    "_27205_",
    "_27206_",
    "_27207_",
    "_27208_",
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
    "_27937_",
    "_27938_",
    "_27939_",
    "_27940_",
    "_27941_",
    "_27942_",
    "_27943_",
    "_27945_",
    "_27946_",
    "_27947_",
    "_27948_",
    "_27949_",
    "_27951_",
    "_27952_",
    "_27953_",
    "_29243_",
    "_29245_",
    "_29246_",
    "_29247_",
    "_29249_",
    "_29250_",
    "_29252_",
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
    "_29271_",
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
    "_29301_",
    "_29302_",
    "_29303_",
    "_29304_",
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
    "_41080_",
    "_41081_",
    "_41082_",
    "_41083_",
    "_41084_",
    "_42095_",
    "_42096_",
    "_42097_",
    "_42098_",
    "_42099_",
    "_42100_",
    "_42101_",
    "_42102_",
    "_42103_",
    "_42104_",
    "_42105_",
    "_42106_",
    "_42107_",
    "_42108_",
    "_42109_",
    "_42110_",
    "_42111_",
    "_42112_",
    "_42113_",
    "_42114_",
    "_42115_",
    "_42116_",
    "_42117_",
    "_42118_",
    "_42214_",
    "_42215_",
    "_42216_",
    "_42217_",
    "_42218_",
    "_42219_",
    "_42220_",
    "_42221_",
    "_42222_",
    "_42223_",
    "_42224_",
    "_42225_",
    "_42226_",
    "_42227_",
    "_42228_",
    "_42229_",
    "_42230_",
    "_42231_",
    "_42232_",
    "_42233_",
    "_42234_",
    "_42235_",
    "_42236_",
    "_42237_",
    "_42238_",
    "_42262_",
    "_42331_",
    "_42332_",
    "_42333_",
    "_42335_",
    "_42336_",
    "_42350_",
    "_42351_",
    "_42352_",
    "_42353_",
    "_42354_",
    "_42360_",
    "_42658_",
    "_42661_",
    "_42664_",
    "_42667_",
    "_42670_",
    "_42671_",
    "_42672_",
    "_42673_",
    "_42836_",
    "_42837_",
    "_42838_",
    "_42840_",
    "fanout11503",
    "fanout11536",
    "fanout12924",
    "fanout13418",
    "fanout13419",
    "fanout13465",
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
    "load_slew12900",
    "rebuffer10769",
    "rebuffer10770",
    "rebuffer10799",
    "rebuffer11160",
    "rebuffer12004",
    "rebuffer7818",
    "rebuffer7823",
    "rebuffer8453",
    "rebuffer8454",
    "rebuffer8455",
    "rebuffer8456",
    "rebuffer8642",
    "rebuffer8782",
    "rebuffer8783",
    "rebuffer8784",
    "rebuffer8785",
    "rebuffer8786",
    "rebuffer8936",
    "rebuffer9398",
    "rebuffer9399",
    "rebuffer9400",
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
    "u_corr0.close_pending$_DFFE_PP0P_",
    "u_corr0.read_age[0]$_DFFE_PP0P_",
    "u_corr0.read_age[1]$_DFFE_PP0P_",
    "u_corr0.read_age[2]$_DFFE_PP1P_",
    "u_apb_core_reset.stage3$_DFF_P_",
    "u_corr0.drain_count[0]$_DFFE_PP0P_",
    "u_corr0.drain_count[1]$_DFFE_PP0P_",
    "u_corr0.drain_count[2]$_DFFE_PP0P_",
    "u_corr0.drain_count[3]$_DFFE_PP0P_",
    "u_corr1.drain_count[0]$_DFFE_PP0P_",
    "u_corr1.drain_count[1]$_DFFE_PP0P_",
    "u_corr1.drain_count[2]$_DFFE_PP0P_",
    "u_corr1.drain_count[3]$_DFFE_PP0P_",
    "u_corr2.drain_count[0]$_DFFE_PP0P_",
    "u_corr2.drain_count[1]$_DFFE_PP0P_",
    "u_corr2.drain_count[2]$_DFFE_PP0P_",
    "u_corr2.drain_count[3]$_DFFE_PP0P_",
    "u_corr3.drain_count[0]$_DFFE_PP0P_",
    "u_corr3.drain_count[1]$_DFFE_PP0P_",
    "u_corr3.drain_count[2]$_DFFE_PP0P_",
    "u_corr3.drain_count[3]$_DFFE_PP0P_",
    "u_deskew.flushing[0]$_DFF_PP0_",
    "u_deskew.flushing[1]$_DFF_PP0_",
    "u_deskew.flushing[2]$_DFF_PP0_",
    "u_deskew.flushing[3]$_DFF_PP0_",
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
    "u_slot.window_close$_DFF_PP0_",
]
# end of the exceptions
