# ============================================================================
# views.mk : hand-off views of the routed block
# ============================================================================

# Rules here must not take over the including Makefile's default goal
VIEWS_SAVED_GOAL := $(.DEFAULT_GOAL)

VIEWS_DIR       := build/views
VIEWS_WORK      := $(VIEWS_DIR)/work
VIEWS_COMMITTED ?= views
VIEWS_ODB       ?= $(BUILD)/final.odb
VIEWS_GDS       ?= $(BUILD)/$(DESIGN_TOP).gds

VIEWS_SPEF   := $(VIEWS_DIR)/$(DESIGN_TOP)_ss_100C_1v60.spef $(VIEWS_DIR)/$(DESIGN_TOP)_ff_n40C_1v95.spef
VIEWS_LAYOUT := $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEWS_SPEF)
VIEWS_MODELS := $(foreach mode,func shift,$(foreach corner,ss_100C_1v60 ff_n40C_1v95, \
                    $(VIEWS_DIR)/$(DESIGN_TOP)_$(mode)_$(corner).lib))

VIEWS_ENV := DESIGN_TOP=$(DESIGN_TOP) TECH_TCL=$(TECH_TCL) VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB)

# A session of the layout tool, with its log kept among the work files
views_session = $(VIEWS_ENV) $(1) $(LAYOUT_RUN) flow/views.tcl > $(VIEWS_WORK)/$(2).log 2>&1 \
                || { tail -20 $(VIEWS_WORK)/$(2).log; exit 1; }

# The constraints of one mode, written from its SDC on the extracted layout
views_sdc = $(STAMP) $(VIEWS_WORK)/sdc_$(1).stamp \
                --inputs $(VIEWS_ODB) flow/views.tcl flow/corners.tcl $(SDC_FILES) $(VIEWS_SPEF) $(BUILD)/tech.stamp \
                --outputs $(VIEWS_DIR)/$(DESIGN_TOP)_$(1).sdc -- \
                "$(call views_session,VIEWS_STEP=sdc VIEWS_MODE=$(1) VIEWS_SDC=$(2),sdc_$(1))"

# The timing model of one mode at one corner, from that mode's SDC and that
# corner's parasitics
views_model = $(STAMP) $(VIEWS_WORK)/$(1)_$(2).stamp \
                  --inputs $(VIEWS_ODB) flow/views.tcl $(BUILD)/tech.stamp \
                           $(VIEWS_DIR)/$(DESIGN_TOP)_$(1).sdc $(VIEWS_DIR)/$(DESIGN_TOP)_$(2).spef \
                  --outputs $(VIEWS_DIR)/$(DESIGN_TOP)_$(1)_$(2).lib -- \
                  "$(call views_session,VIEWS_STEP=model VIEWS_MODE=$(1) VIEWS_CORNER=$(2),model_$(1)_$(2))"

.PHONY: views views-commit

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
views: gds
	@mkdir -p $(VIEWS_WORK)
	@$(STAMP) $(VIEWS_WORK)/layout.stamp --inputs $(VIEWS_ODB) flow/views.tcl flow/libraries.tcl $(BUILD)/tech.stamp \
	    --outputs $(VIEWS_LAYOUT) -- \
	    "$(call views_session,VIEWS_STEP=layout,layout)"
	@$(call views_sdc,func,$(SDC_FUNC))
	@$(call views_sdc,shift,$(SDC_SHIFT))
	@$(call views_model,func,ss_100C_1v60)
	@$(call views_model,func,ff_n40C_1v95)
	@$(call views_model,shift,ss_100C_1v60)
	@$(call views_model,shift,ff_n40C_1v95)
	@$(STAMP) $(VIEWS_WORK)/gds.stamp --inputs $(VIEWS_GDS) --outputs $(VIEWS_DIR)/$(DESIGN_TOP).gds -- \
	    cp $(VIEWS_GDS) $(VIEWS_DIR)/$(DESIGN_TOP).gds
	python3 scripts/check_no_512x32.py $(VIEWS_DIR)/$(DESIGN_TOP).v
	python3 scripts/check_views.py $(VIEWS_DIR) --top $(DESIGN_TOP) --tech $(TECH_DIR)/tech.mk

# Each faulty copy of the views must be rejected
	@rm -rf $(VIEWS_WORK)/cases
	python3 tests/cases/views/make_inputs.py $(VIEWS_DIR) $(VIEWS_WORK)/cases --top $(DESIGN_TOP) \
	    --tech $(TECH_DIR)/tech.mk
	@status=0; \
	for expected in $(VIEWS_WORK)/cases/*.expected; do \
	  case=$$(basename $$expected .expected); log=$(VIEWS_WORK)/cases/$$case.log; \
	  python3 scripts/check_views.py $(VIEWS_WORK)/cases/$$case --top $(DESIGN_TOP) --tech $(TECH_DIR)/tech.mk \
	      > $$log; result=$$?; \
	  if [ $$result -eq 1 ] && grep -qF -f $$expected $$log; then \
	    echo "views  $$case  PASS: rejected"; \
	  else echo "views  $$case  FAIL: exit status $$result, see $$log"; status=1; fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------
# The abstract and the timing models are kept in the repository, and sign-off
# holds them equal to a rebuild. The GDS, netlist and parasitics are not.
views-commit: views
	@mkdir -p $(VIEWS_COMMITTED)
	cp $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_MODELS) $(VIEWS_COMMITTED)/
	python3 scripts/check_views.py $(VIEWS_COMMITTED) --top $(DESIGN_TOP) --tech $(TECH_DIR)/tech.mk --committed

.DEFAULT_GOAL := $(VIEWS_SAVED_GOAL)
