STATES ?= 16
THREADS := 4
TOP := tjd
BUILD := build
STAMPS := $(BUILD)/stamps
PLATFORM := $(FLOW_HOME)/platforms/asap7

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

# SOURCES
RTL_FILES := $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),$(wildcard rtl/*.sv))
MACRO_MODELS := $(sort $(wildcard tests/models/*.sv))
# The layout closes at the 950 MHz grade (func_950.sdc), and both grades sign it off. The 850 MHz
# grade's functional constraints are func.sdc.
SDC_FUNC := constraints/func_950.sdc
SDC_FUNC_850 := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

# APPROVED CELL KIT
KIT := $(BUILD)/kit
RELEASE_AO := 211120
RELEASE_INVBUF := 220122
RELEASE_OA := 211120
RELEASE_SIMPLE := 211120
RELEASE_SEQ := 220123
MACROS := fakeram7_256x32 fakeram_256x64 fakeram7_64x256
MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT)/lib/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT)/lef/$(macro).lef)
TECH_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach tag,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# The kit has no SLVT sequential library, since every cell in it is removed.
kit_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(if $(filter SLVT-SEQ,$(vt)-$(group)),,$(KIT)/lib/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_$(RELEASE_$(group)).lib)))
LIB_SS := $(call kit_libs,SS) $(MACRO_LIBS)
LIB_TT := $(call kit_libs,TT) $(MACRO_LIBS)
LIB_FF := $(call kit_libs,FF) $(MACRO_LIBS)

KIT_SOURCES := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(corner)_nldm_$(RELEASE_$(group)).lib*)))) \
	$(foreach tag,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef $(PLATFORM)/lib/NLDM/$(macro).lib)

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth$(if $(filter-out 16,$(STATES)),_states$(STATES))
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

include tools/tools.mk

# CONTENT STAMPS
# A stamp holds the hash of a stage's inputs and settings and is rewritten only when that hash
# changes, so a stage reruns on new content and never on a new date alone.
# $(call content_stamp,NAME,FILES,SETTINGS,STAMPS BEFORE)
define content_stamp
$(STAMPS)/$(1).hash: FORCE $(4)
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2) $(4); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

FORCE:
.PHONY: FORCE

# KIT
$(eval $(call content_stamp,kit,scripts/approve_cells.py $(KIT_SOURCES),$(PLATFORM)))

$(KIT)/approved_cells.txt: $(STAMPS)/kit.hash
	python3 scripts/approve_cells.py --platform $(PLATFORM) --out $(KIT)

kit: $(KIT)/approved_cells.txt

# SYNTHESIS
$(eval $(call content_stamp,synth-$(STATES),$(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT),$(SYNTH_CMD),$(STAMPS)/kit.hash))

$(SYNTH_NETLIST): $(STAMPS)/synth-$(STATES).hash $(KIT)/approved_cells.txt
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_UNITS_CMD) > $(SYNTH_DIR)/units.rpt
	@grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log || true

synth: $(SYNTH_NETLIST)

# LINT
$(BUILD)/lint/cell_ports.sv:
	@mkdir -p $(@D)
	printf 'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\nendmodule\n' > $@

lint: $(BUILD)/lint/cell_ports.sv
	$(LINT_CMD)

# MODEL, BENCH AND LAYOUT
-include model/vectors.mk
-include tb/bench.mk
-include tests/mutants/mutants.mk
-include flow/flow.mk
-include flow/metal_eco.mk

# RELEASE LAYOUT
# The release layout is the all-layer layout of the RTL that make flow closes at the 950 MHz grade,
# signed off at both grades. The hand-off views, the cell checks and the own checks read it. The
# metal-only stage stays for fixes on this layout (make metal-eco PATCH=...).
LAYOUT_DEF := $(FLOW_FINAL_DEF)
LAYOUT_GDS := $(FLOW_GDS)
LAYOUT_NETLIST := $(FLOW)/final/tjd.v
HANDOFF_DEF := $(LAYOUT_DEF)
HANDOFF_GDS := $(LAYOUT_GDS)
SCAN_NETLIST := $(LAYOUT_NETLIST)
SCAN_CHAINS := $(FLOW)/scan_chains.txt
CLOCK_INPUT_DEF := $(LAYOUT_DEF)
CLOCK_PLACED_DEF := $(FLOW_PLACED_DEF)
SPARE_DEF := $(LAYOUT_DEF)

-include flow/handoff.mk
-include scripts/checks.mk

# CELL CHECKS
# The cell list holds for the synthesized netlist and for the netlist and layout of the release.
CELL_INPUTS = $(SYNTH_NETLIST) $(LAYOUT_NETLIST) $(LAYOUT_DEF)
SLVT_INPUT = $(LAYOUT_DEF)

check-cells: $(CELL_INPUTS) $(KIT)/approved_cells.txt
	python3 scripts/check_cells.py --kit $(KIT) $(CELL_INPUTS)

slvt: $(SLVT_INPUT)
	python3 scripts/slvt_share.py --limit 28 $(SLVT_INPUT)

# Each check must pass its good case and fail its bad case with a finding (exit 1), not a crash.
check-cases: $(KIT)/approved_cells.txt
	python3 scripts/check_cells.py --kit $(KIT) tests/cases/cells/approved.v tests/cases/cells/approved.def
	python3 scripts/check_cells.py --kit $(KIT) tests/cases/cells/removed.v; test $$? -eq 1
	python3 scripts/check_cells.py --kit $(KIT) tests/cases/cells/removed.def; test $$? -eq 1
	python3 scripts/slvt_share.py --limit 28 tests/cases/slvt/within.v
	python3 scripts/slvt_share.py --limit 28 tests/cases/slvt/over.v; test $$? -eq 1
	python3 scripts/pin_positions.py --check tests/cases/pins/pins.tcl tests/cases/pins/same.lef
	python3 scripts/pin_positions.py --check tests/cases/pins/pins.tcl tests/cases/pins/moved.lef; test $$? -eq 1
	python3 scripts/power_breakdown.py --signoff tests/cases/power/unreadable --kit $(KIT) \
		--clock-pins tests/cases/power/clock_pins.tsv --out $(BUILD)/cases/power_breakdown.rst; test $$? -eq 1
	python3 scripts/unit_table.py --period 1052 --at 1040 tests/cases/unit_table/endpoints.rpt
	python3 scripts/unit_table.py --at 1040 tests/cases/unit_table/endpoints.rpt; test $$? -eq 2

# EQUIVALENCE
# CI proves the placed netlist of the flow from scratch against the RTL. The release run proves the
# synthesized netlist, which sign-off's equiv check then holds equal to the patched layout.
EQ_NETLIST ?= $(FLOW_NETLIST)

equivalence: $(EQ_NETLIST) $(KIT)/approved_cells.txt
	$(EQUIVALENCE_CMD)

# SIGN-OFF
SIGNOFF_OUT := $(BUILD)/signoff
EARLY_INPUT = $(or $(FLOW_PLACED_DEF),$(SYNTH_NETLIST))

# The 950 MHz grade's configuration (signoff/tjd_950.toml) and design description (design_950.json)
# are derived from the 850 MHz grade's by scripts/speed_grade.py, and must stay so.
speed-grade-check:
	python3 scripts/speed_grade.py --check
	python3 scripts/speed_grade.py --check --config-out tests/cases/grade/stale_tjd_950.toml; test $$? -eq 1

signoff-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_function

signoff-early: $(EARLY_INPUT)
	signoff run signoff/$(TOP).toml --early $(EARLY_INPUT) --out $(SIGNOFF_OUT)/ci_early_$(TOP)
	signoff run signoff/$(TOP)_950.toml --early $(EARLY_INPUT) --out $(SIGNOFF_OUT)/ci_early_$(TOP)_950

# The own clock check runs after the sign-off command, on the sign-off run's own extraction of each
# corner, which gives a few ps more clock insertion than the flow's.
SIGNOFF_PARASITICS = $(SIGNOFF_OUT)/$(TOP)/parasitics

# POWER BREAKDOWN
# Splits the power of the last whole sign-off run by SRAM, clock tree, unit and register bank
# (scripts/power_breakdown.py), with each register's clock-pin power from an own analysis of the same
# layout, activity and extraction (scripts/flop_clock_power.tcl).
# power-breakdown-950 takes the 950 MHz grade's run; the breakdown counts cycles at the run's own period.
SIGNOFF_RUN = $(SIGNOFF_OUT)/$(TOP)
POWER_BREAKDOWN = $(BUILD)/power_breakdown

power-breakdown: $(KIT)/approved_cells.txt
	@test -f $(SIGNOFF_RUN)/report.json || { echo "no whole sign-off run in $(SIGNOFF_RUN)"; exit 1; }
	@mkdir -p $(POWER_BREAKDOWN)
	cd $(POWER_BREAKDOWN) && POWER_LIBS="$(abspath $(LIB_TT))" POWER_ODB=$(abspath $(SIGNOFF_RUN))/layout/final.odb \
		POWER_SPEF=$(abspath $(SIGNOFF_RUN))/parasitics/TT.spef POWER_SDC=$(abspath $(SIGNOFF_RUN))/power/ports.sdc \
		POWER_ACTIVITY=$(abspath $(SIGNOFF_RUN))/activity/activity.tcl POWER_OUT=clock_pins.tsv \
		openroad -no_splash -no_init -threads 1 -exit $(CURDIR)/scripts/flop_clock_power.tcl > clock_pins.log 2>&1 \
		|| { tail -20 clock_pins.log; exit 1; }
	python3 scripts/power_breakdown.py --signoff $(SIGNOFF_RUN) --kit $(KIT) --clock-pins $(POWER_BREAKDOWN)/clock_pins.tsv \
		--out $(POWER_BREAKDOWN)/breakdown.rst

power-breakdown-950:
	$(MAKE) power-breakdown SIGNOFF_RUN=$(SIGNOFF_OUT)/$(TOP)_950 POWER_BREAKDOWN=$(BUILD)/power_breakdown_950

# CLOCK TREE CELLS
# Buffers of the core clock tree after the tree stage and in the final layout, by the gate above them,
# the step that added them, region and cell.
clock-cells: $(KIT)/approved_cells.txt
	python3 scripts/clock_tree_cells.py $(foreach macro,$(MACROS),--lef $(KIT)/lef/$(macro).lef) \
		tree=$(FLOW)/7_cts.def final=$(FLOW_FINAL_DEF)

# Each grade's whole run has its own folder and records its figures in runs/signoff.csv, which the
# next run's record check compares with. Both read the same layout and extract it alike, so the own
# checks take the 850 MHz run's extraction.
signoff: all
	signoff run signoff/$(TOP).toml --record --out $(SIGNOFF_OUT)/$(TOP)
	signoff run signoff/$(TOP)_950.toml --record --out $(SIGNOFF_OUT)/$(TOP)_950
	$(MAKE) gatesim-extra
	$(MAKE) owncheck $(foreach corner,SS FF TT,CLOCK_INPUT_SPEF_$(corner)=$(SIGNOFF_PARASITICS)/$(corner).spef)

# TOP TARGETS
# The steps of test run one after another, cheap checks first, so that a failure stops the rest early.
test:
	$(MAKE) lint speed-grade-check check-cases model-test owncheck-cases check-floorplan-cases
	$(MAKE) signoff-function
	$(MAKE) bench bench-states8
	$(MAKE) mutant-check mutant-check-case
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) signoff-early
	$(MAKE) check-floorplan

all: kit synth vectors bench bench-states8 flow handoff check-cells slvt
	$(MAKE) equivalence EQ_NETLIST=$(SYNTH_NETLIST)

.PHONY: all kit synth lint check-cells slvt check-cases equivalence speed-grade-check signoff-function signoff-early signoff power-breakdown power-breakdown-950 clock-cells test
