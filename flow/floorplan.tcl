# ============================================================================
# floorplan.tcl            Core outline, rows, tracks and layers
# ============================================================================

source flow/setup.tcl
read_lefs
read_verilog $build_dir/1_synth.v
link_design $design

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline is frozen with the RTL, so that chip integration can place the
# block and its pins once. The core is 3065 sites by 472 rows, as derived
# from 54% utilization at 1.3:1 (specification, section 10.1).
set core_width  165.51
set core_height 127.44

# The margin is a multiple of both the row height and the M4 pitch (0.048),
# so rows and macro pins share one grid from the die origin
set margin 2.16
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# Starting utilization at that outline
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# A netlist outside 50% to 56% stops the flow rather than move the outline:
# below, the block wastes area; above, placement and repair lose their room.
set utilization 0.54
set utilization_min 0.50
set utilization_max 0.56
set aspect 1.3
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]
puts [format "floorplan: starting utilization %.1f%% (target %.0f%%, range %.0f%% to %.0f%%), aspect %.3f (target %.1f)" \
    [expr {100 * $start_utilization}] [expr {100 * $utilization}] \
    [expr {100 * $utilization_min}] [expr {100 * $utilization_max}] \
    [expr {$die_width / $die_height}] $aspect]
if {$start_utilization < $utilization_min || $start_utilization > $utilization_max} {
    error [format "floorplan: starting utilization %.1f%% lies outside %.0f%% to %.0f%% at the frozen outline" \
        [expr {100 * $start_utilization}] [expr {100 * $utilization_min}] [expr {100 * $utilization_max}]]
}

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site      asap7sc7p5t

# ----------------------------------------------------------------------------
# Tracks and layers
# ----------------------------------------------------------------------------

source $platform_dir/openRoad/make_tracks.tcl

# Signals route on M2 to M7 with pin access on M1; M8 and up belong to the chip
set_routing_layers -signal M2-M7 -clock M2-M7

write_db $build_dir/2_1_floorplan.odb
