# =============================================================================
# Makefile: amo_proxy build, flow and sign-off
# =============================================================================

TOP        := amo_proxy
BUILD      := build
THREADS    ?= 8
SIGNOFF    ?= signoff
PYTHON     ?= python3
SHELL      := /bin/bash

# the flow's platform files, for synthesis, layout and the checks
export FLOW_HOME ?= /opt/orfs/flow

RTL_FILES   := $(shell cat rtl/rtl.f)
MODEL_FILES := $(wildcard models/*.sv)
SDC_FILES   := sdc/amo_proxy_func.sdc sdc/amo_proxy_shift.sdc
FLOW_COMMON := $(wildcard flow/lib/*.tcl) flow/setup.tcl $(wildcard tools/hooks/*.tcl)

STAMPS := $(BUILD)/stamps
SYN    := $(BUILD)/synth
PNR    := $(BUILD)/pnr

# tool commands and their options
include tools/tools.mk

# own checks: scan flush, reset, clock report, shares
include scripts/checks.mk

.PHONY: all test ci sim synth floorplan place cts route final gds eco equivalence \
        check-floorplan check-floorplan-bad early signoff release views model clean FORCE

all: final

# -----------------------------------------------------------------------------
# Content stamps: a stage is redone when its inputs' content changes
# -----------------------------------------------------------------------------

$(STAMPS)/synth.sum: FORCE
	@scripts/stamp $@ $(RTL_FILES) tools/synth.tcl sdc/amo_proxy_func.sdc

$(STAMPS)/floorplan.sum: $(SYN)/$(TOP).v FORCE
	@scripts/stamp $@ $(SYN)/$(TOP).v $(FLOW_COMMON) flow/floorplan.tcl flow/scan.tcl $(SDC_FILES)

$(STAMPS)/place.sum: $(PNR)/2_floorplan.odb FORCE
	@scripts/stamp $@ $(PNR)/2_floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/scan.tcl

$(STAMPS)/cts.sum: $(PNR)/3_place.odb FORCE
	@scripts/stamp $@ $(PNR)/3_place.odb $(FLOW_COMMON) flow/cts.tcl

$(STAMPS)/route.sum: $(PNR)/4_cts.odb FORCE
	@scripts/stamp $@ $(PNR)/4_cts.odb $(FLOW_COMMON) flow/route.tcl

$(STAMPS)/final.sum: $(PNR)/5_route.odb FORCE
	@scripts/stamp $@ $(PNR)/5_route.odb $(FLOW_COMMON) flow/final.tcl scripts/layout_picture.tcl

$(STAMPS)/eco.sum: $(PNR)/6_final.odb FORCE
	@scripts/stamp $@ $(PNR)/6_final.odb $(FLOW_COMMON) flow/eco.tcl

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------

test: ci

ci:
	bash .ci/run

sim:
	$(SIMULATE_BENCH)

model:
	$(MAKE) -C model

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth: $(SYN)/$(TOP).v

$(SYN)/$(TOP).v: $(STAMPS)/synth.sum
	mkdir -p $(SYN)
	$(SYNTHESIZE)

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

floorplan: $(PNR)/2_floorplan.odb
place: $(PNR)/3_place.odb
cts: $(PNR)/4_cts.odb
route: $(PNR)/5_route.odb
final: $(PNR)/6_final.odb
gds: $(PNR)/6_final.odb
eco: $(PNR)/7_eco.odb

$(PNR)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	mkdir -p $(PNR)
	$(call RUN_LAYOUT,floorplan)

$(PNR)/3_place.odb: $(STAMPS)/place.sum
	$(call RUN_LAYOUT,place)

$(PNR)/4_cts.odb: $(STAMPS)/cts.sum
	$(call RUN_LAYOUT,cts)

$(PNR)/5_route.odb: $(STAMPS)/route.sum
	$(call RUN_LAYOUT,route)

# The final stage also streams 6_final.gds and draws 6_final.png.
$(PNR)/6_final.odb: $(STAMPS)/final.sum
	$(call RUN_LAYOUT,final)

# Fixes after sign-off on the final database; FLOW_PARASITICS may name
# sign-off's parasitics folder.
$(PNR)/7_eco.odb: $(STAMPS)/eco.sum
	$(call RUN_LAYOUT,eco)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

equivalence: $(PNR)/3_place.odb
	$(PROVE_EQUAL)

check-floorplan: $(call stage_input,$(PNR)/3_place.odb)
	$(call RUN_LAYOUT_CHECK,scripts/check_floorplan.tcl)

check-floorplan-bad: $(call stage_input,$(PNR)/3_place.odb)
	scripts/check_floorplan_bad_case.sh THREADS=$(THREADS)

early: $(PNR)/3_place.odb
	$(SIGNOFF) run signoff/$(TOP).toml --early $(PNR)/3_place.def

# The own checks run first, then their bad cases, which must fail, and the
# sign-off command, whatever the result before it, so that one run gives every
# verdict. The SRAM power check reads the command's power run, so it comes
# last. The target fails when any of them fails. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

define SIGNOFF_RUN
	failed=0; \
	$(MAKE) -k checks || failed=1; \
	$(MAKE) -k checks-bad check-floorplan-bad || failed=1; \
	$(1) \
	$(SIGNOFF) run signoff/$(TOP).toml -j $(THREADS) $(2) || failed=1; \
	$(MAKE) -k sram-power-check sram-power-bad || failed=1; \
	exit $$failed
endef

signoff: final
	$(call SIGNOFF_RUN,,$(SIGNOFF_FLAGS))

# The release also writes the hand-off views with their check, and applies
# the release bars, under which nothing may be open.
release: final
	$(call SIGNOFF_RUN,$(MAKE) views || failed=1;,--release)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

VIEWS        := $(BUILD)/views
VIEW_THREADS := $(shell echo $$(( $(THREADS) < 4 ? $(THREADS) : 4 )))
VIEW_FILES   := $(foreach corner,SS TT FF,$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef) \
                $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).pg.v $(VIEWS)/$(TOP)_pins.csv

views: $(VIEWS)/check.txt

# One session for each corner, side by side. The SS session also writes the
# abstract, the netlists and the pin list. The clock report runs first, so
# that no more than three sessions share the threads.
$(VIEW_FILES) &: $(PNR)/6_final.odb flow/views.tcl scripts/extract_spef.tcl sdc/amo_proxy_func.sdc | $(VIEWS)/clock_report.txt
	rm -f $(VIEW_FILES)
	$(call RUN_VIEWS,SS,1) > $(VIEWS)/views_SS.log 2>&1 & ss=$$!; \
	$(call RUN_VIEWS,TT,0) > $(VIEWS)/views_TT.log 2>&1 & tt=$$!; \
	$(call RUN_VIEWS,FF,0) > $(VIEWS)/views_FF.log 2>&1 & ff=$$!; \
	status=0; \
	for pid in $$ss $$tt $$ff; do wait $$pid || status=1; done; \
	grep -h -e WARNING -e ERROR $(VIEWS)/views_*.log | sort | uniq -c; \
	if [ $$status -ne 0 ]; then \
	  tail -n 5 $(VIEWS)/views_*.log; rm -f $(VIEW_FILES); exit 1; \
	fi

$(VIEWS)/$(TOP).gds: $(PNR)/6_final.odb
	mkdir -p $(VIEWS)
	cp $(PNR)/6_final.gds $@

$(VIEWS)/$(TOP)_%.sdc: sdc/$(TOP)_%.sdc
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/clock_report.txt: $(PNR)/6_final.odb
	$(MAKE) clock-report CLOCK_STAGE=6_final
	mkdir -p $(VIEWS)
	cp $(CHECKS)/clock_report_6_final.txt $@

# Every view is read back in a fresh session, and the fast timing model must
# have the fast clock-to-output.
$(VIEWS)/check.txt: $(VIEW_FILES) $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc \
                    $(VIEWS)/clock_report.txt scripts/check_views.tcl scripts/view_arcs.py
	cmp $(PNR)/6_final.gds $(VIEWS)/$(TOP).gds
	set -o pipefail; $(call RUN_VIEWS_CHECK,scripts/check_views.tcl) 2>&1 | tee $@.new
	set -o pipefail; $(PYTHON) scripts/view_arcs.py $(foreach corner,FF TT SS,$(VIEWS)/$(TOP)_$(corner).lib) \
	  | tee -a $@.new
	mv $@.new $@

clean:
	rm -rf $(BUILD)/*

FORCE:
