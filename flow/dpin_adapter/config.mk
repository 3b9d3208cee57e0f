# ============================================================================
# config.mk : OpenROAD flow settings for dpin_adapter
# ============================================================================

DPIN_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
DPIN_FLOW := $(DPIN_ROOT)/flow/dpin_adapter

export DESIGN_NAME     = dpin_adapter
export DESIGN_NICKNAME = dpin_adapter
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

export VERILOG_FILES      ?= $(DPIN_ROOT)/rtl/dpin_pkg.sv \
                             $(filter-out %/dpin_pkg.sv %/dpin_pair.sv,$(sort $(wildcard $(DPIN_ROOT)/rtl/*.sv)))
export SDC_FILE           ?= $(DPIN_ROOT)/constraints/dpin_adapter.sdc
export SYNTH_HDL_FRONTEND  = slang

# The stream count normally comes from dpin_pkg. DPIN_NUM_STREAMS overrides it
# for the sizing runs only.
ifneq ($(DPIN_NUM_STREAMS),)
export VERILOG_TOP_PARAMS  = NUM_STREAMS $(DPIN_NUM_STREAMS)
endif

# Macro views. The fakeregfiles ship one typical Liberty file, so it is read
# at both corners.
DPIN_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
DPIN_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export ADDITIONAL_LEFS  = $(DPIN_MACRO_LEFS)
export ADDITIONAL_LIBS  = $(DPIN_MACRO_LIBS)
export GDS_ALLOW_EMPTY  = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Map at the slow corner. The first threshold named gives the flops and the
# clock buffers.
export CORNER          = WC
export ASAP7_USE_VT    = LVT RVT SLVT
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 0
export ABC_CLOCK_PERIOD_IN_PS = 943

# Keep every module so that cells carry their unit name.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The project's script replaces the stock one so that no register is merged
# or renamed on the way to the netlist.
export SYNTH_SCRIPT            = $(DPIN_FLOW)/synth.tcl

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(DPIN_MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(DPIN_MACRO_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is fixed at the frozen synthesis's 52% starting utilization
# (6,394 um2 of cells and 3,933 um2 of macros), so that a later synthesis
# does not move it. The core snaps to the row and site grid.
export DIE_AREA          = 0 0 203.9 103.95
export CORE_AREA         = 2.052 2.16 201.852 101.79

export PRE_FLOORPLAN_TCL    = $(DPIN_FLOW)/keep_kit_cells.tcl
export POST_FLOORPLAN_TCL   = $(DPIN_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(DPIN_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO     = 1 1
export MACRO_ROWS_HALO_X    = 1
export MACRO_ROWS_HALO_Y    = 1
export PDN_TCL              = $(DPIN_FLOW)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DPIN_FLOW)/scan_stitch.tcl
export TNS_END_PERCENT        = 100
export HOLD_SLACK_MARGIN      = 20
export SKIP_REPORT_METRICS    = 1

# ----------------------------------------------------------------------------
# Routing and reports
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export PRE_FINAL_REPORT_TCL  = $(DPIN_FLOW)/layer_rc.tcl
