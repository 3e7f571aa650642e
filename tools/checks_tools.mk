# =============================================================================
# checks_tools.mk: simulator and layout commands of the project checks
# =============================================================================

SIMULATOR   ?= poppy
LAYOUT_TOOL ?= laypnr

# simulation: $(1) file lists (sources and plusargs), $(2) the top; four
# states, delays and timing checks off, exit 1 on $error
SIMULATE_CHECK = $(SIMULATOR) sim $(addprefix -f ,$(1)) --top $(2) \
	-nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS)

# layout check or database edit: $(1) the script, which finds the stage
# databases in FLOW_BUILD
RUN_DATABASE_CHECK = FLOW_BUILD=$(abspath $(PNR)) FLOW_THREADS=$(CHECK_THREADS) $(LAYOUT_SETTINGS) \
	$(LAYOUT_TOOL) -exit $(1)
