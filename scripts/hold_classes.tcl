# ============================================================================
# hold_classes.tcl         Hold buffers sorted by the path that needs them
# ============================================================================

# Run from the project's root: openroad -exit scripts/hold_classes.tcl
# CHECK_ODB and CHECK_SPEF name other files than the final ones, HOLD_WORK
# the folder for the listing and the logs of the two timing sessions.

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
set work_dir  [setting HOLD_WORK /tmp/hold_classes_[pid]]
set mode      [setting HOLD_MODE ""]

foreach file [list flow/setup.tcl $odb_file $spef_file] {
    if {![file readable $file]} { give_up "missing file $file" }
}

# ============================================================================
# Timing session, one mode
# ============================================================================

# Started by the session below with HOLD_MODE set. For each queried buffer
# it writes the worst hold path through the buffer's output at FF.
proc time_mode {mode} {
    global odb_file spef_file
    uplevel #0 source flow/setup.tcl
    set_thread_count 1
    define_corners fast
    foreach lib [corner_libs fast] {
        read_liberty -corner fast $lib
    }
    read_db $odb_file
    read_spef -corner fast $spef_file
    set ::clock_tree_built 1
    uplevel #0 [list source constraints/ohp_$mode.sdc]
    set_propagated_clock [all_clocks]

    # As in the repair sessions, scan_en is left free, so the functional
    # mode times the shift paths on the functional clocks as well
    unset_case_analysis [get_ports scan_en]

    # Functional domain of every register
    if {$mode eq "func"} {
        set file [open $::env(HOLD_DOMAINS) w]
        foreach clock [all_clocks] {
            foreach cell [all_registers -clock $clock -cells] {
                puts $file "[get_name $clock]\t[get_full_name $cell]"
            }
        }
        close $file
    }

    set file [open $::env(HOLD_QUERY)]
    set buffers [split [string trim [read $file]] "\n"]
    close $file

    set result [open $::env(HOLD_RESULT) w]
    foreach buffer $buffers {
        set worst ""
        foreach end [find_timing_paths -through [get_pins $buffer/Y] -path_delay min \
                         -group_path_count 1 -endpoint_path_count 1] {
            if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
                set worst $end
            }
        }
        if {$worst eq ""} {
            puts $result "$buffer\tuntimed"
            continue
        }

        set start [get_property $worst startpoint]
        if {[get_property $start is_port]} {
            set start_kind port
            set start_name [get_full_name $start]
        } else {
            set start_kind register
            set start_name [get_full_name [get_cells -of_objects $start]]
        }

        set end_pin [get_property $worst endpoint]
        if {[get_property $end_pin is_port]} {
            set end_kind port
            set end_name [get_full_name $end_pin]
            set end_port $end_name
        } else {
            set iterm [sta::sta_to_db_pin $end_pin]
            set end_kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "macro" : "cell"}]
            set end_name [get_full_name [get_cells -of_objects $end_pin]]
            set end_port [[$iterm getMTerm] getName]
        }

        set launch  [get_property $worst startpoint_clock]
        set capture [get_property $worst endpoint_clock]
        puts $result [join [list $buffer [format %.2f [get_property $worst slack]] \
            $start_kind $start_name $end_kind $end_name $end_port \
            [expr {$launch eq "" ? "none" : [get_name $launch]}] \
            [expr {$capture eq "" ? "none" : [get_name $capture]}]] "\t"]
    }
    close $result
}

if {$mode ne ""} {
    if {$mode ni {func shift}} { give_up "HOLD_MODE must be func or shift" }
    if {[catch {time_mode $mode} message]} {
        puts "FAIL  $mode session: $message"
        exit 1
    }
    exit 0
}

# ============================================================================
# Hold buffers in the database
# ============================================================================

file mkdir $work_dir
if {[catch {read_db $odb_file} message]} { give_up "cannot read $odb_file: $message" }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc is_logic {master} {
    if {[$master getType] ne "CORE"} { return 0 }
    return [expr {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

# Hold repair names its buffers hold*, in the flow and in the ECO
proc is_hold_buffer {inst} {
    return [expr {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}]
}

set logic_area 0.0
set buffers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_logic $master]} { set logic_area [expr {$logic_area + [area_um2 $master]}] }
    if {[is_hold_buffer $inst]} { lappend buffers $inst }
}
if {[llength $buffers] == 0} { give_up "no hold buffer in $odb_file" }
if {$logic_area == 0.0} { give_up "no logic cell in $odb_file" }

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# A buffer that feeds anything but hold buffers is timed itself, and the
# path through its output covers every load below it. One that feeds hold
# buffers alone takes the worst of them.
set children [dict create]
set queried {}
foreach inst $buffers {
    set name [$inst getName]
    set own {}
    set other 0
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} { give_up "hold buffer $name drives no net" }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_hold_buffer [$iterm getInst]]} {
            lappend own [[$iterm getInst] getName]
        } else {
            set other 1
        }
    }
    if {[llength [$net getBTerms]] > 0} { set other 1 }
    dict set children $name $own
    if {$other} { lappend queried $name }
}

set query_file $work_dir/queried.txt
set file [open $query_file w]
puts $file [join $queried "\n"]
close $file

# ============================================================================
# Hold slack in each mode, one session a mode
# ============================================================================

set ::env(HOLD_QUERY)   $query_file
set ::env(HOLD_DOMAINS) $work_dir/domains.tsv
set ::env(CHECK_ODB)    $odb_file
set ::env(CHECK_SPEF)   $spef_file
set script [file normalize [info script]]
foreach mode {func shift} {
    set ::env(HOLD_MODE) $mode
    set ::env(HOLD_RESULT) $work_dir/$mode.tsv
    file delete $work_dir/$mode.tsv
    set session($mode) [open "|openroad -no_init -exit $script >& $work_dir/$mode.log" w]
}
unset ::env(HOLD_MODE)
set failed {}
foreach mode {func shift} {
    if {[catch {close $session($mode)}]} { lappend failed $work_dir/$mode.log }
}
if {[llength $failed] > 0} { give_up "timing session failed, see [join $failed {, }]" }

# ----------------------------------------------------------------------------
# Session results
# ----------------------------------------------------------------------------

set domain [dict create]
set file [open $work_dir/domains.tsv]
while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 2} { give_up "domains.tsv: unparsed line: $line" }
    dict set domain [lindex $fields 1] [lindex $fields 0]
}
close $file
if {[dict size $domain] == 0} { give_up "no register on a functional clock" }

foreach mode {func shift} {
    set file [open $work_dir/$mode.tsv]
    while {[gets $file line] >= 0} {
        set fields [split $line "\t"]
        if {[llength $fields] == 2 && [lindex $fields 1] eq "untimed"} {
            dict set timed $mode [lindex $fields 0] {}
        } elseif {[llength $fields] == 9 && [string is double -strict [lindex $fields 1]]} {
            dict set timed $mode [lindex $fields 0] [lrange $fields 1 end]
        } else {
            give_up "$mode.tsv: unparsed line: $line"
        }
    }
    close $file
    foreach name $queried {
        if {![dict exists $timed $mode $name]} { give_up "$mode session left out $name" }
    }
}

# Worst path of a buffer in one mode: its own, or the worst of the buffers
# that it feeds
proc worst_path {mode name} {
    global timed children worst_cache
    if {[info exists worst_cache($mode,$name)]} { return $worst_cache($mode,$name) }
    set worst {}
    if {[dict exists $timed $mode $name]} {
        set worst [dict get $timed $mode $name]
    } else {
        foreach child [dict get $children $name] {
            set path [worst_path $mode $child]
            if {$path ne {} && ($worst eq {} || [lindex $path 0] < [lindex $worst 0])} { set worst $path }
        }
    }
    set worst_cache($mode,$name) $worst
    return $worst
}

# ============================================================================
# Classes
# ============================================================================

set class_names [dict create \
    scan_shift   "scan shift, to SI or scan_out" \
    scan_cross   "D on scan_clk, core_clk/hclk pair" \
    scan_same    "D on scan_clk, one domain" \
    input_port   "from an input port" \
    macro        "SRAM macro input" \
    func_core    "functional, core_clk" \
    func_bus     "functional, hclk" \
]

# The mode with the smaller slack is the one that needs the buffer, and a
# tie goes to the functional mode
proc classify {name} {
    global domain
    set func  [worst_path func $name]
    set shift [worst_path shift $name]
    if {$func eq {} && $shift eq {}} { return "" }
    if {$func eq {} || ($shift ne {} && [lindex $shift 0] < [lindex $func 0])} {
        set mode shift
        set path $shift
    } else {
        set mode func
        set path $func
    }
    lassign $path slack start_kind start_name end_kind end_name end_port launch capture

    if {$end_kind eq "cell" && $end_port eq "SI"} { return scan_shift }
    if {$end_kind eq "port" && [string match scan_out* $end_name]} { return scan_shift }
    if {$end_kind eq "macro"} { return macro }
    if {$start_kind eq "port"} { return input_port }
    if {$mode eq "shift"} {
        if {![dict exists $domain $start_name]} { return "" }
        if {$end_kind eq "port"} { return scan_same }
        if {![dict exists $domain $end_name]} { return "" }
        if {[dict get $domain $start_name] ne [dict get $domain $end_name]} { return scan_cross }
        return scan_same
    }
    switch -- $capture {
        core_clk { return func_core }
        hclk     { return func_bus }
    }
    return ""
}

proc field {path index} {
    if {$path eq {}} { return "-" }
    return [lindex $path $index]
}

set listing [open $work_dir/hold_buffers.tsv w]
puts $listing "# Generated by scripts/hold_classes.tcl from $odb_file and $spef_file"
puts $listing [join {buffer class slack_func slack_shift startpoint endpoint endpoint_pin} "\t"]
set count [dict create]
set area [dict create]
set unclassified {}
foreach inst $buffers {
    set name [$inst getName]
    set class [classify $name]
    if {$class eq ""} {
        lappend unclassified $name
        continue
    }
    dict incr count $class
    if {![dict exists $area $class]} { dict set area $class 0.0 }
    dict set area $class [expr {[dict get $area $class] + [area_um2 [$inst getMaster]]}]
    set func  [worst_path func $name]
    set shift [worst_path shift $name]
    set path [expr {$func eq {} || ($shift ne {} && [lindex $shift 0] < [lindex $func 0]) ? $shift : $func}]
    puts $listing [join [list $name $class [field $func 0] [field $shift 0] \
        [lindex $path 2] [lindex $path 4] [lindex $path 5]] "\t"]
}
close $listing

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

puts [format "%-38s %8s %10s %8s" class buffers "area um2" "share %"]
set total_count 0
set total_area 0.0
foreach class [dict keys $class_names] {
    if {![dict exists $count $class]} continue
    set class_area [dict get $area $class]
    puts [format "%-38s %8d %10.1f %8.2f" [dict get $class_names $class] [dict get $count $class] \
        $class_area [expr {100.0 * $class_area / $logic_area}]]
    incr total_count [dict get $count $class]
    set total_area [expr {$total_area + $class_area}]
}
puts [format "%-38s %8d %10.1f %8.2f" total $total_count $total_area [expr {100.0 * $total_area / $logic_area}]]
puts [format "cell area %.1f um2, listing in %s" $logic_area $work_dir/hold_buffers.tsv]

if {[llength $unclassified] > 0} {
    give_up "[llength $unclassified] hold buffers without a class, first [lindex $unclassified 0]"
}
exit 0
