# ============================================================================
# gating.mk : clock gating share and enable groups
# ============================================================================

.PHONY: gating enable-groups gating-tests

# Regression floor for the whole lane, in percent of flops
GATING_MIN_SHARE := 90
GATING_CASES     := $(BUILD)/cases/clock_gating

gating: synth
	python3 scripts/clock_gating.py $(NETLIST) --min-share $(GATING_MIN_SHARE) \
	    --out $(SYNTH_DIR)/gating_by_unit.txt

# RTL groups on a shared load enable whose clock is not gated
enable-groups:
	python3 scripts/enable_groups.py --ungated --work $(BUILD)/enable_groups \
	    --out $(BUILD)/enable_groups/ungated.txt

# The check passes on the synthesized netlist and fails on each bad input
gating-tests: synth
	python3 scripts/clock_gating.py $(NETLIST) --min-share $(GATING_MIN_SHARE) > /dev/null
	python3 tests/cases/clock_gating/make_inputs.py $(NETLIST) $(GATING_CASES)
	python3 scripts/clock_gating.py $(GATING_CASES)/ungated.v --min-share $(GATING_MIN_SHARE) > /dev/null; test $$? -eq 1
	python3 scripts/clock_gating.py $(GATING_CASES)/tied.v --min-share $(GATING_MIN_SHARE) > /dev/null; test $$? -eq 1
	python3 scripts/clock_gating.py $(GATING_CASES)/truncated.v; test $$? -eq 1
	python3 scripts/clock_gating.py $(GATING_CASES)/unparsed.v; test $$? -eq 1
	python3 scripts/clock_gating.py $(GATING_CASES)/empty.v; test $$? -eq 1
	python3 scripts/clock_gating.py $(GATING_CASES)/binary.v; test $$? -eq 1
	python3 scripts/clock_gating.py $(GATING_CASES)/missing.v; test $$? -eq 1
	@echo "gating-tests PASS"

# ----------------------------------------------------------------------------
# Idle enables on bad inputs
# ----------------------------------------------------------------------------
# The unit bench gate_idle_tb must fail when one gate is held open through
# its idle window, naming that gate, when a register is read in the window,
# when the lane does no work first, when a gate's test enable is not scan_en,
# when an enable is wider than its duty ceiling and when a gate has no
# ceiling. Each bad case stops after the first idle window. The cases that
# force a gate's enable or test enable run on a build with the monitor's fault
# hooks, which must itself pass on the good design.
.PHONY: gate-idle-tests

GATE_IDLE_RUN      := $(VERIF_BUILD)/unit/gate_idle_tb
GATE_IDLE_CASES    := $(VERIF_BUILD)/gate_idle_tests
GATE_IDLE_CEILINGS := tests/cases/gate_idle/ceilings.txt
GATE_IDLE_FORCED   := u_byte_output.u_push_gate
GATE_IDLE_TIED     := u_input_stage.u_pin_gate
GATE_IDLE_WIDENED  := u_viterbi_decoder.u_select_gate
GATE_IDLE_UNLISTED := u_byte_output.u_pop_gate
GATE_IDLE_BAD_RUN  := timeout 120 $(GATE_IDLE_RUN)/obj/gate_idle_tb +verilator+error+limit+1000 +only_first_window
GATE_IDLE_FAULTS   := $(VERIF_BUILD)/gate_idle_faults
GATE_IDLE_HOOK_RUN := timeout 120 $(GATE_IDLE_FAULTS)/obj/gate_idle_tb +verilator+error+limit+1000 +only_first_window

$(GATE_IDLE_FAULTS)/obj/gate_idle_tb: tb/unit/gate_idle_tb.sv $(UNIT_SOURCES) tb/sim.mk flow/gating.mk
	@rm -rf $(GATE_IDLE_FAULTS)
	@mkdir -p $(GATE_IDLE_FAULTS)
	@$(UNIT_BUILD) -DGATE_IDLE_FAULTS --top-module gate_idle_tb -Mdir $(GATE_IDLE_FAULTS)/obj -o gate_idle_tb \
	    tb/unit/gate_idle_tb.sv > $(GATE_IDLE_FAULTS)/build.log 2>&1 \
	    || { echo "gate-idle  fault build failed (see $(GATE_IDLE_FAULTS)/build.log)"; exit 1; }

gate-idle-tests: $(GATE_IDLE_RUN)/verdict $(GATE_IDLE_FAULTS)/obj/gate_idle_tb
	@rm -rf $(GATE_IDLE_CASES)
	@mkdir -p $(GATE_IDLE_CASES)
	@status=0; \
	grep -q '^PASS' $(GATE_IDLE_RUN)/verdict \
	  || { echo "gate-idle  good design  FAIL: $$(cat $(GATE_IDLE_RUN)/verdict)"; status=1; }; \
	log=$(GATE_IDLE_CASES)/fault_build.log; \
	$(GATE_IDLE_HOOK_RUN) > $$log 2>&1; \
	if [ "$$(grep -v -e '^- ' -e '^[[:space:]]*$$' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q '^ERROR' $$log; then \
	  echo "gate-idle  fault build on the good design  PASS"; \
	else \
	  echo "gate-idle  fault build on the good design  FAIL (see $$log)"; status=1; \
	fi; \
	log=$(GATE_IDLE_CASES)/forced.log; \
	$(GATE_IDLE_HOOK_RUN) +force_gate=$(GATE_IDLE_FORCED) > $$log 2>&1; \
	if grep -q -x 'BENCH FAIL' $$log && grep -q 'forcing the enable of .*\.$(GATE_IDLE_FORCED) high' $$log \
	    && grep -q '^ERROR at cycle [0-9]*: .*\.$(GATE_IDLE_FORCED): enable high in' $$log; then \
	  echo "gate-idle  forced $(GATE_IDLE_FORCED)  PASS: rejected"; \
	  grep '\.$(GATE_IDLE_FORCED): enable high in' $$log; \
	else \
	  echo "gate-idle  forced $(GATE_IDLE_FORCED)  FAIL: not rejected by name (see $$log)"; status=1; \
	fi; \
	log=$(GATE_IDLE_CASES)/no_work.log; \
	$(GATE_IDLE_BAD_RUN) +skip_work > $$log 2>&1; \
	if grep -q -x 'BENCH FAIL' $$log && grep -q '^ERROR at cycle [0-9]*: only 0 of [1-9][0-9]* gates opened' $$log; then \
	  echo "gate-idle  no work  PASS: rejected"; \
	else \
	  echo "gate-idle  no work  FAIL: not rejected (see $$log)"; status=1; \
	fi; \
	log=$(GATE_IDLE_CASES)/read_in_idle.log; \
	$(GATE_IDLE_BAD_RUN) +read_in_idle > $$log 2>&1; \
	if grep -q -x 'BENCH FAIL' $$log && grep -q '^ERROR at cycle [0-9]*: .*\.u_ahb_bridge\.u_[a-z]*_gate: enable high in' $$log; then \
	  echo "gate-idle  read in idle  PASS: rejected"; \
	  grep '^ERROR at cycle [0-9]*: .*\.u_ahb_bridge\.' $$log; \
	else \
	  echo "gate-idle  read in idle  FAIL: not rejected (see $$log)"; status=1; \
	fi; \
	log=$(GATE_IDLE_CASES)/tied.log; \
	$(GATE_IDLE_HOOK_RUN) +tie_test_enable=$(GATE_IDLE_TIED) > $$log 2>&1; \
	if grep -q -x 'BENCH FAIL' $$log \
	    && grep -q '^ERROR at cycle [0-9]*: .*\.$(GATE_IDLE_TIED): test_enable differs from scan_en' $$log \
	    && grep -q '^ERROR at cycle [0-9]*: .*\.$(GATE_IDLE_TIED): gated clock rose in [1-9][0-9]* cycles with enable and scan_en low' $$log; then \
	  echo "gate-idle  test enable of $(GATE_IDLE_TIED) tied high  PASS: rejected"; \
	  grep '^ERROR at cycle [0-9]*: .*\.$(GATE_IDLE_TIED): \(test_enable\|gated clock\)' $$log; \
	else \
	  echo "gate-idle  test enable of $(GATE_IDLE_TIED) tied high  FAIL: not rejected by name (see $$log)"; status=1; \
	fi; \
	log=$(GATE_IDLE_CASES)/widened.log; \
	$(GATE_IDLE_HOOK_RUN) +widen_gate=$(GATE_IDLE_WIDENED) > $$log 2>&1; \
	if grep -q -x 'BENCH FAIL' $$log \
	    && grep -q '^ERROR at cycle [0-9]*: $(GATE_IDLE_WIDENED): enable high in [0-9.]*% of the work stretch, above its ceiling' $$log \
	    && [ $$(grep -c '^ERROR at' $$log) -eq 1 ]; then \
	  echo "gate-idle  enable of $(GATE_IDLE_WIDENED) widened  PASS: rejected"; \
	  grep '^ERROR at' $$log; \
	else \
	  echo "gate-idle  enable of $(GATE_IDLE_WIDENED) widened  FAIL: not rejected by name alone (see $$log)"; status=1; \
	fi; \
	log=$(GATE_IDLE_CASES)/unlisted.log; \
	grep -v ' $(GATE_IDLE_UNLISTED)$$' $(GATE_IDLE_CEILINGS) > $(GATE_IDLE_CASES)/unlisted.txt; \
	$(GATE_IDLE_BAD_RUN) +ceilings=$(GATE_IDLE_CASES)/unlisted.txt > $$log 2>&1; \
	if grep -q -x 'BENCH FAIL' $$log && grep -q '^ERROR at cycle [0-9]*: $(GATE_IDLE_UNLISTED): no duty ceiling' $$log; then \
	  echo "gate-idle  no ceiling for $(GATE_IDLE_UNLISTED)  PASS: rejected"; \
	else \
	  echo "gate-idle  no ceiling for $(GATE_IDLE_UNLISTED)  FAIL: not rejected (see $$log)"; status=1; \
	fi; \
	if [ $$status -ne 0 ]; then echo "gate-idle-tests FAIL"; else echo "gate-idle-tests PASS"; fi; \
	exit $$status
