# ============================================================================
# finish.tcl               Fill, final database, DEF, netlist and GDS
# ============================================================================

source flow/setup.tcl
file mkdir $report_dir
set_thread_count 4
read_libraries
read_db $build_dir/5_route.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers of each Vt, since decaps put in after routing can break
# spacing to wires
set fillers {}
foreach tag $vt_tags {
    lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement
global_connect

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
check_port_net_names
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, read for both corners
set sdc_file constraints/ohp_func.sdc
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/6_final.spef
}
source $sdc_file
set_propagated_clock [all_clocks]

foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 \
        -format full_clock_expanded > $report_dir/6_final_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 \
        -format full_clock_expanded > $report_dir/6_final_hold_$corner.rpt
    puts [format "Corner %-5s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f" $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/6_final_electrical.rpt
report_clock_skew > $report_dir/6_final_skew.rpt
report_design_area

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The kit draws no layout for the fakeram macros, which stay black boxes
set cell_gds {}
foreach tag $vt_tags {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
exec klayout -zz \
    -rd design=$design \
    -rd def_file=$build_dir/6_final.def \
    -rd gds_file=$build_dir/6_final.gds \
    -rd tech_file=$platform_dir/KLayout/asap7.lyt \
    -rd lef_files=[join [concat $tech_lef $cell_lefs $macro_lefs]] \
    -rd cell_gds=[join $cell_gds] \
    -rd black_boxes=[join $macro_names] \
    -r flow/def2gds.py >@ stdout 2>@ stderr
