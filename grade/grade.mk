# =============================================================================
# grade.mk: release 1.2, the 1.1 GHz grade amo_proxy_1100
# =============================================================================

GRADE      := $(BUILD)/grade
GRADE_NAME := $(TOP)_1100
GRADE_SDC  := sdc/$(GRADE_NAME)_func.sdc
GRADE_PINS := grade/pins.csv
GRADE_PNR  := $(GRADE)/pnr
GRADE_SRC  := $(GRADE)/src

# The grade's last database: the fix stage on the routed, filled layout.
GRADE_STAGE ?= 7_fix

# The grade is its own copy of the sources at 909 ps. Every stage and check
# of the main Makefile runs again with these settings, into the grade's own
# folders.
GRADE_VARS = SOURCES=$(GRADE_SRC) FUNC_SDC=$(GRADE_SDC) FLOORPLAN_PINS=$(GRADE_PINS) \
             SYN=$(GRADE)/synth PNR=$(GRADE_PNR) STAMPS=$(GRADE)/stamps \
             EQUIVALENCE=$(GRADE)/eqcheck CHECKS=$(GRADE)/checks \
             RESET_RTL=$(abspath $(GRADE))/rtl.f RESET_SOURCES=$(GRADE_SRC) \
             CHECK_NETLIST=$(GRADE_PNR)/$(GRADE_STAGE).v \
             CLOCK_STAGE=$(GRADE_STAGE) SHARES_STAGE=$(GRADE_STAGE) \
             SRAM_FULL_RATE_MW=$(GRADE_SRAM_FULL_RATE_MW) \
             POWER_REPORT=$(BUILD)/signoff/$(GRADE_NAME)/power/instances.tsv \
             POWER_CONFIG=signoff/$(GRADE_NAME).toml SIGNOFF_CONFIG=signoff/$(GRADE_NAME).toml

# An SRAM at 1.1 GHz draws 0.6 mW idle plus 2.64 mW times its accesses per
# cycle, the 1.0 GHz figure scaled with the clock (estimate).
GRADE_SRAM_FULL_RATE_MW := 3.24

include grade/views.mk

GRADE_TARGETS := synth floorplan place cts route final fix equivalence early \
                 check-floorplan check-floorplan-bad checks checks-bad \
                 scan-flush reset-check reset-check-netlist clock-report shares \
                 sram-rates sram-power sram-power-check sram-power-bad

.PHONY: $(addprefix grade-,$(GRADE_TARGETS)) grade-sim grade-picture pin-table pin-table-check grade-signoff

$(addprefix grade-,$(GRADE_TARGETS)): grade-%: $(GRADE_SRC)/rtl/rtl.f $(GRADE)/rtl.f
	$(MAKE) $* $(GRADE_VARS)

# The bench of the grade is its copy's, run at the grade's period.
grade-sim: $(GRADE_SRC)/rtl/rtl.f
	$(call SIMULATE_BENCH_AT,$(GRADE_SRC),$(GRADE)/bench,+period_ns=0.909)

# -----------------------------------------------------------------------------
# Sources of the grade
# -----------------------------------------------------------------------------

# The grade's copy is the 1.1 copy with the grade's own patches: the RTL of
# the completion builder that keeps a host write off the completion's
# bookkeeping, and the bench case of a long stream of read responses. The
# faults of 1.1 are copied to name the grade's files, and the two that the
# patch rewrites are made again from grade/faults/.
GRADE_PATCHES := grade/rtl.patch grade/tb.patch
GRADE_FAULTS  := $(GRADE)/faults
GRADE_REMADE  := $(wildcard grade/faults/*.patch)

.PHONY: grade-sources

grade-sources: $(GRADE_SRC)/rtl/rtl.f

$(STAMPS)/grade_sources.sum: $(ECO_SRC)/rtl/rtl.f FORCE
	@scripts/stamp $@ $(ECO_SRC)/rtl/rtl.f $(addprefix $(ECO_SRC)/,$(RTL_FILES)) $(wildcard $(ECO_SRC)/tb/*) \
	  $(GRADE_PATCHES) $(wildcard eco/faults/*.patch) $(wildcard $(ECO)/faults/*.patch) $(GRADE_REMADE)

$(GRADE_SRC)/rtl/rtl.f: $(STAMPS)/grade_sources.sum
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(ECO_SRC)/. $(GRADE_SRC)
	for patch in $(GRADE_PATCHES); do \
	  patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	rm -rf $(GRADE_FAULTS)
	mkdir -p $(GRADE_FAULTS)
	for fault in eco/faults/*.patch $(ECO)/faults/*.patch; do \
	  sed 's#$(ECO_SRC)/#$(GRADE_SRC)/#' $$fault > $(GRADE_FAULTS)/$$(basename $$fault); \
	done
	for fault in $(GRADE_REMADE); do \
	  sed -e 's#^\(---\|+++\) \([ab]\)/rtl/#\1 \2/$(GRADE_SRC)/rtl/#' $$fault \
	    > $(GRADE_FAULTS)/$$(basename $$fault); \
	done
	for fault in $(GRADE_FAULTS)/*.patch; do \
	  patch -d $(GRADE_SRC) -p4 --dry-run -s < $$fault > /dev/null \
	    || { echo "grade-sources: $$fault does not apply"; exit 1; }; \
	done

$(GRADE)/rtl.f: $(GRADE_SRC)/rtl/rtl.f
	sed 's#^#$(abspath $(GRADE_SRC))/#' $< > $@

# -----------------------------------------------------------------------------
# Released outline and pins
# -----------------------------------------------------------------------------

# The grade drops into the slot of release 1.1, so its floorplan takes the die
# and every pin shape from the 1.1 final DEF. The table is committed, so that
# the grade builds without the released layout, and pin-table-check holds it
# to the DEF.
pin-table: $(ECO_PNR)/7_eco.odb
	PIN_DEF=$(ECO_PNR)/7_eco.def PIN_TABLE=$(GRADE_PINS) \
	  openroad -no_init -no_splash -exit scripts/pin_table.tcl

pin-table-check: $(ECO_PNR)/7_eco.odb
	mkdir -p $(GRADE)
	PIN_DEF=$(ECO_PNR)/7_eco.def PIN_TABLE=$(GRADE)/pins.csv \
	  openroad -no_init -no_splash -exit scripts/pin_table.tcl
	diff <(grep -v '^#' $(GRADE_PINS)) <(grep -v '^#' $(GRADE)/pins.csv)
	@echo "pin-table-check: $(GRADE_PINS) equals the pins of $(ECO_PNR)/7_eco.def"

# -----------------------------------------------------------------------------
# Sign-off of the grade
# -----------------------------------------------------------------------------

# The own checks on the grade's database and their bad cases planted there,
# the pin table against the 1.1 layout, the sign-off command on the grade's
# configuration, and the SRAM power check on its power run.
define GRADE_SIGNOFF_RUN
	failed=0; \
	$(MAKE) pin-table-check || failed=1; \
	$(MAKE) -k grade-checks grade-check-floorplan FLOORPLAN_STAGE=$(GRADE_STAGE) || failed=1; \
	$(MAKE) -k grade-checks-bad grade-check-floorplan-bad || failed=1; \
	$(1) \
	$(SIGNOFF) run signoff/$(GRADE_NAME).toml -j $(SIGNOFF_JOBS) $(2) || failed=1; \
	$(MAKE) -k grade-sram-power-check grade-sram-power-bad || failed=1; \
	exit $$failed
endef

grade-signoff: grade-fix eco-layout
	$(call GRADE_SIGNOFF_RUN,,$(SIGNOFF_FLAGS))

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

# doc/layout_1100.png, the README's picture of the grade's last database
grade-picture: $(GRADE_PNR)/$(GRADE_STAGE).odb
	FLOW_BUILD=$(abspath $(GRADE_PNR)) PICTURE_STAGE=$(GRADE_STAGE) PICTURE_WIDTH=640 \
	  PICTURE_OUTPUT=$(abspath doc/layout_1100.png) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl
