include tools/checks.mk

OWNCHECK := $(BUILD)/owncheck
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CASES := tests/cases/owncheck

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
	scripts/xprop_check.sh --work $(XPROP_DIR)/primed_reset --patch $(CASES)/xprop_primed_reset.patch \
		$(XPROP_SOURCES) -- $(call xprop_sim,$(XPROP_DIR)/primed_reset/files.f) \
		> $(XPROP_DIR)/primed_reset.verdict; status=$$?; cat $(XPROP_DIR)/primed_reset.verdict; \
		test $$status -eq 1 && grep -q 'unknown control samples' $(XPROP_DIR)/primed_reset.verdict

.PHONY: xprop xprop-cases
