# ============================================================================
# backend.mk : dpin_adapter flow settings from the clock tree on
# ============================================================================

# The front-end settings stay in config.mk, so a change here reruns no stage
# before the tree.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The hooks read the SDC after the tree, when the flow has unset SDC_FILE.
export DPIN_FLOW_DIR = $(DPIN_FLOW)
export DPIN_SDC_FILE = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL            = $(DPIN_FLOW)/cts_prepare.tcl
export POST_CTS_TCL           = $(DPIN_FLOW)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# LVT buffers, clusters of at most 20 flops within 30 um. No non-default
# rule, because repair after the tree stops on it (ODB-0445).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -apply_ndr none -root_buf BUFx12f_ASAP7_75t_L \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                  -sink_clustering_size 20 -sink_clustering_max_diameter 30

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(DPIN_FLOW)/grt_prepare.tcl

# Slews after detailed route came out up to 9% above the global-route
# estimate on long placement-buffer nets, so repair after global route keeps
# 15% in hand.
export SLEW_MARGIN = 15
export CAP_MARGIN  = 10

# The kit's technology LEF has no antenna rules, so repair_antennas finds
# nothing, yet it took 7 minutes after global route and as long again after
# detailed route. check_antennas still runs after detailed route.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The typical corner is loaded only for the hand-off Liberty.
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(DPIN_MACRO_LIBS)
