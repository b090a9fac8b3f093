# ============================================================================
# tim_mode.tcl             TIM detection mode patch on the routed block
# ============================================================================
#
# Environment:
#   TIM_IN     release 1.1's final database (7_eco.odb)
#   TIM_PATCH  odb script that flow/eco_patch.py wrote
#   TIM_OUT    database to write: patched and legalized, not routed
#   TIM_NETS   nets whose pins the patch changed, for the routing session

source flow/setup.tcl
file mkdir $report_dir
set_thread_count 4

read_db $::env(TIM_IN)
set block [ord::get_db_block]

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# ----------------------------------------------------------------------------
# Start: every cell and its place
# ----------------------------------------------------------------------------

remove_fillers

set before [dict create]
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}

# Guides for every net, so that the incremental end routes only the patch
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.35
set_global_routing_layer_adjustment M4    0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -allow_congestion
global_route -start_incremental

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

source $::env(TIM_PATCH)

# ----------------------------------------------------------------------------
# New cells placed, every start cell locked
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        $inst setPlacementStatus [lindex [dict get $before $name] 3]
    }
}
check_placement
global_connect

global_route -end_incremental -allow_congestion

# ----------------------------------------------------------------------------
# Figures and changed nets
# ----------------------------------------------------------------------------

set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    lassign [dict get $before $name] master x y
    lassign [$inst getLocation] new_x new_y
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {$x != $new_x || $y != $new_y} { incr moved }
}
set removed 0
dict for {name data} $before {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}

set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        lappend changed $name
    }
}
dict for {name pins} $pins_before {
    if {[$block findNet $name] eq "NULL"} { lappend changed $name }
}
set file [open $::env(TIM_NETS) w]
puts -nonewline $file [join $changed "\n"]
close $file

set summary [format "TIM_MODE: %d cells added, %d removed, %d resized, %d moved; %d nets changed or removed" \
    $added $removed $resized $moved [llength $changed]]
puts $summary
set report [open $report_dir/tim_mode_patch_place.rpt w]
puts $report $summary
close $report
if {$moved > 0 || $resized > 0} {
    error "TIM_MODE: the patch moved or resized a start cell"
}

write_db $::env(TIM_OUT)
