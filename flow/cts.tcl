# ============================================================================
# cts.tcl                  Clock trees, skew schedule and timing repair
# ============================================================================

source flow/setup.tcl
file mkdir $report_dir
set_thread_count 4
read_libraries
read_db $build_dir/3_place.odb
set sdc_file constraints/ohp_func.sdc
source $sdc_file
set_layer_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# The platform estimates every clock wire at 51 ohm/um, which is M1's. The
# tree is routed on M4 and above, and M5 (19 ohm/um) stands for it.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Clock tree helpers
# ----------------------------------------------------------------------------

proc sta_pin {iterm} {
    return [sta::find_pin [$iterm getName]]
}

proc arrival {iterm} {
    return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Buffers of the tree, but not those of the offsets hung on it
proc is_tree_buffer {inst} {
    return [expr {[string match BUFx* [[$inst getMaster] getName]] && ![string match offset_* [$inst getName]]}]
}

proc tree_root {net} {
    set driver [driver_of $net]
    while {$driver ne "NULL" && [is_tree_buffer [$driver getInst]]} {
        set input [[$driver getInst] findITerm A]
        if {[$input getNet] eq "NULL"} break
        set net [$input getNet]
        set driver [driver_of $net]
    }
    return $net
}

# Every net of one tree below its root, with the arrival and place of its
# driver. Clock gates end the walk, since their branches run apart.
proc tree_nets {root} {
    set found {}
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            lassign [$driver getAvgXY] ok x y
            lappend found [list $net [arrival $driver] $x $y]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![is_tree_buffer $inst]} continue
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
    return $found
}

proc clock_of {net} {
    foreach iterm [$net getITerms] {
        set clocks [get_property [sta_pin $iterm] clocks]
        if {[llength $clocks] > 0} { return [get_name [lindex $clocks 0]] }
    }
    error "no clock reaches net [$net getName]"
}

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# Left on, the macros get a tree of their own, clocked far ahead of the
# flops. Their clock pins are taken off here and hung on the register tree
# once it is built, at the arrival that the skew schedule asks for.
set detached [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![sta::is_clock [sta_pin $iterm]]} continue
        dict set detached [$iterm getName] [list $iterm $net]
    }
}
dict for {name entry} $detached {
    [lindex $entry 0] disconnect
}
puts "Macro clock pins taken off the tree: [dict size $detached]"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The insertion delay of core_clk is held to 350 ps, and with LVT buffers
# and gates the tree came to 400. The clock path is therefore built of SLVT
# cells: each clock port's first gate (the clock mux, which synthesis maps
# to an AO21x1) becomes its strongest SLVT twin, the clock gates their SLVT
# twins of the same drive, and the tree SLVT buffers. These are about 4% of
# the cells, well inside the SLVT share of 35%.
set db [ord::get_db]
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
            set inst [$iterm getInst]
            if {![regexp {^([A-Z0-9]+)x[0-9p]+f?_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] -> function]} continue
            set pattern [format {^%sx(\d+)f?_ASAP7_75t_SL$} $function]
            set strongest ""
            set drive 0
            foreach lib [$db getLibs] {
                foreach master [$lib getMasters] {
                    if {[regexp $pattern [$master getName] -> size] && $size > $drive} {
                        set strongest $master
                        set drive $size
                    }
                }
            }
            if {$strongest ne ""} { $inst swapMaster $strongest }
        }
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_L$} [[$inst getMaster] getName] -> gate]} {
        $inst swapMaster [$db findMaster ${gate}_ASAP7_75t_SL]
    }
}

repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list BUFx12_ASAP7_75t_SL \
    -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_latency > $report_dir/4_cts_latency_tree.rpt

# ----------------------------------------------------------------------------
# Delay buffers taken out again
# ----------------------------------------------------------------------------

# The tree builder balances the free flops against the gated branches by
# its own estimate and puts delay buffers (delaybuf_*) ahead of the free
# flops. Placed and estimated, these came out 50 ps later than the gated
# flops, so a delay buffer is taken out wherever that brings the flops below
# it nearer the mean of their clock's other flops.
proc flops_below {inst} {
    set found {}
    set queue [list [[$inst findITerm Y] getNet]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match BUFx* $master] || [string match ICG* $master]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            } elseif {[string match *DF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend found [$iterm getName]
            }
        }
    }
    return $found
}

proc remove_delay_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    est::estimate_parasitic_net [sta::find_net [$input getName]]
}

proc balance_delay_buffers {} {
    set block [ord::get_db_block]
    while {1} {
        set arrivals [dict create]
        foreach clock [all_clocks] {
            foreach pin [all_registers -clock $clock -clock_pins] {
                dict set arrivals [[sta::sta_to_db_pin $pin] getName] \
                    [list [get_name $clock] [get_property $pin arrival_max_rise]]
            }
        }
        set best {}
        foreach inst [$block getInsts] {
            if {![string match delaybuf_* [$inst getName]]} continue
            set below [flops_below $inst]
            if {[llength $below] == 0} continue
            set clock [lindex [dict get $arrivals [lindex $below 0]] 0]
            set sum_below 0.0
            foreach name $below {
                set sum_below [expr {$sum_below + [lindex [dict get $arrivals $name] 1]}]
            }
            set sum_clock 0.0
            set count_clock 0
            dict for {name entry} $arrivals {
                lassign $entry other value
                if {$other ne $clock} continue
                set sum_clock [expr {$sum_clock + $value}]
                incr count_clock
            }
            set count_rest [expr {$count_clock - [llength $below]}]
            if {$count_rest <= 0} continue
            set mean_below [expr {$sum_below / [llength $below]}]
            set mean_rest [expr {($sum_clock - $sum_below) / $count_rest}]
            set delay [expr {[get_property [sta::find_pin [$inst getName]/Y] arrival_max_rise] -
                             [get_property [sta::find_pin [$inst getName]/A] arrival_max_rise]}]
            set gain [expr {abs($mean_below - $mean_rest) - abs($mean_below - $delay - $mean_rest)}]
            if {$gain > 2.0 && ($best eq "" || $gain > [lindex $best 0])} {
                set best [list $gain $inst $mean_below $mean_rest [llength $below]]
            }
        }
        if {$best eq ""} break
        lassign $best gain inst mean_below mean_rest count
        puts [format "Delay buffer %s out: %d flops at %.1f ps against %.1f ps" \
            [$inst getName] $count $mean_below $mean_rest]
        remove_delay_buffer $inst
    }
}

balance_delay_buffers

# ----------------------------------------------------------------------------
# Skew schedule
# ----------------------------------------------------------------------------

# Columns: group, pins (a Tcl query), offset_ps (negative is early) and
# reason. A field that holds commas or quotes is quoted as in any CSV.
proc csv_fields {line} {
    set fields {}
    set field ""
    set quoted 0
    for {set i 0} {$i < [string length $line]} {incr i} {
        set char [string index $line $i]
        if {$quoted && $char eq "\"" && [string index $line $i+1] eq "\""} {
            append field "\""
            incr i
        } elseif {$char eq "\""} {
            set quoted [expr {!$quoted}]
        } elseif {$char eq "," && !$quoted} {
            lappend fields [string trim $field]
            set field ""
        } else {
            append field $char
        }
    }
    if {$quoted} { error "unbalanced quotes in line: $line" }
    lappend fields [string trim $field]
    return $fields
}

set schedule {}
set scheduled [dict create]
set file [open flow/skew_schedule.csv]
set header [csv_fields [gets $file]]
if {[lrange $header 0 3] ne {group pins offset_ps reason}} {
    error "skew_schedule.csv: header is not group,pins,offset_ps,reason"
}
while {[gets $file line] >= 0} {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    lassign [csv_fields $line] group query offset
    if {![string is double -strict $offset]} {
        error "skew_schedule.csv: no offset in line: $line"
    }
    set iterms {}
    foreach pin [eval $query] {
        lappend iterms [sta::sta_to_db_pin $pin]
        dict set scheduled [[sta::sta_to_db_pin $pin] getName] $group
    }
    if {[llength $iterms] == 0} {
        error "skew_schedule.csv: group $group matches no pin"
    }
    lappend schedule [list $group $iterms $offset]
}
close $file

# Macros that the schedule leaves out join the tree at the flops' mean
dict for {name entry} $detached {
    if {![dict exists $scheduled $name]} {
        lappend schedule [list unscheduled [list [lindex $entry 0]] 0.0]
        dict set scheduled $name unscheduled
    }
}

# Mean arrival of each clock's flops without an offset, the reference of
# every offset
proc flop_means {} {
    global scheduled
    set means [dict create]
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
        set sum 0.0
        set count 0
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[dict exists $scheduled [[sta::sta_to_db_pin $pin] getName]]} continue
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            incr count
        }
        if {$count > 0} { dict set means $clock [expr {$sum / $count}] }
    }
    return $means
}

# ----------------------------------------------------------------------------
# Offset helpers
# ----------------------------------------------------------------------------

# Pins of one group that sit together: each macro alone, flops by the leaf
# net that drove them, at most 16 a cluster.
proc clusters_of {iterms} {
    set by_net [dict create]
    foreach iterm $iterms {
        if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
            dict lappend by_net [$iterm getName] $iterm
        } else {
            dict lappend by_net [[$iterm getNet] getName] $iterm
        }
    }
    set clusters {}
    dict for {key members} $by_net {
        for {set i 0} {$i < [llength $members]} {incr i 16} {
            lappend clusters [lrange $members $i [expr {$i + 15}]]
        }
    }
    return $clusters
}

# Place for a cluster's buffers: the centre of its pins, or for a macro
# pin a point 2 um outside the macro's edge on the pin's side.
proc cluster_place {iterms} {
    set margin [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set inst [[lindex $iterms 0] getInst]
    if {[[$inst getMaster] isBlock]} {
        lassign [[lindex $iterms 0] getAvgXY] ok x y
        set box [$inst getBBox]
        if {$x < ([$box xMin] + [$box xMax]) / 2} {
            set x [expr {[$box xMin] - $margin}]
        } else {
            set x [expr {[$box xMax] + $margin}]
        }
        return [list $x $y]
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# A chain of buffers from a tree net to the cluster's pins. The last stage's
# drive trims the arrival by a few picoseconds. The first stage sits at the
# tree net's driver: placed at the cluster, it drew the tree net out to it,
# and that wire slowed every flop below the net, by up to 29 ps on a trunk.
# A tree net whose driver lies further than near_tap from the cluster gets
# two stages at least, so that the long wire drives only the last stage's
# input. Driving a macro's 25 fF clock pin at the end of up to 72 um, one
# stage came up to 30 ps off on the routed tree, and a BUFx2 gave its flops
# 85 ps of clock slew at TT (first ECO of run candidate-06).
set near_tap 20
proc build_chain {name source stages last iterms place} {
    set block [ord::get_db_block]
    lassign $place x y
    lassign [[driver_of $source] getAvgXY] ok tap_x tap_y
    set chain {}
    set net $source
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set cell [expr {$stage == $stages ? $last : "BUFx4_ASAP7_75t_L"}]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_$stage]
        if {$stage == 1} {
            $inst setLocation $tap_x $tap_y
        } else {
            $inst setLocation $x $y
        }
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_net_$stage]
        $net setSigType CLOCK
        [$inst findITerm Y] connect $net
        lappend chain $inst $net
    }
    foreach iterm $iterms {
        $iterm connect $net
    }
    return $chain
}

proc remove_chain {chain iterms} {
    foreach iterm $iterms {
        $iterm disconnect
    }
    foreach {inst net} $chain {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

proc estimate_chain {source chain} {
    est::estimate_parasitic_net [sta::find_net [$source getName]]
    foreach {inst net} $chain {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
}

# Mean arrival at the cluster's pins through a trial chain, which is then
# taken down again. Only the nets that the chain touches are estimated anew.
proc try_chain {name source stages last iterms place} {
    set chain [build_chain ${name}_try $source $stages $last $iterms $place]
    estimate_chain $source $chain
    set reached 0.0
    foreach iterm $iterms {
        set reached [expr {$reached + [arrival $iterm]}]
    }
    remove_chain $chain $iterms
    estimate_chain $source {}
    return [expr {$reached / [llength $iterms]}]
}

# Hang a cluster on the tree net and number of buffer stages whose arrival
# comes nearest the target. Tree nets within 60 um are taken first, and
# farther ones only when none of those comes within 10 ps. A stage is first
# taken as 30 ps and then as measured, for at most three tries, after which
# the last stage's drive is varied. The best try is built for good.
proc hang_cluster {name iterms candidates target} {
    global near_tap
    set place [cluster_place $iterms]
    lassign $place px py
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set stage_delay 30.0
    set results {}
    set tried {}
    for {set try 0} {$try < 3} {incr try} {
        set choice {}
        foreach reach {60 120 240 100000} {
            foreach candidate $candidates {
                lassign $candidate net net_arrival x y
                set distance [expr {abs($x - $px) + abs($y - $py)}]
                if {$distance > $reach * $dbu} continue
                set fewest [expr {$distance > $near_tap * $dbu ? 2 : 1}]
                for {set stages $fewest} {$stages <= 3} {incr stages} {
                    if {[list $net $stages] in $tried} continue
                    set estimate [expr {abs($net_arrival + $stages * $stage_delay - $target)}]
                    if {$choice eq "" || $estimate < [lindex $choice 0]} {
                        set choice [list $estimate $net $net_arrival $stages]
                    }
                }
            }
            if {$choice ne "" && [lindex $choice 0] <= 10.0} break
        }
        if {$choice eq ""} break
        lassign $choice estimate net net_arrival stages
        lappend tried [list $net $stages]
        set reached [try_chain $name $net $stages BUFx4_ASAP7_75t_L $iterms $place]
        set error [expr {abs($reached - $target)}]
        lappend results [list $error $net $stages BUFx4_ASAP7_75t_L]
        if {$error <= 5.0} break
        set stage_delay [expr {($reached - $net_arrival) / $stages}]
    }
    set results [lsort -real -index 0 $results]
    if {[lindex $results 0 0] > 5.0} {
        lassign [lindex $results 0] error net stages
        foreach last {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L} {
            set reached [try_chain $name $net $stages $last $iterms $place]
            lappend results [list [expr {abs($reached - $target)}] $net $stages $last]
        }
        set results [lsort -real -index 0 $results]
    }
    lassign [lindex $results 0] error net stages last
    set chain [build_chain $name $net $stages $last $iterms $place]
    estimate_chain $net $chain
    return $error
}

# ----------------------------------------------------------------------------
# Port registers at their mean
# ----------------------------------------------------------------------------

# Sign-off holds each clock's port registers within 5% of its period of
# their mean arrival (specification, section 13). The tree builder can feed
# a far corner's leaves through one long-wire buffer, and every register on
# those leaves is then late. Such a port register has to come back before
# the first hold repair, which would otherwise buffer its port path for the
# late clock. Port registers further than port_tolerance from their clock's
# port-register mean are therefore hung as offsets at that mean, and the
# clusters' settling below keeps them there through the repairs.
set port_tolerance 25.0

# Registers that a port reaches, or that reach a port, through logic alone.
# The scan controls are held by case analysis in every mode and the reset
# reaches only its synchronizer; the clock ports are the trees themselves.
set port_skip {core_clk hclk scan_clk scan_en scan_mode core_rst_n}

proc is_register {master} {
    return [regexp {^(SDF|DFF)} [$master getName]]
}

proc port_register_pins {} {
    global port_skip
    set found [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getName] in $port_skip || [$bterm getNet] eq "NULL"} continue
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set queue [list [$bterm getNet]]
        set seen [dict create]
        while {[llength $queue] > 0} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [$iterm isOutputSignal] != !$forward} continue
                if {[is_register $master]} {
                    dict set found [$inst findITerm CLK] 1
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[$other getNet] eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
                    if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
                        lappend queue [$other getNet]
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

# Port registers by clock, with their mean and their worst distance from it
proc port_register_spread {pins} {
    set by_clock [dict create]
    foreach iterm $pins {
        if {[$iterm getNet] eq "NULL"} continue
        dict lappend by_clock [clock_of [$iterm getNet]] $iterm
    }
    set spread [dict create]
    dict for {clock iterms} $by_clock {
        set sum 0.0
        foreach iterm $iterms { set sum [expr {$sum + [arrival $iterm]}] }
        set mean [expr {$sum / [llength $iterms]}]
        set worst 0.0
        set worst_pin ""
        foreach iterm $iterms {
            set distance [expr {[arrival $iterm] - $mean}]
            if {abs($distance) > abs($worst)} {
                set worst $distance
                set worst_pin [$iterm getName]
            }
        }
        dict set spread $clock [list $iterms $mean $worst $worst_pin]
    }
    return $spread
}

set port_pins [port_register_pins]
set port_spread [port_register_spread $port_pins]
set means_now [flop_means]
dict for {clock entry} $port_spread {
    lassign $entry iterms mean worst worst_pin
    puts [format "Port registers of %s: %d, mean %.1f ps, worst %+.1f ps (%s)" \
        $clock [llength $iterms] $mean $worst $worst_pin]
    set far {}
    foreach iterm $iterms {
        if {[dict exists $scheduled [$iterm getName]]} continue
        if {abs([arrival $iterm] - $mean) > $port_tolerance} { lappend far $iterm }
    }
    if {[llength $far] == 0} continue
    # The target is the port registers' mean, as an offset from the mean
    # of the flops that keep their place on the tree
    set offset [expr {$mean - [dict get $means_now $clock]}]
    foreach iterm $far { dict set scheduled [$iterm getName] port_$clock }
    lappend schedule [list port_$clock $far $offset]
    puts [format "Port registers of %s hung at their mean: %d, at %+.1f ps from the flops' mean" \
        $clock [llength $far] $offset]
}

# ----------------------------------------------------------------------------
# Offsets and macro clock pins on the tree
# ----------------------------------------------------------------------------

set clusters {}
foreach row $schedule {
    lassign $row group iterms offset
    foreach cluster [clusters_of $iterms] {
        set first [lindex $cluster 0]
        if {[dict exists $detached [$first getName]]} {
            set root [lindex [dict get $detached [$first getName]] 1]
        } else {
            set root [tree_root [$first getNet]]
        }
        lappend clusters [list offset_${group}_[llength $clusters] $group $cluster $root $offset]
    }
}

proc cluster_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [arrival $iterm]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

# Hangs every cluster whose arrival is further from its target than the
# tolerance, taking down the chain that it had. Tree nets are read before
# any pin moves.
proc hang_clusters {tolerance} {
    global clusters
    set block [ord::get_db_block]
    set means [flop_means]
    set hung 0
    set candidates [dict create]
    foreach entry $clusters {
        lassign $entry name group cluster root offset
        if {![dict exists $candidates $root]} { dict set candidates $root [tree_nets $root] }
    }
    foreach entry $clusters {
        lassign $entry name group cluster root offset
        set target [expr {[dict get $means [clock_of $root]] + $offset}]
        if {[[lindex $cluster 0] getNet] ne "NULL" &&
            abs([cluster_arrival $cluster] - $target) <= $tolerance} continue
        foreach iterm $cluster {
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        }
        for {set stage 1} {$stage <= 3} {incr stage} {
            set inst [$block findInst ${name}_$stage]
            if {$inst ne "NULL"} {
                odb::dbNet_destroy [[$inst findITerm Y] getNet]
                odb::dbInst_destroy $inst
            }
        }
        set error [hang_cluster $name $cluster [dict get $candidates $root] $target]
        puts [format "Offset %-12s %-48s target %6.1f ps, off by %5.1f ps" \
            $group [[lindex $cluster 0] getName] $target $error]
        incr hung
    }
    return $hung
}

# Legalization moves the new buffers, so clusters that it pushed more than
# 8 ps off their target are hung again until none is. The offsets' buffers
# are then fixed, so that later repairs leave them where they are.
proc settle_clusters {} {
    for {set round 0} {$round < 4} {incr round} {
        detailed_placement
        estimate_parasitics -placement
        if {[hang_clusters 8.0] == 0} break
    }
    if {$round == 4} {
        detailed_placement
        estimate_parasitics -placement
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match offset_* [$inst getName]]} { $inst setPlacementStatus FIRM }
    }
}

# The clusters are hung by reading clock-pin arrivals between netlist edits.
# With common path pessimism removal on, OpenSTA's incremental update after
# such edits can stop with a segmentation fault (ArrivalVisitor::
# pruneCrprArrivals); pessimism removal changes slack, not the arrival at a
# clock pin, so it is off while the clusters are hung and settled.
set ::sta_crpr_enabled 0
hang_clusters 0.0
settle_clusters
set ::sta_crpr_enabled 1

puts "Mean flop arrival: [flop_means]"

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival once it exists
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Shift paths get hold repair as well: the flow leaves scan_en free, and
# sign-off holds it in each mode by the modes' own case analysis.
unset_case_analysis [get_ports scan_en]

# With scan_en free, its net reaches every scan flop and clock gate from one
# input buffer, so its buffer tree is built here. Left to the global route
# stage, that one net takes the repair over half an hour.
repair_design

# ----------------------------------------------------------------------------
# Timing repair, slow and fast corners
# ----------------------------------------------------------------------------

proc is_logic {master} {
    if {[$master getType] ne "CORE"} { return 0 }
    return [expr {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]}]
}

# SLVT is barred from repair once its share nears the limit of 35%
proc limit_slvt {} {
    set slvt 0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_logic [$inst getMaster]]} continue
        incr cells
        if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt }
    }
    set share [expr {100.0 * $slvt / $cells}]
    puts [format "SLVT share %.1f%% of %d cells" $share $cells]
    if {$share > 32.0} { set_dont_use [get_lib_cells *_ASAP7_75t_SL] }
}

limit_slvt
repair_timing -setup -setup_margin 50 -repair_tns 100
limit_slvt

# Hold buffers stay within 7% of the cell area, a point short of the limit,
# to leave room for the repair after routing.
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cell_count
    if {[is_logic $master]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
}
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set hold_area [expr {[$hold_master getWidth] * [$hold_master getHeight]}]
set hold_percent [expr {100.0 * 0.07 * $cell_area / $hold_area / $cell_count}]
puts [format "Hold buffers allowed: %.2f%% of %d instances" $hold_percent $cell_count]
repair_timing -hold -hold_margin 5 -max_buffer_percent $hold_percent
detailed_placement
estimate_parasitics -placement
puts "Mean flop arrival: [flop_means]"

# Repair changes the loads around the offsets' buffers: clusters that went
# more than 8 ps off are hung again, and the hold that this costs is
# repaired once more.
set ::sta_crpr_enabled 0
settle_clusters
set ::sta_crpr_enabled 1
repair_timing -hold -hold_margin 5 -max_buffer_percent $hold_percent
detailed_placement
check_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Offsets as built
# ----------------------------------------------------------------------------

set mean_arrival [flop_means]
set report [open $report_dir/4_cts_skew_schedule.rpt w]
puts $report [format "%-14s %-60s %9s %9s %7s" group pin scheduled realized error]
foreach row $schedule {
    lassign $row group iterms offset
    foreach iterm $iterms {
        set clock [clock_of [$iterm getNet]]
        set realized [expr {[arrival $iterm] - [dict get $mean_arrival $clock]}]
        puts $report [format "%-14s %-60s %9.1f %9.1f %7.1f" $group [$iterm getName] \
            $offset $realized [expr {$realized - $offset}]]
    }
}
close $report

# Port registers as built, by clock, at the slow corner's estimate
set report [open $report_dir/4_cts_port_registers.rpt w]
puts $report [format "%-10s %9s %9s %9s  %s" clock registers mean_ps worst_ps pin]
dict for {clock entry} [port_register_spread $port_pins] {
    lassign $entry iterms mean worst worst_pin
    puts $report [format "%-10s %9d %9.1f %+9.1f  %s" $clock [llength $iterms] $mean $worst $worst_pin]
    puts [format "Port registers of %s as built: mean %.1f ps, worst %+.1f ps (%s)" \
        $clock $mean $worst $worst_pin]
}
close $report


# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

report_clock_latency > $report_dir/4_cts_latency.rpt
report_clock_skew > $report_dir/4_cts_skew.rpt
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 \
        -format full_clock_expanded > $report_dir/4_cts_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 \
        -format full_clock_expanded > $report_dir/4_cts_hold_$corner.rpt
    puts [format "Corner %-5s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f" $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
limit_slvt
report_design_area

write_db $build_dir/4_1_cts.odb
