# ============================================================================
# timing.mk : estimates against extraction, and the timing summary
# ============================================================================

# Every stage that estimates wires reads its values from one file
PLACE_INPUTS   += flow/wire_rc.tcl
DRIVERS_INPUTS += flow/wire_rc.tcl
CTS_INPUTS     += flow/wire_rc.tcl
GROUTE_INPUTS  += flow/wire_rc.tcl
ECO_INPUTS     += flow/wire_rc.tcl

TIMING_DIR := $(BUILD)/timing

.PHONY: timing-estimates timing-summary timing-summary-cases timing-exceptions

# ----------------------------------------------------------------------------
# Estimates by stage against the extraction of the routed layout
# ----------------------------------------------------------------------------
# The extraction chooses the worst clk setup endpoints, and each earlier
# stage times the same endpoints on its own database and estimates
ESTIMATES_DIR   := $(TIMING_DIR)/estimates
ESTIMATES_PATHS := 10

timing_stage = TIMING_STAGE=$(1) TIMING_ODB=$(2) TIMING_REPORT=$(ESTIMATES_DIR)/$(1).rpt \
               TIMING_ENDPOINTS=$(ESTIMATES_DIR)/endpoints.txt TIMING_PATHS=$(ESTIMATES_PATHS) \
               TIMING_SPEF_MAX=$(ESTIMATES_DIR)/max.spef TIMING_SPEF_MIN=$(ESTIMATES_DIR)/min.spef \
               $(LAYOUT_RUN) flow/timing_paths.tcl > $(ESTIMATES_DIR)/$(1).log 2>&1 \
               || { tail -20 $(ESTIMATES_DIR)/$(1).log; exit 1; }

timing-estimates: droute
	rm -rf $(ESTIMATES_DIR) && mkdir -p $(ESTIMATES_DIR)
	EXTRACT_ODB=$(BUILD)/routed.odb EXTRACT_DIR=$(ESTIMATES_DIR) $(LAYOUT_RUN) flow/extract.tcl \
	    > $(ESTIMATES_DIR)/extract.log 2>&1 || { tail -20 $(ESTIMATES_DIR)/extract.log; exit 1; }
	$(call timing_stage,routed,$(BUILD)/routed.odb)
	$(call timing_stage,placed,$(BUILD)/placed.odb)
	$(call timing_stage,cts,$(BUILD)/cts.odb)
	$(call timing_stage,groute,$(BUILD)/groute.odb)
	python3 scripts/timing_estimates.py $(ESTIMATES_DIR) > $(ESTIMATES_DIR)/estimates.txt
	cat $(ESTIMATES_DIR)/estimates.txt

# ----------------------------------------------------------------------------
# Timing summary of the final layout
# ----------------------------------------------------------------------------
# Sign-off's extraction by default. SUMMARY_EXTRACTION=flow extracts the
# database afresh with the flow's own rules instead.
SUMMARY_DIR        := $(TIMING_DIR)/summary
SUMMARY_ODB        ?= $(BUILD)/final.odb
SUMMARY_EXTRACTION ?= signoff
ifeq ($(SUMMARY_EXTRACTION),flow)
SUMMARY_SPEF_SS ?= $(SUMMARY_DIR)/extraction/max.spef
SUMMARY_SPEF_FF ?= $(SUMMARY_DIR)/extraction/min.spef
summary_extract  = mkdir -p $(SUMMARY_DIR)/extraction && \
                   EXTRACT_ODB=$(SUMMARY_ODB) EXTRACT_DIR=$(SUMMARY_DIR)/extraction $(LAYOUT_RUN) flow/extract.tcl \
                   > $(SUMMARY_DIR)/extract.log 2>&1 || { tail -20 $(SUMMARY_DIR)/extract.log; exit 1; }
else
SUMMARY_SPEF_SS ?= $(BUILD)/signoff/parasitics/ss_100C_1v60.spef
SUMMARY_SPEF_FF ?= $(BUILD)/signoff/parasitics/ff_n40C_1v95.spef
summary_extract  = true
endif
SUMMARY_CLOCKS   := clk hclk
# The SRAM address and mask pins are held to this slew here, just above their
# worst at ss_100C_1v60, because set_max_transition takes no pins and the
# SDC's design-wide 0.5 ns is all that sign-off can hold them to
SUMMARY_MACRO_PIN_SLEW ?= 0.10

summary_session = SUMMARY_CORNER=$(1) SUMMARY_SPEF=$(2) SUMMARY_PATHS=$(3) SUMMARY_PATH_COUNT=$(4) \
                  SUMMARY_ODB=$(SUMMARY_ODB) SUMMARY_CLOCKS="$(SUMMARY_CLOCKS)" SUMMARY_OUT=$(SUMMARY_DIR)/$(1).txt \
                  $(LAYOUT_RUN) flow/timing_summary.tcl > $(SUMMARY_DIR)/$(1).log 2>&1 \
                  || { tail -20 $(SUMMARY_DIR)/$(1).log; exit 1; }

timing-summary:
	rm -rf $(SUMMARY_DIR) && mkdir -p $(SUMMARY_DIR)
	$(summary_extract)
	$(call summary_session,ss_100C_1v60,$(SUMMARY_SPEF_SS),setup,5)
	$(call summary_session,ff_n40C_1v95,$(SUMMARY_SPEF_FF),hold,1)
	python3 scripts/timing_summary.py --layout $(SUMMARY_ODB) --clocks $(SUMMARY_CLOCKS) \
	    --setup $(SUMMARY_DIR)/ss_100C_1v60.txt --hold $(SUMMARY_DIR)/ff_n40C_1v95.txt \
	    --macro-pin-slew $(SUMMARY_MACRO_PIN_SLEW) --out $(SUMMARY_DIR)/summary.txt
	python3 scripts/timing_summary.py --layout $(SUMMARY_ODB) --clocks $(SUMMARY_CLOCKS) \
	    --setup $(SUMMARY_DIR)/ss_100C_1v60.txt --hold $(SUMMARY_DIR)/ff_n40C_1v95.txt \
	    --macro-pin-slew 0.05 --out $(SUMMARY_DIR)/tight_limit.txt > /dev/null 2> $(SUMMARY_DIR)/tight_limit.log; \
	    test $$? -eq 1 && grep -q 'SRAM pin over 0.050 ns' $(SUMMARY_DIR)/tight_limit.log
	@echo "timing-summary: a limit of 0.05 ns on the SRAM pins fails as it must"

# The summary must fail without parasitics and on a clock with no sinks
SUMMARY_CASES := $(TIMING_DIR)/summary_cases

timing-summary-cases:
	rm -rf $(SUMMARY_CASES) && mkdir -p $(SUMMARY_CASES) && : > $(SUMMARY_CASES)/empty.spef
	! $(MAKE) --no-print-directory timing-summary SUMMARY_DIR=$(SUMMARY_CASES)/empty \
	    SUMMARY_SPEF_SS=$(SUMMARY_CASES)/empty.spef > $(SUMMARY_CASES)/empty.log 2>&1
	grep -q 'summary: no parasitics' $(SUMMARY_CASES)/empty/ss_100C_1v60.log
	! $(MAKE) --no-print-directory timing-summary SUMMARY_DIR=$(SUMMARY_CASES)/idle \
	    SDC_FUNC=tests/cases/timing_summary/idle_clock.sdc SUMMARY_CLOCKS="clk hclk idle" \
	    > $(SUMMARY_CASES)/idle.log 2>&1
	grep -q 'summary: clock idle reaches no flip-flop' $(SUMMARY_CASES)/idle/ss_100C_1v60.log
	@echo "timing-summary-cases: both bad inputs failed as they must"

# ----------------------------------------------------------------------------
# Endpoints of every timing exception, by mode
# ----------------------------------------------------------------------------
EXCEPTIONS_DIR := $(TIMING_DIR)/exceptions
EXCEPTIONS_ODB ?= $(BUILD)/final.odb

exception_session = python3 scripts/timing_exceptions.py list constraints/$(1).sdc --out $(EXCEPTIONS_DIR)/$(1).list && \
                    EXCEPTIONS_ODB=$(EXCEPTIONS_ODB) EXCEPTIONS_SDC=constraints/$(1).sdc \
                    EXCEPTIONS_LIST=$(EXCEPTIONS_DIR)/$(1).list EXCEPTIONS_OUT=$(EXCEPTIONS_DIR)/$(1).counts \
                    $(LAYOUT_RUN) flow/timing_exceptions.tcl > $(EXCEPTIONS_DIR)/$(1).log 2>&1 \
                    || { tail -20 $(EXCEPTIONS_DIR)/$(1).log; exit 1; }

timing-exceptions:
	rm -rf $(EXCEPTIONS_DIR) && mkdir -p $(EXCEPTIONS_DIR)
	$(call exception_session,func)
	$(call exception_session,shift)
	python3 scripts/timing_exceptions.py table func=$(EXCEPTIONS_DIR)/func.counts shift=$(EXCEPTIONS_DIR)/shift.counts \
	    > $(EXCEPTIONS_DIR)/exceptions.txt
	cat $(EXCEPTIONS_DIR)/exceptions.txt
