# In shift the sequential libraries are read from the copies of make sta-libraries (STA_LIBS). The kit's clock
# gates pass no rising scan_clk edge behind a gate that case analysis holds open, and the registers behind the
# scan leg would be left untimed. Sourced ahead of setup.tcl, so that its reads take the copies.
if {$::env(MODE) eq "shift"} {
    rename read_liberty kit_read_liberty
    proc read_liberty {args} {
        set file [lindex $args end]
        if {[string match *_SEQ_* [file tail $file]]} {
            set file $::env(STA_LIBS)/[file tail $file]
            if {![file exists $file]} {
                puts "FLOW FAIL eco: no library copy at $file"
                exit 1
            }
        }
        kit_read_liberty {*}[lreplace $args end end $file]
    }
}
