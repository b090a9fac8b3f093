# ============================================================================
# handoff_sdc.tcl          Plain hand-off SDC of one mode and corner
# ============================================================================

source flow/setup.tcl
set_thread_count 1

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
dict set corner_tag typical TT
if {![dict exists $corner_tag $corner]} {
    error "HANDOFF_CORNER must be one of [dict keys $corner_tag]"
}
set tag [dict get $corner_tag $corner]
set source_sdc constraints/${design}_$mode.sdc
if {![file readable $source_sdc]} { error "no constraints for mode $mode ($source_sdc)" }

set view_dir $build_dir/views
if {[info exists ::env(VIEW_DIR)]} { set view_dir $::env(VIEW_DIR) }
set work_dir $build_dir/views_work
if {[info exists ::env(VIEW_WORK)]} { set work_dir $::env(VIEW_WORK) }
file mkdir $view_dir $work_dir

# With the clock-gate copy the ICG cells pass the clock while scan_en is
# held at 1, so at_mean_arrival averages over every sink as sign-off does
source scripts/session_liberty.tcl
foreach lib [session_libs $corner] {
    read_liberty $lib
}
read_db $build_dir/7_eco.odb
read_spef $build_dir/7_eco.spef

# ----------------------------------------------------------------------------
# SDC text as commands
# ----------------------------------------------------------------------------

# Comments and blank lines are kept as items of their own, so every reason
# stays beside its command in the written file
proc sdc_items {text} {
    set items {}
    set command ""
    foreach line [split [string map {"\\\n" " "} $text] "\n"] {
        if {$command eq ""} {
            if {[string trim $line] eq ""} { lappend items [list blank ""]; continue }
            if {[string match "#*" [string trim $line]]} {
                lappend items [list comment [string trim $line]]
                continue
            }
        }
        append command $line "\n"
        if {[info complete $command]} {
            lappend items [list command [string trim $command]]
            set command ""
        }
    }
    if {$command ne ""} { error "unfinished command: $command" }
    return $items
}

proc read_text {file_name} {
    set file [open $file_name]
    set text [read $file]
    close $file
    return $text
}

# ----------------------------------------------------------------------------
# Clock latency at the reference register
# ----------------------------------------------------------------------------

# Properties come in the session's time unit
proc to_ps {value} {
    return [expr {$value * [sta::time_ui_sta 1.0] * 1e12}]
}

# Early and late arrival of the rising clock edge
proc latency_ps {pin side} {
    set value [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $value]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [to_ps $value]
}

# A port delay against the register's clock pin becomes one against the
# clock at the block's pin. OpenSTA takes the reference's arrival from the
# data path's side, late for -max and early for -min, for outputs as well as
# inputs, so the written values keep the sign-off figures as they are.
proc literal_delay {command reference_pin value side} {
    set shift [latency_ps $reference_pin [expr {$side eq "-max" ? "max" : "min"}]]
    if {$command eq "set_input_delay"} {
        return [expr {$value + $shift}]
    }
    return [expr {$value - $shift}]
}

# ----------------------------------------------------------------------------
# Rewriting
# ----------------------------------------------------------------------------

set object_text   [dict create]
set arrival_words [dict create]
set output_lines  {}

proc emit {line} {
    if {$line eq "" && [lindex $::output_lines end] eq ""} return
    lappend ::output_lines $line
}

proc strip_banner {items} {
    while {[lindex $items 0 0] in {comment blank}} {
        set items [lrange $items 1 end]
    }
    return $items
}

# A comment right above a construct that is not written goes with it
proc drop_comment {} {
    if {[string match "#*" [lindex $::output_lines end]]} {
        set ::output_lines [lrange $::output_lines 0 end-1]
    }
}

proc substitute {text} {
    dict for {name expression} $::object_text {
        set text [regsub -all "\\\$$name\\M" $text [string map {\\ \\\\ & \\&} $expression]]
    }
    if {[string first "\$" $text] >= 0} { error "unresolved variable in: $text" }
    return $text
}

proc port_delay {command words rest} {
    set clock [dict get $words -clock]
    set reference [dict get $words -reference_pin]
    set options {}
    while {[regexp {^(-\w+)\s+(.*)$} $rest -> option rest]} {
        if {$option ni {-max -min -add_delay}} { error "$command: option $option not handled" }
        lappend options $option
    }
    if {![regexp {^(-?[0-9.]+)\s+(.+)$} $rest -> value target]} {
        error "$command: cannot read value and ports from: $rest"
    }
    set target [regsub -all {\s+} [substitute $target] " "]
    set sides [lsearch -all -inline -regexp $options {^-(max|min)$}]
    if {![llength $sides]} { set sides {-max -min} }
    set add [expr {"-add_delay" in $options ? " -add_delay" : ""}]
    foreach side $sides {
        set delay [literal_delay $command $reference $value $side]
        emit [format "%-16s -clock %-8s %s %9.3f%s %s" $command $clock $side $delay $add $target]
    }
}

proc rewrite {items} {
    foreach item $items {
        lassign $item kind text
        if {$kind eq "blank"} { emit ""; continue }
        if {$kind eq "comment"} { emit $text; continue }
        regexp {^(\S+)} $text -> name

        if {$name eq "source"} {
            set file_name [string trim [string range $text 6 end]]
            if {[string match constraints/* $file_name]} {
                lappend ::sources $file_name
                rewrite [strip_banner [sdc_items [read_text $file_name]]]
            } else {
                uplevel #0 $text
                drop_comment
            }
            continue
        }

        if {$name eq "set"} {
            if {![regexp {^set\s+(\w+)\s+(.+)$} $text -> variable expression]} {
                error "cannot read: $text"
            }
            set result [uplevel #0 $text]
            if {[regexp {^\[at_mean_arrival\s+(\w+)\]$} $expression -> clock]} {
                set words [dict create {*}$result]
                if {![dict exists $words -reference_pin]} {
                    error "at_mean_arrival $clock gave no reference pin: the clock is not propagated"
                }
                dict set ::arrival_words $variable $words
                set pin [dict get $words -reference_pin]
                emit [format "# %s delays count from %s at %s: %.3f ps early, %.3f ps late" \
                    $clock [get_full_name $pin] $::tag [latency_ps $pin min] [latency_ps $pin max]]
                lappend ::references [list $clock [get_full_name $pin] \
                    [latency_ps $pin min] [latency_ps $pin max]]
            } else {
                dict set ::object_text $variable [substitute $expression]
            }
            continue
        }

        if {$name eq "if"} {
            if {[llength $text] != 3} { error "only a plain if is handled: $text" }
            lassign $text - condition body
            drop_comment
            if {[uplevel #0 [list expr $condition]]} {
                rewrite [sdc_items $body]
            }
            continue
        }

        if {[regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $text -> command variable rest]} {
            if {![dict exists $::arrival_words $variable]} { error "unknown arrival \$$variable" }
            uplevel #0 $text
            port_delay $command [dict get $::arrival_words $variable] [string trim $rest]
            continue
        }

        set plain [substitute $text]
        uplevel #0 $plain
        emit $plain
    }
}

set ::clock_tree_built 1
set sources [list $source_sdc]
set references {}
rewrite [strip_banner [sdc_items [read_text $source_sdc]]]

# ----------------------------------------------------------------------------
# Hand-off file
# ----------------------------------------------------------------------------

set commit [exec git rev-parse --short HEAD]
set out_name ${design}_${mode}_$corner.sdc
set rule [string repeat = 76]
set file [open $view_dir/$out_name w]
puts $file "# $rule"
puts $file [format "# %-24s %s" $out_name "Hand-off constraints, $mode mode at $tag"]
puts $file "# $rule"
puts $file ""
puts $file "# Generated by flow/handoff_sdc.tcl at commit $commit"
puts $file "# from [join $sources { and }]"
puts $file "# with the clock latencies of $build_dir/7_eco.odb and 7_eco.spef at $tag."
puts $file "# Port delays count from the clock at the block's pin: each budget of the"
puts $file "# source constraints plus the latency of its reference register in this"
puts $file "# corner. Driver and load are the block's assumptions for its neighbours."
if {[info exists ::env(GATE_LIBERTY)] && $::env(GATE_LIBERTY) ne ""} {
    puts $file "# Latencies were taken with the GCLK arcs of the ICG cells read without"
    puts $file "# their when condition, so every clock gate passes the clock in this mode."
}
puts $file ""
foreach line $output_lines {
    puts $file $line
}
close $file
puts "wrote $view_dir/$out_name"

# ----------------------------------------------------------------------------
# Slack as the source constraints give it
# ----------------------------------------------------------------------------

# Empty for a port without a timed path
proc slack_ps {object property} {
    set value [get_property $object $property]
    if {![string is double -strict $value]} { return "" }
    set value [to_ps $value]
    if {abs($value) > 1e6} { return "" }
    return [format %.3f $value]
}

set file [open $work_dir/layout_${mode}_$corner.csv w]
puts $file "kind,name,setup_ps,hold_ps"
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
puts $file [format "design,%s,%.3f,%.3f" $design $setup $hold]
foreach port [get_ports *] {
    puts $file "port,[get_full_name $port],[slack_ps $port slack_max],[slack_ps $port slack_min]"
}
close $file

# ----------------------------------------------------------------------------
# Insertion delay and skew of every clock
# ----------------------------------------------------------------------------

set scheduled {}
set file [open flow/skew_schedule.csv]
gets $file
while {[gets $file line] >= 0} {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    if {![regexp {^[^,]+,([^,]+),} $line -> query]} { error "flow/skew_schedule.csv: cannot read: $line" }
    foreach pin [eval $query] { lappend scheduled [get_full_name $pin] }
}
close $file

set file [open $work_dir/clocks_${mode}_$corner.csv w]
puts $file "mode,corner,clock,sinks,unreached,earliest_ps,mean_ps,latest_ps,skew_flops,skew_ps,reference_pin,reference_early_ps,reference_late_ps"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -clock $name -clock_pins]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set pin [sta::find_pin [$iterm getName]]
            if {$pin ne "" && [sta::is_clock $pin] && $name in [lmap found [get_property $pin clocks] {get_name $found}]} {
                lappend pins $pin
            }
        }
    }
    if {![llength $pins]} { error "clock $name reaches no register" }
    # A sink that no rising edge reaches is counted apart
    set all {}
    set plain {}
    set unreached 0
    foreach pin $pins {
        set value [latency_ps $pin max]
        if {abs($value) > 1e6} { incr unreached; continue }
        lappend all $value
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {[get_full_name $pin] ni $scheduled && ![$master isBlock]} { lappend plain $value }
    }
    set all [lsort -real $all]
    set plain [lsort -real $plain]
    set mean [expr {[tcl::mathop::+ {*}$plain] / [llength $plain]}]
    set reference [lsearch -inline -index 0 $references $name]
    if {$reference eq ""} { error "no port delay counts from $name" }
    puts $file [format "%s,%s,%s,%d,%d,%.1f,%.1f,%.1f,%d,%.1f,%s,%.3f,%.3f" $mode $tag $name \
        [llength $pins] $unreached \
        [lindex $all 0] $mean [lindex $all end] [llength $plain] \
        [expr {[lindex $plain end] - [lindex $plain 0]}] \
        [lindex $reference 1] [lindex $reference 2] [lindex $reference 3]]
}
close $file
puts "wrote $work_dir/layout_${mode}_$corner.csv and clocks_${mode}_$corner.csv"
