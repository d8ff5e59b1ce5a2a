ECO2_BUILD ?= build/eco2
ECO2_BASE ?= $(ECO_BUILD)
ECO2_PATCH ?= eco/eco2_rtl.patch
ECO2_BASE_PATCH = eco/eco1_rtl.patch
ECO2_RTL = $(shell cat $(ECO2_BUILD)/src/files 2>/dev/null)
ECO2_LIBERTY = $(sort $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*))
ECO2_LAYOUT_ENV = BUILD=$(ECO2_BUILD)
ECO2_HANDOFF ?= build/eco2_handoff
ECO2_SIGNOFF ?= build/signoff_eco2
ECO2_PICTURE = runs/eco2_layout.png

# The default goal stays the Makefile's, wherever this file is included.
eco2_saved_goal := $(.DEFAULT_GOAL)

.PHONY: eco2 eco2-rtl eco2-synth eco2-cones eco2-timing eco2-equivalence eco2-picture eco2-handoff eco2-views \
	eco2-layout-checks

eco2: $(ECO2_BUILD)/eco2_adopted
eco2-rtl: $(ECO2_BUILD)/src/files
eco2-cones: $(ECO2_BUILD)/eco2_plan.tcl

# PATCHED RTL
# A copy of rtl/ with the first ECO's patch and then the second's, redone when the RTL or either patch changes.
$(ECO2_BUILD)/src.inputs: FORCE
	$(call checksums,$(RTL) $(ECO2_BASE_PATCH) $(ECO2_PATCH))

$(ECO2_BUILD)/src/files: $(ECO2_BUILD)/src.inputs
	rm -rf $(ECO2_BUILD)/src
	mkdir -p $(ECO2_BUILD)/src
	cp -r rtl $(ECO2_BUILD)/src/
	patch -p1 -d $(ECO2_BUILD)/src < $(ECO2_BASE_PATCH)
	patch -p1 -d $(ECO2_BUILD)/src < $(ECO2_PATCH)
	ls $(ECO2_BUILD)/src/rtl/*.sv > $@

# SYNTHESIS
# The main flow's synthesis with 1.0's settings, on the patched copy and in a folder of its own.
eco2-synth: $(ECO2_BUILD)/src/files
	$(MAKE) --no-print-directory synth BUILD=$(ECO2_BUILD)/synth RTL="$(ECO2_RTL)"

# CHANGED CONES
# The endpoints whose cones changed between 1.1's netlist and the new one, the new registers, the plan of edits
# on 1.1's final netlist, and the spare cells weighed against the change.
$(ECO2_BUILD)/cones.inputs: FORCE | eco2-synth $(ECO_BUILD)/eco1_adopted
	$(call checksums,$(ECO2_BASE)/synth/synth.v $(ECO2_BUILD)/synth/synth.v $(ECO2_BASE)/final.v flow/eco2_cones.py)

$(ECO2_BUILD)/eco2_plan.tcl: $(ECO2_BUILD)/cones.inputs
	python3 flow/eco2_cones.py eco2 $(ECO2_BASE)/synth/synth.v $(ECO2_BUILD)/synth/synth.v $(ECO2_BASE)/final.v $@ \
		$(ECO2_BUILD)/eco2_spares.txt $(KIT_LEFS) $(ECO2_LIBERTY) > $(ECO2_BUILD)/cones.log 2>&1 \
		|| { tail -20 $(ECO2_BUILD)/cones.log; exit 1; }
	@grep -e "^registers" -e "^endpoints" -e "^changed" -e "^register:" -e "^spares" -e "^plan" $(ECO2_BUILD)/cones.log

# START
# 1.1's final layout, with its DEF for the report. The first ECO's stage is made first where it is out of date.
$(ECO2_BUILD)/start.inputs: FORCE | $(ECO_BUILD)/eco1_adopted
	$(call checksums,$(ECO2_BASE)/final.odb $(ECO2_BASE)/final.def)

$(ECO2_BUILD)/start.odb: $(ECO2_BUILD)/start.inputs
	cp $(ECO2_BASE)/final.def $(ECO2_BUILD)/start.def
	cp $(ECO2_BASE)/final.odb $@

# EDIT
# New cells and scan flops placed and routed, dead cells removed.
$(ECO2_BUILD)/eco2_edit.inputs: FORCE | $(ECO2_BUILD)/start.odb $(ECO2_BUILD)/eco2_plan.tcl
	$(call checksums,$(ECO2_BUILD)/start.odb $(ECO2_BUILD)/eco2_plan.tcl flow/eco2.tcl flow/eco2_procs.tcl \
		flow/eco1_procs.tcl $(FLOW_BASE))

$(ECO2_BUILD)/eco2_edit.odb: $(ECO2_BUILD)/eco2_edit.inputs
	$(call layout,flow/eco2.tcl,$(ECO2_LAYOUT_ENV) PLAN=$(ECO2_BUILD)/eco2_plan.tcl,$(ECO2_BUILD)/eco2_edit.log)
	@grep "^eco:" $(ECO2_BUILD)/eco2_edit.log | grep -v "moved from"

# REPAIR BY MODE
# Slew, setup and hold on the ECO's nets, one mode after the other, shift first. Shift is timed with the library
# copies of make sta-libraries.
ECO2_ROUND = flow/eco2_round.tcl flow/eco2_procs.tcl flow/eco1_procs.tcl flow/eco1_libraries.tcl flow/icg_arcs.py \
	$(FLOW_BASE) $(CONSTRAINTS)

$(ECO2_BUILD)/eco2_shift.inputs: FORCE | $(ECO2_BUILD)/eco2_edit.odb
	$(call checksums,$(ECO2_BUILD)/eco2_edit.odb $(ECO2_ROUND))

$(ECO2_BUILD)/eco2_shift.odb: $(ECO2_BUILD)/eco2_shift.inputs
	@$(MAKE) --no-print-directory sta-libraries BUILD=$(ECO2_BUILD)
	$(call layout,flow/eco2_round.tcl,$(ECO2_LAYOUT_ENV) SDC=constraints/shift.sdc MODE=shift FROM=eco2_edit \
		STA_LIBS=$(ECO2_BUILD)/sta_libs,$(ECO2_BUILD)/eco2_shift.log)

$(ECO2_BUILD)/eco2_gfc16.inputs: FORCE | $(ECO2_BUILD)/eco2_shift.odb
	$(call checksums,$(ECO2_BUILD)/eco2_shift.odb $(ECO2_ROUND))

$(ECO2_BUILD)/eco2_gfc16.odb: $(ECO2_BUILD)/eco2_gfc16.inputs
	$(call layout,flow/eco2_round.tcl,$(ECO2_LAYOUT_ENV) SDC=constraints/gfc16.sdc MODE=gfc16 FROM=eco2_shift,\
		$(ECO2_BUILD)/eco2_gfc16.log)

$(ECO2_BUILD)/eco2_gfc32.inputs: FORCE | $(ECO2_BUILD)/eco2_gfc16.odb
	$(call checksums,$(ECO2_BUILD)/eco2_gfc16.odb $(ECO2_ROUND))

$(ECO2_BUILD)/eco2_gfc32.odb: $(ECO2_BUILD)/eco2_gfc32.inputs
	$(call layout,flow/eco2_round.tcl,$(ECO2_LAYOUT_ENV) SDC=constraints/gfc32.sdc MODE=gfc32 FROM=eco2_gfc16,\
		$(ECO2_BUILD)/eco2_gfc32.log)

# FILL, FINAL VIEWS AND GDS
# final.odb, final.def, final.v and final.gds as the main flow writes them, and the report against the start.
$(ECO2_BUILD)/eco2_final.inputs: FORCE | $(ECO2_BUILD)/eco2_gfc32.odb
	$(call checksums,$(ECO2_BUILD)/eco2_gfc32.odb flow/eco2_finish.tcl flow/eco2_procs.tcl flow/eco1_procs.tcl \
		flow/gds.sh $(FLOW_BASE))

$(ECO2_BUILD)/eco2_report.txt: $(ECO2_BUILD)/eco2_final.inputs
	$(call layout,flow/eco2_finish.tcl,$(ECO2_LAYOUT_ENV),$(ECO2_BUILD)/eco2_final.log)
	flow/gds.sh $(ECO2_BUILD) $(KIT_DIR) $(GDS_LAYOUTS) > $(ECO2_BUILD)/gds.log 2>&1 \
		|| { tail -20 $(ECO2_BUILD)/gds.log; exit 1; }
	@sed -n '1,9p' $@

# MAKE'S VIEW OF THE ECO FOLDER
# As for the first ECO: the folder holds copies of the early stages of the layout it starts from, here 1.1's
# folder (which holds 1.0's), the ECO's edit and rounds under the names of the routed and ECO stages, the new
# netlist as synth.v, and the main Makefile's stamps for them, dated back so that the main flow's targets
# (handoff, clock-report, scan-map, layout-checks) read final.odb and build nothing again.
ECO2_OLD_STAGES = floorplan.odb power.odb scan.odb placed.odb tree.odb balanced.odb cts.odb
ECO2_OWN_STAGES = eco2_edit:routed eco2_shift:eco_shift eco2_gfc16:eco_gfc16 eco2_gfc32:eco_gfc32
ECO2_STAMPS = synth floorplan power scan place tree balance cts route eco_shift eco_gfc16 eco_gfc32 final
ECO2_HELD = synth.v $(ECO2_OLD_STAGES) routed.odb eco_shift.odb eco_gfc16.odb eco_gfc32.odb final.odb

$(ECO2_BUILD)/eco2_adopted: $(ECO2_BUILD)/eco2_report.txt
	cp $(ECO2_BUILD)/synth/synth.v $(ECO2_BUILD)/synth.v
	for stage in $(ECO2_OLD_STAGES); do \
		rm -f $(ECO2_BUILD)/$$stage; cp --reflink=auto $(ECO2_BASE)/$$stage $(ECO2_BUILD)/$$stage; done
	for pair in $(ECO2_OWN_STAGES); do stage=$(ECO2_BUILD)/$${pair##*:}.odb; \
		rm -f $$stage; cp --reflink=auto $(ECO2_BUILD)/$${pair%%:*}.odb $$stage; done
	$(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) $(addprefix -o $(ECO2_BUILD)/,$(ECO2_HELD)) \
		$(foreach stamp,$(ECO2_STAMPS),$(ECO2_BUILD)/$(stamp).inputs)
	touch -d @0 $(foreach stamp,$(ECO2_STAMPS),$(ECO2_BUILD)/$(stamp).inputs)
	touch $@

# TIMING THROUGH THE ECO
# Setup at the slow corner and hold at both corners, through the new cells and over the whole layout, in every
# mode on the final layout. The worst paths' end, start and slack go to eco2_paths.txt.
eco2-timing: $(ECO2_BUILD)/eco2_adopted
	@$(MAKE) --no-print-directory sta-libraries BUILD=$(ECO2_BUILD)
	@rm -f $(ECO2_BUILD)/eco2_paths.txt
	@for mode in $(MODES); do \
		$(LAYOUT_ENV) $(ECO2_LAYOUT_ENV) SDC=constraints/$$mode.sdc MODE=$$mode STA_LIBS=$(ECO2_BUILD)/sta_libs \
			$(LAYOUT) flow/eco2_timing.tcl > $(ECO2_BUILD)/eco2_timing_$$mode.log 2>&1 \
			|| { tail -20 $(ECO2_BUILD)/eco2_timing_$$mode.log; exit 1; }; \
		grep "^timing:" $(ECO2_BUILD)/eco2_timing_$$mode.log; \
		cat $(ECO2_BUILD)/eco2_paths_$$mode.txt >> $(ECO2_BUILD)/eco2_paths.txt; \
	done

# TIMING ON THE SIGN-OFF'S PARASITICS
# The worst gfc32 setup path at the slow corner alone, once on the router's own extraction and once on the SPEF
# that the sign-off extracted from the same layout, and the two extractions' net capacitance side by side. It reads
# the SPEF of the last make signoff.
ECO2_SIGNOFF_SPEF = $(ECO2_SIGNOFF)/parasitics/SS.spef

.PHONY: eco2-timing-spef
eco2-timing-spef: $(ECO2_BUILD)/eco2_adopted
	@test -f $(ECO2_SIGNOFF_SPEF) || { echo "no sign-off SPEF at $(ECO2_SIGNOFF_SPEF): run make signoff first"; exit 1; }
	@for spef in "" $(ECO2_SIGNOFF_SPEF); do \
		log=$(ECO2_BUILD)/spef_timing_$$(basename "$${spef:-router}" .spef).log; \
		$(LAYOUT_ENV) $(ECO2_LAYOUT_ENV) SDC=constraints/gfc32.sdc MODE=gfc32 CORNER=slow SPEF="$$spef" \
			$(LAYOUT) flow/spef_timing.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		grep "^timing:" $$log || { tail -20 $$log; exit 1; }; \
	done
	python3 flow/spef_caps.py $(ECO2_BUILD)/router_slow.spef $(ECO2_SIGNOFF_SPEF)

# PROOF
# The ECO's final netlist against the patched RTL, guided by the stages and hints of the ECO's own synthesis.
eco2-equivalence: $(ECO2_BUILD)/eco2_adopted
	$(SYNTH_SETTINGS) $(EQUIVALENCE) $(ECO2_BUILD)/synth equivalence_final $(ECO2_BUILD)/final.v $(ECO2_RTL)

# PICTURE
# The ECO's final layout with the cells that it added, the spare cells that it used and the nets that it
# rerouted marked.
eco2-picture: $(ECO2_PICTURE)

$(ECO2_PICTURE): $(ECO2_BUILD)/eco2_adopted flow/eco2_picture.py
	$(PYTHON_EXE) flow/eco2_picture.py $(ECO2_BUILD) $@ $(KIT_LEFS) > $(ECO2_BUILD)/eco2_picture.log 2>&1 \
		|| { tail -20 $(ECO2_BUILD)/eco2_picture.log; exit 1; }
	@cat $(ECO2_BUILD)/eco2_picture.log

# HAND-OFF VIEWS AND LAYOUT CHECKS
# The main flow's targets on the ECO's folder, which make eco2 has set up so that they read its final layout.
eco2-handoff: $(ECO2_BUILD)/eco2_adopted
	$(MAKE) handoff BUILD=$(ECO2_BUILD) HANDOFF=$(ECO2_HANDOFF)

eco2-views: eco2-handoff
	@mkdir -p views/eco2
	cp $(addprefix $(ECO2_HANDOFF)/,$(VIEWS)) views/eco2/

eco2-layout-checks: $(ECO2_BUILD)/eco2_adopted
	$(MAKE) layout-checks BUILD=$(ECO2_BUILD) SIGNOFF_FULL=$(ECO2_SIGNOFF) NETLIST_BUILD=$(ECO2_BUILD)/netlist_sim
	$(MAKE) handoff-sdc-check BUILD=$(ECO2_BUILD) HANDOFF=$(ECO2_HANDOFF)

.DEFAULT_GOAL := $(eco2_saved_goal)
