# ============================================================================
# dpin_adapter_1_2.toml : sign-off of the release 1.2 block
# ============================================================================

include = "signoff/dpin_adapter.limits.toml"
design  = "designs/dpin_adapter_1_2.json"

[vars]
results = "build/flow/dpin_adapter/results/asap7/dpin_adapter/rel_1_2"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dpin_adapter.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpin_adapter_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, derived from the top's in doc/constraints.rst
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "rx_data"
modes     = ["func"]
input_ns  = [0.0, 1.560]
against   = "pin"

[[timing.port]]
name      = "rx_valid"
modes     = ["func"]
input_ns  = [0.0, 1.560]
against   = "pin"

[[timing.port]]
name      = "pkt_ready"
modes     = ["func"]
input_ns  = [0.0, 0.177]

[[timing.port]]
name      = "pkt_*"
modes     = ["func"]
output_ns = [0.0, 0.142]

[[timing.port]]
name      = "cfg_phase"
modes     = ["func"]
output_ns = [0.0, 0.142]

[[timing.port]]
name      = "status_*"
modes     = ["func"]
output_ns = [0.0, 0.577]

[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [-0.080, 0.942]
output_ns = [0.0, 0.942]

# Static in func: scan_en at 0 deselects every SI pin.
[[timing.port]]
name      = "scan_in"
modes     = ["func"]
input_ns  = [0.0, 0.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.107]
output_ns = [0.0, 2.107]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's fakeregfile models have the wrong ports, so the project's own
# models stand in.
[[macro]]
name  = "fakeregfile_64x64"
model = ["build/release_1_2/src/sim/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/release_1_2/src/sim/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The divider and the core and cfg port enables take the raw resets by
# design, so they come before the synchronizer entries. The rx domain has no
# port enable.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "cfg_rst_n"]
to     = ["u_clock_reset*u_divider*u_toggle"]
reason = "the divider is part of the clock network and is held only while both resets are asserted"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "cfg_rst_n"]
to     = ["u_clock_reset*u_port_flop"]
reason = "a port enable closes at once on its raw reset, and its D input already holds it closed when the reset is released"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_fifo*write_gray*", "u_rx_fifo*request_flag*", "u_rx_fifo*flush_flag*",
          "u_rx_fifo*drop_toggle*", "u_rx_fifo*mixed_toggle*", "u_rx_fifo*lock_loss_toggle*",
          "*lane_locked*"]
reason = "rx_clk to core_clk: Gray write pointer, flush handshake, lane lock and event toggles"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_fifo*read_gray*", "u_rx_fifo*core_flush*"]
reason = "core_clk to rx_clk: Gray read pointer and the FLUSH state"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n", "rx_rst_n"]
modes  = ["func"]
reason = "each reset input enters the synchronizer of its own domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "cfg_rst_n", "rx_rst_n"]
modes  = ["shift"]
reason = "the tester holds every reset input deasserted while it shifts"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "AXI4-Lite accesses are word aligned, so address bits 1 and 0 select nothing"

[[allow]]
what   = "unread_input"
names  = ["axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]",
          "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]",
          "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]",
          "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
          "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "no register field lies above bit 11"

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is 0"
