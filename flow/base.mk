# BASE LAYOUT
# Release 1.3 changes the routed layout of release 1.2 in metal only. That layout is rebuilt from
# release 1.2's own RTL, constraints, flow scripts and settings, in a checkout of its commit under
# the build folder, with its own build folder inside it.
BASE_COMMIT := 05393a2
BASE_DIR := $(BUILD)/base
BASE_SOURCE := $(BASE_DIR)/source
BASE_FLOW := $(BASE_SOURCE)/build/flow
BASE_DEF := $(BASE_FLOW)/final/tjd.def
BASE_GDS := $(BASE_FLOW)/final/tjd.gds
BASE_NETLIST := $(BASE_FLOW)/final/tjd.v
BASE_PLACED_DEF := $(BASE_FLOW)/6_place.def
BASE_CHAINS := $(BASE_FLOW)/scan_chains.txt

# The commit alone decides the base, so the stamp holds no file.
$(eval $(call content_stamp,base,/dev/null,$(BASE_COMMIT)))

# The checkout needs the commit in the clone's history; a shallow clone stops here.
$(BASE_DIR)/checkout.txt: $(STAMPS)/base.hash
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null \
		|| { echo "commit $(BASE_COMMIT) of release 1.2 is not in this clone; fetch its history"; exit 1; }
	rm -rf $(BASE_SOURCE)
	@mkdir -p $(BASE_SOURCE)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SOURCE)
	git rev-parse $(BASE_COMMIT) > $@

$(BASE_DEF) $(BASE_GDS) $(BASE_NETLIST) $(BASE_PLACED_DEF) $(BASE_CHAINS) &: $(BASE_DIR)/checkout.txt
	$(MAKE) -C $(BASE_SOURCE) flow > $(BASE_DIR)/flow.log 2>&1 || { tail -40 $(BASE_DIR)/flow.log; exit 1; }

base: $(BASE_DEF) $(BASE_GDS)

.PHONY: base

# Another build of the same commit, elsewhere, must give the same layout: the DEF byte for byte and
# the GDS record for record, the dates of writing aside.
base-compare: $(BASE_DEF) $(BASE_GDS)
	@test -n "$(BASE_REFERENCE)" || { echo "set BASE_REFERENCE to the final folder of another build of $(BASE_COMMIT)"; exit 1; }
	cmp $(BASE_DEF) $(BASE_REFERENCE)/tjd.def
	python3 scripts/gds_compare.py $(BASE_GDS) $(BASE_REFERENCE)/tjd.gds

.PHONY: base-compare
