# ============================================================================
# spare.mk : spare groups of the layout, their reach and slack
# ============================================================================

.PHONY: spare-check spare-check-cases spare-reach

# ----------------------------------------------------------------------------
# Distance of the registers to the groups
# ----------------------------------------------------------------------------
# Every group of the plan stands whole in the final layout, and the shares of
# the registers within the x1 and x2 radii of settings.mk are held
spare_check = python3 scripts/spare_map.py --def $(1) --tech $(TECH_DIR)/tech.mk --check \
              --radius $(2) --min-share $(3) $(4) --report $(5)

spare-check: antenna
	$(call spare_check,$(BUILD)/final.def,$(SPARE_X1_RADIUS),$(SPARE_X1_SHARE),--planned $(BUILD)/spare_plan.tcl,$(BUILD)/spare_check_$(SPARE_X1_RADIUS).txt)
	$(call spare_check,$(BUILD)/final.def,$(SPARE_X2_RADIUS),$(SPARE_X2_SHARE),--planned $(BUILD)/spare_plan.tcl,$(BUILD)/spare_check_$(SPARE_X2_RADIUS).txt)

# Copies of the spares stage's DEF with groups or cells taken out, which the
# check must reject for the reason named. The copy as it is must pass first.
SPARE_CASES := $(BUILD)/cases/spares
without_spares = awk '/^COMPONENTS/,/^END COMPONENTS/ { if ($$2 ~ /^spare_group_$(1)$$/) next } { print }' \
                 $(BUILD)/spares.def > $(SPARE_CASES)/$(2).def

spare-check-cases: spares
	@rm -rf $(SPARE_CASES) && mkdir -p $(SPARE_CASES)
	$(call spare_check,$(BUILD)/spares.def,$(SPARE_X1_RADIUS),$(SPARE_X1_SHARE),--planned $(BUILD)/spare_plan.tcl,$(SPARE_CASES)/start.txt) > /dev/null
	$(call without_spares,7_.*,group_removed)
	$(call spare_check,$(SPARE_CASES)/group_removed.def,$(SPARE_X1_RADIUS),0,--planned $(BUILD)/spare_plan.tcl,$(SPARE_CASES)/group_removed.txt) > /dev/null; test $$? -eq 1
	grep -q "^groups missing  *1 (7)$$" $(SPARE_CASES)/group_removed.txt
	$(call without_spares,3_flop,flop_removed)
	$(call spare_check,$(SPARE_CASES)/flop_removed.def,$(SPARE_X1_RADIUS),0,--planned $(BUILD)/spare_plan.tcl,$(SPARE_CASES)/flop_removed.txt) > /dev/null; test $$? -eq 1
	grep -q "^groups not whole  *1 (3)$$" $(SPARE_CASES)/flop_removed.txt
	$(call without_spares,[0-9]*[13579]_.*,odd_groups_removed)
	$(call spare_check,$(SPARE_CASES)/odd_groups_removed.def,$(SPARE_X1_RADIUS),$(SPARE_X1_SHARE),,$(SPARE_CASES)/odd_groups_removed.txt) > /dev/null; test $$? -eq 1
	grep -q "^groups not whole  *0$$" $(SPARE_CASES)/odd_groups_removed.txt
	$(call without_spares,[1-9][0-9]*_.*,one_group_left)
	$(call spare_check,$(SPARE_CASES)/one_group_left.def,$(SPARE_X2_RADIUS),$(SPARE_X2_SHARE),,$(SPARE_CASES)/one_group_left.txt) > /dev/null; test $$? -eq 1
	grep -q "^groups not whole  *0$$" $(SPARE_CASES)/one_group_left.txt
	@echo "spare-check-cases: every bad copy failed the check, as it must"

# ----------------------------------------------------------------------------
# Reach of a fix and slack around it
# ----------------------------------------------------------------------------
# The final layout with its sign-off parasitics at the slow corner
REACH_DIR   = $(BUILD)/reach
REACH_ODB   = $(BUILD)/final.odb
REACH_DEF   = $(BUILD)/final.def
REACH_SPEF ?= $(BUILD)/signoff/parasitics/ss_100C_1v60.spef

# Input slew of every driver of the test circuit, in ns
REACH_INPUT_SLEW  := 0.2
# The commonest D pin drivers that whole fixes are timed from, beside the
# register masters
REACH_FIX_DRIVERS := 16
# Radii, in um, at which the groups are planned again on the final layout
REACH_PLAN_RADII  := 75 100 120 150

reach_session = REACH_DIR=$(REACH_DIR) REACH_PART=$(1) $(2) $(LAYOUT_RUN) flow/spare_reach.tcl \
                > $(REACH_DIR)/$(1).log 2>&1 || { tail -20 $(REACH_DIR)/$(1).log; exit 1; }

spare-reach: $(REACH_ODB) $(REACH_DEF) $(REACH_SPEF)
	rm -rf $(REACH_DIR) && mkdir -p $(REACH_DIR)
	$(call reach_session,layout,REACH_ODB=$(REACH_ODB) REACH_SPEF=$(REACH_SPEF))
	$(call reach_session,cells,REACH_INPUT_SLEW=$(REACH_INPUT_SLEW) REACH_FIX_DRIVERS=$(REACH_FIX_DRIVERS))
	for radius in $(REACH_PLAN_RADII); do \
	    python3 scripts/spare_map.py --def $(REACH_DEF) --tech $(TECH_DIR)/tech.mk --radius $$radius \
	        --grid $(SPARE_GROUP_GRID) --prune --core $(CORE_AREA) --plan $(REACH_DIR)/plan_$$radius.tcl \
	        --report $(REACH_DIR)/plan_$$radius.txt > /dev/null || exit 1; \
	done
	PYTHONPYCACHEPREFIX=$(REACH_DIR)/pycache python3 scripts/spare_reach.py --dir $(REACH_DIR) --def $(REACH_DEF) \
	    --plans $(foreach radius,$(REACH_PLAN_RADII),$(REACH_DIR)/plan_$(radius).txt) --out $(REACH_DIR)/spare_reach.txt
