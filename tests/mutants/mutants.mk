# OWN MUTANTS
# Each listed mutant is applied to a copy of the RTL and must fail one of its
# bench runs, unless the survivor list gives the reason why it cannot.
MUTANT_LISTS := tests/mutants/flush_cut.toml
MUTANT_LISTS += tests/mutants/ahb_reset.toml
MUTANT_LISTS += tests/mutants/core_reset.toml
MUTANT_LISTS += tests/mutants/zone_lookup.toml
MUTANT_SURVIVORS := tests/mutants/survivors.toml
MUTANT_DIR := $(BUILD)/mutants
MUTANT_TIMEOUT_S := 300
MUTANT_JOBS := $(shell expr $(THREADS) / $(or $(SIM_LIST_THREADS),1) \| 1)

define mutant_check
python3 tests/mutants/run_mutants.py $(addprefix --mutants ,$(1)) $(if $(2),--survivors $(2)) --rtl $(RTL_FILES) \
	--file-list $(BENCH_DIR)/files.f --sim "$(SIM_LIST_CMD)" --period-ns $(BENCH_PERIOD_NS) --jobs $(MUTANT_JOBS) \
	--timeout $(MUTANT_TIMEOUT_S) --work $(MUTANT_DIR)/$(3) --report $(MUTANT_DIR)/$(3).tsv
endef

mutant-check: $(BENCH_DIR)/files.f
	@mkdir -p $(MUTANT_DIR)
	$(call mutant_check,$(MUTANT_LISTS),$(MUTANT_SURVIVORS),flush_cut)

# A mutant that changes nothing survives, so the check must fail on it (exit 1).
mutant-check-case: $(BENCH_DIR)/files.f
	@mkdir -p $(MUTANT_DIR)
	$(call mutant_check,tests/cases/mutants/unchanged.toml,,unchanged); test $$? -eq 1

.PHONY: mutant-check mutant-check-case
