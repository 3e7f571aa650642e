# =============================================================================
# tools.mk: commands of the synthesis, layout, simulation and proof tools
# =============================================================================

SYNTH_TOOL  ?= gatesyn
LAYOUT_TOOL ?= laypnr
LOCKS       ?= 32

# synthesis: tools/synth.tcl reads the sources in SOURCES and the functional
# constraints FUNC_SDC, and writes the netlist, stages and reports into SYN
SYNTHESIZE = set -o pipefail; cd $(SOURCES) && \
	SYN=$(abspath $(SYN)) THREADS=$(THREADS) LOCKS=$(LOCKS) SYNTH_SDC=$(abspath $(FUNC_SDC)) \
	$(SYNTH_TOOL) $(CURDIR)/tools/synth.tcl 2>&1 | tee $(abspath $(SYN))/synth.log

# the same in the source copy $(1), into the folder $(2)
SYNTHESIZE_AT = set -o pipefail; mkdir -p $(2); cd $(1) && \
	SYN=$(abspath $(2)) THREADS=$(THREADS) LOCKS=$(LOCKS) \
	$(SYNTH_TOOL) $(CURDIR)/tools/synth.tcl 2>&1 | tee $(abspath $(2))/synth.log

# testbench: every line of tb/runs.txt is one run, which must end in BENCH PASS
SIMULATE_BENCH = tools/run_bench.sh $(BUILD)/bench $(THREADS)

# the same in the source copy $(1), with the work folder $(2) and plusargs
# $(3) added to every run
SIMULATE_BENCH_AT = cd $(1) && $(CURDIR)/tools/run_bench.sh $(abspath $(2)) $(THREADS) '$(3)'

# equivalence: the netlist at global placement against the RTL
PROVE_EQUAL = tools/prove_equal.sh \
	$(PNR)/3_place.v $(SYN) $(EQUIVALENCE) $(THREADS)

# layout stage: flow/STAGE.tcl, log in the stage folder
RUN_LAYOUT = set -o pipefail; \
	FLOW_BUILD=$(abspath $(PNR)) FLOW_THREADS=$(THREADS) $(LAYOUT_SETTINGS) \
	$(LAYOUT_TOOL) -exit flow/$(1).tcl 2>&1 | tee $(PNR)/$(1).log

# the functional ECO on the 1.0 database, into $(ECO_PNR)
RUN_ECO_LAYOUT = set -o pipefail; \
	FLOW_BUILD=$(abspath $(ECO_PNR)) FLOW_THREADS=$(THREADS) \
	ECO_PATCH=$(abspath $(ECO))/patch.tcl ECO_PARASITICS=$(abspath $(ECO_START))/parasitics \
	$(LAYOUT_TOOL) -exit flow/eco_functional.tcl 2>&1 | tee $(ECO_PNR)/eco.log

# a check script on the placed database
RUN_LAYOUT_CHECK = set -o pipefail; \
	FLOW_BUILD=$(abspath $(PNR)) FLOW_THREADS=$(THREADS) $(LAYOUT_SETTINGS) \
	$(LAYOUT_TOOL) -exit $(1) 2>&1 | tee $(PNR)/$(notdir $(1)).log

# hand-off views: flow/views.tcl at corner $(1), and with $(2) = 1 also the
# abstract, netlists and pin list; the abstract closes M1 to M7 beyond 2 um of
# the edge and keeps the straps on M8 and M9
RUN_VIEWS = FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(abspath $(VIEW_PNR)) VIEWS_STAGE=$(VIEW_STAGE) \
	FLOW_THREADS=$(VIEW_THREADS) FLOW_SDC=$(VIEW_FUNC_SDC) \
	VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_CORNER=$(1) VIEWS_EXTRAS=$(2) \
	VIEWS_PORT_BOUNDS=$(VIEW_PORT_BOUNDS) VIEWS_MODEL_DERATE='$(MODEL_DERATE)' \
	VIEWS_ABSTRACT='-edge_detail 2' \
	$(LAYOUT_TOOL) -exit flow/views.tcl

# resolved SDC of mode $(1) at corner $(2), from the final database with the
# views' parasitics
RUN_VIEWS_SDC = FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(abspath $(VIEW_PNR)) VIEWS_STAGE=$(VIEW_STAGE) \
	FLOW_THREADS=$(VIEW_THREADS) FLOW_SDC=$(VIEW_FUNC_SDC) \
	VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_MODE=$(1) VIEWS_CORNER=$(2) \
	$(LAYOUT_TOOL) -exit scripts/resolve_sdc.tcl

# check script $(1) on the views in folder $(2), run from that folder; other
# settings come from the caller's environment
RUN_VIEWS_CHECK = env -C $(2) FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(VIEW_THREADS) \
	VIEWS_DIR=$(abspath $(2)) $(LAYOUT_TOOL) -exit $(abspath $(1))
