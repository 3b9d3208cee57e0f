# ============================================================================
# dpin_pair.toml : sign-off configuration of the two-copy top level
# ============================================================================

include = "signoff/dpin_pair.limits.toml"
design  = "design.json"

[vars]
results = "build/flow/dpin_pair/results/asap7/dpin_pair/base"
block   = "build/flow/dpin_adapter/results/asap7/dpin_adapter/base"
views   = "build/flow/dpin_pair/views"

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

# The block's views, each written at one corner in a session of its own by
# make pair-views
[[macro]]
name = "dpin_adapter"
lef  = "$views/dpin_adapter.lef"
gds  = "$block/6_final.gds"
lib  = { slow = "$views/dpin_adapter_slow.lib", typical = "$views/dpin_adapter_typical.lib", fast = "$views/dpin_adapter_fast.lib" }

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

# ----------------------------------------------------------------------------
# Supply bumps
# ----------------------------------------------------------------------------

# A checkerboard of VDD and VSS bumps at a 21.6 um pitch (121 bumps), each
# 16 um bump feeding every strap of its own net beneath it. Written by make
# pair-bumps from the top's floorplan.
[power]
sources.VDD = [
  ["M9", 9.540, 11.880],
  ["M9", 9.540, 55.080],
  ["M9", 9.540, 98.280],
  ["M9", 9.540, 141.480],
  ["M9", 9.540, 184.680],
  ["M9", 9.540, 227.880],
  ["M9", 31.140, 33.480],
  ["M9", 31.140, 76.680],
  ["M9", 31.140, 119.880],
  ["M9", 31.140, 163.080],
  ["M9", 31.140, 206.280],
  ["M9", 52.740, 11.880],
  ["M9", 52.740, 55.080],
  ["M9", 52.740, 98.280],
  ["M9", 52.740, 141.480],
  ["M9", 52.740, 184.680],
  ["M9", 52.740, 227.880],
  ["M9", 74.340, 33.480],
  ["M9", 74.340, 76.680],
  ["M9", 74.340, 119.880],
  ["M9", 74.340, 163.080],
  ["M9", 74.340, 206.280],
  ["M9", 95.940, 11.880],
  ["M9", 95.940, 55.080],
  ["M9", 95.940, 98.280],
  ["M9", 95.940, 141.480],
  ["M9", 95.940, 184.680],
  ["M9", 95.940, 227.880],
  ["M9", 117.540, 33.480],
  ["M9", 117.540, 76.680],
  ["M9", 117.540, 119.880],
  ["M9", 117.540, 163.080],
  ["M9", 117.540, 206.280],
  ["M9", 139.140, 11.880],
  ["M9", 139.140, 55.080],
  ["M9", 139.140, 98.280],
  ["M9", 139.140, 141.480],
  ["M9", 139.140, 184.680],
  ["M9", 139.140, 227.880],
  ["M9", 160.740, 33.480],
  ["M9", 160.740, 76.680],
  ["M9", 160.740, 119.880],
  ["M9", 160.740, 163.080],
  ["M9", 160.740, 206.280],
  ["M9", 182.340, 11.880],
  ["M9", 182.340, 55.080],
  ["M9", 182.340, 98.280],
  ["M9", 182.340, 141.480],
  ["M9", 182.340, 184.680],
  ["M9", 182.340, 227.880],
  ["M9", 203.940, 33.480],
  ["M9", 203.940, 76.680],
  ["M9", 203.940, 119.880],
  ["M9", 203.940, 163.080],
  ["M9", 203.940, 206.280],
  ["M9", 225.540, 11.880],
  ["M9", 225.540, 55.080],
  ["M9", 225.540, 98.280],
  ["M9", 225.540, 141.480],
  ["M9", 225.540, 184.680],
  ["M9", 225.540, 227.880]
]
sources.VSS = [
  ["M9", 6.340, 33.480],
  ["M9", 6.340, 76.680],
  ["M9", 6.340, 119.880],
  ["M9", 6.340, 163.080],
  ["M9", 6.340, 206.280],
  ["M9", 27.940, 11.880],
  ["M9", 27.940, 55.080],
  ["M9", 27.940, 98.280],
  ["M9", 27.940, 141.480],
  ["M9", 27.940, 184.680],
  ["M9", 27.940, 227.880],
  ["M9", 49.540, 33.480],
  ["M9", 49.540, 76.680],
  ["M9", 49.540, 119.880],
  ["M9", 49.540, 163.080],
  ["M9", 49.540, 206.280],
  ["M9", 71.140, 11.880],
  ["M9", 71.140, 55.080],
  ["M9", 71.140, 98.280],
  ["M9", 71.140, 141.480],
  ["M9", 71.140, 184.680],
  ["M9", 71.140, 227.880],
  ["M9", 92.740, 33.480],
  ["M9", 92.740, 76.680],
  ["M9", 92.740, 119.880],
  ["M9", 92.740, 163.080],
  ["M9", 92.740, 206.280],
  ["M9", 114.340, 11.880],
  ["M9", 114.340, 55.080],
  ["M9", 114.340, 98.280],
  ["M9", 114.340, 141.480],
  ["M9", 114.340, 184.680],
  ["M9", 114.340, 227.880],
  ["M9", 135.940, 33.480],
  ["M9", 135.940, 76.680],
  ["M9", 135.940, 119.880],
  ["M9", 135.940, 163.080],
  ["M9", 135.940, 206.280],
  ["M9", 157.540, 11.880],
  ["M9", 157.540, 55.080],
  ["M9", 157.540, 98.280],
  ["M9", 157.540, 141.480],
  ["M9", 157.540, 184.680],
  ["M9", 157.540, 227.880],
  ["M9", 179.140, 33.480],
  ["M9", 179.140, 76.680],
  ["M9", 179.140, 119.880],
  ["M9", 179.140, 163.080],
  ["M9", 179.140, 206.280],
  ["M9", 200.740, 11.880],
  ["M9", 200.740, 55.080],
  ["M9", 200.740, 98.280],
  ["M9", 200.740, 141.480],
  ["M9", 200.740, 184.680],
  ["M9", 200.740, 227.880],
  ["M9", 222.340, 33.480],
  ["M9", 222.340, 76.680],
  ["M9", 222.340, 119.880],
  ["M9", 222.340, 163.080],
  ["M9", 222.340, 206.280]
]
