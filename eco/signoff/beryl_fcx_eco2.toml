include = ["signoff/beryl_fcx_eco2.limits.toml", "signoff/beryl_fcx_design.toml"]
design = "eco/eco2_design.json"

# As for the block: every gate-level run of the final netlist simulates up to about 190 us, so three times the
# tools' own time-outs keeps each run inside half of its limit.
patience = 3

# 1.1's layout, the ECO's layout and its hand-off views.
[vars]
base = "build/eco1"
flow = "build/eco2"
handoff = "build/eco2_handoff"

# The resynthesized patched RTL, so that equivalence proves the ECO's layout against the new RTL.
[files]
synth = "$flow/synth/synth.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# FROZEN LAYOUT
# The ECO starts from 1.1's final layout. The gates listed are those that the change leaves without load, as the
# ECO's report lists them (eco2_removed.txt in its build folder). The new flops are new sinks of an existing
# clock leaf of their domain, joined to that leaf's scan chain.
[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_client_rx0.credit$_DFFE_PP_", "u_client_rx0.rrdy_on_wire$_DFF_P_", "u_client_rx1.credit$_DFFE_PP_",
    "u_client_rx1.rrdy_on_wire$_DFF_P_", "u_rx_frame.rx_credited$_DFF_P_", "_048660_", "_048666_", "_048667_",
    "_048669_", "_048671_", "_048673_", "_048674_", "_048676_", "_048678_", "_048679_", "_048680_", "_048682_",
    "_048684_", "_048688_", "_048689_", "_048691_", "_048694_", "_048697_", "_048699_", "_048702_", "_048703_",
    "_048704_", "_048706_", "_049618_", "_049626_", "_049629_", "_049630_", "_049645_", "_049646_", "_049652_",
    "_049837_", "_049838_", "_049840_", "_049841_", "_049844_", "_050038_", "_053698_", "_053701_", "_053704_",
    "_053707_", "_053710_", "_053713_", "_053796_", "_053797_", "_053798_", "_053799_", "_053800_", "_053801_",
    "_053802_", "_053804_", "_053806_", "_056564_", "_056565_", "_056566_", "_056567_", "_056568_", "_057530_",
    "_057531_", "_057532_", "_057533_", "_057534_", "_057535_", "_057993_", "_057994_", "_058006_", "_058007_",
    "_058008_", "_058035_", "_058036_", "_058037_", "_058038_", "_058039_", "_058040_", "_058414_", "_058415_",
    "_058416_", "_058418_", "_058419_", "_058420_", "_058421_", "_058422_", "_058423_", "_058425_", "_058426_",
    "_058427_", "_058428_", "_058435_", "_058436_", "_058441_", "_058442_", "_058443_", "_058790_", "_058792_",
    "_058793_", "_058795_", "_058796_", "_058798_", "_058799_", "_058800_", "_058801_", "_058803_", "_058805_",
    "_058806_", "_058807_", "_058808_", "_058809_", "_058810_", "_058811_", "_058813_", "_058814_", "_058815_",
    "_058816_", "_058848_", "_058850_", "_058851_", "_058853_", "_058854_", "_058855_", "_058857_", "_058858_",
    "_058859_", "_058860_", "_058861_", "_058863_", "_058864_", "_058865_", "_058866_", "_058867_", "_058868_",
    "_058869_", "_058880_", "_058881_", "_058882_", "_058884_", "_058886_", "_058888_", "_058890_", "_058892_",
    "_058893_", "_058894_", "_058895_", "_058896_", "_058897_", "_058898_", "_058899_", "_058900_", "_058901_",
    "_058902_", "_058903_", "_058904_", "_058905_", "_058906_", "_058907_", "_058908_", "_058909_", "_058910_",
    "_058912_", "_058913_", "_058914_", "_058915_", "_058916_", "_058917_", "_058919_", "_058920_", "_058921_",
    "_058922_", "_058923_", "_058924_", "_058925_", "_058926_", "_058930_", "_058931_", "_058932_", "_058933_",
    "_058934_", "_058936_", "_058937_", "_058938_", "_058939_", "_058940_", "_058941_", "_058942_", "_058943_",
    "_058944_", "_058945_", "_058946_", "_058947_", "_058948_", "_058949_", "_058950_", "_058951_", "_058952_",
    "_058953_", "_058954_", "_058955_", "_058956_", "_058957_", "_058958_", "_058959_", "_058960_", "_058961_",
    "_058962_", "_058963_", "_058964_", "_058965_", "_058966_", "_058967_", "_058968_", "_058969_", "_058978_",
    "_058979_", "_059167_", "_062175_", "_062176_", "_062177_", "_062178_", "_062238_", "_062239_", "_062240_",
    "_062241_", "_062242_", "eco1_u_client_rx0_12", "eco1_u_client_rx0_15", "eco1_u_client_rx0_16",
    "eco1_u_client_rx0_17", "eco1_u_client_rx0_18", "eco1_u_client_rx0_19", "eco1_u_client_rx0_2",
    "eco1_u_client_rx0_20", "eco1_u_client_rx0_21", "eco1_u_client_rx0_22", "eco1_u_client_rx0_23",
    "eco1_u_client_rx0_24", "eco1_u_client_rx0_25", "eco1_u_client_rx0_26", "eco1_u_client_rx0_27",
    "eco1_u_client_rx0_28", "eco1_u_client_rx0_29", "eco1_u_client_rx0_30", "eco1_u_client_rx0_31",
    "eco1_u_client_rx0_32", "eco1_u_client_rx0_33", "eco1_u_client_rx0_34", "eco1_u_client_rx0_35",
    "eco1_u_client_rx0_36", "eco1_u_client_rx0_37", "eco1_u_client_rx0_38", "eco1_u_client_rx0_39",
    "eco1_u_client_rx0_4", "eco1_u_client_rx0_40", "eco1_u_client_rx0_5", "eco1_u_client_rx0_6",
    "eco1_u_client_rx0_7", "eco1_u_client_rx0_8", "eco1_u_client_rx0_9", "eco1_u_client_rx1_14",
    "eco1_u_client_rx1_15", "eco1_u_client_rx1_16", "eco1_u_client_rx1_17", "eco1_u_client_rx1_18",
    "eco1_u_client_rx1_19", "eco1_u_client_rx1_2", "eco1_u_client_rx1_20", "eco1_u_client_rx1_21",
    "eco1_u_client_rx1_22", "eco1_u_client_rx1_23", "eco1_u_client_rx1_24", "eco1_u_client_rx1_25",
    "eco1_u_client_rx1_26", "eco1_u_client_rx1_27", "eco1_u_client_rx1_28", "eco1_u_client_rx1_29",
    "eco1_u_client_rx1_3", "eco1_u_client_rx1_30", "eco1_u_client_rx1_31", "eco1_u_client_rx1_32",
    "eco1_u_client_rx1_33", "eco1_u_client_rx1_34", "eco1_u_client_rx1_4", "eco1_u_client_rx1_7",
    "eco1_u_client_rx1_8", "eco1_u_rx_frame_1", "eco1_u_rx_frame_10", "eco1_u_rx_frame_2", "eco1_u_rx_frame_25",
    "eco1_u_rx_frame_26", "eco1_u_rx_frame_27", "eco1_u_rx_frame_28", "eco1_u_rx_frame_29", "eco1_u_rx_frame_3",
    "eco1_u_rx_frame_30", "eco1_u_rx_frame_31", "eco1_u_rx_frame_32", "eco1_u_rx_frame_33", "eco1_u_rx_frame_34",
    "eco1_u_rx_frame_35", "eco1_u_rx_frame_36", "eco1_u_rx_frame_37", "eco1_u_rx_frame_38", "eco1_u_rx_frame_39",
    "eco1_u_rx_frame_4", "eco1_u_rx_frame_6", "eco1_u_rx_frame_7", "eco1_u_rx_frame_8", "eco1_u_rx_frame_9",
    "rebuffer1998", "rebuffer1999", "rebuffer2000", "rebuffer2001", "rebuffer2449", "rebuffer2521", "rebuffer2522",
    "rebuffer2524", "rebuffer2710", "rebuffer3242", "rebuffer3352",
]
reason = "a functional ECO on the released layout: new cells go into free sites, the gates that the change leaves without load are removed, fill gives way, and the new flops join a clock leaf and scan chain of their domain"

# ECO TARGETS
# The counts that the ECO's report predicts: 671 cells of the new cones and 5 new scan flops added, 316 gates
# removed, no 1.1 cell moved or resized, and no spare cell used. The sign-off counts as rerouted every net whose
# wiring differs from the start, new and removed nets too, which the report gives as 689 added, 316 removed and
# 822 rerouted.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 676

[[goal]]
figure = "cells_removed"
max = 316

[[goal]]
figure = "nets_rerouted"
max = 1827

# HAND-OFF VIEWS
# The views of release 1.2 in views/eco2/ equal those of a fresh hand-off of the ECO's layout.
[[rebuilt]]
committed = "views/eco2/beryl_fcx.lef"
built = "$handoff/beryl_fcx.lef"

[[rebuilt]]
committed = "views/eco2/beryl_fcx_*.lib"
built = "$handoff/beryl_fcx_*.lib"

[[rebuilt]]
committed = "views/eco2/beryl_fcx_*.sdc"
built = "$handoff/beryl_fcx_*.sdc"
