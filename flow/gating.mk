# ============================================================================
# gating.mk : clock gating share and enable groups
# ============================================================================

.PHONY: gating enable-groups gating-tests

# Regression floor for the whole lane, in percent of flops
GATING_MIN_SHARE := 90
GATING_CASES     := $(BUILD)/cases/clock_gating

gating: synth
	python3 scripts/clock_gating.py $(NETLIST) --min-share $(GATING_MIN_SHARE) \
	    --out $(SYNTH_DIR)/gating_by_unit.txt

# RTL groups on a shared load enable whose clock is not gated
enable-groups:
	python3 scripts/enable_groups.py --ungated --work $(BUILD)/enable_groups \
	    --out $(BUILD)/enable_groups/ungated.txt

# The check passes on the synthesized netlist and fails on each bad input
gating-tests: synth
	python3 scripts/clock_gating.py $(NETLIST) --min-share $(GATING_MIN_SHARE) > /dev/null
	python3 tests/cases/clock_gating/make_inputs.py $(NETLIST) $(GATING_CASES)
	python3 scripts/clock_gating.py $(GATING_CASES)/ungated.v --min-share $(GATING_MIN_SHARE) > /dev/null; test $$? -eq 1
	python3 scripts/clock_gating.py $(GATING_CASES)/tied.v --min-share $(GATING_MIN_SHARE) > /dev/null; test $$? -eq 1
	python3 scripts/clock_gating.py $(GATING_CASES)/truncated.v; test $$? -eq 1
	python3 scripts/clock_gating.py $(GATING_CASES)/unparsed.v; test $$? -eq 1
	python3 scripts/clock_gating.py $(GATING_CASES)/empty.v; test $$? -eq 1
	python3 scripts/clock_gating.py $(GATING_CASES)/binary.v; test $$? -eq 1
	python3 scripts/clock_gating.py $(GATING_CASES)/missing.v; test $$? -eq 1
	@echo "gating-tests PASS"
