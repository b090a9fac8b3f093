# ============================================================================
# droute.tcl               Detailed route and its DRC report
# ============================================================================

source flow/setup.tcl
file mkdir $report_dir
# Twelve threads: detailed routing runs alone on the machine's fifteen cores.
# Results repeat exactly only at this count.
set_thread_count 12
read_libraries
read_db $build_dir/5_1_grt.odb
if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global route"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Signal layers end at M7. The kit's M8 and M9 are left to the chip.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $report_dir/5_route_drc.rpt \
    -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
set violations [drt::detailed_route_num_drvs]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# No rule in the kit's LEF, so none is expected; a repair would use jumpers
set antennas [check_antennas -report_file $report_dir/5_route_antennas.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only -iterations 5
    detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1
    set violations [drt::detailed_route_num_drvs]
    set antennas [check_antennas -report_file $report_dir/5_route_antennas.rpt]
}

# ----------------------------------------------------------------------------
# Open nets
# ----------------------------------------------------------------------------

set open_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open_nets [$net getName] }
}

# ----------------------------------------------------------------------------
# Report and database
# ----------------------------------------------------------------------------

set report [open $report_dir/5_route_summary.rpt w]
puts $report [format "%-24s %d" "DRC violations" $violations]
puts $report [format "%-24s %d" "Antenna violations" $antennas]
puts $report [format "%-24s %d" "Unrouted nets" [llength $open_nets]]
foreach name [lrange $open_nets 0 49] {
    puts $report "  unrouted $name"
}
close $report
report_design_area

write_db $build_dir/5_route.odb

if {$violations > 0 || $antennas > 0 || [llength $open_nets] > 0} {
    error "routing left $violations DRC violations, $antennas antenna violations\
        and [llength $open_nets] unrouted nets, see $report_dir/5_route_summary.rpt"
}
