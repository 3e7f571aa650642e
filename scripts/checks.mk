# =============================================================================
# checks.mk: scan, reset, clock tree and share checks
# =============================================================================

CHECKS        := $(BUILD)/checks
CHECK_THREADS := $(shell echo $$(( $(THREADS) < 4 ? $(THREADS) : 4 )))
FLOW_HOME     ?= /opt/orfs/flow
PYTHON        ?= python3

# the latest netlist of the layout, and the stages that the layout checks read
# The SRAM clock offsets are tuned again on the routed design, so the clock
# report reads the final database. At 4_cts, on estimated wires, 12 SRAMs
# stand outside 35 to 65 ps.
CHECK_NETLIST ?= $(firstword $(wildcard $(PNR)/6_final.v) $(PNR)/3_place.v)
CLOCK_STAGE   ?= 6_final
SHARES_STAGE  ?= 6_final

# the RTL of the reset check, as a file list, and the sources that its bad
# case copies
RESET_RTL     ?= rtl/rtl.f
RESET_SOURCES ?= .

# A layout check waits for the database that it reads, so that make builds it
# first. AS_BUILT=1 drops that wait and checks the build as it stands: a copy
# of the build can lack stamps or intermediate databases, and make would then
# start synthesis and the layout again.
stage_input = $(if $(AS_BUILT),,$(1))

include tools/checks_tools.mk

.PHONY: checks checks-bad scan-flush scan-flush-bad reset-check reset-check-netlist \
        reset-check-bad clock-report clock-report-bad shares shares-bad edit-database

checks: scan-flush reset-check reset-check-netlist clock-report shares

checks-bad: scan-flush-bad reset-check-bad clock-report-bad shares-bad

# -----------------------------------------------------------------------------
# Cell models for netlist runs
# -----------------------------------------------------------------------------

# The kit has RVT models alone, so the L and SL flavors are renamed copies.
# A cell that models/ also defines is cut from the copies.
KIT_VERILOG   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS    := $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*_RVT_*.v) $(KIT_VERILOG)/empty.v
OWN_CELLS     := $(shell sed -n 's/^module \([A-Za-z0-9_]*_ASAP7_75t_[A-Z]*\).*/\1/p' models/*.sv)
CELL_MODELS   := $(CHECKS)/cells

$(CELL_MODELS)/cells.f: $(KIT_MODELS) $(wildcard models/*.sv)
	rm -rf $(CELL_MODELS)
	mkdir -p $(CELL_MODELS)
	for model in $(KIT_MODELS); do \
	  for flavor in R L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" \
	      $(foreach cell,$(OWN_CELLS),-e '/^module $(cell)\b/,/^endmodule/d') \
	      $$model > $(CELL_MODELS)/$$(basename $$model .v)_$$flavor.v || exit 1; \
	  done; \
	done
	ls $(CELL_MODELS)/*.v > $@.new
	printf '%s\n' $(wildcard models/*.sv) >> $@.new
	mv $@.new $@

# -----------------------------------------------------------------------------
# Scan flush
# -----------------------------------------------------------------------------

SCAN := $(CHECKS)/scan

scan-flush: $(call stage_input,$(CHECK_NETLIST:.v=.odb)) $(CELL_MODELS)/cells.f
	mkdir -p $(SCAN)
	$(PYTHON) scripts/scan_flush.py $(CHECK_NETLIST) --args $(SCAN)/chains.args
	printf '%s\n' $(CHECK_NETLIST) tests/scan/scan_flush_tb.sv > $(SCAN)/design.f
	set -o pipefail; \
	$(call SIMULATE_CHECK,$(SCAN)/design.f $(CELL_MODELS)/cells.f $(SCAN)/chains.args,scan_flush_tb) \
	  2>&1 | tee $(SCAN)/scan_flush.log
	grep -q '^scan flush: .* PASS$$' $(SCAN)/scan_flush.log

# The chains are traced on the netlist as laid out, and the simulation then
# runs on a copy whose first SI pin is tied low. Every chain but that one
# must pass, and the run must fail.
scan-flush-bad: $(call stage_input,$(CHECK_NETLIST:.v=.odb)) $(CELL_MODELS)/cells.f
	mkdir -p $(SCAN)/bad
	$(PYTHON) scripts/scan_flush.py $(CHECK_NETLIST) --args $(SCAN)/bad/chains.args
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(CHECK_NETLIST) > $(SCAN)/bad/netlist.v
	! cmp -s $(CHECK_NETLIST) $(SCAN)/bad/netlist.v
	printf '%s\n' $(SCAN)/bad/netlist.v tests/scan/scan_flush_tb.sv > $(SCAN)/bad/design.f
	if $(call SIMULATE_CHECK,$(SCAN)/bad/design.f $(CELL_MODELS)/cells.f $(SCAN)/bad/chains.args,scan_flush_tb) \
	    > $(SCAN)/bad/scan_flush.log 2>&1; then \
	  echo "scan-flush-bad: the cut chain passed"; exit 1; \
	fi
	grep '^chain .* FAIL' $(SCAN)/bad/scan_flush.log
	test $$(grep -c '^chain .* FAIL' $(SCAN)/bad/scan_flush.log) -eq 1
	@echo "scan-flush-bad: the cut chain failed, as it must"

# -----------------------------------------------------------------------------
# Reset check
# -----------------------------------------------------------------------------

RESET := $(CHECKS)/reset

reset-check:
	mkdir -p $(RESET)/rtl
	printf '%s\n' $(wildcard models/*.sv) tests/reset/reset_check_tb.sv > $(RESET)/rtl/bench.f
	set -o pipefail; \
	$(call SIMULATE_CHECK,$(RESET_RTL) $(RESET)/rtl/bench.f,reset_check_tb) 2>&1 | tee $(RESET)/rtl/reset_check.log
	grep -q '^reset check: .* PASS$$' $(RESET)/rtl/reset_check.log

reset-check-netlist: $(call stage_input,$(CHECK_NETLIST:.v=.odb)) $(CELL_MODELS)/cells.f
	mkdir -p $(RESET)/netlist
	printf '%s\n' $(CHECK_NETLIST) tests/reset/reset_check_tb.sv > $(RESET)/netlist/design.f
	set -o pipefail; \
	$(call SIMULATE_CHECK,$(RESET)/netlist/design.f $(CELL_MODELS)/cells.f,reset_check_tb) \
	  2>&1 | tee $(RESET)/netlist/reset_check.log
	grep -q '^reset check: .* PASS$$' $(RESET)/netlist/reset_check.log

# A copy of the RTL loses the reset of the request credit counter.
reset-check-bad:
	rm -rf $(RESET)/bad
	mkdir -p $(RESET)/bad
	cp -r $(RESET_SOURCES)/rtl $(RESET)/bad/rtl
	sed -i "/^ *credit_owed *<= '0;/d" $(RESET)/bad/rtl/amo_ingress.sv
	! cmp -s $(RESET_SOURCES)/rtl/amo_ingress.sv $(RESET)/bad/rtl/amo_ingress.sv
	sed 's#^rtl/#$(RESET)/bad/rtl/#' $(RESET_SOURCES)/rtl/rtl.f > $(RESET)/bad/rtl.f
	printf '%s\n' $(wildcard models/*.sv) tests/reset/reset_check_tb.sv > $(RESET)/bad/bench.f
	if $(call SIMULATE_CHECK,$(RESET)/bad/rtl.f $(RESET)/bad/bench.f,reset_check_tb) \
	    > $(RESET)/bad/reset_check.log 2>&1; then \
	  echo "reset-check-bad: the RTL without the reset passed"; exit 1; \
	fi
	grep '^req_credit .* FAIL' $(RESET)/bad/reset_check.log
	@echo "reset-check-bad: the missing reset was found, as it must be"

# -----------------------------------------------------------------------------
# Clock report
# -----------------------------------------------------------------------------

clock-report: $(call stage_input,$(PNR)/$(CLOCK_STAGE).odb)
	mkdir -p $(CHECKS)
	set -o pipefail; \
	CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_REPORT=$(abspath $(CHECKS))/clock_report_$(CLOCK_STAGE).txt \
	$(call RUN_DATABASE_CHECK,scripts/clock_report.tcl) 2>&1 | tee $(CHECKS)/clock_report_$(CLOCK_STAGE).log
	grep -q '^clock report: PASS$$' $(CHECKS)/clock_report_$(CLOCK_STAGE).txt

# The placed database has no tree yet, so no SRAM clock pin is early.
clock-report-bad: $(call stage_input,$(PNR)/3_place.odb)
	mkdir -p $(CHECKS)/bad
	if CLOCK_STAGE=3_place CLOCK_REPORT=$(abspath $(CHECKS))/bad/clock_report_3_place.txt \
	    $(call RUN_DATABASE_CHECK,scripts/clock_report.tcl) > $(CHECKS)/bad/clock_report_3_place.log 2>&1; then \
	  echo "clock-report-bad: the database without a tree passed"; exit 1; \
	fi
	grep ' FAIL' $(CHECKS)/bad/clock_report_3_place.txt
	@echo "clock-report-bad: the database without a tree failed, as it must"

# -----------------------------------------------------------------------------
# Shares
# -----------------------------------------------------------------------------

shares: $(call stage_input,$(PNR)/$(SHARES_STAGE).odb)
	mkdir -p $(CHECKS)
	set -o pipefail; \
	SHARES_INPUT=$(abspath $(PNR))/$(SHARES_STAGE).odb \
	$(call RUN_DATABASE_CHECK,scripts/shares.tcl) 2>&1 | tee $(CHECKS)/shares_$(SHARES_STAGE).log
	grep -q '^shares: PASS$$' $(CHECKS)/shares_$(SHARES_STAGE).log

# Every RVT and LVT cell of a copy of the placed DEF becomes SLVT.
shares-bad: $(call stage_input,$(PNR)/3_place.odb)
	mkdir -p $(CHECKS)/bad
	sed 's/^\( *- [^ ]* [A-Za-z0-9]*_ASAP7_75t_\)[RL] /\1SL /' $(PNR)/3_place.def > $(CHECKS)/bad/slvt.def
	if SHARES_INPUT=$(abspath $(CHECKS))/bad/slvt.def \
	    $(call RUN_DATABASE_CHECK,scripts/shares.tcl) > $(CHECKS)/bad/shares.log 2>&1; then \
	  echo "shares-bad: the all-SLVT copy passed"; exit 1; \
	fi
	grep '^SLVT cells .* FAIL' $(CHECKS)/bad/shares.log
	@echo "shares-bad: the all-SLVT copy failed, as it must"

# -----------------------------------------------------------------------------
# SRAM power basis
# -----------------------------------------------------------------------------

# The workload runs once to find its steady window and again to count each
# SRAM's accesses over it. The figures that the sign-off configuration adds
# for each SRAM cell come from these rates and the SRAM views' own power in a
# sign-off power run.
RATES        := $(CHECKS)/power
POWER_REPORT ?= $(BUILD)/signoff/$(TOP)/power/instances.tsv
POWER_CONFIG ?= signoff/$(TOP).toml

# an SRAM's power at one access a cycle, in mW: the specification's 3 mW at
# 1.0 GHz
SRAM_FULL_RATE_MW ?= 3.0

$(RATES)/rates.csv: $(RTL_FILES) $(MODEL_FILES) tb/amo_ref.sv tb/amo_proxy_tb.sv \
                    tests/power/sram_rate.sv scripts/sram_power.py
	mkdir -p $(RATES)
	printf '%s\n' $(MODEL_FILES) tb/amo_ref.sv tb/amo_proxy_tb.sv tests/power/sram_rate.sv > $(RATES)/bench.f
	echo +test=workload > $(RATES)/workload.args
	$(call SIMULATE_CHECK,rtl/rtl.f $(RATES)/bench.f $(RATES)/workload.args,amo_proxy_tb) \
	  > $(RATES)/workload.log 2>&1
	$(PYTHON) scripts/sram_power.py window $(RATES)/workload.log > $(RATES)/window.args
	$(call SIMULATE_CHECK,rtl/rtl.f $(RATES)/bench.f $(RATES)/window.args,amo_proxy_tb) \
	  > $(RATES)/window.log 2>&1
	$(PYTHON) scripts/sram_power.py rates $(RATES)/window.log $@

sram-rates: $(RATES)/rates.csv
	cat $<

# prints the basis of each SRAM and the figures for [power.macro_mw]
sram-power: $(RATES)/rates.csv
	$(PYTHON) scripts/sram_power.py derive $< $(POWER_REPORT) --full-rate $(SRAM_FULL_RATE_MW)

# after a sign-off run: every SRAM counts at least its basis figure
sram-power-check: $(RATES)/rates.csv
	set -o pipefail; \
	$(PYTHON) scripts/sram_power.py check $< $(POWER_REPORT) $(POWER_CONFIG) --full-rate $(SRAM_FULL_RATE_MW) | tee $(RATES)/check.log

# A copy of the configuration adds nothing to the SRAMs' own power.
sram-power-bad: $(RATES)/rates.csv
	sed 's/^\(fakeram[0-9a-z_]* *=\).*/\1 0.0/' $(POWER_CONFIG) > $(RATES)/bad.toml
	! cmp -s $(POWER_CONFIG) $(RATES)/bad.toml
	if $(PYTHON) scripts/sram_power.py check $< $(POWER_REPORT) $(RATES)/bad.toml --full-rate $(SRAM_FULL_RATE_MW) \
	    > $(RATES)/bad.log 2>&1; then \
	  echo "sram-power-bad: the configuration without the SRAM figures passed"; exit 1; \
	fi
	grep ' FAIL$$' $(RATES)/bad.log
	@echo "sram-power-bad: the SRAMs below their basis were found, as they must be"

# -----------------------------------------------------------------------------
# Database edits
# -----------------------------------------------------------------------------

# A Tcl script that reads and writes the stage databases, such as a fault
# planted in a copy of the build: make edit-database EDIT_SCRIPT=FILE
edit-database:
	test -f "$(EDIT_SCRIPT)"
	set -o pipefail; $(call RUN_DATABASE_CHECK,$(EDIT_SCRIPT)) 2>&1 | tee $(PNR)/$(notdir $(EDIT_SCRIPT)).log
