# =============================================================================
# tools.mk: commands of the synthesis, layout, simulation and proof tools
# =============================================================================

LAYOUT_TOOL ?= laypnr

# layout stage: flow/STAGE.tcl, log in the stage folder
RUN_LAYOUT = set -o pipefail; \
	FLOW_BUILD=$(abspath $(PNR)) FLOW_THREADS=$(THREADS) \
	$(LAYOUT_TOOL) -exit flow/$(1).tcl 2>&1 | tee $(PNR)/$(1).log

# a check script on the placed database
RUN_LAYOUT_CHECK = set -o pipefail; \
	FLOW_BUILD=$(abspath $(PNR)) FLOW_THREADS=$(THREADS) \
	$(LAYOUT_TOOL) -exit $(1) 2>&1 | tee $(PNR)/$(notdir $(1)).log
