# LAYOUT
FLOW := $(BUILD)/flow
FLOW_SETTINGS := flow/settings.tcl flow/reports.tcl
FLOW_ENV = NETLIST=$(SYNTH_NETLIST) KIT_DIR=$(KIT) FLOW_BUILD=$(FLOW) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) \
	CLOCK_TREE_OPTIONS='$(CLOCK_TREE_OPTIONS)'
PICTURE_CMD = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
PALETTE_CMD = klayout -zz -r flow/palette.py -rd picture=

# $(call run_stage,SCRIPT)
define run_stage
@mkdir -p $(FLOW)
$(FLOW_ENV) $(PNR_CMD) flow/$(1).tcl > $(FLOW)/$(1).log 2>&1 || { tail -40 $(FLOW)/$(1).log; exit 1; }
endef

# FLOORPLAN
$(eval $(call content_stamp,floorplan,flow/floorplan.tcl flow/pins.tcl $(FLOW_SETTINGS) $(SYNTH_NETLIST),$(FLOW_ENV),$(STAMPS)/kit.hash))

$(FLOW)/1_floorplan.odb: $(STAMPS)/floorplan.hash $(SYNTH_NETLIST)
	$(call run_stage,floorplan)

# SCAN FLOPS
$(eval $(call content_stamp,scan-swap,flow/scan_swap.tcl $(FLOW_SETTINGS),,$(STAMPS)/floorplan.hash))

$(FLOW)/2_scan_swap.odb: $(STAMPS)/scan-swap.hash $(FLOW)/1_floorplan.odb
	$(call run_stage,scan_swap)

# POWER GRID
$(eval $(call content_stamp,pdn,flow/pdn.tcl $(FLOW_SETTINGS),,$(STAMPS)/scan-swap.hash))

$(FLOW)/3_pdn.odb: $(STAMPS)/pdn.hash $(FLOW)/2_scan_swap.odb
	$(call run_stage,pdn)

# GLOBAL PLACEMENT
$(eval $(call content_stamp,global-place,flow/global_place.tcl $(FLOW_SETTINGS) $(SDC_FILES),,$(STAMPS)/pdn.hash))

$(FLOW)/4_global_place.odb: $(STAMPS)/global-place.hash $(FLOW)/3_pdn.odb
	$(call run_stage,global_place)

# SPARE CELLS
$(eval $(call content_stamp,spares,flow/spares.tcl $(FLOW_SETTINGS),,$(STAMPS)/global-place.hash))

$(FLOW)/4_spares.odb: $(STAMPS)/spares.hash $(FLOW)/4_global_place.odb
	$(call run_stage,spares)

# SCAN CHAINS
$(eval $(call content_stamp,scan-stitch,flow/scan_stitch.tcl $(FLOW_SETTINGS),,$(STAMPS)/spares.hash))

$(FLOW)/5_scan_stitch.odb: $(STAMPS)/scan-stitch.hash $(FLOW)/4_spares.odb
	$(call run_stage,scan_stitch)

# PLACEMENT
$(eval $(call content_stamp,place,flow/place.tcl flow/maps.py $(FLOW_SETTINGS) $(SDC_FILES),,$(STAMPS)/scan-stitch.hash))

$(FLOW)/6_place.odb: $(STAMPS)/place.hash $(FLOW)/5_scan_stitch.odb
	$(call run_stage,place)
	python3 flow/maps.py $(FLOW)/reports/place
	PICTURE_DEF=$(FLOW)/6_place.def PICTURE_PNG=$(FLOW)/reports/place/layout.png KIT_DIR=$(KIT) \
		$(PICTURE_CMD) flow/picture.tcl > $(FLOW)/picture_place.log 2>&1
	$(PALETTE_CMD)$(FLOW)/reports/place/layout.png >> $(FLOW)/picture_place.log 2>&1

$(FLOW)/6_place.v $(FLOW)/6_place.def: $(FLOW)/6_place.odb

# CLOCK TREE
$(eval $(call content_stamp,cts,flow/cts.tcl flow/tree.tcl $(FLOW_SETTINGS) $(SDC_FILES),$(CLOCK_TREE_OPTIONS),$(STAMPS)/place.hash))

$(FLOW)/7_cts.odb: $(STAMPS)/cts.hash $(FLOW)/6_place.odb
	$(call run_stage,cts)

# SHIFT HOLD
$(eval $(call content_stamp,scan-hold,flow/scan_hold.tcl $(FLOW_SETTINGS) $(SDC_FILES),,$(STAMPS)/cts.hash))

$(FLOW)/7_scan_hold.odb: $(STAMPS)/scan-hold.hash $(FLOW)/7_cts.odb
	$(call run_stage,scan_hold)

# ROUTING
$(eval $(call content_stamp,route,flow/route.tcl $(FLOW_SETTINGS) $(SDC_FILES),,$(STAMPS)/scan-hold.hash))

$(FLOW)/8_route.odb: $(STAMPS)/route.hash $(FLOW)/7_scan_hold.odb
	$(call run_stage,route)
	python3 flow/maps.py $(FLOW)/reports/route

# ECO
$(eval $(call content_stamp,eco,flow/eco.tcl flow/tree.tcl $(FLOW_SETTINGS) $(SDC_FILES),,$(STAMPS)/route.hash))

$(FLOW)/9_eco.odb: $(STAMPS)/eco.hash $(FLOW)/8_route.odb
	$(call run_stage,eco)

# FINISH
$(eval $(call content_stamp,finish,flow/finish.tcl flow/gds.py $(FLOW_SETTINGS) $(SDC_FILES),,$(STAMPS)/eco.hash))

$(FLOW)/final/tjd.def: $(STAMPS)/finish.hash $(FLOW)/9_eco.odb
	$(call run_stage,finish)

$(FLOW)/final/tjd.v $(FLOW)/final/tjd.spef $(FLOW)/final/tjd.lef: $(FLOW)/final/tjd.def

$(FLOW)/final/tjd.gds: $(FLOW)/final/tjd.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(FLOW)/final/tjd.def -rd out=$@ -rd kit=$(KIT) -rd platform=$(PLATFORM) \
		> $(FLOW)/gds.log 2>&1 || { tail -20 $(FLOW)/gds.log; exit 1; }
	PICTURE_DEF=$(FLOW)/final/tjd.def PICTURE_PNG=$(FLOW)/reports/final/layout.png KIT_DIR=$(KIT) \
		$(PICTURE_CMD) flow/picture.tcl > $(FLOW)/picture_final.log 2>&1
	$(PALETTE_CMD)$(FLOW)/reports/final/layout.png >> $(FLOW)/picture_final.log 2>&1

# CHECKS
# The release checks the placement of its base layout, which the metal-only patch keeps.
FLOORPLAN_DEF ?= $(FLOW)/6_place.def
FLOORPLAN_CHAINS ?= $(FLOW)/scan_chains.txt

check-floorplan: $(FLOORPLAN_DEF)
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --kit $(KIT) --def $(FLOORPLAN_DEF) \
		--chains $(FLOORPLAN_CHAINS)

# The good case must pass, and each bad case must fail with a finding (exit 1), not a crash.
FLOORPLAN_CASES := $(BUILD)/cases/floorplan

check-floorplan-cases: $(KIT)/approved_cells.txt
	python3 tests/cases/floorplan/make_cases.py --settings flow/settings.tcl --out $(FLOORPLAN_CASES)
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --kit $(KIT) \
		--def $(FLOORPLAN_CASES)/good.def --chains $(FLOORPLAN_CASES)/good_chains.txt
	for case in outline macro pin keepout chain layer; do \
		python3 scripts/check_floorplan.py --settings flow/settings.tcl --kit $(KIT) \
			--def $(FLOORPLAN_CASES)/$$case.def --chains $(FLOORPLAN_CASES)/$${case}_chains.txt; \
		test $$? -eq 1 || { echo "bad case $$case was not caught"; exit 1; }; \
	done

# RESULTS FOR OTHER TARGETS
FLOW_NETLIST := $(FLOW)/6_place.v
FLOW_PLACED_DEF := $(FLOW)/6_place.def
FLOW_FINAL_DEF := $(FLOW)/final/tjd.def
FLOW_GDS := $(FLOW)/final/tjd.gds

# Another build of the same commit, elsewhere, must give the same layout: the DEF byte for byte and
# the GDS record for record, the dates of writing aside.
layout-compare: $(FLOW_FINAL_DEF) $(FLOW_GDS)
	@test -n "$(LAYOUT_REFERENCE)" || { echo "set LAYOUT_REFERENCE to the final folder of another build"; exit 1; }
	cmp $(FLOW_FINAL_DEF) $(LAYOUT_REFERENCE)/tjd.def
	python3 scripts/gds_compare.py $(FLOW_GDS) $(LAYOUT_REFERENCE)/tjd.gds

floorplan: $(FLOW)/3_pdn.odb
place: $(FLOW)/6_place.odb check-floorplan
cts: $(FLOW)/7_cts.odb
route: $(FLOW)/8_route.odb
eco: $(FLOW)/9_eco.odb
finish: $(FLOW_FINAL_DEF) $(FLOW_GDS)
flow: place finish

.PHONY: floorplan place cts route eco finish flow layout-compare check-floorplan check-floorplan-cases

# POWER ESTIMATE BEFORE ROUTING
# The bench's workload runs on the netlist of a stage before routing (by default the one after the
# clock tree and the shift-hold repair), and flow/power.tcl estimates that stage's power at the
# typical corner with placement parasitics, adding each SRAM's specified 1.2 mW as sign-off does.
# It judges a change before routing; sign-off's power check judges the routed layout. Most of its
# 25 minutes or so go into building the simulation, which traces every net.
POWER_STAGE ?= 7_scan_hold
POWER_DIR = $(FLOW)/power
POWER_KIT_MODELS = $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 \
	SEQ_RVT_TT_220101,$(PLATFORM)/verilog/stdcell/asap7sc7p5t_$(group).v)
POWER_ENV = POWER_STAGE=$(POWER_STAGE) POWER_DIR=$(POWER_DIR) $(FLOW_ENV)

$(POWER_DIR)/$(POWER_STAGE).v: $(FLOW)/$(POWER_STAGE).odb flow/power.tcl
	@mkdir -p $(POWER_DIR)
	$(POWER_ENV) POWER_STEP=netlist $(PNR_CMD) flow/power.tcl > $(POWER_DIR)/netlist.log 2>&1 \
		|| { tail -20 $(POWER_DIR)/netlist.log; exit 1; }

# The kit's cell models are RVT; copies renamed to LVT and SLVT serve those cells.
$(POWER_DIR)/models/done: $(POWER_KIT_MODELS)
	@mkdir -p $(@D)
	for model in $(POWER_KIT_MODELS); do for vt in R L SL; do \
		sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$vt-$$(basename $$model); \
	done; done
	touch $@

# Nets named with a leading underscore are traced too, or most of the netlist's wires would be left out.
$(POWER_DIR)/obj/power_harness: $(POWER_DIR)/$(POWER_STAGE).v $(POWER_DIR)/models/done $(MACRO_MODELS) \
		$(BENCH_SOURCES) tests/power/power_harness.sv
	$(SIM_VERILATE) --binary --timing -j $(THREADS) --timescale 1ns/1ps --trace-saif --trace-underscore \
		-Wno-fatal -Wno-lint -Wno-style --top-module power_harness -Mdir $(POWER_DIR)/obj -o power_harness \
		$(POWER_DIR)/$(POWER_STAGE).v $(MACRO_MODELS) $(BENCH_SOURCES) tests/power/power_harness.sv \
		$$(for model in $(POWER_DIR)/models/*.v; do printf -- '-v %s ' $$model; done) > $(POWER_DIR)/build.log 2>&1 \
		|| { tail -30 $(POWER_DIR)/build.log; exit 1; }

$(POWER_DIR)/workload.saif: $(POWER_DIR)/obj/power_harness
	$(POWER_DIR)/obj/power_harness +test=workload +period_ns=$(BENCH_PERIOD_NS) +cases=tests/cases \
		+saif=$@ > $(POWER_DIR)/workload.log 2>&1 || { tail -20 $(POWER_DIR)/workload.log; exit 1; }
	@test "$$(grep -v '^- ' $(POWER_DIR)/workload.log | tail -n 1)" = "BENCH PASS" \
		|| { echo "the workload failed on the netlist of $(POWER_STAGE)"; rm -f $@; exit 1; }

power-estimate: $(POWER_DIR)/workload.saif
	$(POWER_ENV) POWER_STEP=report POWER_SAIF=$< $(PNR_CMD) flow/power.tcl > $(POWER_DIR)/report.log 2>&1 \
		|| { tail -20 $(POWER_DIR)/report.log; exit 1; }
	@cat $(POWER_DIR)/$(POWER_STAGE).txt

.PHONY: power-estimate
