include = "signoff/fcp_probe.limits.toml"
design = "build/crossings/designs/fcp_probe.json"

# The crossing mend: the metal-only ECO on release 2.3's routed partition, with
# the patched RTL and bench, and the patched RTL's synthesis for equivalence.

[files]
synth = "build/crossings/fcp_probe/synth/fcp_probe.v"
def = "build/crossings/fcp_probe/final.def"
gds = "build/crossings/fcp_probe/final.gds"

# Release 2.3's base layers, clock tree, pins and outline stay as they are:
# the ECO moves pins of existing cells onto spares and new wires only.
[frozen]
start = "build/revision2/fcp_probe/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "the crossing mend is a metal-only change on release 2.3's base layers"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/fcp_probe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcp_probe.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fcp_probe.sdc"]

# MACROS

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The top's SRAMs, which the bench of the whole block also simulates
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# PORT BUDGETS
# Core ports leave 4.3 ns of the clk_core cycle to the top's wire, and the
# ADC inputs 10 ns of the half clk_adc cycle after the top's falling-edge rank.

[[timing.port]]
name = ["rst_core_n", "rst_adc_n", "prd_*", "cfg_*", "phs_*", "sts_*", "scan_in", "scan_out"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "adc_*"
input_ns = [0.0, 10.0]

[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20.0

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.write_gray", "u_ring.start_toggle", "rst_adc_n"]
reason = "write pointer in Gray code, start toggle and ADC reset level, each into clk_core through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring.start_address"]
reason = "written before the start toggle flips and read only once the toggle has crossed. It has no reset, so a clear of the write side leaves it as it was"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_ring.u_write_reset.stage1", "u_ring.u_write_reset.stage2"]
modes = ["func"]
reason = "the core reset clears the ring's write side through its own synchronizer in clk_adc"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the write side's reset synchronizer, so the reset pin clears it directly under the tester's control"

# SCAN

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk_core and clk_adc; they hold the shifted bit for half a cycle of the launching clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are put in after the floorplan, and the RTL ties the scan ports off"
