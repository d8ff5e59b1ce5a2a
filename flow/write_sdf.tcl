source flow/platform.tcl

# LIBRARIES
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
set corner $::env(CORNER)
set corner_processes {slow SS typical TT fast FF}
define_corners $corner
foreach lib [kit_libraries [dict get $corner_processes $corner]] {
    read_liberty -corner $corner $lib
}
read_liberty -corner $corner $macro_lib

# LAYOUT
# The extracted wires reach the timer through a SPEF file.
read_db $::env(LAYOUT_DB)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# No constraints are read, so every arc is timed from an ideal edge at the ports, as the testbench drives them.
# The kit's time unit is the picosecond, so four digits give a tenth of a femtosecond, finer than the simulation.
write_sdf -corner $corner -divider . -digits 4 -no_timestamp -no_version $::env(SDF)
