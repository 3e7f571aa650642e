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
        check-floorplan check-floorplan-bad early signoff signoff-1.0 release release-1.1 views views-check-bad model clean FORCE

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

# Every configuration: 1.0 from its sources, 1.1 from the 1.0 database and
# the patches in eco/, and the 1.1 GHz grade from the 1.1 sources. With make
# -j2 two sign-off runs go side by side; three at once need more memory than
# the machine has.
signoff: signoff-1.0 eco-signoff grade-signoff

signoff-1.0: final
	$(call SIGNOFF_RUN,,$(SIGNOFF_FLAGS))

# The release of 1.2 checks that the 1.0 layout rebuilt unchanged, writes the
# hand-off views of the grade's database with their check, and applies the
# release bars to the grade's sign-off, under which nothing may be open.
release: grade-fix eco-layout
	$(call GRADE_SIGNOFF_RUN,$(MAKE) eco-base-check || failed=1; \
	  $(MAKE) grade-views grade-views-check-bad || failed=1;,--release $(SIGNOFF_FLAGS))

# The release of 1.1, as it was made: the same with the ECO's views and
# sign-off.
release-1.1: eco-layout
	$(call ECO_SIGNOFF_RUN,$(MAKE) views views-check-bad || failed=1;,--release)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# The folders and the functional SDC are those of release 1.1 unless a grade
# gives its own (grade/views.mk).
VIEWS          ?= $(BUILD)/views
VIEW_CHECK     ?= $(BUILD)/views_check
VIEW_BAD       ?= $(BUILD)/views_check_bad
VIEW_FUNC_SDC  ?= sdc/$(TOP)_func.sdc
VIEW_SHIFT_SDC := sdc/$(TOP)_shift.sdc
VIEW_COPY      := $(VIEW_CHECK)/views
VIEW_THREADS   := $(shell t=$$(( $(THREADS) / 3 )); echo $$(( t < 1 ? 1 : t > 4 ? 4 : t )))
VIEW_FILES     := $(foreach corner,SS TT FF,$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef) \
                  $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).pg.v $(VIEWS)/$(TOP)_pins.csv
VIEW_RAW       := $(foreach corner,SS TT FF,$(VIEWS)/$(TOP)_$(corner).raw.lib $(VIEWS)/$(TOP)_$(corner).port_nets.csv)
MODEL_DERATE   := 0.95 1.05
VIEW_SDCS      := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(VIEWS)/$(TOP)_$(mode)_$(corner).sdc))
DELIVERED      := $(VIEW_FILES) $(VIEW_SDCS) $(VIEWS)/$(TOP).gds $(VIEWS)/clock_report.txt

# VIEW_PORT_BOUNDS=1 gives the models the functional bounds of the chain ports
# and the recovery and removal arcs of rst_n. The check then also times rst_n
# as a clocked input, the reading "reset".
VIEW_PORT_BOUNDS ?= 0
VIEW_READINGS    := func shift $(if $(filter 1,$(VIEW_PORT_BOUNDS)),reset)
VIEW_ARCS_FLAGS  := $(if $(filter 1,$(VIEW_PORT_BOUNDS)),--port-bounds)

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
                 $(VIEW_FUNC_SDC) | $(VIEWS)/clock_report.txt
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
$(VIEWS)/$(TOP)_%.sdc: $(VIEW_FILES) $(VIEW_FUNC_SDC) $(VIEW_SHIFT_SDC) scripts/resolve_sdc.tcl
	$(call RUN_VIEWS_SDC,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) \
	  > $(VIEWS)/sdc_$*.log 2>&1 || { tail -n 5 $(VIEWS)/sdc_$*.log; rm -f $@; exit 1; }
	grep '^resolve sdc:' $(VIEWS)/sdc_$*.log

$(VIEWS)/$(TOP).gds: $(VIEW_PNR)/$(VIEW_STAGE).odb
	mkdir -p $(VIEWS)
	cp $(VIEW_PNR)/$(VIEW_STAGE).gds $@

$(VIEWS)/clock_report.txt: $(VIEW_PNR)/$(VIEW_STAGE).odb
	$(MAKE) clock-report PNR=$(VIEW_PNR) CHECKS=$(VIEWS)/checks CLOCK_STAGE=$(VIEW_STAGE) AS_BUILT=1 \
	  FUNC_SDC=$(VIEW_FUNC_SDC)
	mkdir -p $(VIEWS)
	cp $(VIEWS)/checks/clock_report_$(VIEW_STAGE).txt $@

# Every view is read back from a copy in a folder of its own, with the kit's
# libraries alone. Each SDC is then timed at its corner, after the flow's own
# SDC in a session of the same kind, and the worst slacks and those of every
# port group, without the clock reconvergence credit, must agree. Each
# model is then timed in a wrapper with that SDC and its derate, as the top
# reads it, and set beside the flat timing at SS, TT and FF. The fast model
# must have the fast clock-to-output. With the port bounds, rst_n is then
# timed as a clocked input at each corner, flat and as the model.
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
	    source=$(abspath $(VIEW_FUNC_SDC)); [ $$mode = func ] || source=$(abspath $(VIEW_SHIFT_SDC)); \
	    VIEWS_FLOW=1 VIEWS_SDC=$$source \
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
	$(if $(filter reset,$(VIEW_READINGS)),$(call reset_reading,$(VIEW_COPY),$(VIEW_CHECK),SS TT FF))
	set -o pipefail; $(PYTHON) scripts/view_arcs.py $(foreach corner,FF TT SS,$(VIEWS)/$(TOP)_$(corner).lib) \
	  --timing $(VIEW_CHECK) --compare SS TT FF $(VIEW_ARCS_FLAGS) | tee $(VIEWS)/$(TOP)_arcs.txt | tee -a $@.new
	mv $@.new $@

# rst_n timed as a clocked input at corners $(3) on the views in folder $(1),
# flat and then as the model, with the results in folder $(2)
define reset_reading
	for corner in $(3); do \
	  export VIEWS_CORNER=$$corner VIEWS_MODE=reset VIEWS_RESULTS=$(abspath $(2)) \
	    VIEWS_SDC=$(TOP)_func_$$corner.sdc; \
	  log=$(2)/flat_reset_$$corner.log; \
	  $(call RUN_VIEWS_CHECK,scripts/check_views.tcl,$(1)) > $$log 2>&1 || { tail -n 5 $$log; exit 1; }; \
	  log=$(2)/model_reset_$$corner.log; \
	  VIEWS_MODEL=$(TOP)_$$corner.lib VIEWS_MODEL_DERATE="$(MODEL_DERATE)" \
	    $(call RUN_VIEWS_CHECK,scripts/check_views.tcl,$(1)) > $$log 2>&1 || { tail -n 5 $$log; exit 1; }; \
	done
endef

# Five bad copies must fail: the SS functional SDC with a source of the
# sign-off helper, which exists on this machine, the same SDC with its first
# -min input delay at 0 in place of the resolved arrival, flat timing without
# the host ports for the model comparison, the layout tool's own SS model
# without the port corrections, and the delivered SS model with the late
# clock-to-output of one port 3 ps shorter at the top. That port is the most
# optimistic of the host outputs in the check. With the port bounds, the
# layout tool's model must also fail on the chain inputs' bound, and the
# skewed model has the bound of the most optimistic chain output and the
# recovery and removal of rst_n each made 3 ps optimistic as well.
BAD_SDC := $(TOP)_func_SS.sdc

# Rows of the skewed model that leave the bound of the most optimistic chain
# output and the recovery and removal of rst_n each 3 ps optimistic at SS. An
# arc made d ps smaller is d ps more optimistic, times the late derate for a
# clock-to-output arc.
SKEWED_BOUNDS = awk -v late=$(word 2,$(MODEL_DERATE)) ' \
	FNR == NR { \
	  if (/at SS/) found = 1; \
	  if (found && $$1 == "scan_out" && $$2 == "bound" && port == "") { \
	    port = $$(NF - 1); output = (3 - $$(NF - 2)) / late }; \
	  if (found && $$1 == "rst_n" && $$2 == "recovery" && recovery == "") recovery = $$(NF - 2) - 3; \
	  if (found && $$1 == "rst_n" && $$2 == "removal" && removal == "") removal = $$(NF - 2) - 3; \
	  next } \
	$$1 == port && $$2 == "chain_bound" { \
	  printf "%s,chain_bound,%.3f,%.3f\n", port, $$3 - output, $$4 - output } \
	$$1 == "rst_n" && $$2 == "hold" { printf "rst_n,hold,%.3f,%.3f\n", $$3 + removal, $$4 + removal } \
	END { if (port == "" || recovery == "" || removal == "") exit 1; \
	  printf "rst_n,clocked,%.3f,%.3f\n", recovery, recovery }' \
	$(VIEWS)/$(TOP)_arcs.txt FS=, $(VIEWS)/$(TOP)_SS.port_nets.csv

# model $(2) timed at SS in folder $(1) as the check times the delivered one,
# where the comparison must fail
define bad_model
	mkdir -p $(1)/views
	cp $(VIEW_COPY)/$(TOP)_pins.csv $(VIEW_COPY)/$(TOP)_func_SS.sdc $(VIEW_COPY)/$(TOP)_shift_SS.sdc $(1)/views
	cp $(2) $(1)/views/$(TOP)_SS.lib
	cp $(foreach mode,$(VIEW_READINGS),$(VIEW_CHECK)/flat_$(mode)_SS.csv) $(1)
	for mode in $(VIEW_READINGS); do \
	  VIEWS_CORNER=SS VIEWS_MODE=$$mode VIEWS_RESULTS=$(abspath $(1)) VIEWS_SDC=$(TOP)_$${mode/reset/func}_SS.sdc \
	  VIEWS_MODEL=$(TOP)_SS.lib VIEWS_MODEL_DERATE="$(MODEL_DERATE)" \
	    $(call RUN_VIEWS_CHECK,scripts/check_views.tcl,$(1)/views) > $(1)/model_$$mode.log 2>&1 \
	    || { tail -n 5 $(1)/model_$$mode.log; exit 1; }; \
	done
	if $(PYTHON) scripts/view_arcs.py $(1)/views/$(TOP)_SS.lib --timing $(1) --compare SS $(VIEW_ARCS_FLAGS) \
	    > $(1)/arcs.txt 2>&1; then \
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
	cp $(filter-out %/flat_func_SS.csv,$(foreach mode,$(VIEW_READINGS),$(foreach kind,flat model,$(VIEW_CHECK)/$(kind)_$(mode)_SS.csv))) \
	  $(VIEW_BAD)
	if $(PYTHON) scripts/view_arcs.py $(VIEWS)/$(TOP)_SS.lib --timing $(VIEW_BAD) --compare SS $(VIEW_ARCS_FLAGS) \
	    > $(VIEW_BAD)/arcs.txt 2>&1; then \
	  echo "views-check-bad: the comparison without host ports passed"; exit 1; \
	fi
	grep '^host_\* in .* FAIL$$' $(VIEW_BAD)/arcs.txt
	$(call bad_model,$(VIEW_BAD)/raw,$(VIEWS)/$(TOP)_SS.raw.lib)
	grep -e '^host_\* in .*hold .* FAIL$$' -e '^rst_n .* FAIL$$' $(VIEW_BAD)/raw/arcs.txt
	$(if $(filter reset,$(VIEW_READINGS)),grep '^scan_in  *bound  *func .* FAIL$$' $(VIEW_BAD)/raw/arcs.txt)
	port=$$(awk '/at SS/ { found = 1 } found && /^host_\* out +clock to output, late/ { print $$(NF - 1); exit }' \
	  $(VIEWS)/$(TOP)_arcs.txt); \
	test -n "$$port" || exit 1; \
	shorter=$$(awk 'BEGIN { printf "%.3f", -3 / $(word 2,$(MODEL_DERATE)) }'); \
	{ cat $(VIEWS)/$(TOP)_SS.port_nets.csv; echo "$$port,late,$$shorter,$$shorter"; \
	  $(if $(filter reset,$(VIEW_READINGS)),$(SKEWED_BOUNDS) || exit 1;) } > $(VIEW_BAD)/skewed.csv; \
	$(PYTHON) scripts/model_ports.py $(VIEWS)/$(TOP)_SS.raw.lib $(VIEW_BAD)/skewed.csv \
	  --derate $(MODEL_DERATE) -o $(VIEW_BAD)/$(TOP)_SS_skewed.lib || exit 1
	$(call bad_model,$(VIEW_BAD)/skewed,$(VIEW_BAD)/$(TOP)_SS_skewed.lib)
	grep '^host_\* out  clock to output, late .* FAIL$$' $(VIEW_BAD)/skewed/arcs.txt
	$(if $(filter reset,$(VIEW_READINGS)),grep -e '^scan_out  *bound  *func .* FAIL$$' \
	  -e '^rst_n  *recovery  *reset .* FAIL$$' -e '^rst_n  *removal  *reset .* FAIL$$' $(VIEW_BAD)/skewed/arcs.txt)
	$(if $(filter reset,$(VIEW_READINGS)),test $$(grep -c -e '^scan_out  *bound .* FAIL$$' -e '^rst_n  *re.* FAIL$$' \
	  $(VIEW_BAD)/skewed/arcs.txt) -eq 3)
	@echo "views-check-bad: the five bad copies failed, as they must"

clean:
	rm -rf $(BUILD)/*

FORCE:
