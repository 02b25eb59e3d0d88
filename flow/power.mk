# ============================================================================
# power.mk : sign-off power by class and unit
# ============================================================================

.PHONY: power-breakdown

POWER_TABLE   ?= $(BUILD)/signoff/power/instances.tsv
POWER_NETLIST ?= $(BUILD)/final.v
POWER_CLOCKS  := clk hclk
POWER_CASES   := $(BUILD)/cases/power_breakdown

power_breakdown = python3 scripts/power_breakdown.py --tech $(TECH_DIR)/tech.mk

# A bad case must fail with its own message, not merely fail
power_case = $(power_breakdown) --clock clk $(POWER_CASES)/$(1) $(POWER_CASES)/$(2) \
             > /dev/null 2> $(POWER_CASES)/$(basename $(1)).log; test $$? -eq 1 && \
             grep -q '$(3)' $(POWER_CASES)/$(basename $(1)).log

# The table of the last sign-off run, then the cases on which it must fail
power-breakdown: tech
	$(power_breakdown) $(addprefix --clock ,$(POWER_CLOCKS)) $(POWER_TABLE) $(POWER_NETLIST) \
	    --out $(BUILD)/power_breakdown.rst > /dev/null
	python3 tests/cases/power_breakdown/make_inputs.py $(POWER_CASES)
	$(power_breakdown) --clock clk $(POWER_CASES)/good.tsv $(POWER_CASES)/netlist.v > /dev/null
	$(call power_case,unparsed.tsv,netlist.v,unparsed line)
	$(call power_case,mismatch.tsv,netlist.v,is not the sum of its parts)
	$(call power_case,columns.tsv,netlist.v,missing leakage_w)
	$(call power_case,lacking.tsv,netlist.v,not in the table)
	$(call power_case,foreign.tsv,foreign.v,no Liberty cell for sky130_fd_sc_hs__buf_1)
	$(call power_case,absent.tsv,netlist.v,cannot read the power table)
	@echo "power-breakdown: written to $(BUILD)/power_breakdown.rst, and every bad case failed"
