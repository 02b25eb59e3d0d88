# ============================================================================
# benches.mk : benches for surviving mutants, on RTL and mutant
# ============================================================================

.PHONY: survivor-tests

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------
# The ACS compare bench is built for each size on the RTL as it is and on a
# copy of rtl/ with the patch of sign-off's survivor 4 (release 1.4), and
# every seed runs on each build. It must pass on the RTL and fail on the
# copy with its own error report.
SURVIVOR_DIR     := $(VERIF_BUILD)/survivors
SURVIVOR_BENCH   := tests/benches/acs_compare_tb.sv
SURVIVOR_TOP     := acs_compare_tb
SURVIVOR_PATCH   := tests/mutants/so4_acs_pair_carry.patch
SURVIVOR_SIZES   ?= 8 16 32
SURVIVOR_SEEDS   ?= 1 2 3
SURVIVOR_TIMEOUT := 60
SURVIVOR_ERROR   := ^ERROR at cycle [0-9]*: ACS unit g_butterfly\[[0-9]*\]\.g_unit\[[01]\] decision

SURVIVOR_BUILDS := $(foreach size,$(SURVIVOR_SIZES),rtl_acs$(size) so4_acs$(size))

# Arguments: folder, ACS_UNITS, patch (none for the RTL as it is)
define survivor_build
$(1)/build.status: $(SURVIVOR_BENCH) $(UNIT_SOURCES) $(3) tests/benches/benches.mk
	@rm -rf $(1)
	@mkdir -p $(1)
	@echo "build  $(notdir $(1))"
	@$(if $(3),cp -r rtl $(1)/rtl && patch -s -p1 -d $(1) < $(3) || { echo "patch does not apply" > $$@; exit 0; };) \
	if $(call RUN_BUILD,$(if $(3),$(1)/rtl,rtl)) --top-module $(SURVIVOR_TOP) -GACS_UNITS=$(2) \
	      -Mdir $(1)/obj -o $(SURVIVOR_TOP) $(SURVIVOR_BENCH) > $(1)/build.log 2>&1; then \
	  echo built > $$@; \
	else \
	  echo "build failed" > $$@; \
	fi
endef

$(foreach size,$(SURVIVOR_SIZES),$(eval $(call survivor_build,$(SURVIVOR_DIR)/rtl_acs$(size),$(size),)))
$(foreach size,$(SURVIVOR_SIZES),$(eval $(call survivor_build,$(SURVIVOR_DIR)/so4_acs$(size),$(size),$(SURVIVOR_PATCH))))

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run on the RTL passes on BENCH PASS as its last line with no error
# report. A run on the mutant is caught only by BENCH FAIL with a decision
# error of the bench, so a crash, a time-out or a failed build fails it.
survivor-tests: $(foreach build,$(SURVIVOR_BUILDS),$(SURVIVOR_DIR)/$(build)/build.status)
	@status=0; \
	for build in $(SURVIVOR_BUILDS); do \
	  folder=$(SURVIVOR_DIR)/$$build; \
	  for seed in $(SURVIVOR_SEEDS); do \
	    log=$$folder/seed$$seed.log; \
	    if [ "$$(cat $$folder/build.status)" != built ]; then \
	      echo "acs_compare  $$build  seed $$seed  FAIL: $$(cat $$folder/build.status) (see $$folder/build.log)"; \
	      status=1; continue; \
	    fi; \
	    timeout $(SURVIVOR_TIMEOUT) $$folder/obj/$(SURVIVOR_TOP) +verilator+error+limit+1000 +seed=$$seed > $$log 2>&1; \
	    result=$$?; \
	    last=$$(grep -v -e '^- ' -e '^[[:space:]]*$$' $$log | tail -n 1); \
	    summary=$$(grep -m 1 'unit checks' $$log | sed 's/^$(SURVIVOR_TOP): //'); \
	    case $$build in \
	    rtl_*) \
	      if [ $$result -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|^ERROR|%(Error|Fatal)' $$log; then \
	        echo "acs_compare  $$build  seed $$seed  PASS: $$summary"; \
	      else \
	        echo "acs_compare  $$build  seed $$seed  FAIL: status $$result, $$(grep -m 1 -E '^ERROR|%Error|%Fatal' $$log)"; \
	        status=1; \
	      fi;; \
	    *) \
	      if [ $$result -ne 124 ] && grep -q -x 'BENCH FAIL' $$log && grep -q '$(SURVIVOR_ERROR)' $$log; then \
	        echo "acs_compare  $$build  seed $$seed  caught: $$(grep -m 1 '$(SURVIVOR_ERROR)' $$log)"; \
	      else \
	        echo "acs_compare  $$build  seed $$seed  FAIL: not caught by a decision error (status $$result, see $$log)"; \
	        status=1; \
	      fi;; \
	    esac; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "SURVIVOR TESTS PASS"; else echo "SURVIVOR TESTS FAIL (logs in $(SURVIVOR_DIR))"; fi; \
	exit $$status
