# ============================================================================
# Makefile : lint, bench and the dpin_adapter flow to sign-off
# ============================================================================

ROOT      := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
SHELL     := /bin/bash
.SHELLFLAGS := -o pipefail -c

VARIANT   ?= base
NUM_CORES ?= 8
WORK_HOME := $(ROOT)/build/flow/dpin_adapter
RESULTS   := $(WORK_HOME)/results/asap7/dpin_adapter/$(VARIANT)
LOGS      := $(WORK_HOME)/logs/asap7/dpin_adapter/$(VARIANT)
REPORTS   := $(WORK_HOME)/reports/asap7/dpin_adapter/$(VARIANT)
STAMPS    := $(WORK_HOME)/stamps/$(VARIANT)

# Sources. A scratch design can be given on the command line in place of
# these. Extra ORFS settings, such as a stream count, go in FLOW_ARGS and are
# part of every stage hash.
RTL_FILES ?= rtl/dpin_pkg.sv $(filter-out rtl/dpin_pkg.sv rtl/dpin_pair.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE  ?= constraints/dpin_adapter.sdc
FLOW_ARGS ?=

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 and
# DFFLQx4 have no scan twin.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# The flow's own make runs serially under a parallel make of ours, since it
# would otherwise start the goals of one call side by side.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(ROOT)/flow/dpin_adapter/config.mk \
       WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS="$(DONT_USE)" VERILOG_FILES="$(abspath $(RTL_FILES))" \
       SDC_FILE=$(abspath $(SDC_FILE)) $(FLOW_ARGS)

.PHONY: all ci test lint bench synth floorplan place place-gate check-place check-place-cases timing image clean-flow \
        cts grt route final gds views measure signoff-adapter signoff image-routed image-routed-top ir-map measure-cases handoff handoff-cases eco

all: lint bench place check-place check-place-cases timing

ci: lint bench place check-place

# ----------------------------------------------------------------------------
# Lint and bench
# ----------------------------------------------------------------------------

KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
MACRO_MODELS = $(wildcard sim/fakeregfile_*.sv)

# Unused signals are listed but pass, because the scan ports stay unread until
# the flow stitches the chains.
lint:
	@mkdir -p build/flow
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-TIMESCALEMOD -Wno-fatal -j 2 \
	  --top-module dpin_adapter $(RTL_FILES) $(addprefix -v ,$(KIT_MODELS) $(MACRO_MODELS)) \
	  2>&1 | tee build/flow/lint.log
	@! grep -E '^%Error|^%Warning-[A-Z0-9_]+: rtl/' build/flow/lint.log | grep -v '^%Warning-UNUSED'

bench:
	bash tb/run.sh

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------

# A stage reruns when the hash of its inputs differs from the one stored at
# its last success, or when its result is missing. File dates are ignored.
# $(1) stage, $(2) input files, $(3) result, $(4) commands
define stage
	@mkdir -p $(STAMPS)
	@hash=$$( (sha256sum $(2); echo '$(FLOW_ARGS) $(DONT_USE) $(VARIANT)'; \
	          cat $(STAMPS)/$(5) 2>/dev/null) | sha256sum | cut -c1-64 ); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, $(notdir $(3)) kept"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  $(4) && echo $$hash > $(STAMPS)/$(1); \
	fi; \
	test -f $(STAMPS)/$(1)
endef

HOOKS   = flow/dpin_adapter

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

synth:
	$(call stage,synth,$(RTL_FILES) $(SDC_FILE) $(HOOKS)/config.mk $(HOOKS)/synth.tcl,$(RESULTS)/1_synth.odb,\
	  rm -f $(RESULTS)/clock_period.txt && $(ORFS) do-yosys-canonicalize do-yosys do-1_synth,)

floorplan: synth
	$(call stage,floorplan,$(HOOKS)/config.mk $(HOOKS)/keep_kit_cells.tcl $(HOOKS)/scan_swap.tcl \
	  $(HOOKS)/floorplan.tcl $(HOOKS)/pdn.tcl,$(RESULTS)/2_floorplan.odb,\
	  $(ORFS) do-floorplan,synth)

# The gate fails on an unconstrained endpoint, an illegal macro or cell, a
# loose supply, and on any SDC object that matched nothing.
place: floorplan
	$(call stage,place,$(HOOKS)/config.mk $(HOOKS)/scan_stitch.tcl $(HOOKS)/place_gate.tcl,$(RESULTS)/3_place.odb,\
	  $(ORFS) do-place && $(MAKE) place-gate,floorplan)

place-gate:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/$(HOOKS)/place_gate.tcl RUN_LOG_NAME_STEM=3_9_place_gate
	@! sed -n '/^place gate: reading/,$$p' $(LOGS)/3_9_place_gate.log | grep '^\[WARNING STA-'
	@grep -q '^place gate: pass' $(LOGS)/3_9_place_gate.log

# ----------------------------------------------------------------------------
# Clock tree to GDS
# ----------------------------------------------------------------------------

# From the tree on, the flow reads backend.mk, which includes config.mk. A
# change to the back-end settings then reruns nothing before the tree.
BACKEND = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
          DESIGN_CONFIG=$(ROOT)/flow/dpin_adapter/backend.mk \
          WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) \
          DONT_USE_CELLS="$(DONT_USE)" VERILOG_FILES="$(abspath $(RTL_FILES))" \
          SDC_FILE=$(abspath $(SDC_FILE)) $(FLOW_ARGS)

BACKEND_FILES = $(HOOKS)/config.mk $(HOOKS)/backend.mk $(HOOKS)/sdc_after_tree.tcl $(SDC_FILE)

# One-corner session on a saved database
# $(1) script, $(2) log stem, $(3) corner, $(4) more variables
define one_corner
$(BACKEND) run RUN_SCRIPT=$(ROOT)/$(1) RUN_LOG_NAME_STEM=$(2) CORNERS=$(3) $(4)
endef

# The tree, then hold repair in one-corner sessions: functional mode at the
# fast corner, shift mode at the fast and slow corners, and functional mode
# at the slow corner, which also repairs setup again.
HOLD_STEPS = 4_1_cts:4_2_func_fast:func:fast 4_2_func_fast:4_3_shift_fast:shift:fast \
             4_3_shift_fast:4_4_shift_slow:shift:slow 4_4_shift_slow:4_cts:func:slow

cts: place
	$(call stage,cts,$(BACKEND_FILES) $(HOOKS)/cts_prepare.tcl $(HOOKS)/cts_finish.tcl \
	  $(HOOKS)/cts_hold.tcl constraints/dpin_adapter_shift.sdc,$(RESULTS)/4_cts.odb,\
	  rm -f $(RESULTS)/4_cts.odb && $(BACKEND) do-4_1_cts \
	  && for step in $(HOLD_STEPS); do \
	       IFS=: read -r input output mode corner <<< "$$step"; \
	       sdc=$(abspath $(SDC_FILE)); \
	       [ $$mode = shift ] && sdc=$(ROOT)/constraints/dpin_adapter_shift.sdc; \
	       $(call one_corner,$(HOOKS)/cts_hold.tcl,$${output}_hold,$$corner,\
	         DPIN_HOLD_MODE=$$mode DPIN_HOLD_SDC=$$sdc \
	         DPIN_HOLD_INPUT=$(RESULTS)/$$input.odb DPIN_HOLD_OUTPUT=$(RESULTS)/$$output.odb) \
	       && grep -q "^cts hold: $$mode $$corner done" $(LOGS)/$${output}_hold.log || exit 1; \
	     done,place)

grt: cts
	$(call stage,grt,$(BACKEND_FILES) $(HOOKS)/grt_prepare.tcl,$(RESULTS)/5_1_grt.odb,\
	  $(BACKEND) do-5_1_grt,cts)

route: grt
	$(call stage,route,$(BACKEND_FILES),$(RESULTS)/5_3_fillcell.odb,\
	  $(BACKEND) do-5_2_route do-5_3_fillcell,grt)

# Timing ECO on the routed block, in one-corner sessions as after the tree:
# hold in shift mode at both corners and in functional mode at the fast one,
# then hold, setup and slew in functional mode at the slow corner. The last
# session routes again if any net was rebuilt, fills, and writes 5_route.odb.
ECO_STEPS = 5_3_fillcell:5_4_eco_shift_slow:shift:slow 5_4_eco_shift_slow:5_5_eco_shift_fast:shift:fast \
            5_5_eco_shift_fast:5_6_eco_func_fast:func:fast 5_6_eco_func_fast:5_7_eco_func_slow:func:slow

eco: route
	$(call stage,eco,$(BACKEND_FILES) $(HOOKS)/eco.tcl $(HOOKS)/eco_route.tcl \
	  constraints/dpin_adapter_shift.sdc,$(RESULTS)/5_route.odb,\
	  rm -f $(RESULTS)/5_route.odb \
	  && for step in $(ECO_STEPS); do \
	       IFS=: read -r input output mode corner <<< "$$step"; \
	       sdc=$(abspath $(SDC_FILE)); \
	       [ $$mode = shift ] && sdc=$(ROOT)/constraints/dpin_adapter_shift.sdc; \
	       $(call one_corner,$(HOOKS)/eco.tcl,$$output,$$corner,\
	         DPIN_ECO_MODE=$$mode DPIN_ECO_SDC=$$sdc \
	         DPIN_ECO_INPUT=$(RESULTS)/$$input.odb DPIN_ECO_OUTPUT=$(RESULTS)/$$output.odb) \
	       && grep -q "^eco: $$mode $$corner done" $(LOGS)/$$output.log || exit 1; \
	     done \
	  && $(call one_corner,$(HOOKS)/eco_route.tcl,5_8_eco_route,slow,\
	       DPIN_ECO_INPUT=$(RESULTS)/5_7_eco_func_slow.odb DPIN_ECO_OUTPUT=$(RESULTS)/5_route.odb) \
	  && grep -q '^eco route: done' $(LOGS)/5_8_eco_route.log \
	  && $(BACKEND) do-5_route.sdc,route)

# The stock report reads one SPEF for both corners. final_timing.tcl reads
# it for the loaded corner, one corner a session.
final: eco
	$(call stage,final,$(BACKEND_FILES) $(HOOKS)/layer_rc.tcl $(HOOKS)/final_timing.tcl,$(REPORTS)/6_timing_fast.rpt,\
	  $(BACKEND) do-finish \
	  && $(call one_corner,$(HOOKS)/final_timing.tcl,6_9_timing_slow,slow) \
	  && $(call one_corner,$(HOOKS)/final_timing.tcl,6_9_timing_fast,fast),eco)

gds: final
	$(call stage,gds,$(BACKEND_FILES),$(RESULTS)/6_final.gds,\
	  $(BACKEND) do-gds,final)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF := $(ROOT)/build/handoff/dpin_adapter

# Liberty at SS, TT and FF, each in a session with that corner alone, and the
# abstract from the SS session. The SPEF is the same at every corner, because
# the kit has one set of extraction rules.
views: gds
	$(call stage,views,$(BACKEND_FILES) $(HOOKS)/views.tcl $(HOOKS)/abstract_lef.tcl constraints/dpin_adapter_shift.sdc,$(HANDOFF)/dpin_adapter_ff.lib,\
	  mkdir -p $(HANDOFF) \
	  && $(call one_corner,$(HOOKS)/views.tcl,7_views_slow,slow,DPIN_HANDOFF=$(HANDOFF)) \
	  && $(call one_corner,$(HOOKS)/views.tcl,7_views_typ,typ,DPIN_HANDOFF=$(HANDOFF)) \
	  && $(call one_corner,$(HOOKS)/views.tcl,7_views_fast,fast,DPIN_HANDOFF=$(HANDOFF)) \
	  && grep -q '^views: fast done' $(LOGS)/7_views_fast.log \
	  && cp $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(HANDOFF)/ \
	  && for corner in ss tt ff; do cp $(RESULTS)/6_final.spef $(HANDOFF)/dpin_adapter_$$corner.spef; done \
	  && cp constraints/dpin_adapter.sdc constraints/dpin_adapter_shift.sdc $(HANDOFF)/,gds)

# ----------------------------------------------------------------------------
# Measurements and sign-off
# ----------------------------------------------------------------------------

MEASURES = clock_table gating_share vt_mix utilization macro_hold scan_shift latency.sh reset_xcheck.sh idle_power

# Every script runs each time, and the target fails if any of them does.
measure: gds
	@failed=""; \
	for script in $(MEASURES); do \
	  scripts/$$script || failed="$$failed $$script"; \
	done; \
	if [ -n "$$failed" ]; then echo "measure: FAIL$$failed"; exit 1; fi; \
	echo "measure: every script passed"

# Each script must fail on its bad input, with the miss named. The cases
# write under build/measure/cases, apart from the real results.
CASE_OUT = MEASURE_OUT=build/measure/cases

measure-cases: gds
	! $(CASE_OUT) scripts/clock_table --settings tests/cases/clock_table_skew_20.conf
	! $(CASE_OUT) scripts/gating_share --settings tests/cases/gating_share_minimum_99.conf
	! $(CASE_OUT) scripts/vt_mix --settings tests/cases/vt_mix_limit_20.conf
	! $(CASE_OUT) scripts/utilization --settings tests/cases/utilization_tolerance_half.conf
	! $(CASE_OUT) scripts/macro_hold --settings tests/cases/macro_hold_line_100.conf
	! $(CASE_OUT) scripts/idle_power --settings tests/cases/idle_power_no_stop.conf
	$(CASE_OUT) tests/cases/scan_shift_cut_chain.sh
	! scripts/latency.sh --settings tests/cases/latency_limit_5.conf
	! scripts/reset_xcheck.sh --patch tests/cases/reset_xcheck_bvalid_no_reset.patch
	@echo "measure-cases: every bad input was rejected"

SIGNOFF_FILES = signoff/dpin_adapter.toml signoff/dpin_adapter.limits.toml signoff/pending \
                designs/dpin_adapter.json constraints/dpin_adapter.sdc constraints/dpin_adapter_shift.sdc \
                $(wildcard rtl/*.sv tb/*.sv tb/*.sh tb/pending model/*.sv sim/*.sv)

# The full run, both modes, every check. It reads the RTL and bench that
# designs/dpin_adapter.json names, whatever RTL_FILES the layout was built
# from.
signoff-adapter: gds
	$(call stage,signoff,$(SIGNOFF_FILES),$(ROOT)/build/signoff/dpin_adapter_full/report.json,\
	  signoff run signoff/dpin_adapter.toml --out build/signoff/dpin_adapter_full,gds)

# Release 1.0 at both levels. make signoff builds the current release.
signoff-1-0: gds views measure signoff-adapter signoff-pair

check-place: place
	$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/check_place.py RUN_LOG_NAME_STEM=3_9_check_place \
	  DPIN_CHECK_CONFIG=$(ROOT)/$(HOOKS)/config.mk DPIN_CHECK_ODB=$(RESULTS)/3_place.odb
	@grep -q '^check_place: pass' $(LOGS)/3_9_check_place.log

# Each bad case must make check_place fail, with the reason named.
CASES := $(WORK_HOME)/cases/$(VARIANT)

check-place-cases: place
	@mkdir -p $(CASES)
	-$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/check_place.py RUN_LOG_NAME_STEM=3_9_case_bad_layer \
	  DPIN_CHECK_CONFIG=$(ROOT)/tests/cases/check_place_bad_layer.mk DPIN_CHECK_ODB=$(RESULTS)/3_place.odb
	@grep -q '^check_place: FAIL MAX_ROUTING_LAYER' $(LOGS)/3_9_case_bad_layer.log
	$(ORFS) run RUN_SCRIPT=$(ROOT)/tests/cases/check_place_r90.tcl RUN_LOG_NAME_STEM=3_9_case_r90_odb \
	  DPIN_CASE_ODB=$(CASES)/r90.odb
	-$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/check_place.py RUN_LOG_NAME_STEM=3_9_case_r90 \
	  DPIN_CHECK_CONFIG=$(ROOT)/$(HOOKS)/config.mk DPIN_CHECK_ODB=$(CASES)/r90.odb \
	  DPIN_CHECK_SYNTH=$(RESULTS)/1_synth.odb
	@grep -q '^check_place: FAIL macro .* is in R90' $(LOGS)/3_9_case_r90.log
	@echo "check-place-cases: both bad cases were rejected"

timing: place
	$(call stage,timing,$(HOOKS)/timing_report.tcl,$(REPORTS)/3_timing_slow.rpt,\
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/$(HOOKS)/timing_report.tcl RUN_LOG_NAME_STEM=3_9_timing,place)

image: place
	$(ORFS) run RUN_SCRIPT=$(ROOT)/$(HOOKS)/image.tcl RUN_LOG_NAME_STEM=3_9_image \
	  DPIN_IMAGE=$(ROOT)/runs/placed.png OR_ARGS=-gui

# Pictures of a routed run, named by RUN_NAME and PAIR_RUN in their titles
PYTHON_EXE   ?= python3
RUN_NAME     ?= $(VARIANT)
PAIR_RUN     ?= $(RUN_NAME)
PICTURE_LEFS  = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

image-routed: gds
	$(PYTHON_EXE) $(HOOKS)/routed_image.py --gds $(RESULTS)/6_final.gds --def $(RESULTS)/6_final.def \
	  --lef $(PICTURE_LEFS) --run $(RUN_NAME) --png runs/routed.png --small-png runs/routed_small.png
	$(PYTHON_EXE) $(HOOKS)/clock_tree_image.py --def $(RESULTS)/6_final.def \
	  --lef $(PICTURE_LEFS) --run $(RUN_NAME) --png runs/clock_tree.png

# The drop map of the block's last full sign-off run
ir-map:
	$(PYTHON_EXE) scripts/drop_map.py "$(RUN_NAME), VSS=build/signoff/dpin_adapter_full:VSS" --out runs/ir_drop.png

image-routed-top:
	$(PYTHON_EXE) flow/dpin_pair/routed_image.py --gds $(PAIR_RESULTS)/6_final.gds \
	  --def $(PAIR_RESULTS)/6_final.def --run $(PAIR_RUN) --png runs/routed_top.png

clean-flow:
	rm -rf $(WORK_HOME)/*/asap7/dpin_adapter/$(VARIANT) $(STAMPS)

# The test command that CI runs
test:
	bash scripts/test.sh

# The top level's targets
-include flow/dpin_pair/pair.mk

# Release 1.2, a new layout of the 1.0 RTL with the 1.1 and 1.2 patches.
# The stages of the ECO releases 1.1 and 1.1.1 (eco/eco.mk, eco/timing.mk)
# stay in the tree and run at commit ce71f43.
-include release_1_2/release.mk

# The hand-off package
-include flow/handoff.mk
