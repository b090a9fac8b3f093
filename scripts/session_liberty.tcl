# ============================================================================
# session_liberty.tcl      Corner Liberty with the clock-gate copy
# ============================================================================

# GATE_LIBERTY names the folder where views_handoff.py has written the kit's
# SEQ files without the GCLK condition of the ICG cells. Those copies replace
# the kit's files, and a folder without any copy for the corner is an error.
proc session_libs {corner} {
    set files [corner_libs $corner]
    if {![info exists ::env(GATE_LIBERTY)] || $::env(GATE_LIBERTY) eq ""} {
        return $files
    }
    set replaced 0
    set result {}
    foreach lib $files {
        set copy [file join $::env(GATE_LIBERTY) [regsub {\.gz$} [file tail $lib] ""]]
        if {[file readable $copy]} {
            set lib $copy
            incr replaced
        }
        lappend result $lib
    }
    if {!$replaced} { error "no clock-gate Liberty for $corner in $::env(GATE_LIBERTY)" }
    return $result
}
