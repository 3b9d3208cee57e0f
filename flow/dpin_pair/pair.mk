# ============================================================================
# pair.mk : dpin_pair flow, block views, flat timing and sign-off
# ============================================================================

# A release other than 1.0 runs the same flow in a variant of its own, with
# its own stamps and views.
PAIR_VARIANT ?= base
PAIR_SUFFIX  := $(if $(filter-out base,$(PAIR_VARIANT)),_$(PAIR_VARIANT))
PAIR_HOME    := $(ROOT)/build/flow/dpin_pair
PAIR_RESULTS := $(PAIR_HOME)/results/asap7/dpin_pair/$(PAIR_VARIANT)
PAIR_LOGS    := $(PAIR_HOME)/logs/asap7/dpin_pair/$(PAIR_VARIANT)
PAIR_STAMPS  := $(PAIR_HOME)/stamps$(PAIR_SUFFIX)
PAIR_VIEWS   := $(PAIR_HOME)/views$(PAIR_SUFFIX)
PAIR_FLOW    := flow/dpin_pair
PAIR_CORES   := 4

PAIR_RTL ?= rtl/dpin_pkg.sv $(filter-out rtl/dpin_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PAIR_SDC := constraints/dpin_pair.sdc constraints/dpin_pair_shift.sdc

# The block's database that the views are written from. A run before the
# block is routed can name 3_place or 4_cts here.
BLOCK_RESULTS := $(ROOT)/build/flow/dpin_adapter/results/asap7/dpin_adapter/base
BLOCK_STAGE   ?= 6_final

PAIR_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(ROOT)/$(PAIR_FLOW)/config.mk \
            WORK_HOME=$(PAIR_HOME) FLOW_VARIANT=$(PAIR_VARIANT) NUM_CORES=$(PAIR_CORES) \
            DONT_USE_CELLS="$(DONT_USE)" DPIN_VIEWS=$(PAIR_VIEWS) DPIN_BLOCK_RESULTS=$(BLOCK_RESULTS) \
            $(if $(PAIR_SUFFIX),VERILOG_FILES="$(abspath $(PAIR_RTL))")

.PHONY: lint-pair synth-pair pair-views pair-floorplan pair-place pair-cts pair-route pair-gds \
        flat-timing flat-timing-cases signoff-pair pair-bumps clean-pair

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------

# As for the block: a stage reruns when the hash of its inputs, which takes
# in the stamp of the stage before, differs from the one stored at its last
# success, or when its result is missing.
# $(1) stage, $(2) input files, $(3) result, $(4) commands, $(5) previous stage
define pair_stage
	@mkdir -p $(PAIR_STAMPS)
	@hash=$$( (sha256sum $(2); echo '$(DONT_USE) $(PAIR_CORES) $(BLOCK_STAGE)'; \
	          cat $(PAIR_STAMPS)/$(5) 2>/dev/null) | sha256sum | cut -c1-64 ); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(PAIR_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, $(notdir $(3)) kept"; \
	else \
	  rm -f $(PAIR_STAMPS)/$(1); \
	  $(4) && echo $$hash > $(PAIR_STAMPS)/$(1); \
	fi; \
	test -f $(PAIR_STAMPS)/$(1)
endef

# ----------------------------------------------------------------------------
# Lint and synthesis
# ----------------------------------------------------------------------------

lint-pair:
	@mkdir -p $(PAIR_HOME)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-TIMESCALEMOD -Wno-fatal -j 2 \
	  --top-module dpin_pair $(PAIR_RTL) $(addprefix -v ,$(KIT_MODELS) $(MACRO_MODELS)) \
	  2>&1 | tee $(PAIR_HOME)/lint.log
	@! grep -E '^%Error|^%Warning-[A-Z0-9_]+: rtl/' $(PAIR_HOME)/lint.log | grep -v '^%Warning-UNUSED'

# The copies are black boxes here, so synthesis needs none of their views.
# The slang reader writes every parameter of a black box, localparams and
# genvars included, onto its instances, and OpenSTA's Verilog reader refuses
# them. The copies take no override, so the lists are dropped.
synth-pair:
	$(call pair_stage,synth,$(PAIR_RTL) constraints/dpin_pair.sdc $(PAIR_FLOW)/config.mk,$(PAIR_RESULTS)/1_2_yosys.v,\
	  rm -f $(PAIR_RESULTS)/clock_period.txt \
	  && $(PAIR_ORFS) DPIN_SYNTH_ONLY=1 do-yosys-canonicalize do-yosys \
	  && perl -0pi -e 's/\bdpin_adapter #\(.*?\n\s*\) (u_adapter\d)/dpin_adapter $$1/gs' $(PAIR_RESULTS)/1_2_yosys.v \
	  && ! grep -q 'dpin_adapter #' $(PAIR_RESULTS)/1_2_yosys.v,)

# ----------------------------------------------------------------------------
# Block views
# ----------------------------------------------------------------------------

# One openroad session for each corner, because a session with several
# corners gives every view the slow clock-to-output.
VIEW_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(ROOT)/flow/dpin_adapter/config.mk \
            WORK_HOME=$(PAIR_VIEWS)/work FLOW_VARIANT=base \
            RUN_SCRIPT=$(ROOT)/$(PAIR_FLOW)/block_views.tcl \
            DPIN_VIEW_ODB=$(BLOCK_RESULTS)/$(BLOCK_STAGE).odb DPIN_VIEW_DIR=$(PAIR_VIEWS) \
            DPIN_VIEW_SDC=$(ROOT)/constraints/dpin_adapter.sdc

# The routed block's views are the hand-off views of its own views stage.
# A run on an earlier block stage writes estimated views here instead.
ifeq ($(BLOCK_STAGE),6_final)
pair-views: views
	$(call pair_stage,views,$(HANDOFF)/dpin_adapter_ss.lib $(HANDOFF)/dpin_adapter_tt.lib \
	  $(HANDOFF)/dpin_adapter_ff.lib $(HANDOFF)/dpin_adapter.lef,$(PAIR_VIEWS)/dpin_adapter_fast.lib,\
	  mkdir -p $(PAIR_VIEWS) \
	  && cp $(HANDOFF)/dpin_adapter_ss.lib $(PAIR_VIEWS)/dpin_adapter_slow.lib \
	  && cp $(HANDOFF)/dpin_adapter_tt.lib $(PAIR_VIEWS)/dpin_adapter_typical.lib \
	  && cp $(HANDOFF)/dpin_adapter_ff.lib $(PAIR_VIEWS)/dpin_adapter_fast.lib \
	  && cp $(HANDOFF)/dpin_adapter.lef $(PAIR_VIEWS)/dpin_adapter.lef,)
else
pair-views:
	@test -f $(BLOCK_RESULTS)/$(BLOCK_STAGE).odb || \
	  { echo "pair-views: $(BLOCK_RESULTS)/$(BLOCK_STAGE).odb is missing; run the block's flow first"; exit 1; }
	$(call pair_stage,views,$(BLOCK_RESULTS)/$(BLOCK_STAGE).odb \
	  constraints/dpin_adapter.sdc $(PAIR_FLOW)/block_views.tcl flow/dpin_adapter/abstract_lef.tcl,$(PAIR_VIEWS)/dpin_adapter_fast.lib,\
	  $(VIEW_ORFS) run CORNERS=slow RUN_LOG_NAME_STEM=views_slow \
	  && $(VIEW_ORFS) run CORNERS=typical RUN_LOG_NAME_STEM=views_typical \
	       'TYPICAL_LIB_FILES=$$$$(TC_NLDM_LIB_FILES) $$$$(DPIN_MACRO_LIBS)' \
	  && $(VIEW_ORFS) run CORNERS=fast RUN_LOG_NAME_STEM=views_fast,)
endif

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

pair-floorplan: synth-pair pair-views
	$(call pair_stage,floorplan,$(PAIR_FLOW)/config.mk $(PAIR_FLOW)/floorplan.tcl \
	  $(PAIR_FLOW)/place_clock_mux.tcl $(PAIR_FLOW)/pdn.tcl $(PAIR_FLOW)/pdn_cut.tcl flow/dpin_adapter/scan_swap.tcl $(PAIR_VIEWS)/dpin_adapter.lef,$(PAIR_RESULTS)/2_floorplan.odb,\
	  $(PAIR_ORFS) do-1_synth do-floorplan,views)

pair-place: pair-floorplan
	$(call pair_stage,place,$(PAIR_FLOW)/scan_stitch.tcl $(PAIR_FLOW)/fences.tcl,$(PAIR_RESULTS)/3_place.odb,\
	  $(PAIR_ORFS) do-place,floorplan)

# After the tree and its functional repair, the shift-mode hold of the top's
# own chains is repaired in one-corner sessions of the block's hold script.
pair-cts: pair-place
	$(call pair_stage,cts,$(PAIR_FLOW)/post_cts.tcl flow/dpin_adapter/sdc_after_tree.tcl \
	  flow/dpin_adapter/cts_hold.tcl $(PAIR_SDC),$(PAIR_RESULTS)/4_cts.odb,\
	  $(PAIR_ORFS) do-cts \
	  && cp $(PAIR_RESULTS)/4_cts.odb $(PAIR_RESULTS)/4_1_cts_func.odb \
	  && $(PAIR_ORFS) run RUN_SCRIPT=$(ROOT)/flow/dpin_adapter/cts_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_fast_hold \
	       CORNERS=fast DPIN_FLOW_DIR=$(ROOT)/flow/dpin_adapter DPIN_HOLD_MODE=shift \
	       DPIN_HOLD_SDC=$(ROOT)/constraints/dpin_pair_shift.sdc \
	       DPIN_HOLD_INPUT=$(PAIR_RESULTS)/4_1_cts_func.odb DPIN_HOLD_OUTPUT=$(PAIR_RESULTS)/4_2_shift_fast.odb \
	  && $(PAIR_ORFS) run RUN_SCRIPT=$(ROOT)/flow/dpin_adapter/cts_hold.tcl RUN_LOG_NAME_STEM=4_3_shift_slow_hold \
	       CORNERS=slow DPIN_FLOW_DIR=$(ROOT)/flow/dpin_adapter DPIN_HOLD_MODE=shift \
	       DPIN_HOLD_SDC=$(ROOT)/constraints/dpin_pair_shift.sdc \
	       DPIN_HOLD_INPUT=$(PAIR_RESULTS)/4_2_shift_fast.odb DPIN_HOLD_OUTPUT=$(PAIR_RESULTS)/4_cts.odb \
	  && grep -q '^cts hold: shift slow done' $(PAIR_LOGS)/4_3_shift_slow_hold.log,place)

pair-route: pair-cts
	$(call pair_stage,route,$(PAIR_FLOW)/config.mk,$(PAIR_RESULTS)/5_route.odb,\
	  $(PAIR_ORFS) do-route,cts)

pair-gds: pair-route
	$(call pair_stage,gds,flow/dpin_adapter/layer_rc.tcl $(BLOCK_RESULTS)/6_final.gds,$(PAIR_RESULTS)/6_final.gds,\
	  $(PAIR_ORFS) do-finish do-gds,route)

clean-pair:
	rm -rf $(PAIR_HOME)/*/asap7/dpin_pair/$(PAIR_VARIANT) $(PAIR_STAMPS)

# ----------------------------------------------------------------------------
# Flat timing and sign-off
# ----------------------------------------------------------------------------

# Flat timing reads both levels' sign-off netlists and parasitics, so it
# follows both full runs. Its inputs decide a rerun like a flow stage.
PAIR_SIGNOFF  := build/signoff/dpin_pair_full
BLOCK_SIGNOFF ?= build/signoff/dpin_adapter_full
FLAT_INPUTS = $(PAIR_SIGNOFF)/layout/final.v $(BLOCK_SIGNOFF)/layout/final.v \
              $(wildcard $(PAIR_SIGNOFF)/parasitics/*.spef $(BLOCK_SIGNOFF)/parasitics/*.spef)

flat-timing:
	$(call pair_stage,flat_timing,$(FLAT_INPUTS) $(PAIR_SDC) scripts/flat_timing scripts/flat_timing.tcl,\
	  build/flat_timing/summary.txt,\
	  PAIR_SIGNOFF=$(PAIR_SIGNOFF) BLOCK_SIGNOFF=$(BLOCK_SIGNOFF) FLAT_OUT=build/flat_timing scripts/flat_timing,)

# A cut core_clk period must make flat timing fail, with setup named, and
# closed clock gates with the unconstrained endpoints named.
flat-timing-cases:
	! PAIR_SIGNOFF=$(PAIR_SIGNOFF) BLOCK_SIGNOFF=$(BLOCK_SIGNOFF) FLAT_OUT=build/flat_timing/cases \
	  MODES=func CORNERS=slow FLAT_EXTRA_SDC=tests/cases/flat_timing_cut_period.sdc scripts/flat_timing
	grep -q '^flat timing: func slow FAIL setup' build/flat_timing/cases/summary.txt
	! PAIR_SIGNOFF=$(PAIR_SIGNOFF) BLOCK_SIGNOFF=$(BLOCK_SIGNOFF) FLAT_OUT=build/flat_timing/cases_gates \
	  MODES=func CORNERS=fast FLAT_EXTRA_SDC=tests/cases/flat_timing_gates_closed.sdc scripts/flat_timing
	grep -q '^flat timing: func fast FAIL.*check_setup' build/flat_timing/cases_gates/summary.txt
	@echo "flat-timing-cases: the cut period and the closed gates were rejected"

# The full run of the top needs the block's own full run on the same GDS for
# the check levels. Flat timing then reads what both runs extracted.
signoff-pair: pair-gds signoff-adapter
	signoff run signoff/dpin_pair.toml --out $(PAIR_SIGNOFF)
	$(MAKE) --no-print-directory flat-timing

# ----------------------------------------------------------------------------
# Supply bumps
# ----------------------------------------------------------------------------

# Prints the [power] sources of signoff/dpin_pair.toml for the floorplan.
BUMP_PITCH ?= 21.6
BUMP_PAD   ?= 16

pair-bumps: pair-floorplan
	$(PAIR_ORFS) run RUN_SCRIPT=$(ROOT)/$(PAIR_FLOW)/bumps.tcl RUN_LOG_NAME_STEM=bumps \
	  DPIN_BUMP_PITCH=$(BUMP_PITCH) DPIN_BUMP_PAD=$(BUMP_PAD) DPIN_BUMP_ODB=$(PAIR_RESULTS)/2_floorplan.odb
