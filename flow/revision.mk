# ============================================================================
# revision.mk : release 1.3, the revision ECO on release 1.2's layout
# ============================================================================

# Rules here must not take over the including Makefile's default goal
REVISION_SAVED_GOAL := $(.DEFAULT_GOAL)

ECO_BUILD   := build/eco
ECO_SOURCE  := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/revision/*.patch))
ECO_SIGNOFF := signoff/$(DESIGN_TOP)_eco.toml
ECO_LAYOUT  := $(ECO_BUILD)/layout
ECO_NETLIST := $(ECO_BUILD)/synth/$(DESIGN_TOP).v

# Every register of the logic lies within this distance of a spare group
# (section 18.3 of the specification)
SPARE_RADIUS := 250
# The plan keeps 25 um in hand for the legalization of the groups' cells
SPARE_PLAN_RADIUS := 225

.PHONY: eco-source eco-synth eco-revision eco-signoff eco-checks eco-picture eco-layout-picture

# ----------------------------------------------------------------------------
# Patched copy of the project
# ----------------------------------------------------------------------------
# The whole tree is copied, so that the project's own RTL checks run on the
# patched RTL with make -C, and a design file with paths from the project's
# root serves sign-off
eco-source:
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@git ls-files -z | xargs -0 cp --parents -t $(ECO_SOURCE)
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -d $(ECO_SOURCE) < $$patch || { echo "eco-source: $$patch does not apply"; exit 1; }; \
	done
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	    d["files"] = [p + f for f in d["files"]]; \
	    d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	    d["bench"]["data"] = [p + f for f in d["bench"]["data"]]; \
	    json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	    $(ECO_SOURCE)/design.json $(ECO_SOURCE) $(ECO_BUILD)/design.json
	@echo "eco-source: $(words $(ECO_PATCHES)) patches applied in $(ECO_SOURCE)"

ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_BUILD)/design.json"))["files"]))' 2>/dev/null)

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
eco-synth: eco-source tech
	@mkdir -p $(ECO_BUILD)/synth
	@$(STAMP) $(ECO_BUILD)/synth.stamp --inputs $(ECO_RTL) $(SDC_FILES) $(SYNTH_SCRIPT) $(BUILD)/tech.stamp \
	    --values "$(DONT_USE_SYNTH)" --outputs $(ECO_NETLIST) -- \
	    "RTL_FILES='$(ECO_RTL)' SYNTH_DIR=$(ECO_BUILD)/synth DONT_USE='$(DONT_USE_SYNTH)' \
	     $(SYNTH_RUN) > $(ECO_BUILD)/synth/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/synth/synth.log; exit 1; }"
	python3 scripts/check_no_512x32.py $(ECO_NETLIST)
	python3 scripts/logic_depth.py $(ECO_NETLIST) --tech $(TECH_DIR)/tech.mk --count 20 \
	    --max-levels $(MAX_LOGIC_LEVELS) --out $(ECO_BUILD)/synth/deepest_stages.txt

# ----------------------------------------------------------------------------
# Changed cone and spare groups
# ----------------------------------------------------------------------------
ECO_FREE := u_register_file.u_revision.*
# Register inputs whose old logic the sign-off equivalence check can't decide
# against the resynthesis (its SAT conflict limit): the ECO rewires them to
# the new synthesis's own gates, though their values are unchanged (section
# 18.1 of the specification)
ECO_CARRY := u_rs_decoder.stage2_omega1[3]/D

$(ECO_BUILD)/cone.tcl: eco-synth antenna
	@$(STAMP) $(ECO_BUILD)/cone.stamp --inputs $(NETLIST) $(ECO_NETLIST) $(BUILD)/final.v scripts/eco_cone.py \
	    $(BUILD)/tech.stamp --values "$(ECO_FREE)" "$(ECO_CARRY)" --outputs $@ -- \
	    python3 scripts/eco_cone.py --old $(NETLIST) --new $(ECO_NETLIST) --layout $(BUILD)/final.v \
	        --tech $(TECH_DIR)/tech.mk --free "'$(ECO_FREE)'" --prefix eco_revision --match-function --patch-or \
	        $(foreach pin,$(ECO_CARRY),--carry "'$(pin)'") \
	        --out $@ --report $(ECO_BUILD)/cone.txt

$(ECO_BUILD)/spares.tcl: antenna
	@$(STAMP) $(ECO_BUILD)/spares.stamp --inputs $(BUILD)/final.def scripts/spare_map.py $(BUILD)/tech.stamp \
	    --values $(SPARE_PLAN_RADIUS) "$(CORE_AREA)" --outputs $@ -- \
	    python3 scripts/spare_map.py --def $(BUILD)/final.def --tech $(TECH_DIR)/tech.mk \
	        --radius $(SPARE_PLAN_RADIUS) --core $(CORE_AREA) --plan $@ --report $(ECO_BUILD)/spare_plan.txt

# The cone's own check (each moved input, with the cone laid on the layout's
# nets, takes the new netlist's values on the patterns) must fail when old
# nets are taken by their driver's name alone, since the layout's inverter
# pairs turn some of them round
.PHONY: eco-cone-cases
eco-cone-cases: eco-synth antenna
	@mkdir -p $(ECO_BUILD)/cases
	@if python3 scripts/eco_cone.py --old $(NETLIST) --new $(ECO_NETLIST) --layout $(BUILD)/final.v \
	        --tech $(TECH_DIR)/tech.mk --free '$(ECO_FREE)' --prefix eco_revision --match-function --patch-or \
	        $(foreach pin,$(ECO_CARRY),--carry '$(pin)') --trust-layout-names \
	        --out $(ECO_BUILD)/cases/cone_by_name.tcl --report $(ECO_BUILD)/cases/cone_by_name.txt \
	        > $(ECO_BUILD)/cases/cone_by_name.log 2>&1; then \
	    echo "eco-cone-cases: the cone by names alone passed its check"; exit 1; \
	fi
	@grep -q "other values than the new netlist" $(ECO_BUILD)/cases/cone_by_name.log || \
	    { echo "eco-cone-cases: the cone by names alone failed for another reason"; cat $(ECO_BUILD)/cases/cone_by_name.log; exit 1; }
	@echo "eco-cone-cases: the cone by names alone failed its check, as it must"

# ----------------------------------------------------------------------------
# Change, spares and route on release 1.2's routed database
# ----------------------------------------------------------------------------
# Slew margin of the cone's second repair, in percent
ECO_SLEW_MARGIN := 50

ECO_CHANGE_INPUTS := $(BUILD)/final.odb $(ECO_BUILD)/cone.tcl $(ECO_BUILD)/spares.tcl flow/eco_change.tcl \
                     flow/repair.tcl flow/corners.tcl flow/checks.tcl flow/wire_rc.tcl $(SDC_FILES)

eco-revision: $(ECO_BUILD)/cone.tcl $(ECO_BUILD)/spares.tcl
	@mkdir -p $(ECO_LAYOUT)
	@$(STAMP) $(ECO_BUILD)/change.stamp --inputs $(ECO_CHANGE_INPUTS) \
	    --values $(ECO_SETUP_MARGIN) $(HOLD_MARGIN) $(SLEW_MARGIN) $(ECO_SLEW_MARGIN) $(CAP_MARGIN) "$(NPC_PADDED)" "$(DONT_USE)" \
	    --outputs $(ECO_LAYOUT)/changed.odb $(ECO_LAYOUT)/changed.def $(ECO_LAYOUT)/changed.v -- \
	    "ECO_DIR=$(ECO_LAYOUT) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_START=$(BUILD)/final.odb ECO_CONE=$(ECO_BUILD)/cone.tcl \
	     ECO_SPARE_MAP=$(ECO_BUILD)/spares.tcl DONT_USE='$(DONT_USE)' \
	     $(LAYOUT_RUN) flow/eco_change.tcl > $(ECO_LAYOUT)/change.log 2>&1 || { tail -20 $(ECO_LAYOUT)/change.log; exit 1; }"
	@ANTENNA_DEF=$(ECO_LAYOUT)/changed.def ANTENNA_REPORT=$(ECO_LAYOUT)/antenna.rpt \
	    openroad -no_init -exit flow/antenna_check.tcl > $(ECO_LAYOUT)/antenna_check.log 2>&1
	@! grep -q VIOLATED $(ECO_LAYOUT)/antenna.rpt || { echo "eco: antenna violations in $(ECO_LAYOUT)/antenna.rpt"; exit 1; }
	@# Copied only when changed, since later checks compare the layout's date
	@# with its extraction's
	@for ext in odb def v; do \
	    cmp -s $(ECO_LAYOUT)/changed.$$ext $(ECO_BUILD)/final.$$ext || cp $(ECO_LAYOUT)/changed.$$ext $(ECO_BUILD)/final.$$ext; \
	done
	python3 scripts/spare_map.py --def $(ECO_BUILD)/final.def --tech $(TECH_DIR)/tech.mk \
	    --radius $(SPARE_RADIUS) --check --report $(ECO_BUILD)/spare_check.txt
	@$(STAMP) $(ECO_BUILD)/gds.stamp --inputs $(ECO_BUILD)/final.def scripts/merge_gds.py $(BUILD)/tech.stamp \
	    --outputs $(ECO_BUILD)/$(DESIGN_TOP).gds -- \
	    "$(GDS_PYTHON) scripts/merge_gds.py --tech $(TECH_DIR)/tech.mk --def $(ECO_BUILD)/final.def \
	     --top $(DESIGN_TOP) --out $(ECO_BUILD)/$(DESIGN_TOP).gds > $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }"
	python3 scripts/check_no_512x32.py $(ECO_BUILD)/final.v $(ECO_BUILD)/final.def

eco-picture: eco-revision
	@$(STAMP) $(ECO_BUILD)/picture.stamp --inputs $(ECO_BUILD)/final.def flow/picture.tcl \
	    --outputs $(ECO_BUILD)/final.png -- \
	    "PICTURE_DEF=$(ECO_BUILD)/final.def PICTURE_PNG=$(ECO_BUILD)/final.png PICTURE_WIDTH=1600 \
	     openroad -no_init -exit flow/picture.tcl > $(ECO_BUILD)/picture.log 2>&1 || { tail -20 $(ECO_BUILD)/picture.log; exit 1; }"

# The small picture of the documents is release 1.3's, written to doc/ only
# on request
eco-layout-picture: eco-revision
	PICTURE_DEF=$(ECO_BUILD)/final.def PICTURE_PNG=$(ECO_BUILD)/layout_full.png PICTURE_WIDTH=1000 \
	    openroad -no_init -exit flow/picture.tcl > $(ECO_BUILD)/layout_picture.log 2>&1
	magick $(ECO_BUILD)/layout_full.png -strip -colors 64 -define png:compression-level=9 doc/layout.png

# ----------------------------------------------------------------------------
# Hand-off views of the ECO layout
# ----------------------------------------------------------------------------
# The views of release 1.3 are the ones handed off, in views/; release 1.2's
# stay in views/release-1.2 for its own sign-off
ECO_VIEWS := VIEWS_DIR=$(ECO_BUILD)/views VIEWS_ODB=$(ECO_BUILD)/final.odb VIEWS_GDS=$(ECO_BUILD)/$(DESIGN_TOP).gds \
             VIEWS_COMMITTED=views

# Sign-off's equiv check leaves one register of the RS decoder undecided
# between release 1.2's netlist and the resynthesis, so the ECO's final
# netlist is also proved against the patched RTL here
.PHONY: eco-proof
eco-proof: eco-revision
	@rm -rf $(ECO_BUILD)/proof && mkdir -p $(ECO_BUILD)/proof
	cp $(ECO_BUILD)/final.odb $(ECO_BUILD)/proof/placed.odb
	FLOW_DIR=$(ECO_BUILD)/proof TECH_DIR=$(TECH_DIR) SYNTH_DIR=$(ECO_BUILD)/synth RTL_FILES='$(ECO_RTL)' \
	    $(PROOF_RUN) > $(ECO_BUILD)/proof/proof.log 2>&1 || { tail -20 $(ECO_BUILD)/proof/proof.log; exit 1; }
	@grep -h "Verdict" $(ECO_BUILD)/proof/proof.log

.PHONY: eco-views eco-views-commit
eco-views: eco-revision
	$(MAKE) --no-print-directory views $(ECO_VIEWS)

eco-views-commit: eco-revision
	$(MAKE) --no-print-directory views-commit $(ECO_VIEWS)

# ----------------------------------------------------------------------------
# Sign-off of the ECO and the project's checks on its layout
# ----------------------------------------------------------------------------
eco-signoff: eco-revision
	signoff run $(ECO_SIGNOFF) --out $(ECO_BUILD)/signoff $(SIGNOFF_OPTIONS)

# The RTL checks run in the patched copy with its own build folder, the
# layout checks on the ECO's outputs. Every part runs, and the target fails
# if any of them failed.
ECO_MISSES := $(ECO_BUILD)/check_misses.txt

eco-checks: eco-revision
	@rm -f $(ECO_MISSES)
	$(MAKE) --no-print-directory eco-proof || echo "eco-proof" >> $(ECO_MISSES)
	$(MAKE) --no-print-directory eco-cone-cases || echo "eco-cone-cases" >> $(ECO_MISSES)
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) unit xprop latencies THREADS=$(THREADS) \
	    || echo "unit, xprop and latencies of the patched copy" >> $(ECO_MISSES)
	$(MAKE) --no-print-directory scan SCAN_DB=$(ECO_BUILD)/final.odb SCAN_PREREQ=eco-revision \
	    SCAN_BUILD=$(ECO_BUILD)/scan || echo "scan" >> $(ECO_MISSES)
	python3 scripts/clock_gating.py $(ECO_NETLIST) --min-share $(GATING_MIN_SHARE) \
	    --out $(ECO_BUILD)/synth/gating_by_unit.txt || echo "clock_gating" >> $(ECO_MISSES)
	$(MAKE) --no-print-directory timing-summary TIMING_DIR=$(ECO_BUILD)/timing SUMMARY_ODB=$(ECO_BUILD)/final.odb \
	    SUMMARY_SPEF_SS=$(ECO_BUILD)/signoff/parasitics/ss_100C_1v60.spef \
	    SUMMARY_SPEF_FF=$(ECO_BUILD)/signoff/parasitics/ff_n40C_1v95.spef || echo "timing-summary" >> $(ECO_MISSES)
	$(MAKE) --no-print-directory power-breakdown POWER_TABLE=$(ECO_BUILD)/signoff/power/instances.tsv \
	    POWER_NETLIST=$(ECO_BUILD)/final.v POWER_OUT=$(ECO_BUILD)/power_breakdown.rst \
	    || echo "power-breakdown" >> $(ECO_MISSES)
	python3 scripts/spare_map.py --def $(ECO_BUILD)/final.def --tech $(TECH_DIR)/tech.mk \
	    --radius $(SPARE_RADIUS) --check --report $(ECO_BUILD)/spare_check.txt || echo "spare_map" >> $(ECO_MISSES)
	python3 scripts/check_no_512x32.py $(ECO_NETLIST) $(ECO_BUILD)/final.v $(ECO_BUILD)/final.def \
	    || echo "check_no_512x32" >> $(ECO_MISSES)
	python3 scripts/check_floorplan.py --def $(ECO_BUILD)/final.def --settings flow/settings.mk \
	    --tech $(TECH_DIR)/tech.mk || echo "check_floorplan" >> $(ECO_MISSES)
	@if [ -s $(ECO_MISSES) ]; then echo "eco-checks: failed parts:"; cat $(ECO_MISSES); exit 1; fi

.DEFAULT_GOAL := $(REVISION_SAVED_GOAL)
