# HAND-OFF VIEWS
HANDOFF := $(BUILD)/handoff
HANDOFF_DEF ?= $(FLOW_FINAL_DEF)
HANDOFF_GDS ?= $(FLOW_GDS)
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_INPUTS = $(HANDOFF_DEF) flow/handoff.tcl $(FLOW_SETTINGS) $(KIT)/approved_cells.txt
HANDOFF_ENV = HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_DIR=$(HANDOFF) KIT_DIR=$(KIT) FLOW_BUILD=$(FLOW)

# $(call run_handoff,SCRIPT,LOG,SETTINGS)
define run_handoff
@mkdir -p $(HANDOFF)/logs
$(HANDOFF_ENV) $(3) $(PNR_CMD) flow/handoff/$(1).tcl > $(HANDOFF)/logs/$(2).log 2>&1 || { tail -20 $(HANDOFF)/logs/$(2).log; exit 1; }
endef

# GDS
$(HANDOFF)/tjd.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT AND NETLISTS
$(HANDOFF)/tjd.lef $(HANDOFF)/tjd.v $(HANDOFF)/tjd_power.v &: flow/handoff/abstract.tcl $(HANDOFF_INPUTS)
	$(call run_handoff,abstract,abstract)

# MODEL CONSTRAINTS
# The timing models read the functional constraints without port drivers, whose delay would enter
# every arc, and without case analysis, so that the arcs of both modes stay in the model.
VIEW_SDC := $(addprefix $(HANDOFF)/view/,$(notdir $(SDC_FILES)))

$(HANDOFF)/view/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	{ echo '# Generated from $< by flow/handoff.mk.'; sed -e '/^set_driving_cell/d' -e '/^set_case_analysis/d' $<; } > $@

# PARASITICS AND TIMING MODELS
$(HANDOFF)/tjd_%.spef $(HANDOFF)/tjd_%.lib: flow/handoff/corner.tcl $(VIEW_SDC) $(HANDOFF_INPUTS)
	$(call run_handoff,corner,corner_$*,CORNER=$* VIEW_SDC=$(HANDOFF)/view/$(notdir $(SDC_FUNC)))

# CONSTRAINTS BY MODE
# The port delays are resolved by the timer that signs off, one corner to a session as it does,
# because the router's timer finds another mean clock arrival in the shift mode, and with it other
# reference registers. Setup binds at the slow corner and hold at the fast one, so the -max delays come from
# the slow session and the -min delays from the fast one.
TIMER_CMD := sta -no_init -exit

# $(call resolve_sdc,MODE,CORNER,CELLS)
resolve_sdc = MODE=$(1) CORNER=$(2) MODE_SDC=constraints/$(1).sdc CELLS="$(3)" NETLIST=$(HANDOFF)/tjd.v \
	SPEF=$(HANDOFF)/tjd_$(2).spef OUT=$(HANDOFF)/sdc/$(1)_$(2).sdc $(TIMER_CMD) flow/handoff/sdc.tcl \
	> $(HANDOFF)/logs/sdc_$(1)_$(2).log 2>&1 || { tail -20 $(HANDOFF)/logs/sdc_$(1)_$(2).log; exit 1; }

# The timer runs on one thread, so both corners run at once.
$(HANDOFF)/tjd_%.sdc: constraints/%.sdc flow/handoff/sdc.tcl $(SDC_FILES) $(HANDOFF)/tjd.v $(HANDOFF)/tjd_ss.spef $(HANDOFF)/tjd_ff.spef
	@mkdir -p $(HANDOFF)/sdc $(HANDOFF)/logs
	( $(call resolve_sdc,$*,ss,$(LIB_SS)) ) & slow=$$!; \
		( $(call resolve_sdc,$*,ff,$(LIB_FF)) ) || exit 1; \
		wait $$slow || exit 1
	{ echo '# Generated from $< on the routed layout by flow/handoff/sdc.tcl.'; \
		grep '^#' $(HANDOFF)/sdc/$*_ff.sdc; cat $(HANDOFF)/sdc/$*_ss.sdc; \
		grep -E '^set_(input|output)_delay .* -min ' $(HANDOFF)/sdc/$*_ff.sdc; } > $@

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,tjd.gds tjd.lef tjd.v tjd_power.v \
	$(foreach corner,$(HANDOFF_CORNERS),tjd_$(corner).spef tjd_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),tjd_$(mode).sdc))

handoff: $(HANDOFF_VIEWS)

# CHECKS
HANDOFF_CHECK = python3 flow/handoff/check_views.py --def $(HANDOFF_DEF) --netlist $(HANDOFF)/tjd.v \
	--work $(HANDOFF)/check --cells ss "$(LIB_SS)" --cells tt "$(LIB_TT)" --cells ff "$(LIB_FF)"
HANDOFF_GOOD = --lef $(HANDOFF)/tjd.lef \
	$(foreach corner,$(HANDOFF_CORNERS),--lib $(corner) $(HANDOFF)/tjd_$(corner).lib --spef $(corner) $(HANDOFF)/tjd_$(corner).spef) \
	--sdc func $(HANDOFF)/tjd_func.sdc $(SDC_FUNC) --sdc shift $(HANDOFF)/tjd_shift.sdc $(SDC_SHIFT)
HANDOFF_CASES := $(BUILD)/cases/handoff

# The views must pass, and each bad case must fail with a finding (exit 1), not a crash.
check-handoff: $(HANDOFF_VIEWS)
	$(HANDOFF_CHECK) $(HANDOFF_GOOD)
	python3 tests/cases/handoff/make_cases.py --views $(HANDOFF) --out $(HANDOFF_CASES) --sdc $(SDC_FUNC)
	for case in $$(cat $(HANDOFF_CASES)/cases.txt); do \
		$(HANDOFF_CHECK) $$(cat $(HANDOFF_CASES)/$$case.args) > $(HANDOFF_CASES)/$$case.log 2>&1; \
		test $$? -eq 1 || { cat $(HANDOFF_CASES)/$$case.log; echo "bad case $$case was not caught"; exit 1; }; \
		tail -1 $(HANDOFF_CASES)/$$case.log; \
	done

# Every session runs on the thread limit, so the sessions run one at a time.
.NOTPARALLEL: handoff check-handoff

.PHONY: handoff check-handoff
