# NETLIST SIMULATION
# The scan shift and the four-state reset check run the final netlist in the simulator with the kit's cell
# models and the project's SRAM model. SIMULATE_NETLIST is set in the tools include.

NETLIST ?= build/flow/final.v
CHAIN_MAP ?= build/flow/scan_chains.csv
NETLIST_BUILD ?= build/netlist_sim
CELL_MODELS = $(sort $(wildcard $(or $(KIT_DIR),$(FLOW_HOME)/platforms/asap7)/verilog/stdcell/asap7sc7p5t_*.v))
SRAM_MODEL = tests/models/fakeram_256x64.v

# the cut of the broken chain layout case: chain 3 loses its twentieth flop's SI
CUT_CHAIN = 3
CUT_ORDER = 19

# one start a word: ck_a with both PLLs running, then ck_b with ck_a stopped low and stopped high
RESET_STARTS = ck_a ck_b_a_low ck_b_a_high

.PHONY: scan-shift scan-shift-selftest reset-xcheck reset-xcheck-selftest

# The kit has cell models for RVT only. Every flavour of a cell has the same function, so the copy under test
# names the RVT cell in place of each LVT and SLVT one.
define netlist_copy
	@test -f $(1) || { echo "$(3): no netlist at $(1)"; exit 1; }
	@test -n "$(CELL_MODELS)" || { echo "$(3): no cell models under the kit"; exit 1; }
	@test -n "$(SIMULATE_NETLIST)" || { echo "$(3): SIMULATE_NETLIST is not set"; exit 1; }
	@mkdir -p $(NETLIST_BUILD)
	@sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)S?L /\1R /' $(1) > $(2)
endef

# runs one simulation into a log, with its exit status beside it, and prints its time
define simulate
began=$$(date +%s.%N); \
	$(call SIMULATE_NETLIST,$(1),$(CELL_MODELS) $(SRAM_MODEL) $(2) tests/$(1).sv,$(3)) > $(4) 2>&1; \
	echo $$? > $(4).status; \
	echo "$(notdir $(4)): $$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$began" | bc)) s"
endef

# SCAN SHIFT
scan-shift:
	@test -f $(CHAIN_MAP) || { echo "SCAN SHIFT FAIL: no chain map at $(CHAIN_MAP)"; exit 1; }
	$(call netlist_copy,$(NETLIST),$(NETLIST_BUILD)/$@.v,SCAN SHIFT FAIL)
	@$(call simulate,scan_shift_tb,$(NETLIST_BUILD)/$@.v,+chain_map=$(CHAIN_MAP),$(NETLIST_BUILD)/scan_shift.log)
	@grep -e "^chain " -e "SCAN SHIFT" $(NETLIST_BUILD)/scan_shift.log || tail -20 $(NETLIST_BUILD)/scan_shift.log
	@[ "$$(cat $(NETLIST_BUILD)/scan_shift.log.status)" = 0 ] && grep -q "^SCAN SHIFT PASS" $(NETLIST_BUILD)/scan_shift.log

# The cut chain must fail from its first bit, and only that chain.
scan-shift-selftest:
	@test -f $(CHAIN_MAP) || { echo "no chain map at $(CHAIN_MAP)"; exit 1; }
	@test -f $(NETLIST) || { echo "no netlist at $(NETLIST)"; exit 1; }
	@mkdir -p $(NETLIST_BUILD)
	python3 tests/cases/cut_scan_link.py $(NETLIST) $(CHAIN_MAP) $(CUT_CHAIN) $(CUT_ORDER) $(NETLIST_BUILD)/cut_chain.v
	$(call netlist_copy,$(NETLIST_BUILD)/cut_chain.v,$(NETLIST_BUILD)/cut_chain_rvt.v,scan shift self-test)
	@$(call simulate,scan_shift_tb,$(NETLIST_BUILD)/cut_chain_rvt.v,+chain_map=$(CHAIN_MAP),$(NETLIST_BUILD)/scan_shift_selftest.log)
	@log=$(NETLIST_BUILD)/scan_shift_selftest.log; \
	if [ "$$(cat $$log.status)" = 0 ]; then echo "the scan shift passed a cut chain"; exit 1; fi; \
	grep "^chain  $(CUT_CHAIN) .* FAIL: .* first at bit 0 " $$log && grep -q "^ERROR.*SCAN SHIFT FAIL: 1 of 16 chains" $$log \
		&& [ "$$(grep -c '^chain .* pass$$' $$log)" = 15 ] \
		|| { tail -20 $$log; echo "the scan shift failed for another reason"; exit 1; }
	@echo "the scan shift fails on the cut chain alone, as it must"

# RESET X CHECK
reset-xcheck:
	$(call netlist_copy,$(NETLIST),$(NETLIST_BUILD)/$@.v,RESET XCHECK FAIL)
	@for start in $(RESET_STARTS); do \
		$(call simulate,reset_xcheck_tb,$(NETLIST_BUILD)/$@.v,+start=$$start,$(NETLIST_BUILD)/reset_$$start.log); done
	@status=0; for start in $(RESET_STARTS); do log=$(NETLIST_BUILD)/reset_$$start.log; \
		grep -e "^start " -e "^ID read" -e "^client port" -e "^FAULT" -e "RESET XCHECK" $$log || tail -20 $$log; \
		[ "$$(cat $$log.status)" = 0 ] && grep -q "^RESET XCHECK PASS" $$log || status=1; done; exit $$status

# With core_rst_n never asserted the register port must come out of reset unknown.
reset-xcheck-selftest:
	$(call netlist_copy,$(NETLIST),$(NETLIST_BUILD)/$@.v,reset check self-test)
	@$(call simulate,reset_xcheck_tb,$(NETLIST_BUILD)/$@.v,+start=ck_a +unasserted=core,$(NETLIST_BUILD)/reset_selftest.log)
	@log=$(NETLIST_BUILD)/reset_selftest.log; \
	if [ "$$(cat $$log.status)" = 0 ]; then echo "the reset check passed without a core reset"; exit 1; fi; \
	grep "^FAULT rg_ack unknown" $$log && grep -q "RESET XCHECK FAIL: start ck_a" $$log \
		|| { tail -20 $$log; echo "the reset check failed for another reason"; exit 1; }
	@echo "the reset check fails without a core reset, as it must"

# CLOCK SWITCH
# The clock-switch test on the final netlist with the layout's delays, one run a corner. Each corner's SDF is
# written from the final database beside the netlist. The copy under test names RVT cells, so the SDF's cell types
# are renamed the same way.
LAYOUT_DB ?= $(basename $(NETLIST)).odb
SWITCH_CORNERS = slow typical fast
SWITCH_TARGETS = $(addprefix clock-switch-netlist-,$(SWITCH_CORNERS))
SELFTEST_SDF = $(NETLIST_BUILD)/layout_slow.sdf
SWITCH_JOBS ?= 3
SWITCH_NETLIST = $(NETLIST_BUILD)/clock_switch.v
SWITCH_BENCH = tb/fcx_tb_pkg.sv tb/ref_model.sv tb/scoreboard.sv tb/far_end.sv tb/client_model.sv tb/line_model.sv \
	tb/register_model.sv

.PHONY: clock-switch-netlist clock-switch-netlist-selftest $(SWITCH_TARGETS)

$(NETLIST_BUILD)/layout_%.sdf.inputs: FORCE
	@test -f $(LAYOUT_DB) || { echo "CLOCK SWITCH NETLIST FAIL: no database at $(LAYOUT_DB)"; exit 1; }
	$(call checksums,$(LAYOUT_DB) flow/write_sdf.tcl,$*)

$(NETLIST_BUILD)/layout_%.sdf: $(NETLIST_BUILD)/layout_%.sdf.inputs
	raw=$@.$$$$; CORNER=$* LAYOUT_DB=$(LAYOUT_DB) SDF=$$raw SPEF=$$raw.spef $(LAYOUT) flow/write_sdf.tcl \
		> $@.log 2>&1 || { tail -20 $@.log; rm -f $$raw $$raw.spef; exit 1; }; \
	sed -E 's/^(  \(CELLTYPE "[A-Za-z0-9]+_ASAP7_75t_)S?L"/\1R"/' $$raw > $$raw.rvt && mv $$raw.rvt $@ && rm $$raw $$raw.spef

# the RVT copy of the netlist and the probes of its core tree, shared by the corners
$(NETLIST_BUILD)/clock_switch.inputs: FORCE
	@test -f $(NETLIST) || { echo "CLOCK SWITCH NETLIST FAIL: no netlist at $(NETLIST)"; exit 1; }
	$(call checksums,$(NETLIST) tests/cases/clock_leaves.py)

$(SWITCH_NETLIST): $(NETLIST_BUILD)/clock_switch.inputs
	$(call netlist_copy,$(NETLIST),$@.new,CLOCK SWITCH NETLIST FAIL)
	python3 tests/cases/clock_leaves.py $(NETLIST) $(basename $@)_leaves.sv
	@mv $@.new $@

# Runs the bench on one netlist copy into a log, with its exit status beside it, and prints its time. The third
# word is sdf for the layout's delays from the SDF in the fourth, or else a run without delays: zero, undelayed
# (which still claims delays, and the bench must refuse it), or coarse (ck_a at the 0.941 ns of earlier benches,
# whose 470.5 ps phases the bench must refuse).
SWITCH_PLUSARGS_undelayed = +delays
SWITCH_PLUSARGS_coarse = +ck_a_period=0.941

define switch_run
began=$$(date +%s.%N); \
	$(if $(filter sdf,$(3)), \
		$(call SIMULATE_NETLIST_SDF,clock_switch_netlist_tb,$(CELL_MODELS) $(SRAM_MODEL) $(1) $(SWITCH_BENCH) \
		$(basename $(1))_leaves.sv tests/clock_switch_netlist_tb.sv,+delays,clock_switch_netlist_tb.dut,$(4)), \
		$(call SIMULATE_NETLIST,clock_switch_netlist_tb,$(CELL_MODELS) $(SRAM_MODEL) $(1) $(SWITCH_BENCH) \
		$(basename $(1))_leaves.sv tests/clock_switch_netlist_tb.sv,$(SWITCH_PLUSARGS_$(3)))) \
		> $(2) 2>&1; \
	echo $$? > $(2).status; \
	echo "$(notdir $(2)): $$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$began" | bc)) s"
endef

SWITCH_SUMMARY = -e "^\[sdf\]" -e "traffic" -e "^ck_sel" -e "^ck_a at" -e "^rising edges" -e "shortest" \
	-e "phases under" -e "leaf probes" -e "^PHASE FAULT" -e "^SWITCH FAULT" -e "^switch check" -e "^error" \
	-e "CLOCK SWITCH NETLIST"

# Every phase at the root and the leaf probes, in every stage, is judged against half a ck_a period. The switch
# check beside it reports the phases that a switch made shorter than ck_a's own at the same pin. Short phases
# with clean traffic and a clean switch check pass as the miss that signoff/pending lists as core_clock_phase.
$(SWITCH_TARGETS): clock-switch-netlist-%: $(NETLIST_BUILD)/layout_%.sdf $(SWITCH_NETLIST)
	@test -n "$(SIMULATE_NETLIST_SDF)" || { echo "CLOCK SWITCH NETLIST FAIL: no SIMULATE_NETLIST_SDF"; exit 1; }
	@$(call switch_run,$(SWITCH_NETLIST),$(NETLIST_BUILD)/clock_switch_$*.log,sdf,$(NETLIST_BUILD)/layout_$*.sdf)
	@log=$(NETLIST_BUILD)/clock_switch_$*.log; echo "$* corner, $(NETLIST):"; \
	grep $(SWITCH_SUMMARY) $$log || tail -20 $$log; \
	if [ "$$(cat $$log.status)" = 0 ] && grep -q "^CLOCK SWITCH NETLIST PASS" $$log; then exit 0; fi; \
	if grep -q "CLOCK SWITCH NETLIST FAIL: [0-9]* phase faults, 0 bench errors" $$log && grep -q "^switch check: pass" $$log \
		&& grep -q "^core_clock_phase\b" $(PENDING) 2>/dev/null; then \
		echo "$* corner: listed miss, phases under half a ck_a period ($(PENDING)), traffic and switches clean"; exit 0; fi; \
	exit 1

# Every corner runs, also behind a failing one, and the verdicts are listed together at the end.
clock-switch-netlist:
	@rm -f $(foreach corner,$(SWITCH_CORNERS),$(NETLIST_BUILD)/clock_switch_$(corner).log)
	@$(MAKE) --no-print-directory -k -j $(SWITCH_JOBS) -O $(SWITCH_TARGETS); status=$$?; \
	for corner in $(SWITCH_CORNERS); do log=$(NETLIST_BUILD)/clock_switch_$$corner.log; \
		echo "$$corner: $$(grep -h -o 'CLOCK SWITCH NETLIST.*' $$log 2>/dev/null || echo "no verdict in $$log")"; \
	done; exit $$status

# With the cross-coupling of the select synchronizers cut, both legs pass their clock for a while after the switch
# back to ck_a, and the root must show it as a low phase well under ck_a's own. No switch fault and no bench error
# may come before that switch. A run of the real netlist that claims delays without an SDF must fail on that alone,
# with no phase fault, since the testbench's ck_a meets the limit exactly. A ck_a 88 fs short of it must fail.
clock-switch-netlist-selftest: $(SELFTEST_SDF) $(SWITCH_NETLIST)
	python3 tests/cases/cut_select_cross.py $(NETLIST) $(NETLIST_BUILD)/cut_select.v
	$(call netlist_copy,$(NETLIST_BUILD)/cut_select.v,$(NETLIST_BUILD)/cut_select_rvt.v,clock switch self-test)
	python3 tests/cases/clock_leaves.py $(NETLIST_BUILD)/cut_select.v $(NETLIST_BUILD)/cut_select_rvt_leaves.sv
	@( $(call switch_run,$(NETLIST_BUILD)/cut_select_rvt.v,$(NETLIST_BUILD)/clock_switch_selftest.log,sdf,$(SELFTEST_SDF)) ) & \
	( $(call switch_run,$(NETLIST_BUILD)/cut_select_rvt.v,$(NETLIST_BUILD)/clock_switch_zero_selftest.log,zero) ) & \
	( $(call switch_run,$(SWITCH_NETLIST),$(NETLIST_BUILD)/clock_switch_undelayed.log,undelayed) ) & \
	wait
	@$(call switch_run,$(SWITCH_NETLIST),$(NETLIST_BUILD)/clock_switch_coarse.log,coarse)
	@log=$(NETLIST_BUILD)/clock_switch_selftest.log; \
	if [ "$$(cat $$log.status)" = 0 ]; then echo "the clock-switch check passed a cut select synchronizer"; exit 1; fi; \
	grep "^SWITCH FAULT .*, switched back to ck_a: core clock root .* low phase of" $$log \
		&& grep "^switched back to ck_a: root shortest" $$log \
		&& ! grep -q -e "^SWITCH FAULT .*, switched to ck_b:" -e "^error" $$log \
		&& grep "^switch check: fail" $$log && grep "CLOCK SWITCH NETLIST FAIL" $$log \
		|| { tail -20 $$log; echo "the clock-switch check failed for another reason"; exit 1; }
	@log=$(NETLIST_BUILD)/clock_switch_zero_selftest.log; \
	if [ "$$(cat $$log.status)" = 0 ]; then \
		echo "the clock-switch check without delays passed a cut select synchronizer"; exit 1; fi; \
	grep "^PHASE FAULT .*, switched back to ck_a: core clock root .* low phase of" $$log \
		&& ! grep -q -e "^PHASE FAULT .*, on ck_a after the reset:" -e "^PHASE FAULT .*, switched to ck_b:" \
			-e "^error" $$log \
		&& grep "CLOCK SWITCH NETLIST FAIL" $$log \
		|| { tail -20 $$log; echo "the clock-switch check without delays failed for another reason"; exit 1; }
	@log=$(NETLIST_BUILD)/clock_switch_undelayed.log; \
	if [ "$$(cat $$log.status)" = 0 ]; then echo "the clock-switch check passed a run without delays"; exit 1; fi; \
	grep "^error: .*the clock path shows no delays" $$log && ! grep -q "^PHASE FAULT" $$log \
		&& [ "$$(grep -c '^error' $$log)" = 1 ] && grep "^ck_a at the testbench" $$log \
		|| { tail -20 $$log; echo "the clock-switch check failed the run without delays for another reason"; exit 1; }
	@log=$(NETLIST_BUILD)/clock_switch_coarse.log; \
	if [ "$$(cat $$log.status)" = 0 ]; then echo "the clock-switch check passed a ck_a of 0.941 ns"; exit 1; fi; \
	grep "^ck_a at the testbench: shortest high 470.500 ps, low 470.500 ps" $$log \
		&& grep "^error: .*the testbench's ck_a has a phase under 470.588 ps" $$log \
		&& [ "$$(grep -c '^error' $$log)" = 1 ] \
		&& grep "^on ck_a after the reset: root shortest high 470.500 ps, low 470.500 ps" $$log \
		|| { tail -20 $$log; echo "the clock-switch check failed the ck_a of 0.941 ns for another reason"; exit 1; }
	@echo "the clock-switch check fails on the cut select synchronizers, with and without delays, on a run that lost its delays and on a short ck_a, as it must"
