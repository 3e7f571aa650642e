# =============================================================================
# eco.mk: release 1.1 as a functional ECO on the 1.0 database
# =============================================================================

ECO         := $(BUILD)/eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch

.PHONY: eco-sources eco-sim

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# A copy of the sources with the change applied. The folder is laid out as
# the project root is, so that synthesis and the bench run in it unchanged.
eco-sources: $(ECO_SRC)/rtl/rtl.f

$(STAMPS)/eco_sources.sum: FORCE
	@scripts/stamp $@ rtl/rtl.f $(RTL_FILES) $(wildcard tb/*) $(MODEL_FILES) $(SDC_FILES) $(ECO_PATCHES)

$(ECO_SRC)/rtl/rtl.f: $(STAMPS)/eco_sources.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb models sdc $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done

eco-sim: $(ECO_SRC)/rtl/rtl.f
	$(call SIMULATE_BENCH_AT,$(ECO_SRC),$(ECO)/bench)
