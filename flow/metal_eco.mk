# METAL-ONLY ECO
# A patch of connections on spare cells, routed on the base layout with
# every other wire held, into $(BUILD)/metal_eco/NAME/ for the patch NAME.
PATCH ?= eco/flush_cut.patch
METAL_ECO_BASE ?= $(BASE_DEF)
METAL_ECO_NAME = $(basename $(notdir $(PATCH)))
METAL_ECO_DIR = $(BUILD)/metal_eco/$(METAL_ECO_NAME)
METAL_ECO_BASE_DIR = $(BUILD)/metal_eco/base_timing
METAL_ECO_SCRIPTS := flow/metal_eco.tcl flow/def_splice.py flow/gds.py
METAL_ECO_ENV = KIT_DIR=$(KIT) FLOW_BUILD=$(FLOW) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT)

# $(call metal_eco_step,STEP,FOLDER,LOG,VARIABLES)
define metal_eco_step
$(METAL_ECO_ENV) METAL_ECO_STEP=$(1) METAL_ECO_DIR=$(2) $(4) $(PNR_CMD) flow/metal_eco.tcl > $(2)/$(3).log 2>&1 \
	|| { tail -30 $(2)/$(3).log; exit 1; }
endef

# BASE TIMING
$(eval $(call content_stamp,metal-eco-base,$(METAL_ECO_BASE) $(METAL_ECO_SCRIPTS) $(FLOW_SETTINGS) $(SDC_FILES),$(METAL_ECO_BASE),$(STAMPS)/kit.hash))

$(METAL_ECO_BASE_DIR)/timing.txt: $(STAMPS)/metal-eco-base.hash $(METAL_ECO_BASE) $(KIT)/approved_cells.txt
	rm -rf $(@D)
	@mkdir -p $(@D)
	$(call metal_eco_step,check,$(@D),check,METAL_ECO_DEF=$(METAL_ECO_BASE))

# ROUTE
$(eval $(call content_stamp,metal-eco-$(METAL_ECO_NAME),$(PATCH) $(METAL_ECO_BASE) $(METAL_ECO_SCRIPTS) $(FLOW_SETTINGS) $(SDC_FILES),$(PATCH) $(METAL_ECO_BASE),$(STAMPS)/kit.hash))

$(METAL_ECO_DIR)/routed.def: $(STAMPS)/metal-eco-$(METAL_ECO_NAME).hash $(METAL_ECO_BASE) $(KIT)/approved_cells.txt
	rm -rf $(@D)
	@mkdir -p $(@D)
	$(call metal_eco_step,route,$(@D),route,METAL_ECO_BASE=$(METAL_ECO_BASE) METAL_ECO_PATCH=$(PATCH))

# SPLICE
$(METAL_ECO_DIR)/tjd.def: $(METAL_ECO_DIR)/routed.def
	python3 flow/def_splice.py --base $(METAL_ECO_BASE) --routed $< --nets $(@D)/touched_nets.txt --out $@

$(METAL_ECO_DIR)/tjd.gds: $(METAL_ECO_DIR)/tjd.def
	klayout -zz -r flow/gds.py -rd def_file=$< -rd out=$@ -rd kit=$(KIT) -rd platform=$(PLATFORM) \
		> $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

# CHECK
$(METAL_ECO_DIR)/report.txt: $(METAL_ECO_DIR)/tjd.def $(METAL_ECO_DIR)/tjd.gds $(METAL_ECO_BASE_DIR)/timing.txt
	$(call metal_eco_step,check,$(@D),check,METAL_ECO_DEF=$(@D)/tjd.def METAL_ECO_BEFORE=$(METAL_ECO_BASE_DIR)/timing.txt)

$(METAL_ECO_DIR)/tjd.v: $(METAL_ECO_DIR)/report.txt

metal-eco: $(METAL_ECO_DIR)/report.txt
	@cat $<

.PHONY: metal-eco

# SIGN-OFF OF A PATCH
# The patch's own sign-off configuration (signoff/tjd_NAME.toml), which records its figures in
# runs/signoff.csv, then the project's own checks on the
# patched netlist and layout, the clock check on that run's extraction. The spare check is left out,
# since a patch uses spares.
METAL_ECO_SIGNOFF = $(SIGNOFF_OUT)/$(TOP)_$(METAL_ECO_NAME)
METAL_ECO_OWNCHECK = $(METAL_ECO_DIR)/owncheck

metal-eco-signoff: $(METAL_ECO_DIR)/report.txt
	signoff run signoff/$(TOP)_$(METAL_ECO_NAME).toml --record --out $(METAL_ECO_SIGNOFF)
	$(MAKE) metal-eco-owncheck PATCH=$(PATCH) METAL_ECO_BASE=$(METAL_ECO_BASE)

metal-eco-owncheck: $(METAL_ECO_DIR)/report.txt
	$(MAKE) scan-shift SCAN_NETLIST=$(METAL_ECO_DIR)/tjd.v OWNCHECK=$(METAL_ECO_OWNCHECK)
	$(MAKE) clock-insertion CLOCK_INPUT_DEF=$(METAL_ECO_DIR)/tjd.def OWNCHECK=$(METAL_ECO_OWNCHECK) \
		$(foreach corner,SS FF TT,CLOCK_INPUT_SPEF_$(corner)=$(METAL_ECO_SIGNOFF)/parasitics/$(corner).spef)

.PHONY: metal-eco-signoff metal-eco-owncheck
