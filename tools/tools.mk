# SYNTHESIS
# gatesyn runs the synthesis script with the build folder, the main mode's SDC and the RTL as words.
SYNTHESIZE = gatesyn tools/synth.tcl

# LAYOUT
# laypnr runs every layout stage and the checks on the database, on eight threads.
LAYOUT = laypnr -threads 8 -no_splash -exit

# PICTURES
# laypnr draws no picture, so openroad renders the DEF.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -threads 8 -no_splash -exit

# EQUIVALENCE
# gatesyn writes the reference from the RTL, and eqcheck proves a netlist of the layout against it, guided by
# the stages and hints of the synthesis run in the same build folder.
EQUIVALENCE = tools/equivalence.sh

# The proof also answers to the tool's name. The include comes before the first target, so the default goal
# is kept as it was.
tools_saved_goal := $(.DEFAULT_GOAL)
.PHONY: eqcheck
eqcheck: equivalence
.DEFAULT_GOAL := $(tools_saved_goal)

# SIMULATION
# Compiles and runs a testbench at once, in four states.
SIMULATE = poppy sim

.PHONY: bench-poppy clock-switch-poppy
bench-poppy: bench-sim
clock-switch-poppy: clock-switch-sim

# NETLIST SIMULATION
# Runs a gate-level netlist in four states from X, with paths and timing checks off, as
# $(call SIMULATE_NETLIST,TOP,FILES,PLUSARGS). One thread simulates, which was as fast as four here.
SIMULATE_NETLIST = poppy sim -nospecify --timescale 1ns/1ps --threads 1 --build-threads 4 --top $(1) $(2) $(3)

# Runs a gate-level netlist as SIMULATE_NETLIST does, with the cell and wire delays of an SDF file (the later
# value of each triple) on one instance and timing checks off, as
# $(call SIMULATE_NETLIST_SDF,TOP,FILES,PLUSARGS,INSTANCE,SDF). The delays are rounded to the precision of the
# whole run, 1 fs, and not to the 10 ps of the kit's cell models, which only --sdf-round-to-precision would do.
SIMULATE_NETLIST_SDF = poppy sim -notimingchecks -sdf max:$(4)=$(5) --timescale 1ns/1fs --threads 1 \
	--build-threads 3 --top $(1) $(2) $(3)
