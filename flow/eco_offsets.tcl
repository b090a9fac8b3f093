# ============================================================================
# eco_offsets.tcl          Offset chains trimmed on the routed tree
# ============================================================================

# The tree stage hangs each offset chain on the placement estimate. The
# routed tree of run candidate-06 left its long chain nets up to 30 ps off
# their targets, and one chain's BUFx2 gave its flops 85 ps of clock slew at
# TT. Timed on the extracted wires, each chain that lies more than 8 ps off,
# or whose flops see more than 70 ps of slew at SS (about 54 ps at TT), takes
# the drives of its stages that bring it nearest its target within that
# slew. A chain of port registers keeps its arrival as its target. The
# macros' clock pins are held 10 ps inside the data slew limit of 160 ps.
set trim_tolerance  8.0
set trim_slew       70.0
set trim_macro_slew 150.0
set trim_drives {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L}

proc schedule_offsets {} {
    set offsets [dict create]
    set file [open flow/skew_schedule.csv]
    gets $file
    while {[gets $file line] >= 0} {
        if {[string trim $line] eq "" || [string match "#*" $line]} continue
        if {![regexp {^([^,]+),(.*),(-?[0-9.]+),"} $line -> group query offset]} {
            error "skew_schedule.csv: cannot read line: $line"
        }
        foreach pin [eval $query] {
            dict set offsets [get_full_name $pin] $offset
        }
    }
    close $file
    return $offsets
}

proc core_mean {offsets} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[dict exists $offsets [get_full_name $pin]]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

proc chain_state {loads} {
    set sum 0.0
    set slew 0.0
    set macro_slew 0.0
    foreach pin $loads {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        set value [get_property $pin slew_max_rise]
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            set macro_slew [expr {max($macro_slew, $value)}]
        } else {
            set slew [expr {max($slew, $value)}]
        }
    }
    return [list [expr {$sum / [llength $loads]}] $slew $macro_slew]
}

proc trim_offsets {} {
    global trim_tolerance trim_slew trim_macro_slew trim_drives
    set block [ord::get_db_block]
    set offsets [schedule_offsets]
    set mean [core_mean $offsets]

    # Chains by name, stages in order
    set chains [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^(offset_.*)_([1-3])$} [$inst getName] -> chain stage]} {
            dict set chains $chain $stage $inst
        }
    }
    set trimmed 0
    dict for {chain stages} $chains {
        set insts [lmap stage [lsort [dict keys $stages]] {dict get $stages $stage}]
        set last [lindex $insts end]
        set loads {}
        foreach iterm [[[$last findITerm Y] getNet] getITerms] {
            if {![$iterm isOutputSignal]} { lappend loads [sta::find_pin [$iterm getName]] }
        }
        lassign [chain_state $loads] reached slew macro_slew
        set name [get_full_name [lindex $loads 0]]
        if {[dict exists $offsets $name]} {
            set target [expr {$mean + [dict get $offsets $name]}]
        } else {
            set target $reached
        }
        if {abs($reached - $target) <= $trim_tolerance && $slew <= $trim_slew &&
            $macro_slew <= $trim_macro_slew} continue

        # Every drive of every stage, the first found kept on a tie
        set original [lmap inst $insts {[$inst getMaster] getName}]
        set combos {{}}
        foreach inst $insts {
            set longer {}
            foreach combo $combos {
                foreach drive $trim_drives { lappend longer [concat $combo [list $drive]] }
            }
            set combos $longer
        }
        set best {}
        foreach combo $combos {
            foreach inst $insts drive $combo {
                if {[[$inst getMaster] getName] ne $drive} {
                    $inst swapMaster [[ord::get_db] findMaster $drive]
                }
            }
            lassign [chain_state $loads] arrival load_slew load_macro_slew
            set cost [expr {abs($arrival - $target)}]
            if {$load_slew > $trim_slew} { set cost [expr {$cost + 1000.0 + $load_slew}] }
            if {$load_macro_slew > $trim_macro_slew} { set cost [expr {$cost + 1000.0 + $load_macro_slew}] }
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $combo $arrival $load_slew]
            }
        }
        lassign $best cost combo arrival load_slew
        foreach inst $insts drive $combo {
            if {[[$inst getMaster] getName] ne $drive} {
                $inst swapMaster [[ord::get_db] findMaster $drive]
            }
        }

        # The tree stage leaves the chains FIRM, which the legalizer does not
        # move, so a resized stage is PLACED until the changes are legalized
        foreach inst $insts original_drive $original {
            if {[[$inst getMaster] getName] ne $original_drive} {
                $inst setPlacementStatus PLACED
            }
        }
        puts [format "ECO: offset %-26s %s -> %s, %+.1f ps to %+.1f ps off target, flop slew %.1f to %.1f ps" \
            $chain [join $original " "] [join $combo " "] [expr {$reached - $target}] \
            [expr {$arrival - $target}] $slew $load_slew]
        incr trimmed
    }
    puts [format "ECO: %d offset chains trimmed, core_clk mean %.1f ps" $trimmed $mean]
    return $trimmed
}
