# ============================================================================
# Makefile : plcrx_lane from RTL to GDS, with its checks and sign-off
# ============================================================================

include flow/settings.mk
include tools/tools.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# Defines of the design and of its testbench, as NAME=VALUE
RTL_DEFINES   := $(shell python3 -c 'import json; d = json.load(open("design.json")).get("defines") or {}; print(" ".join(k + "=" + v for k, v in d.items()))')
BENCH_DEFINES := $(shell python3 -c 'import json; d = json.load(open("design.json"))["bench"].get("defines") or {}; print(" ".join(k + "=" + v for k, v in d.items()))')
EXTRA_RTL ?=
SIGNOFF   := signoff/$(DESIGN_TOP).toml
# Such as --record, to renew runs/signoff.csv
SIGNOFF_OPTIONS ?=
STAMP     := python3 scripts/stamp.py

export DESIGN_TOP THREADS TECH_TCL SDC_FUNC NETLIST PDK_ROOT RTL_DEFINES
export DIE_AREA CORE_AREA PLACE_DENSITY PLACE_SEED NPC_PADDED
export SRAM_DRIVER PORT_REGISTERS_MAX CTS_MAX_SKEW CTS_MAX_SLEW CTS_BUFFER_DISTANCE HOLD_MARGIN SLEW_MARGIN CAP_MARGIN
export CLOCK_GATE_MAX_REGISTERS CLOCK_GATE_MAX_SPAN CTS_GATED_SKEW CLOCK_PAD_CELL CLOCK_PAD_STEP CLOCK_PAD_TOLERANCE CLOCK_PAD_FAR_CELL CLOCK_PAD_SLEW CLOCK_MACRO_CELL CLOCK_MACRO_DELAY_CELL CLOCK_MACRO_DELAY_STEP CLOCK_MACRO_SHORTER_CELLS CLOCK_GATE_ENABLE_MARGIN
export GRT_ADJUST_MET1 GRT_ADJUST_UPPER GRT_MAX_MISS ECO_SETUP_MARGIN CLOCK_SKEW_TARGET CLOCK_BALANCE_WINDOW
export FLOW_DIR := $(BUILD)
export QT_QPA_PLATFORM := offscreen

# A layout stage: its script, with the log kept in the build folder
layout_stage = $(LAYOUT_RUN) flow/$(1).tcl > $(BUILD)/$(1).log 2>&1 || { tail -20 $(BUILD)/$(1).log; exit 1; }

.PHONY: all tech synth floorplan place picture drivers spares cts groute droute eco antenna gds final-picture layout-picture clock-plan
.PHONY: early equivalence check quick signoff ci clean
all: gds final-picture check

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
	@$(STAMP) $(BUILD)/synth.stamp --inputs $(SYNTH_INPUTS) --values "$(DONT_USE_SYNTH)" "$(RTL_DEFINES)" \
	    --outputs $(NETLIST) -- \
	    "$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }"
	python3 scripts/check_no_512x32.py $(NETLIST)
	python3 scripts/cell_counts.py $(NETLIST) --tech $(TECH_DIR)/tech.mk | tee $(SYNTH_DIR)/cells_by_unit.txt
	python3 scripts/logic_depth.py $(NETLIST) --tech $(TECH_DIR)/tech.mk --count 20 \
	    --max-levels $(MAX_LOGIC_LEVELS) --out $(SYNTH_DIR)/deepest_stages.txt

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
	    --values "$(DIE_AREA)" "$(CORE_AREA)" \
	    --outputs $(BUILD)/floorplan.odb -- \
	    "$(LAYOUT_RUN) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan.log; exit 1; }"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
PLACE_INPUTS := $(BUILD)/floorplan.odb flow/place.tcl flow/scan_stitch.tcl \
                flow/libraries.tcl flow/checks.tcl $(SDC_FILES)

place: floorplan
	@$(STAMP) $(BUILD)/place.stamp --inputs $(PLACE_INPUTS) \
	    --values $(PLACE_DENSITY) $(PLACE_SEED) "$(NPC_PADDED)" "$(DONT_USE)" \
	    --outputs $(BUILD)/placed.def -- \
	    "$(LAYOUT_RUN) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }"
	python3 scripts/check_no_512x32.py $(BUILD)/placed.def
	@$(MAKE) --no-print-directory picture

place: export DONT_USE := $(DONT_USE)

picture:
	@$(STAMP) $(BUILD)/picture.stamp --inputs $(BUILD)/placed.def flow/picture.tcl \
	    --outputs $(BUILD)/placed.png -- \
	    "PICTURE_DEF=$(BUILD)/placed.def PICTURE_PNG=$(BUILD)/placed.png PICTURE_WIDTH=1600 \
	     openroad -no_init -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail -20 $(BUILD)/picture.log; exit 1; }"

# ----------------------------------------------------------------------------
# Port buffers, port registers and SRAM pin drivers
# ----------------------------------------------------------------------------
DRIVERS_INPUTS := $(BUILD)/placed.odb flow/drivers.tcl flow/libraries.tcl flow/checks.tcl $(SDC_FILES)

drivers: place
	@$(STAMP) $(BUILD)/drivers.stamp --inputs $(DRIVERS_INPUTS) \
	    --values $(SRAM_DRIVER) $(PORT_REGISTERS_MAX) "$(NPC_PADDED)" "$(DONT_USE)" \
	    --outputs $(BUILD)/drivers.odb $(BUILD)/drivers.def -- "$(call layout_stage,drivers)"

drivers: export DONT_USE := $(DONT_USE)

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------
# The groups are planned on the registers where the drivers stage left them
SPARES_INPUTS := $(BUILD)/drivers.odb $(BUILD)/drivers.def flow/spares.tcl scripts/spare_map.py \
                 flow/libraries.tcl flow/checks.tcl $(BUILD)/tech.stamp

spares: drivers
	@$(STAMP) $(BUILD)/spares.stamp --inputs $(SPARES_INPUTS) \
	    --values $(SPARE_GROUP_RADIUS) $(SPARE_GROUP_GRID) "$(CORE_AREA)" "$(NPC_PADDED)" \
	    --outputs $(BUILD)/spare_plan.tcl $(BUILD)/spares.odb $(BUILD)/spares.def -- \
	    "python3 scripts/spare_map.py --def $(BUILD)/drivers.def --tech $(TECH_DIR)/tech.mk \
	         --radius $(SPARE_GROUP_RADIUS) --grid $(SPARE_GROUP_GRID) --prune --core $(CORE_AREA) \
	         --plan $(BUILD)/spare_plan.tcl --report $(BUILD)/spare_plan.txt > /dev/null || exit 1; \
	     $(call layout_stage,spares)"
	@for radius in $(SPARE_X1_RADIUS) $(SPARE_X2_RADIUS); do \
	    python3 scripts/spare_map.py --def $(BUILD)/spares.def --tech $(TECH_DIR)/tech.mk --radius $$radius \
	        --check --planned $(BUILD)/spare_plan.tcl --report $(BUILD)/spares_$$radius.txt > /dev/null; \
	    [ $$? -le 1 ] || exit 1; \
	    echo "spares: $$(grep -h 'groups placed' $(BUILD)/spares_$$radius.txt | tr -s ' '), within $$radius um" \
	         "$$(grep -h 'registers within' $(BUILD)/spares_$$radius.txt | awk '{ print $$4 }') of the registers"; \
	done

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
CTS_INPUTS := $(BUILD)/spares.odb flow/cts.tcl flow/clock_gates.tcl flow/clock_pads.tcl flow/repair.tcl $(LAYOUT_HOOKS) flow/corners.tcl flow/checks.tcl $(SDC_FILES)

cts: spares
	@$(STAMP) $(BUILD)/cts.stamp --inputs $(CTS_INPUTS) \
	    --values $(CTS_MAX_SKEW) $(CTS_MAX_SLEW) $(CTS_BUFFER_DISTANCE) $(CLOCK_GATE_MAX_REGISTERS) $(CLOCK_GATE_MAX_SPAN) \
	             $(CTS_GATED_SKEW) $(CLOCK_PAD_CELL) $(CLOCK_PAD_STEP) $(CLOCK_PAD_TOLERANCE) $(CLOCK_PAD_FAR_CELL) $(CLOCK_PAD_SLEW) \
	             $(CLOCK_MACRO_CELL) $(CLOCK_MACRO_DELAY_CELL) $(CLOCK_MACRO_DELAY_STEP) "$(CLOCK_MACRO_SHORTER_CELLS)" $(CLOCK_GATE_ENABLE_MARGIN) $(HOLD_MARGIN) $(SLEW_MARGIN) $(CAP_MARGIN) "$(NPC_PADDED)" "$(DONT_USE)" \
	    --outputs $(BUILD)/cts.odb -- "$(call layout_stage,cts)"

cts: export DONT_USE := $(DONT_USE)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
GROUTE_INPUTS := $(BUILD)/cts.odb flow/groute.tcl flow/repair.tcl $(LAYOUT_HOOKS) flow/corners.tcl flow/checks.tcl $(SDC_FILES)
DROUTE_INPUTS := $(BUILD)/groute.odb flow/droute.tcl flow/repair.tcl flow/corners.tcl flow/checks.tcl $(SDC_FILES)

groute: cts
	@$(STAMP) $(BUILD)/groute.stamp --inputs $(GROUTE_INPUTS) \
	    --values $(GRT_ADJUST_MET1) $(GRT_ADJUST_UPPER) $(GRT_MAX_MISS) $(HOLD_MARGIN) $(SLEW_MARGIN) $(CAP_MARGIN) "$(NPC_PADDED)" "$(DONT_USE)" \
	    --outputs $(BUILD)/groute.odb -- "$(call layout_stage,groute)"

droute: groute
	@$(STAMP) $(BUILD)/droute.stamp --inputs $(DROUTE_INPUTS) --values "$(DONT_USE)" \
	    --outputs $(BUILD)/routed.odb $(BUILD)/routed.def -- "$(call layout_stage,droute)"

groute droute: export DONT_USE := $(DONT_USE)

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# Each round extracts the layout at both RC corners and repairs it only where
# that shows a miss. Rounds stop at the first that changes nothing.
ECO_INPUTS := $(BUILD)/routed.odb flow/extract_def.tcl flow/eco.tcl flow/clock_balance.tcl flow/repair.tcl $(LAYOUT_HOOKS) flow/corners.tcl \
              flow/checks.tcl $(SDC_FILES)
ECO_DIR    := $(BUILD)/eco

eco: droute
	@$(STAMP) $(BUILD)/eco.stamp --inputs $(ECO_INPUTS) \
	    --values $(ECO_ROUNDS) $(ECO_SETUP_MARGIN) $(CLOCK_SKEW_TARGET) $(CLOCK_BALANCE_WINDOW) $(CLOCK_PAD_CELL) $(CLOCK_PAD_STEP) $(HOLD_MARGIN) $(SLEW_MARGIN) $(CAP_MARGIN) "$(NPC_PADDED)" "$(DONT_USE)" \
	    --outputs $(BUILD)/eco.odb $(BUILD)/eco.def $(BUILD)/eco.v -- \
	    "rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR) && \
	     for ext in odb def v; do cp $(BUILD)/routed.\$$ext $(ECO_DIR)/round0.\$$ext; done && \
	     round=0; while [ \$$round -lt $(ECO_ROUNDS) ]; do \
	         next=\$$((round + 1)); \
	         EXTRACT_DEF=$(ECO_DIR)/round\$$round.def openroad -no_init -exit -threads $(THREADS) flow/extract_def.tcl \
	             > $(ECO_DIR)/extract\$$round.log 2>&1 || { tail -20 $(ECO_DIR)/extract\$$round.log; exit 1; }; \
	         ECO_IN=$(ECO_DIR)/round\$$round ECO_OUT=$(ECO_DIR)/round\$$next $(call layout_stage,eco) && \
	         cp $(BUILD)/eco.log $(ECO_DIR)/round\$$next.log || exit 1; \
	         round=\$$next; \
	         grep -q 1 $(ECO_DIR)/round\$$round.changed || break; \
	     done && \
	     for ext in odb def v; do cp $(ECO_DIR)/round\$$round.\$$ext $(BUILD)/eco.\$$ext; done"

eco: export DONT_USE := $(DONT_USE)
eco: export EXTRACT_DIR := $(ECO_DIR)

# ----------------------------------------------------------------------------
# Antenna rounds
# ----------------------------------------------------------------------------
# The layout is checked as sign-off checks it, and each gate on a violating
# net gets diodes, until the check is clean or the rounds run out
ANTENNA_INPUTS := $(BUILD)/eco.odb flow/antenna_check.tcl flow/antenna_fix.tcl flow/repair.tcl \
                  flow/corners.tcl flow/checks.tcl
ANTENNA_DIR    := $(BUILD)/antenna

antenna: eco
	@$(STAMP) $(BUILD)/antenna.stamp --inputs $(ANTENNA_INPUTS) --values $(ANTENNA_ROUNDS) $(ANTENNA_DIODES) "$(NPC_PADDED)" \
	    --outputs $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v -- \
	    "rm -rf $(ANTENNA_DIR) && mkdir -p $(ANTENNA_DIR) && \
	     for ext in odb def v; do cp $(BUILD)/eco.\$$ext $(ANTENNA_DIR)/round0.\$$ext; done && \
	     round=0; while :; do \
	         ANTENNA_DEF=$(ANTENNA_DIR)/round\$$round.def ANTENNA_REPORT=$(ANTENNA_DIR)/round\$$round.rpt \
	             openroad -no_init -exit flow/antenna_check.tcl > $(ANTENNA_DIR)/check\$$round.log 2>&1 || exit 1; \
	         grep -q VIOLATED $(ANTENNA_DIR)/round\$$round.rpt || break; \
	         [ \$$round -lt $(ANTENNA_ROUNDS) ] || { echo 'antenna: violations left after the last round'; exit 1; }; \
	         next=\$$((round + 1)); \
	         ANTENNA_IN=$(ANTENNA_DIR)/round\$$round ANTENNA_OUT=$(ANTENNA_DIR)/round\$$next \
	         ANTENNA_REPORT=$(ANTENNA_DIR)/round\$$round.rpt ANTENNA_ROUND=\$$next \
	             $(call layout_stage,antenna_fix) && cp $(BUILD)/antenna_fix.log $(ANTENNA_DIR)/fix\$$next.log || exit 1; \
	         round=\$$next; \
	     done && \
	     for ext in odb def v; do cp $(ANTENNA_DIR)/round\$$round.\$$ext $(BUILD)/final.\$$ext; done"

antenna: export ANTENNA_DIODES := $(ANTENNA_DIODES)

# ----------------------------------------------------------------------------
# GDS and pictures
# ----------------------------------------------------------------------------
gds: antenna
	@$(STAMP) $(BUILD)/gds.stamp --inputs $(BUILD)/final.def scripts/merge_gds.py $(BUILD)/tech.stamp \
	    --outputs $(BUILD)/$(DESIGN_TOP).gds -- \
	    "$(GDS_PYTHON) scripts/merge_gds.py --tech $(TECH_DIR)/tech.mk --def $(BUILD)/final.def \
	     --top $(DESIGN_TOP) --out $(BUILD)/$(DESIGN_TOP).gds > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }"
	python3 scripts/check_no_512x32.py $(BUILD)/final.v $(BUILD)/final.def

final-picture: antenna
	@$(STAMP) $(BUILD)/final_picture.stamp --inputs $(BUILD)/final.def flow/picture.tcl \
	    --outputs $(BUILD)/final.png -- \
	    "PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$(BUILD)/final.png PICTURE_WIDTH=1600 \
	     openroad -no_init -exit flow/picture.tcl > $(BUILD)/final_picture.log 2>&1 || { tail -20 $(BUILD)/final_picture.log; exit 1; }"

# The small picture of the documents, written to doc/ only on request
layout-picture: antenna
	PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$(BUILD)/layout_full.png PICTURE_WIDTH=1000 \
	    openroad -no_init -exit flow/picture.tcl > $(BUILD)/layout_picture.log 2>&1
	magick $(BUILD)/layout_full.png -strip -colors 64 -define png:compression-level=9 doc/layout.png

# The sketch of the clock tree in the specification, written only on request
clock-plan: cts
	python3 scripts/clock_plan.py $(BUILD)/cts.def \
	    $$(sed -n 's/^MACRO_LEF *:= *//p' $(TECH_DIR)/tech.mk | tr ' ' '\n' | sed 's/^/--lef /') \
	    --title "Clock tree stage of the final layout." --out doc/clock_tree.svg

# ----------------------------------------------------------------------------
# Early sign-off and equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------
early: place
	@$(STAMP) $(BUILD)/early.stamp --inputs $(BUILD)/placed.def $(SIGNOFF) $(SDC_FILES) design.json \
	    -- signoff run $(SIGNOFF) --early $(BUILD)/placed.def --out $(BUILD)/early

equivalence: place
	@$(STAMP) $(BUILD)/equivalence.stamp --inputs $(BUILD)/placed.odb $(RTL_FILES) $(EXTRA_RTL) $(PROOF_FILES) \
	    --values "$(RTL_DEFINES)" \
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
	python3 scripts/check_floorplan.py --def $(BUILD)/cases/bad_floorplan/wider_die.def \
	    --settings flow/settings.mk --tech $(TECH_DIR)/tech.mk | grep "FAIL  outline (0.000, 0.000)"
	python3 scripts/check_revision.py --design design.json $(NETLIST) $(BUILD)/placed.def
	python3 scripts/check_revision.py --value 0x13 $(BUILD)/placed.def; test $$? -eq 1
	python3 scripts/unloaded_cells.py $(NETLIST) --tech $(TECH_DIR)/tech.mk --out $(SYNTH_DIR)/unloaded_cells.txt
	@mkdir -p $(BUILD)/cases/unloaded_cells
	awk '/^endmodule/ { print "  sky130_fd_sc_hd__and2_1 unloaded_and (.A(fe_valid), .B(fe_first), .X(unloaded_and_x));"; \
	                    print "  sky130_fd_sc_hd__inv_1 unloaded_inv (.A(unloaded_and_x), .Y(unloaded_inv_y));" } { print }' \
	    $(NETLIST) > $(BUILD)/cases/unloaded_cells/netlist.v
	python3 scripts/unloaded_cells.py $(BUILD)/cases/unloaded_cells/netlist.v --tech $(TECH_DIR)/tech.mk \
	    > $(BUILD)/cases/unloaded_cells/report.txt; test $$? -eq 1
	grep "2 drive nothing (1 without a reader, 1 read only by those)" $(BUILD)/cases/unloaded_cells/report.txt

# The scan netlist with one chain inverted must fail the tracer and the
# shift simulation, which expects every chain to keep its polarity
.PHONY: scan-inverted
scan-inverted: scan
	python3 scripts/scan_chains.py $(SCAN_BUILD)/cases/inverted/netlist.v > $(SCAN_BUILD)/cases/inverted/chains.log; \
	    status=$$?; grep 'inverts' $(SCAN_BUILD)/cases/inverted/chains.log; test $$status -eq 1
	@$(call scan_shift,$(SCAN_BUILD)/cases/inverted/netlist.v,$(SCAN_BUILD)/cases/inverted/shift.log,FAIL)

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Release 1.0, the start of the frozen comparison
# ----------------------------------------------------------------------------
# Release 1.1 replaces 1.0 in the chip without a change to its floorplan, so
# sign-off holds the ports, pins, pin order and outline of the new layout to
# 1.0's routed layout, rebuilt here from its commit by its own flow.
RELEASE_1_0     := de8f75d3a3c6c15937dfccf553ed253b42b4f05c
RELEASE_1_0_DIR := build/release-1.0

.PHONY: release-1.0
release-1.0:
	@mkdir -p $(RELEASE_1_0_DIR)
	@test -f $(RELEASE_1_0_DIR)/src/Makefile || \
	    git archive --prefix=src/ $(RELEASE_1_0) | tar -x -C $(RELEASE_1_0_DIR)
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -C $(RELEASE_1_0_DIR)/src antenna THREADS=$(THREADS)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Slack and limits alone, between layouts
quick: gds
	signoff run $(SIGNOFF) --only slack,electrical --out $(BUILD)/quick

# The layout, its views, which sign-off compares with the committed ones, the
# whole sign-off in both modes at every corner and the project's own checks,
# then release 1.3 rebuilt from its commit and the proof that the RTL equals
# its netlist, and the parts of an ECO where ECO_NAME names one. Every part
# runs, and the target fails if any of them failed.
# Each part is a line of its own, so that make -n runs none.
SIGNOFF_MISSES := $(BUILD)/signoff_misses.txt

signoff: gds final-picture release-1.0
	@rm -f $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory views || echo "views" >> $(SIGNOFF_MISSES)
	signoff run $(SIGNOFF) --out $(BUILD)/signoff $(SIGNOFF_OPTIONS) || echo "sign-off of $(SIGNOFF)" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory power-breakdown || echo "power-breakdown" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory check || echo "check" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory unit || echo "unit" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory gate-idle-tests || echo "gate-idle-tests" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory revision-tests || echo "revision-tests" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory xprop || echo "xprop" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory scan-inverted SCAN_DB=$(BUILD)/final.odb SCAN_PREREQ=antenna || echo "scan" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory latencies || echo "latencies" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory -j $(MUTANT_JOBS) mutant-tests || echo "mutant-tests" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory -j 2 survivor-tests || echo "survivor-tests" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory gating gating-tests || echo "gating" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory timing-summary || echo "timing-summary" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory spare-check || echo "spare-check" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory spare-check-cases || echo "spare-check-cases" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory spare-reach || echo "spare-reach" >> $(SIGNOFF_MISSES)
	python3 scripts/check_no_512x32.py $(NETLIST) $(BUILD)/final.v $(BUILD)/final.def \
	    || echo "check_no_512x32" >> $(SIGNOFF_MISSES)
	python3 scripts/check_floorplan.py --def $(BUILD)/final.def --settings flow/settings.mk \
	    --tech $(TECH_DIR)/tech.mk || echo "check_floorplan" >> $(SIGNOFF_MISSES)
	python3 scripts/check_revision.py --design design.json $(NETLIST) $(BUILD)/final.v $(BUILD)/final.def \
	    || echo "check_revision" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory release-1.3 || echo "release-1.3" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory release-1.3-proof || echo "release-1.3-proof" >> $(SIGNOFF_MISSES)
	$(if $(ECO_NAME),$(MAKE) --no-print-directory eco-views || echo "eco-views" >> $(SIGNOFF_MISSES))
	$(if $(ECO_NAME),$(MAKE) --no-print-directory eco-signoff || echo "eco-signoff" >> $(SIGNOFF_MISSES))
	$(if $(ECO_NAME),$(MAKE) --no-print-directory eco-checks || echo "eco-checks" >> $(SIGNOFF_MISSES))
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "signoff: failed parts:"; cat $(SIGNOFF_MISSES); exit 1; fi

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The flow through placement with its proof, checks and early sign-off, the
# unit testbenches with the bad cases of the idle and revision checks, and
# the sign-off bench runs, which need no layout
ci: check spare-check-cases equivalence early unit gate-idle-tests revision-tests survivor-tests xprop verif-tests model-tests
	signoff run $(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(BUILD)/bench
	$(if $(ECO_NAME),$(MAKE) --no-print-directory eco-source)
	$(if $(ECO_NAME),signoff run $(ECO_SIGNOFF) --only $(ECO_BENCH_CHECKS) --out $(ECO_BUILD)/bench)

# A list with commas, which the if above would take for its own
ECO_BENCH_CHECKS := lock,design,bench

model-tests:
	PYTHONPYCACHEPREFIX=$(BUILD)/pycache python3 -m pytest model/test_model.py -q \
	    -o cache_dir=$(BUILD)/pytest_cache --basetemp=$(BUILD)/pytest_tmp

include tb/sim.mk
include tb/scan.mk
include tests/benches/benches.mk
include flow/views.mk
include flow/timing.mk
include flow/gating.mk
include flow/power.mk
include flow/revision.mk
include flow/releases.mk
include flow/spare.mk

.DEFAULT_GOAL := all
