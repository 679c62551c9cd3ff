# ============================================================================
# tests.mk
# Continuous integration checks
# ============================================================================

SIGNOFF_CI   := $(BUILD)/signoff-ci
SIGNOFF_JOBS ?= $(THREADS)

.PHONY: test test-model test-function test-partition test-early check-resets

# ---------------------------------------------------------------- entry
test: test-model check-resets test-function test-partition ci-flow test-early
	@echo "CI checks: model, crossing resets, bench, coverage and mutants at both levels, flow to global placement, early sign-off"

# ---------------------------------------------------------------- reference model
test-model:
	python3 -m unittest discover -s model -p 'test_*.py'

# ---------------------------------------------------------------- crossing resets
# The core side of every crossing must come from registers without an
# asynchronous set or clear, which zero-delay simulation cannot show.
check-resets:
	python3 scripts/checks/check_resets.py --work $(BUILD)/check-resets

# ---------------------------------------------------------------- testbench, coverage and mutants
test-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_CI)/$(TOP)

test-partition:
	signoff run signoff/$(PARTITION).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_CI)/$(PARTITION)

# ---------------------------------------------------------------- constraints before routing
# The partition is judged on the database that ci-flow placed. The top is
# judged on its synthesized netlist, which needs partition views: they are
# written from that same placed database, so CI never routes the partition.
test-early: ci-flow
	signoff run signoff/$(PARTITION).toml --early $(CI_BUILD)/$(PARTITION)/3_global.odb -j $(SIGNOFF_JOBS) --out $(SIGNOFF_CI)/$(PARTITION).early
	mkdir -p $(BUILD)/$(PARTITION)
	cp $(CI_BUILD)/$(PARTITION)/3_global.odb $(BUILD)/$(PARTITION)/3_global.odb
	$(MAKE) ABSTRACT_STAGE=3_global views
	$(MAKE) ABSTRACT_STAGE=3_global LEVEL=$(TOP) $(TOP).synth
	signoff run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/1_synth.v -j $(SIGNOFF_JOBS) --out $(SIGNOFF_CI)/$(TOP).early
