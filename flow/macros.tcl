# ============================================================================
# macros.tcl               Macro placement, channels, halos and taps
# ============================================================================

source flow/setup.tcl
read_db $build_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0     [ord::dbu_to_microns [$core xMin]]
set core_y0     [ord::dbu_to_microns [$core yMin]]
set core_width  [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

# ----------------------------------------------------------------------------
# Macros by master and half
# ----------------------------------------------------------------------------

set row_lo   {}
set row_hi   {}
set queue_lo {}
set queue_hi {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set half   [expr {[string match *_hi* [$inst getName]] ? "hi" : "lo"}]
    switch $master {
        fakeram_256x64  { lappend row_$half   $inst }
        fakeram7_256x32 { lappend queue_$half $inst }
    }
}
if {[llength $row_lo] != 4 || [llength $row_hi] != 4 || [llength $queue_lo] != 1 || [llength $queue_hi] != 1} {
    error "macros: expected four lo and four hi row-buffer macros and one queue macro of each half"
}

# Slots in name order
proc by_name {a b} {
    return [string compare [$a getName] [$b getName]]
}
set row_lo [lsort -command by_name $row_lo]
set row_hi [lsort -command by_name $row_hi]

proc signal_pins {inst} {
    set count 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            incr count
        }
    }
    return $count
}

proc snap {value grid} {
    return [expr {$grid * ceil($value / $grid - 1e-6)}]
}

set row_width   [ord::dbu_to_microns [[[lindex $row_lo 0] getMaster] getWidth]]
set row_height  [ord::dbu_to_microns [[[lindex $row_lo 0] getMaster] getHeight]]
set queue_width [ord::dbu_to_microns [[[lindex $queue_lo 0] getMaster] getWidth]]
set row_pins    [signal_pins [lindex $row_lo 0]]
set queue_pins  [signal_pins [lindex $queue_lo 0]]

# ----------------------------------------------------------------------------
# Channels and halos
# ----------------------------------------------------------------------------

# Every pin sits on the macro's west edge, so each pair faces its pins across
# a shared channel (lo mirrored, hi upright). The pins' nets leave along the
# channel on M3 (pitch 0.036) and M5 (0.048); half of those tracks are given
# to them, the rest to the grid, vias and the buffers that repair puts there.
set site_width     0.054
set tracks_per_um  [expr {0.5 * (1.0 / 0.036 + 1.0 / 0.048)}]
set pair_channel   [snap [expr {2 * $row_pins / $tracks_per_um}] $site_width]
set queue_channel  [snap [expr {2 * $queue_pins / $tracks_per_um}] $site_width]

set halo $macro_halo

# Pair: lo, channel, hi. Column gap: halo, queue lo, channel, queue hi, halo.
set pair_width  [snap [expr {2 * $row_width + $pair_channel}] $site_width]
set gap_width   [snap [expr {2 * $queue_width + $queue_channel + 2 * $halo}] $site_width]
set block_width [expr {2 * $pair_width + $gap_width}]

# The two rows of pairs share one halo; their channels line up into one
# corridor, and traffic across the block uses M6 over the macros
set block_height [expr {2 * $row_height + $halo}]

puts [format "macros: pair channel %.2f um (%d pins), queue channel %.2f um (%d pins)" \
    $pair_channel [expr {2 * $row_pins}] $queue_channel [expr {2 * $queue_pins}]]

# ----------------------------------------------------------------------------
# Bands around the block
# ----------------------------------------------------------------------------

# The block's origin is frozen with the outline: the north pins follow the
# queue macros, and chip integration places them once. At RTL freeze the free
# width was shared between the west and east bands, and the free height
# between the south band and the north strip, in proportion to the
# synthesized area of the units that sit there (specification, section 10.3).
# The origin lies on the site grid in x and on 2.16 um in y, where rows
# (0.27) and M4 tracks (0.048) meet, so every pin lands on a track.
set block_x [expr {541 * $site_width}]
set block_y [expr {18 * 2.16}]
if {$block_x - $halo < $core_x0 || $block_x + $block_width + $halo > $core_x0 + $core_width ||
    $block_y - $halo < $core_y0 || $block_y + $block_height + $halo > $core_y0 + $core_height} {
    error "macros: the frozen block origin leaves the block outside the core"
}

puts [format "macros: block %.2f x %.2f um at (%.2f, %.2f); west %.1f, east %.1f, south %.1f, north %.1f um" \
    $block_width $block_height $block_x $block_y \
    [expr {$block_x - $halo - $core_x0}] \
    [expr {$core_x0 + $core_width - $block_x - $block_width - $halo}] \
    [expr {$block_y - $halo - $core_y0}] \
    [expr {$core_y0 + $core_height - $block_y - $block_height - $halo}]]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Slots 0 and 1 take the west column, 2 and 3 the east, south row first
set north_y [snap [expr {$block_y + $row_height + $halo}] 2.16]
foreach slot {0 1 2 3} {
    set column [expr {$slot / 2}]
    set x [expr {$block_x + $column * ($pair_width + $gap_width)}]
    set y [expr {$slot % 2 ? $north_y : $block_y}]
    place_macro -macro_name [[lindex $row_lo $slot] getName] -location [list $x $y] -orientation MY
    set x [snap [expr {$x + $row_width + $pair_channel}] $site_width]
    place_macro -macro_name [[lindex $row_hi $slot] getName] -location [list $x $y] -orientation R0
}

# Queue macros face each other at the north end of the column gap
set x [snap [expr {$block_x + $pair_width + $halo}] $site_width]
place_macro -macro_name [[lindex $queue_lo 0] getName] -location [list $x $north_y] -orientation MY
set x [snap [expr {$x + $queue_width + $queue_channel}] $site_width]
place_macro -macro_name [[lindex $queue_hi 0] getName] -location [list $x $north_y] -orientation R0

foreach inst [concat $row_lo $row_hi $queue_lo $queue_hi] {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------------

# Global placement keeps out of the pin channels, which stay free for the
# pins' nets; without this they overflow at the channel mouths. The blockages
# are soft, so legalization can still put repair buffers there.
proc block_channel {west east} {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    create_blockage -soft -region [list \
        [ord::dbu_to_microns [$west_box xMax]] [ord::dbu_to_microns [$west_box yMin]] \
        [ord::dbu_to_microns [$east_box xMin]] [ord::dbu_to_microns [$east_box yMax]]]
}

foreach slot {0 1 2 3} {
    block_channel [lindex $row_lo $slot] [lindex $row_hi $slot]
}
block_channel [lindex $queue_lo 0] [lindex $queue_hi 0]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Rows are cut one halo around each macro; the tap cell doubles as end cap,
# so short rows beside the macros still have a tap
tapcell \
    -distance       25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   $halo \
    -halo_width_y   $halo

write_db $build_dir/2_2_macros.odb
