# ============================================================================
# scan_stitch.tcl          Eight scan chains stitched by location
# ============================================================================

source flow/setup.tcl
set_thread_count 4
read_libraries
read_db $build_dir/3_place_gp.odb
read_sdc constraints/ohp_func.sdc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------

proc domain_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

set core_flops [domain_flops core_clk]
set bus_flops  [domain_flops hclk]

set scan_count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_count
    }
}
if {[llength $core_flops] + [llength $bus_flops] != $scan_count} {
    error "scan_stitch: [expr {$scan_count - [llength $core_flops] - [llength $bus_flops]}] scan flops are on neither clock"
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# A flop whose D comes from a port or from a flop of the other clock, through
# nothing but buffers and inverters, and whose output feeds one register and
# nothing else, is taken as a first stage. No chain may end on one: its output
# would then also leave the block.
proc is_repeater {inst} {
    return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc is_first_stage {inst own_domain} {
    set net [[$inst findITerm D] getNet]
    set driver [net_driver $net]
    while {$driver ne "NULL" && [is_repeater $driver]} {
        set net [[$driver findITerm A] getNet]
        set driver [net_driver $net]
    }
    set crossing [expr {[llength [$net getBTerms]] > 0}]
    if {$driver ne "NULL" && [string match SDFH* [[$driver getMaster] getName]]
        && [lsearch -exact $own_domain $driver] < 0} {
        set crossing 1
    }

    set loads {}
    set pending [list [[$inst findITerm QN] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
                continue
            }
            if {[is_repeater [$iterm getInst]]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    if {[llength $loads] != 1} {
        return 0
    }
    set load [lindex $loads 0]
    set register [string match SDFH* [[[$load getInst] getMaster] getName]]
    return [expr {$crossing && $register && [[$load getMTerm] getName] eq "D"}]
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Each chain runs north through the west half of its strip and back south
# through the east half, in rows of 2.7 um taken in alternate directions,
# so that it starts and ends beside the scan ports on the south edge
proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc serpentine {flops northward} {
    set band 2.7
    set keyed {}
    foreach inst $flops {
        lassign [location $inst] x y
        set row [expr {int(floor($y / $band))}]
        lappend keyed [list $row $x $inst]
    }
    set rows [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]]
    if {!$northward} {
        set rows [lreverse $rows]
    }
    set order {}
    set eastward 1
    foreach row $rows {
        set members [lsearch -all -inline -index 0 -integer $keyed $row]
        set members [lsort -real -index 1 [expr {$eastward ? "-increasing" : "-decreasing"}] $members]
        foreach entry $members {
            lappend order [lindex $entry 2]
        }
        set eastward [expr {!$eastward}]
    }
    return $order
}

proc chain_order {flops} {
    set by_x [lsort -real -index 0 [lmap inst $flops {list [lindex [location $inst] 0] $inst}]]
    set half [expr {[llength $by_x] / 2}]
    set west [lmap entry [lrange $by_x 0 [expr {$half - 1}]] {lindex $entry 1}]
    set east [lmap entry [lrange $by_x $half end] {lindex $entry 1}]
    return [concat [serpentine $west 1] [serpentine $east 0]]
}

# Seven core_clk chains over seven strips from west to east, one hclk chain
set core_by_x [lsort -real -index 0 [lmap inst $core_flops {list [lindex [location $inst] 0] $inst}]]
set core_chains 7
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core_by_x] / $core_chains}]
    set last  [expr {($chain + 1) * [llength $core_by_x] / $core_chains - 1}]
    lappend chains [list core_clk [chain_order [lmap entry [lrange $core_by_x $first $last] {lindex $entry 1}]]]
}
lappend chains [list hclk [chain_order $bus_flops]]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set tie_net [$block findNet scan_tie_low]
set report [open $report_dir/3_scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s  %s" chain clock length "head ... tail"]

set index 0
foreach entry $chains {
    lassign $entry clock flops

    # Move first stages off the tail to the head of the chain
    set own [expr {$clock eq "core_clk" ? $core_flops : $bus_flops}]
    set moved 0
    while {[is_first_stage [lindex $flops end] $own] && $moved < [llength $flops]} {
        set flops [concat [lrange $flops end end] [lrange $flops 0 end-1]]
        incr moved
    }

    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
    }
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $previous
        }
    }

    # The scan output leaves its tie and follows the tail. Synthesis named
    # the tie-low net after scan_out[0], and the queue macros' spare write
    # data stay on it, so it takes a name of its own: a netlist writer would
    # otherwise join it to the port again.
    set tie [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tie ne "NULL" && [$tie getName] eq [$scan_out getName]} {
        $tie rename "[regsub -all {[^A-Za-z0-9_]+} [$tie getName] _]tie"
        puts "scan_stitch: tie-low net [$scan_out getName] renamed [$tie getName]"
    }

    puts $report [format "%-6d %-9s %7d  %s ... %s" $index $clock [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr index
}
close $report

# ----------------------------------------------------------------------------
# Ties no longer needed
# ----------------------------------------------------------------------------

foreach net [list $tie_net] {
    if {[llength [$net getITerms]] > 1} {
        error "scan_stitch: [expr {[llength [$net getITerms]] - 1}] scan inputs are still tied"
    }
}
odb::dbInst_destroy [$block findInst scan_tie]
odb::dbNet_destroy $tie_net

foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}

write_db $build_dir/3_stitch.odb
