# BENCH VECTORS

VECTOR_RUNS := workload gaps_fill zones regs resets extremes targets lookup zone_timing reset_edge short_gaps ahb_reset_busy
VECTOR_FILES := $(foreach run,$(VECTOR_RUNS),$(addprefix tests/cases/$(run)/,stim.hex dec.hex ahb.hex))
MODEL_SOURCES := model/tjd_model.py model/channel.py model/gen_vectors.py

.PHONY: vectors model-test

vectors: $(VECTOR_FILES)

$(VECTOR_FILES) &: $(MODEL_SOURCES)
	python3 model/gen_vectors.py --out tests/cases

# MODEL UNIT TESTS

model-test:
	python3 -m unittest discover -s model -t . -v
