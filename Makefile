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

STAMPS      := $(BUILD)/stamps
SYN         := $(BUILD)/synth
PNR         := $(BUILD)/pnr
EQUIVALENCE := $(BUILD)/eqcheck

# A speed grade builds a copy of the sources (SOURCES) with functional
# constraints of its own (FUNC_SDC) into folders of its own, in the released
# outline and pins (FLOORPLAN_PINS); see grade/grade.mk.
SOURCES        ?= .
FUNC_SDC       ?= sdc/amo_proxy_func.sdc
FLOORPLAN_PINS ?=
SOURCE_RTL     := $(if $(filter .,$(SOURCES)),$(RTL_FILES),$(addprefix $(SOURCES)/,$(RTL_FILES)))
FLOW_SDC_FILES := $(FUNC_SDC) sdc/amo_proxy_shift.sdc
LAYOUT_SETTINGS = FLOW_SDC=$(FUNC_SDC) $(if $(FLOORPLAN_PINS),FLOORPLAN_PINS=$(abspath $(FLOORPLAN_PINS)))

# tool commands and their options
include tools/tools.mk

# own checks: scan flush, reset, clock report, shares
include scripts/checks.mk

# release 1.1: the functional ECO on the 1.0 database
include eco/eco.mk

# release 1.2: the 1.1 GHz grade
include grade/grade.mk

.PHONY: all test ci sim synth floorplan place cts route final gds fix equivalence \
        check-floorplan check-floorplan-bad early signoff signoff-1.0 release views views-check-bad model clean FORCE

all: final

# -----------------------------------------------------------------------------
# Content stamps: a stage is redone when its inputs' content changes
# -----------------------------------------------------------------------------

$(STAMPS)/synth.sum: FORCE
	@scripts/stamp $@ $(SOURCE_RTL) tools/synth.tcl $(FUNC_SDC)

$(STAMPS)/floorplan.sum: $(SYN)/$(TOP).v FORCE
	@scripts/stamp $@ $(SYN)/$(TOP).v $(FLOW_COMMON) flow/floorplan.tcl flow/scan.tcl $(FLOW_SDC_FILES) \
	  $(FLOORPLAN_PINS)

$(STAMPS)/place.sum: $(PNR)/2_floorplan.odb FORCE
	@scripts/stamp $@ $(PNR)/2_floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/scan.tcl

$(STAMPS)/cts.sum: $(PNR)/3_place.odb FORCE
	@scripts/stamp $@ $(PNR)/3_place.odb $(FLOW_COMMON) flow/cts.tcl

$(STAMPS)/route.sum: $(PNR)/4_cts.odb FORCE
	@scripts/stamp $@ $(PNR)/4_cts.odb $(FLOW_COMMON) flow/route.tcl

$(STAMPS)/final.sum: $(PNR)/5_route.odb FORCE
	@scripts/stamp $@ $(PNR)/5_route.odb $(FLOW_COMMON) flow/final.tcl scripts/layout_picture.tcl

$(STAMPS)/fix.sum: $(PNR)/6_final.odb FORCE
	@scripts/stamp $@ $(PNR)/6_final.odb $(FLOW_COMMON) flow/fix.tcl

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
fix: $(PNR)/7_fix.odb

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
$(PNR)/7_fix.odb: $(STAMPS)/fix.sum
	$(call RUN_LAYOUT,fix)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

equivalence: $(PNR)/3_place.odb
	$(PROVE_EQUAL)

# FLOORPLAN_STAGE names a later database to check, such as the ECO's.
FLOORPLAN_STAGE ?= 3_place

check-floorplan: $(call stage_input,$(PNR)/$(FLOORPLAN_STAGE).odb)
	export FLOORPLAN_STAGE=$(FLOORPLAN_STAGE); $(call RUN_LAYOUT_CHECK,scripts/check_floorplan.tcl)

check-floorplan-bad: $(call stage_input,$(PNR)/3_place.odb)
	scripts/check_floorplan_bad_case.sh THREADS=$(THREADS)

SIGNOFF_CONFIG ?= signoff/$(TOP).toml

early: $(PNR)/3_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PNR)/3_place.def

# The own checks run first, then their bad cases, which must fail, and the
# sign-off command, whatever the result before it, so that one run gives every
# verdict. The SRAM power check reads the command's power run, so it comes
# last. The target fails when any of them fails. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv. SIGNOFF_JOBS sets the command's cores apart from
# the layout's THREADS, which must stay fixed for the layout to repeat.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= $(THREADS)

define SIGNOFF_RUN
	failed=0; \
	$(MAKE) -k checks || failed=1; \
	$(MAKE) -k checks-bad check-floorplan-bad || failed=1; \
	$(1) \
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(2) || failed=1; \
	$(MAKE) -k sram-power-check sram-power-bad || failed=1; \
	exit $$failed
endef

# Both configurations: 1.0 from its sources, then 1.1 from the 1.0 database
# and the patches in eco/. With make -j2 the two sign-off runs go side by side.
signoff: signoff-1.0 eco-signoff

signoff-1.0: final
	$(call SIGNOFF_RUN,,$(SIGNOFF_FLAGS))

# The release of 1.1 checks that the 1.0 layout rebuilt unchanged, writes the
# hand-off views of the ECO database with their check, and applies the
# release bars to the ECO's sign-off, under which nothing may be open.
release: eco-layout
	$(call ECO_SIGNOFF_RUN,$(MAKE) views views-check-bad || failed=1;,--release)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

VIEWS        := $(BUILD)/views
VIEW_CHECK   := $(BUILD)/views_check
VIEW_COPY    := $(VIEW_CHECK)/views
VIEW_THREADS := $(shell t=$$(( $(THREADS) / 3 )); echo $$(( t < 1 ? 1 : t > 4 ? 4 : t )))
VIEW_FILES   := $(foreach corner,SS TT FF,$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef) \
                $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).pg.v $(VIEWS)/$(TOP)_pins.csv
VIEW_RAW     := $(foreach corner,SS TT FF,$(VIEWS)/$(TOP)_$(corner).raw.lib $(VIEWS)/$(TOP)_$(corner).port_nets.csv)
MODEL_DERATE := 0.95 1.05
VIEW_SDCS    := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(VIEWS)/$(TOP)_$(mode)_$(corner).sdc))
DELIVERED    := $(VIEW_FILES) $(VIEW_SDCS) $(VIEWS)/$(TOP).gds $(VIEWS)/clock_report.txt

views: $(VIEWS)/check.txt

# The views describe release 1.1, the ECO's database.
VIEW_PNR   ?= $(ECO_PNR)
VIEW_STAGE ?= 7_eco

# One session for each corner, side by side, with a third of the threads
# each. The SS session also writes the abstract, the netlists and the pin
# list. The clock report runs first. Each session writes the layout tool's
# timing model and the port nets' delays, and scripts/model_ports.py
# writes the delivered model from the two.
$(VIEW_FILES) &: $(VIEW_PNR)/$(VIEW_STAGE).odb flow/views.tcl scripts/extract_spef.tcl scripts/model_ports.py \
                 sdc/amo_proxy_func.sdc | $(VIEWS)/clock_report.txt
	rm -f $(VIEW_FILES) $(VIEW_RAW)
	$(call RUN_VIEWS,SS,1) > $(VIEWS)/views_SS.log 2>&1 & ss=$$!; \
	$(call RUN_VIEWS,TT,0) > $(VIEWS)/views_TT.log 2>&1 & tt=$$!; \
	$(call RUN_VIEWS,FF,0) > $(VIEWS)/views_FF.log 2>&1 & ff=$$!; \
	status=0; \
	for pid in $$ss $$tt $$ff; do wait $$pid || status=1; done; \
	grep -h -e WARNING -e ERROR $(VIEWS)/views_*.log | sort | uniq -c; \
	if [ $$status -ne 0 ]; then \
	  tail -n 5 $(VIEWS)/views_*.log; rm -f $(VIEW_FILES); exit 1; \
	fi
	for corner in SS TT FF; do \
	  $(PYTHON) scripts/model_ports.py $(VIEWS)/$(TOP)_$$corner.raw.lib \
	    $(VIEWS)/$(TOP)_$$corner.port_nets.csv --derate $(MODEL_DERATE) \
	    -o $(VIEWS)/$(TOP)_$$corner.lib || { rm -f $(VIEW_FILES); exit 1; }; \
	done

# The SDC of each mode and corner (amo_proxy_func_SS.sdc) is the flow's,
# read on the final database as sign-off reads it and written out with every
# value resolved, in a session of its own.
$(VIEWS)/$(TOP)_%.sdc: $(VIEW_FILES) $(SDC_FILES) scripts/resolve_sdc.tcl
	$(call RUN_VIEWS_SDC,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) \
	  > $(VIEWS)/sdc_$*.log 2>&1 || { tail -n 5 $(VIEWS)/sdc_$*.log; rm -f $@; exit 1; }
	grep '^resolve sdc:' $(VIEWS)/sdc_$*.log

$(VIEWS)/$(TOP).gds: $(VIEW_PNR)/$(VIEW_STAGE).odb
	mkdir -p $(VIEWS)
	cp $(VIEW_PNR)/$(VIEW_STAGE).gds $@

$(VIEWS)/clock_report.txt: $(VIEW_PNR)/$(VIEW_STAGE).odb
	$(MAKE) clock-report PNR=$(VIEW_PNR) CHECKS=$(VIEWS)/checks CLOCK_STAGE=$(VIEW_STAGE) AS_BUILT=1
	mkdir -p $(VIEWS)
	cp $(VIEWS)/checks/clock_report_$(VIEW_STAGE).txt $@

# Every view is read back from a copy in a folder of its own, with the kit's
# libraries alone. Each SDC is then timed at its corner, after the flow's own
# SDC in a session of the same kind, and the worst slacks must agree. Each
# model is then timed in a wrapper with that SDC and its derate, as the top
# reads it, and set beside the flat timing at SS, TT and FF. The fast model
# must have the fast clock-to-output.
$(VIEWS)/check.txt: $(DELIVERED) scripts/check_views.tcl scripts/view_arcs.py
	cmp $(VIEW_PNR)/$(VIEW_STAGE).gds $(VIEWS)/$(TOP).gds
	rm -rf $(VIEW_CHECK)
	mkdir -p $(VIEW_COPY)
	cp $(DELIVERED) $(VIEW_COPY)
	set -o pipefail; $(call RUN_VIEWS_CHECK,scripts/check_views.tcl,$(VIEW_COPY)) 2>&1 | tee $@.new
	set -o pipefail; \
	for corner in SS TT FF; do \
	  for mode in func shift; do \
	    export VIEWS_CORNER=$$corner VIEWS_MODE=$$mode VIEWS_RESULTS=$(abspath $(VIEW_CHECK)); \
	    log=$(VIEW_CHECK)/flow_$${mode}_$$corner.log; \
	    VIEWS_FLOW=1 VIEWS_SDC=$(abspath sdc/$(TOP)_$$mode.sdc) \
	      $(call RUN_VIEWS_CHECK,scripts/check_views.tcl,$(VIEW_COPY)) > $$log 2>&1 \
	      || { tail -n 5 $$log; exit 1; }; \
	    VIEWS_SDC=$(TOP)_$${mode}_$$corner.sdc \
	      $(call RUN_VIEWS_CHECK,scripts/check_views.tcl,$(VIEW_COPY)) 2>&1 | tee -a $@.new || exit 1; \
	    log=$(VIEW_CHECK)/model_$${mode}_$$corner.log; \
	    VIEWS_SDC=$(TOP)_$${mode}_$$corner.sdc VIEWS_MODEL=$(TOP)_$$corner.lib VIEWS_MODEL_DERATE="$(MODEL_DERATE)" \
	      $(call RUN_VIEWS_CHECK,scripts/check_views.tcl,$(VIEW_COPY)) > $$log 2>&1 \
	      || { tail -n 5 $$log; exit 1; }; \
	  done; \
	done
	set -o pipefail; $(PYTHON) scripts/view_arcs.py $(foreach corner,FF TT SS,$(VIEWS)/$(TOP)_$(corner).lib) \
	  --timing $(VIEW_CHECK) --compare SS TT FF | tee $(VIEWS)/$(TOP)_arcs.txt | tee -a $@.new
	mv $@.new $@

# Five bad copies must fail: the SS functional SDC with a source of the
# sign-off helper, which exists on this machine, the same SDC with its first
# -min input delay at 0 in place of the resolved arrival, flat timing without
# the host ports for the model comparison, the layout tool's own SS model
# without the port corrections, and the delivered SS model with the late
# clock-to-output of one port 3 ps shorter at the top. That port is the most
# optimistic of the host outputs in the check.
VIEW_BAD := $(BUILD)/views_check_bad
BAD_SDC  := $(TOP)_func_SS.sdc

# model $(2) timed at SS in folder $(1) as the check times the delivered one,
# where the comparison must fail
define bad_model
	mkdir -p $(1)/views
	cp $(VIEW_COPY)/$(TOP)_pins.csv $(VIEW_COPY)/$(TOP)_func_SS.sdc $(VIEW_COPY)/$(TOP)_shift_SS.sdc $(1)/views
	cp $(2) $(1)/views/$(TOP)_SS.lib
	cp $(VIEW_CHECK)/flat_func_SS.csv $(VIEW_CHECK)/flat_shift_SS.csv $(1)
	for mode in func shift; do \
	  VIEWS_CORNER=SS VIEWS_MODE=$$mode VIEWS_RESULTS=$(abspath $(1)) VIEWS_SDC=$(TOP)_$${mode}_SS.sdc \
	  VIEWS_MODEL=$(TOP)_SS.lib VIEWS_MODEL_DERATE="$(MODEL_DERATE)" \
	    $(call RUN_VIEWS_CHECK,scripts/check_views.tcl,$(1)/views) > $(1)/model_$$mode.log 2>&1 \
	    || { tail -n 5 $(1)/model_$$mode.log; exit 1; }; \
	done
	if $(PYTHON) scripts/view_arcs.py $(1)/views/$(TOP)_SS.lib --timing $(1) --compare SS > $(1)/arcs.txt 2>&1; then \
	  echo "views-check-bad: the comparison of $(notdir $(2)) passed"; exit 1; \
	fi
endef

views-check-bad: $(VIEWS)/check.txt
	rm -rf $(VIEW_BAD)
	mkdir -p $(VIEW_BAD)/views
	cp $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_SS.spef $(VIEW_BAD)/views
	cp $(VIEW_CHECK)/flow_func_SS.txt $(VIEW_BAD)
	export VIEWS_CORNER=SS VIEWS_MODE=func VIEWS_RESULTS=$(abspath $(VIEW_BAD)) VIEWS_SDC=$(BAD_SDC); \
	sed '0,/^set_input_delay/s//source \/opt\/signoff\/sdc.tcl\n&/' $(VIEWS)/$(BAD_SDC) > $(VIEW_BAD)/views/$(BAD_SDC); \
	grep -n '^source ' $(VIEW_BAD)/views/$(BAD_SDC) || exit 1; \
	if $(call RUN_VIEWS_CHECK,scripts/check_views.tcl,$(VIEW_BAD)/views) > $(VIEW_BAD)/sourced.log 2>&1; then \
	  echo "views-check-bad: the SDC that sources an outside file passed"; exit 1; \
	fi; \
	sed '0,/^\(set_input_delay -clock clk -min\) [-0-9.]*/s//\1 0/' $(VIEWS)/$(BAD_SDC) > $(VIEW_BAD)/views/$(BAD_SDC); \
	grep -n '^set_input_delay -clock clk -min 0 ' $(VIEW_BAD)/views/$(BAD_SDC) || exit 1; \
	if $(call RUN_VIEWS_CHECK,scripts/check_views.tcl,$(VIEW_BAD)/views) > $(VIEW_BAD)/unresolved.log 2>&1; then \
	  echo "views-check-bad: the SDC without the reference arrival passed"; exit 1; \
	fi
	grep '^load $(BAD_SDC) .* FAIL$$' $(VIEW_BAD)/sourced.log
	grep '^hold slack func SS .* FAIL$$' $(VIEW_BAD)/unresolved.log
	grep -v '^host_' $(VIEW_CHECK)/flat_func_SS.csv > $(VIEW_BAD)/flat_func_SS.csv
	cp $(VIEW_CHECK)/flat_shift_SS.csv $(VIEW_CHECK)/model_func_SS.csv $(VIEW_CHECK)/model_shift_SS.csv $(VIEW_BAD)
	if $(PYTHON) scripts/view_arcs.py $(VIEWS)/$(TOP)_SS.lib --timing $(VIEW_BAD) --compare SS \
	    > $(VIEW_BAD)/arcs.txt 2>&1; then \
	  echo "views-check-bad: the comparison without host ports passed"; exit 1; \
	fi
	grep '^host_\* in .* FAIL$$' $(VIEW_BAD)/arcs.txt
	$(call bad_model,$(VIEW_BAD)/raw,$(VIEWS)/$(TOP)_SS.raw.lib)
	grep -e '^host_\* in .*hold .* FAIL$$' -e '^rst_n .* FAIL$$' $(VIEW_BAD)/raw/arcs.txt
	port=$$(awk '/at SS/ { found = 1 } found && /^host_\* out +clock to output, late/ { print $$(NF - 1); exit }' \
	  $(VIEWS)/$(TOP)_arcs.txt); \
	test -n "$$port" || exit 1; \
	shorter=$$(awk 'BEGIN { printf "%.3f", -3 / $(word 2,$(MODEL_DERATE)) }'); \
	{ cat $(VIEWS)/$(TOP)_SS.port_nets.csv; echo "$$port,late,$$shorter,$$shorter"; } > $(VIEW_BAD)/skewed.csv; \
	$(PYTHON) scripts/model_ports.py $(VIEWS)/$(TOP)_SS.raw.lib $(VIEW_BAD)/skewed.csv \
	  --derate $(MODEL_DERATE) -o $(VIEW_BAD)/$(TOP)_SS_skewed.lib || exit 1
	$(call bad_model,$(VIEW_BAD)/skewed,$(VIEW_BAD)/$(TOP)_SS_skewed.lib)
	grep '^host_\* out  clock to output, late .* FAIL$$' $(VIEW_BAD)/skewed/arcs.txt
	@echo "views-check-bad: the five bad copies failed, as they must"

clean:
	rm -rf $(BUILD)/*

FORCE:
