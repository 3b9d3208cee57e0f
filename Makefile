# ============================================================================
# Makefile : lint, bench and the dpin_adapter flow to placement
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

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(ROOT)/flow/dpin_adapter/config.mk \
       WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS="$(DONT_USE)" VERILOG_FILES="$(abspath $(RTL_FILES))" \
       SDC_FILE=$(abspath $(SDC_FILE)) $(FLOW_ARGS)

.PHONY: all ci lint bench synth floorplan place place-gate check-place check-place-cases timing image clean-flow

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
	$(call stage,synth,$(RTL_FILES) $(SDC_FILE) $(HOOKS)/config.mk,$(RESULTS)/1_synth.odb,\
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

clean-flow:
	rm -rf $(WORK_HOME)/*/asap7/dpin_adapter/$(VARIANT) $(STAMPS)
