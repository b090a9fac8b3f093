# ============================================================================
# eco_repair.tcl           Routed-database repair, one mode a session
# ============================================================================
#
# Environment:
#   ECO_MODE         func, shift or capture: the mode whose SDC this session
#                    repairs
#   ECO_HOLD_MARGIN  hold margin in ps
#   ECO_IN           database to start from
#   ECO_SPEF         extracted parasitics of the routed layout, without the
#                    nets that an earlier session changed (flow/spef_drop.py)
#   ECO_NETS_IN      nets that earlier sessions of the round changed (optional)
#   ECO_OUT          database to write: repaired and legalized, not routed
#   ECO_NETS_OUT     every net changed so far in the round, for the routing
#                    session
#   ECO_ESTIMATE     global_routing or placement: the wire model of the nets
#                    that the repair changes
#
# OpenSTA holds one mode a session, so each mode is repaired in a session of
# its own and the routing session routes the changes of all three.

source flow/setup.tcl
file mkdir $report_dir
set_thread_count 4

set mode $::env(ECO_MODE)
if {$mode ni {func shift capture}} {
    error "ECO_MODE must be func, shift or capture"
}
set hold_margin $::env(ECO_HOLD_MARGIN)
set stage [file rootname [file tail $::env(ECO_OUT)]]

# Sign-off times the typical corner too, and some shift-mode hold paths were
# nearly as short there as at FF (run signoff-01), so the repair reads all
# three corners.
set corners {slow typical fast}
dict set corner_tag typical TT

read_libraries
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# The extracted SPEF times the database as it stands, for the summary before
# the repair.
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
source constraints/ohp_$mode.sdc
set_propagated_clock [all_clocks]

# scan_en is left free in the functional and shift modes, and sign-off
# holds it in each mode by the mode's own case analysis. In the functional
# mode the chains' shift paths then get hold repair as well. In the shift
# mode the D pins keep their hold checks: the Liberty of SDFHx1 gives D two
# hold checks conditioned on !SE and one with no condition, and with scan_en
# held at 1 this session timed no path into a scan flop's D pin, while
# sign-off times the unconditioned check (run signoff-01: 563 endpoints at
# FF). The capture mode keeps scan_en at 0, as sign-off times it.
if {$mode ne "capture"} {
    unset_case_analysis [get_ports scan_en]
}

proc timing_summary {name} {
    global corners report_dir
    set file $report_dir/$name.rpt
    set report [open $file w]
    foreach corner $corners {
        puts $report [format "%-5s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f" $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    }
    close $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    puts "$name:"
    puts [exec cat $file]
}

timing_summary ${stage}_before

# ----------------------------------------------------------------------------
# Cells and nets at the start
# ----------------------------------------------------------------------------

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]]
}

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

set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}

# ----------------------------------------------------------------------------
# Offset chains on the extracted wires
# ----------------------------------------------------------------------------

# Resized after the estimate below, the chains stopped repair_design with
# EST-0104 (inconsistent parasitics state), so they are trimmed first.
if {$mode eq "func"} {
    source flow/eco_offsets.tcl
    trim_offsets
}

# ----------------------------------------------------------------------------
# Legalize new and resized cells only
# ----------------------------------------------------------------------------

# Cells that the repair left as they were are locked, so that only new and
# resized cells move; they get their own status back afterwards. Where the
# new cells find no room that way, every cell may move.
proc legalize_changes {} {
    global before
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        }
    }
    set locked_failed [catch {detailed_placement}]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            $inst setPlacementStatus [lindex [dict get $before $name] 3]
        }
    }
    if {$locked_failed} {
        puts "ECO: legalization with unchanged cells locked failed, every cell may move"
        detailed_placement
    }
}

# ----------------------------------------------------------------------------
# Parasitics for the repair
# ----------------------------------------------------------------------------

# The repair times each net it touches from global routes, which a routed
# database does not keep, so the block is routed globally again with the
# global route stage's layers, after the fillers are gone; the SPEF read
# once more over that estimate times every net that no session has changed.
# With the fillers removed after the estimate instead, repair_design stopped
# with EST-0104 (inconsistent parasitics state).
set_layer_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.35
set_global_routing_layer_adjustment M4    0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -allow_congestion

# On a database that an ECO round has routed, repair_design stopped on a
# hold buffer's net whose global route reached one of its two pins
# (RSZ-0074), so later rounds estimate the nets they change from their
# placement; the global route still gives them their guides.
set estimate $::env(ECO_ESTIMATE)
if {$estimate ni {global_routing placement}} {
    error "ECO_ESTIMATE must be global_routing or placement"
}
estimate_parasitics -$estimate
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF)
}

# Reading the SPEF again drops the estimate of every net that it lacks,
# and those are the nets that earlier sessions of the round changed. They
# are estimated once more, since without their wire the capture session of
# run eco-04 found 594 hold endpoints under its margin that the shift
# session had left.
if {[info exists ::env(ECO_NETS_IN)]} {
    set file [open $::env(ECO_NETS_IN)]
    set estimated 0
    foreach name [split [string trim [read $file]] "\n"] {
        set net [sta::find_net $name]
        if {$name ne "" && $net ne "NULL"} {
            est::estimate_parasitic_net $net
            incr estimated
        }
    }
    close $file
    sta::delays_invalid
    puts "ECO: $estimated nets changed earlier in the round estimated again"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental
if {$mode eq "func"} {
    repair_design
    repair_timing -setup -setup_margin 0 -repair_tns 100
}

# Hold buffers stay under 7.5% of the cell area, half a point short of the
# limit of 8%
set cell_area 0.0
set cell_count 0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cell_count
    if {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
    if {[string match hold* [$inst getName]]} { incr hold_count }
}
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set hold_area [expr {[$hold_master getWidth] * [$hold_master getHeight]}]
set hold_left [expr {0.075 * $cell_area / $hold_area - $hold_count}]
set hold_percent [expr {max(0.0, 100.0 * $hold_left / $cell_count)}]
puts [format "ECO: %d hold buffers placed, %.2f%% of instances left" $hold_count $hold_percent]

repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_percent

# These guides only time the new nets, and the routing session routes the
# whole block globally again, so congestion here is no error (GRT-0116 after
# 211 new buffers at a 10 ps margin).
legalize_changes
global_route -end_incremental -allow_congestion
timing_summary ${stage}_after

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# A net changed if its pins differ from the start, or if it reaches a cell
# that is new, resized or moved; the routing session routes each again.
set changed [dict create]
if {[info exists ::env(ECO_NETS_IN)]} {
    set file [open $::env(ECO_NETS_IN)]
    foreach name [split [string trim [read $file]] "\n"] {
        if {$name ne ""} { dict set changed $name 1 }
    }
    close $file
}
set earlier [dict size $changed]
set cells_changed 0
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [lrange [dict get $before $name] 0 2] eq [list [[$inst getMaster] getName] $x $y]} continue
    incr cells_changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] 1 }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set changed $name 1
    }
}
# Nets that the repair removed are listed too, so that the next session
# reads no parasitics for them
dict for {name pins} $pins_before {
    if {[$block findNet $name] eq "NULL"} { dict set changed $name 1 }
}
set file [open $::env(ECO_NETS_OUT) w]
puts -nonewline $file [join [dict keys $changed] "\n"]
close $file
puts "ECO: $cells_changed cells new, resized or moved; [dict size $changed] nets changed or removed,\
    $earlier listed before"

write_db $::env(ECO_OUT)
