# TESTBENCH
# The top-level testbench and the clock-switch test, run from the project root in Verilator and in the
# simulator. SIMULATE is the simulator's compile-and-run command, set in the tools include.

BENCH_BUILD ?= build/bench
BENCH_RTL = $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tests/models/*.v))
# The internal check of tb/bound_checks.sv binds into the design, which the sign-off bench may not do, so
# design.json leaves it out.
BENCH_FILES = tb/fcx_tb_pkg.sv tb/ref_model.sv tb/scoreboard.sv tb/far_end.sv tb/client_model.sv \
	tb/line_model.sv tb/register_model.sv tb/bound_checks.sv tb/beryl_fcx_tb.sv
BENCH_INCLUDES = tb/beryl_fcx_tests.svh tb/beryl_fcx_directed.svh
CLOCK_SWITCH_FILES = $(filter-out tb/beryl_fcx_tb.sv,$(BENCH_FILES)) tests/clock_switch_tb.sv

# the sign-off bench adds the first clock's period last
BENCH_PERIOD = +period_ns=0.941

# one run a line: its name, then its plusargs
define BENCH_RUNS
workload +test=workload
chains +test=chains
collide +test=collide
errors +test=errors
latency +test=latency
gfc16 +test=gfc16
stall +test=stall
resets +test=resets
registers +test=registers
random1 +test=random +seed=1
random2 +test=random +seed=2
directed +test=directed
endef
export BENCH_RUNS

BENCH_LOGS = $(foreach run,$(shell echo "$$BENCH_RUNS" | cut -d' ' -f1),$(run).log)

VERILATOR_BENCH = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 -Itb

.PHONY: bench bench-sim clock-switch clock-switch-sim clock-switch-selftest

# A run passes when it exits 0, its last line is BENCH PASS and no line reads BENCH FAIL, as at sign-off. The
# exit status catches an assertion after which the simulator runs on.
define bench_verdict
	@cd $(BENCH_BUILD) && passed=0; failed=0; for log in $(1); do \
		if [ "$$(grep -v -e '^FIGURE ' -e '^- ' -e '^SIGNOFF ' -e '^note: ' -e '^\s*$$' $$log | tail -1)" = "BENCH PASS" ] && \
			[ "$$(cat $$log.status 2>/dev/null)" = 0 ] && \
			! grep -q "BENCH FAIL" $$log; then passed=$$((passed + 1)); echo "pass $$log"; \
		else failed=$$((failed + 1)); echo "FAIL $$log: $$(grep -m1 '^error' $$log | cut -c1-200)"; fi; done; \
	grep -h '^FIGURE' $(1) || true; echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
endef

# runs every line of BENCH_RUNS with the given command, timing each run
define bench_runs
	@rm -f $(BENCH_BUILD)/times$(2).txt
	@echo "$$BENCH_RUNS" | while read name args; do \
		start=$$(date +%s.%N); \
		$(1) $$args $(BENCH_PERIOD) > $(BENCH_BUILD)/$$name$(2).log 2>&1; \
		echo $$? > $(BENCH_BUILD)/$$name$(2).log.status; \
		echo "$$name $$(echo "$$(date +%s.%N) - $$start" | bc) s" >> $(BENCH_BUILD)/times$(2).txt; done
	@cat $(BENCH_BUILD)/times$(2).txt
endef

$(BENCH_BUILD)/verilator/bench: $(BENCH_RTL) $(BENCH_FILES) $(BENCH_INCLUDES)
	@mkdir -p $(BENCH_BUILD)/verilator
	$(VERILATOR_BENCH) --Mdir $(BENCH_BUILD)/verilator --top-module beryl_fcx_tb -o bench $(BENCH_RTL) $(BENCH_FILES) \
		> $(BENCH_BUILD)/verilator/build.log 2>&1 || { grep -m5 '%Error' $(BENCH_BUILD)/verilator/build.log; exit 1; }

bench: $(BENCH_BUILD)/verilator/bench
	$(call bench_runs,$(BENCH_BUILD)/verilator/bench +verilator+seed+1,)
	$(call bench_verdict,$(BENCH_LOGS))

$(BENCH_BUILD)/bench.f: $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p $(BENCH_BUILD)
	@printf '%s\n' $(BENCH_RTL) $(BENCH_FILES) > $@

$(BENCH_BUILD)/clock_switch.f: $(BENCH_RTL) $(CLOCK_SWITCH_FILES)
	@mkdir -p $(BENCH_BUILD)
	@printf '%s\n' $(BENCH_RTL) $(CLOCK_SWITCH_FILES) > $@

bench-sim: $(BENCH_BUILD)/bench.f
	@test -n "$(SIMULATE)" || { echo "SIMULATE is not set"; exit 1; }
	$(call bench_runs,$(SIMULATE) --timescale 1ns/1ps -Itb -f $(BENCH_BUILD)/bench.f --top beryl_fcx_tb,.sim)
	$(call bench_verdict,$(BENCH_LOGS:.log=.sim.log))

# CLOCK SWITCH
$(BENCH_BUILD)/clock_switch/bench: $(BENCH_RTL) $(CLOCK_SWITCH_FILES)
	@mkdir -p $(BENCH_BUILD)/clock_switch
	$(VERILATOR_BENCH) --Mdir $(BENCH_BUILD)/clock_switch --top-module clock_switch_tb -o bench $(BENCH_RTL) \
		$(CLOCK_SWITCH_FILES) > $(BENCH_BUILD)/clock_switch/build.log 2>&1 || \
		{ grep -m5 '%Error' $(BENCH_BUILD)/clock_switch/build.log; exit 1; }

clock-switch: $(BENCH_BUILD)/clock_switch/bench
	$(BENCH_BUILD)/clock_switch/bench > $(BENCH_BUILD)/clock_switch.log 2>&1; echo $$? > $(BENCH_BUILD)/clock_switch.log.status
	$(call bench_verdict,clock_switch.log)

clock-switch-sim: $(BENCH_BUILD)/clock_switch.f
	@test -n "$(SIMULATE)" || { echo "SIMULATE is not set"; exit 1; }
	$(SIMULATE) --timescale 1ns/1ps -Itb -f $(BENCH_BUILD)/clock_switch.f --top clock_switch_tb \
		> $(BENCH_BUILD)/clock_switch.sim.log 2>&1; echo $$? > $(BENCH_BUILD)/clock_switch.sim.log.status
	$(call bench_verdict,clock_switch.sim.log)

# A limit above half a ck_a period must fail.
clock-switch-selftest: $(BENCH_BUILD)/clock_switch/bench
	$(BENCH_BUILD)/clock_switch/bench +min_phase_ns=0.6 > $(BENCH_BUILD)/clock_switch_selftest.log 2>&1 || true
	@grep -q "BENCH FAIL" $(BENCH_BUILD)/clock_switch_selftest.log && \
		echo "the clock-switch check fails on a limit above half a ck_a period, as it must" || \
		{ echo "the clock-switch check passed a limit above half a ck_a period"; exit 1; }

# BAD INPUTS FOR THE LINK-RESET CHECKS
# Each line of the list edits one file of a scratch copy of rtl/ and tb/, and the runs stall and gfc16 must then
# report the named error. An edit that changes nothing fails the target. The runs go on past the usual error
# limit, since the named error need not be the first.
BENCH_FAULTS = tests/cases/lr_answer_faults.tsv
FAULT_BUILD = $(BENCH_BUILD)/faults
FAULT_RUNS = stall gfc16

.PHONY: bench-faults
bench-faults: $(BENCH_RTL) $(BENCH_FILES) $(BENCH_INCLUDES) $(BENCH_FAULTS)
	@test -n "$(SIMULATE)" || { echo "SIMULATE is not set"; exit 1; }
	@rm -rf $(FAULT_BUILD) && mkdir -p $(FAULT_BUILD)
	@seen=0; missed=0; tab=$$(printf '\t'); \
	while IFS="$$tab" read -r name file edit message; do \
		case "$$name" in ''|'#'*) continue;; esac; \
		copy=$(FAULT_BUILD)/$$name; mkdir -p $$copy; \
		cp -r rtl tb $$copy/; \
		sed -i "$$edit" $$copy/$$file || { echo "$$name: the edit fails"; missed=$$((missed + 1)); continue; }; \
		if cmp -s $$copy/$$file $$file; then echo "$$name: the edit changes nothing"; missed=$$((missed + 1)); continue; fi; \
		printf '%s\n' $(addprefix $$copy/,$(filter rtl/%,$(BENCH_RTL))) $(filter-out rtl/%,$(BENCH_RTL)) \
			$(addprefix $$copy/,$(BENCH_FILES)) > $$copy/bench.f; \
		for run in $(FAULT_RUNS); do \
			$(SIMULATE) --timescale 1ns/1ps -I$$copy/tb -f $$copy/bench.f --top beryl_fcx_tb +test=$$run \
				+max_errors=100000 $(BENCH_PERIOD) < /dev/null > $$copy/$$run.log 2>&1; \
			if grep -q "^error: .*$$message" $$copy/$$run.log; then \
				echo "$$name $$run: fails with $$(grep -m1 "^error: .*$$message" $$copy/$$run.log | cut -c1-160)"; \
				seen=$$((seen + 1)); \
			else echo "$$name $$run: no error with '$$message'"; missed=$$((missed + 1)); fi; \
		done; \
	done < $(BENCH_FAULTS); \
	echo "$$seen runs fail as they must, $$missed do not"; [ $$missed -eq 0 ] && [ $$seen -gt 0 ]
