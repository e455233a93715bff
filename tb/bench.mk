# TESTBENCH
BENCH_TOP := tjd_tb
BENCH_SOURCES := tb/tjd_tb.sv
BENCH_DIR := $(BUILD)/bench
BENCH_PERIOD_NS := 1.176
BENCH_RUNS ?= $(or $(shell python3 -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("design.json"))["bench"]["plusargs"]))' 2>/dev/null),workload gaps_fill zones regs resets extremes targets)
BENCH_RUNS += ahb_reset_status core_reset_samples zone_lookup
BENCH_4STATE_RUNS ?= $(BENCH_RUNS)
BENCH_TIMEOUT_S := 300
BENCH_PLUSARGS ?=

RTL_FILES ?= $(wildcard rtl/*.sv)
MACRO_MODELS ?= $(sort $(wildcard tests/models/*.sv))
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
THREADS ?= 4

BENCH_FILES := $(RTL_FILES) $(MACRO_MODELS) $(BENCH_SOURCES)
BENCH_BINARY := $(BENCH_DIR)/obj/$(BENCH_TOP)

# A run passes on exit 0 with BENCH PASS as its last own line and no BENCH FAIL.
# Lines that start with "- " are the simulator's closing report.
define bench_verdict
if [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $$log && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; \
then verdict=PASS; else verdict=FAIL; failed="$$failed $$run"; fi; \
printf '%-10s %s  %s\n' $$run $$verdict "$$(grep '^FIGURE' $$log | tr '\n' ' ')"
endef

# TWO-STATE RUNS
$(BENCH_BINARY): $(BENCH_FILES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) \
		$(BENCH_FILES) -v $(CELL_MODELS) > $(BENCH_DIR)/build.log 2>&1 || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_BINARY)
	@failed=""; for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/$$run.log; \
		timeout $(BENCH_TIMEOUT_S) $(BENCH_BINARY) +test=$$run $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
		$(bench_verdict); \
	done; \
	test -z "$$failed" || { echo "failing runs:$$failed (logs in $(BENCH_DIR))"; exit 1; }

# FOUR-STATE RUNS
$(BENCH_DIR)/files.f: $(BENCH_FILES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_FILES) "-v $(CELL_MODELS)" > $@

bench-4state: $(BENCH_DIR)/files.f
	@test -n "$(SIM_CMD)" || { echo "SIM_CMD, the four-state simulator command, is not set"; exit 1; }
	@failed=""; for run in $(BENCH_4STATE_RUNS); do \
		log=$(BENCH_DIR)/4state_$$run.log; \
		timeout $(BENCH_TIMEOUT_S) $(SIM_CMD) -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) \
			+test=$$run $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
		$(bench_verdict); \
	done; \
	test -z "$$failed" || { echo "failing runs:$$failed (logs in $(BENCH_DIR))"; exit 1; }

# STATES = 8
# The design's other configuration runs the runs written for it, on a build of its own with the bench's
# TB_STATES define, in both simulators.
BENCH8_DIR := $(BUILD)/bench_states8
BENCH8_RUNS := zone_lookup_8
BENCH8_BINARY := $(BENCH8_DIR)/obj/$(BENCH_TOP)

$(BENCH8_BINARY): $(BENCH_FILES) tb/bench.mk
	@mkdir -p $(BENCH8_DIR)
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DTB_STATES=8 \
		--top-module $(BENCH_TOP) -Mdir $(BENCH8_DIR)/obj -o $(BENCH_TOP) \
		$(BENCH_FILES) -v $(CELL_MODELS) > $(BENCH8_DIR)/build.log 2>&1 || { tail -n 30 $(BENCH8_DIR)/build.log; exit 1; }

$(BENCH8_DIR)/files.f: $(BENCH_FILES) tb/bench.mk
	@mkdir -p $(BENCH8_DIR)
	printf '%s\n' -DTB_STATES=8 $(BENCH_FILES) "-v $(CELL_MODELS)" > $@

bench-states8: $(BENCH8_BINARY) $(BENCH8_DIR)/files.f
	@test -n "$(SIM_CMD)" || { echo "SIM_CMD, the four-state simulator command, is not set"; exit 1; }
	@failed=""; for run in $(BENCH8_RUNS); do \
		log=$(BENCH8_DIR)/$$run.log; \
		timeout $(BENCH_TIMEOUT_S) $(BENCH8_BINARY) +test=$$run $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
		$(bench_verdict); \
		log=$(BENCH8_DIR)/4state_$$run.log; \
		timeout $(BENCH_TIMEOUT_S) $(SIM_CMD) -f $(BENCH8_DIR)/files.f --top $(BENCH_TOP) \
			+test=$$run $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
		run=4state_$$run; $(bench_verdict); \
	done; \
	test -z "$$failed" || { echo "failing runs:$$failed (logs in $(BENCH8_DIR))"; exit 1; }

.PHONY: bench bench-4state bench-states8

# EXTRA RUNS ON THE NETLISTS
# Sign-off's design description holds twelve runs at most, so the runs of [[extra_bench]] go through
# its netlist simulation in a configuration of their own: a copy of each grade's configuration and
# design description with those runs as the bench's runs.
EXTRA_GATESIM_DIR := $(BUILD)/gatesim_extra
EXTRA_GATESIM_CONFIGS := tjd tjd_950

gatesim-extra:
	@mkdir -p $(EXTRA_GATESIM_DIR)
	@for config in $(EXTRA_GATESIM_CONFIGS); do \
		python3 scripts/extra_runs.py --config signoff/$$config.toml --out $(EXTRA_GATESIM_DIR)/$$config || exit 1; \
		signoff run $(EXTRA_GATESIM_DIR)/$$config/extra.toml --only gatesim -j $(THREADS) \
			--out $(EXTRA_GATESIM_DIR)/$$config/run > $(EXTRA_GATESIM_DIR)/$$config.log 2>&1; \
		tail -n 1 $(EXTRA_GATESIM_DIR)/$$config.log; \
		grep -q '^PASS  gatesim' $(EXTRA_GATESIM_DIR)/$$config.log || exit 1; \
	done

.PHONY: gatesim-extra
