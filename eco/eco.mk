# =============================================================================
# eco.mk: release 1.1 as a functional ECO on the 1.0 database
# =============================================================================

ECO         := $(BUILD)/eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch

# The design review's hazards of 1.0, planted again in the patched copy
ECO_OLD_FAULTS := conflict_back_to_back link_forward_missing release_pair_lost \
                  save_dropped_on_read saved_overtaken count_unreserved error_keeps_slot \
                  credit_in_reset

.PHONY: eco-sources eco-sim eco-synth eco-patch eco-layout eco-checks eco-checks-bad eco-base-check \
        eco-signoff

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# A copy of the sources with the change applied. The folder is laid out as
# the project root is, so that synthesis and the bench run in it unchanged.
# The 1.0 fault patches are copied to name the patched copy's files.
eco-sources: $(ECO_SRC)/rtl/rtl.f

$(STAMPS)/eco_sources.sum: FORCE
	@scripts/stamp $@ rtl/rtl.f $(RTL_FILES) $(wildcard tb/*) $(MODEL_FILES) $(SDC_FILES) $(ECO_PATCHES) \
	  $(foreach fault,$(ECO_OLD_FAULTS),tests/faults/$(fault).patch)

$(ECO_SRC)/rtl/rtl.f: $(STAMPS)/eco_sources.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb models sdc $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	rm -rf $(ECO)/faults
	mkdir -p $(ECO)/faults
	for fault in $(ECO_OLD_FAULTS); do \
	  sed -e 's#^\(---\|+++\) \([ab]\)/rtl/#\1 \2/$(ECO_SRC)/rtl/#' tests/faults/$$fault.patch \
	    > $(ECO)/faults/$$fault.patch; \
	done

eco-sim: $(ECO_SRC)/rtl/rtl.f
	$(call SIMULATE_BENCH_AT,$(ECO_SRC),$(ECO)/bench)

# -----------------------------------------------------------------------------
# Synthesis of the patched copy
# -----------------------------------------------------------------------------

ECO_SYN := $(ECO)/synth

eco-synth: $(ECO_SYN)/$(TOP).v

$(ECO_SYN)/$(TOP).v: $(ECO_SRC)/rtl/rtl.f tools/synth.tcl
	$(call SYNTHESIZE_AT,$(ECO_SRC),$(ECO_SYN))

# -----------------------------------------------------------------------------
# Netlist patch
# -----------------------------------------------------------------------------

ECO_PNR     := $(ECO)/pnr
ECO_START   := $(ECO)/signoff_1_0
ECO_LIBRARY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY := $(foreach vt,RVT LVT SLVT,\
                 $(ECO_LIBRARY)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
                 $(ECO_LIBRARY)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                 $(ECO_LIBRARY)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
                 $(ECO_LIBRARY)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
                 $(ECO_LIBRARY)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib) \
               $(foreach macro,fakeram7_64x256 fakeram_256x64 fakeram7_256x32,$(ECO_LIBRARY)/$(macro).lib)

eco-patch: $(ECO)/patch.tcl

$(STAMPS)/eco_patch.sum: $(PNR)/6_final.odb $(ECO_SYN)/$(TOP).v FORCE
	@scripts/stamp $@ $(PNR)/6_final.v $(ECO_SYN)/$(TOP).v eco/registers.txt scripts/eco_netlist.py

$(ECO)/patch.tcl: $(STAMPS)/eco_patch.sum
	$(PYTHON) scripts/eco_netlist.py --routed $(PNR)/6_final.v --new $(ECO_SYN)/$(TOP).v --resubstitute \
	  --registers eco/registers.txt --liberty $(ECO_LIBERTY) --tcl $@.new --report $(ECO)/patch.txt
	mv $@.new $@

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# The ECO times the 1.0 database with the sign-off command's own extraction.
$(ECO_START)/parasitics/SS.spef: $(PNR)/6_final.odb
	rm -rf $(ECO_START)
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --only parasitics --out $(ECO_START) \
	  > $(ECO)/signoff_1_0.log 2>&1 || { tail -n 5 $(ECO)/signoff_1_0.log; exit 1; }
	test -s $(ECO_START)/parasitics/SS.spef -a -s $(ECO_START)/parasitics/FF.spef

eco-layout: $(ECO_PNR)/7_eco.odb

$(STAMPS)/eco_layout.sum: $(ECO)/patch.tcl $(ECO_START)/parasitics/SS.spef FORCE
	@scripts/stamp $@ $(ECO)/patch.tcl $(PNR)/6_final.odb \
	  $(ECO_START)/parasitics/SS.spef $(ECO_START)/parasitics/FF.spef \
	  $(FLOW_COMMON) flow/eco_functional.tcl flow/eco_edits.tcl scripts/layout_picture.tcl

$(ECO_PNR)/7_eco.odb: $(STAMPS)/eco_layout.sum
	mkdir -p $(ECO_PNR)
	cp $(PNR)/6_final.odb $(ECO_PNR)/1_0_final.odb
	$(RUN_ECO_LAYOUT)

# -----------------------------------------------------------------------------
# Own checks on the ECO database
# -----------------------------------------------------------------------------

# The scan flush, the reset check on the patched RTL and on the ECO netlist,
# the clock report, the shares and the floorplan check, as for 1.0.
ECO_CHECK_VARS = PNR=$(ECO_PNR) CHECKS=$(ECO)/checks CHECK_NETLIST=$(ECO_PNR)/7_eco.v \
                 CLOCK_STAGE=7_eco SHARES_STAGE=7_eco FLOORPLAN_STAGE=7_eco \
                 RESET_RTL=$(abspath $(ECO))/rtl.f AS_BUILT=1

$(ECO)/rtl.f: $(ECO_SRC)/rtl/rtl.f
	sed 's#^#$(abspath $(ECO_SRC))/#' $< > $@

eco-checks: $(ECO_PNR)/7_eco.odb $(ECO)/rtl.f
	status=0; \
	$(MAKE) -k checks check-floorplan $(ECO_CHECK_VARS) || status=1; \
	$(PYTHON) scripts/eco_loads.py $(ECO_PNR)/7_eco_loads.txt || status=1; \
	exit $$status

# Two bad copies must fail: the loads table with one net short of time, and
# the 1.0 hashes with one of them changed.
eco-checks-bad: $(ECO_PNR)/7_eco.odb
	mkdir -p $(ECO)/bad
	awk 'NR == 1 { $$3 = "-1.0" } { print }' $(ECO_PNR)/7_eco_loads.txt > $(ECO)/bad/loads.txt
	if $(PYTHON) scripts/eco_loads.py $(ECO)/bad/loads.txt > $(ECO)/bad/loads.log; then \
	  echo "eco-checks-bad: the table with a net short of time passed"; exit 1; \
	fi
	grep 'FAIL$$' $(ECO)/bad/loads.log
	sed '0,/^[0-9a-f]/s/^[0-9a-f]/0/;0,/^0/s/^00/01/' eco/release_1_0.sha256 | grep -v '^#' > $(ECO)/bad/release_1_0.sha256
	! cmp -s $(ECO)/bad/release_1_0.sha256 <(grep -v '^#' eco/release_1_0.sha256)
	if sha256sum -c $(ECO)/bad/release_1_0.sha256 > $(ECO)/bad/hashes.log 2>&1; then \
	  echo "eco-checks-bad: the changed 1.0 hash passed"; exit 1; \
	fi
	grep 'FAILED' $(ECO)/bad/hashes.log
	@echo "eco-checks-bad: the two bad copies failed, as they must"

# The 1.0 layout, rebuilt from its sources, must equal release 1.0's.
eco-base-check: $(PNR)/6_final.odb
	grep -v '^#' eco/release_1_0.sha256 | sha256sum -c -

# -----------------------------------------------------------------------------
# Sign-off of the ECO
# -----------------------------------------------------------------------------

# The own checks, the sign-off command on the ECO's configuration, and the
# SRAM power check on its power run. The SRAM rates are the workload's, which
# the change leaves as they were.
define ECO_SIGNOFF_RUN
	failed=0; \
	$(MAKE) eco-base-check || failed=1; \
	$(MAKE) -k eco-checks || failed=1; \
	$(MAKE) eco-checks-bad || failed=1; \
	$(1) \
	$(SIGNOFF) run signoff/$(TOP)_eco.toml -j $(SIGNOFF_JOBS) $(2) || failed=1; \
	$(MAKE) sram-power-check POWER_REPORT=$(BUILD)/signoff/$(TOP)_eco/power/instances.tsv \
	  POWER_CONFIG=signoff/$(TOP)_eco.toml || failed=1; \
	exit $$failed
endef

eco-signoff: eco-layout
	$(call ECO_SIGNOFF_RUN,,$(SIGNOFF_FLAGS))
