# METAL-ONLY ECO
# A patch of connections on spare cells, routed on the base layout with
# every other wire held, into $(BUILD)/metal_eco/NAME/ for the patch NAME.
# The base is the release layout of make flow; give PATCH=eco/NAME.patch.
PATCH ?=
METAL_ECO_BASE ?= $(FLOW_FINAL_DEF)
METAL_ECO_MAP ?=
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

# The stamps hash the base layout, which must therefore be built before them.
$(STAMPS)/metal-eco-base.hash $(STAMPS)/metal-eco-$(METAL_ECO_NAME).hash: $(METAL_ECO_BASE)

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

# PATHS OF THE PATCH
# The worst setup path at SS and hold path at FF through each touched net, in both modes, one corner
# and mode to a timer session, on the stage's extraction.
METAL_ECO_PATH_RUNS := func_ss func_ff shift_ss shift_ff

# The functional runs take the grade that the layout closes at.
METAL_ECO_SDC_func = $(SDC_FUNC)
METAL_ECO_SDC_shift = $(SDC_SHIFT)

# $(call metal_eco_paths,MODE,CORNER,CELLS)
metal_eco_paths = MODE=$(1) CORNER=$(2) MODE_SDC=$(METAL_ECO_SDC_$(1)) CELLS="$(3)" NETLIST=$(METAL_ECO_DIR)/tjd.v \
	SPEF=$(METAL_ECO_DIR)/tjd.spef NETS=$(METAL_ECO_DIR)/touched_nets.txt OUT=$(METAL_ECO_DIR)/paths_$(1)_$(2).txt \
	sta -no_init -exit flow/metal_eco_paths.tcl > $(METAL_ECO_DIR)/paths_$(1)_$(2).log 2>&1

$(METAL_ECO_DIR)/paths.txt: $(METAL_ECO_DIR)/report.txt flow/metal_eco_paths.tcl $(SDC_FILES)
	( $(call metal_eco_paths,func,ss,$(LIB_SS)) ) & a=$$!; ( $(call metal_eco_paths,func,ff,$(LIB_FF)) ) & b=$$!; \
		( $(call metal_eco_paths,shift,ss,$(LIB_SS)) ) & c=$$!; ( $(call metal_eco_paths,shift,ff,$(LIB_FF)) ) & d=$$!; \
		failed=0; for job in $$a $$b $$c $$d; do wait $$job || failed=1; done; \
		test $$failed -eq 0 || { tail -5 $(METAL_ECO_DIR)/paths_*.log; exit 1; }
	cat $(foreach run,$(METAL_ECO_PATH_RUNS),$(METAL_ECO_DIR)/paths_$(run).txt) > $@

metal-eco: $(METAL_ECO_DIR)/report.txt $(METAL_ECO_DIR)/paths.txt
	@cat $<
	@awk '$$5 != "-"' $(METAL_ECO_DIR)/paths.txt | sort -k5 -n | head -8

.PHONY: metal-eco

# SIGN-OFF OF A TRIAL PATCH
# A patch that is not released (the trial) has its own sign-off configuration (signoff/tjd_NAME.toml),
# which records its figures in runs/signoff.csv, then the project's own checks on the patched netlist
# and layout, the clock check on that run's extraction. The release patch is signed off by make signoff.
METAL_ECO_SIGNOFF = $(SIGNOFF_OUT)/$(TOP)_$(METAL_ECO_NAME)
METAL_ECO_OWNCHECK = $(METAL_ECO_DIR)/owncheck

# A base copied out of the flow brings its scan chains along, and the flow's own would be rebuilt.
METAL_ECO_CHAINS = $(firstword $(wildcard $(dir $(METAL_ECO_BASE))scan_chains.txt) $(SCAN_CHAINS))

metal-eco-signoff: $(METAL_ECO_DIR)/report.txt
	signoff run signoff/$(TOP)_$(METAL_ECO_NAME).toml --record --out $(METAL_ECO_SIGNOFF)
	$(MAKE) metal-eco-owncheck PATCH=$(PATCH) METAL_ECO_BASE=$(METAL_ECO_BASE)

metal-eco-owncheck: $(METAL_ECO_DIR)/report.txt
	$(MAKE) scan-shift SCAN_NETLIST=$(METAL_ECO_DIR)/tjd.v SCAN_CHAINS=$(METAL_ECO_CHAINS) OWNCHECK=$(METAL_ECO_OWNCHECK)
	$(MAKE) clock-insertion CLOCK_INPUT_DEF=$(METAL_ECO_DIR)/tjd.def OWNCHECK=$(METAL_ECO_OWNCHECK) \
		$(foreach corner,SS FF TT,CLOCK_INPUT_SPEF_$(corner)=$(METAL_ECO_SIGNOFF)/parasitics/$(corner).spef)

.PHONY: metal-eco-signoff metal-eco-owncheck

# PATCH AGAINST THE RTL
# The netlist that the stage writes from the patched layout must give every register of the
# synthesized netlist of the RTL its next state and clock enable, and every output its value, over
# random patterns. So must the base netlist with the patch applied. Each bad copy of the patch in
# tests/cases/eco/ must fail with its differences (exit 1), not with an error. A spare flop on a
# register's D and clock nets takes that register's state, and METAL_ECO_MAP names a spare that
# stands for a register of changed RTL. Sign-off's equiv check gives the proof.
METAL_ECO_BASE_NETLIST = $(basename $(METAL_ECO_BASE)).v
METAL_ECO_BAD_PATCHES = $(wildcard tests/cases/eco/$(METAL_ECO_NAME)_*.patch)
ECO_CONE = python3 scripts/eco_cone.py --lib $(KIT)/lib --hold scan_en=0
ECO_VERIFY = $(ECO_CONE) verify --new $(SYNTH_NETLIST) --ignore-output 'scan_out*' \
	$(addprefix --map ,$(METAL_ECO_MAP))

eco-verify: $(METAL_ECO_DIR)/tjd.v $(SYNTH_NETLIST) $(METAL_ECO_BASE_NETLIST) $(KIT)/approved_cells.txt
	@test -n "$(METAL_ECO_BAD_PATCHES)" || { echo "no bad copy of $(PATCH) in tests/cases/eco/"; exit 1; }
	$(ECO_VERIFY) --layout $(METAL_ECO_DIR)/tjd.v
	$(ECO_VERIFY) --layout $(METAL_ECO_BASE_NETLIST) --patch $(PATCH)
	@for bad in $(METAL_ECO_BAD_PATCHES); do \
		log=$(METAL_ECO_DIR)/$$(basename $$bad .patch).log; \
		$(ECO_VERIFY) --layout $(METAL_ECO_BASE_NETLIST) --patch $$bad > $$log 2>&1; status=$$?; \
		echo "$$bad: exit $$status, $$(tail -1 $$log)"; \
		test $$status -eq 1 && tail -1 $$log | grep -q '^PATCH FAIL' || { echo "bad copy $$bad was not caught"; exit 1; }; \
	done

.PHONY: eco-verify

# PICTURE OF A PATCH
# The spares that the patch names and the nets that it touched, over PATCH_PICTURE_AREA (um).
PATCH_PICTURE_AREA ?= 60 0 150 60

patch-picture: $(METAL_ECO_DIR)/report.txt
	PICTURE_DEF=$(METAL_ECO_DIR)/tjd.def PICTURE_PATCH=$(PATCH) PICTURE_NETS=$(METAL_ECO_DIR)/touched_nets.txt \
		PICTURE_AREA="$(PATCH_PICTURE_AREA)" PICTURE_PNG=$(METAL_ECO_DIR)/patch.png KIT_DIR=$(KIT) \
		$(SPARE_PICTURE_CMD) scripts/patch_picture.tcl > $(METAL_ECO_DIR)/picture.log 2>&1 \
		|| { tail -20 $(METAL_ECO_DIR)/picture.log; exit 1; }
	$(PALETTE_CMD)$(METAL_ECO_DIR)/patch.png >> $(METAL_ECO_DIR)/picture.log 2>&1

.PHONY: patch-picture
