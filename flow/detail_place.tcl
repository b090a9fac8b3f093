# ============================================================================
# detail_place.tcl         Repair, legal placement and placed reports
# ============================================================================

source flow/setup.tcl
set_thread_count 4
read_libraries
read_db $build_dir/3_stitch.odb
read_sdc constraints/ohp_func.sdc
set_layer_parasitics
set_dont_use $dont_use_cells

# Every endpoint of the stitched design has a constraint
set unconstrained {}
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    set unconstrained [concat $unconstrained [lrange $finding 1 end]]
}
if {[llength $unconstrained]} {
    error "detail_place: [llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]"
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs

# buffer_ports leaves out inputs under case analysis
foreach port {scan_en scan_mode} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $port] \
        -buffer_name ${port}_input -net_name ${port}_buffered
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# A tie cell that drives distant pins puts a slow edge on them, which the
# slew limit counts, so every tie load gets a tie cell of its own beside it
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

estimate_parasitics -placement
repair_design

# Setup at the slow corner with the fast one loaded; hold waits for the tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# Every cell, repair buffers too, on both supplies
global_connect
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "detail_place: [$inst getName] has no [[$iterm getMTerm] getName]"
        }
    }
}

write_db $build_dir/3_place.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 \
    > $report_dir/3_place_hold.rpt

set summary [open $report_dir/3_place_summary.rpt w]

# Worst endpoints: start, end, slack and logic levels
puts $summary [format "%-10s %6s %6s  %-40s %s" group slack levels start end]
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1] {
    set path  [$path_end path]
    set start [[$path start_path] pin]
    set levels 0
    foreach pin [$path pins] {
        if {$pin eq $start} {
            break
        }
        if {[get_property $pin direction] eq "output"} {
            incr levels
        }
    }
    lappend worst [list [expr {[$path_end slack] * 1e12}] [get_full_name $start] \
        [get_full_name [$path_end pin]] $levels [get_name [$path_end target_clk]]]
}
foreach entry [lrange [lsort -real -index 0 $worst] 0 9] {
    lassign $entry slack start end levels clock
    puts $summary [format "%-10s %6.1f %6d  %-40s %s" $clock $slack $levels $start $end]
}
puts $summary ""

# Slack and utilization
puts $summary "worst setup slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
puts $summary "total negative setup slack [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps"
puts $summary "worst hold slack, ideal clocks [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
puts $summary ""

# Cell counts by kind and Vt
set counts [dict create]
set vt_counts [dict create L 0 SL 0 R 0]
set standard_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        dict incr counts macro
        continue
    }
    regexp {^([A-Za-z]+)} $master -> kind
    switch -glob $master {
        TAPCELL*    { set kind tap }
        SDFH*       { set kind scan_flop }
        ICG*        { set kind clock_gate }
        BUF* - INV* { set kind buffer_inverter }
        TIE*        { set kind tie }
        default     { set kind logic }
    }
    dict incr counts $kind
    if {$kind ne "tap"} {
        regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt
        dict incr vt_counts $vt
        incr standard_cells
    }
}
puts $summary "cells by kind"
dict for {kind count} $counts {
    puts $summary [format "  %-16s %7d" $kind $count]
}
puts $summary "cells by Vt, taps aside"
dict for {vt count} $vt_counts {
    puts $summary [format "  %-16s %7d %6.1f%%" $vt $count [expr {100.0 * $count / $standard_cells}]]
}
close $summary

report_design_area
report_tns
report_wns
