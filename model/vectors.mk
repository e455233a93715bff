# BENCH VECTORS

VECTOR_RUNS := workload gaps_fill zones regs resets extremes targets lookup zone_timing reset_edge short_gaps ahb_reset_busy
VECTOR_RUNS += ahb_reset_status
VECTOR_RUNS += core_reset_samples
VECTOR_RUNS += zone_lookup zone_lookup_8
VECTOR_FILES := $(foreach run,$(VECTOR_RUNS),$(addprefix tests/cases/$(run)/,stim.hex dec.hex ahb.hex))
MODEL_SOURCES := model/tjd_model.py model/channel.py model/gen_vectors.py

# Checks named here still run and print, but their runs' vectors are written.
VECTOR_WAIVE ?=

.PHONY: vectors model-test

vectors: $(VECTOR_FILES)

# A run whose check fails gets no new vectors and fails the generator. The other runs' files are
# kept, which the project-wide delete on error would otherwise remove.
.PRECIOUS: $(VECTOR_FILES)

$(VECTOR_FILES) &: $(MODEL_SOURCES)
	python3 model/gen_vectors.py --out tests/cases $(addprefix --waive ,$(VECTOR_WAIVE))

# MODEL UNIT TESTS

model-test:
	python3 -m unittest discover -s model -t . -v
