# =============================================================================
# Makefile: amo_proxy build, flow and sign-off
# =============================================================================

TOP        := amo_proxy
BUILD      := build
THREADS    ?= 8
SIGNOFF    ?= signoff
PYTHON     ?= python3
SHELL      := /bin/bash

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
        check-floorplan check-floorplan-bad early signoff views model clean FORCE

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

check-floorplan: $(PNR)/3_place.odb
	$(call RUN_LAYOUT_CHECK,scripts/check_floorplan.tcl)

check-floorplan-bad: $(PNR)/3_place.odb
	scripts/check_floorplan_bad_case.sh THREADS=$(THREADS)

early: $(PNR)/3_place.odb
	$(SIGNOFF) run signoff/$(TOP).toml --early $(PNR)/3_place.def

# The own checks run first and the sign-off command after them, whatever
# their result, so that one run gives both verdicts.
signoff: final
	checks=0; $(MAKE) checks || checks=$$?; \
	$(SIGNOFF) run signoff/$(TOP).toml -j $(THREADS) || exit $$?; \
	exit $$checks

clean:
	rm -rf $(BUILD)/*

FORCE:
