# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD = SYNTH_OUT=$(SYNTH_DIR) KIT=$(KIT) TOP=$(TOP) STATES=$(STATES) RTL_FILES="$(RTL_FILES)" SDC=$(SDC_FUNC) \
	$(SYNTH) $(SYNTH_SCRIPT)

# LINT
# The clock gate cell is read as a black box from a declaration of its ports.
LINT_CELLS := $(BUILD)/lint/cell_ports.sv
LINT_CMD = $(SYNTH) lint --top $(TOP) -G STATES=$(STATES) --rules chip --no-latches --no-async --rising-only \
	--no-three-state --empty-blackboxes $(foreach model,$(MACRO_MODELS) $(LINT_CELLS),--ours $(model)) $(RTL_FILES)

# PLACE AND ROUTE
PNR := laypnr
PNR_CMD = $(PNR) -no_init -no_splash -exit -threads $(THREADS)

# A skew limit makes the tree builder balance the tree, where it would
# otherwise spend skew on data paths and spread the sinks over the band.
CLOCK_TREE_OPTIONS := -max_skew 12

# SIMULATION
SIM := poppy
SIM_CMD = $(SIM) sim --threads $(THREADS)
SIM_VERILATE = $(SIM) verilate

# EQUIVALENCE
EQCHECK := eqcheck
EQUIVALENCE_CMD = python3 tools/eqcheck.py --top $(TOP) --states $(STATES) --kit $(KIT) --netlist $(EQ_NETLIST) \
	--stages $(SYNTH_DIR)/stages --work $(BUILD)/eqcheck --threads $(THREADS) $(RTL_FILES)

# SYNTHESIS REPORTS
SYNTH_UNITS_CMD = python3 tools/unit_slack.py $(SYNTH_DIR)/endpoints.rpt

# One-thread bench run of a file list, which the caller follows with the list and the plusargs. The
# simulator keeps a second thread beside the one that simulates, so each run counts as two.
SIM_LIST_CMD = $(SIM) sim --threads 1 --build-threads 1 --top $(BENCH_TOP) -f
SIM_LIST_THREADS := 2
