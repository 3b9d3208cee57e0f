# ============================================================================
# handoff.mk : dpin_adapter hand-off package for the router's top level
# ============================================================================

RUN     ?=
COMMIT  ?= $(shell git -C $(ROOT) rev-parse --short HEAD)
VERSION ?= 1.0

PACKAGE       := $(ROOT)/build/handoff/dpin_adapter_$(VERSION)
HANDOFF_CHECK := $(ROOT)/build/handoff/check_$(VERSION)
HANDOFF_CASES := $(ROOT)/build/handoff/cases_$(VERSION)

# Release 1.0 is the flow's own database and release 1.2 the flow's run of
# the patched copy. The packages of the ECO releases 1.1 and 1.1.1 are built
# at commit ce71f43, whose Makefile still runs their stages. Each release
# keeps its clock table and pin map in a folder of its own.
ifeq ($(VERSION),1.0)
PACKAGE_RESULTS  = $(RESULTS)
PACKAGE_VIEWS    = $(HANDOFF)
PACKAGE_LOGS     = $(LOGS)
PACKAGE_DOCS     = doc/handoff
PACKAGE_NEEDS    = views gds
PACKAGE_SESSION  = $(BACKEND) run
else ifeq ($(VERSION),1.2)
PACKAGE_RESULTS  = $(REL_RESULTS)
PACKAGE_VIEWS    = $(REL_HANDOFF)
PACKAGE_LOGS     = $(REL_LOGS)
PACKAGE_DOCS     = doc/handoff/1.2
PACKAGE_NEEDS    = release-views
PACKAGE_SESSION  = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
                   DESIGN_CONFIG=$(ROOT)/flow/dpin_adapter/backend.mk \
                   WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(REL_VARIANT) NUM_CORES=$(NUM_CORES) \
                   DONT_USE_CELLS="$(DONT_USE)" SDC_FILE=$(abspath $(SDC_FILE)) run
else
$(error VERSION must be 1.0 or 1.2; 1.1 and 1.1.1 are built at commit ce71f43)
endif

.PHONY: handoff handoff-cases

# ----------------------------------------------------------------------------
# Package
# ----------------------------------------------------------------------------

# One SS session for each mode, on the final database and its SPEF
# $(1) mode, $(2) source SDC
define handoff_sdc
$(PACKAGE_SESSION) RUN_SCRIPT=$(ROOT)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=8_handoff_sdc_$(1) CORNERS=slow \
  DPIN_HANDOFF_MODE=$(1) DPIN_HANDOFF_SOURCE=$(ROOT)/$(2) \
  DPIN_HANDOFF_OUTPUT=$(PACKAGE)/dpin_adapter_$(1).sdc DPIN_HANDOFF_DUMP=$(HANDOFF_CHECK)/$(1)_as_signed_off.sdc \
  DPIN_HANDOFF_ODB=$(PACKAGE_RESULTS)/6_final.odb DPIN_HANDOFF_SPEF=$(PACKAGE_RESULTS)/6_final.spef \
  DPIN_HANDOFF_RUN=$(RUN) DPIN_HANDOFF_COMMIT=$(COMMIT) \
&& grep -q '^handoff sdc: $(1) done' $(PACKAGE_LOGS)/8_handoff_sdc_$(1).log
endef

handoff: $(PACKAGE_NEEDS)
	@[ -n "$(RUN)" ] || { echo "handoff: name the routed run, for example RUN=full-6"; exit 1; }
	rm -rf $(PACKAGE) $(HANDOFF_CHECK)
	mkdir -p $(PACKAGE) $(HANDOFF_CHECK)

# Views
	mkdir -p $(PACKAGE_DOCS)
	cp $(PACKAGE_RESULTS)/6_final.gds $(PACKAGE)/dpin_adapter.gds
	cp $(PACKAGE_RESULTS)/6_final.v $(PACKAGE)/dpin_adapter.v
	cp $(PACKAGE_VIEWS)/dpin_adapter.lef $(PACKAGE)/
	for corner in ss tt ff; do \
	  cp $(PACKAGE_VIEWS)/dpin_adapter_$$corner.lib $(PACKAGE)/ \
	  && cp $(PACKAGE_RESULTS)/6_final.spef $(PACKAGE)/dpin_adapter_$$corner.spef || exit 1; \
	done

# Stand-alone constraints
	$(call handoff_sdc,func,constraints/dpin_adapter.sdc)
	$(call handoff_sdc,shift,constraints/dpin_adapter_shift.sdc)
	for mode in func shift; do \
	  scripts/handoff_sdc_check --sdc $(PACKAGE)/dpin_adapter_$$mode.sdc \
	    --reference $(HANDOFF_CHECK)/$${mode}_as_signed_off.sdc \
	    --netlist $(PACKAGE)/dpin_adapter.v --out $(HANDOFF_CHECK) || exit 1; \
	done

# Pin map
	scripts/handoff_pins --lef $(PACKAGE)/dpin_adapter.lef --netlist $(PACKAGE)/dpin_adapter.v \
	  --run $(RUN) --commit $(COMMIT) --out $(PACKAGE_DOCS)/pin_map.rst

# Clock table, written also when a figure misses so that the miss shows
	@status=0; \
	MEASURE_OUT=build/handoff/measure_$(VERSION) scripts/clock_table --odb $(PACKAGE_RESULTS)/6_final.odb \
	  --spef $(PACKAGE_RESULTS)/6_final.spef || status=1; \
	MEASURE_OUT=build/handoff/measure_$(VERSION) scripts/gating_share --odb $(PACKAGE_RESULTS)/6_final.odb || status=1; \
	scripts/handoff_clock_table --summary build/handoff/measure_$(VERSION)/clock_table/summary.tsv \
	  --gating build/handoff/measure_$(VERSION)/gating_share/report.txt \
	  --run $(RUN) --commit $(COMMIT) --out $(PACKAGE_DOCS)/clock_table.rst || exit 1; \
	exit $$status

# Notes and checksums
	cp $(PACKAGE_DOCS)/clock_table.rst $(PACKAGE_DOCS)/pin_map.rst $(PACKAGE)/
	sed 's|^\.\. include:: handoff/|.. include:: |' doc/integration.rst > $(PACKAGE)/integration.rst
	cd $(PACKAGE) && sha256sum dpin_adapter* clock_table.rst pin_map.rst integration.rst > SHA256SUMS
	scripts/handoff_notes --notes doc/release_notes.rst --sums $(PACKAGE)/SHA256SUMS \
	  --pending signoff/pending --version $(VERSION) --run $(RUN) --commit $(COMMIT)
	cp doc/release_notes.rst $(PACKAGE)/
	@echo "handoff: package of run $(RUN), commit $(COMMIT), in $(PACKAGE)"

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each check must fail on its bad input. They read the package of the last
# make handoff.
handoff-cases:
	rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)
	sed -f tests/cases/handoff_sdc_budget_changed.sed $(PACKAGE)/dpin_adapter_func.sdc \
	  > $(HANDOFF_CASES)/budget_changed.sdc
	! scripts/handoff_sdc_check --sdc $(HANDOFF_CASES)/budget_changed.sdc \
	  --reference $(HANDOFF_CHECK)/func_as_signed_off.sdc --netlist $(PACKAGE)/dpin_adapter.v \
	  --out $(HANDOFF_CASES)
	grep -q 'lines differ' $(HANDOFF_CASES)/budget_changed.verdict
	sed -f tests/cases/handoff_lef_no_vdd.sed $(PACKAGE)/dpin_adapter.lef > $(HANDOFF_CASES)/no_vdd.lef
	! scripts/handoff_pins --lef $(HANDOFF_CASES)/no_vdd.lef --netlist $(PACKAGE)/dpin_adapter.v \
	  --run case --commit case > $(HANDOFF_CASES)/no_vdd.log
	grep -q 'no power pin VDD' $(HANDOFF_CASES)/no_vdd.log
	sed -f tests/cases/handoff_clock_table_no_fast.sed build/handoff/measure_$(VERSION)/clock_table/summary.tsv \
	  > $(HANDOFF_CASES)/summary_no_fast.tsv
	! scripts/handoff_clock_table --summary $(HANDOFF_CASES)/summary_no_fast.tsv \
	  --gating build/handoff/measure_$(VERSION)/gating_share/report.txt --run case --commit case \
	  --out $(HANDOFF_CASES)/clock_table.rst
	@echo "handoff-cases: every bad input was rejected"
