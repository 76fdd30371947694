design = "designs/rssi_mapper.json"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "rssi_lane"
lef = "build/rssi_lane/views/rssi_lane.lef"
gds = "build/rssi_lane/6_final.gds"
lib = { slow = "build/rssi_lane/views/rssi_lane_slow_1p08V_125C.lib", typical = "build/rssi_lane/views/rssi_lane_typ_1p20V_25C.lib", fast = "build/rssi_lane/views/rssi_lane_fast_1p32V_m40C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rssi_mapper.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rssi_mapper.sdc"]
vars = { SDC_MODE = "shift" }

# the specification's budgets hold in shift as well, where the period is longer
[[timing.port]]
name = "lane*"
modes = ["shift"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "ctx_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

# scan chains and test controls at the west edge
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 3.404]
output_ns = [0.0, 3.404]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 3.404]

# every port, clocks and resets included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15.0

[[inserted]]
hold = { scan_en = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chains are stitched after the first placement; the RTL ties the lanes' scan inputs low, and the layout wires them to scan_in 0 to 15, which the lanes' own scan muxes ignore while scan_en is 0"

[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "registers are 32 bits at byte addresses, and the register port ignores the two low address bits"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_csr_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.request", "u_csr.core_ack", "u_reset_core.sync", "u_reset_csr.sync"]
reason = "register port handshake: request and acknowledge levels, and each domain's reset state, cross through two-stage synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_reset_core.sync"]
modes = ["func"]
reason = "the core's reset clears the register port's acknowledge synchronizer at once and is released on clk_csr through the two-stage u_csr.u_core_reset"

[[crossing]]
scheme = "qualified"
from = ["u_csr.hold_write", "u_csr.hold_word", "u_csr.hold_wdata", "u_csr.read_data"]
reason = "the held request words are read only once the synchronized request is seen, and the read word is taken only once the synchronized acknowledge is seen"
