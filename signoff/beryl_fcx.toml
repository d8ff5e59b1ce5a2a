include = ["signoff/beryl_fcx.limits.toml", "signoff/beryl_fcx_design.toml"]
design = "design.json"

# Each gate-level run of the final netlist simulates up to about 190 us, at about 330 ns a second on one loaded
# core here and less than half that on slower machines, so three times the tools' own time-outs keeps every run
# inside half of its limit.
patience = 3

# The layout's build folder; a trial layout is judged with -D flow=FOLDER.
[vars]
flow = "build/flow"
handoff = "build/handoff"

[files]
synth = "$flow/synth.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# HAND-OFF VIEWS
# The views that chip integration reads from the repository equal those of a fresh make handoff.
[[rebuilt]]
committed = "views/beryl_fcx.lef"
built = "$handoff/beryl_fcx.lef"

[[rebuilt]]
committed = "views/beryl_fcx_*.lib"
built = "$handoff/beryl_fcx_*.lib"

[[rebuilt]]
committed = "views/beryl_fcx_*.sdc"
built = "$handoff/beryl_fcx_*.sdc"
