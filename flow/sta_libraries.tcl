# OpenSTA sessions take the sequential libraries from the copies that make sta-libraries writes, in which a clock
# gate held open by case analysis passes the rising edge.
proc sta_libraries {process} {
    if {![info exists ::env(STA_LIBS)] || ![file isdirectory $::env(STA_LIBS)]} {
        error "STA_LIBS names no folder of library copies"
    }
    set files {}
    foreach file [kit_libraries $process] {
        if {[string match *_SEQ_* [file tail $file]]} {
            set file $::env(STA_LIBS)/[file tail $file]
            if {![file exists $file]} { error "no library copy at $file" }
        }
        lappend files $file
    }
    return $files
}
