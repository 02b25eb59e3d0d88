# ============================================================================
# power.mk : sign-off power by class and unit
# ============================================================================

.PHONY: power-breakdown

POWER_TABLE   ?= $(BUILD)/signoff/power/instances.tsv
POWER_NETLIST ?= $(BUILD)/final.v
POWER_CLOCKS  := clk hclk
POWER_OUT     ?= $(BUILD)/power_breakdown.rst
POWER_CASES   := $(BUILD)/cases/power_breakdown

power_breakdown = python3 scripts/power_breakdown.py --tech $(TECH_DIR)/tech.mk

# A bad case must fail with its own message, not merely fail
power_case = $(power_breakdown) --clock clk $(POWER_CASES)/$(1) $(POWER_CASES)/$(2) \
             > /dev/null 2> $(POWER_CASES)/$(basename $(1)).log; test $$? -eq 1 && \
             grep -q '$(3)' $(POWER_CASES)/$(basename $(1)).log

# The table of the last sign-off run, then the cases on which it must fail
power-breakdown: tech
	$(power_breakdown) $(addprefix --clock ,$(POWER_CLOCKS)) $(POWER_TABLE) $(POWER_NETLIST) \
	    --out $(POWER_OUT) > /dev/null
	python3 tests/cases/power_breakdown/make_inputs.py $(POWER_CASES)
	$(power_breakdown) --clock clk $(POWER_CASES)/good.tsv $(POWER_CASES)/netlist.v > /dev/null
	$(call power_case,unparsed.tsv,netlist.v,unparsed line)
	$(call power_case,mismatch.tsv,netlist.v,is not the sum of its parts)
	$(call power_case,columns.tsv,netlist.v,missing leakage_w)
	$(call power_case,lacking.tsv,netlist.v,not in the table)
	$(call power_case,foreign.tsv,foreign.v,no Liberty cell for sky130_fd_sc_hs__buf_1)
	$(call power_case,absent.tsv,netlist.v,cannot read the power table)
	@echo "power-breakdown: written to $(POWER_OUT), and every bad case failed"

# ----------------------------------------------------------------------------
# Layout buffers on data nets
# ----------------------------------------------------------------------------
# Each buffer that the layout added on a data net, by the step that inserted
# it and the limit or slack that holds it, with its power from the table of
# the last sign-off run. The timer reads sign-off's slow-corner parasitics.
.PHONY: layout-buffers

LAYOUT_BUFFERS_SPEF  ?= $(BUILD)/signoff/parasitics/ss_100C_1v60.spef
LAYOUT_BUFFERS_CASES := $(BUILD)/cases/layout_buffers
LAYOUT_BUFFERS_ECO   := $(sort $(wildcard $(BUILD)/eco/round[1-9].def))
LAYOUT_BUFFERS_STAGES := --stage "scan stitch=$(BUILD)/scan_stitch.def" \
                         --stage "global placement=$(BUILD)/global_place_timing.def" \
                         --stage "placement=$(BUILD)/repair_design.def" \
                         --stage "drivers=$(BUILD)/drivers.def" \
                         --stage "spares=$(BUILD)/spares.def" \
                         --stage "clock tree=$(BUILD)/cts.def" \
                         --stage "global route=$(BUILD)/groute.def" \
                         --stage "detailed route=$(BUILD)/routed.def" \
                         $(foreach def,$(LAYOUT_BUFFERS_ECO),--stage "ECO $(basename $(notdir $(def)))=$(def)") \
                         --stage "antenna rounds=$(BUILD)/final.def"

layout_buffers = python3 scripts/layout_buffers.py --tech $(TECH_DIR)/tech.mk

# A bad case must fail with its own message, not merely fail
layout_buffers_case = $(layout_buffers) --clock clk --sdc $(LAYOUT_BUFFERS_CASES)/case.sdc $(2) \
                      $(LAYOUT_BUFFERS_CASES)/$(1) $(LAYOUT_BUFFERS_CASES)/netlist.v > /dev/null \
                      2> $(LAYOUT_BUFFERS_CASES)/$(3).log; test $$? -eq 1 && \
                      grep -q '$(4)' $(LAYOUT_BUFFERS_CASES)/$(3).log
case_stage  = --stage $(1)=$(LAYOUT_BUFFERS_CASES)/$(1).def
case_stages = $(foreach stage,placed drivers spares,$(call case_stage,$(stage)))

layout-buffers: tech
	$(layout_buffers) $(addprefix --clock ,$(POWER_CLOCKS)) $(LAYOUT_BUFFERS_STAGES) \
	    --sdc $(SDC_FUNC) --spef $(LAYOUT_BUFFERS_SPEF) --work $(BUILD)/layout_buffers \
	    --out $(BUILD)/layout_buffers.rst --csv $(BUILD)/layout_buffers.csv $(POWER_TABLE) $(POWER_NETLIST) > /dev/null
	python3 tests/cases/layout_buffers/make_inputs.py $(LAYOUT_BUFFERS_CASES)
	$(layout_buffers) --clock clk --sdc $(LAYOUT_BUFFERS_CASES)/case.sdc $(case_stages) \
	    --stage cts=$(LAYOUT_BUFFERS_CASES)/cts.def --timing $(LAYOUT_BUFFERS_CASES)/timing.tsv \
	    $(LAYOUT_BUFFERS_CASES)/power.tsv $(LAYOUT_BUFFERS_CASES)/netlist.v > /dev/null
	$(call layout_buffers_case,power.tsv,$(case_stages) --stage cts=$(LAYOUT_BUFFERS_CASES)/cts.def --timing $(LAYOUT_BUFFERS_CASES)/unparsed.tsv,unparsed,unparsed line)
	$(call layout_buffers_case,power.tsv,$(case_stages) --stage cts=$(LAYOUT_BUFFERS_CASES)/cts.def --timing $(LAYOUT_BUFFERS_CASES)/lacking.tsv,lacking,have no timing)
	$(call layout_buffers_case,power.tsv,$(case_stages) --stage cts=$(LAYOUT_BUFFERS_CASES)/cut.def --timing $(LAYOUT_BUFFERS_CASES)/timing.tsv,cut,no complete COMPONENTS section)
	$(call layout_buffers_case,power.tsv,$(case_stages) --stage cts=$(LAYOUT_BUFFERS_CASES)/short.def --timing $(LAYOUT_BUFFERS_CASES)/timing.tsv,short,are in no stage DEF)
	$(call layout_buffers_case,power.tsv,$(foreach stage,placed drivers,$(call case_stage,$(stage))) --stage cts=$(LAYOUT_BUFFERS_CASES)/cts.def --timing $(LAYOUT_BUFFERS_CASES)/timing.tsv,nospares,do not first appear in the stage)
	$(call layout_buffers_case,absent.tsv,$(case_stages) --stage cts=$(LAYOUT_BUFFERS_CASES)/cts.def --timing $(LAYOUT_BUFFERS_CASES)/timing.tsv,absent,cannot read the power table)
	@echo "layout-buffers: written to $(BUILD)/layout_buffers.rst, and every bad case failed"
