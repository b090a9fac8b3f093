# ============================================================================
# tree_figures.tcl         Realized skew offsets and hold-buffer share
# ============================================================================

# Run from the project's root after flow/handoff_sdc.tcl has written the
# functional constraints at SS: openroad -exit scripts/tree_figures.tcl

source flow/setup.tcl
set_thread_count 1

set view_dir $build_dir/views
if {[info exists ::env(VIEW_DIR)]} { set view_dir $::env(VIEW_DIR) }
set work_dir $build_dir/views_work
if {[info exists ::env(VIEW_WORK)]} { set work_dir $::env(VIEW_WORK) }
set schedule_file flow/skew_schedule.csv
set sdc_file $view_dir/${design}_func_slow.sdc
foreach file [list $schedule_file $sdc_file] {
    if {![file readable $file]} { error "missing file $file" }
}

source scripts/session_liberty.tcl
foreach lib [session_libs slow] {
    read_liberty $lib
}
read_db $build_dir/7_eco.odb
read_spef $build_dir/7_eco.spef
read_sdc $sdc_file
set block [ord::get_db_block]

proc arrival_ps {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} { error "no clock arrival at [get_full_name $pin]" }
    return [expr {$value * [sta::time_ui_sta 1.0] * 1e12}]
}

# Quoted fields may hold commas and doubled quotes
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
            lappend fields $field
            set field ""
        } else {
            append field $char
        }
    }
    if {$quoted} { error "unterminated quote in: $line" }
    lappend fields $field
    return $fields
}

proc csv_quote {text} {
    return "\"[string map {\" \"\"} $text]\""
}

# ----------------------------------------------------------------------------
# Skew schedule
# ----------------------------------------------------------------------------

set file [open $schedule_file]
if {[lrange [csv_fields [gets $file]] 0 3] ne {group pins offset_ps reason}} {
    error "$schedule_file: header is not group,pins,offset_ps,reason"
}
set schedule {}
set scheduled {}
while {[gets $file line] >= 0} {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    set fields [csv_fields $line]
    if {[llength $fields] != 4} { error "$schedule_file: cannot read: $line" }
    lassign $fields group query offset reason
    set pins [eval $query]
    if {![llength $pins]} { error "$schedule_file: group $group matches no pin" }
    foreach pin $pins { lappend scheduled [get_full_name $pin] }
    lappend schedule [list $group $query $pins $offset $reason]
}
close $file

# ----------------------------------------------------------------------------
# Mean arrival of each clock's flops without an offset
# ----------------------------------------------------------------------------

set mean [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set values {}
    foreach pin [all_registers -clock $name -clock_pins] {
        if {[get_full_name $pin] in $scheduled} continue
        lappend values [arrival_ps $pin]
    }
    if {![llength $values]} { error "$name has no flop without an offset" }
    dict set mean $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# ----------------------------------------------------------------------------
# Realized offsets
# ----------------------------------------------------------------------------

set rows {}
foreach entry $schedule {
    lassign $entry group query pins offset reason
    foreach pin $pins {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            error "$group: [get_full_name $pin] is reached by [llength $clocks] clocks"
        }
        set clock [get_name $clocks]
        set realized [expr {[arrival_ps $pin] - [dict get $mean $clock]}]
        lappend rows [list $group [get_full_name $pin] $clock $offset $realized $reason]
    }
}

set file [open $view_dir/${design}_skew_realized.csv w]
puts $file "group,pin,clock,intended_ps,realized_ps,error_ps,reason"
foreach row $rows {
    lassign $row group pin clock offset realized reason
    puts $file [format "%s,%s,%s,%.1f,%.1f,%+.1f,%s" $group $pin $clock $offset $realized \
        [expr {$realized - $offset}] [csv_quote $reason]]
}
close $file

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# Hold repair names its buffers hold*, in the flow and in the ECO
set dbu [$block getDbUnitsPerMicron]
set logic_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set logic_area [expr {$logic_area + $area}]
    if {[string match hold* [$inst getName]] && [string match BUF* [$master getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
if {$logic_area == 0.0} { error "no logic cell in $build_dir/7_eco.odb" }

set file [open $work_dir/cells.csv w]
puts $file "hold_buffers,hold_area_um2,cell_area_um2,hold_share_pct"
puts $file [format "%d,%.1f,%.1f,%.2f" $hold_count $hold_area $logic_area \
    [expr {100.0 * $hold_area / $logic_area}]]
close $file
puts "wrote $view_dir/${design}_skew_realized.csv and $work_dir/cells.csv"
