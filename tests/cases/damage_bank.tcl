# ============================================================================
# damage_bank.tcl          Bad input for scripts/check_floorplan.py
# ============================================================================
#
# Copies a placed database with two flops of chain 0 swapped, each from the
# middle of its bank's run, so that both banks are re-entered and
# check_floorplan.py must fail its bank item. DAMAGE_IN and DAMAGE_OUT name
# the databases.

read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]

# Scan inputs on a net, through buffers
proc scan_inputs {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            set found [concat $found [scan_inputs [[$inst findITerm Y] getNet]]]
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Chain 0 and its bank runs
# ----------------------------------------------------------------------------

set chain {}
set net [[$block findBTerm "scan_in\[0\]"] getNet]
while {[llength [set next [scan_inputs $net]]] == 1} {
    set inst [[lindex $next 0] getInst]
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
}

set runs {}
set previous ""
for {set position 0} {$position < [llength $chain]} {incr position} {
    set bank [[[[lindex $chain $position] findITerm CLK] getNet] getName]
    if {$bank ne $previous} {
        lappend runs [list $position 0]
        set previous $bank
    }
    lset runs end 1 [expr {[lindex $runs end 1] + 1}]
}

# Middle flops of the first two runs of three or more
set picked {}
foreach run $runs {
    lassign $run start length
    if {$length >= 3 && [llength $picked] < 2} {
        lappend picked [expr {$start + $length / 2}]
    }
}
if {[llength $picked] != 2} {
    error "damage_bank: chain 0 has fewer than two runs of three flops"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Each flop takes the other's scan input net, and each successor the other
# flop's output net, so that chain 0 keeps its length and stays one chain
lassign $picked first second
set pins {}
foreach position [list $first $second [expr {$first + 1}] [expr {$second + 1}]] {
    lappend pins [[lindex $chain $position] findITerm SI]
}
set nets [lmap pin $pins {$pin getNet}]
lassign $nets first_in second_in first_out second_out
foreach pin $pins net [list $second_in $first_in $second_out $first_out] {
    $pin disconnect
    $pin connect $net
}

puts "damage_bank: [[lindex $chain $first] getName] and [[lindex $chain $second] getName] swapped in chain 0"
write_db $::env(DAMAGE_OUT)
