include = ["signoff/beryl_fcx_eco1.limits.toml", "signoff/beryl_fcx_design.toml"]
design = "eco/eco1_design.json"

# As for the block: every gate-level run of the final netlist simulates up to about 190 us, so three times the
# tools' own time-outs keeps each run inside half of its limit.
patience = 3

# 1.0's layout, the ECO's layout and its hand-off views.
[vars]
base = "build/flow"
flow = "build/eco1"
handoff = "build/eco1_handoff"

# The resynthesized patched RTL, so that equivalence proves the ECO's layout against the new RTL.
[files]
synth = "$flow/synth/synth.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# FROZEN LAYOUT
# The ECO starts from 1.0's final layout. The gates listed are those that the change leaves without load, as the
# ECO's report lists them (eco1_removed.txt in its build folder), and the spare flops (spare_*_flop_*) are new
# sinks of a free-running clock leaf of their unit, joined to its scan chain.
[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "spare_*_flop_*",
    "_049619_", "_049627_", "_049631_", "_049632_", "_049633_", "_049634_", "_049635_", "_049636_",
    "_049637_", "_049638_", "_049647_", "_049649_", "_049653_", "_049655_", "_049656_", "_049657_",
    "_049658_", "_049659_", "_049661_", "_049662_", "_049663_", "_049664_", "_049665_", "_053858_",
    "_053859_", "_053860_", "_053861_", "_053862_", "_053863_", "_053864_", "_053865_", "_053866_",
    "_053867_", "_053868_", "_053869_", "_053870_", "_053871_", "_053872_", "_053874_", "_053875_",
    "_053876_", "_053878_", "_053879_", "_053880_", "_053882_", "_053883_", "_053884_", "_053885_",
    "_053886_", "_053887_", "_053888_", "_053889_", "_053890_", "_057310_", "_057311_", "_057312_",
    "_057313_", "_057314_", "_057315_", "_057316_", "_057317_", "_057318_", "_057319_", "_057320_",
    "_057321_", "_057543_", "_057544_", "_057545_", "_057995_", "_057996_", "_057997_", "_057998_",
    "_057999_", "_058000_", "_058001_", "_058446_", "_058447_", "_058448_", "_058449_", "_058462_",
    "_058463_", "_058469_", "_058470_", "_059162_", "_059163_", "_059165_", "_059166_", "_059169_",
    "_059170_", "_059172_", "_059173_", "_059174_", "rebuffer2085",
]
reason = "a functional ECO on the released layout: new cells go into free sites, the gates that the change leaves without load are removed, fill gives way, and the spare flops join their unit's clock leaf and chain"

# ECO TARGETS
# The counts that the ECO's report predicts: 113 cells of the new cones and 143 spare cells added, 93 gates
# removed, no 1.0 cell moved or resized. The sign-off counts as rerouted every net whose wiring differs from the
# start, new and removed nets too, which the report gives as 152 added, 95 removed and 165 rerouted.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 256

[[goal]]
figure = "cells_removed"
max = 93

[[goal]]
figure = "nets_rerouted"
max = 412

# HAND-OFF VIEWS
# The views of release 1.1 in views/eco1/ equal those of a fresh hand-off of the ECO's layout.
[[rebuilt]]
committed = "views/eco1/beryl_fcx.lef"
built = "$handoff/beryl_fcx.lef"

[[rebuilt]]
committed = "views/eco1/beryl_fcx_*.lib"
built = "$handoff/beryl_fcx_*.lib"

[[rebuilt]]
committed = "views/eco1/beryl_fcx_*.sdc"
built = "$handoff/beryl_fcx_*.sdc"
