BUILD ?= build/flow
RTL ?= $(sort $(wildcard rtl/*.sv))
SIGNOFF_OUT ?= build/signoff_early
SIGNOFF_FULL ?= build/signoff
CORNERS = slow typical fast
MAIN_SDC = constraints/gfc32.sdc
MODES = gfc32 gfc16 shift

# Synthesis infers clock gates unless CLOCK_GATING=off. EXCH_DEPTH overrides the RTL default for one build.
CLOCK_GATING ?= on
EXCH_DEPTH ?=
SYNTH_SETTINGS = CLOCK_GATING=$(CLOCK_GATING) PARAMETERS=$(if $(EXCH_DEPTH),EXCH_DEPTH=$(EXCH_DEPTH))

include tools/tools.mk
include model/model.mk
include flow/handoff.mk

CONSTRAINTS = $(sort $(wildcard constraints/*.sdc))
FLOW_BASE = flow/platform.tcl flow/setup.tcl flow/checks.tcl
LAYOUT_ENV = BUILD=$(BUILD) SDC=$(MAIN_SDC)

.SECONDARY:

.PHONY: synth floorplan power scan place timing picture early check-floorplan check-floorplan-selftest \
	check-flow-selftest equivalence equivalence-selftest ci-flow clean FORCE layout-picture \
	cts route eco final gds handoff signoff layout-checks layout-checks-selftest routed-timing \
	clock-report clock-report-selftest clock-path clock-picture drc-coverage drc-coverage-selftest scan-map scan-map-selftest ir-check ir-check-selftest

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
power: $(BUILD)/power.odb
scan: $(BUILD)/scan.odb
place: $(BUILD)/placed.odb timing
timing: $(foreach mode,$(MODES),$(BUILD)/timing_$(mode).csv)
picture: $(BUILD)/placed.png
cts: $(BUILD)/cts.odb
route: $(BUILD)/routed.odb
eco: $(BUILD)/eco_gfc32.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
routed-timing: $(foreach mode,$(MODES),$(BUILD)/final_timing_$(mode).csv)

# CONTENT STAMPS
# Each stage keeps the checksums of its inputs in a .inputs file, rewritten only when they differ, so a stage
# reruns when the content of its inputs changes and not when only their dates do. Earlier stages are made first.
define checksums
	@mkdir -p $(@D)
	@{ echo "$(RTL)"; echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a layout script with its log, and shows the end of the log when it fails.
define layout
	$(LAYOUT_ENV) $(2) $(LAYOUT) $(1) > $(3) 2>&1 || { tail -30 $(3); exit 1; }
endef

# SYNTHESIS
$(BUILD)/synth.inputs: FORCE
	$(call checksums,$(RTL) tools/synth.tcl flow/platform.tcl $(CONSTRAINTS),$(SYNTH_SETTINGS))

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	@test -n "$(RTL)" || { echo "no RTL under rtl/"; exit 1; }
	$(SYNTH_SETTINGS) $(SYNTHESIZE) $(BUILD) $(MAIN_SDC) $(RTL) > $(BUILD)/synth.log 2>&1 || { tail -30 $(BUILD)/synth.log; exit 1; }
	@cat $(BUILD)/synth_cells.rpt

# FLOORPLAN
$(BUILD)/floorplan.inputs: FORCE | $(BUILD)/synth.v
	$(call checksums,$(BUILD)/synth.v flow/floorplan.tcl flow/pins.tcl flow/spare_cells.tcl flow/spare_plan.csv $(FLOW_BASE) \
		$(CONSTRAINTS))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	$(call layout,flow/floorplan.tcl,,$(BUILD)/floorplan.log)
	@cat $(BUILD)/floorplan.rpt

# POWER GRID
$(BUILD)/power.inputs: FORCE | $(BUILD)/floorplan.odb
	$(call checksums,$(BUILD)/floorplan.odb flow/power.tcl $(FLOW_BASE))

$(BUILD)/power.odb: $(BUILD)/power.inputs
	$(call layout,flow/power.tcl,,$(BUILD)/power.log)

# SCAN FLOPS
$(BUILD)/scan.inputs: FORCE | $(BUILD)/power.odb
	$(call checksums,$(BUILD)/power.odb flow/scan.tcl $(FLOW_BASE))

$(BUILD)/scan.odb: $(BUILD)/scan.inputs
	$(call layout,flow/scan.tcl,,$(BUILD)/scan.log)

# PLACEMENT
$(BUILD)/place.inputs: FORCE | $(BUILD)/scan.odb
	$(call checksums,$(BUILD)/scan.odb flow/place.tcl flow/stitch.tcl $(FLOW_BASE) $(CONSTRAINTS))

$(BUILD)/placed.odb: $(BUILD)/place.inputs
	$(call layout,flow/place.tcl,,$(BUILD)/place.log)

# TIMING BY MODE
$(BUILD)/timing_%.inputs: FORCE | $(BUILD)/placed.odb
	$(call checksums,$(BUILD)/placed.odb flow/report_timing.tcl $(FLOW_BASE) $(CONSTRAINTS))

$(BUILD)/timing_%.csv: $(BUILD)/timing_%.inputs
	$(call layout,flow/report_timing.tcl,SDC=constraints/$*.sdc MODE=$* STAGE=placed,$(BUILD)/timing_$*.log)
	@cat $@

# CLOCK TREE
# The tree is built in the main mode, the scan branches are balanced in shift, and the repair after the tree
# runs in the main mode again.
$(BUILD)/tree.inputs: FORCE | $(BUILD)/placed.odb
	$(call checksums,$(BUILD)/placed.odb flow/tree.tcl $(FLOW_BASE) $(CONSTRAINTS),$(TREE_SETTINGS))

$(BUILD)/tree.odb: $(BUILD)/tree.inputs
	$(call layout,flow/tree.tcl,,$(BUILD)/tree.log)

$(BUILD)/balance.inputs: FORCE | $(BUILD)/tree.odb
	$(call checksums,$(BUILD)/tree.odb flow/balance.tcl $(FLOW_BASE) $(CONSTRAINTS))

$(BUILD)/balanced.odb: $(BUILD)/balance.inputs
	$(call layout,flow/balance.tcl,SDC=constraints/shift.sdc,$(BUILD)/balance.log)

$(BUILD)/cts.inputs: FORCE | $(BUILD)/balanced.odb
	$(call checksums,$(BUILD)/balanced.odb flow/cts.tcl $(FLOW_BASE) $(CONSTRAINTS))

$(BUILD)/cts.odb: $(BUILD)/cts.inputs
	$(call layout,flow/cts.tcl,,$(BUILD)/cts.log)

# ROUTING
$(BUILD)/route.inputs: FORCE | $(BUILD)/cts.odb
	$(call checksums,$(BUILD)/cts.odb flow/route.tcl $(FLOW_BASE) $(CONSTRAINTS))

$(BUILD)/routed.odb: $(BUILD)/route.inputs
	$(call layout,flow/route.tcl,,$(BUILD)/route.log)

# ECO
# Hold and setup are repaired on the routed layout in one mode after the other, shift first.
$(BUILD)/eco_shift.inputs: FORCE | $(BUILD)/routed.odb
	$(call checksums,$(BUILD)/routed.odb flow/eco.tcl $(FLOW_BASE) $(CONSTRAINTS))

$(BUILD)/eco_shift.odb: $(BUILD)/eco_shift.inputs
	$(call layout,flow/eco.tcl,SDC=constraints/shift.sdc MODE=shift FROM=routed,$(BUILD)/eco_shift.log)

$(BUILD)/eco_gfc16.inputs: FORCE | $(BUILD)/eco_shift.odb
	$(call checksums,$(BUILD)/eco_shift.odb flow/eco.tcl $(FLOW_BASE) $(CONSTRAINTS))

$(BUILD)/eco_gfc16.odb: $(BUILD)/eco_gfc16.inputs
	$(call layout,flow/eco.tcl,SDC=constraints/gfc16.sdc MODE=gfc16 FROM=eco_shift,$(BUILD)/eco_gfc16.log)

$(BUILD)/eco_gfc32.inputs: FORCE | $(BUILD)/eco_gfc16.odb
	$(call checksums,$(BUILD)/eco_gfc16.odb flow/eco.tcl $(FLOW_BASE) $(CONSTRAINTS))

$(BUILD)/eco_gfc32.odb: $(BUILD)/eco_gfc32.inputs
	$(call layout,flow/eco.tcl,SDC=constraints/gfc32.sdc MODE=gfc32 FROM=eco_gfc16,$(BUILD)/eco_gfc32.log)

# FILL AND FINAL VIEWS
$(BUILD)/final.inputs: FORCE | $(BUILD)/eco_gfc32.odb
	$(call checksums,$(BUILD)/eco_gfc32.odb flow/finish.tcl $(FLOW_BASE))

$(BUILD)/final.odb: $(BUILD)/final.inputs
	$(call layout,flow/finish.tcl,,$(BUILD)/final.log)

# GDS
# KLayout merges the final DEF with the kit's cell layouts. The SRAM has no layout in the kit and stays an
# empty cell, which sign-off treats as a black box.
GDS_LAYOUTS = $(foreach flavour,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
KIT_DIR = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

$(BUILD)/final.gds: $(BUILD)/final.odb flow/gds.sh
	flow/gds.sh $(BUILD) $(KIT_DIR) $(GDS_LAYOUTS) > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }

# ROUTED TIMING BY MODE
$(BUILD)/final_timing_%.csv: $(BUILD)/final.odb flow/report_timing.tcl $(CONSTRAINTS)
	$(call layout,flow/report_timing.tcl,SDC=constraints/$*.sdc MODE=$* STAGE=final,$(BUILD)/final_timing_$*.log)
	@cat $@

# CLOCK TREES
# Insertion from each clock port to the flop and SRAM clock pins of each domain, the skew within it, and the
# core clock's high and low phases, in every mode at every corner, one corner a session. A session that ends
# without its verdict fails. A core phase under half a ck_a period fails the target unless signoff/pending lists
# it under the key core_clock_phase, and a listed key fails the target once every phase holds.
MAX_INSERTION ?= 350
MAX_SKEW ?= 80
PENDING = signoff/pending

clock-report: $(BUILD)/final.odb
	@status=0; for mode in $(MODES); do for corner in $(CORNERS); do \
		log=$(BUILD)/clock_final_$${mode}_$$corner.log; \
		$(LAYOUT_ENV) SDC=constraints/$$mode.sdc MODE=$$mode CORNER=$$corner STAGE=final \
			MAX_INSERTION=$(MAX_INSERTION) MAX_SKEW=$(MAX_SKEW) $(LAYOUT) flow/clock_report.tcl > $$log 2>&1; \
		grep -q "CLOCK PASS" $$log || status=1; grep "^clock:\|^phase:\|CLOCK FAIL\|CLOCK PHASE FAIL" $$log || tail -5 $$log; \
	done; done; \
	echo "stage,mode,corner,domain,pins,untimed,insertion_ps,earliest_ps,skew_ps" > $(BUILD)/clock_final.csv; \
	cat $(BUILD)/clock_final_*_*.csv >> $(BUILD)/clock_final.csv; \
	echo "stage,mode,corner,domain,clock,untimed,shortest_high_ps,high_pin,shortest_low_ps,low_pin" > $(BUILD)/clock_phase.csv; \
	cat $(BUILD)/clock_phase_final_*_*.csv >> $(BUILD)/clock_phase.csv; \
	short=$$(cat $(BUILD)/clock_final_*_*.log | grep -c "CLOCK PHASE FAIL"); \
	listed=$$(grep -c "^core_clock_phase\b" $(PENDING) 2>/dev/null); \
	if [ $$short -gt 0 ] && [ "$$listed" != 1 ]; then echo "$$short core phases under half a ck_a period"; status=1; \
	elif [ $$short -gt 0 ]; then echo "listed miss: $$short core phases under half a ck_a period ($(PENDING))"; \
	elif [ "$$listed" = 1 ]; then echo "$(PENDING) lists core_clock_phase, but every phase holds"; status=1; fi; \
	if [ $$status = 0 ]; then echo "clock trees within $(MAX_INSERTION) ps and $(MAX_SKEW) ps"; else exit 1; fi

# The stages of the path to the latest core sink at the slow corner, with their delays and places.
clock-path: $(BUILD)/final.odb
	$(call layout,flow/clock_path.tcl,SDC=constraints/gfc32.sdc MODE=gfc32 CORNER=slow,$(BUILD)/clock_path.log)
	@grep -e "^core sinks" -e "^clock path" $(BUILD)/clock_path.log

# The clock path from the pins to the root and on to the latest core sink, over the core tree and the SRAMs.
clock-picture: runs/clock_path_2_0.png

runs/clock_path_2_0.png: $(BUILD)/final.odb flow/clock_picture.py flow/unit_picture.py
	$(MAKE) clock-path
	python3 flow/clock_picture.py $(BUILD)/final.def $(BUILD)/clock_path_gfc32_slow.csv $@ $(KIT_LEFS)

# CLOCK STRUCTURES
# CLOCK_STRUCTURE selects the core tree that the tree stage builds: release, or structure a, b or c of the
# structures tried (Release 2.0: the core clock path, section Structures tried). The release structure adds
# nothing to the tree stage's stamp, so that builds made before the setting keep their tree.
.PHONY: clock-structures
CLOCK_STRUCTURE ?= release
TREE_SETTINGS = $(if $(filter-out release,$(CLOCK_STRUCTURE)),CLOCK_STRUCTURE=$(CLOCK_STRUCTURE))
STRUCTURES = release a b c

$(BUILD)/tree.odb: private LAYOUT_ENV += CLOCK_STRUCTURE=$(CLOCK_STRUCTURE)

# Every structure is built from the committed placement in a folder of its own and timed in gfc32 with estimated
# wires at each corner, one corner a session. The insertion and skew limits belong to the final layout and are
# lifted here, so a session fails only when it cannot time every core pin.
clock-structures: $(foreach structure,$(STRUCTURES),$(BUILD)/structure_$(structure)/clock_structure.txt)
	@{ printf "%-10s %-8s %-13s %-13s %-10s %s\n" Structure Corner "Root h/l" "Worst pin h/l" Insertion Skew; \
		cat $^; } | tee $(BUILD)/clock_structures.txt

$(BUILD)/structure_%/tree.inputs: FORCE | $(BUILD)/placed.odb
	$(call checksums,$(BUILD)/placed.odb flow/tree.tcl $(FLOW_BASE) $(CONSTRAINTS),CLOCK_STRUCTURE=$*)

$(BUILD)/structure_%/tree.odb: $(BUILD)/structure_%/tree.inputs
	ln -sf ../placed.odb $(@D)/placed.odb
	$(call layout,flow/tree.tcl,BUILD=$(@D) CLOCK_STRUCTURE=$*,$(@D)/tree.log)

$(BUILD)/structure_%/clock_structure.txt: $(BUILD)/structure_%/tree.odb flow/clock_report.tcl
	@for corner in $(CORNERS); do \
		log=$(@D)/clock_tree_gfc32_$$corner.log; \
		rm -f $(@D)/clock_tree_gfc32_$$corner.csv $(@D)/clock_phase_tree_gfc32_$$corner.csv; \
		$(LAYOUT_ENV) BUILD=$(@D) SDC=constraints/gfc32.sdc MODE=gfc32 CORNER=$$corner STAGE=tree \
			MAX_INSERTION=Inf MAX_SKEW=Inf $(LAYOUT) flow/clock_report.tcl > $$log 2>&1; \
		grep -q "CLOCK PASS" $$log || { tail -5 $$log; echo "structure $* at $$corner: no verdict"; exit 1; }; \
	done
	@for corner in $(CORNERS); do \
		awk -F, -v structure=$* -v corner=$$corner ' \
			function check(name, value) { \
				if (value !~ /^-?[0-9]+\.[0-9]+$$/) { \
					print "structure " structure " at " corner ": no " name > "/dev/stderr"; missing = 1 } } \
			FILENAME ~ /clock_phase_/ && $$4 == "root" { root_high = $$7; root_low = $$9 } \
			FILENAME ~ /clock_phase_/ && $$4 == "core" { pin_high = $$7; pin_low = $$9 } \
			FILENAME !~ /clock_phase_/ && $$4 == "core" { insertion = $$7; skew = $$9 } \
			END { \
				check("root high phase", root_high); check("root low phase", root_low); \
				check("worst high phase", pin_high); check("worst low phase", pin_low); \
				check("core insertion", insertion); check("core skew", skew); \
				if (missing) exit 1; \
				printf "%-10s %-8s %-13s %-13s %-10s %s\n", structure, corner, root_high "/" root_low, \
					pin_high "/" pin_low, insertion, skew }' \
			$(@D)/clock_phase_tree_gfc32_$$corner.csv $(@D)/clock_tree_gfc32_$$corner.csv || exit 1; \
	done > $@.new
	@mv $@.new $@

# The report must fail a skew limit that no tree meets, and report phases under a limit that none meets.
clock-report-selftest: $(BUILD)/final.odb
	@if $(LAYOUT_ENV) MODE=gfc32 CORNER=fast STAGE=final MAX_SKEW=1 $(LAYOUT) flow/clock_report.tcl \
		> $(BUILD)/clock_selftest.log 2>&1; then echo "the clock report passed a 1 ps skew limit"; exit 1; fi
	@grep "CLOCK FAIL.*skew" $(BUILD)/clock_selftest.log || { echo "the clock report failed for another reason"; exit 1; }
	@echo "the clock report fails a tight skew limit, as it must"
	@$(LAYOUT_ENV) MODE=gfc32 CORNER=fast STAGE=final MIN_PHASE=600 $(LAYOUT) flow/clock_report.tcl \
		> $(BUILD)/clock_phase_selftest.log 2>&1 || true
	@grep "CLOCK PHASE FAIL gfc32 fast core: root low" $(BUILD)/clock_phase_selftest.log \
		|| { tail -5 $(BUILD)/clock_phase_selftest.log; echo "the clock report passed a 600 ps phase limit"; exit 1; }
	@echo "the clock report finds phases under a 600 ps limit, as it must"

# SCAN CHAINS
# The chain map for the shift simulation (chain, order, flop, domain, inversion) is traced from the final layout.
scan-map: $(BUILD)/final.odb
	$(call layout,flow/scan_map.tcl,LAYOUT=$(BUILD)/final.odb,$(BUILD)/scan_map.log)
	@grep "^scan:\|SCAN" $(BUILD)/scan_map.log

scan-map-selftest: scan-map
	@mkdir -p $(BUILD)/selftest
	$(call layout,tests/cases/broken_chain.tcl,,$(BUILD)/broken_chain.log)
	@if $(LAYOUT_ENV) BUILD=$(BUILD)/selftest LAYOUT=$(BUILD)/broken_chain.odb $(LAYOUT) flow/scan_map.tcl \
		> $(BUILD)/scan_map_selftest.log 2>&1; then echo "the chain trace passed a broken chain"; exit 1; fi
	@grep "SCAN FAIL chain 3 starts" $(BUILD)/scan_map_selftest.log || { echo "the chain trace failed for another reason"; exit 1; }
	@echo "the chain trace finds the broken chain, as it must"

# STATIC DROP
# The drop of each rail, as the whole sign-off run reports it, against the 2% target.
ir-check:
	python3 flow/check_ir.py $(SIGNOFF_FULL)/report.json

ir-check-selftest:
	@if python3 flow/check_ir.py tests/cases/ir_over_target.json; then echo "the drop check passed 2.4%"; exit 1; fi
	@echo "the drop check fails a rail over its target, as it must"

# UNIT PICTURE AND CELL KINDS
# The placed design coloured by unit for the floorplan note, and the final layout's cells by kind.
KIT_LEFS = $(foreach flavour,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(KIT_DIR)/lef/fakeram_256x64.lef

.PHONY: unit-picture cell-kinds drc-coverage drc-coverage-selftest clock-path
unit-picture: doc/placed_units.png
cell-kinds: $(BUILD)/cell_kinds.rst

doc/placed_units.png: $(BUILD)/final.odb flow/unit_picture.py
	python3 flow/unit_picture.py $(BUILD)/final.def $(BUILD)/final.v $@ $(KIT_LEFS) > $(BUILD)/unit_picture.log
	@cat $(BUILD)/unit_picture.log

$(BUILD)/cell_kinds.rst: $(BUILD)/final.odb flow/cell_kinds.py
	python3 flow/cell_kinds.py $(BUILD) $(KIT_LEFS) > $@
	@cat $@

# DRC COVERAGE
# The windows that the sign-off's DRC runs checked, each run and all together. Runs of further seeds are made
# with signoff run --only drc --seed N --out build/signoff_drc_seedN.
DRC_RUNS ?= $(SIGNOFF_FULL) $(patsubst %/report.json,%,$(sort $(wildcard build/signoff_drc_seed*/report.json)))

drc-coverage:
	python3 flow/drc_coverage.py $(BUILD)/final.def $(DRC_RUNS)

# A run that found markers must fail the coverage report.
drc-coverage-selftest:
	python3 tests/cases/drc_marker.py $(SIGNOFF_FULL) $(BUILD)/drc_marker
	@if python3 flow/drc_coverage.py $(BUILD)/final.def $(BUILD)/drc_marker > $(BUILD)/drc_marker.log 2>&1; \
		then echo "the coverage report passed a run with markers"; exit 1; fi
	@grep "DRC COVERAGE FAIL: a run found markers" $(BUILD)/drc_marker.log \
		|| { cat $(BUILD)/drc_marker.log; echo "the coverage report failed for another reason"; exit 1; }
	@echo "the coverage report fails a run with markers, as it must"

# SPARE CELLS
# Each unit's cluster, its flops' clocks and chains, on the placed layout or with SPARE_STAGE=final on the final one.
.PHONY: check-spares check-spares-selftest spare-count
SPARE_STAGE ?= placed

check-spares: $(BUILD)/$(SPARE_STAGE).odb
	LAYOUT=$< $(LAYOUT) flow/check_spares.tcl > $(BUILD)/check_spares_$(SPARE_STAGE).log 2>&1 \
		|| { grep "SPARES FAIL" $(BUILD)/check_spares_$(SPARE_STAGE).log || tail -5 $(BUILD)/check_spares_$(SPARE_STAGE).log; exit 1; }
	@grep -e "^spare flop" -e "SPARES PASS" $(BUILD)/check_spares_$(SPARE_STAGE).log

# The check must fail on spares moved off their clock, a missing cell and a cleared dont_touch.
check-spares-selftest: $(BUILD)/placed.odb
	$(call layout,tests/cases/bad_spares.tcl,,$(BUILD)/bad_spares.log)
	@if LAYOUT=$(BUILD)/bad_spares.odb $(LAYOUT) flow/check_spares.tcl > $(BUILD)/check_spares_bad.log 2>&1; \
		then echo "the spare check passed the bad spares"; exit 1; fi
	@for fault in gated domain chain cluster dont-touch; do \
		grep -q "SPARES FAIL $$fault" $(BUILD)/check_spares_bad.log \
			|| { echo "the spare check missed the $$fault fault"; exit 1; }; done
	@grep "SPARES FAIL" $(BUILD)/check_spares_bad.log
	@echo "the spare check fails on the bad spares, as it must"

# The two ECOs of release 1.x against the clusters, from the counts in runs/eco_spare_needs.csv.
spare-count:
	python3 flow/spare_count.py runs/eco_spare_needs.csv flow/spare_plan.csv

# LAYOUT CHECKS
# The project's own checks on the final layout, and each seen to fail on a bad input.
layout-checks: $(BUILD)/final.odb
	CHECK=placed LAYOUT=$(BUILD)/final.odb $(LAYOUT) flow/check_floorplan.tcl
	$(MAKE) check-spares SPARE_STAGE=final
	$(MAKE) clock-report scan-map ir-check
	$(MAKE) scan-shift reset-xcheck clock-switch-netlist NETLIST=$(BUILD)/final.v CHAIN_MAP=$(BUILD)/scan_chains.csv

layout-checks-selftest: $(BUILD)/final.odb check-floorplan-selftest check-spares-selftest clock-report-selftest scan-map-selftest \
	ir-check-selftest
	$(MAKE) scan-shift-selftest reset-xcheck-selftest clock-switch-netlist-selftest NETLIST=$(BUILD)/final.v \
		CHAIN_MAP=$(BUILD)/scan_chains.csv
	$(call layout,tests/cases/bad_routing.tcl,,$(BUILD)/bad_routing.log)
	@if CHECK=placed LAYOUT=$(BUILD)/bad_routing.odb $(LAYOUT) flow/check_floorplan.tcl > $(BUILD)/bad_routing_check.log 2>&1; \
		then echo "the layout check passed a stray wire"; exit 1; fi
	@grep "FLOORPLAN FAIL layers: stray_signal is routed on M8" $(BUILD)/bad_routing_check.log \
		&& grep "FLOORPLAN FAIL keep-out: signal stray_signal has a M3 shape" $(BUILD)/bad_routing_check.log \
		|| { tail -5 $(BUILD)/bad_routing_check.log; echo "the layout check missed the stray wire"; exit 1; }
	@echo "the layout checks fail on the bad cases, as they must"

# SIGN-OFF
# make signoff judges the current release: every stage from the RTL to the GDS, the hand-off views, the sign-off
# run on that layout, and the project's own checks and their self-tests. The checks run whatever the verdict, and the
# target fails if the verdict or a check does. RECORD=1 renews the release's figures in runs/signoff.csv. The
# releases 1.x are built and judged from their own tags (see the README). signoff/beryl_fcx_eco3.limits.toml
# holds the limits of the next ECO on this layout, which no configuration includes yet.
RECORD ?=
SIGNOFF_THREADS ?= 7

signoff: handoff
	@mkdir -p $(BUILD)
	signoff run signoff/beryl_fcx.toml -j $(SIGNOFF_THREADS) -D flow=$(BUILD) -D handoff=$(HANDOFF) \
		$(if $(RECORD),--record) --out $(SIGNOFF_FULL) > $(BUILD)/signoff.log 2>&1; \
	verdict=$$?; cat $(BUILD)/signoff.log; \
	$(MAKE) layout-checks-selftest handoff-sdc-check-selftest; selftests=$$?; \
	$(MAKE) layout-checks handoff-sdc-check; checks=$$?; \
	tail -1 $(BUILD)/signoff.log; \
	exit $$(( verdict || selftests || checks ))

$(BUILD)/placed.png: $(BUILD)/placed.odb flow/picture.tcl
	DEF=$(BUILD)/placed.def IMAGE=$@ $(PICTURE) flow/picture.tcl > $(BUILD)/picture.log 2>&1

# the README's picture of the final layout
layout-picture: runs/release_2_1.png

runs/release_2_1.png: $(BUILD)/final.odb flow/picture.tcl
	DEF=$(BUILD)/final.def IMAGE=$@ $(PICTURE) flow/picture.tcl > $(BUILD)/final_picture.log 2>&1

# EQUIVALENCE
# The placed netlist, with scan flops, open chains and inferred clock gates, is proved against the RTL. A
# proof is kept until its inputs change.
equivalence: $(BUILD)/equivalence.pass

$(BUILD)/equivalence.inputs: FORCE | $(BUILD)/placed.odb
	$(call checksums,$(BUILD)/placed.v $(BUILD)/synth.v $(RTL) $(EQUIVALENCE) tools/remove_outputs.py \
		flow/platform.tcl design.json,$(SYNTH_SETTINGS))

$(BUILD)/equivalence.pass: $(BUILD)/equivalence.inputs
	@rm -f $@
	$(SYNTH_SETTINGS) $(EQUIVALENCE) $(BUILD) equivalence $(BUILD)/placed.v $(RTL)
	@cp $< $@

# The proof must find an inverted output.
equivalence-selftest: $(BUILD)/equivalence.pass
	$(call layout,tests/cases/wrong_gate.tcl,,$(BUILD)/wrong_gate.log)
	@if $(SYNTH_SETTINGS) $(EQUIVALENCE) $(BUILD) equivalence_selftest $(BUILD)/wrong_gate.v $(RTL) \
		> $(BUILD)/equivalence_selftest.log 2>&1; then echo "the proof passed a wrong gate"; exit 1; fi
	@grep -E "EQUIVALENCE FAIL: [a-z]+ exit 1 " $(BUILD)/equivalence_selftest.log \
		|| { tail -5 $(BUILD)/equivalence_selftest.log; echo "the proof failed for another reason"; exit 1; }
	@echo "the proof finds the wrong gate, as it must"

# SIGN-OFF CONSTRAINT CHECK
# The sign-off command's exit status is its verdict: an early run exits 0 only at SIGNOFF PARTIAL.
early: $(BUILD)/placed.odb
	signoff run signoff/beryl_fcx.toml -j 8 -D flow=$(BUILD) --early $(BUILD)/placed.def --out $(SIGNOFF_OUT)

# FLOORPLAN CHECK
# Utilization and outline are judged at the floorplan, the rest on the placed design.
check-floorplan: $(BUILD)/placed.odb
	CHECK=floorplan LAYOUT=$(BUILD)/floorplan.odb $(LAYOUT) flow/check_floorplan.tcl
	CHECK=placed LAYOUT=$(BUILD)/placed.odb $(LAYOUT) flow/check_floorplan.tcl

# The check must fail on layouts that break each floorplan rule.
check-floorplan-selftest: $(BUILD)/placed.odb
	$(call layout,tests/cases/bad_floorplan.tcl,,$(BUILD)/bad_floorplan.log)
	$(call layout,tests/cases/bad_utilization.tcl,,$(BUILD)/bad_utilization.log)
	@{ CHECK=floorplan LAYOUT=$(BUILD)/bad_floorplan.odb $(LAYOUT) flow/check_floorplan.tcl; \
		CHECK=placed LAYOUT=$(BUILD)/bad_placed.odb $(LAYOUT) flow/check_floorplan.tcl; } \
		> $(BUILD)/check_floorplan_bad.log 2>&1 || true
	@for fault in utilization keep-out pin macro scan slvt placed-utilization; do \
		grep -q "FLOORPLAN FAIL $$fault" $(BUILD)/check_floorplan_bad.log \
			|| { echo "floorplan check missed the $$fault fault"; exit 1; }; done
	@grep "FLOORPLAN FAIL" $(BUILD)/check_floorplan_bad.log
	@echo "floorplan check fails on the bad cases, as it must"

# The flow's own checks must each stop a run on a bad input, for the reason named.
FLOW_CASES = unconstrained_endpoint:constraints unmatched_constraint:matches macro_overlap:macro floating_supply:supply

check-flow-selftest: $(BUILD)/placed.odb
	@for entry in $(FLOW_CASES); do \
		case=$${entry%%:*}; reason=$${entry##*:}; \
		if [ -f tests/cases/$$case.sdc ]; then \
			run="SDC=tests/cases/$$case.sdc MODE=selftest STAGE=placed $(LAYOUT) flow/report_timing.tcl"; \
		else run="$(LAYOUT) tests/cases/$$case.tcl"; fi; \
		if eval $(LAYOUT_ENV) $$run > $(BUILD)/selftest_$$case.log 2>&1; then \
			echo "the flow passed $$case"; exit 1; fi; \
		grep "FLOW FAIL.*$$reason" $(BUILD)/selftest_$$case.log || { echo "$$case failed for another reason"; exit 1; }; \
	done
	@echo "each flow check stops a bad run, as it must"

# CONTINUOUS INTEGRATION
# The whole flow through detailed placement, its checks and their self-tests, the proof and the early
# sign-off run, in that order.
ci-flow:
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-flow-selftest
	$(MAKE) check-floorplan-selftest
	$(MAKE) check-spares
	$(MAKE) check-spares-selftest
	$(MAKE) equivalence
	$(MAKE) equivalence-selftest
	$(MAKE) early

clean:
	rm -rf $(BUILD) $(SIGNOFF_OUT)

# CONTINUOUS INTEGRATION
# The testbench with its coverage and mutants, the bad inputs of the link-reset checks, the bench runs in the
# simulator with the internal check that backs a surviving mutant, and the clock-switch test, then the flow
# through placement with its checks.
include tests/bench.mk
include tests/netlist.mk
include tests/fold.mk
include tests/docs.mk

.PHONY: ci
ci:
	$(MAKE) docs-check docs-check-selftest
	signoff run signoff/beryl_fcx.toml --only lock,design,bench,coverage,mutants --out build/signoff_function
	$(MAKE) bench-faults
	$(MAKE) bench-sim clock-switch clock-switch-selftest
	$(MAKE) ci-flow
