# ============================================================================
# timing.mk : release 1.1.1 timing ECO on the routed 1.1 block
# ============================================================================

TIMING_VARIANT := eco_1_1_1
TIMING_HOME    := $(ROOT)/build/eco_1_1_1
TIMING_RESULTS := $(WORK_HOME)/results/asap7/dpin_adapter/$(TIMING_VARIANT)
TIMING_LOGS    := $(WORK_HOME)/logs/asap7/dpin_adapter/$(TIMING_VARIANT)
TIMING_REPORTS := $(WORK_HOME)/reports/asap7/dpin_adapter/$(TIMING_VARIANT)
TIMING_STAMPS  := $(WORK_HOME)/stamps/$(TIMING_VARIANT)
TIMING_HANDOFF := $(ROOT)/build/handoff/dpin_adapter_1_1_1

# Setup aim of the tap sizes at SS in func, in ps: the 72.7 ps of 1.0
TIMING_SETUP_AIM ?= 73

# Routing method of the changed nets: scratch (held nets made special),
# retry (the DRT-1231 loop, at most TIMING_RETRY_CAP sessions),
# incremental (the ECO replayed in the router's session), or guides
# (every signal net routed again from its guide, as in 1.1).
TIMING_ROUTE     ?= scratch
TIMING_RETRY_CAP ?= 8

.PHONY: timing-survey timing-plan timing-change timing-repair timing-route timing-final timing-views \
        timing-pair signoff-adapter-1-1-1 signoff-pair-1-1-1 flat-timing-1-1-1 measure-1-1-1 signoff-1-1-1

TIMING_RUN = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(ROOT)/flow/dpin_adapter/backend.mk \
             WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(TIMING_VARIANT) NUM_CORES=$(ECO_CORES) \
             DONT_USE_CELLS="$(DONT_USE)" SDC_FILE=$(abspath $(SDC_FILE))

# $(1) stage, $(2) input files, $(3) result, $(4) commands, $(5) previous stamp
define timing_stage
	@mkdir -p $(TIMING_STAMPS) $(TIMING_HOME)
	@hash=$$( (sha256sum $(2); echo '$(DONT_USE) $(ECO_CORES) $(TIMING_SETUP_AIM) $(TIMING_ROUTE) $(TIMING_RETRY_CAP)'; \
	          cat $(5) 2>/dev/null) | sha256sum | cut -c1-64 ); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(TIMING_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, $(notdir $(3)) kept"; \
	else \
	  rm -f $(TIMING_STAMPS)/$(1); \
	  $(4) && echo $$hash > $(TIMING_STAMPS)/$(1); \
	fi; \
	test -f $(TIMING_STAMPS)/$(1)
endef

# ----------------------------------------------------------------------------
# Survey and plan
# ----------------------------------------------------------------------------

# Four one-corner sessions side by side on the 1.1 database and its SPEF,
# two threads each
TIMING_SESSIONS = func:slow func:fast shift:slow shift:fast

define timing_survey
$(TIMING_RUN) run RUN_SCRIPT=$(ROOT)/eco/timing_survey.tcl RUN_LOG_NAME_STEM=5_0_survey_$(1)_$(2) CORNERS=$(2) NUM_CORES=2 \
  DPIN_ECO_MODE=$(1) DPIN_ECO_SDC=$(ROOT)/$(if $(filter shift,$(1)),constraints/dpin_adapter_shift.sdc,$(SDC_FILE)) \
  DPIN_ECO_INPUT=$(ECO_RESULTS)/6_final.odb DPIN_ECO_SPEF=$(ECO_RESULTS)/6_final.spef \
  DPIN_SURVEY_OUT=$(TIMING_HOME)/survey_$(1)_$(2).tsv > /dev/null \
&& grep -q '^timing survey: $(1) $(2) done' $(TIMING_LOGS)/5_0_survey_$(1)_$(2).log
endef

timing-survey: eco-final
	$(call timing_stage,survey,eco/timing_survey.tcl $(SDC_FILE) constraints/dpin_adapter_shift.sdc,$(TIMING_HOME)/survey_shift_fast.tsv,\
	  mkdir -p $(TIMING_LOGS) \
	  && ( $(call timing_survey,func,slow) ) & ( $(call timing_survey,func,fast) ) & \
	     ( $(call timing_survey,shift,slow) ) & ( $(call timing_survey,shift,fast) ) & \
	     failed=0; for job in 1 2 3 4; do wait -n || failed=1; done; [ $$failed -eq 0 ],$(ECO_STAMPS)/final)

timing-plan: timing-survey
	$(call timing_stage,plan,eco/timing_plan.py signoff/dpin_adapter_1_1_frozen.toml \
	  $(foreach s,$(TIMING_SESSIONS),$(TIMING_HOME)/survey_$(subst :,_,$(s)).tsv),$(TIMING_HOME)/plan.txt,\
	  python3 eco/timing_plan.py --setup-aim $(TIMING_SETUP_AIM) --frozen signoff/dpin_adapter_1_1_frozen.toml \
	    --survey $(foreach s,$(TIMING_SESSIONS),$(TIMING_HOME)/survey_$(subst :,_,$(s)).tsv) \
	    --plan $(TIMING_HOME)/plan.txt --table $(TIMING_HOME)/sizes.txt,$(TIMING_STAMPS)/survey)

# ----------------------------------------------------------------------------
# Change, hold repair
# ----------------------------------------------------------------------------

timing-change: timing-plan
	$(call timing_stage,change,eco/timing_change.tcl,$(TIMING_RESULTS)/5_1_timing_change.odb,\
	  $(TIMING_RUN) run RUN_SCRIPT=$(ROOT)/eco/timing_change.tcl RUN_LOG_NAME_STEM=5_1_timing_change CORNERS=slow \
	    DPIN_ECO_INPUT=$(ECO_RESULTS)/6_final.odb DPIN_ECO_PLAN=$(TIMING_HOME)/plan.txt \
	    DPIN_ECO_RECORD=$(TIMING_HOME)/change.txt DPIN_ECO_OUTPUT=$(TIMING_RESULTS)/5_1_timing_change.odb \
	  && grep -q '^timing change: done' $(TIMING_LOGS)/5_1_timing_change.log,$(TIMING_STAMPS)/plan)

# Shift first, as in 1.1, then func at FF and at SS. Each session reads a
# SPEF that a session of its own extracted from the same database.
TIMING_REPAIRS = 5_1_timing_change:5_2_timing_shift_slow:shift:slow 5_2_timing_shift_slow:5_3_timing_shift_fast:shift:fast \
                 5_3_timing_shift_fast:5_4_timing_func_fast:func:fast 5_4_timing_func_fast:5_5_timing_func_slow:func:slow

timing-repair: timing-change
	$(call timing_stage,repair,eco/timing_repair.tcl eco/extract.tcl $(SDC_FILE) constraints/dpin_adapter_shift.sdc,\
	  $(TIMING_RESULTS)/5_5_timing_func_slow.odb,\
	  records=$(TIMING_HOME)/change.txt \
	  && for step in $(TIMING_REPAIRS); do \
	       IFS=: read -r input output mode corner <<< "$$step"; \
	       sdc=$(abspath $(SDC_FILE)); \
	       [ $$mode = shift ] && sdc=$(ROOT)/constraints/dpin_adapter_shift.sdc; \
	       $(TIMING_RUN) run RUN_SCRIPT=$(ROOT)/eco/extract.tcl RUN_LOG_NAME_STEM=$${output}_extract CORNERS=$$corner \
	         DPIN_ECO_INPUT=$(TIMING_RESULTS)/$$input.odb DPIN_ECO_SPEF=$(TIMING_RESULTS)/$$input.spef \
	       && grep -q '^eco extract: done' $(TIMING_LOGS)/$${output}_extract.log \
	       && $(TIMING_RUN) run RUN_SCRIPT=$(ROOT)/eco/timing_repair.tcl RUN_LOG_NAME_STEM=$$output CORNERS=$$corner \
	         DPIN_ECO_MODE=$$mode DPIN_ECO_SDC=$$sdc DPIN_ECO_SPEF=$(TIMING_RESULTS)/$$input.spef \
	         DPIN_ECO_RECORDS="$$records" DPIN_ECO_RECORD_OUT=$(TIMING_HOME)/$$output.txt \
	         DPIN_ECO_INPUT=$(TIMING_RESULTS)/$$input.odb DPIN_ECO_OUTPUT=$(TIMING_RESULTS)/$$output.odb \
	       && grep -q "^timing repair: $$mode $$corner done" $(TIMING_LOGS)/$$output.log || exit 1; \
	       records="$$records $(TIMING_HOME)/$$output.txt"; \
	     done,$(TIMING_STAMPS)/change)

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

TIMING_ROUTE_INPUT = $(TIMING_RESULTS)/5_5_timing_func_slow.odb

define timing_route_scratch
$(TIMING_RUN) run RUN_SCRIPT=$(ROOT)/eco/route_scratch.tcl RUN_LOG_NAME_STEM=5_6_route_scratch CORNERS=slow \
  DPIN_ECO_INPUT=$(TIMING_ROUTE_INPUT) DPIN_ECO_NETS=$(TIMING_HOME)/route_nets.txt DPIN_ECO_WIRES=$(TIMING_HOME)/wires.def \
&& grep -q '^route scratch: done' $(TIMING_LOGS)/5_6_route_scratch.log \
&& $(TIMING_RUN) run RUN_SCRIPT=$(ROOT)/eco/route_splice.tcl RUN_LOG_NAME_STEM=5_7_route_splice CORNERS=slow \
  DPIN_ECO_INPUT=$(TIMING_ROUTE_INPUT) DPIN_ECO_NETS=$(TIMING_HOME)/route_nets.txt DPIN_ECO_WIRES=$(TIMING_HOME)/wires.def \
  DPIN_ECO_OUTPUT=$(TIMING_RESULTS)/5_route.odb \
&& grep -q '^route splice: done' $(TIMING_LOGS)/5_7_route_splice.log
endef

# A session that stops on DRT-1231 names the pin, whose net is then routed
# again too in the next session, up to the cap.
define timing_route_retry
rm -f $(TIMING_HOME)/route_retry.txt; \
for attempt in $$(seq 1 $(TIMING_RETRY_CAP)); do \
  $(TIMING_RUN) run RUN_SCRIPT=$(ROOT)/eco/route.tcl RUN_LOG_NAME_STEM=5_6_route_retry CORNERS=slow DPIN_ECO_INCREMENTAL=1 \
    DPIN_ECO_INPUT=$(TIMING_ROUTE_INPUT) DPIN_ECO_OUTPUT=$(TIMING_RESULTS)/5_route.odb \
    DPIN_ECO_NETS=$(TIMING_HOME)/route_nets.txt DPIN_ECO_RETRY=$(TIMING_HOME)/route_retry.txt \
  && break; \
  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(TIMING_LOGS)/5_6_route_retry.log); \
  [ -n "$$pin" ] || break; \
  echo "$$pin" >> $(TIMING_HOME)/route_retry.txt; \
  cp $(TIMING_LOGS)/5_6_route_retry.log $(TIMING_LOGS)/5_6_route_retry_$$attempt.log; \
  echo "timing route: attempt $$attempt stopped on $$pin"; \
done; \
grep -q '^eco route: done' $(TIMING_LOGS)/5_6_route_retry.log
endef

define timing_route_incremental
$(TIMING_RUN) run RUN_SCRIPT=$(ROOT)/eco/route_incremental.tcl RUN_LOG_NAME_STEM=5_6_route_incremental CORNERS=slow \
  DPIN_ECO_START=$(ECO_RESULTS)/6_final.odb DPIN_ECO_INPUT=$(TIMING_ROUTE_INPUT) DPIN_ECO_OUTPUT=$(TIMING_RESULTS)/5_route.odb \
&& grep -q '^route incremental: done' $(TIMING_LOGS)/5_6_route_incremental.log
endef

define timing_route_guides
$(TIMING_RUN) run RUN_SCRIPT=$(ROOT)/eco/route.tcl RUN_LOG_NAME_STEM=5_6_route_guides CORNERS=slow \
  DPIN_ECO_INPUT=$(TIMING_ROUTE_INPUT) DPIN_ECO_OUTPUT=$(TIMING_RESULTS)/5_route.odb \
  DPIN_ECO_NETS=$(TIMING_HOME)/route_nets.txt DPIN_ECO_RETRY=$(TIMING_HOME)/route_retry_none.txt \
&& grep -q '^eco route: done' $(TIMING_LOGS)/5_6_route_guides.log
endef

timing-route: timing-repair
	$(call timing_stage,route,eco/route.tcl eco/route_scratch.tcl eco/route_splice.tcl eco/route_incremental.tcl,\
	  $(TIMING_RESULTS)/5_route.odb,\
	  rm -f $(TIMING_RESULTS)/5_route.odb \
	  && $(timing_route_$(TIMING_ROUTE)) \
	  && cp $(BASE_RESULTS)/5_route.sdc $(TIMING_RESULTS)/5_route.sdc,$(TIMING_STAMPS)/repair)

# ----------------------------------------------------------------------------
# Final report, GDS and views
# ----------------------------------------------------------------------------

timing-final: timing-route
	$(call timing_stage,final,$(HOOKS)/layer_rc.tcl $(HOOKS)/final_timing.tcl,$(TIMING_RESULTS)/6_final.gds,\
	  rm -f $(TIMING_RESULTS)/6_final.gds \
	  && $(TIMING_RUN) do-finish \
	  && $(TIMING_RUN) run RUN_SCRIPT=$(ROOT)/$(HOOKS)/final_timing.tcl RUN_LOG_NAME_STEM=6_9_timing_slow CORNERS=slow \
	  && $(TIMING_RUN) run RUN_SCRIPT=$(ROOT)/$(HOOKS)/final_timing.tcl RUN_LOG_NAME_STEM=6_9_timing_fast CORNERS=fast \
	  && $(TIMING_RUN) do-gds,$(TIMING_STAMPS)/route)
	python3 eco/timing_frozen.py --records $(TIMING_HOME)/change.txt $(TIMING_HOME)/5_*_timing_*.txt \
	  --start build/flow/dpin_adapter/results/asap7/dpin_adapter/eco_1_1/6_final.odb --out $(TIMING_HOME)/frozen.toml
	cmp $(TIMING_HOME)/frozen.toml signoff/dpin_adapter_1_1_1_frozen.toml

define timing_views
$(TIMING_RUN) run RUN_SCRIPT=$(ROOT)/eco/views.tcl RUN_LOG_NAME_STEM=7_views_$(1) CORNERS=$(1) \
  DPIN_HANDOFF=$(TIMING_HANDOFF) DPIN_SHIFT_SDC_FILE=$(ROOT)/constraints/dpin_adapter_shift.sdc \
&& grep -q '^views: $(1) done' $(TIMING_LOGS)/7_views_$(1).log
endef

timing-views: timing-final
	$(call timing_stage,views,eco/views.tcl $(HOOKS)/abstract_lef.tcl $(SDC_FILE) constraints/dpin_adapter_shift.sdc,\
	  $(TIMING_HANDOFF)/dpin_adapter_ff.lib,\
	  mkdir -p $(TIMING_HANDOFF) \
	  && $(call timing_views,slow) && $(call timing_views,typ) && $(call timing_views,fast) \
	  && cp $(TIMING_RESULTS)/6_final.gds $(TIMING_RESULTS)/6_final.v $(TIMING_HANDOFF)/ \
	  && for corner in ss tt ff; do cp $(TIMING_RESULTS)/6_final.spef $(TIMING_HANDOFF)/dpin_adapter_$$corner.spef; done \
	  && cp $(SDC_FILE) constraints/dpin_adapter_shift.sdc $(TIMING_HANDOFF)/,$(TIMING_STAMPS)/final)

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

# The top's own layout is the 1.0 database with a 1.1.1 release mark. Its GDS
# is merged again with the 1.1.1 block's GDS, and sign-off reads the 1.1.1
# views.
PAIR_TIMING_RESULTS := $(PAIR_HOME)/results/asap7/dpin_pair/$(TIMING_VARIANT)
PAIR_TIMING_VIEWS   := $(PAIR_HOME)/views_$(TIMING_VARIANT)

timing-pair: timing-views pair-gds
	$(call timing_stage,pair,eco/pair_release.tcl $(PAIR_RESULTS)/6_final.odb $(PAIR_RESULTS)/6_final.def \
	  $(TIMING_RESULTS)/6_final.gds $(TIMING_HANDOFF)/dpin_adapter.lef,$(PAIR_TIMING_RESULTS)/6_final.gds,\
	  rm -rf $(PAIR_TIMING_RESULTS) $(PAIR_TIMING_VIEWS) \
	  && mkdir -p $(PAIR_TIMING_RESULTS) $(PAIR_TIMING_VIEWS) $(PAIR_HOME)/logs/asap7/dpin_pair/$(TIMING_VARIANT) \
	  && cp $(TIMING_HANDOFF)/dpin_adapter_ss.lib $(PAIR_TIMING_VIEWS)/dpin_adapter_slow.lib \
	  && cp $(TIMING_HANDOFF)/dpin_adapter_tt.lib $(PAIR_TIMING_VIEWS)/dpin_adapter_typical.lib \
	  && cp $(TIMING_HANDOFF)/dpin_adapter_ff.lib $(PAIR_TIMING_VIEWS)/dpin_adapter_fast.lib \
	  && cp $(TIMING_HANDOFF)/dpin_adapter.lef $(PAIR_TIMING_VIEWS)/dpin_adapter.lef \
	  && cmp $(PAIR_VIEWS)/dpin_adapter.lef $(PAIR_TIMING_VIEWS)/dpin_adapter.lef \
	  && for file in 6_final.def 6_final.v 6_final.sdc 6_final.spef 1_2_yosys.v; do \
	       cp $(PAIR_RESULTS)/$$file $(PAIR_TIMING_RESULTS)/ || exit 1; \
	     done \
	  && DPIN_PAIR_INPUT=$(PAIR_RESULTS)/6_final.odb DPIN_PAIR_OUTPUT=$(PAIR_TIMING_RESULTS)/6_final.odb \
	     DPIN_RELEASE=1.1.1 openroad -no_init -no_splash -exit eco/pair_release.tcl \
	     | tee $(PAIR_HOME)/logs/asap7/dpin_pair/$(TIMING_VARIANT)/6_release.log \
	  && grep -q '^pair release: 1.1.1 written' $(PAIR_HOME)/logs/asap7/dpin_pair/$(TIMING_VARIANT)/6_release.log \
	  && $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/$(PAIR_FLOW)/config.mk \
	       WORK_HOME=$(PAIR_HOME) FLOW_VARIANT=$(TIMING_VARIANT) NUM_CORES=$(PAIR_CORES) \
	       DONT_USE_CELLS="$(DONT_USE)" DPIN_VIEWS=$(PAIR_TIMING_VIEWS) DPIN_BLOCK_RESULTS=$(TIMING_RESULTS) do-gds,$(TIMING_STAMPS)/views)

# ----------------------------------------------------------------------------
# Sign-off of 1.1.1
# ----------------------------------------------------------------------------

TIMING_SIGNOFF_FILES = signoff/dpin_adapter_1_1_1.toml signoff/dpin_adapter_1_1_1_frozen.toml signoff/dpin_adapter.limits.toml \
                       signoff/pending designs/dpin_adapter_1_1.json constraints/dpin_adapter.sdc \
                       constraints/dpin_adapter_shift.sdc $(ECO_PATCHES)
BLOCK_TIMING_SIGNOFF := build/signoff/dpin_adapter_1_1_1_full
PAIR_TIMING_SIGNOFF  := build/signoff/dpin_pair_1_1_1_full

signoff-adapter-1-1-1: timing-final eco-source
	$(call timing_stage,signoff,$(TIMING_SIGNOFF_FILES),$(ROOT)/$(BLOCK_TIMING_SIGNOFF)/report.json,\
	  signoff run signoff/dpin_adapter_1_1_1.toml --out $(BLOCK_TIMING_SIGNOFF),$(TIMING_STAMPS)/final)

signoff-pair-1-1-1: timing-pair signoff-adapter-1-1-1 eco-source
	signoff run signoff/dpin_pair_1_1_1.toml --out $(PAIR_TIMING_SIGNOFF)
	$(MAKE) --no-print-directory flat-timing-1-1-1

flat-timing-1-1-1:
	PAIR_SIGNOFF=$(PAIR_TIMING_SIGNOFF) BLOCK_SIGNOFF=$(BLOCK_TIMING_SIGNOFF) FLAT_OUT=build/flat_timing_1_1_1 \
	  FLAT_FUNC_SDC=constraints/dpin_pair_1_1.sdc FLAT_SHIFT_SDC=constraints/dpin_pair_shift_1_1.sdc \
	  scripts/flat_timing

# The function is that of 1.1, so the simulations run in the patched copy.
# Starting utilization is the 1.0 placement's.
TIMING_MEASURE = MEASURE_OUT=build/measure_1_1_1

measure-1-1-1: timing-final eco-source
	@failed=""; \
	$(TIMING_MEASURE) scripts/clock_table --odb $(TIMING_RESULTS)/6_final.odb --spef $(TIMING_RESULTS)/6_final.spef || failed="$$failed clock_table"; \
	$(TIMING_MEASURE) scripts/gating_share --odb $(TIMING_RESULTS)/6_final.odb || failed="$$failed gating_share"; \
	$(TIMING_MEASURE) scripts/vt_mix --odb $(TIMING_RESULTS)/6_final.odb || failed="$$failed vt_mix"; \
	$(TIMING_MEASURE) scripts/utilization || failed="$$failed utilization"; \
	$(TIMING_MEASURE) scripts/macro_hold --odb $(TIMING_RESULTS)/6_final.odb || failed="$$failed macro_hold"; \
	$(TIMING_MEASURE) scripts/scan_shift --netlist $(TIMING_RESULTS)/6_final.v \
	  --chains $(ECO_REPORTS)/scan_chains.rpt || failed="$$failed scan_shift"; \
	(cd $(ECO_SOURCE) && scripts/latency.sh) || failed="$$failed latency.sh"; \
	(cd $(ECO_SOURCE) && scripts/reset_xcheck.sh) || failed="$$failed reset_xcheck.sh"; \
	(cd $(ECO_SOURCE) && scripts/idle_power --results $(TIMING_RESULTS)) || failed="$$failed idle_power"; \
	if [ -n "$$failed" ]; then echo "measure 1.1.1: FAIL$$failed"; exit 1; fi; \
	echo "measure 1.1.1: every script passed"

signoff-1-1-1: signoff-pair-1-1-1 measure-1-1-1

signoff: signoff-1-1-1
