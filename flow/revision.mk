# ============================================================================
# revision.mk : functional ECO on the routed layout
# ============================================================================

# Rules here must not take over the including Makefile's default goal
REVISION_SAVED_GOAL := $(.DEFAULT_GOAL)

# The change is named by its folder of eco/, which holds its patches, as in
# make eco-revision ECO_NAME=NAME. With no name the ECO targets stop at once.
ECO_NAME    ?=
ECO_BUILD   := build/eco
ECO_SOURCE  := $(ECO_BUILD)/src
ECO_PATCHES := $(if $(ECO_NAME),$(sort $(wildcard eco/$(ECO_NAME)/*.patch)))
ECO_SIGNOFF ?= signoff/$(DESIGN_TOP)_eco.toml
ECO_LAYOUT  := $(ECO_BUILD)/layout
ECO_NETLIST := $(ECO_BUILD)/synth/$(DESIGN_TOP).v

# The base layout places its own spare groups, so a change adds none unless
# it is made on a layout without them
ECO_NEW_SPARES ?= no
ECO_SPARE_PLAN := $(if $(filter yes,$(ECO_NEW_SPARES)),$(ECO_BUILD)/spares.tcl,$(BUILD)/spare_plan.tcl)

ECO_TARGETS := eco-source eco-synth eco-revision eco-cone-cases eco-proof eco-views eco-views-commit \
               eco-signoff eco-checks eco-picture eco-layout-picture

.PHONY: $(ECO_TARGETS)

ifeq ($(ECO_NAME),)

$(ECO_TARGETS):
	@echo "$@: no ECO is named; give ECO_NAME, the folder of eco/ that holds its patches"
	@exit 1

else

ifeq ($(ECO_PATCHES),)
$(error ECO_NAME=$(ECO_NAME): no patches in eco/$(ECO_NAME))
endif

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
	@echo "eco-source: $(words $(ECO_PATCHES)) patches of eco/$(ECO_NAME) applied in $(ECO_SOURCE)"

ECO_RTL     = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_BUILD)/design.json"))["files"]))' 2>/dev/null)
# A patch can change the defines, the release number among them
ECO_DEFINES = $(shell python3 -c 'import json; d = json.load(open("$(ECO_BUILD)/design.json")).get("defines") or {}; print(" ".join(k + "=" + v for k, v in d.items()))' 2>/dev/null)

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
eco-synth: eco-source tech
	@mkdir -p $(ECO_BUILD)/synth
	@$(STAMP) $(ECO_BUILD)/synth.stamp --inputs $(ECO_RTL) $(SDC_FILES) $(SYNTH_SCRIPT) $(BUILD)/tech.stamp \
	    --values "$(DONT_USE_SYNTH)" "$(ECO_DEFINES)" --outputs $(ECO_NETLIST) -- \
	    "RTL_FILES='$(ECO_RTL)' RTL_DEFINES=\"$(ECO_DEFINES)\" SYNTH_DIR=$(ECO_BUILD)/synth DONT_USE='$(DONT_USE_SYNTH)' \
	     $(SYNTH_RUN) > $(ECO_BUILD)/synth/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/synth/synth.log; exit 1; }"
	python3 scripts/check_no_512x32.py $(ECO_NETLIST)
	python3 scripts/logic_depth.py $(ECO_NETLIST) --tech $(TECH_DIR)/tech.mk --count 20 \
	    --max-levels $(MAX_LOGIC_LEVELS) --out $(ECO_BUILD)/synth/deepest_stages.txt

# ----------------------------------------------------------------------------
# Changed cone and spare groups
# ----------------------------------------------------------------------------
# The revision tie cells count as sources of their own
ECO_FREE ?= u_register_file.u_revision.*
# Register inputs whose old logic the sign-off equivalence check can't decide
# against the resynthesis (its SAT conflict limit) are rewired to the new
# synthesis's own gates, though their values are unchanged (section 18.1 of
# the specification)
ECO_CARRY ?=

ECO_CONE_OPTIONS = --old $(NETLIST) --new $(ECO_NETLIST) --layout $(BUILD)/final.v --tech $(TECH_DIR)/tech.mk \
                   $(foreach pattern,$(ECO_FREE),--free '$(pattern)') --prefix eco_$(ECO_NAME) \
                   --match-function --patch-or $(foreach pin,$(ECO_CARRY),--carry '$(pin)')

$(ECO_BUILD)/cone.tcl: eco-synth antenna
	@$(STAMP) $(ECO_BUILD)/cone.stamp --inputs $(NETLIST) $(ECO_NETLIST) $(BUILD)/final.v scripts/eco_cone.py \
	    $(BUILD)/tech.stamp --values "$(ECO_FREE)" "$(ECO_CARRY)" "$(ECO_NAME)" --outputs $@ -- \
	    "python3 scripts/eco_cone.py $(ECO_CONE_OPTIONS) --out $@ --report $(ECO_BUILD)/cone.txt"

$(ECO_BUILD)/spares.tcl: antenna
ifeq ($(ECO_NEW_SPARES),yes)
	@$(STAMP) $(ECO_BUILD)/spares.stamp --inputs $(BUILD)/final.def scripts/spare_map.py $(BUILD)/tech.stamp \
	    --values $(SPARE_GROUP_RADIUS) $(SPARE_GROUP_GRID) "$(CORE_AREA)" --outputs $@ -- \
	    python3 scripts/spare_map.py --def $(BUILD)/final.def --tech $(TECH_DIR)/tech.mk \
	        --radius $(SPARE_GROUP_RADIUS) --grid $(SPARE_GROUP_GRID) --prune --core $(CORE_AREA) \
	        --plan $@ --report $(ECO_BUILD)/spare_plan.txt
else
	@rm -f $(ECO_BUILD)/spares.stamp
	@printf '# No new spare groups\n\nset spare_groups {}\n' > $@
endif

# The cone's own check (each moved input, with the cone laid on the layout's
# nets, takes the new netlist's values on the patterns) must fail when old
# nets are taken by their driver's name alone, since the layout's inverter
# pairs turn some of them round
eco-cone-cases: eco-synth antenna
	@mkdir -p $(ECO_BUILD)/cases
	@if python3 scripts/eco_cone.py $(ECO_CONE_OPTIONS) --trust-layout-names \
	        --out $(ECO_BUILD)/cases/cone_by_name.tcl --report $(ECO_BUILD)/cases/cone_by_name.txt \
	        > $(ECO_BUILD)/cases/cone_by_name.log 2>&1; then \
	    echo "eco-cone-cases: the cone by names alone passed its check"; exit 1; \
	fi
	@grep -q "other values than the new netlist" $(ECO_BUILD)/cases/cone_by_name.log || \
	    { echo "eco-cone-cases: the cone by names alone failed for another reason"; cat $(ECO_BUILD)/cases/cone_by_name.log; exit 1; }
	@echo "eco-cone-cases: the cone by names alone failed its check, as it must"

# ----------------------------------------------------------------------------
# Change, spares and route on the routed database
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
	$(call spare_check,$(ECO_BUILD)/final.def,$(SPARE_X2_RADIUS),$(SPARE_X2_SHARE),--planned $(ECO_SPARE_PLAN),$(ECO_BUILD)/spare_check.txt)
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

# The small picture of the documents is the ECO layout's, written to doc/
# only on request
eco-layout-picture: eco-revision
	PICTURE_DEF=$(ECO_BUILD)/final.def PICTURE_PNG=$(ECO_BUILD)/layout_full.png PICTURE_WIDTH=1000 \
	    openroad -no_init -exit flow/picture.tcl > $(ECO_BUILD)/layout_picture.log 2>&1
	magick $(ECO_BUILD)/layout_full.png -strip -colors 64 -define png:compression-level=9 doc/layout.png

# ----------------------------------------------------------------------------
# Proof of the ECO's final netlist against the patched RTL
# ----------------------------------------------------------------------------
# Sign-off's equiv check compares the final netlist with the resynthesis,
# where a register's old and new logic can stop it at its conflict limit, so
# the netlist is also proved against the patched RTL here. Spare cells that
# no fix has taken are set aside by name.
ECO_PROOF_SET_ASIDE ?= spare_group_*

eco-proof: eco-revision
	@rm -rf $(ECO_BUILD)/proof && mkdir -p $(ECO_BUILD)/proof
	FLOW_DIR=$(ECO_BUILD)/proof PROOF_ODB=$(ECO_BUILD)/final.odb PROOF_SET_ASIDE='$(ECO_PROOF_SET_ASIDE)' \
	    TECH_DIR=$(TECH_DIR) SYNTH_DIR=$(ECO_BUILD)/synth RTL_FILES='$(ECO_RTL)' RTL_DEFINES="$(ECO_DEFINES)" \
	    $(PROOF_RUN) > $(ECO_BUILD)/proof/proof.log 2>&1 || { tail -20 $(ECO_BUILD)/proof/proof.log; exit 1; }
	$(PROOF_VERDICT) $(ECO_BUILD)/proof

# ----------------------------------------------------------------------------
# Hand-off views of the ECO layout
# ----------------------------------------------------------------------------
# The views of the ECO layout are the ones handed off, in views/
ECO_VIEWS := VIEWS_DIR=$(ECO_BUILD)/views VIEWS_ODB=$(ECO_BUILD)/final.odb VIEWS_GDS=$(ECO_BUILD)/$(DESIGN_TOP).gds \
             VIEWS_COMMITTED=views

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
	$(call spare_check,$(ECO_BUILD)/final.def,$(SPARE_X1_RADIUS),$(SPARE_X1_SHARE),--planned $(ECO_SPARE_PLAN),$(ECO_BUILD)/spare_check_$(SPARE_X1_RADIUS).txt) \
	    || echo "spare check at $(SPARE_X1_RADIUS) um" >> $(ECO_MISSES)
	$(call spare_check,$(ECO_BUILD)/final.def,$(SPARE_X2_RADIUS),$(SPARE_X2_SHARE),--planned $(ECO_SPARE_PLAN),$(ECO_BUILD)/spare_check_$(SPARE_X2_RADIUS).txt) \
	    || echo "spare check at $(SPARE_X2_RADIUS) um" >> $(ECO_MISSES)
	python3 scripts/check_no_512x32.py $(ECO_NETLIST) $(ECO_BUILD)/final.v $(ECO_BUILD)/final.def \
	    || echo "check_no_512x32" >> $(ECO_MISSES)
	python3 scripts/check_floorplan.py --def $(ECO_BUILD)/final.def --settings flow/settings.mk \
	    --tech $(TECH_DIR)/tech.mk || echo "check_floorplan" >> $(ECO_MISSES)
	@if [ -s $(ECO_MISSES) ]; then echo "eco-checks: failed parts:"; cat $(ECO_MISSES); exit 1; fi

endif

.DEFAULT_GOAL := $(REVISION_SAVED_GOAL)
