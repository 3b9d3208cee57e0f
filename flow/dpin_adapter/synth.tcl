# ============================================================================
# synth.tcl : synthesis without register merging
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

hierarchy -check -top $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Register protection
# ----------------------------------------------------------------------------

# Every flop gets keep, so that opt_merge never folds two registers with the
# same next state into one (cfg_phase and cfg_strobe, a binary pointer's top
# bit and its Gray twin). The sign-off RTL comparison then finds a partner of
# the same name for each. Flops that the RTL holds constant are still removed.
yosys proc
setattr -set keep 1 t:\$*dff*

# ----------------------------------------------------------------------------
# Coarse synthesis
# ----------------------------------------------------------------------------

# State registers keep their RTL encoding, and no flop is pulled into a
# memory read port, so that each register keeps its name.
set synth_args [concat [env_var_or_empty SYNTH_ARGS] -nofsm -nordff \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

synth -run :fine -nofsm -nordff
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
synth -flatten -run coarse:fine {*}$synth_args

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# ----------------------------------------------------------------------------
# Fine synthesis
# ----------------------------------------------------------------------------

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print

# ----------------------------------------------------------------------------
# Flop mapping
# ----------------------------------------------------------------------------

# Each flop is named after its bit of the RTL register before mapping
# (pop_pointer[3]$_SDFFE_PP0P_), and scan_swap.tcl keeps that name. Naming
# comes before the purge, which would leave a flop that drives a port only
# the port's name (query_end in place of window_end).
renames -wire
opt -purge

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args

# Mapped flops are no longer merged, so keep is dropped here. Flops that
# drive nothing (the top bits of each stream's consumed count) are then
# removed, and the netlist carries no keep attributes.
setattr -unset keep
opt
setundef -zero

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

log_cmd abc {*}$abc_args

splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
