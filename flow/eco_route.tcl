# ============================================================================
# eco_route.tcl            Routing of the ECO's changes, fill, netlist and GDS
# ============================================================================
#
# Environment:
#   ECO_IN    database that the repair sessions left (flow/eco_repair.tcl)
#   ECO_NETS  nets that they changed, one a line
#   ECO_ROUTE incremental (default) or full: every signal net routed again
#
# Writes 7_eco.odb, .def, .v, .spef and .gds: the hand-off layout.

source flow/setup.tcl
file mkdir $report_dir
# Twelve threads, as in flow/droute.tcl
set_thread_count 12
read_libraries
read_db $::env(ECO_IN)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

set file [open $::env(ECO_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file
# The list holds the nets that the repair removed as well
set taken 0
set removed 0
foreach name $names {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        incr removed
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr taken
    }
}
puts "ECO: wires of $taken changed nets taken up; $removed listed nets were removed"

# Guides for every net, with the global route stage's layers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.35
set_global_routing_layer_adjustment M4    0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -allow_congestion

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# On a routed block the router can stop with DRT-1231 (a pin without access)
# on nets the ECO never touched. The wires of every net on that pin's
# instance are then taken up too and the route run again, up to four times;
# after that every signal wire is taken up and the block routed again from
# its guides.
set route_args [list -output_drc $report_dir/7_eco_drc.rpt -droute_end_iter 64 -verbose 1]
set route_mode incremental
if {[info exists ::env(ECO_ROUTE)]} { set route_mode $::env(ECO_ROUTE) }
if {$route_mode ni {incremental full}} { error "ECO_ROUTE must be incremental or full" }
if {$route_mode eq "full"} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "ECO: every signal wire taken up, the block is routed again from its guides"
}
set attempt 0
while {[catch {tee -file $report_dir/7_eco_droute_$attempt.log [list detailed_route {*}$route_args]} message]} {
    set file [open $report_dir/7_eco_droute_$attempt.log]
    set text "$message\n[read $file]"
    close $file
    incr attempt
    puts "ECO: detailed route stopped, attempt $attempt: $message"
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {$attempt > 4 || [llength $pins] == 0} {
        puts "ECO: routing every signal net again"
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        detailed_route {*}$route_args
        break
    }
    foreach {match pin} $pins {
        set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "ECO: no instance $inst_name for pin $pin" }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                puts "ECO: wires of [$net getName] taken up, on $pin"
            }
        }
    }
}
set violations [drt::detailed_route_num_drvs]

set antennas [check_antennas -report_file $report_dir/7_eco_antennas.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only -iterations 5
    detailed_route {*}$route_args
    set violations [drt::detailed_route_num_drvs]
    set antennas [check_antennas -report_file $report_dir/7_eco_antennas.rpt]
}

set open_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open_nets [$net getName] }
}
set report [open $report_dir/7_eco_summary.rpt w]
puts $report [format "%-24s %d" "DRC violations" $violations]
puts $report [format "%-24s %d" "Antenna violations" $antennas]
puts $report [format "%-24s %d" "Unrouted nets" [llength $open_nets]]
foreach name [lrange $open_nets 0 49] {
    puts $report "  unrouted $name"
}
close $report

# ----------------------------------------------------------------------------
# Fill and database
# ----------------------------------------------------------------------------

set fillers {}
foreach tag $vt_tags {
    lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement
global_connect

check_port_net_names
write_db $build_dir/7_eco.odb
write_def $build_dir/7_eco.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build_dir/7_eco.v

# ----------------------------------------------------------------------------
# Timing after the ECO, functional mode
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/7_eco.spef
}
set ::clock_tree_built 1
source constraints/ohp_func.sdc
set_propagated_clock [all_clocks]
set report [open $report_dir/7_eco_final.rpt w]
foreach corner $corners {
    puts $report [format "%-5s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f" $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
close $report
puts "ECO final, functional mode:"
puts [exec cat $report_dir/7_eco_final.rpt]

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

set cell_gds {}
foreach tag $vt_tags {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
exec klayout -zz \
    -rd design=$design \
    -rd def_file=$build_dir/7_eco.def \
    -rd gds_file=$build_dir/7_eco.gds \
    -rd tech_file=$platform_dir/KLayout/asap7.lyt \
    -rd lef_files=[join [concat $tech_lef $cell_lefs $macro_lefs]] \
    -rd cell_gds=[join $cell_gds] \
    -rd black_boxes=[join $macro_names] \
    -r flow/def2gds.py >@ stdout 2>@ stderr

if {$violations > 0 || $antennas > 0 || [llength $open_nets] > 0} {
    error "ECO routing left $violations DRC violations, $antennas antenna violations\
        and [llength $open_nets] unrouted nets, see $report_dir/7_eco_summary.rpt"
}
