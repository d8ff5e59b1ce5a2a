source flow/platform.tcl

# LIBRARIES
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
foreach lib [kit_libraries $::env(PROCESS)] {
    read_liberty $lib
}
read_liberty $macro_lib

# LAYOUT
# The extracted wires reach the timer through a SPEF file.
read_db $::env(LAYOUT_DB)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# No constraints are read, so every arc is timed from an ideal edge at the ports, as the testbench drives them.
write_sdf -divider . -digits 4 -no_timestamp -no_version $::env(SDF)
