# ============================================================================
# readback_sta.tcl         Hand-off views timed in plain OpenSTA
# ============================================================================

# Run from the project's root: sta -no_init -threads 1 -exit scripts/readback_sta.tcl
# READBACK_SDC names another constraints file than the views' own.
# GATE_LIBERTY, when set, gives the clock-gate copy of the kit's Liberty.

source flow/setup.tcl
source scripts/session_liberty.tcl

set mode     $::env(READBACK_MODE)
set corner   $::env(READBACK_CORNER)
set view_dir $::env(READBACK_VIEWS)
set out_file $::env(READBACK_OUT)
dict set corner_tag typical TT
if {![dict exists $corner_tag $corner]} {
    error "READBACK_CORNER must be one of [dict keys $corner_tag]"
}
set sdc_file $view_dir/${design}_${mode}_$corner.sdc
if {[info exists ::env(READBACK_SDC)]} { set sdc_file $::env(READBACK_SDC) }
foreach file [list $view_dir/$design.v $view_dir/$design.spef $sdc_file] {
    if {![file readable $file]} { error "missing file $file" }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

foreach lib [session_libs $corner] {
    read_liberty $lib
}
read_verilog $view_dir/$design.v
link_design $design
read_spef $view_dir/$design.spef
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc to_ps {value} {
    return [expr {$value * [sta::time_ui_sta 1.0] * 1e12}]
}

proc slack_ps {object property} {
    set value [get_property $object $property]
    if {![string is double -strict $value]} { return "" }
    set value [to_ps $value]
    if {abs($value) > 1e6} { return "" }
    return [format %.3f $value]
}

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]

# Register clock pins that no rising edge reaches are left untimed
set unclocked 0
foreach pin [all_registers -clock_pins] {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs([to_ps $value]) > 1e6} { incr unclocked }
}

set file [open $out_file w]
puts $file "kind,name,setup_ps,hold_ps,unclocked"
puts $file [format "design,%s,%.3f,%.3f,%d" $design $setup $hold $unclocked]
foreach port [get_ports *] {
    puts $file "port,[get_full_name $port],[slack_ps $port slack_max],[slack_ps $port slack_min],"
}
close $file

if {[info exists ::env(GATE_LIBERTY)] && $::env(GATE_LIBERTY) ne ""} {
    set liberty "clock gates from $::env(GATE_LIBERTY), GCLK arcs without their when condition"
} else {
    set liberty "kit Liberty as issued"
}
puts [format "readback %s %s setup %.3f ps hold %.3f ps, %d register clock pins without a rising edge (%s)" \
    $mode [dict get $corner_tag $corner] $setup $hold $unclocked $liberty]
