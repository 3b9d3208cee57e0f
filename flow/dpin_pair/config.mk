# ============================================================================
# config.mk : OpenROAD flow settings for dpin_pair
# ============================================================================

DPIN_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
DPIN_FLOW := $(DPIN_ROOT)/flow/dpin_pair

export DESIGN_NAME     = dpin_pair
export DESIGN_NICKNAME = dpin_pair
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

export VERILOG_FILES      ?= $(DPIN_ROOT)/rtl/dpin_pkg.sv \
                             $(filter-out %/dpin_pkg.sv,$(sort $(wildcard $(DPIN_ROOT)/rtl/*.sv)))
export SDC_FILE           ?= $(DPIN_ROOT)/constraints/dpin_pair.sdc
export SYNTH_HDL_FRONTEND  = slang
export SYNTH_BLACKBOXES    = dpin_adapter

# Views of the hardened block, written by block_views.tcl. Synthesis runs
# without them, because CI synthesizes the top before the block is routed.
DPIN_VIEWS ?= $(DPIN_ROOT)/build/flow/dpin_pair/views

# The slang reader learns the kit cells that the RTL instantiates only when
# ADDITIONAL_LIBS is set, so synthesis alone reads the register-file views,
# which every platform build has.
ifeq ($(DPIN_SYNTH_ONLY),1)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
else
export ADDITIONAL_LEFS = $(DPIN_VIEWS)/dpin_adapter.lef
export ADDITIONAL_LIBS = $(DPIN_VIEWS)/dpin_adapter_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(DPIN_VIEWS)/dpin_adapter_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(DPIN_VIEWS)/dpin_adapter_fast.lib
export CORNERS         = slow fast
endif

# The block's GDS is merged into the top's.
DPIN_BLOCK_RESULTS ?= $(DPIN_ROOT)/build/flow/dpin_adapter/results/asap7/dpin_adapter/base
export ADDITIONAL_GDS  = $(DPIN_BLOCK_RESULTS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export CORNER          = WC
export ASAP7_USE_VT    = LVT RVT SLVT
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 0
export ABC_CLOCK_PERIOD_IN_PS = 943

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Margins around the two copies, in um. The west strip holds the PHY port
# buffers, the east strip the transport slices with a cfg_phase register
# beyond the outer end of each, and the north and south strips the AXI port
# buffers.
export DPIN_WEST_STRIP  = 10
export DPIN_EAST_STRIP  = 14
export DPIN_NS_STRIP    = 7
export DPIN_CHANNEL     = 15
export DPIN_CORE_MARGIN = 1.08

# Die and core follow from the block's abstract, so a new block outline
# moves the whole floorplan with it.
DPIN_BLOCK_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(DPIN_VIEWS)/dpin_adapter.lef 2>/dev/null)
ifneq ($(DPIN_BLOCK_SIZE),)
DPIN_CORE := $(shell echo $(DPIN_BLOCK_SIZE) | awk '{ \
  w = $(DPIN_WEST_STRIP) + $$1 + $(DPIN_EAST_STRIP); \
  h = 2 * $(DPIN_NS_STRIP) + 2 * $$2 + $(DPIN_CHANNEL); \
  w = int(w / 0.432 + 1) * 0.432; \
  h = int(h / 0.27 + 1) * 0.27; \
  printf "%.3f %.3f", w, h }')
export DIE_AREA  = $(shell echo $(DPIN_CORE) | awk '{ m = $(DPIN_CORE_MARGIN); \
                     printf "0 0 %.3f %.3f", $$1 + 2 * m, $$2 + 2 * m }')
export CORE_AREA = $(shell echo $(DPIN_CORE) | awk '{ m = $(DPIN_CORE_MARGIN); \
                     printf "%.3f %.3f %.3f %.3f", m, m, $$1 + m, $$2 + m }')
endif

export FOOTPRINT_TCL       = $(DPIN_FLOW)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(DPIN_FLOW)/place_clock_mux.tcl
export POST_FLOORPLAN_TCL  = $(DPIN_ROOT)/flow/dpin_adapter/scan_swap.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export PDN_TCL             = $(DPIN_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(DPIN_FLOW)/pdn_cut.tcl

# The fences of the top's registers name the flops, which the scan swap
# creates anew after the floorplan, so they are made as placement starts.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DPIN_FLOW)/fences.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(DPIN_FLOW)/scan_stitch.tcl
export TNS_END_PERCENT        = 100
export HOLD_SLACK_MARGIN      = 20
export SKIP_REPORT_METRICS    = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree is built first and the SDC is read again with the tree in place,
# so the port budgets count from the built tree before timing repair.
export SKIP_CTS_REPAIR_TIMING = 1
export DPIN_FLOW_DIR          = $(DPIN_FLOW)
export DPIN_SDC               = $(SDC_FILE)
export POST_CTS_TCL           = $(DPIN_FLOW)/post_cts.tcl
# The block's hook hands on the source SDC with the tree flag set
export DPIN_SDC_FILE          = $(SDC_FILE)
export PRE_GLOBAL_ROUTE_TCL   = $(DPIN_ROOT)/flow/dpin_adapter/sdc_after_tree.tcl

# LVT buffers and small clusters, as in the block. No non-default rule,
# because repair after the tree stops on it (ODB-0445). The transport
# slices stand some 100 um from the tap between the copies, so the builder
# buffers every 50 um and balances those buffers too.
export CTS_ARGS = -sink_clustering_enable -balance_levels -repair_clock_nets \
                  -distance_between_buffers 50 \
                  -apply_ndr none -root_buf BUFx12f_ASAP7_75t_L \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                  -sink_clustering_size 20 -sink_clustering_max_diameter 30

# ----------------------------------------------------------------------------
# Routing and reports
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export PRE_FINAL_REPORT_TCL  = $(DPIN_ROOT)/flow/dpin_adapter/layer_rc.tcl
