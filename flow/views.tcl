# ============================================================================
# views.tcl                Hand-off views of one corner a session
# ============================================================================

source flow/setup.tcl
set_thread_count 4

# Each corner is written in a session of its own: with several corners
# loaded, every timing view gets the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
dict set corner_tag typical TT
if {![dict exists $corner_tag $corner]} {
    error "VIEW_CORNER must be one of [dict keys $corner_tag]"
}
set view_dir $build_dir/views
if {[info exists ::env(VIEW_DIR)]} { set view_dir $::env(VIEW_DIR) }
set work_dir $build_dir/views_work
if {[info exists ::env(VIEW_WORK)]} { set work_dir $::env(VIEW_WORK) }
file mkdir $view_dir $work_dir

foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $build_dir/7_eco.odb

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner reads the SPEF
# that the ECO stage extracted
read_spef $build_dir/7_eco.spef
if {$corner eq "slow"} {
    file copy -force $build_dir/7_eco.spef $view_dir/$design.spef
}

# ----------------------------------------------------------------------------
# Constraints for the timing view
# ----------------------------------------------------------------------------

# The view is written from copies of the SDC without set_driving_cell: the
# port's driver would otherwise be counted into every arc of the view. The
# driver is set in ohp_common.sdc, which the functional SDC sources.
proc copy_without_driver {source target {replace {}}} {
    set file [open $source]
    set text [string map {"\\\n" " "} [read $file]]
    close $file
    set file [open $target w]
    foreach line [split $text "\n"] {
        if {[regexp {^\s*set_driving_cell\M} $line]} continue
        puts $file [string map $replace $line]
    }
    close $file
}
set view_common $work_dir/views_${corner}_common.sdc
set view_sdc $work_dir/views_${corner}_func.sdc
copy_without_driver constraints/ohp_common.sdc $view_common
copy_without_driver constraints/ohp_func.sdc $view_sdc [list constraints/ohp_common.sdc $view_common]

set ::clock_tree_built 1
source $view_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner -cell_name $design \
    $view_dir/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract and netlist, once with the slow corner
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $view_dir/$design.v
}

# Constraints for the chip team are written by flow/handoff_sdc.tcl, because
# copies of constraints/*.sdc would source the sign-off helper.
