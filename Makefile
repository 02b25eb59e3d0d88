# ============================================================================
# Makefile : plcrx_lane from RTL through placement, with its checks
# ============================================================================

include flow/settings.mk
include tools/tools.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
EXTRA_RTL ?=
SIGNOFF   := signoff/$(DESIGN_TOP).toml
STAMP     := python3 scripts/stamp.py

export DESIGN_TOP THREADS TECH_TCL SDC_FUNC NETLIST PDK_ROOT
export CORE_UTILIZATION CORE_ASPECT CORE_MARGIN PLACE_DENSITY PLACE_SEED
export FLOW_DIR := $(BUILD)
export QT_QPA_PLATFORM := offscreen

.PHONY: all tech synth floorplan place picture early equivalence check ci clean
all: place check

# ----------------------------------------------------------------------------
# Technology set-up
# ----------------------------------------------------------------------------
tech:
	@mkdir -p $(TECH_DIR)
	@$(STAMP) $(BUILD)/tech.stamp --inputs scripts/tech_setup.py --values $(PDK_ROOT) \
	    --outputs $(TECH_TCL) -- python3 scripts/tech_setup.py --out $(TECH_DIR)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_INPUTS := $(RTL_FILES) $(EXTRA_RTL) $(SDC_FILES) $(SYNTH_SCRIPT) $(BUILD)/tech.stamp

synth: tech
	@mkdir -p $(SYNTH_DIR)
	@$(STAMP) $(BUILD)/synth.stamp --inputs $(SYNTH_INPUTS) --values "$(DONT_USE_SYNTH)" \
	    --outputs $(NETLIST) -- \
	    "$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }"
	python3 scripts/check_no_512x32.py $(NETLIST)
	python3 scripts/cell_counts.py $(NETLIST) --tech $(TECH_DIR)/tech.mk | tee $(SYNTH_DIR)/cells_by_unit.txt

synth: export RTL_FILES := $(RTL_FILES) $(EXTRA_RTL)
synth: export DONT_USE := $(DONT_USE_SYNTH)
synth: export SYNTH_DIR := $(SYNTH_DIR)

# ----------------------------------------------------------------------------
# Floorplan, power grid and scan flops
# ----------------------------------------------------------------------------
FLOORPLAN_INPUTS := $(NETLIST) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl \
                    flow/libraries.tcl flow/checks.tcl $(BUILD)/tech.stamp

floorplan: synth
	@$(STAMP) $(BUILD)/floorplan.stamp --inputs $(FLOORPLAN_INPUTS) \
	    --values $(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_MARGIN) \
	    --outputs $(BUILD)/floorplan.odb -- \
	    "$(LAYOUT_RUN) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan.log; exit 1; }"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
PLACE_INPUTS := $(BUILD)/floorplan.odb flow/place.tcl flow/scan_stitch.tcl \
                flow/libraries.tcl flow/checks.tcl $(SDC_FILES)

place: floorplan
	@$(STAMP) $(BUILD)/place.stamp --inputs $(PLACE_INPUTS) \
	    --values $(PLACE_DENSITY) $(PLACE_SEED) "$(DONT_USE)" \
	    --outputs $(BUILD)/placed.def -- \
	    "$(LAYOUT_RUN) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }"
	python3 scripts/check_no_512x32.py $(BUILD)/placed.def
	@$(MAKE) --no-print-directory picture

place: export DONT_USE := $(DONT_USE)

picture:
	@$(STAMP) $(BUILD)/picture.stamp --inputs $(BUILD)/placed.def flow/picture.tcl \
	    --outputs $(BUILD)/placed.png -- \
	    "openroad -no_init -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail -20 $(BUILD)/picture.log; exit 1; }"

# ----------------------------------------------------------------------------
# Early sign-off and equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------
early: place
	@$(STAMP) $(BUILD)/early.stamp --inputs $(BUILD)/placed.def $(SIGNOFF) $(SDC_FILES) design.json \
	    -- signoff run $(SIGNOFF) --early $(BUILD)/placed.def --out $(BUILD)/early

equivalence: place
	@$(STAMP) $(BUILD)/equivalence.stamp --inputs $(BUILD)/placed.odb $(RTL_FILES) $(EXTRA_RTL) $(PROOF_FILES) \
	    -- "$(PROOF_RUN)"

equivalence: export RTL_FILES := $(RTL_FILES) $(EXTRA_RTL)
equivalence: export TECH_DIR := $(TECH_DIR)
equivalence: export SYNTH_DIR := $(SYNTH_DIR)

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------
# Each check is also run once on a bad input, where it must fail
check: place
	python3 scripts/check_floorplan.py --def $(BUILD)/placed.def --settings flow/settings.mk \
	    --netlist $(NETLIST) --tech $(TECH_DIR)/tech.mk
	python3 scripts/check_no_512x32.py $(NETLIST) $(BUILD)/placed.def
	python3 scripts/power_sources.py $(BUILD)/placed.def --check $(SIGNOFF)
	python3 tests/cases/withdrawn_macro/make_inputs.py $(BUILD)/cases/withdrawn_macro
	python3 scripts/check_no_512x32.py $(BUILD)/cases/withdrawn_macro/netlist.v; test $$? -eq 1
	python3 scripts/check_no_512x32.py $(BUILD)/cases/withdrawn_macro/layout.def; test $$? -eq 1
	python3 tests/cases/bad_floorplan/make_inputs.py $(BUILD)/placed.def $(BUILD)/cases/bad_floorplan
	python3 scripts/check_floorplan.py --def $(BUILD)/cases/bad_floorplan/placed.def \
	    --settings flow/settings.mk --tech $(TECH_DIR)/tech.mk; test $$? -eq 1

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The flow through placement with its proof, checks and early sign-off, the
# unit testbenches and the sign-off bench run
ci: check equivalence early unit xprop
	signoff run $(SIGNOFF) --only lock,design,bench --out $(BUILD)/bench

include tb/sim.mk
