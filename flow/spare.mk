# ============================================================================
# spare.mk : reach of the spare groups and slack around them
# ============================================================================

# The ECO layout with its sign-off parasitics at the slow corner
REACH_DIR   = $(ECO_BUILD)/reach
REACH_ODB   = $(ECO_BUILD)/final.odb
REACH_DEF   = $(ECO_BUILD)/final.def
REACH_SPEF ?= $(ECO_BUILD)/signoff/parasitics/ss_100C_1v60.spef

# Input slew of every driver of the test circuit, in ns
REACH_INPUT_SLEW  := 0.2
# The commonest D pin drivers that whole fixes are timed from, beside the
# register masters
REACH_FIX_DRIVERS := 16
# Radii, in um, at which the groups are planned again on release 1.2's layout
REACH_PLAN_RADII  := 100 120 150

reach_session = REACH_DIR=$(REACH_DIR) REACH_PART=$(1) $(2) $(LAYOUT_RUN) flow/spare_reach.tcl \
                > $(REACH_DIR)/$(1).log 2>&1 || { tail -20 $(REACH_DIR)/$(1).log; exit 1; }

.PHONY: spare-reach
spare-reach: $(REACH_ODB) $(REACH_DEF) $(REACH_SPEF) $(BUILD)/final.def
	rm -rf $(REACH_DIR) && mkdir -p $(REACH_DIR)
	$(call reach_session,layout,REACH_ODB=$(REACH_ODB) REACH_SPEF=$(REACH_SPEF))
	$(call reach_session,cells,REACH_INPUT_SLEW=$(REACH_INPUT_SLEW) REACH_FIX_DRIVERS=$(REACH_FIX_DRIVERS))
	for radius in $(REACH_PLAN_RADII); do \
	    python3 scripts/spare_map.py --def $(BUILD)/final.def --tech $(TECH_DIR)/tech.mk --radius $$radius \
	        --core $(CORE_AREA) --plan $(REACH_DIR)/plan_$$radius.tcl --report $(REACH_DIR)/plan_$$radius.txt \
	        > /dev/null || exit 1; \
	done
	PYTHONPYCACHEPREFIX=$(REACH_DIR)/pycache python3 scripts/spare_reach.py --dir $(REACH_DIR) --def $(REACH_DEF) \
	    --plans $(foreach radius,$(REACH_PLAN_RADII),$(REACH_DIR)/plan_$(radius).txt) --out $(REACH_DIR)/spare_reach.txt
