# Alness-SIB sign-off entries that the base and the ECO revision share

# The flow platform's copy of the 512x64 Liberty states A_DOUT's max_capacitance in the wrong
# unit, so both macros take the kit's own views.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x16_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m55C.lib" }

# Scan shift: the functional ports keep their functional budgets, since the same chip-level
# paths drive them, and the scan ports take the AXI4 budget on clk and the ring's on ring_clk,
# in both modes, since the functional constraints time them as well.
[[timing.port]]
name = "ri_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "ro_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "cr_*"
modes = ["shift"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "mw_*"
modes = ["shift"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_in[7]"
modes = ["func", "shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out[7]"
modes = ["func", "shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "*rst_n"
modes = ["shift"]
input_ns = [0.0, 20.0]

# Scan chains are stitched after placement, and the scan ports stand in the RTL with their
# outputs tied low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Crossings between ring_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge"]
reason = "four-phase request and acknowledge, each through a sib_sync two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.payload_address", "u_ring_node.payload_data", "u_ring_node.payload_write", "u_ring_node.commit", "u_ring_node.read_value"]
reason = "held unchanged while the request or acknowledge that qualifies them is raised"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous pins released through sib_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the reset pins drive the flops directly and the tester holds them inactive while shifting"

# Tied fields of the AXI4 address channels
[[allow]]
what = "constant_output"
names = ["cr_araddr[0]", "cr_araddr[1]", "cr_araddr[2]", "cr_araddr[3]", "cr_araddr[4]", "cr_araddr[5]", "cr_araddr[6]", "cr_araddr[7]",
         "mw_awaddr[0]", "mw_awaddr[1]", "mw_awaddr[2]", "mw_awaddr[3]", "mw_awaddr[4]", "mw_awaddr[5]", "mw_awaddr[6]", "mw_awaddr[7]",
         "cr_arlen", "mw_awlen"]
reason = "every burst is 16 beats of 16 bytes at an address aligned to 256 bytes (Specification, sections Fetch and Motion writer), so the low address byte is 0 and the burst length field is 15"
