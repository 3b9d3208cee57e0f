# ============================================================================
# dpin_pair_1_1.sdc : dpin_pair functional mode, release 1.1 views
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk  -period 943  [get_ports core_clk]
create_clock -name a0_rx_clk -period 3300 [get_ports a0_rx_clk]
create_clock -name a1_rx_clk -period 3300 [get_ports a1_rx_clk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 99 [get_clocks {a0_rx_clk a1_rx_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk a0_rx_clk a1_rx_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the copies' root multiplexers pass their functional clocks.
set_case_analysis 0 [get_ports test_mode]

# Functional mode: every scan flop takes D and every clock gate follows its
# enable flip-flop.
set_case_analysis 0 [get_ports scan_en]

# The 1.1 views carry shift arcs on the copies' scan_clk pins, which would be
# clock pins without a clock here. The tester holds scan_clk low in
# functional mode.
set_case_analysis 0 [get_ports scan_clk]

# Bit 0 of every AXI response is tied low inside the copies, because OKAY and
# SLVERR both have it clear. Their views carry no arc for these pins, so the
# constant is stated here.
set_case_analysis 0 [get_pins {u_adapter*/axi_bresp[0] u_adapter*/axi_rresp[0]}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# PHY of each copy on its own rx_clk
foreach copy {a0 a1} {
    set rx_reference [at_mean_arrival ${copy}_rx_clk]
    set phy_inputs   [get_ports [list ${copy}_rx_data[*] ${copy}_rx_valid]]
    set_input_delay {*}$rx_reference -max 1500 $phy_inputs
    set_input_delay {*}$rx_reference -min 0    $phy_inputs
}

# Transport, cfg_phase and status on core_clk
set core_reference [at_mean_arrival core_clk]
set core_outputs   [get_ports {a*_pkt_data[*] a*_pkt_valid a*_pkt_first a*_pkt_last a*_pkt_bytes[*]
                               a*_cfg_phase a*_status_irq a*_status_link_up}]
set_output_delay {*}$core_reference -max 470 $core_outputs
set_output_delay {*}$core_reference -min 0   $core_outputs
set_input_delay  {*}$core_reference -max 425 [get_ports a*_pkt_ready]
set_input_delay  {*}$core_reference -min 0   [get_ports a*_pkt_ready]

# AXI4-Lite of each copy, on core_clk at the top
set axi_inputs  [get_ports a*_axi_* -filter {direction == input}]
set axi_outputs [get_ports a*_axi_* -filter {direction == output}]
set_input_delay  {*}$core_reference -max 755 $axi_inputs
set_input_delay  {*}$core_reference -min 0   $axi_inputs
set_output_delay {*}$core_reference -max 755 $axi_outputs
set_output_delay {*}$core_reference -min 0   $axi_outputs

# The copies' Liberty views show their cfg_clk registers as core_clk
# registers. AXI outputs change, and inputs are sampled, only at cfg_clk
# rising edges, which are every second core_clk edge, so every AXI path has
# two core cycles. The testbench asserts this against cfg_phase. The input
# cycles are counted on the launching core_clk, so flat timing, where the
# copies' own divided cfg_clk captures, also gets two core cycles.
set_multicycle_path 2 -setup -start -from $axi_inputs
set_multicycle_path 1 -hold  -start -from $axi_inputs
set_multicycle_path 2 -setup -end   -to   $axi_outputs
set_multicycle_path 1 -hold  -end   -to   $axi_outputs

# ----------------------------------------------------------------------------
# Asynchronous and static ports
# ----------------------------------------------------------------------------

# core_rst_n is asynchronous and enters the top's own reset synchronizer. Its
# delay is bounded to one core period and hold is not checked.
set_max_delay 943 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

set copy_resets [get_pins {u_adapter*/core_rst_n u_adapter*/cfg_rst_n u_adapter*/rx_rst_n}]

# The copies' reset pins lead to their own synchronizers and are bounded the
# same way at the copies' edge.
set_max_delay 943 -ignore_clock_latency -to $copy_resets
set_false_path -hold -to $copy_resets

# With scan_en at 0 the chain inputs reach only deselected SI pins and the
# chain outputs carry no functional data, so both are bounded as static. The
# inputs still get an arrival on the ideal core_clk edge, because a port
# without one starts no timed path and the first SI pin of each of the top's
# own chains would be left unconstrained. The top's chains carry about 480 ps
# of shift-mode hold buffers, so no tree latency is added ahead of the bound.
set_input_delay -clock core_clk 0 [get_ports {scan_in[*] a*_scan_in[*]}]
set_max_delay 943 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 943 -ignore_clock_latency -to [get_pins {u_adapter*/scan_in[*]}]
set_false_path -hold -to [get_pins {u_adapter*/scan_in[*]}]
set_max_delay 943 -ignore_clock_latency -to [get_ports {scan_out[*] a*_scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*] a*_scan_out[*]}]
