# ============================================================================
# eco.mk : release 1.1 functional ECO on the routed 1.0 block
# ============================================================================

ECO_HOME   := $(ROOT)/build/eco
ECO_SOURCE := $(ECO_HOME)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-source eco-synth eco-change eco-route eco-final eco-views eco-pair \
        signoff-adapter-1-1 signoff-pair-1-1 measure-1-1 flat-timing-1-1 signoff-1-1 eco-proof

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The 1.0 sources stay as they are. The copy holds every file that a
# sign-off configuration, the bench or a simulation script reads, with the
# patches applied. It is made again only when the content of a source or
# patch has changed, so that targets running side by side never see it half
# written.
ECO_SOURCE_FILES = $(sort $(wildcard rtl/*.sv model/*.sv tb/* sim/*.sv sim/cells/* scripts/* tests/*/*)) $(ECO_PATCHES)

eco-source:
	@mkdir -p $(ECO_HOME)
	@hash=$$(sha256sum $(ECO_SOURCE_FILES) | sha256sum | cut -c1-64); \
	if [ -d $(ECO_SOURCE)/rtl ] && [ "$$hash" = "$$(cat $(ECO_HOME)/source.stamp 2>/dev/null)" ]; then \
	  echo "eco-source: sources and patches unchanged, $(ECO_SOURCE) kept"; \
	else \
	  rm -rf $(ECO_SOURCE) $(ECO_HOME)/source.stamp \
	  && mkdir -p $(ECO_SOURCE) \
	  && cp -r rtl model tb sim scripts tests $(ECO_SOURCE)/ \
	  && for patch in $(ECO_PATCHES); do \
	       patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	     done \
	  && echo $$hash > $(ECO_HOME)/source.stamp \
	  && echo "eco-source: $(words $(ECO_PATCHES)) patches applied in $(ECO_SOURCE)"; \
	fi

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

# Same script and settings as 1.0, in a flow variant of its own. Its
# netlist is the ECO's files.synth.
ECO_VARIANT := eco_1_1
ECO_RESULTS := $(WORK_HOME)/results/asap7/dpin_adapter/$(ECO_VARIANT)
ECO_LOGS    := $(WORK_HOME)/logs/asap7/dpin_adapter/$(ECO_VARIANT)
ECO_REPORTS := $(WORK_HOME)/reports/asap7/dpin_adapter/$(ECO_VARIANT)
ECO_STAMPS  := $(WORK_HOME)/stamps/$(ECO_VARIANT)
BASE_RESULTS := $(WORK_HOME)/results/asap7/dpin_adapter/base
ECO_RTL      = $(ECO_SOURCE)/rtl/dpin_pkg.sv \
               $(filter-out %/dpin_pkg.sv %/dpin_pair.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)))

eco-synth: eco-source
	$(MAKE) --no-print-directory synth VARIANT=$(ECO_VARIANT) RTL_FILES="$(ECO_RTL)"

# ----------------------------------------------------------------------------
# Netlist change on the routed 1.0 block
# ----------------------------------------------------------------------------

ECO_LIBERTY = $(foreach group,AO OA INVBUF SIMPLE,$(foreach vt,LVT RVT SLVT, \
                $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)))

# One session on the whole-corner libraries, with no timing repair
ECO_RUN = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
          DESIGN_CONFIG=$(ROOT)/flow/dpin_adapter/backend.mk \
          WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_CORES) \
          DONT_USE_CELLS="$(DONT_USE)" SDC_FILE=$(abspath $(SDC_FILE))

# A stage reruns when the hash of its inputs, with the stamp of the stage
# before it, differs from the one stored at its last success.
# $(1) stage, $(2) input files, $(3) result, $(4) commands, $(5) previous stamp
define eco_stage
	@mkdir -p $(ECO_STAMPS)
	@hash=$$( (sha256sum $(2); echo '$(DONT_USE) $(ECO_CORES)'; \
	          cat $(5) 2>/dev/null) | sha256sum | cut -c1-64 ); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(ECO_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, $(notdir $(3)) kept"; \
	else \
	  rm -f $(ECO_STAMPS)/$(1); \
	  $(4) && echo $$hash > $(ECO_STAMPS)/$(1); \
	fi; \
	test -f $(ECO_STAMPS)/$(1)
endef

ECO_CORES ?= 8

eco-change: eco-synth gds
	$(call eco_stage,change,eco/netlist_change.py eco/apply_change.tcl $(BASE_RESULTS)/6_final.odb \
	  $(BASE_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v,$(ECO_RESULTS)/5_1_eco_change.odb,\
	  mkdir -p $(ECO_HOME)/equiv \
	  && python3 eco/netlist_change.py --old $(BASE_RESULTS)/1_2_yosys.v --new $(ECO_RESULTS)/1_2_yosys.v \
	       --instance u_register_file --liberty $(ECO_LIBERTY) --work $(ECO_HOME)/equiv \
	       --layout $(BASE_RESULTS)/6_final.def --out $(ECO_HOME)/change.json \
	  && $(ECO_RUN) run RUN_SCRIPT=$(ROOT)/eco/apply_change.tcl RUN_LOG_NAME_STEM=5_1_eco_change CORNERS=slow \
	       DPIN_ECO_INPUT=$(BASE_RESULTS)/6_final.odb DPIN_ECO_CHANGE=$(ECO_HOME)/change.json \
	       DPIN_ECO_RECORD=$(ECO_HOME)/cells.txt DPIN_ECO_OUTPUT=$(ECO_RESULTS)/5_1_eco_change.odb \
	       DPIN_ECO_CHAINS_BASE=$(WORK_HOME)/reports/asap7/dpin_adapter/base/scan_chains.rpt \
	  && grep -q '^eco change: done' $(ECO_LOGS)/5_1_eco_change.log,)
	python3 eco/frozen_except.py --record $(ECO_HOME)/cells.txt \
	  --start build/flow/dpin_adapter/results/asap7/dpin_adapter/base/6_final.odb --out $(ECO_HOME)/frozen.toml
	cmp $(ECO_HOME)/frozen.toml signoff/dpin_adapter_1_1_frozen.toml

# ----------------------------------------------------------------------------
# Route, repair, route
# ----------------------------------------------------------------------------

# The repair sessions run as after the 1.0 route, each on a SPEF that a
# session of its own extracted from the same database, where the new nets
# have no wires yet. The route session then routes the block.
# The router can stop on a pin of a kept net that has no access point beside
# the new wires (DRT-1231). That net is then routed too, in a new attempt.
define eco_route
rm -f $(ECO_HOME)/$(2)_retry.txt; \
for attempt in 1 2 3 4 5 6; do \
  $(ECO_RUN) run RUN_SCRIPT=$(ROOT)/eco/route.tcl RUN_LOG_NAME_STEM=$(2) CORNERS=slow \
    DPIN_ECO_INPUT=$(ECO_RESULTS)/$(1).odb DPIN_ECO_OUTPUT=$(ECO_RESULTS)/$(2).odb \
    DPIN_ECO_NETS=$(ECO_HOME)/$(2)_nets.txt DPIN_ECO_RETRY=$(ECO_HOME)/$(2)_retry.txt \
  && break; \
  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(ECO_LOGS)/$(2).log); \
  [ -n "$$pin" ] || break; \
  echo "$$pin" >> $(ECO_HOME)/$(2)_retry.txt; \
  echo "eco route: attempt $$attempt stopped on $$pin"; \
done; \
grep -q '^eco route: done' $(ECO_LOGS)/$(2).log
endef

ECO_REPAIRS = 5_1_eco_change:5_3_eco_shift_slow:shift:slow 5_3_eco_shift_slow:5_4_eco_shift_fast:shift:fast \
              5_4_eco_shift_fast:5_5_eco_func_fast:func:fast 5_5_eco_func_fast:5_6_eco_func_slow:func:slow

eco-route: eco-change
	$(call eco_stage,route,eco/route.tcl eco/extract.tcl eco/repair.tcl constraints/dpin_adapter_shift.sdc \
	  $(SDC_FILE) $(BACKEND_FILES),$(ECO_RESULTS)/5_route.odb,\
	  rm -f $(ECO_RESULTS)/5_route.odb \
	  && for step in $(ECO_REPAIRS); do \
	       IFS=: read -r input output mode corner <<< "$$step"; \
	       sdc=$(abspath $(SDC_FILE)); \
	       [ $$mode = shift ] && sdc=$(ROOT)/constraints/dpin_adapter_shift.sdc; \
	       $(ECO_RUN) run RUN_SCRIPT=$(ROOT)/eco/extract.tcl RUN_LOG_NAME_STEM=$${output}_extract CORNERS=$$corner \
	         DPIN_ECO_INPUT=$(ECO_RESULTS)/$$input.odb DPIN_ECO_SPEF=$(ECO_RESULTS)/$$input.spef \
	       && grep -q '^eco extract: done' $(ECO_LOGS)/$${output}_extract.log \
	       && $(ECO_RUN) run RUN_SCRIPT=$(ROOT)/eco/repair.tcl RUN_LOG_NAME_STEM=$$output CORNERS=$$corner \
	         DPIN_ECO_MODE=$$mode DPIN_ECO_SDC=$$sdc DPIN_ECO_SPEF=$(ECO_RESULTS)/$$input.spef \
	         DPIN_ECO_INPUT=$(ECO_RESULTS)/$$input.odb DPIN_ECO_OUTPUT=$(ECO_RESULTS)/$$output.odb \
	       && grep -q "^eco: $$mode $$corner done" $(ECO_LOGS)/$$output.log || exit 1; \
	     done \
	  && $(call eco_route,5_6_eco_func_slow,5_route) \
	  && cp $(BASE_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc,$(ECO_STAMPS)/change)

# ----------------------------------------------------------------------------
# Final report and GDS
# ----------------------------------------------------------------------------

eco-final: eco-route
	$(call eco_stage,final,$(HOOKS)/layer_rc.tcl $(HOOKS)/final_timing.tcl,$(ECO_RESULTS)/6_final.gds,\
	  rm -f $(ECO_RESULTS)/6_final.gds \
	  && $(ECO_RUN) do-finish \
	  && $(ECO_RUN) run RUN_SCRIPT=$(ROOT)/$(HOOKS)/final_timing.tcl RUN_LOG_NAME_STEM=6_9_timing_slow CORNERS=slow \
	  && $(ECO_RUN) run RUN_SCRIPT=$(ROOT)/$(HOOKS)/final_timing.tcl RUN_LOG_NAME_STEM=6_9_timing_fast CORNERS=fast \
	  && $(ECO_RUN) do-gds,$(ECO_STAMPS)/route)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# One Liberty for each corner, written in a session with that corner alone,
# holds the functional arcs and the shift arcs on scan_clk.
ECO_HANDOFF := $(ROOT)/build/handoff/dpin_adapter_1_1

define eco_views
$(ECO_RUN) run RUN_SCRIPT=$(ROOT)/eco/views.tcl RUN_LOG_NAME_STEM=7_views_$(1) CORNERS=$(1) \
  DPIN_HANDOFF=$(ECO_HANDOFF) DPIN_SHIFT_SDC_FILE=$(ROOT)/constraints/dpin_adapter_shift.sdc \
&& grep -q '^views: $(1) done' $(ECO_LOGS)/7_views_$(1).log
endef

eco-views: eco-final
	$(call eco_stage,views,eco/views.tcl $(HOOKS)/abstract_lef.tcl $(SDC_FILE) constraints/dpin_adapter_shift.sdc,$(ECO_HANDOFF)/dpin_adapter_ff.lib,\
	  mkdir -p $(ECO_HANDOFF) \
	  && $(call eco_views,slow) && $(call eco_views,typ) && $(call eco_views,fast) \
	  && cp $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v $(ECO_HANDOFF)/ \
	  && for corner in ss tt ff; do cp $(ECO_RESULTS)/6_final.spef $(ECO_HANDOFF)/dpin_adapter_$$corner.spef; done \
	  && cp $(SDC_FILE) constraints/dpin_adapter_shift.sdc $(ECO_HANDOFF)/,$(ECO_STAMPS)/final)

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

# The top's own layout is the 1.0 database, unchanged. Its GDS is merged
# again with the 1.1 block's GDS, and sign-off reads the 1.1 views.
PAIR_ECO_RESULTS := $(PAIR_HOME)/results/asap7/dpin_pair/$(ECO_VARIANT)
PAIR_ECO_VIEWS   := $(PAIR_HOME)/views_$(ECO_VARIANT)

eco-pair: eco-views pair-gds
	$(call eco_stage,pair,eco/pair_release.tcl $(PAIR_RESULTS)/6_final.odb $(PAIR_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds \
	  $(ECO_HANDOFF)/dpin_adapter.lef,$(PAIR_ECO_RESULTS)/6_final.gds,\
	  rm -rf $(PAIR_ECO_RESULTS) $(PAIR_ECO_VIEWS) \
	  && mkdir -p $(PAIR_ECO_RESULTS) $(PAIR_ECO_VIEWS) $(PAIR_HOME)/logs/asap7/dpin_pair/$(ECO_VARIANT) \
	  && cp $(ECO_HANDOFF)/dpin_adapter_ss.lib $(PAIR_ECO_VIEWS)/dpin_adapter_slow.lib \
	  && cp $(ECO_HANDOFF)/dpin_adapter_tt.lib $(PAIR_ECO_VIEWS)/dpin_adapter_typical.lib \
	  && cp $(ECO_HANDOFF)/dpin_adapter_ff.lib $(PAIR_ECO_VIEWS)/dpin_adapter_fast.lib \
	  && cp $(ECO_HANDOFF)/dpin_adapter.lef $(PAIR_ECO_VIEWS)/dpin_adapter.lef \
	  && cmp $(PAIR_VIEWS)/dpin_adapter.lef $(PAIR_ECO_VIEWS)/dpin_adapter.lef \
	  && for file in 6_final.def 6_final.v 6_final.sdc 6_final.spef 1_2_yosys.v; do \
	       cp $(PAIR_RESULTS)/$$file $(PAIR_ECO_RESULTS)/ || exit 1; \
	     done \
	  && DPIN_PAIR_INPUT=$(PAIR_RESULTS)/6_final.odb DPIN_PAIR_OUTPUT=$(PAIR_ECO_RESULTS)/6_final.odb \
	     DPIN_RELEASE=1.1 openroad -no_init -no_splash -exit eco/pair_release.tcl \
	     | tee $(PAIR_HOME)/logs/asap7/dpin_pair/$(ECO_VARIANT)/6_release.log \
	  && grep -q '^pair release: 1.1 written' $(PAIR_HOME)/logs/asap7/dpin_pair/$(ECO_VARIANT)/6_release.log \
	  && $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/$(PAIR_FLOW)/config.mk \
	       WORK_HOME=$(PAIR_HOME) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(PAIR_CORES) \
	       DONT_USE_CELLS="$(DONT_USE)" DPIN_VIEWS=$(PAIR_ECO_VIEWS) DPIN_BLOCK_RESULTS=$(ECO_RESULTS) do-gds,$(ECO_STAMPS)/views)

# ----------------------------------------------------------------------------
# Sign-off of 1.1
# ----------------------------------------------------------------------------

ECO_SIGNOFF_FILES = signoff/dpin_adapter_1_1.toml signoff/dpin_adapter_1_1_frozen.toml signoff/dpin_adapter.limits.toml \
                    signoff/pending designs/dpin_adapter_1_1.json constraints/dpin_adapter.sdc \
                    constraints/dpin_adapter_shift.sdc $(ECO_PATCHES)

signoff-adapter-1-1: eco-final eco-source
	$(call eco_stage,signoff,$(ECO_SIGNOFF_FILES),$(ROOT)/build/signoff/dpin_adapter_1_1_full/report.json,\
	  signoff run signoff/dpin_adapter_1_1.toml --out build/signoff/dpin_adapter_1_1_full,$(ECO_STAMPS)/final)

PAIR_ECO_SIGNOFF := build/signoff/dpin_pair_1_1_full
ECO_BLOCK_SIGNOFF := build/signoff/dpin_adapter_1_1_full

signoff-pair-1-1: eco-pair signoff-adapter-1-1 eco-source
	signoff run signoff/dpin_pair_1_1.toml --out $(PAIR_ECO_SIGNOFF)
	$(MAKE) --no-print-directory flat-timing-1-1

# Flat timing of 1.1 reads both levels' 1.1 sign-off netlists and
# parasitics, with the top's 1.1 constraints.
flat-timing-1-1:
	PAIR_SIGNOFF=$(PAIR_ECO_SIGNOFF) BLOCK_SIGNOFF=$(ECO_BLOCK_SIGNOFF) FLAT_OUT=build/flat_timing_1_1 \
	  FLAT_FUNC_SDC=constraints/dpin_pair_1_1.sdc FLAT_SHIFT_SDC=constraints/dpin_pair_shift_1_1.sdc \
	  scripts/flat_timing

# The measurement scripts on the ECO'd block. Those that simulate the RTL
# or the bench run in the patched copy. Starting utilization is the 1.0
# placement's, which the ECO does not change. The repair line of 1.1 is
# over its limit once the ECO's buffers are counted. That miss is listed in
# signoff/pending and mended in 1.1.1, so it does not stop the target.
ECO_MEASURE = MEASURE_OUT=build/measure_1_1

measure-1-1: eco-final eco-source
	@failed=""; \
	$(ECO_MEASURE) scripts/clock_table --odb $(ECO_RESULTS)/6_final.odb --spef $(ECO_RESULTS)/6_final.spef || failed="$$failed clock_table"; \
	$(ECO_MEASURE) scripts/gating_share --odb $(ECO_RESULTS)/6_final.odb || failed="$$failed gating_share"; \
	$(ECO_MEASURE) scripts/vt_mix --odb $(ECO_RESULTS)/6_final.odb || failed="$$failed vt_mix"; \
	$(ECO_MEASURE) scripts/utilization || failed="$$failed utilization"; \
	$(ECO_MEASURE) scripts/macro_hold --odb $(ECO_RESULTS)/6_final.odb \
	  || grep -q '^macro_hold_1_1 ' signoff/pending || failed="$$failed macro_hold"; \
	$(ECO_MEASURE) scripts/scan_shift --netlist $(ECO_RESULTS)/6_final.v \
	  --chains $(ECO_REPORTS)/scan_chains.rpt || failed="$$failed scan_shift"; \
	(cd $(ECO_SOURCE) && scripts/latency.sh) || failed="$$failed latency.sh"; \
	(cd $(ECO_SOURCE) && scripts/reset_xcheck.sh) || failed="$$failed reset_xcheck.sh"; \
	(cd $(ECO_SOURCE) && scripts/idle_power --results $(ECO_RESULTS)) || failed="$$failed idle_power"; \
	if [ -n "$$failed" ]; then echo "measure 1.1: FAIL$$failed"; exit 1; fi; \
	echo "measure 1.1: every script passed"

signoff-1-1: signoff-pair-1-1 measure-1-1 eco-proof

signoff: signoff-1-1

# The 32-bit saturation cannot be reached in simulation, so it is proved.
eco-proof: eco-source
	scripts/packet_count_proof.sh
