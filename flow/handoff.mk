HANDOFF ?= build/handoff
MAIN_MODE = $(basename $(notdir $(MAIN_SDC)))
HANDOFF_ENV = BUILD=$(BUILD) HANDOFF=$(HANDOFF) MAIN_MODE=$(MAIN_MODE)
VIEWS = beryl_fcx.lef \
	$(foreach mode,$(MODES),beryl_fcx_$(mode).sdc $(foreach corner,$(CORNERS),beryl_fcx_$(mode)_$(corner).lib))

.PHONY: handoff views handoff-sdc-check handoff-sdc-check-selftest sta-libraries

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
# GDS, abstract, netlist, a SPEF for each corner, a timing view for each mode and corner, and a standalone SDC
# for each mode. Every mode and corner is timed in a session of its own, and the main mode's sessions come
# first, because they write the SPEF that the other modes read.
#
# The SDC of each mode takes its reference pins in OpenSTA, the timer of sign-off, with all three corners
# loaded, one thread a mode beside the other timing views. The router's timer took a core register as the
# reference in shift that OpenSTA sees with no rising scan_clk edge, which left every port of that mode
# unconstrained.
define handoff_views
	for mode in $(1); do for corner in $(CORNERS); do \
		log=$(BUILD)/handoff_$${mode}_$$corner.log; \
		$(HANDOFF_ENV) SDC=constraints/$$mode.sdc MODE=$$mode CORNER=$$corner $(LAYOUT) flow/handoff.tcl \
			> $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done; done
endef

handoff: $(BUILD)/final.gds sta-libraries
	@mkdir -p $(HANDOFF)
	@rm -f $(HANDOFF)/beryl_fcx*
	@$(call handoff_views,$(MAIN_MODE))
	@pids=; for mode in $(MODES); do \
		STA_LIBS=$(STA_LIBS) HANDOFF=$(HANDOFF) MODE=$$mode sta -no_splash -exit flow/handoff_sdc.tcl \
			> $(BUILD)/handoff_sdc_$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; ( $(call handoff_views,$(filter-out $(MAIN_MODE),$(MODES))) ) || status=1; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in $(MODES); do \
		log=$(BUILD)/handoff_sdc_$$mode.log; \
		grep -q "^wrote " $$log && grep "^reference:" $$log || { tail -20 $$log; status=1; }; \
	done; exit $$status
	@sed -i '1{/generated-by:/d}' $(HANDOFF)/beryl_fcx.lef $(HANDOFF)/beryl_fcx_*_*.lib
	cp $(BUILD)/final.gds $(HANDOFF)/beryl_fcx.gds
	@ls $(HANDOFF)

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

# The check must fail on a hand-off SDC with one budget changed, for the slack and for nothing else.
SDC_SELFTEST = $(BUILD)/handoff_sdc_selftest

handoff-sdc-check-selftest: sta-libraries
	@mkdir -p $(SDC_SELFTEST)
	sed -f tests/cases/wrong_line_budget.sed $(HANDOFF)/beryl_fcx_gfc32.sdc > $(SDC_SELFTEST)/beryl_fcx_gfc32.sdc
	@if cmp -s $(HANDOFF)/beryl_fcx_gfc32.sdc $(SDC_SELFTEST)/beryl_fcx_gfc32.sdc; then \
		echo "the wrong budget changed nothing"; exit 1; fi
	@if STA_LIBS=$(STA_LIBS) python3 flow/check_handoff_sdc.py --handoff $(HANDOFF) --sdc-dir $(SDC_SELFTEST) --out $(SDC_SELFTEST) \
		--modes gfc32 --corners slow --jobs 2 > $(SDC_SELFTEST)/check.log 2>&1; then \
		cat $(SDC_SELFTEST)/check.log; echo "the check passed a wrong line budget"; exit 1; fi
	@grep "HANDOFF SDC FAIL gfc32 slow: setup slack differs" $(SDC_SELFTEST)/check.log \
		&& ! grep "HANDOFF SDC FAIL .*:" $(SDC_SELFTEST)/check.log | grep -v "slack differs" \
		|| { tail -20 $(SDC_SELFTEST)/check.log; echo "the check failed for another reason"; exit 1; }
	@echo "the check finds the wrong line budget, as it must"
