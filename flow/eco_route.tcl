# ============================================================================
# eco_route.tcl            Routing of the ECO's changes, fill and extraction
# ============================================================================
#
# Environment:
#   ECO_IN     database that the repair sessions left (flow/eco_repair.tcl)
#   ECO_NETS   nets that they changed, one a line
#   ECO_ACCESS nets whose wiring meets a pin across a gcell line from its
#              access points (flow/eco_access.py), taken up as well
#   ECO_OUT    path and stem of the results: .odb .def .v .spef .gds
#   ECO_ROUTE  incremental (default) or full: every signal net routed again

source flow/setup.tcl
file mkdir $report_dir
# Twelve threads, as in flow/droute.tcl
set_thread_count 12
read_libraries
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set out $::env(ECO_OUT)
set stage [file tail $out]

set route_mode incremental
if {[info exists ::env(ECO_ROUTE)]} { set route_mode $::env(ECO_ROUTE) }
if {$route_mode ni {incremental full}} { error "ECO_ROUTE must be incremental or full" }

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

set file [open $::env(ECO_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file

# The repair sessions already took up the wires of most nets they changed
set listed 0
set removed 0
set taken 0
foreach name $names {
    if {$name eq ""} continue
    incr listed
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
puts "ECO: $listed nets listed, $removed of them removed by the repair; $taken wires taken up here"

# Nets that would stop the router with DRT-1231 where a window edge falls
# between their wiring and the pin's access points
set file [open $::env(ECO_ACCESS)]
set access_listed [split [string trim [read $file]] "\n"]
close $file
set access_taken 0
foreach name $access_listed {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "ECO: no net $name, listed by flow/eco_access.py" }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr access_taken
    }
}
puts "ECO: $access_taken wires taken up for pin access"

if {$route_mode eq "full"} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "ECO: ECO_ROUTE = full, every signal wire taken up"
}

# Wiring of every routed net, to count the nets that the router changes
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set data {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend data [$wire getData $index]
    }
    return $data
}

set wires_before [dict create]
set unrouted_before 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set signature [wire_signature $net]
    if {$signature eq ""} { incr unrouted_before }
    dict set wires_before [$net getName] $signature
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The guides are those that the repair sessions left in the database: every
# net's from their global route, the changed nets' from its incremental end.
set_routing_layers -signal M2-M7 -clock M4-M7
if {$route_mode eq "full"} {
    set_global_routing_layer_adjustment M2    0.50
    set_global_routing_layer_adjustment M3    0.35
    set_global_routing_layer_adjustment M4    0.25
    set_global_routing_layer_adjustment M5-M7 0.15
    global_route -allow_congestion
}

# DRT-1231 (a pin without an access point inside the router's window) can
# stop the route on a pin whose net still has its old wiring. The wires of
# every net on that pin's cell are then taken up and the route started
# again, at most four times.
set route_args [list -output_drc $report_dir/${stage}_drc.rpt -droute_end_iter 64 -verbose 1]
set attempt 0
set access_nets {}
while {[catch {tee -file $report_dir/${stage}_droute_$attempt.log [list detailed_route {*}$route_args]} message]} {
    set file [open $report_dir/${stage}_droute_$attempt.log]
    set text "$message\n[read $file]"
    close $file
    incr attempt
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0} {
        error "ECO: detailed route stopped: $message"
    }
    if {$attempt > 4} {
        error "ECO: detailed route stopped on DRT-1231 $attempt times, last on [lindex $pins 1]"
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
                lappend access_nets [$net getName]
                puts "ECO: DRT-1231 on $pin, wires of [$net getName] taken up"
            }
        }
    }
}
set violations [drt::detailed_route_num_drvs]

set antennas [check_antennas -report_file $report_dir/${stage}_antennas.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only -iterations 5
    detailed_route {*}$route_args
    set violations [drt::detailed_route_num_drvs]
    set antennas [check_antennas -report_file $report_dir/${stage}_antennas.rpt]
}

# ----------------------------------------------------------------------------
# Nets routed
# ----------------------------------------------------------------------------

set routed 0
set moved 0
set open_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set signature [wire_signature $net]
    if {$signature eq "" && [$net getSigType] ni {POWER GROUND} &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        lappend open_nets $name
    }
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature} {
        incr routed
        if {[dict exists $wires_before $name] && [dict get $wires_before $name] ne ""} { incr moved }
    }
}
set total [dict size $wires_before]
set summary [format "ECO: %d of %d signal nets routed (%s): %d changed by the repair, %d taken up for pin access, %d more rerouted by the router, %d of them after DRT-1231" \
    $routed $total $route_mode [expr {$unrouted_before - $access_taken}] $access_taken $moved [llength $access_nets]]
puts $summary

set report [open $report_dir/${stage}_summary.rpt w]
puts $report $summary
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
write_db $out.odb
write_def $out.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $out.v

# ----------------------------------------------------------------------------
# Extraction and timing, functional mode
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out.spef
foreach corner $corners {
    read_spef -corner $corner $out.spef
}
set ::clock_tree_built 1
source constraints/ohp_func.sdc
set_propagated_clock [all_clocks]
set report [open $report_dir/${stage}_final.rpt w]
foreach corner $corners {
    puts $report [format "%-5s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f" $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
close $report
puts "$stage, functional mode:"
puts [exec cat $report_dir/${stage}_final.rpt]

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

set cell_gds {}
foreach tag $vt_tags {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
exec klayout -zz \
    -rd design=$design \
    -rd def_file=$out.def \
    -rd gds_file=$out.gds \
    -rd tech_file=$platform_dir/KLayout/asap7.lyt \
    -rd lef_files=[join [concat $tech_lef $cell_lefs $macro_lefs]] \
    -rd cell_gds=[join $cell_gds] \
    -rd black_boxes=[join $macro_names] \
    -r flow/def2gds.py >@ stdout 2>@ stderr

if {$violations > 0 || $antennas > 0 || [llength $open_nets] > 0} {
    error "ECO routing left $violations DRC violations, $antennas antenna violations\
        and [llength $open_nets] unrouted nets, see $report_dir/${stage}_summary.rpt"
}
