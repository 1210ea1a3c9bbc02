include = "signoff/fcp_top.limits.toml"
design = "designs/fcp_top.json"

# The top holds four partitions and 39,000 cells of its own, and its
# layout checks run several times longer than the partition's.
patience = 3

# clk_link is clk_core divided by two outside the chip, in a fixed phase.
related_clocks = [["clk_core", "clk_link"]]

[files]
synth = "build/fcp_top/synth/fcp_top.v"
def = "build/fcp_top/final.def"
gds = "build/fcp_top/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/fcp_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcp_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fcp_top.sdc"]

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "fcp_probe"
lef = "build/fcp_probe/views/fcp_probe.lef"
gds = "build/fcp_probe/final.gds"
lib = { slow = "build/fcp_probe/views/fcp_probe_slow.lib", typical = "build/fcp_probe/views/fcp_probe_typ.lib", fast = "build/fcp_probe/views/fcp_probe_fast.lib" }

# PORT BUDGETS
# The scan ports take 20% of clk_core in every mode, and in the test modes
# every other port takes 20% of its test clock.

[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["rst_*", "adc0_*", "adc1_*", "adc2_*", "adc3_*", "coef_*", "apb_*"]
modes = ["shift", "capture"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n", "rst_adc_n", "rst_apb_n"]
modes = ["func"]
reason = "asynchronous pins, of which rst_core_n and rst_link_n are sampled by two flops of their clocks, and rst_adc_n and rst_apb_n clear two flops that release them. The host bridge also takes the rst_core_n pin into clk_apb through two flops"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_link_n", "rst_adc_n", "rst_apb_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so each reset pin acts on its domain directly under the tester's control"

[[crossing]]
scheme = "synchroniser"
from = ["u_marker.request", "u_control.acquiring"]
reason = "start request and acquisition level into clk_adc through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_marker.served", "u_marker.mismatch_toggle"]
reason = "served level of the start request and valid mismatch toggle into clk_core through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_adc.stage2"]
to = ["u_marker.u_adc_reset_sync.stage1"]
reason = "the synchronized ADC reset into clk_core as a level through two flops"

[[crossing]]
scheme = "other"
from = ["*u_reset_core_probe.stage", "*u_reset_adc_probe.stage2"]
to = ["u_probe*.rst_core_n", "u_probe*.rst_adc_n"]
modes = ["func"]
reason = "each partition takes both synchronized resets into both of its clocks, through synchronizers that the partition's own sign-off checks"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.acknowledge"]
reason = "four-phase APB request into clk_core and its acknowledge into clk_apb, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_address", "u_bridge.held_write", "u_bridge.held_write_data"]
reason = "written before the request rises and read only once the request has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.response_data", "u_bridge.response_error"]
reason = "written before the acknowledge rises and read only once the acknowledge has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_marker.start_word_adc"]
reason = "written as the start request is served and read only once the served level has crossed"

# LAYOUT DECKS
# The kit's extra rules run on one core and take over an hour on a die
# of this size. They are left out as at a release, which the decks allow
# above 10,000 cells.

[decks]
extra_rules = false

# SCAN

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at each partition's chain ends, at the chains' ports and where a chain changes clock; each holds the shifted bit for half a cycle of the launching clock"

# HOST BUS

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "apb_paddr is a byte address of 32-bit registers, and its two low bits are ignored as the interface note's port table states, so the bridge reads bits 13:2 only"

[[inserted]]
hold = { scan_en = 0, "u_probe*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are put in after the floorplan, and the RTL ties the scan ports off, the partitions' scan inputs among them. The chains now drive those inputs from lockup latches, which the partitions' own scan multiplexers ignore while scan_en is 0"
