HANDOFF ?= build/handoff
MAIN_MODE = $(basename $(notdir $(MAIN_SDC)))
HANDOFF_ENV = BUILD=$(BUILD) HANDOFF=$(HANDOFF) MAIN_MODE=$(MAIN_MODE)
VIEWS = beryl_fcx.lef \
	$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),beryl_fcx_$(mode)_$(corner).sdc beryl_fcx_$(mode)_$(corner).lib))

.PHONY: handoff handoff-sdcs views handoff-sdc-check handoff-sdc-check-selftest sta-libraries

# LIBRARY COPIES FOR OPENSTA
# The kit's clock gates carry the open gate's condition on their fall arc, and OpenSTA then passes no rising edge
# through a gate that case analysis holds open, which leaves every register behind the scan leg untimed in shift.
# The OpenSTA sessions below read sequential libraries without that condition.
STA_LIBS = $(BUILD)/sta_libs
SEQ_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach process,SS TT FF,$(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(process)_nldm_220123.lib))

sta-libraries:
	@mkdir -p $(STA_LIBS)
	@python3 flow/icg_arcs.py $(STA_LIBS) $(SEQ_LIBS) > $(BUILD)/sta_libs.log || { cat $(BUILD)/sta_libs.log; exit 1; }

# HAND-OFF VIEWS
# GDS, abstract, netlist, a SPEF for each corner, a timing view and a standalone SDC for each mode and corner.
# Every mode and corner is timed in a session of its own, and the main mode's sessions come first, because they
# write the SPEF that the other modes read.
define handoff_views
	for mode in $(1); do for corner in $(CORNERS); do \
		log=$(BUILD)/handoff_$${mode}_$$corner.log; \
		$(HANDOFF_ENV) SDC=constraints/$$mode.sdc MODE=$$mode CORNER=$$corner $(LAYOUT) flow/handoff.tcl \
			> $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done; done
endef

# The SDC sessions run four at a time, one thread each, beside the timing views of the other modes.
HANDOFF_SDC_JOBS ?= 4

handoff: $(BUILD)/final.gds sta-libraries
	@mkdir -p $(HANDOFF)
	@rm -f $(HANDOFF)/beryl_fcx*
	@$(call handoff_views,$(MAIN_MODE))
	@$(MAKE) -j $(HANDOFF_SDC_JOBS) handoff-sdcs > $(BUILD)/handoff_sdcs.log 2>&1 & pid=$$!; \
	status=0; ( $(call handoff_views,$(filter-out $(MAIN_MODE),$(MODES))) ) || status=1; \
	wait $$pid || { cat $(BUILD)/handoff_sdcs.log; status=1; }; exit $$status
	@sed -i '1{/generated-by:/d}' $(HANDOFF)/beryl_fcx.lef $(HANDOFF)/beryl_fcx_*_*.lib
	cp $(BUILD)/final.gds $(HANDOFF)/beryl_fcx.gds
	@ls $(HANDOFF)

# The SDC of a mode and corner takes its reference pins in OpenSTA, the timer of sign-off, with that corner
# alone loaded, as sign-off times it. The router's timer took a core register as the reference in shift that
# OpenSTA sees with no rising scan_clk edge, which left every port of that mode unconstrained.
HANDOFF_SDCS = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(HANDOFF)/beryl_fcx_$(mode)_$(corner).sdc))

handoff-sdcs: $(HANDOFF_SDCS)

$(HANDOFF)/beryl_fcx_%.sdc: FORCE
	@log=$(BUILD)/handoff_sdc_$*.log; \
	STA_LIBS=$(STA_LIBS) HANDOFF=$(HANDOFF) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
		sta -no_splash -exit flow/handoff_sdc.tcl > $$log 2>&1; \
	grep -q "^wrote $@$$" $$log && grep "^reference:" $$log || { tail -20 $$log; exit 1; }

# REPOSITORY VIEWS
# What chip integration reads without building, from a fresh hand-off.
views: handoff
	@mkdir -p views
	cp $(addprefix $(HANDOFF)/,$(VIEWS)) views/

# HAND-OFF SDC CHECK
# The hand-off netlist and SPEF are timed in each mode at each corner, once with the sign-off constraints and
# once with the hand-off SDC alone. The worst setup and hold slack must agree within 1 ps, and the hand-off
# session must give no warning. The worst slack from the inputs and to the outputs is printed beside them. Run
# after make handoff.
SDC_CHECK_JOBS ?= 4

handoff-sdc-check: sta-libraries
	STA_LIBS=$(STA_LIBS) python3 flow/check_handoff_sdc.py --handoff $(HANDOFF) --out $(BUILD)/handoff_sdc_check \
		--modes $(MODES) --corners $(CORNERS) --jobs $(SDC_CHECK_JOBS)

# The check must fail on a hand-off SDC with one budget changed, on exactly the rows named and for nothing else.
# The wrong line budget moves the worst setup path of all. The wrong client budget moves only the client ports'
# paths, which no row but their own sees.
SDC_SELFTEST = $(BUILD)/handoff_sdc_selftest
SDC_SELFTEST_CASES = wrong_line_budget:setup,setup.outputs,setup.outputs.line \
	wrong_client_budget:setup.inputs.client,setup.outputs.client

handoff-sdc-check-selftest: sta-libraries
	@for entry in $(SDC_SELFTEST_CASES); do \
		case=$${entry%%:*}; expected=$$(echo $${entry##*:} | tr ,. '\n '); folder=$(SDC_SELFTEST)/$$case; \
		mkdir -p $$folder; \
		sed -f tests/cases/$$case.sed $(HANDOFF)/beryl_fcx_gfc32_slow.sdc > $$folder/beryl_fcx_gfc32_slow.sdc; \
		if cmp -s $(HANDOFF)/beryl_fcx_gfc32_slow.sdc $$folder/beryl_fcx_gfc32_slow.sdc; then \
			echo "$$case changed nothing"; exit 1; fi; \
		if STA_LIBS=$(STA_LIBS) python3 flow/check_handoff_sdc.py --handoff $(HANDOFF) --sdc-dir $$folder \
			--out $$folder --modes gfc32 --corners slow --jobs 2 > $$folder/check.log 2>&1; then \
			cat $$folder/check.log; echo "the check passed $$case"; exit 1; fi; \
		grep "HANDOFF SDC FAIL .*:" $$folder/check.log; \
		found=$$(sed -n 's/^HANDOFF SDC FAIL gfc32 slow: \(.*\) slack differs .*/\1/p' $$folder/check.log); \
		others=$$(grep -c "HANDOFF SDC FAIL .*:" $$folder/check.log); \
		if [ "$$(echo "$$found" | sort)" != "$$(echo "$$expected" | sort)" ] \
			|| [ $$others -ne $$(echo "$$expected" | wc -l) ]; then \
			echo "the check failed $$case on other rows or for another reason"; exit 1; fi; \
	done
	@echo "the check finds the wrong line and client budgets on their rows, as it must"
