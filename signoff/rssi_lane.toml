include = "signoff/rssi_lane.limits.toml"
design = "designs/rssi_lane.json"

[files]
synth = "build/synth/rssi_lane/synth.v"
def = "build/rssi_lane/6_final.def"
gds = "build/rssi_lane/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the top's memories, which the bench needs, since it runs the lane inside the top
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rssi_lane.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rssi_lane.sdc"]
vars = { SDC_MODE = "shift" }

# port budgets, derived from the top's: see constraints/rssi_lane.sdc
[[timing.port]]
name = "in_sync"
input_ns = [0.0, 4.9]

[[timing.port]]
name = "in_iq*"
input_ns = [0.0, 4.4]

[[timing.port]]
name = "in_valid"
input_ns = [0.0, 4.4]

[[timing.port]]
name = "coef_*"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 5.755]

[[timing.port]]
name = "upd_*"
output_ns = [0.0, 4.255]

[[timing.port]]
name = "stat_*"
output_ns = [0.0, 4.255]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 6.804]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 6.804]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 3.404]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 3.404]

# every port, the clock included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the four chains are stitched after the first placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane's reset arrives synchronized from the top, so the lane has no use for test mode; the port keeps the test interface alike at both levels"

# workload power at most 14.70 mW, under a quarter (14.72 mW) of what the mapper's 72.8 mW
# leaves after the top's own 13.91 mW (72.514 mW less four lanes of 14.651 mW,
# run release_1_4), so that spare cells and a re-placed lane have room
[[goal]]
figure = "power_mw"
max = 14.70
