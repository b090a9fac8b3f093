# ============================================================================
# port_clock.tcl           Late port-register leaves moved up the tree
# ============================================================================

# Sourced by eco_repair.tcl in the functional session of the last round,
# before the session estimates its parasitics. Port
# budgets count from the mean clock arrival of the port registers, and the
# port-register skew is held to 5% of the period. The tree builder can feed
# a far corner's leaves through a long-wire buffer, which makes every port
# register there late (run candidate-04: two leaves 48 ps after the mean at
# SS). Such a leaf buffer is moved onto the nearest net of the same tree
# that reaches it early enough, and a buffer left without loads is removed.
# The hold repair of the same round then sees the new arrivals.

set port_skew_target 30.0
set parent_reach     30.0

# ----------------------------------------------------------------------------
# Port registers of core_clk and their arrivals at SS
# ----------------------------------------------------------------------------

set core_inputs  [get_ports {rx_* dec_corr_* cmp_*_in cmp_valid_in}]
set core_outputs [get_ports {dec_raw_* tx_* cmp_*_out cmp_valid_out}]

set port_clock_pins [dict create]
proc add_register {pin} {
    global port_clock_pins
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst eq ""} return
    set clock_pin [get_pins -quiet -of_objects $inst -filter "name == CLK"]
    if {$clock_pin ne ""} { dict set port_clock_pins [get_full_name $clock_pin] $clock_pin }
}
foreach path [find_timing_paths -from $core_inputs -path_delay max -corner slow \
                  -group_path_count 100000 -endpoint_path_count 1] {
    add_register [get_property $path endpoint]
}
foreach path [find_timing_paths -to $core_outputs -path_delay max -corner slow \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    add_register [get_property $path startpoint]
}

set total 0.0
set count 0
set leaf_late [dict create]
dict for {name pin} $port_clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    set total [expr {$total + $arrival}]
    incr count
}
if {$count == 0} {
    error "port_clock: no port register of core_clk found"
}
set mean [expr {$total / $count}]
puts [format "ECO: %d port registers of core_clk, mean clock arrival %.1f ps" $count $mean]

dict for {name pin} $port_clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set leaf [$net getName]
    if {![dict exists $leaf_late $leaf] || [dict get $leaf_late $leaf] < $arrival} {
        dict set leaf_late $leaf $arrival
    }
}

# ----------------------------------------------------------------------------
# Leaves to move and their new parents
# ----------------------------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc buffer_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return ""
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) / 1000.0 + abs($ay - $by) / 1000.0}]
}

set moved {}
dict for {leaf late} $leaf_late {
    set excess [expr {$late - $mean}]
    if {$excess <= $port_skew_target} continue
    set net [$block findNet $leaf]
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set buffer [$driver getInst]
    set input [buffer_input $buffer]
    if {$input eq ""} continue
    set parent [$input getNet]
    set input_arrival [get_property [sta::find_pin [$buffer getName]/[[$input getMTerm] getName]] arrival_max_rise]
    if {![regexp {^clknet_leaf_[0-9]+_(.+)$} $leaf -> tree]} {
        puts [format "ECO: leaf %s is %.1f ps late and is no leaf of a built tree" $leaf $excess]
        continue
    }

    # Other leaf buffers of the same tree within reach, whose input net is
    # early enough to bring the leaf within the target
    set best ""
    set best_distance 1e9
    set best_predicted 0.0
    foreach other [$block getNets] {
        set other_name [$other getName]
        if {![string match clknet_leaf_*_$tree $other_name] || $other_name eq $leaf} continue
        set other_driver [net_driver $other]
        if {$other_driver eq ""} continue
        set other_buffer [$other_driver getInst]
        set other_input [buffer_input $other_buffer]
        if {$other_input eq "" || [$other_input getNet] eq $parent} continue
        set reach [distance $buffer $other_buffer]
        if {$reach > $parent_reach} continue
        set other_arrival [get_property [sta::find_pin [$other_buffer getName]/[[$other_input getMTerm] getName]] arrival_max_rise]
        set predicted [expr {$late - ($input_arrival - $other_arrival) - $mean}]
        if {$predicted > $port_skew_target} continue

        # The smallest move that meets the target costs the paths into the
        # leaf's registers the least setup slack
        if {$best eq "" || $predicted > $best_predicted + 1.0 ||
            (abs($predicted - $best_predicted) <= 1.0 && $reach < $best_distance)} {
            set best [$other_input getNet]
            set best_distance $reach
            set best_predicted $predicted
        }
    }
    if {$best eq ""} {
        puts [format "ECO: leaf %s is %.1f ps late and has no earlier parent within %.0f um" $leaf $excess $parent_reach]
        continue
    }
    $input disconnect
    $input connect $best
    lappend moved $parent $best
    puts [format "ECO: leaf %s, %.1f ps after the mean, moved from %s to %s (%.1f um away, %.1f ps expected)" \
        $leaf $excess [$parent getName] [$best getName] $best_distance $best_predicted]
}

# Buffers left without loads, up the old branch
set removed 1
while {$removed} {
    set removed 0
    foreach net [lsort -unique $moved] {
        if {[$net isSpecial]} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads > 0} continue
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set buffer [$driver getInst]
        set input [buffer_input $buffer]
        set upper [expr {$input eq "" ? "" : [$input getNet]}]
        puts "ECO: [$buffer getName] drives no load after the move and is removed"
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set moved [lsearch -all -inline -not -exact $moved $net]
        if {$upper ne ""} { lappend moved $upper }
        set removed 1
        break
    }
}

# The moved branches are timed from their placement until they are routed,
# so the SPEF that the repair reads next leaves them out
set moved_names {}
foreach net [lsort -unique $moved] { lappend moved_names [$net getName] }
set moved_file [file rootname $::env(ECO_OUT)]_leaves.nets
set file [open $moved_file w]
puts -nonewline $file [join $moved_names "\n"]
close $file
if {[llength $moved_names] > 0} {
    set spef [file rootname $::env(ECO_OUT)]_leaves.spef
    exec python3 flow/spef_drop.py $::env(ECO_SPEF) $moved_file $spef
    set ::env(ECO_SPEF) $spef
}
puts "ECO: [llength $moved_names] clock nets changed by the leaf moves"
