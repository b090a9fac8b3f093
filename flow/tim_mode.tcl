# ============================================================================
# tim_mode.tcl             TIM detection mode patch on the routed block
# ============================================================================
#
# Environment:
#   TIM_IN     release 1.1's final database (7_eco.odb)
#   TIM_PATCH  odb script that flow/eco_patch.py wrote
#   TIM_OUT    database to write: patched and legalized, not routed
#   TIM_NETS   nets whose pins the patch changed, for the routing session
#   TIM_NETS_REWIRED  those of them that lost a pin, or are new or removed

source flow/setup.tcl
file mkdir $report_dir
set_thread_count 4

read_libraries
read_db $::env(TIM_IN)
set block [ord::get_db_block]
set_dont_use $dont_use_cells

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

proc legalize_new_cells {} {
    global before
    set block [ord::get_db_block]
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
}

legalize_new_cells

# ----------------------------------------------------------------------------
# Slew and fanout of the changed nets, by buffers
# ----------------------------------------------------------------------------

# A net that the patch reuses can reach a new load further away than its
# driver was sized for. In run tim-mode-03 the repair sessions sized such an
# AND4x1 up for slew, and the legalization of the larger cell moved it
# 0.054 um. Here every start cell and every unchanged net is dont_touch, so
# that repair_design buffers the changed nets and sizes no start cell. The
# hold repair of flow/eco_repair.tcl must run without these flags, since it
# inserts no buffer beside a dont_touch cell (RSZ-3009, run tim-mode-04).
set pins_now [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_now [$net getName] [net_pins $net]
}
set flagged_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend flagged_insts $inst
    }
}
set flagged_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [dict get $pins_now $name]} {
        $net setDoNotTouch 1
        lappend flagged_nets $net
    }
}

set ::clock_tree_built 1
source constraints/ohp_func.sdc
set_propagated_clock [all_clocks]
set_layer_parasitics
estimate_parasitics -placement
repair_design
foreach inst $flagged_insts { $inst setDoNotTouch 0 }
foreach net $flagged_nets { $net setDoNotTouch 0 }
legalize_new_cells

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

# Nets that only gained loads keep their extracted parasitics in the repair
# that follows, since the placement estimate of a routed net is a fraction
# of its extraction. The rest are estimated.
set rewired {}
foreach name $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [dict exists $pins_before $name]} {
        set pins [net_pins $net]
        set kept 1
        foreach pin [dict get $pins_before $name] {
            if {[lsearch -exact -sorted $pins $pin] < 0} { set kept 0 }
        }
        if {$kept} continue
    }
    lappend rewired $name
}
set file [open $::env(TIM_NETS_REWIRED) w]
puts -nonewline $file [join $rewired "\n"]
close $file

set summary [format "TIM_MODE: %d cells added, %d removed, %d resized, %d moved; %d nets changed or removed, %d of them rewired" \
    $added $removed $resized $moved [llength $changed] [llength $rewired]]
puts $summary
set report [open $report_dir/tim_mode_patch_place.rpt w]
puts $report $summary
close $report
if {$moved > 0 || $resized > 0} {
    error "TIM_MODE: the patch moved or resized a start cell"
}

write_db $::env(TIM_OUT)
