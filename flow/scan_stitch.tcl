# ============================================================================
# scan_stitch.tcl          Eight scan chains stitched by clock-gate bank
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
# Order by clock-gate bank
# ----------------------------------------------------------------------------

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# The flops of one bank in rows taken in alternate directions. The row
# height follows the bank's density, so that a sparse bank is not crossed
# in many thin rows. The corner to start from is the one nearest the tail
# of the chain so far.
proc serpentine {flops from} {
    set xs [lmap inst $flops {lindex [location $inst] 0}]
    set ys [lmap inst $flops {lindex [location $inst] 1}]
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set y_max [tcl::mathfunc::max {*}$ys]
    set spacing [expr {sqrt(($x_max - $x_min + 1.0) * ($y_max - $y_min + 1.0) / [llength $flops])}]
    set band [expr {min(max($spacing, 1.08), 16.2)}]

    lassign $from from_x from_y
    set northward [expr {abs($from_y - $y_min) <= abs($from_y - $y_max)}]
    set eastward  [expr {abs($from_x - $x_min) <= abs($from_x - $x_max)}]

    set keyed {}
    foreach inst $flops x $xs y $ys {
        lappend keyed [list [expr {int(floor(($y - $y_min) / $band))}] $x $inst]
    }
    set rows [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]]
    if {!$northward} {
        set rows [lreverse $rows]
    }
    set order {}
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

proc centre {flops} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $flops {
        lassign [location $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
}

# A bank is the set of flops on one clock net: a clock gate's output, or
# the clock mux's output for the free flops. The tree builder gives each
# bank a tree of its own, so a chain that steps from one bank to another
# meets the two trees' difference and its derate. Each chain therefore
# takes the banks of its domain one after another, each bank in one run,
# and the nearest bank comes next, starting beside the scan ports.
proc domain_order {flops start} {
    global scheduled
    set banks [dict create]
    foreach inst $flops {
        if {[dict exists $scheduled [$inst getName]]} {
            dict lappend banks [dict get $scheduled [$inst getName]] $inst
        } else {
            dict lappend banks [[[$inst findITerm CLK] getNet] getName] $inst
        }
    }
    set order {}
    set tail $start
    while {[dict size $banks] > 0} {
        set best ""
        dict for {name members} $banks {
            lassign [centre $members] x y
            set distance [expr {abs($x - [lindex $tail 0]) + abs($y - [lindex $tail 1])}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $name]
            }
        }
        set name [lindex $best 1]
        set run [serpentine [dict get $banks $name] $tail]
        set order [concat $order $run]
        set tail [location [lindex $run end]]
        dict unset banks $name
    }
    return $order
}

# The domain's order cut into chains of equal length
proc split_chains {clock order count} {
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * [llength $order] / $count}]
        set last  [expr {($chain + 1) * [llength $order] / $count - 1}]
        lappend chains [list $clock [lrange $order $first $last]]
    }
    return $chains
}

# Flops with a scheduled clock offset leave their leaves for the offset's
# buffers, so each group of the skew schedule is a bank of its own
package require csv
set scheduled [dict create]
set file [open flow/skew_schedule.csv]
gets $file
while {[gets $file line] >= 0} {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    lassign [csv::split $line] group query
    foreach pin [eval $query] {
        dict set scheduled [[[sta::sta_to_db_pin $pin] getInst] getName] "schedule $group"
    }
}
close $file

set sum_x 0.0
set sum_y 0.0
for {set index 0} {$index < 8} {incr index} {
    lassign [[$block findBTerm "scan_in\[$index\]"] getFirstPinLocation] found x y
    set sum_x [expr {$sum_x + [ord::dbu_to_microns $x]}]
    set sum_y [expr {$sum_y + [ord::dbu_to_microns $y]}]
}
set ports [list [expr {$sum_x / 8}] [expr {$sum_y / 8}]]

# Eight scan ports over 8,568 flops allow about 1,071 a chain: six chains
# on core_clk and two on hclk, so that no chain crosses a domain and no
# lockup latch is needed
set chains [concat [split_chains core_clk [domain_order $core_flops $ports] 6] \
                   [split_chains hclk [domain_order $bus_flops $ports] 2]]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set tie_net [$block findNet scan_tie_low]
set report [open $report_dir/3_scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s %6s %10s  %s" chain clock length banks crossings "head ... tail"]

set index 0
foreach entry $chains {
    lassign $entry clock flops

    # A first stage at the tail changes places with the nearest flop before
    # it that is not one, which keeps the tail's bank in one run
    set own [expr {$clock eq "core_clk" ? $core_flops : $bus_flops}]
    set tail [expr {[llength $flops] - 1}]
    if {[is_first_stage [lindex $flops $tail] $own]} {
        set swap [expr {$tail - 1}]
        while {$swap >= 0 && [is_first_stage [lindex $flops $swap] $own]} {
            incr swap -1
        }
        if {$swap < 0} {
            error "scan_stitch: chain $index holds only first stages"
        }
        set moved [lindex $flops $tail]
        lset flops $tail [lindex $flops $swap]
        lset flops $swap $moved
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

    set crossings 0
    set banks [dict create]
    set previous_bank ""
    foreach inst $flops {
        set bank [[[$inst findITerm CLK] getNet] getName]
        if {$previous_bank ne "" && $bank ne $previous_bank} {
            incr crossings
        }
        dict set banks $bank 1
        set previous_bank $bank
    }
    puts $report [format "%-6d %-9s %7d %6d %10d  %s ... %s" $index $clock [llength $flops] \
        [dict size $banks] $crossings [[lindex $flops 0] getName] [[lindex $flops end] getName]]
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
