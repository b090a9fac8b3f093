# ============================================================================
# groute.tcl               Global route, repair and overflow check
# ============================================================================

source flow/setup.tcl
file mkdir $report_dir
set_thread_count 4
read_libraries
read_db $build_dir/4_cts.odb
set sdc_file constraints/ohp_func.sdc
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]

# Shift paths get hold repair as well: the flow leaves scan_en free, and
# sign-off holds it in each mode by the modes' own case analysis.
unset_case_analysis [get_ports scan_en]
set_layer_parasitics
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7

# Part of each layer is held back from global routing, so that detailed
# routing finds room:
#   M2      cell pins are reached through it, next to the M2 followpins
#   M3      vias down to the pins land on it
#   M4      the macros' pins and the grid's M4 macro rails crowd it
#   M5-M7   straps and clock wires; the buses over the macros run here
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.35
set_global_routing_layer_adjustment M4    0.25
set_global_routing_layer_adjustment M5-M7 0.15

# ----------------------------------------------------------------------------
# Overflow check
# ----------------------------------------------------------------------------

# Reads the router's last congestion table from its log and stops the flow
# on any overflow, after saving the database for a look.
proc check_overflow {log stage} {
    global build_dir
    set file [open $log]
    set text [read $file]
    close $file
    set totals [regexp -all -line -inline {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text]
    if {[llength $totals] == 0} {
        error "$stage: no congestion table in $log"
    }
    set overflow [lindex $totals end]
    puts "$stage: total overflow $overflow"
    if {$overflow > 0} {
        write_db $build_dir/5_1_grt_overflow.odb
        error "$stage: global route overflows on $overflow gcell edges, see $log"
    }
}

proc route_incremental {stage} {
    global report_dir
    tee -file $report_dir/5_grt_$stage.rpt {
        global_route -end_incremental -verbose \
            -congestion_report_file $report_dir/5_grt_${stage}_congestion.rpt
    }
    check_overflow $report_dir/5_grt_$stage.rpt $stage
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

pin_access
tee -file $report_dir/5_grt_overflow.rpt {
    global_route -congestion_iterations 100 -allow_congestion -verbose \
        -congestion_report_file $report_dir/5_grt_congestion.rpt
}
check_overflow $report_dir/5_grt_overflow.rpt initial

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------

repair_design
global_route -start_incremental
detailed_placement
route_incremental design

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 50 -repair_tns 100

# Hold buffers count against the same 7% of cell area as in the tree stage
set block [ord::get_db_block]
set cell_area 0.0
set cell_count 0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cell_count
    if {[$master getType] eq "CORE" && ![string match FILLER* [$master getName]]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
    if {[string match hold* [$inst getName]]} { incr hold_count }
}
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set hold_area [expr {[$hold_master getWidth] * [$hold_master getHeight]}]
set hold_left [expr {0.07 * $cell_area / $hold_area - $hold_count}]
set hold_percent [expr {max(0.0, 100.0 * $hold_left / $cell_count)}]
puts [format "Hold buffers: %d placed, %.2f%% of instances left" $hold_count $hold_percent]
repair_timing -hold -hold_margin 5 -max_buffer_percent $hold_percent

global_route -start_incremental
detailed_placement
route_incremental timing

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's LEF states no antenna rules, so none is expected. The kit has no
# diode either, so a repair would use jumpers.
set antennas [check_antennas -report_file $report_dir/5_grt_antennas.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only -iterations 5
    check_placement
    set antennas [check_antennas -report_file $report_dir/5_grt_antennas.rpt]
}
puts "Antenna violations: $antennas"

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 \
        -format full_clock_expanded > $report_dir/5_grt_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 \
        -format full_clock_expanded > $report_dir/5_grt_hold_$corner.rpt
    puts [format "Corner %-5s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f" $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/5_grt_electrical.rpt
report_clock_skew > $report_dir/5_grt_skew.rpt
report_design_area

write_db $build_dir/5_1_grt.odb
