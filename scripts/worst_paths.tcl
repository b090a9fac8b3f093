# ============================================================================
# worst_paths.tcl          Worst setup and hold paths of one mode
# ============================================================================
# Run from the project's root: openroad -exit scripts/worst_paths.tcl
# PATHS_MODE and PATHS_CORNER (slow, typical or fast) choose the session.
# CHECK_ODB and CHECK_SPEF name other files than the final ones, and
# GATE_LIBERTY the clock-gate Liberty of the views stage, which the shift
# mode needs to clock the gated flops.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc give_up {text} {
    puts "FAIL  $text"
    exit 1
}

set odb_file  [setting CHECK_ODB build/ohp/7_eco.odb]
set spef_file [setting CHECK_SPEF build/ohp/7_eco.spef]
set mode      [setting PATHS_MODE func]
set corner    [setting PATHS_CORNER slow]
foreach file [list flow/setup.tcl scripts/session_liberty.tcl $odb_file $spef_file constraints/ohp_$mode.sdc] {
    if {![file readable $file]} { give_up "missing file $file" }
}
if {$mode eq "shift" && [setting GATE_LIBERTY ""] eq ""} {
    give_up "the shift mode needs GATE_LIBERTY"
}

# ----------------------------------------------------------------------------
# One corner alone
# ----------------------------------------------------------------------------

source flow/setup.tcl
source scripts/session_liberty.tcl
dict set corner_tag typical TT
foreach lib [session_libs $corner] {
    read_liberty $lib
}
if {[catch {read_db $odb_file} message]} { give_up "cannot read $odb_file: $message" }
read_spef $spef_file
set ::clock_tree_built 1
if {[catch {source constraints/ohp_$mode.sdc} message]} { give_up "cannot read the $mode SDC: $message" }
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

proc describe {path} {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    return [format "%+.1f ps  %s -> %s" [get_property $path slack] $start $end]
}

proc worst {kind} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} { give_up "no $kind path in $::mode at $::corner" }
    return [lindex $paths 0]
}

puts "PATH  $mode $corner setup  [describe [worst max]]"
puts "PATH  $mode $corner hold   [describe [worst min]]"

# The worst hold into a D pin, beside the scan links into SI pins
set found ""
foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    if {[string match */D [get_full_name [get_property $path endpoint]]]} {
        set found $path
        break
    }
}
if {$found eq ""} { give_up "no hold path into a D pin among the worst 5,000 in $mode at $corner" }
puts "PATH  $mode $corner hold_d [describe $found]"
