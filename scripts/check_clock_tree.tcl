# ============================================================================
# check_clock_tree.tcl     Insertion delay, skew and scheduled offsets at SS
# ============================================================================

# Run from the project's root: openroad -exit scripts/check_clock_tree.tcl
# CHECK_ODB, CHECK_SPEF and CHECK_SCHEDULE name other files than the final
# ones. Without a SPEF the routed wires are extracted, and an unrouted
# database is estimated from placement.

proc setting {name default} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

set failures 0
proc judge {passed text} {
    global failures
    puts [format "%-5s %s" [expr {$passed ? "PASS" : "FAIL"}] $text]
    if {!$passed} { incr failures }
}

proc give_up {text} {
    puts "FAIL  $text"
    exit 1
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set clock_name        core_clk
set insertion_max     350.0
set skew_max           80.0
set offset_tolerance   15.0

# ----------------------------------------------------------------------------
# Slow corner alone
# ----------------------------------------------------------------------------

set odb_file      [setting CHECK_ODB build/ohp/7_eco.odb]
set spef_file     [setting CHECK_SPEF build/ohp/7_eco.spef]
set schedule_file [setting CHECK_SCHEDULE flow/skew_schedule.csv]
set sdc_file      constraints/ohp_func.sdc
foreach file [list flow/setup.tcl $odb_file $schedule_file $sdc_file] {
    if {![file readable $file]} { give_up "missing file $file" }
}
if {$spef_file ne "" && ![file readable $spef_file]} { give_up "missing file $spef_file" }

source flow/setup.tcl
foreach lib [corner_libs slow] {
    read_liberty $lib
}
if {[catch {read_db $odb_file} message]} { give_up "cannot read $odb_file: $message" }
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "SPEF $spef_file"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics "extracted from the routed wires"
} else {
    set_layer_parasitics
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set ::clock_tree_built 1
if {[catch {source $sdc_file} message]} { give_up "cannot read $sdc_file: $message" }
set_propagated_clock [all_clocks]
if {[get_clocks -quiet $clock_name] eq ""} { give_up "no clock $clock_name in $sdc_file" }
puts "INFO  $odb_file at SS, parasitics $parasitics"

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        give_up "no arrival at [get_full_name $pin]"
    }
    return $value
}

# ----------------------------------------------------------------------------
# Skew schedule
# ----------------------------------------------------------------------------

# Columns: group, pins (a Tcl query), offset_ps (negative is early), reason
proc csv_fields {line} {
    set fields {}
    set field ""
    set quoted 0
    for {set i 0} {$i < [string length $line]} {incr i} {
        set char [string index $line $i]
        if {$quoted && $char eq "\"" && [string index $line $i+1] eq "\""} {
            append field "\""
            incr i
        } elseif {$char eq "\""} {
            set quoted [expr {!$quoted}]
        } elseif {$char eq "," && !$quoted} {
            lappend fields [string trim $field]
            set field ""
        } else {
            append field $char
        }
    }
    if {$quoted} { return {} }
    lappend fields [string trim $field]
    return $fields
}

set file [open $schedule_file]
set header [csv_fields [gets $file]]
if {[lrange $header 0 3] ne {group pins offset_ps reason}} {
    give_up "$schedule_file: header is not group,pins,offset_ps,reason"
}
set schedule {}
set scheduled [dict create]
set line_number 1
while {[gets $file line] >= 0} {
    incr line_number
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    set fields [csv_fields $line]
    lassign $fields group query offset reason
    if {[llength $fields] != 4 || $group eq "" || $reason eq "" ||
        ![string is double -strict $offset]} {
        give_up "$schedule_file line $line_number cannot be parsed: $line"
    }
    if {[catch {eval $query} pins] || [llength $pins] == 0} {
        give_up "$schedule_file line $line_number: group $group matches no pin"
    }
    foreach pin $pins {
        dict set scheduled [get_full_name $pin] $offset
    }
    lappend schedule [list $group $pins $offset]
}
close $file

# ----------------------------------------------------------------------------
# Sinks of each clock
# ----------------------------------------------------------------------------

# Flops and latches, then the macros' clock pins, which are no registers to
# the timer
set sinks [dict create]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict lappend sinks $clock $pin
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "" || ![sta::is_clock $pin]} continue
        foreach clock [get_property $pin clocks] {
            dict lappend sinks [get_name $clock] $pin
        }
    }
}
if {![dict exists $sinks $clock_name]} { give_up "no sink of $clock_name" }

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

set mean_arrival [dict create]
dict for {clock pins} $sinks {
    set plain {}
    set latest 0.0
    set latest_pin ""
    foreach pin $pins {
        set value [arrival $pin]
        if {$value > $latest} {
            set latest $value
            set latest_pin [get_full_name $pin]
        }
        set macro [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {![dict exists $scheduled [get_full_name $pin]] && ![$macro isBlock]} {
            lappend plain [list $value [get_full_name $pin]]
        }
    }
    if {[llength $plain] == 0} { give_up "$clock has no flop without an offset" }
    set plain [lsort -real -index 0 $plain]
    lassign [lindex $plain 0] earliest earliest_pin
    lassign [lindex $plain end] last last_pin
    set sum 0.0
    foreach entry $plain {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    dict set mean_arrival $clock [expr {$sum / [llength $plain]}]

    if {$clock eq $clock_name} {
        judge [expr {$latest <= $insertion_max}] [format \
            "%s insertion delay %.1f ps at %s, offsets included (limit %.0f)" \
            $clock $latest $latest_pin $insertion_max]
    } else {
        puts [format "INFO  %s insertion delay %.1f ps at %s" $clock $latest $latest_pin]
    }
    judge [expr {$last - $earliest <= $skew_max}] [format \
        "%s skew %.1f ps among %d flops without an offset, %.1f at %s to %.1f at %s (limit %.0f)" \
        $clock [expr {$last - $earliest}] [llength $plain] $earliest $earliest_pin \
        $last $last_pin $skew_max]
}

# ----------------------------------------------------------------------------
# Scheduled offsets
# ----------------------------------------------------------------------------

foreach row $schedule {
    lassign $row group pins offset
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            give_up "$group: [get_full_name $pin] is reached by [llength $clocks] clocks"
        }
        set realized [expr {[arrival $pin] - [dict get $mean_arrival [get_name $clocks]]}]
        set error [expr {$realized - $offset}]
        if {$worst_pin eq "" || abs($error) > abs($worst)} {
            set worst $error
            set worst_pin [get_full_name $pin]
        }
    }
    judge [expr {abs($worst) <= $offset_tolerance}] [format \
        "offset %s %+.1f ps on %d pins, worst off by %+.1f ps at %s (limit %.0f)" \
        $group $offset [llength $pins] $worst $worst_pin $offset_tolerance]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
    puts "check_clock_tree: $failures targets missed"
    exit 1
}
puts "check_clock_tree: all targets met"
exit 0
