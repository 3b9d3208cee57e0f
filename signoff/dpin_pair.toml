# ============================================================================
# dpin_pair.toml : sign-off configuration of the two-copy top level
# ============================================================================

include = "signoff/dpin_pair.limits.toml"
design  = "design.json"

[vars]
results = "build/flow/dpin_pair/results/asap7/dpin_pair/base"
block   = "build/flow/dpin_adapter/results/asap7/dpin_adapter/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dpin_pair.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpin_pair_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "*cfg_phase"
modes     = ["func"]
output_ns = [0.0, 0.470]            # as the transport outputs

[[timing.port]]
name      = "*status_*"
modes     = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]              # 20% of the scan_clk period
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The block's views, each written at one corner in a session of its own
[[macro]]
name = "dpin_adapter"
lef  = "$block/dpin_adapter.lef"
gds  = "$block/6_final.gds"
lib  = { slow = "$block/dpin_adapter_slow.lib", typical = "$block/dpin_adapter_typical.lib", fast = "$block/dpin_adapter_fast.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The port enable takes the raw reset by design, so it comes first.
[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync*u_port_flop"]
reason = "the port enable closes at once on the raw reset, and its D input already holds it closed when the reset is released"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "core_rst_n enters the top's own reset synchronizer and each copy's"

[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
modes  = ["shift"]
reason = "the tester holds every reset input deasserted while it shifts"

[[crossing]]
scheme = "other"
from   = ["a*_cfg_rst_n", "a*_rx_rst_n"]
reason = "each goes straight to a copy's pin and into that copy's own reset synchronizer, which the copy's run judges"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*", "a*_scan_in*", "a*_scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"
