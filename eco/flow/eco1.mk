ECO_BUILD ?= build/eco1
ECO_PATCH ?= eco/eco1_rtl.patch
ECO_RTL = $(shell cat $(ECO_BUILD)/src/files 2>/dev/null)
ECO_LIBERTY = $(sort $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*))
ECO_LAYOUT_ENV = BUILD=$(ECO_BUILD)

# The default goal stays the Makefile's, wherever this file is included.
eco1_saved_goal := $(.DEFAULT_GOAL)

.PHONY: eco1 eco1-rtl eco1-synth eco1-cones eco1-timing eco1-equivalence

eco1: $(ECO_BUILD)/eco1_adopted
eco1-rtl: $(ECO_BUILD)/src/files
eco1-cones: $(ECO_BUILD)/eco1_plan.tcl

# PATCHED RTL
# A copy of rtl/ with the change applied, redone when the RTL or the patch changes.
$(ECO_BUILD)/src.inputs: FORCE
	$(call checksums,$(RTL) $(ECO_PATCH))

$(ECO_BUILD)/src/files: $(ECO_BUILD)/src.inputs
	rm -rf $(ECO_BUILD)/src
	mkdir -p $(ECO_BUILD)/src
	cp -r rtl $(ECO_BUILD)/src/
	patch -p1 -d $(ECO_BUILD)/src < $(ECO_PATCH)
	ls $(ECO_BUILD)/src/rtl/*.sv > $@

# SYNTHESIS
# The main flow's synthesis with 1.0's settings, on the patched copy and in a folder of its own.
eco1-synth: $(ECO_BUILD)/src/files
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD)/synth RTL="$(ECO_RTL)"

# CHANGED CONES
# The endpoints whose cones changed between 1.0's netlist and the new one, and the plan of edits on 1.0's final
# netlist that gives them their new cones.
$(ECO_BUILD)/cones.inputs: FORCE | eco1-synth
	$(call checksums,$(BUILD)/synth.v $(ECO_BUILD)/synth/synth.v $(BUILD)/final.v flow/eco1_cones.py)

$(ECO_BUILD)/eco1_plan.tcl: $(ECO_BUILD)/cones.inputs
	python3 flow/eco1_cones.py eco1 $(BUILD)/synth.v $(ECO_BUILD)/synth/synth.v $(BUILD)/final.v $@ \
		$(KIT_LEFS) $(ECO_LIBERTY) > $(ECO_BUILD)/cones.log 2>&1 || { tail -20 $(ECO_BUILD)/cones.log; exit 1; }
	@grep -e "^endpoints" -e "^changed" -e "^plan" $(ECO_BUILD)/cones.log

# START
# 1.0's final layout, with its DEF for the report.
$(ECO_BUILD)/start.inputs: FORCE
	$(call checksums,$(BUILD)/final.odb $(BUILD)/final.def)

$(ECO_BUILD)/start.odb: $(ECO_BUILD)/start.inputs
	cp $(BUILD)/final.def $(ECO_BUILD)/start.def
	cp $(BUILD)/final.odb $@

# EDIT
# New cells placed and routed, dead cells removed, spare cells added where flow/spares.tcl exists.
$(ECO_BUILD)/eco1_edit.inputs: FORCE | $(ECO_BUILD)/start.odb $(ECO_BUILD)/eco1_plan.tcl
	$(call checksums,$(ECO_BUILD)/start.odb $(ECO_BUILD)/eco1_plan.tcl flow/eco1.tcl flow/eco1_procs.tcl \
		$(wildcard flow/spares.tcl) $(FLOW_BASE))

$(ECO_BUILD)/eco1_edit.odb: $(ECO_BUILD)/eco1_edit.inputs
	$(call layout,flow/eco1.tcl,$(ECO_LAYOUT_ENV) PLAN=$(ECO_BUILD)/eco1_plan.tcl,$(ECO_BUILD)/eco1_edit.log)
	@grep "^eco:" $(ECO_BUILD)/eco1_edit.log | grep -v "moved from"

# REPAIR BY MODE
# Slew, setup and hold on the ECO's nets, one mode after the other, shift first. Shift is timed with the library
# copies of make sta-libraries.
ECO_ROUND = flow/eco1_round.tcl flow/eco1_procs.tcl flow/eco1_libraries.tcl flow/icg_arcs.py $(FLOW_BASE) $(CONSTRAINTS)

$(ECO_BUILD)/eco1_shift.inputs: FORCE | $(ECO_BUILD)/eco1_edit.odb
	$(call checksums,$(ECO_BUILD)/eco1_edit.odb $(ECO_ROUND))

$(ECO_BUILD)/eco1_shift.odb: $(ECO_BUILD)/eco1_shift.inputs
	@$(MAKE) --no-print-directory sta-libraries BUILD=$(ECO_BUILD)
	$(call layout,flow/eco1_round.tcl,$(ECO_LAYOUT_ENV) SDC=constraints/shift.sdc MODE=shift FROM=eco1_edit \
		STA_LIBS=$(ECO_BUILD)/sta_libs,$(ECO_BUILD)/eco1_shift.log)

$(ECO_BUILD)/eco1_gfc16.inputs: FORCE | $(ECO_BUILD)/eco1_shift.odb
	$(call checksums,$(ECO_BUILD)/eco1_shift.odb $(ECO_ROUND))

$(ECO_BUILD)/eco1_gfc16.odb: $(ECO_BUILD)/eco1_gfc16.inputs
	$(call layout,flow/eco1_round.tcl,$(ECO_LAYOUT_ENV) SDC=constraints/gfc16.sdc MODE=gfc16 FROM=eco1_shift,\
		$(ECO_BUILD)/eco1_gfc16.log)

$(ECO_BUILD)/eco1_gfc32.inputs: FORCE | $(ECO_BUILD)/eco1_gfc16.odb
	$(call checksums,$(ECO_BUILD)/eco1_gfc16.odb $(ECO_ROUND))

$(ECO_BUILD)/eco1_gfc32.odb: $(ECO_BUILD)/eco1_gfc32.inputs
	$(call layout,flow/eco1_round.tcl,$(ECO_LAYOUT_ENV) SDC=constraints/gfc32.sdc MODE=gfc32 FROM=eco1_gfc16,\
		$(ECO_BUILD)/eco1_gfc32.log)

# FILL, FINAL VIEWS AND GDS
# final.odb, final.def, final.v and final.gds as the main flow writes them, and the report against the start.
$(ECO_BUILD)/eco1_final.inputs: FORCE | $(ECO_BUILD)/eco1_gfc32.odb
	$(call checksums,$(ECO_BUILD)/eco1_gfc32.odb flow/eco1_finish.tcl flow/eco1_procs.tcl flow/gds.sh $(FLOW_BASE))

$(ECO_BUILD)/eco1_report.txt: $(ECO_BUILD)/eco1_final.inputs
	$(call layout,flow/eco1_finish.tcl,$(ECO_LAYOUT_ENV),$(ECO_BUILD)/eco1_final.log)
	flow/gds.sh $(ECO_BUILD) $(KIT_DIR) $(GDS_LAYOUTS) > $(ECO_BUILD)/gds.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
	@sed -n '1,6p' $@

# MAKE'S VIEW OF THE ECO FOLDER
# The main flow's targets that take BUILD=$(ECO_BUILD) (handoff, clock-report, scan-map, layout-checks) check every
# stage back to synthesis before they read final.odb. The folder therefore holds copies of 1.0's stages up to the
# clock tree, the ECO's edit and rounds under the names of the routed and ECO stages, the new netlist as synth.v,
# and the stamps that the main Makefile computes for them, dated back so that no stage is built again. The
# stages are copies, not links, because a stage that the main flow writes again must not write into 1.0's
# folder. A change of a main flow script or constraint rebuilds that stage here and every later one, final.odb
# too, and the ECO must then be run again in a clean folder.
ECO_OLD_STAGES = floorplan.odb power.odb scan.odb placed.odb tree.odb balanced.odb cts.odb
ECO_OWN_STAGES = eco1_edit:routed eco1_shift:eco_shift eco1_gfc16:eco_gfc16 eco1_gfc32:eco_gfc32
ECO_STAMPS = synth floorplan power scan place tree balance cts route eco_shift eco_gfc16 eco_gfc32 final
ECO_HELD = synth.v $(ECO_OLD_STAGES) routed.odb eco_shift.odb eco_gfc16.odb eco_gfc32.odb final.odb

$(ECO_BUILD)/eco1_adopted: $(ECO_BUILD)/eco1_report.txt
	cp $(ECO_BUILD)/synth/synth.v $(ECO_BUILD)/synth.v
	for stage in $(ECO_OLD_STAGES); do \
		rm -f $(ECO_BUILD)/$$stage; cp --reflink=auto $(BUILD)/$$stage $(ECO_BUILD)/$$stage; done
	for pair in $(ECO_OWN_STAGES); do stage=$(ECO_BUILD)/$${pair##*:}.odb; \
		rm -f $$stage; cp --reflink=auto $(ECO_BUILD)/$${pair%%:*}.odb $$stage; done
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) $(addprefix -o $(ECO_BUILD)/,$(ECO_HELD)) \
		$(foreach stamp,$(ECO_STAMPS),$(ECO_BUILD)/$(stamp).inputs)
	touch -d @0 $(foreach stamp,$(ECO_STAMPS),$(ECO_BUILD)/$(stamp).inputs)
	touch $@

# TIMING THROUGH THE ECO
# Setup at the slow corner and hold at both corners through the new cells, in every mode, on the final layout.
eco1-timing: $(ECO_BUILD)/eco1_adopted
	@$(MAKE) --no-print-directory sta-libraries BUILD=$(ECO_BUILD)
	@for mode in $(MODES); do \
		$(LAYOUT_ENV) $(ECO_LAYOUT_ENV) SDC=constraints/$$mode.sdc MODE=$$mode STA_LIBS=$(ECO_BUILD)/sta_libs \
			$(LAYOUT) flow/eco1_timing.tcl > $(ECO_BUILD)/eco1_timing_$$mode.log 2>&1 \
			|| { tail -20 $(ECO_BUILD)/eco1_timing_$$mode.log; exit 1; }; \
		grep "^timing:" $(ECO_BUILD)/eco1_timing_$$mode.log; \
	done

# PROOF
# The ECO's final netlist against the patched RTL, guided by the stages and hints of the ECO's own synthesis.
eco1-equivalence: $(ECO_BUILD)/eco1_adopted
	$(SYNTH_SETTINGS) $(EQUIVALENCE) $(ECO_BUILD)/synth equivalence_final $(ECO_BUILD)/final.v $(ECO_RTL)

.DEFAULT_GOAL := $(eco1_saved_goal)
