include tools/checks.mk

OWNCHECK := $(BUILD)/owncheck
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWNCHECK_CASES := tests/cases/owncheck

# FOUR-STATE CHECK
XPROP_DIR := $(OWNCHECK)/xprop
XPROP_SOURCES = $(RTL_FILES) $(MACRO_MODELS) tests/xprop/tjd_xprop_tb.sv \
	"-v $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v"

xprop:
	scripts/xprop_check.sh --work $(XPROP_DIR)/rtl $(XPROP_SOURCES) -- $(call xprop_sim,$(XPROP_DIR)/rtl/files.f)

# The register behind the decided-step flag loses its reset, which must show
# as an unknown control output.
xprop-cases:
	@mkdir -p $(XPROP_DIR)
	scripts/xprop_check.sh --work $(XPROP_DIR)/primed_reset --patch $(OWNCHECK_CASES)/xprop_primed_reset.patch \
		$(XPROP_SOURCES) -- $(call xprop_sim,$(XPROP_DIR)/primed_reset/files.f) \
		> $(XPROP_DIR)/primed_reset.verdict; status=$$?; cat $(XPROP_DIR)/primed_reset.verdict; \
		test $$status -eq 1 && grep -q 'unknown control samples' $(XPROP_DIR)/primed_reset.verdict

.PHONY: xprop xprop-cases

# CLOCK INSERTION DELAY AND PORT BOUNDARY
# The final layout is read with its extracted parasitics. Any other layout
# given as CLOCK_INPUT_DEF is read with wire estimates from its placement.
# ASAP7 has one RC set, so one SPEF serves every corner unless one is given
# per corner.
# The port boundary depends on the period, so the check runs for each grade: CLOCK_SDC gives the
# grade's functional constraints and CLOCK_DIR its folder.
CLOCK_SDC ?= $(SDC_FUNC)
CLOCK_DIR ?= $(OWNCHECK)/clock
CLOCK_INPUT_DEF ?= $(FLOW)/final/tjd.def
CLOCK_INPUT_SPEF ?= $(if $(filter $(FLOW)/final/tjd.def,$(CLOCK_INPUT_DEF)),$(FLOW)/final/tjd.spef)
CLOCK_INPUT_SPEF_SS ?= $(CLOCK_INPUT_SPEF)
CLOCK_INPUT_SPEF_FF ?= $(CLOCK_INPUT_SPEF)
CLOCK_INPUT_SPEF_TT ?= $(CLOCK_INPUT_SPEF)
CLOCK_PLACED_DEF ?= $(FLOW)/6_place.def
CLOCK_TIMEOUT_S := 1800
CLOCK_CORNERS := SS FF TT
CLOCK_SECTIONS := "neighbours" "port smp_ setup" "port smp_ hold" "port dec_ setup" "port dec_ hold"

# $(call clock_insertion,DEF,SPEF,NAME,SETTINGS)
define clock_insertion
@mkdir -p $(CLOCK_DIR)
$(4) KIT_DIR=$(KIT) SDC_FUNC=$(CLOCK_SDC) CLOCK_DEF=$(1) CLOCK_SPEF=$(2) CLOCK_REPORT=$(CLOCK_DIR)/$(3).rpt \
	timeout $(CLOCK_TIMEOUT_S) openroad -no_init -no_splash -threads $(THREADS) -exit scripts/clock_insertion.tcl \
	> $(CLOCK_DIR)/$(3).log 2>&1; echo $$? > $(CLOCK_DIR)/$(3).status
@grep -E '^(Error|CLOCK INSERTION|PORT BOUNDARY)' $(CLOCK_DIR)/$(3).log || echo "CLOCK INSERTION FAIL: cannot run, see $(CLOCK_DIR)/$(3).log"
endef

# The fast and typical corners take the neighbours' depth from the slow
# corner's report.
clock-insertion: $(CLOCK_INPUT_DEF) $(KIT)/approved_cells.txt
	$(call clock_insertion,$(CLOCK_INPUT_DEF),$(CLOCK_INPUT_SPEF_SS),layout_SS,CLOCK_CORNER=SS)
	$(call clock_insertion,$(CLOCK_INPUT_DEF),$(CLOCK_INPUT_SPEF_FF),layout_FF,CLOCK_CORNER=FF CLOCK_SLOW_REPORT=$(CLOCK_DIR)/layout_SS.rpt)
	$(call clock_insertion,$(CLOCK_INPUT_DEF),$(CLOCK_INPUT_SPEF_TT),layout_TT,CLOCK_CORNER=TT CLOCK_SLOW_REPORT=$(CLOCK_DIR)/layout_SS.rpt)
	@cat $(CLOCK_DIR)/layout_SS.rpt
	@grep -h -s -E '^(neighbours|port) ' $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/layout_$(corner).rpt) \
		> $(CLOCK_DIR)/port_boundary.rpt || true
	@cat $(CLOCK_DIR)/port_boundary.rpt
	@for corner in $(CLOCK_CORNERS); do \
		for section in $(CLOCK_SECTIONS); do \
			grep -q "^$$section at $$corner:" $(CLOCK_DIR)/port_boundary.rpt || \
				{ echo "PORT BOUNDARY FAIL: no $$section line at $$corner"; exit 1; }; \
		done; \
	done
	@test "$$(cat $(CLOCK_DIR)/layout_SS.status)" = 0 && grep -q '^CLOCK INSERTION PASS' $(CLOCK_DIR)/layout_SS.log
	@for corner in $(CLOCK_CORNERS); do \
		test "$$(cat $(CLOCK_DIR)/layout_$$corner.status)" = 0 && grep -q "^PORT BOUNDARY PASS at $$corner" $(CLOCK_DIR)/layout_$$corner.log || exit 1; \
	done

# The placed layout has no clock tree, so one net drives every sink and the
# latencies fall far outside the band. No tree meets a limit of 100 ps.
# Neighbours clocked at 600 ps, far past the cap, take the sample setup and
# decision hold below zero.
clock-insertion-cases: $(CLOCK_PLACED_DEF) $(CLOCK_INPUT_DEF) $(KIT)/approved_cells.txt
	$(call clock_insertion,$(CLOCK_PLACED_DEF),,no_tree)
	$(call clock_insertion,$(CLOCK_INPUT_DEF),$(CLOCK_INPUT_SPEF_SS),tight_limit,CLOCK_LIMIT=100)
	$(call clock_insertion,$(CLOCK_INPUT_DEF),$(CLOCK_INPUT_SPEF_SS),late_neighbours,CLOCK_NEIGHBOUR_DEPTH=600)
	@test "$$(cat $(CLOCK_DIR)/no_tree.status)" = 1 && grep -q '^CLOCK INSERTION FAIL: .* ps' $(CLOCK_DIR)/no_tree.log
	@test "$$(cat $(CLOCK_DIR)/tight_limit.status)" = 1 && grep -q 'over 100.0 ps' $(CLOCK_DIR)/tight_limit.log
	@test "$$(cat $(CLOCK_DIR)/late_neighbours.status)" = 1 && \
		grep -q '^PORT BOUNDARY FAIL at SS: .*smp_ setup -.*dec_ hold -' $(CLOCK_DIR)/late_neighbours.log

# The same check with the 850 MHz grade's constraints.
clock-insertion-850:
	$(MAKE) clock-insertion CLOCK_SDC=$(SDC_FUNC_850) CLOCK_DIR=$(OWNCHECK)/clock_850

.PHONY: clock-insertion clock-insertion-850 clock-insertion-cases

# SCAN SHIFT
SCAN_DIR := $(OWNCHECK)/scan
SCAN_NETLIST ?= $(FLOW)/final/tjd.v
SCAN_CHAINS ?= $(FLOW)/scan_chains.txt
SCAN_CASES := $(SCAN_DIR)/cases

# $(call scan_shift,NETLIST,CHAINS,NAME)
define scan_shift
python3 scripts/scan_shift.py --netlist $(1) --chains $(2) --macro-models $(MACRO_MODELS) --work $(SCAN_DIR)/$(3) \
	-- $(call scan_sim,$(SCAN_DIR)/$(3)/files.f)
endef

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_CHAINS),flow)

# A small netlist of sixteen chains must pass, and the same with one chain
# cut short must fail.
scan-shift-cases:
	python3 $(OWNCHECK_CASES)/make_scan_cases.py --out $(SCAN_CASES)
	$(call scan_shift,$(SCAN_CASES)/small.v,$(SCAN_CASES)/small_chains.txt,small)
	$(call scan_shift,$(SCAN_CASES)/small_broken.v,$(SCAN_CASES)/small_chains.txt,small_broken); test $$? -eq 1

scan-shift-flow-cases: $(SCAN_NETLIST) $(SCAN_CHAINS)
	python3 $(OWNCHECK_CASES)/make_scan_cases.py --out $(SCAN_CASES) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS)
	$(call scan_shift,$(SCAN_CASES)/flow_broken.v,$(SCAN_CHAINS),flow_broken); test $$? -eq 1

.PHONY: scan-shift scan-shift-cases scan-shift-flow-cases

# PIN POSITIONS
# The committed LEF abstract, which the rebuilt check holds equal to the one built from the layout,
# has every signal pin where flow/pins.tcl (release 1.0's positions) puts it.
check-pins:
	python3 scripts/pin_positions.py --check flow/pins.tcl views/tjd.lef

.PHONY: check-pins

# SPARE CELLS
SPARE_DIR := $(BUILD)/spares
SPARE_DEF ?= $(FLOW)/final/tjd.def
SPARE_SETTINGS := flow/settings.tcl
SPARE_CASES := $(BUILD)/cases/spares
SPARE_BAD_CASES := cluster_removed floating_input not_fixed wrong_master output_connected macro_overlap unnamed_spare \
	flop_ungated

# The spares that the patches name are the used ones. Give PATCH= for a layout without a patch.
SPARE_PATCHES = $(foreach patch,$(PATCH),--patch $(patch))

# $(call spare_check,DEF,REPORT,PATCH OPTIONS)
spare_check = python3 scripts/spare_report.py --settings $(SPARE_SETTINGS) --kit $(KIT) --def $(1) --out $(2) $(3)

# Selection needs the viewer, which runs offscreen and must not be left waiting.
SPARE_PICTURE_CMD = QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui -no_init -exit

# The report is written whatever the check finds, and only a layout or
# setting that cannot be read stops it.
spare-report: $(SPARE_DEF) $(PATCH) $(KIT)/approved_cells.txt
	@mkdir -p $(SPARE_DIR)
	$(call spare_check,$(SPARE_DEF),$(SPARE_DIR)/report.txt,$(SPARE_PATCHES)) || test $$? -eq 1
	PICTURE_DEF=$(SPARE_DEF) PICTURE_PNG=$(SPARE_DIR)/spares.png KIT_DIR=$(KIT) \
		$(SPARE_PICTURE_CMD) scripts/spare_picture.tcl > $(SPARE_DIR)/picture.log 2>&1 \
		|| { tail -20 $(SPARE_DIR)/picture.log; exit 1; }
	$(PALETTE_CMD)$(SPARE_DIR)/spares.png >> $(SPARE_DIR)/picture.log 2>&1

check-spares: $(SPARE_DEF) $(PATCH) $(KIT)/approved_cells.txt
	$(call spare_check,$(SPARE_DEF),$(SPARE_DIR)/report.txt,$(SPARE_PATCHES))

# The layout must pass with its patches, and each case derived from it must
# fail with its own finding (exit 1), not a crash. A case that comes with
# its own patch (a copy with one used spare left out) is checked with that
# one alone.
check-spares-cases: $(SPARE_DEF) $(PATCH) $(KIT)/approved_cells.txt
	@mkdir -p $(SPARE_CASES)
	$(call spare_check,$(SPARE_DEF),$(SPARE_CASES)/good.txt,$(SPARE_PATCHES)) > $(SPARE_CASES)/good.log 2>&1 \
		|| { grep -E '^(FAIL|spare check)' $(SPARE_CASES)/good.log; exit 1; }
	python3 tests/cases/spares/make_cases.py --def $(SPARE_DEF) --kit $(KIT) --out $(SPARE_CASES) $(SPARE_PATCHES)
	@for case in $(SPARE_BAD_CASES); do \
		patches="$(SPARE_PATCHES)"; \
		test -f $(SPARE_CASES)/$$case.patch && patches="--patch $(SPARE_CASES)/$$case.patch"; \
		$(call spare_check,$(SPARE_CASES)/$$case.def,$(SPARE_CASES)/$$case.txt,$$patches) > $(SPARE_CASES)/$$case.log 2>&1; \
		status=$$?; \
		echo "$$case: exit $$status, $$(grep '^FAIL' $(SPARE_CASES)/$$case.log | grep -m1 -E -f $(SPARE_CASES)/$$case.expect)"; \
		test $$status -eq 1 && grep -q -E -f $(SPARE_CASES)/$$case.expect $(SPARE_CASES)/$$case.log \
			|| { echo "bad case $$case was not caught"; exit 1; }; \
	done

.PHONY: spare-report check-spares check-spares-cases

# TIMED ENDPOINTS AGAINST AN EARLIER LAYOUT
# ENDPOINTS_BEFORE and ENDPOINTS_AFTER are sign-off output folders with the timing group run.
# A lost endpoint that is not a spare flop's scan input, or one after a spare flop, fails.
ENDPOINTS_BEFORE ?=
ENDPOINTS_AFTER ?= $(SIGNOFF_OUT)/$(TOP)
ENDPOINTS_CASES := tests/cases/endpoints

endpoint-diff:
	@test -n "$(ENDPOINTS_BEFORE)" || { echo "ENDPOINTS_BEFORE, the earlier sign-off run, is not set"; exit 1; }
	@mkdir -p $(OWNCHECK)
	python3 scripts/endpoint_diff.py --before $(ENDPOINTS_BEFORE) --after $(ENDPOINTS_AFTER) \
		--netlist $(LAYOUT_NETLIST) --list $(OWNCHECK)/endpoints.tsv

endpoint-diff-cases:
	@mkdir -p $(OWNCHECK)
	python3 scripts/endpoint_diff.py --before $(ENDPOINTS_CASES)/before --after $(ENDPOINTS_CASES)/after \
		--netlist $(ENDPOINTS_CASES)/netlist.v --modes func > $(OWNCHECK)/endpoints_case.log; status=$$?; \
		cat $(OWNCHECK)/endpoints_case.log; \
		test $$status -eq 1 && grep -q '^ENDPOINTS FAIL: 1 lost' $(OWNCHECK)/endpoints_case.log

.PHONY: endpoint-diff endpoint-diff-cases

# ALL OWN CHECKS
# Utilization, outline and pin sides are held by the floorplan check.
owncheck: xprop scan-shift clock-insertion clock-insertion-850 check-floorplan check-pins check-spares
owncheck-cases: xprop-cases scan-shift-cases endpoint-diff-cases
owncheck-flow-cases: scan-shift-flow-cases clock-insertion-cases check-spares-cases

.PHONY: owncheck owncheck-cases owncheck-flow-cases
