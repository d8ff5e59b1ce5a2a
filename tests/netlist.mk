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
# The clock-switch test on the final netlist with the layout's delays at the slow corner. The SDF is written from
# the final database beside the netlist. The copy under test names RVT cells, so the SDF's cell types are renamed
# the same way.
LAYOUT_DB ?= $(basename $(NETLIST)).odb
SDF_PROCESS = SS
SWITCH_SDF = $(NETLIST_BUILD)/layout_$(SDF_PROCESS).sdf
SWITCH_BENCH = tb/fcx_tb_pkg.sv tb/ref_model.sv tb/scoreboard.sv tb/far_end.sv tb/client_model.sv tb/line_model.sv \
	tb/register_model.sv

.PHONY: clock-switch-netlist clock-switch-netlist-selftest

$(NETLIST_BUILD)/layout_sdf.inputs: FORCE
	@test -f $(LAYOUT_DB) || { echo "CLOCK SWITCH NETLIST FAIL: no database at $(LAYOUT_DB)"; exit 1; }
	$(call checksums,$(LAYOUT_DB) flow/write_sdf.tcl,$(SDF_PROCESS))

$(SWITCH_SDF): $(NETLIST_BUILD)/layout_sdf.inputs
	raw=$@.$$$$; PROCESS=$(SDF_PROCESS) LAYOUT_DB=$(LAYOUT_DB) SDF=$$raw SPEF=$$raw.spef $(LAYOUT) flow/write_sdf.tcl \
		> $@.log 2>&1 || { tail -20 $@.log; rm -f $$raw $$raw.spef; exit 1; }; \
	sed -E 's/^(  \(CELLTYPE "[A-Za-z0-9]+_ASAP7_75t_)S?L"/\1R"/' $$raw > $$raw.rvt && mv $$raw.rvt $@ && rm $$raw $$raw.spef

# Probes the core tree of one netlist copy, then runs the bench on it into a log, with its exit status beside it.
# The fourth word is sdf for the layout's delays, zero for a run without delays judged against the specification's
# limit as it stands, or undelayed for a run without delays that still claims them, which the bench must refuse.
define switch_run
	@test -n "$(SIMULATE_NETLIST_SDF)" || { echo "$(3): SIMULATE_NETLIST_SDF is not set"; exit 1; }
	python3 tests/cases/clock_leaves.py $(1) $(basename $(2))_leaves.sv
	@began=$$(date +%s.%N); \
	$(if $(filter sdf,$(4)), \
		$(call SIMULATE_NETLIST_SDF,clock_switch_netlist_tb,$(CELL_MODELS) $(SRAM_MODEL) $(1) $(SWITCH_BENCH) \
		$(basename $(2))_leaves.sv tests/clock_switch_netlist_tb.sv,+delays,clock_switch_netlist_tb.dut,$(SWITCH_SDF)), \
		$(call SIMULATE_NETLIST,clock_switch_netlist_tb,$(CELL_MODELS) $(SRAM_MODEL) $(1) $(SWITCH_BENCH) \
		$(basename $(2))_leaves.sv tests/clock_switch_netlist_tb.sv,$(if $(filter undelayed,$(4)),+delays,+literal))) \
		> $(2) 2>&1; \
	echo $$? > $(2).status; \
	echo "$(notdir $(2)): $$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$began" | bc)) s"
endef

SWITCH_SUMMARY = -e "traffic" -e "^ck_sel" -e "^rising edges" -e "shortest" -e "^note:" -e "^PHASE FAULT" -e "^error" \
	-e "CLOCK SWITCH NETLIST"

# With the layout's delays, ck_a's own phases at a pin are the reference, since the clock path's unequal rise and
# fall delays shorten one phase of ck_a itself below half its period. Without delays every phase is judged
# against half a ck_a period as the specification states it.
clock-switch-netlist: $(SWITCH_SDF)
	$(call netlist_copy,$(NETLIST),$(NETLIST_BUILD)/$@.v,CLOCK SWITCH NETLIST FAIL)
	$(call switch_run,$(NETLIST_BUILD)/$@.v,$(NETLIST_BUILD)/clock_switch.log,CLOCK SWITCH NETLIST FAIL,sdf)
	$(call switch_run,$(NETLIST_BUILD)/$@.v,$(NETLIST_BUILD)/clock_switch_zero.log,CLOCK SWITCH NETLIST FAIL,zero)
	@for log in clock_switch clock_switch_zero; do echo "$$log:"; \
		grep $(SWITCH_SUMMARY) $(NETLIST_BUILD)/$$log.log || tail -20 $(NETLIST_BUILD)/$$log.log; done
	@for log in clock_switch clock_switch_zero; do \
		[ "$$(cat $(NETLIST_BUILD)/$$log.log.status)" = 0 ] && grep -q "^CLOCK SWITCH NETLIST PASS" $(NETLIST_BUILD)/$$log.log \
		|| exit 1; done

# With the cross-coupling of the select synchronizers cut, both legs pass their clock for a while after the switch
# back to ck_a, and the root must show it as a short low phase. Nothing may fail before that switch. A run of the
# real netlist without delays must fail on the delays alone.
clock-switch-netlist-selftest: $(SWITCH_SDF)
	@test -f $(NETLIST) || { echo "no netlist at $(NETLIST)"; exit 1; }
	python3 tests/cases/cut_select_cross.py $(NETLIST) $(NETLIST_BUILD)/cut_select.v
	$(call netlist_copy,$(NETLIST_BUILD)/cut_select.v,$(NETLIST_BUILD)/cut_select_rvt.v,clock switch self-test)
	$(call switch_run,$(NETLIST_BUILD)/cut_select_rvt.v,$(NETLIST_BUILD)/clock_switch_selftest.log,clock switch self-test,sdf)
	@log=$(NETLIST_BUILD)/clock_switch_selftest.log; \
	if [ "$$(cat $$log.status)" = 0 ]; then echo "the clock-switch check passed a cut select synchronizer"; exit 1; fi; \
	grep "^PHASE FAULT .*, switched back to ck_a: core clock root .* low phase of" $$log \
		&& ! grep -q -e "^PHASE FAULT .*, on ck_a after the reset:" -e "^PHASE FAULT .*, switched to ck_b:" -e "^error" $$log \
		&& grep -q "CLOCK SWITCH NETLIST FAIL" $$log \
		|| { tail -20 $$log; echo "the clock-switch check failed for another reason"; exit 1; }
	$(call switch_run,$(NETLIST_BUILD)/cut_select_rvt.v,$(NETLIST_BUILD)/clock_switch_zero_selftest.log,clock switch self-test,zero)
	@log=$(NETLIST_BUILD)/clock_switch_zero_selftest.log; \
	if [ "$$(cat $$log.status)" = 0 ]; then echo "the clock-switch check without delays passed a cut select synchronizer"; exit 1; fi; \
	grep "^PHASE FAULT .*, switched back to ck_a: core clock root .* low phase of" $$log \
		&& ! grep -q -e "^PHASE FAULT .*, on ck_a after the reset:" -e "^PHASE FAULT .*, switched to ck_b:" -e "^error" $$log \
		|| { tail -20 $$log; echo "the clock-switch check without delays failed for another reason"; exit 1; }
	$(call netlist_copy,$(NETLIST),$(NETLIST_BUILD)/$@.v,clock switch self-test)
	$(call switch_run,$(NETLIST_BUILD)/$@.v,$(NETLIST_BUILD)/clock_switch_undelayed.log,clock switch self-test,undelayed)
	@log=$(NETLIST_BUILD)/clock_switch_undelayed.log; \
	if [ "$$(cat $$log.status)" = 0 ]; then echo "the clock-switch check passed a run without delays"; exit 1; fi; \
	grep "^error: .*the clock path shows no delays" $$log && ! grep -q "^PHASE FAULT" $$log \
		&& [ "$$(grep -c '^error' $$log)" = 1 ] \
		|| { tail -20 $$log; echo "the clock-switch check failed the run without delays for another reason"; exit 1; }
	@echo "the clock-switch check fails on the cut select synchronizers, with and without delays, and on a run that lost its delays, as it must"
