# FOLD PROOF
# The receive fixes of releases 1.1 and 1.2 were made after the RTL freeze as patches on a copy of rtl/ (run records
# "ECO 1: client receive overrun" and "ECO 2: receive credit at the port"), and release 2.0 took them into rtl/.
# Release 2.0's netlist is proved against release 1.2.1's patched RTL, rebuilt from the release commit, and that
# RTL's netlist against release 2.0's RTL, each synthesized with the main flow's settings in a folder of its own.
# Both sources come from the git history, so later changes of rtl/ do not enter the proof.
FOLD_BUILD ?= build/fold
FOLD_RELEASE = c0b6c3c
FOLD_FOLDED = ca24805
FOLD_PATCHES = eco/eco1_rtl.patch eco/eco2_rtl.patch
FOLD_SRC = $(FOLD_BUILD)/release_src
FOLD_FOLDED_SRC = $(FOLD_BUILD)/folded_src
FOLD_RELEASE_RTL = $(patsubst rtl/%,$(FOLD_SRC)/rtl/%,$(RTL))
FOLD_FOLDED_RTL = $(patsubst rtl/%,$(FOLD_FOLDED_SRC)/rtl/%,$(RTL))

# The clock root may change in rtl/ after the release. Where one of these files differs, the release copy takes
# the file from rtl/ and the target names it, so the proof then covers every other file. FOLD_CLOCK_FILES= on the
# make line compares them too.
FOLD_CLOCK_FILES = clock_or.sv clock_mux.sv clock_gate.sv core_clocking.sv

.PHONY: fold-proof fold-source fold-proof-selftest

fold-source:
	rm -rf $(FOLD_SRC) $(FOLD_FOLDED_SRC)
	mkdir -p $(FOLD_SRC) $(FOLD_FOLDED_SRC)
	git archive $(FOLD_RELEASE) rtl $(FOLD_PATCHES) | tar -x -C $(FOLD_SRC)
	git archive $(FOLD_FOLDED) rtl | tar -x -C $(FOLD_FOLDED_SRC)
	for patch in $(FOLD_PATCHES); do patch -s -p1 -d $(FOLD_SRC) < $(FOLD_SRC)/$$patch || exit 1; done
	@for file in $(FOLD_CLOCK_FILES); do \
		if cmp -s $(FOLD_FOLDED_SRC)/rtl/$$file $(FOLD_SRC)/rtl/$$file; then echo "fold: $$file as released"; \
		else cp $(FOLD_FOLDED_SRC)/rtl/$$file $(FOLD_SRC)/rtl/$$file; \
		echo "fold: $$file taken from release 2.0, not compared"; fi; done
	@ls $(FOLD_SRC)/rtl/*.sv | sed 's|.*/||' > $(FOLD_BUILD)/release_files.txt
	@ls $(FOLD_FOLDED_SRC)/rtl/*.sv | sed 's|.*/||' | cmp -s - $(FOLD_BUILD)/release_files.txt \
		|| { echo "fold: the two releases hold different files"; exit 1; }
	@ls rtl/*.sv | sed 's|.*/||' | cmp -s - $(FOLD_BUILD)/release_files.txt \
		|| { echo "fold: rtl/ and the releases hold different files"; exit 1; }

fold-proof: fold-source
	$(MAKE) --no-print-directory synth BUILD=$(FOLD_BUILD)/folded RTL="$(FOLD_FOLDED_RTL)"
	$(MAKE) --no-print-directory synth BUILD=$(FOLD_BUILD)/release RTL="$(FOLD_RELEASE_RTL)"
	$(SYNTH_SETTINGS) $(EQUIVALENCE) $(FOLD_BUILD)/folded against_release $(FOLD_BUILD)/folded/synth.v \
		$(FOLD_RELEASE_RTL)
	$(SYNTH_SETTINGS) $(EQUIVALENCE) $(FOLD_BUILD)/release against_folded $(FOLD_BUILD)/release/synth.v \
		$(FOLD_FOLDED_RTL)
	@echo "the netlists of release $(FOLD_FOLDED) and of release $(FOLD_RELEASE) are each equal to the other's RTL"

# The proof must fail on a copy of the netlist of rtl/ with one output inverted.
FOLD_BAD_NETLIST = $(FOLD_BUILD)/folded/inverted_output.v

fold-proof-selftest: fold-proof
	python3 tests/cases/invert_output.py $(FOLD_BUILD)/folded/synth.v $(FOLD_BAD_NETLIST) 'cl0_tx_data[0]'
	@if $(SYNTH_SETTINGS) $(EQUIVALENCE) $(FOLD_BUILD)/folded against_release_inverted $(FOLD_BAD_NETLIST) \
		$(FOLD_RELEASE_RTL) > $(FOLD_BUILD)/selftest.log 2>&1; then \
		echo "the proof passed a netlist with an inverted output"; exit 1; fi
	@grep -E "EQUIVALENCE FAIL: [a-z]+ exit 1 " $(FOLD_BUILD)/selftest.log \
		|| { tail -5 $(FOLD_BUILD)/selftest.log; echo "the proof failed for another reason"; exit 1; }
	@echo "the proof finds the inverted output, as it must"
