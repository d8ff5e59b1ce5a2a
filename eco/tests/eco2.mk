# ECO 2 TESTBENCH
# The bench patches of both ECOs applied in turn to a copy of tb/ beside the patched RTL, then release 1.2.1's
# bench patch, and the project's bench targets on that copy. ECO2_BUILD and the patched RTL come from
# flow/eco2.mk.

ECO2_TB_PATCH = eco/eco2_tb.patch
ECO2_1_TB_PATCH = eco/eco2_1_tb.patch
ECO2_SRC = $(ECO2_BUILD)/src
ECO2_BENCH_BUILD = $(ECO2_BUILD)/bench
ECO2_BENCH_FILES = $(addprefix $(ECO2_SRC)/,$(BENCH_FILES))

.PHONY: eco2-src eco2-bench eco2-bench-sim eco2-bench-old

eco2-src: $(ECO2_SRC)/tb/files

$(ECO2_BUILD)/tb.inputs: FORCE
	$(call checksums,$(BENCH_FILES) $(BENCH_INCLUDES) $(ECO_TB_PATCH) $(ECO2_TB_PATCH) $(ECO2_1_TB_PATCH))

$(ECO2_SRC)/tb/files: $(ECO2_BUILD)/tb.inputs $(ECO2_SRC)/files
	rm -rf $(ECO2_SRC)/tb
	cp -r tb $(ECO2_SRC)/
	patch -p1 -d $(ECO2_SRC) < $(ECO_TB_PATCH)
	patch -p1 -d $(ECO2_SRC) < $(ECO2_TB_PATCH)
	patch -p1 -d $(ECO2_SRC) < $(ECO2_1_TB_PATCH)
	ls $(ECO2_SRC)/tb/* > $@

$(ECO2_BENCH_BUILD)/verilator/bench: $(ECO2_SRC)/tb/files
	@mkdir -p $(ECO2_BENCH_BUILD)/verilator
	$(subst -Itb,-I$(ECO2_SRC)/tb,$(VERILATOR_BENCH)) --Mdir $(ECO2_BENCH_BUILD)/verilator --top-module beryl_fcx_tb \
		-o bench $(ECO2_RTL) $(sort $(wildcard tests/models/*.v)) $(ECO2_BENCH_FILES) \
		> $(ECO2_BENCH_BUILD)/verilator/build.log 2>&1 || { grep -m5 '%Error' $(ECO2_BENCH_BUILD)/verilator/build.log; exit 1; }

eco2-bench: BENCH_BUILD = $(ECO2_BENCH_BUILD)
eco2-bench: $(ECO2_BENCH_BUILD)/verilator/bench
	$(call bench_runs,$(ECO2_BENCH_BUILD)/verilator/bench +verilator+seed+1,)
	$(call bench_verdict,$(BENCH_LOGS))

$(ECO2_BENCH_BUILD)/bench.f: $(ECO2_SRC)/tb/files
	@mkdir -p $(ECO2_BENCH_BUILD)
	@printf '%s\n' $(ECO2_RTL) $(sort $(wildcard tests/models/*.v)) $(ECO2_BENCH_FILES) > $@

eco2-bench-sim: BENCH_BUILD = $(ECO2_BENCH_BUILD)
eco2-bench-sim: $(ECO2_BENCH_BUILD)/bench.f
	@test -n "$(SIMULATE)" || { echo "SIMULATE is not set"; exit 1; }
	$(call bench_runs,$(SIMULATE) --timescale 1ns/1ps -I$(ECO2_SRC)/tb -f $(ECO2_BENCH_BUILD)/bench.f --top beryl_fcx_tb,.sim)
	$(call bench_verdict,$(BENCH_LOGS:.log=.sim.log))

# CREDIT CASES ON 1.1
# The new bench on the 1.1 RTL, in the two runs that carry the credit cases. Each case must fail there, and the
# target names the first error of each. A failing case leaves the credit counted differently at the two ends, so
# the runs go on past the usual error limit, and each case starts with a link reset after an error.
ECO2_OLD_RTL = $(ECO_RTL)
ECO2_OLD_RUNS = stall gfc16
ECO2_OLD_CASES = credit_edge credit_edge_both credit_after_credited credit_resets

eco2-bench-old: $(ECO2_SRC)/tb/files $(ECO_SRC)/files
	@test -n "$(SIMULATE)" || { echo "SIMULATE is not set"; exit 1; }
	@mkdir -p $(ECO2_BENCH_BUILD)
	@printf '%s\n' $(ECO2_OLD_RTL) $(sort $(wildcard tests/models/*.v)) $(ECO2_BENCH_FILES) > $(ECO2_BENCH_BUILD)/old.f
	@for run in $(ECO2_OLD_RUNS); do \
		$(SIMULATE) --timescale 1ns/1ps -I$(ECO2_SRC)/tb -f $(ECO2_BENCH_BUILD)/old.f --top beryl_fcx_tb +test=$$run \
			+max_errors=100000 $(BENCH_PERIOD) > $(ECO2_BENCH_BUILD)/old_$$run.sim.log 2>&1; done
	@cd $(ECO2_BENCH_BUILD) && failing=0; passing=0; for run in $(ECO2_OLD_RUNS); do for name in $(ECO2_OLD_CASES); do \
		verdict=$$(awk -v name="$$name:" ' \
			/^case / { if ($$2 == name) { found = 1; result = $$3; exit } first = ""; next } \
			/^error/ && !/cases failed$$/ && first == "" { first = $$0 } \
			END { if (!found) print "never ran"; else if (result == "FAIL") print "fails: " first; else print "passes" }' \
			old_$$run.sim.log); \
		echo "$$run $$name: $$verdict" | cut -c1-240; \
		case "$$verdict" in "fails: error"*) failing=$$((failing + 1));; *) passing=$$((passing + 1));; esac; done; done; \
	echo "$$failing cases fail on the 1.1 RTL, $$passing do not"; [ $$passing -eq 0 ]

# LINK RESET RIGHT BEHIND THE SOF
# The link-reset round of credit_resets again with the client's LR on the word right behind a credited SOF (port
# 1) and one word behind it (port 0). Up to release 1.2 the client model never started the link reset of a frame
# cut by LR right behind its SOF, because it asked for the link reset only after a later word of the frame, so
# port 1 saw an SOF and IDLE, and its next frame was judged against the link-up time of the round before. The
# model now starts the link reset after the SOF, the run passes, and case lr_after_sof of the sign-off bench
# covers LR at words 0 to 3 behind an SOF.
ECO2_LR_SRC = $(ECO2_BUILD)/lr_after_sof

.PHONY: eco2-bench-lr
eco2-bench-lr: BENCH_BUILD = $(ECO2_BENCH_BUILD)
eco2-bench-lr: $(ECO2_SRC)/tb/files
	@test -n "$(SIMULATE)" || { echo "SIMULATE is not set"; exit 1; }
	rm -rf $(ECO2_LR_SRC)
	mkdir -p $(ECO2_LR_SRC) $(ECO2_BENCH_BUILD)
	cp -r $(ECO2_SRC)/tb $(ECO2_LR_SRC)/
	patch -p1 -d $(ECO2_LR_SRC) < eco/eco2_lr_after_sof.patch
	@printf '%s\n' $(ECO2_RTL) $(sort $(wildcard tests/models/*.v)) $(addprefix $(ECO2_LR_SRC)/,$(BENCH_FILES)) \
		> $(ECO2_BENCH_BUILD)/lr_after_sof.f
	@for run in stall gfc16; do \
		$(SIMULATE) --timescale 1ns/1ps -I$(ECO2_LR_SRC)/tb -f $(ECO2_BENCH_BUILD)/lr_after_sof.f --top beryl_fcx_tb \
			+test=$$run $(BENCH_PERIOD) > $(ECO2_BENCH_BUILD)/lr_after_sof_$$run.sim.log 2>&1; \
		echo $$? > $(ECO2_BENCH_BUILD)/lr_after_sof_$$run.sim.log.status; done
	$(call bench_verdict,lr_after_sof_stall.sim.log lr_after_sof_gfc16.sim.log)

# BAD INPUTS FOR THE LINK-RESET CHECKS
# Each line of the list edits one file of a scratch copy of the patched RTL or bench. The two credit runs must
# then report the named error, and an edit that changes nothing fails the target.
ECO2_FAULTS = tests/cases/lr_answer_faults.tsv
ECO2_FAULT_BUILD = $(ECO2_BUILD)/faults

.PHONY: eco2-bench-faults
eco2-bench-faults: $(ECO2_SRC)/tb/files
	@test -n "$(SIMULATE)" || { echo "SIMULATE is not set"; exit 1; }
	@rm -rf $(ECO2_FAULT_BUILD) && mkdir -p $(ECO2_FAULT_BUILD)
	@seen=0; missed=0; tab=$$(printf '\t'); \
	while IFS="$$tab" read -r name file edit message; do \
		case "$$name" in ''|'#'*) continue;; esac; \
		copy=$(ECO2_FAULT_BUILD)/$$name; mkdir -p $$copy; \
		cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $$copy/; \
		sed -i "$$edit" $$copy/$$file; \
		if cmp -s $$copy/$$file $(ECO2_SRC)/$$file; then echo "$$name: the edit changes nothing"; missed=$$((missed + 1)); continue; fi; \
		printf '%s\n' $(patsubst $(ECO2_SRC)/%,$$copy/%,$(ECO2_RTL)) $(sort $(wildcard tests/models/*.v)) \
			$(addprefix $$copy/,$(BENCH_FILES)) > $$copy/bench.f; \
		for run in stall gfc16; do \
			$(SIMULATE) --timescale 1ns/1ps -I$$copy/tb -f $$copy/bench.f --top beryl_fcx_tb +test=$$run \
				+max_errors=100000 $(BENCH_PERIOD) > $$copy/$$run.log 2>&1; \
			if grep -q "^error: .*$$message" $$copy/$$run.log; then \
				echo "$$name $$run: fails with $$(grep -m1 "^error: .*$$message" $$copy/$$run.log | cut -c1-160)"; \
				seen=$$((seen + 1)); \
			else echo "$$name $$run: no error with '$$message'"; missed=$$((missed + 1)); fi; \
		done; \
	done < $(ECO2_FAULTS); \
	echo "$$seen runs fail as they must, $$missed do not"; [ $$missed -eq 0 ] && [ $$seen -gt 0 ]
