# ============================================================================
# release.mk : release 1.2, a new layout of the patched copy
# ============================================================================

REL_HOME    := $(ROOT)/build/release_1_2
REL_SOURCE  := $(REL_HOME)/src
REL_PATCHES  = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard release_1_2/*.patch))

.PHONY: release-source release-synth release-place release-gds release-views release-timing

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The 1.0 sources stay as they are. The 1.1 patches go in first and the 1.2
# patches after them. As for 1.1, the copy is made again only when the
# content of a source or patch has changed.
REL_SOURCE_FILES = $(sort $(wildcard rtl/*.sv model/*.sv tb/* sim/*.sv sim/cells/* scripts/* tests/*/*)) $(REL_PATCHES)

release-source:
	@mkdir -p $(REL_HOME)
	@hash=$$(sha256sum $(REL_SOURCE_FILES) | sha256sum | cut -c1-64); \
	if [ -d $(REL_SOURCE)/rtl ] && [ "$$hash" = "$$(cat $(REL_HOME)/source.stamp 2>/dev/null)" ]; then \
	  echo "release-source: sources and patches unchanged, $(REL_SOURCE) kept"; \
	else \
	  rm -rf $(REL_SOURCE) $(REL_HOME)/source.stamp \
	  && mkdir -p $(REL_SOURCE) \
	  && cp -r rtl model tb sim scripts tests $(REL_SOURCE)/ \
	  && for patch in $(REL_PATCHES); do \
	       patch -p1 -s --no-backup-if-mismatch -d $(REL_SOURCE) < $$patch || exit 1; \
	     done \
	  && echo $$hash > $(REL_HOME)/source.stamp \
	  && echo "release-source: $(words $(REL_PATCHES)) patches applied in $(REL_SOURCE)"; \
	fi

# ----------------------------------------------------------------------------
# Block flow
# ----------------------------------------------------------------------------

# The flow of 1.0, its hooks and constraints, in a variant of its own that
# reads the patched RTL. Every stage keeps its hash, so a stage reruns only
# when its inputs change.
REL_VARIANT  := rel_1_2
REL_RESULTS  := $(WORK_HOME)/results/asap7/dpin_adapter/$(REL_VARIANT)
REL_LOGS     := $(WORK_HOME)/logs/asap7/dpin_adapter/$(REL_VARIANT)
REL_REPORTS  := $(WORK_HOME)/reports/asap7/dpin_adapter/$(REL_VARIANT)
REL_HANDOFF  := $(ROOT)/build/handoff/dpin_adapter_1_2
REL_RTL       = $(REL_SOURCE)/rtl/dpin_pkg.sv \
                $(filter-out %/dpin_pkg.sv %/dpin_pair.sv,$(sort $(wildcard $(REL_SOURCE)/rtl/*.sv)))
REL_MAKE      = $(MAKE) --no-print-directory VARIANT=$(REL_VARIANT) HANDOFF=$(REL_HANDOFF) \
                RTL_FILES="$(REL_RTL)"

release-synth: release-source
	$(REL_MAKE) synth

release-place: release-source
	$(REL_MAKE) place

release-timing: release-source
	$(REL_MAKE) timing

release-gds: release-source
	$(REL_MAKE) gds

release-views: release-source
	$(REL_MAKE) views

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

# The top's flow of 1.0 in a variant of its own, on the 1.2 block's views and
# GDS and the patched copy of the top's RTL.
REL_PAIR_RTL   = $(REL_SOURCE)/rtl/dpin_pkg.sv $(filter-out %/dpin_pkg.sv,$(sort $(wildcard $(REL_SOURCE)/rtl/*.sv)))
REL_PAIR_MAKE  = $(REL_MAKE) PAIR_VARIANT=$(REL_VARIANT) BLOCK_RESULTS=$(REL_RESULTS) PAIR_RTL="$(REL_PAIR_RTL)"

.PHONY: release-pair-gds signoff-adapter-1-2 signoff-pair-1-2 flat-timing-1-2 measure-1-2 signoff-1-2

# The block's views come first, in this make, so that under make -j the top's
# flow and the block's sign-off only read the block's stages.
release-pair-gds: release-views
	$(REL_PAIR_MAKE) pair-gds

# ----------------------------------------------------------------------------
# Sign-off of 1.2
# ----------------------------------------------------------------------------

REL_SIGNOFF_FILES = signoff/dpin_adapter_1_2.toml signoff/dpin_adapter.limits.toml signoff/pending \
                    designs/dpin_adapter_1_2.json constraints/dpin_adapter.sdc constraints/dpin_adapter_shift.sdc \
                    $(REL_PATCHES)
REL_BLOCK_SIGNOFF := build/signoff/dpin_adapter_1_2_full
REL_PAIR_SIGNOFF  := build/signoff/dpin_pair_1_2_full

# Cores of each sign-off run. make -j3 signoff runs the block's sign-off and
# measurements beside the top's flow (NUM_CORES): 4 + 8 of the 15 cores.
SIGNOFF_CORES ?= 4

# The full runs record their figures in runs/signoff.csv.
signoff-adapter-1-2: release-views
	$(REL_MAKE) stage-signoff-1-2

# The stage macro reads the variant's stamps, so it runs in the 1.2 make.
stage-signoff-1-2:
	$(call stage,signoff,$(REL_SIGNOFF_FILES),$(ROOT)/$(REL_BLOCK_SIGNOFF)/report.json,\
	  signoff run signoff/dpin_adapter_1_2.toml --record -j $(SIGNOFF_CORES) --out $(REL_BLOCK_SIGNOFF),gds)

signoff-pair-1-2: release-pair-gds signoff-adapter-1-2
	signoff run signoff/dpin_pair_1_2.toml --record -j $(SIGNOFF_CORES) --out $(REL_PAIR_SIGNOFF)
	$(MAKE) --no-print-directory flat-timing-1-2

# Flat timing of 1.2 reads both levels' 1.2 sign-off netlists and parasitics,
# with the top's constraints of 1.0, which the 1.2 top runs on.
flat-timing-1-2:
	PAIR_SIGNOFF=$(REL_PAIR_SIGNOFF) BLOCK_SIGNOFF=$(REL_BLOCK_SIGNOFF) FLAT_OUT=build/flat_timing_1_2 \
	  scripts/flat_timing

# The measurement scripts on the 1.2 block. Those that simulate the RTL or the
# bench run in the patched copy.
# They run after the block's sign-off, since both simulate in the copy.
REL_MEASURE = MEASURE_OUT=build/measure_1_2

measure-1-2: signoff-adapter-1-2
	@failed=""; \
	$(REL_MEASURE) scripts/clock_table --odb $(REL_RESULTS)/6_final.odb --spef $(REL_RESULTS)/6_final.spef || failed="$$failed clock_table"; \
	$(REL_MEASURE) scripts/gating_share --odb $(REL_RESULTS)/6_final.odb || failed="$$failed gating_share"; \
	$(REL_MEASURE) scripts/vt_mix --odb $(REL_RESULTS)/6_final.odb || failed="$$failed vt_mix"; \
	$(REL_MEASURE) scripts/utilization --odb $(REL_RESULTS)/3_place.odb || failed="$$failed utilization"; \
	$(REL_MEASURE) scripts/macro_hold --odb $(REL_RESULTS)/6_final.odb || failed="$$failed macro_hold"; \
	$(REL_MEASURE) scripts/scan_shift --netlist $(REL_RESULTS)/6_final.v \
	  --chains $(REL_REPORTS)/scan_chains.rpt || failed="$$failed scan_shift"; \
	(cd $(REL_SOURCE) && scripts/latency.sh) || failed="$$failed latency.sh"; \
	(cd $(REL_SOURCE) && scripts/reset_xcheck.sh) || failed="$$failed reset_xcheck.sh"; \
	(cd $(REL_SOURCE) && scripts/idle_power --results $(REL_RESULTS)) || failed="$$failed idle_power"; \
	scripts/packet_count_proof.sh --src $(REL_SOURCE) || failed="$$failed packet_count_proof.sh"; \
	if [ -n "$$failed" ]; then echo "measure 1.2: FAIL$$failed"; exit 1; fi; \
	echo "measure 1.2: every script passed"

signoff-1-2: signoff-pair-1-2 measure-1-2

signoff: signoff-1-2

# ----------------------------------------------------------------------------
# Lint and bench of the patched copy
# ----------------------------------------------------------------------------

.PHONY: release-lint release-bench release-check-place

# In the copy, so that the warnings name rtl/ as in the 1.0 lint
release-lint: release-source
	cd $(REL_SOURCE) && verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-TIMESCALEMOD -Wno-fatal -j 2 \
	  --top-module dpin_adapter rtl/dpin_pkg.sv $(filter-out rtl/dpin_pkg.sv rtl/dpin_pair.sv,$(sort $(patsubst $(REL_SOURCE)/%,%,$(wildcard $(REL_SOURCE)/rtl/*.sv)))) \
	  $(addprefix -v ,$(KIT_MODELS)) $(addprefix -v ,$(wildcard $(REL_SOURCE)/sim/fakeregfile_*.sv)) \
	  2>&1 | tee $(REL_HOME)/lint.log
	@! grep -E '^%Error|^%Warning-[A-Z0-9_]+: rtl/' $(REL_HOME)/lint.log | grep -v '^%Warning-UNUSED'

release-bench: release-source
	cd $(REL_SOURCE) && bash tb/run.sh

release-check-place: release-source
	$(REL_MAKE) check-place

.PHONY: release-pair-synth
release-pair-synth: release-source
	$(REL_PAIR_MAKE) synth-pair

# ----------------------------------------------------------------------------
# The 1.2 cases against release 1.1
# ----------------------------------------------------------------------------

# Each case of 1.2 must fail on the 1.1 RTL, with its own miss named. The
# 1.2 bench runs on a copy that holds the 1.1 RTL and expects the 1.1 ID.
# The scrambler cases run with the bench's 1.1 register, so that every other
# case reaches the miss it was written for.
REL_CASES      := $(REL_HOME)/cases_1_1
REL_CASE_LIST  := descrambler:MTP_LOCK.after.20.MTPs \
                  gate_irq:status_irq.is.0.with.STOP_DONE \
                  gate_link:status_link_up.is.1.with.lane.1.out.of.lock \
                  gate_swap:LOAD_PENDING.with.the.ingress.gate.closed \
                  gate_stale:arrived.where.slot \
                  stop_break:wrong.discontinuity.flag \
                  stop_idle:STOPPED.reads \
                  short_rate:dropped.[0-9]*.MTPs.at.UHBR20

.PHONY: release-cases
release-cases: release-source
	rm -rf $(REL_CASES) && mkdir -p $(REL_CASES)
	cp -r rtl $(REL_CASES)/ && cp -r $(REL_SOURCE)/model $(REL_SOURCE)/tb $(REL_SOURCE)/sim $(REL_CASES)/
	patch -p1 -s --no-backup-if-mismatch -d $(REL_CASES) < eco/rtl.patch
	sed -i "s/ID_VALUE         = 32'h4450_0102/ID_VALUE         = 32'h4450_0101/" $(REL_CASES)/tb/tb_dpin_pkg.sv
	: > $(REL_CASES)/tb/runs.txt
	for entry in $(REL_CASE_LIST); do \
	  test=$${entry%%:*}; form=+scrambler_fibonacci; [ $$test = descrambler ] && form=; \
	  echo "+test=$$test $$form +verilator+quiet" >> $(REL_CASES)/tb/runs.txt; \
	done
	-cd $(REL_CASES) && bash tb/run.sh | tee run.txt
	@missed=""; \
	for entry in $(REL_CASE_LIST); do \
	  test=$${entry%%:*}; pattern=$${entry#*:}; \
	  log=$$(ls $(REL_CASES)/build/tb/run_test_$${test}_*.log); \
	  if grep -q "BENCH FAIL" $$log && grep -q "BENCH ERROR.*$$pattern" $$log; then \
	    echo "release-cases: $$test fails on 1.1: $$(grep -m1 "BENCH ERROR.*$$pattern" $$log | cut -c1-150)"; \
	  else \
	    missed="$$missed $$test"; \
	  fi; \
	done; \
	if [ -n "$$missed" ]; then echo "release-cases: FAIL, passed on 1.1 or missed for another reason:$$missed"; exit 1; fi; \
	echo "release-cases: every 1.2 case fails on release 1.1 with its own miss"
