# ============================================================================
# dpin_pair_1_2.toml : sign-off of the top level with the 1.2 block
# ============================================================================

include = "signoff/dpin_pair.limits.toml"
design  = "designs/dpin_pair_1_2.json"

[vars]
results = "build/flow/dpin_pair/results/asap7/dpin_pair/rel_1_2"
block   = "build/flow/dpin_adapter/results/asap7/dpin_adapter/rel_1_2"
views   = "build/flow/dpin_pair/views_rel_1_2"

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

# The 1.2 block's views, each written at one corner in a session of its own,
# and the block's own 1.2 sign-off run
[[macro]]
name   = "dpin_adapter"
lef    = "$views/dpin_adapter.lef"
gds    = "$block/6_final.gds"
lib    = { slow = "$views/dpin_adapter_slow.lib", typical = "$views/dpin_adapter_typical.lib", fast = "$views/dpin_adapter_fast.lib" }
report = "build/signoff/dpin_adapter_1_2_full/report.json"

[[macro]]
name  = "fakeregfile_64x64"
model = ["build/release_1_2/src/sim/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/release_1_2/src/sim/fakeregfile_128x64.sv"]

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
scheme = "other"
from   = ["core_rst_n"]
to     = ["u_adapter*.core_rst_n"]
reason = "each copy's core_rst_n pin enters that copy's own reset synchronizer, which the copy's run judges"

[[crossing]]
scheme = "static"
from   = ["a0_scan_in", "a1_scan_in"]
modes  = ["func"]
reason = "with scan_en at 0 the copies' scan inputs reach only deselected SI pins"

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
# 16 um bump feeding every strap of its own net beneath it at five points
# over the pad's height. Written by make pair-bumps from the top's floorplan.
[power]
sources.VDD = [
  ["M9", 9.540, 5.480],
  ["M9", 9.540, 8.680],
  ["M9", 9.540, 11.880],
  ["M9", 9.540, 15.080],
  ["M9", 9.540, 18.280],
  ["M9", 9.540, 48.680],
  ["M9", 9.540, 51.880],
  ["M9", 9.540, 55.080],
  ["M9", 9.540, 58.280],
  ["M9", 9.540, 61.480],
  ["M9", 9.540, 91.880],
  ["M9", 9.540, 95.080],
  ["M9", 9.540, 98.280],
  ["M9", 9.540, 101.480],
  ["M9", 9.540, 104.680],
  ["M9", 9.540, 135.080],
  ["M9", 9.540, 138.280],
  ["M9", 9.540, 141.480],
  ["M9", 9.540, 144.680],
  ["M9", 9.540, 147.880],
  ["M9", 9.540, 178.280],
  ["M9", 9.540, 181.480],
  ["M9", 9.540, 184.680],
  ["M9", 9.540, 187.880],
  ["M9", 9.540, 191.080],
  ["M9", 9.540, 221.480],
  ["M9", 9.540, 224.680],
  ["M9", 9.540, 227.880],
  ["M9", 9.540, 231.080],
  ["M9", 31.140, 27.080],
  ["M9", 31.140, 30.280],
  ["M9", 31.140, 33.480],
  ["M9", 31.140, 36.680],
  ["M9", 31.140, 39.880],
  ["M9", 31.140, 70.280],
  ["M9", 31.140, 73.480],
  ["M9", 31.140, 76.680],
  ["M9", 31.140, 79.880],
  ["M9", 31.140, 83.080],
  ["M9", 31.140, 113.480],
  ["M9", 31.140, 116.680],
  ["M9", 31.140, 119.880],
  ["M9", 31.140, 123.080],
  ["M9", 31.140, 126.280],
  ["M9", 31.140, 156.680],
  ["M9", 31.140, 159.880],
  ["M9", 31.140, 163.080],
  ["M9", 31.140, 166.280],
  ["M9", 31.140, 169.480],
  ["M9", 31.140, 199.880],
  ["M9", 31.140, 203.080],
  ["M9", 31.140, 206.280],
  ["M9", 31.140, 209.480],
  ["M9", 31.140, 212.680],
  ["M9", 52.740, 5.480],
  ["M9", 52.740, 8.680],
  ["M9", 52.740, 11.880],
  ["M9", 52.740, 15.080],
  ["M9", 52.740, 18.280],
  ["M9", 52.740, 48.680],
  ["M9", 52.740, 51.880],
  ["M9", 52.740, 55.080],
  ["M9", 52.740, 58.280],
  ["M9", 52.740, 61.480],
  ["M9", 52.740, 91.880],
  ["M9", 52.740, 95.080],
  ["M9", 52.740, 98.280],
  ["M9", 52.740, 101.480],
  ["M9", 52.740, 104.680],
  ["M9", 52.740, 135.080],
  ["M9", 52.740, 138.280],
  ["M9", 52.740, 141.480],
  ["M9", 52.740, 144.680],
  ["M9", 52.740, 147.880],
  ["M9", 52.740, 178.280],
  ["M9", 52.740, 181.480],
  ["M9", 52.740, 184.680],
  ["M9", 52.740, 187.880],
  ["M9", 52.740, 191.080],
  ["M9", 52.740, 221.480],
  ["M9", 52.740, 224.680],
  ["M9", 52.740, 227.880],
  ["M9", 52.740, 231.080],
  ["M9", 74.340, 27.080],
  ["M9", 74.340, 30.280],
  ["M9", 74.340, 33.480],
  ["M9", 74.340, 36.680],
  ["M9", 74.340, 39.880],
  ["M9", 74.340, 70.280],
  ["M9", 74.340, 73.480],
  ["M9", 74.340, 76.680],
  ["M9", 74.340, 79.880],
  ["M9", 74.340, 83.080],
  ["M9", 74.340, 113.480],
  ["M9", 74.340, 116.680],
  ["M9", 74.340, 119.880],
  ["M9", 74.340, 123.080],
  ["M9", 74.340, 126.280],
  ["M9", 74.340, 156.680],
  ["M9", 74.340, 159.880],
  ["M9", 74.340, 163.080],
  ["M9", 74.340, 166.280],
  ["M9", 74.340, 169.480],
  ["M9", 74.340, 199.880],
  ["M9", 74.340, 203.080],
  ["M9", 74.340, 206.280],
  ["M9", 74.340, 209.480],
  ["M9", 74.340, 212.680],
  ["M9", 95.940, 5.480],
  ["M9", 95.940, 8.680],
  ["M9", 95.940, 11.880],
  ["M9", 95.940, 15.080],
  ["M9", 95.940, 18.280],
  ["M9", 95.940, 48.680],
  ["M9", 95.940, 51.880],
  ["M9", 95.940, 55.080],
  ["M9", 95.940, 58.280],
  ["M9", 95.940, 61.480],
  ["M9", 95.940, 91.880],
  ["M9", 95.940, 95.080],
  ["M9", 95.940, 98.280],
  ["M9", 95.940, 101.480],
  ["M9", 95.940, 104.680],
  ["M9", 95.940, 135.080],
  ["M9", 95.940, 138.280],
  ["M9", 95.940, 141.480],
  ["M9", 95.940, 144.680],
  ["M9", 95.940, 147.880],
  ["M9", 95.940, 178.280],
  ["M9", 95.940, 181.480],
  ["M9", 95.940, 184.680],
  ["M9", 95.940, 187.880],
  ["M9", 95.940, 191.080],
  ["M9", 95.940, 221.480],
  ["M9", 95.940, 224.680],
  ["M9", 95.940, 227.880],
  ["M9", 95.940, 231.080],
  ["M9", 117.540, 27.080],
  ["M9", 117.540, 30.280],
  ["M9", 117.540, 33.480],
  ["M9", 117.540, 36.680],
  ["M9", 117.540, 39.880],
  ["M9", 117.540, 70.280],
  ["M9", 117.540, 73.480],
  ["M9", 117.540, 76.680],
  ["M9", 117.540, 79.880],
  ["M9", 117.540, 83.080],
  ["M9", 117.540, 113.480],
  ["M9", 117.540, 116.680],
  ["M9", 117.540, 119.880],
  ["M9", 117.540, 123.080],
  ["M9", 117.540, 126.280],
  ["M9", 117.540, 156.680],
  ["M9", 117.540, 159.880],
  ["M9", 117.540, 163.080],
  ["M9", 117.540, 166.280],
  ["M9", 117.540, 169.480],
  ["M9", 117.540, 199.880],
  ["M9", 117.540, 203.080],
  ["M9", 117.540, 206.280],
  ["M9", 117.540, 209.480],
  ["M9", 117.540, 212.680],
  ["M9", 139.140, 5.480],
  ["M9", 139.140, 8.680],
  ["M9", 139.140, 11.880],
  ["M9", 139.140, 15.080],
  ["M9", 139.140, 18.280],
  ["M9", 139.140, 48.680],
  ["M9", 139.140, 51.880],
  ["M9", 139.140, 55.080],
  ["M9", 139.140, 58.280],
  ["M9", 139.140, 61.480],
  ["M9", 139.140, 91.880],
  ["M9", 139.140, 95.080],
  ["M9", 139.140, 98.280],
  ["M9", 139.140, 101.480],
  ["M9", 139.140, 104.680],
  ["M9", 139.140, 135.080],
  ["M9", 139.140, 138.280],
  ["M9", 139.140, 141.480],
  ["M9", 139.140, 144.680],
  ["M9", 139.140, 147.880],
  ["M9", 139.140, 178.280],
  ["M9", 139.140, 181.480],
  ["M9", 139.140, 184.680],
  ["M9", 139.140, 187.880],
  ["M9", 139.140, 191.080],
  ["M9", 139.140, 221.480],
  ["M9", 139.140, 224.680],
  ["M9", 139.140, 227.880],
  ["M9", 139.140, 231.080],
  ["M9", 160.740, 27.080],
  ["M9", 160.740, 30.280],
  ["M9", 160.740, 33.480],
  ["M9", 160.740, 36.680],
  ["M9", 160.740, 39.880],
  ["M9", 160.740, 70.280],
  ["M9", 160.740, 73.480],
  ["M9", 160.740, 76.680],
  ["M9", 160.740, 79.880],
  ["M9", 160.740, 83.080],
  ["M9", 160.740, 113.480],
  ["M9", 160.740, 116.680],
  ["M9", 160.740, 119.880],
  ["M9", 160.740, 123.080],
  ["M9", 160.740, 126.280],
  ["M9", 160.740, 156.680],
  ["M9", 160.740, 159.880],
  ["M9", 160.740, 163.080],
  ["M9", 160.740, 166.280],
  ["M9", 160.740, 169.480],
  ["M9", 160.740, 199.880],
  ["M9", 160.740, 203.080],
  ["M9", 160.740, 206.280],
  ["M9", 160.740, 209.480],
  ["M9", 160.740, 212.680],
  ["M9", 182.340, 5.480],
  ["M9", 182.340, 8.680],
  ["M9", 182.340, 11.880],
  ["M9", 182.340, 15.080],
  ["M9", 182.340, 18.280],
  ["M9", 182.340, 48.680],
  ["M9", 182.340, 51.880],
  ["M9", 182.340, 55.080],
  ["M9", 182.340, 58.280],
  ["M9", 182.340, 61.480],
  ["M9", 182.340, 91.880],
  ["M9", 182.340, 95.080],
  ["M9", 182.340, 98.280],
  ["M9", 182.340, 101.480],
  ["M9", 182.340, 104.680],
  ["M9", 182.340, 135.080],
  ["M9", 182.340, 138.280],
  ["M9", 182.340, 141.480],
  ["M9", 182.340, 144.680],
  ["M9", 182.340, 147.880],
  ["M9", 182.340, 178.280],
  ["M9", 182.340, 181.480],
  ["M9", 182.340, 184.680],
  ["M9", 182.340, 187.880],
  ["M9", 182.340, 191.080],
  ["M9", 182.340, 221.480],
  ["M9", 182.340, 224.680],
  ["M9", 182.340, 227.880],
  ["M9", 182.340, 231.080],
  ["M9", 203.940, 27.080],
  ["M9", 203.940, 30.280],
  ["M9", 203.940, 33.480],
  ["M9", 203.940, 36.680],
  ["M9", 203.940, 39.880],
  ["M9", 203.940, 70.280],
  ["M9", 203.940, 73.480],
  ["M9", 203.940, 76.680],
  ["M9", 203.940, 79.880],
  ["M9", 203.940, 83.080],
  ["M9", 203.940, 113.480],
  ["M9", 203.940, 116.680],
  ["M9", 203.940, 119.880],
  ["M9", 203.940, 123.080],
  ["M9", 203.940, 126.280],
  ["M9", 203.940, 156.680],
  ["M9", 203.940, 159.880],
  ["M9", 203.940, 163.080],
  ["M9", 203.940, 166.280],
  ["M9", 203.940, 169.480],
  ["M9", 203.940, 199.880],
  ["M9", 203.940, 203.080],
  ["M9", 203.940, 206.280],
  ["M9", 203.940, 209.480],
  ["M9", 203.940, 212.680],
  ["M9", 225.540, 5.480],
  ["M9", 225.540, 8.680],
  ["M9", 225.540, 11.880],
  ["M9", 225.540, 15.080],
  ["M9", 225.540, 18.280],
  ["M9", 225.540, 48.680],
  ["M9", 225.540, 51.880],
  ["M9", 225.540, 55.080],
  ["M9", 225.540, 58.280],
  ["M9", 225.540, 61.480],
  ["M9", 225.540, 91.880],
  ["M9", 225.540, 95.080],
  ["M9", 225.540, 98.280],
  ["M9", 225.540, 101.480],
  ["M9", 225.540, 104.680],
  ["M9", 225.540, 135.080],
  ["M9", 225.540, 138.280],
  ["M9", 225.540, 141.480],
  ["M9", 225.540, 144.680],
  ["M9", 225.540, 147.880],
  ["M9", 225.540, 178.280],
  ["M9", 225.540, 181.480],
  ["M9", 225.540, 184.680],
  ["M9", 225.540, 187.880],
  ["M9", 225.540, 191.080],
  ["M9", 225.540, 221.480],
  ["M9", 225.540, 224.680],
  ["M9", 225.540, 227.880],
  ["M9", 225.540, 231.080]
]
sources.VSS = [
  ["M9", 6.340, 27.080],
  ["M9", 6.340, 30.280],
  ["M9", 6.340, 33.480],
  ["M9", 6.340, 36.680],
  ["M9", 6.340, 39.880],
  ["M9", 6.340, 70.280],
  ["M9", 6.340, 73.480],
  ["M9", 6.340, 76.680],
  ["M9", 6.340, 79.880],
  ["M9", 6.340, 83.080],
  ["M9", 6.340, 113.480],
  ["M9", 6.340, 116.680],
  ["M9", 6.340, 119.880],
  ["M9", 6.340, 123.080],
  ["M9", 6.340, 126.280],
  ["M9", 6.340, 156.680],
  ["M9", 6.340, 159.880],
  ["M9", 6.340, 163.080],
  ["M9", 6.340, 166.280],
  ["M9", 6.340, 169.480],
  ["M9", 6.340, 199.880],
  ["M9", 6.340, 203.080],
  ["M9", 6.340, 206.280],
  ["M9", 6.340, 209.480],
  ["M9", 6.340, 212.680],
  ["M9", 27.940, 5.480],
  ["M9", 27.940, 8.680],
  ["M9", 27.940, 11.880],
  ["M9", 27.940, 15.080],
  ["M9", 27.940, 18.280],
  ["M9", 27.940, 48.680],
  ["M9", 27.940, 51.880],
  ["M9", 27.940, 55.080],
  ["M9", 27.940, 58.280],
  ["M9", 27.940, 61.480],
  ["M9", 27.940, 91.880],
  ["M9", 27.940, 95.080],
  ["M9", 27.940, 98.280],
  ["M9", 27.940, 101.480],
  ["M9", 27.940, 104.680],
  ["M9", 27.940, 135.080],
  ["M9", 27.940, 138.280],
  ["M9", 27.940, 141.480],
  ["M9", 27.940, 144.680],
  ["M9", 27.940, 147.880],
  ["M9", 27.940, 178.280],
  ["M9", 27.940, 181.480],
  ["M9", 27.940, 184.680],
  ["M9", 27.940, 187.880],
  ["M9", 27.940, 191.080],
  ["M9", 27.940, 221.480],
  ["M9", 27.940, 224.680],
  ["M9", 27.940, 227.880],
  ["M9", 49.540, 27.080],
  ["M9", 49.540, 30.280],
  ["M9", 49.540, 33.480],
  ["M9", 49.540, 36.680],
  ["M9", 49.540, 39.880],
  ["M9", 49.540, 70.280],
  ["M9", 49.540, 73.480],
  ["M9", 49.540, 76.680],
  ["M9", 49.540, 79.880],
  ["M9", 49.540, 83.080],
  ["M9", 49.540, 113.480],
  ["M9", 49.540, 116.680],
  ["M9", 49.540, 119.880],
  ["M9", 49.540, 123.080],
  ["M9", 49.540, 126.280],
  ["M9", 49.540, 156.680],
  ["M9", 49.540, 159.880],
  ["M9", 49.540, 163.080],
  ["M9", 49.540, 166.280],
  ["M9", 49.540, 169.480],
  ["M9", 49.540, 199.880],
  ["M9", 49.540, 203.080],
  ["M9", 49.540, 206.280],
  ["M9", 49.540, 209.480],
  ["M9", 49.540, 212.680],
  ["M9", 71.140, 5.480],
  ["M9", 71.140, 8.680],
  ["M9", 71.140, 11.880],
  ["M9", 71.140, 15.080],
  ["M9", 71.140, 18.280],
  ["M9", 71.140, 48.680],
  ["M9", 71.140, 51.880],
  ["M9", 71.140, 55.080],
  ["M9", 71.140, 58.280],
  ["M9", 71.140, 61.480],
  ["M9", 71.140, 91.880],
  ["M9", 71.140, 95.080],
  ["M9", 71.140, 98.280],
  ["M9", 71.140, 101.480],
  ["M9", 71.140, 104.680],
  ["M9", 71.140, 135.080],
  ["M9", 71.140, 138.280],
  ["M9", 71.140, 141.480],
  ["M9", 71.140, 144.680],
  ["M9", 71.140, 147.880],
  ["M9", 71.140, 178.280],
  ["M9", 71.140, 181.480],
  ["M9", 71.140, 184.680],
  ["M9", 71.140, 187.880],
  ["M9", 71.140, 191.080],
  ["M9", 71.140, 221.480],
  ["M9", 71.140, 224.680],
  ["M9", 71.140, 227.880],
  ["M9", 92.740, 27.080],
  ["M9", 92.740, 30.280],
  ["M9", 92.740, 33.480],
  ["M9", 92.740, 36.680],
  ["M9", 92.740, 39.880],
  ["M9", 92.740, 70.280],
  ["M9", 92.740, 73.480],
  ["M9", 92.740, 76.680],
  ["M9", 92.740, 79.880],
  ["M9", 92.740, 83.080],
  ["M9", 92.740, 113.480],
  ["M9", 92.740, 116.680],
  ["M9", 92.740, 119.880],
  ["M9", 92.740, 123.080],
  ["M9", 92.740, 126.280],
  ["M9", 92.740, 156.680],
  ["M9", 92.740, 159.880],
  ["M9", 92.740, 163.080],
  ["M9", 92.740, 166.280],
  ["M9", 92.740, 169.480],
  ["M9", 92.740, 199.880],
  ["M9", 92.740, 203.080],
  ["M9", 92.740, 206.280],
  ["M9", 92.740, 209.480],
  ["M9", 92.740, 212.680],
  ["M9", 114.340, 5.480],
  ["M9", 114.340, 8.680],
  ["M9", 114.340, 11.880],
  ["M9", 114.340, 15.080],
  ["M9", 114.340, 18.280],
  ["M9", 114.340, 48.680],
  ["M9", 114.340, 51.880],
  ["M9", 114.340, 55.080],
  ["M9", 114.340, 58.280],
  ["M9", 114.340, 61.480],
  ["M9", 114.340, 91.880],
  ["M9", 114.340, 95.080],
  ["M9", 114.340, 98.280],
  ["M9", 114.340, 101.480],
  ["M9", 114.340, 104.680],
  ["M9", 114.340, 135.080],
  ["M9", 114.340, 138.280],
  ["M9", 114.340, 141.480],
  ["M9", 114.340, 144.680],
  ["M9", 114.340, 147.880],
  ["M9", 114.340, 178.280],
  ["M9", 114.340, 181.480],
  ["M9", 114.340, 184.680],
  ["M9", 114.340, 187.880],
  ["M9", 114.340, 191.080],
  ["M9", 114.340, 221.480],
  ["M9", 114.340, 224.680],
  ["M9", 114.340, 227.880],
  ["M9", 135.940, 27.080],
  ["M9", 135.940, 30.280],
  ["M9", 135.940, 33.480],
  ["M9", 135.940, 36.680],
  ["M9", 135.940, 39.880],
  ["M9", 135.940, 70.280],
  ["M9", 135.940, 73.480],
  ["M9", 135.940, 76.680],
  ["M9", 135.940, 79.880],
  ["M9", 135.940, 83.080],
  ["M9", 135.940, 113.480],
  ["M9", 135.940, 116.680],
  ["M9", 135.940, 119.880],
  ["M9", 135.940, 123.080],
  ["M9", 135.940, 126.280],
  ["M9", 135.940, 156.680],
  ["M9", 135.940, 159.880],
  ["M9", 135.940, 163.080],
  ["M9", 135.940, 166.280],
  ["M9", 135.940, 169.480],
  ["M9", 135.940, 199.880],
  ["M9", 135.940, 203.080],
  ["M9", 135.940, 206.280],
  ["M9", 135.940, 209.480],
  ["M9", 135.940, 212.680],
  ["M9", 157.540, 5.480],
  ["M9", 157.540, 8.680],
  ["M9", 157.540, 11.880],
  ["M9", 157.540, 15.080],
  ["M9", 157.540, 18.280],
  ["M9", 157.540, 48.680],
  ["M9", 157.540, 51.880],
  ["M9", 157.540, 55.080],
  ["M9", 157.540, 58.280],
  ["M9", 157.540, 61.480],
  ["M9", 157.540, 91.880],
  ["M9", 157.540, 95.080],
  ["M9", 157.540, 98.280],
  ["M9", 157.540, 101.480],
  ["M9", 157.540, 104.680],
  ["M9", 157.540, 135.080],
  ["M9", 157.540, 138.280],
  ["M9", 157.540, 141.480],
  ["M9", 157.540, 144.680],
  ["M9", 157.540, 147.880],
  ["M9", 157.540, 178.280],
  ["M9", 157.540, 181.480],
  ["M9", 157.540, 184.680],
  ["M9", 157.540, 187.880],
  ["M9", 157.540, 191.080],
  ["M9", 157.540, 221.480],
  ["M9", 157.540, 224.680],
  ["M9", 157.540, 227.880],
  ["M9", 179.140, 27.080],
  ["M9", 179.140, 30.280],
  ["M9", 179.140, 33.480],
  ["M9", 179.140, 36.680],
  ["M9", 179.140, 39.880],
  ["M9", 179.140, 70.280],
  ["M9", 179.140, 73.480],
  ["M9", 179.140, 76.680],
  ["M9", 179.140, 79.880],
  ["M9", 179.140, 83.080],
  ["M9", 179.140, 113.480],
  ["M9", 179.140, 116.680],
  ["M9", 179.140, 119.880],
  ["M9", 179.140, 123.080],
  ["M9", 179.140, 126.280],
  ["M9", 179.140, 156.680],
  ["M9", 179.140, 159.880],
  ["M9", 179.140, 163.080],
  ["M9", 179.140, 166.280],
  ["M9", 179.140, 169.480],
  ["M9", 179.140, 199.880],
  ["M9", 179.140, 203.080],
  ["M9", 179.140, 206.280],
  ["M9", 179.140, 209.480],
  ["M9", 179.140, 212.680],
  ["M9", 200.740, 5.480],
  ["M9", 200.740, 8.680],
  ["M9", 200.740, 11.880],
  ["M9", 200.740, 15.080],
  ["M9", 200.740, 18.280],
  ["M9", 200.740, 48.680],
  ["M9", 200.740, 51.880],
  ["M9", 200.740, 55.080],
  ["M9", 200.740, 58.280],
  ["M9", 200.740, 61.480],
  ["M9", 200.740, 91.880],
  ["M9", 200.740, 95.080],
  ["M9", 200.740, 98.280],
  ["M9", 200.740, 101.480],
  ["M9", 200.740, 104.680],
  ["M9", 200.740, 135.080],
  ["M9", 200.740, 138.280],
  ["M9", 200.740, 141.480],
  ["M9", 200.740, 144.680],
  ["M9", 200.740, 147.880],
  ["M9", 200.740, 178.280],
  ["M9", 200.740, 181.480],
  ["M9", 200.740, 184.680],
  ["M9", 200.740, 187.880],
  ["M9", 200.740, 191.080],
  ["M9", 200.740, 221.480],
  ["M9", 200.740, 224.680],
  ["M9", 200.740, 227.880],
  ["M9", 222.340, 27.080],
  ["M9", 222.340, 30.280],
  ["M9", 222.340, 33.480],
  ["M9", 222.340, 36.680],
  ["M9", 222.340, 39.880],
  ["M9", 222.340, 70.280],
  ["M9", 222.340, 73.480],
  ["M9", 222.340, 76.680],
  ["M9", 222.340, 79.880],
  ["M9", 222.340, 83.080],
  ["M9", 222.340, 113.480],
  ["M9", 222.340, 116.680],
  ["M9", 222.340, 119.880],
  ["M9", 222.340, 123.080],
  ["M9", 222.340, 126.280],
  ["M9", 222.340, 156.680],
  ["M9", 222.340, 159.880],
  ["M9", 222.340, 163.080],
  ["M9", 222.340, 166.280],
  ["M9", 222.340, 169.480],
  ["M9", 222.340, 199.880],
  ["M9", 222.340, 203.080],
  ["M9", 222.340, 206.280],
  ["M9", 222.340, 209.480],
  ["M9", 222.340, 212.680]
]
