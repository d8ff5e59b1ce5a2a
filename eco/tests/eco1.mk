# ECO 1 TESTBENCH
# The bench patch of eco1 applied to a copy of tb/ beside the patched RTL, and the project's bench targets on that
# copy, with the internal checks of tb/bound_checks.sv. ECO_BUILD and the patched RTL come from flow/eco1.mk.

ECO_TB_PATCH = eco/eco1_tb.patch
ECO_SRC = $(ECO_BUILD)/src
ECO_BENCH_BUILD = $(ECO_BUILD)/bench
ECO_BENCH_FILES = $(addprefix $(ECO_SRC)/,$(BENCH_FILES))

.PHONY: eco1-src eco1-bench eco1-bench-sim eco1-bench-credit

eco1-src: $(ECO_SRC)/tb/files

$(ECO_BUILD)/tb.inputs: FORCE
	$(call checksums,$(BENCH_FILES) $(BENCH_INCLUDES) $(ECO_TB_PATCH))

$(ECO_SRC)/tb/files: $(ECO_BUILD)/tb.inputs $(ECO_SRC)/files
	rm -rf $(ECO_SRC)/tb
	cp -r tb $(ECO_SRC)/
	patch -p1 -d $(ECO_SRC) < $(ECO_TB_PATCH)
	ls $(ECO_SRC)/tb/* > $@

$(ECO_BENCH_BUILD)/verilator/bench: $(ECO_SRC)/tb/files
	@mkdir -p $(ECO_BENCH_BUILD)/verilator
	$(subst -Itb,-I$(ECO_SRC)/tb,$(VERILATOR_BENCH)) --Mdir $(ECO_BENCH_BUILD)/verilator --top-module beryl_fcx_tb \
		-o bench $(ECO_RTL) $(sort $(wildcard tests/models/*.v)) $(ECO_BENCH_FILES) \
		> $(ECO_BENCH_BUILD)/verilator/build.log 2>&1 || { grep -m5 '%Error' $(ECO_BENCH_BUILD)/verilator/build.log; exit 1; }

eco1-bench: BENCH_BUILD = $(ECO_BENCH_BUILD)
eco1-bench: $(ECO_BENCH_BUILD)/verilator/bench
	$(call bench_runs,$(ECO_BENCH_BUILD)/verilator/bench +verilator+seed+1,)
	$(call bench_verdict,$(BENCH_LOGS))

$(ECO_BENCH_BUILD)/bench.f: $(ECO_SRC)/tb/files
	@mkdir -p $(ECO_BENCH_BUILD)
	@printf '%s\n' $(ECO_RTL) $(sort $(wildcard tests/models/*.v)) $(ECO_BENCH_FILES) > $@

eco1-bench-sim: BENCH_BUILD = $(ECO_BENCH_BUILD)
eco1-bench-sim: $(ECO_BENCH_BUILD)/bench.f
	@test -n "$(SIMULATE)" || { echo "SIMULATE is not set"; exit 1; }
	$(call bench_runs,$(SIMULATE) --timescale 1ns/1ps -I$(ECO_SRC)/tb -f $(ECO_BENCH_BUILD)/bench.f --top beryl_fcx_tb,.sim)
	$(call bench_verdict,$(BENCH_LOGS:.log=.sim.log))

# CREDIT ATTRIBUTION, A LISTED MISS
# The cut-frame stream with a distinct SOF code and body on every frame, and a round in which port 1 sends maximum
# frames while port 0 cuts. The design gives a returned credit to a frame that reached the port up to four words
# before the R_RDY left, so this run fails on 1.0 and on eco1 alike. It stays outside the sign-off bench.
ECO_CREDIT_SRC = $(ECO_BUILD)/credit

eco1-bench-credit: BENCH_BUILD = $(ECO_BENCH_BUILD)
eco1-bench-credit: $(ECO_SRC)/tb/files
	@test -n "$(SIMULATE)" || { echo "SIMULATE is not set"; exit 1; }
	rm -rf $(ECO_CREDIT_SRC)
	mkdir -p $(ECO_CREDIT_SRC) $(ECO_BENCH_BUILD)
	cp -r $(ECO_SRC)/tb $(ECO_CREDIT_SRC)/
	patch -p1 -d $(ECO_CREDIT_SRC) < eco/eco1_credit_attribution.patch
	@printf '%s\n' $(ECO_RTL) $(sort $(wildcard tests/models/*.v)) $(addprefix $(ECO_CREDIT_SRC)/,$(BENCH_FILES)) \
		> $(ECO_BENCH_BUILD)/credit.f
	$(SIMULATE) --timescale 1ns/1ps -I$(ECO_CREDIT_SRC)/tb -f $(ECO_BENCH_BUILD)/credit.f --top beryl_fcx_tb \
		+test=stall $(BENCH_PERIOD) > $(ECO_BENCH_BUILD)/credit.sim.log 2>&1; \
		echo $$? > $(ECO_BENCH_BUILD)/credit.sim.log.status
	$(call bench_verdict,credit.sim.log)
