# ============================================================================
# dpin_adapter.sdc : dpin_adapter functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 943  [get_ports core_clk]
create_clock -name rx_clk   -period 3300 [get_ports rx_clk]

# The divided clock is defined on the buffer after the divider register,
# because a generated clock on the register's own output crashes the tree
# builder.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 \
    [get_pins u_clock_reset/u_divider/u_clock_buffer/Y]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 57 [get_clocks cfg_clk]
set_clock_uncertainty -setup 99 [get_clocks rx_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk cfg_clk rx_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the three root multiplexers pass core_clk, rx_clk and the
# divided clock.
set_case_analysis 0 [get_ports test_mode]

# Functional mode: every scan flop takes D and every clock gate follows its
# enable flip-flop.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The register-file macros have only a typical Liberty view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# PHY on rx_clk, against the rx_clk pin. The top's PHY budget counts from
# its clock port, so the block closes hold against its own tree and the hold
# cells stay beside the input flops.
set phy_inputs [get_ports {rx_data[*] rx_valid}]
set_input_delay -clock rx_clk -max 1560 $phy_inputs
set_input_delay -clock rx_clk -min 0    $phy_inputs

# Transport and cfg_phase on core_clk, against the top's registers
set core_reference [at_mean_arrival core_clk]
set core_outputs   [get_ports {pkt_data[*] pkt_valid pkt_first pkt_last pkt_bytes[*] cfg_phase}]
set_output_delay {*}$core_reference -max 142 $core_outputs
set_output_delay {*}$core_reference -min 0   $core_outputs
set_input_delay  {*}$core_reference -max 177 [get_ports pkt_ready]
set_input_delay  {*}$core_reference -min 0   [get_ports pkt_ready]

# AXI4-Lite on cfg_clk. At the top these inputs launch from core_clk edges
# that reach the copy up to 75 ps ahead of its mean cfg_clk arrival (runs
# full-6 and pair-3, flat timing at SS), so the block closes their hold
# against an arrival 80 ps early.
set cfg_reference [at_mean_arrival cfg_clk]
set axi_inputs    [get_ports axi_* -filter {direction == input}]
set axi_outputs   [get_ports axi_* -filter {direction == output}]
set_input_delay  {*}$cfg_reference -max 942 $axi_inputs
set_input_delay  {*}$cfg_reference -min -80 $axi_inputs
set_output_delay {*}$cfg_reference -max 942 $axi_outputs
set_output_delay {*}$cfg_reference -min 0   $axi_outputs

# Status levels on core_clk, passed straight through the top
set status_outputs [get_ports {status_irq status_link_up}]
set_output_delay {*}$core_reference -max 577 $status_outputs
set_output_delay {*}$core_reference -min 0   $status_outputs

# ----------------------------------------------------------------------------
# Asynchronous and static ports
# ----------------------------------------------------------------------------

set reset_inputs [get_ports {core_rst_n cfg_rst_n rx_rst_n}]

# The reset inputs are asynchronous and enter their own synchronizers. Their
# delay is bounded to one core period and hold is not checked.
set_max_delay 943 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# With scan_en at 0 the chain inputs reach only deselected SI pins and the
# chain outputs carry no functional data, so both are bounded as static. The
# inputs still get a zero arrival on core_clk, because a port without one
# starts no timed path and the first SI pin of every chain would be left
# out. A real budget here made setup repair take out the shift-mode hold
# buffers on those paths.
set_input_delay {*}$core_reference -max 0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_in[*]}]
set_max_delay 943 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 943 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# rx_clk and core_clk crossings
# ----------------------------------------------------------------------------

set first_stages [get_pins u_rx_fifo/*/u_stage1/D]

# Gray pointers, flush handshake, lane lock and event toggles enter two-flop
# synchronizers. The delay to the first stage is bounded to one core period,
# no longer than either sending clock's period, so a Gray pointer never has
# two changes in flight. Hold is not checked.
set_max_delay 943 -ignore_clock_latency -from [get_clocks rx_clk] -to $first_stages
set_false_path -hold -from [get_clocks rx_clk] -to $first_stages

# The read pointer and the FLUSH state cross the other way under the same
# bound.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages
set_false_path -hold -from [get_clocks core_clk] -to $first_stages
