[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.wr_gray", "u_ebr*.rd_gray"]
reason = "elastic buffer pointers in Gray code, which change one bit per step, into the two-flop synchronizers u_ebr*.u_wsync and u_lane*.u_rsync"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.overflow_toggle", "u_lane*.tag_error_toggle", "u_core_regs.event_toggle"]
reason = "events cross as toggles into two-flop synchronizers with an edge detect behind them"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.config_req", "u_apb.access_req", "u_core_regs.config_ack", "u_core_regs.access_ack"]
reason = "request and acknowledge toggles of the configuration and core access handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_reset*.stage2"]
to = ["u_lane_level_sync.stage1"]
reason = "lane reset levels, used synchronously by the deskew after a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.g_word*.word"]
reason = "elastic buffer words, read by the core only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.config_set", "u_apb.access_write", "u_apb.access_op", "u_apb.access_addr", "u_apb.access_wdata", "u_core_regs.access_rdata"]
reason = "handshake words, held from the request toggle until the acknowledge returns and loaded after the synchronized toggle"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after a first global placement"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "APB addresses are word aligned and bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register has a field above bit 23"
