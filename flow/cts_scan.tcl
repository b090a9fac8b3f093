# ============================================================================
# cts_scan.tcl             scan_clk delay ahead of the hclk tree
# ============================================================================

source flow/setup.tcl
set_thread_count 4

# The trees are matched where hold is tightest, so the fast corner alone
# is loaded. Both paths are built of the same SLVT cells and scale alike.
define_corners fast
foreach lib [corner_libs fast] {
    read_liberty $lib
}
read_db $build_dir/4_1_cts.odb
set ::clock_tree_built 1
# The capture mode has the same two trees on scan_clk. The shift mode's
# scan_en of 1 would stop OpenSTA's clock at every ICG of the kit.
read_sdc constraints/ohp_capture.sdc
set_layer_parasitics
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Registers of each tree
# ----------------------------------------------------------------------------

proc tree_clock_pins {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUFx* $master] || [string match ICG* $master]} {
                set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend found [sta::find_pin [$iterm getName]]
            }
        }
    }
    return $found
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "cts_scan: no scan_clk arrival at [get_full_name $pin]"
        }
        set sum [expr {$sum + $arrival}]
    }
    return [expr {$sum / [llength $pins]}]
}

set core_mux [$block findInst u_core_clock_mux.u_select]
set bus_mux  [$block findInst u_bus_clock_mux.u_select]
set core_pins [tree_clock_pins [[$core_mux findITerm Y] getNet]]
set bus_pins  [tree_clock_pins [[$bus_mux findITerm Y] getNet]]
if {[llength $core_pins] == 0 || [llength $bus_pins] == 0} {
    error "cts_scan: no registers below a clock mux ([llength $core_pins] core_clk, [llength $bus_pins] hclk)"
}

set core_mean [mean_arrival $core_pins]
set bus_mean  [mean_arrival $bus_pins]
puts [format "scan_clk at FF before: core_clk tree %.1f ps (%d registers), hclk tree %.1f ps (%d registers)" \
    $core_mean [llength $core_pins] $bus_mean [llength $bus_pins]]

# ----------------------------------------------------------------------------
# Delay chain on the hclk mux's scan input
# ----------------------------------------------------------------------------

# Under scan_clk the smaller hclk tree is clocked ahead of the core_clk tree,
# and every path between the trees then needs hold buffers in shift and
# capture. A chain of buffers on the mux's scan_clk input alone delays the
# hclk tree in the test modes and leaves its functional clock path as built.
set scan_pin [$bus_mux findITerm A1]
set scan_net [$scan_pin getNet]
lassign [$bus_mux getLocation] mux_x mux_y

proc build_delay {stages last} {
    global block scan_pin scan_net mux_x mux_y
    set chain {}
    set net $scan_net
    $scan_pin disconnect
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set cell [expr {$stage == $stages ? $last : "BUFx2_ASAP7_75t_SL"}]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] scan_clock_delay_$stage]
        $inst setLocation $mux_x $mux_y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block scan_clock_delay_net_$stage]
        $net setSigType CLOCK
        [$inst findITerm Y] connect $net
        lappend chain $inst $net
    }
    $scan_pin connect $net
    return $chain
}

proc remove_delay {chain} {
    global scan_pin scan_net
    $scan_pin disconnect
    foreach {inst net} $chain {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    $scan_pin connect $scan_net
}

proc estimate_delay {chain} {
    global scan_net
    est::estimate_parasitic_net [sta::find_net [$scan_net getName]]
    foreach {inst net} $chain {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
}

# The trees share nothing below the scan_clk input buffer, so the derates
# stay on every path between them in both directions, and matching their
# means alone pushes the core_clk to hclk paths under hold. Each chain is
# therefore judged by the hold deficit at FF against the repair's 5 ps
# margin, summed over every endpoint, and the smallest deficit is built.
set_clock_uncertainty -hold 15 [get_clocks scan_clk]

proc hold_deficit {} {
    return [expr {-[sta::total_negative_slack -corner fast -min]}]
}

set best [list [hold_deficit] 0 ""]
puts [format "scan_clk delay none: hold deficit %.1f ps" [lindex $best 0]]
foreach stages {1 2 3 4} {
    foreach last {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} {
        set chain [build_delay $stages $last]
        estimate_delay $chain
        set deficit [hold_deficit]
        set hclk_mean [mean_arrival $bus_pins]
        remove_delay $chain
        estimate_delay {}
        puts [format "scan_clk delay %d, last %s: hold deficit %.1f ps, hclk tree %.1f ps" \
            $stages $last $deficit $hclk_mean]
        if {$deficit < [lindex $best 0]} {
            set best [list $deficit $stages $last]
        }
    }
}

lassign $best deficit stages last
if {$stages > 0} {
    set chain [build_delay $stages $last]
    detailed_placement
    estimate_parasitics -placement

    # Supplies before dont_touch, since global_connect skips a cell that is
    # dont_touch (ODB-0383) and later stages would leave it unpowered
    global_connect
    foreach {inst net} $chain {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "cts_scan: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
        }
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
    }
    puts "scan_clk delay: $stages stages, last $last"
} else {
    puts "scan_clk delay: none, no chain lowers the hold deficit"
}

set core_mean [mean_arrival $core_pins]
set bus_mean  [mean_arrival $bus_pins]
puts [format "scan_clk at FF after: core_clk tree %.1f ps, hclk tree %.1f ps, difference %.1f ps" \
    $core_mean $bus_mean [expr {$core_mean - $bus_mean}]]
check_placement

write_db $build_dir/4_cts.odb
